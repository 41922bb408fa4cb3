# FLOW SETTINGS
FLOW_WORK ?= build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/hqs/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/hqs/base
FLOW_FLOORPLAN = $(FLOW_WORK)/floorplan
# The frozen outline: a 306.72 x 153.36 um core in a 311.04 x 155.52 um die, 2:1, derived at RTL freeze (plan,
# section Status). FLOW_CORE= (empty) derives an outline from the synthesized cell area instead.
FLOW_CORE ?= 306.72 153.36
FLOW_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
FLOW_QUICK ?=
# The platform overwrites DONT_USE_CELLS in its own config, so it is given here. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
# The ORFS metrics report at the end of each stage (report_metrics), which the stage targets keep for reading a
# stage; the release layout leaves them out (FLOW_METRICS empty, below).
FLOW_METRICS ?= 1
FLOW_MAKE = $(MAKE) --no-print-directory -C $(ROOT) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(THREADS) \
	HQS_FLOORPLAN=$(ROOT)/$(FLOW_FLOORPLAN) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	$(if $(FLOW_QUICK),GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0) $(if $(FLOW_METRICS),,SKIP_REPORT_METRICS=1)

.PHONY: synth floorplan place cts route finish layout eco-route-selftest eco eco-spef eco-round eco-swap eco-swap-round eco-split eco-split-round flow-check ir-estimate bumps flow-image flow-image-final

# MACRO VIEWS FOR THE FAST CORNER
FLOW_MACROS = fakeram_256x64 fakeram7_256x34 fakeregfile_64x64
FLOW_FAST_LIBS = $(foreach macro,$(FLOW_MACROS),$(FLOW_WORK)/lib/$(macro)_fast.lib)

$(FLOW_WORK)/lib/%_fast.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	mkdir -p $(dir $@)
	sed 's/^library *(\(.*\))/library(\1_fast)/' $< > $@

# SYNTHESIS
synth: $(FLOW_FAST_LIBS)
	$(FLOW_MAKE) synth

# FLOORPLAN
# floorplan.py rewrites only the files whose text changed, so the flow reruns only the stages that they feed.
$(FLOW_FLOORPLAN)/outline.mk: synth
	$(FLOW_PYTHON) flow/floorplan.py --netlist $(FLOW_RESULTS)/1_2_yosys.v --stat $(FLOW_REPORTS)/synth_stat.txt \
		$(if $(FLOW_CORE),--core $(FLOW_CORE)) --out $(FLOW_FLOORPLAN)

floorplan: $(FLOW_FLOORPLAN)/outline.mk
	$(FLOW_MAKE) floorplan

# PLACEMENT, through global placement with the chains stitched
place: floorplan
	$(FLOW_MAKE) 3_3_place_gp

cts: floorplan
	$(FLOW_MAKE) cts

route: floorplan
	$(FLOW_MAKE) route

finish: floorplan
	$(FLOW_MAKE) finish

# RELEASE LAYOUT
# The signed-off layout from committed files alone: the flow through detailed route and filler, the flavor-swap
# round on the routed database (flow/eco_swap.tcl: no cell moves and no wire, so the router's wiring stands), then
# the finish stages from its result. The round runs again when its inputs' content changes (FLOW_SWAP_DIGEST,
# below). The release layout leaves out the ORFS metrics reports of every stage and the final report's drop
# analysis (FLOW_FINISH_SKIP): the sign-off run times, powers and drop-analyses the final database in every mode
# and corner, and the metrics change no cell (from rel-6's placed database the tree stage wrote the same database
# with and without them, 5 min sooner without). In the release chain of run rel-5 the final report's metrics and
# drop analysis took about 9 of its 11 min. The final report still writes the final database, DEF, netlist and
# extracted SPEF.
FLOW_FILLED = $(FLOW_RESULTS)/5_3_fillcell.odb
FLOW_SWAPPED = $(FLOW_RESULTS)/5_5_swap.odb
FLOW_FINISH_SKIP = PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES=
FLOW_SWAP_SCRIPTS = flow/eco_swap.tcl flow/eco_skew.tcl flow/eco_slew.tcl flow/eco_state.tcl flow/eco_extract.tcl
layout: FLOW_METRICS =
layout: floorplan
	$(FLOW_MAKE) $(FLOW_FILLED) $(FLOW_RESULTS)/5_route.sdc
	$(MAKE) --no-print-directory $(FLOW_SWAPPED)
	$(FLOW_MAKE) finish $(FLOW_FINISH_SKIP)

