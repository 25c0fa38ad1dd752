# the last pins over a slew or load limit after the routed repair, mended one net at a time: a repair round
# there changes hundreds of nets and their new routes detour, while each of these edits touches one net
#   a macro output over its load limit gets a buffer beside its pin, which then drives the long wire
#   an input over the slew limit at the far end of a long net gets a repeater halfway, which drives the
#   loads of that far end

# rows of report_check_types for one kind of limit, each {pin limit value slack}, the worst first; a line that
# is neither a heading, a rule nor a row stops the stage
proc limit_rows {kind count} {
  set file $::build/eco/limits_$kind.txt
  if {$::mend_timer eq "openroad"} {
    # written for this pass by an OpenROAD session on the routed design
    if {![file exists $file]} {
      error "mend: no $file from the OpenROAD session"
    }
  } else {
    report_check_types -$kind -max_count $count -digits 4 -no_line_splits > $file
  }
  set rows {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^-+$} $line] || [regexp {^(max|min) (slew|capacitance|fanout)$} $line]
        || [regexp {^Pin\s+Limit\s+} $line]} continue
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)$} $line -> pin limit value slack]} {
      lappend rows [list $pin $limit $value $slack]
    } else {
      close $channel
      error "mend: line of $file not understood: $line"
    }
  }
  close $channel
  return $rows
}

# the database pin of a name as timing reports print it (instance names are escaped in the database)
proc db_iterm {name} {
  set cut [string last / $name]
  set inst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$cut - 1}]]]
  set inst [[ord::get_db_block] findInst $inst]
  if {$inst eq "NULL"} {
    error "mend: no instance for pin $name"
  }
  set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
  if {$iterm eq "NULL"} {
    error "mend: no pin $name"
  }
  return $iterm
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# pins within margin percent of their limit, grouped by net: a dict of net name to {net kind {pins}}
proc pins_near_limits {margin} {
  set nets {}
  foreach kind {max_slew max_capacitance} {
    foreach row [limit_rows $kind 200] {
      lassign $row name limit value slack
      if {$value < $limit * (1.0 - $margin / 100.0)} continue
      set iterm [db_iterm $name]
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set key [$net getName]
      if {![dict exists $nets $key]} {
        dict set nets $key [list $net $kind {}]
      }
      set entry [dict get $nets $key]
      lset entry 2 [concat [lindex $entry 2] [list $iterm]]
      if {$kind eq "max_capacitance"} {
        lset entry 1 $kind
      }
      dict set nets $key $entry
    }
  }
  return $nets
}

# the legal place nearest to {x y} (database units) where an instance fits among the placed cells without
# leaving a gap of one site beside it, searched within reach; returns {x y orient} or an empty list
proc free_site_near {inst x y reach} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_cost 0
  set pad_master $::tie_master
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {abs([$box yMin] - $y) > $reach || [$box xMax] < $x - $reach || [$box xMin] > $x + $reach} continue
    set site [[$row getSite] getWidth]
    set taken {}
    foreach other [$block getInsts] {
      if {$other eq $inst || [$other getPlacementStatus] eq "NONE"} continue
      set obox [$other getBBox]
      if {[$obox yMax] <= [$box yMin] || [$obox yMin] >= [$box yMax]} continue
      if {[$obox xMax] < $x - $reach - $width || [$obox xMin] > $x + $reach + $width} continue
      set low [$obox xMin]
      set high [$obox xMax]
      if {[[$other getMaster] isBlock]} {
        set low [expr {$low - round($::macro_halo * $units)}]
        set high [expr {$high + round($::macro_halo * $units)}]
      } elseif {[[$other getMaster] getName] eq $pad_master} {
        set low [expr {$low - $::placement_padding * $site}]
        set high [expr {$high + $::placement_padding * $site}]
      }
      lappend taken [list $low $high]
    }
    foreach blockage [$block getBlockages] {
      if {[$blockage isSoft]} continue
      set bbox [$blockage getBBox]
      if {[$bbox yMax] <= [$box yMin] || [$bbox yMin] >= [$box yMax]} continue
      lappend taken [list [$bbox xMin] [$bbox xMax]]
    }
    lappend taken [list [expr {[$box xMax]}] [expr {[$box xMax] + 1}]]
    set taken [lsort -integer -index 0 $taken]
    set start [$box xMin]
    foreach interval $taken {
      lassign $interval low high
      if {$low > $start} {
        # the gap from start to low: sites from the row's origin
        set first [expr {[$box xMin] + (($start - [$box xMin] + $site - 1) / $site) * $site}]
        set last [expr {[$box xMin] + (($low - [$box xMin]) / $site) * $site - $width}]
        foreach place [list $first $last [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]] {
          if {$place < $first || $place > $last} continue
          set left [expr {($place - $start) / $site}]
          set right [expr {($low - $place - $width) / $site}]
          if {$left == 1 || $right == 1} continue
          set cost [expr {abs($place - $x) + abs([$box yMin] - $y)}]
          if {$cost <= $reach && ($best eq {} || $cost < $best_cost)} {
            set best [list $place [$box yMin] [$row getOrient]]
            set best_cost $cost
          }
        }
      }
      set start [expr {max($start, $high)}]
    }
  }
  return $best
}

