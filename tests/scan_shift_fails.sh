#!/bin/sh
# The scan shift check must fail on each broken copy of the lane's chain file or netlist that a case of
# tests/cases/scan_*.txt describes, and must name the broken chain while the chains beside it pass. A case that says
# "outcome pass" is a copy that the check must pass (a change that a shift does not see, such as more zero-delay
# cells in one flop's clock path); a case may also set the check's environment ("clock-to-q PS").
#
# usage: tests/scan_shift_fails.sh
# Environment: SCAN_SHIFT_NETLIST and SCAN_SHIFT_CHAINS as for scripts/scan_shift.sh (default the lane's final
# netlist and its chain file); SCAN_SHIFT_FAILS_WORK, the work folder (build/scan_shift/fails).
set -eu
cd "$(dirname "$0")/.."

netlist=${SCAN_SHIFT_NETLIST:-build/flow/lane/results/asap7/lane/base/6_final.v}
chains=${SCAN_SHIFT_CHAINS:-build/flow/lane/reports/asap7/lane/base/scan_chains.txt}
work=${SCAN_SHIFT_FAILS_WORK:-build/scan_shift/fails}
for file in "$netlist" "$chains"; do
  if [ ! -f "$file" ]; then
    echo "scan shift failure test: missing file $file"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"

passed=0
failed=0
for case_file in tests/cases/scan_*.txt; do
  name=$(basename "$case_file" .txt)
  out=$work/$name
  python3 scripts/scan_shift_break.py "$case_file" --chains "$chains" --netlist "$netlist" --out "$out"
  outcome=$(cat "$out/outcome.txt")
  status=0
  # shellcheck disable=SC2046
  env $(cat "$out/environment.txt") \
    SCAN_SHIFT_NETLIST=$out/netlist.v SCAN_SHIFT_CHAINS=$out/scan_chains.txt SCAN_SHIFT_WORK=$out/work \
    sh scripts/scan_shift.sh lane > "$out/check.log" 2>&1 || status=$?
  problem=""
  if [ "$outcome" = fail ] && [ "$status" -eq 0 ]; then
    problem="the check passed"
  elif [ "$outcome" = pass ] && [ "$status" -ne 0 ]; then
    problem="the check failed (exit $status)"
  fi
  while IFS= read -r line; do
    if ! awk -v prefix="$line" 'index($0, prefix) == 1 { found = 1 } END { exit !found }' "$out/check.log"; then
      problem="${problem:+$problem; }no line starting '$line'"
    fi
  done < "$out/expect.txt"
  while IFS= read -r line; do
    if ! awk -v text="$line" 'index($0, text) > 0 { found = 1 } END { exit !found }' "$out/check.log"; then
      problem="${problem:+$problem; }no line holding '$line'"
    fi
  done < "$out/contain.txt"
  if [ -z "$problem" ]; then
    echo "PASS $name: the check gives '$outcome' as expected (exit $status)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: $problem (log $out/check.log)"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
