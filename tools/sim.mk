# simulator command of the project's own checks

# four-state run of one top: $(call simulate,TOP,OPTION_FILE,SOURCES); exits non-zero on $error or a failed assertion
simulate = $(CHECK_PIN) poppy sim --timescale 1ns/1ps --threads $(CHECK_THREADS) --top $(1) $(if $(2),-f $(2)) $(3)
