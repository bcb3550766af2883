#!/bin/sh
# Runs one flow stage unless the hash of its inputs equals the one in its stamp.
# usage: flow_stage.sh STAMP SETTINGS "INPUT FILES" COMMAND...
# The hash covers the contents of the input files (an earlier stage's stamp among them) and the settings string,
# never file dates, so a fresh checkout reuses a build whose inputs are unchanged.
set -eu

stamp=$1
settings=$2
inputs=$3
shift 3

# Under `make -n` the command only prints, so the stage is neither run nor stamped
flags=$(echo "${MAKEFLAGS:-}" | cut -d' ' -f1)
case "$flags" in
  -*) ;;
  *n*)
    echo "$(basename "$stamp"): dry run, not stamped"
    exit 0
    ;;
esac

for file in $inputs; do
  if [ ! -f "$file" ]; then
    echo "$(basename "$stamp"): input $file is missing" >&2
    exit 1
  fi
done

hash=$( { for file in $inputs; do echo "$file"; sha256sum < "$file"; done; echo "$settings"; } | sha256sum | cut -d' ' -f1 )
name=$(basename "$stamp")
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "$name: inputs unchanged, stage kept"
  exit 0
fi

# A failed or interrupted stage leaves no stamp, so the next run redoes it
rm -f "$stamp"
mkdir -p "$(dirname "$stamp")"
start=$(date +%s)
"$@"
echo "$name $(( $(date +%s) - start )) s $(date -u +%Y-%m-%dT%H:%M:%SZ)" >> "$(dirname "$stamp")/runtimes.txt"
echo "$hash" > "$stamp"
