#!/usr/bin/env python3
# ============================================================================
# pin_table.py -- pin map of a routed level for the documents
# ============================================================================

import argparse
import csv
import hashlib
import re
import sys
import textwrap
import tomllib
from collections import defaultdict
from pathlib import Path

EDGES = ("west", "south", "east", "north")
# Along-edge coordinate: index 1 (y) on west and east, index 0 (x) on south and north
ALONG = {"west": 1, "east": 1, "south": 0, "north": 0}
ORDER_WORDS = {"west": "from south to north", "east": "from south to north",
               "south": "from west to east", "north": "from west to east"}
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "FEEDTHRU": "feedthru"}
# Positions listed one by one up to this count, as a range with a pitch beyond it
LISTED = 6
TOLERANCE = 0.0005


def fail(text):
    print(f"FAIL  pin-table: {text}")
    sys.exit(1)


def read_text(path):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")


def number(token, where):
    try:
        return float(token)
    except ValueError:
        fail(f"{where}: '{token}' is not a number")


# ----------------------------------------------------------------------------
# DEF: units, outline and the PINS section
# ----------------------------------------------------------------------------
def points(tokens, start, where):
    """Points '( x y )' from start on, and the index after the last."""
    found = []
    index = start
    while index < len(tokens) and tokens[index] == "(":
        if index + 3 >= len(tokens) or tokens[index + 3] != ")":
            fail(f"{where}: broken point near '{' '.join(tokens[index:index + 4])}'")
        found.append((number(tokens[index + 1], where), number(tokens[index + 2], where)))
        index += 4
    return found, index


