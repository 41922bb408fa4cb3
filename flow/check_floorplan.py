"""Hold the placed hqs database and the flow's settings to the floorplan and scan targets.

Run as: openroad -python -exit flow/check_floorplan.py -- --odb PLACED.odb --results DIR --config flow/config.mk
"""
import argparse
import csv
import re
import sys
from pathlib import Path

import odb
import openroad

# TARGETS
UTILIZATION = 56.0         # percent, cells and taps and macros with halos, over the core
UTILIZATION_TOLERANCE = 2.0
REPAIR_ALLOWANCE = 0.20    # growth from the placed scan netlist to the routed one, as in floorplan.py
ASPECT = 2.0
ASPECT_TOLERANCE = 0.005
# The frozen outline (plan, section Status), x0 y0 x1 y1 in um
FROZEN_DIE = (0.0, 0.0, 311.04, 155.52)
FROZEN_CORE = (2.16, 1.08, 308.88, 154.44)
OUTLINE_TOLERANCE = 0.001
HALO = 2.0
STORE_SHARE = 0.62
CHAINS = 16
LONGEST_CHAIN = 700
PCLK_CHAIN = 15
PIN_LAYERS = {"M4", "M5"}
SIGNAL_LAYERS = ("M2", "M7")
EDGES = [(r"axi_.*", "south"), (r"(dsp|cpl)_.*", "north"),
         (r"(apb_.*|pclk|presetn|clk|rst_n|scan_.*|test_mode)", "west")]
KEYS = {"fakeram_256x64": r"bank\D*(\d+).*slice\D*(\d+)", "fakeram7_256x34": r"bank\D*(\d+)()",
        "fakeregfile_64x64": r"word\D*(\d+)()"}


class Findings:
    def __init__(self):
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        self.failed += not ok


def um(value, block):
    return value / block.getDbUnitsPerMicron()


