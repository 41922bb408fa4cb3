#!/usr/bin/env bash
# usage: run.sh NETLIST CHAINS_CSV OUT_DIR
set -euo pipefail
netlist=$1
chains=$2
out=$3
here=$(dirname "$0")
mkdir -p "$out"
rm -f "$out/scan.log"

for input in "$netlist" "$chains"; do
  if [ ! -f "$input" ]; then
    echo "SCAN FAIL: $input is missing" | tee "$out/scan.log"
    exit 1
  fi
done

# CHAIN TABLE AND CELLS
python3 "$here/chains.py" "$chains" "$out/chains.svh"
"$here/../gates/cells.sh" "$out/cells"

# BUILD AND RUN
iverilog -g2012 -o "$out/hqs_scan" -s hqs_scan_tb -I "$out" tb/hqs_fault_pkg.sv "$netlist" "$out"/cells/*.v \
  models/fakeram_256x64.sv models/fakeram7_256x34.sv models/fakeregfile_64x64.sv "$here/hqs_scan_tb.sv" \
  > "$out/iverilog.log" 2>&1 || { tail -20 "$out/iverilog.log"; echo "SCAN FAIL: build" | tee "$out/scan.log"; exit 1; }
timeout 600 stdbuf -oL vvp -n "$out/hqs_scan" | tee "$out/scan.log"
[ "$(grep -E '^SCAN (PASS|FAIL)' "$out/scan.log" | tail -n 1)" = "SCAN PASS" ]
