# update loop of the workload run, on copies of the RTL with the loop as it stands and lengthened

DESIGN_JSON ?= design.json
LOOP_DIR ?= build/loop
LOOP_CPUS ?= 0-1
LOOP_JOBS ?= 2
LOOP_PIN := taskset -c $(LOOP_CPUS)
LOOP_PATCH := tests/loop/transport_stage.patch
LOOP_LONG ?= 4
LOOP_SRAM := sky130_sram_1kbyte_1rw1r_32x256_8
LOOP_SRAM_MODEL := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/$(LOOP_SRAM).v
LOOP_RTL = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
LOOP_BENCH = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON))
LOOP_PERIOD = $(shell python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(DESIGN_JSON))

# the bench's tasks land in one C++ file of about 20 MB, which takes six minutes to compile at the
# default optimization and 40 s at -O0, so the copies are built at -O0 and each run takes about 25 s
LOOP_VERILATOR = $(LOOP_PIN) verilator --binary --timing -j $(LOOP_JOBS) --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module tical_tb -o bench

# build and run one variant: name, RTL copy, defines
define loop_variant
	@echo "bench-loop: building $(1)"
	@$(LOOP_VERILATOR) --Mdir $(LOOP_DIR)/$(1) $(3) $(LOOP_DIR)/$(LOOP_SRAM).v tests/models/sky130_fd_sc_hd_extra.v \
	  $(addprefix $(2)/,$(LOOP_RTL)) $(LOOP_BENCH) > $(LOOP_DIR)/$(1).build.log 2>&1 || \
	  { tail -20 $(LOOP_DIR)/$(1).build.log; echo "bench-loop: FAIL, $(1) does not build"; exit 1; }
	@$(LOOP_PIN) $(LOOP_DIR)/$(1)/bench +test=workload +period_ns=$(LOOP_PERIOD) > $(LOOP_DIR)/$(1).log 2>&1; \
	  echo "bench-loop: $(1): $$(grep -E '^FIGURE update_loop_cycles|^BENCH' $(LOOP_DIR)/$(1).log | tr '\n' ' ')"
endef

.PHONY: bench-loop
bench-loop:
	@rm -rf $(LOOP_DIR)
	@mkdir -p $(LOOP_DIR)/plain $(LOOP_DIR)/longer
	@test -f $(LOOP_SRAM_MODEL) || { echo "bench-loop: FAIL, no macro model $(LOOP_SRAM_MODEL)"; exit 1; }
	@sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $(LOOP_SRAM_MODEL) > $(LOOP_DIR)/$(LOOP_SRAM).v
	@grep -q 'parameter VERBOSE = 0 ;' $(LOOP_DIR)/$(LOOP_SRAM).v || { echo "bench-loop: FAIL, no VERBOSE parameter in the macro model"; exit 1; }
	@cp -r rtl $(LOOP_DIR)/plain/rtl
	@cp -r rtl $(LOOP_DIR)/longer/rtl
	@patch -s -d $(LOOP_DIR)/longer -p1 < $(LOOP_PATCH) || { echo "bench-loop: FAIL, $(LOOP_PATCH) does not apply"; exit 1; }
	$(call loop_variant,plain,$(LOOP_DIR)/plain)
	$(call loop_variant,one,$(LOOP_DIR)/longer,+define+TICAL_LOOP_EXTRA=1)
	$(call loop_variant,long,$(LOOP_DIR)/longer,+define+TICAL_LOOP_EXTRA=$(LOOP_LONG))
	@figure() { sed -n 's/^FIGURE update_loop_cycles //p' $(LOOP_DIR)/$$1.log; }; \
	passed() { grep -q '^BENCH PASS' $(LOOP_DIR)/$$1.log && ! grep -q 'BENCH FAIL' $(LOOP_DIR)/$$1.log; }; \
	plain=$$(figure plain); one=$$(figure one); long=$$(figure long); status=0; \
	if [ -z "$$plain" ] || ! passed plain; then echo "bench-loop: FAIL, the plain copy gives no figure or does not pass"; status=1; \
	else \
	  if [ "$$one" != "$$((plain + 1))" ] || ! passed one; then \
	    echo "bench-loop: FAIL, one extra stage gives '$$one', not $$((plain + 1)) in a passing run"; status=1; fi; \
	  if [ "$$long" != "$$((plain + $(LOOP_LONG)))" ]; then \
	    echo "bench-loop: FAIL, $(LOOP_LONG) extra stages give '$$long', not $$((plain + $(LOOP_LONG)))"; status=1; fi; \
	  if passed long || ! grep -q '^ERROR.*update loop of '"$$long"' cycles' $(LOOP_DIR)/long.log || \
	    grep '^ERROR' $(LOOP_DIR)/long.log | grep -qv 'update loop of'; then \
	    echo "bench-loop: FAIL, the run with $(LOOP_LONG) extra stages does not fail on the update loop"; status=1; \
	  else grep '^ERROR.*update loop of' $(LOOP_DIR)/long.log; fi; \
	fi; \
	test $$status -eq 0 && echo "bench-loop: PASS, update loop $$plain, $$one and $$long cycles with 0, 1 and $(LOOP_LONG) extra stages"

