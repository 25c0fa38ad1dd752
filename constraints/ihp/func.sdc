# clocks
create_clock -name clk_core -period 9.523 [get_ports clk_core]
create_clock -name clk_ref -period 13.25 [get_ports clk_ref]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]

# test controls
# functional mode holds the scan controls low: the reset synchronizers are in use and clock gates follow their enables
set_case_analysis 0 [get_ports scan_mode]
# functional mode holds the scan controls low: every scan flop captures its functional input
set_case_analysis 0 [get_ports scan_en]
# with scan_en low no flop captures its scan input, so scan data reaches nothing that is timed
set_case_analysis 0 [get_ports {scan_in[*]}]

# ports
set_load 0.010 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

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

source constraints/ihp/common.sdc
