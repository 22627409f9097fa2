#!/usr/bin/env bash
# Hand-off views of the lane and the top
set -euo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
handoff=${HANDOFF_DIR:-$repo/build/handoff}
work=${HANDOFF_WORK:-${handoff}_work}
lane_results=${LANE_WORK:-$repo/build/gpc_lane}/results/ihp-sg13g2/gpc_lane/base
top_results=${TOP_WORK:-$repo/build/gpc_top}/results/ihp-sg13g2/gpc_top/base
lane_views=${LANE_VIEWS:-$repo/build/gpc_lane/views}
corners=(slow typ fast)
modes=(func shift)
: "${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts}"

fail() {
  echo "handoff: $*" >&2
  exit 1
}

need() {
  local file
  for file in "$@"; do
    [[ -s $file ]] || fail "$file is missing or empty"
  done
}

# Read sign-off's extraction settings, the same for both levels
setting() {
  local value
  value=$(sed -n "s/^export $1[ ?:]*= *//p" "$repo/flow/common/config.mk")
  [[ -n $value ]] || fail "flow/common/config.mk sets no $1"
  echo "$value"
}
via_resistance=$(setting EXTRACTION_VIA_RESISTANCE)
cap_scale=$(setting EXTRACTION_CAP_SCALE)

declare -A scale=()
read -ra pairs <<< "$cap_scale"
for ((i = 0; i + 1 < ${#pairs[@]}; i += 2)); do
  scale[${pairs[i]}]=${pairs[i + 1]}
done
for corner in "${corners[@]}"; do
  [[ -n ${scale[$corner]:-} ]] || fail "EXTRACTION_CAP_SCALE gives no capacitance scale for the $corner corner"
done
echo "handoff: cut resistance $via_resistance"
echo "handoff: capacitance scale slow ${scale[slow]}, typ ${scale[typ]}, fast ${scale[fast]}"

# Check every input, and that the top holds the lane's layout, before the last hand-off is cleared
need "$lane_results"/6_final.{odb,gds} "$top_results"/6_final.{odb,gds} "$lane_views"/gpc_lane.{lef,gds} \
  "$lane_views"/gpc_lane_{slow,typ,fast}.lib "$repo"/constraints/gpc_{lane,top}.{func,shift}.sdc
cmp -s "$lane_views/gpc_lane.gds" "$lane_results/6_final.gds" \
  || fail "$lane_views/gpc_lane.gds, which the top holds, is not $lane_results/6_final.gds"
rm -rf "$handoff" "$work"
mkdir -p "$handoff" "$work"

# Run one OpenROAD session of a level, in the hand-off's own work folder
session() {
  local level=$1 script=$2 stem=$3
  local log=$work/$level/logs/ihp-sg13g2/gpc_$level/base/$stem.log
  if ! make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$repo/flow/$level/config.mk" \
      FLOW_HOME="$FLOW_HOME" WORK_HOME="$work/$level" ${NUM_CORES:+NUM_CORES=$NUM_CORES} \
      run RUN_SCRIPT="$repo/flow/top/$script" RUN_LOG_NAME_STEM="$stem" > /dev/null 2>&1; then
    [[ -f $log ]] && tail -n 20 "$log" >&2
    fail "session $stem of gpc_$level failed; its log is $log"
  fi
  grep "^handoff:" "$log" || true
}

# Write every view of a level from its routed database
level_views() {
  local level=$1 results=$2
  local design=gpc_$level
  local views=$handoff/$design
  export HANDOFF_DATABASE=$results/6_final.odb HANDOFF_VIEWS=$views HANDOFF_WORK=$work/$level
  export HANDOFF_FUNC_SDC=$repo/constraints/$design.func.sdc
  mkdir -p "$views" "$HANDOFF_WORK"

  # Abstract, netlists and one extraction
  echo "handoff: $design abstract, netlists and extraction"
  session "$level" handoff_extract.tcl handoff_extract
  need "$HANDOFF_WORK/$design.spef" "$HANDOFF_WORK/${design}_abstract.lef"

  # Scale the capacitance of each corner by the unit line, as sign-off does
  grep -qx '\*C_UNIT 1 PF' "$HANDOFF_WORK/$design.spef" || fail "$design.spef has no capacitance unit of 1 PF"
  for corner in "${corners[@]}"; do
    sed -e "0,/^\\*C_UNIT 1 PF\$/s//*C_UNIT ${scale[$corner]} PF/" "$HANDOFF_WORK/$design.spef" \
      > "$views/${design}_$corner.spef"
    grep -qx "\\*C_UNIT ${scale[$corner]} PF" "$views/${design}_$corner.spef" \
      || fail "${design}_$corner.spef has no capacitance unit of ${scale[$corner]} PF"
    echo "handoff: ${design}_$corner.spef with capacitance scaled by ${scale[$corner]}"
  done

  # Timing views, one corner a session
  for corner in "${corners[@]}"; do
    echo "handoff: $design $corner timing view"
    HANDOFF_CORNER=$corner session "$level" handoff.tcl "handoff_$corner"
  done

  # Resolved constraints of each mode, then a fresh session that reads them alone and must time the same
  for mode in "${modes[@]}"; do
    echo "handoff: $design $mode constraints"
    HANDOFF_MODE=$mode HANDOFF_SDC=$repo/constraints/$design.$mode.sdc HANDOFF_CHECK=0 \
      session "$level" handoff_constraints.tcl "handoff_$mode"
    need "$views/$design.$mode.sdc"
    if grep -Eq '^[^#]*\<(source|at_mean_arrival|mean_clock_arrival)\>' "$views/$design.$mode.sdc"; then
      fail "$design.$mode.sdc still calls on the helper that the project's constraints source"
    fi
    HANDOFF_MODE=$mode HANDOFF_CHECK=1 session "$level" handoff_constraints.tcl "handoff_${mode}_check"
  done

  cp "$results/6_final.gds" "$views/$design.gds"
}

# Lane
level_views lane "$lane_results"

# Take the lane's abstract from the views that the top was built with, since it carries the antenna values of
# the lane's pins, once it is found to be the abstract of this database
built_abstract=$(grep -Ev 'ANTENNA|^$' "$lane_views/gpc_lane.lef")
fresh_abstract=$(grep -Ev 'ANTENNA|^$' "$work/lane/gpc_lane_abstract.lef")
[[ $built_abstract == "$fresh_abstract" ]] \
  || fail "$lane_views/gpc_lane.lef is not the abstract of $lane_results/6_final.odb"
cp "$lane_views/gpc_lane.lef" "$handoff/gpc_lane/gpc_lane.lef"
echo "handoff: gpc_lane.lef taken from the lane's views, with the antenna values of its pins"

# Top, timed with the lane's views
level_views top "$top_results"
cp "$work/top/gpc_top_abstract.lef" "$handoff/gpc_top/gpc_top.lef"

# Every view of both levels, then the manifest
for design in gpc_lane gpc_top; do
  files=("$design.gds" "$design.lef" "$design.v" "${design}_physical.v")
  for corner in "${corners[@]}"; do
    files+=("${design}_$corner.lib" "${design}_$corner.spef")
  done
  for mode in "${modes[@]}"; do
    files+=("$design.$mode.sdc")
  done
  for file in "${files[@]}"; do
    need "$handoff/$design/$file"
  done
  count=$(find "$handoff/$design" -type f | wc -l)
  [[ $count -eq ${#files[@]} ]] || fail "$design holds $count files, ${#files[@]} expected"
done
(cd "$handoff" && find gpc_lane gpc_top -type f | sort | xargs sha256sum) > "$handoff/manifest.sha256"
echo "handoff: manifest.sha256 lists $(wc -l < "$handoff/manifest.sha256") files"
echo "handoff: done in $SECONDS s"
