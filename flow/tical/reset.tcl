set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set trunk_master [[ord::get_db] findMaster $reset_trunk_master]
set row [$trunk_master getHeight]

# tap macro reset stages
# each stage's register takes the synchronized core reset, and its scan-mode multiplexer the reset pin
set stages {}
set bypasses {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^u_interp\.gen_tap\[(\d+)\]\.u_rst_stage\.} $name -> macro]} continue
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL"} continue
  dict set stages $macro $pin
  foreach load [[[$inst findITerm Q] getNet] getITerms] {
    if {[regexp {__mux2i?_} [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "A0"} {
      dict set bypasses $macro [[$load getInst] findITerm A1]
    }
  }
}
if {[dict size $stages] != 12 || [dict size $bypasses] != 12} {
  error "reset trunk: [dict size $stages] tap macro reset stages and [dict size $bypasses] bypass multiplexers found, 12 each expected"
}
# synthesis can split a fanout between copies of one gate, so a pin on a copy's net joins tap macro 0's net
proc driver_inputs {driver} {
  if {$driver eq "NULL" || [is_port $driver]} {
    return $driver
  }
  set inst [$driver getInst]
  set inputs [list [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  return $inputs
}

foreach {kind pins} [list stage $stages bypass $bypasses] {
  set source($kind) [[dict get $pins 0] getNet]
  set source_driver [net_driver $source($kind)]
  dict for {macro pin} $pins {
    set net [$pin getNet]
    if {$net eq $source($kind) || $source_driver eq "NULL"} continue
    set driver [net_driver $net]
    if {$driver ne "NULL" && ![is_port $driver] && [driver_inputs $driver] eq [driver_inputs $source_driver]} {
      $pin disconnect
      $pin connect $source($kind)
      puts "reset trunk: $kind of tap macro $macro moved from [$net getName] to [$source($kind) getName], a copy of its driver"
      if {[llength [$net getITerms]] == 1} {
        set copy [$driver getInst]
        odb::dbInst_destroy $copy
        odb::dbNet_destroy $net
      }
    }
  }
  dict for {macro pin} $pins {
    if {[$pin getNet] ne $source($kind)} {
      error "reset trunk: $kind of tap macro $macro is not on the net of tap macro 0"
    }
  }
}

# columns
# each stage joins the column of its macro; the trunks run along the band between the macro rows, inside the
# lane region of the column's north macro, which covers the band there
set columns {}
set north_bottom {}
set south_top {}
for {set macro 0} {$macro < 12} {incr macro} {
  set box [[find_macro "u_interp.gen_tap\[$macro\].u_tap_ram"] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  dict lappend columns $x $macro
  if {[$box yMin] > [[$block getCoreArea] yMin] + [$box getDY]} {
    lappend north_bottom [$box yMin]
    set region($x) lanes_$macro
  } else {
    lappend south_top [$box yMax]
  }
}
set band [expr {([tcl::mathfunc::min {*}$north_bottom] + [tcl::mathfunc::max {*}$south_top]) / 2}]
set history [[find_macro u_reffe.u_refh_ram] getBBox]
set west_columns [lsort -integer -increasing [lmap x [dict keys $columns] { if {$x < [$history xMin]} { set x } else continue }]]
set east_columns [lsort -integer -increasing [lmap x [dict keys $columns] { if {$x > [$history xMax]} { set x } else continue }]]
set root_x [expr {([lindex $west_columns end] + [$history xMin]) / 2}]
set span [expr {round($reset_trunk_span * $units)}]
set trunk {}

proc trunk_cell {inst x y group} {
  set block [ord::get_db_block]
  $inst setLocation [expr {round($x - [[$inst getMaster] getWidth] / 2)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  if {$group ne ""} {
    [$block findGroup $group] addInst $inst
  }
  lappend ::trunk $inst
}

proc trunk_buffer {name x y input group} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::trunk_master $name]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  [$inst findITerm X] connect $output
  trunk_cell $inst $x $y $group
  return $output
}

# buffers from one point to the next, with repeaters wherever a span would be longer than the limit
proc trunk_run {name from to y input group} {
  set repeats [expr {int(ceil(abs($to - $from) / double($::span))) - 1}]
  for {set repeat 1} {$repeat <= $repeats} {incr repeat} {
    set at [expr {$from + ($to - $from) * $repeat / ($repeats + 1)}]
    set input [trunk_buffer ${name}_repeat_$repeat $at $y $input ""]
  }
  return [trunk_buffer $name $to $y $input $group]
}

proc move_loads {pins net} {
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
}

# synchronized trunk
# the core synchronizer and its scan-mode multiplexer stand at the root in the slice; the multiplexer drives
# the head of the tree that repair builds for the rest of the core, and one trunk each way to the stages
set driver [[net_driver $source(stage)] getInst]
set y [expr {$band + round($reset_trunk_offset * $units)}]
trunk_cell $driver $root_x $y ""
foreach inst [$block getInsts] {
  if {[string match u_rst_core_sync.* [string map {\\ {}} [$inst getName]]]} {
    trunk_cell $inst $root_x [expr {$y - $row}] ""
  }
}
set others [lmap iterm [$source(stage) getITerms] {
  if {[$iterm isInputSignal] && [lsearch -exact [dict values $stages] $iterm] < 0} { set iterm } else continue
}]
set head [odb::dbInst_create $block $trunk_master rst_core_stage_tree]
[$head findITerm A] connect $source(stage)
set head_net [odb::dbNet_create $block rst_core_stage_tree_out]
[$head findITerm X] connect $head_net
$head setLocation [expr {round($root_x)}] [expr {round($y + $row)}]
$head setPlacementStatus PLACED
move_loads $others $head_net
foreach {side side_columns} [list west [lreverse $west_columns] east $east_columns] {
  set input [trunk_buffer rst_core_stage_trunk_$side $root_x $y $source(stage) ""]
  set from $root_x
  set index 0
  foreach x $side_columns {
    set input [trunk_run rst_core_stage_trunk_${side}_$index $from $x $y $input $region($x)]
    move_loads [lmap macro [dict get $columns $x] { dict get $stages $macro }] $input
    set from $x
    incr index
  }
}
puts [format "reset trunk: synchronized net %s from %s, %d other loads on the tree head" \
  [$source(stage) getName] [$driver getName] [llength $others]]

# pin trunk
# the reset pin's inverters stand at the pin, and one trunk runs east along the band past every column, the
# synchronizer in the slice taking its own branch on the way
set chain {}
set net $source(bypass)
while {1} {
  set from_pin [net_driver $net]
  if {$from_pin eq "NULL"} {
    error "reset trunk: net [$net getName] has no driver"
  }
  if {[is_port $from_pin]} break
  set cell [$from_pin getInst]
  if {![regexp {__(clk)?(buf|inv)_} [[$cell getMaster] getName]]} {
    error "reset trunk: [$cell getName] between the reset pin and the stages is not a buffer or an inverter"
  }
  lappend chain $cell
  set net [[$cell findITerm A] getNet]
}
set pin_box [[lindex [$from_pin getBPins] 0] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set x [expr {[[$block getCoreArea] xMin] + 10 * $units}]
foreach cell [lreverse $chain] {
  trunk_cell $cell $x $pin_y ""
  set x [expr {$x + [[$cell getMaster] getWidth] + 2 * $units}]
}
set y [expr {$band + round($reset_trunk_offset * $units) + 3 * $row}]
set others [lmap iterm [$source(bypass) getITerms] {
  if {[$iterm isInputSignal] && [lsearch -exact [dict values $bypasses] $iterm] < 0} { set iterm } else continue
}]
set input $source(bypass)
set from $x
set index 0
foreach x [concat $west_columns [list $root_x] $east_columns] {
  if {$x == $root_x} {
    set input [trunk_run rst_core_bypass_trunk_slice $from $x $y $input ""]
    move_loads $others $input
  } else {
    set input [trunk_run rst_core_bypass_trunk_$index $from $x $y $input $region($x)]
    move_loads [lmap macro [dict get $columns $x] { dict get $bypasses $macro }] $input
    incr index
  }
  set from $x
}
puts [format "reset trunk: pin net %s through %d cells from the pin, %d other loads in the slice" \
  [$source(bypass) getName] [llength $chain] [llength $others]]
legalize

# repair leaves the trunks as they are drawn, and builds the tree below the head
create_ndr -name reset_trunk -spacing {met3:met4 *2}
# the synchronizer's registers stay open to the scan chains
foreach inst $trunk {
  $inst setPlacementStatus FIRM
  if {[string match u_rst_core_sync.* [string map {\\ {}} [$inst getName]]]} continue
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    [$iterm getNet] setDoNotTouch 1
    assign_ndr -ndr reset_trunk -net [[$iterm getNet] getName]
  }
}
foreach inst $trunk {
  set box [$inst getBBox]
  puts [format "reset trunk: %s at %.1f %.1f um" [$inst getName] [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}]]
}
puts [format "reset trunk: root at x %.1f um, %d columns west and %d east, band at y %.1f um, %d cells fixed" \
  [expr {$root_x / $units}] [llength $west_columns] [llength $east_columns] [expr {$band / $units}] [llength $trunk]]
