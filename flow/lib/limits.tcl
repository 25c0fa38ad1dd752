# slew and load of the routed design as sign-off's timer reads them, for the mend: the router's DEF and its
# extraction at ss_100C_1v60, the functional constraints, and the limits in the format of the router's report
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB)
read_def $::env(LIMITS_DEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LIMITS_SPEF)
foreach kind {max_slew max_capacitance} {
  report_check_types -$kind -max_count $::env(LIMITS_COUNT) -digits 4 -no_line_splits > $::env(LIMITS_OUT)/limits_$kind.txt
}
puts "limits: written"