# the next size of a cell that is at least twice as strong, or none
proc larger_master {master} {
  if {![regexp {^(.*_)([0-9]+)$} $master -> stem size]} {
    return ""
  }
  foreach next {2 4 6 8 12 16} {
    set name $stem$next
    if {$next < 2 * $size || [[ord::get_db] findMaster $name] eq "NULL"} continue
    set allowed 1
    foreach pattern $::dont_use {
      if {[string match $pattern $name]} {
        set allowed 0
      }
    }
    if {$allowed} {
      return $name
    }
  }
  return ""
}

# a tree buffer of the clock trees at its largest size, over a limit: a copy of it beside it, on the same input net,
# drives the half of its loads on the far side of their middle along the longer extent; returns {copy {x y} moved nets}
# in microns, or an empty list where the driver is no tree buffer (a gate or the trunk) or has a larger size
proc split_clock_driver {net source} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set master [$source getMaster]
  if {![string match clkbuf_* [$source getName]] || [larger_master [$master getName]] ne ""} {
    return {}
  }
  set input ""
  foreach iterm [$source getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set input $iterm
    }
  }
  set loads [lmap load [$net getITerms] { if {[$load isInputSignal]} { set load } else continue }]
  if {$input eq "" || [llength $loads] < 2} {
    return {}
  }
  set xs [lmap load $loads { lindex [iterm_centre $load] 0 }]
  set ys [lmap load $loads { lindex [iterm_centre $load] 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  lassign [iterm_centre [net_driver $net]] dx dy
  set driver_at [expr {$axis == 0 ? $dx : $dy}]
  # the loads in order along the axis; the half farther from the driver moves
  set order [lsort -real -index 1 [lmap load $loads { list $load [lindex [iterm_centre $load] $axis] }]]
  set half [expr {[llength $order] / 2}]
  set low [lrange $order 0 [expr {$half - 1}]]
  set high [lrange $order $half end]
  set low_mean [expr {[tcl::mathop::+ {*}[lmap item $low { lindex $item 1 }]] / double([llength $low])}]
  set high_mean [expr {[tcl::mathop::+ {*}[lmap item $high { lindex $item 1 }]] / double([llength $high])}]
  set far [expr {abs($high_mean - $driver_at) >= abs($low_mean - $driver_at) ? $high : $low}]
  set n [llength $far]
  set far_x [expr {[tcl::mathop::+ {*}[lmap item $far { lindex [iterm_centre [lindex $item 0]] 0 }]] / double($n)}]
  set far_y [expr {[tcl::mathop::+ {*}[lmap item $far { lindex [iterm_centre [lindex $item 0]] 1 }]] / double($n)}]
  # the copy stands beside the driver, on the same input net, so that its input adds only a pin to the driver's own
  # net, which may be a clock gate's output at its largest size, and each half of the loads keeps its share of the
  # wire. a far half more than 1 mm off gets a clock buffer halfway on the net instead, whose delay takes the place
  # of half the wire's: beside the driver, the copy of the mended RTL's first layout drove 1.6 mm to one clock
  # buffer, 0.5069 ns at sign-off, and a copy halfway lengthened the net of the driver's input and its mend split
  # that net, which took 0.25 ns from the setup slack of the registers behind it. copies beside their drivers met
  # the limit for far halves of about 0.5 mm, and buffers on those branches cost 0.9 ns of hold
  set far_away [expr {abs($far_x - $dx) + abs($far_y - $dy) > 1000 * $units}]
  set base [string map {\\ {}} [$source getName]]
  set suffix [expr {$far_away ? "repeater" : "copy"}]
  set name ${base}_$suffix
  for {set k 1} {[$block findInst $name] ne "NULL"} {incr k} {
    set name ${base}_$suffix$k
  }
  if {$far_away} {
    set copy [odb::dbInst_create $block [[ord::get_db] findMaster $::mend_clock_repeater_master] $name]
    set feed $net
    set x [expr {($dx + $far_x) / 2.0}]
    set y [expr {($dy + $far_y) / 2.0}]
  } else {
    set copy [odb::dbInst_create $block $master $name]
    set feed [$input getNet]
    set x $dx
    set y $dy
  }
  set copy_net [odb::dbNet_create $block ${name}_out]
  $copy_net setSigType CLOCK
  foreach iterm [$copy getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $feed
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $copy_net
    }
  }
  foreach item $far {
    set load [lindex $item 0]
    set held [[$load getInst] isDoNotTouch]
    [$load getInst] setDoNotTouch 0
    $load disconnect
    $load connect $copy_net
    [$load getInst] setDoNotTouch $held
  }
  global_connect
  list $name [list [expr {$x / $units}] [expr {$y / $units}]] $n \
    [list [$feed getName] [$net getName] [$copy_net getName]]
}

