#!/usr/bin/env python3
# ============================================================================
# check_em.py -- supply wire and via current against DC limits
# ============================================================================

import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

# Budget: 70% of the LEF limit derated to 55%, at 1.25 times peak power
PEAK_SCALE = 1.25
DERATING   = 0.55
SHARE      = 0.7 * DERATING

# Matching of solver nodes to shapes, in um
TOLERANCE  = 0.002
VIA_REACH  = 5.0
BUCKET     = 20.0

# Name in the verdict lines, changed by scripts that import this one
CHECK      = "em"


def fail(text):
    print(f"FAIL  {CHECK}: {text}")
    sys.exit(1)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# ----------------------------------------------------------------------------
# DC current limits of the technology LEF
# ----------------------------------------------------------------------------
def lef_limits(path):
    text = read_text(path)
    limits = {}
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        kind = re.search(r"\bTYPE\s+(\w+)", body)
        density = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", body)
        if kind and density and kind.group(1) in ("ROUTING", "CUT"):
            limits[name] = (kind.group(1), float(density.group(1)))
    if not limits:
        fail(f"{path} gives no DCCURRENTDENSITY")
    return limits


# ----------------------------------------------------------------------------
# Supply shapes of one level
# ----------------------------------------------------------------------------
def file_stem(net):
    return re.sub(r"[^\w.!-]", "_", net)


def bucket_keys(box):
    left, low, right, high = box
    for column in range(math.floor(left / BUCKET), math.floor(right / BUCKET) + 1):
        for row in range(math.floor(low / BUCKET), math.floor(high / BUCKET) + 1):
            yield column, row


def widest(boxes, start, end):
    """Width of the widest box that holds the whole segment, across its run, and that box."""
    best = None
    for entry in boxes:
        left, low, right, high = entry[0]
        if all(left - TOLERANCE <= x <= right + TOLERANCE and low - TOLERANCE <= y <= high + TOLERANCE
               for x, y in (start, end)):
            if abs(start[1] - end[1]) < TOLERANCE and abs(start[0] - end[0]) >= TOLERANCE:
                across = high - low
            elif abs(start[0] - end[0]) < TOLERANCE and abs(start[1] - end[1]) >= TOLERANCE:
                across = right - left
            else:
                across = min(high - low, right - left)
            if best is None or across > best[0]:
                best = (across, entry)
    return best


class Shapes:
    def __init__(self, path):
        self.wires = defaultdict(lambda: defaultdict(list))
        self.vias = defaultdict(lambda: defaultdict(list))
        self.via_list = []
        self.wire_list = []
        self.macros = []
        self.nets = set()
        try:
            rows = [line.rstrip("\n").split("\t") for line in open(path)]
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for number, fields in enumerate(rows, 1):
            try:
                self.add(fields)
            except (IndexError, ValueError):
                fail(f"{path} line {number} cannot be read: {fields}")
        if not self.via_list:
            fail(f"{path} lists no supply via")

    def add(self, fields):
        kind = fields[0]
        if kind in ("wire", "pin", "via"):
            self.nets.add(file_stem(fields[1]))
        if kind in ("wire", "pin"):
            net, layer = file_stem(fields[1]), fields[2]
            box = tuple(map(float, fields[3:7]))
            entry = (box, kind)
            self.wire_list.append((net, layer, box, kind))
            for key in bucket_keys(box):
                self.wires[(net, layer)][key].append(entry)
        elif kind == "via":
            net, cut, bottom, top = file_stem(fields[1]), *fields[2:5]
            box = tuple(map(float, fields[5:9]))
            via = {"net": net, "cut": cut, "box": box,
                   "cuts": int(fields[9]), "cut_area": float(fields[10]), "current": 0.0}
            self.via_list.append(via)
            grown = (box[0] - VIA_REACH, box[1] - VIA_REACH, box[2] + VIA_REACH, box[3] + VIA_REACH)
            for key in bucket_keys(grown):
                self.vias[(net, frozenset((bottom, top)))][key].append(via)
        elif kind == "macro":
            self.macros.append((fields[1], tuple(map(float, fields[3:7]))))

    def wire_width(self, net, layer, start, end):
        found = widest(self.wires[(net, layer)].get(next(bucket_keys((*start, *start))), []), start, end)
        return found[0] if found else None

    def nearest_via(self, net, layers, points):
        best = None
        for point in points:
            key = next(bucket_keys((*point, *point)))
            for via in self.vias[(net, frozenset(layers))].get(key, []):
                left, low, right, high = via["box"]
                gap = math.hypot(max(left - point[0], 0, point[0] - right), max(low - point[1], 0, point[1] - high))
                if gap <= VIA_REACH and (best is None or gap < best[0]):
                    best = (gap, via)
        return best[1] if best else None

    def in_macro(self, point):
        return any(left <= point[0] <= right and low <= point[1] <= high for _, (left, low, right, high) in self.macros)


