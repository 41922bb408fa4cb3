"""Outline, macro places, pins and channel blockages of hqs, from the synthesized netlist and the plan's data flow."""
import argparse
import csv
import math
import pathlib
import re

# MACROS
STORE = ("fakeram_256x64", 16.72, 42.0)
TRACKER = ("fakeram7_256x34", 8.93, 42.0)
DESCRIPTOR = ("fakeregfile_64x64", 8.36, 28.0)
HALO = 2.0
COLLAR_CHANNEL = 10.0      # between the pin edges of a column pair
MIDDLE_CHANNEL = 20.0      # between the bank rows, for the bank multiplexer and read data register
PAIR_GAP = 2 * HALO        # between the back edges of two pairs
SLICES = 8

# OUTLINE
UTILIZATION = 0.56         # cells, taps and macros with their halos, over the core
STORE_SHARE = 0.62         # east part of the core that the store takes
SCAN_FLOP_GROWTH = 0.3645 - 0.2916  # SDFHx1 over DFFHQNx1, um2
REPAIR_ALLOWANCE = 0.20    # tree, hold and setup repair, taps, on the scan netlist
GRID = 2.16                # rows (0.27), sites (0.054) and M4/M5 tracks (0.048) all fall on it
MARGIN_X, MARGIN_Y = 2.16, 1.08
SOUTH_SHARE = 0.45         # of the height outside the store rows, under bank 0

# PINS
PIN_H = {"layer": "M4", "size": (0.192, 0.024)}
PIN_V = {"layer": "M5", "size": (0.024, 0.192)}
TRACK = 0.048
TRACK_OFFSET = 0.012


def halo_area(width, height):
    return (width + 2 * HALO) * (height + 2 * HALO)


def snap(value, grid=GRID):
    return math.ceil(value / grid - 1e-9) * grid


def read_stat(path):
    """Standard-cell area and flop count from Yosys's stat report."""
    text = path.read_text()
    total = float(re.findall(r"Chip area for (?:top )?module '\\?hqs':\s*([\d.]+)", text)[-1])
    counts, macro_area = {}, 0.0
    for count, area, cell in re.findall(r"^\s+(\d+)\s+([\d.E+-]+)\s+(\S+_ASAP7_75t_\w+|fake\w+)\s*$", text, re.M):
        counts[cell] = counts.get(cell, 0) + int(count)
        if cell.startswith("fake"):
            macro_area += float(area)
    flops = sum(count for cell, count in counts.items() if cell.startswith("DFFHQN"))
    return total - macro_area, flops, counts


def read_ports(path):
    """[(name, direction, width)] of the top module, in declaration order."""
    text = path.read_text()
    top = re.search(r"^module hqs\s*\(.*?^endmodule", text, re.M | re.S)
    if not top:
        raise SystemExit(f"no module hqs in {path}")
    ports = []
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", top.group(0), re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 0
        ports.append((name, direction, width))
    return ports


def bits(ports, pattern):
    """Pin names of the ports whose name matches, LSB first."""
    found = []
    for name, _, width in ports:
        if re.fullmatch(pattern, name):
            found += [f"{name}[{i}]" for i in range(width)] if width else [name]
    return found


def outline(args):
    macros = 16 * halo_area(*STORE[1:]) + 2 * halo_area(*TRACKER[1:]) + 2 * halo_area(*DESCRIPTOR[1:])
    if args.core:
        width, height = args.core
        cells = None
    else:
        area, flops, _ = read_stat(args.stat)
        cells = (area + flops * SCAN_FLOP_GROWTH) * (1 + REPAIR_ALLOWANCE)
        height = math.sqrt((macros + cells) / UTILIZATION / 2)
        store_width = 4 * (2 * STORE[1] + COLLAR_CHANNEL) + 3 * PAIR_GAP + 2 * HALO
        height = max(height, store_width / STORE_SHARE / 2)
        height = snap(height)
        width = 2 * height
    return width, height, macros, cells


def orientations(path):
    """{(master, key): orientation} from the table that the CI check also reads."""
    with open(path) as handle:
        return {(row["master"], row["key"]): row["orientation"] for row in csv.DictReader(handle)}


def store_places(width, height, table):
    """{(bank, slice): (x, y, orientation)} in core coordinates."""
    pair_width = 2 * STORE[1] + COLLAR_CHANNEL
    x0 = width - (4 * pair_width + 3 * PAIR_GAP)
    south = round((height - 2 * STORE[2] - MIDDLE_CHANNEL) * SOUTH_SHARE, 2)
    rows = (south, south + STORE[2] + MIDDLE_CHANNEL)
    places = {}
    for bank in range(2):
        for part in range(SLICES):
            pair, member = divmod(part, 2)
            x = x0 + pair * (pair_width + PAIR_GAP) + member * (STORE[1] + COLLAR_CHANNEL)
            places[bank, part] = (x, rows[bank], table[STORE[0], f"{bank} {part}"])
    return places, x0, rows


