# RELEASE 1.1
# Release 1.1 is an ECO on release 1.0: the committed rtl/, tb/, model/ and tests/cases stay release 1.0's, and
# the patches in eco/ are applied to copies of them in ECO1_SRC. The test cases of the copy are generated again
# from the patched model.
ECO1 = build/eco1
ECO1_SRC = $(ECO1)/src
ECO1_PATCHES = $(sort $(wildcard eco/*.patch))

.PHONY: eco1-sources eco1-function-check eco1-synth eco1-layout eco1-signoff eco1-xprop eco1-image eco1-handoff-compare

eco1-sources:
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)/tests $(ECO1_SRC)/doc
	cp -r rtl tb model models $(ECO1_SRC)/
	cp -r tests/cases $(ECO1_SRC)/tests/
	cp doc/registers.csv $(ECO1_SRC)/doc/
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SRC) < $$patch || exit 1; done
	rm -f $(ECO1_SRC)/tests/cases/*.hex
	python3 $(ECO1_SRC)/model/hqs_ref.py $(ECO1_SRC)/tests/cases

# Release 1.1's lock, design and bench, for CI; coverage and mutants run in its sign-off run
eco1-function-check: eco1-sources
	signoff run signoff/hqs_eco1.toml --only lock,design,bench -j $(THREADS) --out build/signoff-ci/eco1

# REFERENCE NETLIST
# The patched RTL through the release's own synthesis settings, for the equivalence check of the ECO's netlist.
ECO1_SYNTH = $(ECO1)/synth
eco1-synth: eco1-sources
	rm -rf $(ECO1_SYNTH)
	$(MAKE) --no-print-directory -C $(ROOT) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/config.mk \
		WORK_HOME=$(ECO1_SYNTH) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" SKIP_REPORT_METRICS=1 \
		VERILOG_FILES="$$(python3 flow/design_files.py --root $(ROOT) --design eco/design.json)" \
		$(ECO1_SYNTH)/results/asap7/hqs/base/1_2_yosys.v

# LAYOUT
# On release 1.0's final database (make layout), in a work folder of its own: the change's gates added and placed
# with every other cell locked (flow/eco1_edit.tcl), every routed net held as fixed shapes so that only the changed
# nets are routed (flow/eco_hold_wires.py, flow/eco1_route.tcl), the held nets released, filler (flow/eco1_fill.tcl),
# then the release's finish stages and GDS. It runs again when its inputs' content changes (ECO1_DIGEST).
ECO1_FLOW = $(ECO1)/flow
ECO1_RESULTS = $(ECO1_FLOW)/results/asap7/hqs/base
ECO1_LOGS = $(ECO1_FLOW)/logs/asap7/hqs/base
ECO1_SCRIPTS = flow/eco1_edit.tcl flow/eco_hold_wires.py flow/eco1_route.tcl flow/eco1_fill.tcl
ECO1_DIGEST = $(ECO1)/layout.inputs
ECO1_FLOW_MAKE = $(MAKE) --no-print-directory -C $(ROOT) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(ECO1_FLOW) NUM_CORES=$(THREADS) \
	HQS_FLOORPLAN=$(ROOT)/$(FLOW_FLOORPLAN) DONT_USE_CELLS="$(FLOW_DONT_USE)" SKIP_REPORT_METRICS=1
ECO1_HOLD = openroad -python -exit -threads 1 flow/eco_hold_wires.py

$(ECO1_DIGEST): FORCE
	@mkdir -p $(ECO1)
	@digest="$$(sha1sum $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.sdc $(FLOW_RESULTS)/6_final.spef \
		$(ECO1_SCRIPTS))"; \
	if [ -f $@ ] && [ "$$digest" = "$$(cat $@)" ]; then echo "eco1 layout: inputs unchanged"; \
	else echo "$$digest" > $@; echo "eco1 layout: inputs changed"; fi

$(ECO1_RESULTS)/6_final.gds: $(ECO1_DIGEST)
	rm -rf $(ECO1_FLOW)
	mkdir -p $(ECO1_RESULTS) $(ECO1_LOGS) $(ECO1_FLOW)/reports/asap7/hqs/base $(ECO1_FLOW)/lib
	cp $(FLOW_FAST_LIBS) $(ECO1_FLOW)/lib/
	cp $(FLOW_RESULTS)/6_final.odb $(ECO1_RESULTS)/eco1_start.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO1_RESULTS)/eco1_start.sdc
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO1_RESULTS)/5_route.sdc
	$(ECO1_FLOW_MAKE) HQS_ECO1_INPUT=eco1_start.odb HQS_ECO1_SDC=eco1_start.sdc \
		HQS_ECO1_SPEF=$(ROOT)/$(FLOW_RESULTS)/6_final.spef RUN_SCRIPT=$(ROOT)/flow/eco1_edit.tcl \
		RUN_LOG_NAME_STEM=eco1_1_edit run
	$(ECO1_HOLD) hold --odb $(ECO1_RESULTS)/eco1_placed.odb --out $(ECO1_RESULTS)/eco1_held.odb \
		--nets $(ECO1_RESULTS)/eco1_held_nets.txt --freed $(ECO1_RESULTS)/eco1_freed_nets.txt --pins-of 'eco1_u_*' \
		> $(ECO1_LOGS)/eco1_2_hold.log 2>&1; status=$$?; cat $(ECO1_LOGS)/eco1_2_hold.log; exit $$status
	$(ECO1_FLOW_MAKE) HQS_ECO1_INPUT=eco1_held.odb HQS_ECO1_SDC=eco1_start.sdc HQS_ECO1_OUTPUT=eco1_routed_held.odb \
		RUN_SCRIPT=$(ROOT)/flow/eco1_route.tcl RUN_LOG_NAME_STEM=eco1_3_route run
	$(ECO1_HOLD) release --odb $(ECO1_RESULTS)/eco1_routed_held.odb --out $(ECO1_RESULTS)/eco1_routed.odb \
		--nets $(ECO1_RESULTS)/eco1_held_nets.txt > $(ECO1_LOGS)/eco1_4_release.log 2>&1; status=$$?; \
		cat $(ECO1_LOGS)/eco1_4_release.log; exit $$status
	$(ECO1_FLOW_MAKE) HQS_ECO1_INPUT=eco1_routed.odb HQS_ECO1_SDC=eco1_start.sdc \
		RUN_SCRIPT=$(ROOT)/flow/eco1_fill.tcl RUN_LOG_NAME_STEM=eco1_5_fill run
	$(ECO1_FLOW_MAKE) do-finish do-gds $(FLOW_FINISH_SKIP)

eco1-layout: layout
	$(MAKE) --no-print-directory $(ECO1_RESULTS)/6_final.gds

# SIGN-OFF
# As make signoff, on release 1.1: the sign-off run of signoff/hqs_eco1.toml and, beside it, the netlist
# simulations on the ECO's final netlist (with release 1.0's chains, which the ECO does not touch), the layout
# report, the read routes and the hand-off views, then the SPEF comparison.
ECO1_SIGNOFF_ARGS ?=
ECO1_POST = $(ECO1)/post
ECO1_SPEF_DIR = $(ECO1_POST)/parasitics
ECO1_NETSIM = $(ECO1)/netsim
ECO1_OWN = NETLIST=$(ECO1_RESULTS)/6_final.v CHAINS=$(FLOW_RESULTS)/hqs_scan_chains.csv NETSIM=$(ECO1_NETSIM)
ECO1_POST_VARS = ODB=$(ECO1_RESULTS)/6_final.odb SPEF_DIR=$(ECO1_SPEF_DIR) LAYOUT_OUT=$(ECO1)/layout/report \
	LAYOUT_JOBS=1 HANDOFF_ODB=$(ECO1_RESULTS)/6_final.odb HANDOFF_DEF=$(ECO1_RESULTS)/6_final.def \
	HANDOFF_GDS_IN=$(ECO1_RESULTS)/6_final.gds HANDOFF_NETLIST_IN=$(ECO1_RESULTS)/6_final.v \
	HANDOFF_SPEF_DIR=$(ECO1_SPEF_DIR) HANDOFF_OUT=$(ECO1)/handoff HANDOFF_JOBS=$(POST_JOBS) \
	HANDOFF_REGISTERS_IN=$(ECO1_SRC)/doc/registers.csv HANDOFF_EXTRA_SDC=constraints/hqs_eco1.sdc \
	LAYOUT_EXTRA_SDC=constraints/hqs_eco1.sdc
eco1-signoff: eco1-layout eco1-synth
	mkdir -p $(ECO1_NETSIM) $(ECO1_POST) $(ECO1_SPEF_DIR)
	for corner in SS TT FF; do ln -sfn $(ROOT)/$(ECO1_RESULTS)/6_final.spef $(ECO1_SPEF_DIR)/$$corner.spef; done
	rm -f $(ECO1_NETSIM)/status $(ECO1_POST)/status $(ECO1_POST)/ndr_status
	status=0; \
	{ $(MAKE) -k -j3 scan-sim gates-sim eco1-xprop $(ECO1_OWN) > $(ECO1_NETSIM)/checks.log 2>&1; \
	  echo $$? > $(ECO1_NETSIM)/status; \
	  $(MAKE) -k -j2 layout-report read-routes handoff $(ECO1_POST_VARS) > $(ECO1_POST)/checks.log 2>&1; \
	  echo $$? > $(ECO1_POST)/status; \
	  $(MAKE) eco1-ndr-spacing > $(ECO1_POST)/ndr_spacing.log 2>&1; \
	  echo $$? > $(ECO1_POST)/ndr_status; } & own=$$!; \
	signoff run signoff/hqs_eco1.toml -j $(THREADS) $(ECO1_SIGNOFF_ARGS) || status=1; \
	wait $$own; \
	cat $(ECO1_NETSIM)/checks.log $(ECO1_POST)/checks.log $(ECO1_POST)/ndr_spacing.log; \
	[ "$$(cat $(ECO1_NETSIM)/status)" = 0 ] || { status=1; echo "Error: a netlist simulation failed"; }; \
	[ "$$(cat $(ECO1_POST)/status)" = 0 ] || { status=1; echo "Error: the layout report, the read routes or the hand-off views failed"; }; \
	[ "$$(cat $(ECO1_POST)/ndr_status)" = 0 ] || { status=1; echo "Error: a rerouted net is closer to a clock wire than its rule allows"; }; \
	$(FLOW_PYTHON) flow/same_spef.py $(ECO1_SPEF_DIR) build/signoff/hqs-eco1/parasitics || status=1; \
	exit $$status

# NDR SPACING
# The nets that the ECO routed again, measured against the wires of the nets with a non-default rule (the clock
# tree's) in the ECO's final database (flow/ndr_spacing.py): on M3 and above each keeps the rule's spacing, and on
# every layer the layer's own. The selftest asks for twice the rule's spacing, which the routed nets do not keep
# everywhere, so the check must fail.
ECO1_NDR = openroad -python -exit -threads 1 flow/ndr_spacing.py --odb $(ECO1_RESULTS)/6_final.odb \
	--nets $(ECO1_RESULTS)/eco1_changed_nets.txt $(ECO1_RESULTS)/eco1_freed_nets.txt
.PHONY: eco1-ndr-spacing eco1-ndr-spacing-selftest
eco1-ndr-spacing:
	$(ECO1_NDR) --report $(ECO1)/ndr_spacing.txt

eco1-ndr-spacing-selftest:
	! $(ECO1_NDR) --rule-scale 2 > $(ECO1)/ndr_spacing_selftest.txt 2>&1
	grep -q "NDR SPACING FAIL" $(ECO1)/ndr_spacing_selftest.txt

# The four-state check on release 1.1's reference netlist
eco1-xprop:
	tests/xprop/run.sh $(ECO1_SYNTH)/results/asap7/hqs/base/1_2_yosys.v $(ECO1)/xprop/run

# The changed region: the ECO's gates, the macros and the rerouted nets alone
eco1-image:
	QT_QPA_PLATFORM=offscreen HQS_IMAGE_ODB=$(ECO1_RESULTS)/6_final.odb HQS_IMAGE=$(ROOT)/$(ECO1)/hqs_eco1.png \
		HQS_IMAGE_NETS="$(ECO1_RESULTS)/eco1_changed_nets.txt $(ECO1_RESULTS)/eco1_freed_nets.txt" \
		openroad -no_init -exit flow/eco1_image.tcl

# Release 1.1's hand-off views against release 1.0's (make handoff, or make signoff): LEF and pin order byte for
# byte, and each Liberty arc that moved by 0.5 ps or more
ECO1_HANDOFF_OLD ?= build/handoff
eco1-handoff-compare:
	$(FLOW_PYTHON) flow/handoff_compare.py $(ECO1_HANDOFF_OLD) $(ECO1)/handoff | tee $(ECO1)/handoff_compare.txt

# READ-BACK CHECK
# The router's first pass and its checker on release 1.0's final database, in a window at the ECO's gates
# (flow/readback_check.tcl, run readback-1), with the clock nets' non-default rules taken off for the read. The
# selftest keeps the rules, then puts an obstruction across a wire, and each must fail. Four threads and about
# 10 GB a run.
READBACK_WINDOW = 52 40 76 64
READBACK_RUN = HQS_READBACK_INPUT=$(FLOW_RESULTS)/6_final.odb HQS_READBACK_WINDOW="$(READBACK_WINDOW)" \
	openroad -no_init -threads 4 -exit flow/readback_check.tcl
.PHONY: readback-check readback-selftest
readback-check:
	HQS_READBACK_OUT=$(FLOW_WORK)/readback $(READBACK_RUN)

readback-selftest:
	mkdir -p $(FLOW_WORK)/readback-rules $(FLOW_WORK)/readback-short
	! HQS_READBACK_OUT=$(FLOW_WORK)/readback-rules HQS_READBACK_DAMAGE=rules $(READBACK_RUN) \
		> $(FLOW_WORK)/readback-rules/check.log 2>&1
	grep -q 'FAIL: [0-9]* markers after the incremental pass' $(FLOW_WORK)/readback-rules/check.log
	! HQS_READBACK_OUT=$(FLOW_WORK)/readback-short HQS_READBACK_DAMAGE=short $(READBACK_RUN) \
		> $(FLOW_WORK)/readback-short/check.log 2>&1
	grep -q "markers from the router's checker" $(FLOW_WORK)/readback-short/check.log
