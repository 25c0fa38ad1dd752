# ECO 1: hold in capture on the crossings into the core domain

# the release's routed design, with the parasitics that its sign-off run extracted
set eco_from $::env(ECO_FROM)
set eco_spef_dir $::env(ECO_SPEF_DIR)
set eco_out $::env(ECO_OUT)

# the ends that miss are aimed this far past zero, for what extraction of the new wires adds
set eco_hold_beyond 0.1

# modes of the repair
set eco_modes {func constraints/func.sdc capture constraints/capture.sdc}
# no setup path of func may end below the release's worst slack, 0.699 ns at ss_100C_1v60, with a little in hand
# for the new wires
set eco_setup_floor 0.75
