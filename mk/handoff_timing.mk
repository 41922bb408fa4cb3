# HAND-OFF TIMING VIEWS
# A pair of Liberty views of the block per mode and corner, for late and for early paths, written by
# write_timing_model from the final database with the sign-off parasitics, and per mode and corner an SDC that loads
# on its own (port delays as plain numbers), with a boundary SDC for the views. HANDOFF_JOBS sessions run at a time.
HANDOFF_ODB ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_SPEF_DIR ?= build/signoff/hqs/parasitics
HANDOFF_OUT ?= build/handoff
HANDOFF_WORK = $(HANDOFF_OUT)/work
HANDOFF_MODES = func bist shift
HANDOFF_VIEWS = func_SS func_TT func_FF bist_SS bist_FF shift_SS shift_FF
# Sign-off times every mode at every corner, so each gets its own SDC. The Liberty views' boundary SDC and its
# flat counterpart hqs_MODE.sdc count maximum port delays from SS, where setup is signed off, and minimum ones from
# FF, where hold is.
HANDOFF_SDC_CORNERS = SS TT FF
HANDOFF_SDC_VIEWS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),$(mode)_$(corner)))
HANDOFF_CORNERS = SS FF
# Largest difference in ps between the slack of a view and that of the flat block, either way. On the final database
# the views came within 1.4 ps of the flat block at every compared port, mode and corner, the error being mostly
# pessimistic (up to 1.35 ps), while the optimistic one stays below 0.6 ps for setup and 0.5 ps for hold. What is
# left comes from the net derate, which the views carry as scaled wire resistance and so also as slightly changed
# wire slews.
HANDOFF_TOLERANCE ?= 2
# Largest difference in ps between the slack of a corner's SDC and that of the committed SDC on the flat block. The
# delays are written to 0.01 ps.
HANDOFF_SDC_TOLERANCE ?= 0.1
HANDOFF_TIMEOUT ?= 1800
# Sessions at a time, one thread and about 2 GB each, for make handoff alone; the sign-off target runs the views
# beside the sign-off run with POST_JOBS sessions.
HANDOFF_JOBS ?= 10
HANDOFF_TOOL = timeout $(HANDOFF_TIMEOUT) openroad -no_init -no_splash -threads 1 -exit
# A later release's own exceptions, read after each mode's SDC
HANDOFF_EXTRA_SDC ?=
HANDOFF_ENV = HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_MACROS="$(FLOW_MACROS)" \
	HANDOFF_EXTRA_SDC="$(HANDOFF_EXTRA_SDC)"

handoff_mode = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))
# The corner's SPEF, and the layout that a view's sessions read, so that a new database or new parasitics make the
# views again.
handoff_spef = $(HANDOFF_SPEF_DIR)/$(call handoff_corner,$(1)).spef
handoff_layout = $(HANDOFF_ODB) $(call handoff_spef,$(1))

# $(call handoff_run,LOG,COMMAND): runs a session into its log, notes its time and fails with the log's end.
define handoff_run
	@mkdir -p $(HANDOFF_WORK)
	@start=$$(date +%s); $(2) > $(1) 2>&1; status=$$?; \
		echo "$(notdir $(1)): $$(( $$(date +%s) - start )) s, status $$status" | tee -a $(HANDOFF_WORK)/times.txt; \
		if [ $$status -ne 0 ]; then tail -n 20 $(1); echo "Error: see $(1)"; exit 1; fi
endef

# $(call handoff_try,LOG,COMMAND): as handoff_run, but a failure is left for the summary to judge.
define handoff_try
	@mkdir -p $(HANDOFF_WORK)
	@start=$$(date +%s); $(2) > $(1) 2>&1; status=$$?; \
		echo "$(notdir $(1)): $$(( $$(date +%s) - start )) s, status $$status" | tee -a $(HANDOFF_WORK)/times.txt
endef

.PHONY: handoff-timing handoff-timing-views handoff-timing-check handoff-timing-selftest

# The corner SDCs' flat sessions need no view, so they run with the views and fill the slots that the last Liberty
# models leave idle.
handoff-timing:
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-timing-views \
		$(foreach view,$(HANDOFF_SDC_VIEWS),$(HANDOFF_WORK)/check_sdc_$(view).facts)
	$(MAKE) --no-print-directory handoff-timing-check

