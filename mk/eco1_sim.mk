# RELEASE 1.1 BENCH
# The bench and the model's own test on release 1.1 outside sign-off, from the patched copies that eco/design.json
# names, so that make eco1-sim runs what the sign-off run of signoff/hqs_eco1.toml runs.
ECO1_SIM_DIR = build/eco1/sim
ECO1_SIM_PERIOD = $(shell python3 -c "import json; print(json.load(open('eco/design.json'))['clocks'][0]['period_ns'])")
ECO1_SIM_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('eco/design.json'))['files']))")
ECO1_SIM_BENCH = $(shell python3 -c "import json; print(' '.join(json.load(open('eco/design.json'))['bench']['files']))")

.PHONY: eco1-sim eco1-model-test

# The fault package goes first: the macro models read it. A run is named without its +cases folder.
eco1-sim: eco1-sources
	mkdir -p $(ECO1_SIM_DIR)
	verilator --binary --timing -Wno-fatal -j $(SIM_THREADS) --top-module hqs_tb -Mdir $(ECO1_SIM_DIR)/obj \
	  -o ../hqs_tb $(filter %_fault_pkg.sv,$(ECO1_SIM_BENCH)) $(SIM_MODELS) $(ECO1_SIM_RTL) \
	  $(filter-out %_fault_pkg.sv,$(ECO1_SIM_BENCH)) > $(ECO1_SIM_DIR)/build.log 2>&1 \
	  || (tail -40 $(ECO1_SIM_DIR)/build.log; exit 1)
	@python3 -c "import json; [print(p) for p in json.load(open('eco/design.json'))['bench']['plusargs']]" \
	  > $(ECO1_SIM_DIR)/runs.txt
	@failed=0; start=$$(date +%s.%N); \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/ *+cases=[^ ]*//; s/^+//; s/ +/,/g'); \
	  t0=$$(date +%s.%N); \
	  timeout 120 $(ECO1_SIM_DIR)/hqs_tb $$args +period_ns=$(ECO1_SIM_PERIOD) > $(ECO1_SIM_DIR)/$$name.log 2>&1; \
	  t1=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $(ECO1_SIM_DIR)/$$name.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(ECO1_SIM_DIR)/$$name.log; then verdict=pass; \
	  else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-26s %-5s %6.2f s  %s\n' "$$name" $$verdict $$(echo "$$t1 - $$t0" | bc) \
	    "$$(grep -h '^FIGURE' $(ECO1_SIM_DIR)/$$name.log | tr '\n' ' ')"; \
	done < $(ECO1_SIM_DIR)/runs.txt; \
	printf 'all runs: %.2f s\n' $$(echo "$$(date +%s.%N) - $$start" | bc); \
	[ $$failed -eq 0 ] || { echo "$$failed runs failed"; exit 1; }

eco1-model-test: eco1-sources
	python3 $(ECO1_SRC)/model/test_hqs_ref.py
