# capture: the tester pulses the three clocks together, and the core tree, which spans the whole strip, reaches its
# registers about 1.8 ns after the reference and register port trees reach theirs, so that data launched on those
# trees overtook the core's capture edge. Each of the two trees gets a chain of clock buffers at its pin, one at a
# time, while the worse corner's gap to the core tree's mean arrival exceeds the tolerance, and a buffer that would
# bring the tree later than the core tree at either corner is taken out again. The chain's delay falls more from
# the slow to the fast corner than the core tree's (2.7 against 2.3 times), so the fast corner keeps the larger gap.
# The whole tree is delayed, port registers included: sign-off holds a clock's port registers within 0.5 ns of its
# mean arrival, which a delay of the inner branch alone broke by 0.67 ns on clk_ref (run g10).
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set corners [lmap scene [sta::scenes] { $scene name }]

proc tree_gaps {clock core_arrival} {
  set gaps {}
  foreach corner [lmap scene [sta::scenes] { $scene name }] {
    dict set gaps $corner [expr {[dict get $core_arrival $corner] - [mean_clock_arrival $clock $corner]}]
  }
  return $gaps
}

proc gap_text {gaps} {
  join [lmap {corner gap} $gaps { format "%s %.3f ns" $corner $gap }] ", "
}

set core_arrival {}
foreach corner $corners {
  dict set core_arrival $corner [mean_clock_arrival clk_core $corner]
}
foreach clock {clk_ref clk_reg} {
  set pin [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set x [expr {[[$block getCoreArea] xMin] / $units + 10.0}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2 / $units}]
  set before [tree_gaps $clock $core_arrival]
  set gaps $before
  set added 0
  while {[tcl::mathfunc::max {*}[dict values $gaps]] > $clock_balance_tolerance} {
    if {$added == $clock_balance_limit} {
      error "capture: $clock still [gap_text $gaps] ahead of clk_core after $added buffers"
    }
    set cell [insert_buffer -buffer_cell $clock_balance_master -net $clock -location [list $x $y] \
      -buffer_name ${clock}_balance -net_name ${clock}_balance]
    estimate_parasitics -placement
    set next [tree_gaps $clock $core_arrival]
    if {[tcl::mathfunc::min {*}[dict values $next]] < 0.0} {
      # later than the core tree at one corner: the buffer comes out, and the pin drives the tree again
      set buffer [$block findInst [get_full_name $cell]]
      set upstream [[$buffer findITerm A] getNet]
      set downstream [[$buffer findITerm X] getNet]
      set loads [lmap iterm [$downstream getITerms] { if {[$iterm getInst] eq $buffer} continue; set iterm }]
      odb::dbInst_destroy $buffer
      foreach load $loads {
        $load disconnect
        $load connect $upstream
      }
      odb::dbNet_destroy $downstream
      estimate_parasitics -placement
      set gaps [tree_gaps $clock $core_arrival]
      puts "capture: $clock, one more buffer would end later than clk_core ([gap_text $next])"
      break
    }
    set gaps $next
    incr added
  }
  puts "capture: $clock, $added buffers at its pin; gap to clk_core [gap_text $before] before, [gap_text $gaps] after"
}
legalize
estimate_parasitics -placement
