source flow/tical/setup.tcl

set corner $::env(ENABLE_CORNER)
set out $::env(ENABLE_OUT)
set late $::env(ENABLE_LATE)
set early $::env(ENABLE_EARLY)

proc fail {message} {
  puts "scan enable: FAIL, $message"
  exit 1
}

foreach name {ENABLE_LAYOUT ENABLE_SPEF ENABLE_SDC CELL_LIB SRAM_LIB} {
  if {![info exists ::env($name)] || ![file readable $::env($name)] || [file size $::env($name)] == 0} {
    fail "$name names no readable file"
  }
}
file mkdir $out

read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(ENABLE_LAYOUT)
set ::clock_tree_built 1
read_sdc $::env(ENABLE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ENABLE_SPEF)

# the tester changes scan_en between its two edges of the window after a clock edge at the pins, and the change
# must settle at every scan enable and clock gate test enable before the next edge
unset_case_analysis [get_ports scan_en]
foreach clock {clk_core clk_ref clk_reg} {
  set_input_delay -clock $clock -max $late [get_ports scan_en] -add_delay
  set_input_delay -clock $clock -min $early [get_ports scan_en] -add_delay
}

set endpoints [get_pins -of_objects [get_cells -hierarchical *] -filter "direction == input && (name == SCE || name == TE)"]
puts [format "scan enable: %s, %d SCE and TE pins, window %.1f to %.1f ns after the clock edge" $corner [llength $endpoints] $early $late]
if {[llength $endpoints] == 0} {
  fail "no SCE or TE pin in the layout"
}
set negative 0
foreach kind {setup hold} {
  set delay [expr {$kind eq "setup" ? "max" : "min"}]
  set file $out/${kind}.rpt
  report_checks -path_delay $delay -from [get_ports scan_en] -format full_clock_expanded -digits 4 > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {[string match "*No paths found*" $text]} {
    fail "no $kind path from scan_en is timed"
  }
  if {![regexp -line {^Endpoint: (\S+)} $text -> end]
      || ![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    fail "unparsed report $file"
  }
  set ends [find_timing_paths -path_delay $delay -from [get_ports scan_en] -group_path_count 1000000 -endpoint_path_count 1]
  puts [format "%-5s %-12s %d endpoints from scan_en, worst %.4f ns at %s" $kind $corner [llength $ends] $slack $end]
  if {$slack < 0} {
    incr negative
  }
}
if {$negative > 0} {
  fail "negative slack from scan_en at $corner"
}
puts "scan enable: PASS at $corner"
