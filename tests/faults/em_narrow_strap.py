# deliberate test bug: the top's busiest supply strap is cut to a thousandth of its width (caught by make em)
# ============================================================================
# em_narrow_strap.py -- narrow the strap under the largest current
# ============================================================================

import csv
import re
from pathlib import Path

folder = Path("build/checks/snapshot/dsb_top")

# Largest current along one wire
busiest = None
for path in sorted((folder / "ir").glob("*.current.csv")):
    net = path.name[:-len(".current.csv")]
    with open(path) as stream:
        for row in csv.DictReader(stream):
            if row["Node0 Layer"] != row["Node1 Layer"]:
                continue
            amps = abs(float(row["Current"]))
            if busiest is None or amps > busiest[0]:
                points = [(float(row["Node0 X location"]), float(row["Node0 Y location"])),
                          (float(row["Node1 X location"]), float(row["Node1 Y location"]))]
                busiest = (amps, net, row["Node0 Layer"], points)
if busiest is None:
    raise SystemExit("no current file")
_, net, layer, points = busiest

# Every path of that net and layer that holds the segment
def_path = folder / "layout" / "final.def"
lines = def_path.read_text().split("\n")
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", "\n".join(lines[:200])).group(1))
wire = re.compile(r"^(\s*(?:\+ ROUTED|NEW) " + re.escape(layer) + r" )(\d+)( .*?\( (\S+) (\S+) \S* ?\) \( (\S+) (\S+) \S* ?\).*)$")
inside = False
narrowed = 0
for index, line in enumerate(lines):
    if re.match(r"^\s*- ", line):
        inside = line.split()[1] == net
    match = wire.match(line) if inside else None
    if not match:
        continue
    width = int(match.group(2))
    x1, y1 = float(match.group(4)), float(match.group(5))
    x2 = x1 if match.group(6) == "*" else float(match.group(6))
    y2 = y1 if match.group(7) == "*" else float(match.group(7))
    half = width / 2
    box = (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
    if all(box[0] <= x * units <= box[2] and box[1] <= y * units <= box[3] for x, y in points):
        lines[index] = f"{match.group(1)}{max(2, width // 1000)}{match.group(3)}"
        narrowed += 1
if narrowed == 0:
    raise SystemExit(f"no {layer} path of {net} holds the busiest segment {points}")
def_path.write_text("\n".join(lines))
