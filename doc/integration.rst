Integration notes
=================

``tical`` is a flat hardened block of 4,524.56 x 1,308.32 um (core 4,504.32 x
1,286.56 um) that sits between the sub-ADC array to the north and the output
block to the south. It is routed on met1 to met4 under a met4 and met5 power
grid. One layout serves both speed grades, 840 MS/s and 920 MS/s. The figures
in this document come from the final database of release 2.2 (run
``release-2.2``, ``runs/release-2.2.rst``), unless another run or release is
named.

Views
-----

``make signoff`` builds every view from the final database into
``build/flow/views`` (``make views``), after the two whole sign-off runs, and
takes the parasitics of the 920 MS/s run, which extracts the same layout as
the 840 MS/s run. Each corner is written in a session of its own, because
a session that holds several corners gives every model the slow corner's
clock-to-output.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is made
   * - Layout
     - ``tical.gds``
     - the routed DEF merged with the cell and SRAM layouts (``make gds``)
   * - Abstract
     - ``tical.lef``
     - ``write_abstract_lef -bloat_occupied_layers``: pins as placed, and every layer in use blocked over the whole block
   * - Timing models
     - ``tical_<corner>.lib``
     - ``write_timing_model`` at each corner, with that corner's parasitics (below) and the functional constraints at 920 MS/s without the port drivers (``func_views.sdc``), whose slow library would otherwise enter every arc; the arcs do not depend on the period, and the view checks compare them at both grades
   * - Netlist
     - ``tical.v``
     - the routed netlist, with fill and tap cells
   * - Parasitics
     - ``tical_<corner>.spef``
     - sign-off's extraction of the final layout at each corner, with the kit's rules for it (max, nom and min), taken from the whole sign-off run after its report was matched to the final DEF by sha256; the flow's own extraction read up to 0.12 ns less setup slack
   * - Constraints
     - ``tical_<mode>_<grade>_<corner>.sdc`` for ``func``, ``shift`` and ``capture``, 840 and 920, and each corner
     - each mode's constraints at each grade and corner as the design reads them, written out by OpenROAD (``write_sdc``) with that corner's parasitics; ``shift`` and ``capture`` are the same at both grades

The corners are ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. The written
constraints need no helper script. Each port budget counts from a fixed
reference pin, the register clock pin nearest the mean clock arrival at that
corner, so a chip-level timer takes the SDC of the corner that it times. One
SDC for all three corners took a ``clk_reg`` pin 35 to 64 ps from the three
means on the release 2.0 layout, whose reference and register port trees carry
the delay chain of ``capture``. The port drivers name no library, so a timer
takes ``sky130_fd_sc_hd__buf_4`` from the library of the corner that it
times.

The timing models carry no clock uncertainty, so a chip-level timer must apply its
own. Their setup and hold arcs hold the block's on-chip variation (5%, and
10% on SRAM cells). Their clock-to-output arcs do not, so the timer derates
them like any cell delay.

Pins
----

The floorplan script places the pins in rows along three sides. Pins on the
north and south sides are on met2 (0.14 x 0.49 um) and those on the west side
on met3 (0.8 x 0.3 um), at the die edge. No pin is on the east side, and
the block uses no signal layer above met4.

.. list-table::
   :header-rows: 1

   * - Side
     - Layer
     - Pins
     - Count
   * - north
     - met2
     - ``adc_data``, ``adc_frame``, ``ref_data``, ``ref_frame``, ``trim_skew``, ``trim_bw``
     - 234
   * - south
     - met2
     - ``cor_data``
     - 128
   * - west
     - met3
     - register port, clocks, resets, ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 123

The north and south pins stand over the correction slice in the middle of the
block, grouped by sub-channel, and each sub-channel's ``cor_data`` lies under
its north group, so the sub-ADC buses and the output bus should arrive there.
On the west side ``clk_core`` is at mid-height, with the register port,
clocks, resets and test controls around it and the scan chains above and
below.

Port timing
-----------

