# clocks
# the tester shifts every domain at 25 MHz from one source
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_ref -period 40.0 [get_ports clk_ref]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]

# test controls
# shift mode bypasses the reset synchronizers, so the tester drives every reset pin directly
set_case_analysis 1 [get_ports scan_mode]
# shift mode selects the scan input of every flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# the tester holds the core reset inactive while it shifts
set_case_analysis 1 [get_ports rst_core_n]
# the tester holds the reference reset inactive while it shifts
set_case_analysis 1 [get_ports rst_ref_n]
# the tester holds the register port reset inactive while it shifts
set_case_analysis 1 [get_ports rst_reg_n]

# functional inputs
# every input port feeds only port registers, which capture their scan input while scan_en is high
set_case_analysis 0 [get_ports {adc_data[*] adc_frame ref_data[*] ref_frame reg_req reg_write reg_addr[*] reg_wdata[*]}]

# ports
set_load 0.010 [all_outputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]

source /opt/signoff/sdc.tcl

# core clock: functional outputs keep their budgets while the tester shifts
set core [at_mean_arrival clk_core]
set_output_delay {*}$core -max 3.8 [get_ports {trim_skew[*] trim_bw[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {trim_skew[*] trim_bw[*]}]
set_output_delay {*}$core -max 4.8 [get_ports {cor_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {cor_data[*]}]

# register clock: scan data, whose chains start and end on register port flops beside the pins
set reg [at_mean_arrival clk_reg]
set_input_delay {*}$reg -max 20.0 [get_ports {scan_in[*]}]
set_input_delay {*}$reg -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$reg -max 20.0 [get_ports {reg_ack reg_rdata[*] scan_out[*]}]
set_output_delay {*}$reg -min 0.0 [get_ports {reg_ack reg_rdata[*] scan_out[*]}]

source constraints/common.sdc

# functional crossings
# while scan_en is high every flop loads its scan input, so a path from another clock into a D or DE pin loads
# nothing; such paths keep their setup check at the shift period as a bound and lose their hold check, which the
# trees' different insertion delays can break although nothing is captured
set core_data [get_pins -of_objects [all_registers -clock clk_core -edge_triggered] -filter "name =~ D*"]
set ref_data [get_pins -of_objects [all_registers -clock clk_ref -edge_triggered] -filter "name =~ D*"]
set reg_data [get_pins -of_objects [all_registers -clock clk_reg -edge_triggered] -filter "name =~ D*"]
# reference to core: FIFO write pointer, words and clear, loaded only in functional mode
set_false_path -hold -from [get_clocks clk_ref] -to $core_data
# core to reference: FIFO read pointer and the core's reset, loaded only in functional mode
set_false_path -hold -from [get_clocks clk_core] -to $ref_data
# register port to core: request level and its held fields, loaded only in functional mode
set_false_path -hold -from [get_clocks clk_reg] -to $core_data
# core to register port: acknowledge level and read data, loaded only in functional mode
set_false_path -hold -from [get_clocks clk_core] -to $reg_data
