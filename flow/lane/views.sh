#!/usr/bin/env bash
# Lane views for the top
set -euo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
work=${LANE_WORK:-$repo/build/gpc_lane}
database=${1:-6_final.odb}
results=$work/results/ihp-sg13g2/gpc_lane/base
: "${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts}"
mkdir -p "$work/views"

# Write each corner's Liberty in a session of its own, and the LEF with the slow one
for corner in slow typ fast; do
  echo "lane views: $corner corner from $database"
  VIEW_CORNER=$corner VIEW_DATABASE=$database VIEW_DIR="$work/views" \
    make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$repo/flow/lane/config.mk" \
      FLOW_HOME="$FLOW_HOME" WORK_HOME="$work" run RUN_SCRIPT="$repo/flow/lane/views.tcl" \
      RUN_LOG_NAME_STEM="views_$corner"
done

# Take the layout that goes with a routed database
if [[ $database == 6_final.odb ]]; then
  cp "$results/6_final.gds" "$work/views/gpc_lane.gds"
  echo "lane views: copied 6_final.gds"
fi
ls -l "$work/views"
