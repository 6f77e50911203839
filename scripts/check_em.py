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
SHARE      = 0.7 * 0.55

# Matching of solver nodes to shapes, in um
TOLERANCE  = 0.002
VIA_REACH  = 5.0
BUCKET     = 20.0


def fail(text):
    print(f"FAIL  em: {text}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# DC current limits of the technology LEF
# ----------------------------------------------------------------------------
def lef_limits(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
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


class Shapes:
    def __init__(self, path):
        self.wires = defaultdict(lambda: defaultdict(list))
        self.vias = defaultdict(lambda: defaultdict(list))
        self.via_list = []
        self.macros = []
        self.nets = set()
        try:
            rows = [line.rstrip("\n").split("\t") for line in open(path)]
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for fields in rows:
            kind = fields[0]
            if kind in ("wire", "pin", "via"):
                self.nets.add(file_stem(fields[1]))
            if kind in ("wire", "pin"):
                net, layer = file_stem(fields[1]), fields[2]
                box = tuple(map(float, fields[3:7]))
                for key in bucket_keys(box):
                    self.wires[(net, layer)][key].append(box)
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
        if not self.via_list:
            fail(f"{path} lists no supply via")

    def wire_width(self, net, layer, start, end):
        """Width of the widest wire that holds the whole segment, across its run."""
        best = None
        for box in self.wires[(net, layer)].get(next(bucket_keys((*start, *start))), []):
            left, low, right, high = box
            if all(left - TOLERANCE <= x <= right + TOLERANCE and low - TOLERANCE <= y <= high + TOLERANCE
                   for x, y in (start, end)):
                if abs(start[1] - end[1]) < TOLERANCE and abs(start[0] - end[0]) >= TOLERANCE:
                    across = high - low
                elif abs(start[0] - end[0]) < TOLERANCE and abs(start[1] - end[1]) >= TOLERANCE:
                    across = right - left
                else:
                    across = min(high - low, right - left)
                best = across if best is None else max(best, across)
        return best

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
# Currents of one level
# ----------------------------------------------------------------------------
def judge_level(label, folder, shapes, limits, worst):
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
                    if width is None:
                        if shapes.in_macro(start) or shapes.in_macro(end):
                            counts["macro"] += 1
                            continue
                        # The solver joins each cell's supply pin to the rail by a short segment of the
                        # cell's own metal, which carries that one cell's current.
                        if layer_a == lowest:
                            counts["cell"] += 1
                            counts["cell_amps"] = max(counts["cell_amps"], amps)
                            continue
                        fail(f"{label} {net} segment {layer_a} {start} to {end} lies on no supply wire")
                    if layer_a not in limits:
                        fail(f"the LEF gives no current limit for {layer_a}")
                    allowed = SHARE * limits[layer_a][1] * width
                    where = f"{label} {net} {layer_a} {width:.2f} um wide at {start}-{end}"
                    record(worst, layer_a, PEAK_SCALE * amps * 1e3 / allowed, amps, where)
                    counts["wire"] += 1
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
        record(worst, via["cut"], PEAK_SCALE * via["current"] * 1e3 / allowed, via["current"], where)
        counts["via"] += 1
    return counts


def record(worst, layer, use, amps, where):
    if layer not in worst or use > worst[layer][0]:
        worst[layer] = (use, amps, where)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="technology LEF with DCCURRENTDENSITY")
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "SIGNOFF_DIR", "SHAPES"))
    arguments = parser.parse_args()

    limits = lef_limits(arguments.lef)
    worst = {}
    totals = defaultdict(int)
    for label, folder, shapes_path in arguments.level:
        counts = judge_level(label, folder, Shapes(shapes_path), limits, worst)
        for key, value in counts.items():
            totals[key] = max(totals[key], value) if key == "cell_amps" else totals[key] + value
    if not worst:
        fail("no supply current was found")

    layers = ", ".join(f"{layer} {100 * use:.1f}%" for layer, (use, _, _) in sorted(worst.items(), key=lambda item: -item[1][0]))
    use, amps, where = max(worst.values(), key=lambda entry: entry[0])
    verdict = "PASS" if use <= 1.0 else "FAIL"
    print(f"{verdict}  em: worst {100 * use:.1f}% of the allowed current ({PEAK_SCALE} x {amps * 1e3:.4f} mA against "
          f"{100 * SHARE:.1f}% of the LEF limit) at {where}; by layer {layers}; "
          f"{totals['wire']} wire segments, {totals['via']} vias; left out {totals['macro']} segments inside macros and "
          f"{totals['cell']} cell pin segments of at most {totals['cell_amps'] * 1e3:.4f} mA; "
          f"cut limits read per cut")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
