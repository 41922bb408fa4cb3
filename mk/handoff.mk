# HAND-OFF, PHYSICAL VIEWS
# GDS, abstract LEF, netlist, SPEF per corner, pin order and the APB register map, from the final routed database, each read back as the
# integrator reads it. handoff-timing (mk/handoff_timing.mk) writes the Liberty and SDC views into the same folder.
HANDOFF_ODB ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_DEF ?= $(FLOW_RESULTS)/6_final.def
HANDOFF_GDS_IN ?= $(FLOW_RESULTS)/6_final.gds
HANDOFF_NETLIST_IN ?= $(FLOW_RESULTS)/6_final.v
HANDOFF_SPEF_DIR ?= build/signoff/hqs/parasitics
HANDOFF_OUT ?= build/handoff
HANDOFF_SPEF_CORNERS = SS TT FF
HANDOFF_LOGS = $(HANDOFF_OUT)/logs
HANDOFF_CHECKS ?= $(HANDOFF_OUT)/check
HANDOFF_SESSION_TIMEOUT ?= 1800

# Views
HANDOFF_GDS = $(HANDOFF_OUT)/gds/hqs.gds
HANDOFF_LEF = $(HANDOFF_OUT)/lef/hqs.lef
HANDOFF_NETLIST = $(HANDOFF_OUT)/netlist/hqs.v
HANDOFF_SPEF = $(HANDOFF_OUT)/spef/hqs_%s.spef
HANDOFF_PIN_ORDER = $(HANDOFF_OUT)/pins/hqs_pin_order.csv
HANDOFF_REGISTERS = $(HANDOFF_OUT)/registers/hqs_registers.csv
HANDOFF_REGISTERS_IN ?= doc/registers.csv

