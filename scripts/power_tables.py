#!/usr/bin/env python3
# ============================================================================
# power_tables.py -- tables of the power integrity report
# ============================================================================

import argparse
import csv
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

import check_em
import check_ir_sum
from check_em import DERATING, PEAK_SCALE, SHARE, fail

check_em.CHECK = check_ir_sum.CHECK = "power-tables"

SUPPLY_V = check_ir_sum.SUPPLY_V
IR_LIMIT_PCT = check_ir_sum.LIMIT_PCT

# The solver's grid currents must add up to the level's power within this
BALANCE = 0.01

# SG13G2 Process Specification, Rev. 1.2, section 2.15 Maximum Current
# Densities (11 years at 105 C): name, value and the widths it holds for.
# Narrower lines have a fixed current (IMAXMn), above what the per-um figure
# gives them, so the per-um figure is the one judged.
PROCESS_SPEC = {
    "Cont":      ("JMAXCNT", 0.3, ""),
    "Metal1":    ("JMAXM1", 1.0, "w > 0.36 um"),
    "Via1":      ("JMAXVIA1", 0.4, ""),
    "Metal2":    ("JMAXM2", 2.0, "w > 0.3 um"),
    "Via2":      ("JMAXVIA2", 0.4, ""),
    "Metal3":    ("JMAXM3", 2.0, "w > 0.3 um"),
    "Via3":      ("JMAXVIA3", 0.4, ""),
    "Metal4":    ("JMAXM4", 2.0, "w > 0.3 um"),
    "Via4":      ("JMAXVIA4", 0.4, ""),
    "Metal5":    ("JMAXM5", 2.0, "w > 0.3 um"),
    "TopVia1":   ("JMAXTVIA1", 1.4, ""),
    "TopMetal1": ("JMAXM6", 15.0, ""),
    "TopVia2":   ("JMAXTVIA2", 10.0, ""),
    "TopMetal2": ("JMAXM7", 16.0, ""),
}
CUT_LAYERS = {"Cont", "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"}
LAYERS = list(PROCESS_SPEC)


# ----------------------------------------------------------------------------
# Table writing
# ----------------------------------------------------------------------------
def table(headers, rows):
    cells = [headers] + [[str(cell) for cell in row] for row in rows]
    for row in cells:
        if not row[0]:
            fail(f"a table row starts with an empty cell: {row}")
    widths = [max(len(row[index]) for row in cells) for index in range(len(headers))]
    rule = " ".join("=" * width for width in widths)
    lines = [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells]
    return "\n".join([rule, lines[0], rule] + lines[1:] + [rule])


def write(folder, name, sources, sentence, body):
    path = Path(folder) / f"{name}.rst"
    text = f".. Made by scripts/power_tables.py from {sources}\n\n{sentence}\n\n{body}\n"
    path.write_text(text)
    return path


def mm(amps):
    return f"{amps * 1e3:.4f}"


def place(point):
    return f"({point[0]:.2f}, {point[1]:.2f})"


# ----------------------------------------------------------------------------
# Limits: technology LEF against the process specification
# ----------------------------------------------------------------------------
def limits_table(lef_path):
    limits = check_em.lef_limits(lef_path)
    text = Path(lef_path).read_text()
    for layer, (kind, value) in limits.items():
        if layer not in PROCESS_SPEC:
            fail(f"{lef_path} gives {layer} a DC limit that the process specification table lacks")
        if abs(PROCESS_SPEC[layer][1] - value) > 1e-9:
            fail(f"{lef_path} gives {layer} {value} mA against {PROCESS_SPEC[layer][1]} in the process specification")
        if (kind == "CUT") != (layer in CUT_LAYERS):
            fail(f"{lef_path} gives {layer} the type {kind}")
    ac_layers = sorted(set(re.findall(r"^\s*LAYER\s+(\S+)(?:(?!^\s*END\b).)*?\bACCURRENTDENSITY\b", text, re.M | re.S)))

    rows = []
    for layer, (name, value, condition) in PROCESS_SPEC.items():
        unit = "mA per cut" if layer in CUT_LAYERS else "mA per um"
        lef = f"{limits[layer][1]:g}" if layer in limits else "none"
        spec = f"{name} {value:g}" + (f", {condition}" if condition else "")
        rows.append([layer, unit, lef, spec, f"{DERATING * value:.4g}", f"{SHARE * value:.4g}",
                     f"{SHARE * value / PEAK_SCALE:.4g}"])
    body = table(["Layer", "Unit", "LEF", "Process specification", f"Derated to {100 * DERATING:g}%",
                  f"Allowed ({100 * SHARE / DERATING:g}%)", "At 1.0 x peak"], rows)
    return limits, ac_layers, body


