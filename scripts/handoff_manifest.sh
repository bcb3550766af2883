#!/bin/bash
# Writes a hand-off's MANIFEST.tsv from the views on standard input, one a line of tab-separated fields: level,
# view, file (under HANDOFF_DIR), run, commit and source
# usage: CHECKOUT=DIR handoff_manifest.sh HANDOFF_DIR < views
set -euo pipefail

handoff=${1:?usage: handoff_manifest.sh HANDOFF_DIR < views}
checkout=${CHECKOUT:-.}

fail() {
  echo "handoff_manifest: $*" >&2
  exit 1
}

if [ -n "$(git -C "$checkout" status --porcelain --untracked-files=no 2> /dev/null)" ]; then
  tree="with local changes to tracked files"
elif git -C "$checkout" rev-parse HEAD > /dev/null 2>&1; then
  tree="no local changes to tracked files"
else
  tree="not a git checkout"
fi

rows=$(mktemp)
trap 'rm -f "$rows"' EXIT
count=0
while IFS=$'\t' read -r level view file run commit source; do
  [ -n "$level" ] || continue
  [ -n "$source" ] || fail "a line with fewer than six fields: '$level $view $file $run $commit'"
  path=$handoff/$file
  [ -f "$path" ] || fail "missing $path"
  bytes=$(stat -c %s "$path")
  sum=$(sha256sum < "$path" | cut -d' ' -f1)
  printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\n' "$level" "$view" "$file" "$bytes" "$sum" "$run" "$commit" "$source" \
    >> "$rows"
  count=$((count + 1))
done
[ $count -gt 0 ] || fail "no view listed"

{
  echo "# Hand-off views, written by scripts/handoff_manifest.sh on $(date -u +%Y-%m-%dT%H:%M:%SZ)"
  echo "# Build from the checkout $(cd "$checkout" && pwd), $tree"
  echo "# A copied view's source is its file, a written view's the inputs of flow/scripts/handoff_views.tcl"
  echo "# Tools: OpenROAD $(openroad -version 2> /dev/null | head -n 1 | xargs)," \
    "OpenSTA $(sta -version 2> /dev/null | head -n 1)"
  printf 'level\tview\tfile\tbytes\tsha256\trun\tcommit\tsource\n'
  cat "$rows"
} > "$handoff/MANIFEST.tsv.new"
mv "$handoff/MANIFEST.tsv.new" "$handoff/MANIFEST.tsv"
echo "handoff_manifest: $count views in $handoff/MANIFEST.tsv"
