#!/bin/bash
# usage: tools/equiv.sh NETLIST STAGES FILE_LIST OUT
set -u

netlist=$1
stages=$2
files=$3
out=$4
cpus=${CHECK_CPUS:-0-2}
threads=${CHECK_THREADS:-3}
wall=${EQUIV_WALL:-3600}

for input in "$netlist" "$files" "$SLOW_LIB" "$SRAM_LIB"; do
  if [ ! -r "$input" ]; then
    echo "equivalence: FAIL, cannot read $input"
    exit 1
  fi
done
if [ ! -d "$stages" ]; then
  echo "equivalence: FAIL, no synthesis stages in $stages"
  exit 1
fi

# eqcheck refuses inputs in its working folder and paths through links, so it runs in the real folder
# with its inputs one folder below
rm -rf "$out"
mkdir -p "$out/in"
out=$(realpath "$out")
slow_lib=$(realpath "$SLOW_LIB")
sram_lib=$(realpath "$SRAM_LIB")
cp -r "$stages" "$out/in/stages"

# reference without the scan outputs, which the RTL ties low
taskset -c "$cpus" gatesyn ref --top "$TOP" --lib "$slow_lib" --lib "$sram_lib" --remove-port scan_out \
  --findings "$out/findings.txt" -o "$out/in/ref.v" $(cat "$files") > "$out/ref.log" 2>&1
if [ $? -ne 0 ] || [ ! -s "$out/in/ref.v" ]; then
  tail -20 "$out/ref.log"
  echo "equivalence: FAIL, the reference was not written"
  exit 1
fi

# the netlist's scan outputs become internal nets
sed -e '/^ *scan_out,$/d' \
    -e 's/^ *output \[15:0\] scan_out;/ wire [15:0] scan_out;/' "$netlist" > "$out/in/net.v"
if grep -q 'output \[15:0\] scan_out;' "$out/in/net.v" || ! grep -q 'wire \[15:0\] scan_out;' "$out/in/net.v"; then
  echo "equivalence: FAIL, scan_out was not taken off the netlist"
  exit 1
fi

cat > "$out/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: ['$slow_lib', '$sram_lib']
mode: ${EQUIV_MODE:-replace}
golden_x: free
coarse_cells: true
clock: [clk_core, clk_ref, clk_reg]
control_rule: off
constants: {scan_en: 0}
reset: {rst_core_n: 0, rst_ref_n: 0, rst_reg_n: 0}
reset_cycles: 4
unset_registers: chosen_after_reset
hints: ['in/stages']
${EQUIV_CLONED_GATES:+cloned_gates: $EQUIV_CLONED_GATES}
${EQUIV_CLOCK_GATES:+clock_gates: $EQUIV_CLOCK_GATES}
threads: $threads
budget_wall_s: $wall
report_json: report.json
log_file: eqcheck.log
EOF

cd "$out"
start=$(date +%s)
taskset -c "$cpus" eqcheck --config job.yaml > run.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
tail -15 run.log
case $status in
  0) echo "equivalence: PASS in $seconds s ($(realpath --relative-to="$OLDPWD" "$netlist" 2>/dev/null || echo "$netlist"))" ;;
  1) echo "equivalence: FAIL in $seconds s, not equivalent (exit 1)" ;;
  2) echo "equivalence: FAIL in $seconds s, no answer within the budget (exit 2)" ;;
  *) echo "equivalence: FAIL in $seconds s, the checker could not run (exit $status)" ;;
esac
echo "$seconds" > seconds.txt
[ $status -eq 0 ]
