"""Router markers against local cell density and pin density, in squares over the core.

Reads a routed database and the detailed router's marker reports (-output_drc with -drc_report_iter_step), and
prints, for each report, the markers by type and layer and the squares that hold most of them; then, for every
square with enough free area, the markers of the first report, the standard cells, their signal pins, the hold
buffers, the cell area and the free area (the square less the macros and their halos).

Run as: openroad -python -exit flow/marker_density.py -- --odb ROUTED.odb --report R1 [R2 ...] [--square 20]
"""
import argparse
import collections
import re
import statistics
import sys

import odb  # noqa: F401  (loads the database bindings)
import openroad

HALO = 2.0
MARKER = re.compile(r"violation type: (.+?)\n\s+srcs:.*\n\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)")


def markers(path):
    text = open(path).read()
    found = [(m[1], (float(m[2]) + float(m[4])) / 2, (float(m[3]) + float(m[5])) / 2, m[6]) for m in MARKER.finditer(text)]
    if text.count("violation type:") != len(found):
        sys.exit(f"{path}: {text.count('violation type:')} markers, {len(found)} parsed")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--report", nargs="+", required=True)
    parser.add_argument("--square", type=float, default=20.0)
    parser.add_argument("--min-free", type=float, default=50.0, help="um2 of free area for a square to be listed")
    args = parser.parse_args(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:])
    size = args.square

    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()

    def square(x, y):
        return int(x // size), int(y // size)

    first = None
    for path in args.report:
        found = markers(path)
        counts = collections.Counter(square(x, y) for _, x, y, _ in found)
        kinds = collections.Counter((kind, layer) for kind, _, _, layer in found)
        print(f"{path}: {len(found)} markers; by type and layer {kinds.most_common(6)}")
        print("  squares with most: " + ", ".join(f"({k[0] * size:.0f}, {k[1] * size:.0f}) {n}" for k, n in counts.most_common(8)))
        if first is None:
            first = counts

    area, pins, cells, hold = (collections.Counter() for _ in range(4))
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        if master.isBlock():
            macros.append((box.xMin() / dbu - HALO, box.yMin() / dbu - HALO, box.xMax() / dbu + HALO, box.yMax() / dbu + HALO))
            continue
        if master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        key = square((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)
        area[key] += master.getWidth() * master.getHeight() / dbu / dbu
        pins[key] += sum(1 for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND"))
        cells[key] += 1
        hold[key] += inst.getName().startswith("hold")

    def free(key):
        x0, y0 = key[0] * size, key[1] * size
        left = size * size
        for bx0, by0, bx1, by1 in macros:
            left -= max(0.0, min(x0 + size, bx1) - max(x0, bx0)) * max(0.0, min(y0 + size, by1) - max(y0, by0))
        return left

    rows = []
    for key in cells:
        room = free(key)
        if room >= args.min_free:
            rows.append((first.get(key, 0), key, cells[key], pins[key], hold[key], area[key], room))
    rows.sort(reverse=True)
    print("square (um)  markers  cells  pins  hold  cell um2  free um2  density  pins/um2")
    for n, key, c, p, h, a, room in rows[:12]:
        print(f"({key[0] * size:.0f}, {key[1] * size:.0f})  {n}  {c}  {p}  {h}  {a:.1f}  {room:.0f}  {a / room:.2f}  {p / room:.2f}")
    print(f"median over {len(rows)} squares: density {statistics.median(r[5] / r[6] for r in rows):.2f}, "
          f"pins/um2 {statistics.median(r[3] / r[6] for r in rows):.2f}")


main()
