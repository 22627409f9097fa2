#!/usr/bin/env bash
# Lane flow through placement, with its checks
set -euo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
work=${LANE_CI_WORK:-$repo/build/gpc_lane/ci}
results=$work/results/ihp-sg13g2/gpc_lane/base
: "${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts}"
orfs=(make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$repo/flow/lane/config.mk"
      FLOW_HOME="$FLOW_HOME" WORK_HOME="$work")
start=$(date +%s)

# Synthesize and place from a clean folder
echo "lane ci: synthesis, floorplan and placement in $work"
rm -rf "$work"
"${orfs[@]}" place

# Read each mode's constraints on the placed lane
for mode in func shift; do
  echo "lane ci: constraints and supplies, $mode mode"
  CHECK_DATABASE=3_place.odb CHECK_SDC="$repo/constraints/gpc_lane.$mode.sdc" \
    "${orfs[@]}" run RUN_SCRIPT="$repo/flow/lane/ci_checks.tcl" RUN_LOG_NAME_STEM="ci_checks_$mode"
done

# Shift through every scan chain of the placed netlist
echo "lane ci: scan shift"
echo "read_db $results/3_place.odb
write_verilog $results/3_place.v" > "$work/write_netlist.tcl"
openroad -no_init -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1
python3 "$repo/scripts/scan_shift.py" lane --netlist "$results/3_place.v" --work "$work/scan_shift"

# Check that every scan enable comes from scan_en
echo "lane ci: scan enable"
(cd "$repo" && openroad -python -exit scripts/scan_enable_check.py --level lane --db "$results/3_place.odb")

# Hold the macros, pins and grid to the floorplan
echo "lane ci: floorplan"
(cd "$repo" && FLOW_HOME="$FLOW_HOME" openroad -python -exit scripts/check_floorplan.py \
  --level lane --db "$results/3_place.odb" --only macros,pins,supply)

echo "lane ci: PASS in $(( $(date +%s) - start )) s"
