source flow/tical/setup.tcl
source flow/lib/hooks.tcl
set source $::env(TIMING_SOURCE)
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set views $::env(TIMING_VIEWS)

if {$source ne "views"} {
  puts "view timing: FAIL, source $source is not views"
  exit 1
}
set grade $::env(GRADE)
set inputs [list $views/$design.v $views/${design}_$corner.spef $views/${design}_${mode}_${grade}_$corner.sdc]
foreach file [concat $inputs [list $::env(CELL_LIB) $::env(SRAM_LIB)]] {
  if {![file exists $file] || [file size $file] == 0} {
    puts "view timing: FAIL, no $file"
    exit 1
  }
}

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)

# netlist, the corner's SPEF and the written SDC, as a chip-level timer reads them
read_verilog $views/$design.v
link_design $design
read_spef $views/${design}_$corner.spef
read_sdc $views/${design}_${mode}_${grade}_$corner.sdc

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "view timing: %s %s %s setup %.5f hold %.5f" $source $mode $corner $setup $hold]
report_checks -path_delay max -group_path_count 1 -format end -digits 4
report_checks -path_delay min -group_path_count 1 -format end -digits 4
