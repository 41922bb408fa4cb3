#!/usr/bin/env bash
# usage: selftest.sh NETLIST CHAINS_CSV OUT_DIR
set -euo pipefail
netlist=$1
chains=$2
out=$3
here=$(dirname "$0")
mkdir -p "$out"

# BROKEN INPUTS
python3 "$here/break_chains.py" list "$chains" --out "$out/short_chain.csv"
python3 "$here/break_chains.py" netlist "$chains" --netlist "$netlist" --out "$out/crossed.v"

# The two runs go side by side, one thread each.
"$here/run.sh" "$netlist" "$out/short_chain.csv" "$out/short_chain" > "$out/short_chain.out" 2>&1 &
short_chain=$!
"$here/run.sh" "$out/crossed.v" "$chains" "$out/crossed" > "$out/crossed.out" 2>&1 &
crossed=$!

# VERDICT
# Each run must fail the scan check, on exactly the chains that were broken.
status=0
expect_failure() {
  local run=$1
  local job=$2
  local failing=$3
  local flagged
  if wait "$job"; then
    echo "scan-selftest: $run passed the scan check"
    status=1
    return
  fi
  flagged=$(grep -E '^scan: chain .*: FAIL$' "$out/$run/scan.log" | awk '{print $3}' | tr '\n' ' ' || true)
  grep -E '^scan: chain .*: FAIL$|^SCAN' "$out/$run/scan.log" || true
  if [ "$flagged" != "$failing " ] || ! grep -q '^SCAN FAIL' "$out/$run/scan.log"; then
    echo "scan-selftest: $run failed on chains '$flagged', expected '$failing '"
    status=1
    return
  fi
  echo "scan-selftest: $run fails as expected"
}

expect_failure short_chain $short_chain "3 15"
expect_failure crossed $crossed "2 9"
exit $status
