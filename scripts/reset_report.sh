#!/usr/bin/env bash
# Reset distribution report of the top with every lane copy
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
command_line="scripts/reset_report.sh $*"
top_netlist=$root/build/signoff/gpc_top/layout/final.v
lane_netlist=$root/build/signoff/gpc_lane/layout/final.v
top_parasitics=$root/build/signoff/gpc_top/parasitics
lane_parasitics=$root/build/signoff/gpc_lane/parasitics
top_db=$root/build/gpc_top/results/ihp-sg13g2/gpc_top/base/6_final.odb
lane_db=$root/build/gpc_lane/results/ihp-sg13g2/gpc_lane/base/6_final.odb
constraints=$root/constraints
out=$root/build/scripts/reset_report
tables=""
run=""
lane_run=""
threads=3
time_limit=1800
development=0

usage() {
  echo "usage: scripts/reset_report.sh --run NAME --lane-run NAME [--tables FILE] [--top-netlist FILE]"
  echo "         [--lane-netlist FILE] [--top-parasitics DIR] [--lane-parasitics DIR] [--top-db FILE]"
  echo "         [--lane-db FILE] [--constraints DIR] [--out DIR] [--threads N] [--time-limit SECONDS]"
}

fail() {
  echo "reset_report: $*"
  echo "RESET REPORT FAIL"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --run|--lane-run|--tables|--top-netlist|--lane-netlist|--top-parasitics|--lane-parasitics|--top-db|--lane-db|\
    --constraints|--out|--threads|--time-limit)
      [ $# -ge 2 ] || fail "$1 needs a value" ;;&
    --run) run=$2; shift 2 ;;
    --lane-run) lane_run=$2; shift 2 ;;
    --tables) tables=$2; shift 2 ;;
    --top-netlist) top_netlist=$2; shift 2 ;;
    --lane-netlist) lane_netlist=$2; shift 2 ;;
    --top-parasitics) top_parasitics=$2; shift 2 ;;
    --lane-parasitics) lane_parasitics=$2; shift 2 ;;
    --top-db) top_db=$2; shift 2 ;;
    --lane-db) lane_db=$2; shift 2 ;;
    --constraints) constraints=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --time-limit) time_limit=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage; fail "unknown argument $1" ;;
  esac
done
[ -n "$run" ] && [ -n "$lane_run" ] || fail "name the runs that built the top and the lane with --run and --lane-run"
tables=${tables:-$out/reset_tables.rst}

# Find the tools, the kit, the SRAMs and the layouts
source "$root/scripts/flat_inputs.sh"
flat_find_inputs reset_report
command -v openroad > /dev/null || fail "openroad not found"
for database in "$top_db" "$lane_db"; do
  [ -s "$database" ] || fail "missing layout $database"
done
for mode in func shift; do
  [ -f "$constraints/gpc_top.$mode.sdc" ] || fail "missing constraints $constraints/gpc_top.$mode.sdc"
done

mkdir -p "$out" || fail "cannot create $out"
rm -f "$out/tables.log"
failed=0
sessions=""
for corner in slow fast; do
  # Gather the corner's Liberty and parasitics
  flat_corner_inputs "$corner"

  for mode in func shift; do
    reports=$out/$mode/$corner
    log=$reports/sta.log
    records=$reports/records.txt
    mkdir -p "$reports" || fail "cannot create $reports"
    rm -f "$log" "$records"

    # Run one session for each mode and corner
    echo "reset_report: $mode mode, $corner corner, log $log"
    flat_run_session "$root/scripts/reset_report.tcl" "$log" "reset report" "reset report: $mode $corner PASS" \
      FLAT_SDC="$constraints/gpc_top.$mode.sdc" RESET_DATA="$records"
    echo "reset_report: $mode $corner $verdict in $seconds s"
    [ "$verdict" = "PASS" ] || failed=1
    sessions="$sessions $corner $mode $records"
  done
done

[ $failed -eq 0 ] || fail "a session failed, so no tables were written, see $out"

# Place the synchronizers from the layouts and write the tables
log=$out/tables.log
echo "reset_report: tables from$sessions, log $log"
mkdir -p "$(dirname "$tables")" || fail "cannot create the folder of $tables"
RESET_SESSIONS=$sessions RESET_TOP_DB=$top_db RESET_LANE_DB=$lane_db RESET_TABLES=$tables RESET_RUN=$run \
RESET_LANE_RUN=$lane_run RESET_COMMAND=$command_line \
  timeout --kill-after=30 600 openroad -no_splash -no_init -threads "$threads" -exit "$root/scripts/reset_tables.tcl" \
  > "$log" 2>&1
status=$?
grep "^reset tables: " "$log"
passes=$(grep -c "^reset tables: PASS$" "$log")
if [ $status -ne 0 ] || grep -q "^\(Error\|\[ERROR\)" "$log" || [ "$passes" -ne 1 ]; then
  grep "^\(Error\|\[ERROR\)" "$log" | head -n 5
  fail "the tables were not written (status $status), see $log"
fi
echo "reset_report: tables in $tables"
echo "RESET REPORT PASS"
