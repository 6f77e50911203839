# ============================================================================
# antenna_report.py -- antenna markers summarized by rule and net
# ============================================================================

import argparse
import collections
import re
import sys
import xml.etree.ElementTree as ElementTree

import pya

# ----------------------------------------------------------------------------
# Kit layers
# ----------------------------------------------------------------------------
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL1_TEXT = (8, 25)
VIA1 = (19, 0)
ROUTING = [(8, 0), (10, 0), (30, 0), (50, 0), (67, 0), (126, 0), (134, 0)]
SUPPLIES = {"VDD", "VSS", "VPWR", "VGND"}

# Ratio kept by the deck for each cumulative step, in process order
STEPS = collections.OrderedDict([
    ("Metal1", "m1_ratio"), ("Metal2", "sum_m1_m2"), ("Metal3", "sum_m1_m3"),
    ("Metal4", "sum_m1_m4"), ("Metal5", "sum_m1_m5"), ("TopMetal1", "sum_m1_tm1"),
    ("TopMetal2", "sum_m1_tm2"), ("Via1", "sum_v1"), ("Via2", "sum_v1_v2"),
    ("Via3", "sum_v1_v3"), ("Via4", "sum_v1_v4"), ("TopVia1", "sum_v1_tv1"),
    ("TopVia2", "sum_v1_tv2"),
])
STEP_ORDER = {name: index for index, name in enumerate(STEPS)}

# The deck writes these last, so a report without them is cut short
REQUIRED = ["Ant.a", "Ant.c", "Ant.b_TopMetal2", "Ant.e_TopMetal2", "Ant.d_TopVia2",
            "Ant.f_TopVia2", "Ant.g", "Ant.h", "Ant.i"]

# Rules whose limit is 200, where the project lets a ratio up to the
# allowed ratio stand
ALLOWANCE_RULES = ("Ant.a", "Ant.b_")


class ReportError(Exception):
    pass


# ----------------------------------------------------------------------------
# Report database
# ----------------------------------------------------------------------------
def parse_points(text):
    points = []
    for pair in text.strip().strip("()").split(";"):
        x, y = pair.split(",")
        points.append(pya.DPoint(float(x), float(y)))
    return points


def parse_geometry(text):
    kind, _, body = text.partition(":")
    kind = kind.strip()
    if kind == "polygon":
        return pya.DPolygon(parse_points(body.split("/")[0]))
    if kind == "box":
        corners = parse_points(body)
        return pya.DPolygon(pya.DBox(corners[0], corners[1]))
    if kind in ("edge", "edge-pair"):
        points = parse_points(re.sub(r"[|/]", ";", body))
        box = pya.DBox()
        for point in points:
            box += point
        return pya.DPolygon(box.enlarged(0.005, 0.005))
    return None


def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (ElementTree.ParseError, OSError) as error:
        raise ReportError(f"cannot read {path}: {error}")
    if root.tag != "report-database":
        raise ReportError(f"{path} is not a report database")

    categories = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        description = category.findtext("description") or ""
        if name is None:
            continue
        match = re.search(r"[=:]\s*([0-9]+(?:\.[0-9]+)?)\.?\s*$", description)
        categories[name] = float(match.group(1)) if match else None
    missing = [name for name in REQUIRED if name not in categories]
    if missing:
        raise ReportError(f"report lacks rules {', '.join(missing)}, the deck did not finish")

    items = []
    items_node = root.find("items")
    for item in (items_node if items_node is not None else []):
        category = (item.findtext("category") or "").strip("'")
        cell = (item.findtext("cell") or "").strip("'")
        if category not in categories:
            raise ReportError(f"marker of unknown rule {category!r}")
        geometry = None
        values = {}
        for value in item.iter("value"):
            text = value.text or ""
            tagged = re.match(r"\[#(\w+)\]\s*float:\s*(\S+)", text)
            if tagged:
                values[tagged.group(1)] = float(tagged.group(2))
            elif geometry is None:
                geometry = parse_geometry(text)
        if geometry is None:
            raise ReportError(f"marker of {category} in {cell} has no shape")
        items.append({"rule": category, "cell": cell, "shape": geometry, "values": values})
    return categories, items


def item_ratio(item):
    rule = item["rule"]
    if "_" not in rule:
        return None
    step = rule.split("_", 1)[1]
    key = STEPS.get(step)
    if key is None or key not in item["values"]:
        raise ReportError(f"marker of {rule} carries no {key} value")
    return item["values"][key]


