# ============================================================================
# open_pins.py -- partition abstract with room above its edge pins
# ============================================================================

import re
import sys

SPACING = 0.21

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

macro = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text)
width = float(macro.group(1))

# ----------------------------------------------------------------------------
# Signal pin shapes by layer
# ----------------------------------------------------------------------------
pins = {}
for block in re.findall(r"  PIN (\S+)\n(.*?)  END \1\n", text, re.S):
    if "USE SIGNAL" not in block[1]:
        continue
    for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT [^\n]+\n)+)", block[1]):
        for rect in re.findall(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", rects):
            pins.setdefault(layer, []).append([float(value) for value in rect])

# ----------------------------------------------------------------------------
# Obstructions cut around the pins of their layer
# ----------------------------------------------------------------------------
# The bloated obstruction covers the pins themselves, so the router finds
# no access. On a pin layer it now stops below the pins, and in the band
# of the pins it is split into pieces between them.
def cut(layer, box):
    left, bottom, right, top = box
    shapes = pins.get(layer)
    if not shapes:
        return [tuple(box)]
    band = min(shape[1] for shape in shapes) - SPACING
    pieces = [(left, bottom, right, band)]
    x = left
    for shape in sorted(shapes):
        if shape[0] - SPACING > x:
            pieces.append((x, band, shape[0] - SPACING, top))
        x = max(x, shape[2] + SPACING)
    if x < right:
        pieces.append((x, band, right, top))
    return pieces

def rewrite(match):
    lines = ["  OBS"]
    for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT [^\n]+\n)+)", match.group(1)):
        lines.append(f"    LAYER {layer} ;")
        for rect in re.findall(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", rects):
            for piece in cut(layer, [float(value) for value in rect]):
                lines.append("     RECT  %.3f %.3f %.3f %.3f ;" % piece)
    return "\n".join(lines) + "\n  END\n"

text = re.sub(r"  OBS\n(.*?)  END\n", rewrite, text, flags=re.S)
open(target, "w").write(text)