handoff-timing-views: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/sdc/hqs_$(mode).sdc) \
	$(foreach view,$(HANDOFF_SDC_VIEWS),$(HANDOFF_OUT)/sdc/hqs_$(view).sdc) \
	$(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_OUT)/lib/hqs_$(view).lib)

# SDC
# $(1) is a mode and corner, as func_SS.
define handoff_measure_rule
$(HANDOFF_WORK)/measure_$(1).facts: constraints/hqs_$(call handoff_mode,$(1)).sdc flow/handoff_sdc.tcl flow/handoff_timing_common.tcl \
		$(call handoff_layout,$(1))
	$$(call handoff_run,$(HANDOFF_WORK)/measure_$(1).log,HANDOFF_STEP=measure HANDOFF_MODE=$(call handoff_mode,$(1)) \
		HANDOFF_CORNER=$(call handoff_corner,$(1)) HANDOFF_SPEF=$(call handoff_spef,$(1)) \
		$(HANDOFF_ENV) $(HANDOFF_TOOL) flow/handoff_sdc.tcl)
endef
$(foreach view,$(HANDOFF_SDC_VIEWS),$(eval $(call handoff_measure_rule,$(view))))

define handoff_corner_sdc_rule
$(HANDOFF_OUT)/sdc/hqs_$(1).sdc: $(HANDOFF_WORK)/measure_$(1).facts
	@mkdir -p $$(dir $$@)
	$$(call handoff_run,$(HANDOFF_WORK)/assemble_$(1).log,HANDOFF_STEP=assemble HANDOFF_MODE=$(call handoff_mode,$(1)) \
		HANDOFF_CORNERS=$(call handoff_corner,$(1)) HANDOFF_SDC_OUT=$$(dir $$@) $(HANDOFF_ENV) $(HANDOFF_TOOL) flow/handoff_sdc.tcl)
endef
$(foreach view,$(HANDOFF_SDC_VIEWS),$(eval $(call handoff_corner_sdc_rule,$(view))))

# Writes the boundary SDC as well
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/sdc/hqs_$(mode).sdc): $(HANDOFF_OUT)/sdc/hqs_%.sdc: \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/measure_%_$(corner).facts)
	@mkdir -p $(dir $@)
	$(call handoff_run,$(HANDOFF_WORK)/assemble_$*.log,HANDOFF_STEP=assemble HANDOFF_MODE=$* \
		HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_SDC_OUT=$(dir $@) $(HANDOFF_ENV) $(HANDOFF_TOOL) flow/handoff_sdc.tcl)

# LIBERTY VIEWS
# A late and an early view per mode and corner. write_timing_model writes the model with every input driven as in
# the SDC, and the session records the early and late clock-to-output arrivals, without a load and at the SDC's. The
# patch step takes the drivers' delay out of every arc, as a driver sees the lumped pin, places the clock-to-output
# tables at those arrivals and writes both views.
HANDOFF_STA_TOOL = timeout $(HANDOFF_TIMEOUT) sta -no_init -no_splash -threads 1 -exit
define handoff_view_rule
$(HANDOFF_WORK)/model_$(1).lib: $(HANDOFF_OUT)/sdc/hqs_$(call handoff_mode,$(1)).sdc flow/handoff_timing.tcl $(call handoff_layout,$(1)) \
		flow/handoff_timing_common.tcl
	$$(call handoff_run,$(HANDOFF_WORK)/model_$(1).log,HANDOFF_STEP=model HANDOFF_MODE=$(call handoff_mode,$(1)) \
		HANDOFF_CORNER=$(call handoff_corner,$(1)) HANDOFF_SPEF=$(call handoff_spef,$(1)) \
		HANDOFF_SDC=$$< HANDOFF_MODEL=$$@ $(HANDOFF_ENV) $(HANDOFF_TOOL) flow/handoff_timing.tcl)

$(HANDOFF_OUT)/lib/hqs_$(1).lib: $(HANDOFF_WORK)/model_$(1).lib
	@mkdir -p $$(dir $$@)
	$$(call handoff_run,$(HANDOFF_WORK)/patch_$(1).log,HANDOFF_STEP=patch HANDOFF_MODE=$(call handoff_mode,$(1)) \
		HANDOFF_CORNER=$(call handoff_corner,$(1)) HANDOFF_SDC=$(HANDOFF_OUT)/sdc/hqs_$(call handoff_mode,$(1)).sdc \
		HANDOFF_BOUNDARY=$(HANDOFF_OUT)/sdc/hqs_$(call handoff_mode,$(1))_boundary.sdc HANDOFF_MODEL=$$< HANDOFF_LIB=$$@ \
		$(HANDOFF_ENV) $(HANDOFF_STA_TOOL) flow/handoff_timing.tcl)