# ----------------------------------------------------------------------------
# Workload and power of a level
# ----------------------------------------------------------------------------
def level_power(folder):
    report_path = Path(folder) / "report.json"
    try:
        report = json.loads(report_path.read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {report_path}: {error}")
    power = report.get("checks", {}).get("power")
    if not power or power.get("status") not in ("pass", "fail"):
        fail(f"{report_path} holds no power check that ran")
    total = next((item["text"] for item in power.get("items", []) if item.get("name") == "total"), "")
    match = re.fullmatch(r"\s*([0-9.]+) mW on the run (\S+), mode (\S+), corner (\S+)\s*", total)
    figure = power.get("figures", {}).get("power_mw", {}).get("value")
    if not match or figure is None:
        fail(f"{report_path} gives no total power: {total!r}")

    run_log = Path(folder) / "activity" / "run.log"
    try:
        log = run_log.read_text()
    except OSError as error:
        fail(f"cannot read {run_log}: {error}")
    cycles = re.search(r"^run (\S+): (\d+) symbols matched, (\d+) skipped, (\d+) cycles", log, re.M)
    if not cycles or "BENCH PASS" not in log:
        fail(f"{run_log} shows no passing bench run")
    return {"watts": figure * 1e-3, "bench": match.group(2), "mode": match.group(3), "corner": match.group(4),
            "cycles": int(cycles.group(4)), "symbols": int(cycles.group(2)),
            "nanoseconds": power["figures"].get("workload_ns", {}).get("value"),
            "notes": power.get("notes", [])}


# ----------------------------------------------------------------------------
# Supply taps of the top and the current that each one feeds
# ----------------------------------------------------------------------------
def source_boxes(folder, net):
    """The solver's source boxes of a rail, in um, from the sign-off's own IR script."""
    script = Path(folder) / "ir" / f"{net}.tcl"
    text = check_em.read_text(script)
    line = re.search(r"^set ::so::sources (.*)$", text, re.M)
    if not line:
        fail(f"{script} sets no sources")
    boxes = [(layer, tuple(int(value) for value in values))
             for layer, *values in re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', line.group(1))]
    layout = check_em.read_text(Path(folder) / "layout" / "final.def")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", layout, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", layout, re.M)
    if not boxes or not units or not die:
        fail(f"no source boxes in {script} or no units and die area in its layout")
    scale = float(units.group(1))
    height = (int(die.group(4)) - int(die.group(2))) / scale
    return [(layer, tuple(value / scale for value in box)) for layer, box in boxes], height


def tap_currents(folder, net, points):
    boxes, height = source_boxes(folder, net)
    if len(boxes) != len(points):
        fail(f"{net} has {len(points)} taps in the configuration and {len(boxes)} solver sources")
    taps = []
    for layer, x, y in points:
        holding = [index for index, (box_layer, box) in enumerate(boxes)
                   if box_layer == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]]
        if len(holding) != 1:
            fail(f"{net} tap {layer} ({x}, {y}) lies in {len(holding)} solver sources")
        taps.append({"layer": layer, "point": (x, y), "box": boxes[holding[0]][1], "amps": 0.0,
                     "edge": "south" if y < height / 2 else "north"})

    def tap_of(layer, x, y):
        for index, tap in enumerate(taps):
            left, low, right, high = tap["box"]
            if layer == tap["layer"] and left <= x <= right and low <= y <= high:
                return index
        return None

    # Current leaves a source only through segments that cross its box
    path = Path(folder) / "ir" / f"{net}.current.csv"
    with open(path) as stream:
        reader = csv.reader(stream)
        next(reader, None)
        for number, row in enumerate(reader, 2):
            try:
                first = tap_of(row[0], float(row[1]), float(row[2]))
                second = tap_of(row[3], float(row[4]), float(row[5]))
                amps = abs(float(row[6]))
            except (IndexError, ValueError):
                fail(f"{path} line {number} cannot be read: {row}")
            if (first is None) != (second is None):
                taps[first if second is None else second]["amps"] += amps
    return taps


