# synthesis, layout, simulation and equivalence tools

# runs repeat exactly at a fixed thread count, pinned to one set of cores
THREADS ?= 8
CPUS ?= 7-14
PIN := taskset -c $(CPUS)

SYNTH := $(PIN) gatesyn
PNR := $(PIN) laypnr
SIM := poppy
EQUIV := eqcheck

SYNTH_SCRIPT := tools/synth.tcl

# the router's own commands behind the layout scripts' hook procs
export PNR_HOOKS := tools/pnr_hooks.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)
PNR_RUN = $(PNR) -no_init -no_splash -threads $(THREADS) -exit

# a stage keyed on these reruns when a tool changes
TOOL_VERSIONS = $(shell gatesyn --version 2>&1 | head -1; laypnr -version 2>&1 | head -1)

# IHP reference synthesis and its equivalence proof
IHP_SYNTH_SCRIPT := tools/ihp_synth.tcl
IHP_SYNTH_RUN = $(SYNTH) $(IHP_SYNTH_SCRIPT)
IHP_EQUIV_SCRIPT := tools/ihp_equiv.sh
IHP_EQUIV_RUN = $(PIN) sh $(IHP_EQUIV_SCRIPT)

# gate-level simulation of the port checks, four-state from an unknown start with the kits' functional models
PORT_SIM_RUN = $(PIN) $(SIM) sim $(foreach top,$(PORT_TOPS),--top $(top)) --timescale 1ns/1ps --threads 1 -nospecify -DFUNCTIONAL -DUNIT_DELAY=
