#!/usr/bin/env python3
# ============================================================================
# base_layers.py -- layers below Metal1 of two GDS files compared
# ============================================================================
"""Compares every GDS layer of a layout that is not a metal or via layer
(the base layers, Cont included) with a reference, flat over the top cell,
and fails on any difference. The metal and via layers are those that the
kit's DEF-to-GDS map gives to Metal1 and the layers above it."""

import argparse
import re
import sys

import klayout.db as db


def metal_layers(map_file):
    numbers = set()
    with open(map_file) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) >= 4 and re.match(r"(Top)?(Metal|Via)\d$", fields[0]):
                numbers.add(int(fields[2]))
    if not numbers:
        raise SystemExit(f"FAIL  base-layers: no metal layer read from {map_file}")
    return numbers


def read_top(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise SystemExit(f"FAIL  base-layers: no cell {top_name} in {path}")
    return layout, top


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    metal = metal_layers(args.map)
    reference, reference_top = read_top(args.reference, args.top)
    layout, layout_top = read_top(args.layout, args.top)

    layers = set()
    for source in (reference, layout):
        for index in source.layer_indexes():
            info = source.get_info(index)
            if info.layer not in metal:
                layers.add((info.layer, info.datatype))
    if not layers:
        print("FAIL  base-layers: no base layer found")
        return 1

    rows = []
    differing = 0
    for layer, datatype in sorted(layers):
        reference_region = db.Region(reference_top.begin_shapes_rec(reference.layer(layer, datatype)))
        layout_region = db.Region(layout_top.begin_shapes_rec(layout.layer(layer, datatype)))
        difference = (reference_region ^ layout_region).merged()
        area = difference.area() * layout.dbu * layout.dbu
        if not difference.is_empty():
            differing += 1
        rows.append((layer, datatype, reference_region.count(), layout_region.count(), difference.count(), area))

    with open(args.report, "w") as stream:
        stream.write(f"Base layers of {args.layout} against {args.reference}, top cell {args.top}\n")
        stream.write(f"Metal and via layers left out: {', '.join(str(number) for number in sorted(metal))}\n\n")
        stream.write(f"{'layer':>8} {'shapes, reference':>18} {'shapes, layout':>15} {'differences':>12} {'area (um2)':>11}\n")
        for layer, datatype, reference_count, layout_count, difference_count, area in rows:
            stream.write(f"{layer:>5}/{datatype:<2} {reference_count:>18} {layout_count:>15} {difference_count:>12} {area:>11.3f}\n")

    if differing:
        print(f"FAIL  base-layers {args.top}: {differing} of {len(rows)} base layers differ, see {args.report}")
        return 1
    print(f"PASS  base-layers {args.top}: {len(rows)} base layers equal to the reference, see {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
