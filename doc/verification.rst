Verification
============

The top-level testbench ``tical_tb`` drives ``tical`` through its ports alone
and judges it by its outputs and its registers. It is written from the
specification and the interface description, and it reads the reference
model's case files for the one run that is compared bit for bit. Each run is
chosen by a plusarg (``+test=NAME``), ends in ``BENCH PASS`` or
``BENCH FAIL``, and stops on a watchdog after 30 ms of simulated time
(``+limit_us`` changes it). The same sources run in Verilator, as the sign-off
command builds them, and in the simulator.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/tical_tb.sv``
     - clocks, resets, the runs and their checks
   * - ``tb/tical_tb_pkg.sv``
     - register map, input signal, correction formula, pick schedule, taps
       and the bench's interpolation of the delivered reference samples
   * - ``tb/tical_adc_model.sv``
     - the eight sub-ADCs and ``adc_frame``
   * - ``tb/tical_ref_model.sv``
     - the reference converter and ``ref_frame``
   * - ``tb/tical_reg_host.sv``
     - the register-port host and its handshake checks

The bench reads ``tests/cases/taps.hex`` in every run that loads taps and the
open-loop case files in the run ``open`` (their formats are in the README of
that folder). A case file that cannot be read fails the run.

Clocks and resets
-----------------

``clk_core`` runs at the period of the ``+period_ns`` plusarg (9.523 ns).
``clk_ref`` is placed from absolute frame times, 23 rising edges in every 32
core periods (13.249 ns on average), so the two never drift apart. The edge
that captures word 0 of reference frame F lies 6.5 core periods after the
``clk_core`` edge that begins core cycle 32 F, in which ``adc_frame`` is at the
port. ``clk_reg`` runs at
40 ns in the runs ``registers``, ``resets`` (its reset phases) and
``reset_min``, and at 5 ns elsewhere, so that the 3,072 tap words load in
about 50,000 core cycles.

A reset is held for the longer of 8 ``clk_reg`` cycles and 34 core cycles,
which is 324 ns at the nominal clocks. Resets are asserted at core frame
position 12, so that every release falls in mid-frame and the bench knows
which ``adc_frame`` restarts the time base.

Sub-ADC and reference models
----------------------------

The input is a sum of tones below 60 MHz. Sub-ADC k converts sample n at
n T/8 + d_k - c_s 1 ps, where T is the core period, d_k the injected skew and
c_s the ``trim_skew`` code. Its value is (1 + g_k) (x + (b_k - c_b 0.0033 ns^2)
x'') + o_k, rounded to 14 bits with clipping, where x'' is the second
derivative of the input and c_b the ``trim_bw`` code. A positive skew code
therefore advances the sampling instant, and a positive bandwidth code
reduces the coefficient of the second derivative. Word m is converted with
the trim codes present at the port in core cycle m - 13, which is shorter
than the reset value of ``SETTLE``.

The reference converter samples the same input at sub-ADC sample time
(128 i - A)/23 for index i, where A is the programmed ``ALIGN``, and rounds
x/4 to 12 bits with clipping. It records each sample that the block takes in
(from the first ``ref_frame`` after a restart on), with its index and the
stretch of delivery it belongs to.

The injected mismatch of the closed-loop runs is:

.. list-table::
   :header-rows: 1

   * - Sub-channel
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - offset (LSB)
     - 12
     - -9
     - 17
     - -4
     - 6
     - -15
     - 3
     - 10
   * - gain error (%)
     - 0.8
     - -0.6
     - 0.3
     - -0.9
     - 0.5
     - -0.2
     - 0.7
     - -0.4
   * - skew (trim codes)
     - 2
     - -3
     - 1
     - 4
     - -2
     - 0
     - -4
     - 3
   * - bandwidth (trim codes)
     - 1
     - -2
     - 3
     - 0
     - -3
     - 2
     - -1
     - 4

The workload input is 2,800 LSB at 13.7 MHz, 2,300 LSB at 31.3 MHz,
1,700 LSB at 47.9 MHz and 900 LSB at 58.1 MHz. Converged terms must lie
within 2 LSB (32 units) of the offset, within 82 units (0.5%) of
16384/(1 + g_k) for the gain, and within 2 codes for both trims.

Checks in every run
-------------------