endef
$(foreach view,$(HANDOFF_VIEWS),$(eval $(call handoff_view_rule,$(view))))

# READ-BACK CHECK
# Each corner's SDC on the flat block in a fresh session must give the committed SDC's slacks at that corner within
# HANDOFF_SDC_TOLERANCE. hqs_MODE.sdc is read the same way at every corner that has a view, and each view under the
# boundary SDC in a wrapper. The compared slacks must agree within HANDOFF_TOLERANCE, and at the sign-off corners
# hqs_MODE.sdc must give the committed SDC's slacks on the flat block.
HANDOFF_CHECK_TOOL = $(HANDOFF_TOOL) flow/handoff_timing_check.tcl
# The views are read back in OpenSTA itself, which links a Verilog wrapper without a technology.
HANDOFF_STA = $(HANDOFF_STA_TOOL) flow/handoff_timing_check.tcl
# Setup is compared with the committed SDC at SS, hold at FF.
handoff_signoff = $(if $(filter SS,$(call handoff_corner,$(1))),$(HANDOFF_WORK)/measure_$(1).facts setup,$(if $(filter FF,$(call handoff_corner,$(1))),$(HANDOFF_WORK)/measure_$(1).facts hold))

define handoff_check_rule
$(HANDOFF_WORK)/check_flat_$(1).facts: $(HANDOFF_OUT)/sdc/hqs_$(call handoff_mode,$(1)).sdc flow/handoff_timing_check.tcl \
		$(call handoff_layout,$(1))
	$$(call handoff_run,$(HANDOFF_WORK)/check_flat_$(1).log,HANDOFF_STEP=flat HANDOFF_MODE=$(call handoff_mode,$(1)) \
		HANDOFF_CORNER=$(call handoff_corner,$(1)) HANDOFF_SPEF=$(call handoff_spef,$(1)) \
		HANDOFF_SDC=$$< HANDOFF_FACTS=$$@ $(HANDOFF_ENV) $(HANDOFF_CHECK_TOOL))

handoff-check-view-$(1): $(HANDOFF_WORK)/check_flat_$(1).facts $(HANDOFF_OUT)/lib/hqs_$(1).lib
	$$(call handoff_try,$(HANDOFF_WORK)/check_view_$(1).log,HANDOFF_STEP=view HANDOFF_MODE=$(call handoff_mode,$(1)) \
		HANDOFF_CORNER=$(call handoff_corner,$(1)) HANDOFF_LIB=$(HANDOFF_OUT)/lib/hqs_$(1).lib \
		HANDOFF_LIB_EARLY=$(HANDOFF_OUT)/lib/hqs_$(1)_early.lib HANDOFF_SDC=$(HANDOFF_OUT)/sdc/hqs_$(call handoff_mode,$(1))_boundary.sdc HANDOFF_FLAT=$$< \
		HANDOFF_SIGNOFF="$(call handoff_signoff,$(1))" HANDOFF_TOLERANCE=$(HANDOFF_TOLERANCE) \
		HANDOFF_FACTS=$(HANDOFF_WORK)/check_view_$(1).facts $(HANDOFF_ENV) $(HANDOFF_STA))
endef
$(foreach view,$(HANDOFF_VIEWS),$(eval $(call handoff_check_rule,$(view))))

# A failed comparison still writes its facts, which the summary judges.
define handoff_check_sdc_rule
$(HANDOFF_WORK)/check_sdc_$(1).facts: $(HANDOFF_OUT)/sdc/hqs_$(1).sdc $(HANDOFF_WORK)/measure_$(1).facts \
		flow/handoff_timing_check.tcl flow/handoff_timing_common.tcl
	$$(call handoff_try,$(HANDOFF_WORK)/check_sdc_$(1).log,HANDOFF_STEP=flat HANDOFF_MODE=$(call handoff_mode,$(1)) \
		HANDOFF_CORNER=$(call handoff_corner,$(1)) HANDOFF_SPEF=$(call handoff_spef,$(1)) \
		HANDOFF_SDC=$$< HANDOFF_COMMITTED=$(HANDOFF_WORK)/measure_$(1).facts HANDOFF_SDC_TOLERANCE=$(HANDOFF_SDC_TOLERANCE) \
		HANDOFF_FACTS=$$@ $(HANDOFF_ENV) $(HANDOFF_CHECK_TOOL))
