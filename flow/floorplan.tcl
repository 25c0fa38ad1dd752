source flow/tical/setup.tcl
foreach library {read hooks macros pins taps pdn scan_swap} {
  source flow/lib/$library.tcl
}

read_views
read_verilog $::env(SYNTH_NETLIST)
link_design $design
read_constraints

source flow/tical/floorplan.tcl
place_taps
swap_scan_flops scan_en
build_power_grid
set_routing_layers -signal $signal_layers -clock $clock_layers

check_power_grid -net VDD
check_power_grid -net VSS
report_design_area
write_stage floorplan
