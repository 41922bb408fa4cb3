"""Excerpts of a sign-off run's worst timing paths, one per mode and check, as reStructuredText.

Reads OUT/timing/MODE/CORNER/{setup,hold}.rpt of a `signoff run` and keeps the worst path of each report whole,
cell by cell from the clock source through the launch register and the data path to the endpoint, with the
capture clock's path, the required time and the slack. A report that is missing or holds no path is an error.

    python3 flow/path_excerpts.py build/signoff/hqs RUN > runs/RUN-paths.rst
"""
import re
import sys

CHECKS = (("SS", "setup"), ("FF", "hold"), ("SS", "hold"))
MODES = ("func", "bist", "shift")


def paths(text):
    for block in re.split(r"\n(?=Startpoint:)", text):
        match = re.search(r"(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block)
        if block.startswith("Startpoint") and match:
            yield float(match.group(1)), block.strip()


def main():
    out, run = sys.argv[1], sys.argv[2]
    title = f"Worst paths of the sign-off run on {run}, one per mode and check"
    lines = [title, "=" * len(title), "",
             f"Written by ``flow/path_excerpts.py`` from the sign-off run's timing reports (timing/MODE/CORNER/setup.rpt",
             "and hold.rpt): each worst path whole, clock and data, cell by cell. Times are in ns, capacitance in fF.",
             "Setup is read at SS, hold at FF and SS, with extracted parasitics.", ""]
    for mode in MODES:
        for corner, kind in CHECKS:
            name = f"{out}/timing/{mode}/{corner}/{kind}.rpt"
            found = sorted(paths(open(name).read()))
            if not found:
                sys.exit(f"path_excerpts: no path in {name}")
            slack, block = found[0]
            head = f"{mode} {corner} {kind}: worst {slack * 1000:.1f} ps"
            keep = []
            for line in block.split("\n"):
                keep.append(line.rstrip())
                if "slack (" in line:
                    break
            lines += [head, "-" * len(head), "", ".. code-block:: text", ""] + ["   " + l for l in keep] + [""]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
