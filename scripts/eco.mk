# ECO 1 on release 1.1's routed design: the patched copy of the RTL and testbench, the layout stage and its GDS

ECO := build/eco1
ECO_SOURCE := $(ECO)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN_JSON := $(ECO_SOURCE)/design.json
ECO_SIGNOFF_OUT := build/signoff/tical-eco1
# the release's parasitics, from a run of sign-off's extraction alone on the release's layout; its whole run
# extracts the same files
ECO_PARASITICS := $(ECO)/parasitics
ECO_SPEF_DIR ?= $(ECO_PARASITICS)/signoff/parasitics
ECO_SPEF_CORNERS := ss_100C_1v60 ff_n40C_1v95

.PHONY: eco-source eco-parasitics eco1 eco1-gds
eco-source: $(ECO_SOURCE)/stamp
eco-parasitics: $(ECO_PARASITICS)/stamp
eco1: $(ECO)/final/stamp
eco1-gds: $(ECO)/final/$(TOP).gds

$(ECO_PARASITICS)/stamp: $(BUILD)/final/$(TOP).gds FORCE
	$(call stage,$(BUILD)/final/$(TOP).def $(BUILD)/final/$(TOP).gds signoff/tical.toml signoff/tical.limits.toml,\
	  signoff run signoff/tical.toml --only parasitics --out $(ECO_PARASITICS)/signoff)

$(ECO_SOURCE)/stamp: $(ECO_PATCHES) FORCE
	$(call stage,scripts/eco_source.py $(ECO_PATCHES) design.json $$(find rtl tb tests -type f | sort),python3 scripts/eco_source.py --out $(ECO_SOURCE) $(ECO_PATCHES))

# every cell of the release stays in place; the stage adds delay cells, routes their nets, fills and extracts
$(ECO)/final/stamp: $(BUILD)/final/stamp $(if $(filter $(ECO_PARASITICS)/%,$(ECO_SPEF_DIR)),$(ECO_PARASITICS)/stamp) FORCE
	@for corner in $(ECO_SPEF_CORNERS); do \
	  python3 scripts/parasitics_match.py --spef $(ECO_SPEF_DIR)/$$corner.spef --layout $(BUILD)/final/$(TOP).def || exit 1; done
	$(call stage,$< $(BUILD)/final/$(TOP).def constraints/capture.sdc constraints/func.sdc constraints/common.sdc $(call flow_libs,read hooks place eco_hooks) $(ECO_HOOKS) \
	  flow/eco1.tcl flow/tical/eco1.tcl $(foreach corner,$(ECO_SPEF_CORNERS),$(ECO_SPEF_DIR)/$(corner).spef),\
	  ECO_FROM=$(BUILD)/final/$(TOP).odb ECO_SPEF_DIR=$(ECO_SPEF_DIR) ECO_OUT=$(@D) $(PNR_RUN) flow/eco1.tcl)

$(ECO)/final/$(TOP).gds: $(ECO)/final/stamp flow/lib/gds.py
	klayout -zz -rd design_def=$(ECO)/final/$(TOP).def -rd lyt=$(KIT)/sky130hd.lyt \
	  -rd lefs="$(TECH_LEF) $(CELL_LEF) $(abspath $(SRAM_LEF))" -rd gds="$(CELL_GDS) $(SRAM_GDS)" -rd out=$@ \
	  -r flow/lib/gds.py > $(ECO)/final/gds.log 2>&1 || { tail -20 $(ECO)/final/gds.log; exit 1; }
	tail -1 $(ECO)/final/gds.log

# utilization of the release's placement and of the ECO's layout
.PHONY: eco1-utilization
eco1-utilization: $(ECO)/final/stamp
	@status=0; \
	UTILIZATION_STAGE=place FLOW_BUILD=$(BUILD) $(PNR_RUN) scripts/utilization.tcl > $(ECO)/final/utilization_place.txt 2>&1 || status=1; \
	grep -E '^(pass|FAIL)' $(ECO)/final/utilization_place.txt; \
	UTILIZATION_STAGE=final FLOW_BUILD=$(ECO) $(PNR_RUN) scripts/utilization.tcl > $(ECO)/final/utilization.txt 2>&1 || status=1; \
	grep -E '^(pass|FAIL)' $(ECO)/final/utilization.txt; \
	exit $$status

# the own checks on the ECO's layout, with its sign-off run's parasitics and the patched RTL
ECO_CHECK_VARS = LAYOUT=$(ECO) ROUTED_SPEF=$(ECO)/final/$(TOP).spef RTL_JSON=$(ECO_DESIGN_JSON) \
  EQUIV_FILES=$(ECO_SOURCE)/files.f SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) VIEW_MODES="func shift capture" CHECK_STAGE=final \
  REF_LAYOUT=$(ECO)/final/$(TOP).def REF_SPEF_SS=$(ECO_SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef \
  REF_SPEF_FF=$(ECO_SIGNOFF_OUT)/parasitics/ff_n40C_1v95.spef CROSSING_SPEF_DIR=$(ECO_SIGNOFF_OUT)/parasitics
