#!/usr/bin/env bash
# GDS of a level's routed layout before its ECO (5_2_route.odb), or of a checkpoint that the ECO writes
# (5_3_eco_passN.odb), merged with its macros' GDS as the flow merges its final GDS, so that
# scripts/strict_antenna.py can judge the routing before the top's ECO or between its passes, hours before the
# final GDS exists. No fill cells are in it; the flow's final GDS is the one handed off.
#
# usage: scripts/routed_gds.sh [top|lane] [OUT.gds] [DATABASE]
#   defaults: top, build/scripts/routed_gds/gpc_LEVEL_5_2_route.gds, 5_2_route.odb in the level's results
set -eu -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
level=${1:-top}
case $level in
  top|lane) ;;
  *) echo "routed_gds: unknown level $level"; exit 1 ;;
esac
design=gpc_$level
work=$root/build/$design
results=$work/results/ihp-sg13g2/$design/base
objects=$work/objects/ihp-sg13g2/$design/base
database=${3:-5_2_route.odb}
out=${2:-$root/build/scripts/routed_gds/${design}_${database%.odb}.gds}
orfs=(make -s -j1 --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/flow/$level/config.mk"
      FLOW_HOME="$FLOW_HOME" WORK_HOME="$work")

[ -f "$results/$database" ] || { echo "routed_gds: missing $results/$database"; exit 1; }
mkdir -p "$(dirname "$out")"

# The DEF beside the flow's results, since the flow's KLayout technology finds its LEFs relative to the DEF
def=$results/${database%.odb}.def
echo "read_db $results/$database
write_def $def" | openroad -no_init -no_splash -exit -threads 4
"${orfs[@]}" "$objects/klayout.lyt"

# The flow's own list of GDS and its layer map, which the platform leaves empty
value() {
  "${orfs[@]}" "print-$1" | sed -n "s/^$1: *//p"
}
export KLAYOUT_CMD=${KLAYOUT_CMD:-$(value KLAYOUT_CMD)}
[ -n "$KLAYOUT_CMD" ] || { echo "routed_gds: the flow names no KLayout command"; exit 1; }
# The platform's list of SRAM cells that its GDS leaves empty, as the flow's merge takes it
export GDS_ALLOW_EMPTY=${GDS_ALLOW_EMPTY:-$(value GDS_ALLOW_EMPTY)}
gds_files=$(value GDSOAS_FILES)
layer_map=$(value GDS_LAYER_MAP)
[ -n "$gds_files" ] || { echo "routed_gds: the flow gives no GDS files"; exit 1; }

"$FLOW_HOME/scripts/klayout.sh" -zz -rd design_name=$design -rd in_def="$def" -rd in_files="$gds_files" \
  -rd seal_file="" -rd out_file="$out" -rd tech_file="$objects/klayout.lyt" -rd layer_map="$layer_map" \
  -r "$FLOW_HOME/util/def2stream.py"
[ -s "$out" ] || { echo "routed_gds: no GDS written"; exit 1; }
echo "routed_gds: wrote $out"
