source flow/tical/setup.tcl
set layout [expr {[info exists ::env(CLOCK_DEF)] ? $::env(CLOCK_DEF) : "$build/route/$design.def"}]
set insertion_limit 4.5
set skew_limit 0.7

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB)
read_def $layout
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $kit/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

# an unused macro port's clock is tied off and carries no clock
proc tied {pin} {
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  expr {[llength $drivers] == 1 && [string match *conb* [get_property [get_cells -of_objects $drivers] ref_name]]}
}

# core clock pins
# every register, latch and macro clock pin of the core clock, behind its gates; arrivals are the late ones,
# derates included, and skew is their spread
set pins [all_registers -clock clk_core -clock_pins]
if {[llength $pins] == 0} {
  error "no clock pin of clk_core in $layout"
}
# a register that no clock reaches would drop out of the count unseen
set unclocked [llength [lmap pin [all_registers -clock_pins] { if {[llength [get_property $pin clocks]] == 0 && ![tied $pin]} { set pin } else continue }]]
set latest ""
set earliest ""
set macros 0
foreach pin $pins {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e10} {
    if {[tied $pin]} {
      continue
    }
    error "[get_full_name $pin] has no clock arrival"
  }
  if {[string match */clk? [get_full_name $pin]]} {
    incr macros
  }
  if {$latest eq "" || $arrival > $latest} {
    set latest $arrival
    set latest_pin [get_full_name $pin]
  }
  if {$earliest eq "" || $arrival < $earliest} {
    set earliest $arrival
    set earliest_pin [get_full_name $pin]
  }
}
set skew [expr {$latest - $earliest}]

puts [format "clock pins   %d, %d of them on macros, %d register clock pins without a clock" [llength $pins] $macros $unclocked]
puts [format "earliest     %.3f ns  %s" $earliest $earliest_pin]
puts [format "latest       %.3f ns  %s" $latest $latest_pin]
set failures 0
foreach {name value limit} [list insertion $latest $insertion_limit skew $skew $skew_limit unclocked $unclocked 0] {
  set ok [expr {$value <= $limit}]
  puts [format "%-4s  %-9s %.3f, at most %.1f" [expr {$ok ? "pass" : "FAIL"}] $name $value $limit]
  if {!$ok} {
    incr failures
  }
}
if {$failures} {
  exit 1
}
