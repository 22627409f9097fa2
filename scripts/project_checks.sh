#!/usr/bin/env bash
# Project checks beside sign-off
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
lane_results=build/gpc_lane/results/ihp-sg13g2/gpc_lane/base
top_db=build/gpc_top/results/ihp-sg13g2/gpc_top/base/6_final.odb
top_gds=build/gpc_top/results/ihp-sg13g2/gpc_top/base/6_final.gds
lane_gds=build/gpc_lane/views/gpc_lane.gds
constraints=constraints
out=build/scripts/project_checks
time_limit=1800
results=()
failed=0

usage() {
  echo "usage: scripts/project_checks.sh [--top-db FILE] [--top-gds FILE] [--lane-gds FILE] [--lane-results DIR]"
  echo "         [--constraints DIR] [--out DIR]"
}

fail() {
  echo "project_checks: $*"
  echo "PROJECT CHECKS FAIL"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --top-db|--top-gds|--lane-gds|--lane-results|--constraints|--out) [ $# -ge 2 ] || fail "$1 needs a value" ;;&
    --top-db) top_db=$2; shift 2 ;;
    --top-gds) top_gds=$2; shift 2 ;;
    --lane-gds) lane_gds=$2; shift 2 ;;
    --lane-results) lane_results=$2; shift 2 ;;
    --constraints) constraints=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage; fail "unknown argument $1" ;;
  esac
done

for tool in openroad timeout klayout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PYTHON_EXE:-}" ] || fail "PYTHON_EXE is not set, and the spacing check needs its klayout module"
mkdir -p "$out" || fail "cannot create $out"

# Run one check, keep its log, and pass it only on its own verdict line
run() {
  local name=$1 verdict=$2 limit=$3
  shift 3
  local log=$out/$name.log
  echo "project_checks: $name"
  timeout --kill-after=30 "$limit" "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  if [ "$status" -eq 0 ] && grep -q "^$verdict$" "$log"; then
    results+=("PASS  $name")
  else
    results+=("FAIL  $name (status $status, see $log)")
    failed=1
  fi
}

# Check that no clock-path slew limit needs a measurement of its own
echo "project_checks: clock path slew"
ls "$constraints"/*.sdc > /dev/null || fail "no constraints in $constraints"
if grep -n "set_max_transition.*-clock_path" "$constraints"/*.sdc; then
  results+=("FAIL  clock_slew (the constraints limit clock-path slew, and no project script measures it)")
  failed=1
else
  results+=("PASS  clock_slew (the constraints set no clock-path slew limit)")
fi

run scan_shift_top "scan_shift: PASS" 3600 python3 scripts/scan_shift.py top --work "$out/scan_shift_top"
run scan_enable_lane "scan_enable_check: PASS" 600 openroad -python -exit scripts/scan_enable_check.py --level lane \
  --db "$lane_results/6_final.odb"
run scan_enable_top "scan_enable_check: PASS" 600 openroad -python -exit scripts/scan_enable_check.py --level top \
  --db "$top_db"
run rail_feed_lane "RAIL FEED PASS" 600 openroad -python -exit scripts/rail_feed.py --db "$lane_results/6_final.odb"
run rail_feed_top "RAIL FEED PASS" 600 openroad -python -exit scripts/rail_feed.py --db "$top_db"
run lane_utilization "LANE UTILIZATION DONE" 600 openroad -python -exit scripts/lane_utilization.py --results "$lane_results"
run tm2_spacing_lane "TM2 SPACING PASS" 600 "$PYTHON_EXE" scripts/tm2_spacing.py "$lane_gds"
run tm2_spacing_top "TM2 SPACING PASS" 1800 "$PYTHON_EXE" scripts/tm2_spacing.py --expect-shapes "$top_gds"
# Antennas on the GDS, with the metal and gates inside the macros, each diode counting from the metal that joins it
run strict_antenna_lane "STRICT ANTENNA PASS" 3600 python3 scripts/strict_antenna.py "$lane_gds" --top gpc_lane \
  --threads 8 --out "$out/strict_antenna_lane" --gates "$out/strict_antenna_lane/gates.txt"
run strict_antenna_top "STRICT ANTENNA PASS" 7200 python3 scripts/strict_antenna.py "$top_gds" --top gpc_top \
  --threads 8 --out "$out/strict_antenna_top" --gates "$out/strict_antenna_top/gates.txt"
# Allow each of the four flat sessions its own time limit
run flat_timing "FLAT TIMING PASS" $((4 * time_limit + 60)) scripts/flat_timing.sh --out "$out/flat_timing" \
  --constraints "$constraints" --time-limit "$time_limit"

echo "project_checks: summary"
for line in "${results[@]}"; do
  echo "  $line"
done
[ $failed -eq 0 ] || fail "a check failed"
echo "PROJECT CHECKS PASS"
