# scan shift, four-state reset, equivalence and reference port timing

CHECKS := build/checks
CHECK_CPUS ?= 0-2
CHECK_THREADS ?= 3
CHECK_PIN := taskset -c $(CHECK_CPUS)

include tools/sim.mk
include tools/equiv.mk

# the last netlist of the flow; CHECK_STAGE=place, cts or final picks another
CHECK_STAGE ?= $(if $(wildcard $(BUILD)/final/$(TOP).v),final,place)
CHECK_NETLIST ?= $(BUILD)/$(CHECK_STAGE)/$(TOP).v
SCAN_LISTING ?= $(BUILD)/place/scan_chains.txt

CHECK_CELL_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
CHECK_SLOW_LIB := $(CHECK_CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib
CHECK_FAST_LIB := $(CHECK_CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib
CHECK_TYPICAL_LIB := $(CHECK_CELL_LIBS)/sky130_fd_sc_hd__tt_025C_1v80.lib
CHECK_SRAM_MODEL := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/$(SRAM).v

.PHONY: checks scan-sim xprop equiv equiv-chain equiv-chain-bad equiv-merged equiv-hinted ref-timing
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
XPROP_RTL_FILES = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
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
	@$(call prove_equal,$(CHECK_NETLIST),$(BUILD)/synth/stages,$(SYNTH_FILES),$(CHECKS)/equiv)

# the routed netlist proved equal to the RTL in two steps: the placed netlist against the RTL, then the final
# netlist against the placed one, register by register (the layout stages keep every register's name)
equiv-chain: $(SRAM_LIB) $(SYNTH_FILES)
	@$(call prove_equal,$(BUILD)/place/$(TOP).v,$(BUILD)/synth/stages,$(SYNTH_FILES),$(CHECKS)/equiv_place)
	@$(call prove_netlists_equal,$(BUILD)/place/$(TOP).v,$(BUILD)/final/$(TOP).v,$(CHECKS)/equiv_layout)

# the second step is seen to fail on a final netlist whose first nand2_1 is made a nor2_1
equiv-chain-bad: $(SRAM_LIB)
	@mkdir -p $(CHECKS)/equiv_bad_input
	@sed '0,/sky130_fd_sc_hd__nand2_1 /s//sky130_fd_sc_hd__nor2_1 /' $(BUILD)/final/$(TOP).v > $(CHECKS)/equiv_bad_input/$(TOP).v
	@! cmp -s $(BUILD)/final/$(TOP).v $(CHECKS)/equiv_bad_input/$(TOP).v || { echo "equiv-chain-bad: FAIL, no cell was changed"; exit 1; }
	@if $(call prove_netlists_equal,$(BUILD)/place/$(TOP).v,$(CHECKS)/equiv_bad_input/$(TOP).v,$(CHECKS)/equiv_bad) > $(CHECKS)/equiv_bad.log 2>&1; then \
	  echo "equiv-chain-bad: FAIL, the changed netlist passed"; exit 1; \
	else tail -1 $(CHECKS)/equiv_bad.log; echo "equiv-chain-bad: PASS, the changed netlist fails"; fi

# the cause of the direct proof's missing answer: the final netlist with the clock gate copies merged back
# into their gates, proved against the RTL
equiv-merged: $(SRAM_LIB) $(SYNTH_FILES)
	@mkdir -p $(CHECKS)/equiv_merged_input
	@$(call merge_gate_copies,$(BUILD)/final/$(TOP).v,$(CHECKS)/equiv_merged_input/$(TOP).v)
	@$(call prove_equal,$(CHECKS)/equiv_merged_input/$(TOP).v,$(BUILD)/synth/stages,$(SYNTH_FILES),$(CHECKS)/equiv_merged)

# the direct proof with hints on the clock gate copies: the final netlist with its copies merged back stands
# as a middle netlist between the RTL and the final netlist, and each copy is paired with its gate
equiv-hinted: $(SRAM_LIB) $(SYNTH_FILES)
	@mkdir -p $(CHECKS)/equiv_merged_input
	@$(call merge_gate_copies,$(BUILD)/final/$(TOP).v,$(CHECKS)/equiv_merged_input/$(TOP).v)
	@$(call gate_copy_hints,$(BUILD)/synth/stages,$(CHECKS)/equiv_merged_input/$(TOP).v,$(BUILD)/final/$(TOP).v,$(CHECKS)/equiv_hints)
	@$(call prove_equal,$(BUILD)/final/$(TOP).v,$(CHECKS)/equiv_hints,$(SYNTH_FILES),$(CHECKS)/equiv_hinted)

# reference port timing from the clk_ref pin
# on the routed layout with REF_SPEF_SS and REF_SPEF_FF; before routing, parasitics are estimated from placement
REF_LAYOUT ?= $(firstword $(wildcard $(BUILD)/final/$(TOP).def $(BUILD)/cts/$(TOP).def $(BUILD)/place/$(TOP).def))
REF_SPEF_SS ?=
REF_SPEF_FF ?=

ref-timing: $(SRAM_LIB) $(SRAM_LEF)
	@rm -rf $(CHECKS)/ref
	@mkdir -p $(CHECKS)/ref
	@start=$$(date +%s); \
	REF_LAYOUT=$(REF_LAYOUT) REF_SPEF_SS=$(REF_SPEF_SS) REF_SPEF_FF=$(REF_SPEF_FF) \
	  SLOW_LIB=$(CHECK_SLOW_LIB) FAST_LIB=$(CHECK_FAST_LIB) SRAM_LIB=$(SRAM_LIB) \
	  TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF=$(SRAM_LEF) \
	  $(CHECK_PIN) openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/ref_timing.tcl > $(CHECKS)/ref/run.log 2>&1; \
	status=$$?; grep -v '^\[\(WARNING\|INFO\)' $(CHECKS)/ref/run.log | tee $(CHECKS)/ref/report.txt; \
	grep -q 'reference timing: PASS' $(CHECKS)/ref/run.log || status=1; \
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
