#!/bin/sh
# scripts/flat_timing.sh on the small design of tests/cases/flat_timing (one lane, two top registers, a register
# file) must pass where every target is met, exit 1 after its whole summary on a missed target (memory clock
# offsets, skew with OCV, setup and hold slack), and exit 2 on five inputs it cannot judge: a missing netlist, a
# lane SPEF without the net of a loaded driver, a clock that reaches no register, a figures file with a truncated
# record, and a top SPEF with a node that is not on its net. A coupling capacitance between a lane pin and another
# net's pin must join without such a node.
set -eu
cases=tests/cases/flat_timing
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

small() {
  TOP_NETLIST=${TOP_NETLIST:-$cases/tracker.v} TOP_SPEF=${TOP_SPEF:-$cases/tracker.spef} LANE_NETLIST=$cases/lane.v \
    LANE_SPEF=${LANE_SPEF:-$cases/lane.spef} CONSTRAINTS=${CONSTRAINTS:-$cases} LANE_COUNT=1 MODES=${MODES:-func} \
    CORNERS=${CORNERS:-SS} OFFSET_INTENT_PS=${OFFSET_INTENT_PS:-0} FLAT_OUT=$scratch/$1 bash scripts/flat_timing.sh \
    > "$scratch/$1.log" 2>&1
}

# Exit status of the last run, which must be EXPECTED
expect() {
  if [ "$1" != "$2" ]; then
    echo "flat timing of the case '$3' ended with status $1, $2 expected"
    tail -n 20 "$scratch/$3.log"
    exit 1
  fi
}

# The good design: both modes at both corners, the register file's clock pins on their 0 ps intent
status=0; MODES="func shift" CORNERS="SS FF" small good || status=$?
expect $status 0 good
grep -q "^Targets: 14 PASS, 0 FAIL" "$scratch/good.log"
grep -q "^shift  FF .* PASS .* PASS$" "$scratch/good.log"

# A coupling capacitance at a lane pin joins onto that pin's own node
status=0; TOP_SPEF=$cases/tracker_coupled.spef small coupled || status=$?
expect $status 0 coupled
grep -q "^Targets: 6 PASS, 0 FAIL" "$scratch/coupled.log"

# Missed targets: the register file's clock pins 81 ps from a -80 ps intent (no tree)
status=0; OFFSET_INTENT_PS=-80 small offset || status=$?
expect $status 1 offset
grep -q "^u_file/wclk .* -80 .* FAIL" "$scratch/offset.log"
grep -q "^Targets: 4 PASS, 2 FAIL" "$scratch/offset.log"

# Late arrivals 80 ps apart, which pass, and 152.7 ps with OCV, which fails
status=0; TOP_SPEF=$cases/tracker_ocv.spef small ocv || status=$?
expect $status 1 ocv
grep -q "^func   SS     core_clk .* 80\.0 .* 152\.7 .* 152\.7 .* FAIL$" "$scratch/ocv.log"
grep -q "^Targets: 5 PASS, 1 FAIL" "$scratch/ocv.log"

# Negative setup slack to dout and negative hold slack into r_top
mkdir "$scratch/slack_constraints"
cp $cases/tracker_func_slack.sdc "$scratch/slack_constraints/tracker_func.sdc"
cp $cases/lane_func.sdc "$scratch/slack_constraints/lane_func.sdc"
status=0; CONSTRAINTS=$scratch/slack_constraints small slack || status=$?
expect $status 1 slack
grep -q "^func   SS  *-[0-9.]* .* FAIL  *-[0-9.]* .* FAIL$" "$scratch/slack.log"

status=0; TOP_SPEF=$cases/tracker_stray_node.spef small stray || status=$?
expect $status 2 stray
grep -q "SPEF nodes are not on their nets" "$scratch/stray.log"

status=0; TOP_NETLIST=$cases/missing.v small missing || status=$?
expect $status 2 missing
grep -q "cannot run: missing $cases/missing.v" "$scratch/missing.log"

status=0; LANE_SPEF=$cases/lane_unannotated.spef small unannotated || status=$?
expect $status 2 unannotated
grep -q "ERROR flat_timing: driver u_lane0/r_lane/QN has loads and no parasitics" "$scratch/unannotated.log"

mkdir "$scratch/idle_constraints"
cp $cases/tracker_func_idle_clock.sdc "$scratch/idle_constraints/tracker_func.sdc"
cp $cases/lane_func.sdc "$scratch/idle_constraints/lane_func.sdc"
status=0; CONSTRAINTS=$scratch/idle_constraints small idle || status=$?
expect $status 2 idle
grep -q "ERROR flat_timing: clock scan_clk reaches no register" "$scratch/idle.log"

mkdir -p "$scratch/truncated/func_SS"
cp $cases/figures_truncated.txt "$scratch/truncated/func_SS/figures.txt"
status=0
STEP=summary OUT_DIR=$scratch/truncated MODES=func CORNERS=SS \
  sta -no_init -no_splash -exit scripts/flat_timing.tcl > "$scratch/truncated.log" 2>&1 || status=$?
expect $status 2 truncated
grep -q "ERROR flat_timing: unparsed line in .*: 'slack	hold	69.7	0.0'" "$scratch/truncated.log"
echo "flat timing passes the good design, fails on four missed targets and stops on five bad inputs"
