# Inputs and log checks of a flat session
# The sourcing script sets the netlist and parasitics paths and development, and defines fail.

# Find the tools, the kit and the SRAMs that the netlists use
flat_find_inputs() {
  local prefix=$1 tool netlist
  for tool in sta timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
  done
  [ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
  [ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
  cell_libraries=$FLOW_HOME/platforms/ihp-sg13g2/lib
  sram_libraries=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib

  for netlist in "$top_netlist" "$lane_netlist"; do
    [ -s "$netlist" ] || fail "missing netlist $netlist"
  done
  grep -q "^module gpc_lane" "$lane_netlist" || fail "$lane_netlist does not define gpc_lane"
  grep -q "^module gpc_top" "$top_netlist" || fail "$top_netlist does not define gpc_top"
  srams=$(grep -ho "^ *RM_IHPSG13_[A-Za-z0-9_]*" "$top_netlist" "$lane_netlist" | sort -u | tr -d ' ')
  [ -n "$srams" ] || fail "the netlists instantiate no SRAM"
  echo "$prefix: SRAMs $(echo $srams)"
}

# Gather a corner's Liberty and parasitics
flat_corner_inputs() {
  local corner=$1 sram
  case $corner in
    slow) cell_corner=slow_1p08V_125C; sram_corner=slow_1p08V_125C; extraction=slow_1p08V_125C ;;
    fast) cell_corner=fast_1p32V_m40C; sram_corner=fast_1p32V_m55C; extraction=fast_1p32V_m40C ;;
    *) fail "unknown corner $corner" ;;
  esac

  liberty=$cell_libraries/sg13g2_stdcell_$cell_corner.lib
  [ -f "$liberty" ] || fail "missing $liberty"
  for sram in $srams; do
    [ -f "$sram_libraries/${sram}_$sram_corner.lib" ] || fail "missing $sram_libraries/${sram}_$sram_corner.lib"
    liberty="$liberty $sram_libraries/${sram}_$sram_corner.lib"
  done
  lane_spef=$lane_parasitics/$extraction.spef
  [ -s "$lane_spef" ] || fail "missing lane parasitics $lane_spef"
  top_spef=""
  if [ "$development" -eq 0 ]; then
    top_spef=$top_parasitics/$extraction.spef
    [ -s "$top_spef" ] || fail "missing top parasitics $top_spef"
  fi
}

# Accept a session only if it ran to its own verdict and read every file cleanly
# Asynchronous clock pairs give a warning of no common period, which is expected and left alone.
flat_session_verdict() {
  local log=$1 status=$2 time_limit=$3 verdict_line=$4
  verdict="PASS"
  if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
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
  elif [ "$status" -ne 0 ]; then
    verdict="FAIL, status $status"
  elif [ "$(grep -c "^$verdict_line$" "$log")" -ne 1 ]; then
    verdict="FAIL, the session ended without a verdict"
  fi
}

# Run one session of the present mode and corner on the flat inputs, and judge its log
flat_run_session() {
  local script=$1 log=$2 prefix=$3 verdict_line=$4 start status
  shift 4
  start=$(date +%s)
  env FLAT_CORNER="$corner" FLAT_MODE="$mode" FLAT_LIBERTY="$liberty" FLAT_TOP_NETLIST="$top_netlist" \
    FLAT_LANE_NETLIST="$lane_netlist" FLAT_TOP_SPEF="$top_spef" FLAT_LANE_SPEF="$lane_spef" "$@" \
    timeout --kill-after=30 "$time_limit" sta -no_splash -threads "$threads" -exit "$script" > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  grep "^$prefix: " "$log"
  flat_session_verdict "$log" $status "$time_limit" "$verdict_line"
}