def orient(x, y, orientation, where):
    turns = {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
             "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}
    if orientation not in turns:
        fail(f"{where}: unknown orientation '{orientation}'")
    return turns[orientation]


def parse_pin(statement, scale, where):
    tokens = statement.split()
    if len(tokens) < 2 or tokens[0] != "-":
        fail(f"{where}: a pin statement starts with '{' '.join(tokens[:3])}'")
    pin = {"name": tokens[1], "direction": None, "use": "SIGNAL", "shapes": []}
    where = f"{where}, pin {pin['name']}"
    port = []
    ports = [port]
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            fail(f"{where}: unexpected '{tokens[index]}'")
        keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
        index += 2
        if keyword in ("NET", "USE", "DIRECTION"):
            if index >= len(tokens):
                fail(f"{where}: {keyword} without a value")
            if keyword == "USE":
                pin["use"] = tokens[index]
            elif keyword == "DIRECTION":
                pin["direction"] = tokens[index]
            index += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "PORT":
            port = []
            ports.append(port)
        elif keyword in ("LAYER", "POLYGON"):
            layer = tokens[index]
            index += 1
            while index < len(tokens) and tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            corners, index = points(tokens, index, where)
            if (keyword == "LAYER" and len(corners) != 2) or (keyword == "POLYGON" and len(corners) < 3):
                fail(f"{where}: {keyword} {layer} has {len(corners)} points")
            port.append({"layer": layer, "corners": corners, "placed": None})
        elif keyword in ("FIXED", "PLACED", "COVER"):
            origin, index = points(tokens, index, where)
            if len(origin) != 1 or index >= len(tokens):
                fail(f"{where}: {keyword} needs one point and an orientation")
            orientation = tokens[index]
            index += 1
            for shape in port:
                shape["placed"] = (origin[0], orientation)
        elif keyword in ("NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN") \
                or keyword.startswith("ANTENNA"):
            while index < len(tokens) and tokens[index] != "+":
                index += 1
        else:
            fail(f"{where}: cannot read '+ {keyword}'")

    for shape in (shape for port in ports for shape in port):
        if shape["placed"] is None:
            fail(f"{where}: shape on {shape['layer']} is not placed")
        (origin_x, origin_y), orientation = shape["placed"]
        turned = [orient(x, y, orientation, where) for x, y in shape["corners"]]
        xs = [(origin_x + x) / scale for x, _ in turned]
        ys = [(origin_y + y) / scale for _, y in turned]
        pin["shapes"].append((shape["layer"], (min(xs), min(ys), max(xs), max(ys))))
    if pin["direction"] is None:
        fail(f"{where}: no DIRECTION")
    if not pin["shapes"]:
        fail(f"{where}: no shape")
    return pin


def read_def(path):
    text = read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        fail(f"{path}: no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    if not design:
        fail(f"{path}: no DESIGN")
    area = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    if not area:
        fail(f"{path}: no DIEAREA")
    corners, _ = points(area.group(1).split(), 0, f"{path} DIEAREA")
    if len(corners) < 2:
        fail(f"{path}: DIEAREA has {len(corners)} points")
    die = (min(x for x, _ in corners) / scale, min(y for _, y in corners) / scale,
           max(x for x, _ in corners) / scale, max(y for _, y in corners) / scale)

    section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS\b", text, re.M | re.S)
    if not section:
        fail(f"{path}: no complete PINS section")
    statements = [part for part in section.group(2).split(";") if part.strip()]
    pins = [parse_pin(statement, scale, f"{path} pin {number + 1}") for number, statement in enumerate(statements)]
    if len(pins) != int(section.group(1)):
        fail(f"{path}: PINS says {section.group(1)}, the section holds {len(pins)}")
    if not pins:
        fail(f"{path}: no pin")
    names = [pin["name"] for pin in pins]
    if len(set(names)) != len(names):
        fail(f"{path}: a pin name appears twice")
    return design.group(1), die, pins


# ----------------------------------------------------------------------------
# LEF abstract: the same pins, shapes and outline
# ----------------------------------------------------------------------------
def read_lef(path, design):
    text = read_text(path)
    macro = re.search(rf"^\s*MACRO\s+{re.escape(design)}\s*$(.*?)^\s*END\s+{re.escape(design)}\s*$", text, re.M | re.S)
    if not macro:
        fail(f"{path}: no MACRO {design}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        fail(f"{path}: MACRO {design} has no SIZE")
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"^\s*DIRECTION\s+(\S+)\s*;", pin_body, re.M)
        shapes = set()
        layer = None
        for line in pin_body.splitlines():
            fields = line.replace(";", " ").split()
            if fields[:1] == ["LAYER"]:
                layer = fields[1]
            elif fields[:1] == ["RECT"]:
                if layer is None or len(fields) < 5:
                    fail(f"{path}: pin {name} has a RECT line that cannot be read: {line.strip()}")
                box = [number(value, f"{path} pin {name}") for value in fields[-4:]]
                shapes.add((layer, tuple(round(value, 3) for value in box)))
            elif fields[:1] == ["POLYGON"]:
                fail(f"{path}: pin {name} has a POLYGON, which is not read here")
        pins[name] = (direction.group(1) if direction else None, shapes)
    if not pins:
        fail(f"{path}: MACRO {design} has no pin")
    return (number(size.group(1), path), number(size.group(2), path)), pins


def compare_lef(lef_path, design, die, def_pins):
    size, lef_pins = read_lef(lef_path, design)
    width, height = die[2] - die[0], die[3] - die[1]
    if abs(size[0] - width) > TOLERANCE or abs(size[1] - height) > TOLERANCE:
        fail(f"{lef_path}: SIZE {size[0]} x {size[1]} against the DEF's {width:.3f} x {height:.3f}")
    if set(lef_pins) != {pin["name"] for pin in def_pins}:
        extra = sorted(set(lef_pins) - {pin["name"] for pin in def_pins})
        missing = sorted({pin["name"] for pin in def_pins} - set(lef_pins))
        fail(f"{lef_path}: pins differ from the DEF (only in the LEF: {extra[:5]}, only in the DEF: {missing[:5]})")
    for pin in def_pins:
        direction, shapes = lef_pins[pin["name"]]
        expected = {(layer, tuple(round(value - offset, 3) for value, offset in zip(box, die[:2] * 2)))
                    for layer, box in pin["shapes"]}
        if direction != pin["direction"]:
            fail(f"{lef_path}: pin {pin['name']} is {direction} in the LEF and {pin['direction']} in the DEF")
        if shapes != expected:
            fail(f"{lef_path}: pin {pin['name']} has other shapes than in the DEF")


# ----------------------------------------------------------------------------
# Edges
# ----------------------------------------------------------------------------
def edges_touched(box, die):
    touched = []
    if abs(box[0] - die[0]) < TOLERANCE:
        touched.append("west")
    if abs(box[1] - die[1]) < TOLERANCE:
        touched.append("south")
    if abs(box[2] - die[2]) < TOLERANCE:
        touched.append("east")
    if abs(box[3] - die[3]) < TOLERANCE:
        touched.append("north")
    return touched


def signal_edge(pin, die):
    if len(pin["shapes"]) != 1:
        fail(f"signal pin {pin['name']} has {len(pin['shapes'])} shapes, the table takes one")
    touched = edges_touched(pin["shapes"][0][1], die)
    if len(touched) != 1:
        fail(f"signal pin {pin['name']} touches {len(touched)} die edges ({', '.join(touched) or 'none'})")
    return touched[0]


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def size_text(box):
    return f"{box[2] - box[0]:.2f} x {box[3] - box[1]:.2f}"


# ----------------------------------------------------------------------------
# reStructuredText output
# ----------------------------------------------------------------------------
def rst_table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(f"{cell:<{width}}" for cell, width in zip(headers, widths)).rstrip(), rule]
    lines += [" ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def paragraph(text):
    return textwrap.wrap(text, width=78) + [""]


def positions_text(values):
    values = sorted(values)
    if len(values) <= LISTED:
        return ", ".join(f"{value:.2f}" for value in values)
    steps = [later - earlier for earlier, later in zip(values, values[1:])]
    if max(steps) - min(steps) < 0.01:
        return f"{values[0]:.2f} to {values[-1]:.2f}, every {steps[0]:.2f}"
    return ", ".join(f"{value:.2f}" for value in values)


def write_table(out_path, def_path, lef_path, die, pins):
    signals = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
    supplies = [pin for pin in pins if pin["use"] in ("POWER", "GROUND")]
    by_edge = defaultdict(list)
    for pin in signals:
        by_edge[signal_edge(pin, die)].append(pin)

    digest = hashlib.sha256(Path(def_path).read_bytes()).hexdigest()
    lines = [".. Made by scripts/pin_table.py through make pin-table, which overwrites edits.",
             f"   DEF {def_path}, sha256 {digest}"]
    if lef_path:
        lines.append(f"   LEF {lef_path}, whose pins match the DEF")
    lines.append("")

    lines += paragraph(f"The layout holds {len(signals)} signal pins and {len(supplies)} supply nets on a die of "
                       f"{die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um. Coordinates are the centres of the "
                       f"pin shapes in um from the lower left corner, and sizes are width x height in um.")

    for edge in EDGES:
        edge_pins = by_edge.get(edge, [])
        if not edge_pins:
            lines += paragraph(f"The {edge} edge holds no signal pin.")
            continue
        edge_pins.sort(key=lambda pin: centre(pin["shapes"][0][1])[ALONG[edge]])
        rows = []
        for pin in edge_pins:
            layer, box = pin["shapes"][0]
            x, y = centre(box)
            rows.append([f"``{pin['name']}``", DIRECTIONS.get(pin["direction"], pin["direction"].lower()),
                         layer, f"{x:.2f}", f"{y:.2f}", size_text(box)])
        lines += paragraph(f"The {edge} edge holds the {len(edge_pins)} signal pins below, {ORDER_WORDS[edge]}.")
        lines += rst_table(["Pin", "Direction", "Layer", "X", "Y", "Size"], rows)
        lines.append("")

    rows = []
    for pin in sorted(supplies, key=lambda pin: pin["name"]):
        groups = defaultdict(list)
        for layer, box in pin["shapes"]:
            touched = edges_touched(box, die)
            if len(touched) != 1:
                fail(f"supply pin {pin['name']} has a shape on {layer} at {box} that touches "
                     f"{len(touched)} die edges")
            groups[(touched[0], layer, size_text(box))].append(centre(box)[ALONG[touched[0]]])
        for (edge, layer, size), along in sorted(groups.items(), key=lambda item: EDGES.index(item[0][0])):
            axis = "y" if ALONG[edge] else "x"
            rows.append([f"``{pin['name']}``", edge, layer, size, str(len(along)),
                         f"{axis} = {positions_text(along)}"])
    if rows:
        lines += paragraph("The supply nets have the shapes below on the die edges, grouped by edge and size.")
        lines += rst_table(["Net", "Edge", "Layer", "Size", "Count", "Centres"], rows)
        lines.append("")

    out = Path(out_path)
    try:
        out.parent.mkdir(parents=True, exist_ok=True)
        out.write_text("\n".join(lines))
    except OSError as error:
        fail(f"cannot write {out_path}: {error}")
    return len(signals), len(supplies)


# ----------------------------------------------------------------------------
# Tap currents from the sign-off IR solver
# ----------------------------------------------------------------------------
# The solver's input script holds the source boxes that sign-off grew from
# the configured points. Nodes inside a box sit at the ideal supply, so the
# tap's current is the sum over the segments that leave the box on its layer.
def source_boxes(script_path):
    text = read_text(script_path)
    line = re.search(r"set ::so::sources (.*)", text)
    if not line:
        fail(f"{script_path}: no source list")
    boxes = [(layer, tuple(int(value) / 1000.0 for value in box))
             for layer, *box in re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]',
                                           line.group(1))]
    if not boxes:
        fail(f"{script_path}: the source list cannot be read")
    return boxes


