#!/bin/sh
# The floorplan check must fail on two bad inputs: a routing layer above the plan, and a short synchronizer list
set -eu
results=build/flow/lane/results/asap7/lane/base
reports=build/flow/lane/reports/asap7/lane/base
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

sed 's/^export MAX_ROUTING_LAYER = M6/export MAX_ROUTING_LAYER = M7/' flow/lane/config.mk > "$scratch/config.mk"
if LEVEL=lane ODB=$results/3_3_place_gp.odb CONFIG="$scratch/config.mk" \
     openroad -exit -no_init scripts/check_floorplan.tcl > "$scratch/layer.log" 2>&1; then
  echo "floorplan check passed a lane routed up to M7"
  exit 1
fi
grep -q "^FAIL routing/top_layer" "$scratch/layer.log"

sed '$d' $reports/scan_excluded.txt > "$scratch/short_list.txt"
if LEVEL=lane ODB=$results/3_3_place_gp.odb CONFIG=flow/lane/config.mk SYNC_LIST="$scratch/short_list.txt" \
     openroad -exit -no_init scripts/check_floorplan.tcl > "$scratch/scan.log" 2>&1; then
  echo "floorplan check passed an exclusion list that misses a synchronizer flop"
  exit 1
fi
grep -q "^FAIL scan/list" "$scratch/scan.log"
echo "floorplan check fails on both bad inputs"
