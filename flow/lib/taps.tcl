proc place_taps {} {
  # the tap halo matches the macro keep-out, so rows beside a macro keep their taps
  tapcell -distance 14 -tapcell_master $::tap_master -halo_width_x $::macro_halo -halo_width_y $::macro_halo
}
