# checks of the hand-off views against the final database

VIEWS := $(LAYOUT)/views
VIEW_CHECKS := $(LAYOUT)/view_checks/$(GRADE)
VIEW_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

.PHONY: view-checks view-lef view-lef-bad view-liberty view-liberty-bad view-timing view-timing-bad
view-checks: view-lef view-liberty view-timing

# a bad-input target passes only where its check fails, and shows the check's failing line
expect_view_failure = if [ $$status -eq 0 ]; then echo "$(1): FAIL, the check passed the bad input"; exit 1; fi; \
  grep -m1 -E '$(3)' $(2) || { echo "$(1): FAIL, the check failed for another cause"; tail -5 $(2); exit 1; }; \
  echo "$(1): PASS, the check fails on the bad input"

# abstract: pins by side and layer, supply pins on the met5 straps, obstructions over the core
view_lef = $(PIN) python3 scripts/view_lef.py --lef $(1) --def $(FINAL)/$(TOP).def --settings flow/tical/setup.tcl

view-lef:
	@$(call view_lef,$(VIEWS)/$(TOP).lef)

# the first signal pin of the abstract moved onto met5
view-lef-bad:
	@rm -rf $(VIEW_CHECKS)/lef_bad
	@mkdir -p $(VIEW_CHECKS)/lef_bad
	@awk '/^  PIN / && !/ VDD$$| VSS$$/ && !done { inside = 1 } \
	  inside && /^ +LAYER met[1-4] ;/ { sub(/met[1-4]/, "met5"); inside = 0; done = 1 } \
	  { print } END { exit !done }' $(VIEWS)/$(TOP).lef > $(VIEW_CHECKS)/lef_bad/$(TOP).lef \
	  || { echo "view-lef-bad: FAIL, no signal pin layer in $(VIEWS)/$(TOP).lef"; exit 1; }
	@$(call view_lef,$(VIEW_CHECKS)/lef_bad/$(TOP).lef) > $(VIEW_CHECKS)/lef_bad/check.log 2>&1; \
	status=$$?; $(call expect_view_failure,view-lef-bad,$(VIEW_CHECKS)/lef_bad/check.log,^lef check: FAIL)

# timing model: three inputs and three outputs of each clock against the routed design's timing
# the model and the analysis are both taken at zero input and clock transition, and at the constraints' load
LIBERTY_INPUTS := adc_data[0] adc_data[111] adc_frame ref_data[0] ref_data[23] ref_frame reg_req reg_addr[15] reg_wdata[0]
LIBERTY_OUTPUTS := cor_data[0] cor_data[127] trim_skew[55] reg_ack reg_rdata[0] reg_rdata[31]
LIBERTY_TOLERANCE := 0.030

# one corner: $(1) corner, $(2) model, $(3) output folder
view_liberty = { mkdir -p $(3) && \
  LIBERTY_CORNER=$(1) LIBERTY_OUT=$(3)/sta_$(1).txt LIBERTY_SDC=$(VIEWS)/func_views.sdc LIBERTY_SPEF=$(VIEWS)/$(TOP)_$(1).spef \
  LIBERTY_INPUTS='$(LIBERTY_INPUTS)' LIBERTY_OUTPUTS='$(LIBERTY_OUTPUTS)' \
  CELL_LIB=$(VIEW_LIB_DIR)/sky130_fd_sc_hd__$(1).lib \
  $(PNR_RUN) scripts/view_liberty.tcl > $(3)/sta_$(1).log 2>&1 \
  || { grep -E 'FAIL|Error' $(3)/sta_$(1).log; false; } && \
  python3 scripts/view_liberty.py --model $(2) --timing $(3)/sta_$(1).txt --sdc $(VIEWS)/func_views.sdc \
    --corner $(1) --tolerance $(LIBERTY_TOLERANCE) > $(3)/compare_$(1).txt 2>&1 \
  && cat $(3)/compare_$(1).txt || { cat $(3)/compare_$(1).txt 2>/dev/null; false; }; }

view-liberty: $(SRAM_LIB)
	@rm -rf $(VIEW_CHECKS)/liberty
	@failed=""; \
	for corner in $(VIEW_CORNERS); do \
	  $(call view_liberty,$$corner,$(VIEWS)/$(TOP)_$$corner.lib,$(VIEW_CHECKS)/liberty) || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "liberty check: FAIL at$$failed"; exit 1; fi

