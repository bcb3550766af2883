#!/bin/bash
# Read-back of a hand-off from handoff.mk, with exit status 1 on any damaged view
# usage: scripts/handoff_check.sh [HANDOFF_DIR]
set -euo pipefail

fail() {
  echo "handoff_check: $*" >&2
  exit 1
}

handoff=$(cd "${1:-build/handoff}" 2> /dev/null && pwd) || fail "cannot run: no folder ${1:-build/handoff}"
manifest=$handoff/MANIFEST.tsv
views="database gds lef netlist netlist_supply spef liberty_SS liberty_TT liberty_FF"
for mode in func shift; do
  for corner in SS TT FF; do
    views="$views sdc_${mode}_$corner"
  done
done

# Logs and summary
out=$(realpath -m "${CHECK_OUT:-${handoff}_check}")
cd "$(dirname "$0")/.."
# Timing sessions
modes=${CHECK_MODES:-func shift}
corners=${CHECK_CORNERS:-SS TT FF}
# Sessions at a time, and the seconds each may take
jobs=${JOBS:-2}
session_timeout=${SESSION_TIMEOUT:-3600}

# Any other warning fails the read-back. The layout sessions read no Liberty, so OpenROAD notes every master
# without it. The constraints sessions read the memories' Liberty with every level, also where the database has
# no memory master.
allowed_openroad="ORD-2011"
allowed_sta=""
allowed_constraints="ORD-2056"

for tool in openroad sta timeout sha256sum; do
  command -v $tool > /dev/null || fail "cannot run: no $tool"
done
[ -n "${PYTHON_EXE:-}" ] && "$PYTHON_EXE" -c "import klayout.db" 2> /dev/null \
  || fail "cannot run: PYTHON_EXE does not have the klayout module"
[ -r "$manifest" ] || fail "cannot run: no $manifest"

case $out in ""|/|.|"$handoff") fail "refusing to empty the folder '$out'" ;; esac
rm -rf "$out"
mkdir -p "$out"

# ---------------------------------------------------------------------------------------------------------------
# Manifest

header="level	view	file	bytes	sha256	run	commit	source"
levels=""
declare -A file_of
declare -A source_of
listed=" "
line_number=0
seen_header=0
while IFS= read -r line; do
  line_number=$((line_number + 1))
  case $line in
    "#"*) continue ;;
    "$header") seen_header=1; continue ;;
  esac
  [ $seen_header = 1 ] || fail "unparsed line $line_number of $manifest, ahead of the column names: '$line'"
  IFS=$'\t' read -r level view file bytes sum run commit source extra <<< "$line"
  if [ -z "$source" ] || [ -n "${extra:-}" ] || ! [[ "$bytes" =~ ^[0-9]+$ ]] || ! [[ "$sum" =~ ^[0-9a-f]{64}$ ]]; then
    fail "unparsed line $line_number of $manifest: '$line'"
  fi
  path=$handoff/$file
  [ -f "$path" ] || fail "$file is in the manifest and not in the hand-off"
  actual=$(stat -c %s "$path")
  [ "$actual" = "$bytes" ] || fail "$file has $actual bytes, the manifest $bytes"
  actual=$(sha256sum < "$path" | cut -d' ' -f1)
  [ "$actual" = "$sum" ] || fail "$file does not match its checksum in the manifest"
  case " $levels " in
    *" $level "*) ;;
    *) levels="$levels $level" ;;
  esac
  [ -z "${file_of[$level/$view]:-}" ] || fail "two $view views of $level in the manifest"
  file_of[$level/$view]=$path
  source_of[$level/$view]=$source
  listed="$listed$file "