The specification sets each port budget from the mean clock arrival at the
port registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
   * - ``adc_data``, ``adc_frame``
     - ``clk_core``
     - input 3.8 ns
   * - ``trim_skew``, ``trim_bw``
     - ``clk_core``
     - output 3.8 ns
   * - ``cor_data``
     - ``clk_core``
     - output 4.8 ns
   * - ``ref_data``, ``ref_frame``
     - ``clk_ref``
     - input 6.0 ns
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``clk_reg``
     - input 20 ns
   * - ``reg_ack``, ``reg_rdata``, ``scan_out``
     - ``clk_reg``
     - output 20 ns

The timing models give the same ports against the edge at the clock pin.
``make view-liberty`` compares them with the timing of the routed design at
the same corner, for three inputs of each clock and three outputs of
``clk_core`` and ``clk_reg`` (``clk_ref`` drives no output). Both sides are
taken at zero input and clock transition and at the constraints' 10 fF load,
with the views' parasitics.
The analysis leaves out clock uncertainty as the models do, and it times the
outputs without derates. The table gives ss_100C_1v60 on the final database
of release 2.2. Setup and hold are the time before and
after the clock edge at the pin, in ns. No path in the table passes an SRAM,
so none of these figures rests on the SRAM's typical-only view.

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Figure
     - Model
     - Analysis
   * - ``adc_data[0]``
     - ``clk_core``
     - setup, hold
     - -1.762, 2.653
     - -1.762, 2.653
   * - ``adc_data[111]``
     - ``clk_core``
     - setup, hold
     - -1.867, 2.734
     - -1.867, 2.734
   * - ``adc_frame``
     - ``clk_core``
     - setup, hold
     - -1.664, 2.534
     - -1.664, 2.534
   * - ``ref_data[0]``
     - ``clk_ref``
     - setup, hold
     - -1.282, 2.166
     - -1.282, 2.166
   * - ``ref_data[23]``
     - ``clk_ref``
     - setup, hold
     - -1.362, 2.246
     - -1.362, 2.246
   * - ``ref_frame``
     - ``clk_ref``
     - setup, hold
     - -1.348, 2.376
     - -1.348, 2.376
   * - ``reg_req``
     - ``clk_reg``
     - setup, hold
     - -1.955, 2.925
     - -1.955, 2.925
   * - ``reg_addr[15]``
     - ``clk_reg``
     - setup, hold
     - -1.710, 2.564
     - -1.710, 2.564
   * - ``reg_wdata[0]``
     - ``clk_reg``
     - setup, hold
     - -2.386, 3.032
     - -2.386, 3.032
   * - ``cor_data[0]``
     - ``clk_core``
     - clock to output, max and min
     - 5.115, 5.094
     - 5.118, 5.101
   * - ``cor_data[127]``
     - ``clk_core``
     - clock to output, max and min
     - 5.230, 5.111
     - 5.232, 5.122
   * - ``trim_skew[55]``
     - ``clk_core``
     - clock to output, max and min
     - 5.297, 5.082
     - 5.301, 5.096
   * - ``reg_ack``
     - ``clk_reg``
     - clock to output, max and min
     - 5.235, 5.197
     - 5.238, 5.207
   * - ``reg_rdata[0]``
     - ``clk_reg``
     - clock to output, max and min
     - 6.871, 6.757
     - 6.873, 6.767
   * - ``reg_rdata[31]``
     - ``clk_reg``
     - clock to output, max and min
     - 7.691, 7.635
     - 7.695, 7.645

Setup and hold agree to 0.1 ps at all three corners. The model's clock-to-output is
early by 2 to 14 ps at ss_100C_1v60 and 1 to 7 ps at tt_025C_1v80, and from
5 ps early to 1 ps late at ff_n40C_1v95. Every output is driven by a
``sky130_fd_sc_hd__buf_4`` beside its pin, and the model's tables hold four
loads (about 2, 24, 326 and 1,192 fF), so it reads 10 fF by straight-line
interpolation across the first, curved interval, where a buf_4's delay
bends far less than the smallest buffer's. The check holds the models to 30 ps. That is less than
the 50 ps hold uncertainty that the specification sets at every boundary.
The error makes the earliest output change earlier, which is pessimistic for
hold at the chip. It also makes the latest one earlier by at most 5 ps, which
the 0.3 ns setup uncertainty covers.

Reference converter window
--------------------------

