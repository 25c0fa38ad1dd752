proc build_power_grid {} {
  add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1)$} -power
  add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1)$} -ground
  global_connect
  set_voltage_domain -name Core -power VDD -ground VSS

  # cell rows: met1 rails, met4 straps upright, met5 straps across
  define_pdn_grid -name core -voltage_domains Core -pins met5
  add_pdn_stripe -grid core -layer met1 -width $::rail_width -followpins
  add_pdn_stripe -grid core -layer met4 -width $::strap4_width -pitch $::strap4_pitch -offset [expr {$::strap4_pitch / 2}]
  add_pdn_stripe -grid core -layer met5 -width $::strap5_width -pitch $::strap5_pitch -offset [expr {$::strap5_pitch / 2}]
  add_pdn_connect -grid core -layers {met1 met4}
  add_pdn_connect -grid core -layers {met4 met5}

  # SRAMs: the met5 straps pass over each macro and drop onto its met4 supply ring
  define_pdn_grid -name sram -voltage_domains Core -macro -cells $::sram_master -halo [list $::macro_halo $::macro_halo $::macro_halo $::macro_halo] -grid_over_boundary
  add_pdn_connect -grid sram -layers {met4 met5}

  pdngen
}