* Every snapshot's ``SNAP_LAST_REF`` equals the bench's own interpolation of
  the reference samples it delivered, with the taps it loaded, at the index
  and phase that the pick schedule gives for ``SNAP_LAST_PICK``. A valid
  comparison whose window holds a sample that was never taken in, or
  samples of two stretches of delivery, fails.
* After a history restart, a comparison made more than 8 cycles later on
  samples delivered before it fails.
* Where every pick since the last reload is valid, ``SNAP_COMPARISONS``
  equals ``SNAP_LAST_PICK`` - ``FIRST_PICK`` + 1 in every snapshot. This also
  checks that a snapshot holds one consistent set of counts.
* Every term read is checked for its range and its sign extension, and with
  the terms frozen ``trim_skew`` and ``trim_bw`` equal bits 11:5 and 9:5 of
  the skew and bandwidth terms.
* With the terms frozen, ``cor_data`` equals the correction formula applied
  to ``adc_data`` with the offset and gain read back, at exactly 6 cycles.
* The register host fails a run on an acknowledge that rises without a
  request, one that never comes, or one that does not fall, and on unknown
  read data or an unknown ``reg_ack`` after a reset. The trims must not be
  unknown 3 cycles after core reset, nor ``cor_data`` 12 cycles after it,
  and the trims of a sub-channel move by one code at a time, no sooner than
  13 cycles apart.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 60 28

   * - Run
     - What it checks
     - Figures
   * - ``workload``
     - Closed loop from reset, taps loaded, 60,000 cycles with ``RUN`` at 1.
       All four terms converge. Two snapshots 20,200 cycles apart give the
       comparison interval over at least 10,000 comparisons. The picks from
       ``FIRST_PICK`` to the last snapshot meet all 16 phases of every
       sub-channel. Then ``RUN`` is cleared and ``cor_data`` is checked
       exactly for 256 cycles. This run gives the activity for power.
     - ``comparison_interval_cycles``, ``correction_latency_cycles``
   * - ``taps``
     - Four bit patterns in every tap macro, then every tap word written and
       read back with ``RUN`` at 0, then 9,000 cycles of the closed loop on
       them with the r check. A tap write and a tap read with ``RUN`` at 1
       are acknowledged, set ``TAP_REFUSED``, the read returns 0 and the
       write is dropped.
     -
   * - ``open``
     - The model's open-loop case: taps, settings, streams and the rise of
       ``RUN`` as the case README gives them. r of the snapshot picks, the
       count relation, ``FIRST_PICK`` among the candidates, all 32 final
       terms, the trims and ``cor_data`` for 1,000 cycles.
     -
   * - ``registers``
     - Reset values of every register, reads and ignored writes of unlisted
       addresses, field widths and sign extension, read-only registers,
       term saturation at both ends, trims following written terms, written
       terms in ``cor_data``, ``SNAP_CYCLES`` against ``RUN``, 60 snapshots
       at random phases, 48 term writes while the loop runs, ``STATUS``
       write-one-to-clear, and a refused tap write.
     -
   * - ``resets``
     - After convergence: three register resets during a write in flight,
       each at another phase, with an access in the first ``clk_reg`` cycle
       after release, registers and terms kept. Three reference resets in
       mid-traffic, r checked after realignment. Two core resets with a
       register write pending across the release, trims at 0 in reset, terms
       at reset values, and convergence again.
     -
   * - ``reset_min``
     - From a random start state (``+verilator+rand+reset+2``, or a random
       two-state start in the simulator), all resets together at the minimum
       length, each alone, and each alone in every core cycle of a register
       write (40 offsets for the core and register resets, 6 for the
       reference), with the outcome each may have and an access in the first
       cycle after release.
     -
   * - ``refstop``
     - ``clk_ref`` stops mid-frame for 1,020 core cycles: ``REF_LOST`` is set,
       the terms, the trims and ``SNAP_COMPARISONS`` hold. After the restart
       at a frame edge ``REF_LOST`` clears, ``FIRST_PICK`` follows the
       restart, r is checked, and offset and gain converge.
     -
   * - ``rerun``
     - ``RUN`` cleared after convergence, all taps reloaded at 7/8 of their
       value, ``RUN`` set again. r is checked with the new taps, and the gain
       converges to 7/8 of its former target.
     -
   * - ``overload``
     - After convergence the input is scaled up until about two thirds of the
       samples clip (the run fails outside 0.60 to 0.75). After 12,000 cycles
       offset and gain have moved by at most 16 and 32 units.
     -
   * - ``curvature``
     - Offsets of +10 and -10 LSB on alternating sub-channels, 7,900 LSB at
       5 MHz and 200 LSB at 50 MHz, bandwidth mismatch of up to 4 codes, no
       other mismatch. After 50,000 cycles the bandwidth trims lie within 2
       codes of the injected mismatch.
     -
   * - ``frames``
     - The reference frames are moved one core cycle earlier at a time, over
       16 positions. ``FRAME_ERR`` stays clear at the nominal position and is
       set at one run of 3 to 5 neighbouring positions. Then, in the closed
       loop, a reference reset just after word 0 of a frame: no comparison
       made after the restart uses earlier history, r is checked, and offset
       and gain converge again.
     -

