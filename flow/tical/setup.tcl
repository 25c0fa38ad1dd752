# design
set design tical
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set sram_master sky130_sram_1kbyte_1rw1r_32x256_8

# kit
set kit $::env(FLOW_HOME)/platforms/sky130hd
set site unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_master sky130_fd_sc_hd__conb_1
# and2_0 beside o21ai_1 or buf_1 broke the kit's npc.2 rule at 15 places in the first GDS
set dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__and2_0}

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
# band-side length of each channel left open for the drivers of the macros' side pins; logic in the channel
# mouths took the channels' few vertical tracks and global routing overflowed there, so the mouths stay
# closed to placement and the drivers stand in the band
set channel_open 0.0
# how far each lane region reaches into the channels beside its macro
set lane_overhang 0.0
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
# long nets that cross the strip, such as the resets
set fast_layers met3-met4

# scan
set scan_chains 16
set lockup_master sky130_fd_sc_hd__dlxtn_1
set scan_buffer_master sky130_fd_sc_hd__buf_2

# placement
# at 0.62 the routed design had 115 to 321 pins over the slew limit at 115 MHz, on nets that detour round the
# crowded channel mouths, and the routed repair took 20 minutes or more and gave up setup; at 0.5, 46, which the
# mend cleared in one pass
set place_density 0.5
# percent of each slew and load limit kept in hand on estimated wires: at 115 MHz the routed, extracted layout of
# release 1.2's source had 321 pins over the slew limit, by up to 0.42 ns, against none on the estimate, and the
# mend on the routed database then ran out of room beside the adder tree
set estimate_electrical_margin 20
set placement_padding 1
set max_fanout 24
# the timing models read an output's delay at 10 fF by a straight line between the first two loads of their
# table; the smallest buffer's delay bends enough there to reach the view check's 30 ps at ss_100C_1v60, a
# buf_4's far less
set output_buffer_master sky130_fd_sc_hd__buf_4
set reset_trunk_master sky130_fd_sc_hd__buf_16
# a buf_16 drives about this much of the trunk's met3 and met4 well within the 0.5 ns slew limit at ss_100C_1v60;
# spans of 540 um read 0.55 ns in sign-off's extraction
set reset_trunk_span 400.0
# the core clock's trunk runs along the band's middle from the west edge; the reset trunks keep this far north of it
set reset_trunk_offset 60.0

# clock tree
# an even count of inverters keeps the clock's polarity
set trunk_master sky130_fd_sc_hd__clkinv_16
set trunk_stages 4
set gate_small_master sky130_fd_sc_hd__sdlclkp_1
set gate_master sky130_fd_sc_hd__sdlclkp_4
set clock_cells {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
set clock_skew_bound 0.25
# the gated branches aim at the slow corner for sign-off's 150 ps at the register clock pins at the typical corner:
# the slow corner's slews at those pins were 1.44 to 1.77 times the typical's in sign-off's extraction, and an aim
# of 0.3 ns left one tap macro's leaf at 0.277 ns (0.179 ns typical), so 0.2 ns keeps them under 0.139 ns; it also
# holds a branch well under the 0.5 ns limit, which one level reached at an aim of 0.4 ns (0.535 ns)
set clock_slew_aim 0.2
# the reference and register port trees are delayed to the core tree's mean arrival for capture, within a
# tolerance of about one buffer at the worse corner, and never later than the core tree
set clock_balance_master sky130_fd_sc_hd__clkbuf_2
set clock_balance_tolerance 0.1
set clock_balance_limit 24
# hold repair at the fast corner keeps this much over the SDC's uncertainty, for what routing and extraction change
set hold_margin 0.1
set setup_margin 0.1
# the reference converter may change its outputs from 2.60 ns after the clk_ref edge at the block's pin and holds
# them stable until 0.25 ns after the next edge (integration notes, Reference converter window). The constraints
# take the ports from the tree's mean arrival, which leaves that window to the layout, so the flow also times the
# ports from the pin edge once the tree is built, with hold from 2.55 ns and setup to 0.37 ns after the next edge.
# The setup side keeps hold repair from delaying the ports past the window's end. Sign-off's extraction read the
# window's start up to 0.13 ns later and its end 0.07 ns earlier than the flow's timing, and hold repair left the
# start 0.13 ns earlier than asked, so the start is asked at about the published time
set port_windows {clk_ref {ref_data[*] ref_frame} 2.55 0.37}

# routing
# met1 carries the rails and the pins, met4 the straps; the adjustments hold back what those take
set layer_adjustments {met1 0.4 met2 0.2 met3 0.15 met4 0.2}
set route_slack_floor 0.1
# repair on global routes keeps this much for the routed design's repair of slew, which took up to 0.33 ns
# from paths that cross the channel positions
set route_setup_margin 0.3
set antenna_margin 30
set antenna_iterations 5
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}

# extraction
# the kit's rules for each corner, as sign-off reads them; the platform's pattern rules give less wire
# capacitance, under which the routed design met slew limits that sign-off's extraction broke at 146 pins
set rcx_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
array set rcx_rules [list \
  ss_100C_1v60 $rcx_rules_dir/rules.openrcx.sky130A.max.calibre \
  tt_025C_1v80 $rcx_rules_dir/rules.openrcx.sky130A.nom.calibre \
  ff_n40C_1v95 $rcx_rules_dir/rules.openrcx.sky130A.min.calibre]
# repair and the stage reports, which time both corners in one session, take the slow corner's
set extraction_rules $rcx_rules(ss_100C_1v60)

# eco
# the last repair aims a little over zero at both corners, for what sign-off's extraction adds: on one tap read
# data path sign-off read 0.054 ns less setup slack than the flow. Hold aims lower, since each hold delay on a
# reference port takes setup slack from the window's end
set eco_target 0.06
set eco_hold_target 0.02
set eco_rounds 3
# percent of each slew and capacitance limit kept in hand: sign-off's extraction read up to 2 % more load
# than the flow's (28.0 fF against 27.6 at one SRAM output)
set eco_electrical_margin 5
# the pins that the repair leaves within this percent of a slew or load limit are mended one net at a time:
# a buffer beside a macro output, a repeater halfway along a long net, or a driver twice the size; the mend reads
# the pins from sign-off's timer (mend_timer below), so the margin covers only the difference between the flow's
# extraction and sign-off's, which reached 6 % on one long net of run g11 (0.4735 against 0.5019 ns at
# rebuffer31779/A); with the 15 % that the router's own timer needed, run g9's later passes mended the same nets
# again and took setup from +0.165 to -0.167 ns
set mend_margin 10
# a driver sized up loads its own input net, and a net routed again can detour onto another; each pass mends what
# the one before left, and the passes stop at the first with no pin over a limit
# with sign-off's timer the passes of run g8 went 25, 11, 6, 6, 12 and 1 pins over a limit, so a few more are allowed
set mend_passes 10
# sign-off times the routed design with OpenROAD, whose slews at the far loads of long routed nets read up to four
# times the router's own (load_slew34120/A of run g6: 0.511 ns against 0.118 ns on the same parasitics), so the mend
# takes its pins from an OpenROAD session on the routed DEF and its extraction
set mend_timer openroad
set mend_buffer_master sky130_fd_sc_hd__buf_2
set mend_repeater_master sky130_fd_sc_hd__buf_8
