#!/usr/bin/env bash
# Power estimate of a top database on the workload
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
db=""
run=""
out=""
spef=""
lane_mw=13.47
lane_views=$root/build/gpc_lane/views
sdc=$root/constraints/gpc_top.func.sdc
workload="+test=workload +samples=6"
period_ns=8.372
jobs=4
time_limit=3600

usage() {
  echo "usage: scripts/power_estimate.sh --db FILE.odb --run NAME --out DIR [--spef FILE] [--lane-mw MW]"
  echo "         [--lane-views DIR] [--jobs N] [--time-limit SECONDS]"
}

fail() {
  echo "power_estimate: $*"
  echo "POWER ESTIMATE FAIL"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --db|--run|--out|--spef|--lane-mw|--lane-views|--jobs|--time-limit) [ $# -ge 2 ] || fail "$1 needs a value" ;;&
    --db) db=$2; shift 2 ;;
    --run) run=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --spef) spef=$2; shift 2 ;;
    --lane-mw) lane_mw=$2; shift 2 ;;
    --lane-views) lane_views=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --time-limit) time_limit=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage; fail "unknown argument $1" ;;
  esac
done
[ -n "$db" ] && [ -n "$run" ] && [ -n "$out" ] || { usage; fail "--db, --run and --out are needed"; }
[[ $lane_mw =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "--lane-mw $lane_mw is not a power in mW"
[[ $jobs =~ ^[1-9][0-9]*$ ]] || fail "--jobs $jobs is not a count"

# Find the tools
for tool in openroad yosys verilator python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
platform=$FLOW_HOME/platforms/ihp-sg13g2

# Check the inputs
[ -s "$db" ] || fail "missing database $db"
db=$(cd "$(dirname "$db")" && pwd)/$(basename "$db")
if [ -n "$spef" ]; then
  [ -s "$spef" ] || fail "missing parasitics $spef"
  spef=$(cd "$(dirname "$spef")" && pwd)/$(basename "$spef")
  grep -q -m1 "^\*SPEF" "$spef" || fail "$spef is not a SPEF file"
  parasitics="SPEF $spef"
else
  parasitics="estimated from placement"
fi
case $(basename "$db") in
  3_*) propagated=0 ;;
  4_*|5_*|6_*) propagated=1 ;;
  *) fail "cannot tell the stage of $(basename "$db"): expected 3_*, 4_*, 5_* or 6_*" ;;
esac
cell_liberty=$platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
lane_liberty=$lane_views/gpc_lane_typ.lib
layer_rc=$root/flow/top/layer_rc.tcl
for file in "$cell_liberty" "$lane_liberty" "$sdc" "$layer_rc" "$root/tb/gpc_tb.sv" "$root/tb/gpc_tb_cells.sv" \
  "$root/scripts/power_bench.sv" "$root/scripts/power_cells.sv" "$root/scripts/power_netlist.tcl" \
  "$root/scripts/power_estimate.tcl" "$root/scripts/power_report.py"; do
  [ -s "$file" ] || fail "missing $file"
