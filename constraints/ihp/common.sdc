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

# crossings between reference and core
# the FIFO's Gray pointers pass two-stage synchronizers and its words are read only after the pointer says so; one core period keeps a pointer's bits within one capture edge
set_max_delay 9.523 -ignore_clock_latency -from [get_clocks clk_ref] -to [get_clocks clk_core]
# asynchronous clocks: the synchronizers absorb any phase, so hold between them means nothing
set_false_path -hold -from [get_clocks clk_ref] -to [get_clocks clk_core]
# the FIFO's read pointer and the core's synchronized reset cross in Gray code or as levels; one core period keeps them within one reference edge
set_max_delay 9.523 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ref]
# asynchronous clocks: the synchronizers absorb any phase, so hold between them means nothing
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ref]

# crossings between register port and core
# the request is a synchronized level, and address and data stand still for at least two core cycles before it arrives; one core period bounds their skew to the level
set_max_delay 9.523 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# asynchronous clocks: the synchronizers absorb any phase, so hold between them means nothing
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# the acknowledge is a synchronized level, and the read data stand still before it; one core period bounds their skew to the level
set_max_delay 9.523 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# asynchronous clocks: the synchronizers absorb any phase, so hold between them means nothing
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# asynchronous resets
# each reset is released through a two-stage synchronizer of its own domain; one core period bounds the release to the synchronizer
set_max_delay 9.523 -ignore_clock_latency -from [get_ports {rst_core_n rst_ref_n rst_reg_n}]
# a reset asserts asynchronously and releases through a synchronizer, so its hold against any clock means nothing
set_false_path -hold -from [get_ports {rst_core_n rst_ref_n rst_reg_n}]
