source flow/tical/setup.tcl

set corner $::env(CROSSING_CORNER)
set out $::env(CROSSING_OUT)
set clocks {clk_core clk_ref clk_reg}

proc fail {message} {
  puts "shift crossings: FAIL, $message"
  exit 1
}

foreach name {CROSSING_LAYOUT CROSSING_SPEF CROSSING_SDC CELL_LIB SRAM_LIB} {
  if {![info exists ::env($name)] || ![file readable $::env($name)] || [file size $::env($name)] == 0} {
    fail "$name names no readable file"
  }
}
file mkdir $out

# views and layout
read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(CROSSING_LAYOUT)

# constraints after the tree, as sign-off reads them
set ::clock_tree_built 1
read_sdc $::env(CROSSING_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CROSSING_SPEF)

# a chain changes clock only behind a lockup latch
set lockup_outputs [get_pins -of_objects [get_cells -filter "ref_name == $lockup_master"] -filter "name == Q"]
if {[llength $lockup_outputs] == 0} {
  fail "no lockup latch ($lockup_master) in the layout"
}

# report of the worst path of one kind between two clocks, parsed back
proc worst_path {kind launch capture class} {
  set delay [expr {$kind eq "setup" ? "max" : "min"}]
  set through [expr {$class eq "scan" ? [list -through $::lockup_outputs] : {}}]
  set file $::out/${kind}_${class}_${launch}_${capture}.rpt
  file delete $file
  report_checks -path_delay $delay -from [get_clocks $launch] -to [get_clocks $capture] {*}$through \
    -format full_clock_expanded -digits 4 > $file
  if {![file exists $file] || [file size $file] == 0} {
    fail "no report $file"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {[string match "*No paths found*" $text]} {
    return {}
  }
  if {![regexp -line {^Startpoint: (\S+)} $text -> start]
      || ![regexp -line {^Endpoint: (\S+)} $text -> end]
      || ![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    fail "unparsed report $file"
  }
  return [list $slack $start $end]
}

# every ordered pair of the three clocks, all paths and those of the scan chains
set negative 0
set timed 0
set untimed {}
foreach kind {setup hold} {
  foreach class {all scan} {
    set worst {}
    foreach launch $clocks {
      foreach capture $clocks {
        if {$launch eq $capture} continue
        set path [worst_path $kind $launch $capture $class]
        if {$path eq {}} {
          puts [format "%-5s %-4s %-12s %-8s to %-8s not timed" $kind $class $corner $launch $capture]
          continue
        }
        lassign $path slack start end
        incr timed
        puts [format "%-5s %-4s %-12s %-8s to %-8s %9.4f ns  %s to %s" $kind $class $corner $launch $capture $slack $start $end]
        if {$slack < 0} {
          incr negative
        }
        if {$worst eq {} || $slack < [lindex $worst 0]} {
          set worst [list $slack $launch $capture $start $end]
        }
      }
    }
    if {$worst eq {}} {
      puts [format "worst %-5s %-4s %-12s no path between the clocks is timed" $kind $class $corner]
      # the lockup latches make the chains' changes of clock synchronous paths, which shift must time
      if {$class eq "scan"} {
        lappend untimed $kind
      }
    } else {
      puts [format "worst %-5s %-4s %-12s %9.4f ns  %s to %s, %s to %s" $kind $class $corner {*}$worst]
    }
  }
}

# slew at the SRAM address and mask pins, with each pin's driver
set pins {}
foreach macro [get_cells -hierarchical -filter "ref_name == $sram_master"] {
  foreach bus {addr0 addr1 wmask0} {
    lappend pins {*}[get_pins -of_objects $macro -filter "name =~ ${bus}*"]
  }
}
if {[llength $pins] == 0} {
  fail "no address or mask pin of $sram_master found"
}
set rows {}
foreach pin $pins {
  set slew [get_property $pin slew_max]
  set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    fail "[get_full_name $pin] has [llength $drivers] drivers"
  }
  set driver [get_cells -of_objects $drivers]
  lappend rows [list $slew [get_full_name $pin] [get_full_name $driver] [get_property $driver ref_name]]
}
set rows [lsort -real -decreasing -index 0 $rows]
set file $out/sram_slew.txt
set channel [open $file w]
foreach row $rows {
  puts $channel [format "%.4f %s %s %s" {*}$row]
}
close $channel
puts [format "slew  %-12s %d SRAM address and mask pins, worst %.4f ns at %s, driven by %s (%s)" \
  $corner [llength $rows] {*}[lindex $rows 0]]
foreach bus {addr0 addr1 wmask0} {
  set bus_rows [lsearch -all -inline -regexp $rows "/${bus}\\\["]
  if {[llength $bus_rows] == 0} {
    fail "no $bus pin read"
  }
  puts [format "slew  %-12s %-6s worst %.4f ns at %s, driven by %s (%s)" $corner $bus {*}[lindex $bus_rows 0]]
}

if {[llength $untimed] > 0} {
  fail "no scan chain crossing between clocks is timed for [join $untimed { or }] at $corner"
}
if {$negative > 0} {
  fail "$negative worst paths between clocks with negative slack at $corner"
}
puts "shift crossings: PASS at $corner, $timed worst paths between clocks, none negative"
