# scan shift, four-state reset, equivalence and reference port timing

CHECKS := build/checks
CHECK_CPUS ?= 0-2
CHECK_THREADS ?= 3
CHECK_PIN := taskset -c $(CHECK_CPUS)

include tools/sim.mk
include tools/equiv.mk

# the last netlist of the flow; CHECK_STAGE=place, cts or final picks another
CHECK_STAGE ?= $(if $(wildcard $(FINAL)/$(TOP).v),final,place)
CHECK_NETLIST ?= $(if $(filter final,$(CHECK_STAGE)),$(FINAL),$(BUILD)/$(CHECK_STAGE))/$(TOP).v
# the RTL file list of the equivalence proofs
EQUIV_FILES ?= $(SYNTH_FILES)
SCAN_LISTING ?= $(BUILD)/place/scan_chains.txt

CHECK_CELL_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
CHECK_SLOW_LIB := $(CHECK_CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib
CHECK_FAST_LIB := $(CHECK_CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib
CHECK_TYPICAL_LIB := $(CHECK_CELL_LIBS)/sky130_fd_sc_hd__tt_025C_1v80.lib
CHECK_SRAM_MODEL := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/$(SRAM).v

.PHONY: checks scan-sim xprop equiv equiv-chain equiv-chain-bad ref-timing
checks: scan-sim xprop equiv ref-timing

# cell models
# functions and state come from the Liberty; the clock gates and the tap cell, which it leaves out, from tests/models
$(CHECKS)/models/cells.v: $(CHECK_TYPICAL_LIB)
	@mkdir -p $(@D)
	$(CHECK_PIN) yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_data_latch $<; write_verilog -noattr $@.new" && mv $@.new $@

# the macro model prints every access unless told not to
$(CHECKS)/models/$(SRAM).v: $(CHECK_SRAM_MODEL)
	@mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@
	@grep -q 'parameter VERBOSE = 0 ;' $@ || { echo "$@: the model's VERBOSE parameter was not found"; rm $@; exit 1; }

GATE_MODELS := $(CHECKS)/models/cells.v tests/models/sky130_fd_sc_hd_extra.v $(CHECKS)/models/$(SRAM).v

# scan shift
# the netlist is copied first, so that the trace and the simulation read the same file while the flow runs
scan-sim: $(GATE_MODELS) $(SRAM_LIB)
	@rm -rf $(CHECKS)/scan
	@mkdir -p $(CHECKS)/scan
	@test -f $(CHECK_NETLIST) || { echo "scan shift: FAIL, no netlist $(CHECK_NETLIST)"; exit 1; }
	@cp $(CHECK_NETLIST) $(CHECKS)/scan/$(TOP).v
	@echo "scan shift: $(CHECK_NETLIST), listing $(SCAN_LISTING)"
	@start=$$(date +%s); \
	SCAN_NETLIST=$(CHECKS)/scan/$(TOP).v SCAN_LISTING=$(SCAN_LISTING) SCAN_OUT=$(CHECKS)/scan/chains \
	  CELL_LIB=$(CHECK_SLOW_LIB) SRAM_LIB=$(SRAM_LIB) \
	  $(CHECK_PIN) sta -no_init -no_splash -exit scripts/scan_chains.tcl > $(CHECKS)/scan/trace.log 2>&1; \
	trace=$$?; grep -v '^Warning' $(CHECKS)/scan/trace.log; \
	$(call simulate,tical_scan_tb,$(CHECKS)/scan/chains.f,$(GATE_MODELS) $(CHECKS)/scan/$(TOP).v tests/scan/tical_scan_tb.sv) \
	  > $(CHECKS)/scan/sim.log 2>&1; \
	sim=$$?; grep -E '^chain|scan shift|ERROR|rror:' $(CHECKS)/scan/sim.log; \
	grep -q 'scan shift: PASS' $(CHECKS)/scan/sim.log || sim=1; \
	echo "scan shift: took $$(( $$(date +%s) - start )) s"; \
	test $$trace -eq 0 -a $$sim -eq 0

# four-state reset
# the RTL, the synthesized netlist and the last netlist of the flow, each from an unknown start
XPROP_RTL_FILES = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(RTL_JSON))
XPROP_NETLISTS ?= $(BUILD)/synth/$(TOP).v $(CHECK_NETLIST)

xprop: $(GATE_MODELS)
	@rm -rf $(CHECKS)/xprop
	@mkdir -p $(CHECKS)/xprop
	@failed=0; \
	for design in rtl $(XPROP_NETLISTS); do \
	  start=$$(date +%s); \
	  if [ $$design = rtl ]; then \
	    log=$(CHECKS)/xprop/rtl.log; \
	    sources="$(XPROP_RTL_FILES) $(CHECKS)/models/$(SRAM).v tests/models/sky130_fd_sc_hd_extra.v"; \
	  else \
	    log=$(CHECKS)/xprop/$$(basename $$(dirname $$design)).log; \
	    if [ ! -f $$design ]; then echo "xprop $$design: FAIL, no such netlist"; failed=1; continue; fi; \
	    sources="$(GATE_MODELS) $$design"; \
	  fi; \
	  $(call simulate,tical_xprop_tb,,$$sources tests/xprop/tical_xprop_tb.sv) > $$log 2>&1; \
	  status=$$?; grep -q 'xprop: PASS' $$log || status=1; \
	  echo "xprop $$design: $$([ $$status -eq 0 ] && echo PASS || echo FAIL) in $$(( $$(date +%s) - start )) s, $$log"; \
	  grep -E 'unknown|cor_data known|core cycles|no acknowledge|never falls|returned|start was not' $$log | head -12 | sed 's/^/  /'; \
	  [ $$status -eq 0 ] || failed=1; \
	done; \
	test $$failed -eq 0

# equivalence of the last netlist with the RTL, scan held inactive
equiv: $(SRAM_LIB) $(SYNTH_FILES)
	@$(call prove_equal,$(CHECK_NETLIST),$(BUILD)/synth/stages,$(EQUIV_FILES),$(CHECKS)/equiv)

# the routed netlist proved equal to the RTL in two steps: the placed netlist against the RTL, then the final
# netlist against the placed one, register by register (the layout stages keep every register's name)
equiv-chain: $(SRAM_LIB) $(SYNTH_FILES)
	@$(call prove_equal,$(BUILD)/place/$(TOP).v,$(BUILD)/synth/stages,$(EQUIV_FILES),$(CHECKS)/equiv_place)
	@$(call prove_netlists_equal,$(BUILD)/place/$(TOP).v,$(FINAL)/$(TOP).v,$(CHECKS)/equiv_layout)

# the second step is seen to fail on a final netlist whose first nand2_1 is made a nor2_1
equiv-chain-bad: $(SRAM_LIB)
	@mkdir -p $(CHECKS)/equiv_bad_input
	@sed '0,/sky130_fd_sc_hd__nand2_1 /s//sky130_fd_sc_hd__nor2_1 /' $(BUILD)/final/$(TOP).v > $(CHECKS)/equiv_bad_input/$(TOP).v
	@! cmp -s $(BUILD)/final/$(TOP).v $(CHECKS)/equiv_bad_input/$(TOP).v || { echo "equiv-chain-bad: FAIL, no cell was changed"; exit 1; }
	@if $(call prove_netlists_equal,$(BUILD)/place/$(TOP).v,$(CHECKS)/equiv_bad_input/$(TOP).v,$(CHECKS)/equiv_bad) > $(CHECKS)/equiv_bad.log 2>&1; then \
	  echo "equiv-chain-bad: FAIL, the changed netlist passed"; exit 1; \
	else tail -1 $(CHECKS)/equiv_bad.log; echo "equiv-chain-bad: PASS, the changed netlist fails"; fi

# reference port timing from the clk_ref pin
# on the routed layout with REF_SPEF_SS and REF_SPEF_FF; before routing, parasitics are estimated from placement
REF_LAYOUT ?= $(firstword $(wildcard $(FINAL)/$(TOP).def $(BUILD)/cts/$(TOP).def $(BUILD)/place/$(TOP).def))
REF_SPEF_SS ?=
REF_SPEF_FF ?=
# the converter's window from the clk_ref pin edge that the integration notes publish for each grade, in ns:
# outputs may change from the first figure and are stable by the second
REF_WINDOW_840 := 2.60 13.50
REF_WINDOW_920 := 2.60 12.35

ref-timing: $(SRAM_LIB) $(SRAM_LEF)
	@rm -rf $(CHECKS)/$(GRADE)/ref
	@mkdir -p $(CHECKS)/$(GRADE)/ref
	@for spef in $(REF_SPEF_SS) $(REF_SPEF_FF); do python3 scripts/parasitics_match.py --spef $$spef --layout $(REF_LAYOUT) || exit 1; done
	@start=$$(date +%s); \
	REF_LAYOUT=$(REF_LAYOUT) REF_SPEF_SS=$(REF_SPEF_SS) REF_SPEF_FF=$(REF_SPEF_FF) REF_WINDOW="$(REF_WINDOW_$(GRADE))" \
	  SLOW_LIB=$(CHECK_SLOW_LIB) FAST_LIB=$(CHECK_FAST_LIB) SRAM_LIB=$(SRAM_LIB) \
	  TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF=$(SRAM_LEF) \
	  $(CHECK_PIN) openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/ref_timing.tcl > $(CHECKS)/$(GRADE)/ref/run.log 2>&1; \
	status=$$?; grep -v '^\[\(WARNING\|INFO\)' $(CHECKS)/$(GRADE)/ref/run.log | tee $(CHECKS)/$(GRADE)/ref/report.txt; \
	grep -q 'reference timing: PASS' $(CHECKS)/$(GRADE)/ref/run.log || status=1; \
	echo "reference timing: took $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0

# short simulation at 12 lanes
# the tap macros are 512 words deep at 12 lanes, so both macro models are copied with their access printing off
LANES12 := build/lanes12
LANES12_SOURCES = $(XPROP_RTL_FILES) tests/models/sky130_fd_sc_hd_extra.v \
  tb/tical_tb_pkg.sv tb/tical_adc_model.sv tb/tical_ref_model.sv tb/tical_reg_host.sv tests/lanes12/tical_lanes12_tb.sv
LANES12_MACROS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8

.PHONY: lanes12
lanes12:
	@rm -rf $(LANES12)
	@mkdir -p $(LANES12)
	@for file in $(DESIGN_JSON) $(LANES12_SOURCES) $(patsubst %,$(SRAM_VIEWS)/verilog/%.v,$(LANES12_MACROS)); do \
	  test -f $$file || { echo "lanes12: FAIL, no file $$file"; exit 1; }; \
	done
	@for macro in $(LANES12_MACROS); do \
	  sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $(SRAM_VIEWS)/verilog/$$macro.v > $(LANES12)/$$macro.v; \
	  grep -q 'parameter VERBOSE = 0 ;' $(LANES12)/$$macro.v || { echo "lanes12: FAIL, no VERBOSE parameter in $$macro"; exit 1; }; \
	done
	@start=$$(date +%s); \
	$(call simulate,tical_lanes12_tb,,$(LANES12_SOURCES) $(patsubst %,$(LANES12)/%.v,$(LANES12_MACROS))) \
	  > $(LANES12)/sim.log 2>&1; \
	status=$$?; grep -E '^  |^lanes12|ERROR|FIGURE|rror' $(LANES12)/sim.log | head -60; \
	grep -q 'lanes12: PASS' $(LANES12)/sim.log || status=1; \
	echo "lanes12: took $$(( $$(date +%s) - start )) s, log $(LANES12)/sim.log"; \
	test $$status -eq 0

# selector write cycles after adc_frame strobes off the frame end, on the selector alone at both lane counts
SELECTOR := build/selector
SELECTOR_PATCH := tests/selector/waiting_pick.patch
SELECTOR_SOURCES := tests/selector/tical_sel_strobe_tb.sv rtl/sky130/tical_ram_sp.sv
SELECTOR_VERILATOR = $(CHECK_PIN) verilator --binary --timing --timescale 1ns/1ps -j 1 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tical_sel_strobe_tb -o bench

# one run: $(1) name, $(2) folder of tical_sel.sv, $(3) lanes
define selector_run
$(SELECTOR_VERILATOR) -GLANES=$(3) --Mdir $(SELECTOR)/$(1) $(SELECTOR_SOURCES) $(2)/tical_sel.sv $(SELECTOR)/$(SRAM).v \
  > $(SELECTOR)/$(1).build.log 2>&1 || { tail -20 $(SELECTOR)/$(1).build.log; echo "selector strobes: FAIL, $(1) does not build"; exit 1; }; \
$(CHECK_PIN) $(SELECTOR)/$(1)/bench > $(SELECTOR)/$(1).log 2>&1; \
grep -m5 -E '^ERROR|^selector strobes' $(SELECTOR)/$(1).log
endef

selector_passed = grep -q '^selector strobes: PASS' $(SELECTOR)/$(1).log && ! grep -q '^ERROR' $(SELECTOR)/$(1).log

.PHONY: selector-strobes selector-strobes-bad selector-macro
selector-macro:
	@rm -rf $(SELECTOR)
	@mkdir -p $(SELECTOR)
	@sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $(SRAM_VIEWS)/verilog/$(SRAM).v > $(SELECTOR)/$(SRAM).v
	@grep -q 'parameter VERBOSE = 0 ;' $(SELECTOR)/$(SRAM).v || { echo "selector strobes: FAIL, no VERBOSE parameter in $(SRAM)"; exit 1; }

selector-strobes: selector-macro
	@$(call selector_run,lanes24,rtl,24)
	@$(call selector_run,lanes12,rtl,12)
	@$(call selector_passed,lanes24) && $(call selector_passed,lanes12) \
	  || { echo "selector strobes: FAIL, see $(SELECTOR)/lanes24.log and lanes12.log"; exit 1; }

# a copy whose waiting pick is written only when another pick arrives after a cycle without a write
selector-strobes-bad: selector-macro
	@mkdir -p $(SELECTOR)/bad
	@cp -r rtl $(SELECTOR)/bad/rtl
	@patch -s -d $(SELECTOR)/bad -p1 < $(SELECTOR_PATCH) || { echo "selector-strobes-bad: FAIL, $(SELECTOR_PATCH) does not apply"; exit 1; }
	@$(call selector_run,bad24,$(SELECTOR)/bad/rtl,24); \
	if $(call selector_passed,bad24); then echo "selector-strobes-bad: FAIL, the check passed the bad input"; exit 1; fi; \
	grep -q -E '^ERROR: pick [0-9]+, taken [0-9]+ cycles after the strobe, written' $(SELECTOR)/bad24.log \
	  || { echo "selector-strobes-bad: FAIL, the check failed for another cause"; exit 1; }; \
	echo "selector-strobes-bad: PASS, the check fails on the bad input"

# bad inputs
# each target puts one fault into a copy of its check's real input, and passes only when the check fails
# on it with the expected line, which it prints
BAD_CHECKS := check-bad clock-report-bad utilization-bad scan-sim-bad xprop-bad port-compare-bad \
  port-isolation-bad ref-timing-bad equiv-bad equiv-chain-bad parasitics-bad scan-enable-bad grade-design-bad \
  assertion-bad capture-sim-bad selector-strobes-bad

.PHONY: checks-bad $(BAD_CHECKS)

# the guard of the checks that read sign-off's parasitics, on a copy of the final DEF with one via moved: the
# parasitics of the sign-off run named by PARASITICS_RUN no longer belong to it
PARASITICS_RUN ?= build/signoff/$(TOP)
parasitics-bad:
	@mkdir -p $(CHECKS)/parasitics_bad
	@awk '!done && /^ *\+ (ROUTED|NEW) met1 / { sub(/met1/, "met2"); done = 1 } { print }' $(BUILD)/final/$(TOP).def \
	  > $(CHECKS)/parasitics_bad/$(TOP).def
	@! cmp -s $(BUILD)/final/$(TOP).def $(CHECKS)/parasitics_bad/$(TOP).def || { echo "parasitics-bad: FAIL, the DEF was not changed"; exit 1; }
	@python3 scripts/parasitics_match.py --spef $(PARASITICS_RUN)/parasitics/ss_100C_1v60.spef --layout $(BUILD)/final/$(TOP).def \
	  || { echo "parasitics-bad: FAIL, the guard rejects the unchanged layout too"; exit 1; }
	@python3 scripts/parasitics_match.py --spef $(PARASITICS_RUN)/parasitics/ss_100C_1v60.spef \
	  --layout $(CHECKS)/parasitics_bad/$(TOP).def > $(CHECKS)/parasitics_bad/check.log 2>&1; \
	status=$$?; $(call expect_failure,parasitics-bad,$(CHECKS)/parasitics_bad/check.log,^parasitics: FAIL, .* was extracted from)
checks-bad:
	@failed=""; \
	for check in $(BAD_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "checks-bad: FAIL in$$failed"; exit 1; fi; \
	echo "checks-bad: PASS, all $(words $(BAD_CHECKS)) checks fail on their bad inputs"

# $(call expect_failure,TARGET,LOG,PATTERN), after the check has left its exit code in status
expect_failure = if [ $$status -eq 0 ]; then echo "$(1): FAIL, the check passed the bad input, see $(2)"; exit 1; fi; \
  line=$$(grep -m1 -E '$(3)' $(2)); \
  if [ -z "$$line" ]; then tail -5 $(2); echo "$(1): FAIL, the check failed (exit $$status) but not on the expected line, see $(2)"; exit 1; fi; \
  echo "$$line"; echo "$(1): PASS, the check fails on the bad input"

# layout scripts on the CPUs of the checks
CHECK_PNR_RUN = $(CHECK_PIN) $(lastword $(PNR)) -no_init -no_splash -threads $(CHECK_THREADS) -exit

# floorplan check on the placed layout with cor_data[0] moved to the north edge
FLOORPLAN_BAD := $(CHECKS)/floorplan_bad

check-bad:
	@rm -rf $(FLOORPLAN_BAD)
	@mkdir -p $(FLOORPLAN_BAD)
	@awk -v pin='cor_data[0]' ' \
	  /^DIEAREA/ { top = $$8 } \
	  $$1 == "-" && $$2 == pin && $$3 == "+" { moving = 1 } \
	  moving && ($$2 == "PLACED" || $$2 == "FIXED") { $$5 = top - $$5; $$7 = "S"; moving = 0; moved++ } \
	  { print; last = $$0 } \
	  END { exit !(moved == 1 && last == "END DESIGN") }' $(BUILD)/place/$(TOP).def > $(FLOORPLAN_BAD)/$(TOP).def \
	  || { echo "check-bad: FAIL, no complete layout with cor_data[0] in $(BUILD)/place/$(TOP).def"; exit 1; }
	@CHECK_DEF=$(FLOORPLAN_BAD)/$(TOP).def $(CHECK_PIN) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
	  > $(FLOORPLAN_BAD)/check.log 2>&1; \
	status=$$?; $(call expect_failure,check-bad,$(FLOORPLAN_BAD)/check.log,^FAIL +pin cor_data\[0\]: on the north edge)

# clock report on the final layout with one trim register's clock pin moved onto the clk_core port net,
# ahead of the whole tree
CLOCK_BAD := $(CHECKS)/clock_bad
CLOCK_BAD_PIN := ( u_lms.trim_skew\[0\]$$_DFF_PP0_ CLK )

clock-report-bad: $(SRAM_LIB) $(SRAM_LEF)
	@rm -rf $(CLOCK_BAD)
	@mkdir -p $(CLOCK_BAD)
	@test -f $(BUILD)/eco/$(TOP).spef || { echo "clock-report-bad: FAIL, no $(BUILD)/eco/$(TOP).spef"; exit 1; }
	@CLOCK_BAD_PIN='$(CLOCK_BAD_PIN)' awk ' \
	  BEGIN { pin = ENVIRON["CLOCK_BAD_PIN"] } \
	  /^NETS / { nets = 1 } \
	  nets && (at = index($$0, pin)) { $$0 = substr($$0, 1, at - 1) substr($$0, at + length(pin)); removed++ } \
	  nets && $$1 == "-" && $$2 == "clk_core" { at = index($$0, ")"); $$0 = substr($$0, 1, at) " " pin substr($$0, at + 1); added++ } \
	  { print; last = $$0 } \
	  END { exit !(removed == 1 && added == 1 && last == "END DESIGN") }' $(BUILD)/final/$(TOP).def > $(CLOCK_BAD)/$(TOP).def \
	  || { echo "clock-report-bad: FAIL, the clock pin was not moved in $(BUILD)/final/$(TOP).def"; exit 1; }
	@CLOCK_DEF=$(CLOCK_BAD)/$(TOP).def CLOCK_SPEF=$(BUILD)/eco/$(TOP).spef $(CHECK_PNR_RUN) scripts/clock_report.tcl \
	  > $(CLOCK_BAD)/clock_report.txt 2>&1; \
	status=$$?; grep -E 'clock pins|earliest|latest' $(CLOCK_BAD)/clock_report.txt; \
	$(call expect_failure,clock-report-bad,$(CLOCK_BAD)/clock_report.txt,^FAIL +skew)

# utilization on the routed layout with its first SRAM macro unplaced
# the script reads the DEF of a stage under the build folder, so the stage is named by a path from there
UTILIZATION_BAD := $(CHECKS)/utilization_bad

utilization-bad:
	@rm -rf $(UTILIZATION_BAD)
	@mkdir -p $(UTILIZATION_BAD)
	@awk -v macro=$(SRAM) ' \
	  !done && $$1 == "-" && $$3 == macro && NF == 11 { $$0 = "    - " $$2 " " $$3 " + UNPLACED ;"; done = 1 } \
	  { print; last = $$0 } \
	  END { exit !(done && last == "END DESIGN") }' $(BUILD)/route/$(TOP).def > $(UTILIZATION_BAD)/$(TOP).def \
	  || { echo "utilization-bad: FAIL, no complete layout with a placed macro in $(BUILD)/route/$(TOP).def"; exit 1; }
	@UTILIZATION_STAGE=$$(realpath --relative-to=$(BUILD) $(UTILIZATION_BAD)) $(CHECK_PNR_RUN) scripts/utilization.tcl \
	  > $(UTILIZATION_BAD)/utilization.txt 2>&1; \
	status=$$?; $(call expect_failure,utilization-bad,$(UTILIZATION_BAD)/utilization.txt,^FAIL .* 1 unplaced)

# scan shift and four-state reset run as their own targets, in a folder of their own, on netlist copies
SIM_BAD := $(CHECKS)/sim_bad

# scan shift with the scan input of one chain flop tied low
SCAN_BAD_FLOP := \u_lms.trim_skew[10]$$_DFF_PP0_

scan-sim-bad:
	@rm -rf $(SIM_BAD)/scan_input $(SIM_BAD)/scan.log
	@mkdir -p $(SIM_BAD)/scan_input
	@FLOP='$(SCAN_BAD_FLOP)' awk -v tie="1'b0" ' \
	  $$1 ~ /^sky130_/ && index($$0, " " ENVIRON["FLOP"] " ") { inside = 1 } \
	  inside && sub(/\.SCD\([^)]*\)/, ".SCD(" tie ")") { cut++ } \
	  inside && /;$$/ { inside = 0 } \
	  { print } \
	  END { exit cut != 1 }' $(CHECK_NETLIST) > $(SIM_BAD)/scan_input/$(TOP).v \
	  || { echo "scan-sim-bad: FAIL, no scan input of $(SCAN_BAD_FLOP) in $(CHECK_NETLIST)"; exit 1; }
	@$(MAKE) --no-print-directory scan-sim CHECKS=$(SIM_BAD) CHECK_NETLIST=$(SIM_BAD)/scan_input/$(TOP).v > $(SIM_BAD)/scan.log 2>&1; \
	status=$$?; grep -E 'FAIL' $(SIM_BAD)/scan.log; \
	$(call expect_failure,scan-sim-bad,$(SIM_BAD)/scan.log,^chain .*so the chain is broken)

# four-state reset with one reset pin tied inactive, each in a netlist copy of its own: the registers of
# reg_ack and trim_skew[0], and bit 5 of sub-channel 0's skew term, which trim_skew[0] copies
XPROP_BAD_FLOPS := reg_ack:\u_regs_port.reg_ack$$_DFFE_PP0P_ trim_skew:\u_lms.trim_skew[0]$$_DFF_PP0_ \
  skew_term:\u_lms.gen_term[0].skew_value[5]$$_DFFE_PP0P_

xprop-bad:
	@rm -rf $(SIM_BAD)/xprop_* $(SIM_BAD)/xprop.log
	@for item in $(foreach flop,$(XPROP_BAD_FLOPS),'$(flop)'); do \
	  output=$${item%%:*}; \
	  mkdir -p $(SIM_BAD)/xprop_$$output; \
	  FLOP="$${item#*:}" awk -v tie="1'b1" ' \
	    $$1 ~ /^sky130_/ && index($$0, " " ENVIRON["FLOP"] " ") { inside = 1 } \
	    inside && sub(/\.RESET_B\([^)]*\)/, ".RESET_B(" tie ")") { cut++ } \
	    inside && /;$$/ { inside = 0 } \
	    { print } \
	    END { exit cut != 1 }' $(CHECK_NETLIST) > $(SIM_BAD)/xprop_$$output/$(TOP).v \
	    || { echo "xprop-bad: FAIL, no reset pin of $${item#*:} in $(CHECK_NETLIST)"; exit 1; }; \
	done
	@$(MAKE) --no-print-directory xprop CHECKS=$(SIM_BAD) \
	  XPROP_NETLISTS="$(foreach flop,$(XPROP_BAD_FLOPS),$(SIM_BAD)/xprop_$(firstword $(subst :, ,$(flop)))/$(TOP).v)" \
	  > $(SIM_BAD)/xprop.log 2>&1; \
	passed=""; \
	for output in $(foreach flop,$(XPROP_BAD_FLOPS),$(firstword $(subst :, ,$(flop)))); do \
	  grep "^xprop $(SIM_BAD)/xprop_$$output/" $(SIM_BAD)/xprop.log; \
	  if grep -q "^xprop $(SIM_BAD)/xprop_$$output/.*: FAIL" $(SIM_BAD)/xprop.log; then \
	    grep -m1 'unknown control output' $(SIM_BAD)/xprop/xprop_$$output.log; \
	  else passed="$$passed $$output"; fi; \
	done; \
	if [ -n "$$passed" ]; then echo "xprop-bad: FAIL, the check passed the netlist with the reset of$$passed tied off"; exit 1; fi; \
	echo "xprop-bad: PASS, the check fails on all $(words $(XPROP_BAD_FLOPS)) bad inputs"

# port comparison of the sky130 record with a copy in which one cor_data bit is flipped
PORT_COMPARE_BAD := $(CHECKS)/port_compare_bad

port-compare-bad:
	@rm -rf $(PORT_COMPARE_BAD)
	@mkdir -p $(PORT_COMPARE_BAD)
	@test -f $(PORT)/sky130.record || { echo "port-compare-bad: FAIL, no record $(PORT)/sky130.record (make port-compare writes it)"; exit 1; }
	@awk ' \
	  !done && $$1 == "c" && $$2 >= 1000 && $$3 ~ /^[0-9a-f]+$$/ { \
	    digit = index("0123456789abcdef", substr($$3, length($$3))) - 1; \
	    $$3 = substr($$3, 1, length($$3) - 1) substr("0123456789abcdef", digit - digit % 2 + (1 - digit % 2) + 1, 1); \
	    done = 1 } \
	  { print } \
	  END { exit !done }' $(PORT)/sky130.record > $(PORT_COMPARE_BAD)/sky130.record \
	  || { echo "port-compare-bad: FAIL, no settled core cycle in $(PORT)/sky130.record"; exit 1; }
	@$(CHECK_PIN) python3 scripts/port_compare.py $(PORT)/sky130.record $(PORT_COMPARE_BAD)/sky130.record > $(PORT_COMPARE_BAD)/compare.log 2>&1; \
	status=$$?; head -3 $(PORT_COMPARE_BAD)/compare.log; \
	$(call expect_failure,port-compare-bad,$(PORT_COMPARE_BAD)/compare.log,^PORT COMPARE FAIL)

# port isolation on the synthesis file list with the IHP memory wrapper in place of the sky130 one
PORT_ISOLATION_BAD := $(CHECKS)/port_isolation_bad

port-isolation-bad:
	@rm -rf $(PORT_ISOLATION_BAD)
	@mkdir -p $(PORT_ISOLATION_BAD)
	@test -f $(SYNTH_FILES) || { echo "port-isolation-bad: FAIL, no file list $(SYNTH_FILES)"; exit 1; }
	@sed 's#^rtl/sky130/tical_ram_sp.sv$$#rtl/ihp/tical_ram_sp.sv#' $(SYNTH_FILES) > $(PORT_ISOLATION_BAD)/files.f
	@! cmp -s $(SYNTH_FILES) $(PORT_ISOLATION_BAD)/files.f || { echo "port-isolation-bad: FAIL, no sky130 wrapper was replaced"; exit 1; }
	@$(CHECK_PIN) python3 scripts/port_isolation.py --files $(PORT_ISOLATION_BAD)/files.f > $(PORT_ISOLATION_BAD)/isolation.log 2>&1; \
	status=$$?; $(call expect_failure,port-isolation-bad,$(PORT_ISOLATION_BAD)/isolation.log,lies in the IHP kit)

# reference port timing on the final layout with sign-off's parasitics, first with 5 pF added at the
# ref_data[0] pin at both corners, then with a parasitics file that does not exist
REF_BAD := $(CHECKS)/$(GRADE)/ref_bad
REF_BAD_LOAD := 5
REF_BAD_CORNERS := ss_100C_1v60 ff_n40C_1v95
ref_timing_bad_run = REF_LAYOUT=$(BUILD)/final/$(TOP).def REF_SPEF_SS=$(1) REF_SPEF_FF=$(2) REF_WINDOW="$(3)" \
  SLOW_LIB=$(CHECK_SLOW_LIB) FAST_LIB=$(CHECK_FAST_LIB) SRAM_LIB=$(SRAM_LIB) \
  TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF=$(SRAM_LEF) \
  $(CHECK_PIN) openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/ref_timing.tcl

ref_window_earlier = $(shell echo '$(1)' | awk '{ printf "%.3f %.3f", $$1 - 1.0, $$2 }')
ref-timing-bad: $(SRAM_LIB) $(SRAM_LEF)
	@rm -rf $(REF_BAD)
	@mkdir -p $(REF_BAD)
	@for corner in $(REF_BAD_CORNERS); do \
	  awk -v load=$(REF_BAD_LOAD) ' \
	    $$1 == "*P" && $$2 == "ref_data[0]" { inside = 1 } \
	    inside && $$1 == "*END" { inside = 0 } \
	    inside && NF == 3 && $$1 ~ /^[0-9]+$$/ && $$2 == "ref_data[0]" { $$3 = $$3 + load; inside = 0; added++ } \
	    { print } \
	    END { exit added != 1 }' $(SIGNOFF_OUT)/parasitics/$$corner.spef > $(REF_BAD)/$$corner.spef \
	    || { echo "ref-timing-bad: FAIL, no ref_data[0] capacitance in $(SIGNOFF_OUT)/parasitics/$$corner.spef"; exit 1; }; \
	done
	@$(call ref_timing_bad_run,$(REF_BAD)/ss_100C_1v60.spef,$(REF_BAD)/ff_n40C_1v95.spef,$(REF_WINDOW_$(GRADE))) > $(REF_BAD)/load.log 2>&1; \
	status=$$?; grep -E 'must be stable|may change|leaves' $(REF_BAD)/load.log; \
	$(call expect_failure,ref-timing-bad,$(REF_BAD)/load.log,^the window is empty)
	@$(call ref_timing_bad_run,$(REF_BAD)/missing.spef,$(REF_BAD)/ff_n40C_1v95.spef,$(REF_WINDOW_$(GRADE))) > $(REF_BAD)/missing.log 2>&1; \
	status=$$?; grep -q 'reference timing: PASS' $(REF_BAD)/missing.log && status=0; \
	$(call expect_failure,ref-timing-bad,$(REF_BAD)/missing.log,cannot read)
	@# a converter that changes its outputs 1 ns earlier than the published window allows
	@$(call ref_timing_bad_run,$(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef,$(SIGNOFF_OUT)/parasitics/ff_n40C_1v95.spef,$(call ref_window_earlier,$(REF_WINDOW_$(GRADE)))) > $(REF_BAD)/window.log 2>&1; \
	status=$$?; $(call expect_failure,ref-timing-bad,$(REF_BAD)/window.log,^the window is narrower than the published window)

# direct equivalence of the final netlist with the RTL, with its first nand2_1 made a nor2_1, on a short budget
EQUIV_BAD_WALL ?= 600

equiv-bad: $(SRAM_LIB)
	@rm -rf $(CHECKS)/equiv_direct_bad_input
	@mkdir -p $(CHECKS)/equiv_direct_bad_input
	@sed '0,/sky130_fd_sc_hd__nand2_1 /s//sky130_fd_sc_hd__nor2_1 /' $(CHECK_NETLIST) > $(CHECKS)/equiv_direct_bad_input/$(TOP).v
	@! cmp -s $(CHECK_NETLIST) $(CHECKS)/equiv_direct_bad_input/$(TOP).v || { echo "equiv-bad: FAIL, no cell was changed"; exit 1; }
	@EQUIV_WALL=$(EQUIV_BAD_WALL) $(call prove_equal,$(CHECKS)/equiv_direct_bad_input/$(TOP).v,$(BUILD)/synth/stages,$(SYNTH_FILES),$(CHECKS)/equiv_direct_bad) \
	  > $(CHECKS)/equiv_direct_bad.log 2>&1; \
	status=$$?; $(call expect_failure,equiv-bad,$(CHECKS)/equiv_direct_bad.log,^equivalence: FAIL in)