# ----------------------------------------------------------------------------
# Supply pins of the macros, placed as in the layout
# ----------------------------------------------------------------------------
def lef_macro_pins(paths):
    """Size and supply pin rectangles (pin, layer, box) of every macro in the LEF files."""
    macros = {}
    for path in paths:
        text = read_text(path)
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", body)
            origin = re.search(r"\bORIGIN\s+([-0-9.]+)\s+([-0-9.]+)\s*;", body)
            if not size:
                fail(f"{path} gives macro {name} no SIZE")
            if origin and (float(origin.group(1)), float(origin.group(2))) != (0.0, 0.0):
                fail(f"{path} gives macro {name} an origin off 0 0, which is not handled")
            pins = []
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", body, re.M | re.S):
                if not re.search(r"\bUSE\s+(POWER|GROUND)\s*;", pin_body):
                    continue
                layer = None
                for match in re.finditer(r"\bLAYER\s+(\S+)\s*;|\bRECT\s+([-0-9.eE\s]+);", pin_body):
                    if match.group(1):
                        layer = match.group(1)
                    else:
                        values = [float(value) for value in match.group(2).split()]
                        if len(values) != 4 or layer is None:
                            fail(f"{path} macro {name} pin {pin} has a shape that cannot be read")
                        pins.append((pin, layer, tuple(values)))
            macros[name] = ((float(size.group(1)), float(size.group(2))), pins)
    return macros


def place_box(box, origin, size, orientation):
    left, low, right, high = box
    x, y = origin
    width, height = size
    if orientation == "N":
        corners = ((x + left, y + low), (x + right, y + high))
    elif orientation == "S":
        corners = ((x + width - left, y + height - low), (x + width - right, y + height - high))
    elif orientation == "FN":
        corners = ((x + width - left, y + low), (x + width - right, y + high))
    elif orientation == "FS":
        corners = ((x + left, y + height - low), (x + right, y + height - high))
    else:
        fail(f"macro orientation {orientation} is not handled")
    (x1, y1), (x2, y2) = corners
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


class MacroPins:
    def __init__(self, def_path, macros):
        text = read_text(def_path)
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        components = re.search(r"^COMPONENTS\b(.*?)^END COMPONENTS", text, re.M | re.S)
        special = re.search(r"^SPECIALNETS\b(.*?)^END SPECIALNETS", text, re.M | re.S)
        if not (units and components and special):
            fail(f"{def_path} lacks units, components or special nets")
        scale = float(units.group(1))

        # Supply net of each macro pin, from the special nets' connections
        net_of = {}
        for net, header in re.findall(r"^\s*-\s+(\S+)(.*?)(?=\+|;)", special.group(1), re.M | re.S):
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header):
                if inst != "PIN":
                    net_of[(inst, pin)] = file_stem(net)

        self.boxes = defaultdict(lambda: defaultdict(list))
        self.instances = 0
        self.pin_shapes = 0
        pattern = r"^\s*-\s+(\S+)\s+(\S+)\s[^;]*?\+\s*(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)"
        for inst, master, x, y, orientation in re.findall(pattern, components.group(1), re.M):
            if master not in macros:
                continue
            size, pins = macros[master]
            name = inst.replace("\\", "")
            self.instances += 1
            for pin, layer, box in pins:
                net = net_of.get((inst, pin)) or net_of.get(("*", pin))
                if net is None:
                    fail(f"{def_path} joins supply pin {pin} of {name} to no special net")
                placed = place_box(box, (int(x) / scale, int(y) / scale), size, orientation)
                entry = (placed, (name, master, pin))
                self.pin_shapes += 1
                for key in bucket_keys(placed):
                    self.boxes[(net, layer)][key].append(entry)

    def pin_width(self, net, layer, start, end):
        """Width of the macro supply pin that holds the segment, and (instance, master, pin)."""
        found = widest(self.boxes[(net, layer)].get(next(bucket_keys((*start, *start))), []), start, end)
        return (found[0], found[1][1]) if found else (None, None)


