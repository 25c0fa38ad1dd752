proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

proc is_port {object} {
  string match *dbBTerm $object
}

proc is_scan_flop {inst} {
  expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}
}

proc is_tie {iterm} {
  string match *conb* [[[$iterm getInst] getMaster] getName]
}

# what drives a pin, behind buffers and inverters: {iterm_or_bterm inverted}
proc source_of {iterm} {
  set inverted 0
  set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [is_port $driver]} {
      return [list $driver $inverted]
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {__(clk)?(buf|inv)} [$master getName] -> clock kind]} {
      return [list $driver $inverted]
    }
    if {$kind eq "inv"} {
      set inverted [expr {!$inverted}]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list NULL $inverted]
}

# the clock port and edge of a register or latch pin, through buffers, inverters and clock gates
proc clock_domain {iterm} {
  set inverted [string match *GATE_N* [[$iterm getMTerm] getName]]
  while 1 {
    lassign [source_of $iterm] driver flip
    set inverted [expr {$inverted ^ $flip}]
    if {$driver eq "NULL"} {
      return unclocked
    }
    if {[is_port $driver]} {
      return [expr {$inverted ? "[$driver getName]/fall" : [$driver getName]}]
    }
    set gate [$driver getInst]
    set clock [$gate findITerm CLK]
    if {$clock eq "NULL" || [$gate findITerm GCLK] eq "NULL"} {
      return unclocked
    }
    set iterm $clock
  }
}

# a register whose reset or set pin has a driver other than a tie cell
proc has_reset {flop} {
  foreach pin {RESET_B SET_B} {
    lassign [source_of [$flop findITerm $pin]] driver
    if {$driver ne "NULL" && ([is_port $driver] || ![is_tie $driver])} {
      return 1
    }
  }
  return 0
}

proc q_net {flop} {
  set q [$flop findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$flop getName]_scan_q]
    $q connect $net
  }
  return $net
}

proc centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# a synchronizer's stages stay together in one chain, first stage first, so that each stage but the last
# feeds only the next and no chain ends on a first stage
proc scan_units {flops domain_name} {
  upvar $domain_name domain
  set follower {}
  set first_stages {}
  foreach flop $flops {
    lassign [source_of [$flop findITerm D]] driver
    if {$driver eq "NULL" || [is_port $driver]} continue
    set source [$driver getInst]
    if {[is_tie $driver]} {
      # a reset synchronizer's first stage: a constant D and a reset or set from a port or from logic of ports,
      # such as the FIFO clear, the AND of the two domains' resets
      lassign [source_of [$flop findITerm RESET_B]] reset
      lassign [source_of [$flop findITerm SET_B]] set
      if {($reset ne "NULL" && ([is_port $reset] || ![is_tie $reset]))
          || ($set ne "NULL" && ([is_port $set] || ![is_tie $set]))} {
        lappend first_stages $flop
      }
    } elseif {[is_scan_flop $source]} {
      if {$domain($source) ne $domain($flop)} {
        lappend first_stages $flop
      } elseif {[llength [[$driver getNet] getITerms]] == 2} {
        dict set follower $source $flop
      }
    }
  }
  set taken {}
  set units {}
  set synchronizers 0
  foreach flop $first_stages {
    # foreign data that a synchronized level qualifies has no second stage, and chains freely
    if {![dict exists $follower $flop]} continue
    set unit [list $flop [dict get $follower $flop]]
    lappend units $unit
    incr synchronizers
    foreach member $unit {
      dict set taken $member 1
    }
  }
  foreach flop $flops {
    if {![dict exists $taken $flop]} {
      lappend units [list $flop]
    }
  }
  puts "scan: $synchronizers synchronizers kept in order, [expr {[llength $first_stages] - $synchronizers}] flops take qualified foreign data"
  return $units
}

# units of a stripe east along its north half and back along its south half; every other clock's units
# form one run that stands between two units of the hub clock, so that no chain joins two other clocks
proc stripe_order {units domain_name hub} {
  upvar $domain_name domain
  set placed [lmap unit $units { list $unit {*}[centre $unit] }]
  set ys [lsort -real [lmap item $placed { lindex $item 2 }]]
  set middle [lindex $ys [expr {[llength $ys] / 2}]]
  set north [lmap item $placed { if {[lindex $item 2] >= $middle} { set item } else continue }]
  set south [lmap item $placed { if {[lindex $item 2] < $middle} { set item } else continue }]
  set order [lmap item [concat [lsort -real -index 1 $north] [lsort -real -decreasing -index 1 $south]] { lindex $item 0 }]

  set main {}
  set runs {}
  set at {}
  foreach unit $order {
    set key $domain([lindex $unit 0])
    if {$key eq $hub} {
      lappend main $unit
      continue
    }
    if {![dict exists $runs $key]} {
      dict set at $key [llength $main]
    }
    dict lappend runs $key $unit
  }
  set result $main
  foreach {key position} [lsort -stride 2 -index 1 -integer -decreasing $at] {
    set position [expr {max(min($position, [llength $main] - 1), 1)}]
    set result [linsert $result $position {*}[dict get $runs $key]]
  }
  return $result
}

