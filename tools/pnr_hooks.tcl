# laypnr's own commands behind the flow's hook procs (flow/lib/hooks.tcl); PNR_HOOKS in tools.mk names this file

# set_net_routing keeps a net, and the nets behind buffers that repair gives it, to a range of layers
proc keep_on_layers {nets layers} {
  set_net_routing -layers $layers $nets
  puts "hooks: [llength $nets] nets kept to $layers"
}

# set_opt_config -keep_port_buffers 1 stops repairs taking out port buffers that do not pay; the routed
# repair took out the one on scan_in[0], which sign-off fails (a port that meets logic with no buffer)
proc keep_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}

# extract_parasitics gives timing its wires only with -for_timing (or through a SPEF file)
proc extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# repair_routed_timing repairs on extracted parasitics, routes and extracts again after each round, and takes
# back a round that ends worse; -more_rounds adds rounds for the limits of slew and load, among others
proc repair_routed_design {rounds setup_margin hold_margin electrical_margin rules} {
  repair_routed_timing -rounds $rounds -more_rounds -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -design_args [list -slew_margin $electrical_margin -cap_margin $electrical_margin]
}

# after the mend the routed repair of the mended RTL's layout stopped at -0.158 ns on one register-port path,
# since each further step cost more area than 1.2 % of area per 1 % of period allows (RSZ-9933); the core has
# 234 % of the cells' area free, so these rounds price 1 % of period at 20 % of area, and the price is restored
proc repair_routed_setup {rounds setup_margin hold_margin electrical_margin rules} {
  set_opt_config -area_per_period 20
  repair_routed_design $rounds $setup_margin $hold_margin $electrical_margin $rules
  set_opt_config -area_per_period 1.2
}
