"""Hold every routed signal net of a database as fixed shapes for an ECO route, or release them again.

hold: each regular net that has wiring becomes a special net with one special wire that repeats its wiring shape
for shape (segments with their extensions and widths, vias, patches), so that the detailed router treats it as a
fixed obstruction and routes only the nets without wiring. The router keeps only a layer's own spacing from a
special wire, so a net with a non-default rule (the clock tree's, double spacing) is held with its shapes on M3 and
above widened by the rule's extra spacing. The nets' own wires wait detached from them meanwhile, since the router
deletes every net's wiring when it writes its result. Their global-route guides are removed, since the router takes
the guides of a special net for unconnected ones.
With --freed, a net with a shape on M1 or M2 within 0.04 um of a pin of a net without wiring (a changed net), of the
instances that --pins-of names, is not held but loses its wiring too, so that the router can reach those pins. A
clock net there stops the script, since the clock tree keeps its wires.
release: the added special wires are destroyed, the nets are regular again and take their own wires back.
"""
import argparse
import fnmatch
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("mode", choices=["hold", "release"])
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--nets", required=True, help="list of held nets, written by hold and read by release")
parser.add_argument("--freed", help="list of the nets that lose their wiring next to the pins of unrouted nets")
parser.add_argument("--pins-of", default="*", help="only the pins of these instances (a glob) count for --freed")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
SHAPE = "COREWIRE"


def add_box(swire, layer, x1, y1, x2, y2):
    # The router takes a box's even side as its width, and a box with a direction must have an even width.
    dx, dy = x2 - x1, y2 - y1
    if dx % 2 and dy % 2:
        sys.exit(f"eco-hold: {swire.getNet().getName()} has a {dx} x {dy} shape on {layer.getName()}, odd both ways")
    if dx % 2 or dy % 2:
        direction = odb.dbSBox.UNDEFINED
    else:
        direction = odb.dbSBox.HORIZONTAL if dx >= dy else odb.dbSBox.VERTICAL
    if odb.dbSBox.create(swire, layer, x1, y1, x2, y2, SHAPE, direction) is None:
        sys.exit(f"eco-hold: no box {x1} {y1} {x2} {y2} on {layer.getName()} for {swire.getNet().getName()}")


# Wire opcodes of odb's encoding, with their flags
PATH, SHORT, JUNCTION, RULE, X, Y, COLINEAR, VIA, TECH_VIA = range(9)
VWIRE, RECT = 13, 14
OPCODE_MASK = 0x1F
EXTENSION = 0x80
VIA_EXIT_TOP = 0x80
BLOCK_RULE = 0x80

tech = db.getTech()
tech_layers = {layer.getId(): layer for layer in tech.getLayers()}
tech_vias = {via.getId(): via for via in tech.getVias()}
block_vias = {via.getId(): via for via in block.getVias()}


def layer_rules(rules):
    table = {}
    for ndr in rules:
        for layer in tech.getLayers():
            rule = ndr.getLayerRule(layer)
            if rule is not None:
                table[rule.getId()] = rule
    return table


tech_rules = layer_rules(tech.getNonDefaultRules())
block_rules = layer_rules(block.getNonDefaultRules())


def segment(prev, cur, half_width, default_ext):
    """The rectangle of one wire segment, as odb draws it."""
    (px, py, pext), (cx, cy, cext) = prev, cur
    if cx == px:
        x1, x2 = cx - half_width, cx + half_width
        if cy == py:
            return x1, cy - half_width, x2, cy + half_width
        low, high = (prev, cur) if cy > py else (cur, prev)
        y1 = low[1] - (low[2] if low[2] is not None else default_ext)
        y2 = high[1] + (high[2] if high[2] is not None else default_ext)
        return x1, y1, x2, y2
    y1, y2 = cy - half_width, cy + half_width
    low, high = (prev, cur) if cx > px else (cur, prev)
    x1 = low[0] - (low[2] if low[2] is not None else default_ext)
    x2 = high[0] + (high[2] if high[2] is not None else default_ext)
    return x1, y1, x2, y2