done < "$manifest"
[ -n "$levels" ] || fail "no view in $manifest"
for level in $levels; do
  for view in $views; do
    [ -n "${file_of[$level/$view]:-}" ] || fail "the manifest has no $view view of $level"
  done
  for path in "$handoff/$level"/*; do
    case $listed in
      *" $level/$(basename "$path") "*) ;;
      *) fail "$level/$(basename "$path") is in the hand-off and not in the manifest" ;;
    esac
  done
done
echo "manifest: $(($(grep -vc '^#' "$manifest") - 1)) files, every size and checksum matches"

# The project's SDC of each delivered one is the first of its sources, read from the checkout of the build
checkout=$(sed -n 's/^# Build from the checkout \(.*\), .*$/\1/p' "$manifest" | head -n 1)
[ -d "$checkout" ] || fail "cannot run: the manifest names no checkout of this machine"

# ---------------------------------------------------------------------------------------------------------------
# Sessions

kit_lefs=$(bash scripts/handoff_kit.sh lefs | tr '\n' ' ') || fail "cannot list the kit's LEF"
declare -A kit_libs
for corner in $corners; do
  kit_libs[$corner]=$(bash scripts/handoff_kit.sh libs "$corner" | tr '\n' ' ') \
    || fail "cannot list the Liberty of $corner"
done

sessions=""
running=0
start_session() {
  local name=$1
  shift
  mkdir -p "$out/$name"
  (
    if timeout "$session_timeout" "$@" > "$out/$name/session.log" 2>&1; then
      echo 0 > "$out/$name/status"
    else
      echo $? > "$out/$name/status"
    fi
  ) &
  sessions="$sessions $name"
  running=$((running + 1))
  if [ $running -ge "$jobs" ]; then
    wait -n || true
    running=$((running - 1))
  fi
}

earlier_lefs=""
declare -A earlier_libs
for level in $levels; do
  start_session "$level/gds" "$PYTHON_EXE" scripts/handoff_gds.py "$level" "${file_of[$level/gds]}" \
    "${file_of[$level/lef]}" $earlier_lefs "$out/$level/gds/figures.txt"
  for view in netlist netlist_supply; do
    supply=$([ $view = netlist_supply ] && echo 1 || echo 0)
    start_session "$level/$view" env STEP=layout LEVEL="$level" NETLIST="${file_of[$level/$view]}" SUPPLY=$supply \
      LEFS="$kit_lefs" LEVEL_LEFS="$earlier_lefs ${file_of[$level/lef]}" FIGURES="$out/$level/$view/figures.txt" \
      openroad -no_init -no_splash -threads 1 -exit scripts/handoff_check.tcl
  done
  for mode in $modes; do
    for corner in $corners; do
      name=$level/${mode}_$corner
      sdc=${file_of[$level/sdc_${mode}_$corner]}
      libs="${kit_libs[$corner]} ${earlier_libs[$corner]:-}"
      start_session "$name" env STEP=timing LEVEL="$level" MODE="$mode" CORNER="$corner" \
        LIBS="$libs" MODEL="${file_of[$level/liberty_$corner]}" \
        NETLIST="${file_of[$level/netlist]}" SPEF="${file_of[$level/spef]}" SDC="$sdc" \
        WORK_DIR="$out/$name" FIGURES="$out/$name/figures.txt" \
        sta -no_init -no_splash -threads 1 -exit scripts/handoff_check.tcl
      for side in delivered project; do
        name=$level/${mode}_${corner}_$side
        if [ $side = delivered ]; then
          from=$sdc
        else
          from=${source_of[$level/sdc_${mode}_$corner]%%,*}
        fi
        start_session "$name" env STEP=constraints SIDE=$side LEVEL="$level" LIBS="$libs" \
          ODB="${file_of[$level/database]}" SPEF="${file_of[$level/spef]}" SDC="$from" \
          HELPER="${SIGNOFF_SDC:-/opt/signoff/sdc.tcl}" CHECKOUT="$checkout" \
          WORK_DIR="$out/$name" FIGURES="$out/$name/figures.txt" \
          openroad -no_init -no_splash -threads 1 -exit scripts/handoff_check.tcl
      done
    done
  done
  earlier_lefs="$earlier_lefs ${file_of[$level/lef]}"
  for corner in $corners; do
    earlier_libs[$corner]="${earlier_libs[$corner]:-} ${file_of[$level/liberty_$corner]}"
  done
done
wait

# ---------------------------------------------------------------------------------------------------------------
# Results

problems=0
problem() {
  echo "FAIL $1: $2"
  problems=$((problems + 1))
}

# The first record of a kind in a session's figures, without its kind, or nothing
record() {
  awk -F'\t' -v kind="$2" '$1 == kind { $1 = ""; print substr($0, 2) }' "$out/$1/figures.txt" 2> /dev/null | head -n 1
}

slack() {
  awk -F'\t' -v check="$2" '$1 == "slack" && $2 == check { print $3 }' "$out/$1/figures.txt" 2> /dev/null
}

for name in $sessions; do
  status=$(cat "$out/$name/status" 2> /dev/null || echo none)
  log=$out/$name/session.log
  if [ "$status" != 0 ]; then
    message=$(grep -h "^ERROR\|^Error\|\[ERROR" "$log" | head -n 1 || true)
    problem "$name" "session ended with status $status${message:+: $message}"
    continue
  fi
  if [ "$(tail -n 1 "$out/$name/figures.txt" 2> /dev/null)" != done ]; then
    problem "$name" "the session did not finish its figures"
    continue
  fi
  case $name in
    */gds) allowed="" ;;
    */netlist|*/netlist_supply) allowed=$allowed_openroad ;;
    *_delivered|*_project) allowed=$allowed_constraints ;;
    *) allowed=$allowed_sta ;;
  esac
  warnings=$(grep -h "^Warning\|\[WARNING" "$log" || true)
  for id in $allowed; do
    warnings=$(echo "$warnings" | grep -v "\[WARNING $id\]\|^Warning $id:" || true)
  done
  if [ -n "$warnings" ]; then
    problem "$name" "warnings: $(echo "$warnings" | wc -l), the first: $(echo "$warnings" | head -n 1)"
  fi