def box_um(box, block):
    return tuple(um(v, block) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def gap(one, other):
    """Edge-to-edge distance of two boxes, 0 when they touch or overlap."""
    dx = max(other[0] - one[2], one[0] - other[2], 0.0)
    dy = max(other[1] - one[3], one[1] - other[3], 0.0)
    return max(dx, dy)


def settings(path):
    found = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            found[match[1]] = match[2]
    return found


def check_outline(report, block, macros):
    core, die = box_um(block.getCoreArea(), block), box_um(block.getDieArea(), block)
    core_w, core_h = core[2] - core[0], core[3] - core[1]
    die_w, die_h = die[2] - die[0], die[3] - die[1]
    report.check("aspect/core", abs(core_w / core_h - ASPECT) <= ASPECT * ASPECT_TOLERANCE, f"{core_w:.3f} x {core_h:.3f} um")
    report.check("aspect/die", abs(die_w / die_h - ASPECT) <= ASPECT * ASPECT_TOLERANCE, f"{die_w:.3f} x {die_h:.3f} um")
    for name, box, frozen in (("outline/die", die, FROZEN_DIE), ("outline/core", core, FROZEN_CORE)):
        same = all(abs(a - b) <= OUTLINE_TOLERANCE for a, b in zip(box, frozen))
        report.check(name, same, f"({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f}) um, frozen "
                                 f"({frozen[0]:.3f}, {frozen[1]:.3f}) to ({frozen[2]:.3f}, {frozen[3]:.3f})")

    halo_area = sum((b[2] - b[0] + 2 * HALO) * (b[3] - b[1] + 2 * HALO) for _, _, b in macros)
    cells = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            cells += um(master.getWidth(), block) * um(master.getHeight(), block)
    placed = 100 * (halo_area + cells) / (core_w * core_h)
    planned = 100 * (halo_area + cells * (1 + REPAIR_ALLOWANCE)) / (core_w * core_h)
    report.check("utilization", abs(planned - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"{planned:.1f}% with the {100 * REPAIR_ALLOWANCE:.0f}% repair allowance, {placed:.1f}% as placed "
                 f"(target {UTILIZATION}% +- {UTILIZATION_TOLERANCE})")
    return core


def check_macros(report, block, macros, core, table):
    inside = [name for name, _, b in macros if b[0] < core[0] - 1e-3 or b[1] < core[1] - 1e-3 or b[2] > core[2] + 1e-3 or b[3] > core[3] + 1e-3]
    report.check("macros/inside", not inside, f"{len(macros)} macros in the core" if not inside else f"outside: {inside}")

    close = []
    for i, (name, _, b) in enumerate(macros):
        for other, _, c in macros[i + 1:]:
            if gap(b, c) < 2 * HALO - 1e-3:
                close.append(f"{name} {other} {gap(b, c):.2f} um")
    report.check("macros/halo", not close, f"every pair at least {2 * HALO} um apart" if not close else "; ".join(close[:4]))

    rows = []
    for row in block.getRows():
        r = box_um(row.getBBox(), block)
        for name, _, b in macros:
            grown = (b[0] - HALO + 1e-3, b[1] - HALO + 1e-3, b[2] + HALO - 1e-3, b[3] + HALO - 1e-3)
            if r[0] < grown[2] and r[2] > grown[0] and r[1] < grown[3] and r[3] > grown[1]:
                rows.append(f"{row.getName()} at {name}")
    report.check("macros/keepout", not rows, f"no row within {HALO} um of a macro" if not rows else "; ".join(rows[:4]))

    wrong = []
    seen = set()
    for name, master, b in macros:
        inst = block.findInst(name)
        match = re.search(KEYS.get(master, "$^"), name)
        key = (master, " ".join(part for part in match.groups() if part) if match else None)
        seen.add(key)
        orientation = inst.getOrient()
        if key not in table:
            wrong.append(f"{name}: no row for {key}")
        elif orientation != table[key]:
            wrong.append(f"{name}: {orientation}, the table says {table[key]}")
        if orientation not in ("R0", "MX", "MY", "R180"):
            wrong.append(f"{name}: {orientation} is not allowed")
    missing = set(table) - seen
    report.check("macros/orientation", not wrong and not missing,
                 f"{len(macros)} macros as flow/macro_orientation.csv says" if not (wrong or missing) else "; ".join(wrong[:4] + [f"no macro for {k}" for k in sorted(missing)][:4]))

    store = {}
    for name, master, b in macros:
        match = re.search(KEYS["fakeram_256x64"], name)
        if master == "fakeram_256x64" and match:
            store[int(match[1]), int(match[2])] = b
    order = []
    for part in range(8):
        if part and not store[0, part][0] > store[0, part - 1][0]:
            order.append(f"slice {part} is not east of slice {part - 1}")
        if abs(store[0, part][0] - store[1, part][0]) > 1e-3:
            order.append(f"slice {part} of the banks is not in one column")
        if not store[0, part][3] < store[1, part][1]:
            order.append(f"bank 0 slice {part} is not below bank 1")
    west = min(b[0] for b in store.values()) - HALO
    if west < core[2] - STORE_SHARE * (core[2] - core[0]) - 1.0:
        order.append(f"the store starts at x {west:.1f}, west of the east {100 * STORE_SHARE:.0f}%")
    report.check("macros/store", not order, "two banks, slice 0 west, in the east part of the core" if not order else "; ".join(order[:4]))


def check_pins(report, block):
    die = box_um(block.getDieArea(), block)
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        pins = bterm.getBPins()
        if not pins or pins[0].getPlacementStatus() in ("NONE", "UNPLACED"):
            wrong.append(f"{name} unplaced")
            continue
        box = pins[0].getBoxes()[0]
        layer = box.getTechLayer().getName()
        b = box_um(box, block)
        sides = {"west": b[0] - die[0], "east": die[2] - b[2], "south": b[1] - die[1], "north": die[3] - b[3]}
        side = min(sides, key=sides.get)
        wanted = next((edge for pattern, edge in EDGES if re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", name))), None)
        if side != wanted:
            wrong.append(f"{name} on the {side} edge, wanted {wanted}")
        if layer not in PIN_LAYERS:
            wrong.append(f"{name} on {layer}")
        elif not on_track(block, box):
            wrong.append(f"{name} off the {layer} tracks")
    report.check("pins", not wrong, f"{len(block.getBTerms())} ports on their edges, on M4 and M5 tracks" if not wrong else "; ".join(wrong[:6]))


# The router reaches a pin off its layer's tracks only by a detour, and warns DRT-0421 for each.
def on_track(block, box):
    grid = block.findTrackGrid(box.getTechLayer())
    if grid is None:
        return False
    if box.getTechLayer().getDirection() == "HORIZONTAL":
        centre, tracks = (box.yMin() + box.yMax()) // 2, grid.getGridY()
    else:
        centre, tracks = (box.xMin() + box.xMax()) // 2, grid.getGridX()
    return centre in set(tracks)


def clock_root(net):
    for _ in range(64):
        if net is None:
            return "unknown"
        for bterm in net.getBTerms():
            return bterm.getName()
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return "unknown"
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"(BUF|INV|CKINV|HB)", master):
            net = inst.findITerm("A").getNet()
        else:
            return "unknown"
    return "unknown"


def source_port(net):
    """The port behind a net, through buffers and inverters."""
    for _ in range(32):
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None or not re.match(r"(BUF|INV|HB)", driver.getInst().getMaster().getName()):
            return None
        net = driver.getInst().findITerm("A").getNet()
    return None


def check_chains(report, block, results):
    scopes = [line.split()[0] for line in (results / "hqs_sync_scopes.txt").read_text().splitlines() if line.strip()]
    flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    problems, lengths, seen = [], [], set()
    for chain in range(CHAINS):
        port = block.findBTerm(f"scan_in[{chain}]")
        net, order = port.getNet() if port else None, []
        while net is not None and len(order) <= len(flops):
            step = None
            for iterm in net.getITerms():
                inst, pin = iterm.getInst(), iterm.getMTerm().getName()
                if pin == "SI" and inst.getName() in flops:
                    step = inst
                elif pin == "A" and iterm.isInputSignal() and re.match(r"BUF", inst.getMaster().getName()) and not order:
                    step = inst
            if step is None:
                break
            if step.getName() in flops:
                order.append(step.getName())
                net = step.findITerm("QN").getNet()
            else:
                net = step.findITerm("Y").getNet()
        end = [bterm.getName() for bterm in net.getBTerms()] if net else []
        if not end:
            out = next((i.getInst() for i in net.getITerms() if i.isInputSignal() and i.getInst().getMaster().getName().startswith("BUF")), None) if net else None
            end = [bterm.getName() for bterm in out.findITerm("Y").getNet().getBTerms()] if out else []
        if end != [f"scan_out[{chain}]"]:
            problems.append(f"chain {chain} ends at {end or 'nothing'} after {len(order)} flops")
        lengths.append(len(order))
        seen.update(order)
        clocks = {clock_root(flops[name].findITerm("CLK").getNet()) for name in order}
        wanted = {"pclk"} if chain == PCLK_CHAIN else {"clk"}
        if order and clocks != wanted:
            problems.append(f"chain {chain} holds flops of {sorted(clocks)}")
        if len(order) > LONGEST_CHAIN:
            problems.append(f"chain {chain} has {len(order)} flops")
        last = order[-1].replace("\\", "") if order else ""
        if any(last.startswith(scope + ".") for scope in scopes):
            successors = [i.getInst().getName().replace("\\", "") for i in flops[order[-1]].findITerm("QN").getNet().getITerms()
                          if i.getMTerm().getName() == "D"]
            if any(name.startswith(scope + ".") and last.startswith(scope + ".") for name in successors for scope in scopes):
                problems.append(f"chain {chain} ends on the synchronizer first stage {order[-1]}")
    cut_off = sorted(name for name, inst in flops.items() if source_port(inst.findITerm("SE").getNet()) != "scan_en")
    if cut_off:
        problems.append(f"{len(cut_off)} scan flops whose SE does not come from scan_en, such as {cut_off[0]}")
    left = sorted(set(flops) - seen)
    if left:
        problems.append(f"{len(left)} scan flops in no chain, such as {left[0]}")
    report.check("chains", not problems,
                 f"{CHAINS} chains of {min(lengths)} to {max(lengths)} flops, chain {PCLK_CHAIN} pclk only" if not problems else "; ".join(problems[:5]))


def check_layers(report, config):
    low, high = config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER")
    report.check("layers", (low, high) == SIGNAL_LAYERS, f"signals on {low} to {high} (wanted {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]})")


def check_supplies(report, design, block):
    loose = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind in ("POWER", "GROUND"):
                net = iterm.getNet()
                if net is None or net.getSigType() != kind:
                    loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    report.check("supplies/pins", not loose, "every supply pin on VDD or VSS" if not loose else f"{len(loose)} loose, such as {loose[:3]}")
    for net in ("VDD", "VSS"):
        # Cells are not yet on their rows after global placement, so the grid and the macros are checked alone.
        result = design.evalTclString(f"check_power_grid -net {net} -floorplanning")
        report.check(f"supplies/{net}", result in ("1", ""), "check_power_grid finds the grid whole")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", type=Path, required=True)
    parser.add_argument("--results", type=Path, required=True)
    parser.add_argument("--config", type=Path, default=Path("flow/config.mk"))
    parser.add_argument("--orientation", type=Path, default=Path("flow/macro_orientation.csv"))
    args = parser.parse_args(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:])

    for path in (args.odb, args.results / "hqs_sync_scopes.txt", args.config, args.orientation):
        if not path.exists():
            print(f"FAIL input: {path} is missing")
            sys.exit(1)
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(str(args.odb))
    block = design.getBlock()
    table = {}
    with open(args.orientation) as handle:
        for row in csv.DictReader(handle):
            table[row["master"], row["key"]] = row["orientation"]

    report = Findings()
    macros = [(inst.getName(), inst.getMaster().getName(), box_um(inst.getBBox(), block))
              for inst in block.getInsts() if inst.getMaster().isBlock()]
    core = check_outline(report, block, macros)
    check_macros(report, block, macros, core, table)
    check_pins(report, block)
    check_chains(report, block, args.results)
    check_layers(report, settings(args.config))
    check_supplies(report, design, block)
    print(f"{report.failed} of the floorplan checks failed" if report.failed else "floorplan checks passed")
    sys.exit(1 if report.failed else 0)


main()
