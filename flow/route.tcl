source flow/tical/setup.tcl
foreach library {read hooks place} {
  source flow/lib/$library.tcl
}

read_corner_views
read_db $build/capture/$design.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# global routing
# the adjustments are set here and not before placement, which would read them as cell inflation
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $build/route/reports
global_route -guide_file $build/route/$design.guide -congestion_report_file $build/route/reports/congestion.rpt
report_stage route global_routing
file delete -force $build/route/reports_global
file rename $build/route/reports $build/route/reports_global
file mkdir $build/route/reports

# repair on global routes
# timing alone, then a full global route again: a first run that also repaired slew on global routes put
# 5,148 buffers into the crowded channel positions, and the incremental route after it overflowed by 37,913
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
legalize
global_route -guide_file $build/route/$design.guide -congestion_report_file $build/route/reports/congestion_repaired.rpt

# detailed routing starts only near closure
estimate_parasitics -global_routing
write_db $build/route/${design}_global.odb
report_checks -path_delay max -fields {fanout cap slew} -digits 3 > $build/route/reports/global_worst.txt
if {[sta::worst_slack -max] < -$route_slack_floor} {
  error "setup misses by [format %.3f [sta::worst_slack -max]] ns on global routes; detailed routing would not converge"
}

# antennas
repair_antennas -iterations $antenna_iterations -ratio_margin $antenna_margin
legalize
check_placement

# detailed routing
detailed_route -output_drc $build/route/reports/drc.rpt -verbose 1
check_antennas -report_file $build/route/reports/antenna.rpt

# the database and DEF are written before extraction, which drops the router's patches
write_stage route
extract_for_timing $extraction_rules
report_stage route extracted
