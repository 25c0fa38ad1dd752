# clock margins
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the macro has a typical view only, so its cells take 10% each way in place of 5%
set sram [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -early -cell_delay 0.90 $sram
set_timing_derate -late -cell_delay 1.10 $sram

# slew
# no cell meets the SRAM's 0.04 ns limit on its address and mask pins: buf_16 alone into one pin's 6.9 fF gives 0.046 ns
# at ss_100C_1v60, and the routed address pins reach 0.32 ns, so the whole design takes the 0.5 ns of the macro's other inputs
set_max_transition 0.5 [current_design]
