#!/bin/sh
# scripts/integration_figures.py must stop with an error, and write no figures, on a database that does not exist
# and on the lane's placed database, which has no routed wire (CI builds the lane to global placement). It was run
# on the routed lane of run L9 by hand and gave its figures there.
set -eu
placed=build/flow/lane/results/asap7/lane/base/3_3_place_gp.odb
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
test -f "$placed"

if ODB="$scratch/none.odb" OUT="$scratch/none.txt" openroad -python -exit scripts/integration_figures.py \
     > "$scratch/none.log" 2>&1; then
  echo "integration_figures_fails: a missing database gave figures"; exit 1
fi
grep -q "integration_figures: no database at" "$scratch/none.log"
test ! -f "$scratch/none.txt"

if ODB="$placed" OUT="$scratch/placed.txt" openroad -python -exit scripts/integration_figures.py \
     > "$scratch/placed.log" 2>&1; then
  echo "integration_figures_fails: an unrouted database gave figures"; exit 1
fi
grep -q "integration_figures: .* has no routed signal wire" "$scratch/placed.log"
test ! -f "$scratch/placed.txt"
echo "integration_figures_fails: both bad databases stop the script"
