#!/usr/bin/env bash
# Lane clock insertion and skew at each corner
set -euo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
work=${LANE_WORK:-$repo/build/gpc_lane}
database=${1:-6_final.odb}
: "${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts}"

for corner in slow typ fast; do
  CLOCK_CORNER=$corner CLOCK_DATABASE=$database \
    make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$repo/flow/lane/config.mk" \
      FLOW_HOME="$FLOW_HOME" WORK_HOME="$work" run RUN_SCRIPT="$repo/flow/lane/clock_report.tcl" \
      RUN_LOG_NAME_STEM="clock_report_$corner" | grep "^clock report"
done