# The swap round's inputs by content: the router's filled database, the round's scripts and its margins. Their
# digest is rewritten only when it changes, and the round runs, its result replacing the routed database, when the
# digest is newer than the result. No recipe line that calls make does anything else, so make -n changes nothing.
FLOW_SWAP_DIGEST = $(FLOW_RESULTS)/5_5_swap.inputs
FLOW_SWAP_SETTINGS = ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	ECO_SKEW_GUARD=$(ECO_SKEW_GUARD) ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) ECO_HOLD_SETUP_ROOM=$(ECO_HOLD_SETUP_ROOM)
.PHONY: FORCE
$(FLOW_SWAP_DIGEST): FORCE
	@digest="$$(sha1sum $(FLOW_FILLED) $(FLOW_SWAP_SCRIPTS); echo '$(FLOW_SWAP_SETTINGS)')"; \
	if [ -f $@ ] && [ "$$digest" = "$$(cat $@)" ]; then echo "swap round: inputs unchanged"; \
	else echo "$$digest" > $@; echo "swap round: inputs changed"; fi

$(FLOW_SWAPPED): $(FLOW_SWAP_DIGEST)
	$(MAKE) eco-swap-round
	cp $@ $(FLOW_RESULTS)/5_route.odb

# ECO ROUND
# Extracts the routed database in a session of its own (flow/eco_extract.tcl), then repairs it against those
# parasitics (flow/eco.tcl): port-register skew, slew and capacitance with a margin in percent, one buffer on each
# net still over its slew limit, setup and hold with margins in ps. It routes the changed nets and finishes again
# from the result. It starts from the routed, filled database. ECO_DRY=1 stops the round before detailed routing
# and writes nothing.
ECO_SETUP_MARGIN ?= 10
ECO_HOLD_MARGIN ?= 10
ECO_SLEW_MARGIN ?= 5
ECO_SKEW_GUARD ?= 6
# Clock-pin slew threshold of the swap round at the slow corner, in ps (flow/eco_swap.tcl)
ECO_CLOCK_SLEW ?= 68
# Setup slack in ps that a cell's output needs before the swap round's hold step makes it one flavor slower
ECO_HOLD_SETUP_ROOM ?= 25
ECO_DRY ?= 0
# ECO_ROUTE=steps routes the changed nets one router pass at a time (flow/eco_route.tcl), with at most
# ECO_ROUTE_PASSES passes around the markers after the incremental one.
ECO_ROUTE ?=
ECO_ROUTE_PASSES ?= 28
ECO_SPEF = $(ROOT)/$(FLOW_WORK)/eco/routed.spef
ECO_RUN = $(FLOW_MAKE) HQS_ECO_SPEF=$(ECO_SPEF) HQS_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	HQS_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) HQS_ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
	HQS_ECO_SKEW_GUARD=$(ECO_SKEW_GUARD) HQS_ECO_DRY=$(ECO_DRY) HQS_ECO_ROUTE=$(ECO_ROUTE) \
	HQS_ECO_ROUTE_PASSES=$(ECO_ROUTE_PASSES) RUN_SCRIPT=$(ROOT)/flow/eco.tcl
eco-spef:
	$(FLOW_MAKE) HQS_ECO_SPEF=$(ECO_SPEF) RUN_SCRIPT=$(ROOT)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract run

eco-round: eco-spef
	$(ECO_RUN) HQS_ECO_INPUT=5_3_fillcell.odb HQS_ECO_STEPS="skew design split setup hold" \
		HQS_ECO_OUTPUT=5_4_eco.odb RUN_LOG_NAME_STEM=5_4_eco run

