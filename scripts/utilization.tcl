source flow/tical/setup.tcl
set stage [expr {[info exists ::env(UTILIZATION_STAGE)] ? $::env(UTILIZATION_STAGE) : "route"}]

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)

# utilization counts cells, taps and macros over the core, and leaves fill out
set layout $build/$stage/$design.def
if {![file exists $layout]} {
  puts "FAIL  $stage: no $layout"
  exit 1
}
read_def $layout
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $units * [$core dy] / $units}]
set area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match *__fill_* [$master getName]]} continue
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set cell [expr {[$master getWidth] / $units * [$master getHeight] / $units}]
  set area [expr {$area + $cell}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $cell}]
  }
}
set ok [expr {$core_area > 0 && $unplaced == 0}]
puts [format "%-4s  %-6s utilization %.1f%%, cells %.0f um2, macros %.0f um2, core %.0f um2, %d unplaced" \
  [expr {$ok ? "pass" : "FAIL"}] $stage [expr {$core_area > 0 ? 100 * $area / $core_area : 0}] \
  [expr {$area - $macro_area}] $macro_area $core_area $unplaced]
if {!$ok} {
  exit 1
}
