#!/usr/bin/env bash
# Four-state reset check in Icarus
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$root/rtl
out=$root/build/xcheck
time_limit=300

usage() {
  echo "usage: scripts/xcheck.sh [--rtl DIR] [--out DIR] [--time-limit SECONDS]"
}

fail() {
  echo "xcheck: $*"
  echo "XCHECK FAIL"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --rtl|--out|--time-limit) [ $# -ge 2 ] || fail "$1 needs a value" ;;&
    --rtl) rtl=$(cd "$2" && pwd) || fail "no RTL folder $2"; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --time-limit) time_limit=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage; fail "unknown argument $1" ;;
  esac
done

# Find the tools
for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
version=$(iverilog -V 2>&1 | head -n 1)
echo "xcheck: $version"

# Require Icarus 13, since older releases leave the cells' delayed clock nets undriven
major=$(echo "$version" | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p')
[ -n "$major" ] || fail "cannot read the Icarus version"
[ "$major" -ge 13 ] || fail "Icarus $major is too old, 13 or later is needed"

# Find the kit's SRAM and cell models
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=(
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$cells/sg13g2_stdcell.v"
  "$cells/sg13g2_udp.v"
)
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "missing kit model $model"
done

# Collect the bench and the RTL, bench first so that its timescale covers the RTL
bench=$root/tests/xcheck_tb.sv
[ -f "$bench" ] || fail "missing bench $bench"
sources=("$bench")
for level in common lane top; do
  files=("$rtl/$level"/*.sv)
  [ -f "${files[0]}" ] || fail "no RTL in $rtl/$level"
  sources+=("${files[@]}")
done
echo "xcheck: ${#sources[@]} source files from $rtl, ${#models[@]} kit models"

mkdir -p "$out" || fail "cannot create $out"
rm -f "$out/xcheck.vvp" "$out/build.log" "$out/sim.log"

# Build, with FUNCTIONAL selecting the SRAM models without timing checks
echo "xcheck: building"
timeout "$time_limit" iverilog -g2012 -DFUNCTIONAL -s xcheck_tb -o "$out/xcheck.vvp" \
  "${sources[@]}" "${models[@]}" > "$out/build.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  if grep -q -i "error" "$out/build.log"; then
    grep -i "error" "$out/build.log" | head -n 40
  else
    tail -n 20 "$out/build.log"
  fi
  [ $status -eq 124 ] && fail "build timed out after $time_limit s"
  fail "build failed with status $status, see $out/build.log"
fi
if grep -q "will not be driven" "$out/build.log"; then
  grep "will not be driven" "$out/build.log" | head -n 5
  fail "the cell models have undriven nets"
fi
echo "xcheck: built, $(grep -c . "$out/build.log") compiler messages in $out/build.log"

# Simulate, printing the bench's progress as it runs
echo "xcheck: simulating, time limit $time_limit s"
timeout --kill-after=10 "$time_limit" vvp -n "$out/xcheck.vvp" 2>&1 | tee "$out/sim.log"
status=$?
[ $status -eq 124 ] && fail "simulation timed out after $time_limit s"
[ $status -ne 0 ] && fail "simulation ended with status $status"

# Accept only a bench that ran to its own result
results=$(grep -c "^xcheck: bench result " "$out/sim.log")
[ "$results" -eq 1 ] || fail "the bench ended without a result"
grep -q "^xcheck: bench result PASS$" "$out/sim.log" || fail "unknown outputs or unanswered reads, see $out/sim.log"
echo "XCHECK PASS"
