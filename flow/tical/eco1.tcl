# ECO 1: hold in capture on the crossings into the core domain

# the release's routed design, with the parasitics that its sign-off run extracted
set eco_from $::env(ECO_FROM)
set eco_spef_dir $::env(ECO_SPEF_DIR)
set eco_out $::env(ECO_OUT)

# delay cells at the pins of the endpoints that miss hold, until each meets the target in capture
set eco_pin_cell sky130_fd_sc_hd__dlygate4sd3_1
set eco_pin_cells_most 4
set eco_hold_target 0.1
# the repair after the pin cells aims the ends that still miss this far past zero
set eco_hold_beyond 0.1

# modes of the repair
set eco_modes {func constraints/func.sdc capture constraints/capture.sdc}
# no setup path of func may end below the release's worst slack, 0.699 ns at ss_100C_1v60, with a little in hand
# for the new wires
set eco_setup_floor 0.75
