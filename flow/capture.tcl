source flow/tical/setup.tcl
foreach library {read hooks place} {
  source flow/lib/$library.tcl
}

# each scene names its corner's Liberty
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(SLOW_LIB)
read_liberty $::env(FAST_LIB)
read_liberty $::env(SRAM_LIB)
read_db $build/cts/$design.odb
set ::clock_tree_built 1

# func as the flow times it, with the scan enable free, and capture as sign-off reads it, at both corners
set modes [list func $::env(FLOW_SDC) capture constraints/capture.sdc]
array set corner_lib [list ss_100C_1v60 $::env(SLOW_LIB) ff_n40C_1v95 $::env(FAST_LIB)]
foreach {mode sdc} $modes {
  set_mode $mode
}
foreach {mode sdc} $modes {
  foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    define_scene ${mode}_$corner -mode $mode -liberty [list $corner_lib($corner) $::env(SRAM_LIB)]
  }
}
foreach {mode sdc} $modes {
  set_mode $mode
  read_sdc -mode $mode $sdc
  if {$mode eq "func"} {
    unset_case_analysis [get_ports {scan_en scan_in[*]}]
  }
  set_propagated_clock [all_clocks]
}
source $::kit/setRC.tcl
set_dont_use $::dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

proc report_scenes {when} {
  foreach scene [lsort [lmap item [get_scenes] {get_name $item}]] {
    puts [format "capture: %s, %-20s setup %.3f ns, hold %.3f ns" $when $scene \
      [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
  }
}

# hold between the clocks in capture
# the trees now reach their registers together on average, and what remains is the skew between single
# registers on the short paths into and out of the synchronizers, which func leaves untimed for hold
file mkdir $build/capture/reports
report_checks -path_delay min -scenes capture_ff_n40C_1v95 -group_path_count 5 -digits 3 > $build/capture/reports/hold_before.txt
report_scenes before
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
legalize
check_placement
report_scenes after
report_checks -path_delay min -scenes capture_ff_n40C_1v95 -group_path_count 5 -digits 3 > $build/capture/reports/hold_after.txt

write_stage capture
