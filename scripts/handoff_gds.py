"""GDS read-back of scripts/handoff_check.sh: handoff_gds.py LEVEL GDS LEF [EARLIER_LEF ...] FIGURES"""
import re
import sys

import klayout.db as db


def stop(text):
    print(f"ERROR handoff_gds: {text}")
    sys.exit(1)


def macro_sizes(path):
    sizes = {}
    macro = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) == 2:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                match = re.fullmatch(r"SIZE (\S+) BY (\S+) ;", " ".join(words))
                if not match:
                    stop(f"unparsed line in {path}: '{line.strip()}'")
                sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


if len(sys.argv) < 5:
    stop("usage: handoff_gds.py LEVEL GDS LEF [EARLIER_LEF ...] FIGURES")
level, gds, own_lef = sys.argv[1:4]
earlier_lefs = sys.argv[4:-1]
figures = sys.argv[-1]

layout = db.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    stop(f"cannot read {gds}: {error}")
tops = [cell.name for cell in layout.top_cells()]
if tops != [level]:
    stop(f"{gds} has the top cells {tops}, not {level} alone")

# Outlines in database units, from the origin
expected = {}
for path in [own_lef] + earlier_lefs:
    for macro, (width, height) in macro_sizes(path).items():
        expected[macro] = (round(width / layout.dbu), round(height / layout.dbu))
if level not in expected:
    stop(f"{own_lef} has no macro {level}")
for macro, (width, height) in expected.items():
    cell = layout.cell(macro)
    if cell is None:
        stop(f"{gds} has no cell {macro}")
    box = cell.bbox()
    if (box.left, box.bottom, box.right, box.top) != (0, 0, width, height):
        stop(f"cell {macro} of {gds} spans {box}, its abstract (0,0;{width},{height})")

with open(figures, "w") as stream:
    width, height = expected[level]
    stream.write(f"gds\t{layout.cells()} cells, {level} {width * layout.dbu:g} x {height * layout.dbu:g} um\n")
    stream.write("done\n")
