# ============================================================================
# check_clock_trunk.py -- width and spacing of the routed clk trunk
# ============================================================================
# Runs in openroad -python, which gives the odb module.

import math
import os
import sys
from collections import defaultdict

import odb
from openroad import Design, Tech

WIDTH_FACTOR   = 2.0
SPACING_FACTOR = 2.0
BUCKET         = 20000


def finish(passed, text):
    print(f"{'PASS' if passed else 'FAIL'}  trunk-check: {text}")
    sys.exit(0 if passed else 1)


layout = os.environ.get("LAYOUT", "")
if not os.path.isfile(layout):
    finish(False, f"missing layout {layout!r}")

tech = Tech()
for lef in os.environ.get("LEF_FILES", "").split():
    if not os.path.isfile(lef):
        finish(False, f"missing LEF {lef}")
    tech.readLef(lef)
design = Design(tech)
design.readDef(layout)
block = design.getBlock()
units = block.getDbUnitsPerMicron()


def microns(value):
    return value / units


# ----------------------------------------------------------------------------
# Trunk nets: clk port through buffers to the partitions' clock pins
# ----------------------------------------------------------------------------
def is_buffer(inst):
    master = inst.getMaster()
    if master.isBlock() or master.isPad():
        return False
    signals = [term for term in master.getMTerms() if term.getSigType() in ("SIGNAL", "CLOCK")]
    inputs = [term for term in signals if term.getIoType() == "INPUT"]
    outputs = [term for term in signals if term.getIoType() == "OUTPUT"]
    return len(inputs) == 1 and len(outputs) == 1 and len(signals) == 2


def is_partition_clock(iterm):
    return iterm.getInst().getMaster().isBlock() and iterm.getMTerm().getName() == "clk" \
        and iterm.getInst().getName().startswith("u_bank")


port = block.findBTerm("clk")
if port is None or port.getNet() is None:
    finish(False, "no clk port in the layout")
partitions = [inst for inst in block.getInsts() if inst.getMaster().isBlock() and inst.getName().startswith("u_bank")]
if len(partitions) != 4:
    finish(False, f"{len(partitions)} partition instances, expected 4")

# Depth-first from the port; a net is on the trunk if a partition clock pin lies behind it
reaches = {}
driven_by = {}


def trace(net, seen):
    if net.getId() in reaches:
        return reaches[net.getId()]
    if net.getId() in seen:
        return set()
    seen.add(net.getId())
    found = set()
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        if is_partition_clock(iterm):
            found.add(iterm.getInst().getName())
            continue
        inst = iterm.getInst()
        if not is_buffer(inst):
            continue
        for output in inst.getITerms():
            if output.isOutputSignal() and output.getNet() is not None:
                driven_by[output.getNet().getId()] = inst
                found |= trace(output.getNet(), seen)
    reaches[net.getId()] = found
    return found


sys.setrecursionlimit(10000)
reached = trace(port.getNet(), set())
trunk = [net for net in block.getNets() if reaches.get(net.getId())]
if len(reached) != 4:
    finish(False, f"the clk port reaches the clock pins of {sorted(reached)} through buffers, not all four partitions")

# Shapes inside the footprint of a cell on the trunk are its pin access, not trunk
trunk_cells = set()
for net in trunk:
    for iterm in net.getITerms():
        if not iterm.getInst().getMaster().isBlock():
            trunk_cells.add(iterm.getInst().getName())
footprints = [block.findInst(name).getBBox() for name in trunk_cells]


def in_footprint(box):
    return any(cell.xMin() <= box[0] and cell.yMin() <= box[1] and box[2] <= cell.xMax() and box[3] <= cell.yMax()
               for cell in footprints)