The reference port budget counts from the mean arrival of ``clk_ref`` at its
port registers. Timed from the ``clk_ref`` pin on the routed layout of release
2.2 with sign-off's extracted parasitics (``make ref-timing``), the insertion to
the port registers is 3.530 to 3.913 ns at ss_100C_1v60 and 1.320 to 1.464 ns
at ff_n40C_1v95, derates included; it holds the chain that matches the tree to
the core tree for ``capture`` (``doc/plan.rst``, Floorplan). The converter's
outputs must respect this window after its clock edge at the ``clk_ref`` pin:

.. list-table::
   :header-rows: 1

   * - Grade
     - Outputs may change from
     - Stable by
     - Measured window
   * - 840 MS/s (13.25 ns)
     - 2.60 ns
     - 13.50 ns
     - 2.438 to 13.539 ns, 11.101 ns
   * - 920 MS/s (12.098 ns)
     - 2.60 ns
     - 12.35 ns
     - 2.438 to 12.387 ns, 9.949 ns

The first end is set at ss_100C_1v60 (1.005 ns at ff_n40C_1v95), the second at
ff_n40C_1v95 (14.092 and 12.940 ns at ss_100C_1v60), both at the port registers
of ``ref_frame`` and ``ref_data[9]``. ``make ref-timing`` fails where a layout's
window does not hold the published one. The layout meets the published
window by 0.162 ns at its start and by 0.037 and 0.039 ns at its end. The
flow times the ports from the pin edge as well as from the mean arrival, with
hold from 2.55 ns and setup to 0.37 ns after the next edge, since the delay
that hold repair puts on the port paths moves both ends of the window and the
chain at the clock pin takes 1.7 ns at the slow corner but 0.6 ns at the fast
one. Paths into the port registers do not touch an SRAM.

Core clock
----------

``clk_core`` must be the sample clock divided by eight, and ``clk_ref`` must
be frequency-locked to it at 23/32 of its rate, at either grade. Their phase
is free. On the routed design with the flow's extraction at ss_100C_1v60
(``make clock-report``), the core tree's insertion delay is 4.391 ns and its
skew 0.627 ns, from 3.764 ns at an adder tree register to 4.391 ns at the
interpolator's tap read register (``u_interp.tap_data``). The specification allows at most
4.5 ns and 0.7 ns at both grades, to match the neighbouring blocks on the
sample buses; no useful skew is used. The gated branches aim at 0.2 ns of
slew at the slow corner, which keeps every register clock pin under sign-off's
150 ps at tt_025C_1v80. The reference and register port trees carry a chain of
clkbuf_2 cells at their pins that brings their mean arrival within about
0.15 ns below the core tree's at both corners, for ``capture``
(``doc/plan.rst``, Floorplan).

Frame strobes
-------------

The ADC drives ``adc_frame`` with the word that holds sample 0 of a frame, and
``ref_frame`` with the reference word that holds reference sample 0 of the
same frame. The block numbers a reference frame after the core frame in
which its first word leaves the crossing, so that word must leave it while
the time base shows 4 to 27 cycles into the core frame. The crossing and the
time base's lag of two cycles add. The pop comes 3.4 to 4.4 core cycles after
the ``clk_ref`` edge that captures ``ref_frame``, and the time base then shows
the cycle two earlier, so the pop sees c = ceil(E + 32/23) - 1, where E is the
time of the capturing edge in core cycles from the start of the core cycle
that carries ``adc_frame``. For a pop at 4 to 27 that edge must come 2.6 to
26.6 core cycles after the start of that cycle (25 to 253 ns at 840 MS/s and
23 to 231 ns at 920 MS/s), so ``ref_frame`` should reach the reference port
about 2 to 25 core cycles after it. The window is set in cycles, so a delay
in nanoseconds that suits one grade can fall outside it at the other. The
testbench places it 6.5 core periods after that cycle begins. A capturing
edge outside 0.6 to 28.6 cycles sets ``FRAME_ERR``, which the testbench run
``frames`` shows at a frame edge. A difference in converter latency beyond
that window is taken up by ``ALIGN``, which spans 64 reference samples
either way. The arrival D also sets the range of ``LAG`` (interface
description, Register port).

Trims
-----

``trim_skew`` and ``trim_bw`` leave the block from registers at the north
edge, 3.8 ns after the mean core clock arrival at most. The converter must
apply a new code to its conversions within ``SETTLE`` core cycles. Skew and
bandwidth steps are taken only from samples converted after that.

