Integration notes
=================

``tical`` is a flat hardened block of about 4,850 x 1,390 um that sits between
the sub-ADC array to the north and the output block to the south. Its views
are the GDS, the LEF abstract, Liberty at ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95, the routed netlist, SPEF and the SDC of each mode, all built by
``make views``.

Pins and sides
--------------

.. list-table::
   :header-rows: 1

   * - Side
     - Pins
     - Count
   * - north
     - ``adc_data``, ``adc_frame``, ``ref_data``, ``ref_frame``, ``trim_skew``, ``trim_bw``
     - 234
   * - south
     - ``cor_data``
     - 128
   * - west
     - register port, clocks, resets, ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 123

The north and south pins stand over the correction slice in the middle of the
block, so the sub-ADC buses and the output bus should arrive there. Signal
pins are on met2 to met4, and the block uses no signal layer above met4.
The power grid's met5 straps are the supply pins (``vccd1``, ``vssd1``).

Clocks and resets
-----------------

``clk_core`` must be the sample clock divided by eight, and ``clk_ref`` must
be frequency-locked to it at 23/32 of its rate. Their phase is free. The
core tree's insertion delay is at most 4.5 ns, to match the neighbouring
blocks on the sample buses, and the port budgets of the specification count
from the mean clock arrival at the port registers. Each reset is asynchronous
and active low and must be held for 8 ``clk_reg`` cycles with all clocks
running.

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

Reference bus timing
--------------------

The reference port budget counts from the mean arrival of ``clk_ref`` at its
port registers. Timed from the ``clk_ref`` pin on the routed layout, with the
sign-off run's extracted parasitics (``make ref-timing``, run ``full3``), the
insertion to the port registers is 1.89 to 2.10 ns at ss_100C_1v60 and 0.75
to 0.84 ns at ff_n40C_1v95, and the
reference converter's outputs may change from 1.425 ns after its clock edge
at the ``clk_ref`` pin and must be stable by 13.069 ns, a window of 11.644 ns
of the 13.25 ns period. Both ends are set at ss_100C_1v60 (0.649 ns and
13.160 ns at ff_n40C_1v95). Paths into the port registers do not touch an
SRAM, so these figures do not rest on the SRAM's typical-only view.

Trims
-----

``trim_skew`` and ``trim_bw`` leave the block from registers at the north
edge, 3.8 ns after the mean core clock arrival at most. The converter must
apply a new code to its conversions within ``SETTLE`` core cycles. Skew and
bandwidth steps are taken only from samples converted after that.

Power
-----

The grid is fed from the met5 straps. Static drop is at most 3% per rail with
4 mW in each SRAM, and the drop of the level above adds to it.
