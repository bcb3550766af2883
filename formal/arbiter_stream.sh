#!/bin/bash
# Proves that the arbiter's stream register, loaded in every cycle, differs from the design's only outside header slots
set -euo pipefail
cd "$(dirname "$0")/.."

change=${1:-stream}
work=build/formal/arbiter_stream_$change
rm -rf "$work"
mkdir -p "$work"

# The changed copy: "stream" is the sign-off mutant. "stale_stream" (the stream served before) and
# "round_robin" (the same stuck condition on last_stream) are changes that the ports see, and must fail.
python3 - "$change" rtl/tracker/path_arbiter.sv "$work/path_arbiter_changed.sv" <<'PY'
import sys
change, source, target = sys.argv[1:]
text = open(source).read().replace("module path_arbiter", "module path_arbiter_changed", 1)
if change == "stream":
    old = ("    if (header_grant) begin\n      slot_stream <= grant_stream;\n      slot_entry <= selected;\n    end\n")
    new = ("    slot_stream <= grant_stream;\n    if (header_grant) begin\n      slot_entry <= selected;\n    end\n")
elif change == "stale_stream":
    old = "      slot_stream <= grant_stream;\n"
    new = "      slot_stream <= last_stream;\n"
elif change == "round_robin":
    old = "      if (header_grant) begin\n        last_stream <= grant_stream;\n      end\n"
    new = "      last_stream <= grant_stream;\n"
else:
    sys.exit(f"unknown change {change}")
if text.count(old) != 1:
    sys.exit(f"{source}: the text to change was not found once")
open(target, "w").write(text.replace(old, new))
PY

cat > "$work/arbiter_stream.sby" <<SBY
[options]
mode prove

[engines]
abc pdr

[script]
read_slang tracker_pkg.sv path_arbiter.sv path_arbiter_changed.sv arbiter_stream.sv --top arbiter_stream
prep -top arbiter_stream

[files]
$PWD/rtl/tracker/tracker_pkg.sv
$PWD/rtl/tracker/path_arbiter.sv
$PWD/$work/path_arbiter_changed.sv
$PWD/formal/arbiter_stream.sv
SBY

cd "$work"
sby -f arbiter_stream.sby
