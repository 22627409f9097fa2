#!/usr/bin/env bash
# Flat timing of the top with every lane copy
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
top_netlist=$root/build/signoff/gpc_top/layout/final.v
lane_netlist=$root/build/signoff/gpc_lane/layout/final.v
top_parasitics=$root/build/signoff/gpc_top/parasitics
lane_parasitics=$root/build/signoff/gpc_lane/parasitics
constraints=$root/constraints
out=$root/build/scripts/flat_timing
corners="slow fast"
modes="func shift"
development=0
threads=2
time_limit=1800

usage() {
  echo "usage: scripts/flat_timing.sh [--corner slow|fast] [--mode func|shift] [--top-netlist FILE]"
  echo "         [--lane-netlist FILE] [--top-parasitics DIR] [--lane-parasitics DIR] [--no-top-parasitics]"
  echo "         [--constraints DIR] [--out DIR] [--threads N] [--time-limit SECONDS]"
}

fail() {
  echo "flat_timing: $*"
  echo "FLAT TIMING FAIL"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --corner|--mode|--top-netlist|--lane-netlist|--top-parasitics|--lane-parasitics|--constraints|--out|--threads|--time-limit)
      [ $# -ge 2 ] || fail "$1 needs a value" ;;&
    --corner) corners=$2; shift 2 ;;
    --mode) modes=$2; shift 2 ;;
    --top-netlist) top_netlist=$2; shift 2 ;;
    --lane-netlist) lane_netlist=$2; shift 2 ;;
    --top-parasitics) top_parasitics=$2; shift 2 ;;
    --lane-parasitics) lane_parasitics=$2; shift 2 ;;
    --no-top-parasitics) development=1; shift ;;
    --constraints) constraints=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --time-limit) time_limit=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage; fail "unknown argument $1" ;;
  esac
done

# Find the tools, the kit and the SRAMs
source "$root/scripts/flat_inputs.sh"
flat_find_inputs flat_timing

mkdir -p "$out" || fail "cannot create $out"
failed=0
for corner in $corners; do
  # Gather the corner's Liberty and parasitics
  flat_corner_inputs "$corner"
  limits=0
  [ "$corner" = slow ] && limits=1

  for mode in $modes; do
    sdc=$constraints/gpc_top.$mode.sdc
    [ -f "$sdc" ] || fail "missing constraints $sdc"
    reports=$out/$mode/$corner
    log=$reports/sta.log
    mkdir -p "$reports" || fail "cannot create $reports"
    rm -f "$reports"/*.rpt "$reports"/*.csv "$log"

    # Run one session for each mode and corner
    echo "flat_timing: $mode mode, $corner corner, log $log"
    flat_run_session "$root/scripts/flat_timing.tcl" "$log" "flat timing" "flat timing: $mode $corner PASS" \
      FLAT_REPORTS="$reports" FLAT_SDC="$sdc" FLAT_INSERTION_LIMIT=5.1 FLAT_SKEW_LIMIT=0.7 FLAT_LIMITS_BIND="$limits"
    echo "flat_timing: $mode $corner $verdict in $seconds s"
    [ "$verdict" = "PASS" ] || failed=1
  done
done

[ $failed -eq 0 ] || fail "a session failed, see $out"
if [ $development -eq 1 ]; then
  echo "FLAT TIMING PASS (development run without top parasitics, not a sign-off result)"
else
  echo "FLAT TIMING PASS"
fi
