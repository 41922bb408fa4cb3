#!/usr/bin/env python3
import argparse
import csv
import sys

CHAINS = 16

parser = argparse.ArgumentParser()
parser.add_argument("chains", help="hqs_scan_chains.csv")
parser.add_argument("out", help="SystemVerilog include to write")
args = parser.parse_args()

length = {}
inversions = {}
clock = {}
with open(args.chains, newline="") as listing:
    for row in csv.DictReader(listing):
        chain = int(row["chain"])
        position = int(row["position"])
        if position != length.get(chain, 0) + 1:
            sys.exit(f"chains.py: chain {chain} jumps to position {position}")
        if clock.setdefault(chain, row["clock"]) != row["clock"]:
            sys.exit(f"chains.py: chain {chain} mixes clocks {clock[chain]} and {row['clock']}")
        length[chain] = position
        inversions[chain] = int(row["inversions"])

if sorted(length) != list(range(CHAINS)):
    sys.exit(f"chains.py: chains {sorted(length)} listed, {CHAINS} expected")
for chain in range(CHAINS):
    if clock[chain] not in ("clk", "pclk"):
        sys.exit(f"chains.py: chain {chain} on unknown clock {clock[chain]}")

with open(args.out, "w") as table:
    table.write("initial begin\n")
    for chain in range(CHAINS):
        table.write(f"  chain_length[{chain}] = {length[chain]};\n")
        table.write(f"  chain_inverts[{chain}] = 1'b{inversions[chain] % 2};\n")
        table.write(f"  chain_on_pclk[{chain}] = 1'b{int(clock[chain] == 'pclk')};\n")
    table.write("end\n")