# ----------------------------------------------------------------------------
# Routed shapes by layer
# ----------------------------------------------------------------------------
def via_boxes(shape):
    via = shape.getTechVia() or shape.getVia()
    if via is None:
        return []
    outline = via.getBBox()
    x = shape.xMin() - outline.xMin()
    y = shape.yMin() - outline.yMin()
    return [(box.getTechLayer().getName(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
            for box in via.getBoxes() if box.getTechLayer() and box.getTechLayer().getType() == "ROUTING"]


def net_shapes(net):
    """(layer, box, is_segment) of every routed wire and via of a signal net."""
    wire = net.getWire()
    if wire is None:
        return []
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                found.extend((layer, box, False) for layer, box in via_boxes(shape))
            else:
                found.append((piece.layer.getName(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), True))
    return found


def buckets(box, grow=0):
    for column in range((box[0] - grow) // BUCKET, (box[2] + grow) // BUCKET + 1):
        for row in range((box[1] - grow) // BUCKET, (box[3] + grow) // BUCKET + 1):
            yield column, row


trunk_ids = {net.getId() for net in trunk}
others = defaultdict(lambda: defaultdict(list))
for net in block.getNets():
    if net.getId() in trunk_ids:
        continue
    if net.getSigType() in ("POWER", "GROUND"):
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    continue
                rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                for key in buckets(rect):
                    others[box.getTechLayer().getName()][key].append((rect, net.getName()))
        continue
    for layer, rect, _ in net_shapes(net):
        for key in buckets(rect):
            others[layer][key].append((rect, net.getName()))


def gap(first, second):
    across = max(0, second[0] - first[2], first[0] - second[2])
    along = max(0, second[1] - first[3], first[1] - second[3])
    return math.hypot(across, along)


# ----------------------------------------------------------------------------
# Width and spacing of every trunk segment
# ----------------------------------------------------------------------------
layers = {layer.getName(): layer for layer in block.getDataBase().getTech().getLayers()}
segments = 0
unrouted = []
narrow = []
close = []
for net in trunk:
    shapes = net_shapes(net)
    if not any(is_segment for _, _, is_segment in shapes):
        unrouted.append(net.getName())
        continue
    for layer_name, rect, is_segment in shapes:
        if not is_segment or in_footprint(rect):
            continue
        segments += 1
        layer = layers[layer_name]
        least_width = max(layer.getMinWidth(), layer.getWidth())
        width = min(rect[2] - rect[0], rect[3] - rect[1])
        if width < WIDTH_FACTOR * least_width:
            narrow.append((width / least_width, net.getName(), layer_name, rect, width, least_width))
        least_spacing = layer.getSpacing()
        reach = int(SPACING_FACTOR * least_spacing)
        nearest = None
        seen = set()
        for key in buckets(rect, reach):
            for other, name in others[layer_name].get(key, []):
                if id(other) in seen:
                    continue
                seen.add(id(other))
                distance = gap(rect, other)
                if distance < SPACING_FACTOR * least_spacing and (nearest is None or distance < nearest[0]):
                    nearest = (distance, name)
        if nearest:
            close.append((nearest[0] / least_spacing, net.getName(), layer_name, rect, nearest[0], least_spacing, nearest[1]))


def place(rect):
    return f"({microns(rect[0]):.2f}, {microns(rect[1]):.2f})-({microns(rect[2]):.2f}, {microns(rect[3]):.2f})"


# Every offender goes to the log, the verdict line names the worst
for ratio, name, layer, rect, width, least in sorted(narrow):
    print(f"narrow  {name} {layer} {microns(width):.3f} um at {place(rect)}", file=sys.stderr)
for ratio, name, layer, rect, distance, least, other in sorted(close):
    print(f"close   {name} {layer} {microns(distance):.3f} um from {other} at {place(rect)}", file=sys.stderr)

summary = f"{len(trunk)} trunk nets ({', '.join(sorted(net.getName() for net in trunk))}), {segments} routed segments"
problems = []
if unrouted:
    problems.append(f"unrouted {', '.join(unrouted)}")
if narrow:
    ratio, name, layer, rect, width, least = min(narrow)
    problems.append(f"{len(narrow)} segments under {WIDTH_FACTOR:g}x width, worst {name} on {layer} "
                    f"{microns(width):.3f} um against {microns(least):.3f} um minimum at {place(rect)}")
if close:
    ratio, name, layer, rect, distance, least, other = min(close)
    problems.append(f"{len(close)} segments under {SPACING_FACTOR:g}x spacing, worst {name} on {layer} "
                    f"{microns(distance):.3f} um from {other} against {microns(least):.3f} um minimum at {place(rect)}")
if segments == 0 and not problems:
    problems.append("no routed trunk segment")
finish(not problems, "; ".join(problems + [summary]) if problems else
       f"every segment at least {WIDTH_FACTOR:g}x minimum width and {SPACING_FACTOR:g}x minimum spacing; {summary}")
