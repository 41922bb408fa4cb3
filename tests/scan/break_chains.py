#!/usr/bin/env python3
import argparse
import csv
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("kind", choices=["list", "netlist"])
parser.add_argument("chains", help="hqs_scan_chains.csv")
parser.add_argument("--netlist")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.chains, newline="") as listing:
    rows = list(csv.DictReader(listing))


def row_at(chain, position):
    for row in rows:
        if int(row["chain"]) == chain and int(row["position"]) == position:
            return row
    sys.exit(f"break_chains.py: no flop at chain {chain} position {position}")


# LIST WITH A SHORT CHAIN AND A WRONG PARITY
# Chain 3 loses its last flop, and chain 15's last flop counts one inversion too many.
if args.kind == "list":
    last_of_3 = max(int(row["position"]) for row in rows if row["chain"] == "3")
    rows.remove(row_at(3, last_of_3))
    last_of_15 = row_at(15, max(int(row["position"]) for row in rows if row["chain"] == "15"))
    last_of_15["inversions"] = str(int(last_of_15["inversions"]) + 1)
    with open(args.out, "w", newline="") as broken:
        writer = csv.DictWriter(broken, fieldnames=list(rows[0].keys()), lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    sys.exit(0)

# NETLIST WITH TWO FLOPS OF CHAINS 2 AND 9 EXCHANGED
# Their scan inputs are swapped, so each chain continues along the other one's tail.
with open(args.netlist) as netlist:
    text = netlist.read()
scan_inputs = {}
for chain, position in ((2, 100), (9, 300)):
    name = "\\" + row_at(chain, position)["instance"].replace("\\", "")
    instance = re.compile(r"^ \w+ " + re.escape(name) + r" +\((.*?)\);", re.M | re.S)
    found = instance.search(text)
    if not found:
        sys.exit(f"break_chains.py: {name} not in the netlist")
    pin = re.search(r"\.SI\(([^()]*)\)", found.group(1))
    scan_inputs[name] = (found.start(1) + pin.start(1), found.start(1) + pin.end(1), pin.group(1))
(first, second) = sorted(scan_inputs.values())
text = text[:first[0]] + second[2] + text[first[1]:second[0]] + first[2] + text[second[1]:]
with open(args.out, "w") as broken:
    broken.write(text)