# returns the names of the nets whose wires must be routed again
proc mend_limit_pins {margin buffer_master repeater_master} {
  set ::mend_cells {}
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set touched {}
  set count 0
  dict for {key entry} [pins_near_limits $margin] {
    lassign $entry net kind pins
    set driver [net_driver $net]
    if {$driver eq "NULL" || [is_port $driver]} {
      puts "mend: net $key is driven by a port; left as it is"
      continue
    }
    set source [$driver getInst]
    # a cell added to a net of the clock trees, whose cells the tree builder and the trunk name, would add its
    # delay to one branch of a balanced tree; where a tree buffer is at its largest size, a copy of it beside it,
    # on the same input net, takes the farther half of its loads, so that every register keeps the same number
    # of cells between it and the gate (a smaller leaf would slow the clock pins that it drives instead); only a
    # far half beyond 1 mm gets a clock buffer halfway, where it stands in for half the wire
    if {[regexp {^(clkbuf_|clk_core_trunk_)} [$source getName]] || [regexp {__sdlclkp_} [[$source getMaster] getName]]} {
      set split [split_clock_driver $net $source]
      if {$split ne {}} {
        lassign $split added location moved nets
        lappend ::mend_cells [list $added {*}$location]
        foreach name $nets {
          dict set touched $name 1
        }
        puts [format "mend: clock net %s, %s at (%.1f, %.1f) takes %d of its loads" $key $added {*}$location $moved]
        incr count
      } else {
        puts "mend: net $key is a clock net; left to the clock tree"
      }
      continue
    }
    # a driver over the slew limit itself is too weak for its load, which a repeater's larger input
    # makes worse: it takes the next size of its cell that is at least twice as strong; a driver at its largest
    # size gets a repeater for its far loads instead, where a load is over the limit too (a clkbuf_16 of run g7
    # drove 2 mm to a single load, 0.85 ns there)
    set largest 0
    if {$kind eq "max_slew" && $driver in $pins} {
      set master [[$source getMaster] getName]
      set larger [larger_master $master]
      if {[$source isDoNotTouch]} {
        puts "mend: net $key is over its slew limit at its driver $master, which is not to be touched"
        continue
      }
      if {$larger eq ""} {
        puts "mend: net $key is over its slew limit at its driver $master, which has no larger size here"
        set largest 1
      }
    }
    if {$kind eq "max_slew" && $driver in $pins && !$largest} {
      set name [string map {\\ {}} [$source getName]]
      replace_cell [get_cells $name] $larger
      incr count
      lappend ::mend_cells [list $name [expr {[[$source getBBox] xMin] / $units}] [expr {[[$source getBBox] yMin] / $units}]]
      puts "mend: max_slew $key, driver $name from $master to $larger"
      foreach iterm [$source getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          dict set touched [[$iterm getNet] getName] 1
        }
      }
      continue
    }
    lassign [iterm_centre $driver] dx dy
    set loads [lmap other [$net getITerms] { if {[$other isInputSignal]} { set other } else continue }]
    if {[[$source getMaster] isBlock]} {
      # a buffer just outside the macro's keep-out, on the side of the pin
      set box [$source getBBox]
      set gap [expr {round(($::macro_halo + 3.0) * $units)}]
      if {$dy - [$box yMin] < [$box yMax] - $dy} {
        set y [expr {[$box yMin] - $gap}]
      } else {
        set y [expr {[$box yMax] + $gap}]
      }
      set location [list [expr {$dx / $units}] [expr {$y / $units}]]
      set cell $buffer_master
      set far $loads
    } else {
      # a repeater halfway from the driver to the far loads, which are those further than half the way
      # to the farthest pin over its limit
      set reach 0
      foreach pin $pins {
        if {[$pin isOutputSignal]} continue
        lassign [iterm_centre $pin] px py
        set reach [expr {max($reach, abs($px - $dx) + abs($py - $dy))}]
      }
      if {$reach == 0} {
        puts "mend: net $key is over its limit at its driver only; left as it is"
        continue
      }
      set far {}
      set sx 0
      set sy 0
      foreach load $loads {
        lassign [iterm_centre $load] lx ly
        if {abs($lx - $dx) + abs($ly - $dy) > $reach / 2} {
          lappend far $load
          set sx [expr {$sx + $lx}]
          set sy [expr {$sy + $ly}]
        }
      }
      set n [llength $far]
      set location [list [expr {($dx + $sx / $n) / 2.0 / $units}] [expr {($dy + $sy / $n) / 2.0 / $units}]]
      set cell $repeater_master
    }
    set names [lmap load $far { string map {\\ {}} [[$load getInst] getName]/[[$load getMTerm] getName] }]
    if {[llength $far] == [llength $loads]} {
      set added [insert_buffer -buffer_cell $cell -net [get_nets [string map {\\ {}} $key]] -location $location \
        -buffer_name mend -net_name mend]
    } else {
      set added [insert_buffer -buffer_cell $cell -load_pins [get_pins $names] -location $location \
        -buffer_name mend -net_name mend]
    }
    incr count
    lappend ::mend_cells [list [get_full_name $added] {*}$location]
    puts [format "mend: %s %s, %s at (%.1f, %.1f) drives %d of %d loads" $kind $key $cell {*}$location \
      [llength $far] [llength $loads]]
    dict set touched $key 1
    foreach iterm [[$block findInst [string map {[ \\[ ] \\]} [get_full_name $added]]] getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
  puts "mend: $count nets mended"
  return [dict keys $touched]
}

# the mend on the routed design: cells that stand as routed are locked, so that only the new buffers are
# legalized; the nets that they cut are routed again, with antenna repair, and the design extracted
# the slews and loads of the routed design as an OpenROAD session reads them from its DEF and extraction
proc openroad_limits {rules count} {
  set eco $::build/eco
  file delete -force $eco/limits_max_slew.txt $eco/limits_max_capacitance.txt
  write_def $eco/mend_pass.def
  write_spef $eco/mend_pass.spef
  set ::env(LIMITS_DEF) $eco/mend_pass.def
  set ::env(LIMITS_SPEF) $eco/mend_pass.spef
  set ::env(LIMITS_OUT) $eco
  set ::env(LIMITS_COUNT) $count
  if {[catch {exec openroad -no_init -no_splash -exit flow/lib/limits.tcl > $eco/limits.log 2>@1} message]} {
    error "mend: the OpenROAD session failed ($message), see $eco/limits.log"
  }
  if {![string match "*limits: written*" [exec cat $eco/limits.log]]} {
    error "mend: the OpenROAD session ended early, see $eco/limits.log"
  }
}

# pins over a limit in the timer that the mend follows; with sign-off's timer, pins within the margin count too,
# since the margin is all that stands between the flow's extraction and sign-off's (run g10 stopped with none
# over and sign-off read 0.5019 ns at rebuffer31779/A)
proc limit_violations {margin} {
  if {$::mend_timer ne "openroad"} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  }
  set over 0
  foreach kind {max_slew max_capacitance} {
    foreach row [limit_rows $kind 200] {
      lassign $row name limit value slack
      if {$value >= $limit * (1.0 - $margin / 100.0)} {
        incr over
      }
    }
  }
  return $over
}

