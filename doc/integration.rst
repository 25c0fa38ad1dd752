Integration notes
=================

``tical`` is a flat hardened block of 4,519.96 x 1,308.32 um (core 4,499.72 x
1,286.56 um) that sits between the sub-ADC array to the north and the output
block to the south. It is routed on met1 to met4 under a met4 and met5 power
grid. The figures in this document come from the final database of run
f3-route-9, which is the layout that run ``full3`` signed off, unless another
run is named.

Views
-----

``make views`` builds every view from the final database into
``build/flow/views``. Each corner is written in a session of its own, because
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
     - ``write_timing_model`` at each corner, with that corner's extracted parasitics and the functional constraints without the port drivers (``func_views.sdc``), whose slow library would otherwise enter every arc
   * - Netlist
     - ``tical.v``
     - the routed netlist, with fill and tap cells
   * - Parasitics
     - ``tical_<corner>.spef``
     - extracted at each corner with the kit's rules for it (max, nom and min)
   * - Constraints
     - ``tical_func.sdc``, ``tical_shift.sdc``
     - each mode's constraints as the design reads them, written out by the timer (``write_sdc``) with all three corners' parasitics loaded

The corners are ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. The written
constraints need no helper script. Each port budget counts from a fixed
reference pin, the register clock pin nearest the mean clock arrival at all
three corners together, and the port drivers name no library, so a timer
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
taken at zero input and clock transition and at the constraints' 10 fF load.
The analysis leaves out clock uncertainty as the models do, and it times the
outputs without derates. The table gives ss_100C_1v60 on the final database
of f3-route-9. Setup and hold are the time before and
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
     - -1.146, 1.964
     - -1.146, 1.964
   * - ``adc_data[111]``
     - ``clk_core``
     - setup, hold
     - -1.228, 2.028
     - -1.228, 2.028
   * - ``adc_frame``
     - ``clk_core``
     - setup, hold
     - -1.737, 2.368
     - -1.737, 2.368
   * - ``ref_data[0]``
     - ``clk_ref``
     - setup, hold
     - 0.025, 0.616
     - 0.025, 0.616
   * - ``ref_data[23]``
     - ``clk_ref``
     - setup, hold
     - 0.106, 0.544
     - 0.106, 0.544
   * - ``ref_frame``
     - ``clk_ref``
     - setup, hold
     - -0.371, 1.040
     - -0.371, 1.040
   * - ``reg_req``
     - ``clk_reg``
     - setup, hold
     - 0.839, -0.236
     - 0.839, -0.236
   * - ``reg_addr[15]``
     - ``clk_reg``
     - setup, hold
     - -0.181, 0.756
     - -0.181, 0.756
   * - ``reg_wdata[0]``
     - ``clk_reg``
     - setup, hold
     - 0.757, 0.038
     - 0.757, 0.038
   * - ``cor_data[0]``
     - ``clk_core``
     - clock to output, max and min
     - 4.541, 4.466
     - 4.558, 4.481
   * - ``cor_data[127]``
     - ``clk_core``
     - clock to output, max and min
     - 4.694, 4.566
     - 4.711, 4.580
   * - ``trim_skew[55]``
     - ``clk_core``
     - clock to output, max and min
     - 4.683, 4.659
     - 4.700, 4.674
   * - ``reg_ack``
     - ``clk_reg``
     - clock to output, max and min
     - 4.501, 4.468
     - 4.511, 4.491
   * - ``reg_rdata[0]``
     - ``clk_reg``
     - clock to output, max and min
     - 4.346, 4.297
     - 4.357, 4.321
   * - ``reg_rdata[31]``
     - ``clk_reg``
     - clock to output, max and min
     - 4.484, 4.191
     - 4.494, 4.214

Setup and hold agree to 0.1 ps at all three corners. The model's clock-to-output is
early by 10 to 24 ps at ss_100C_1v60, 5 to 14 ps at tt_025C_1v80 and 3 to 9
ps at ff_n40C_1v95. Its tables hold only four loads (1.6, 33.5, 96 and 275 fF),
so it reads 10 fF by straight-line interpolation across the first, curved
interval. The check holds the models to 30 ps. That is less than the 50 ps hold
uncertainty that the specification sets at every boundary. The error makes the
earliest output change earlier, which is pessimistic for hold at the
chip. It also makes the latest one earlier by at most 17 ps, which the 0.3 ns
setup uncertainty covers.

Reference converter window
--------------------------

