# LAYOUT REPORT
# SPEF_DIR holds one CORNER.spef a corner, as the sign-off run extracts them. An empty SPEF_DIR estimates the wires
# from placement, for a database before routing.
ODB ?= $(FLOW_RESULTS)/6_final.odb
SPEF_DIR ?= build/signoff/hqs/parasitics
LAYOUT_OUT ?= build/layout/report
LAYOUT_MODES ?= func bist shift
LAYOUT_CORNERS ?= SS TT FF
LAYOUT_CLOCKS = clk pclk
LAYOUT_SLVT_PCT ?= 35
LAYOUT_UTILIZATION_PCT = 56
# ASAP7: a port register lies within 5% of the period or 30 ps of the mean arrival, whichever is larger.
LAYOUT_PORT_SKEW = 5 30
LAYOUT_HALO := $(shell sed -n 's/^export MACRO_PLACE_HALO *= *//p' flow/config.mk)
LAYOUT_EXTRA_SDC ?=
LAYOUT_TIMEOUT ?= 3600
# Sessions at a time, one thread each
LAYOUT_JOBS ?= 3
LAYOUT_SESSIONS = $(foreach mode,$(LAYOUT_MODES),$(foreach corner,$(LAYOUT_CORNERS),$(LAYOUT_OUT)/timing_$(mode)_$(corner).facts))
LAYOUT_TOOL = openroad -no_init -no_splash -threads 1 -exit flow/layout_report.tcl

.PHONY: layout-report layout-sessions layout-summary layout-selftest read-routes

# Routed length from each store macro's read outputs to the read data register
read-routes:
	mkdir -p $(dir $(LAYOUT_OUT))
	HQS_READ_ROUTES_ODB=$(ODB) HQS_READ_ROUTES_OUT=$(dir $(LAYOUT_OUT))read_routes.txt \
		openroad -no_init -no_splash -threads 1 -exit flow/read_routes.tcl
	cat $(dir $(LAYOUT_OUT))read_routes.txt

# LAYOUT_JOBS sessions of one thread each run at a time.
layout-report:
	rm -rf $(LAYOUT_OUT)
	mkdir -p $(LAYOUT_OUT)
	$(MAKE) --no-print-directory -j $(LAYOUT_JOBS) layout-sessions
	$(MAKE) --no-print-directory layout-summary

layout-sessions: $(LAYOUT_OUT)/area.facts $(LAYOUT_SESSIONS)

# A step that stops leaves its facts without their end line, and the summary fails on them.
$(LAYOUT_OUT)/area.facts:
	HQS_LAYOUT_STEP=area HQS_LAYOUT_OUT=$(LAYOUT_OUT) HQS_LAYOUT_ODB=$(ODB) HQS_LAYOUT_HALO="$(LAYOUT_HALO)" \
		timeout $(LAYOUT_TIMEOUT) $(LAYOUT_TOOL) > $(LAYOUT_OUT)/area.log 2>&1 \
		|| echo "Error: the step ended with status $$?" >> $(LAYOUT_OUT)/area.log

$(LAYOUT_OUT)/timing_%.facts:
	HQS_LAYOUT_STEP=timing HQS_LAYOUT_OUT=$(LAYOUT_OUT) HQS_LAYOUT_ODB=$(ODB) \
		HQS_LAYOUT_MODE=$(word 1,$(subst _, ,$*)) HQS_LAYOUT_CORNER=$(word 2,$(subst _, ,$*)) \
		HQS_LAYOUT_SDC="constraints/hqs_$(word 1,$(subst _, ,$*)).sdc $(LAYOUT_EXTRA_SDC)" \
		HQS_LAYOUT_SPEF="$(if $(SPEF_DIR),$(SPEF_DIR)/$(word 2,$(subst _, ,$*)).spef)" HQS_LAYOUT_MACROS="$(FLOW_MACROS)" \
		timeout $(LAYOUT_TIMEOUT) $(LAYOUT_TOOL) > $(LAYOUT_OUT)/timing_$*.log 2>&1 \
		|| echo "Error: the step ended with status $$?" >> $(LAYOUT_OUT)/timing_$*.log

