# conb_1 beside some cells breaks the kit's npc.2 rule: pad it at every legalisation
proc legalize {} {
  set_placement_padding -masters $::tie_master -left $::placement_padding -right $::placement_padding
  detailed_placement
  set_placement_padding -masters $::tie_master -left 0 -right 0
}

proc report_stage {stage {parasitics placement}} {
  set reports $::build/$stage/reports
  file mkdir $reports
  if {$parasitics ne "extracted"} {
    estimate_parasitics -$parasitics
  }
  report_worst_slack -max > $reports/slack.txt
  report_tns >> $reports/slack.txt
  report_worst_slack -min >> $reports/slack.txt
  if {[llength [sta::corners]] > 1} {
    foreach corner [sta::corners] {
      set name [$corner name]
      exec echo "corner $name" >> $reports/slack.txt
      report_checks -path_delay max -corner $name -group_path_count 1 -format end >> $reports/slack.txt
      report_checks -path_delay min -corner $name -group_path_count 1 -format end >> $reports/slack.txt
    }
  }
  report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 > $reports/setup.txt
  report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
  report_design_area > $reports/area.txt
  report_cell_usage >> $reports/area.txt
  puts [exec cat $reports/slack.txt $reports/area.txt]
}

# a macro output with one register behind it gets that register beside its pin, outside the keep-out
proc single_loads_of_macros {} {
  set loads {}
  foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach iterm [$macro getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set sinks [lmap other [[$iterm getNet] getITerms] { if {[$other isInputSignal]} { set other } else continue }]
      if {[llength $sinks] == 1} {
        lappend loads [lindex $sinks 0]
      }
    }
  }
  return $loads
}

proc place_at_macro_outputs {} {
  set block [ord::get_db_block]
  # placement and repair buffer some read nets; those buffers go, so that the register is the load again,
  # a chain of them one buffer a pass
  for {set pass 0} {$pass < 4} {incr pass} {
    set buffers {}
    foreach load [single_loads_of_macros] {
      set inst [$load getInst]
      if {[[$inst getMaster] findMTerm CLK] eq "NULL" && [regexp {__(clk)?buf_} [[$inst getMaster] getName]]} {
        lappend buffers [string map {\\ {}} [$inst getName]]
      }
    }
    if {[llength $buffers] == 0} break
    # remove_buffers without arguments strips every buffer, so it runs only on a list that matched in full
    set cells [get_cells -quiet $buffers]
    if {[llength $cells] != [llength $buffers]} {
      error "read net buffers: [llength $buffers] named, [llength $cells] found"
    }
    remove_buffers {*}$cells
  }
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set gap [expr {round(($::macro_halo + 1.0) * $units)}]
  set moved {}
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set loads [lmap other [[$iterm getNet] getITerms] { if {[$other isInputSignal]} { set other } else continue }]
      if {[llength $loads] != 1} continue
      set flop [[lindex $loads 0] getInst]
      if {[[$flop getMaster] findMTerm CLK] eq "NULL" || [$flop isFixed]} continue
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [[$flop getMaster] getWidth] / 2}]
      if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
        set y [expr {[$box yMin] - $gap - [[$flop getMaster] getHeight]}]
      } else {
        set y [expr {[$box yMax] + $gap}]
      }
      $flop setLocation $x $y
      $flop setPlacementStatus PLACED
      # repair would size, move or buffer these again, which puts the long wire back onto the macro pin
      $flop setDoNotTouch 1
      [$iterm getNet] setDoNotTouch 1
      lappend moved $flop
    }
  }
  puts "placement: [llength $moved] macro output registers moved to their pins"
  return $moved
}

# the resets cross the strip from their pins and synchronizers; their nets, and those behind the buffers that
# repair gives them, keep to met3 and met4, whose resistance is about a third of met1's and met2's
proc reset_nets_on_fast_layers {layers} {
  set block [ord::get_db_block]
  set nets {}
  foreach inst [$block getInsts] {
    foreach pin {RESET_B SET_B} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} continue
      set net [$iterm getNet]
      # upstream through buffers, inverters and the scan bypass multiplexers, to a register or a port
      while {$net ne "NULL" && ![dict exists $nets [$net getName]]} {
        if {[$net getSigType] ne "SIGNAL"} break
        dict set nets [$net getName] 1
        set driver [net_driver $net]
        if {$driver eq "NULL" || [is_port $driver]} break
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {__(clk)?(buf|inv)_} $master]} {
          set net [[$cell findITerm A] getNet]
        } elseif {[regexp {__mux2i?_} $master]} {
          # both arms: the synchronizer's output and the reset pin that scan mode selects
          foreach arm {A0 A1} {
            set other [[$cell findITerm $arm] getNet]
            if {$other ne "NULL" && [$other getSigType] eq "SIGNAL"} {
              dict set nets [$other getName] 1
            }
          }
          break
        } else {
          break
        }
      }
    }
  }
  set names [lmap name [lsort [dict keys $nets]] { string map {\\ {}} $name }]
  set found [get_nets -quiet $names]
  if {[llength $found] != [llength $names]} {
    error "reset nets: [llength $names] named, [llength $found] found"
  }
  keep_on_layers $found $layers
  return $names
}

# repair leaves the nets of ports under case analysis as they are; scan_mode reaches the reset bypasses all
# along the strip (sign-off read 1.3 ns of slew on it), so it is freed for the electrical repair alone
proc repair_electrical {} {
  unset_case_analysis [get_ports scan_mode]
  repair_design -slew_margin $::estimate_electrical_margin -cap_margin $::estimate_electrical_margin
  set_case_analysis 0 [get_ports scan_mode]
}
