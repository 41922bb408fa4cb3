#!/usr/bin/env bash
# usage: selftest.sh NETLIST OUT_DIR
set -euo pipefail
netlist=$1
out=$2
here=$(dirname "$0")
mkdir -p "$out"

# CROSSED MACROS
# Bank 0's macros of slices 1 and 2 exchange names, so a stuck bit injected by name lands in the other macro and
# must raise the other BIST_FAIL bit. The latency limit is lowered below the design's 3 cycles.
python3 - "$netlist" "$out/crossed.v" <<'EOF'
import sys
text = open(sys.argv[1]).read()
names = [f" \\u_packet_store.g_bank[0].g_slice[{s}].u_collar.g_one_port.g_store.u_ram.u_macro " for s in (1, 2)]
if any(text.count(name) != 1 for name in names):
    sys.exit("gates-selftest: the macros of bank 0 slices 1 and 2 are not in the netlist")
text = text.replace(names[0], " SWAPPED ").replace(names[1], names[0]).replace(" SWAPPED ", names[1])
open(sys.argv[2], "w").write(text)
EOF

if "$here/run.sh" "$out/crossed.v" "$out/crossed" +first_macro=1 +last_macro=2 +latency +latency_limit=2 \
    > "$out/crossed.out" 2>&1; then
  echo "gates-selftest: the crossed netlist passed"
  exit 1
fi

# VERDICT
# The run must fail for the three planted reasons and no other.
grep '^GATES FAIL' "$out/crossed/gates.log" || true
expected=("BIST_FAIL 00004, expected 00002" "BIST_FAIL 00002, expected 00004" "grant to dsp_valid 3 cycles, limit 2")
status=0
for reason in "${expected[@]}"; do
  if ! grep -q "^GATES FAIL at cycle [0-9]*: $reason\$" "$out/crossed/gates.log"; then
    echo "gates-selftest: no failure '$reason'"
    status=1
  fi
done
if [ "$(grep -c '^GATES FAIL at cycle' "$out/crossed/gates.log")" -ne ${#expected[@]} ]; then
  echo "gates-selftest: other failures than the planted ones"
  status=1
fi
[ $status -eq 0 ] && echo "gates-selftest: the crossed netlist fails as expected"
exit $status
