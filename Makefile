include tools/tools.mk

TOP := tical
# the speed grade whose periods the constraints take (constraints/grade.sdc): the layout is built at the faster
# grade, 920 MS/s, and signed off at both; GRADE sets the grade of the own checks and views
FLOW_GRADE := 920
GRADE ?= $(FLOW_GRADE)
export GRADE
BUILD ?= build/flow
DESIGN_JSON ?= design.json
# the layout that the views and the own checks read: the flow's, or an ECO's (LAYOUT=build/eco1)
LAYOUT ?= $(BUILD)
FINAL := $(LAYOUT)/final
# the routed layout's parasitics from the flow's extraction at ss_100C_1v60, for the clock and reset reports
ROUTED_SPEF ?= $(BUILD)/eco/$(TOP).spef
# the RTL that the equivalence proofs and the four-state simulation read: the design's, or an ECO's patched copy
RTL_JSON ?= $(DESIGN_JSON)

KIT := $(FLOW_HOME)/platforms/sky130hd
CELL_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM := sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_VIEWS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

export TOP THREADS
export FLOW_BUILD := $(BUILD)
export TECH_LEF := $(KIT)/lef/sky130_fd_sc_hd.tlef
export CELL_LEF := $(KIT)/lef/sky130_fd_sc_hd_merged.lef
export SLOW_LIB := $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib
export FAST_LIB := $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib
export TYPICAL_LIB := $(CELL_LIBS)/sky130_fd_sc_hd__tt_025C_1v80.lib
export SRAM_LIB := $(BUILD)/kit/$(SRAM).lib
export SRAM_LEF := $(BUILD)/kit/$(SRAM).lef
# and2_0 beside o21ai_1 or buf_1 breaks the kit's npc.2 rule
export DONT_USE := sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlxtn_* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__and2_0
export SYNTH_SDC := constraints/func.sdc
export SYNTH_FILES := $(BUILD)/synth/files.f
export SYNTH_OUT := $(BUILD)/synth
export SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v
export FLOW_SDC := constraints/func.sdc

# the stages are keyed on the constraints that they read, and on the grade that the flow builds at
CONSTRAINTS := constraints/grade.sdc constraints/common.sdc constraints/func.sdc constraints/shift.sdc $(BUILD)/grade.txt
# each grade's sign-off configuration, and the folder of its whole run, whose parasitics the port timing checks read;
# the hand-off views take the 920 MS/s run's, extracted from the same layout
SIGNOFF_CONFIGURATION_840 := tical
SIGNOFF_CONFIGURATION_920 := tical920
SIGNOFF_OUT ?= build/signoff/$(SIGNOFF_CONFIGURATION_$(GRADE))
# each stage is keyed on the settings, the router's hooks and the libraries that its script sources, so that a
# change to one library redoes only the stages that read it
FLOW_LIB := flow/tical/setup.tcl $(PNR_HOOKS)
flow_libs = $(FLOW_LIB) $(foreach library,$(1),flow/lib/$(library).tcl)

.PHONY: all synth floorplan place cts capture route final gds eco views check clock-report reset-paths utilization ci-flow picture pictures clean FORCE
all: place

synth: $(BUILD)/synth/stamp
floorplan: $(BUILD)/floorplan/stamp
place: $(BUILD)/place/stamp
cts: $(BUILD)/cts/stamp
capture: $(BUILD)/capture/stamp
route: $(BUILD)/route/stamp
eco: $(BUILD)/eco/stamp
final: $(BUILD)/final/stamp
gds: $(BUILD)/final/$(TOP).gds
views: $(LAYOUT)/views/stamp