def ndr_growth(net):
    """How far each layer's held shape of a net with a non-default rule is widened on M3 and above: the rule's
    spacing less the layer's own, so that the router, which keeps a layer's own spacing from a special wire, keeps
    the rule's spacing from the net's real wire. M1 and M2 keep their shapes, since the cells' pins are reached
    there and a wider held shape would hide them."""
    rule = net.getNonDefaultRule()
    growth = {}
    if rule is None:
        return growth
    for layer in tech.getLayers():
        layer_rule = rule.getLayerRule(layer)
        if layer_rule is None or layer.getType() != "ROUTING" or layer.getRoutingLevel() < 3:
            continue
        extra = layer_rule.getSpacing() - layer.getSpacing()
        if extra > 0:
            growth[layer.getId()] = extra
    return growth


def widened(growth, layer, box):
    extra = growth.get(layer.getId(), 0)
    x1, y1, x2, y2 = box
    return x1 - extra, y1 - extra, x2 + extra, y2 + extra


def hold(net):
    """Repeat the shapes of the net's wire as a special wire, in the order of odb's own shape iterator, each widened
    by ndr_growth."""
    growth = ndr_growth(net)
    wire = net.getWire()
    size = wire.length()
    ops = [wire.getOpcode(index) for index in range(size)]
    data = [wire.getData(index) for index in range(size)]
    swire = odb.dbSWire.create(net, "ROUTED")
    points = {}
    layer = None
    half = 0
    has_width = False
    prev = (0, 0, None)
    count = 0
    shapes = 0
    index = 0
    while index < size:
        start = index
        opcode = ops[index]
        operand = data[index]
        index += 1
        kind = opcode & OPCODE_MASK
        if kind in (PATH, SHORT, VWIRE):
            layer = tech_layers[operand]
            count = 0
            half = layer.getWidth() >> 1
        elif kind == JUNCTION:
            x, y, layer = points[operand]
            prev = (x, y, None)
            count = 0
            half = layer.getWidth() >> 1
        elif kind == RULE:
            rule = block_rules[operand] if opcode & BLOCK_RULE else tech_rules[operand]
            half = rule.getWidth() >> 1
            has_width = True
        elif kind in (X, Y):
            if kind == X:
                x = operand
                if count == 0:
                    opcode = ops[index]
                    y = data[index]
                    index += 1
                else:
                    y = prev[1]
            else:
                x, y = prev[0], operand
            ext = None
            if opcode & EXTENSION:
                ext = data[index]
                index += 1
            for consumed in range(start, index):
                points[consumed] = (x, y, layer)
            count += 1
            if count == 1:
                prev = (x, y, ext)
                continue
            width = half
            if not has_width:
                direction = layer.getDirection()
                if (kind == X and direction == "VERTICAL") or (kind == Y and direction == "HORIZONTAL"):
                    width = layer.getWrongWayWidth() // 2
            add_box(swire, layer, *widened(growth, layer, segment(prev, (x, y, ext), width, half)))
            shapes += 1
            prev = (x, y, ext)
        elif kind == COLINEAR:
            count += 1
            points[start] = (prev[0], prev[1], layer)
            if opcode & EXTENSION:
                prev = (prev[0], prev[1], operand)
                continue
            if prev[2] is not None:
                prev = (prev[0], prev[1], None)
                continue
            if count > 1:
                add_box(swire, layer, *widened(growth, layer, segment(prev, (prev[0], prev[1], None), half, half)))
                shapes += 1
            prev = (prev[0], prev[1], None)
        elif kind in (VIA, TECH_VIA):
            via = block_vias[operand] if kind == VIA else tech_vias[operand]
            layer = via.getTopLayer() if opcode & VIA_EXIT_TOP else via.getBottomLayer()
            if not has_width:
                half = layer.getWidth() >> 1
            prev = (prev[0], prev[1], None)
            points[start] = (prev[0], prev[1], layer)
            if odb.dbSBox.create(swire, via, prev[0], prev[1], SHAPE) is None:
                sys.exit(f"eco-hold: no via {via.getName()} for {net.getName()}")
            shapes += 1
        elif kind == RECT:
            x1, y1, x2, y2 = operand, data[index], data[index + 1], data[index + 2]
            index += 3
            add_box(swire, layer, *widened(growth, layer, (prev[0] + x1, prev[1] + y1, prev[0] + x2, prev[1] + y2)))
            shapes += 1
    net.clearGuides()
    net.setSpecial()
    return shapes