# ----------------------------------------------------------------------------
# Layout lookup
# ----------------------------------------------------------------------------
class Layout:
    def __init__(self, path, topcell):
        self.layout = pya.Layout()
        self.layout.read(path)
        self.top = self.layout.cell(topcell)
        if self.top is None:
            raise ReportError(f"no cell {topcell} in {path}")
        self.dbu = self.layout.dbu
        self.layers = {}
        self.pins = {}
        self.gate_pins = {}
        self.placements = {}

    def layer(self, spec):
        if spec not in self.layers:
            self.layers[spec] = self.layout.find_layer(*spec)
        return self.layers[spec]

    @staticmethod
    def name_of(instance):
        name = instance.property(1)
        return str(name) if name is not None else instance.cell.name

    def net_of(self, shape):
        name = shape.property(1)
        return str(name) if name is not None else None

    # Every placement of a cell under the top, with its instance path
    def placements_of(self, cell_name):
        if cell_name in self.placements:
            return self.placements[cell_name]
        cell = self.layout.cell(cell_name)
        if cell is None:
            raise ReportError(f"marker cell {cell_name} is not in the layout")
        found = []
        if cell.cell_index() == self.top.cell_index():
            found.append(([], pya.ICplxTrans()))
        else:
            iterator = self.top.begin_instances_rec()
            iterator.targets = [cell.cell_index()]
            while not iterator.at_end():
                path = [self.name_of(element.inst()) for element in iterator.path()]
                element = iterator.current_inst_element()
                path.append(self.name_of(element.inst()))
                found.append((path, iterator.trans() * element.specific_cplx_trans()))
                iterator.next()
        self.placements[cell_name] = found
        return found

    # Pin names of a block, from its pin shapes and labels
    def pins_of(self, cell):
        index = cell.cell_index()
        if index not in self.pins:
            pins = collections.defaultdict(list)
            for layer_index in self.layout.layer_indexes():
                info = self.layout.get_info(layer_index)
                if info.datatype != 2 or (info.layer, 0) not in ROUTING:
                    continue
                for shape in cell.shapes(layer_index).each():
                    name = self.net_of(shape)
                    if name and name not in SUPPLIES:
                        pins[name].append(((info.layer, 0), shape.bbox()))
            self.pins[index] = pins
        return self.pins[index]

    # Leaf cell holding a gate, walking down from a cell
    def leaf_at(self, cell, box, path):
        poly_layer = self.layer(GATPOLY)
        for instance in cell.each_overlapping_inst(box):
            child = instance.cell
            if child.name.startswith("VIA"):
                continue
            local = box.transformed(instance.cplx_trans.inverted())
            if child.child_instances() > 0:
                found = self.leaf_at(child, local, path + [(instance, instance.cplx_trans)])
                if found:
                    return found
            elif poly_layer is not None and any(True for _ in child.shapes(poly_layer).each_overlapping(local)):
                return path + [(instance, instance.cplx_trans)], child, local
        return None

    # Input pin of a cell that a gate belongs to, with its Metal1 shapes
    def gate_pin(self, cell, local_box):
        key = (cell.cell_index(), local_box.center().x, local_box.center().y)
        if key in self.gate_pins:
            return self.gate_pins[key]
        poly = pya.Region(cell.begin_shapes_rec(self.layer(GATPOLY)))
        contacts = pya.Region(cell.begin_shapes_rec(self.layer(CONT)))
        metal1 = pya.Region(cell.begin_shapes_rec(self.layer(METAL1))).merged()
        gate_poly = poly.merged().interacting(pya.Region(local_box))
        pin_metal = metal1.interacting(contacts.interacting(gate_poly))
        name = None
        text_layer = self.layer(METAL1_TEXT)
        if text_layer is not None:
            for text in cell.shapes(text_layer).each():
                if text.is_text() and not pin_metal.interacting(
                        pya.Region(pya.Box(text.text_pos, text.text_pos).enlarged(1, 1))).is_empty():
                    name = text.text_string
                    break
        self.gate_pins[key] = (name, pin_metal)
        return self.gate_pins[key]

    # Routed net touching a region of a cell, through Via1 first
    def net_touching(self, cell, region):
        names = collections.Counter()
        via_layer = self.layer(VIA1)
        bounds = region.bbox()
        landing = pya.Region()
        if via_layer is not None:
            vias = pya.Region(cell.begin_shapes_rec_touching(via_layer, bounds))
            landing = vias.interacting(region)
        for spec in ROUTING[:2]:
            layer_index = self.layer(spec)
            if layer_index is None:
                continue
            targets = landing if spec != METAL1 and not landing.is_empty() else region
            for shape in cell.shapes(layer_index).each_touching(targets.bbox()):
                name = self.net_of(shape)
                if name and name not in SUPPLIES and \
                        not targets.interacting(pya.Region(shape.polygon)).is_empty():
                    names[name] += 1
        return names.most_common(1)[0][0] if names else None

    # Net of a block pin seen from the block's parent
    def parent_net(self, block, pin_name, trans_into_parent, parent):
        for spec, box in self.pins_of(block).get(pin_name, []):
            layer_index = self.layer(spec)
            if layer_index is None:
                continue
            outer = box.transformed(trans_into_parent)
            for shape in parent.shapes(layer_index).each_touching(outer):
                name = self.net_of(shape)
                if name and name not in SUPPLIES:
                    return name
        return None

    # Instance path, cell, pin and net of a gate marker
    def attribute(self, item):
        results = []
        for path, trans in self.placements_of(item["cell"]):
            shape = item["shape"].to_itype(self.dbu).transformed(trans)
            box = shape.bbox()
            found = self.leaf_at(self.top, box, [])
            if not found:
                results.append({"path": "/".join(path), "cell": "?", "pin": "?", "net": None,
                                "edge": "", "at": box.center()})
                continue
            chain, leaf, local = found
            pin, pin_metal = self.gate_pin(leaf, local)
            names = [self.name_of(instance) for instance, _ in chain]
            owner = chain[-2][0].cell if len(chain) > 1 else self.top
            net = self.net_touching(owner, pin_metal.transformed(chain[-1][1]))
            edge = ""
            hierarchy = names[:-1]
            if net and len(chain) > 1 and net in self.pins_of(owner):
                parent = self.top if len(chain) == 2 else chain[-3][0].cell
                outer = self.parent_net(owner, net, chain[-2][1], parent)
                edge = f"port, {outer or '?'} outside"
            elif net and len(chain) == 1 and net in self.pins_of(self.top):
                edge = "port"
            elif net and len(chain) == 1:
                crossings = self.block_nets().get(net)
                if crossings:
                    edge = "at " + ", ".join(sorted(crossings)[:2])
            results.append({"path": "/".join(names), "cell": leaf.name, "pin": pin or "?",
                            "net": "/".join(hierarchy + [net]) if net else None,
                            "edge": edge, "at": box.center()})
        return results

    # Top nets that reach a block pin
    def block_nets(self):
        if hasattr(self, "_block_nets"):
            return self._block_nets
        found = collections.defaultdict(set)
        for instance in self.top.each_inst():
            block = instance.cell
            if block.name.startswith("VIA") or block.child_instances() == 0:
                continue
            for pin_name, shapes in self.pins_of(block).items():
                for spec, box in shapes:
                    outer = box.transformed(instance.cplx_trans)
                    for shape in self.top.shapes(self.layer(spec)).each_touching(outer):
                        name = self.net_of(shape)
                        if name and name not in SUPPLIES:
                            found[name].add(f"{self.name_of(instance)}/{pin_name}")
        self._block_nets = found
        return found


# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
def summarize(options):
    categories, items = read_report(options.report)
    layout = Layout(options.gds, options.topcell)

    per_rule = collections.OrderedDict()
    nets = collections.OrderedDict()
    for item in items:
        ratio = item_ratio(item)
        rule = item["rule"]
        entry = per_rule.setdefault(rule, {"markers": 0, "nets": set(), "worst": None})
        entry["markers"] += 1
        if ratio is not None:
            entry["worst"] = ratio if entry["worst"] is None else max(entry["worst"], ratio)
        for place in layout.attribute(item):
            key = place["net"] or f"{place['path']}/{place['pin']}"
            entry["nets"].add(key)
            net = nets.setdefault(key, {"rules": {}, "gates": {}, "edge": place["edge"]})
            net["gates"][(place["path"], place["pin"])] = (place["cell"], place["at"])
            previous = net["rules"].get(rule)
            net["rules"][rule] = ratio if previous is None or ratio is None else max(previous, ratio)

    def stands(rule, ratio):
        return ratio is not None and rule.startswith(ALLOWANCE_RULES) and ratio <= options.allowed_ratio

    failing = 0
    lines = []
    for key, net in nets.items():
        ordered = sorted(net["rules"].items(),
                         key=lambda pair: (pair[0].split("_")[0], STEP_ORDER.get(pair[0].partition("_")[2], -1)))
        first_rule, first_ratio = ordered[0]
        ratios = [ratio for _, ratio in ordered if ratio is not None]
        worst = max(ratios) if ratios else None
        over = [rule for rule, ratio in ordered if not stands(rule, ratio)]
        failing += bool(over)
        lines.append((key, net, first_rule, first_ratio, worst, over))

    out = sys.stdout
    out.write(f"antenna-strict {options.level}: {options.report}\n")
    if options.seconds is not None:
        out.write(f"klayout time {options.seconds} s\n")
    out.write(f"{len(items)} markers, {len(nets)} nets, {failing} over the allowed ratio "
              f"({options.allowed_ratio:g} for Ant.a and Ant.b, the kit limit elsewhere)\n\n")

    out.write("By rule\n")
    out.write(f"  {'Rule':<18} {'Limit':>8} {'Markers':>8} {'Nets':>6} {'Worst ratio':>12}\n")
    for rule, entry in sorted(per_rule.items(),
                              key=lambda pair: (pair[0].split("_")[0], STEP_ORDER.get(pair[0].partition("_")[2], -1))):
        limit = categories.get(rule)
        worst = f"{entry['worst']:.1f}" if entry["worst"] is not None else "-"
        out.write(f"  {rule:<18} {limit if limit is not None else '-':>8} {entry['markers']:>8} "
                  f"{len(entry['nets']):>6} {worst:>12}\n")
    if not per_rule:
        out.write("  none\n")

    out.write("\nBy net\n")
    for key, net, first_rule, first_ratio, worst, over in sorted(lines, key=lambda line: -(line[4] or 0)):
        verdict = "over" if over else "stands"
        first = f"{first_ratio:.1f}" if first_ratio is not None else "-"
        worst_text = f"{worst:.1f}" if worst is not None else "-"
        out.write(f"  {key}  {verdict}  first {first_rule} {first}  worst {worst_text}"
                  f"{'  ' + net['edge'] if net['edge'] else ''}\n")
        for (path, pin), (cell, at) in sorted(net["gates"].items())[:6]:
            out.write(f"      {path}/{pin} ({cell}) at {at.x * layout.dbu:.3f}, {at.y * layout.dbu:.3f} um\n")
        if len(net["gates"]) > 6:
            out.write(f"      and {len(net['gates']) - 6} more gates\n")
    if not lines:
        out.write("  none\n")
    return 1 if failing else 0


