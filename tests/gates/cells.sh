#!/usr/bin/env bash
# usage: cells.sh OUT_DIR
set -euo pipefail
out=$1
mkdir -p "$out"

# The kit ships Verilog for its RVT cells only; the L and SL cells share their function. empty.v holds the
# physical-only cells, should a netlist keep them.
# Flop and latch outputs get 10 ps, so that a flop behind a deeper clock buffer chain still samples the old value
# of its neighbour in a zero-delay simulation. The gates that only feed the timing checks' conditions are dropped,
# because Icarus ignores the checks and the gates cost a sixth of the run time.
for model in "$FLOW_HOME"/platforms/asap7/verilog/stdcell/{asap7sc7p5t_*_RVT_TT_*,empty}.v; do
  name=$(basename "$model" .v)
  sed -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #0.01 (\2, \3);/' \
      -e '/\/\/ Additional timing gates/,/^\s*specify/{/^\s*specify/!d}' "$model" > "$out/$name.v"
  for vt in L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$out/$name.v" > "$out/${name}_$vt.v"
  done
done

delayed=$(grep -c 'buf #0.01' "$out"/asap7sc7p5t_SEQ_RVT_*_L.v)
if [ "$delayed" -lt 20 ]; then
  echo "cells.sh: only $delayed flop and latch outputs delayed; the kit's models have changed" >&2
  exit 1
fi