# the slow model checked against the fast corner's timing
view-liberty-bad: $(SRAM_LIB)
	@rm -rf $(VIEW_CHECKS)/liberty_bad
	@$(call view_liberty,ff_n40C_1v95,$(VIEWS)/$(TOP)_ss_100C_1v60.lib,$(VIEW_CHECKS)/liberty_bad) \
	  > $(VIEW_CHECKS)/liberty_bad.log 2>&1; \
	status=$$?; $(call expect_view_failure,view-liberty-bad,$(VIEW_CHECKS)/liberty_bad.log,^liberty check: FAIL)

# netlist, SPEF and SDC timed together, against the worst slack of the sign-off run of the final layout, whose
# parasitics the views carry, at the same corner in the same mode
VIEW_TIMING_TOLERANCE := 0.050

# one run: $(1) views, $(2) mode, $(3) corner, $(4) views folder, $(5) output folder
view_timing_run = mkdir -p $(5) && TIMING_SOURCE=$(1) TIMING_MODE=$(2) TIMING_CORNER=$(3) TIMING_VIEWS=$(4) \
  CELL_LIB=$(VIEW_LIB_DIR)/sky130_fd_sc_hd__$(3).lib \
  $(VIEW_STA_RUN) scripts/view_timing.tcl > $(5)/$(1)_$(2)_$(3).log 2>&1

# $(1) views folder, $(2) output folder, $(3) modes, $(4) corners
view_timing = failed=0; \
  python3 scripts/parasitics_match.py --spef $(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef --layout $(FINAL)/$(TOP).def || failed=1; \
  for mode in $(3); do for corner in $(4); do for source in views; do \
    $(call view_timing_run,$${source},$${mode},$${corner},$(1),$(2)) || { grep -h -E 'FAIL|Error' $(2)/$${source}_$${mode}_$$corner.log; failed=1; }; \
  done; done; done; \
  [ $$failed -eq 0 ] && python3 scripts/view_timing.py --tolerance $(VIEW_TIMING_TOLERANCE) --signoff $(SIGNOFF_OUT)/report.json $(2)/*.log

view-timing: $(SRAM_LIB)
	@rm -rf $(VIEW_CHECKS)/timing
	@$(call view_timing,$(VIEWS),$(VIEW_CHECKS)/timing,$(VIEW_MODES),$(VIEW_CORNERS))

# the functional SDC without its on-chip variation, beside the netlist and SPEF, at ss_100C_1v60
view-timing-bad: $(SRAM_LIB)
	@rm -rf $(VIEW_CHECKS)/timing_bad
	@mkdir -p $(VIEW_CHECKS)/timing_bad/views
	@for file in $(TOP).v $(TOP)_ss_100C_1v60.spef; do \
	  test -s $(VIEWS)/$$file || { echo "view-timing-bad: FAIL, no $(VIEWS)/$$file"; exit 1; }; \
	  ln -s $(abspath $(VIEWS))/$$file $(VIEW_CHECKS)/timing_bad/views/$$file; done
	@grep -v '^set_timing_derate' $(VIEWS)/$(TOP)_func_$(GRADE)_ss_100C_1v60.sdc > $(VIEW_CHECKS)/timing_bad/views/$(TOP)_func_$(GRADE)_ss_100C_1v60.sdc
	@! cmp -s $(VIEWS)/$(TOP)_func_$(GRADE)_ss_100C_1v60.sdc $(VIEW_CHECKS)/timing_bad/views/$(TOP)_func_$(GRADE)_ss_100C_1v60.sdc \
	  || { echo "view-timing-bad: FAIL, no derate in $(VIEWS)/$(TOP)_func_$(GRADE)_ss_100C_1v60.sdc"; exit 1; }
	@{ $(call view_timing,$(VIEW_CHECKS)/timing_bad/views,$(VIEW_CHECKS)/timing_bad,func,ss_100C_1v60); } \
	  > $(VIEW_CHECKS)/timing_bad.log 2>&1; \
	status=$$?; $(call expect_view_failure,view-timing-bad,$(VIEW_CHECKS)/timing_bad.log,^view timing: FAIL)