done

# The delivered SDC means what the project's SDC gives after the tree: write_sdc writes the same constraints
for level in $levels; do
  for mode in $modes; do
    for corner in $corners; do
      name=$level/${mode}_$corner
      delivered=$out/${name}_delivered/constraints.sdc
      project=$out/${name}_project/constraints.sdc
      [ -f "$delivered" ] && [ -f "$project" ] || continue
      differ=$(diff "$delivered" "$project" | grep '^[<>] ' || true)
      [ -n "$differ" ] || continue
      first=$(grep -m 1 '^[<>] set_\(input\|output\)_delay' <<< "$differ" || sed -n 1p <<< "$differ")
      case $first in
        "<"*) side="delivered" ;;
        *) side="project's after the tree" ;;
      esac
      problem "$level/sdc_${mode}_$corner" "write_sdc differs between the delivered SDC and the project's after \
the tree in $(echo "$differ" | wc -l) lines, the first only in the $side: ${first#[<>] }"
    done
  done
done

# Every session of a level links the same instances
for level in $levels; do
  counts=$(for name in $sessions; do
    case $name in
      "$level"/gds|*_delivered|*_project) ;;
      "$level"/*) record "$name" instances ;;
    esac
  done | sort -u)
  if [ "$(echo "$counts" | wc -l)" -gt 1 ]; then
    problem "$level" "the sessions link different numbers of instances: $(echo $counts)"
  fi
done

{
  echo "Read-back of $handoff"
  grep '^#' "$manifest"
  echo
  printf '%-8s %-15s %s\n' level view figures
  for level in $levels; do
    printf '%-8s %-15s %s\n' "$level" gds "$(record "$level/gds" gds)"
    for view in netlist netlist_supply; do
      printf '%-8s %-15s instances %s, abstract pins (signal, supply) %s\n' "$level" "$view" \
        "$(record "$level/$view" instances)" "$(record "$level/$view" pins)"
    done
  done
  echo
  echo "Timing on the hand-off's SPEF (ps): worst setup and hold slack; drivers without parasitics (none has a load)"
  printf '%-8s %-6s %-6s %10s %10s %12s %s\n' level mode corner setup hold unannotated model
  for level in $levels; do
    for mode in $modes; do
      for corner in $corners; do
        name=$level/${mode}_$corner
        setup=$(slack "$name" setup)
        hold=$(slack "$name" hold)
        printf '%-8s %-6s %-6s %10s %10s %12s %s\n' "$level" "$mode" "$corner" "${setup:--}" "${hold:--}" \
          "$(record "$name" annotation)" "$(record "$name" model | awk '{ print $1 " pins, " $2 " arc sets" }')"
      done
    done
  done
  echo
  echo "Delivered SDC against the project's after the tree, and the registers its port delays count from"
  printf '%-8s %-6s %-6s %-8s %s\n' level mode corner same references
  for level in $levels; do
    for mode in $modes; do
      for corner in $corners; do
        delivered=$out/$level/${mode}_${corner}_delivered/constraints.sdc
        project=$out/$level/${mode}_${corner}_project/constraints.sdc
        same=-
        if [ -f "$delivered" ] && [ -f "$project" ]; then
          same=$(cmp -s "$delivered" "$project" && echo yes || echo no)
        fi
        references=$(sed -n 's/.*-clock \[get_clocks {\([^}]*\)}\].*-reference_pin \[get_pins {\([^}]*\)}\].*/\1 \2/p' \
          "$delivered" 2> /dev/null | sort -u | paste -sd, - | sed 's/,/, /g')
        printf '%-8s %-6s %-6s %-8s %s\n' "$level" "$mode" "$corner" "$same" "${references:-none}"
      done
    done
  done
} > "$out/summary.txt"
cat "$out/summary.txt"

if [ $problems -ne 0 ]; then
  echo "handoff check: FAIL, failures: $problems (logs in $out)"
  exit 1
fi
echo "handoff check: PASS, $(echo $sessions | wc -w) sessions"
