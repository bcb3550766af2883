# Figures of a routed level for doc/integration.rst: outline, lanes and memories, signal wire by layer, the pins by
# edge, the supply straps of the top layer, and what lies over the process monitor keep-out.
#
# usage: ODB=build/.../6_final.odb [KEEPOUT="x0 y0 x1 y1" | KEEPOUT=obstructions] [OUT=file] \
#          openroad -python -exit scripts/integration_figures.py
# KEEPOUT=obstructions takes the keep-out as the box around the database's routing obstructions.
#
# Wire lengths are the long sides of the routed wires' rectangles, summed by layer (vias not counted); a rectangle
# that crosses the keep-out counts with its part inside. Coordinates are in um. The script stops with an error, and
# writes nothing, if the database cannot be read or has no routed signal wire.
import os
import sys
from collections import defaultdict

import odb


def fail(message):
    print(f"integration_figures: {message}", file=sys.stderr)
    sys.exit(1)


path = os.environ.get("ODB", "")
if not path or not os.path.isfile(path):
    fail(f"no database at '{path}'")
db = odb.dbDatabase.create()
odb.read_db(db, path)
chip = db.getChip()
if chip is None or chip.getBlock() is None:
    fail(f"{path} has no block")
block = chip.getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


keepout = None
if os.environ.get("KEEPOUT") == "obstructions":
    # The box around the block's routing obstructions (the top's keep-out is blocked on M1 to M4)
    boxes = [obstruction.getBBox() for obstruction in block.getObstructions()]
    if not boxes:
        fail(f"{path} has no routing obstruction to take the keep-out from")
    keepout = [min(b.xMin() for b in boxes), min(b.yMin() for b in boxes),
               max(b.xMax() for b in boxes), max(b.yMax() for b in boxes)]
elif os.environ.get("KEEPOUT"):
    fields = os.environ["KEEPOUT"].split()
    if len(fields) != 4:
        fail("KEEPOUT takes four numbers, x0 y0 x1 y1 in um")
    keepout = [round(float(v) * dbu) for v in fields]

lines = []


def say(text=""):
    lines.append(text)


die = block.getDieArea()
core = block.getCoreArea()
say(f"design {block.getName()} from {path}")
say(f"die {um(die.xMin()):.3f} {um(die.yMin()):.3f} {um(die.xMax()):.3f} {um(die.yMax()):.3f} "
    f"({um(die.dx()):.3f} x {um(die.dy()):.3f} um, {um(die.dx()) * um(die.dy()):.0f} um2)")
say(f"core {um(core.xMin()):.3f} {um(core.yMin()):.3f} {um(core.xMax()):.3f} {um(core.yMax()):.3f}")

# Blocks and memories, west to east
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
for inst in sorted(macros, key=lambda i: (i.getBBox().xMin(), i.getBBox().yMin())):
    box = inst.getBBox()
    say(f"macro {inst.getName()} {inst.getMaster().getName()} {inst.getOrient()} "
        f"x {um(box.xMin()):.3f} to {um(box.xMax()):.3f} y {um(box.yMin()):.3f} to {um(box.yMax()):.3f}")

# Signal wire by layer, and inside the keep-out
by_layer = defaultdict(int)
keep_len = defaultdict(int)
keep_nets = defaultdict(set)
clock_layers = defaultdict(int)
wired = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    wired += 1
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        piece = odb.dbWirePathShape()
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia() or piece.layer is None:
                continue
            layer = piece.layer.getName()
            box = shape.getBox()
            length = max(box.dx(), box.dy())
            by_layer[layer] += length
            if net.getSigType() == "CLOCK":
                clock_layers[layer] += length
            if keepout:
                x0, y0 = max(box.xMin(), keepout[0]), max(box.yMin(), keepout[1])
                x1, y1 = min(box.xMax(), keepout[2]), min(box.yMax(), keepout[3])
                if x0 < x1 and y0 < y1:
                    keep_len[layer] += max(x1 - x0, y1 - y0)
                    keep_nets[layer].add(net.getName())
