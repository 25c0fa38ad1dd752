source flow/tical/setup.tcl
set layout [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build/place/$design.def"}]
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $layout

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
proc judge {ok what} {
  puts "[expr {$ok ? "pass" : "FAIL"}]  $what"
  if {!$ok} {
    incr ::failures
  }
}
proc um {value} {
  expr {$value / $::units}
}
proc plain {name} {
  string map {\\ {}} $name
}

# settings
judge [expr {$core_aspect == 3.5 && $core_utilization == 0.55}] "settings: outline 3.5 to 1 at 55% starting utilization"
judge [expr {$signal_layers eq "met1-met4" && $clock_layers eq "met3-met4" && $top_signal_layer eq "met4"}] "settings: signals and clocks on met1 to met4"
judge [expr {$scan_chains == 16 && $macro_channel >= 60 && $macro_edge >= 20 && $history_edge >= 60}] "settings: 16 chains, 60 um channels, 20 um and 60 um to the edges"

# outline and utilization
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set aspect [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
judge [expr {abs($aspect - 3.5) < 0.02}] [format "outline: core %.1f x %.1f um, %.3f to 1" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $aspect]
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set used [expr {$used + [um [$box getDX]] * [um [$box getDY]]}]
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {$used / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
judge [expr {$utilization <= 0.70}] [format "utilization: %.1f%% of the core (cells, taps and macros), at most 70%% before the tree" [expr {100 * $utilization}]]

# macros
proc box_of {inst} {
  set box [$inst getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
set site {}
foreach inst $macros {
  set name [plain [$inst getName]]
  lassign [box_of $inst] x0 y0 x1 y1
  set row [expr {$y0 > ($core_y0 + $core_y1) / 2 ? "north" : "south"}]
  lappend rows($row) [list $name $x0 $x1 [$inst getOrient]]
  set top_off [expr {fmod($y1 - $macro_top_offset + 1e-4, $macro_top_grid)}]
  judge [expr {$top_off < 0.002}] [format "macro %s: top edge %.2f um lies 0.8 um above a multiple of 6.9 um" $name $y1]
  set edge [expr {$row eq "north" ? $core_y1 - $y1 : $y0 - $core_y0}]
  set least [expr {[string match u_reffe.* $name] ? 60.0 : 20.0}]
  judge [expr {$edge >= $least - 0.01}] [format "macro %s: %.1f um to the %s edge, at least %.0f" $name $edge $row $least]
}
foreach row {north south} {
  set sorted [lsort -real -index 1 $rows($row)]
  judge [expr {[llength $sorted] == 7}] "macros: seven in the $row row"
  foreach left [lrange $sorted 0 end-1] right [lrange $sorted 1 end] {
    set gap [expr {[lindex $right 1] - [lindex $left 2]}]
    judge [expr {$gap >= 59.9}] [format "macros: %.1f um between %s and %s" $gap [lindex $left 0] [lindex $right 0]]
  }
  set index 0
  foreach item $sorted column {W2 W1 W0 history E0 E1 E2} {
    set column_of([lindex $item 0]) $column
    set orient_of([lindex $item 0]) [lindex $item 3]
    set x_of($column) [list [lindex $item 1] [lindex $item 2]]
  }
}
set serpentine {E0 north E1 north E2 north E2 south E1 south E0 south W0 north W1 north W2 north W2 south W1 south W0 south}
set m 11
foreach {column row} $serpentine {
  set want [expr {$row eq "north" ? "R0" : "MX"}]
  set name [lsearch -inline -glob [array names column_of] "u_interp.gen_tap\\\[$m\\\].*"]
  judge [expr {$name ne "" && $column_of($name) eq $column && $orient_of($name) eq $want && [lsearch -exact -index 0 $rows($row) $name] >= 0}] \
    "macro tap $m: column $column, $row row, $want, beside lanes [expr {2 * $m}] and [expr {2 * $m + 1}]"
  incr m -1
}
foreach {pattern row} {u_reffe.u_refh_ram* north u_sel.u_smph_ram* south} {
  set name [lsearch -inline -glob [array names column_of] $pattern]
  judge [expr {$name ne "" && $column_of($name) eq "history" && $orient_of($name) eq "MX" && [lsearch -exact -index 0 $rows($row) $name] >= 0}] "macro $pattern: history column, $row row, MX"
}

# lanes beside their tap macros
foreach inst $cells {
  if {[regexp {^u_interp\.gen_lane\[(\d+)\]\.} [plain [$inst getName]] -> lane]} {
    set box [$inst getBBox]
    lappend lane_x($lane) [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    lappend lane_y($lane) [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set m 11
foreach {column row} $serpentine {
  lassign $x_of($column) x0 x1
  foreach lane [list [expr {2 * $m}] [expr {2 * $m + 1}]] {
    set count [llength $lane_x($lane)]
    set x [expr {[tcl::mathop::+ {*}$lane_x($lane)] / $count}]
    set y [expr {[tcl::mathop::+ {*}$lane_y($lane)] / $count}]
    set half [expr {$y > ($core_y0 + $core_y1) / 2 ? "north" : "south"}]
    judge [expr {$x > $x0 - $macro_channel && $x < $x1 + $macro_channel && $half eq $row}] \
      [format "lane %d: %d cells centred at (%.0f, %.0f), beside tap %d in %s %s" $lane $count $x $y $m $column $row]
  }
  incr m -1
}

# keep-outs
set halos 0
set channels 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr channels
  } else {
    incr halos
  }
}
judge [expr {$halos >= 14 && $channels >= 10}] "keep-outs: $halos hard halos and $channels soft channel blockages"
set inside 0
foreach inst $cells {
  lassign [box_of $inst] x0 y0 x1 y1
  foreach macro $macros {
    lassign [box_of $macro] mx0 my0 mx1 my1
    if {$x1 > $mx0 - $macro_halo && $x0 < $mx1 + $macro_halo && $y1 > $my0 - $macro_halo && $y0 < $my1 + $macro_halo} {
      incr inside
    }
  }
}
judge [expr {$inside == 0}] "keep-outs: $inside cells within $macro_halo um of a macro"

# pins
lassign $x_of(W0) - slice_x0
lassign $x_of(history) slice_x1
set layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  dict set layers [[$box getTechLayer] getName] 1
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set die [$block getDieArea]
  set side [expr {$y >= [um [$die yMax]] - 1 ? "north" : $y <= [um [$die yMin]] + 1 ? "south" : $x <= [um [$die xMin]] + 1 ? "west" : "east"}]
  set want [expr {[regexp {^(adc_|ref_|trim_)} $name] ? "north" : [string match cor_data* $name] ? "south" : "west"}]
  set ok [expr {$side eq $want && ($want eq "west" || ($x > $slice_x0 && $x < $slice_x1))}]
  dict lappend sides $side $name
  if {!$ok} {
    judge 0 "pin $name: on the $side edge at ($x, $y), not $want[expr {$want eq "west" ? "" : " over the slice"}]"
  }
}
judge [expr {[llength [dict get $sides north]] == 234 && [llength [dict get $sides south]] == 128 && [llength [dict get $sides west]] == 123 && ![dict exists $sides east]}] \
  "pins: [llength [dict get $sides north]] north over the slice, [llength [dict get $sides south]] south below it, [llength [dict get $sides west]] west"
judge [expr {[lsearch -not -inline -regexp [dict keys $layers] {^met[1-4]$}] eq ""}] "pins: on [lsort [dict keys $layers]]"

# functional inputs reach only register data pins, which the shift mode's case analysis rests on
set stray {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(adc_|ref_|reg_req|reg_write|reg_addr|reg_wdata)} [$bterm getName]]} continue
  set todo [list [$bterm getNet]]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {__(clk)?(buf|inv)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend todo [$out getNet]
          }
        }
      } elseif {![regexp {__s?e?df} $master] || [[$iterm getMTerm] getName] ni {D DE}} {
        lappend stray "[$bterm getName] to [plain [$inst getName]]"
      }
    }
  }
}
judge [expr {[llength $stray] == 0}] "ports: functional inputs reach only register data pins[expr {[llength $stray] ? ", not [lrange $stray 0 2]" : ""}]"

