Whole sign-off run full4 (failed: clocks)
=========================================

``signoff run signoff/tical.toml -D flow=FOLDER`` on the trial layout of commit 5dc2856 (the
RTL clock gates of each adder tree node and window group, the planned core reset trunks, the
shift-mode crossings, and the routed mend that halved clock tree leaves), both modes and the
three corners. Verdict: **SIGNOFF FAIL**, 27 checks passed, ``clocks`` failed. Its figures were
not recorded.

Result
------

::

   FAIL  clocks       17 of 19 items passed, 765 s
     fail slew/func/tt_025C_1v80: 178.77 ps (at most 150), u_interp.gen_tap[3].data[1]$_DFF_P_/CLK; 51 of 10289 pins over
     fail slew/shift/tt_025C_1v80: 178.77 ps (at most 150), u_interp.gen_tap[3].data[1]$_DFF_P_/CLK; 51 of 10289 pins over

Every other check passed: setup +0.473 ns (func, ss_100C_1v60), hold +0.046 ns (shift,
ff_n40C_1v95), recovery +1.80 ns, no pin over a slew, load or fanout limit, DRC and LVS
clean, 148.7 mW, IR drop 0.063%, mutants 90.0% and 75.0%. The sign-off's own skew figure
(``clock_skew_ns``, over all clock pins and both edges) read 0.686 ns.

Diagnosis
---------

The record of this run first gave the routed mend's halving of eight clkinv_16 leaves below
lane 6's gate as the cause. That was wrong: with the halving replaced (a copy of the driver
takes half of its loads instead), the same 51 pins read the same 178.77 ps in a
``--only clocks,electrical,slack`` run. All 51 lie on one net,
``clknet_leaf_4_u_interp__1753_``, a leaf of tap macro 3's gated branch. Its clkinv_16 stands
at x = 744 um, at the east end of the row of the tap's data and word registers below the macro,
and drives 55 pins along x = 270 to 730 um, with 0.12 pF of wire. The tree builder reported the
branch at 259.4 ps at the slow corner, within its aim of 0.3 ns. At the slow corner the slews
at the register clock pins were 1.44 to 1.77 times those at the typical corner in this run's
extraction, so a 0.3 ns aim allows up to about 0.21 ns at the typical corner, over the
sign-off's 150 ps. The aim, not the mend, missed the bar.

Fix
---

The gated branches now aim at 0.2 ns (flow setting ``clock_slew_aim``), which keeps the
typical corner under 0.139 ns by the ratio above. The trial with that aim passed ``clocks``
(19 of 19 items); its routed mend did not converge in three passes and left 12 pins over the
0.5 ns slew limit, so the mend now runs up to six passes and stops at the first clean one
(``runs/full5.rst``).