endef
$(foreach view,$(HANDOFF_SDC_VIEWS),$(eval $(call handoff_check_sdc_rule,$(view))))

# Each view's result is judged by the summary, which fails on a missing or stopped one as well.
handoff-timing-check:
	rm -f $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_WORK)/check_view_$(view).facts)
	-$(MAKE) --no-print-directory -k -j $(HANDOFF_JOBS) $(foreach view,$(HANDOFF_VIEWS),handoff-check-view-$(view)) \
		$(foreach view,$(HANDOFF_SDC_VIEWS),$(HANDOFF_WORK)/check_sdc_$(view).facts)
	@status=0; HANDOFF_STEP=summary HANDOFF_VIEWS="$(HANDOFF_VIEWS)" HANDOFF_TOLERANCE=$(HANDOFF_TOLERANCE) \
		HANDOFF_SDC_VIEWS="$(HANDOFF_SDC_VIEWS)" HANDOFF_SDC_TOLERANCE=$(HANDOFF_SDC_TOLERANCE) $(HANDOFF_ENV) \
		tclsh flow/handoff_timing_check.tcl > $(HANDOFF_OUT)/check.txt 2>&1 || status=1; cat $(HANDOFF_OUT)/check.txt; exit $$status

# READ-BACK SELF-TEST
# Damaged copies of the func views at SS against the same flat block must each fail the check on the damaged port:
# a clock-to-output arc removed from both views, a setup check moved by 100 ps in both, and a clock-to-output arc
# moved by 100 ps in the early view alone, which only hold reads. The good pair must pass. A copy of the func SDC at
# SS with the minimum input delay of dsp_ready raised by 50 ps must fail its comparison with the committed SDC on hold.
HANDOFF_SELFTEST = $(HANDOFF_WORK)/selftest
HANDOFF_SELFTEST_VIEW = func_SS
HANDOFF_SELFTEST_LIB = $(HANDOFF_OUT)/lib/hqs_$(HANDOFF_SELFTEST_VIEW)
handoff_selftest_view = HANDOFF_STEP=view HANDOFF_MODE=func HANDOFF_CORNER=SS \
	HANDOFF_SDC=$(HANDOFF_OUT)/sdc/hqs_func_boundary.sdc HANDOFF_FLAT=$(HANDOFF_WORK)/check_flat_$(HANDOFF_SELFTEST_VIEW).facts \
	HANDOFF_SIGNOFF= HANDOFF_TOLERANCE=$(HANDOFF_TOLERANCE) $(HANDOFF_ENV) $(HANDOFF_STA)

# $(call handoff_selftest_damage,VIEW,DAMAGE,OUTPUT): a damaged copy of the late or early view, or a plain copy
# where DAMAGE is empty.
handoff_selftest_damage = $(if $(2),HANDOFF_STEP=damage HANDOFF_LIB=$(1) HANDOFF_DAMAGE="$(2)" HANDOFF_DAMAGED=$(3) \
	$(HANDOFF_ENV) $(HANDOFF_CHECK_TOOL),cp $(1) $(3))

# $(call handoff_selftest_case,NAME,LATE DAMAGE,EARLY DAMAGE,MESSAGE): the damaged pair must fail with MESSAGE.
define handoff_selftest_case
	$(call handoff_selftest_damage,$(HANDOFF_SELFTEST_LIB).lib,$(2),$(HANDOFF_SELFTEST)/$(1).lib)
	$(call handoff_selftest_damage,$(HANDOFF_SELFTEST_LIB)_early.lib,$(3),$(HANDOFF_SELFTEST)/$(1)_early.lib)
	if HANDOFF_LIB=$(HANDOFF_SELFTEST)/$(1).lib HANDOFF_LIB_EARLY=$(HANDOFF_SELFTEST)/$(1)_early.lib \
		HANDOFF_FACTS=$(HANDOFF_SELFTEST)/$(1).facts $(handoff_selftest_view) > $(HANDOFF_SELFTEST)/$(1).log 2>&1; then \
		echo "handoff-timing-selftest: $(1) passed the check"; exit 1; fi
	grep '^FAIL' $(HANDOFF_SELFTEST)/$(1).log
	grep -q '^FAIL $(4)' $(HANDOFF_SELFTEST)/$(1).log \
		|| { echo "handoff-timing-selftest: $(1) failed, but not with '$(4)'"; exit 1; }
	@echo "handoff-timing-selftest: $(1) fails as expected"