eco: eco-round
	cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_route.odb
	$(FLOW_MAKE) do-finish do-gds

# Flavor swaps alone (flow/eco_swap.tcl): no wire moves, so no routing, and the extraction stays exact.
eco-swap-round: eco-spef
	$(FLOW_MAKE) HQS_ECO_SPEF=$(ECO_SPEF) HQS_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
		HQS_ECO_SKEW_GUARD=$(ECO_SKEW_GUARD) HQS_ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) \
		HQS_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) HQS_ECO_HOLD_SETUP_ROOM=$(ECO_HOLD_SETUP_ROOM) \
		RUN_SCRIPT=$(ROOT)/flow/eco_swap.tcl RUN_LOG_NAME_STEM=5_5_swap run

eco-swap: eco-swap-round
	cp $(FLOW_RESULTS)/5_5_swap.odb $(FLOW_RESULTS)/5_route.odb
	$(FLOW_MAKE) do-finish do-gds

# The release's ECO: the flavor swaps, then one buffer on each net that is still over its slew limit, with only
# the changed nets routed again (flow/eco.tcl, step split), then the finish stages.
eco-split-round: eco-swap-round
	$(ECO_RUN) HQS_ECO_INPUT=5_5_swap.odb HQS_ECO_STEPS=split HQS_ECO_OUTPUT=5_6_split.odb \
		HQS_ECO_ROUTE=steps RUN_LOG_NAME_STEM=5_6_split run

eco-split: eco-split-round
	cp $(FLOW_RESULTS)/5_6_split.odb $(FLOW_RESULTS)/5_route.odb
	$(FLOW_MAKE) do-finish do-gds

# The stepped route's failure branch, on a window of the routed database with an obstruction over one cell's pins
# (flow/eco_route_selftest.tcl). The route must stop with the router's markers left.
ECO_SELFTEST_LOG = $(FLOW_WORK)/logs/asap7/hqs/base/eco_route_selftest.log
eco-route-selftest:
	! $(FLOW_MAKE) RUN_SCRIPT=$(ROOT)/flow/eco_route_selftest.tcl RUN_LOG_NAME_STEM=eco_route_selftest run
	grep -q 'router markers left after 0 marker passes' $(ECO_SELFTEST_LOG)
	! grep -q 'ended without an error' $(ECO_SELFTEST_LOG)
	@echo "eco-route-selftest: the stepped route failed on the damaged database"

# CHECKS AND ESTIMATES
flow-check:
	openroad -python -exit -threads $(THREADS) flow/check_floorplan.py -- --odb $(FLOW_RESULTS)/3_3_place_gp.odb \
		--results $(FLOW_RESULTS) --config flow/config.mk --orientation flow/macro_orientation.csv

bumps:
	openroad -python -exit flow/bumps.py -- --odb $(FLOW_RESULTS)/2_floorplan.odb --out $(FLOW_WORK)/power

ir-estimate: bumps
	$(FLOW_MAKE) HQS_IR_ODB=$(ROOT)/$(FLOW_RESULTS)/2_floorplan.odb HQS_IR_OUT=$(ROOT)/$(FLOW_WORK)/power \
		RUN_SCRIPT=$(ROOT)/flow/ir_estimate.tcl RUN_LOG_NAME_STEM=ir_estimate run

flow-image:
	QT_QPA_PLATFORM=offscreen HQS_IMAGE_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb HQS_IMAGE=$(ROOT)/$(FLOW_WORK)/hqs_placed.png \
		openroad -no_init -exit flow/image.tcl

# The routed block, and the store with its channels
flow-image-final:
	QT_QPA_PLATFORM=offscreen HQS_IMAGE_ODB=$(FLOW_RESULTS)/6_final.odb HQS_IMAGE=$(ROOT)/$(FLOW_WORK)/hqs_routed.png \
		HQS_IMAGE_STORE=$(ROOT)/$(FLOW_WORK)/hqs_store.png openroad -no_init -exit flow/image.tcl

# Any other target of the flow, such as flow-gui_3_3_place_gp
flow-%:
	$(FLOW_MAKE) $*
