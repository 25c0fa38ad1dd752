# conb_1 beside some cells breaks the kit's npc.2 rule: pad it at every legalisation
proc legalize {} {
  set_placement_padding -masters $::tie_master -left $::placement_padding -right $::placement_padding
  detailed_placement
  set_placement_padding -masters $::tie_master -left 0 -right 0
}

proc report_stage {stage} {
  set reports $::build/$stage/reports
  file mkdir $reports
  estimate_parasitics -placement
  report_worst_slack -max > $reports/slack.txt
  report_tns >> $reports/slack.txt
  report_worst_slack -min >> $reports/slack.txt
  report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 > $reports/setup.txt
  report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
  report_design_area > $reports/area.txt
  report_cell_usage >> $reports/area.txt
  puts [exec cat $reports/slack.txt $reports/area.txt]
}
