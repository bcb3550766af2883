#!/bin/bash
# Kit files of the hand-off: 'handoff_kit.sh lefs' or 'handoff_kit.sh libs SS|TT|FF', one path a line
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "handoff_kit: $*" >&2
  exit 1
}

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# The top's configuration names the memories and the threshold flavours of both levels
setting() {
  local value
  value=$(env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make --no-print-directory -C "$FLOW_HOME" \
    DESIGN_CONFIG="$PWD/flow/tracker/config.mk" WORK_HOME=/nonexistent print-"$1") || fail "cannot read $1"
  echo "${value#"$1: "}"
}

case ${1:-} in
  lefs)
    files="$(setting TECH_LEF) $(setting SC_LEF) $(setting SRAM_LEFS)"
    for file in $(setting ADDITIONAL_LEFS); do
      case $file in
        */asap7sc7p5t_*.lef) files="$files $file" ;;
      esac
    done
    expected=6
    ;;
  libs)
    case ${2:-} in
      SS) files=$(setting WC_NLDM_LIB_FILES) ;;
      TT) files=$(setting TC_NLDM_LIB_FILES) ;;
      FF) files=$(setting BC_NLDM_LIB_FILES) ;;
      *) fail "unknown corner '${2:-}'" ;;
    esac
    # The memories have a typical view only, read at every corner
    files="$files $(setting SRAM_LIBS)"
    expected=17
    ;;
  *)
    fail "usage: handoff_kit.sh lefs | libs SS|TT|FF"
    ;;
esac

count=0
for file in $files; do
  [ -r "$file" ] || fail "cannot read $file"
  echo "$file"
  count=$((count + 1))
done
[ $count -eq $expected ] || fail "$count files for '$*', $expected expected"
