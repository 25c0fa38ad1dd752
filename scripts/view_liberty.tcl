source flow/tical/setup.tcl
source flow/lib/hooks.tcl
set corner $::env(LIBERTY_CORNER)
set out $::env(LIBERTY_OUT)

foreach file [list $build/final/$design.odb $::env(LIBERTY_SPEF) $::env(LIBERTY_SDC) $::env(CELL_LIB) $::env(SRAM_LIB)] {
  if {![file exists $file] || [file size $file] == 0} {
    puts "liberty check: FAIL, no $file"
    exit 1
  }
}

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_db $build/final/$design.odb
set ::clock_tree_built 1
# the parasitics from which the model was written: those of the views at the corner
read_spef $::env(LIBERTY_SPEF)
read_sdc $::env(LIBERTY_SDC)

# the model carries no clock uncertainty, since a chip-level timer applies its own
set_clock_uncertainty -setup 0.0 [all_clocks]
set_clock_uncertainty -hold 0.0 [all_clocks]

proc worst_path {direction port delay_type} {
  set ends [find_timing_paths -$direction [get_ports $port] -path_delay $delay_type -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] != 1 || [[lindex $ends 0] is_unconstrained]} {
    error "$port: no $delay_type path"
  }
  return [lindex $ends 0]
}

proc through_macro {end} {
  foreach point [$end points] {
    set pin [$point pin]
    if {[$pin is_top_level_port]} continue
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      return 1
    }
  }
  return 0
}

proc port_arrival {end} {
  sta::time_sta_ui [[lindex [$end points] 0] arrival]
}

# inputs: the setup and hold that the port sees at its clock pin, from the worst path at input delay zero
# outputs: the latest and earliest arrival after the clock edge at the clock pin
set file [open $out w]
foreach port $::env(LIBERTY_INPUTS) {
  set late [worst_path from $port max]
  set early [worst_path from $port min]
  set clock [get_name [$late target_clk]]
  set period [sta::time_sta_ui [$late target_clk_time]]
  set setup [expr {$period - [port_arrival $late] - [sta::time_sta_ui [$late slack]]}]
  set hold [expr {[port_arrival $early] - [sta::time_sta_ui [$early slack]]}]
  set macro [expr {[through_macro $late] || [through_macro $early]}]
  puts $file [format "%s %s setup %.5f %d" $port $clock $setup $macro]
  puts $file [format "%s %s hold %.5f %d" $port $clock $hold $macro]
}

# the model's clock-to-output arcs carry no on-chip variation, which a chip-level timer applies to them
# as to any cell's delay, so they are measured without the derates
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set sram [get_lib_cells */$sram_master]
set_timing_derate -early -cell_delay 1.0 $sram
set_timing_derate -late -cell_delay 1.0 $sram
foreach port $::env(LIBERTY_OUTPUTS) {
  set late [worst_path to $port max]
  set early [worst_path to $port min]
  set clock [get_name [$late source_clk]]
  set macro [expr {[through_macro $late] || [through_macro $early]}]
  puts $file [format "%s %s clock_to_output_max %.5f %d" $port $clock [sta::time_sta_ui [$late data_arrival_time]] $macro]
  puts $file [format "%s %s clock_to_output_min %.5f %d" $port $clock [sta::time_sta_ui [$early data_arrival_time]] $macro]
}
close $file
puts "liberty check: wrote $out at $corner"
