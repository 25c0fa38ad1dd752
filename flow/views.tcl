source flow/tical/setup.tcl
source flow/lib/hooks.tcl
set corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views

# one corner a session: with several loaded, a view takes the slow corner's clock-to-output
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(VIEW_LIB)
read_liberty $::env(SRAM_LIB)
read_db $build/final/$design.odb
set ::clock_tree_built 1
# the port drivers that name the slow library would enter every arc of the model
read_sdc $::env(VIEW_SDC)
extract_for_timing $rcx_rules($corner)

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "ss_100C_1v60"} {
  write_abstract_lef $views/$design.lef
  write_verilog $views/$design.v
  write_spef $views/$design.spef
  write_sdc $views/${design}_func.sdc
}
