# the last repair, on the routed design: timing, slew and load on the kit's extraction, routed and extracted
# again after each round; a round that ends worse is taken back
set rules $extraction_rules
extract_for_timing $rules
puts [format "eco: before, setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/eco/electrical_before.txt

repair_routed_design $eco_rounds $eco_target $eco_target $eco_electrical_margin $rules

puts [format "eco: after, setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]

# a mended net can put its driver's own input net over a limit, which the next pass mends
for {set pass 1} {$pass <= $mend_passes} {incr pass} {
  mend_routed_limits $mend_margin $mend_buffer_master $mend_repeater_master $rules
  if {$mend_timer eq "openroad"} {
    openroad_limits $rules 200
  }
  set over [limit_violations $mend_margin]
  puts [format "eco: mend pass %d, setup %.3f ns, hold %.3f ns, %d pins over a limit or within the margin" $pass \
    [sta::worst_slack -max] [sta::worst_slack -min] $over]
  if {$over == 0} break
}
