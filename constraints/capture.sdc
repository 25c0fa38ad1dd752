# clocks
# the tester pulses every domain from its one 25 MHz source, so paths between the clocks are synchronous
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_ref -period 40.0 [get_ports clk_ref]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]

# test controls
# capture bypasses the reset synchronizers, as shift does, so the tester drives every reset pin directly
set_case_analysis 1 [get_ports scan_mode]
# capture selects the functional input of every flop and hands every clock gate back to its enable
set_case_analysis 0 [get_ports scan_en]
# the tester holds the core reset inactive through the capture cycle
set_case_analysis 1 [get_ports rst_core_n]
# the tester holds the reference reset inactive through the capture cycle
set_case_analysis 1 [get_ports rst_ref_n]
# the tester holds the register port reset inactive through the capture cycle
set_case_analysis 1 [get_ports rst_reg_n]

# ports
set_load 0.010 [all_outputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]

source /opt/signoff/sdc.tcl

# every port takes half of the tester's 40 ns each way, as the register port and the scan ports do at the same
# 25 MHz, against the clock of the registers behind it
# core clock: sub-ADC bus, trims and corrected bus
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 20.0 [get_ports {adc_data[*] adc_frame}]
set_input_delay {*}$core -min 0.0 [get_ports {adc_data[*] adc_frame}]
set_output_delay {*}$core -max 20.0 [get_ports {trim_skew[*] trim_bw[*] cor_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {trim_skew[*] trim_bw[*] cor_data[*]}]

# reference clock: reference converter
set ref [at_mean_arrival clk_ref]
set_input_delay {*}$ref -max 20.0 [get_ports {ref_data[*] ref_frame}]
set_input_delay {*}$ref -min 0.0 [get_ports {ref_data[*] ref_frame}]

# register clock: register port and scan data, whose chains start and end on register port flops beside the pins
set reg [at_mean_arrival clk_reg]
set_input_delay {*}$reg -max 20.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[*]}]
set_input_delay {*}$reg -min 0.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[*]}]
set_output_delay {*}$reg -max 20.0 [get_ports {reg_ack reg_rdata[*] scan_out[*]}]
set_output_delay {*}$reg -min 0.0 [get_ports {reg_ack reg_rdata[*] scan_out[*]}]

source constraints/common.sdc

# crossings between the clocks
# the tester's three clock pins may reach the block up to 100 ps apart, so hold between the clocks keeps that
# on top of the specification's 50 ps
foreach launch {clk_core clk_ref clk_reg} {
  foreach capture {clk_core clk_ref clk_reg} {
    if {$launch ne $capture} {
      set_clock_uncertainty -hold 0.15 -from [get_clocks $launch] -to [get_clocks $capture]
    }
  }
}