Status
------

The table gives the result of each run on the RTL as it stood when the bench
was last run, in Verilator as the sign-off command builds it and in the
simulator, with the CPU time of the run. The Verilator runs take 26.4 s
together. Every run that fails stays in and is listed in ``tb/pending``.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - Run
     - Verilator
     - Simulator
     - Failing checks
   * - ``workload``
     - fail, 3.0 s
     - fail, 2.5 s
     - r of pick 1033 differs from the delivered samples in Verilator only; no valid comparison after ``SNAP_LAST_PICK`` 11405; no term converges. ``comparison_interval_cycles`` is not printed, ``correction_latency_cycles`` is 6
   * - ``taps``
     - fail, 2.7 s
     - fail, 1.8 s
     - every tap word reads back; ``WINDOW_VALID`` reads 0 while valid comparisons run; no valid comparison after pick 11405
   * - ``open``
     - pass, 2.3 s
     - pass, 1.2 s
     - none
   * - ``registers``
     - fail, 1.7 s
     - fail, 1.4 s
     - no valid comparison after ``RUN`` rises near pick 36,000
   * - ``resets``
     - fail, 3.3 s
     - fail, 2.7 s
     - r differs in Verilator only; offset and gain do not converge
   * - ``reset_min``
     - fail, 0.0 s
     - pass, 1.8 s
     - in Verilator an RTL assertion (``tical_interp`` line 446) fails at 50 ns while every reset is asserted
   * - ``refstop``
     - fail, 2.4 s
     - fail, 2.1 s
     - r differs in Verilator only; offset and gain do not converge after the restart
   * - ``rerun``
     - fail, 4.0 s
     - fail, 2.8 s
     - no valid comparison after ``RUN`` rises again
   * - ``overload``
     - fail, 2.5 s
     - fail, 1.9 s
     - r differs in Verilator only; offset and gain do not converge before the overload, 0.659 of the samples clip
   * - ``curvature``
     - fail, 2.8 s
     - fail, 1.7 s
     - no valid comparison after pick 34200; offsets and bandwidth trims do not converge
   * - ``frames``
     - pass, 2.2 s
     - fail, 1.9 s
     - ``FRAME_ERR`` is set at 4 neighbouring positions in both; offset and gain converge in Verilator and not in the simulator

The comparisons stop because the specification takes a comparison as valid
only while B - F0 is not negative as a 16-bit difference. The reference index
wraps every 65,536 samples (22,795 picks), so that difference turns negative
11,398 picks after each restart of the history and stays so for another
11,398.

Weak and missing checks
-----------------------

* A term write or read in exactly the cycle of an LMS step cannot be placed
  from the ports. The run ``registers`` writes offsets and gains far from
  their values while the loop runs and fails a write that is lost, which a
  collision in about one write in sixteen would show, but the read that
  returns the value before the step is not checked.
* A ``STATUS`` write in the cycle in which a sticky bit is set cannot be
  placed either, and is not checked.
* A write to ``ALIGN``, ``LAG`` or ``STEP`` while ``RUN`` is 1 is not made.
* A reference clock gap shorter than ``TIMEOUT`` that stops after word 22
  and restarts at word 0 of a later frame is not tested.
* ``WINDOW_VALID`` is checked only in the run ``taps``.
* Scan ports are held inactive; ``scan_out`` is not checked.
