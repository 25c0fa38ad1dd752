source flow/tical/setup.tcl
foreach library {read hooks place scan_stitch mend} {
  source flow/lib/$library.tcl
}

read_corner_views
read_db $build/route/$design.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

file mkdir $build/eco
source flow/tical/eco.tcl

write_stage eco
extract_for_timing $extraction_rules
report_stage eco extracted
# the slow corner's parasitics, for the clock report
write_spef $build/eco/$design.spef
