# clock margins
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the macros have a view at the slow corner, so they take the 5% of the cells and not the 10% of a typical-only view
set sram [get_lib_cells {*/RM_IHPSG13_1P_256x32_c2_bm_bist */RM_IHPSG13_2P_256x32_c2_bm_bist}]
set_timing_derate -early -cell_delay 0.95 $sram
set_timing_derate -late -cell_delay 1.05 $sram
