proc find_macro {prefix} {
  set pattern [string map {[ \\[ ] \\]} $prefix]*
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    # the database keeps the brackets of escaped names behind a backslash
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock] && [string match $pattern $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $prefix: [llength $found] instances match"
  }
  return [lindex $found 0]
}

proc snap {value origin step} {
  expr {$origin + round(($value - $origin) / $step) * $step}
}

# top edge at the macro grid, no higher than limit (below) or no lower than limit (above)
proc macro_top {limit side} {
  set grid $::macro_top_grid
  set offset $::macro_top_offset
  set steps [expr {($limit - $offset) / $grid}]
  set steps [expr {$side eq "below" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
  expr {$steps * $grid + $offset}
}

proc place_sram {inst x top orient} {
  set height [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set y [expr {$top - $height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "macro %-48s %-4s x %8.2f y %8.2f" [$inst getName] $orient $x $y]
}

proc add_blockage {x1 y1 x2 y2 soft} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x1 * $units)}] [expr {round($y1 * $units)}] \
    [expr {round($x2 * $units)}] [expr {round($y2 * $units)}]]
  if {$soft} {
    $blockage setSoft
  }
  return $blockage
}

# hard ring around every macro, so that its pins keep their access
proc add_macro_halos {halo} {
  set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    add_blockage [expr {[$box xMin] / $units - $halo}] [expr {[$box yMin] / $units - $halo}] \
      [expr {[$box xMax] / $units + $halo}] [expr {[$box yMax] / $units + $halo}] 0
  }
}

# keeps the cells whose names start with one of the prefixes inside a box, which other cells may share
proc add_region {name prefixes x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x1 * $units)}] [expr {round($y1 * $units)}] \
    [expr {round($x2 * $units)}] [expr {round($y2 * $units)}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach prefix $prefixes {
    set pattern [string map {[ \\[ ] \\]} $prefix]*
    set found 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
        $group addInst $inst
        incr found
      }
    }
    if {$found == 0} {
      error "region $name: no cell matches $prefix"
    }
    incr count $found
  }
  return $count
}
