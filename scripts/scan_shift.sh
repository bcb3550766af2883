#!/bin/sh
# Scan shift simulation of a level's netlist through every chain.
#
# usage: scripts/scan_shift.sh lane|tracker
#
# Reads the level's scan_chains.txt, checks that it lists every chain of the level's SCAN_CHAINS, follows each chain
# in the netlist, then simulates the netlist in shift mode (scan_mode and scan_en high, scan_clk at 10 ns, every
# other clock held low) with Verilator and checks that each scan_out equals its scan_in delayed by the chain's length,
# inverted where the path holds an odd number of inversions. Prints one line per chain and a summary; exits non-zero
# on any failure or on anything it cannot judge.
#
# The top is simulated with each lane instance as the lane's own netlist, so its 96 lane chains are shifted from the
# top's pins through the lanes together with the top's own 40 chains.
#
# Environment (each has a default under build/):
#   SCAN_SHIFT_NETLIST       the level's netlist            (build/flow/LEVEL/results/asap7/LEVEL/base/6_final.v)
#   SCAN_SHIFT_CHAINS        the level's chain file         (build/flow/LEVEL/reports/asap7/LEVEL/base/scan_chains.txt)
#   SCAN_SHIFT_EXCLUDED      the level's unscanned flops    (the reports folder's scan_excluded.txt)
#   SCAN_SHIFT_LANE_NETLIST  at the top, the lane's netlist (build/flow/lane/results/asap7/lane/base/6_final.v)
#   SCAN_SHIFT_LANE_CHAINS   at the top, the lane's chains  (build/flow/lane/reports/asap7/lane/base/scan_chains.txt)
#   SCAN_SHIFT_WORK          work folder                    (build/scan_shift/LEVEL)
#   SCAN_SHIFT_CLOCK_TO_Q_PS in the Icarus run, the delay from a flop's or latch's clock edge to its output (10 ps)
#
# Runs: two Verilator runs (two-state, random initial state from two seeds) and one Icarus run (four-state, so an
# unknown value shows as x); SCAN_SHIFT_FOUR_STATE=0 leaves the Icarus run out.
#
# Cell models: the platform's Verilog for the combinational cells (copied under the work folder, with the LVT and
# SLVT names made from the RVT files); for the flops and clock gates, scripts/scan_shift_cells.sv in Verilator and
# the platform's own models in Icarus; rtl/macros for the memories.
#
# Race-free shifting: every cell model is zero-delay, so the clock edge reaches each flop after as many simulation
# steps as the clock path has cells (buffers, clock gates, the root multiplexer). In the platform's models a flop
# whose clock path holds several cells more than its neighbour's on the chain samples its SI after the neighbour's
# QN has already changed on the same edge, and the chain shifts one clock short (the top's chain 105 in run T4:
# 12 cells to the launching flop's CLK, 18 to the capturing flop's, with no cell between QN and SI). Real clock skew
# between neighbours is judged by static timing (the hold checks of the shift mode), not here. The Verilator models
# write their state with nonblocking assignments and have no such race; in the Icarus run the copies of the
# platform's sequential models drive Q and QN SCAN_SHIFT_CLOCK_TO_Q_PS after the edge, so that every clock edge has
# reached every flop before any flop output moves. 0 gives the platform's zero-delay outputs.
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "FAIL scan shift: $*"
  echo "0 passed, 1 failed"
  exit 1
}

[ $# -eq 1 ] || fail "usage: scripts/scan_shift.sh lane|tracker"
level=$1
case "$level" in
  lane|tracker) ;;
  *) fail "unknown level '$level'" ;;
esac

base=build/flow/$level/results/asap7/$level/base
reports=build/flow/$level/reports/asap7/$level/base
lane_base=build/flow/lane/results/asap7/lane/base
lane_reports=build/flow/lane/reports/asap7/lane/base
netlist=${SCAN_SHIFT_NETLIST:-$base/6_final.v}
chains=${SCAN_SHIFT_CHAINS:-$reports/scan_chains.txt}
excluded=${SCAN_SHIFT_EXCLUDED:-$reports/scan_excluded.txt}
lane_netlist=${SCAN_SHIFT_LANE_NETLIST:-$lane_base/6_final.v}
lane_chains=${SCAN_SHIFT_LANE_CHAINS:-$lane_reports/scan_chains.txt}
work=${SCAN_SHIFT_WORK:-build/scan_shift/$level}
clock_to_q=${SCAN_SHIFT_CLOCK_TO_Q_PS:-10}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
stdcell=$flow_home/platforms/asap7/verilog/stdcell

# The platform's models count time in 1 ns with a precision of 10 ps; the bench samples scan_out 1 ns before each edge
case "$clock_to_q" in
  0|[1-9]0|[1-9][0-9]0) ;;
  *) fail "SCAN_SHIFT_CLOCK_TO_Q_PS is '$clock_to_q', not a multiple of 10 from 0 to 990" ;;
esac

for tool in verilator python3; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
for file in "$netlist" "$chains" "$excluded"; do
  [ -f "$file" ] || fail "missing file $file"
done
if [ "$level" = tracker ]; then
  for file in "$lane_netlist" "$lane_chains"; do
    [ -f "$file" ] || fail "missing file $file"
  done
fi

start=$(date +%s)
rm -rf "$work"
mkdir -p "$work/cells"

