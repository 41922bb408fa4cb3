# RELEASE 1.1 BENCH
# The bench and the model's own test on release 1.1 outside sign-off, from the patched copies that eco/design.json
# names, so that make eco1-sim runs what the sign-off run of signoff/hqs_eco1.toml runs.
ECO1_SIM_DIR = build/eco1/sim

.PHONY: eco1-sim eco1-model-test

eco1-sim: eco1-sources
	$(MAKE) --no-print-directory sim SIM_DESIGN=eco/design.json SIM_DIR=$(ECO1_SIM_DIR)

eco1-model-test: eco1-sources
	python3 $(ECO1_SRC)/model/test_hqs_ref.py
