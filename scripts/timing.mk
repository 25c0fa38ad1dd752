# shift mode crossings and SRAM pin slew, on the routed layout with sign-off's parasitics

CROSSINGS ?= build/checks/crossings
CROSSING_LAYOUT ?= $(BUILD)/final/$(TOP).odb
CROSSING_SPEF_DIR ?= build/signoff/$(TOP)/parasitics
CROSSING_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# one corner: $(1) corner, $(2) shift SDC, $(3) output folder
shift_crossings = mkdir -p $(3) && \
  python3 scripts/parasitics_match.py --spef $(CROSSING_SPEF_DIR)/$(1).spef --layout $(BUILD)/final/$(TOP).def > $(3)/run.log && \
  CROSSING_CORNER=$(1) CROSSING_OUT=$(3) CROSSING_LAYOUT=$(CROSSING_LAYOUT) \
  CROSSING_SPEF=$(CROSSING_SPEF_DIR)/$(1).spef CROSSING_SDC=$(2) \
  CELL_LIB=$(CELL_LIBS)/sky130_fd_sc_hd__$(1).lib SRAM_LIB=$(SRAM_LIB) \
  $(PNR_RUN) scripts/shift_crossings.tcl >> $(3)/run.log 2>&1

.PHONY: shift-crossings shift-crossings-bad
shift-crossings: $(SRAM_LIB)
	@rm -rf $(CROSSINGS)
	@failed=""; \
	for corner in $(CROSSING_CORNERS); do \
	  $(call shift_crossings,$$corner,constraints/shift.sdc,$(CROSSINGS)/$$corner); \
	  grep -E '^(parasitics|setup|hold|worst|slew|shift crossings)' $(CROSSINGS)/$$corner/run.log; \
	  grep -q "^shift crossings: PASS at $$corner" $(CROSSINGS)/$$corner/run.log || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "shift crossings: FAIL at$$failed"; exit 1; fi; \
	echo "shift crossings: PASS at every corner"

# the same check on shift constraints that cut hold between the clocks, as the asynchronous exceptions did,
# must fail because no chain's change of clock is then timed for hold
shift-crossings-bad: $(SRAM_LIB)
	@rm -rf $(CROSSINGS)_bad
	@mkdir -p $(CROSSINGS)_bad
	@{ echo "source constraints/shift.sdc"; \
	  for launch in clk_core clk_ref clk_reg; do for capture in clk_core clk_ref clk_reg; do \
	    [ $$launch = $$capture ] || echo "set_false_path -hold -from [get_clocks $$launch] -to [get_clocks $$capture]"; \
	  done; done; } > $(CROSSINGS)_bad/shift.sdc
	@if $(call shift_crossings,ss_100C_1v60,$(CROSSINGS)_bad/shift.sdc,$(CROSSINGS)_bad/ss_100C_1v60); then \
	  echo "shift-crossings-bad: FAIL, the check passed with hold cut between the clocks"; exit 1; fi
	@grep '^shift crossings: FAIL' $(CROSSINGS)_bad/ss_100C_1v60/run.log
	@grep -q '^shift crossings: FAIL, no scan chain crossing between clocks is timed for hold' $(CROSSINGS)_bad/ss_100C_1v60/run.log \
	  || { echo "shift-crossings-bad: FAIL, the check failed for another cause"; exit 1; }
	@echo "shift-crossings-bad: PASS, the cut constraints fail"
