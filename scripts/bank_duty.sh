#!/usr/bin/env bash
# Register bank load duty on the workload
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/bank_duty
bench=$root/tb/gpc_tb.sv
jobs=4
name=bank-duty
run=""
log=""

usage() {
  echo "usage: scripts/bank_duty.sh [--name RUN] [--out DIR] [--jobs N] [--run PLUSARGS] [--bench FILE] [--log FILE]"
}

fail() {
  echo "bank_duty: $*"
  echo "BANK DUTY FAIL"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --name|--out|--jobs|--run|--bench|--log) [ $# -ge 2 ] || fail "$1 needs a value" ;;&
    --name) name=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --run) run=$2; shift 2 ;;
    --bench) bench=$(cd "$(dirname "$2")" && pwd)/$(basename "$2") || fail "no bench $2"; shift 2 ;;
    --log) log=$(cd "$(dirname "$2")" && pwd)/$(basename "$2") || fail "no log $2"; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage; fail "unknown argument $1" ;;
  esac
done
mkdir -p "$out"
out=$(cd "$out" && pwd)

# Take the workload run from design.json, the run whose activity sign-off's power check uses
if [ -z "$run" ]; then
  run=$(python3 -c '
import json, sys
runs = [p for p in json.load(open(sys.argv[1]))["bench"]["plusargs"] if "+test=workload" in p.split()]
if len(runs) != 1:
    sys.exit("expected one workload run in design.json, found %d" % len(runs))
print(runs[0])
' "$root/design.json") || fail "cannot read the workload run from design.json"
fi

# Find the tools and the kit's SRAM models
command -v yosys > /dev/null || fail "yosys not found"
command -v verilator > /dev/null || fail "verilator not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f "$bench" ] || fail "missing bench $bench"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$root/tb/gpc_tb_cells.sv"
)
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "missing model $model"
done

# Find the register banks and write the netlist with a counter on each
echo "bank_duty: reading the RTL with $(yosys -V)"
BANK_DUTY_ROOT=$root BANK_DUTY_OUT=$out yosys -q -l "$out/yosys.log" -c "$root/scripts/bank_duty.tcl" > /dev/null 2>&1 \
  || { grep -E "ERROR|Assert" "$out/yosys.log" | head -n 5; fail "yosys failed, see $out/yosys.log"; }
echo "bank_duty: $(grep -c 'bank_duty_counter #(' "$out/design_probed.v") registers probed"

# Build the bench on the probed netlist and run the workload, unless a log is given
if [ -z "$log" ]; then
  echo "bank_duty: building the bench with $(verilator --version)"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --top-module gpc_tb -j "$jobs" --Mdir "$out/obj" -o bench "${models[@]}" "$out/design_probed.v" \
    "$root/scripts/bank_duty_counter.sv" "$root/scripts/bank_duty_idle.sv" "$bench" > "$out/build.log" 2>&1 \
    || { tail -n 20 "$out/build.log"; fail "build failed, see $out/build.log"; }

  # Run as sign-off runs the bench: seed 1 and the stated clk_px period
  log=$out/workload.log
  echo "bank_duty: running $run"
  (cd "$root" && timeout 900 "$out/obj/bench" +verilator+seed+1 $run +period_ns=8.372) > "$log" 2>&1
  echo $? > "$out/workload.rc"
  [ "$(cat "$out/workload.rc")" = 0 ] || { tail -n 5 "$log"; fail "the bench exited with $(cat "$out/workload.rc"), see $log"; }
fi

# Pass the run only when its last verdict is BENCH PASS
last=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -n 1)
if [ "$last" != "BENCH PASS" ] || grep -v "^BANK_DUTY" "$log" | grep -qE "ERROR|%Error|BENCH FAIL"; then
  grep -v "^BANK_DUTY" "$log" | grep -E "ERROR|%Error|BENCH FAIL" | head -n 5 | sed "s/^/bank_duty: /"
  fail "the bench did not pass on the probed netlist, see $log"
fi
echo "bank_duty: the bench passed in $log"

# Write the tables
commit=$(git -C "$root" log -1 --format=%h -- rtl 2> /dev/null) || commit=unknown
python3 "$root/scripts/bank_duty.py" --design "$out/design.json" --log "$log" --run "$run" --name "$name" \
  --commit "${commit:-unknown}" --out "$out" \
  || fail "the counts could not be tabulated"
echo "BANK DUTY PASS"