Resets
------

Each of ``rst_core_n``, ``rst_ref_n`` and ``rst_reg_n`` is asynchronous and
active low, and is released through a two-stage synchronizer in its own
domain. The resets may be asserted and released in any order. Each must be
held low for at least 8 ``clk_reg`` cycles (320 ns) with all three clocks
running, so that it reaches both sides of every crossing that it clears. The
first register access may start in the first ``clk_reg`` cycle after
``rst_reg_n`` and ``rst_core_n`` are both high, and it is acknowledged once
the core side is out of reset. The interface description gives what each
reset alone does.

Power
-----

The supply pins are ``VDD`` and ``VSS``. They are the power grid's met5
straps (1.6 um wide, every 54.4 um), which cross the block from west to east
and over the SRAMs. ``VDD`` has 27 pin shapes and ``VSS`` 26. Under them lie
met4 straps (1.6 um every 55.2 um) and the met1 rails. The level above must
connect every strap. The static drop is 0.063% (1.13 mV) at 149.1 mW, with
ideal supplies on the met5 pin shapes and 4 mW in each SRAM (``full5``). The
specification allows 3% per rail, and the drop of the level above adds to
this one.

Test
----

``tical`` is full scan. Each of its 10,323 flops is a scan flop on one of 16
chains, chain i from ``scan_in[i]`` to ``scan_out[i]`` on the west side. The
SRAMs are on no chain. ``capture`` is a timed mode from release 1.2 on.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Resets
     - Clocks
   * - ``func``
     - 0
     - 0
     - each released through its synchronizer (Resets)
     - ``clk_core`` 105 MHz (840 MS/s) or 115 MHz (920 MS/s), ``clk_ref`` 75.47 or 82.66 MHz, ``clk_reg`` 25 MHz, asynchronous
   * - ``shift``
     - 1
     - 1
     - all three held high
     - all three at 25 MHz from one source
   * - ``capture``
     - 1
     - 0
     - all three held high
     - one pulse of all three together, from the same source

``scan_mode`` bypasses the reset synchronizers and the tap macros' reset
stages, so each reset pin reaches its registers directly. ``scan_en`` selects
the scan input of every flop and enables every clock gate. In ``func``,
``scan_mode``, ``scan_en`` and ``scan_in`` must be held low.

Chains
~~~~~~

The chains are stitched by location after the first placement. Each chain
starts and ends on register port flops beside the west pins, so that scan
data keeps the register port's budget, and its last flop has a reset, so that
every ``scan_out`` is known after reset. Between its ends a chain takes one
horizontal stripe of the ``clk_core`` flops, chain 0 the northernmost, and
the ``clk_ref`` flops of a stripe form one run between two ``clk_core``
flops. The two stages of a synchronizer stay together, first stage first.

The table is the chain listing of the release 2.2 layout, which ``make
place`` writes to ``build/flow/place/scan_chains.txt``, with the clock of each
flop taken from the timer on the final netlist in the chain order that ``make
capture-sim`` traces; ``make chain-table`` prints it. Segments are listed from
``scan_in`` with their length in flops. The chains hold 10,323 flops and 36
lockup latches. ``make scan-sim`` traces every chain of the routed netlist
against the listing and shifts a pattern through all 16 in the simulator
(1,292 shift cycles, run ``release-2.2``).