# Run-time copies of the platform's combinational cell models, one file for each threshold voltage
combinational="AO INVBUF OA SIMPLE"
cells=""
for group in $combinational; do
  source=$(ls "$stdcell"/asap7sc7p5t_${group}_RVT_*.v 2>/dev/null | head -n 1)
  [ -n "$source" ] || fail "no platform model for the $group cells in $stdcell"
  for vt in R L SL; do
    copy=$work/cells/${group}_$vt.v
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$source" > "$copy"
    cells="$cells $copy"
  done
done
macros=""
if [ "$level" = tracker ]; then
  macros="rtl/macros/fakeram_256x128.v rtl/macros/fakeregfile_64x64.v"
fi

lane_arguments=""
if [ "$level" = tracker ]; then
  lane_arguments="--lane-netlist $lane_netlist --lane-chains $lane_chains --lane-config flow/lane/config.mk"
fi
# shellcheck disable=SC2086
python3 scripts/scan_shift.py prepare --level "$level" --netlist "$netlist" --chains "$chains" \
  --excluded "$excluded" --config "flow/$level/config.mk" $lane_arguments \
  --cell-models $cells --macro-models $macros --work "$work" || exit 1

sources="$work/scan_shift_bench.sv $netlist"
if [ "$level" = tracker ]; then
  sources="$sources $lane_netlist"
fi
# The lane is compiled once and kept as a module of its own in the top
cat > "$work/scan_shift.vlt" <<'EOF'
`verilator_config
no_inline -module "lane"
EOF

echo "scan shift: building the simulation (log $work/verilator.log)"
# shellcheck disable=SC2086
if ! verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique \
     -j 3 --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
     --top-module scan_shift_bench -Mdir "$work/obj" -o scan_shift_sim \
     "$work/scan_shift.vlt" scripts/scan_shift_cells.sv $cells $macros $sources \
     > "$work/verilator.log" 2>&1; then
  tail -n 20 "$work/verilator.log"
  fail "Verilator could not build the simulation"
fi
built=$(date +%s)

# Two runs that differ only in the random initial state of the netlist
for seed in 1 2; do
  if ! "$work/obj/scan_shift_sim" +verilator+rand+reset+2 +verilator+seed+$seed \
       +samples="$work/samples_$seed.txt" > "$work/run_$seed.log" 2>&1; then
    tail -n 20 "$work/run_$seed.log"
    fail "simulation run $seed failed"
  fi
done
two_state=$(date +%s)

# A four-state run in Icarus with the platform's own models of every cell, the flops and clock gates among them
four_state_samples=""
if [ "${SCAN_SHIFT_FOUR_STATE:-1}" = 1 ]; then
  command -v iverilog >/dev/null || fail "iverilog is not installed (SCAN_SHIFT_FOUR_STATE=0 leaves the run out)"
  source=$(ls "$stdcell"/asap7sc7p5t_SEQ_RVT_*.v 2>/dev/null | head -n 1)
  [ -n "$source" ] || fail "no platform model for the sequential cells in $stdcell"
  # The copies drive each flop's and latch's output through a buffer with the clock-to-output delay; the clock
  # gates' GCLK stays zero-delay. Every storage cell (DFF*, SDF*, DHL*, DLL*) must have had its output buffer changed.
  delay_ns=$(printf '%d.%03d' $((clock_to_q / 1000)) $((clock_to_q % 1000)))
  output_buffer='^\([[:space:]]*\)buf (\(QN\{0,1\}\), \(int_fwire_IQN\{0,1\}\));'
  delayed_buffer="^[[:space:]]*buf #($delay_ns) (QN\{0,1\}, int_fwire_IQN\{0,1\});"
  storage=$(grep -c '^module \(DFF\|SDF\|DHL\|DLL\)' "$source" || true)
  sequential=""
  for vt in R L SL; do
    copy=$work/cells/SEQ_$vt.v
    if [ "$clock_to_q" -eq 0 ]; then
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$source" > "$copy"
    else
      sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" -e "s/$output_buffer/\1buf #($delay_ns) (\2, \3);/" \
        "$source" > "$copy"
      delayed=$(grep -c "$delayed_buffer" "$copy" || true)
      if [ "$storage" -eq 0 ] || [ "$delayed" -ne "$storage" ]; then
        fail "$copy: $delayed delayed outputs for $storage flop and latch models"
      fi
    fi
    sequential="$sequential $copy"
  done
  # Icarus warns that it cannot model the edge arcs under ifnone of some cells' specify blocks: timing only, all zero
  # shellcheck disable=SC2086
  if ! iverilog -g2012 -s scan_shift_bench -o "$work/scan_shift_icarus" $cells $sequential $macros $sources \
       > "$work/icarus.log" 2>&1; then
    tail -n 20 "$work/icarus.log"
    fail "Icarus could not build the simulation"
  fi
  if ! vvp -n "$work/scan_shift_icarus" +samples="$work/samples_four_state.txt" > "$work/run_four_state.log" 2>&1; then
    tail -n 20 "$work/run_four_state.log"
    fail "the four-state run failed"
  fi
  four_state_samples="$work/samples_four_state.txt"
fi
end=$(date +%s)

status=0
# shellcheck disable=SC2086
python3 scripts/scan_shift.py judge --plan "$work/plan.json" \
  --samples "$work/samples_1.txt" "$work/samples_2.txt" --four-state-samples $four_state_samples || status=$?
echo "scan shift: $level: Verilator build $((built - start)) s, two-state runs $((two_state - built)) s," \
  "four-state build and run $((end - two_state)) s (clock-to-output $clock_to_q ps)"
exit $status
