source flow/tical/setup.tcl
foreach library {read hooks macros scan_swap scan_stitch place} {
  source flow/lib/$library.tcl
}

read_views
read_db $build/floorplan/$design.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# first placement, which only orders the scan chains and places the reset trunks
global_placement -density $place_density
# the core reset's trunks to the tap macros' reset stages are drawn before any repair, and the synchronizer
# that they fix in the slice takes its place in a chain there
source flow/tical/reset.tcl
set chains [stitch_scan_chains $scan_chains clk_reg clk_core]
file mkdir $build/place
set report [open $build/place/scan_chains.txt w]
puts $report [join $chains "\n"]
close $report

# placement with the chains
global_placement -incremental -timing_driven -density $place_density
# sky130 read data leaves half a cycle and its pins drive 30 fF at most, so each read register stands at its pin
place_at_macro_outputs
estimate_parasitics -placement
keep_port_buffers
buffer_ports -inputs
buffer_ports -outputs -buffer_cell $output_buffer_master
# the repairs would size the output buffers down for area
set output_buffers {}
foreach port [[ord::get_db_block] getBTerms] {
  if {[$port getIoType] ne "OUTPUT"} continue
  foreach pin [[$port getNet] getITerms] {
    if {[$pin isOutputSignal] && [[[$pin getInst] getMaster] getName] eq $output_buffer_master} {
      lappend output_buffers [[$pin getInst] getName]
    }
  }
}
set_dont_touch [get_cells $output_buffers]
puts "placement: [llength $output_buffers] output buffers kept at [string map {sky130_fd_sc_hd__ {}} $output_buffer_master]"
# resets, scan_en and the wide enables reach thousands of pins: a fanout bound has repair build them trees
# rather than chains of repeaters
set_max_fanout $max_fanout [current_design]
reset_nets_on_fast_layers $fast_layers
repair_electrical
legalize
repair_timing -setup
# timing repair rebuilds cones and can leave long nets behind, so slew and load are repaired once more
repair_electrical
# repair buffers some read nets again; their registers go back to the pins
place_at_macro_outputs
legalize
check_placement

report_stage place
write_stage place
