#!/usr/bin/env bash
# Lane port register testbench and its mutants
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/port
jobs=2

usage() {
  echo "usage: tb/port.sh [--out DIR] [--jobs N]"
}

fail() {
  echo "port: $*"
  echo "PORT FAIL"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --out|--jobs) [ $# -ge 2 ] || fail "$1 needs a value" ;;&
    --out) out=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage; fail "unknown argument $1" ;;
  esac
done

# Find the tools, the kit's SRAM models and the sources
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
bench=$root/tb/gpc_port_tb.sv
for source in "${models[@]}" "$bench" "$root/rtl/top/gpc_lane_port.sv"; do
  [ -f "$source" ] || fail "missing $source"
done
rm -rf "$out"
mkdir -p "$out/clean" "$out/mutants"
cp -r "$root/rtl" "$out/clean/rtl"
cp -r "$root/rtl" "$out/mutants/rtl"

# Change one line of the mutants' copy, and refuse a change that matches no line or several. Every
# mutant shares one build, because a build of the whole top takes most of a minute: the changed line
# takes its new expression only while the bench's mutant number is that mutant's.
names=()
rules=()
mutate() {
  local name=$1 rule=$2 file=$3 from=$4 to=$5
  local copy=$out/mutants/rtl/$file
  local number=$(( ${#names[@]} + 1 ))
  [ "$(grep -cF -- "$from" "$copy")" = 1 ] || fail "mutant $name: '$from' is not one line of $file"
  FROM=$from TO="((gpc_port_tb.mutant == $number) ? $to : $from)" perl -pi -e 's/\Q$ENV{FROM}\E/$ENV{TO}/' "$copy"
  ! cmp -s "$root/rtl/$file" "$copy" || fail "mutant $name: the copy is unchanged"
  names+=("$name")
  rules+=("$rule")
}

# Data registers of the hub towards each lane
mutate map_unstrobed "port register rule" top/gpc_lane_port.sv "(start_load)" "(1'b1)"
mutate mask_unstrobed "port register rule" top/gpc_lane_port.sv "(mask_load)" "(1'b1)"
# The first map write comes before any read data, so the stale word shows at its own strobe
mutate mask_read_strobe "mask rule" top/gpc_lane_port.sv "(mask_load)" "(return_valid & keep)"
mutate read_unstrobed "port register rule" top/gpc_lane_port.sv "(return_load)" "(1'b1)"
# No read data moves in field 1, whose lanes blank, so the stale word shows first in field 2's band
mutate read_mask_strobe "band rule" top/gpc_lane_port.sv "(return_load)" "(mask_write & keep)"
# A lane that is not kept takes field_start, and the map inputs with it, in every cycle
mutate unkept_start "field rule" top/gpc_lane_port.sv "start & keep" "(start | ~keep)"

# The hub's word register (out_load) and request registers (fetch_load) get no mutant: the merge queue
# stores the word only with word_valid, and the fetch queue and arbiter use a request only with
# request_valid, both loaded at the same edge, so their content without the strobe reaches no port.

# Build the bench on the design as it stands and on the mutants' copy
build_one() {
  local name=$1 threads=$2
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --top-module gpc_port_tb -j "$threads" --Mdir "$out/$name/obj" -o bench "${models[@]}" \
    "$out/$name"/rtl/common/*.sv "$out/$name"/rtl/lane/*.sv "$out/$name"/rtl/top/*.sv "$bench" \
    > "$out/$name/build.log" 2>&1
  echo $? > "$out/$name/build.rc"
}

echo "port: building the design and ${#names[@]} mutants with $(verilator --version)"
threads=$(( jobs > 1 ? jobs / 2 : 1 ))
build_one clean "$threads" &
build_one mutants "$threads" &
wait
for name in clean mutants; do
  if [ "$(cat "$out/$name/build.rc")" != 0 ]; then
    tail -n 20 "$out/$name/build.log"
    fail "build of $name failed, see $out/$name/build.log"
  fi
done

# Run the design and every mutant, up to the given number of runs at once
run_one() {
  local name=$1 build=$2
  shift 2
  (cd "$root" && timeout 150 "$out/$build/obj/bench" "$@") > "$out/$name.log" 2>&1
  echo $? > "$out/$name.rc"
}

echo "port: running the bench on rtl/ and on ${#names[@]} mutants"
run_one clean clean &
for index in "${!names[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do sleep 0.5; done
  run_one "mutant_${names[$index]}" mutants "+mutant=$(( index + 1 ))" +first_error &
done
wait

# Pass the design only on a clean exit whose last line is PORT BENCH PASS
log=$out/clean.log
grep -E "^\[[0-9]+\] port: " "$log" | grep -vE "ERROR" | sed -E 's/^\[[0-9]+\] //'
last=$(grep -E "^PORT BENCH (PASS|FAIL)" "$log" | tail -n 1)
if [ "$(cat "$out/clean.rc")" != 0 ] || [ "$last" != "PORT BENCH PASS" ] || grep -qE "ERROR|%Error|%Fatal" "$log"; then
  grep -E "ERROR|%Error|%Fatal" "$log" | head -n 10 | sed -E 's/^\[[0-9]+\] //'
  fail "the bench failed on rtl/, see $log"
fi
echo "port: rtl/ passed"

# Require each mutant to fail its rule, not to crash or time out
caught=0
for index in "${!names[@]}"; do
  name=${names[$index]}
  rule=${rules[$index]}
  log=$out/mutant_$name.log
  rc=$(cat "$out/mutant_$name.rc")
  first=$(grep -m 1 -E "^\[[0-9]+\] port: ERROR" "$log" | sed -E 's/^\[([0-9]+)\] port: ERROR /cycle \1: /')
  if [ "$rc" = 124 ]; then
    echo "port: mutant $name timed out, see $log"
  elif [ "$rc" = 0 ] && grep -q "^PORT BENCH FAIL" "$log" && [[ "$first" == *": $rule: "* ]]; then
    echo "port: mutant $name failed the $rule as it must, $first"
    caught=$((caught + 1))
  elif [ "$rc" = 0 ] && grep -q "^PORT BENCH FAIL" "$log" && [ -n "$first" ]; then
    echo "port: mutant $name failed another rule than the $rule, $first"
  elif [ "$rc" = 0 ] && grep -q "^PORT BENCH PASS" "$log"; then
    echo "port: mutant $name passed the bench, see $log"
  else
    echo "port: mutant $name ended without a verdict (exit $rc), see $log"
  fi
done

echo "port: not observable at the ports, so without a mutant: the hub's word and request registers"
echo "port: $caught of ${#names[@]} mutants failed the bench on their rule"
[ "$caught" = ${#names[@]} ] || { echo "PORT FAIL"; exit 1; }
echo "PORT PASS"
