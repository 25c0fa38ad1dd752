# capture cycle of the last netlist, against a second copy whose flops are written directly

CAPTURE := $(CHECKS)/capture
CAPTURE_NETLIST ?= $(CHECK_NETLIST)
# the netlist whose traced chains order the pattern; by default the simulated one
CAPTURE_ORDER_NETLIST ?=
CAPTURE_SEED ?= 4
# the register port's request is loaded as set and its acknowledge as seen, so req_level falls at the capture
# edge and a clk_reg edge ahead of clk_core's shows at u_regs.u_req_sync.meta, whatever the chain order
CAPTURE_LOADS := u_regs_port.req_level=1 u_regs_port.u_ack_sync.q=1
CAPTURE_CLOCK_ORDER ?= together
CAPTURE_MASK := doc/capture_mask.txt
CAPTURE_DOC := doc/integration.rst

capture_files = --order $(CAPTURE)/order.txt --result $(CAPTURE)/result.txt --log $(CAPTURE)/sim.log \
  --mask $(CAPTURE_MASK) --report $(CAPTURE)/report.txt

.PHONY: capture-sim capture-sim-run capture-mask capture-sim-bad chain-table

# trace, bench files and simulation; the netlists are copied first, so that the flow may go on meanwhile
capture-sim-run: $(GATE_MODELS) $(SRAM_LIB)
	@rm -rf $(CAPTURE)
	@mkdir -p $(CAPTURE)
	@for netlist in $(CAPTURE_NETLIST) $(CAPTURE_ORDER_NETLIST); do \
	  test -f $$netlist || { echo "capture: FAIL, no netlist $$netlist"; exit 1; }; done
	@cp $(CAPTURE_NETLIST) $(CAPTURE)/$(TOP).v
	@cp $(or $(CAPTURE_ORDER_NETLIST),$(CAPTURE_NETLIST)) $(CAPTURE)/order.v
	@echo "capture: $(CAPTURE_NETLIST), sha256 $$(sha256sum $(CAPTURE)/$(TOP).v | cut -c1-12), chains of $(or $(CAPTURE_ORDER_NETLIST),the same netlist)"
	@start=$$(date +%s); \
	CAPTURE_NETLIST=$(CAPTURE)/order.v CAPTURE_OUT=$(CAPTURE) CELL_LIB=$(CHECK_SLOW_LIB) SRAM_LIB=$(SRAM_LIB) \
	  $(CHECK_PIN) sta -no_init -no_splash -exit scripts/capture_chains.tcl > $(CAPTURE)/trace.log 2>&1; \
	status=$$?; grep -E '^capture chains|FAIL|chain elements follow|no port|ends on|inverts|on no chain' $(CAPTURE)/trace.log; \
	[ $$status -eq 0 ] || exit 1; \
	python3 scripts/capture_check.py bench --order $(CAPTURE)/order.txt --macros $(CAPTURE)/macros.txt --out $(CAPTURE) \
	  --seed $(CAPTURE_SEED) $(addprefix --load ,$(CAPTURE_LOADS)) --clock-order $(CAPTURE_CLOCK_ORDER) || exit 1; \
	$(call simulate,tical_capture_tb,$(CAPTURE)/capture.f,$(GATE_MODELS) $(CAPTURE)/$(TOP).v tests/capture/tical_capture_tb.sv) \
	  > $(CAPTURE)/sim.log 2>&1; \
	status=$$?; grep -E '^capture|rror' $(CAPTURE)/sim.log; \
	echo "capture: trace and simulation took $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ] || { echo "capture: FAIL, the simulation exited with $$status, see $(CAPTURE)/sim.log"; exit 1; }

capture-sim: capture-sim-run
	@python3 scripts/capture_check.py check $(capture_files)

# the mask is the unknown list of one capture run, written into its file and the integration notes
capture-mask: capture-sim-run
	python3 scripts/capture_check.py mask $(capture_files) --netlist $(CAPTURE)/$(TOP).v --seed $(CAPTURE_SEED) --doc $(CAPTURE_DOC)

