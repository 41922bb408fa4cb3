ROOT := $(CURDIR)
# One thread count for every stage of the release chain, so that its runs repeat: 12 of the 15 cores, and the
# detailed router's peak of about 37 GB at 12 threads (run eco-2) within the 48 GB.
THREADS = 12

.PHONY: all ci function-check early-check xprop xprop-selftest se-groups-test se-groups-selftest signoff same-spef-selftest release

all: finish

include $(sort $(wildcard mk/*.mk))

# CI
# Function checks on the RTL, beside the flow through global placement, the constraints on the placed database
# in every mode, the floorplan and scan targets and the four-state check, then the scan-enable grouping test and
# its selftest (a second or less), and release 1.2's lock, design and bench on the patched sources. CI places without timing and
# routability modes in a folder of its own: these checks read the floorplan, the chains and the constraints,
# and timing figures come from the release flow.
.PHONY: ci-flow
ci:
	$(MAKE) -j2 function-check ci-flow
	$(MAKE) se-groups-test se-groups-selftest eco2-function-check

ci-flow:
	$(MAKE) -j1 FLOW_WORK=build/ci/flow FLOW_QUICK=1 place early-check flow-check xprop

function-check:
	signoff run signoff/hqs.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff-ci/function

early-check: place
	signoff run signoff/hqs.toml --early $(FLOW_RESULTS)/3_3_place_gp.odb -j $(THREADS) --out build/signoff-ci/early

# SCAN-ENABLE GROUPING
# The leaf grouping of flow/scan_stitch.tcl on made-up flops; the selftest changes the procedure in two ways (group
# limit doubled, halving across the shorter side) and each must fail.
se-groups-test:
	tclsh tests/scan/se_groups.tcl

se-groups-selftest:
	mkdir -p build
	for mutant in limit axis; do \
		! tclsh tests/scan/se_groups.tcl $$mutant > build/se_groups_$$mutant.log 2>&1 || exit 1; \
		grep -q '^SE GROUPS FAIL' build/se_groups_$$mutant.log || exit 1; \
	done
	@echo "se-groups-selftest: both changed procedures failed the test"

# FOUR-STATE CHECK
# Icarus on the synthesised netlist with the kit's cell models; xprop-selftest shows the check fail
# when the resets are never applied.
xprop: synth
	tests/xprop/run.sh $(FLOW_RESULTS)/1_2_yosys.v build/xprop/run

xprop-selftest: synth
	! tests/xprop/run.sh $(FLOW_RESULTS)/1_2_yosys.v build/xprop/selftest +no_reset

# SIGN-OFF
# The whole sign-off run and, beside it, the project's own checks: first the netlist simulations, then the layout
# report, the read routes and the hand-off views. These read the final report's extraction of the final database
# (POST_SPEF_DIR, the same file for every corner, as the sign-off run writes it), so they need not wait for the
# sign-off run; after both, flow/same_spef.py checks that the sign-off run's extraction holds the same parasitics,
# line by line but for the date. Every check runs even when an earlier one fails, and the target fails if any did.
# POST_JOBS sessions of one thread run beside the sign-off run's THREADS. The recipe calls make, so make runs it
# even under -n: 'make -n signoff' starts the sign-off run.
SIGNOFF_ARGS ?=
POST_SPEF_DIR = build/post/parasitics
POST_JOBS = 4
signoff: layout
	mkdir -p build/netsim build/post $(POST_SPEF_DIR)
	for corner in SS TT FF; do ln -sfn $(ROOT)/$(FLOW_RESULTS)/6_final.spef $(POST_SPEF_DIR)/$$corner.spef; done
	rm -f build/netsim/status build/post/status
	status=0; \
	{ $(MAKE) -k -j3 xprop scan-sim gates-sim > build/netsim/checks.log 2>&1; echo $$? > build/netsim/status; \
	  $(MAKE) -k -j2 layout-report read-routes handoff SPEF_DIR=$(POST_SPEF_DIR) HANDOFF_SPEF_DIR=$(POST_SPEF_DIR) \
		HANDOFF_JOBS=$(POST_JOBS) LAYOUT_JOBS=1 > build/post/checks.log 2>&1; echo $$? > build/post/status; } & own=$$!; \
	signoff run signoff/hqs.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	wait $$own; \
	cat build/netsim/checks.log build/post/checks.log; \
	[ "$$(cat build/netsim/status)" = 0 ] || { status=1; echo "Error: a netlist simulation failed"; }; \
	[ "$$(cat build/post/status)" = 0 ] || { status=1; echo "Error: the layout report, the read routes or the hand-off views failed"; }; \
	$(FLOW_PYTHON) flow/same_spef.py $(POST_SPEF_DIR) build/signoff/hqs/parasitics || status=1; \
	exit $$status

# The SPEF comparison on three small files: equal but for the date passes, one changed value fails.
SAME_SPEF_SELFTEST = build/same-spef-selftest
same-spef-selftest:
	rm -rf $(SAME_SPEF_SELFTEST)
	mkdir -p $(SAME_SPEF_SELFTEST)/a $(SAME_SPEF_SELFTEST)/b
	for corner in SS TT FF; do \
		printf '*SPEF "ieee 1481-1999"\n*DATE "one"\n*D_NET n1 0.5\n*END\n' > $(SAME_SPEF_SELFTEST)/a/$$corner.spef; \
		printf '*SPEF "ieee 1481-1999"\n*DATE "two"\n*D_NET n1 0.5\n*END\n' > $(SAME_SPEF_SELFTEST)/b/$$corner.spef; done
	$(FLOW_PYTHON) flow/same_spef.py $(SAME_SPEF_SELFTEST)/a $(SAME_SPEF_SELFTEST)/b
	sed -i 's/0.5/0.6/' $(SAME_SPEF_SELFTEST)/b/TT.spef
	! $(FLOW_PYTHON) flow/same_spef.py $(SAME_SPEF_SELFTEST)/a $(SAME_SPEF_SELFTEST)/b
	@echo "same-spef-selftest: the comparison passed on equal files and failed on a changed value"

# RELEASE
# A release run compares its figures with the committed record (runs/signoff.csv) and fails in a run that also
# writes it. So the record comes first, from 'make signoff SIGNOFF_ARGS=--record' with runs/signoff.csv committed
# after it; this target then judges the same built layout against the release bars, in a folder of its own, so that
# the record run's reports stay in place.
release:
	signoff run signoff/hqs.toml -j $(THREADS) --release --out build/signoff-release/hqs