done
for level in common lane; do
  files=("$root/rtl/$level"/*.sv)
  [ -f "${files[0]}" ] || fail "no RTL in $root/rtl/$level"
done

out=$(mkdir -p "$out" && cd "$out" && pwd) || fail "cannot create $out"
work=$out/work
rm -rf "$work"
mkdir -p "$work" || fail "cannot create $work"
rm -f "$out"/power.rpt "$out"/instances.tsv "$out"/summary.txt
echo "power_estimate: run $run, database $db, parasitics $parasitics"

# Write the netlist
echo "power_estimate: writing the netlist"
netlist=$work/gpc_top.v
env POWER_DB="$db" POWER_NETLIST="$netlist" timeout "$time_limit" \
  openroad -no_init -no_splash -exit "$root/scripts/power_netlist.tcl" > "$work/netlist.log" 2>&1 \
  || { tail -n 20 "$work/netlist.log"; fail "openroad could not write the netlist, see $work/netlist.log"; }
grep -q "^module gpc_top" "$netlist" || fail "$netlist does not define gpc_top"
grep "^power_netlist: " "$work/netlist.log"

# Gather the macros' Liberty and models
masters=$(grep -oE "^ [A-Za-z_][A-Za-z0-9_]* +[^ ]+ +\(" "$netlist" | awk '{print $1}' | sort -u)
srams=$(echo "$masters" | grep "^RM_IHPSG13_" || true)
[ -n "$srams" ] || fail "the netlist instantiates no SRAM"
echo "$masters" | grep -q -x gpc_lane || fail "the netlist instantiates no gpc_lane"
liberty="$cell_liberty"
sram_files=()
for sram in $srams; do
  [ -f "$sram_liberty/${sram}_typ_1p20V_25C.lib" ] || fail "missing $sram_liberty/${sram}_typ_1p20V_25C.lib"
  [ -f "$sram_models/$sram.v" ] || fail "missing $sram_models/$sram.v"
  liberty="$liberty $sram_liberty/${sram}_typ_1p20V_25C.lib"
  sram_files+=("$sram_models/$sram.v")
done
liberty="$liberty $lane_liberty"
for core in RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v; do
  [ -f "$sram_models/$core" ] || fail "missing $sram_models/$core"
  sram_files+=("$sram_models/$core")
done
# The lanes' own line cache macro
[ -f "$sram_models/RM_IHPSG13_2P_256x32_c2_bm_bist.v" ] || fail "missing the line cache model"
sram_files+=("$sram_models/RM_IHPSG13_2P_256x32_c2_bm_bist.v")
mapfile -t sram_files < <(printf "%s\n" "${sram_files[@]}" | sort -u)

# Write the cell models from the Liberty functions
# The muxes come from the testbench's own cell file, and the clock gate from the estimate's, since the gate has no
# function in Liberty.
echo "power_estimate: writing cell models"
bench_cells=$(grep -oE "^module +[A-Za-z0-9_]+" "$root/tb/gpc_tb_cells.sv" | awk '{print $2}')
printf "read_liberty -ignore_miss_func %s\ndelete %s\nwrite_verilog -noattr %s\n" \
  "$cell_liberty" "$(echo $bench_cells)" "$work/cells.v" > "$work/cells.ys"
yosys -q -s "$work/cells.ys" > "$work/cells.log" 2>&1 || { tail -n 20 "$work/cells.log"; fail "yosys could not write the cell models"; }
models=$( (grep -ohE "^module +[A-Za-z0-9_]+" "$work/cells.v" "$root/tb/gpc_tb_cells.sv" | awk '{print $2}'; echo "$srams"; echo gpc_lane) | sort -u)
missing=$(comm -23 <(echo "$masters") <(echo "$models"))
[ -z "$missing" ] || fail "no model for $(echo $missing)"
echo "power_estimate: $(echo "$masters" | wc -l) masters, every one with a model"

# Build the workload bench on the netlist with the lanes as their RTL
# Trace depth 3 keeps the recorder, the bench and the design's own nets; underscore names are the unnamed nets.
# The estimate's clock gate is read ahead of the testbench's, so that Verilator keeps the first one (MODDUP).
echo "power_estimate: building the bench with $(verilator --version)"
sources=("${sram_files[@]}" "$root/scripts/power_cells.sv" "$root/tb/gpc_tb_cells.sv" "$work/cells.v"
  "$root/rtl/common"/*.sv "$root/rtl/lane"/*.sv "$netlist" "$root/tb/gpc_tb.sv" "$root/scripts/power_bench.sv")
timeout "$time_limit" verilator --binary --timing --timescale 1ns/1ps --trace-saif --trace-underscore --trace-depth 3 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  --x-initial unique --x-assign unique --output-groups "$jobs" --output-split-cfuncs 1000 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module gpc_power_tb -j "$jobs" --Mdir "$work/obj" -o bench \
  "${sources[@]}" > "$work/build.log" 2>&1 \
  || { tail -n 20 "$work/build.log"; fail "the bench did not build, see $work/build.log"; }
echo "power_estimate: built"

# Run the workload and accept only the bench's own pass
activity=$work/activity.saif
echo "power_estimate: running $workload"
start=$(date +%s)
(cd "$root" && timeout --kill-after=30 "$time_limit" "$work/obj/bench" +verilator+seed+1 $workload \
  +period_ns=$period_ns +activity="$activity") > "$work/bench.log" 2>&1
status=$?
echo "power_estimate: workload ended with status $status in $(( $(date +%s) - start )) s"
grep -E "^FIGURE " "$work/bench.log" | sed "s/^/power_estimate: /"
last=$(grep -E "^BENCH (PASS|FAIL)" "$work/bench.log" | tail -n 1)
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -qE "ERROR|%Error|BENCH FAIL" "$work/bench.log"; then
  grep -E "ERROR|%Error|BENCH FAIL" "$work/bench.log" | head -n 5
  [ $status -eq 124 ] && fail "the workload timed out after $time_limit s"
  fail "the workload failed on the netlist, see $work/bench.log"
fi
[ -s "$activity" ] || fail "the workload wrote no activity"
echo "power_estimate: workload passed, activity $(du -h "$activity" | cut -f1)"

# Estimate the power in OpenSTA
echo "power_estimate: power at the typical corner"
env POWER_LIBERTY="$liberty" POWER_DB="$db" POWER_SPEF="$spef" POWER_LAYER_RC="$layer_rc" PLATFORM_DIR="$platform" \
  POWER_SDC="$sdc" POWER_PROPAGATED=$propagated POWER_SCOPE=gpc_power_tb/bench/dut POWER_ACTIVITY="$activity" \
  POWER_OUT="$work" timeout "$time_limit" openroad -no_init -no_splash -threads "$jobs" -exit \
  "$root/scripts/power_estimate.tcl" > "$work/power.log" 2>&1
status=$?
grep "^power_estimate: " "$work/power.log" | grep -v "^power_estimate: design "
[ $status -eq 0 ] || { tail -n 20 "$work/power.log"; fail "the power session ended with status $status"; }
grep -q "^power_estimate: done$" "$work/power.log" || fail "the power session ended without its result"

# Accept only a log in which every message is known
# No common period: clk_msk and clk_cfg have none, which does not touch power.
unknown=$(grep -E "^(Error|Warning|\[ERROR|\[WARNING)" "$work/power.log" | grep -v -E "^Warning 1010: No common period|^\[WARNING STA-1010\]")
if [ -n "$unknown" ]; then
  echo "$unknown" | head -n 10
  fail "the power session gave $(echo "$unknown" | wc -l) unexpected messages, see $work/power.log"
fi

# Report by part, unit and clock
voltage=$(sed -n 's/^ *nom_voltage *: *\([0-9.]*\) *;.*/\1/p' "$cell_liberty" | head -n 1)
[ -n "$voltage" ] || fail "no nominal voltage in $cell_liberty"
python3 "$root/scripts/power_report.py" --work "$work" --out "$out" --run "$run" --db "$db" \
  --parasitics "$parasitics" --lane-mw "$lane_mw" --activity "$activity" --bench-log "$work/bench.log" \
  --voltage "$voltage" || fail "the report failed"
echo "power_estimate: report $out/power.rpt, instances $out/instances.tsv"
echo "POWER ESTIMATE PASS"