# cuts units, ordered by y, into count pieces of about equal flops
proc split_units {units count} {
  set total 0
  foreach unit $units {
    incr total [llength $unit]
  }
  set pieces {}
  set piece {}
  set done 0
  foreach unit $units {
    lappend piece $unit
    incr done [llength $unit]
    if {[llength $pieces] < $count - 1 && $done >= $total * ([llength $pieces] + 1) / double($count)} {
      lappend pieces $piece
      set piece {}
    }
  }
  lappend pieces $piece
  while {[llength $pieces] < $count} {
    lappend pieces {}
  }
  return $pieces
}

proc add_lockup {source_flop data_net index} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::lockup_master] scan_lockup_$index]
  [$latch findITerm D] connect $data_net
  [$latch findITerm GATE_N] connect [[$source_flop findITerm CLK] getNet]
  set out [odb::dbNet_create $block scan_lockup_${index}_q]
  [$latch findITerm Q] connect $out
  $latch setLocation {*}[$source_flop getLocation]
  $latch setPlacementStatus PLACED
  return $out
}

# chains start and end on register port flops beside the west pins, so that scan data keeps the register
# port's budget, and the last of them has a reset; between them each chain takes one horizontal stripe of
# the other flops, and a lockup latch joins every change of clock
proc stitch_scan_chains {chains register_clock hub_clock} {
  set block [ord::get_db_block]
  set flops [lmap inst [$block getInsts] { if {[is_scan_flop $inst]} { set inst } else continue }]
  foreach flop $flops {
    set domain($flop) [clock_domain [$flop findITerm CLK]]
    if {$domain($flop) eq "unclocked"} {
      error "scan flop [$flop getName] has no clock from a port"
    }
  }
  set units [scan_units $flops domain]
  set edge_units {}
  set inner_units {}
  foreach unit $units {
    set y [lindex [centre $unit] 1]
    if {$domain([lindex $unit 0]) eq $register_clock} {
      lappend edge_units [list $unit $y]
    } else {
      lappend inner_units [list $unit $y]
    }
  }
  # each chain ends on a register port flop with a reset, so that every scan output is known after reset
  set edge_units [lsort -real -decreasing -index 1 $edge_units]
  set reset_positions {}
  for {set i 0} {$i < [llength $edge_units]} {incr i} {
    set unit [lindex $edge_units $i 0]
    if {[llength $unit] == 1 && [has_reset [lindex $unit 0]]} {
      lappend reset_positions $i
    }
  }
  if {[llength $reset_positions] < $chains} {
    error "[llength $reset_positions] register port flops with a reset for $chains chains, which end on them"
  }
  set tails {}
  set tail_positions {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set position [lindex $reset_positions [expr {$chain * [llength $reset_positions] / $chains}]]
    lappend tails [lindex $edge_units $position 0]
    lappend tail_positions $position
  }
  foreach position [lsort -integer -decreasing $tail_positions] {
    set edge_units [lreplace $edge_units $position $position]
  }
  if {[llength $edge_units] < 2 * $chains} {
    error "[llength $edge_units] register port flops for $chains chains, which start and end on them"
  }
  set edges [split_units [lmap item $edge_units { lindex $item 0 }] $chains]
  set stripes [split_units [lmap item [lsort -real -decreasing -index 1 $inner_units] { lindex $item 0 }] $chains]

  set lockups 0
  set report {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set ends [lindex $edges $chain]
    set half [expr {([llength $ends] + 1) / 2}]
    set order [concat [lrange $ends 0 [expr {$half - 1}]] [stripe_order [lindex $stripes $chain] domain $hub_clock] \
      [lrange $ends $half end] [list [lindex $tails $chain]]]
    set net [port_net "scan_in\[$chain\]"]
    set previous ""
    set length 0
    set changes 0
    foreach unit $order {
      foreach flop $unit {
        if {$previous ne "" && $domain($flop) ne $domain($previous)} {
          set net [add_lockup $previous $net $lockups]
          incr lockups
          incr changes
        }
        [$flop findITerm SCD] connect $net
        set net [q_net $flop]
        set previous $flop
        incr length
      }
    }
    connect_scan_out $chain $net $previous
    lappend report [format "chain %2d: %5d flops, %d lockups, first %s, last %s" $chain $length $changes \
      [[lindex $order 0 0] getName] [$previous getName]]
  }
  puts "scan: [llength $flops] flops in $chains chains, $lockups lockup latches"
  return $report
}

# the scan output leaves its tie cell for a buffer on the chain's last flop
proc connect_scan_out {chain net last} {
  set block [ord::get_db_block]
  set port_net [port_net "scan_out\[$chain\]"]
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set tie [$iterm getInst]
    $iterm disconnect
    set driving [lmap other [$tie getITerms] { if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set other } else continue }]
    if {[is_tie $iterm] && [llength $driving] == 0} {
      odb::dbInst_destroy $tie
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_buffer_master] scan_out_buffer_$chain]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
}