# a stage runs again only when the content of its inputs, or a tool, changes
define stage
	@mkdir -p $(@D)
	@key="$$(cat $(1) | sha256sum | cut -c1-32) $$(echo '$(TOOL_VERSIONS)' | sha256sum | cut -c1-16)"; \
	if [ -f $@ ] && [ "$$(cat $@)" = "$$key" ]; then echo "$(@D): up to date"; \
	else rm -f $@; echo "$(@D): running"; start=$$(date +%s); \
	  if GRADE=$(FLOW_GRADE) $(2) > $(@D)/run.log 2>&1; then echo "$$key" > $@; echo "$(@D): done in $$(( $$(date +%s) - start )) s"; \
	  else tail -40 $(@D)/run.log; echo "$(@D): failed, see $(@D)/run.log"; exit 1; fi; fi
endef

# run-time copies of the SRAM views
# no cell meets the Liberty's 0.04 ns limit on address and mask pins, so the flow takes the macro's default limit
$(SRAM_LIB): $(SRAM_VIEWS)/lib/$(SRAM)_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@

# the LEF gives no antenna values, so every input gets a gate area and the router protects it
$(SRAM_LEF): $(SRAM_VIEWS)/lef/$(SRAM).lef
	@mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

$(SYNTH_FILES): FORCE
	@mkdir -p $(@D)
	@python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print("\n".join(d["files"]))' $(DESIGN_JSON) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# the grade that the constraints read from the environment, kept in a file so that every stage's key sees it
$(BUILD)/grade.txt: FORCE
	@mkdir -p $(@D)
	@echo 'GRADE=$(FLOW_GRADE)' > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# settings that synthesis reads from the environment, kept in a file so that the stage's key sees them
SYNTH_SETTINGS := $(BUILD)/synth/settings.txt
$(SYNTH_SETTINGS): FORCE
	@mkdir -p $(@D)
	@echo 'DONT_USE=$(DONT_USE)' > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(BUILD)/synth/stamp: $(SYNTH_FILES) $(SYNTH_SETTINGS) $(BUILD)/grade.txt $(SRAM_LIB) $(SRAM_LEF) FORCE
	$(call stage,$(SYNTH_FILES) $(SYNTH_SETTINGS) $$(cat $(SYNTH_FILES)) $(SYNTH_SCRIPT) $(CONSTRAINTS) $(SRAM_LIB) $(SRAM_LEF),$(SYNTH_RUN))

$(BUILD)/floorplan/stamp: $(BUILD)/synth/stamp FORCE
	$(call stage,$< $(CONSTRAINTS) $(call flow_libs,read hooks macros pins taps pdn scan_swap) flow/floorplan.tcl flow/tical/floorplan.tcl,$(PNR_RUN) flow/floorplan.tcl)

$(BUILD)/place/stamp: $(BUILD)/floorplan/stamp FORCE
	$(call stage,$< $(CONSTRAINTS) $(call flow_libs,read hooks macros scan_swap scan_stitch place) flow/place.tcl flow/tical/reset.tcl,$(PNR_RUN) flow/place.tcl)

$(BUILD)/cts/stamp: $(BUILD)/place/stamp FORCE
	$(call stage,$< $(CONSTRAINTS) $(call flow_libs,read hooks place) flow/cts.tcl flow/tical/clock.tcl flow/tical/clock_balance.tcl,$(PNR_RUN) flow/cts.tcl)

# hold between the clocks in capture, with func's setup kept
$(BUILD)/capture/stamp: $(BUILD)/cts/stamp FORCE
	$(call stage,$< $(CONSTRAINTS) constraints/capture.sdc $(call flow_libs,read hooks place) flow/capture.tcl,$(PNR_RUN) flow/capture.tcl)

$(BUILD)/route/stamp: $(BUILD)/capture/stamp FORCE
	$(call stage,$< $(CONSTRAINTS) $(call flow_libs,read hooks place) flow/route.tcl,$(PNR_RUN) flow/route.tcl)

$(BUILD)/eco/stamp: $(BUILD)/route/stamp FORCE
	$(call stage,$< $(CONSTRAINTS) $(call flow_libs,read hooks place scan_stitch mend) flow/lib/limits.tcl flow/eco.tcl flow/tical/eco.tcl,$(PNR_RUN) flow/eco.tcl)

