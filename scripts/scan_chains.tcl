# inputs, named by make

set netlist $env(SCAN_NETLIST)
set listing $env(SCAN_LISTING)
set out $env(SCAN_OUT)
set chains [expr {[info exists env(SCAN_CHAINS)] ? $env(SCAN_CHAINS) : 16}]

foreach file [list $netlist $listing $env(CELL_LIB) $env(SRAM_LIB)] {
  if {![file readable $file]} {
    puts "scan chains: FAIL, cannot read $file"
    exit 1
  }
}

read_liberty $env(CELL_LIB)
read_liberty $env(SRAM_LIB)
read_verilog $netlist
link_design tical

proc plain {name} {
  string map {\\ ""} $name
}

proc cell_type {pin} {
  get_property [get_cells -of_objects $pin] ref_name
}

proc pin_name {pin} {
  get_property $pin lib_pin_name
}

proc is_scan_flop {cell} {
  expr {[llength [get_pins -quiet [get_full_name $cell]/SCD]] == 1}
}

proc is_latch {type} {
  regexp {__dl[a-z]*_[0-9]+$} $type
}

# buffers and delay cells may stand on a chain after repair; inverters count towards its polarity
proc passes_through {type} {
  regexp {__(buf|clkbuf|dlygate|clkdlybuf|dlymetal|bufbuf|inv|clkinv|bufinv)[a-z0-9]*_[0-9]+$} $type
}

# chain elements fed by a net, behind buffers: a list of {kind object inverted}; functional outputs
# that a chain flop also drives are no part of the chain
proc next_elements {net inverted} {
  set found {}
  foreach port [get_ports -quiet -of_objects $net] {
    if {[string match {scan_out\[*\]} [get_full_name $port]]} {
      lappend found [list port $port $inverted]
    }
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} continue
    set type [cell_type $pin]
    set name [pin_name $pin]
    if {$name eq "SCD"} {
      lappend found [list flop [get_cells -of_objects $pin] $inverted]
    } elseif {$name eq "D" && [is_latch $type]} {
      lappend found [list latch [get_cells -of_objects $pin] $inverted]
    } elseif {$name eq "A" && [passes_through $type]} {
      set flip [expr {$inverted ^ [regexp {inv} $type]}]
      set cell [get_cells -of_objects $pin]
      foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
        lappend found {*}[next_elements [get_nets -of_objects $output] $flip]
      }
    }
  }
  return $found
}

proc output_net {cell} {
  set q [get_pins -quiet [get_full_name $cell]/Q]
  if {[llength $q] != 1} {
    return ""
  }
  get_nets -quiet -of_objects $q
}

# each chain from its scan_in port to its scan_out port
set failures 0
set seen {}
set traced {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [get_nets -quiet "scan_in\[$chain\]"]
  if {[llength $net] != 1} {
    puts "chain $chain: no port scan_in\[$chain\]"
    incr failures
    continue
  }
  set inverted 0
  set flops 0
  set latches 0
  set first ""
  set last ""
  set end ""
  while 1 {
    set elements [next_elements $net $inverted]
    if {[llength $elements] != 1} {
      set where [expr {$last eq "" ? "scan_in\[$chain\]" : $last}]
      puts "chain $chain: [llength $elements] chain elements follow $where, so the chain is [expr {[llength $elements] ? "forked" : "broken"}] there"
      incr failures
      break
    }
    lassign [lindex $elements 0] kind object inverted
    if {$kind eq "port"} {
      set end [get_full_name $object]
      break
    }
    set name [plain [get_full_name $object]]
    if {[dict exists $seen $name]} {
      puts "chain $chain: $name is already on chain [dict get $seen $name]"
      incr failures
      break
    }
    dict set seen $name $chain
    if {$kind eq "flop"} {
      incr flops
      if {$first eq ""} {
        set first $name
      }
      set last $name
    } else {
      incr latches
    }
    set net [output_net $object]
    if {$net eq ""} {
      puts "chain $chain: $name drives no net from Q"
      incr failures
      break
    }
  }
  if {$end ne "" && $end ne "scan_out\[$chain\]"} {
    puts "chain $chain: ends on $end"
    incr failures
  }
  if {$inverted} {
    puts "chain $chain: inverts its data"
    incr failures
  }
  lappend traced $chain $flops $latches $first $last
}

# every scan flop on one chain
set all_flops 0
set lost {}
foreach cell [get_cells *] {
  if {![is_scan_flop $cell]} continue
  incr all_flops
  if {![dict exists $seen [plain [get_full_name $cell]]]} {
    lappend lost [plain [get_full_name $cell]]
  }
}
if {[llength $lost]} {
  puts "[llength $lost] scan flops lie on no chain, the first [lindex $lost 0]"
  incr failures
}

# against the stitcher's own listing
set stitched {}
set handle [open $listing]
set number 0
while {[gets $handle line] >= 0} {
  incr number
  if {[string trim $line] eq ""} continue
  if {![regexp {^chain +([0-9]+): +([0-9]+) flops, ([0-9]+) lockups, first (\S+), last (\S+)$} $line -> chain flops latches first last]} {
    puts "$listing line $number: not understood: $line"
    incr failures
    continue
  }
  dict set stitched $chain [list $flops $latches [plain $first] [plain $last]]
}
close $handle

file mkdir [file dirname $out]
set report [open $out.txt w]
set lengths [open $out.f w]
set total 0
foreach {chain flops latches first last} $traced {
  incr total $flops
  puts $report [format "chain %2d: %5d flops, %d lockups, first %s, last %s" $chain $flops $latches $first $last]
  puts $lengths "+length$chain=$flops"
  if {![dict exists $stitched $chain]} {
    puts "chain $chain: not in the stitcher's listing"
    incr failures
    continue
  }
  set expected [dict get $stitched $chain]
  if {$expected ne [list $flops $latches $first $last]} {
    puts "chain $chain: traced $flops flops, $latches lockups, $first to $last; listed [lindex $expected 0] flops, [lindex $expected 1] lockups, [lindex $expected 2] to [lindex $expected 3]"
    incr failures
  }
}
if {[dict size $stitched] != $chains} {
  puts "the stitcher's listing has [dict size $stitched] chains, not $chains"
  incr failures
}
close $report
close $lengths

puts "scan chains: $chains traced, $total of $all_flops scan flops on them"
if {$failures} {
  puts "scan chains: FAIL, $failures faults"
  exit 1
}
puts "scan chains: PASS, every chain matches the stitcher's listing"
exit 0
