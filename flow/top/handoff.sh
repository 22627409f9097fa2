#!/usr/bin/env bash
# Hand-off views of the routed top
set -euo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
work=${TOP_WORK:-$repo/build/gpc_top}
results=$work/results/ihp-sg13g2/gpc_top/base
views=${HANDOFF_DIR:-$repo/build/handoff}
: "${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts}"
for file in 6_final.odb 6_final.gds; do
  [[ -f $results/$file ]] || { echo "handoff: $results/$file is missing" >&2; exit 1; }
done
rm -rf "$views"
mkdir -p "$views"

# Write each corner's Liberty and SPEF in a session of its own
for corner in slow typ fast; do
  echo "handoff: $corner corner"
  VIEW_CORNER=$corner VIEW_DIR=$views \
    make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$repo/flow/top/config.mk" \
      FLOW_HOME="$FLOW_HOME" WORK_HOME="$work" run RUN_SCRIPT="$repo/flow/top/handoff.tcl" \
      RUN_LOG_NAME_STEM="handoff_$corner"
done

# Add the layout, the lane's views that the layout holds, and the constraints
cp "$results/6_final.gds" "$views/gpc_top.gds"
cp "$repo"/constraints/gpc_top.func.sdc "$repo"/constraints/gpc_top.shift.sdc "$views/"
for file in gpc_top.gds gpc_top.lef gpc_top.v gpc_top_slow.lib gpc_top_typ.lib gpc_top_fast.lib \
            gpc_top_slow.spef gpc_top_typ.spef gpc_top_fast.spef gpc_top.func.sdc gpc_top.shift.sdc; do
  [[ -s $views/$file ]] || { echo "handoff: $file was not written" >&2; exit 1; }
done
ls -l "$views"