layout-summary:
	@HQS_LAYOUT_STEP=summary HQS_LAYOUT_OUT=$(LAYOUT_OUT) HQS_LAYOUT_ODB=$(ODB) \
		HQS_LAYOUT_MODES="$(LAYOUT_MODES)" HQS_LAYOUT_CORNERS="$(LAYOUT_CORNERS)" HQS_LAYOUT_CLOCKS="$(LAYOUT_CLOCKS)" \
		HQS_LAYOUT_SLVT_PCT=$(LAYOUT_SLVT_PCT) HQS_LAYOUT_UTILIZATION_PCT=$(LAYOUT_UTILIZATION_PCT) \
		HQS_LAYOUT_PORT_SKEW="$(LAYOUT_PORT_SKEW)" $(LAYOUT_TOOL)

# LAYOUT REPORT SELF-TEST
# One mode at one corner of ODB and SPEF_DIR. Each bad input must fail the report on the check that it breaks, and
# the reference must pass or report that check.
LAYOUT_SELFTEST ?= build/layout/selftest
LAYOUT_SELFTEST_RUN = LAYOUT_MODES=func LAYOUT_CORNERS=SS

# $(call layout_fails,CASE,CHECK): the report of CASE ends in LAYOUT FAIL and fails CHECK.
layout_fails = grep -q '^  FAIL $(2)' $(LAYOUT_SELFTEST)/$(1)/layout_report.txt \
	&& tail -n 1 $(LAYOUT_SELFTEST)/$(1)/layout_report.txt | grep -qx 'LAYOUT FAIL' \
	&& echo "layout-selftest: $(1) fails $(2)" \
	|| { echo "layout-selftest: $(1) did not fail $(2)"; exit 1; }

layout-selftest:
	rm -rf $(LAYOUT_SELFTEST)
	mkdir -p $(LAYOUT_SELFTEST)/no_spef

	-$(MAKE) --no-print-directory layout-report $(LAYOUT_SELFTEST_RUN) LAYOUT_OUT=$(LAYOUT_SELFTEST)/reference > /dev/null
	grep -q '^  PASS slvt:' $(LAYOUT_SELFTEST)/reference/layout_report.txt \
		|| { echo "layout-selftest: the reference does not pass the threshold check"; exit 1; }
	grep -q '^  NOTE clock_slew:' $(LAYOUT_SELFTEST)/reference/layout_report.txt \
		|| { echo "layout-selftest: the reference does not report the missing clock-path slew limit"; exit 1; }

	cp -r $(LAYOUT_SELFTEST)/reference $(LAYOUT_SELFTEST)/slvt_limit
	-$(MAKE) --no-print-directory layout-summary $(LAYOUT_SELFTEST_RUN) LAYOUT_OUT=$(LAYOUT_SELFTEST)/slvt_limit LAYOUT_SLVT_PCT=0 > /dev/null
	$(call layout_fails,slvt_limit,slvt:)

	cp -r $(LAYOUT_SELFTEST)/reference $(LAYOUT_SELFTEST)/missing_corner
	-$(MAKE) --no-print-directory layout-summary $(LAYOUT_SELFTEST_RUN) LAYOUT_OUT=$(LAYOUT_SELFTEST)/missing_corner LAYOUT_CORNERS="SS TT" > /dev/null
	$(call layout_fails,missing_corner,session/func/TT:)

	-$(MAKE) --no-print-directory layout-report $(LAYOUT_SELFTEST_RUN) LAYOUT_OUT=$(LAYOUT_SELFTEST)/missing_spef \
		SPEF_DIR=$(LAYOUT_SELFTEST)/no_spef > /dev/null
	$(call layout_fails,missing_spef,session/func/SS:)

	printf 'set_max_transition -clock_path 1.0 [all_clocks]\n' > $(LAYOUT_SELFTEST)/clock_slew.sdc
	-$(MAKE) --no-print-directory layout-report $(LAYOUT_SELFTEST_RUN) LAYOUT_OUT=$(LAYOUT_SELFTEST)/clock_slew \
		LAYOUT_EXTRA_SDC=$(LAYOUT_SELFTEST)/clock_slew.sdc > /dev/null
	$(call layout_fails,clock_slew,clock_slew/func/SS/clk:)
