source flow/tical/setup.tcl
foreach library {read hooks place} {
  source flow/lib/$library.tcl
}

read_corner_views
read_db $build/place/$design.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/tical/clock.tcl
legalize

# the tree is built: port delays now count from the mean arrival at the registers
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
source flow/tical/clock_balance.tcl
report_clock_latency
report_clock_skew

repair_electrical
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
# repair buffers some read nets again; their registers go back to the pins
place_at_macro_outputs
legalize
check_placement

report_stage cts
write_stage cts
