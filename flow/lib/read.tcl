proc read_views {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  read_lef $::env(SRAM_LEF)
  read_liberty $::env(SLOW_LIB)
  read_liberty $::env(SRAM_LIB)
}

# both corners of timing repair, each with the SRAM's typical view
proc read_corner_views {} {
  define_corners ss_100C_1v60 ff_n40C_1v95
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  read_lef $::env(SRAM_LEF)
  read_liberty -corner ss_100C_1v60 $::env(SLOW_LIB)
  read_liberty -corner ss_100C_1v60 $::env(SRAM_LIB)
  read_liberty -corner ff_n40C_1v95 $::env(FAST_LIB)
  read_liberty -corner ff_n40C_1v95 $::env(SRAM_LIB)
}

proc read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  # the flow times both modes in one: the shift enable and scan data stay free so that shift paths get
  # repair too, while scan_mode stays low, since no mode times a reset through its bypass
  unset_case_analysis [get_ports {scan_en scan_in[*]}]
  # windows from the clock's pin edge, beside the constraints' budgets from the mean arrival: the earliest change
  # after an edge, and the latest change after the next edge
  foreach {clock ports start end} [expr {[info exists ::clock_tree_built] ? $::port_windows : {}}] {
    set period [get_property [get_clocks $clock] period]
    set_input_delay -clock $clock -min $start -add_delay [get_ports $ports]
    set_input_delay -clock $clock -max [expr {$period + $end}] -add_delay [get_ports $ports]
  }
  source $::kit/setRC.tcl
  set_dont_use $::dont_use
}

proc write_stage {stage} {
  file mkdir $::build/$stage
  write_db $::build/$stage/$::design.odb
  write_def $::build/$stage/$::design.def
  write_verilog $::build/$stage/$::design.v
}