def tracker_places(height, table):
    # place_macro snaps to the M4 tracks, up to 0.024 um up, so the top row keeps 0.1 um to the core's edge.
    y = height - TRACKER[2] - 0.1
    return {0: (0.0, y, table[TRACKER[0], "0"]), 1: (TRACKER[1] + COLLAR_CHANNEL, y, table[TRACKER[0], "1"])}


def descriptor_places(table):
    return {1: (0.0, 0.0, table[DESCRIPTOR[0], "1"]), 0: (0.0, DESCRIPTOR[2] + 2 * HALO, table[DESCRIPTOR[0], "0"])}


def spread(names, start, end, edge, die, margin):
    """Evenly over [start, end] on one edge, on tracks; (name, edge, layer, x, y, w, h)."""
    if not names:
        return []
    pitch = (end - start) / len(names)
    if pitch < 2 * TRACK:
        raise SystemExit(f"{len(names)} pins need {2 * TRACK * len(names):.1f} um on the {edge} edge, and have {end - start:.1f}")
    pin = PIN_V if edge in ("north", "south") else PIN_H
    placed = []
    # The tracks start at the die's origin. MARGIN_Y is an odd number of half pitches, so the west pins are snapped
    # in die coordinates.
    offset = margin[0] if edge in ("north", "south") else margin[1]
    for i, name in enumerate(names):
        along = offset + start + (i + 0.5) * pitch
        along = TRACK_OFFSET + round((along - TRACK_OFFSET) / TRACK) * TRACK
        if edge == "north":
            x, y = along, die[1] - pin["size"][1] / 2
        elif edge == "south":
            x, y = along, pin["size"][1] / 2
        else:
            x, y = pin["size"][0] / 2, along
        placed.append((name, edge, pin["layer"], round(x, 3), round(y, 3), *pin["size"]))
    return placed


def pins(ports, width, height, store, x0, die):
    margin = (MARGIN_X, MARGIN_Y)
    placed = []

    # NORTH: completion over the tracker, dispatch control west of the store, packet data over its slice
    placed += spread(bits(ports, r"cpl_\w+"), 1.0, 2 * TRACKER[1] + COLLAR_CHANNEL, "north", die, margin)
    control = bits(ports, r"dsp_(valid|ready|queue|owner|tag)")
    placed += spread(control, 2 * TRACKER[1] + COLLAR_CHANNEL + 2 * HALO + 1.0, x0 - 2 * HALO, "north", die, margin)
    data = bits(ports, r"dsp_data")
    for part in range(SLICES):
        x = store[1, part][0]
        placed += spread(data[64 * part:64 * part + 64], x - HALO, x + STORE[1] + HALO, "north", die, margin)

    # SOUTH: write data under the store in byte order, address, strobes and response to the west
    others = bits(ports, r"axi_(?!wdata)\w+")
    placed += spread(others, DESCRIPTOR[1] + 2 * HALO + 1.0, x0 - 2 * HALO, "south", die, margin)
    placed += spread(bits(ports, r"axi_wdata"), x0 - HALO, width, "south", die, margin)

    # WEST: test and reset at the bottom, the clocks at mid height, APB next to the descriptors
    low = 2 * DESCRIPTOR[2] + 4 * HALO + 1.0
    high = height - TRACKER[2] - 2 * HALO - 1.0
    west = bits(ports, r"scan_in") + bits(ports, r"scan_out") + bits(ports, r"scan_en|test_mode|rst_n")
    west += ["clk", "pclk", "presetn"] + bits(ports, r"apb_\w+")
    placed += spread(west, low, high, "west", die, margin)

    names = [row[0] for row in placed]
    every = bits(ports, r"\w+")
    missing = sorted(set(every) - set(names))
    doubled = sorted({name for name in names if names.count(name) > 1})
    if missing or doubled:
        raise SystemExit(f"pins without a place: {missing[:8]}; placed twice: {doubled[:8]}")
    return placed


