#!/bin/sh
# scripts/level_figures.tcl must pass a level that meets its targets (one hold buffer among four flip-flops, one
# SLVT cell of six), print every figure and exit 1 on a missed hold-buffer share and on a missed SLVT share, and
# stop, not print figures, on two bad databases made from tests/cases: a hold-named instance that is no buffer, and
# cells without rows (no core area).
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

# Figures of DEF $1 at level lane; the exit status goes to $scratch/$2.status
figures() {
  make_db "$1" "$scratch/$2.odb"
  status=0
  LEVEL=lane ODB="$scratch/$2.odb" openroad -exit -no_init -threads 1 scripts/level_figures.tcl > "$scratch/$2.log" 2>&1 \
    || status=$?
  echo $status > "$scratch/$2.status"
}

figures tests/cases/level_figures_good.def good
if [ "$(cat "$scratch/good.status")" != 0 ]; then
  echo "level figures failed a level that meets its targets"
  exit 1
fi
grep -q "^PASS hold_buffers: 1 cells, 0.07 um2, 5.68%" "$scratch/good.log"
grep -q "^PASS slvt: 1 of 6 standard cells, 16.67%" "$scratch/good.log"

sed 's/hold7 NAND2xp5_ASAP7_75t_R/hold7 BUFx2_ASAP7_75t_R/' tests/cases/level_figures_hold_name.def > "$scratch/hold_share.def"
figures "$scratch/hold_share.def" hold_share
if [ "$(cat "$scratch/hold_share.status")" != 1 ]; then
  echo "level figures passed hold buffers at 62.5% of the cell area"
  exit 1
fi
grep -q "^FAIL hold_buffers: 2 cells, 0.15 um2, 62.50%" "$scratch/hold_share.log"
grep -q "^PASS slvt: 1 of 4 standard cells, 25.00%" "$scratch/hold_share.log"
grep -q "^REPORT utilization" "$scratch/hold_share.log"

sed 's/DFFHQNx1_ASAP7_75t_R/DFFHQNx1_ASAP7_75t_SL/' tests/cases/level_figures_good.def > "$scratch/slvt_share.def"
figures "$scratch/slvt_share.def" slvt_share
if [ "$(cat "$scratch/slvt_share.status")" != 1 ]; then
  echo "level figures passed 5 SLVT cells of 6"
  exit 1
fi
grep -q "^PASS hold_buffers: 1 cells" "$scratch/slvt_share.log"
grep -q "^FAIL slvt: 5 of 6 standard cells, 83.33%" "$scratch/slvt_share.log"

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
echo "level figures pass the good level, fail on both missed shares and stop on both bad inputs"
