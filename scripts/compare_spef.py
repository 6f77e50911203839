#!/usr/bin/env python3
# ============================================================================
# compare_spef.py -- flow against sign-off parasitics and setup slack
# ============================================================================

import argparse
import csv
import re
import statistics
import sys
from pathlib import Path

C_UNITS = {"PF": 1e-12, "FF": 1e-15, "NF": 1e-9}
R_UNITS = {"OHM": 1.0, "KOHM": 1e3}


def fail(text):
    print(f"FAIL  correlation: {text}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# SPEF totals per net
# ----------------------------------------------------------------------------
# Each net gets its total capacitance in fF (couplings counted whole, as the
# timer grounds them) and the sum of its resistors in ohms.
def read_spef(path):
    c_scale = r_scale = None
    names = {}
    nets = {}
    net = section = None
    try:
        stream = open(path, errors="replace")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("*C_UNIT"):
                fields = line.split()
                c_scale = float(fields[1]) * C_UNITS[fields[2].upper()] / 1e-15
            elif line.startswith("*R_UNIT"):
                fields = line.split()
                r_scale = float(fields[1]) * R_UNITS[fields[2].upper()]
            elif line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3 or c_scale is None or r_scale is None:
                    fail(f"{path}:{number}: unparsed net header {line.strip()!r}")
                net = fields[1]
                nets[net] = [float(fields[2]) * c_scale, 0.0]
                section = None
            elif line.startswith("*END"):
                net = section = None
            elif net is None:
                match = re.match(r"^(\*\d+)\s+(\S+)\s*$", line)
                if match:
                    names[match[1]] = match[2]
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*"):
                section = None
            elif section == "res" and line.strip():
                fields = line.split()
                try:
                    nets[net][1] += float(fields[3]) * r_scale
                except (IndexError, ValueError):
                    fail(f"{path}:{number}: unparsed resistor {line.strip()!r}")
    if not nets:
        fail(f"{path} holds no *D_NET")
    return {names.get(key, key).replace("\\", ""): value for key, value in nets.items()}


def read_table(path):
    try:
        with open(path, newline="") as stream:
            return list(csv.DictReader(stream, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# ----------------------------------------------------------------------------
# Ratios by net class
# ----------------------------------------------------------------------------
def net_classes(rows, long_um):
    classes = {}
    for row in rows:
        try:
            length = float(row["length_um"])
            clock = row["clock"] == "1"
        except (KeyError, ValueError):
            fail(f"unparsed net row {row}")
        if length <= 0:
            continue
        name = row["net"].replace("\\", "")
        classes[name] = "clock" if clock else "long" if length > long_um else "local"
    return classes


def spread(values):
    values = sorted(values)
    if not values:
        return float("nan"), float("nan"), float("nan")
    def at(share):
        return values[min(len(values) - 1, int(share * len(values)))]
    return statistics.median(values), at(0.05), at(0.95)


def class_rows(flow, signoff, classes):
    rows = []
    for label in ("local", "long", "clock", "all"):
        names = [name for name, kind in classes.items() if label in ("all", kind)
                 and name in flow and name in signoff and flow[name][0] > 0]
        if not names:
            rows.append((label, 0) + (float("nan"),) * 8)
            continue
        c_total = sum(signoff[name][0] for name in names) / sum(flow[name][0] for name in names)
        c_median, c_low, c_high = spread([signoff[name][0] / flow[name][0] for name in names])
        with_r = [name for name in names if flow[name][1] > 0]
        r_total = sum(signoff[name][1] for name in with_r) / sum(flow[name][1] for name in with_r)
        r_median, r_low, r_high = spread([signoff[name][1] / flow[name][1] for name in with_r])
        rows.append((label, len(names), c_total, c_median, c_low, c_high, r_total, r_median, r_low, r_high))
    return rows


# ----------------------------------------------------------------------------
# Setup slack of the worst endpoints
# ----------------------------------------------------------------------------
def read_slacks(path):
    slacks = {}
    for row in read_table(path):
        try:
            slacks[row["endpoint"]] = float(row["slack_ns"])
        except (KeyError, ValueError):
            fail(f"unparsed slack row {row} in {path}")
    if not slacks:
        fail(f"{path} holds no endpoint")
    return slacks


def slack_rows(variants, signoff, counts):
    order = sorted(signoff, key=signoff.get)
    rows = []
    for label, slacks in variants:
        missing = [end for end in order if end not in slacks]
        if missing:
            fail(f"{label} lacks {len(missing)} endpoints of sign-off, {missing[0]} first")
        for count in counts:
            differences = [slacks[end] - signoff[end] for end in order[:count]]
            median, low, high = spread(differences)
            rows.append((label, count, min(slacks[end] for end in order[:count]), median, low, high,
                         min(differences), max(differences)))
    return order, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--folder", required=True, help="outputs of compare_extraction.tcl")
    parser.add_argument("--signoff-spef", required=True)
    parser.add_argument("--long-um", type=float, default=300.0)
    parser.add_argument("--worst", type=int, nargs="+", default=[10, 100, 1000])
    parser.add_argument("--limit", type=float, required=True,
                        help="largest slack the flow may read above sign-off, ns, on the worst endpoints")
    parser.add_argument("--judged", default="flow", help="variant held to the limit")
    arguments = parser.parse_args()

    folder = Path(arguments.folder)
    level = arguments.level
    variants = [name for name in ("flow", "placer", "platform") if (folder / f"{level}.{name}.spef").exists()]
    if "flow" not in variants:
        fail(f"missing {folder / f'{level}.flow.spef'}")
    if arguments.judged not in variants:
        fail(f"missing {folder / f'{level}.{arguments.judged}.spef'}")
    signoff_spef = read_spef(arguments.signoff_spef)
    classes = net_classes(read_table(folder / f"{level}.flow.nets.tsv"), arguments.long_um)
    signoff_slacks = read_slacks(folder / f"{level}.signoff.slack.tsv")

    lines = [f"Correlation of {level}, func at the slow corner, sign-off over flow", ""]
    for name in variants:
        spef = read_spef(folder / f"{level}.{name}.spef")
        unmatched = [net for net in classes if net in signoff_spef and net not in spef]
        lines.append(f"Parasitics, {name} extraction ({len(unmatched)} routed nets absent from it)")
        lines.append(f"{'class':8} {'nets':>6}   {'C total':>8} {'median':>7} {'5%':>7} {'95%':>7}"
                     f"   {'R total':>8} {'median':>7} {'5%':>7} {'95%':>7}")
        for row in class_rows(spef, signoff_spef, classes):
            lines.append(f"{row[0]:8} {row[1]:6d}   " + " ".join(f"{value:8.3f}" if index in (0, 4) else f"{value:7.3f}"
                                                              for index, value in enumerate(row[2:])))
        lines.append("")

    slacks = [(name, read_slacks(folder / f"{level}.{name}.slack.tsv")) for name in variants]
    order, rows = slack_rows(slacks, signoff_slacks, arguments.worst)
    lines.append(f"Setup slack, variant minus sign-off's SPEF on the same timer, over sign-off's worst endpoints (ns)")
    lines.append(f"{'variant':9} {'worst':>6} {'WNS':>7} {'median':>7} {'5%':>7} {'95%':>7} {'least':>7} {'most':>7}")
    for row in rows:
        lines.append(f"{row[0]:9} {row[1]:6d} " + " ".join(f"{value:7.3f}" for value in row[2:]))
    lines.append("")
    lines.append(f"Worst endpoints (ns)")
    lines.append(f"{'endpoint':58} {'sign-off':>8} " + " ".join(f"{name:>8}" for name, _ in slacks))
    for end in order[:10]:
        lines.append(f"{end[:58]:58} {signoff_slacks[end]:8.3f} " + " ".join(f"{values[end]:8.3f}" for _, values in slacks))
    print("\n".join(lines))

    judged = dict(slacks)[arguments.judged]
    worst = order[:max(arguments.worst)]
    excess = max(judged[end] - signoff_slacks[end] for end in worst)
    verdict = "PASS" if excess <= arguments.limit else "FAIL"
    print(f"\n{verdict}  correlation {level}: {arguments.judged} extraction reads setup at most {excess:.3f} ns above "
          f"sign-off over its {len(worst)} worst endpoints (limit {arguments.limit:.3f})")
    sys.exit(verdict != "PASS")


if __name__ == "__main__":
    main()
