source flow/tical/setup.tcl
foreach library {read hooks place eco_hooks} {
  source flow/lib/$library.tcl
}
source flow/tical/eco1.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(SLOW_LIB)
read_liberty $::env(FAST_LIB)
read_liberty $::env(SRAM_LIB)
read_db $eco_from
set block [ord::get_db_block]
set ::clock_tree_built 1

# capture, where the hold misses lie, and func, whose setup the delay cells must not take, each at both
# corners with sign-off's parasitics
read_spef -name ss_100C_1v60 $eco_spef_dir/ss_100C_1v60.spef
read_spef -name ff_n40C_1v95 $eco_spef_dir/ff_n40C_1v95.spef
array set corner_lib [list ss_100C_1v60 $::env(SLOW_LIB) ff_n40C_1v95 $::env(FAST_LIB)]
foreach mode [dict keys $eco_modes] {
  set_mode $mode
}
foreach mode [dict keys $eco_modes] {
  foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    define_scene ${mode}_$corner -mode $mode -liberty [list $corner_lib($corner) $::env(SRAM_LIB)] -spef $corner
  }
}
dict for {mode sdc} $eco_modes {
  read_sdc -mode $mode $sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}
source $::kit/setRC.tcl
set_dont_use $::dont_use
file mkdir $eco_out

proc report_scenes {when} {
  foreach scene [lsort [lmap item [get_scenes] {get_name $item}]] {
    puts [format "eco1: %s, %-20s setup %.3f ns, hold %.3f ns" $when $scene \
      [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
  }
}

# before
report_checks -path_delay min -scenes capture_ss_100C_1v60 -group_path_count 5 -digits 3 > $eco_out/hold_before.txt
report_scenes before

# every cell of the release stays where it is and as it is
set start_insts {}
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [$inst getPlacementStatus]
}
remove_fillers
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# delay cells on the data nets of the endpoints that miss hold, and at no endpoint that meets it
global_route -start_incremental

# each endpoint that misses gets its delay cells at its own pin, so that no other load of the launching net,
# such as a scan output, waits for them; cells are added until the pin meets the hold target in capture, and
# a cell that takes func setup at the pin under the floor is taken out again
proc pin_slack {pin delay mode} {
  set worst 1e9
  foreach end [find_timing_paths -path_delay $delay -to [get_pins $pin] -scenes [get_scenes -modes $mode]] {
    set worst [expr {min($worst, [get_property $end slack])}]
  }
  return $worst
}
set missed {}
foreach end [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1 \
    -scenes [get_scenes -modes capture]] {
  lappend missed [get_full_name [get_property $end endpoint]]
}
set missed [lsort -unique $missed]
set pin_cells 0
foreach pin $missed {
  for {set count 0} {$count < $eco_pin_cells_most} {incr count} {
    if {[pin_slack $pin min capture] >= $eco_hold_target} {
      break
    }
    set cell [insert_buffer -buffer_cell $eco_pin_cell -load_pins [get_pins $pin] -buffer_name eco1_hold \
      -net_name eco1_hold]
    if {[pin_slack $pin max func] < $eco_setup_floor} {
      remove_buffers $cell
      break
    }
    incr pin_cells
  }
}
puts "eco1: [llength $missed] endpoints miss hold, $pin_cells delay cells at their pins"
report_scenes "after the pin cells"
set_dont_touch [get_cells *]

repair_missed_hold $eco_hold_beyond $eco_setup_floor
report_scenes "after repair"

# new cells on legal sites
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]]} {
    lappend new_cells $inst
  }
}
puts "eco1: [llength $new_cells] cells added"
legalize
set nets {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [$net getName]
    }
  }
}
set nets [lsort -unique $nets]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_insts $name]} {
    $inst setPlacementStatus [dict get $start_insts $name]
  }
}

# only the nets of the new cells are routed again
puts "eco1: [llength $nets] nets routed again"
foreach name $nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -verbose 1
if {[check_antennas] > 0} {
  repair_antennas -iterations $::antenna_iterations -ratio_margin $::antenna_margin
  detailed_route -verbose 1
}

# fill and the stage's files
filler_placement $::fill_cells
global_connect
check_placement
# the delay cells and the buffers that global routing adds against antenna faults, fill aside
set channel [open $eco_out/cells_added.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $start_insts [$inst getName]] && ![string match *__fill_* $master]} {
    puts $channel "[$inst getName] $master"
  }
}
close $channel
set channel [open $eco_out/nets_routed.txt w]
puts $channel [join $nets \n]
close $channel
write_db $eco_out/$design.odb
write_def $eco_out/$design.def
write_verilog $eco_out/$design.v
file mkdir $eco_out/reports
drt::check_drc -output_file $eco_out/reports/drc.rpt
if {[file size $eco_out/reports/drc.rpt] > 0} {
  puts "eco1: FAIL, the router's rule check reports violations in $eco_out/reports/drc.rpt"
  exit 1
}

# the slow corner's parasitics from the flow's extraction, for the clock and reset reports
extract_for_timing $::extraction_rules
write_spef $eco_out/$design.spef
report_scenes "routed, on the flow's extraction"
report_checks -path_delay min -scenes capture_ss_100C_1v60 -group_path_count 5 -digits 3 > $eco_out/hold_after.txt