def tap_width(shapes, net, tap):
    x, y = tap["point"]
    widths = [min(box[2] - box[0], box[3] - box[1]) for name, layer, box, kind in shapes.wire_list
              if kind == "pin" and name == net and layer == tap["layer"]
              and box[0] <= x <= box[2] and box[1] <= y <= box[3]]
    if not widths:
        fail(f"no {tap['layer']} pin of {net} holds the tap at {place(tap['point'])}")
    return max(widths)


# ----------------------------------------------------------------------------
# Partition pin stripes: all that their vias take, as if fed from one end
# ----------------------------------------------------------------------------
def stripe_bound(shapes, layer, cut):
    stripes = defaultdict(float)
    totals = defaultdict(float)
    for via in shapes.via_list:
        if via["cut"] != cut or via["current"] == 0.0:
            continue
        totals[via["net"]] += via["current"]
        x = (via["box"][0] + via["box"][2]) / 2
        y = (via["box"][1] + via["box"][3]) / 2
        holding = [box for name, shape_layer, box, _ in shapes.wire_list
                   if name == via["net"] and shape_layer == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]]
        if not holding:
            fail(f"{cut} via of {via['net']} at {place((x, y))} lies on no {layer} shape")
        stripes[(via["net"], max(holding, key=lambda box: (box[2] - box[0]) * (box[3] - box[1])))] += via["current"]
    worst = {}
    for (net, box), amps in stripes.items():
        if net not in worst or amps > worst[net][0]:
            worst[net] = (amps, box)
    return worst, totals


# ----------------------------------------------------------------------------
# Electromigration table of one level
# ----------------------------------------------------------------------------
def shape_name(pin):
    instance, master, name = pin
    short = re.search(r"_(\d+x\d+)_", master)
    return f"{short.group(1)} SRAM pin {name}" if short else f"{master} pin {name}"


def em_rows(level, worst, limits, nets, extras):
    rows = []
    shares = []
    for net in nets:
        for layer in LAYERS:
            if layer not in limits:
                continue
            found = False
            for kind in ("grid", "macro pin"):
                entry = worst.get((level, net, layer, kind))
                if entry is None:
                    continue
                found = True
                use, amps, _, size, allowed, middle, pin = entry
                shape = "grid" if kind == "grid" else shape_name(pin)
                where = place(middle) + (f" in {pin[0]}" if pin else "")
                width = f"{size} cuts" if layer in CUT_LAYERS else f"{size:.2f}"
                rows.append([net, layer, shape, where, width, mm(PEAK_SCALE * amps), f"{allowed:.3f}", f"{100 * use:.1f}"])
                shares.append((use, f"{level} {net} {layer} {shape} at {where}"))
            for extra in extras.get((net, layer), []):
                found = True
                rows.append([net, layer] + extra["cells"])
                shares.append((extra["use"], f"{level} {net} {layer} {extra['cells'][0]} at {extra['cells'][1]}"))
            if not found:
                rows.append([net, layer, "no supply shape", "", "", "", "", ""])
    body = table(["Rail", "Layer", "Shape", "Worst at (um)", "Width (um)", "Current (mA)", "Allowed (mA)",
                  "Share (%)"], rows)
    return body, shares


