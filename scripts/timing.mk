# shift mode crossings and SRAM pin slew, on the routed layout with sign-off's parasitics

CROSSINGS ?= build/checks/$(GRADE)/crossings
CROSSING_LAYOUT ?= $(FINAL)/$(TOP).odb
CROSSING_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
CROSSING_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# one corner: $(1) corner, $(2) shift SDC, $(3) output folder
shift_crossings = mkdir -p $(3) && \
  python3 scripts/parasitics_match.py --spef $(CROSSING_SPEF_DIR)/$(1).spef --layout $(FINAL)/$(TOP).def > $(3)/run.log && \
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

# capture mode: every endpoint under zero slack, by clocks and register group, on the routed layout with
# sign-off's parasitics, for the ECO's records; sign-off's own run judges the mode
# $(1) corner, $(2) layout folder, $(3) parasitics folder, $(4) output folder
CAPTURE_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
capture_timing = mkdir -p $(4) && \
  python3 scripts/parasitics_match.py --spef $(3)/$(1).spef --layout $(2)/$(TOP).def > $(4)/run.log && \
  CAPTURE_CORNER=$(1) CAPTURE_OUT=$(4) CAPTURE_LAYOUT=$(2)/$(TOP).odb CAPTURE_SPEF=$(3)/$(1).spef \
  CAPTURE_SDC=constraints/capture.sdc CELL_LIB=$(CELL_LIBS)/sky130_fd_sc_hd__$(1).lib SRAM_LIB=$(SRAM_LIB) \
  $(PNR_RUN) scripts/capture_timing.tcl >> $(4)/run.log 2>&1

.PHONY: capture-timing
capture-timing: $(SRAM_LIB)
	@rm -rf $(CROSSINGS)_capture
	@failed=""; \
	for corner in $(CAPTURE_CORNERS); do \
	  $(call capture_timing,$$corner,$(FINAL),$(CROSSING_SPEF_DIR),$(CROSSINGS)_capture/$$corner); \
	  grep -E '^(parasitics|class|setup|hold|capture timing)' $(CROSSINGS)_capture/$$corner/run.log; \
	  grep -q "^capture timing: PASS at $$corner" $(CROSSINGS)_capture/$$corner/run.log || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "capture timing: FAIL at$$failed"; exit 1; fi; \
	echo "capture timing: PASS at every corner"

# scan enable: the tester changes scan_en 10 to 20 ns after a clock edge at the pins, and the change must settle at
# every SCE and clock gate TE pin before the next edge, at both corners with sign-off's parasitics
SCAN_ENABLE_EARLY ?= 10.0
SCAN_ENABLE_LATE ?= 20.0
SCAN_ENABLE_CORNERS := ss_100C_1v60 ff_n40C_1v95
scan_enable = mkdir -p $(3) && \
  python3 scripts/parasitics_match.py --spef $(CROSSING_SPEF_DIR)/$(1).spef --layout $(FINAL)/$(TOP).def > $(3)/run.log && \
  ENABLE_CORNER=$(1) ENABLE_OUT=$(3) ENABLE_LAYOUT=$(FINAL)/$(TOP).odb ENABLE_SPEF=$(CROSSING_SPEF_DIR)/$(1).spef \
  ENABLE_SDC=constraints/capture.sdc ENABLE_EARLY=$(SCAN_ENABLE_EARLY) ENABLE_LATE=$(2) \
  CELL_LIB=$(CELL_LIBS)/sky130_fd_sc_hd__$(1).lib SRAM_LIB=$(SRAM_LIB) \
  $(PNR_RUN) scripts/scan_enable.tcl >> $(3)/run.log 2>&1

.PHONY: scan-enable scan-enable-bad
scan-enable: $(SRAM_LIB)
	@rm -rf $(CROSSINGS)_enable
	@failed=""; \
	for corner in $(SCAN_ENABLE_CORNERS); do \
	  $(call scan_enable,$$corner,$(SCAN_ENABLE_LATE),$(CROSSINGS)_enable/$$corner); \
	  grep -E '^(parasitics|setup|hold|scan enable)' $(CROSSINGS)_enable/$$corner/run.log; \
	  grep -q "^scan enable: PASS at $$corner" $(CROSSINGS)_enable/$$corner/run.log || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "scan enable: FAIL at$$failed"; exit 1; fi; \
	echo "scan enable: PASS at every corner"

# a tester that changes scan_en 35 ns after the edge leaves the tree too little of the 40 ns period
scan-enable-bad: $(SRAM_LIB)
	@rm -rf $(CROSSINGS)_enable_bad
	@if $(call scan_enable,ss_100C_1v60,35.0,$(CROSSINGS)_enable_bad); then \
	  echo "scan-enable-bad: FAIL, the late scan enable passed"; exit 1; fi
	@grep -q '^scan enable: FAIL, negative slack from scan_en' $(CROSSINGS)_enable_bad/run.log \
	  || { tail -3 $(CROSSINGS)_enable_bad/run.log; echo "scan-enable-bad: FAIL, the check failed for another cause"; exit 1; }
	@grep -E '^(setup|scan enable: FAIL)' $(CROSSINGS)_enable_bad/run.log
	@echo "scan-enable-bad: PASS, the late scan enable fails"

# setup misses by class (clocks, unit, register group) at ss_100C_1v60 on a stage's layout, for the run records:
# before the tree with ideal clocks and the placement estimate, after it with propagated clocks, and on a routed
# stage with the flow's extraction
CLASS_STAGE ?= place
CLASS_MODES ?= func shift capture
# endpoints under this setup slack, in ns, are counted
CLASS_BELOW ?= 0.0
.PHONY: setup-classes
setup-classes: $(SRAM_LIB)
	@mkdir -p $(BUILD)/$(CLASS_STAGE)/classes
	@CLASS_LAYOUT=$(BUILD)/$(CLASS_STAGE)/$(TOP).odb CLASS_MODES="$(CLASS_MODES)" CLASS_OUT=$(BUILD)/$(CLASS_STAGE)/classes \
	  CLASS_PROPAGATED=$(if $(filter synth floorplan place,$(CLASS_STAGE)),0,1) CLASS_SPEF=$(CLASS_SPEF) CLASS_BELOW=$(CLASS_BELOW) \
	  CLASS_EXTRACT=$(if $(filter route eco final,$(CLASS_STAGE)),1,0) \
	  $(PNR_RUN) scripts/setup_classes.tcl > $(BUILD)/$(CLASS_STAGE)/classes/run.log 2>&1 \
	  || { tail -5 $(BUILD)/$(CLASS_STAGE)/classes/run.log; exit 1; }
	@grep -E '^(class|mode|setup classes)' $(BUILD)/$(CLASS_STAGE)/classes/run.log