The reference port budget counts from the mean arrival of ``clk_ref`` at its
port registers. Timed from the ``clk_ref`` pin on the routed layout with the
sign-off run's extracted parasitics (``make ref-timing``, run ``full3``), the
insertion to the port registers is 1.89 to 2.10 ns at ss_100C_1v60 and 0.75
to 0.84 ns at ff_n40C_1v95. The reference converter's outputs may change from
1.425 ns after its clock edge at the ``clk_ref`` pin and must be stable by
13.069 ns, a window of 11.644 ns of the 13.25 ns period. Both ends are set at
ss_100C_1v60 (0.649 ns and 13.160 ns at ff_n40C_1v95). Paths into the port
registers do not touch an SRAM.

Core clock
----------

``clk_core`` must be the sample clock divided by eight, and ``clk_ref`` must
be frequency-locked to it at 23/32 of its rate. Their phase is free. On the
routed design with its extracted parasitics at ss_100C_1v60 (``make
clock-report``, f3-route-9), the core tree's insertion delay is 3.889 ns and
its skew 0.488 ns. The specification allows at most 4.5 ns and 0.7 ns, to match
the neighbouring blocks on the sample buses. Sign-off's mean arrival of
``clk_core`` at its registers is 3.555 ns (``full3``).

Frame strobes
-------------

The ADC drives ``adc_frame`` with the word that holds sample 0 of a frame, and
``ref_frame`` with the reference word that holds reference sample 0 of the
same frame. The block numbers a reference frame after the core frame in
which its first word leaves the crossing, so that word must leave it while
the time base shows 4 to 27 cycles into the core frame. The crossing and the
time base's lag of two cycles nearly cancel, so ``ref_frame`` should reach the
reference port 4 to 27 core cycles (40 to 250 ns) after the core cycle that
carries ``adc_frame``. The testbench places it 6.5 core periods after that
cycle begins. An arrival outside 2 to 29 cycles sets ``FRAME_ERR``, which
the testbench run ``frames`` shows at a frame edge. A difference in converter
latency beyond that window is taken up by ``ALIGN``, which spans 64
reference samples either way.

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
connect every strap. The static drop is 0.063% (1.13 mV) at 147.9 mW, with
ideal supplies on the met5 pin shapes and 4 mW in each SRAM (``full3``). The
specification allows 3% per rail, and the drop of the level above adds to
this one.

Test
----

The block has 16 scan chains, stitched by location, on ``scan_in`` and
``scan_out`` on the west side. Chains start and end on register port flops
beside the pins. In ``shift`` mode the tester must:

- hold ``scan_mode`` and ``scan_en`` high, which bypasses the reset
  synchronizers and enables every clock gate
- hold ``rst_core_n``, ``rst_ref_n`` and ``rst_reg_n`` high
- drive ``clk_core``, ``clk_ref`` and ``clk_reg`` at 25 MHz (40 ns) from one
  source
- apply ``scan_in`` and sample ``scan_out`` against ``clk_reg``, within 20 ns
  of its edge

In ``func`` mode ``scan_mode``, ``scan_en`` and ``scan_in`` must be held low.

Views against the database
--------------------------

These checks compare each view with the database that it came from. ``make
view-checks`` runs all three, and each has a ``-bad`` target that runs it on a
broken copy and passes only when the check fails.

.. list-table::
   :header-rows: 1

   * - Target
     - Compares
     - Result (f3-route-9)
   * - ``view-lef``
     - each pin of the abstract against the layout's pin, its side against the specification and its layer against the floorplan's pin rows, every supply pin on a met5 strap of its net and every strap with a pin, and obstructions over the whole core on met1 to met4
     - 485 signal pins and 53 supply pin shapes match, the core is obstructed on met1 to met4
   * - ``view-liberty``
     - the timing models against the routed design's timing (above)
     - within 30 ps at every corner
   * - ``view-timing``
     - worst setup and hold slack from netlist, SPEF and SDC against the database extracted at the same corner under the mode's own constraints, in each mode at each corner
     - equal to 0.1 ps at ss_100C_1v60 and ff_n40C_1v95, and in ``shift`` at every corner. At tt_025C_1v80 ``func`` setup is 32 ps lower (see below)

The view timing and the database agree exactly wherever the written reference pin
is the one that a session of a single corner picks. At tt_025C_1v80 the pin
that serves all three corners lies 32 ps from the typical mean, and the worst
functional setup path (the ``u_interp.gen_tap[8].u_rst_stage`` reset stage)
moves with it. The check allows 50 ps, the hold uncertainty. At
ss_100C_1v60 the worst functional setup path is the same as sign-off's
(``rst_ref_n`` to ``u_reffe.u_clear_live_sync.meta``), at +0.213 ns against
+0.286 ns in ``full3``, because sign-off uses an extraction of its own. The
functional hold figures (+0.098 ns against +0.087 ns at ff_n40C_1v95) differ in the same way.
The shift mode figures cannot be compared with ``full3``. The shift
constraints have changed since that run, and give +14.43 ns of setup at
ss_100C_1v60 against the 5.92 ns that ``full3`` read.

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
