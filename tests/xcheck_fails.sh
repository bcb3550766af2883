#!/bin/sh
# The reset check must fail on a copy of the RTL whose capture formatter leaves cap_tlast without reset
set -eu
cd "$(dirname "$0")/.."

# XCHECK_SOURCE names another tree to copy rtl/ from, as in scripts/xcheck.sh
base=${XCHECK_SOURCE:-.}
bad=build/xcheck/bad
rm -rf "$bad"
mkdir -p "$bad"
cp -r "$base/rtl" "$bad/rtl"

# Drop the reset of cap_tlast only. With cap_tready high the register is loaded only by a beat, and
# no beat comes without lock, so it must stay unknown.
formatter=$bad/rtl/tracker/capture_formatter.sv
sed -i '/if (!rst_n) begin/,/end else/{/^ *cap_tlast <= 1.b0;$/d}' "$formatter"
if cmp -s "$base/rtl/tracker/capture_formatter.sv" "$formatter"; then
  echo "xcheck_fails: the cap_tlast reset was not found in the capture formatter"
  exit 1
fi

if XCHECK_SOURCE=$bad XCHECK_OUT=$bad sh scripts/xcheck.sh > "$bad/run.log" 2>&1; then
  cat "$bad/run.log"
  echo "xcheck_fails: the check passed a cap_tlast register without reset"
  exit 1
fi
cat "$bad/run.log"
if ! grep -q '^unknown cap_tlast from cycle' "$bad/run.log"; then
  echo "xcheck_fails: the check did not name cap_tlast, so it failed for another reason"
  exit 1
fi
grep -qx 'XCHECK FAIL' "$bad/run.log"
echo "xcheck_fails: the check fails on the unreset cap_tlast as it should"
