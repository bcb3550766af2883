#!/bin/sh
# scripts/flat_timing.sh must stop with a non-zero status when it cannot run or cannot judge. On the small design
# of tests/cases/flat_timing (one lane, two top registers, a register file) it must give a summary, and stop on
# five bad inputs: a missing netlist, a lane SPEF without the net of a loaded driver, a clock that reaches no
# register, a figures file with a truncated record, and a top SPEF with a node that is not on its net. A coupling
# capacitance between a lane pin and another net's pin must join without such a node.
set -eu
cases=tests/cases/flat_timing
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

small() {
  TOP_NETLIST=${TOP_NETLIST:-$cases/tracker.v} TOP_SPEF=${TOP_SPEF:-$cases/tracker.spef} LANE_NETLIST=$cases/lane.v \
    LANE_SPEF=${LANE_SPEF:-$cases/lane.spef} CONSTRAINTS=${CONSTRAINTS:-$cases} LANE_COUNT=1 MODES=func \
    CORNERS=SS FLAT_OUT=$scratch/$1 bash scripts/flat_timing.sh > "$scratch/$1.log" 2>&1
}

# The good design: figures, with the register file's clock pins far from the -80 ps intent (no tree)
small good
grep -q "^Targets: 2 PASS, 2 FAIL" "$scratch/good.log"
grep -q "^u_file/wclk .* -80 .* FAIL" "$scratch/good.log"

# A coupling capacitance at a lane pin joins onto that pin's own node
TOP_SPEF=$cases/tracker_coupled.spef small coupled
grep -q "^Targets: 2 PASS, 2 FAIL" "$scratch/coupled.log"

if TOP_SPEF=$cases/tracker_stray_node.spef small stray; then
  echo "flat timing passed a joined SPEF with a node that is not on its net"
  exit 1
fi
grep -q "SPEF nodes are not on their nets" "$scratch/stray.log"

if TOP_NETLIST=$cases/missing.v small missing; then
  echo "flat timing ran without a top netlist"
  exit 1
fi
grep -q "cannot run: missing $cases/missing.v" "$scratch/missing.log"

if LANE_SPEF=$cases/lane_unannotated.spef small unannotated; then
  echo "flat timing passed a lane SPEF without the net of a loaded driver"
  exit 1
fi
grep -q "ERROR flat_timing: driver u_lane0/r_lane/QN has loads and no parasitics" "$scratch/unannotated.log"

mkdir "$scratch/idle_constraints"
cp $cases/tracker_func_idle_clock.sdc "$scratch/idle_constraints/tracker_func.sdc"
cp $cases/lane_func.sdc "$scratch/idle_constraints/lane_func.sdc"
if CONSTRAINTS=$scratch/idle_constraints small idle; then
  echo "flat timing passed a clock that reaches no register"
  exit 1
fi
grep -q "ERROR flat_timing: clock scan_clk reaches no register" "$scratch/idle.log"

mkdir -p "$scratch/truncated/func_SS"
cp $cases/figures_truncated.txt "$scratch/truncated/func_SS/figures.txt"
if STEP=summary OUT_DIR=$scratch/truncated MODES=func CORNERS=SS \
     sta -no_init -no_splash -exit scripts/flat_timing.tcl > "$scratch/truncated.log" 2>&1; then
  echo "flat timing summary passed a truncated record"
  exit 1
fi
grep -q "ERROR flat_timing: unparsed line in .*: 'slack	hold	69.7	0.0'" "$scratch/truncated.log"
echo "flat timing stops on all five bad inputs"
