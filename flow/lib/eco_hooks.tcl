# ECO steps in which a layout tool may do better with commands of its own; these procs use OpenROAD's commands,
# and the file that ECO_HOOKS names, if any, may replace them

# adds delay cells at the endpoints that miss hold, in every scene, and leaves setup above the floor
proc repair_missed_hold {beyond setup_floor} {
  repair_timing -hold -hold_margin $beyond -setup_margin $setup_floor -skip_pin_swap -skip_gate_cloning
}

if {[info exists ::env(ECO_HOOKS)] && $::env(ECO_HOOKS) ne ""} {
  source $::env(ECO_HOOKS)
}