endef

HANDOFF_SELFTEST_SDC = $(HANDOFF_OUT)/sdc/hqs_$(HANDOFF_SELFTEST_VIEW).sdc
HANDOFF_SELFTEST_DAMAGE = dsp_ready input min 50

handoff-timing-selftest: $(HANDOFF_WORK)/check_flat_$(HANDOFF_SELFTEST_VIEW).facts $(HANDOFF_SELFTEST_LIB).lib \
		$(HANDOFF_WORK)/check_sdc_$(HANDOFF_SELFTEST_VIEW).facts
	rm -rf $(HANDOFF_SELFTEST)
	mkdir -p $(HANDOFF_SELFTEST)
	HANDOFF_LIB=$(HANDOFF_SELFTEST_LIB).lib HANDOFF_LIB_EARLY=$(HANDOFF_SELFTEST_LIB)_early.lib \
		HANDOFF_FACTS=$(HANDOFF_SELFTEST)/good.facts $(handoff_selftest_view) > $(HANDOFF_SELFTEST)/good.log 2>&1 \
		|| { cat $(HANDOFF_SELFTEST)/good.log; echo "handoff-timing-selftest: the good views fail"; exit 1; }
	tail -n 1 $(HANDOFF_SELFTEST)/good.log
	$(call handoff_selftest_case,no_arc,drop dsp_valid,drop dsp_valid,dsp_valid has no clock-to-output arc)
	$(call handoff_selftest_case,shifted,shift axi_awvalid 100,shift axi_awvalid 100,axi_awvalid setup: the view)
	$(call handoff_selftest_case,early_shifted,,shift dsp_valid 100,dsp_valid hold: the view)
	if grep '^failure' $(HANDOFF_WORK)/check_sdc_$(HANDOFF_SELFTEST_VIEW).facts; then \
		echo "handoff-timing-selftest: hqs_$(HANDOFF_SELFTEST_VIEW).sdc fails"; exit 1; fi
	HANDOFF_STEP=damage_sdc HANDOFF_SDC=$(HANDOFF_SELFTEST_SDC) HANDOFF_DAMAGE="$(HANDOFF_SELFTEST_DAMAGE)" \
		HANDOFF_DAMAGED=$(HANDOFF_SELFTEST)/damaged.sdc tclsh flow/handoff_timing_check.tcl
	diff $(HANDOFF_SELFTEST_SDC) $(HANDOFF_SELFTEST)/damaged.sdc || true
	if HANDOFF_STEP=flat HANDOFF_MODE=func HANDOFF_CORNER=SS HANDOFF_SPEF=$(HANDOFF_SPEF_DIR)/SS.spef \
		HANDOFF_SDC=$(HANDOFF_SELFTEST)/damaged.sdc HANDOFF_COMMITTED=$(HANDOFF_WORK)/measure_$(HANDOFF_SELFTEST_VIEW).facts \
		HANDOFF_SDC_TOLERANCE=$(HANDOFF_SDC_TOLERANCE) HANDOFF_FACTS=$(HANDOFF_SELFTEST)/damaged_sdc.facts \
		$(HANDOFF_ENV) $(HANDOFF_CHECK_TOOL) > $(HANDOFF_SELFTEST)/damaged_sdc.log 2>&1; then \
		echo "handoff-timing-selftest: damaged_sdc passed the check"; exit 1; fi
	grep '^FAIL' $(HANDOFF_SELFTEST)/damaged_sdc.log
	grep -q '^FAIL dsp_ready hold: ' $(HANDOFF_SELFTEST)/damaged_sdc.log \
		|| { echo "handoff-timing-selftest: damaged_sdc failed, but not on dsp_ready hold"; exit 1; }
	@echo "handoff-timing-selftest: damaged_sdc fails as expected"
