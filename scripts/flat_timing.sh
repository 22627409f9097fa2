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

# Find the tools and the kit
for tool in sta timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cell_libraries=$FLOW_HOME/platforms/ihp-sg13g2/lib
sram_libraries=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# Check the netlists and find the SRAMs that they use
for netlist in "$top_netlist" "$lane_netlist"; do
  [ -s "$netlist" ] || fail "missing netlist $netlist"
done
grep -q "^module gpc_lane" "$lane_netlist" || fail "$lane_netlist does not define gpc_lane"
grep -q "^module gpc_top" "$top_netlist" || fail "$top_netlist does not define gpc_top"
srams=$(grep -ho "^ *RM_IHPSG13_[A-Za-z0-9_]*" "$top_netlist" "$lane_netlist" | sort -u | tr -d ' ')
[ -n "$srams" ] || fail "the netlists instantiate no SRAM"
echo "flat_timing: SRAMs $(echo $srams)"

mkdir -p "$out" || fail "cannot create $out"
failed=0
for corner in $corners; do
  case $corner in
    slow) cell_corner=slow_1p08V_125C; sram_corner=slow_1p08V_125C; extraction=slow_1p08V_125C; limits=1 ;;
    fast) cell_corner=fast_1p32V_m40C; sram_corner=fast_1p32V_m55C; extraction=fast_1p32V_m40C; limits=0 ;;
    *) fail "unknown corner $corner" ;;
  esac

  # Gather the corner's Liberty and parasitics
  liberty=$cell_libraries/sg13g2_stdcell_$cell_corner.lib
  [ -f "$liberty" ] || fail "missing $liberty"
  for sram in $srams; do
    [ -f "$sram_libraries/${sram}_$sram_corner.lib" ] || fail "missing $sram_libraries/${sram}_$sram_corner.lib"
    liberty="$liberty $sram_libraries/${sram}_$sram_corner.lib"
  done
  lane_spef=$lane_parasitics/$extraction.spef
  [ -s "$lane_spef" ] || fail "missing lane parasitics $lane_spef"
  top_spef=""
  if [ $development -eq 0 ]; then
    top_spef=$top_parasitics/$extraction.spef
    [ -s "$top_spef" ] || fail "missing top parasitics $top_spef"
  fi

  for mode in $modes; do
    sdc=$constraints/gpc_top.$mode.sdc
    [ -f "$sdc" ] || fail "missing constraints $sdc"
    reports=$out/$mode/$corner
    log=$reports/sta.log
    mkdir -p "$reports" || fail "cannot create $reports"
    rm -f "$reports"/*.rpt "$reports"/*.csv "$log"

    # Run one session for each mode and corner
    echo "flat_timing: $mode mode, $corner corner, log $log"
    start=$(date +%s)
    FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_REPORTS=$reports FLAT_LIBERTY=$liberty FLAT_SDC=$sdc \
    FLAT_TOP_NETLIST=$top_netlist FLAT_LANE_NETLIST=$lane_netlist FLAT_TOP_SPEF=$top_spef FLAT_LANE_SPEF=$lane_spef \
    FLAT_INSERTION_LIMIT=5.1 FLAT_SKEW_LIMIT=0.7 FLAT_LIMITS_BIND=$limits \
      timeout --kill-after=30 "$time_limit" sta -no_splash -threads "$threads" -exit "$root/scripts/flat_timing.tcl" \
      > "$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    grep "^flat timing: " "$log"

    # Accept a session only if it ran to its own verdict and read every file cleanly
    # Asynchronous clock pairs give a warning of no common period, which is expected and left alone.
    verdict="PASS"
    if [ $status -eq 124 ] || [ $status -eq 137 ]; then
      verdict="FAIL, timed out after $time_limit s"
    elif grep -q "^Error" "$log"; then
      grep "^Error" "$log" | head -n 5
      verdict="FAIL, the session stopped with an error"
    elif grep -q "^Warning.*\.spef line" "$log"; then
      grep "^Warning.*\.spef line" "$log" | head -n 5
      verdict="FAIL, $(grep -c "^Warning.*\.spef line" "$log") parasitics lines name nothing in the netlist"
    elif grep "^Warning" "$log" | grep -v -q "^Warning 1010: No common period"; then
      grep "^Warning" "$log" | grep -v "^Warning 1010: No common period" | head -n 5
      verdict="FAIL, the session warned while reading or linking"
    elif [ $status -ne 0 ]; then
      verdict="FAIL, status $status"
    elif [ "$(grep -c "^flat timing: $mode $corner PASS$" "$log")" -ne 1 ]; then
      verdict="FAIL, the session ended without a verdict"
    fi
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
