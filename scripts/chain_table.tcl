# clock of every chain element of the traced capture order, for the chain table of the integration notes

foreach name {CELL_LIB SRAM_LIB CHAIN_NETLIST CHAIN_ORDER CHAIN_OUT} {
  if {![info exists env($name)] || ($name ne "CHAIN_OUT" && ![file readable $env($name)])} {
    puts "chain table: FAIL, no $name"
    exit 1
  }
}

read_liberty $env(CELL_LIB)
read_liberty $env(SRAM_LIB)
read_verilog $env(CHAIN_NETLIST)
link_design tical
set ::env(GRADE) 920
read_sdc constraints/func.sdc

set domain {}
foreach clock {clk_core clk_ref clk_reg} {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    dict set domain [get_full_name $cell] $clock
  }
}

set in [open $env(CHAIN_ORDER)]
set out [open $env(CHAIN_OUT) w]
set unknown 0
foreach line [split [read $in] \n] {
  if {$line eq ""} continue
  lassign $line chain position group name
  if {[dict exists $domain $name]} {
    puts $out "$chain $position [dict get $domain $name]"
  } else {
    puts $out "$chain $position none $name"
    incr unknown
  }
}
close $in
close $out
if {$unknown > 0} {
  puts "chain table: FAIL, $unknown chain flops on no clock"
  exit 1
}
puts "chain table: written"