.. list-table::
   :header-rows: 1

   * - Chain
     - Clocks from ``scan_in``, in flops
     - Flops
     - Lockup latches
   * - 0
     - ``clk_reg`` 4, ``clk_core`` 112, ``clk_ref`` 279, ``clk_core`` 246, ``clk_reg`` 5
     - 646
     - ``scan_lockup_0`` to ``scan_lockup_3``
   * - 1
     - ``clk_reg`` 4, ``clk_core`` 637, ``clk_reg`` 5
     - 646
     - ``scan_lockup_4``, ``scan_lockup_5``
   * - 2
     - ``clk_reg`` 4, ``clk_core`` 254, ``clk_ref`` 4, ``clk_core`` 378, ``clk_reg`` 4
     - 644
     - ``scan_lockup_6`` to ``scan_lockup_9``
   * - 3
     - ``clk_reg`` 4, ``clk_core`` 637, ``clk_reg`` 5
     - 646
     - ``scan_lockup_10``, ``scan_lockup_11``
   * - 4
     - ``clk_reg`` 4, ``clk_core`` 637, ``clk_reg`` 4
     - 645
     - ``scan_lockup_12``, ``scan_lockup_13``
   * - 5
     - ``clk_reg`` 4, ``clk_core`` 636, ``clk_reg`` 5
     - 645
     - ``scan_lockup_14``, ``scan_lockup_15``
   * - 6
     - ``clk_reg`` 4, ``clk_core`` 637, ``clk_reg`` 4
     - 645
     - ``scan_lockup_16``, ``scan_lockup_17``
   * - 7
     - ``clk_reg`` 4, ``clk_core`` 636, ``clk_reg`` 5
     - 645
     - ``scan_lockup_18``, ``scan_lockup_19``
   * - 8
     - ``clk_reg`` 5, ``clk_core`` 637, ``clk_reg`` 4
     - 646
     - ``scan_lockup_20``, ``scan_lockup_21``
   * - 9
     - ``clk_reg`` 4, ``clk_core`` 637, ``clk_reg`` 4
     - 645
     - ``scan_lockup_22``, ``scan_lockup_23``
   * - 10
     - ``clk_reg`` 4, ``clk_core`` 636, ``clk_reg`` 5
     - 645
     - ``scan_lockup_24``, ``scan_lockup_25``
   * - 11
     - ``clk_reg`` 4, ``clk_core`` 637, ``clk_reg`` 4
     - 645
     - ``scan_lockup_26``, ``scan_lockup_27``
   * - 12
     - ``clk_reg`` 4, ``clk_core`` 637, ``clk_reg`` 5
     - 646
     - ``scan_lockup_28``, ``scan_lockup_29``
   * - 13
     - ``clk_reg`` 4, ``clk_core`` 636, ``clk_reg`` 4
     - 644
     - ``scan_lockup_30``, ``scan_lockup_31``
   * - 14
     - ``clk_reg`` 4, ``clk_core`` 637, ``clk_reg`` 5
     - 646
     - ``scan_lockup_32``, ``scan_lockup_33``
   * - 15
     - ``clk_reg`` 4, ``clk_core`` 636, ``clk_reg`` 4
     - 644
     - ``scan_lockup_34``, ``scan_lockup_35``

A lockup latch (``sky130_fd_sc_hd__dlxtn_1``) stands at every change of clock
on a chain. It is placed beside the last flop before the change and takes
that flop's clock net on its ``GATE_N`` pin, which may be a gated branch. The
latch is transparent while that clock is low, so it passes the flop's new
value half a period after the launching edge and holds it over the next
rising edge. The flop after it, on another clock tree, then has about half a
tester period of hold margin, far more than the difference between the
trees' insertion delays. Every chain has one latch where it enters
``clk_core`` from ``clk_reg`` and one where it returns, and chains 0, 1 and
3 have two more around their ``clk_ref`` run.

Test ports
~~~~~~~~~~

Each budget counts from the mean clock arrival at the port registers, as in
Port timing. In ``capture`` every port takes half the tester period each
way.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``shift``
     - ``capture``
   * - ``adc_data``, ``adc_frame``
     - ``clk_core``
     - held low
     - input 20 ns
   * - ``cor_data``
     - ``clk_core``
     - output 4.8 ns
     - output 20 ns
   * - ``trim_skew``, ``trim_bw``
     - ``clk_core``
     - output 3.8 ns
     - output 20 ns
   * - ``ref_data``, ``ref_frame``
     - ``clk_ref``
     - held low
     - input 20 ns
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``clk_reg``
     - held low
     - input 20 ns
   * - ``reg_ack``, ``reg_rdata``
     - ``clk_reg``
     - output 20 ns
     - output 20 ns
   * - ``scan_in``
     - ``clk_reg``
     - input 20 ns
     - input 20 ns
   * - ``scan_out``
     - ``clk_reg``
     - output 20 ns
     - output 20 ns

Shift
~~~~~

In ``shift`` the tester must:

