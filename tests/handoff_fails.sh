#!/bin/bash
# scripts/handoff_check.sh must pass a hand-off of the small design in tests/cases/handoff and stop on nine damaged
# copies of it
set -euo pipefail
cd "$(dirname "$0")/.."
cases=tests/cases/handoff
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# Placed databases, the lane's abstract and GDS with the outlines of the dies, laid out as a build folder
build=$scratch/build/flow
lane=$build/lane/results/asap7/lane/base
top=$build/tracker/results/asap7/tracker/base
mkdir -p $lane $top
cat > "$scratch/databases.tcl" <<TCL
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/asap7sc7p5t_28_\${vt}_1x_220121a.lef }
read_def $cases/lane.def
write_db $lane/6_final.odb
write_abstract_lef -bloat_occupied_layers $lane/lane.lef
TCL
openroad -exit -no_init -threads 1 "$scratch/databases.tcl" > "$scratch/databases.log" 2>&1
cat > "$scratch/databases.tcl" <<TCL
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/asap7sc7p5t_28_\${vt}_1x_220121a.lef }
read_lef $lane/lane.lef
read_def $cases/tracker.def
write_db $top/6_final.odb
TCL
openroad -exit -no_init -threads 1 "$scratch/databases.tcl" >> "$scratch/databases.log" 2>&1
cp $cases/lane.spef $lane/6_final.spef
cp $cases/tracker.spef $top/6_final.spef
"$PYTHON_EXE" - $lane/6_final.gds $top/6_final.gds <<'PYTHON'
import sys
import klayout.db as db
layout = db.Layout()
layout.dbu = 0.00025
outline = layout.layer(235, 5)
lane = layout.create_cell("lane")
lane.shapes(outline).insert(db.Box(0, 0, 21600, 21600))
layout.write(sys.argv[1])
tracker = layout.create_cell("tracker")
tracker.shapes(outline).insert(db.Box(0, 0, 43200, 32400))
tracker.insert(db.CellInstArray(lane.cell_index(), db.Trans(2160, 8640)))
layout.write(sys.argv[2])
PYTHON

settings=(HANDOFF_BUILD="$scratch/build" HANDOFF_CHECKOUT="$PWD" HANDOFF_CONSTRAINTS=$cases LANE_RUN=case
  TRACKER_RUN=case)

check() {
  CHECK_OUT=$scratch/$1.check CHECK_MODES=${CHECK_MODES:-func} CHECK_CORNERS=${CHECK_CORNERS:-SS} \
    bash scripts/handoff_check.sh "$scratch/$1" > "$scratch/$1.log" 2>&1
}

# A damaged copy of the good hand-off, with a new manifest unless KEEP_MANIFEST is set
damage() {
  local name=$1 file=$2
  shift 2
  rm -rf "$scratch/$name"
  cp -r "$scratch/handoff" "$scratch/$name"
  "$@" "$scratch/$name/$file"
  if [ -z "${KEEP_MANIFEST:-}" ]; then
    make --no-print-directory handoff-manifest "${settings[@]}" HANDOFF_OUT="$scratch/$name" > /dev/null
  fi
}

expect_failure() {
  local name=$1 pattern=$2 what=$3
  if check "$name"; then
    echo "the read-back passed $what"
    exit 1
  fi
  if ! grep -q -- "$pattern" "$scratch/$name.log"; then
    echo "the read-back stopped on $what without '$pattern':"
    tail -n 20 "$scratch/$name.log"
    exit 1
  fi
}

make --no-print-directory -j2 handoff "${settings[@]}" HANDOFF_OUT="$scratch/handoff" > "$scratch/make.log" 2>&1 \
  || { tail -n 30 "$scratch/make.log"; exit 1; }
grep -q "^lane	database	lane/lane.odb	[0-9]*	[0-9a-f]\{64\}	case	[0-9a-f]\{40\}	/" "$scratch/handoff/MANIFEST.tsv"
CHECK_MODES="func shift" CHECK_CORNERS="SS TT FF" check handoff \
  || { cat "$scratch/handoff.log"; echo "the read-back failed on the good hand-off"; exit 1; }
