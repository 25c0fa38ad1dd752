# laypnr's own commands behind the ECO's hook procs (flow/lib/eco_hooks.tcl); ECO_HOOKS in tools.mk names this file

# repair_timing -hold_missed_only pads only the ends under -hold_margin, -hold_beyond aims them past it, and
# -skip_cell_moves leaves every placed cell where it stands
proc repair_missed_hold {beyond setup_floor} {
  repair_timing -hold -hold_margin 0 -hold_beyond $beyond -hold_missed_only -setup_margin $setup_floor \
    -skip_cell_moves -skip_pin_swap -skip_gate_cloning
}
