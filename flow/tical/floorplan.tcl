set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# areas from the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [expr {[$sram getWidth] / $units}]
set sram_height [expr {[$sram getHeight] / $units}]

# outline
# the columns set the least width: register port logic, W2 W1 W0, the correction slice, history, E0 E1 E2
set fixed_width [expr {$register_column + 7 * $sram_width + 5 * $macro_channel + $east_margin}]
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width [expr {max(sqrt($core_area * $core_aspect), $fixed_width + $slice_least)}]
foreach library [[ord::get_db] getLibs] {
  set row_site [$library findSite $site]
  if {$row_site ne "NULL"} break
}
set site_width [expr {[$row_site getWidth] / $units}]
set row_height [expr {[$row_site getHeight] / $units}]
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_width / $core_aspect / $row_height) * $row_height}]
set core_x0 [expr {ceil($core_margin / $site_width) * $site_width}]
set core_y0 [expr {ceil($core_margin / $row_height) * $row_height}]
# the die stays within the specification's 5,920,000 um2, which the mended RTL's synthesis would pass at 55%
# (5,923,200 um2), so the core then narrows a site at a time and its utilization rises a little
set die_area_limit 5920000.0
while {($core_width + 2 * $core_x0) * ($core_height + 2 * $core_y0) > $die_area_limit} {
  set core_width [expr {$core_width - $site_width}]
  set core_height [expr {round($core_width / $core_aspect / $row_height) * $row_height}]
}
set slice [expr {$core_width - $fixed_width}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_x1 + $core_x0}] [expr {$core_y1 + $core_y0}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $kit/make_tracks.tcl
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, slice %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $slice \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# macro columns
set x [expr {$core_x0 + $register_column}]
foreach column {W2 W1 W0 history E0 E1 E2} {
  set column_x($column) [expr {$core_x0 + ceil(($x - $core_x0) / $site_width - 1e-6) * $site_width}]
  set x [expr {$column_x($column) + $sram_width + ($column eq "W0" ? $slice : $macro_channel)}]
}
set north_top [macro_top [expr {$core_y1 - $macro_edge}] below]
set history_top [macro_top [expr {$core_y1 - $history_edge}] below]
set south_top [macro_top [expr {$core_y0 + $macro_edge + $sram_height}] above]

# tap macros
# port 0 lies on the macro's bottom edge: R0 in the north row and MX in the south row turn it to the band
# macro m feeds lanes 2m and 2m+1; the window enters at the centre, runs east along the north half of
# the band and back along the south half, then the same on the west side, from lane 23 down to lane 0
set serpentine {E0 north E1 north E2 north E2 south E1 south E0 south W0 north W1 north W2 north W2 south W1 south W0 south}
set m 11
foreach {column row} $serpentine {
  set inst [find_macro "u_interp.gen_tap\[$m\].u_tap_ram"]
  if {$row eq "north"} {
    place_sram $inst $column_x($column) $north_top R0
  } else {
    place_sram $inst $column_x($column) $south_top MX
  }
  set tap_site($m) [list $column $row]
  incr m -1
}

# history macros
# the reference history writes on port 0 from the north and reads on port 1, whose data pins face the band
place_sram [find_macro u_reffe.u_refh_ram] $column_x(history) $history_top MX
place_sram [find_macro u_sel.u_smph_ram] $column_x(history) $south_top MX

# tap access and lanes
# sky130 read data comes half a cycle after the clock and its pins drive under 30 fF, so each macro's read,
# address and write registers stand in a strip along its port-0 edge; the macro's two lanes, with the four
# window positions that they multiply, fill its half of the band behind that strip, over the width of the
# macro and as far into the channels as the overhang allows
set band_middle [expr {($north_top - $sram_height + $south_top) / 2}]
for {set m 0} {$m < 12} {incr m} {
  lassign $tap_site($m) column row
  set x1 [expr {max($column_x($column) - $lane_overhang, $core_x0)}]
  set x2 [expr {min($column_x($column) + $sram_width + $lane_overhang, $core_x1)}]
  if {$row eq "north"} {
    set edge [expr {$north_top - $sram_height - $macro_halo}]
    set strip [expr {$edge - $access_depth}]
    add_region access_$m [list "u_interp.gen_tap\[$m\]."] $column_x($column) $strip [expr {$column_x($column) + $sram_width}] $edge
    set lanes_y [list $band_middle $strip]
  } else {
    set edge [expr {$south_top + $macro_halo}]
    set strip [expr {$edge + $access_depth}]
    add_region access_$m [list "u_interp.gen_tap\[$m\]."] $column_x($column) $edge [expr {$column_x($column) + $sram_width}] $strip
    set lanes_y [list $strip $band_middle]
  }
  set lanes {}
  foreach lane [list [expr {2 * $m}] [expr {2 * $m + 1}]] {
    lappend lanes "u_interp.gen_lane\[$lane\].u_lane."
    lappend lanes "u_interp.u_window.gen_position\[[expr {2 * $lane}]\]." "u_interp.u_window.gen_position\[[expr {2 * $lane + 1}]\]."
  }
  lappend lanes "u_interp.u_window.gen_group\[$m\]."
  add_region lanes_$m $lanes $x1 [lindex $lanes_y 0] $x2 [lindex $lanes_y 1]
}

# keep-outs
add_macro_halos $macro_halo
# channels between macro columns draw no logic but the drivers at the macros' side pins, which sit near the band
set north_bottom [expr {$north_top - $sram_height}]
foreach {west east} {W2 W1 W1 W0 history E0 E0 E1 E1 E2} {
  set x1 [expr {$column_x($west) + $sram_width + $macro_halo}]
  set x2 [expr {$column_x($east) - $macro_halo}]
  add_blockage $x1 [expr {$north_bottom + $channel_open}] $x2 $core_y1 1
  add_blockage $x1 $core_y0 $x2 [expr {$south_top - $channel_open}] 1
}

# pins
# north, over the correction slice: per sub-channel its sample and trims, the frame strobe in the middle,
# and the reference converter at the east end, beside the reference front end
set slice_x0 [expr {$column_x(W0) + $sram_width + 10.0}]
set slice_x1 [expr {$column_x(history) - 10.0}]
set adc [ports adc_data*]
set skew [ports trim_skew*]
set bandwidth [ports trim_bw*]
set corrected [ports cor_data*]
set north {}
for {set k 0} {$k < 8} {incr k} {
  if {$k == 4} {
    lappend north adc_frame
  }
  set group($k) [concat [lrange $adc [expr {14 * $k}] [expr {14 * $k + 13}]] \
    [lrange $skew [expr {7 * $k}] [expr {7 * $k + 6}]] \
    [lrange $bandwidth [expr {5 * $k}] [expr {5 * $k + 4}]]]
  set first($k) [llength $north]
  lappend north {*}$group($k)
}
lappend north ref_frame {*}[ports ref_data*]
set pitch [expr {($slice_x1 - $slice_x0) / [llength $north]}]
place_pin_row top $pin_layer_vertical $slice_x0 $slice_x1 $north

# south, below the slice: each sub-channel's corrected sample under its north group
for {set k 0} {$k < 8} {incr k} {
  set from [expr {$slice_x0 + $first($k) * $pitch}]
  set to [expr {$from + [llength $group($k)] * $pitch}]
  place_pin_row bottom $pin_layer_vertical $from $to [lrange $corrected [expr {16 * $k}] [expr {16 * $k + 15}]]
}

# west: scan chains 0 to 7, the register port request, clocks, resets and test controls with clk_core at
# mid-height, the register port answer, and scan chains 8 to 15
set scan_in [ports scan_in*]
set scan_out [ports scan_out*]
set west {}
for {set i 0} {$i < $scan_chains / 2} {incr i} {
  lappend west [lindex $scan_in $i] [lindex $scan_out $i]
}
lappend west {*}[lreverse [ports reg_wdata*]] {*}[lreverse [ports reg_addr*]] reg_write reg_req
lappend west rst_reg_n clk_reg rst_ref_n clk_ref clk_core rst_core_n scan_mode scan_en
lappend west reg_ack {*}[ports reg_rdata*]
for {set i [expr {$scan_chains / 2}]} {$i < $scan_chains} {incr i} {
  lappend west [lindex $scan_in $i] [lindex $scan_out $i]
}
set middle [expr {($core_y0 + $core_y1) / 2}]
set above [lsearch $west clk_core]
set below [expr {[llength $west] - 1 - $above}]
set step [expr {min(($core_y1 - 10.0 - $middle) / ($above + 0.5), ($middle - $core_y0 - 10.0) / ($below + 0.5))}]
set top [expr {$middle + ($above + 0.5) * $step}]
place_pin_row left $pin_layer_horizontal $top [expr {$top - [llength $west] * $step}] $west

set unplaced [lmap bterm [$block getBTerms] { if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue; $bterm getName }]
if {[llength $unplaced]} {
  error "ports without a pin: $unplaced"
}