def macro_tcl(store, trackers, descriptors, x0, rows, width, height):
    lines = ["proc hqs_place {master pattern places} {",
             "    set block [ord::get_db_block]",
             "    set found 0",
             "    foreach inst [$block getInsts] {",
             "        if {[[$inst getMaster] getName] ne $master} continue",
             "        set name [$inst getName]",
             "        if {![regexp $pattern $name -> first second]} { error \"$name: no key in its name\" }",
             "        set key [string trim \"$first $second\"]",
             "        if {![dict exists $places $key]} { error \"$name: no place for key $key\" }",
             "        lassign [dict get $places $key] x y orientation",
             "        place_macro -macro_name $name -location [list $x $y] -orientation $orientation",
             "        $inst setPlacementStatus FIRM",
             "        puts \"hqs_place $name $key $x $y $orientation\"",
             "        incr found",
             "    }",
             "    if {$found != [dict size $places]} { error \"$master: placed $found of [dict size $places]\" }",
             "}",
             ""]

    def table(places, key):
        return " ".join("{%s} {%.3f %.3f %s}" % (key(k), x + MARGIN_X, y + MARGIN_Y, o) for k, (x, y, o) in sorted(places.items()))

    lines += ["# STORE", f"hqs_place {STORE[0]} {{bank\\D*(\\d+).*slice\\D*(\\d+)}} {{{table(store, lambda k: f'{k[0]} {k[1]}')}}}", ""]
    lines += ["# TRACKER", f"hqs_place {TRACKER[0]} {{bank\\D*(\\d+)()}} {{{table(trackers, str)}}}", ""]
    lines += ["# DESCRIPTORS", f"hqs_place {DESCRIPTOR[0]} {{word\\D*(\\d+)()}} {{{table(descriptors, str)}}}", ""]

    # The collar and middle channels stay open to the collars and the read data register, but a partial blockage
    # keeps the placer from packing other logic into their mouths, where global routing overflowed on other blocks.
    # A blockage made by create_blockage -max_density is not soft, and the detailed placer then empties the channels.
    lines.append("# CHANNELS")
    top = rows[1] + STORE[2]
    for pair in range(4):
        x = store[0, 2 * pair][0] + STORE[1]
        lines.append(blockage(x, rows[0], x + COLLAR_CHANNEL, top, density=60))
    lines.append(blockage(x0, rows[0] + STORE[2], width, rows[1], density=70))
    x = trackers[0][0] + TRACKER[1]
    lines.append(blockage(x, height - TRACKER[2], x + COLLAR_CHANNEL, height, density=60))
    return "\n".join(lines) + "\n"


def blockage(x1, y1, x2, y2, density):
    """A soft partial blockage: global placement keeps to its density, legalization and repair may use it all."""
    box = " ".join(f"[ord::microns_to_dbu {value:.3f}]" for value in (x1 + MARGIN_X, y1 + MARGIN_Y, x2 + MARGIN_X, y2 + MARGIN_Y))
    return (f"set channel [odb::dbBlockage_create [ord::get_db_block] {box}]\n"
            f"$channel setMaxDensity {density}\n$channel setSoft")


def write(path, text):
    """Keep the old file, and its time, when nothing changed."""
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--stat", type=pathlib.Path)
    parser.add_argument("--core", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"), help="a frozen core size in um")
    parser.add_argument("--orientation", type=pathlib.Path, default=pathlib.Path(__file__).with_name("macro_orientation.csv"))
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()
    if not args.core and not args.stat:
        parser.error("give --stat or --core")

    width, height, macros, cells = outline(args)
    die = (width + 2 * MARGIN_X, height + 2 * MARGIN_Y)
    table = orientations(args.orientation)
    store, x0, rows = store_places(width, height, table)
    trackers = tracker_places(height, table)
    descriptors = descriptor_places(table)
    placed = pins(read_ports(args.netlist), width, height, store, x0, die)

    args.out.mkdir(parents=True, exist_ok=True)
    write(args.out / "outline.mk",
          f"export DIE_AREA = 0 0 {die[0]:.3f} {die[1]:.3f}\n"
          f"export CORE_AREA = {MARGIN_X:.3f} {MARGIN_Y:.3f} {width + MARGIN_X:.3f} {height + MARGIN_Y:.3f}\n")
    write(args.out / "macros.tcl", macro_tcl(store, trackers, descriptors, x0, rows, width, height))
    write(args.out / "pins.tcl", "".join(
        f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} -pin_size {{{w} {h}}}\n"
        for name, _, layer, x, y, w, h in placed))
    with open(args.out / "hqs_pin_order.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["pin", "edge", "layer", "x_um", "y_um"])
        for edge in ("north", "south", "west"):
            on_edge = [row for row in placed if row[1] == edge]
            on_edge.sort(key=lambda row: row[4] if edge == "west" else row[3])
            writer.writerows(row[:5] for row in on_edge)

    report = [f"core {width:.3f} x {height:.3f} um, die {die[0]:.3f} x {die[1]:.3f} um",
              f"macros with halos {macros:.0f} um2"]
    if cells is not None:
        report.append(f"cells after scan, tree and repair {cells:.0f} um2")
    report.append(f"utilization counting halos {100 * (macros + (cells or 0)) / (width * height):.1f}%")
    report.append(f"store from x {x0 + MARGIN_X:.3f}, bank rows at y {rows[0] + MARGIN_Y:.3f} and {rows[1] + MARGIN_Y:.3f}")
    report.append(f"pins {len(placed)}: " + ", ".join(f"{edge} {sum(row[1] == edge for row in placed)}" for edge in ("north", "south", "west")))
    (args.out / "floorplan.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
