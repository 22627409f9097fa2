#!/usr/bin/env bash
# Lane views for the top
set -euo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
work=${LANE_WORK:-$repo/build/gpc_lane}
database=${1:-3_place.odb}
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
ls -l "$work/views"
