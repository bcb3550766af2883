#!/bin/sh
# scripts/level_figures.tcl must stop, not print figures, on two bad databases made from tests/cases: a hold-named
# instance that is no buffer, and cells without rows (no core area). The same cells with a true hold buffer must
# give figures (hold buffers 62.5% of the cell area, FAIL; SLVT 1 of 4 cells, PASS), so the failures come from the
# bad inputs.
set -eu
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# DEF to database, on the kit's technology and cell LEFs
make_db() {
  cat > "$scratch/make_db.tcl" <<TCL
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/asap7sc7p5t_28_\${vt}_1x_220121a.lef }
read_def $1
write_db $2
TCL
  openroad -exit -no_init -threads 1 "$scratch/make_db.tcl" > "$scratch/make_db.log" 2>&1
}

sed 's/hold7 NAND2xp5_ASAP7_75t_R/hold7 BUFx2_ASAP7_75t_R/' tests/cases/level_figures_hold_name.def > "$scratch/good.def"
make_db "$scratch/good.def" "$scratch/good.odb"
LEVEL=lane ODB="$scratch/good.odb" openroad -exit -no_init -threads 1 scripts/level_figures.tcl > "$scratch/good.log" 2>&1
grep -q "^FAIL hold_buffers: 2 cells, 0.15 um2, 62.50%" "$scratch/good.log"
grep -q "^PASS slvt: 1 of 4 standard cells, 25.00%" "$scratch/good.log"

make_db tests/cases/level_figures_hold_name.def "$scratch/hold_name.odb"
if LEVEL=lane ODB="$scratch/hold_name.odb" openroad -exit -no_init -threads 1 scripts/level_figures.tcl \
     > "$scratch/hold_name.log" 2>&1; then
  echo "level figures passed a hold-named NAND gate"
  exit 1
fi
grep -q "^ERROR level_figures: hold7 is named like a hold buffer" "$scratch/hold_name.log"

make_db tests/cases/level_figures_no_core.def "$scratch/no_core.odb"
if LEVEL=lane ODB="$scratch/no_core.odb" openroad -exit -no_init -threads 1 scripts/level_figures.tcl \
     > "$scratch/no_core.log" 2>&1; then
  echo "level figures passed a database without core area"
  exit 1
fi
grep -q "^ERROR level_figures: .* has no rows, so no core area" "$scratch/no_core.log"
echo "level figures stop on both bad inputs"
