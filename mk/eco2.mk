# RELEASE 1.2
# Release 1.2 is an ECO on release 1.1: its sources are release 1.1's patched copies (make eco1-sources) with the
# patches in eco/eco2/ applied on top, in ECO2_SRC.
ECO2 = build/eco2
ECO2_SRC = $(ECO2)/src
ECO2_PATCHES = $(sort $(wildcard eco/eco2/*.patch))
ECO2_SIM_DIR = $(ECO2)/sim

.PHONY: eco2-sources eco2-sim

eco2-sources: eco1-sources
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2)
	cp -r $(ECO1_SRC) $(ECO2_SRC)
	for patch in $(ECO2_PATCHES); do patch -s -p1 -d $(ECO2_SRC) < $$patch || exit 1; done

# The bench outside sign-off, from the copies that eco/eco2/design.json names
eco2-sim: eco2-sources
	$(MAKE) --no-print-directory sim SIM_DESIGN=eco/eco2/design.json SIM_DIR=$(ECO2_SIM_DIR)

# A probe, not a test: release 1.2's bench with eco/eco2/probe/crossing.patch prints BIST_CYCLES after each pass,
# a BIST_CTRL read with the core up and in reset, and the wait states of every APB transfer; tb/probe_summary.py
# sums them up. The Interface specification's wait-state bound and the BIST_CYCLES value were read from it.
ECO2_PROBE = $(ECO2)/probe
.PHONY: eco2-probe
eco2-probe: eco2-sources
	rm -rf $(ECO2_PROBE)
	mkdir -p $(ECO2_PROBE)
	cp -r $(ECO2_SRC) $(ECO2_PROBE)/src
	patch -s -p1 -d $(ECO2_PROBE)/src < eco/eco2/probe/crossing.patch
	sed 's#$(ECO2_SRC)/#$(ECO2_PROBE)/src/#g' eco/eco2/design.json > $(ECO2_PROBE)/design.json
	$(MAKE) --no-print-directory sim SIM_DESIGN=$(ECO2_PROBE)/design.json SIM_DIR=$(ECO2_PROBE)/sim
	python3 tb/probe_summary.py $(ECO2_PROBE)/sim

# REFERENCE NETLIST
# The patched RTL through the release's own synthesis settings, for the equivalence check of the ECO's netlist.
ECO2_SYNTH = $(ECO2)/synth
.PHONY: eco2-synth
eco2-synth: eco2-sources
	rm -rf $(ECO2_SYNTH)
	$(MAKE) --no-print-directory -C $(ROOT) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/config.mk \
		WORK_HOME=$(ECO2_SYNTH) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" SKIP_REPORT_METRICS=1 \
		VERILOG_FILES="$$(python3 flow/design_files.py --root $(ROOT) --design eco/eco2/design.json)" \
		$(ECO2_SYNTH)/results/asap7/hqs/base/1_2_yosys.v

# LAYOUT
# On release 1.1's final database (make eco1-layout), in a work folder of its own, in the steps of release 1.1:
# the change's gates added and placed with every other cell locked (flow/eco2_edit.tcl, which also writes the
# scan chain list with the new register), every routed net held as fixed shapes so that only the changed nets are
# routed (flow/eco_hold_wires.py, flow/eco2_route.tcl), the held nets released, filler (flow/eco2_fill.tcl), then
# the release's finish stages and GDS. It runs again when its inputs' content changes (ECO2_DIGEST).
ECO2_BASE = $(ECO1_RESULTS)
ECO2_CHAINS_IN = $(FLOW_RESULTS)/hqs_scan_chains.csv
ECO2_FLOW = $(ECO2)/flow
ECO2_RESULTS = $(ECO2_FLOW)/results/asap7/hqs/base
ECO2_LOGS = $(ECO2_FLOW)/logs/asap7/hqs/base
ECO2_CHAINS = $(ECO2_RESULTS)/hqs_scan_chains.csv
ECO2_SCRIPTS = flow/eco2_edit.tcl flow/eco_hold_wires.py flow/eco2_route.tcl flow/eco2_fill.tcl
ECO2_DIGEST = $(ECO2)/layout.inputs
ECO2_FLOW_MAKE = $(MAKE) --no-print-directory -C $(ROOT) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(ECO2_FLOW) NUM_CORES=$(THREADS) \
	HQS_FLOORPLAN=$(ROOT)/$(FLOW_FLOORPLAN) DONT_USE_CELLS="$(FLOW_DONT_USE)" SKIP_REPORT_METRICS=1

$(ECO2_DIGEST): FORCE
	@mkdir -p $(ECO2)
	@digest="$$(sha1sum $(ECO2_BASE)/6_final.odb $(ECO2_BASE)/6_final.sdc $(ECO2_BASE)/6_final.spef \
		$(ECO2_CHAINS_IN) $(ECO2_SCRIPTS))"; \
	if [ -f $@ ] && [ "$$digest" = "$$(cat $@)" ]; then echo "eco2 layout: inputs unchanged"; \
	else echo "$$digest" > $@; echo "eco2 layout: inputs changed"; fi

$(ECO2_RESULTS)/6_final.gds: $(ECO2_DIGEST)
	rm -rf $(ECO2_FLOW)
	mkdir -p $(ECO2_RESULTS) $(ECO2_LOGS) $(ECO2_FLOW)/reports/asap7/hqs/base $(ECO2_FLOW)/lib
	cp $(FLOW_FAST_LIBS) $(ECO2_FLOW)/lib/
	cp $(ECO2_BASE)/6_final.odb $(ECO2_RESULTS)/eco2_start.odb
	cp $(ECO2_BASE)/6_final.sdc $(ECO2_RESULTS)/eco2_start.sdc
	cp $(ECO2_BASE)/6_final.sdc $(ECO2_RESULTS)/5_route.sdc
	$(ECO2_FLOW_MAKE) HQS_ECO2_INPUT=eco2_start.odb HQS_ECO2_SDC=eco2_start.sdc \
		HQS_ECO2_SPEF=$(ROOT)/$(ECO2_BASE)/6_final.spef HQS_ECO2_CHAINS_IN=$(ROOT)/$(ECO2_CHAINS_IN) \
		HQS_ECO2_CHAINS_OUT=$(ROOT)/$(ECO2_CHAINS) RUN_SCRIPT=$(ROOT)/flow/eco2_edit.tcl \
		RUN_LOG_NAME_STEM=eco2_1_edit run
	$(ECO1_HOLD) hold --odb $(ECO2_RESULTS)/eco2_placed.odb --out $(ECO2_RESULTS)/eco2_held.odb \
		--nets $(ECO2_RESULTS)/eco2_held_nets.txt --freed $(ECO2_RESULTS)/eco2_freed_nets.txt --pins-of 'eco2_u_*' \
		> $(ECO2_LOGS)/eco2_2_hold.log 2>&1; status=$$?; cat $(ECO2_LOGS)/eco2_2_hold.log; exit $$status
	$(ECO2_FLOW_MAKE) HQS_ECO2_INPUT=eco2_held.odb HQS_ECO2_SDC=eco2_start.sdc HQS_ECO2_OUTPUT=eco2_routed_held.odb \
		RUN_SCRIPT=$(ROOT)/flow/eco2_route.tcl RUN_LOG_NAME_STEM=eco2_3_route run
	$(ECO1_HOLD) release --odb $(ECO2_RESULTS)/eco2_routed_held.odb --out $(ECO2_RESULTS)/eco2_routed.odb \
		--nets $(ECO2_RESULTS)/eco2_held_nets.txt > $(ECO2_LOGS)/eco2_4_release.log 2>&1; status=$$?; \
		cat $(ECO2_LOGS)/eco2_4_release.log; exit $$status
	$(ECO2_FLOW_MAKE) HQS_ECO2_INPUT=eco2_routed.odb HQS_ECO2_SDC=eco2_start.sdc \
		RUN_SCRIPT=$(ROOT)/flow/eco2_fill.tcl RUN_LOG_NAME_STEM=eco2_5_fill run
	$(ECO2_FLOW_MAKE) do-finish do-gds $(FLOW_FINISH_SKIP)

.PHONY: eco2-layout
eco2-layout: eco1-layout
	$(MAKE) --no-print-directory $(ECO2_RESULTS)/6_final.gds

# SIGN-OFF
# As make eco1-signoff, on release 1.2: the sign-off run of signoff/hqs_eco2.toml and, beside it, the netlist
# simulations on the ECO's final netlist with the ECO's chain list, the four-state check on the reference netlist,
# the layout report (with the BIST select's paths in func), the read routes and the hand-off views, the NDR
# spacing of the rerouted nets, then the SPEF comparison.
ECO2_SIGNOFF_ARGS ?=
ECO2_POST = $(ECO2)/post
ECO2_SPEF_DIR = $(ECO2_POST)/parasitics
ECO2_NETSIM = $(ECO2)/netsim
ECO2_OWN = NETLIST=$(ECO2_RESULTS)/6_final.v CHAINS=$(ECO2_CHAINS) NETSIM=$(ECO2_NETSIM)
ECO2_POST_VARS = ODB=$(ECO2_RESULTS)/6_final.odb SPEF_DIR=$(ECO2_SPEF_DIR) LAYOUT_OUT=$(ECO2)/layout/report \
	LAYOUT_JOBS=1 HANDOFF_ODB=$(ECO2_RESULTS)/6_final.odb HANDOFF_DEF=$(ECO2_RESULTS)/6_final.def \
	HANDOFF_GDS_IN=$(ECO2_RESULTS)/6_final.gds HANDOFF_NETLIST_IN=$(ECO2_RESULTS)/6_final.v \
	HANDOFF_SPEF_DIR=$(ECO2_SPEF_DIR) HANDOFF_OUT=$(ECO2)/handoff HANDOFF_JOBS=$(POST_JOBS) \
	HANDOFF_REGISTERS_IN=$(ECO2_SRC)/doc/registers.csv HANDOFF_EXTRA_SDC=constraints/hqs_eco1.sdc \
	LAYOUT_EXTRA_SDC=constraints/hqs_eco1.sdc
.PHONY: eco2-signoff eco2-xprop eco2-function-check eco2-ndr-spacing eco2-ndr-spacing-selftest eco2-image \
	eco2-handoff-compare
eco2-signoff: eco2-layout eco2-synth
	mkdir -p $(ECO2_NETSIM) $(ECO2_POST) $(ECO2_SPEF_DIR)
	for corner in SS TT FF; do ln -sfn $(ROOT)/$(ECO2_RESULTS)/6_final.spef $(ECO2_SPEF_DIR)/$$corner.spef; done
	rm -f $(ECO2_NETSIM)/status $(ECO2_POST)/status $(ECO2_POST)/ndr_status
	status=0; \
	{ $(MAKE) -k -j3 scan-sim gates-sim eco2-xprop $(ECO2_OWN) > $(ECO2_NETSIM)/checks.log 2>&1; \
	  echo $$? > $(ECO2_NETSIM)/status; \
	  $(MAKE) -k -j2 layout-report read-routes handoff $(ECO2_POST_VARS) > $(ECO2_POST)/checks.log 2>&1; \
	  echo $$? > $(ECO2_POST)/status; \
	  $(MAKE) eco2-ndr-spacing > $(ECO2_POST)/ndr_spacing.log 2>&1; \
	  echo $$? > $(ECO2_POST)/ndr_status; } & own=$$!; \
	signoff run signoff/hqs_eco2.toml -j $(THREADS) $(ECO2_SIGNOFF_ARGS) || status=1; \
	wait $$own; \
	cat $(ECO2_NETSIM)/checks.log $(ECO2_POST)/checks.log $(ECO2_POST)/ndr_spacing.log; \
	[ "$$(cat $(ECO2_NETSIM)/status)" = 0 ] || { status=1; echo "Error: a netlist simulation failed"; }; \
	[ "$$(cat $(ECO2_POST)/status)" = 0 ] || { status=1; echo "Error: the layout report, the read routes or the hand-off views failed"; }; \
	[ "$$(cat $(ECO2_POST)/ndr_status)" = 0 ] || { status=1; echo "Error: a rerouted net is closer to a clock wire than its rule allows"; }; \
	$(FLOW_PYTHON) flow/same_spef.py $(ECO2_SPEF_DIR) build/signoff/hqs-eco2/parasitics || status=1; \
	exit $$status

# Release 1.2's lock, design and bench, for CI; coverage and mutants run in its sign-off run
eco2-function-check: eco2-sources
	signoff run signoff/hqs_eco2.toml --only lock,design,bench -j $(THREADS) --out build/signoff-ci/eco2

# The four-state check on release 1.2's reference netlist
eco2-xprop:
	tests/xprop/run.sh $(ECO2_SYNTH)/results/asap7/hqs/base/1_2_yosys.v $(ECO2)/xprop/run

# NDR SPACING
# As release 1.1's (mk/eco1.mk), on the nets that release 1.2's ECO routed again. The three clock nets among them
# are leaves of the tree, which carry no non-default rule, so they are measured as the other rerouted nets are.
ECO2_NDR = openroad -python -exit -threads 1 flow/ndr_spacing.py --odb $(ECO2_RESULTS)/6_final.odb \
	--nets $(ECO2_RESULTS)/eco2_changed_nets.txt $(ECO2_RESULTS)/eco2_freed_nets.txt
eco2-ndr-spacing:
	$(ECO2_NDR) --report $(ECO2)/ndr_spacing.txt

eco2-ndr-spacing-selftest:
	! $(ECO2_NDR) --rule-scale 2 > $(ECO2)/ndr_spacing_selftest.txt 2>&1
	grep -q "NDR SPACING FAIL" $(ECO2)/ndr_spacing_selftest.txt

# The changed region: the ECO's cells, the macros and the rerouted nets alone
eco2-image:
	QT_QPA_PLATFORM=offscreen HQS_IMAGE_ODB=$(ECO2_RESULTS)/6_final.odb HQS_IMAGE=$(ROOT)/$(ECO2)/hqs_eco2.png \
		HQS_IMAGE_NETS="$(ECO2_RESULTS)/eco2_changed_nets.txt $(ECO2_RESULTS)/eco2_freed_nets.txt" \
		HQS_IMAGE_CELLS="eco2_u_* u_apb_regs.p_busy*" openroad -no_init -exit flow/eco1_image.tcl

# Release 1.2's hand-off views against release 1.1's (make eco1-signoff at the commit that the README names)
ECO2_HANDOFF_OLD ?= $(ECO1)/handoff
eco2-handoff-compare:
	$(FLOW_PYTHON) flow/handoff_compare.py $(ECO2_HANDOFF_OLD) $(ECO2)/handoff | tee $(ECO2)/handoff_compare.txt
