"""Compare the hand-off views of two releases: LEF and pin order byte for byte, pin capacitances and every timing
arc of each Liberty view (largest difference of its table values, in ps or fF). Lists what differs and exits with
status 1 when a view is missing or cannot be read."""
import argparse
import filecmp
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("old", help="hand-off folder of the earlier release")
parser.add_argument("new", help="hand-off folder of the later release")
parser.add_argument("--tolerance", type=float, default=0.5, help="smallest difference that counts, ps or fF")
args = parser.parse_args()
old = pathlib.Path(args.old)
new = pathlib.Path(args.new)
failed = False

# LEF AND PIN ORDER
for name in ["lef/hqs.lef", "pins/hqs_pin_order.csv"]:
    if not (old / name).is_file() or not (new / name).is_file():
        print(f"MISSING {name}")
        failed = True
        continue
    print(f"{'SAME' if filecmp.cmp(old / name, new / name, shallow=False) else 'DIFFERENT'} {name}")


# LIBERTY
def arcs(path):
    """Pin capacitances and timing arcs of the one cell, each as a list of numbers."""
    text = path.read_text()
    found = {}
    for pin in re.finditer(r'pin\("([^"]+)"\)\s*\{(.*?)\n    \}', text, re.S):
        name, body = pin.groups()
        capacitance = re.search(r"capacitance : ([-0-9.e]+);", body)
        if capacitance:
            found[(name, "capacitance")] = [float(capacitance.group(1))]
        for timing in re.finditer(r"timing\(\) \{(.*?)\n      \}", body, re.S):
            block = timing.group(1)
            related = re.search(r'related_pin : "([^"]+)"', block)
            kind = re.search(r"timing_type : (\w+);", block)
            related = related.group(1) if related else "-"
            kind = kind.group(1) if kind else "combinational"
            for table, values in re.findall(r"(\w+)\([^)]*\) \{.*?values\(([^;]*)\);", block, re.S):
                numbers = [float(value) for value in re.findall(r"[-0-9.e]+", values)]
                found[(name, f"{related} {kind} {table}")] = numbers
    if not found:
        raise ValueError(f"no pin read from {path}")
    return found


views = sorted(path.name for path in (old / "lib").glob("hqs_*.lib"))
if not views:
    print("MISSING the earlier release's Liberty views")
    failed = True
for view in views:
    if not (new / "lib" / view).is_file():
        print(f"MISSING lib/{view}")
        failed = True
        continue
    try:
        before = arcs(old / "lib" / view)
        after = arcs(new / "lib" / view)
    except (ValueError, AttributeError) as error:
        print(f"UNREAD lib/{view}: {error}")
        failed = True
        continue
    changed = []
    for key in sorted(set(before) | set(after)):
        if key not in before or key not in after:
            changed.append((float("inf"), key))
            continue
        if len(before[key]) != len(after[key]):
            changed.append((float("inf"), key))
            continue
        difference = max(abs(a - b) for a, b in zip(before[key], after[key]))
        if difference >= args.tolerance:
            changed.append((difference, key))
    print(f"lib/{view}: {len(before)} arcs and capacitances, {len(changed)} differ by {args.tolerance} or more")
    for difference, (pin, arc) in sorted(changed, reverse=True)[:10]:
        print(f"  {pin} {arc}: {'added or removed' if difference == float('inf') else f'{difference:.2f}'}")
sys.exit(1 if failed else 0)
