#!/usr/bin/env bash
# usage: run.sh NETLIST OUT_DIR [PLUSARGS]
set -euo pipefail
netlist=$1
out=$2
shift 2
here=$(dirname "$0")
mkdir -p "$out"
rm -f "$out/gates.log" "$out"/part*.log

if [ ! -f "$netlist" ]; then
  echo "GATES FAIL: $netlist is missing" | tee "$out/gates.log"
  exit 1
fi

# GRANT REGISTER PROBE
# Exactly one flop may carry the arbiter's grant_valid register.
flops=$(grep -E '^\s*(SDF|DFF)\w*\s+\\u_arbiter\.grant_valid\S*\s' "$netlist" | awk '{print $2}' || true)
if [ "$(echo "$flops" | grep -c .)" -ne 1 ]; then
  echo "GATES FAIL: expected one grant_valid flop in the arbiter, found: $flops" | tee "$out/gates.log"
  exit 1
fi
echo "assign grant_qn = dut.$flops .QN;" > "$out/probe.svh"

# CELLS AND BUILD
"$here/cells.sh" "$out/cells"
iverilog -g2012 -o "$out/hqs_gates" -s hqs_gates_tb -I "$out" tb/hqs_fault_pkg.sv "$netlist" "$out"/cells/*.v \
  models/fakeram_256x64.sv models/fakeram7_256x34.sv models/fakeregfile_64x64.sv "$here/hqs_gates_tb.sv" \
  > "$out/iverilog.log" 2>&1 || { tail -20 "$out/iverilog.log"; echo "GATES FAIL: build" | tee "$out/gates.log"; exit 1; }

# RUN
# By default two simulations share the 20 fault runs, one with the fault-free pass and one with the latency run.
# Plusargs give one simulation of their own. Each must end with GATES PASS; a crash or time-out ends without it.
if [ $# -gt 0 ]; then
  parts=(part1)
  timeout 900 stdbuf -oL vvp -n "$out/hqs_gates" "$@" > "$out/part1.log" 2>&1 || true
else
  parts=(part1 part2)
  timeout 900 stdbuf -oL vvp -n "$out/hqs_gates" +clean +first_macro=0 +last_macro=9 > "$out/part1.log" 2>&1 &
  first=$!
  timeout 900 stdbuf -oL vvp -n "$out/hqs_gates" +first_macro=10 +last_macro=19 +latency > "$out/part2.log" 2>&1 &
  second=$!
  wait $first || true
  wait $second || true
fi

# VERDICT
verdict="GATES PASS"
for part in "${parts[@]}"; do
  grep -v '^GATES PASS$' "$out/$part.log" | grep -v '\$finish called' >> "$out/gates.log" || true
  if [ "$(grep -E '^GATES (PASS|FAIL)' "$out/$part.log" | tail -n 1)" != "GATES PASS" ]; then
    verdict="GATES FAIL"
    echo "GATES FAIL: $part did not pass" >> "$out/gates.log"
  fi
done
echo "$verdict" >> "$out/gates.log"
cat "$out/gates.log"
[ "$verdict" = "GATES PASS" ]
