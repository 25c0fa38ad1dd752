# inputs, named by make

set netlist $env(CAPTURE_NETLIST)
set out $env(CAPTURE_OUT)
set chains 16

foreach file [list $netlist $env(CELL_LIB) $env(SRAM_LIB)] {
  if {![file readable $file]} {
    puts "capture chains: FAIL, cannot read $file"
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

proc is_latch {type} {
  regexp {__dl[a-z]*_[0-9]+$} $type
}

proc passes_through {type} {
  regexp {__(buf|clkbuf|dlygate|clkdlybuf|dlymetal|bufbuf|inv|clkinv|bufinv)[a-z0-9]*_[0-9]+$} $type
}

# chain elements behind a net, as in the shift check: {kind object inverted}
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
    set name [get_property $pin lib_pin_name]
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

# each chain in shift order, with the inversion from scan_in to every flop
set failures 0
set seen {}
set order [open $out/order.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [get_nets -quiet "scan_in\[$chain\]"]
  if {[llength $net] != 1} {
    puts "chain $chain: no port scan_in\[$chain\]"
    incr failures
    continue
  }
  set inverted 0
  set position 0
  set where "scan_in\[$chain\]"
  while 1 {
    set elements [next_elements $net $inverted]
    if {[llength $elements] != 1} {
      puts "chain $chain: [llength $elements] chain elements follow $where"
      incr failures
      break
    }
    lassign [lindex $elements 0] kind object inverted
    if {$kind eq "port"} {
      set end [get_full_name $object]
      if {$end ne "scan_out\[$chain\]"} {
        puts "chain $chain: ends on $end"
        incr failures
      }
      if {$inverted} {
        puts "chain $chain: inverts its data"
        incr failures
      }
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
      puts $order "$chain $position $inverted $name"
      incr position
    }
    set where $name
    set q [get_pins -quiet [get_full_name $object]/Q]
    set net [expr {[llength $q] == 1 ? [get_nets -quiet -of_objects $q] : ""}]
    if {[llength $net] != 1} {
      puts "chain $chain: $name drives no net from Q"
      incr failures
      break
    }
  }
  puts "chain $chain: $position flops"
}
close $order

# every scan flop on a chain, and the macros whose outputs the reference copy takes
set flops 0
set macros [open $out/macros.txt w]
foreach cell [get_cells *] {
  set type [get_property $cell ref_name]
  if {[string match sky130_sram_* $type]} {
    puts $macros [plain [get_full_name $cell]]
    continue
  }
  if {[llength [get_pins -quiet [get_full_name $cell]/SCD]] != 1} continue
  incr flops
  if {![dict exists $seen [plain [get_full_name $cell]]]} {
    puts "[plain [get_full_name $cell]] lies on no chain"
    incr failures
  }
}
close $macros

puts "capture chains: $flops scan flops, [dict size $seen] chain elements"
if {$failures} {
  puts "capture chains: FAIL, $failures faults"
  exit 1
}
puts "capture chains: PASS"
exit 0