# Kit views that the integrator reads with ours
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/asap7
HANDOFF_TECH_LEF = $(HANDOFF_PLATFORM)/lef/asap7_tech_1x_201209.lef
HANDOFF_CELL_LEFS = $(foreach vt,L R SL,$(HANDOFF_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(FLOW_MACROS),$(HANDOFF_PLATFORM)/lef/$(macro).lef)
HANDOFF_LIBS = $(foreach vt,LVT RVT SLVT,$(addprefix $(HANDOFF_PLATFORM)/lib/NLDM/asap7sc7p5t_, \
	AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
	SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz)) \
	$(foreach macro,$(FLOW_MACROS),$(HANDOFF_PLATFORM)/lib/NLDM/$(macro).lib)
HANDOFF_LAYERS = $(HANDOFF_PLATFORM)/KLayout/asap7.lyt
HANDOFF_SIGNAL_TOP = M7
HANDOFF_SUPPLY_LAYERS = M8 M9

HANDOFF_OPENROAD = timeout $(HANDOFF_SESSION_TIMEOUT) openroad -no_init -no_splash -threads 1 -exit
HANDOFF_ODB_PYTHON = timeout $(HANDOFF_SESSION_TIMEOUT) openroad -python -exit -threads 1
HANDOFF_KLAYOUT = timeout $(HANDOFF_SESSION_TIMEOUT) $(FLOW_PYTHON)

# $(call handoff_step,LOG,COMMAND): runs one step into its log and notes its time. A failed step shows the end of
# its log.
define handoff_step
	@mkdir -p $(dir $(1))
	@start=$$(date +%s); ( $(2) ) > $(1) 2>&1; status=$$?; \
		echo "$(basename $(notdir $(1))): $$(( $$(date +%s) - start )) s, status $$status" | tee -a $(dir $(1))times.txt; \
		if [ $$status -ne 0 ]; then tail -n 20 $(1); echo "Error: see $(1)"; exit 1; fi
endef

.PHONY: handoff handoff-physical handoff-check handoff-check-lef handoff-check-gds handoff-check-netlist \
	handoff-check-spef handoff-selftest

handoff: handoff-timing
	$(MAKE) --no-print-directory handoff-physical
	$(MAKE) --no-print-directory handoff-check

# BUILD
# The netlist is the flow's final Verilog, which leaves out fillers, decaps and taps and has no supply ports.
HANDOFF_NETLIST_NOTE = // Written by OpenROAD write_verilog in the flow's final stage ($(notdir $(HANDOFF_NETLIST_IN))), without fillers, decaps and taps
handoff-physical:
	rm -rf $(HANDOFF_OUT)/gds $(HANDOFF_OUT)/lef $(HANDOFF_OUT)/netlist $(HANDOFF_OUT)/spef $(HANDOFF_OUT)/pins \
		$(HANDOFF_OUT)/registers $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF_OUT)/gds $(HANDOFF_OUT)/lef $(HANDOFF_OUT)/netlist $(HANDOFF_OUT)/spef $(HANDOFF_OUT)/pins \
		$(HANDOFF_OUT)/registers
	$(call handoff_step,$(HANDOFF_LOGS)/registers.log,cp $(HANDOFF_REGISTERS_IN) $(HANDOFF_REGISTERS))
	$(call handoff_step,$(HANDOFF_LOGS)/gds.log,cp $(HANDOFF_GDS_IN) $(HANDOFF_GDS))
	$(call handoff_step,$(HANDOFF_LOGS)/netlist.log,{ echo "$(HANDOFF_NETLIST_NOTE)"; cat $(HANDOFF_NETLIST_IN); } > $(HANDOFF_NETLIST))
	$(call handoff_step,$(HANDOFF_LOGS)/spef.log,$(foreach corner,$(HANDOFF_SPEF_CORNERS), \
		cp $(HANDOFF_SPEF_DIR)/$(corner).spef $(subst %s,$(corner),$(HANDOFF_SPEF)) &&) true)
	$(call handoff_step,$(HANDOFF_LOGS)/lef.log,HQS_HANDOFF_ODB=$(HANDOFF_ODB) HQS_HANDOFF_LEF=$(HANDOFF_LEF) \
		$(HANDOFF_OPENROAD) flow/handoff_lef.tcl)
	$(call handoff_step,$(HANDOFF_LOGS)/pin_order.log,$(HANDOFF_ODB_PYTHON) flow/pin_order.py -- --odb $(HANDOFF_ODB) \
		--csv $(HANDOFF_PIN_ORDER) --rst $(basename $(HANDOFF_PIN_ORDER)).rst)
	@ls -l $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_OUT)/spef/* $(HANDOFF_OUT)/pins/* $(HANDOFF_REGISTERS)

# READ-BACK CHECKS
# The abstract against the routed database in OpenROAD (tech LEF and abstract alone), the netlist linked with the
# kit's LEF and Liberty, each SPEF on that netlist, and the GDS and pin order against the final DEF in KLayout.
# Each check's log ends in a verdict line, and every check runs even when another fails.
HANDOFF_CHECK_ENV = HQS_HANDOFF_ODB=$(HANDOFF_ODB) HQS_HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) \
	HQS_HANDOFF_CELL_LEFS="$(HANDOFF_CELL_LEFS)" HQS_HANDOFF_LIBS="$(HANDOFF_LIBS)" \
	HQS_HANDOFF_TOP_SIGNAL=$(HANDOFF_SIGNAL_TOP) HQS_HANDOFF_SUPPLY_LAYERS="$(HANDOFF_SUPPLY_LAYERS)"

# $(call handoff_lef_check,LEF), $(call handoff_netlist_check,NETLIST), $(call handoff_spef_check,SPEF,CORNERS) with
# %s in SPEF for the corner, $(call handoff_gds_check,GDS,PIN_ORDER)
handoff_lef_check = HQS_HANDOFF_STEP=lef HQS_HANDOFF_LEF=$(1) $(HANDOFF_CHECK_ENV) $(HANDOFF_OPENROAD) flow/handoff_check.tcl
handoff_netlist_check = HQS_HANDOFF_STEP=netlist HQS_HANDOFF_NETLIST=$(1) $(HANDOFF_CHECK_ENV) \
	$(HANDOFF_OPENROAD) flow/handoff_check.tcl
handoff_spef_check = HQS_HANDOFF_STEP=spef HQS_HANDOFF_SPEF=$(1) HQS_HANDOFF_CORNERS="$(2)" \
	HQS_HANDOFF_NETLIST=$(HANDOFF_NETLIST) $(HANDOFF_CHECK_ENV) $(HANDOFF_OPENROAD) flow/handoff_check.tcl
handoff_gds_check = $(HANDOFF_KLAYOUT) flow/handoff_gds.py --gds $(1) --def $(HANDOFF_DEF) --tech-lef $(HANDOFF_TECH_LEF) \
	--layers $(HANDOFF_LAYERS) --macros $(FLOW_MACROS) --pin-order $(2) --supply-layers $(HANDOFF_SUPPLY_LAYERS)

# Two sessions of one thread each at a time
handoff-check:
	rm -rf $(HANDOFF_CHECKS)
	mkdir -p $(HANDOFF_CHECKS)
	@$(MAKE) --no-print-directory -k -j 2 handoff-check-spef handoff-check-netlist handoff-check-gds handoff-check-lef; \
		status=$$?; \
		grep -h '^\(FAIL\|NOTE\)' $(HANDOFF_CHECKS)/*.log; \
		grep -h '^HANDOFF CHECK' $(HANDOFF_CHECKS)/*.log; \
		exit $$status

# $(call handoff_verdict,LOG): the log ends in a passing verdict, so that a session that stops early fails.
handoff_verdict = @tail -n 1 $(1) | grep -q '^HANDOFF CHECK [a-z]* PASS$$' || { echo "Error: no passing verdict in $(1)"; exit 1; }

handoff-check-lef:
	$(call handoff_step,$(HANDOFF_CHECKS)/lef.log,$(call handoff_lef_check,$(HANDOFF_LEF)))
	$(call handoff_verdict,$(HANDOFF_CHECKS)/lef.log)

handoff-check-netlist:
	$(call handoff_step,$(HANDOFF_CHECKS)/netlist.log,$(call handoff_netlist_check,$(HANDOFF_NETLIST)))
	$(call handoff_verdict,$(HANDOFF_CHECKS)/netlist.log)

handoff-check-spef:
	$(call handoff_step,$(HANDOFF_CHECKS)/spef.log,$(call handoff_spef_check,$(HANDOFF_SPEF),$(HANDOFF_SPEF_CORNERS)))
	$(call handoff_verdict,$(HANDOFF_CHECKS)/spef.log)

handoff-check-gds:
	$(call handoff_step,$(HANDOFF_CHECKS)/gds.log,$(call handoff_gds_check,$(HANDOFF_GDS),$(HANDOFF_PIN_ORDER)))
	$(call handoff_verdict,$(HANDOFF_CHECKS)/gds.log)

# SELF-TEST
# Each case damages a copy of one view, and its check must fail with the line that names the damage. The good
# views must pass every check first.
HANDOFF_PHYSICAL_SELFTEST ?= $(HANDOFF_OUT)/selftest
HANDOFF_DAMAGE = $(HANDOFF_KLAYOUT) flow/handoff_damage.py

# $(call handoff_fails,CASE,COMMAND,FAIL LINE): COMMAND fails, and its log holds the FAIL line (a grep pattern).
define handoff_fails
	@! $(2) > $(HANDOFF_PHYSICAL_SELFTEST)/$(1).log 2>&1 \
		&& grep -q '$(strip $(3))' $(HANDOFF_PHYSICAL_SELFTEST)/$(1).log \
		&& grep -q '^HANDOFF CHECK .* FAIL' $(HANDOFF_PHYSICAL_SELFTEST)/$(1).log \
		&& echo "handoff-selftest: $(1) fails: $$(grep -m 1 '$(strip $(3))' $(HANDOFF_PHYSICAL_SELFTEST)/$(1).log)" \
		|| { echo "handoff-selftest: $(1) did not fail with '$(strip $(3))', see $(HANDOFF_PHYSICAL_SELFTEST)/$(1).log"; exit 1; }
endef

handoff-selftest: handoff-physical
	rm -rf $(HANDOFF_PHYSICAL_SELFTEST)
	mkdir -p $(HANDOFF_PHYSICAL_SELFTEST)
	$(MAKE) --no-print-directory handoff-check HANDOFF_CHECKS=$(HANDOFF_PHYSICAL_SELFTEST)/reference

	$(HANDOFF_DAMAGE) lef-move-pin $(HANDOFF_LEF) $(HANDOFF_PHYSICAL_SELFTEST)/moved_pin.lef --pin 'dsp_data[100]' --dx 0.048
	$(call handoff_fails,lef_moved_pin,$(call handoff_lef_check,$(HANDOFF_PHYSICAL_SELFTEST)/moved_pin.lef), \
		^FAIL lef/pins: dsp_data\[100\]: at M5)

	$(HANDOFF_DAMAGE) lef-drop-pin $(HANDOFF_LEF) $(HANDOFF_PHYSICAL_SELFTEST)/dropped_pin.lef --pin 'axi_wdata[7]'
	$(call handoff_fails,lef_dropped_pin,$(call handoff_lef_check,$(HANDOFF_PHYSICAL_SELFTEST)/dropped_pin.lef), \
		^FAIL lef/pins: axi_wdata\[7\]: in the database)

	$(HANDOFF_DAMAGE) lef-drop-layer $(HANDOFF_LEF) $(HANDOFF_PHYSICAL_SELFTEST)/no_m8_supply.lef --pin VDD --layer M8
	$(call handoff_fails,lef_no_m8_supply,$(call handoff_lef_check,$(HANDOFF_PHYSICAL_SELFTEST)/no_m8_supply.lef), \
		^FAIL lef/supply/VDD: no shape on M8)

	$(HANDOFF_DAMAGE) gds-clip $(HANDOFF_GDS) $(HANDOFF_PHYSICAL_SELFTEST)/shrunk.gds --dx 1.0
	$(call handoff_fails,gds_shrunk,$(call handoff_gds_check,$(HANDOFF_PHYSICAL_SELFTEST)/shrunk.gds,$(HANDOFF_PIN_ORDER)), \
		^FAIL gds/outline: the top cell)

	$(HANDOFF_DAMAGE) gds-move-pin $(HANDOFF_GDS) $(HANDOFF_PHYSICAL_SELFTEST)/moved_pin.gds --pin 'apb_pwdata[3]' --dy 0.048
	$(call handoff_fails,gds_moved_pin,$(call handoff_gds_check,$(HANDOFF_PHYSICAL_SELFTEST)/moved_pin.gds,$(HANDOFF_PIN_ORDER)), \
		^FAIL gds/labels: apb_pwdata\[3\]: label on M4)

	$(HANDOFF_DAMAGE) pin-order-move $(HANDOFF_PIN_ORDER) $(HANDOFF_PHYSICAL_SELFTEST)/moved_pin.csv --pin cpl_valid --dx 0.048
	$(call handoff_fails,pin_order_moved,$(call handoff_gds_check,$(HANDOFF_GDS),$(HANDOFF_PHYSICAL_SELFTEST)/moved_pin.csv), \
		^FAIL pin_order: cpl_valid)

	$(HANDOFF_DAMAGE) netlist-rename-port $(HANDOFF_NETLIST) $(HANDOFF_PHYSICAL_SELFTEST)/renamed_port.v --pin test_mode --name test_enable
	$(call handoff_fails,netlist_renamed_port,$(call handoff_netlist_check,$(HANDOFF_PHYSICAL_SELFTEST)/renamed_port.v), \
		^FAIL netlist/ports: test_enable: in the netlist)

	$(HANDOFF_DAMAGE) netlist-unknown-cell $(HANDOFF_NETLIST) $(HANDOFF_PHYSICAL_SELFTEST)/unknown_cell.v --name SDFHx1_ASAP7_75t_L
	$(call handoff_fails,netlist_unknown_cell,$(call handoff_netlist_check,$(HANDOFF_PHYSICAL_SELFTEST)/unknown_cell.v), \
		^FAIL netlist/link: link_design hqs stopped)

	$(HANDOFF_DAMAGE) spef-design $(subst %s,SS,$(HANDOFF_SPEF)) $(HANDOFF_PHYSICAL_SELFTEST)/design_SS.spef --name hqs_top
	$(call handoff_fails,spef_design,$(call handoff_spef_check,$(HANDOFF_PHYSICAL_SELFTEST)/design_%s.spef,SS), \
		^FAIL spef/SS/header)

	$(HANDOFF_DAMAGE) spef-drop-net $(subst %s,SS,$(HANDOFF_SPEF)) $(HANDOFF_PHYSICAL_SELFTEST)/dropped_net_SS.spef --name clk
	$(call handoff_fails,spef_dropped_net,$(call handoff_spef_check,$(HANDOFF_PHYSICAL_SELFTEST)/dropped_net_%s.spef,SS), \
		^FAIL spef/SS/annotation: clk)

	rm -f $(HANDOFF_PHYSICAL_SELFTEST)/*.gds $(HANDOFF_PHYSICAL_SELFTEST)/*.spef
	@echo "handoff-selftest: every damaged view failed its check, and the good views passed"
