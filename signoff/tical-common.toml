# the parts that both speed grades' configurations share: one layout, its files, ports, scan and crossings
[files]
synth = "$flow/synth/tical.v"
def = "$flow/final/tical.def"
gds = "$flow/final/tical.gds"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$flow/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# the power workload keeps the register port at its specified 40 ns
[power]
workload = "test=workload +reg_period_ns=40"

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "cor_data"
modes = ["shift"]
output_ns = [0.0, 4.8]

[[timing.port]]
name = "trim_*"
modes = ["shift"]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
output_ns = [0.0, 20.0]

# capture: every port half of the tester's 40 ns each way
[[timing.port]]
name = "adc_*"
modes = ["capture"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "ref_*"
modes = ["capture"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "reg_*"
modes = ["capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "cor_data"
modes = ["capture"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "trim_*"
modes = ["capture"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_in"
modes = ["capture"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_out"
modes = ["capture"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# the SRAM's Liberty limits the slew on its address and mask pins to 0.04 ns, which no cell of the kit
# meets: buf_16 gives 0.046 ns into one pin's 6.9 fF with no wire at ss_100C_1v60, and the routed
# address pins of run full3 read up to 0.317 ns (ss), 0.194 (tt) and 0.138 (ff); the mask pins are tied
[[timing.macro_pin]]
name = ["*u_macro/addr0", "*u_macro/addr1", "*u_macro/wmask0"]
reason = "no kit cell meets the macro's 0.04 ns limit: buf_16 alone into the pin's 6.9 fF gives 0.046 ns at ss_100C_1v60, and routed address pins reach 0.317 ns there (u_interp.gen_tap[9] addr0[3], from a clkbuf_4); the pins are held to the SDC's 0.5 ns"

# scan is added after synthesis: the flop swap, the chains and a lockup latch at each change of clock
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between scan chain segments of different clocks, inserted by the flow's stitching"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted by the layout flow after synthesis"

# clock-domain crossings (interface description, Clocks and resets; specification, Reference front end)
[[crossing]]
scheme = "synchroniser"
from = ["u_regs_port.req_level", "u_regs.ack_level", "u_reffe.u_fifo.wr_gray", "u_reffe.u_fifo.rd_gray"]
reason = "register port request and acknowledge levels, and the reference FIFO's Gray-coded pointers, each through a two-stage tical_sync"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_ref_n", "rst_reg_n"]
reason = "each reset pin is released through two-stage synchronizers only: its own domain's, and the reference FIFO's clear in both domains"

[[crossing]]
scheme = "qualified"
from = ["u_regs_port.req_write", "u_regs_port.req_addr", "u_regs_port.req_wdata"]
reason = "register request fields held from the request level's toggle until the acknowledge; the core takes them once the synchronized level has changed"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_rdata"]
reason = "read data held from before the acknowledge level changes until the next request; the register port takes it once the synchronized level has changed"

[[crossing]]
scheme = "qualified"
from = ["u_reffe.u_fifo.mem"]
reason = "reference FIFO words, read only at addresses below the synchronized Gray write pointer"