# ----------------------------------------------------------------------------
# Clock trunk: non-default rule and routed lengths
# ----------------------------------------------------------------------------
def layer_rules(lef_path):
    text = check_em.read_text(lef_path)
    rules = {}
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        if not re.search(r"\bTYPE\s+ROUTING\b", body):
            continue
        width = re.search(r"^\s*WIDTH\s+([0-9.]+)\s*;", body, re.M)
        spacing = re.search(r"^\s*SPACING\s+([0-9.]+)\s*;", body, re.M) or \
            re.search(r"\bSPACINGTABLE\b.*?\bWIDTH\s+[0-9.]+\s+([0-9.]+)", body, re.S)
        if not width or not spacing:
            fail(f"{lef_path} gives {name} no width or spacing")
        rules[name] = (float(width.group(1)), float(spacing.group(1)))
    return rules


def trunk_table(log_path, def_path, lef_path):
    log = check_em.read_text(log_path)
    verdict = re.search(r"^PASS  trunk-check: .*?(\d+) trunk nets \(([^)]*)\), (\d+) routed segments", log, re.M)
    if not verdict:
        fail(f"{log_path} holds no passing trunk check")
    nets = [name.strip() for name in verdict.group(2).split(",")]
    if len(nets) != int(verdict.group(1)):
        fail(f"{log_path} names {len(nets)} trunk nets and counts {verdict.group(1)}")

    text = check_em.read_text(def_path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    rules_text = re.search(r"^NONDEFAULTRULES\b(.*?)^END NONDEFAULTRULES", text, re.M | re.S)
    net_text = re.search(r"^NETS\b(.*?)^END NETS", text, re.M | re.S)
    if not (units and rules_text and net_text):
        fail(f"{def_path} lacks units, non-default rules or nets")
    scale = float(units.group(1))
    rules = {}
    for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", rules_text.group(1), re.M | re.S):
        rules[name] = {layer: (int(width) / scale, int(spacing) / scale)
                       for layer, width, spacing in re.findall(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)\s+SPACING\s+(\d+)", body)}

    statements = {}
    for name, body in re.findall(r"^\s*-\s+(\S+)\s(.*?);\s*$", net_text.group(1), re.M | re.S):
        statements[name.replace("\\", "")] = body
    lengths = defaultdict(float)
    tapers = defaultdict(float)
    used_rules = set()
    for net in nets:
        body = statements.get(net)
        if body is None:
            fail(f"{def_path} has no trunk net {net}")
        rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", body)
        if not rule or rule.group(1) not in rules:
            fail(f"trunk net {net} has no non-default rule in {def_path}")
        used_rules.add(rule.group(1))
        routed = re.search(r"\+\s*ROUTED\s+(.*)", body, re.S)
        if not routed:
            fail(f"trunk net {net} is not routed in {def_path}")
        routing = re.split(r"\+\s*(?!ROUTED)[A-Z]+\b", routed.group(1))[0]
        for element in re.split(r"\bNEW\b", routing):
            element = re.sub(r"\bRECT\s*\([^)]*\)", "", element)
            head = re.match(r"\s*(\S+)\s+(TAPER\s+)?", element)
            if not head:
                fail(f"trunk net {net} has a route that cannot be read: {element.strip()!r}")
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", element):
                previous = points[-1] if points else None
                if previous is None and "*" in (x, y):
                    fail(f"trunk net {net} starts a route with *: {element.strip()!r}")
                points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
            run = sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(points, points[1:])) / scale
            (tapers if head.group(2) else lengths)[head.group(1)] += run
    if len(used_rules) != 1:
        fail(f"the trunk nets use the rules {sorted(used_rules)}, expected one")
    rule_name = used_rules.pop()

    minimum = layer_rules(lef_path)
    rows = []
    for layer in [name for name in LAYERS if name in minimum]:
        if lengths[layer] + tapers[layer] == 0.0:
            continue
        if layer not in rules[rule_name]:
            fail(f"rule {rule_name} gives no width for {layer}, which the trunk uses")
        width, spacing = rules[rule_name][layer]
        least_width, least_spacing = minimum[layer]
        if width < 2 * least_width - 1e-6 or spacing < 2 * least_spacing - 1e-6:
            fail(f"rule {rule_name} gives {layer} {width} um width and {spacing} um spacing, under twice the minimum")
        rows.append([layer, f"{width:.2f}", f"{least_width:.2f}", f"{spacing:.2f}", f"{least_spacing:.2f}",
                     f"{lengths[layer]:.1f}", f"{tapers[layer]:.1f}"])
    body = table(["Layer", "Trunk width (um)", "Minimum width (um)", "Trunk spacing (um)", "Minimum spacing (um)",
                  "Routed (um)", "Tapered (um)"], rows)
    return nets, rule_name, body, int(verdict.group(3))


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="technology LEF with DCCURRENTDENSITY")
    parser.add_argument("--route-lef", required=True, help="technology LEF of the router, for minimum width and spacing")
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "SIGNOFF_DIR", "SHAPES"))
    parser.add_argument("--macro-lef", nargs="+", required=True, help="LEF of the SRAMs and of the partition")
    parser.add_argument("--taps", nargs=2, required=True, metavar=("LEVEL", "CONFIG"),
                        help="level fed at the taps of its sign-off configuration's [power] sources")
    parser.add_argument("--top", required=True, help="level that holds the partitions")
    parser.add_argument("--bank", required=True, help="partition level")
    parser.add_argument("--trunk", nargs=2, required=True, metavar=("LOG", "LAYOUT"), help="trunk check log and its layout")
    parser.add_argument("--run", nargs=2, action="append", default=[], metavar=("LEVEL", "NAME"))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    levels = {label: (folder, shapes) for label, folder, shapes in arguments.level}
    for name in (arguments.top, arguments.bank, arguments.taps[0]):
        if name not in levels:
            fail(f"no --level {name}")
    runs = defaultdict(lambda: "RUN_ID", {level: name for level, name in arguments.run})
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    written = []
    problems = []

    # Limits
    limits, ac_layers, body = limits_table(arguments.lef)
    ac = ("The LEF gives an AC limit for " + ", ".join(ac_layers) + ".") if ac_layers else \
        "The LEF gives no AC limit for any layer."
    written.append(write(out, "limits", f"{arguments.lef}", f"The allowed current of every metal and cut layer is "
                         f"given below in mA, at {PEAK_SCALE} times peak power and at its peak power itself. {ac}", body))

    # Electromigration and the grid currents of each level
    with open(arguments.taps[1], "rb") as stream:
        try:
            sources = tomllib.load(stream).get("power", {}).get("sources", {})
        except tomllib.TOMLDecodeError as error:
            fail(f"cannot read {arguments.taps[1]}: {error}")
    if not sources:
        fail(f"{arguments.taps[1]} gives no [power] sources")
    macros = check_em.lef_macro_pins(arguments.macro_lef)
    powers = {}
    fed = {}
    taps = {}
    all_shares = []
    for label, (folder, shapes_path) in levels.items():
        shapes = check_em.Shapes(shapes_path)
        pins = check_em.MacroPins(Path(folder) / "layout" / "final.def", macros)
        worst = {}
        counts = check_em.judge_level(label, folder, shapes, limits, worst, pins)
        powers[label] = level_power(folder)
        nets = sorted({net for _, net, _, _ in worst})
        extras = defaultdict(list)

        if label == arguments.taps[0]:
            taps[label] = {}
            for net in nets:
                if net not in sources:
                    fail(f"{arguments.taps[1]} gives no sources for {net}")
                found = tap_currents(folder, net, sources[net])
                for tap in found:
                    tap["width"] = tap_width(shapes, net, tap)
                    tap["allowed"] = SHARE * limits[tap["layer"]][1] * tap["width"]
                    tap["use"] = PEAK_SCALE * tap["amps"] * 1e3 / tap["allowed"]
                taps[label][net] = found
                fed[(label, net)] = sum(tap["amps"] for tap in found)
                top_tap = max(found, key=lambda tap: tap["use"])
                extras[(net, top_tap["layer"])].append({"use": top_tap["use"], "cells": [
                    "tap, whole current", place(top_tap["point"]), f"{top_tap['width']:.2f}",
                    mm(PEAK_SCALE * top_tap["amps"]), f"{top_tap['allowed']:.3f}", f"{100 * top_tap['use']:.1f}"]})
        else:
            # Sign-off holds the partition's pins as ideal sources, so its pin
            # layer carries no current, and all of it enters through the vias below.
            layer = "TopMetal1"
            bounds, totals = stripe_bound(shapes, layer, "TopVia1")
            for net in nets:
                if net not in bounds:
                    fail(f"{label} {net} has no current through TopVia1")
                amps, box = bounds[net]
                width = min(box[2] - box[0], box[3] - box[1])
                allowed = SHARE * limits[layer][1] * width
                use = PEAK_SCALE * amps * 1e3 / allowed
                extras[(net, layer)].append({"use": use, "cells": [
                    "pin stripe, bound", f"stripe at x = {(box[0] + box[2]) / 2:.2f}", f"{width:.2f}",
                    mm(PEAK_SCALE * amps), f"{allowed:.3f}", f"{100 * use:.1f}"]})
                fed[(label, net)] = totals[net]

        for net in nets:
            expected = powers[label]["watts"] / SUPPLY_V
            if abs(fed[(label, net)] - expected) > BALANCE * expected:
                fail(f"{label} {net} takes {mm(fed[(label, net)])} mA from its supplies in the solver's currents, "
                     f"against {mm(expected)} mA from {powers[label]['watts'] * 1e3:.2f} mW at {SUPPLY_V} V")

        body, shares = em_rows(label, worst, limits, nets, extras)
        all_shares.extend(shares)
        others = f", and {counts['macro']:,} other segments inside macros," if counts["macro"] else ""
        sentence = (f"The worst segment of every layer of {label} is given below for run {runs[label]}, at "
                    f"{PEAK_SCALE} times peak power. {counts['wire']:,} wire segments, {counts['macro_pin']:,} segments "
                    f"on macro supply pins and {counts['via']:,} vias were judged. The {counts['cell']:,} segments "
                    f"that join a cell's pin to its rail, of at most {mm(counts['cell_amps'])} mA{others} were "
                    f"left out.")
        written.append(write(out, f"em_{label}", f"{folder}/ir and {shapes_path}", sentence, body))

    # Workload
    rows = []
    for label in (arguments.bank, arguments.top):
        power = powers[label]
        amps = power["watts"] / SUPPLY_V
        grid = ", ".join(mm(fed[(label, net)]) for net in sorted(net for level, net in fed if level == label))
        rows.append([label, runs[label], power["bench"], f"{power['cycles']:,}", f"{power['mode']}, {power['corner']}",
                     f"{power['watts'] * 1e3:.2f}", mm(amps), mm(PEAK_SCALE * amps), grid])
    body = table(["Level", "Run", "Bench run", "Cycles", "Mode, corner", "Power (mW)", "Per rail (mA)",
                  f"At {PEAK_SCALE} x (mA)", "Solver VDD, VSS (mA)"], rows)
    written.append(write(out, "workload", f"{levels[arguments.bank][0]} and {levels[arguments.top][0]}",
                         f"The power of each level and the current of each rail at {SUPPLY_V} V are given below.", body))

    # Taps
    rows = []
    for label, rails in taps.items():
        for net, found in sorted(rails.items()):
            for tap in sorted(found, key=lambda tap: (tap["edge"] != "south", tap["point"][0])):
                rows.append([net, place(tap["point"]), tap["edge"], mm(tap["amps"]), mm(PEAK_SCALE * tap["amps"]),
                             f"{tap['width']:.2f}", f"{100 * tap['use']:.1f}"])
            total = sum(tap["amps"] for tap in found)
            rows.append([net, "all six", "", mm(total), mm(PEAK_SCALE * total), "", ""])
        body = table(["Rail", "Tap (um)", "Edge", "Current (mA)", f"At {PEAK_SCALE} x (mA)", "Pin width (um)",
                      "Share (%)"], rows)
        written.append(write(out, "taps", f"{levels[label][0]}/ir and {arguments.taps[1]}",
                             f"The current of each {label} tap in run {runs[label]} is given below.", body))

    # Static IR drop
    top_items = check_ir_sum.rail_items(levels[arguments.top][0])
    bank_items = check_ir_sum.rail_items(levels[arguments.bank][0])
    if set(top_items) != set(bank_items):
        fail(f"the levels have different rails: {sorted(top_items)} and {sorted(bank_items)}")
    rows = []
    for net in sorted(top_items):
        for label, items in ((arguments.bank, bank_items), (arguments.top, top_items)):
            percent, text = items[net]
            where = re.search(r"\bat (\S+) \(([-0-9.]+), ([-0-9.]+)\)", text)
            share = re.search(r"\(at most ([0-9.]+)\)", text)
            if not where or not share:
                fail(f"{label} {net} drop cannot be read: {text!r}")
            limit = PEAK_SCALE * float(share.group(1))
            scaled = PEAK_SCALE * percent
            if scaled > limit:
                problems.append(f"{label} {net} drop {scaled:.3f}% over {limit:.2f}%")
            rows.append([net, label, runs[label], f"{percent:.3f}", f"{percent * SUPPLY_V * 10:.2f}",
                         f"{where.group(1).replace(chr(92), '')} ({float(where.group(2)):.1f}, {float(where.group(3)):.1f})",
                         f"{scaled:.3f}", f"{limit:.2f}"])
        total = top_items[net][0] + bank_items[net][0]
        if PEAK_SCALE * total > IR_LIMIT_PCT:
            problems.append(f"{net} summed drop {PEAK_SCALE * total:.3f}% over {IR_LIMIT_PCT}%")
        rows.append([net, "sum", "", f"{total:.3f}", f"{total * SUPPLY_V * 10:.2f}", "", f"{PEAK_SCALE * total:.3f}",
                     f"{IR_LIMIT_PCT:.2f}"])
    body = table(["Rail", "Level", "Run", "Drop (%)", "Drop (mV)", "Worst at (um)", f"At {PEAK_SCALE} x (%)",
                  "Limit (%)"], rows)
    written.append(write(out, "ir", f"{levels[arguments.bank][0]}/report.json and {levels[arguments.top][0]}/report.json",
                         f"The static drop of each rail at each level and their sum are given below, at peak power "
                         f"and at {PEAK_SCALE} times it.", body))

    # Clock trunk
    nets, rule_name, body, segments = trunk_table(arguments.trunk[0], arguments.trunk[1], arguments.route_lef)
    written.append(write(out, "trunk", f"{arguments.trunk[0]} and {arguments.trunk[1]}",
                         f"The {len(nets)} trunk nets of run {runs[arguments.top]} are routed with the rule "
                         f"{rule_name} on the layers below ({segments} segments judged by the trunk check).", body))

    use, where = max(all_shares)
    if use > 1.0:
        problems.append(f"{where} at {100 * use:.1f}% of the allowed current")
    worst_ir = max(PEAK_SCALE * (top_items[net][0] + bank_items[net][0]) for net in top_items)
    verdict = "FAIL" if problems else "PASS"
    print(f"{verdict}  power-tables: worst {100 * use:.1f}% of the allowed current at {where}; summed IR drop at most "
          f"{worst_ir:.3f}% at {PEAK_SCALE}x; " + ("; ".join(problems) + "; " if problems else "") +
          f"{len(written)} tables in {out}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
