set block [ord::get_db_block]

# parasitics
# the sign-off run's own extraction where it has run on this layout, else the router's
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : "build/f2/slack/parasitics"}]
if {[file exists $spef_dir/ss_100C_1v60.spef] && [file exists $spef_dir/ff_n40C_1v95.spef]} {
  read_spef -corner ss_100C_1v60 $spef_dir/ss_100C_1v60.spef
  read_spef -corner ff_n40C_1v95 $spef_dir/ff_n40C_1v95.spef
  puts "eco: parasitics from $spef_dir"
} else {
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  puts "eco: parasitics from the router's extraction"
}
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "eco: before, setup %.3f ns, hold %.3f ns" $setup $hold]

if {$setup < $eco_target && $hold < $eco_target} {
  puts "eco: nothing to mend"
  return
}

# the edit
# cells that stand as routed are locked, so that only new and resized cells move
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_target
repair_timing -hold -hold_margin $eco_target
legalize
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# wires of every net whose pins changed or moved are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  odb::dbWire_destroy [$net getWire]
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental
repair_antennas -iterations $antenna_iterations -ratio_margin $antenna_margin
detailed_route -output_drc $build/eco/drc.rpt -verbose 1
