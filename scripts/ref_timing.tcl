source flow/tical/setup.tcl

set layout $::env(REF_LAYOUT)
source constraints/grade.sdc
set period $ref_period
set budget 6.0

foreach file [list $layout $::env(SLOW_LIB) $::env(FAST_LIB) $::env(SRAM_LIB)] {
  if {![file readable $file]} {
    puts "reference timing: FAIL, cannot read $file"
    exit 1
  }
}

define_corners ss ff
read_liberty -corner ss $::env(SLOW_LIB)
read_liberty -corner ss $::env(SRAM_LIB)
read_liberty -corner ff $::env(FAST_LIB)
read_liberty -corner ff $::env(SRAM_LIB)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $layout

# clocks and margins as the specification sets them, every path timed from the clk_ref pin
create_clock -name clk_ref -period $period [get_ports clk_ref]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports {ref_data[*] ref_frame clk_ref}]
set references [get_ports {ref_data[*] ref_frame}]
set_input_delay -clock clk_ref -max $budget $references
set_input_delay -clock clk_ref -min 0.0 $references

# parasitics
if {[info exists ::env(REF_SPEF_SS)] && $::env(REF_SPEF_SS) ne ""} {
  read_spef -corner ss $::env(REF_SPEF_SS)
  read_spef -corner ff $::env(REF_SPEF_FF)
  set parasitics "extracted"
} else {
  source $kit/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

puts "layout       $layout"
puts "parasitics   $parasitics"
puts "clock        clk_ref, $period ns, propagated from the pin; ref_* input delay $budget ns (max) and 0.0 ns (min) from the pin edge"
puts ""

# one row a port and corner: capture register, insertion delay to its clock pin, port to D, setup or hold
# time, slack against the budget, and the converter's output time that would leave no slack
set failures 0
set rows {}
foreach corner {ss ff} {
  foreach port [get_ports {ref_data[*] ref_frame}] {
    set name [get_full_name $port]
    foreach {kind delay_type} {setup max hold min} {
      set ends [find_timing_paths -from $port -path_delay $delay_type -corner $corner -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends] != 1 || [[lindex $ends 0] is_unconstrained]} {
        puts "$name: no $kind path to a register at $corner"
        incr failures
        continue
      }
      set end [lindex $ends 0]
      set register [get_full_name [get_cells -of_objects [get_property $end endpoint]]]
      set slack [get_property $end slack]
      set insertion [sta::time_sta_ui [$end target_clk_delay]]
      set check_time [sta::time_sta_ui [$end margin]]
      set arrival [sta::time_sta_ui [$end data_arrival_time]]
      set input_delay [expr {$kind eq "setup" ? $budget : 0.0}]
      set path [expr {$arrival - $input_delay}]
      # latest output after the pin edge that still meets setup, earliest change that still meets hold
      set edge [expr {$kind eq "setup" ? $input_delay + $slack : $input_delay - $slack}]
      dict set rows $corner $name $kind [list $register $insertion $path $check_time $slack $edge]
    }
  }
}

foreach corner {ss ff} {
  if {![dict exists $rows $corner]} continue
  puts "corner $corner"
  puts [format "  %-13s %26s    %26s" "" "setup (early capture clock)" "hold (late capture clock)"]
  puts [format "  %-13s %6s %6s %6s %6s    %6s %6s %6s %6s  %s" port clock path setup slack clock path hold slack register]
  set latest ""
  set earliest ""
  set first_clock ""
  set last_clock ""
  dict for {name checks} [dict get $rows $corner] {
    if {![dict exists $checks setup] || ![dict exists $checks hold]} continue
    lassign [dict get $checks setup] register early_clock late_path setup setup_slack latest_edge
    lassign [dict get $checks hold] hold_register late_clock early_path hold hold_slack earliest_edge
    puts [format "  %-13s %6.3f %6.3f %6.3f %6.3f    %6.3f %6.3f %6.3f %6.3f  %s" $name $early_clock $late_path $setup $setup_slack \
      $late_clock $early_path $hold $hold_slack $register]
    if {$latest eq "" || $latest_edge < $latest} {
      set latest $latest_edge
      set latest_port $name
    }
    if {$earliest eq "" || $earliest_edge > $earliest} {
      set earliest $earliest_edge
      set earliest_port $name
    }
    if {$first_clock eq "" || $early_clock < $first_clock} {
      set first_clock $early_clock
    }
    if {$last_clock eq "" || $late_clock > $last_clock} {
      set last_clock $late_clock
    }
  }
  puts [format "  clk_ref insertion delay to the port registers: %.3f to %.3f ns, derate included" $first_clock $last_clock]
  dict set window $corner [list $earliest $earliest_port $latest $latest_port]
  puts ""
}

# launch window of the reference converter, relative to the clk_ref edge at the block's pin: its outputs
# may change no earlier than the hold bound and must be settled by the setup bound, at every corner
if {[dict exists $window ss] && [dict exists $window ff]} {
  lassign [dict get $window ss] ss_earliest ss_earliest_port ss_latest ss_latest_port
  lassign [dict get $window ff] ff_earliest ff_earliest_port ff_latest ff_latest_port
  set hold_bound [expr {max($ss_earliest, $ff_earliest)}]
  set setup_bound [expr {min($ss_latest, $ff_latest)}]
  puts "from the clk_ref pin edge, every ref_* bit"
  puts [format "  may change from   %7.3f ns  (ss %7.3f at %s, ff %7.3f at %s)" $hold_bound $ss_earliest $ss_earliest_port $ff_earliest $ff_earliest_port]
  puts [format "  must be stable by %7.3f ns  (ss %7.3f at %s, ff %7.3f at %s)" $setup_bound $ss_latest $ss_latest_port $ff_latest $ff_latest_port]
  puts [format "  which leaves %.3f ns of the %.2f ns period for the converter's output to change" [expr {$setup_bound - $hold_bound}] $period]
  if {$setup_bound <= $hold_bound} {
    puts "the window is empty"
    incr failures
  }
  # the window that the integration notes publish for the grade must lie within this one
  if {[info exists ::env(REF_WINDOW)] && $::env(REF_WINDOW) ne ""} {
    lassign $::env(REF_WINDOW) published_from published_to
    puts [format "  published for the converter: from %.3f ns, stable by %.3f ns" $published_from $published_to]
    if {$hold_bound > $published_from || $setup_bound < $published_to} {
      puts "the window is narrower than the published window"
      incr failures
    }
  } else {
    puts "no published window to compare with (REF_WINDOW)"
    incr failures
  }
} else {
  incr failures
}

if {$failures} {
  puts "reference timing: FAIL"
  exit 1
}
puts "reference timing: PASS, window measured at ss_100C_1v60 and ff_n40C_1v95"
exit 0
