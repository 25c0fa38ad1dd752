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
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)
PNR_RUN = $(PNR) -no_init -no_splash -threads $(THREADS) -exit

# a stage keyed on these reruns when a tool changes
TOOL_VERSIONS = $(shell gatesyn --version 2>&1 | head -1; laypnr -version 2>&1 | head -1)
