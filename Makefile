ROOT := $(CURDIR)
# One thread count for every stage of the release chain, so that its runs repeat: 12 of the 15 cores, and the
# detailed router's peak of about 37 GB at 12 threads (run eco-2) within the 48 GB.
THREADS = 12

.PHONY: all ci function-check early-check xprop xprop-selftest signoff release

all: finish

include $(sort $(wildcard mk/*.mk))

# CI
# Function checks on the RTL, beside the flow through global placement, the constraints on the placed database
# in every mode, the floorplan and scan targets and the four-state check. CI places without timing and
# routability modes in a folder of its own: these checks read the floorplan, the chains and the constraints,
# and timing figures come from the release flow.
.PHONY: ci-flow
ci:
	$(MAKE) -j2 function-check ci-flow

ci-flow:
	$(MAKE) -j1 FLOW_WORK=build/ci/flow FLOW_QUICK=1 place early-check flow-check xprop

function-check:
	signoff run signoff/hqs.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff-ci/function

early-check: place
	signoff run signoff/hqs.toml --early $(FLOW_RESULTS)/3_3_place_gp.odb -j $(THREADS) --out build/signoff-ci/early

# FOUR-STATE CHECK
# Icarus on the synthesised netlist with the kit's cell models; xprop-selftest shows the check fail
# when the resets are never applied.
xprop: synth
	tests/xprop/run.sh $(FLOW_RESULTS)/1_2_yosys.v build/xprop/run

xprop-selftest: synth
	! tests/xprop/run.sh $(FLOW_RESULTS)/1_2_yosys.v build/xprop/selftest +no_reset

# SIGN-OFF
# The whole sign-off run, with the project's own netlist simulations beside it on one core each, then the layout
# report and the hand-off views, which read the run's extracted parasitics. Every check runs even when an earlier
# one fails, and the target fails if any did.
SIGNOFF_ARGS ?=
signoff: layout
	mkdir -p build/netsim
	status=0; \
	$(MAKE) -k -j3 xprop scan-sim gates-sim > build/netsim/checks.log 2>&1 & sims=$$!; \
	signoff run signoff/hqs.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	wait $$sims || { status=1; echo "Error: a netlist simulation failed"; }; \
	cat build/netsim/checks.log; \
	$(MAKE) -k -j3 layout-report read-routes handoff || status=1; \
	exit $$status

# RELEASE
# A release run compares its figures with the committed record (runs/signoff.csv) and fails in a run that also
# writes it. So the record comes first, from 'make signoff SIGNOFF_ARGS=--record' with runs/signoff.csv committed
# after it; this target then judges the same built layout against the release bars, in a folder of its own, so that
# the record run's parasitics, which the layout report and the hand-off views read, stay in place.
release:
	signoff run signoff/hqs.toml -j $(THREADS) --release --out build/signoff-release/hqs
