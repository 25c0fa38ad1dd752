# Setup misses by class at ss_100C_1v60 on a layout of any stage: every endpoint under zero slack in each mode,
# one path each, grouped by launching and capturing clock, unit (the endpoint's top-level instance) and register
# group (the endpoint's register without its bit index). Before the tree the clocks are ideal and wires come from
# the placement estimate; after it the clocks are propagated, and a SPEF gives the wires where one is named.
# CLASS_LAYOUT: the stage's database; CLASS_MODES: the modes; CLASS_OUT: a folder for the endpoint lists;
# CLASS_PROPAGATED: 1 once the tree is built; CLASS_EXTRACT: 1 to extract a routed layout; CLASS_SPEF: optional
# parasitics of the routed layout, in place of the extraction.
source flow/tical/setup.tcl

proc fail {message} {
  puts "setup classes: FAIL, $message"
  exit 1
}

foreach name {CLASS_LAYOUT SLOW_LIB SRAM_LIB} {
  if {![info exists ::env($name)] || ![file readable $::env($name)] || [file size $::env($name)] == 0} {
    fail "$name names no readable file"
  }
}
foreach name {CLASS_MODES CLASS_OUT CLASS_PROPAGATED CLASS_EXTRACT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set out $::env(CLASS_OUT)
file mkdir $out
# endpoints under this slack are listed; zero lists the misses
set below [expr {[info exists ::env(CLASS_BELOW)] && $::env(CLASS_BELOW) ne "" ? $::env(CLASS_BELOW) : 0.0}]

read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(CLASS_LAYOUT)

# the unit: the endpoint's top-level instance with its generate index; the group: its register without bit index
proc endpoint_names {pin} {
  set cell [get_cells -of_objects $pin]
  if {$cell eq ""} {
    return [list port [get_full_name $pin]]
  }
  set name [get_full_name $cell]
  regsub {\$.*$} $name {} name
  set unit [lindex [split $name .] 0]
  regsub -all {\[[0-9]+\]} $name {} group
  return [list $unit $group]
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return "none"
  }
  return [get_name $clock]
}

set total 0
foreach mode $::env(CLASS_MODES) {
  set sdc constraints/$mode.sdc
  if {![file readable $sdc]} {
    fail "no constraints for mode $mode"
  }
  set ::clock_tree_built $::env(CLASS_PROPAGATED)
  read_sdc $sdc
  source $::kit/setRC.tcl
  if {$::env(CLASS_PROPAGATED)} {
    set_propagated_clock [all_clocks]
  }
  if {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
    read_spef $::env(CLASS_SPEF)
    set wires "parasitics $::env(CLASS_SPEF)"
  } elseif {$::env(CLASS_EXTRACT)} {
    if {![info exists extracted]} {
      source flow/lib/hooks.tcl
      extract_for_timing $extraction_rules
      set extracted 1
    }
    set wires "the flow's extraction at ss_100C_1v60"
  } else {
    estimate_parasitics -placement
    set wires "placement estimate"
  }
  set ends [find_timing_paths -path_delay max -slack_max $below -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set channel [open $out/$mode.setup_endpoints.txt w]
  array unset classes
  foreach end $ends {
    set slack [get_property $end slack]
    set endpoint [get_property $end endpoint]
    set launch [clock_name [get_property $end startpoint_clock]]
    set capture [clock_name [get_property $end endpoint_clock]]
    lassign [endpoint_names $endpoint] unit group
    set startpoint [get_property $end startpoint]
    lassign [endpoint_names $startpoint] from_unit from_group
    puts $channel [format "%.4f %s %s %s %s" $slack $launch $capture [get_full_name $endpoint] [get_full_name $startpoint]]
    set key [list $launch $capture $unit $group]
    if {![info exists classes($key)]} {
      set classes($key) [list 0 $slack $from_group]
    }
    lassign $classes($key) count worst from
    if {$slack < $worst} {
      set from $from_group
    }
    set classes($key) [list [incr count] [expr {min($worst, $slack)}] $from]
  }
  close $channel
  set rows {}
  foreach key [array names classes] {
    lappend rows [concat $key $classes($key)]
  }
  foreach row [lsort -real -index 5 $rows] {
    lassign $row launch capture unit group count worst from
    puts [format "class %-7s %-8s to %-8s %-10s %-44s %5d endpoints, worst %7.3f ns, from %s" \
      $mode $launch $capture $unit $group $count $worst $from]
  }
  set worst [sta::worst_slack -max]
  puts [format "mode %-7s clk_core %.3f ns, %d setup endpoints under %.3f ns, worst %.3f ns (%s, clocks %s)" $mode \
    [get_property [get_clocks clk_core] period] [llength $ends] $below $worst $wires [expr {$::env(CLASS_PROPAGATED) ? "propagated" : "ideal"}]]
  incr total [llength $ends]
}
puts "setup classes: $total endpoints under $below ns in [llength $::env(CLASS_MODES)] modes"
