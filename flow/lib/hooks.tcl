# steps in which a layout tool may do better with commands of its own; these procs use OpenROAD's commands,
# and the file that PNR_HOOKS names, if any, may replace them

# gives nets a range of routing layers; OpenROAD's router has no such setting for a signal net
proc keep_on_layers {nets layers} {
  puts "hooks: no layer range for [llength $nets] nets in this tool set"
}

# keeps the buffer at each port, which repairs may otherwise take out where it does not pay for itself
proc keep_port_buffers {} {
}

# extracts the routed design's parasitics and times it with them
proc extract_for_timing {rules} {
  extract_parasitics -ext_model_file $rules
}

# repairs timing, slew and load on the routed design with extracted parasitics, and routes the changes
# electrical_margin is the percent of each slew and capacitance limit kept in hand
proc repair_routed_design {rounds setup_margin hold_margin electrical_margin rules} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= $rounds} {incr round} {
    extract_for_timing $rules
    if {[sta::worst_slack -max] >= $setup_margin && [sta::worst_slack -min] >= $hold_margin
        && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} {
      return
    }
    # cells that stand as routed are locked, so that only new and resized cells move
    set before {}
    foreach inst [$block getInsts] {
      dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    }
    global_route -start_incremental
    repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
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
    puts "hooks: round $round routes [dict size $touched] nets again"
    global_route -end_incremental
    repair_antennas -iterations $::antenna_iterations -ratio_margin $::antenna_margin
    detailed_route -verbose 1
  }
  extract_for_timing $rules
}

# repairs setup on the routed design after the mend, where the paths left are few and short of a little slack,
# and routes the changes; OpenROAD's repair has no price of area against slack to raise
proc repair_routed_setup {rounds setup_margin hold_margin electrical_margin rules} {
  repair_routed_design $rounds $setup_margin $hold_margin $electrical_margin $rules
}

if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}
