set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set db_master [[ord::get_db] findMaster $trunk_master]

# core trunk
# the core clock enters at mid-height of the west edge; a row of strong inverters on a double-width rule
# carries it to the centre of the strip, where its tree starts, so that every branch starts from one point
create_ndr -name clock_trunk -width {met3:met4 *2} -spacing {met3:met4 *2}
set pin [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set trunk_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
set west [$core xMin]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set port_net [$block findNet clk_core]
set sinks [lmap iterm [$port_net getITerms] { set iterm }]
set net $port_net
set trunk {}
for {set stage 0} {$stage < $trunk_stages} {incr stage} {
  set inst [odb::dbInst_create $block $db_master clk_core_trunk_$stage]
  [$inst findITerm A] connect $net
  # a net never takes its cell's name, which a netlist could not hold
  set net [odb::dbNet_create $block clk_core_trunk_${stage}_out]
  [$inst findITerm Y] connect $net
  set x [expr {$west + ($centre - $west) * $stage / ($trunk_stages - 1) - [$db_master getWidth] / 2}]
  $inst setLocation [expr {max($x, $west)}] $trunk_y
  $inst setPlacementStatus PLACED
  lappend trunk $inst
}
foreach iterm $sinks {
  set held [[$iterm getInst] isDoNotTouch]
  [$iterm getInst] setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  [$iterm getInst] setDoNotTouch $held
}
set core_root [$net getName]
global_connect
legalize
foreach inst $trunk {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  assign_ndr -ndr clock_trunk -net [[[$inst findITerm A] getNet] getName]
}

# clock gates
# the wrapper's gate is the smallest; the strongest drives its branch's first level
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] eq $gate_small_master} {
    $gate swapMaster [[ord::get_db] findMaster $gate_master]
  }
}

# gated branches
# every clock gate's output gets a tree of its own below the gate, which is a sink of its clock's tree; the
# RTL gives each tree node, window group, lane and tap macro a gate of its own, so no gate is copied here, and
# the widest branch is reported because a branch across the strip would add its length to the insertion delay
set gated {}
set widest 0.0
foreach inst [$block getInsts] {
  set gate_clock [$inst findITerm GCLK]
  if {$gate_clock eq "NULL" || [$gate_clock getNet] eq "NULL"} continue
  lappend gated [[$gate_clock getNet] getName]
  set xs {}
  foreach sink [[$gate_clock getNet] getITerms] {
    lappend xs [[[$sink getInst] getBBox] xMin]
  }
  set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $units}]
  if {$width > $widest} {
    set widest $width
    set widest_gate [$inst getName]
  }
}
puts [format "clock: %d gated branches, widest %.0f um below %s" [llength $gated] $widest $widest_gate]

# SRAM clock pins
# the tree builder gives macro clock pins leaves of their own, balanced by the macro's insertion delay; each pin
# comes off before the tree is built and joins the leaf net of the nearest register of its clock afterwards
set macro_clocks {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![string match clk* [[$iterm getMTerm] getName]] || $net eq "NULL"} continue
    set pin [$iterm getBBox]
    set nearest ""
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {[[$inst getMaster] findMTerm CLK] eq "NULL" || [[$inst getMaster] findMTerm GCLK] ne "NULL"} continue
      set box [$inst getBBox]
      set distance [expr {abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $inst
        set best $distance
      }
    }
    if {$nearest eq ""} continue
    lappend macro_clocks $iterm $nearest
    $iterm disconnect
  }
}

# trees
# branches below the gates first: the core tree is then balanced against the time that each branch takes
clock_tree_synthesis -clk_nets $gated -max_skew $clock_skew_bound -buf_list $clock_cells -max_slew $clock_slew_aim
clock_tree_synthesis -clk_nets [list $core_root clk_ref clk_reg] -max_skew $clock_skew_bound -buf_list $clock_cells
foreach {iterm register} $macro_clocks {
  $iterm connect [[$register findITerm CLK] getNet]
}
puts "clock: trunk of [llength $trunk] inverters to $core_root at x [format %.1f [expr {$centre / $units}]], [llength $gated] gated branches, [expr {[llength $macro_clocks] / 2}] macro clock pins on register leaves"