# routing layers
set wires {}
set text [read [open $layout]]
set nets [string range $text [string first "\nNETS " $text] end]
foreach {- layer} [regexp -all -inline {(?:ROUTED|NEW) (met\d|li1)} $nets] {
  dict set wires $layer 1
}
set special {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [$shape getWireShapeType] in {STRIPE FOLLOWPIN RING}} {
        dict set special [[$shape getTechLayer] getName] 1
      }
    }
  }
}
judge [expr {[lsearch -not -inline -regexp [dict keys $wires] {^met[1-4]$|^li1$}] eq ""}] "routing: signal wires on [lsort [dict keys $wires]]"
judge [expr {[lsort [dict keys $special]] eq {met1 met4 met5}}] "routing: grid on [lsort [dict keys $special]]"

# scan
source flow/lib/scan_stitch.tcl
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" || ($pin eq "D" && [string match *dlxtn* $master])} {
      lappend found $iterm
    } elseif {$pin eq "A" && [regexp {__(clk)?(buf|inv)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$out getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found $bterm
    }
  }
  return $found
}
set scan_flops [lmap inst $cells { if {[is_scan_flop $inst]} { set inst } else continue }]
set plain_flops [lmap inst $cells { if {[regexp {__e?df[a-z]+_[0-9]+$} [[$inst getMaster] getName]]} { set inst } else continue }]
judge [expr {[llength $plain_flops] == 0 && [llength $scan_flops] > 0}] "scan: [llength $scan_flops] scan flops, [llength $plain_flops] flops without scan"
set seen {}
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set flops {}
  set domain ""
  set latched ""
  set fault ""
  while {$net ne "NULL" && $fault eq ""} {
    set next [scan_loads $net]
    if {[llength $next] != 1} {
      set fault "[llength $next] scan loads after [llength $flops] flops"
      break
    }
    set item [lindex $next 0]
    if {[is_port $item]} {
      if {[$item getName] ne "scan_out\[$chain\]"} {
        set fault "ends on [$item getName]"
      }
      break
    }
    set inst [$item getInst]
    if {[dict exists $seen $inst]} {
      set fault "meets [plain [$inst getName]] twice"
      break
    }
    dict set seen $inst $chain
    if {[string match *dlxtn* [[$inst getMaster] getName]]} {
      set latched [clock_domain [$inst findITerm GATE_N]]
      if {$latched ne "$domain/fall"} {
        set fault "lockup [plain [$inst getName]] opens on $latched after $domain"
      }
    } else {
      set here [clock_domain [$inst findITerm CLK]]
      if {$domain ne "" && $here ne $domain && $latched eq ""} {
        set fault "changes from $domain to $here at [plain [$inst getName]] without a lockup latch"
      }
      set domain $here
      set latched ""
      lappend flops $inst
    }
    set net [[$inst findITerm Q] getNet]
  }
  if {$net eq "NULL" && $fault eq ""} {
    set fault "stops after [llength $flops] flops"
  }
  if {$fault eq "" && [llength $flops]} {
    set first [lindex $flops 0]
    set last [lindex $flops end]
    lassign [source_of [$last findITerm D]] driver
    set foreign [expr {$driver ne "NULL" && ![is_port $driver] && [is_scan_flop [$driver getInst]] \
      && [clock_domain [[$driver getInst] findITerm CLK]] ne [clock_domain [$last findITerm CLK]]}]
    if {[clock_domain [$first findITerm CLK]] ne "clk_reg" || [clock_domain [$last findITerm CLK]] ne "clk_reg"} {
      set fault "starts or ends off the register port clock"
    } elseif {$foreign} {
      set fault "ends on the synchronizer stage [plain [$last getName]]"
    }
  }
  judge [expr {$fault eq ""}] "scan chain $chain: [llength $flops] flops[expr {$fault eq "" ? "" : ", $fault"}]"
  lappend lengths [llength $flops]
}
set total [tcl::mathop::+ {*}$lengths]
set lengths [lsort -integer $lengths]
judge [expr {$total == [llength $scan_flops]}] "scan: chains hold $total of [llength $scan_flops] scan flops"
judge [expr {[lindex $lengths end] - [lindex $lengths 0] <= max(2, 0.1 * $total / 16)}] "scan: chain lengths [lindex $lengths 0] to [lindex $lengths end]"
set enable [[$block findBTerm scan_en] getNet]
set stray 0
foreach inst $cells {
  set sce [$inst findITerm SCE]
  if {$sce eq "NULL"} continue
  lassign [source_of $sce] driver
  if {$driver eq "NULL" || ![is_port $driver] || [$driver getName] ne "scan_en"} {
    incr stray
  }
}
judge [expr {$stray == 0}] "scan: every scan flop and clock gate takes scan_en, $stray do not"

puts "[expr {$failures ? "FAIL" : "PASS"}]: $failures failures in $layout"
exit [expr {$failures ? 1 : 0}]