# ----------------------------------------------------------------------------
# Currents of one level
# ----------------------------------------------------------------------------
def judge_level(label, folder, shapes, limits, worst, macro_pins=None):
    """Worst use of the budget per net, layer and kind ("grid" or "macro pin")."""
    lowest = next(name for name, (kind, _) in limits.items() if kind == "ROUTING")
    files = sorted((Path(folder) / "ir").glob("*.current.csv"))
    if not files:
        fail(f"no current file in {Path(folder) / 'ir'}")
    if missing := shapes.nets - {path.name[:-len(".current.csv")] for path in files}:
        fail(f"{label} has no current file for {', '.join(sorted(missing))}")
    counts = defaultdict(int)
    for path in files:
        net = path.name[:-len(".current.csv")]
        with open(path) as stream:
            reader = csv.reader(stream)
            if next(reader, None) is None:
                fail(f"{path} is empty")
            rows = 0
            for row in reader:
                rows += 1
                try:
                    layer_a, layer_b = row[0], row[3]
                    start = (float(row[1]), float(row[2]))
                    end = (float(row[4]), float(row[5]))
                    amps = abs(float(row[6]))
                except (IndexError, ValueError):
                    fail(f"{path} line {rows + 1} cannot be read: {row}")
                if layer_a == layer_b:
                    width = shapes.wire_width(net, layer_a, start, end)
                    kind = "grid"
                    pin = None
                    where = f"{label} {net} {layer_a} {{width:.2f}} um wide at {start}-{end}"
                    if width is None:
                        if shapes.in_macro(start) or shapes.in_macro(end):
                            if macro_pins is not None:
                                width, pin = macro_pins.pin_width(net, layer_a, start, end)
                            if width is None:
                                counts["macro"] += 1
                                continue
                            kind = "macro pin"
                            where = f"{label} {net} {layer_a} {{width:.2f}} um wide on {pin[1]} pin {pin[2]} " \
                                    f"of {pin[0]} at {start}-{end}"
                            counts["macro_pin"] += 1
                        # The solver joins each cell's supply pin to the rail by a short segment of the
                        # cell's own metal, which carries that one cell's current.
                        elif layer_a == lowest:
                            counts["cell"] += 1
                            counts["cell_amps"] = max(counts["cell_amps"], amps)
                            continue
                        else:
                            fail(f"{label} {net} segment {layer_a} {start} to {end} lies on no supply wire")
                    if layer_a not in limits:
                        fail(f"the LEF gives no current limit for {layer_a}")
                    allowed = SHARE * limits[layer_a][1] * width
                    middle = ((start[0] + end[0]) / 2, (start[1] + end[1]) / 2)
                    record(worst, (label, net, layer_a, kind),
                           (PEAK_SCALE * amps * 1e3 / allowed, amps, where.format(width=width), width, allowed,
                            middle, pin))
                    counts["wire"] += kind == "grid"
                else:
                    via = shapes.nearest_via(net, (layer_a, layer_b), (start, end))
                    if via is None:
                        if shapes.in_macro(start) or shapes.in_macro(end):
                            counts["macro"] += 1
                            continue
                        fail(f"{label} {net} via {layer_a} {start} to {layer_b} {end} matches no supply via")
                    via["current"] += amps
            if rows == 0:
                fail(f"{path} has no segment")

    for via in shapes.via_list:
        if via["current"] == 0.0:
            continue
        if via["cut"] not in limits:
            fail(f"the LEF gives no current limit for {via['cut']}")
        # A cut layer's limit is per cut: the SG13G2 Process Specification,
        # section 2.15 Maximum Current Densities, gives vias in mA per via with
        # the same values as the LEF.
        allowed = SHARE * limits[via["cut"]][1] * via["cuts"]
        left, low, right, high = via["box"]
        where = f"{label} {via['net']} {via['cut']} {via['cuts']} cuts at ({(left + right) / 2:.2f}, {(low + high) / 2:.2f})"
        record(worst, (label, via["net"], via["cut"], "grid"),
               (PEAK_SCALE * via["current"] * 1e3 / allowed, via["current"], where, via["cuts"], allowed,
                ((left + right) / 2, (low + high) / 2), None))
        counts["via"] += 1
    return counts


def record(worst, key, entry):
    if key not in worst or entry[0] > worst[key][0]:
        worst[key] = entry


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="technology LEF with DCCURRENTDENSITY")
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "SIGNOFF_DIR", "SHAPES"))
    parser.add_argument("--macro-lef", nargs="+", default=[],
                        help="LEF of the macros, whose supply pins are then judged as well")
    arguments = parser.parse_args()

    limits = lef_limits(arguments.lef)
    macros = lef_macro_pins(arguments.macro_lef) if arguments.macro_lef else None
    worst = {}
    totals = defaultdict(int)
    for label, folder, shapes_path in arguments.level:
        pins = MacroPins(Path(folder) / "layout" / "final.def", macros) if macros else None
        counts = judge_level(label, folder, Shapes(shapes_path), limits, worst, pins)
        for key, value in counts.items():
            totals[key] = max(totals[key], value) if key == "cell_amps" else totals[key] + value
    if not worst:
        fail("no supply current was found")

    by_layer = {}
    for (_, _, layer, _), entry in worst.items():
        record(by_layer, layer, entry)
    layers = ", ".join(f"{layer} {100 * entry[0]:.1f}%" for layer, entry in sorted(by_layer.items(), key=lambda item: -item[1][0]))
    use, amps, where = max(worst.values(), key=lambda entry: entry[0])[:3]
    verdict = "PASS" if use <= 1.0 else "FAIL"
    pins = f"{totals['macro_pin']} segments on macro supply pins, " if totals["macro_pin"] else ""
    print(f"{verdict}  em: worst {100 * use:.1f}% of the allowed current ({PEAK_SCALE} x {amps * 1e3:.4f} mA against "
          f"{100 * SHARE:.1f}% of the LEF limit) at {where}; by layer {layers}; "
          f"{totals['wire']} wire segments, {pins}{totals['via']} vias; left out {totals['macro']} segments inside macros and "
          f"{totals['cell']} cell pin segments of at most {totals['cell_amps'] * 1e3:.4f} mA; "
          f"cut limits read per cut")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
