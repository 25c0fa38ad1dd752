source flow/tical/setup.tcl
source flow/lib/hooks.tcl
set views $build/views
file mkdir $views
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)

if {![info exists ::env(VIEW_MODE)]} {
  # one corner a session: with several loaded, a view takes the slow corner's clock-to-output
  set corner $::env(VIEW_CORNER)
  read_liberty $::env(VIEW_LIB)
  read_liberty $::env(SRAM_LIB)
  read_db $build/final/$design.odb
  set ::clock_tree_built 1
  # the parasitics are sign-off's extraction of this layout at the corner, which the make rule has matched to
  # the final DEF: with them the views time as sign-off does, where the flow's own extraction read up to
  # 0.12 ns less setup slack
  read_spef $::env(VIEW_SPEF)
  file copy -force $::env(VIEW_SPEF) $views/${design}_$corner.spef

  # the port drivers that name the slow library would enter every arc of the model
  read_sdc $::env(VIEW_SDC)
  write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

  # every layer in use is blocked over the whole block, so that a chip-level router finds no gap between
  # the block's own wires on met1 to met4
  if {$corner eq "ss_100C_1v60"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_verilog $views/$design.v
  }
} else {
  # each mode's constraints at the grade that GRADE names and at one corner, with that corner's SPEF, in
  # OpenROAD, the timer of sign-off and of a chip-level timing run: the clock helper then takes as each reference
  # pin the register nearest that corner's mean clock arrival as that timer reads it. The router's timer took a
  # clk_reg pin 52 ps from OpenROAD's mean at ss_100C_1v60 on the release 2.0 layout, over the view check's 50 ps,
  # and one pin for all three corners stood 35 to 64 ps from the three means
  set mode $::env(VIEW_MODE)
  set corner $::env(VIEW_CORNER)
  define_corners $corner
  set cell_libs [file dirname $::env(SLOW_LIB)]
  read_liberty -corner $corner $cell_libs/sky130_fd_sc_hd__$corner.lib
  read_liberty -corner $corner $::env(SRAM_LIB)
  read_def $build/final/$design.def
  read_spef -corner $corner $views/${design}_$corner.spef
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set sdc $views/${design}_${mode}_$::env(GRADE)_$corner.sdc
  write_sdc $sdc

  # the port drivers lose the slow library's name, so that at each corner a timer takes buf_4 from that
  # corner's library, as the design's own sessions do
  set file [open $sdc]
  set text [read $file]
  close $file
  regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
  set file [open $sdc w]
  puts -nonewline $file $text
  close $file
}
