# clocks, at the speed grade's periods
source constraints/grade.sdc
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ref -period $ref_period [get_ports clk_ref]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]

# test controls
# functional mode holds the scan controls low: the reset synchronizers are in use and clock gates follow their enables
set_case_analysis 0 [get_ports scan_mode]
# functional mode holds the scan controls low: every scan flop captures its functional input
set_case_analysis 0 [get_ports scan_en]
# with scan_en low no flop captures its scan input, so scan data reaches nothing that is timed
set_case_analysis 0 [get_ports {scan_in[*]}]

# ports
set_load 0.010 [all_outputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]

source /opt/signoff/sdc.tcl

# core clock: sub-ADC bus, trims and corrected bus
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 3.8 [get_ports {adc_data[*] adc_frame}]
set_input_delay {*}$core -min 0.0 [get_ports {adc_data[*] adc_frame}]
set_output_delay {*}$core -max 3.8 [get_ports {trim_skew[*] trim_bw[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {trim_skew[*] trim_bw[*]}]
set_output_delay {*}$core -max 4.8 [get_ports {cor_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {cor_data[*]}]

# reference clock: reference converter
set ref [at_mean_arrival clk_ref]
set_input_delay {*}$ref -max 6.0 [get_ports {ref_data[*] ref_frame}]
set_input_delay {*}$ref -min 0.0 [get_ports {ref_data[*] ref_frame}]

# register clock: register port, and the scan outputs, which show register port flops at the chain ends
set reg [at_mean_arrival clk_reg]
set_input_delay {*}$reg -max 20.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg -min 0.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg -max 20.0 [get_ports {reg_ack reg_rdata[*] scan_out[*]}]
set_output_delay {*}$reg -min 0.0 [get_ports {reg_ack reg_rdata[*] scan_out[*]}]

source constraints/common.sdc

# crossings between reference and core
# the FIFO's Gray pointers pass two-stage synchronizers and its words are read only after the pointer says so; one core period keeps a pointer's bits within one capture edge
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ref] -to [get_clocks clk_core]
# asynchronous clocks: the synchronizers absorb any phase, so hold between them means nothing
set_false_path -hold -from [get_clocks clk_ref] -to [get_clocks clk_core]
# the FIFO's read pointer and the core's synchronized reset cross in Gray code or as levels; one core period keeps them within one reference edge
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ref]
# asynchronous clocks: the synchronizers absorb any phase, so hold between them means nothing
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ref]

# crossings between register port and core
# the request is a synchronized level, and address and data stand still for at least two core cycles before it arrives; one core period bounds their skew to the level
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# asynchronous clocks: the synchronizers absorb any phase, so hold between them means nothing
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# the acknowledge is a synchronized level, and the read data stand still before it; one core period bounds their skew to the level
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# asynchronous clocks: the synchronizers absorb any phase, so hold between them means nothing
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# asynchronous resets
# each reset is released through a two-stage synchronizer of its own domain; one core period bounds the release to the synchronizer
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_ref_n rst_reg_n}]
# a reset asserts asynchronously and releases through a synchronizer, so its hold against any clock means nothing
set_false_path -hold -from [get_ports {rst_core_n rst_ref_n rst_reg_n}]