- hold ``scan_mode`` and ``scan_en`` high,
- hold ``rst_core_n``, ``rst_ref_n`` and ``rst_reg_n`` high,
- hold the functional inputs low, which the shift constraints assume,
- drive ``clk_core``, ``clk_ref`` and ``clk_reg`` together at 25 MHz from one
  source,
- apply ``scan_in`` and strobe ``scan_out`` within their budgets against
  ``clk_reg``.

A load takes 646 shift cycles, the length of the longest chain, and unloads
the previous response at the same time. A chain of 644 or 645 flops takes its
first two bits or its first bit as fill. The functional outputs toggle while the chains
shift.

Capture
~~~~~~~

After the last shift edge of a load the tester must:

- set ``scan_en`` low, with ``scan_mode`` and the three resets held high,
- apply the pattern's values to the functional inputs within their input
  budgets of the last shift edge,
- pulse ``clk_core``, ``clk_ref`` and ``clk_reg`` once, together and from the
  same source, at least one tester period (40 ns) after the last shift edge,
- set ``scan_en`` high again after that pulse and before the first shift edge
  of the next load.

While ``scan_en`` is low every flop takes its functional input and every
clock gate follows its own enable. The three edges are taken as aligned at the
pins, so every path between the clocks is a single-cycle synchronous path,
timed for setup and hold at ss_100C_1v60 and ff_n40C_1v95. The outputs that
the loaded state drives can be compared from 20 ns after the last shift edge
until the capture edge. The first bit of each chain's response stands at
``scan_out`` 20 ns after the capture edge, and the rest leave during the next
load.

The SRAMs stay clocked in both test modes, and their enable and write
registers shift with the chains, so a scan test writes them at random.
Patterns must mask the registers that take the macros' read data (Capture
check). After a test every register and the contents of all fourteen macros
are unknown, and the block must be reset as given in Resets and its taps
loaded again.

Capture check
~~~~~~~~~~~~~

``make capture-sim`` runs one scan pattern through the final netlist in the
four-state simulator, with the cell and SRAM models of ``make scan-sim``. The
timer first traces the 16 chains from their ``scan_in`` pins, which gives each
flop its chain, its position and the inversions in front of it. The testbench
then follows Shift and Capture at 25 MHz, with all three clocks driven from
one test clock.

.. list-table::
   :header-rows: 1

   * - Time from the last shift edge of the load
     - Step
   * - -25,840 to 0 ns
     - 646 shift edges load every chain, ``scan_en`` high, functional inputs low
   * - 15 ns
     - ``scan_en`` low, functional inputs at the pattern's values
   * - 80 ns
     - capture edge of ``clk_core``, ``clk_ref`` and ``clk_reg``
   * - 95 ns
     - ``scan_en`` high, functional inputs low
   * - 100 ns
     - first ``scan_out`` strobe, then the next load of 646 shift edges, each followed 20 ns later by a strobe

Each flop and each functional input takes one bit of a hashed pattern with a
fixed seed (4), and the chains shorter than 646 flops take zeros first. Two
flops are loaded with fixed values in place of the pattern's:
``u_regs_port.req_level`` as set and ``u_regs_port.u_ack_sync.q`` as seen,
so the register port's request falls at the capture edge. ``clk_core``
samples it through the request synchronizer (``u_regs.u_req_sync``), so a
``clk_reg`` edge ahead of the others changes what the synchronizer takes,
whatever the chain order. The
expected response comes from a second instance of the netlist in the same
testbench, whose clocks stay low until the capture edge. Its flops are written
directly with the bits that the load must leave, and its 14 macros' read data
outputs are copied from the first instance as the last shift cycle left them,
both 30 ns after the last shift edge. The two instances take the same capture
edge, and the second one's flops are read at their Q outputs 5 ns later, so
the expected response passes no scan path.

The check fails on every flop whose unloaded value differs from a known
expected value, and on any difference between the flops unloaded as unknown
and the mask, ``doc/capture_mask.txt``. A missing file, a line that it cannot
read or a simulation that does not finish fails it too. It also counts the
flops that the load left other than the pattern and those unloaded other than
their Q after the capture edge, which tell a shift fault from a capture fault.
Run ``capture-sim`` on the release 2.2 final netlist (sha256
``ced399136a1e``) gave these figures in under a minute on four cores, trace
included.

