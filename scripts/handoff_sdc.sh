#!/bin/bash
# Writes a level's SDC of one mode and corner for the hand-off, from the project's SDC on the routed level
# usage: handoff_sdc.sh LEVEL MODE CORNER PROJECT_SDC ODB SPEF OUT_SDC LOG [LIBERTY...]
set -euo pipefail

[ $# -ge 8 ] || { echo "usage: handoff_sdc.sh LEVEL MODE CORNER PROJECT_SDC ODB SPEF OUT_SDC LOG [LIBERTY...]" >&2; exit 1; }
level=$1
mode=$2
corner=$3
sdc=$(realpath "$4")
odb=$(realpath "$5")
spef=$(realpath "$6")
out=$(realpath -m "$7")
log=$8
shift 8
here=$(cd "$(dirname "$0")/.." && pwd)

# Sign-off reads the SDC from the checkout's root, with the kit's Liberty and the earlier level's model
libs="$(bash "$here/scripts/handoff_kit.sh" libs "$corner" | tr '\n' ' ') $*"
if ! env LEVEL="$level" MODE="$mode" CORNER="$corner" LIBS="$libs" ODB="$odb" SPEF="$spef" SDC="$sdc" \
    HELPER="${SIGNOFF_SDC:-/opt/signoff/sdc.tcl}" CHECKOUT="${CHECKOUT:-$here}" OUT="$out" \
    openroad -no_init -no_splash -threads 1 -exit "$here/scripts/handoff_sdc.tcl" > "$log" 2>&1; then
  tail -n 20 "$log"
  exit 1
fi
grep "^handoff_sdc: " "$log"
test -s "$out"