$(BUILD)/final/stamp: $(BUILD)/eco/stamp FORCE
	$(call stage,$< $(call flow_libs,read) flow/final.tcl,FINAL_FROM=$(BUILD)/eco/$(TOP).odb $(PNR_RUN) flow/final.tcl)

# GDS: the routed DEF with the kit's cell layouts and the SRAM layout
CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(SRAM_VIEWS)/gds/$(SRAM).gds
$(BUILD)/final/$(TOP).gds: $(BUILD)/final/stamp flow/lib/gds.py
	klayout -zz -rd design_def=$(BUILD)/final/$(TOP).def -rd lyt=$(KIT)/sky130hd.lyt \
	  -rd lefs="$(TECH_LEF) $(CELL_LEF) $(abspath $(SRAM_LEF))" -rd gds="$(CELL_GDS) $(SRAM_GDS)" -rd out=$@ \
	  -r flow/lib/gds.py > $(BUILD)/final/gds.log 2>&1 || { tail -20 $(BUILD)/final/gds.log; exit 1; }
	tail -1 $(BUILD)/final/gds.log

# hand-off views: each corner in a session of its own, its Liberty from the 920 MS/s constraints without the slow
# port drivers, then each mode's constraints at each grade and corner as the design reads them, with that corner's SPEF
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
# the mode constraints are written, and the views timed, in OpenROAD, as sign-off and a chip-level timer read them
VIEW_STA_RUN = $(PIN) openroad -no_init -no_splash -threads $(THREADS) -exit
VIEW_MODES ?= func shift capture
# the views take the parasitics of a sign-off run of the final layout, by default the last whole run
VIEW_SPEF_DIR ?= build/signoff/$(SIGNOFF_CONFIGURATION_$(FLOW_GRADE))/parasitics
$(LAYOUT)/views/stamp: $(FINAL)/stamp $(FINAL)/$(TOP).gds flow/views.tcl $(CONSTRAINTS) constraints/capture.sdc $(wildcard $(VIEW_SPEF_DIR)/*.spef)
	@mkdir -p $(@D)
	rm -f $@ $(@D)/*.sdc $(@D)/*.spef $(@D)/*.lib
	for corner in $(VIEW_CORNERS); do \
	  python3 scripts/parasitics_match.py --spef $(VIEW_SPEF_DIR)/$$corner.spef --layout $(FINAL)/$(TOP).def || exit 1; done
	grep -v '^set_driving_cell' constraints/func.sdc > $(@D)/func_views.sdc
	for corner in $(VIEW_CORNERS); do \
	  GRADE=$(FLOW_GRADE) VIEW_CORNER=$$corner VIEW_LIB=$(CELL_LIBS)/sky130_fd_sc_hd__$$corner.lib VIEW_SDC=$(@D)/func_views.sdc \
	  VIEW_SPEF=$(VIEW_SPEF_DIR)/$$corner.spef FLOW_BUILD=$(LAYOUT) \
	    $(PNR_RUN) flow/views.tcl > $(@D)/$$corner.log 2>&1 || { tail -20 $(@D)/$$corner.log; exit 1; }; done
	for grade in $(GRADES); do for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  GRADE=$$grade VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_SDC=constraints/$$mode.sdc FLOW_BUILD=$(LAYOUT) \
	    $(VIEW_STA_RUN) flow/views.tcl > $(@D)/$${mode}_$${grade}_$$corner.log 2>&1 \
	    || { tail -20 $(@D)/$${mode}_$${grade}_$$corner.log; exit 1; }; done; done; done
	cp $(FINAL)/$(TOP).gds $(@D)/$(TOP).gds
	touch $@

check: $(BUILD)/place/stamp
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# core clock insertion and skew at ss_100C_1v60, on the routed design with its extracted parasitics
clock-report: $(FINAL)/stamp
	CLOCK_DEF=$(FINAL)/$(TOP).def CLOCK_SPEF=$(ROUTED_SPEF) $(PNR_RUN) scripts/clock_report.tcl | tee $(FINAL)/clock_report_$(GRADE).txt | grep -E 'pass|FAIL|clock pins|earliest|latest'

# recovery slack of the tap macros' reset stages at ss_100C_1v60, on the routed design with its extracted parasitics
reset-paths: $(FINAL)/stamp
	RESET_DEF=$(FINAL)/$(TOP).def RESET_SPEF=$(ROUTED_SPEF) RESET_REPORT=$(FINAL)/reset_paths_$(GRADE).txt \
	  $(PNR_RUN) scripts/reset_paths.tcl | tee $(FINAL)/reset_paths_$(GRADE).log | grep -E '^(pass|FAIL|worst|trunk)'

utilization: $(BUILD)/route/stamp
	for stage in place route; do UTILIZATION_STAGE=$$stage $(PNR_RUN) scripts/utilization.tcl > $(BUILD)/$$stage/utilization.txt 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL)' $(BUILD)/$$stage/utilization.txt; [ $$status -eq 0 ] || exit 1; done

# the flow at full size through detailed routing and the ECO, held to the checks that CI asks for
ci-flow: $(BUILD)/final/stamp
	for mode in func shift capture; do CHECK_STAGE=final CHECK_MODE=$$mode $(PNR_RUN) scripts/flow_check.tcl > $(BUILD)/final/flow_check_$$mode.txt 2>&1; \
	  status=$$?; grep -E '^(pass|miss|FAIL|pending)|flow check' $(BUILD)/final/flow_check_$$mode.txt; [ $$status -eq 0 ] || exit 1; done

clean:
	rm -rf $(BUILD)

FORCE:

# layout picture
# the viewer leaves out cells that come under a pixel, so the picture is drawn large and then scaled down
$(BUILD)/place/$(TOP).png: $(BUILD)/place/stamp
	PICTURE_DEF=$(BUILD)/place/$(TOP).def PICTURE_PNG=$(BUILD)/place/$(TOP).large.png PICTURE_WIDTH=7200 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/lib/picture.tcl > $(BUILD)/place/picture.log 2>&1
	klayout -zz -rd source=$(BUILD)/place/$(TOP).large.png -rd target=$@ -rd width=1200 -r flow/lib/shrink_picture.py
	rm $(BUILD)/place/$(TOP).large.png

picture: $(BUILD)/place/$(TOP).png

# routed layout and global-route congestion, small enough to commit
pictures: $(BUILD)/$(TOP)_layout.png $(BUILD)/$(TOP)_congestion.png

$(BUILD)/$(TOP)_layout.png: $(BUILD)/final/stamp
	PICTURE_DEF=$(BUILD)/final/$(TOP).def PICTURE_PNG=$(BUILD)/final/$(TOP).large.png PICTURE_WIDTH=7200 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/lib/picture.tcl > $(BUILD)/final/picture.log 2>&1
	klayout -zz -rd source=$(BUILD)/final/$(TOP).large.png -rd target=$@ -rd width=1200 -r flow/lib/shrink_picture.py
	rm $(BUILD)/final/$(TOP).large.png

# the route stage writes global routing's report before it can stop, so the picture needs no routed design
$(BUILD)/$(TOP)_congestion.png: $(BUILD)/route/reports_global/congestion.rpt flow/lib/congestion.py
	klayout -zz -rd report=$< -rd layout=$(BUILD)/cts/$(TOP).def \
	  -rd target=$@ -rd width=1200 -r flow/lib/congestion.py

# IHP reference synthesis, from the same RTL with the IHP wrappers
IHP := build/ihp
IHP_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
IHP_SRAMS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
IHP_CONSTRAINTS := $(wildcard constraints/ihp/*.sdc) constraints/grade.sdc $(BUILD)/grade.txt

IHP_FILES := $(IHP)/files.f
IHP_SLOW_LIB := $(IHP_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
IHP_SRAM_LIBS := $(foreach macro,$(IHP_SRAMS),$(IHP_KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# exported to the IHP runs alone, so that no sky130 step sees them
$(IHP)/stamp $(IHP)/equiv/stamp: export IHP_OUT := $(IHP)
$(IHP)/stamp $(IHP)/equiv/stamp: export IHP_FILES := $(IHP_FILES)
$(IHP)/stamp $(IHP)/equiv/stamp: export IHP_SDC := constraints/ihp/func.sdc
$(IHP)/stamp $(IHP)/equiv/stamp: export IHP_SLOW_LIB := $(IHP_SLOW_LIB)
$(IHP)/stamp $(IHP)/equiv/stamp: export IHP_SRAM_LIBS := $(IHP_SRAM_LIBS)
$(IHP)/stamp $(IHP)/equiv/stamp: export IHP_TECH_LEF := $(IHP_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
$(IHP)/stamp $(IHP)/equiv/stamp: export IHP_CELL_LEF := $(IHP_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
$(IHP)/stamp $(IHP)/equiv/stamp: export IHP_SRAM_LEFS := $(foreach macro,$(IHP_SRAMS),$(IHP_KIT)/sg13g2_sram/lef/$(macro).lef)
$(IHP)/stamp $(IHP)/equiv/stamp: export IHP_DONT_USE := sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dll* sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_*

.PHONY: ihp ihp-equiv
ihp: $(IHP)/stamp

# the file list of design.json with each kit wrapper taken from rtl/ihp/
$(IHP_FILES): FORCE
	@mkdir -p $(@D)
	@python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print("\n".join(d["files"]))' $(DESIGN_JSON) | sed 's#^rtl/sky130/#rtl/ihp/#' > $@.new
	@for file in $$(cat $@.new); do test -f $$file || { echo "$$file: no such wrapper"; rm $@.new; exit 1; }; done
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(IHP)/stamp: $(IHP_FILES) $(BUILD)/grade.txt FORCE
	$(call stage,$(IHP_FILES) $$(cat $(IHP_FILES)) $(IHP_SYNTH_SCRIPT) $(IHP_CONSTRAINTS) $(IHP_SLOW_LIB) $(IHP_SRAM_LIBS),$(IHP_SYNTH_RUN))

ihp-equiv: $(IHP)/equiv/stamp

$(IHP)/equiv/stamp: $(IHP)/stamp FORCE
	$(call stage,$< $(IHP)/$(TOP).v $(IHP_EQUIV_SCRIPT),$(IHP_EQUIV_RUN) $(IHP)/$(TOP).v $(IHP)/stages $(IHP_FILES) $(IHP)/equiv)

# port checks
# the sky130 netlist is the routed one once it exists, else the synthesized one (PORT_STAGE)
PORT := build/port
PORT_STAGE ?= $(if $(wildcard $(FINAL)/$(TOP).v),final,synth)
PORT_SKY130_NETLIST := $(if $(filter final,$(PORT_STAGE)),$(FINAL),$(BUILD)/$(PORT_STAGE))/$(TOP).v
PORT_BENCH = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON)) tests/port/tical_port_record.sv
PORT_TEST ?= workload
PORT_TOPS := tical_port_record
$(PORT)/sky130.record: PORT_TOPS += tical_port_unknown_reads
PORT_SKY130_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
  $(PORT)/kit/$(SRAM).v
PORT_IHP_MODELS := $(IHP_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(IHP_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(IHP_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(IHP_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach macro,$(IHP_SRAMS),$(IHP_KIT)/sg13g2_sram/verilog/$(macro).v)

.PHONY: port-compare port-isolation
port-compare: $(PORT)/sky130.record $(PORT)/ihp.record
	@grep -h '^UNKNOWN READ DATA' $(PORT)/sky130.log
	python3 scripts/port_compare.py $^

# the kit's model reports every access unless VERBOSE is cleared
$(PORT)/kit/$(SRAM).v: $(SRAM_VIEWS)/verilog/$(SRAM).v
	@mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@

$(PORT)/sky130.f: $(PORT_SKY130_MODELS) $(PORT_SKY130_NETLIST) FORCE
	@mkdir -p $(@D)
	@echo $(PORT_SKY130_MODELS) $(PORT_SKY130_NETLIST) $(PORT_BENCH) tests/port/tical_port_unknown_reads.sv | tr ' ' '\n' > $@

$(PORT)/ihp.f: $(IHP)/stamp FORCE
	@mkdir -p $(@D)
	@echo $(PORT_IHP_MODELS) $(IHP)/$(TOP).v $(PORT_BENCH) | tr ' ' '\n' > $@

$(PORT)/%.record: $(PORT)/%.f FORCE
	@start=$$(date +%s); \
	if $(PORT_SIM_RUN) -f $< +test=$(PORT_TEST) +record=$@ > $(PORT)/$*.log 2>&1; \
	then echo "$*: $$(grep -h '^BENCH' $(PORT)/$*.log) in $$(( $$(date +%s) - start )) s"; \
	else tail -20 $(PORT)/$*.log; rm -f $@; echo "$*: simulation failed, see $(PORT)/$*.log"; exit 1; fi

port-isolation:
	python3 scripts/port_isolation.py \
	  --files $(DESIGN_JSON) $(SYNTH_FILES) \
	  --views $(SLOW_LIB) $(FAST_LIB) $(TYPICAL_LIB) $(SRAM_LIB) $(SRAM_LEF) $(TECH_LEF) $(CELL_LEF) $(PORT_SKY130_MODELS) \
	  --logs $(sort $(BUILD)/synth/run.log $(wildcard $(BUILD)/*/run.log)) \
	  --netlists $(sort $(BUILD)/synth/$(TOP).v $(wildcard $(BUILD)/final/$(TOP).v $(FINAL)/$(TOP).v)) \
	  --layouts $(sort $(wildcard $(BUILD)/*/$(TOP).def $(FINAL)/$(TOP).def)) \
	  --scripts $(SYNTH_SCRIPT) $(wildcard flow/*.tcl flow/*/*.tcl) \
	  --sdc $(SYNTH_SDC) $(FLOW_SDC) constraints/grade.sdc constraints/capture.sdc \
	  --signoff signoff/tical.toml signoff/tical920.toml

# continuous integration: the RTL checks at both grades, the flow at full size through routing and the ECO, and the
# own checks
.PHONY: ci model-check signoff grade-design grade-design-check grade-design-bad
model-check:
	python3 model/test_model.py
	python3 model/make_cases.py --check

# the 920 MS/s grade's design description: design.json with the grade's periods from constraints/grade.sdc
grade-design:
	python3 scripts/grade_design.py --out design920.json

grade-design-check:
	python3 scripts/grade_design.py --check --out design920.json

# a description whose bench list has drifted from design.json's must fail
grade-design-bad:
	@mkdir -p build/checks/grade_design_bad
	@python3 -c 'import json,sys; d=json.load(open("design920.json")); d["bench"]["plusargs"].pop(); \
	  open(sys.argv[1],"w").write(json.dumps(d,indent=2)+"\n")' build/checks/grade_design_bad/design920.json
	@if python3 scripts/grade_design.py --check --out build/checks/grade_design_bad/design920.json \
	  > build/checks/grade_design_bad/check.log 2>&1; then \
	  echo "grade-design-bad: FAIL, the drifted description passed"; exit 1; fi
	@grep '^grade design: FAIL' build/checks/grade_design_bad/check.log
	@echo "grade-design-bad: PASS, the drifted description fails"

# the RTL checks run beside the flow, on the CPUs that the flow leaves free, and are waited for at the end
CI_RTL_CPUS ?= 0-6
ci: model-check grade-design-check
	mkdir -p build/signoff
	{ $(PIN_RTL) signoff run signoff/tical.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci && \
	  $(PIN_RTL) signoff run signoff/tical920.toml --only design,bench --out build/signoff/ci920; } > build/signoff/ci.log 2>&1 & \
	rtl=$$!; status=0; \
	$(MAKE) ci-layout CHECK_CPUS=$(CI_RTL_CPUS) || status=1; \
	wait $$rtl || { echo "ci: the RTL checks failed"; status=1; }; \
	cat build/signoff/ci.log; exit $$status

PIN_RTL = taskset -c $(CI_RTL_CPUS)
.PHONY: ci-layout
ci-layout:
	$(MAKE) place check
	signoff run signoff/tical920.toml --early $(BUILD)/place/$(TOP).def
	$(MAKE) ci-flow
	$(MAKE) ihp-equiv port-isolation
	$(MAKE) scan-sim capture-sim xprop lanes12 selector-strobes CHECK_STAGE=final
	# the final netlist proved equal to the RTL directly, and in two steps through the placed netlist
	$(MAKE) equiv equiv-chain CHECK_STAGE=final EQUIV_WALL=900
	for grade in $(GRADES); do $(MAKE) clock-report reset-paths GRADE=$$grade || exit 1; done

# release: the layout to GDS, then the two grades' sign-off runs at the release bars (nothing may be open) one after
# the other, each at its default core count. One run alone held 20.8 GiB at its peak, during its routing check, and
# two side by side ran a machine of 47 GB out of memory. The own checks that do not depend on the period, which held
# 1.3 GiB, run beside the 920 MS/s run; the hand-off views, which take that run's parasitics, and its grade's own
# checks beside the 840 MS/s run; the 840 MS/s own checks last. Every step runs even when an earlier one fails, and
# the target fails at the end with the list of those that did. The peak memory and time of each run and of the whole
# target are kept in build/signoff/*.memory.txt.
GRADES := 840 920
grade_spef = build/signoff/$(SIGNOFF_CONFIGURATION_$(1))/parasitics/$(2).spef
GRADE_CHECKS := clock-report reset-paths ref-timing shift-crossings scan-enable view-checks
SIGNOFF_CHECKS := utilization scan-sim capture-sim xprop selector-strobes equiv equiv-chain port-compare port-isolation
MEASURE := python3 scripts/peak_memory.py
FAILED := build/signoff/failed.txt

# one sign-off run at the release bars in the background: configuration, grade
define release_run
$(MEASURE) --out build/signoff/$(1).memory.txt --label $(1) -- signoff run signoff/$(1).toml --release \
  > build/signoff/$(1).log 2>&1 || echo signoff-$(2) >> $(FAILED)
endef

# the own checks of one grade, on its sign-off run's parasitics
define grade_checks
for check in $(GRADE_CHECKS); do \
  $(MAKE) $$check GRADE=$(1) REF_SPEF_SS=$(call grade_spef,$(1),ss_100C_1v60) \
    REF_SPEF_FF=$(call grade_spef,$(1),ff_n40C_1v95) || echo $$check-$(1) >> $(FAILED); \
done
endef

signoff: gds
	@mkdir -p build/signoff
	@$(MEASURE) --out build/signoff/make.memory.txt --label "make signoff" -- $(MAKE) --no-print-directory signoff-steps; \
	status=$$?; cat build/signoff/tical920.memory.txt build/signoff/tical.memory.txt; exit $$status

.PHONY: signoff-steps
signoff-steps:
	@rm -f $(FAILED)
	@{ $(call release_run,tical920,920); } & fast=$$!; \
	for check in $(SIGNOFF_CHECKS); do $(MAKE) $$check CHECK_STAGE=final || echo $$check >> $(FAILED); done; \
	wait $$fast; tail -1 build/signoff/tical920.log || true
	@{ $(call release_run,tical,840); } & slow=$$!; \
	$(MAKE) views || echo views >> $(FAILED); \
	$(call grade_checks,920); \
	wait $$slow; tail -1 build/signoff/tical.log || true
	@$(call grade_checks,840)
	@if [ -s $(FAILED) ]; then echo "make signoff: FAIL in $$(tr '\n' ' ' < $(FAILED))"; exit 1; fi; \
	echo "make signoff: PASS, both sign-off runs, $(words $(GRADE_CHECKS)) own checks at both grades and $(words $(SIGNOFF_CHECKS)) once"

include scripts/checks.mk
include scripts/timing.mk
include scripts/views.mk
include scripts/bench.mk
include scripts/capture.mk
