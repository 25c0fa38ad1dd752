source flow/tical/setup.tcl
source flow/lib/read.tcl

read_views
read_db $::env(FINAL_FROM)

# fill
# plain fill only: decap cells placed after routing can break spacing to the wires
filler_placement $fill_cells
global_connect
check_placement

write_stage final

# the router's rule check on the finished layout, fill included, for the flow check
file mkdir $build/final/reports
drt::check_drc -output_file $build/final/reports/drc.rpt