# settled window advance assertion, on copies of the RTL whose window base steps ahead of the schedule and behind it
ASSERTION_BAD := $(CHECKS)/assertion_bad
ASSERTION_AHEAD_PATCH := tests/faults/interp_schedule_fault.patch
ASSERTION_BEHIND_PATCH := tests/faults/interp_schedule_back.patch
ASSERTION_BAD_TEST ?= workload
ASSERTION_BAD_LABEL := u_interp.settled_window_advance
ASSERTION_BAD_VERILATOR = $(CHECK_PIN) verilator --binary --timing -j $(CHECK_THREADS) --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module tical_tb -o bench

# build and run one faulty copy: name, patch
# the run must stop on the assertion before any other error, and before the bench gives its verdict
define assertion_fault
	@mkdir -p $(ASSERTION_BAD)/$(1)
	@cp -r rtl $(ASSERTION_BAD)/$(1)/rtl
	@patch -s -d $(ASSERTION_BAD)/$(1) -p1 < $(2) || { echo "assertion-bad: FAIL, $(2) does not apply"; exit 1; }
	@$(ASSERTION_BAD_VERILATOR) --Mdir $(ASSERTION_BAD)/$(1)/obj $(CHECKS)/models/$(SRAM).v tests/models/sky130_fd_sc_hd_extra.v \
	  $(addprefix $(ASSERTION_BAD)/$(1)/,$(LOOP_RTL)) $(LOOP_BENCH) > $(ASSERTION_BAD)/$(1)/build.log 2>&1 || \
	  { tail -20 $(ASSERTION_BAD)/$(1)/build.log; echo "assertion-bad: FAIL, the $(1) copy does not build"; exit 1; }
	@$(CHECK_PIN) $(ASSERTION_BAD)/$(1)/obj/bench +test=$(ASSERTION_BAD_TEST) +period_ns=$(LOOP_PERIOD) > $(ASSERTION_BAD)/$(1)/run.log 2>&1; \
	status=$$?; \
	first=$$(grep -m1 -E '%Error|^ERROR|BENCH (PASS|FAIL)' $(ASSERTION_BAD)/$(1)/run.log); \
	if [ $$status -eq 0 ] || ! echo "$$first" | grep -q 'Assertion failed in .*\.$(ASSERTION_BAD_LABEL):'; then \
	  tail -5 $(ASSERTION_BAD)/$(1)/run.log; \
	  echo "assertion-bad: FAIL, the $(1) run (exit $$status) does not stop on $(ASSERTION_BAD_LABEL), see $(ASSERTION_BAD)/$(1)/run.log"; exit 1; \
	fi; \
	echo "assertion-bad: $(1): $$first"
endef

.PHONY: assertion-bad
assertion-bad: $(CHECKS)/models/$(SRAM).v
	@rm -rf $(ASSERTION_BAD)
	$(call assertion_fault,ahead,$(ASSERTION_AHEAD_PATCH))
	$(call assertion_fault,behind,$(ASSERTION_BEHIND_PATCH))
	@echo "assertion-bad: PASS, the assertion fails on a base ahead of the schedule and on one behind it"