def detach(net):
    """The router deletes the wiring of every net when it writes its result, so the held wire waits detached."""
    wire = net.getWire()
    wire.detach()
    return wire.getId()


def unrouted_pins():
    """Pin boxes of the regular nets without wiring that join two pins or more, widened by 0.04 um, in 2 um bins."""
    margin = block.getDbUnitsPerMicron() * 4 // 100
    size = 2 * block.getDbUnitsPerMicron()
    bins = {}
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is not None or len(net.getITerms()) + len(net.getBTerms()) < 2:
            continue
        for iterm in net.getITerms():
            if not fnmatch.fnmatchcase(iterm.getInst().getName(), args.pins_of):
                continue
            box = iterm.getBBox()
            widened = (box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)
            for column in range(widened[0] // size, widened[2] // size + 1):
                for row in range(widened[1] // size, widened[3] // size + 1):
                    bins.setdefault((column, row), []).append(widened)
    return bins, size


def blocks_pin(swire, pins):
    bins, size = pins
    for sbox in swire.getWires():
        if sbox.isVia():
            via = sbox.getBlockVia() or sbox.getTechVia()
            layer = via.getBottomLayer()
        else:
            layer = sbox.getTechLayer()
        if layer.getName() not in ("M1", "M2"):
            continue
        for column in range(sbox.xMin() // size, sbox.xMax() // size + 1):
            for row in range(sbox.yMin() // size, sbox.yMax() // size + 1):
                for x1, y1, x2, y2 in bins.get((column, row), ()):
                    if sbox.xMin() < x2 and sbox.xMax() > x1 and sbox.yMin() < y2 and sbox.yMax() > y1:
                        return True
    return False


if args.mode == "hold":
    pins = unrouted_pins() if args.freed else None
    held = []
    freed = []
    total = 0
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        shapes = hold(net)
        swire = net.getSWires()[0]
        if pins and blocks_pin(swire, pins):
            if net.getSigType() == "CLOCK":
                sys.exit(f"eco-hold: the clock net {net.getName()} passes over a new gate's pin")
            odb.dbSWire.destroy(swire)
            net.clearSpecial()
            odb.dbWire.destroy(net.getWire())
            freed.append(net.getName())
            continue
        total += shapes
        held.append(f"{net.getName()} {detach(net)}")
    if args.freed:
        with open(args.freed, "w") as listing:
            listing.write("".join(name + "\n" for name in freed))
        print(f"eco-hold: {len(freed)} nets lose their wiring next to the pins of the changed nets")
    with open(args.nets, "w") as listing:
        listing.write("\n".join(held) + "\n")
    print(f"eco-hold: {len(held)} nets held as {total} fixed shapes")
else:
    entries = [line.split() for line in open(args.nets) if line.strip()]
    for name, wire_id in entries:
        net = block.findNet(name)
        if net is None:
            sys.exit(f"eco-hold: held net {name} is missing")
        wire = odb.dbWire.getWire(block, int(wire_id))
        if wire is None or wire.getNet() is not None or net.getWire() is not None:
            sys.exit(f"eco-hold: the held wire of {name} is not waiting detached")
        for swire in list(net.getSWires()):
            odb.dbSWire.destroy(swire)
        net.clearSpecial()
        wire.attach(net)
    print(f"eco-hold: {len(entries)} nets released with their own wiring")

odb.write_db(db, args.out)
