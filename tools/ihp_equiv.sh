#!/bin/sh
set -e

netlist=$1
stages=$2
files=$3
work=$(realpath "$4")
libs="$(realpath $IHP_SLOW_LIB) $(for lib in $IHP_SRAM_LIBS; do realpath $lib; done)"

# the checker takes no symbolic link and no input in its working folder, so the inputs are copied one folder below
rm -rf "$work/in"
mkdir -p "$work/in"
cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

# reference from the same RTL and wrappers
gatesyn ref --top "$TOP" $(for lib in $libs; do echo --lib $lib; done) \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $(cat "$files")
cat "$work/in/ref.findings"

# three asynchronous clocks, so the guard against pulses and crossings is off and crossings are left to the CDC check
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [$(echo $libs | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'clk_ref', 'clk_reg']
control_rule: off
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
EOF

cd "$work"
eqcheck --config job.yaml
