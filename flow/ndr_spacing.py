"""Spacing of routed nets to the wires of the nets that carry a non-default rule (the clock tree's).

The nets named in the listings (those that an ECO routed again) are measured shape by shape, wire segments and
via enclosures, against the shapes of every net with a non-default rule on the same routing layer. A pair closer
than the rule's spacing on that layer is a shortfall. Shortfalls from --from-level (a routing level, 3 = M3) up
fail the check; those below it are listed, since the cells' pins are reached on M1 and M2, where the tree's wires
taper to the layer's own rule at their sinks. A pair closer than the layer's own spacing fails on every layer.

usage: openroad -python -exit flow/ndr_spacing.py --odb DB --nets LIST [LIST ...] [--from-level N] [--report FILE]
       [--rule-scale F] [--allow-missing]
"""
import argparse
import collections
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--nets", required=True, nargs="+", help="files with one net name a line")
parser.add_argument("--from-level", type=int, default=3)
parser.add_argument("--report")
parser.add_argument("--rule-scale", type=float, default=1.0, help="a factor on the rules' spacing, for the selftest")
parser.add_argument("--allow-missing", action="store_true",
                    help="skip listed nets that the database lacks, as when reading the database before the ECO")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
layers = {layer.getName(): layer for layer in tech.getLayers() if layer.getType() == "ROUTING"}


def shapes(net):
    """(layer name, x1, y1, x2, y2) of each routing-layer shape of the net's wire, via enclosures included."""
    found = []
    wire = net.getWire()
    if wire is None:
        return found
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                origin = via.getBBox()
                dx, dy = shape.xMin() - origin.xMin(), shape.yMin() - origin.yMin()
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getName() in layers:
                        found.append((layer.getName(), box.xMin() + dx, box.yMin() + dy, box.xMax() + dx,
                                      box.yMax() + dy))
            elif shape.getTechLayer().getName() in layers:
                found.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return found


names = []
for listing in args.nets:
    with open(listing) as handle:
        names.extend(line.strip() for line in handle if line.strip())
if not names:
    sys.exit("ndr-spacing: the listings name no net")

# Shapes of the nets with a rule, binned by layer in 2 um squares, and each rule's spacing by layer
BIN = 2 * dbu
bins = collections.defaultdict(list)
spacing = {}
ruled = [net for net in block.getNets() if net.getNonDefaultRule() is not None]
if not ruled:
    sys.exit("ndr-spacing: no net of the database has a non-default rule")
for net in ruled:
    rule = net.getNonDefaultRule()
    for name, layer in layers.items():
        layer_rule = rule.getLayerRule(layer)
        if layer_rule is not None:
            spacing[(rule.getName(), name)] = round(layer_rule.getSpacing() * args.rule_scale)
    for shape in shapes(net):
        name, x1, y1, x2, y2 = shape
        for column in range(x1 // BIN, x2 // BIN + 1):
            for row in range(y1 // BIN, y2 // BIN + 1):
                bins[(name, column, row)].append((net.getName(), rule.getName()) + shape)

# How far around a shape the bins are searched: the largest rule spacing on its layer
reach = collections.defaultdict(int)
for (rule, layer), value in spacing.items():
    reach[layer] = max(reach[layer], value)

pairs = []
measured = 0
missing = []
for name in names:
    net = block.findNet(name)
    if net is None:
        missing.append(name)
        continue
    if net.getNonDefaultRule() is not None:
        continue
    if net.getWire() is None:
        missing.append(name)
        continue
    measured += 1
    seen = set()
    for layer, x1, y1, x2, y2 in shapes(net):
        for column in range((x1 - reach[layer]) // BIN, (x2 + reach[layer]) // BIN + 1):
            for row in range((y1 - reach[layer]) // BIN, (y2 + reach[layer]) // BIN + 1):
                for other, rule, _, a1, b1, a2, b2 in bins.get((layer, column, row), ()):
                    key = (other, a1, b1, a2, b2, x1, y1, x2, y2)
                    if key in seen:
                        continue
                    seen.add(key)
                    gap_x = max(a1 - x2, x1 - a2, 0)
                    gap_y = max(b1 - y2, y1 - b2, 0)
                    gap = max(gap_x, gap_y) if min(gap_x, gap_y) == 0 else (gap_x ** 2 + gap_y ** 2) ** 0.5
                    if gap < spacing[(rule, layer)]:
                        run = max(min(x2, a2) - max(x1, a1), min(y2, b2) - max(y1, b1), 0)
                        pairs.append((layer, gap, spacing[(rule, layer)], run, name, other, (x1, y1, x2, y2)))
if missing and not args.allow_missing:
    sys.exit(f"ndr-spacing: {len(missing)} listed nets are missing or have no wire, first {missing[:5]}")

failing = [p for p in pairs if layers[p[0]].getRoutingLevel() >= args.from_level or p[1] < layers[p[0]].getSpacing()]
lines = [f"database {args.odb}",
         f"{measured} routed nets measured against {len(ruled)} nets with a non-default rule"
         + (f", {len(missing)} listed nets missing or without wire" if missing else ""),
         f"the rules' spacing times {args.rule_scale:g}" if args.rule_scale != 1 else "the rules' spacing",
         f"shortfalls fail from routing level {args.from_level} up, and below the layer's own spacing everywhere"]
for name in sorted({p[0] for p in pairs}, key=lambda layer: layers[layer].getRoutingLevel()):
    on = [p for p in pairs if p[0] == name]
    lines.append(f"{name}: {len(on)} shape pairs under the rule's spacing, {sum(p[3] for p in on) / dbu:.2f} um side by"
                 f" side, {len({p[4] for p in on})} nets, closest {min(p[1] for p in on) / dbu:.3f} um"
                 f" (rule {on[0][2] / dbu:.3f}, layer {layers[name].getSpacing() / dbu:.3f})")
lines.append(f"{len(pairs)} shape pairs under the rule's spacing, {len(failing)} failing on {len({p[4] for p in failing})}"
             f" nets beside {len({p[5] for p in failing})} nets with a rule")
for layer, gap, rule_gap, run, name, other, box in sorted(failing, key=lambda p: (p[0], p[1]))[:50]:
    lines.append(f"  {layer} {gap / dbu:.3f} um < {rule_gap / dbu:.3f}: {name} at "
                 f"({box[0] / dbu:.3f} {box[1] / dbu:.3f} {box[2] / dbu:.3f} {box[3] / dbu:.3f}) beside {other}")
verdict = "NDR SPACING PASS" if not failing else "NDR SPACING FAIL"
lines.append(verdict)
text = "\n".join(lines) + "\n"
print(text, end="")
if args.report:
    with open(args.report, "w") as handle:
        handle.write(text)
sys.exit(0 if not failing else 1)