if not wired:
    fail(f"{path} has no routed signal wire")
total = sum(by_layer.values())
say(f"signal wire {um(total) / 1000:.1f} mm on {wired} nets")
for layer in sorted(by_layer, key=lambda name: (len(name), name)):
    say(f"  {layer} {um(by_layer[layer]) / 1000:.1f} mm, of it clock {um(clock_layers[layer]) / 1000:.1f} mm")

# Pins by edge
edges = defaultdict(list)
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            cx = (box.xMin() + box.xMax()) / 2
            cy = (box.yMin() + box.yMax()) / 2
            if box.yMax() >= die.yMax():
                edge, position = "north", cx
            elif box.yMin() <= die.yMin():
                edge, position = "south", cx
            elif box.xMax() >= die.xMax():
                edge, position = "east", cy
            elif box.xMin() <= die.xMin():
                edge, position = "west", cy
            else:
                edge, position = "inside", cx
            edges[edge].append((position, bterm.getName(), box.getTechLayer().getName(), box.getDX(), box.getDY()))
say(f"signal pins {sum(len(pins) for pins in edges.values())}")
for edge in ("north", "south", "east", "west", "inside"):
    pins = sorted(edges.get(edge, []))
    if not pins:
        continue
    layers = sorted({pin[2] for pin in pins})
    say(f"  {edge}: {len(pins)} pins on {' '.join(layers)}, {um(pins[0][0]):.3f} to {um(pins[-1][0]):.3f}")
    for position, name, layer, dx, dy in pins:
        say(f"    {um(position):.3f} {name} {layer} {um(dx):.3f}x{um(dy):.3f}")

# Supply straps: the special wires of each supply net on each layer
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    straps = defaultdict(list)
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                continue
            layer = sbox.getTechLayer().getName()
            straps[layer].append(sbox)
    for layer in sorted(straps, key=lambda name: (len(name), name)):
        boxes = straps[layer]
        upright = [b for b in boxes if b.getDY() > b.getDX()]
        say(f"supply {net.getName()} {layer}: {len(boxes)} shapes, {len(upright)} upright")
        if keepout:
            inside = [b for b in boxes if b.xMin() < keepout[2] and b.xMax() > keepout[0]
                      and b.yMin() < keepout[3] and b.yMax() > keepout[1]]
            if inside:
                say(f"  over the keep-out: {len(inside)}")
        if layer == "M9":
            xs = sorted((b.xMin() + b.xMax()) / 2 for b in upright)
            if xs:
                say(f"  M9 straps at x {um(xs[0]):.3f} to {um(xs[-1]):.3f}, "
                    f"width {um(upright[0].getDX()):.3f}, y {um(upright[0].yMin()):.3f} to {um(upright[0].yMax()):.3f}")

# The keep-out: cells, obstructions and wires
if keepout:
    say(f"keep-out {um(keepout[0]):.3f} {um(keepout[1]):.3f} {um(keepout[2]):.3f} {um(keepout[3]):.3f}")
    cells = 0
    for inst in block.getInsts():
        box = inst.getBBox()
        if box.xMin() < keepout[2] and box.xMax() > keepout[0] and box.yMin() < keepout[3] and box.yMax() > keepout[1]:
            cells += 1
    say(f"  cells over it: {cells}")
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        say(f"  obstruction {box.getTechLayer().getName()} {um(box.xMin()):.3f} {um(box.yMin()):.3f} "
            f"{um(box.xMax()):.3f} {um(box.yMax()):.3f}")
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        say(f"  placement blockage {um(box.xMin()):.3f} {um(box.yMin()):.3f} {um(box.xMax()):.3f} {um(box.yMax()):.3f}")
    for layer in sorted(keep_len, key=lambda name: (len(name), name)):
        say(f"  signal wire {layer}: {len(keep_nets[layer])} nets, {um(keep_len[layer]) / 1000:.2f} mm")

text = "\n".join(lines) + "\n"
if os.environ.get("OUT"):
    with open(os.environ["OUT"], "w") as stream:
        stream.write(text)
print(text, end="")
