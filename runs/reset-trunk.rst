Core reset trunk
================

The recovery path from the core reset synchronizer (``u_rst_core_sync``) to the one-stage reset
registers of the tap macros (``gen_tap[m].u_rst_stage``) was the most sensitive path of run
``full3``: repair built it as 38 buffers in series along the strip, 7.6 ns of the 9.523 ns period,
and its slack moved by more than 1 ns between layouts that differed a little (``runs/f3-route.rst``,
``runs/release2.rst``). The stages' scan-mode arms, which synthesis feeds from the reset pin
directly, were built the same way.

Cause and fix
-------------

Repair saw one net of about 1,280 reset pins, of which the twelve stages lay up to 2.3 mm from the
synchronizer, and buffered it for slew and timing as a whole. The flow now draws two trunks after
the first placement, before any repair (``flow/tical/reset.tcl``):

- the synchronizer and its scan-mode multiplexer are fixed in the slice, and the multiplexer drives
  the head of the tree for the rest of the core and one buf_16 trunk each way along the band, with a
  cell at every tap column and a repeater wherever a span would pass 400 um;
- the reset pin's inverters are fixed at the pin, and a second trunk runs east along the band past
  every column to each stage's scan-mode arm, the synchronizer taking its branch in the slice.

The trunk cells are fixed and their nets left alone by repair, run 60 um north of the clock trunk,
and are routed on met3 and met4 with double spacing. ``make reset-paths`` reports the stages' worst
recovery slack and the worst path from the reset pin at ss_100C_1v60, on the routed layout with the
ECO stage's parasitics.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Layout
     - Stage recovery (ns)
     - From the reset pin (ns)
     - Insertion, skew (ns)
   * - ``full3``, before the trunks (commit 8a0e95c)
     - +0.533 (sign-off: +0.478)
     - +0.615
     - 3.889, 0.488
   * - trunks at the band's middle, 600 um spans
     - +5.235
     - +4.144
     - 4.578, 0.533
   * - trunks 60 um north of the clock trunk, 600 um spans
     - +5.282
     - +4.285
     - 4.125, 0.369
   * - 400 um spans, mend margin 10%
     - +4.592
     - +3.099
     - 4.493, 0.360
   * - gated branches aimed at 0.4 ns
     - +4.623
     - +3.006
     - 4.150, 0.461
   * - commit 5dc2856, gated branches at 0.3 ns, mend in three passes (run ``full4``)
     - +4.880
     - +3.139
     - 4.102, 0.505
   * - commit f6d21ba, gated branches at 0.2 ns, mend in up to six passes (run ``full5``)
     - +5.053
     - +2.934
     - 4.296, 0.436

Each row after the first is a complete layout of the flow from placement to the ECO, on the RTL with
the clock gates of commit c63f7f3, differing from the row before by the change named in it. The
stage recovery slack stays between +4.59 and +5.28 ns over the six layouts, against +0.48 ns
before, and the path from the pin between +2.9 and +4.3 ns. A run of the flow of commit 5dc2856 on four
threads in place of eight gave the same layout and the same figures.

The worst stage path of run ``full5``, from ``make reset-paths`` (cap in pF, slew, delay and time in
ns)::

   Fanout    Cap    Slew   Delay    Time
                   0.167   0.000   4.115 ^ u_rst_core_sync.sync$_DFF_PN0_/CLK (sdfrtp_1)
        2  0.008   0.142   0.734   4.849 ^ u_rst_core_sync.sync$_DFF_PN0_/Q (sdfrtp_1)
        3  0.036   0.312   0.542   5.391 ^ _1498_/X (mux2_2)
        1  0.135   0.226   0.410   5.800 ^ rst_core_stage_trunk_east/X (buf_16)
        1  0.107   0.185   0.365   6.165 ^ rst_core_stage_trunk_east_0_repeat_1/X (buf_16)
        1  0.102   0.177   0.338   6.503 ^ rst_core_stage_trunk_east_0_repeat_2/X (buf_16)
        3  0.220   0.348   0.459   6.962 ^ rst_core_stage_trunk_east_0/X (buf_16)
        1  0.084   0.152   0.380   7.342 ^ rst_core_stage_trunk_east_1_repeat_1/X (buf_16)
        3  0.203   0.324   0.427   7.769 ^ rst_core_stage_trunk_east_1/X (buf_16)
        1  0.105   0.183   0.389   8.158 ^ rst_core_stage_trunk_east_2_repeat_1/X (buf_16)
        2  0.131   0.220   0.368   8.525 ^ rst_core_stage_trunk_east_2/X (buf_16)
                   0.221   0.012   8.538 ^ u_interp.gen_tap[8].u_rst_stage.sync$_DFF_PP0_/RESET_B
                                  13.590   required, 5.053 slack

Ten trunk cells carry the reset 3.1 ns across 2.3 mm, where 38 repair buffers took 7.6 ns.

Not checked
-----------

- The slacks are the flow's timing of the routed layout with its own extraction at ss_100C_1v60;
  sign-off times the same paths among all others (``slack``, runs ``full4`` and ``full5``).
- The trunks' coupling to their neighbours is judged by sign-off's extraction only.