.. list-table::
   :header-rows: 1

   * - Flops
     - Count
   * - unloaded
     - 10,323
   * - unloaded as unknown
     - 403
   * - unknown in the expected response
     - 403
   * - differing from a known expected value
     - 0
   * - loaded other than the pattern
     - 0
   * - unloaded other than captured
     - 0

The unknown flops are the read registers of the tap macros and of the
sample history macro, which load on every capture edge, and that of the
reference history where the pattern loads it. The macros' contents are
unknown from the start, and during the load each macro reads and writes at
the random addresses that the chains pass through its registers, with write
data that becomes known only as the chains fill, so their read data at the
capture edge is mostly unknown. The read register of the reference history
(``u_reffe.hist_rd_data``, whose bits 31 to 26 are always 0) loads only where
the pattern sets ``u_reffe.rd_pend``. The pattern depends on the chain order,
so the unknown set changes with the layout. On the release 2.2 netlist the
pattern sets ``rd_pend`` and leaves 403 flops unknown: 19 of the reference
history's data bits, the sample history's read word, and every tap macro's
read register but tap macro 11's, which captured a known word because the
read address of the last shift cycle had been written with known data during
the load. On release 2.0's netlist seeds 1 to 5 all gave 416 flops, all
twelve tap macros' and the sample history's. The mask is the unknown list of
the pattern on the netlist named below, so it is exact only for that pattern
and netlist. A pattern set that does not
simulate the macros through the load must still mask all 14 read registers.
``make capture-mask`` reruns the simulation and writes the mask file and the
table below.

.. capture mask: start

The table is written by ``make capture-mask``
(seed 4, netlist sha256 ``ced399136a1e``).

.. list-table::
   :header-rows: 1

   * - Register
     - Flops
   * - ``u_interp.gen_tap[0].word[*]``
     - 32
   * - ``u_interp.gen_tap[1].word[*]``
     - 32
   * - ``u_interp.gen_tap[2].word[*]``
     - 32
   * - ``u_interp.gen_tap[3].word[*]``
     - 32
   * - ``u_interp.gen_tap[4].word[*]``
     - 32
   * - ``u_interp.gen_tap[5].word[*]``
     - 32
   * - ``u_interp.gen_tap[6].word[*]``
     - 32
   * - ``u_interp.gen_tap[7].word[*]``
     - 32
   * - ``u_interp.gen_tap[8].word[*]``
     - 32
   * - ``u_interp.gen_tap[9].word[*]``
     - 32
   * - ``u_interp.gen_tap[10].word[*]``
     - 32
   * - ``u_reffe.hist_rd_data[*]``
     - 19
   * - ``u_sel.read_word[*]``
     - 32
   * - total
     - 403

.. capture mask: end

``make capture-sim-bad`` shows the check failing on two bad inputs, each in
its own run. In the first, the scan inputs of two flops of chain 5
(``carry_row[14]`` and ``carry_row[15]`` of
``u_interp.gen_lane[21].u_lane.u_mult``, positions 300 and 302) are swapped in a copy
of the netlist, which is simulated with the pattern ordered by the unchanged
netlist's chains. In the second, ``clk_reg`` rises half a tester period
(20 ns) before ``clk_core`` and ``clk_ref`` at the capture.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Failing line
   * - scan inputs swapped
     - ``capture: FAIL, the reference differs at 372 flops, on chains 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 14, 15, the first u_interp.tap_data[12]$_DFFE_PP_ (chain 2, position 528) unloaded 1, expected 0``
   * - ``clk_reg`` first
     - ``capture: FAIL, the reference differs at 1 flop, on chain 4, the first u_regs.u_req_sync.meta$_DFF_PP0_ (chain 4, position 104) unloaded 0, expected 1``

The swap leaves the two flops between the swapped inputs on a loop of their
own, which never loads, and shortens chain 5 by two flops, so 176 flops load
other than the pattern and the capture spreads the difference to 12 chains.
The early ``clk_reg`` edge is seen at one flop only. With seeds 1 to 3 the
check passes it, because with those patterns the early edge changes no value
that a ``clk_core`` or ``clk_ref`` flop takes at the capture edge. Both runs took 119 s
together.

