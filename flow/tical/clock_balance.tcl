# capture: the tester pulses the three clocks together, and the core tree, which spans the whole strip, reaches its
# registers about 1.8 ns after the reference and register port trees reach theirs, so that data launched on those
# trees overtook the core's capture edge. Each of the two trees gets a chain of clock buffers at its pin, one buffer
# at a time, until its mean arrival at its registers comes within the tolerance below the core tree's at the slow
# corner.
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set corner [lindex [lmap scene [sta::scenes] { $scene name }] 0]
set core_arrival [mean_clock_arrival clk_core $corner]
foreach clock {clk_ref clk_reg} {
  set pin [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set x [expr {[[$block getCoreArea] xMin] / $units + 10.0}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2 / $units}]
  set before [mean_clock_arrival $clock $corner]
  set arrival $before
  set added 0
  while {$core_arrival - $arrival > $clock_balance_tolerance} {
    if {$added == $clock_balance_limit} {
      error "capture: $clock still [format %.3f [expr {$core_arrival - $arrival}]] ns ahead of clk_core after $added buffers"
    }
    insert_buffer -buffer_cell $clock_balance_master -net $clock -location [list $x $y] \
      -buffer_name ${clock}_balance -net_name ${clock}_balance
    incr added
    estimate_parasitics -placement
    set arrival [mean_clock_arrival $clock $corner]
  }
  puts [format "capture: %s mean arrival %.3f ns, %d buffers at its pin, now %.3f ns against clk_core %.3f ns at %s" \
    $clock $before $added $arrival $core_arrival $corner]
}
legalize
estimate_parasitics -placement
