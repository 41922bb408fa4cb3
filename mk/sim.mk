# SIMULATION
# The RTL, bench files and runs come from the design description (SIM_DESIGN, release 1.0's design.json by
# default), so that make sim runs what sign-off runs.
SIM_DESIGN  ?= design.json
SIM_DIR     ?= build/sim
SIM_THREADS ?= 4
SIM_PERIOD  := $(shell python3 -c "import json; print(json.load(open('$(ROOT)/$(SIM_DESIGN)'))['clocks'][0]['period_ns'])")
SIM_RTL     := $(shell python3 -c "import json; print(' '.join(json.load(open('$(ROOT)/$(SIM_DESIGN)'))['files']))")
SIM_BENCH   := $(shell python3 -c "import json; print(' '.join(json.load(open('$(ROOT)/$(SIM_DESIGN)'))['bench']['files']))")
SIM_MODELS  := $(wildcard models/*.sv)
SIM_CASES   := $(wildcard tests/cases/*.hex)

.PHONY: sim sim-build model-test

sim-build: $(SIM_DIR)/hqs_tb

# The fault package goes first: the macro models read it.
$(SIM_DIR)/hqs_tb: $(SIM_RTL) $(SIM_BENCH) $(SIM_MODELS) $(SIM_DESIGN)
	mkdir -p $(SIM_DIR)
	verilator --binary --timing -Wno-fatal -j $(SIM_THREADS) --top-module hqs_tb -Mdir $(SIM_DIR)/obj \
	  -o ../hqs_tb $(filter %_fault_pkg.sv,$(SIM_BENCH)) $(SIM_MODELS) $(SIM_RTL) \
	  $(filter-out %_fault_pkg.sv,$(SIM_BENCH)) > $(SIM_DIR)/build.log 2>&1 || (tail -40 $(SIM_DIR)/build.log; exit 1)

# A run is named after its plusargs without a +cases folder. Every run must end with BENCH PASS; a crash, a time-out or any other last line fails it. Verilator's own run
# report (lines that start with '- ') follows the bench's last line and is left out.
sim: $(SIM_DIR)/hqs_tb $(SIM_CASES)
	@python3 -c "import json; [print(p) for p in json.load(open('$(SIM_DESIGN)'))['bench']['plusargs']]" \
	  > $(SIM_DIR)/runs.txt
	@failed=0; start=$$(date +%s.%N); \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/ *+cases=[^ ]*//; s/^+//; s/ +/,/g'); \
	  t0=$$(date +%s.%N); \
	  timeout 120 $(SIM_DIR)/hqs_tb $$args +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/$$name.log 2>&1; \
	  t1=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $(SIM_DIR)/$$name.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(SIM_DIR)/$$name.log; then verdict=pass; \
	  else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-26s %-5s %6.2f s  %s\n' "$$name" $$verdict $$(echo "$$t1 - $$t0" | bc) \
	    "$$(grep -h '^FIGURE' $(SIM_DIR)/$$name.log | tr '\n' ' ')"; \
	done < $(SIM_DIR)/runs.txt; \
	printf 'all runs: %.2f s\n' $$(echo "$$(date +%s.%N) - $$start" | bc); \
	[ $$failed -eq 0 ] || { echo "$$failed runs failed"; exit 1; }

model-test:
	python3 model/test_hqs_ref.py