The check leaves out the following. It applies one pattern and one capture
edge, without delays, so setup, hold and the skew between the three clocks
are left to the capture constraints and sign-off. The functional outputs are
not strobed. The macros are their behavioural model, and the expected
response takes their outputs from the simulated instance, so a macro's read
path is not checked. The expected response comes from the same netlist, so
the check tests the scan path and the capture procedure and not the logic,
which the equivalence proofs cover. No fault coverage is measured.

Test clock
~~~~~~~~~~

The chip's test clock must drive ``clk_core``, ``clk_ref`` and ``clk_reg``
from one source at 25 MHz in ``shift`` and ``capture``, with the 50% duty
cycle that the constraints assume, since the lockup latches and clock gates
pass data while their clock is low. The three clocks must arrive within 100 ps
of each other at the block's pins. The capture constraints carry this skew as
0.15 ns of hold uncertainty between the clocks (the specification's 50 ps and
the 100 ps), and the paths between the clocks meet hold with it at both
corners.

``scan_en`` must change between 10 and 20 ns after a clock edge at the pins,
after the last shift edge of a load and again after the capture edge, so that
it settles at every ``SCE`` pin of the 10,323 flops and every test enable of
the 85 clock gates before the next edge. The capture and shift constraints
hold ``scan_en`` by case analysis, so sign-off does not time it. ``make
scan-enable`` times the paths from the pin with that window against all three
clocks, at ss_100C_1v60 and ff_n40C_1v95 with sign-off's parasitics, and fails
on negative slack. ``make scan-enable-bad`` shows it failing on a change 35 ns
after the edge.

Views against the database and sign-off
---------------------------------------

These checks compare each view with the database that it came from, and the
views' timing with sign-off's. ``make
view-checks`` runs all three, and each has a ``-bad`` target that runs it on a
broken copy and passes only when the check fails.

.. list-table::
   :header-rows: 1

   * - Target
     - Compares
     - Result (eco1)
   * - ``view-lef``
     - each pin of the abstract against the layout's pin, its side against the specification and its layer against the floorplan's pin rows, every supply pin on a met5 strap of its net and every strap with a pin, and obstructions over the whole core on met1 to met4
     - 487 pins (485 signal pins, ``VDD`` and ``VSS``) and 53 supply pin shapes match, the core is obstructed on met1 to met4
   * - ``view-liberty``
     - the timing models against the routed design's timing (above)
     - within 30 ps at every corner
   * - ``view-timing``
     - worst setup and hold slack from netlist, SPEF and SDC against sign-off's worst slack of the same layout in the same mode at the same corner
     - within 2.4 ps but for three figures (below), all within 50 ps

Read back by a timer, the netlist, SPEF and SDC give sign-off's worst
slack of ``eco1`` within 2.4 ps in all three modes, as they gave that of
``full5``, for example +0.698 ns of functional setup
at ss_100C_1v60 against +0.699 ns, and +0.049 ns of shift hold at
ff_n40C_1v95 against +0.046 ns. Three figures differ more. Functional setup
is 47.9 ps lower at tt_025C_1v80 and 16.5 ps lower at ff_n40C_1v95: the
written SDC takes for all three corners one reference pin, the register clock
pin nearest the mean arrival at all of them, and the port paths that are
worst there move with it, while sign-off takes the mean of each corner alone.
Shift hold at ss_100C_1v60 is 12.4 ps higher, which is not the binding
corner. The check allows 50 ps, the hold uncertainty. Constraints written
for each corner alone were tried on the ECO's layout and read functional setup
up to 146 ps lower, so one SDC for each mode stays. With the flow's own
extraction the views had read +0.581 ns of functional setup at ss_100C_1v60,
so the views now carry sign-off's parasitics.

Limits
------

- The SRAM has a typical view only, which the flow uses at every corner with
  10% derates. Every figure of a path through an SRAM is an estimate, and so
  are power and IR drop, which take the specification's 4 mW for each SRAM.
- In DRC and LVS the SRAM is a black box, and metal density was not checked.
- The timing models are estimates wherever a port's path passes an SRAM. No
  sampled port does, but the models were compared for 15 ports only, at zero
  transition and 10 fF. Their path exceptions with ``-through`` or ``-to``
  are left out, which can make a model too tight.
- The abstract has no antenna gate area on its inputs. A level above should
  add it, as the flow does for the SRAM, so that the router protects nets into
  the block.
