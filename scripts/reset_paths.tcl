source flow/tical/setup.tcl
set layout [expr {[info exists ::env(RESET_DEF)] ? $::env(RESET_DEF) : "$build/final/$design.def"}]
set report [expr {[info exists ::env(RESET_REPORT)] ? $::env(RESET_REPORT) : "$build/final/reset_paths.txt"}]

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB)
read_def $layout
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $kit/setRC.tcl
if {[info exists ::env(RESET_SPEF)]} {
  read_spef $::env(RESET_SPEF)
} else {
  estimate_parasitics -placement
}

# tap macro reset stages
# the recovery path from the core synchronizer ends on each stage's register; the scan-mode arm of each
# stage's multiplexer carries the reset pin to the access registers behind it
set stages [get_pins -quiet {u_interp.gen_tap*.u_rst_stage.sync*/RESET_B}]
if {[llength $stages] != 12} {
  error "reset paths: [llength $stages] tap macro reset stage pins found in $layout, 12 expected"
}
set worst ""
foreach pin $stages {
  set slack [get_property $pin slack_max]
  if {$slack eq "INF" || $slack eq ""} {
    error "reset paths: [get_full_name $pin] is not timed"
  }
  puts [format "stage    %-60s recovery slack %7.3f ns" [get_full_name $pin] $slack]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
    set worst_pin $pin
  }
}
set bypass [get_property [get_ports rst_core_n] slack_max]
puts [format "worst    stage recovery %.3f ns at %s" $worst [get_full_name $worst_pin]]
puts [format "worst    from rst_core_n %.3f ns" $bypass]
report_checks -path_delay max -to $worst_pin -fields {fanout cap slew} -digits 3 > $report
report_checks -path_delay max -from [get_ports rst_core_n] -fields {fanout cap slew} -digits 3 >> $report
set buffers [llength [get_cells -quiet rst_core_*_trunk_*]]
puts [format "trunk    %d buffers" $buffers]
puts [format "%s  reset stages: worst recovery slack %.3f ns, from the reset pin %.3f ns" \
  [expr {$worst >= 0 && $bypass >= 0 ? "pass" : "FAIL"}] $worst $bypass]
exit [expr {$worst >= 0 && $bypass >= 0 ? 0 : 1}]
