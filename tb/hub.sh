#!/usr/bin/env bash
# Fetch hub testbench and its mutants
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/hub
jobs=2

usage() {
  echo "usage: tb/hub.sh [--out DIR] [--jobs N]"
}

fail() {
  echo "hub: $*"
  echo "HUB FAIL"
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

# Find the tool and the sources
command -v verilator > /dev/null || fail "verilator not found"
hub=$root/rtl/top/gpc_fetch_hub.sv
queue=$root/rtl/top/gpc_fetch_queue.sv
bench=$root/tb/gpc_hub_tb.sv
for source in "$hub" "$queue" "$bench"; do
  [ -f "$source" ] || fail "missing $source"
done
rm -rf "$out"
mkdir -p "$out"

# Copy the hub with one line changed, and refuse a change that matches no line or several
mutate() {
  local name=$1 file=$2 from=$3 to=$4
  local copy=$out/$name/rtl
  mkdir -p "$copy"
  cp "$hub" "$queue" "$copy/"
  [ "$(grep -cF -- "$from" "$copy/$file")" = 1 ] || fail "mutant $name: '$from' is not one line of $file"
  FROM=$from TO=$to perl -pi -e 's/\Q$ENV{FROM}\E/$ENV{TO}/' "$copy/$file"
  ! cmp -s "$root/rtl/top/$file" "$copy/$file" || fail "mutant $name: the copy is unchanged"
}

mkdir -p "$out/clean/rtl"
cp "$hub" "$queue" "$out/clean/rtl/"

# Bit 0 of the third lane in the priority order stuck at 1, so one lane is skipped in two rotations
mutate order_bit gpc_fetch_hub.sv "lane = first_lane + 2'(offset);" \
  "lane = (first_lane + 2'(offset)) | 2'(offset == 2);"
mutate rotation_stopped gpc_fetch_hub.sv "first_lane <= first_lane + 2'd1;" "first_lane <= first_lane;"
mutate queue_slot gpc_fetch_queue.sv "entry_address[fill[1:0]] <= request_address;" \
  "entry_address[count[1:0]] <= request_address;"
designs=(clean order_bit rotation_stopped queue_slot)

# Build the bench on each copy, up to the given number of builds at once
build_one() {
  local name=$1
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module gpc_hub_tb \
    -j 1 --Mdir "$out/$name/obj" -o bench "$out/$name/rtl/gpc_fetch_queue.sv" "$out/$name/rtl/gpc_fetch_hub.sv" \
    "$bench" > "$out/$name/build.log" 2>&1
  echo $? > "$out/$name/build.rc"
}

echo "hub: building ${designs[*]} with $(verilator --version)"
for name in "${designs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do sleep 0.2; done
  build_one "$name" &
done
wait
for name in "${designs[@]}"; do
  if [ "$(cat "$out/$name/build.rc")" != 0 ]; then
    tail -n 20 "$out/$name/build.log"
    fail "build of $name failed, see $out/$name/build.log"
  fi
done

# Run the bench on the hub as it stands
run_one() {
  local name=$1
  (cd "$out/$name" && timeout 60 "$out/$name/obj/bench") > "$out/$name/run.log" 2>&1
  echo $? > "$out/$name/run.rc"
}

echo "hub: running the bench on rtl/top"
run_one clean
log=$out/clean/run.log
grep -E "^hub: " "$log"
last=$(grep -E "^HUB (PASS|FAIL)" "$log" | tail -n 1)
if [ "$(cat "$out/clean/run.rc")" != 0 ] || [ "$last" != "HUB PASS" ] || grep -qE "ERROR|%Error|%Fatal" "$log"; then
  fail "the bench failed on rtl/top, see $log"
fi
grep -qE "^hub: arbiter: [0-9]+ requests waited, the longest" "$log" || fail "no longest wait in $log"
echo "hub: rtl/top passed"

# Require each mutant to fail a rule, not to crash or time out
caught=0
for name in "${designs[@]:1}"; do
  run_one "$name"
  log=$out/$name/run.log
  rc=$(cat "$out/$name/run.rc")
  first=$(grep -m 1 -E "^hub: ERROR" "$log")
  if [ "$rc" = 124 ]; then
    fail "mutant $name timed out, see $log"
  elif [ "$rc" != 0 ] && [ -n "$first" ] && grep -q "^HUB FAIL" "$log"; then
    echo "hub: mutant $name failed as it must: ${first#hub: }"
    caught=$((caught + 1))
  elif [ "$rc" = 0 ] && grep -q "^HUB PASS" "$log"; then
    echo "hub: mutant $name passed the bench, see $log"
  else
    fail "mutant $name ended without a verdict (exit $rc), see $log"
  fi
done

echo "hub: $caught of $(( ${#designs[@]} - 1 )) mutants failed the bench"
[ "$caught" = $(( ${#designs[@]} - 1 )) ] || { echo "HUB FAIL"; exit 1; }
echo "HUB PASS"
