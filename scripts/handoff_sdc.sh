#!/bin/bash
# Copies a level's SDC of each mode and the files they source, unchanged, and lists the sourced files
# usage: handoff_sdc.sh LEVEL CONSTRAINTS_DIR CHECKOUT OUT_DIR "MODES"
set -euo pipefail

level=$1
constraints=$2
checkout=$3
out=$4
modes=$5

fail() {
  echo "handoff_sdc: $*" >&2
  exit 1
}

copy() {
  cmp -s "$1" "$2" || cp "$1" "$2"
}

sourced=""
for mode in $modes; do
  sdc=$constraints/${level}_$mode.sdc
  [ -r "$sdc" ] || fail "cannot read $sdc"
  copy "$sdc" "$out/${level}_$mode.sdc"
  while read -r line; do
    file=$(echo "$line" | sed -n 's/^[[:space:]]*source[[:space:]][[:space:]]*\([^[:space:]]*\)[[:space:]]*$/\1/p')
    [ -n "$file" ] || fail "unparsed line in $sdc: '$line'"
    # Sign-off reads the SDC from the checkout's root
    case $file in
      /*) ;;
      *) file=$checkout/$file ;;
    esac
    sourced="$sourced $file"
  done < <(grep '^[[:space:]]*source[[:space:]]' "$sdc" || true)
done

names=" "
for file in $(echo $sourced | tr ' ' '\n' | sort -u); do
  [ -r "$file" ] || fail "cannot read $file, which the SDC of $level sources"
  name=$(basename "$file")
  case $names in
    *" $name "*) fail "two files named $name are sourced by the SDC of $level" ;;
  esac
  names="$names$name "
  copy "$file" "$out/$name"
  printf '%s\t%s\n' "$name" "$file"
done
