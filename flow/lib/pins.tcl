# port names that match a pattern, in order of their bit index
proc ports {pattern} {
  set names [lmap port [get_ports $pattern] { get_full_name $port }]
  lsort -command compare_bits $names
}

proc compare_bits {a b} {
  regexp {^(.*?)(?:\[(\d+)\])?$} $a -> name_a bit_a
  regexp {^(.*?)(?:\[(\d+)\])?$} $b -> name_b bit_b
  if {$name_a ne $name_b} {
    return [string compare $name_a $name_b]
  }
  expr {($bit_a eq "" ? -1 : $bit_a) - ($bit_b eq "" ? -1 : $bit_b)}
}

proc track {layer axis} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[$block getTech] findLayer $layer]]
  set pattern [expr {$axis eq "x" ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}]
  lassign $pattern origin count step
  set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  list [expr {$origin / $units}] [expr {$step / $units}]
}

# spreads pins evenly from one coordinate to another along an edge of the die, each on a track
proc place_pin_row {side layer from to pins} {
  set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set die [[ord::get_db_block] getDieArea]
  set count [llength $pins]
  set step [expr {($to - $from) / $count}]
  set axis [expr {$side in {top bottom} ? "x" : "y"}]
  lassign [track $layer $axis] origin pitch
  set used {}
  set index 0
  foreach pin $pins {
    set along [snap [expr {$from + ($index + 0.5) * $step}] $origin $pitch]
    if {[dict exists $used $along]} {
      error "pins $pin and [dict get $used $along] share a track on the $side edge"
    }
    dict set used $along $pin
    switch $side {
      top    { set location [list $along [expr {[$die yMax] / $units}]] }
      bottom { set location [list $along [expr {[$die yMin] / $units}]] }
      left   { set location [list [expr {[$die xMin] / $units}] $along] }
      right  { set location [list [expr {[$die xMax] / $units}] $along] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}
