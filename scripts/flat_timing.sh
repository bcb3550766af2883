#!/bin/bash
# Flat timing of the tracker across its hierarchy in OpenSTA: both routed netlists, the lane's SPEF under each lane
# instance, modes func and shift, corners SS and FF, one sta session each (scripts/flat_timing.tcl), then one
# summary with setup and hold WNS and TNS, the worst paths through a lane pin, the skew and insertion delay of each
# clock over all its sinks, and the scheduled offsets of the memory clock pins, intended against achieved.
# OpenSTA does not join a net's parasitics across a lane pin, so a first step writes the nets through lane pins
# with the top's and the lane's wires joined (FLAT_OUT/joined.spef), which every session reads last.
#
# usage: scripts/flat_timing.sh   (from any folder; every input has a default and an environment variable)
#   TOP_NETLIST, TOP_SPEF      the top's 6_final.v and 6_final.spef
#   LANE_NETLIST, LANE_SPEF    the lane's 6_final.v and 6_final.spef
#   CONSTRAINTS                folder of tracker_MODE.sdc and lane_MODE.sdc, constraints
#   FLAT_OUT                   report folder, build/reports/flat
#   MODES, CORNERS             "func shift", "SS FF"
#   JOBS                       sessions at a time, 3
#   SESSION_TIMEOUT            seconds a session may take, 3600
#   PATH_COUNT                 paths in each list, 20
#   LANE_COUNT                 lane instances in the top, 8
#   OFFSET_INTENT_PS           intended offset of the memory clock pins, MACRO_CLOCK_OFFSET_PS of flow/tracker/config.mk
#   FLOW_HOME                  OpenROAD-flow-scripts, /opt/orfs/flow
#
# The summary gives a verdict on the worst setup and hold slack of each session, on the skew and insertion delay
# of each clock with a target and on each memory clock pin's offset at SS. The script exits 1 when a target is
# missed, after the whole summary, and 2 when it cannot run or cannot judge: a missing tool or input, a session that
# fails or times out, a driver without parasitics, a clock without sinks, a figure it cannot parse.
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "flat_timing: $*" >&2
  exit 2
}

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
top_base=build/flow/tracker/results/asap7/tracker/base
lane_base=build/flow/lane/results/asap7/lane/base
export TOP_NETLIST=${TOP_NETLIST:-$top_base/6_final.v}
export TOP_SPEF=${TOP_SPEF:-$top_base/6_final.spef}
export LANE_NETLIST=${LANE_NETLIST:-$lane_base/6_final.v}
export LANE_SPEF=${LANE_SPEF:-$lane_base/6_final.spef}
constraints=${CONSTRAINTS:-constraints}
out=${FLAT_OUT:-build/reports/flat}
modes=${MODES:-func shift}
corners=${CORNERS:-SS FF}
jobs=${JOBS:-3}
session_timeout=${SESSION_TIMEOUT:-3600}
export PATH_COUNT=${PATH_COUNT:-20}
export LANE_COUNT=${LANE_COUNT:-8}

for tool in sta make timeout; do
  command -v $tool > /dev/null || fail "cannot run: no $tool"
done
for file in "$TOP_NETLIST" "$TOP_SPEF" "$LANE_NETLIST" "$LANE_SPEF"; do
  [ -s "$file" ] || fail "cannot run: missing $file"
done

if [ -z "${OFFSET_INTENT_PS:-}" ]; then
  OFFSET_INTENT_PS=$(sed -n 's/^export MACRO_CLOCK_OFFSET_PS = \(-\{0,1\}[0-9][0-9]*\)$/\1/p' flow/tracker/config.mk)
fi
[[ "$OFFSET_INTENT_PS" =~ ^-?[0-9]+$ ]] || fail "cannot read the intended offset: '$OFFSET_INTENT_PS'"
export OFFSET_INTENT_PS

# Liberty of a corner: the flow's lists for LVT, RVT and SLVT, and the memories' typical-only views
corner_libs() {
  local variable
  case $1 in
    SS) variable=WC_NLDM_LIB_FILES ;;
    FF) variable=BC_NLDM_LIB_FILES ;;
    *) fail "unknown corner $1" ;;
  esac
  local list
  list=$(make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$PWD/flow/tracker/config.mk" \
    WORK_HOME="$PWD/build/flow/tracker" print-$variable) || fail "cannot list the Liberty of $1"
  list=${list#"$variable: "}
  local lib=$FLOW_HOME/platforms/asap7/lib/NLDM
  list="$list $lib/fakeram_256x128.lib $lib/fakeregfile_64x64.lib"
  local count=0
  for file in $list; do
    [ -r "$file" ] || fail "cannot read $file"
    count=$((count + 1))
  done
  [ $count -eq 17 ] || fail "$count Liberty files at $1, 17 expected (five of each threshold voltage, two memories)"
  echo "$list"
}

case $out in ""|/|.) fail "refusing to empty the folder '$out'" ;; esac
rm -rf "$out"
mkdir -p "$out"

# One parasitic network for each net through a lane pin, for every session
export JOINED_SPEF=$out/joined.spef
STEP=join timeout "$session_timeout" sta -no_init -no_splash -exit scripts/flat_timing.tcl > "$out/join.log" 2>&1 \
  || { cat "$out/join.log" >&2; fail "cannot join the nets through lane pins"; }
running=0
sessions=""
for mode in $modes; do
  for corner in $corners; do
    [ -r $constraints/tracker_$mode.sdc ] && [ -r $constraints/lane_$mode.sdc ] || fail "no constraints for mode $mode"
    libs=$(corner_libs $corner)
    session=$out/${mode}_$corner
    mkdir -p "$session"
    (
      if STEP=session MODE=$mode CORNER=$corner LIBS="$libs" TOP_SDC=$constraints/tracker_$mode.sdc \
           LANE_SDC=$constraints/lane_$mode.sdc SESSION_DIR=$session \
           timeout "$session_timeout" sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl \
           > "$session/session.log" 2>&1; then
        echo 0 > "$session/status"
      else
        echo $? > "$session/status"
      fi
    ) &
    sessions="$sessions $session"
    running=$((running + 1))
    if [ $running -ge "$jobs" ]; then
      wait -n || true
      running=$((running - 1))
    fi
  done
done
wait

for session in $sessions; do
  status=$(cat "$session/status" 2> /dev/null || echo none)
  if [ "$status" != 0 ]; then
    grep -h "^ERROR\|^Error" "$session/session.log" | head -5 >&2 || true
    fail "session $session ended with status $status (log in $session/session.log)"
  fi
done

status=0
STEP=summary OUT_DIR=$out MODES="$modes" CORNERS="$corners" \
  sta -no_init -no_splash -exit scripts/flat_timing.tcl 2>&1 | tee "$out/summary.log" || status=$?
grep -q "^Targets: " "$out/summary.txt" 2> /dev/null || fail "no summary"
case $status in
  0) ;;
  1) echo "flat_timing: a target is missed (FAIL in $out/summary.txt)" >&2; exit 1 ;;
  *) fail "the summary ended with status $status" ;;
esac