# ----------------------------------------------------------------------------
# Planted fault
# ----------------------------------------------------------------------------
def write_sample(path, cells):
    layout = pya.Layout()
    layout.read(cells)
    inverter = layout.cell("sg13g2_inv_1").cell_index()
    diode = layout.cell("sg13g2_antennanp").cell_index()
    top = layout.create_cell("antenna_sample")
    metal2, via1, via2, metal3 = (layout.layer(number, 0) for number in (10, 19, 29, 30))

    def place(cell, x, y, name):
        instance = top.insert(pya.CellInstArray(cell, pya.Trans(x, y)))
        instance.set_property(1, name)

    def wire(layer, box, net):
        top.shapes(layer).insert(box).set_property(1, net)

    # Inverter under a 600 um Metal2 wire
    place(inverter, 0, 0, "bare")
    wire(via1, pya.Box(370, 1590, 560, 1780), "bare_in")
    wire(metal2, pya.Box(330, 1585, 600000, 1785), "bare_in")

    # The same with a diode on Metal2
    place(inverter, 0, 20000, "guarded")
    place(diode, 3000, 20000, "guarded_diode")
    wire(via1, pya.Box(370, 21590, 560, 21780), "guarded_in")
    wire(via1, pya.Box(3410, 21590, 3600, 21780), "guarded_in")
    wire(metal2, pya.Box(330, 21585, 600000, 21785), "guarded_in")

    # The same with the diode reached on Metal3 only
    place(inverter, 0, 40000, "late")
    place(diode, 3000, 44000, "late_diode")
    wire(via1, pya.Box(370, 41590, 560, 41780), "late_in")
    wire(metal2, pya.Box(330, 41585, 600000, 41785), "late_in")
    wire(via1, pya.Box(3410, 45590, 3600, 45780), "late_in")
    wire(metal2, pya.Box(3370, 45585, 3800, 45785), "late_in")
    wire(via2, pya.Box(3410, 45590, 3600, 45780), "late_in")
    wire(via2, pya.Box(3410, 41590, 3600, 41780), "late_in")
    wire(metal3, pya.Box(3370, 41550, 3640, 45820), "late_in")

    layout.write(path)


def main():
    parser = argparse.ArgumentParser(description="Summary of an antenna report database")
    parser.add_argument("--level")
    parser.add_argument("--report")
    parser.add_argument("--gds")
    parser.add_argument("--topcell")
    parser.add_argument("--allowed-ratio", type=float, default=200.0)
    parser.add_argument("--seconds", type=int)
    parser.add_argument("--sample", help="write the planted-fault GDS here and stop")
    parser.add_argument("--cells", help="kit standard-cell GDS for --sample")
    options = parser.parse_args()

    if options.sample:
        write_sample(options.sample, options.cells)
        return 0
    if not all([options.level, options.report, options.gds, options.topcell]):
        parser.error("--level, --report, --gds and --topcell are needed")
    try:
        return summarize(options)
    except ReportError as error:
        print(f"antenna report: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