def inside(layer, x, y, source):
    source_layer, (left, low, right, high) = source
    return layer == source_layer and left - 1e-6 <= x <= right + 1e-6 and low - 1e-6 <= y <= high + 1e-6


def tap_currents(ir_dir, power_path, die):
    try:
        power = tomllib.loads(read_text(power_path)).get("power", {})
    except tomllib.TOMLDecodeError as error:
        fail(f"{power_path}: {error}")
    sources = power.get("sources", {})
    if not sources:
        fail(f"{power_path}: no [power] sources")
    lines = []
    for net, taps in sorted(sources.items()):
        boxes = source_boxes(Path(ir_dir) / f"{net}.tcl")
        current_path = Path(ir_dir) / f"{net}.current.csv"
        amps = [0.0] * len(boxes)
        try:
            with open(current_path) as stream:
                reader = csv.reader(stream)
                if next(reader, None) is None:
                    fail(f"{current_path} is empty")
                for line_number, row in enumerate(reader, start=2):
                    try:
                        layer_a, x_a, y_a = row[0], float(row[1]), float(row[2])
                        layer_b, x_b, y_b = row[3], float(row[4]), float(row[5])
                        value = abs(float(row[6]))
                    except (IndexError, ValueError):
                        fail(f"{current_path} line {line_number} cannot be read: {row}")
                    for index, box in enumerate(boxes):
                        if inside(layer_a, x_a, y_a, box) != inside(layer_b, x_b, y_b, box):
                            amps[index] += value
        except OSError as error:
            fail(f"cannot read {current_path}: {error}")

        for tap in taps:
            if not (isinstance(tap, list) and len(tap) == 3):
                fail(f"{power_path}: source {tap} of {net} is not [layer, x, y]")
            layer, x, y = tap
            matches = [index for index, box in enumerate(boxes) if inside(layer, x, y, box)]
            if len(matches) != 1:
                fail(f"{net} source {tap} lies in {len(matches)} solver boxes of {ir_dir}")
            gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
            edge = min(gaps, key=gaps.get)
            lines.append(f"{net:4} {edge:6} {layer:10} x {x:8.2f} y {y:8.2f}  {amps[matches[0]] * 1e3:7.2f} mA")
        lines.append(f"{net:4} {'total':6} {'':10} {'':22} {sum(amps) * 1e3:7.2f} mA over {len(boxes)} sources")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Pin map of a routed level as reStructuredText tables.")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the level")
    parser.add_argument("--lef", help="abstract of the level, whose pins must match the DEF")
    parser.add_argument("--out", help="reStructuredText file to write")
    parser.add_argument("--ir", help="sign-off IR folder: print each supply tap's current")
    parser.add_argument("--power", help="sign-off configuration with the [power] sources, for --ir")
    arguments = parser.parse_args()
    if not arguments.out and not arguments.ir:
        fail("nothing to do: give --out, --ir or both")
    if arguments.ir and not arguments.power:
        fail("--ir needs --power")

    design, die, pins = read_def(arguments.def_path)
    if arguments.lef:
        compare_lef(arguments.lef, design, die, pins)
    if arguments.out:
        signals, supplies = write_table(arguments.out, arguments.def_path, arguments.lef, die, pins)
        print(f"PASS  pin-table: {design}, {signals} signal pins and {supplies} supply nets "
              f"written to {arguments.out}")
    if arguments.ir:
        print("\n".join(tap_currents(arguments.ir, arguments.power, die)))


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"stopped on {type(error).__name__}: {error}")
