# capture: the tester pulses the three clocks together, and the core tree, which spans the whole strip, reaches its
# registers about 1.8 ns after the reference and register port trees reach theirs, so that data launched on those
# trees overtook the core's capture edge. The branch of each of the two trees that holds its inner registers, the
# crossings among them, gets a chain of clock buffers ahead of its own buffer, one at a time, while the worse
# corner's gap to the core tree's mean arrival exceeds the tolerance, and a buffer that would bring the branch
# later than the core tree at either corner is taken out again. The chain's delay falls more from the slow to the
# fast corner than the core tree's (2.7 against 2.3 times), so the fast corner keeps the larger gap.
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set corners [lmap scene [sta::scenes] { $scene name }]

# mean of the rising clock arrivals at these register clock pins, midway between early and late
proc mean_pin_arrival {clock pins corner} {
  set head "($clock ^) r "
  set sum 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $pin]]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
      set sum [expr {$sum + ($early + $late) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    error "capture: no arrival of $clock at its inner flip-flops"
  }
  expr {$sum / $count}
}

proc branch_gaps {clock pins core_arrival} {
  set gaps {}
  foreach corner [lmap scene [sta::scenes] { $scene name }] {
    dict set gaps $corner [expr {[dict get $core_arrival $corner] - [mean_pin_arrival $clock $pins $corner]}]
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
  set inner [$block findInst $::clock_inner($clock)]
  set pins $::clock_inner_registers($clock)
  set box [$inner getBBox]
  set x [expr {[$box xMin] / $units}]
  set y [expr {[$box yMin] / $units}]
  set before [branch_gaps $clock $pins $core_arrival]
  set gaps $before
  set added 0
  while {[tcl::mathfunc::max {*}[dict values $gaps]] > $clock_balance_tolerance} {
    if {$added == $clock_balance_limit} {
      error "capture: $clock's branch still [gap_text $gaps] ahead of clk_core after $added buffers"
    }
    set cell [insert_buffer -buffer_cell $clock_balance_master -load_pins [get_pins $::clock_inner($clock)/A] \
      -location [list $x $y] -buffer_name ${clock}_balance -net_name ${clock}_balance]
    estimate_parasitics -placement
    set next [branch_gaps $clock $pins $core_arrival]
    if {[tcl::mathfunc::min {*}[dict values $next]] < 0.0} {
      # later than the core tree at one corner: the buffer comes out, and its input net drives the branch again
      set buffer [$block findInst [get_full_name $cell]]
      set upstream [[$buffer findITerm A] getNet]
      set downstream [[$buffer findITerm X] getNet]
      set load [$inner findITerm A]
      $load disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $downstream
      $load connect $upstream
      estimate_parasitics -placement
      set gaps [branch_gaps $clock $pins $core_arrival]
      puts "capture: $clock, one more buffer would end later than clk_core ([gap_text $next])"
      break
    }
    set gaps $next
    incr added
  }
  puts "capture: $clock branch of [llength $pins] flip-flops, $added buffers ahead of $::clock_inner($clock); gap to clk_core [gap_text $before] before, [gap_text $gaps] after"
}
legalize
estimate_parasitics -placement
