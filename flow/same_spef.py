"""Check that two folders of CORNER.spef files hold the same parasitics.

The release chain's layout report and hand-off views read the flow's final extraction while the sign-off run
extracts the same database again; this compares the two, corner by corner, line by line, leaving out only the
*DATE line of the header. It prints one line per corner and a verdict, and exits with 1 on any difference or on a
missing or empty file.
"""
import argparse
import itertools
import os
import sys

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("used", help="folder of the SPEF files that the own checks read")
parser.add_argument("signoff", help="folder of the sign-off run's SPEF files")
parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
args = parser.parse_args()


def body(path):
    """The file's lines but its *DATE line."""
    with open(path, "rb") as spef:
        for line in spef:
            if not line.startswith(b"*DATE "):
                yield line


failed = False
for corner in args.corners:
    a = os.path.join(args.used, f"{corner}.spef")
    b = os.path.join(args.signoff, f"{corner}.spef")
    missing = [p for p in (a, b) if not os.path.isfile(p) or os.path.getsize(p) == 0]
    if missing:
        print(f"SPEF {corner}: missing or empty: {' '.join(missing)}")
        failed = True
        continue
    lines = 0
    for number, (x, y) in enumerate(itertools.zip_longest(body(a), body(b)), start=1):
        if x != y:
            print(f"SPEF {corner}: differs at body line {number}: {x!r} against {y!r}")
            failed = True
            break
        lines = number
    else:
        print(f"SPEF {corner}: {lines} lines equal but the date")

print("SPEF SAME FAIL" if failed else "SPEF SAME PASS")
sys.exit(1 if failed else 0)