grep -q "^handoff check: PASS, 42 sessions" "$scratch/handoff.log"
grep -q "^tracker  func   FF " "$scratch/handoff.log"

# The delivered SDC needs nothing of this machine, counts the port delays from the register that sign-off chose,
# has no latency before the tree and keeps the reasons of its exceptions
delivered=$scratch/handoff/tracker/tracker_func_SS.sdc
if grep -q "source\|clock_tree_built\|at_mean_arrival\|set_clock_latency" "$delivered"; then
  echo "the delivered SDC still needs the sign-off helper or sets a latency before the tree:"
  cat "$delivered"
  exit 1
fi
grep -q "^set mean_arrival(clk) \[list -clock clk -reference_pin \[get_pins {r_top/CLK}\]\]$" "$delivered"
grep -q "^# The chip holds din for two cycles, so setup has two periods" "$delivered"
grep -q "^tracker  func   SS     yes      clk r_top/CLK$" "$scratch/handoff.log"

flip() {
  sed -i '0,/0\.3$/s//0.4/' "$1"
}
KEEP_MANIFEST=1 damage changed tracker/tracker.spef flip
expect_failure changed "tracker/tracker.spef does not match its checksum" "a changed SPEF"

half() {
  truncate -s $(($(stat -c %s "$1") / 2)) "$1"
}
damage truncated lane/lane_SS.lib half
expect_failure truncated "FAIL lane/func_SS: .*cannot read .*lane_SS.lib" "a truncated Liberty model"
grep -q "FAIL tracker/func_SS: .*cannot read .*lane_SS.lib" "$scratch/truncated.log"

drop_net() {
  sed -i '/^\*D_NET q_n /,/^\*END/d' "$1"
}
damage lost_net lane/lane.spef drop_net
expect_failure lost_net "FAIL lane/func_SS: .*loaded drivers without parasitics .*: 1, the first r_lane/QN" \
  "a SPEF without a net"

drop_macro() {
  sed -i '/^MACRO lane$/,/^END lane$/d' "$1"
}
damage no_macro lane/lane.lef drop_macro
expect_failure no_macro "FAIL lane/netlist: .*has no macro lane" "an abstract without its macro"
grep -q "FAIL tracker/netlist: .*LEF master lane not found" "$scratch/no_macro.log"

rename_cell() {
  sed -i 's/^ *INVx1_ASAP7_75t_R u_out/ INVx9_ASAP7_75t_R u_out/' "$1"
}
damage unlinked lane/lane.v rename_cell
expect_failure unlinked "FAIL lane/func_SS: .*lane.v does not link" "a netlist cell that links to nothing"

stray_port() {
  echo "set_input_delay 0 -clock clk [get_ports no_such_port]" >> "$1"
}
damage stray lane/lane_func_SS.sdc stray_port
expect_failure stray "FAIL lane/func_SS: warnings: 1, the first: Warning .*no_such_port" \
  "an SDC name that matches nothing"

unresolved() {
  cp tests/cases/handoff/tracker_func.sdc "$1"
}
damage unresolved tracker/tracker_func_SS.sdc unresolved
expect_failure unresolved "FAIL tracker/func_SS: .*sources /opt/signoff/sdc.tcl, which a chip flow does not have" \
  "an SDC that sources the sign-off helper"

ideal_latency() {
  echo "set_clock_latency -20 [get_pins r_top/CLK]" >> "$1"
}
damage ideal_latency tracker/tracker_func_SS.sdc ideal_latency
expect_failure ideal_latency \
  "FAIL tracker/sdc_func_SS: write_sdc differs .*, the first only in the delivered: set_clock_latency -20" \
  "an SDC with the latency meant for the stages before the tree"

ideal_edge() {
  sed -i 's/^set mean_arrival(clk) .*$/set mean_arrival(clk) {-clock clk}/' "$1"
}
damage ideal_edge tracker/tracker_func_SS.sdc ideal_edge
expect_failure ideal_edge \
  "FAIL tracker/sdc_func_SS: write_sdc differs .*, the first only in the delivered: set_input_delay .*-clock \[get_clocks {clk}\] -min -add_delay \[get_ports {din}\]" \
  "an SDC whose port delays count from the ideal clock edge"

echo "the hand-off read-back stops on all nine damaged views"