proc mend_routed_limits {margin buffer_master repeater_master rules} {
  set block [ord::get_db_block]
  extract_for_timing $rules
  if {$::mend_timer eq "openroad"} {
    openroad_limits $rules 200
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  set nets [mend_limit_pins $margin $buffer_master $repeater_master]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  # each new or resized cell goes to the free sites nearest its aim; the legalizer then has nothing far to move
  foreach cell $::mend_cells {
    lassign $cell name x y
    set inst [$block findInst $name]
    set place [free_site_near $inst [expr {round($x * $units)}] [expr {round($y * $units)}] [expr {round(60 * $units)}]]
    if {$place eq {}} {
      puts "mend: no free site within 60 um of the aim of $name"
      continue
    }
    lassign $place px py orient
    puts [format "mend: %s aimed at (%.2f, %.2f), free site at (%.2f, %.2f) %s" $name $x $y [expr {$px / $units}] [expr {$py / $units}] $orient]
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $px $py
  }
  # the legalizer keeps new cells off sites under the routed wires, and so moves them far in crowded rows;
  # it runs only if these places are not legal, and the router moves the wires instead
  if {[catch {check_placement -verbose} message]} {
    puts "mend: the placement is not legal ($message); legalizing"
    legalize
  }
  foreach cell $::mend_cells {
    lassign $cell name x y
    set box [[$block findInst $name] getBBox]
    puts [format "mend: %s placed at (%.1f, %.1f), %.1f um from its aim" $name [expr {[$box xMin] / $units}] \
      [expr {[$box yMin] / $units}] [expr {abs([$box xMin] / $units - $x) + abs([$box yMin] / $units - $y)}]]
  }
  set nets [lsort -unique $nets]
  puts "mend: [llength $nets] nets are routed again"
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  if {[llength $nets] > 0} {
    # antennas are judged on the detailed wires: the global routes in memory overflow, and a repair on
    # them cuts hundreds of nets that the mend did not touch
    detailed_route -verbose 1
    if {[check_antennas] > 0} {
      repair_antennas -iterations $::antenna_iterations -ratio_margin $::antenna_margin
      detailed_route -verbose 1
    }
  }
  extract_for_timing $rules
  return [llength $nets]
}
