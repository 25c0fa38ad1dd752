# design
set design tical
set build build/flow
set sram_master sky130_sram_1kbyte_1rw1r_32x256_8

# kit
set kit $::env(FLOW_HOME)/platforms/sky130hd
set site unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_master sky130_fd_sc_hd__conb_1
set dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__clkdlybuf4s*}

# floorplan
set core_utilization 0.55
set core_aspect 3.5
set core_margin 10.0
set register_column 250.0
set slice_least 500.0
set macro_channel 60.0
set macro_edge 20.0
set history_edge 60.0
set east_margin 20.0
set macro_halo 2.0
# a macro's top edge 0.8 um above a multiple of 6.9 um keeps the router's tracks clear at its pins
set macro_top_grid 6.9
set macro_top_offset 0.8
# band-side length of each channel left open for the drivers of the macros' side pins
set channel_open 200.0
set access_depth 40.0

# pins
set pin_layer_vertical met2
set pin_layer_horizontal met3

# power grid
set rail_width 0.48
set strap4_width 1.6
set strap4_pitch 55.2
set strap5_width 1.6
set strap5_pitch 54.4

# routing
set signal_layers met1-met4
set clock_layers met3-met4
set top_signal_layer met4

# scan
set scan_chains 16
set lockup_master sky130_fd_sc_hd__dlxtn_1
set scan_buffer_master sky130_fd_sc_hd__buf_2

# placement
set place_density 0.62
set placement_padding 1
