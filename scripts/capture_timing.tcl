source flow/tical/setup.tcl

set corner $::env(CAPTURE_CORNER)
set out $::env(CAPTURE_OUT)
set clocks {clk_core clk_ref clk_reg}

proc fail {message} {
  puts "capture timing: FAIL, $message"
  exit 1
}

foreach name {CAPTURE_LAYOUT CAPTURE_SPEF CAPTURE_SDC CELL_LIB SRAM_LIB} {
  if {![info exists ::env($name)] || ![file readable $::env($name)] || [file size $::env($name)] == 0} {
    fail "$name names no readable file"
  }
}
file mkdir $out

# views and layout
read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(CAPTURE_LAYOUT)

# constraints after the tree, as sign-off reads them
set ::clock_tree_built 1
read_sdc $::env(CAPTURE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CAPTURE_SPEF)

# a register bit's group: its instance without the bit index and the cell's suffix
proc endpoint_group {pin} {
  set name [get_full_name [get_cells -of_objects $pin]]
  regsub {\$.*$} $name {} name
  regsub -all {\[[0-9]+\]} $name {} name
  return $name
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return "none"
  }
  return [get_name $clock]
}

# every endpoint under zero slack, one path each, grouped by clocks and register group
set negative 0
foreach kind {setup hold} {
  set delay [expr {$kind eq "setup" ? "max" : "min"}]
  set ends [find_timing_paths -path_delay $delay -slack_max 0.0 -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set file $out/${kind}_endpoints.txt
  set channel [open $file w]
  array unset groups
  foreach end $ends {
    set slack [get_property $end slack]
    set endpoint [get_property $end endpoint]
    set launch [clock_name [get_property $end startpoint_clock]]
    set capture [clock_name [get_property $end endpoint_clock]]
    set group [endpoint_group $endpoint]
    puts $channel [format "%.4f %s %s %s %s" $slack $launch $capture [get_full_name $endpoint] [get_full_name [get_property $end startpoint]]]
    set key [list $launch $capture $group]
    if {![info exists groups($key)]} {
      set groups($key) [list 0 $slack]
    }
    lassign $groups($key) count worst
    set groups($key) [list [incr count] [expr {min($worst, $slack)}]]
  }
  close $channel
  set rows {}
  foreach key [array names groups] {
    lappend rows [concat $key $groups($key)]
  }
  foreach row [lsort -real -index 4 $rows] {
    puts [format "class %-5s %-12s %-8s to %-8s %-48s %5d endpoints, worst %9.4f ns" $kind $corner {*}$row]
  }
  set worst [sta::worst_slack -[expr {$kind eq "setup" ? "max" : "min"}]]
  puts [format "%-5s %-12s %d endpoints under zero, worst %.4f ns" $kind $corner [llength $ends] $worst]
  incr negative [llength $ends]
}

# each ordered pair of clocks is timed for setup and hold
foreach launch $clocks {
  foreach capture $clocks {
    if {$launch eq $capture} continue
    foreach kind {setup hold} {
      set delay [expr {$kind eq "setup" ? "max" : "min"}]
      set ends [find_timing_paths -path_delay $delay -from [get_clocks $launch] -to [get_clocks $capture] -group_path_count 1]
      if {[llength $ends] == 0} {
        puts [format "pair  %-5s %-12s %-8s to %-8s no path" $kind $corner $launch $capture]
        continue
      }
      set end [lindex $ends 0]
      puts [format "pair  %-5s %-12s %-8s to %-8s %9.4f ns  %s to %s" $kind $corner $launch $capture \
        [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
}

if {$negative > 0} {
  fail "$negative endpoints under zero slack at $corner"
}
puts "capture timing: PASS at $corner, no endpoint under zero slack"
