include tools/tools.mk

TOP := tical
BUILD := build/flow
DESIGN_JSON ?= design.json

KIT := $(FLOW_HOME)/platforms/sky130hd
CELL_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM := sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_VIEWS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

export TOP THREADS
export TECH_LEF := $(KIT)/lef/sky130_fd_sc_hd.tlef
export CELL_LEF := $(KIT)/lef/sky130_fd_sc_hd_merged.lef
export SLOW_LIB := $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib
export SRAM_LIB := $(BUILD)/kit/$(SRAM).lib
export SRAM_LEF := $(BUILD)/kit/$(SRAM).lef
export DONT_USE := sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlxtn_* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
export SYNTH_SDC := constraints/func.sdc
export SYNTH_FILES := $(BUILD)/synth/files.f
export SYNTH_OUT := $(BUILD)/synth
export SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v
export FLOW_SDC := constraints/func.sdc

CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOW_LIB := $(wildcard flow/lib/*.tcl) flow/tical/setup.tcl

.PHONY: all synth floorplan place check picture clean FORCE
all: place

synth: $(BUILD)/synth/stamp
floorplan: $(BUILD)/floorplan/stamp
place: $(BUILD)/place/stamp

# a stage runs again only when the content of its inputs, or a tool, changes
define stage
	@mkdir -p $(@D)
	@key="$$(cat $(1) | sha256sum | cut -c1-32) $$(echo '$(TOOL_VERSIONS)' | sha256sum | cut -c1-16)"; \
	if [ -f $@ ] && [ "$$(cat $@)" = "$$key" ]; then echo "$(@D): up to date"; \
	else rm -f $@; echo "$(@D): running"; start=$$(date +%s); \
	  if $(2) > $(@D)/run.log 2>&1; then echo "$$key" > $@; echo "$(@D): done in $$(( $$(date +%s) - start )) s"; \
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

$(BUILD)/synth/stamp: $(SYNTH_FILES) $(SRAM_LIB) $(SRAM_LEF) FORCE
	$(call stage,$(SYNTH_FILES) $$(cat $(SYNTH_FILES)) $(SYNTH_SCRIPT) $(CONSTRAINTS) $(SRAM_LIB) $(SRAM_LEF),$(SYNTH_RUN))

$(BUILD)/floorplan/stamp: $(BUILD)/synth/stamp FORCE
	$(call stage,$< $(CONSTRAINTS) $(FLOW_LIB) flow/floorplan.tcl flow/tical/floorplan.tcl,$(PNR_RUN) flow/floorplan.tcl)

$(BUILD)/place/stamp: $(BUILD)/floorplan/stamp FORCE
	$(call stage,$< $(CONSTRAINTS) $(FLOW_LIB) flow/place.tcl,$(PNR_RUN) flow/place.tcl)

check: $(BUILD)/place/stamp
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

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
