# inputs, named by make
set out $env(IHP_OUT)
set_thread_count $env(THREADS)

read_liberty $env(IHP_SLOW_LIB)
foreach lib $env(IHP_SRAM_LIBS) {
  read_liberty $lib
}
read_lef $env(IHP_TECH_LEF)
read_lef $env(IHP_CELL_LEF)
foreach lef $env(IHP_SRAM_LEFS) {
  read_lef $lef
}
set_dont_use -quiet $env(IHP_DONT_USE)

# the library bars its clock gate from mapping, and the clock gate wrapper instantiates it
unset_dont_use sg13g2_slgcp_1
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# registers and hierarchy names as in the sky130 synthesis, so that both netlists pair by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_keep_hierarchy -all -across

set files [split [string trim [read [open $env(IHP_FILES)]]] "\n"]
read_rtl -top $env(TOP) {*}$files
link_design $env(TOP)
# the grade table lies in constraints/, beside the sky130 constraints
read_sdc -read_dir /opt/signoff -read_dir constraints/ihp -read_dir constraints $env(IHP_SDC)

synthesize -effort medium -stages $out/stages
write_netlist -flat -paths $out/$env(TOP).v

report_design_area
report_cell_usage -flat
report_wns -max
report_tns -max
report_checks -path_count 20 -group_path_count 5
