#!/usr/bin/env bash
# Testbench runs with the checks inside the design
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$root/rtl
out=$root/build/inside
jobs=4
runs=()

usage() {
  echo "usage: tb/inside.sh [--rtl DIR] [--out DIR] [--jobs N] [PLUSARGS ...]"
}

fail() {
  echo "inside: $*"
  echo "INSIDE FAIL"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --rtl|--out|--jobs) [ $# -ge 2 ] || fail "$1 needs a value" ;;&
    --rtl) rtl=$(cd "$2" && pwd) || fail "no RTL folder $2"; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    +*) runs+=("$1"); shift ;;
    *) usage; fail "unknown argument $1" ;;
  esac
done

# Take the bench's runs from design.json unless some are named. Leave out axi and capture, which
# render no content and so fetch nothing, since a run that checks no fetch fails.
if [ ${#runs[@]} -eq 0 ]; then
  mapfile -t runs < <(python3 -c '
import json, sys
for plusargs in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    if not {"+test=axi", "+test=capture"} & set(plusargs.split()):
        print(plusargs)
' "$root/design.json") || fail "cannot read the runs from design.json"
fi
[ ${#runs[@]} -gt 0 ] || fail "no run to make"

# Find the tools and the kit's SRAM models
command -v verilator > /dev/null || fail "verilator not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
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

# Build the bench with the checks as its top
mkdir -p "$out"
sources=("${models[@]}" "$rtl"/common/*.sv "$rtl"/lane/*.sv "$rtl"/top/*.sv "$root/tb/gpc_tb.sv" "$root/tb/gpc_tb_inside.sv")
echo "inside: building $(basename "$rtl") with $(verilator --version)"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --top-module gpc_tb_inside -j "$jobs" --Mdir "$out/obj" -o bench "${sources[@]}" > "$out/build.log" 2>&1 \
  || { tail -n 20 "$out/build.log"; fail "build failed, see $out/build.log"; }

# Run each test, up to the given number at once
run_one() {
  local plusargs=$1
  local name
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  (cd "$root" && timeout 600 "$out/obj/bench" +verilator+seed+1 $plusargs +period_ns=8.372) > "$out/$name.log" 2>&1
  echo $? > "$out/$name.rc"
}

for plusargs in "${runs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do sleep 1; done
  echo "inside: running $plusargs"
  run_one "$plusargs" &
done
wait

# Pass a run only on a clean exit whose last line is BENCH PASS
failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  log=$out/$name.log
  grep -E "(fetch latency|arbiter|lane clock gate|window):" "$log" | grep -v ERROR | sed "s/^/inside: /"
  last=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -n 1)
  if [ "$(cat "$out/$name.rc")" != 0 ] || [ "$last" != "BENCH PASS" ] || grep -qE "ERROR|%Error|BENCH FAIL" "$log"; then
    grep -E "ERROR|%Error|BENCH FAIL" "$log" | head -n 5 | sed "s/^/inside: /"
    echo "inside: $plusargs failed, see $log"
    failed=1
  else
    echo "inside: $plusargs passed"
  fi
done
[ $failed -eq 0 ] || { echo "INSIDE FAIL"; exit 1; }
echo "INSIDE PASS"
