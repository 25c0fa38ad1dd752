#!/bin/bash
# usage: tools/equiv_netlists.sh GOLDEN_NETLIST CANDIDATE_NETLIST OUT
# proves a later netlist of the flow equal to an earlier one, register by register: the layout stages keep
# every register's name, and add buffers, resized cells, hold cells and copies of clock gates
set -u

golden=$1
candidate=$2
out=$3
cpus=${CHECK_CPUS:-0-2}
threads=${CHECK_THREADS:-3}
wall=${EQUIV_WALL:-3600}

for input in "$golden" "$candidate" "$SLOW_LIB" "$SRAM_LIB"; do
  if [ ! -r "$input" ]; then
    echo "netlist equivalence: FAIL, cannot read $input"
    exit 1
  fi
done

# eqcheck refuses inputs in its working folder and paths through links, so it runs in the real folder
# with its inputs one folder below
rm -rf "$out"
mkdir -p "$out/in"
out=$(realpath "$out")
cp "$golden" "$out/in/golden.v"
cp "$candidate" "$out/in/candidate.v"
slow_lib=$(realpath "$SLOW_LIB")
sram_lib=$(realpath "$SRAM_LIB")

# registers paired by name; copies of a clock gate may stand for it (cloned_gates), since the clock tree
# stage copies each lane gate once for every column of its registers
cat > "$out/job.yaml" <<JOB
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: ['$slow_lib', '$sram_lib']
registers: paired
cloned_gates: allow
clock: [clk_core, clk_ref, clk_reg]
control_rule: off
constants: {scan_en: 0}
threads: $threads
budget_wall_s: $wall
report_json: report.json
log_file: eqcheck.log
JOB

cd "$out"
start=$(date +%s)
taskset -c "$cpus" eqcheck --config job.yaml > run.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
tail -15 run.log
case $status in
  0) echo "netlist equivalence: PASS in $seconds s ($golden against $candidate)" ;;
  1) echo "netlist equivalence: FAIL in $seconds s, not equivalent (exit 1)" ;;
  2) echo "netlist equivalence: FAIL in $seconds s, no answer within the budget (exit 2)" ;;
  *) echo "netlist equivalence: FAIL in $seconds s, the checker could not run (exit $status)" ;;
esac
echo "$seconds" > seconds.txt
[ $status -eq 0 ]