# the chain table of the integration notes (Test, Chains): the clock of each flop in the traced order of a capture
# run, in runs of one clock, with the placement's listing of flops and lockup latches
chain-table: capture-sim-run
	@CELL_LIB=$(CHECK_SLOW_LIB) SRAM_LIB=$(SRAM_LIB) CHAIN_NETLIST=$(CAPTURE)/$(TOP).v CHAIN_ORDER=$(CAPTURE)/order.txt \
	  CHAIN_OUT=$(CAPTURE)/chain_clocks.txt $(CHECK_PIN) sta -no_init -no_splash -exit scripts/chain_table.tcl \
	  > $(CAPTURE)/chain_table.log 2>&1; status=$$?; grep -E '^chain table' $(CAPTURE)/chain_table.log; [ $$status -eq 0 ] || exit 1
	@python3 scripts/chain_table.py --clocks $(CAPTURE)/chain_clocks.txt --listing $(BUILD)/place/scan_chains.txt

# bad inputs, each in its own folder: two flops of chain 5 with their scan inputs swapped, simulated with the
# pattern ordered by the unchanged netlist's chains, and the capture pulse of clk_reg half a period early
CAPTURE_BAD := $(CHECKS)/capture_bad
CAPTURE_SWAP := \u_interp.gen_lane[21].u_lane.u_mult.carry_row[14]$$_DFF_P_ \u_interp.gen_lane[21].u_lane.u_mult.carry_row[15]$$_DFF_P_

# held in a variable, so that its comma does not split the call's arguments
CAPTURE_BAD_LINE := ^capture: FAIL, the reference differs at [0-9]+ flops?,

capture-sim-bad:
	@rm -rf $(CAPTURE_BAD)
	@mkdir -p $(CAPTURE_BAD)/swap_input
	@FIRST='$(word 1,$(CAPTURE_SWAP))' SECOND='$(word 2,$(CAPTURE_SWAP))' awk ' \
	  BEGIN { name["first"] = ENVIRON["FIRST"]; name["second"] = ENVIRON["SECOND"]; other["first"] = "second"; other["second"] = "first" } \
	  FNR == 1 { pass++ } \
	  $$1 ~ /^sky130_/ { flop = index($$0, " " name["first"] " ") ? "first" : index($$0, " " name["second"] " ") ? "second" : "" } \
	  flop != "" && match($$0, /\.SCD\([^)]*\)/) { \
	    if (pass == 1) pin[flop] = substr($$0, RSTART, RLENGTH); \
	    else { $$0 = substr($$0, 1, RSTART - 1) pin[other[flop]] substr($$0, RSTART + RLENGTH); swapped++ } } \
	  flop != "" && /;$$/ { flop = "" } \
	  pass == 2 { print } \
	  END { exit !(swapped == 2 && pin["first"] != pin["second"]) }' $(CAPTURE_NETLIST) $(CAPTURE_NETLIST) > $(CAPTURE_BAD)/swap_input/$(TOP).v \
	  || { echo 'capture-sim-bad: FAIL, the scan inputs of $(CAPTURE_SWAP) were not swapped in $(CAPTURE_NETLIST)'; exit 1; }
	@$(MAKE) --no-print-directory capture-sim CAPTURE=$(CAPTURE_BAD)/swap CAPTURE_NETLIST=$(CAPTURE_BAD)/swap_input/$(TOP).v \
	  CAPTURE_ORDER_NETLIST=$(CAPTURE_NETLIST) > $(CAPTURE_BAD)/swap.log 2>&1; \
	status=$$?; grep -E '^capture: [0-9]' $(CAPTURE_BAD)/swap.log; \
	$(call expect_failure,capture-sim-bad swap,$(CAPTURE_BAD)/swap.log,$(CAPTURE_BAD_LINE))
	@$(MAKE) --no-print-directory capture-sim CAPTURE=$(CAPTURE_BAD)/clock_order CAPTURE_CLOCK_ORDER=reg_first \
	  > $(CAPTURE_BAD)/clock_order.log 2>&1; \
	status=$$?; grep -E '^capture: [0-9]' $(CAPTURE_BAD)/clock_order.log; \
	$(call expect_failure,capture-sim-bad clock order,$(CAPTURE_BAD)/clock_order.log,$(CAPTURE_BAD_LINE))
	@echo "capture-sim-bad: PASS, the check fails on both bad inputs"
