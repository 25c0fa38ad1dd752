# the clock buffer that the mend puts halfway on a clock net to far loads
set mend_clock_repeater_master sky130_fd_sc_hd__clkbuf_16

# the last repair, on the routed design: timing, slew and load on the kit's extraction, routed and extracted
# again after each round; a round that ends worse is taken back
set rules $extraction_rules
extract_for_timing $rules
puts [format "eco: before, setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/eco/electrical_before.txt

repair_routed_design $eco_rounds $eco_target $eco_hold_target $eco_electrical_margin $rules

puts [format "eco: after, setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]

# a mended net can put its driver's own input net over a limit, which the next pass mends
for {set pass 1} {$pass <= $mend_passes} {incr pass} {
  set mended [mend_routed_limits $mend_margin $mend_buffer_master $mend_repeater_master $rules]
  if {$mend_timer eq "openroad"} {
    openroad_limits $rules 200
  }
  set over [limit_violations $mend_margin]
  puts [format "eco: mend pass %d, setup %.3f ns, hold %.3f ns, %d pins over a limit or within the margin" $pass \
    [sta::worst_slack -max] [sta::worst_slack -min] $over]
  if {$over == 0 || $mended == 0} break
}

# a mended clock net moves the clock pins of its registers, and a mended signal net lies on some path: the first
# layouts of the mended RTL went from +0.106 ns after the repair to -0.176 and -0.158 ns after the mend, at
# u_interp.tap_rdata[17], whose gated clock the mend had split, and another to -0.027 ns of hold; sizing alone
# gained nothing, so a round of the routed repair follows while setup or hold is under the target, and a mend
# pass for any pin that it put over a limit
set setup_rounds 3
for {set round 1} {$round <= $setup_rounds
    && ([sta::worst_slack -max] < $eco_target || [sta::worst_slack -min] < $eco_hold_target)} {incr round} {
  repair_routed_setup 1 $eco_target $eco_hold_target $eco_electrical_margin $rules
  mend_routed_limits $mend_margin $mend_buffer_master $mend_repeater_master $rules
  if {$mend_timer eq "openroad"} {
    openroad_limits $rules 200
  }
  puts [format "eco: setup round %d, setup %.3f ns, hold %.3f ns, %d pins over a limit or within the margin" \
    $round [sta::worst_slack -max] [sta::worst_slack -min] [limit_violations $mend_margin]]
}
