#!/bin/sh
# The floorplan check must fail on four bad inputs: a routing layer above the plan, a short synchronizer list, a chain
# length limit below the stitched chains, and scan ports given to the wrong clock domains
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
sed 's/^export SCAN_MAX_LENGTH = 500/export SCAN_MAX_LENGTH = 300/' flow/lane/config.mk > "$scratch/length.mk"
if LEVEL=lane ODB=$results/3_3_place_gp.odb CONFIG="$scratch/length.mk" \
     openroad -exit -no_init scripts/check_floorplan.tcl > "$scratch/length.log" 2>&1; then
  echo "floorplan check passed chains longer than SCAN_MAX_LENGTH"
  exit 1
fi
grep -q "^FAIL scan/chain_length" "$scratch/length.log"

sed 's/^export SCAN_CHAINS = lane_rclk:0-5 core_clk:6-11/export SCAN_CHAINS = core_clk:0-5 lane_rclk:6-11/' flow/lane/config.mk > "$scratch/domains.mk"
if LEVEL=lane ODB=$results/3_3_place_gp.odb CONFIG="$scratch/domains.mk" \
     openroad -exit -no_init scripts/check_floorplan.tcl > "$scratch/domains.log" 2>&1; then
  echo "floorplan check passed chains whose flops are on another clock domain"
  exit 1
fi
grep -q "^FAIL scan/chains" "$scratch/domains.log"
echo "floorplan check fails on all four bad inputs"
