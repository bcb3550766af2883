#!/bin/sh
# Four-state reset check of the tracker top in Icarus Verilog
# XCHECK_SOURCE points at another tree holding rtl/ (used by tests/xcheck_fails.sh).
set -eu
cd "$(dirname "$0")/.."

prefix=${XCHECK_SOURCE:+${XCHECK_SOURCE%/}/}
out=${XCHECK_OUT:-build/xcheck}
mkdir -p "$out"
log=$out/xcheck.log
rm -f "$out/xcheck.vvp" "$log"

# sources
files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' designs/tracker.json)
sources=""
for file in $files; do
  sources="$sources $prefix$file"
done
for model in ${prefix}rtl/macros/*.v; do
  sources="$sources $model"
done
sources="$sources tests/xcheck_tb.sv"

for file in $sources; do
  if [ ! -f "$file" ]; then
    echo "xcheck: missing source $file"
    echo "XCHECK FAIL"
    exit 1
  fi
done

# build
# Icarus prints "sorry: constant selects" notes for some always_comb blocks. They only widen the
# sensitivity list, so they are kept out of the console and left in the build log.
echo "xcheck: $(command -v iverilog), $(iverilog -V 2>&1 | head -n 1)"
if ! timeout 600 iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb $sources > "$out/build.log" 2>&1; then
  grep -v 'sorry: constant selects' "$out/build.log" | awk '!seen[$0]++' | head -n 40
  echo "xcheck: build failed, full log in $out/build.log"
  echo "XCHECK FAIL"
  exit 1
fi

# run
status=0
timeout 600 vvp -n "$out/xcheck.vvp" > "$log" 2>&1 || status=$?
cat "$log"
if [ "$status" -eq 124 ]; then
  echo "xcheck: simulation timed out after 600 s"
  exit 1
fi
if [ "$status" -ne 0 ]; then
  echo "xcheck: vvp exited with $status"
  exit 1
fi
last=$(grep -v '^\$finish\|^VCD info\|: \$finish called' "$log" | tail -n 1)
[ "$last" = "XCHECK PASS" ]
