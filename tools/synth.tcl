# inputs, named by make
set out $env(SYNTH_OUT)
set_thread_count $env(THREADS)

read_liberty $env(SLOW_LIB)
read_liberty $env(SRAM_LIB)
read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
read_lef $env(SRAM_LEF)
set_dont_use -quiet $env(DONT_USE)
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO} -per_port

# registers stay as written, so that the RTL check can pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# flat optimisation, with every cell named after its RTL unit
set_keep_hierarchy -all -across

set files [split [string trim [read [open $env(SYNTH_FILES)]]] "\n"]
read_rtl -top $env(TOP) {*}$files
link_design $env(TOP)
read_sdc -read_dir /opt/signoff -read_dir constraints $env(SYNTH_SDC)

# the adder tree's levels stand in different macro columns, and wires between them took 1.2 ns at placement,
# so its adds are built for that much less time
set_path_margin -to [get_cells u_interp/u_tree/*] 1.2
set_path_margin -from [get_cells u_interp/u_tree/*] 1.2

synthesize -effort medium -stages $out/stages
write_netlist -flat -paths $out/$env(TOP).v

report_design_area
report_cell_usage -flat
report_wns -max
report_tns -max
report_checks -path_count 20 -group_path_count 5
