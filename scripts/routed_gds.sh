#!/usr/bin/env bash
# GDS of the top's routed layout before the ECO (5_2_route.odb), merged with the lane's and the SRAMs' GDS as the
# flow merges its final GDS, so that scripts/strict_antenna.py can judge the routing before the ECO's antenna
# rounds, hours before the final GDS exists. No fill cells are in it; the flow's final GDS is the one handed off.
#
# usage: scripts/routed_gds.sh [OUT.gds]     (default build/scripts/routed_gds/5_2_route.gds)
set -eu -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
work=$root/build/gpc_top
results=$work/results/ihp-sg13g2/gpc_top/base
objects=$work/objects/ihp-sg13g2/gpc_top/base
out=${1:-$root/build/scripts/routed_gds/5_2_route.gds}
orfs=(make -s -j1 --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/flow/top/config.mk"
      FLOW_HOME="$FLOW_HOME" WORK_HOME="$work")

[ -f "$results/5_2_route.odb" ] || { echo "routed_gds: missing $results/5_2_route.odb"; exit 1; }
mkdir -p "$(dirname "$out")"

# The DEF beside the flow's results, since the flow's KLayout technology finds its LEFs relative to the DEF
def=$results/5_2_route.def
echo "read_db $results/5_2_route.odb
write_def $def" | openroad -no_init -no_splash -exit -threads 4
"${orfs[@]}" "$objects/klayout.lyt"

# The flow's own list of GDS and its layer map, which the platform leaves empty
value() {
  "${orfs[@]}" "print-$1" | sed -n "s/^$1: *//p"
}
gds_files=$(value GDSOAS_FILES)
layer_map=$(value GDS_LAYER_MAP)
[ -n "$gds_files" ] || { echo "routed_gds: the flow gives no GDS files"; exit 1; }

"$FLOW_HOME/scripts/klayout.sh" -zz -rd design_name=gpc_top -rd in_def="$def" -rd in_files="$gds_files" \
  -rd seal_file="" -rd out_file="$out" -rd tech_file="$objects/klayout.lyt" -rd layer_map="$layer_map" \
  -r "$FLOW_HOME/util/def2stream.py"
[ -s "$out" ] || { echo "routed_gds: no GDS written"; exit 1; }
echo "routed_gds: wrote $out"
