source flow/tical/setup.tcl
source flow/lib/read.tcl
source flow/lib/hooks.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "route"}]
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set pending_file signoff/pending

# a constraint whose object list comes back empty matches nothing
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command real_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [real_COMMAND {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}

read_corner_views
read_db $build/$stage/$design.odb
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
source $kit/setRC.tcl
if {$stage in {place cts}} {
  estimate_parasitics -placement
} else {
  extract_for_timing $extraction_rules
}

set block [ord::get_db_block]
set findings {}
proc finding {key ok text} {
  puts [format "%-4s  %s" [expr {$ok ? "pass" : "miss"}] $text]
  if {!$ok} {
    lappend ::findings $key $text
  }
}

# constraints
finding tical:sdc:unmatched/$mode [expr {[llength $unmatched] == 0}] "constraints: [llength $unmatched] object lists in $mode match nothing [lrange $unmatched 0 4]"
set endpoints 0
set examples {}
foreach pin [real_get_pins -hierarchical */D] {
  set slack [get_property $pin slack_max]
  # data arrive but meet no check: a pin that no data reach holds a constant
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && abs($arrival) < 1e10 && ($slack eq "" || abs($slack) > 1e10)} {
    incr endpoints
    if {[llength $examples] < 3} {
      lappend examples [get_full_name $pin]
    }
  }
}
finding tical:constrained [expr {$endpoints == 0}] "constraints: $endpoints register data pins without a timed path $examples"

# macros
set illegal 0
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {![$inst isFixed] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    incr illegal
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock]} continue
    set o [$other getBBox]
    if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
      incr illegal
    }
  }
}
finding tical:macros [expr {$illegal == 0}] "macros: $illegal illegal placements or overlaps"

# supplies
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    incr open_supplies
    puts $message
  }
}
finding tical:grid [expr {$open_supplies == 0}] "supplies: $open_supplies unconnected supply pins or grids"

# wiring
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
finding tical:routing:opens [expr {$unrouted == 0}] "wiring: $unrouted signal nets without wires"
set report $build/$stage/reports/drc.rpt
set markers [expr {[file exists $report] ? [llength [regexp -all -inline {violation type} [exec cat $report]]] : -1}]
finding tical:routing:rules [expr {$markers == 0}] "router: $markers violations in $report"

# slack
foreach {kind side corner} {setup max ss_100C_1v60 hold min ff_n40C_1v95 hold min ss_100C_1v60} {
  set path [lindex [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack] 0]
  set slack [expr {$path eq "" ? 0.0 : [get_property $path slack]}]
  finding tical:slack:$kind/$mode/$corner [expr {$slack >= 0}] [format "slack: %s at %s %.3f ns" $kind $corner $slack]
}

# the pending list
set pending {}
if {[file exists $pending_file]} {
  foreach line [split [exec cat $pending_file] "\n"] {
    if {[regexp {^\s*(\S+)} $line -> key] && ![string match #* $key]} {
      lappend pending $key
    }
  }
}
set failures 0
foreach {key text} $findings {
  set listed 0
  foreach entry $pending {
    if {[string match $entry $key] || [string match $entry:* $key]} {
      set listed 1
    }
  }
  puts "[expr {$listed ? "pending" : "FAIL"}]  $key  $text"
  if {!$listed} {
    incr failures
  }
}
if {$failures} {
  puts "flow check: $failures failures not on the pending list"
  exit 1
}
puts "flow check: pass"
