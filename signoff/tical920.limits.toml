# Garcinia-TICAL on sky130hd, 920 MS/s speed grade: the specification's limits.
# Only the functional core and reference clocks differ from tical.limits.toml (840 MS/s).
# Corners are the kit's defaults: ss_100C_1v60 (setup, hold), tt_025C_1v80, ff_n40C_1v95 (hold).

kind = "block"
kit = "sky130hd"

# planned size 50,000 cells before scan at 24 lanes, corrected from 80,000 by the first synthesis; ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0

# functional clocks: 115 MHz core (920 MS/s / 8) and 82.65625 MHz reference (23/256 of 920 MS/s)
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_ref"
modes = ["func"]
period_ns = 12.098
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# scan shift at 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# scan capture at 25 MHz on every clock: the tester pulses all three clocks from its one source, as in shift
[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# sub-ADC bus and its frame strobe, north
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 3.8]

# reference converter and its frame strobe, north
[[timing.port]]
name = "ref_*"
modes = ["func"]
input_ns = [0.0, 6.0]

# corrected bus, south
[[timing.port]]
name = "cor_data"
modes = ["func"]
output_ns = [0.0, 4.8]

# analog trim codes, north
[[timing.port]]
name = "trim_*"
modes = ["func"]
output_ns = [0.0, 3.8]

# register port, west
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# scan data at the register port's 25 MHz budget, west
[[timing.port]]
name = "scan_in"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_out"
modes = ["shift"]
output_ns = [0.0, 20.0]

# one comparison every two core cycles, from the workload run's FIGURE comparison_interval_cycles
[[goal]]
figure = "bench_comparison_interval_cycles"
max = 2.0

# sub-ADC sample to corrected bus, from FIGURE correction_latency_cycles
[[goal]]
figure = "bench_correction_latency_cycles"
max = 6

# outline at RTL freeze: 3.5 to 1 at 55% starting utilization, from the frozen netlist's cell and macro area
[[goal]]
figure = "die_area_um2"
max = 5920000

# interpolator sum to the updated offset or gain at the correction multiplier, from FIGURE update_loop_cycles
[[goal]]
figure = "bench_update_loop_cycles"
max = 7
