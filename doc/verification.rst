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

All three resets are high at time 0 and fall 0.5 ns later, as a power-up
reset does, so that asynchronous resets act from any start state. A reset is
then held for the longer of 8 ``clk_reg`` cycles and 34 core cycles, which is
324 ns at the nominal clocks. A core reset is never released within 0.3 ns of
a ``clk_core`` edge. The bench takes the first ``adc_frame`` at the port in a
core cycle that ends at or after the second ``clk_core`` edge after the
release as the start of the time base, which is the rule of the
specification's section on sample numbering. Most resets are asserted at
core frame position 12, so that the release falls in mid-frame. Two core
resets of the run ``resets`` are released in the cycle of a strobe and in the
cycle before it, where that rule decides between two frames.

The register host drives and samples the port on the falling edge of
``clk_reg``, and the bench reads ``adc_data``, ``cor_data``, the trims and its
own cycle count 1 ps after a ``clk_core`` edge or on the falling edge.
Verilator lets a process woken by a clock edge see the values that the same
edge assigns, and the simulator does not, so a bench that sampled at the edge
ran one ``clk_reg`` cycle apart per access in the two. Both now give the same
simulated time in every run but ``registers``, whose random snapshot gaps
come from each simulator's own random generator.

Sub-ADC and reference models
----------------------------

The input is a sum of tones below 60 MHz. Sub-ADC k converts sample n at
n T/8 + d_k - c_s 1 ps, where T is the core period, d_k the injected skew and
c_s the ``trim_skew`` code. Its value is (1 + g_k) (x + (b_k - c_b 0.0033 ns^2)
x'') + o_k, rounded to 14 bits with clipping, where x'' is the second
derivative of the input and c_b the ``trim_bw`` code. A positive skew code
therefore advances the sampling instant, and a positive bandwidth code
reduces the coefficient of the second derivative. Word m is converted with
the trim codes present at the port in core cycle m - 13, taken in mid-cycle,
which is shorter than the reset value of ``SETTLE``.

The reference converter samples the same input at sub-ADC sample time
(128 i - A)/23 for index i, where A is the programmed ``ALIGN``, and rounds
x/4 to 12 bits with clipping. It records each sample that the block takes in
(from the first ``ref_frame`` after a restart on), with its index and the
stretch of delivery it belongs to. The block numbers a reference frame after
the core frame in which its word 0 arrives. Where a moved ``adc_frame`` puts
that word 0 one core frame later than before, the run says so, and the model
records the samples from that word on one frame (46 indices) higher, as a new
stretch.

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
16384/(1 + g_k) for the gain, and within 2 codes for both trims. Sign-sign
steps leave every term dithering about its converged value, so the run
``curvature`` judges the mean of several reads against the same bounds.

Checks in every run
-------------------

* Every snapshot's ``SNAP_LAST_REF`` equals the bench's own interpolation of
  the reference samples it delivered, with the taps it loaded, at the index
  and phase that the pick schedule gives for ``SNAP_LAST_PICK``. A valid
  comparison whose window holds a sample that was never taken in, or
  samples of two stretches of delivery, fails.
* After a history restart, a comparison made more than 8 cycles later on
  samples delivered before it fails. After a restart at a word 0 numbered two
  above the previous frame, where the bench knows F0, so does such a
  comparison whose window starts below F0.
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
       sub-channel. The update loop is measured and must not exceed 7
       cycles. Then ``RUN`` is cleared and ``cor_data`` is checked exactly
       for 256 cycles. This run gives the activity for power.
     - ``comparison_interval_cycles``, ``update_loop_cycles``,
       ``correction_latency_cycles``
   * - ``taps``
     - Four bit patterns in every tap macro, then every tap word written and
       read back with ``RUN`` at 0, then 9,000 cycles of the closed loop on
       them with the r check. A tap write and a tap read with ``RUN`` at 1
       are acknowledged, set ``TAP_REFUSED``, the read returns 0 and the
       write is dropped. Then a constant input (reference code 1235) and taps
       0, 32 and 40 of every phase rewritten so that the 48 taps sum to
       512 modulo 1024, taps 32 to 39 to 4 modulo 8 and taps 40 to 47 to 0
       modulo 8. Every S then lies exactly on a rounding boundary of r, so a
       sum that is 4 low anywhere changes r, and 1,200 cycles with ``RUN`` at
       1 and every term frozen check r in four snapshots.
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
       terms in ``cor_data``, ``cor_data`` again for six sets of gains whose
       bit pairs take every radix-4 digit in every sub-channel,
       ``SNAP_CYCLES`` while ``RUN`` is 1 and held once it falls, 60 snapshots
       at random phases, 48 term writes while the loop runs, ``STATUS``
       write-one-to-clear, and a refused tap write.
     -
   * - ``resets``
     - After convergence: three register resets during a write in flight,
       each at another phase, with an access in the first ``clk_reg`` cycle
       after release, registers and terms kept. Three reference resets in
       mid-traffic, r checked after realignment. Two core resets with a
       register write pending across the release, released in the cycle of
       an ``adc_frame`` and in the cycle before it, so that r shows which
       strobe started the time base. Trims at 0 in reset, terms at reset
       values, and convergence again.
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
       restart, r is checked, and offset and gain converge. Then ``clk_ref``
       stops again after word 10 for more than ``TIMEOUT`` and resumes whole
       frames later with word 11, so that the word count runs on without a
       break. The words up to the next word 0 must still be dropped: valid
       comparisons resume, ``FIRST_PICK`` follows the second restart, and r
       is checked on the new history.
     -
   * - ``rerun``
     - After convergence ``RUN`` is cleared and set again up to 32
       times, with one snapshot after each rise. The wait before it is
       steered by ``SNAP_COMPARISONS`` until the snapshots have met each
       of the first six comparisons after the refill and checked their
       r. The run fails if one of them is not met. Then ``RUN`` is
       cleared, all taps are reloaded at 7/8 of their value and ``RUN``
       is set again. r is checked with the new taps, and the gain
       converges to 7/8 of its former target. Then ``ALIGN`` is lowered
       by 64 reference samples while running: ``FIRST_PICK`` moves to a
       pick after the write, comparisons go on, and r is checked at the
       new alignment.
     - rises of ``RUN`` to meet the first six comparisons (12 at
       8.695 ns and 15 at 9.523 ns, in the bench checks of runs ``b920`` and
       ``b840``)
   * - ``overload``
     - After convergence the input is scaled up until about two thirds of the
       samples clip (the run fails outside 0.60 to 0.75). After 12,000 cycles
       offset and gain have moved by at most 16 and 32 units.
     -
   * - ``curvature``
     - Offsets of +40 and -40 LSB on alternating sub-channels, which would
       fix the sign of a curvature taken from raw neighbours, 6,800 LSB at
       5 MHz and 1,000 LSB at 50 MHz, bandwidth mismatch of up to 4 codes, no
       other mismatch. After 40,000 cycles the mean of 16 reads of every term,
       1,000 cycles apart, lies within the bounds above. Then ``SETTLE`` is
       set to 255, ``STEP`` to 1122 and the skew mismatch steps to 4 codes of
       alternating sign: after 10,000 cycles the mean of 8 reads of the skew
       trims lies within 2 codes of it.
     -
   * - ``frames``
     - The reference frames are moved one core cycle earlier at a time, over
       16 positions. ``FRAME_ERR`` stays clear at the nominal position and is
       set at one run of 3 to 5 neighbouring positions. Then, in the closed
       loop, a reference reset just after word 0 of a frame: no comparison
       made after the restart uses earlier history, r is checked, and offset
       and gain converge again. From release 2.0.1 the reference frames then
       move later with ``RUN`` at 1, by a pause of ``clk_ref``, so that word 0
       arrives 19 cycles into its core frame and then 30. At 19
       ``FRAME_ERR`` stays clear and at 30 it is set. The frame numbers stay
       those of the core frames, so the history runs on at both: ``FIRST_PICK``
       stays, no pick goes uncompared, ``REF_LOST`` stays clear, r is checked
       in 11 snapshots after each move, offset and gain stay within the
       bounds and the trims move by one code at a time. A write of one to
       ``FRAME_ERR`` between two arrivals clears it, and the next arrival sets
       it again. Then ``adc_frame`` comes early seven times, 13, 15, 17, 9,
       21, 14 and 27 cycles after the last strobe, each in a core frame whose
       number modulo 8 puts a pick in the cycle before the strobe and one in
       the strobe's own cycle. Before each strobe the reference frames are
       moved earlier one core cycle at a time, so that word 0 arrives 5.5
       cycles before the strobe and keeps its frame number. Both picks must be written, numbered and compared in schedule order:
       ``FIRST_PICK`` stays, every pick after the catch-up is compared, and r
       is checked in four snapshots after each strobe. Last, with word 0 at
       12.5 cycles, ``adc_frame`` comes 34 cycles after the last and later 8
       cycles after it, before word 0 of its frame. Each moves the time base
       a frame ahead of the reference, so its next word 0 takes a number two
       above the previous frame's, and the history must restart there with F0
       at 46 fr. A snapshot about 50 cycles after the strobe lands among the
       comparisons whose windows hold the indices that were never written.
       ``FIRST_PICK`` must move to a pick whose window starts at or above F0,
       at most 2 ``LAG`` + 100 picks after the first such pick, and every pick
       from it on is compared, with r checked in three snapshots.
     - word 0 at 19 and 30 cycles into the core frame
   * - ``realign``
     - From release 1.2, in the testbench from release 2.0. Closed loop converged at
       ``ALIGN`` -8192. ``ALIGN`` is raised by 64 reference samples to 0 while
       ``RUN`` is 1 and lowered by 8 samples to -1024 in the next access, at
       most 40 cycles later, while the window still catches up. The reference
       converter moves with the second write. Neither write reloads, so
       ``FIRST_PICK`` keeps the pick it had since ``RUN`` rose. Between 1 and
       2 ``LAG`` + 100 picks go uncompared, then ``SNAP_COMPARISONS`` grows
       with every pick over 30 snapshots, r is checked at the new alignment,
       and offset and gain stay within the bounds. From release 2.0.1 ``ALIGN``
       then spans its whole range. With ``RUN`` at 0, ``LAG`` is set to 48 and
       ``ALIGN`` to -8192, and with ``RUN`` at 1 ``ALIGN`` rises to 8191 and
       falls back to -8192, the converter moving with each write. At a
       ``LAG`` of 24 the samples of a window at 8191 arrive too late, and a
       trial made no valid comparison there. The rise keeps ``FIRST_PICK``
       and leaves 1 to 2 ``LAG`` + 150 picks uncompared
       while the window catches up by 128 samples. The fall reloads, and
       ``FIRST_PICK`` moves to a pick at most 2 ``LAG`` + 150 after the last
       one compared before the write. After each write every pick is
       compared over 9 snapshots with r checked, offset and gain stay within
       the bounds, and the trims move by one code at a time. Then the steps
       are disabled with ``RUN`` still 1: the trims equal the top bits of the
       terms, ``cor_data`` equals the correction formula for 256 cycles at a
       latency of 6, and ``STATUS`` reads ``WINDOW_VALID`` alone. Last,
       ``adc_frame`` and its words come 12 words early twice with ``RUN`` at 1,
       so that word 0 of the reference arrives 19 cycles into its core frame
       and then 31. Each early strobe ends the core frame and skips 6 picks of
       the schedule, and the window catches up. The checks of the moves in
       ``frames`` apply, with between 1 and 2 ``LAG`` + 100 picks uncompared,
       ``FRAME_ERR`` clear after the first move and set after the second.
       Then, with ``RUN`` at 0, ``LAG`` is set to 160, the top of its range,
       and word 0 of the reference is moved to 4 cycles into the core frame,
       the earliest arrival, with ``ALIGN`` still at -8192, so that the
       window's words are the oldest in the history when they are fetched.
       After ``RUN`` rises, 8 snapshots over 1,200 cycles must each find new
       valid comparisons, with the count relation and r checked. Word 0 then
       moves to 2.7 cycles, 0.1 cycles inside the start of the arrival
       window, and every comparison over 1,500 cycles must still be valid.
       There ``adc_frame`` comes early ten times: 3, 1, 7, 2, 4, 5 and 6
       cycles after the last in core frames of 0 modulo 8, where the previous
       frame takes its last pick in its cycle 31 and the new one picks in its
       cycles 0 and 2, and 3, 6 and 2 cycles after the last in frames of 4, 7
       and 3 modulo 8. Word 0 must be popped in the frame before the strobe
       and in the one that the strobe starts, so it is first moved to 1.8
       cycles before the strobe's cycle, which leaves it 30.2 cycles into the
       new frame, and then moved back to 2.7 cycles one core cycle at a time.
       After a further 4 ``LAG`` + 64 cycles ``FIRST_PICK`` must stay, at
       most 2 ``LAG`` + 100 picks may have gone uncompared, and over the next
       3,000 cycles six snapshots must each find new valid comparisons, every
       pick compared and r checked.
     - picks uncompared in the catch-up (47); over the span, 110 on the rise
       and 48 on the fall at 8.695 ns, 109 and 47 at 9.523 ns; 11 after each
       early ``adc_frame`` at 8.695 ns; 189 to 273 after each strobe at 2.7
       cycles with the selector mended (Status)

Update loop
-----------

The specification bounds the loop from the interpolator sum to the offset
and gain at the correction multiplier at 7 cycles. Neither end of that loop
is at a port, so the run ``workload`` measures it from the pick schedule and
``cor_data`` once the terms have converged.

The measurement starts from known terms. The sub-ADC model sets every sample
to 8191 for 2 ``LAG`` + 60 cycles and for the register reads that follow.
Every pick in that stretch is over range and cannot step, so once the picks
before it have been compared the offset and gain of all eight sub-channels
stand still, and they are read through the register port. The input then
returns, and the bench records ``adc_data`` and ``cor_data`` of every cycle
from the start of the stretch to 2 ``LAG`` + 400 cycles after its end.

For every pick j in the record the bench predicts the step. The pick
schedule gives the word m_j and the sub-channel k. The stated latencies
place the sum of the comparison at

    S_j = R_j + 16,  R_j = W_j + 2 LAG + 1,  W_j = m_j + 10 (m_j even) or m_j + 9 (m_j odd)

A pick whose x, x(n-1) or x(n+1) is at an end code, or whose window holds a
reference sample at 2047 or -2048, makes no step. Otherwise e = y - r, where
y is the correction formula applied to the recorded x with the offset and
gain that the bench holds for sub-channel k after the earlier steps, and r
is the bench's own interpolation of the reference samples that it delivered.
For e not 0 the offset and gain step as the LMS table of the specification
gives, with ``STEP`` at its reset value 0x3322, and saturate to their ranges.

The bench then tries every pair of loop lengths L_o and L_g from 0 to 40
cycles. Under a pair, the offset operand of sub-channel k takes the value
stepped by pick j from cycle S_j + L_o on and the gain operand from cycle
S_j + L_g on. Word m is corrected with the offset operand of cycle m + 1 and
the gain operand of cycle m + 2 and leaves in cycle m + 6. A pair fits when
every word from 8 cycles before the input returns to the end of the record,
on all eight sub-channels, equals ``cor_data``. Exactly one pair must fit,
and ``FIGURE update_loop_cycles`` is the larger of its two lengths. A run in
which no pair fits, or more than one, fails. The run fails with
``update loop of N cycles from the interpolator sum to the correction
operands, above 7`` when the figure exceeds 7.

The figure relies on these stated latencies: the pick schedule, the write
cycle W_j of the selector, R_j = W_j + 2 ``LAG`` + 1 and the sum in R + 16
from the comparison pipeline, and the use of the offset operand in m + 1 and
of the gain operand in m + 2 with the output in m + 6 from the correction
path. The same run checks the correction latency of 6 separately. The
prediction of the steps relies on every comparison reading terms that hold
all earlier steps of its sub-channel, which the specification derives from
the terms being read in R + 12.

Note that the sum itself is not visible at the ports. The figure is the
measured delay from the pick's word to the operand, less the stated 2
``LAG`` + 26 or 27 cycles from the word to the sum, so a register added
anywhere between the pick and the operands raises it by one. A step that the
design makes differently from the prediction, lost, added or of the wrong
sign, leaves no pair that fits, so the measurement also checks every offset
and gain step in the record.

In the run ``workload`` of the sign-off command's bench check (``signoff run
signoff/tical.toml --only bench``) the bench predicted 180 steps, exactly one
pair fitted all 3,608 words, with an offset loop and a gain loop of 4 cycles
each, and the figure is 4.

A lengthened loop is tried by ``make bench-loop``. It copies ``rtl/`` into
``build/loop``, adds transport registers in front of the operand registers
of the correction path from ``tests/loop/transport_stage.patch``, and runs
the workload on the RTL as it stands, with one added stage and with four.

.. list-table::
   :header-rows: 1

   * - Build
     - ``update_loop_cycles``
     - Run
   * - RTL as it stands
     - 4
     - pass
   * - one added stage
     - 5
     - pass
   * - four added stages
     - 8
     - fail

The run with four added stages fails with::

  ERROR 1112574.5 ns: update loop of 8 cycles from the interpolator sum to the correction operands, above 7
  BENCH FAIL

The target passes only when the figure grows by exactly the number of added
stages, the run with one stage passes, and the run with four fails on this
check alone.

Status
------

The table gives the result of each run on the RTL of commit f5a7e79, the last
that changed it, in Verilator as the sign-off command builds it
(``signoff run signoff/tical.toml --only design,bench``) and in the
simulator. Verilator times are the CPU time of the run, 23.3 s for all eleven
together. The run ``realign`` came with release 1.2 and is among the bench's
runs from release 2.0, whose RTL changes only the interpolator's assertion;
every run passes on it in Verilator and the simulator at both grades' periods
(8.695 and 9.523 ns), and ``signoff run --only design,bench`` passes for
``signoff/tical.toml`` and ``signoff/tical920.toml``. Simulator times are the wall time of its compile and run. Every run
that fails stays in and is listed in ``signoff/pending``, which names no testbench run at present.

Release 2.0.1 changes the testbench and the interpolator's assertion, not
the logic. The runs ``frames``, ``realign`` and ``rerun`` take the strobe
moves, the span of ``ALIGN`` and the refill snapshots described under Runs
and Mutants. All twelve runs pass in Verilator at both periods with the
corrected assertion (sign-off runs ``f920`` and ``f840``, ``--only
design,bench,coverage``) and in the simulator at both periods, ``reset_min``
from a random two-state start. Line and branch coverage stay at 99.75% and
98.72% at both periods. The extended runs take more simulated time, as the
table below gives for ``frames`` and ``realign`` before the moves of
``adc_frame`` joined ``realign``. CPU time on this machine varies by up to a
factor of two from one run to the next, even for runs that did not change,
so the least of five runs of each on one core is given. Over both runs it
rose by 0.53 s at 8.695 ns and 0.62 s at 9.523 ns. The bench as a whole took
38.5 s before and 53.0 s after in one pair of sign-off bench runs side by
side on four cores each, where a run that did not change (``taps``) also
took 3.4 s before and 7.0 s after, and the least of three runs on one core
of ``curvature``, which did not change, rose by 9% (3.41 to 3.73 s), 3 points
of it from the assertion. The release run gives the bench's time at both
grades: 35.4 s at 920 MS/s and 37.5 s at 840 MS/s for the twelve runs
together (run ``release-2.0.1``).

Release 2.1 mends three faults of the RTL (review cases 42 to 44) and adds
their checks to ``frames`` and ``realign`` (below) and to the 12-lane
simulation (``tests/lanes12/README.rst``). All twelve runs pass on the
mended RTL in Verilator and in the simulator at both periods, and the
unchanged testbench of release 2.0.1 passes on it too. ``frames`` fails on
release 2.0.1's RTL with 50 errors at both periods, as given under Runs. In
the sign-off command's bench on 7 cores beside the flow, the twelve runs
took 31.6 s together at 8.695 ns, and line and branch coverage were 99.51%
and 98.45% (run ``b920``); the release run gives both grades' figures
(``runs/release-2.1.rst``).

.. list-table::
   :header-rows: 1

   * - Run
     - Period (ns)
     - Simulated time, 2.0 to 2.0.1 (us)
     - Least CPU time of five, 2.0 to 2.0.1 (s)
   * - ``frames``
     - 8.695
     - 768.2 to 827.3
     - 2.28 to 2.39
   * - ``realign``
     - 8.695
     - 739.0 to 815.5
     - 2.13 to 2.55
   * - ``frames``
     - 9.523
     - 823.2 to 886.6
     - 2.29 to 2.55
   * - ``realign``
     - 9.523
     - 791.9 to 873.8
     - 2.16 to 2.52

The moves of ``adc_frame`` first ran in ``frames`` behind a plusarg and
failed on the interpolator's assertion, at 769,566 ns at 8.695 ns and at
824,866 ns at 9.523 ns, in the first comparison after the first move::

  %Error: tical_interp.sv:464: Assertion failed in tical_tb.dut.u_interp.settled_window_advance: 'assert' failed.

The early strobe restarts the frame count, the schedule skips 6 picks, and
the next comparison's window base lies about 17 reference samples further
on than the schedule's step of 2 to 18 sub-ADC samples allows. The window is
then full and at its base, and the assertion held every such comparison to
the schedule's step. Word 0 of the reference arrives 19 cycles into the core
frame, inside the window of the integration notes, so the input is one that the interface description
allows. On a copy of the RTL without the assertion the run passed at both
periods, with 12 and 13 picks uncompared while the window caught up, and the
simulator, which goes on after a failed assertion, passed every check of the
bench. A write of ``LAG`` from 24 to 32 with ``RUN`` at 1, tried in a copy of
the bench only, fired the assertion as well, since it moves the read index.
The logic meets the specification in both cases, so the assertion was
corrected and the logic left as it was. The assertion now holds a
comparison to the schedule's step only where its pick and the one before it
are successive writes and the time base has run without a jump for the
history's whole depth (256 picks of T cycles and 32 cycles of pipeline),
which the position 32 f + c shows by having moved by exactly that many
cycles. ``make assertion-bad`` still stops on the assertion with both of its
faults, at 590,943 ns as before, and synthesis of the corrected RTL gives
the release 2.0 netlist byte for byte. The moves of ``adc_frame`` then went
into ``realign``, which ends in the closed loop at the nominal reference
offset, and pass there at both periods.

Each new check was seen to fail on a copy of the RTL with one or two faults
put in, run with the whole bench (``signoff run signoff/tical920.toml --only
design,bench`` in the copy):

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Fault
     - Run
     - First failing line of the new checks
   * - ``FRAME_ERR`` set at c above 17 instead of 29
     - ``frames``
     - ``FRAME_ERR after a slip of 12 cycles: expected 0 (0000000000000000), read 1 (0000000000000001)``
   * - window reloads on an advance above 100 samples instead of 256
     - ``realign``
     - ``FIRST_PICK after ALIGN rose to 8191: expected 14799 (00000000000039cf), read 15644 (0000000000003d1c)``
   * - ``FRAME_ERR`` never set
     - ``frames``
     - ``FRAME_ERR after a slip of 11 cycles: expected 1 (0000000000000001), read 0 (0000000000000000)``
   * - ``ALIGN`` writes ignored while ``RUN`` is 1
     - ``realign``
     - ``0 picks not compared after ALIGN moved to 8191``, then r of every snapshot and offset and gain out of bounds at 8191
   * - ``FRAME_ERR`` not cleared by a write of one
     - ``frames``
     - ``FRAME_ERR written with one before the next arrival: expected 0 (0000000000000000), read 1 (0000000000000001)``
   * - ``WINDOW_VALID`` read as 0
     - ``realign``
     - ``STATUS after the span of ALIGN: expected 8 (0000000000000008), read 0 (0000000000000000)``
   * - reference timeout after 8 cycles without a word instead of ``TIMEOUT``
     - ``frames``
     - ``FIRST_PICK after a slip of 12 cycles: expected 10406 (00000000000028a6), read 14457 (0000000000003879)``, then ``SNAP_COMPARISONS`` in every snapshot

The first two faults were put in one copy, and so were the next two and the
two after them. The fault in the window and the timeout fail only the
extended runs. The others also fail older checks of ``frames``,
``realign``, ``rerun`` or ``taps``.

The early strobes and the frame jumps of ``frames`` fail on the RTL of
release 2.0.1 at both periods, with the same 50 errors in Verilator and the
simulator. After the first early strobe
(13 cycles after the last, in a core frame of 1 modulo 8) the block numbers
its picks one below the schedule, so r fails in every later snapshot (at
9.523 ns)::

  ERROR 893563.7 ns: r of pick 17857 (phase 93, base 134695): expected -14993, read 20030

Each strobe alone, tried in a copy of the bench only, fails the same way at
15, 17, 9, 21 and 27 cycles after the last, and passes at 14 cycles (core
frame 7 modulo 8). Neither frame jump restarts the history. Alone, the
strobe 34 cycles after the last gives::

  ERROR 890228.7 ns: pick 17682, compared in cycle 35451, has its window at 134165, below F0 134274 of the restart in cycle 35434
  ERROR 890228.7 ns: pick 17682, compared in cycle 35451, used history from before the restart in cycle 35434
  ERROR 892393.7 ns: FIRST_PICK 10390 kept after adc_frame 34 cycles after the last, so the history did not restart

The run at ``LAG`` 160 in ``realign`` passes on release 2.0.1. On a copy of
the RTL that takes a history read 470 or more samples behind the head as
overwritten and the comparison that uses it as invalid, it fails with
``no valid comparison since RUN rose`` in every snapshot.

The early strobes at 2.7 cycles joined ``realign`` after release 2.1, and
``realign`` now fails on its RTL at both periods, with 42 errors at 9.523 ns
and 43 at 8.695 ns, the same lines in Verilator and the simulator. Every
check before the strobes passes, and every comparison at 2.7 cycles before
the first strobe is valid. After each of the seven strobes in frames of 0
modulo 8 only 56 to 57% of the picks are compared in the six snapshots, and
each snapshot fails its count, the first at 9.523 ns with::

  ERROR 1002838.7 ns: SNAP_COMPARISONS against SNAP_LAST_PICK 25554 after adc_frame 3 cycles after the last: expected 2727 (0000000000000aa7), read 2617 (0000000000000a39)

At 8.695 ns the strobe 1 cycle after the last also leaves more picks
uncompared in the catch-up than the bound allows::

  ERROR 971548.7 ns: 461 picks not compared after adc_frame 1 cycles after the last

r is right in every snapshot, and the strobes in frames of 4, 7 and 3 modulo
8 pass. On the RTL of release 2.2, whose selector writes a waiting pick in
the next cycle without a write, all twelve runs pass at both periods in
Verilator and the simulator. The 189 to 273 picks left uncompared there after
each strobe are read back from about 150 to 450 cycles after it, as
snapshots every 94 cycles showed in a copy of the bench. They are picks in
flight at the strobe and the first after it. Once the converter is back at
2.7 cycles the head stands about 40 samples further on, so the windows of the
picks taken before the strobe lie too far below it, and the window then
catches up. The 12-lane simulation has the same strobes at ``LAG`` 76
(``tests/lanes12/README.rst``), and they pass on release 2.1 and 2.2.

``make selector-strobes`` runs the selector alone at both lane counts under
``adc_frame`` strobes 1 to 31 cycles after the last at each frame position
modulo 8, 248 strobes a lane count, each followed by 12 regular frames, with
``LAG`` 20. Every pick taken 32 or more cycles after a strobe must be
written in the cycle that regular strobes give it, and a strobe may cost at
most two reads at 24 lanes and one at 12 (Specification, Selector). On the
RTL of release 2.2 it passes with at most 2 and 1 reads lost and no pick off
its cycle. ``make selector-strobes-bad`` applies
``tests/selector/waiting_pick.patch``, the waiting-pick rule of release 2.1,
to a copy of the RTL, and the check fails at 24 lanes::

  ERROR: pick 786, taken 33 cycles after the strobe, written 2 cycles off its regular write cycle

with 2,814 picks written 2 cycles late; at 12 lanes that rule passes the
check. The bench reads the selector's own pick and write strobes, so it
checks the write cycles against the schedule that the selector keeps, not
against an independent model of the time base.

The strobes add 463 us of simulated time to ``realign`` at 9.523 ns (963 to
1,425 us) and 436 us at 8.695 ns (898 to 1,333 us), 3.8% of the twelve runs'
12,142 us and 11,351 us before.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Run
     - Verilator
     - Simulator
     - Figures
   * - ``workload``
     - pass, 4.3 s
     - pass, 2.5 s, before the update loop measurement
     - ``comparison_interval_cycles`` 2.000, ``update_loop_cycles`` 4,
       ``correction_latency_cycles`` 6
   * - ``taps``
     - pass, 2.3 s
     - pass, 2.1 s
     - 
   * - ``open``
     - pass, 2.0 s
     - pass, 1.6 s
     - 
   * - ``registers``
     - pass, 1.5 s
     - pass, 1.7 s
     - 
   * - ``resets``
     - pass, 2.9 s
     - pass, 2.3 s
     - 
   * - ``reset_min``
     - pass, 0.2 s
     - pass, 2.3 s
     - 
   * - ``refstop``
     - pass, 2.0 s
     - pass, 2.2 s
     - 
   * - ``rerun``
     - pass, 3.1 s
     - pass, 2.5 s
     - 
   * - ``overload``
     - pass, 2.0 s
     - pass, 1.6 s
     - 
   * - ``curvature``
     - pass, 2.8 s
     - pass, 2.1 s
     - 
   * - ``frames``
     - pass, 1.8 s; from release 2.0.1 pass, 2.4 s at 8.695 ns (2.6 s at 9.523 ns)
     - pass, 1.7 s; from release 2.0.1 pass, 1.8 s at 8.695 ns, and pass at 9.523 ns
     - from release 2.0.1, 68 r comparisons, 305 checks
   * - ``realign``
     - pass, 1.7 s at 8.695 ns (1.5 s at 9.523 ns); on the RTL of release 1.1 it fails the interpolator's assertion at 712,894 ns; from release 2.0.1 pass, 2.6 s at 8.695 ns (2.5 s at 9.523 ns); with the strobes at 2.7 cycles it fails on release 2.1 (Status above)
     - pass, 1 s at 8.695 ns (1.7 s at 9.523 ns); from release 2.0.1 pass, 2.1 s at 8.695 ns, and pass at 9.523 ns; with the strobes at 2.7 cycles it fails on release 2.1
     - 47 picks uncompared in the catch-up, 39 r comparisons, 207 checks; from release 2.0.1, 110 and 48 picks uncompared on the rise and fall over the span (109 and 47 at 9.523 ns), 64 r comparisons, 420 checks

The whole sign-off run ``full1`` (commit 0414623, RTL of commit e30baf9) gives
for coverage and mutants:

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Bar
   * - lines covered
     - 99.75% (810 of 812)
     - 90%
   * - branches covered
     - 98.72% (309 of 313)
     - 90%
   * - mutants caught, all modules
     - 86.7% (26 of 30)
     - 85%
   * - mutants caught, control logic
     - 75.0% (15 of 20)
     - 70%

The lines and branches left are the default item of the register-port state
machine, which no state code reaches, the arm of the configuration registers
that is clocked while no write is made, the scan-mode arm of the reset
synchronizers, and a carry of the schedule's frame base that the pick
schedule at 24 lanes never produces.

Mutants
-------

The draw on the RTL of commit c63f7f3 (run ``full4-bench``) gives the figures below; the whole
sign-off run ``full5`` drew the same mutants and left the same seven survivors. The first draw after the clock
gates per adder tree node and window group (RTL of commit c4c03e2) left 24 of
30 and 12 of 20 caught. Commit c63f7f3 moved the tree nodes and window
positions into registers of their own, which replaced the survivor in the
adder tree and two of the window's mutants with new draws.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (RTL c4c03e2)
     - After (RTL c63f7f3, run ``full4-bench``)
     - Bar
   * - mutants caught, all modules
     - 80.0% (24 of 30)
     - 90.0% (27 of 30)
     - 85%
   * - mutants caught, control logic
     - 60.0% (12 of 20)
     - 80.0% (16 of 20)
     - 70%

Release 1.2 draws the mutants again on the patched copy (``build/eco1/source``)
in the ECO's sign-off run ``eco1``. The draw is the same, and the run
``realign`` catches the ``far5`` survivor (the test inverted for negative
advances, ``tical_interp`` line 177): the lowering of ``ALIGN`` during the
catch-up meets a window that is still behind its base, which the original
absorbs and the mutant reloads, so ``FIRST_PICK`` moves from the pick of the
rise of ``RUN`` to one after the write. The control logic figure rises to
85.0% (17 of 20), and six survivors remain, those in the table below.

The second stop of ``refstop`` catches ``locked`` stuck at 1 (``tical_reffe``
line 161). Without the clear of ``locked`` at the timeout, the word after the
stop is taken as the successor of the last one and written at the old frame
base, and the word 0 that follows starts no fresh base, so no comparison is
valid again. The boundary taps of ``taps`` catch a lost low bit of a sum in
the adder tree, as ``gen_level[3].gen_node[2].total[2]`` stuck at 0 was in
the draw on commit c4c03e2, with every snapshot reading r one below the
bench's value. That mutant is not part of the present draw. The other gains
come from the new draws in the adder tree and the window, from three mutants
that the command proved equivalent and replaced (the term clock gate held
open, ``word_live`` in ``frame_cycle`` and ``rd_pend`` stuck at 1), from the
inverted tap address bit, which it set aside, and from the term clock gate
that no longer opens in reset (``tical_lms`` line 257). The run
``reset_min`` catches that one: from a random start the synchronized core
reset can already be low, so the term registers see no falling reset edge
and load their reset values only through the gate.

Release 2.0 draws the mutants on the 2.0 RTL in both grades' sign-off runs,
each with the bench at its grade's period. At 840 MS/s the draw catches 27 of
30 and 17 of 20 in control logic, as release 1.2. At 920 MS/s it catches 26
of 30: ``u_interp.u_window.gen_position[15].value[7]`` inverted
(``tical_window`` line 143), which the 840 MS/s runs catch, survives, since
the register port's accesses at 40 ns land on other core cycles at the
faster core clock and no r comparison meets the bad position. The window is
no changed unit, both figures meet the bars (26 and 14), and the locked
testbench takes no new run, so the survivor is listed here and in the README
and not in ``signoff/pending``. ``fresh_gap`` bit 12 stuck at 0 lies in
``tical_interp``, whose assertion changed, and survives as in release 1.2;
it is equivalent (below), so no check can catch it.

Release 2.0.1 adds the refill snapshots to the run ``rerun`` and draws the
mutants again on the unchanged 2.0 RTL, in the runs ``m840`` and ``m920``
(``signoff run --only mutants`` of each grade).

The register of window position 15 loads its own output while the window
stands, so with bit 7 of its output inverted a sample that stands there
flips back in every cycle. Once the window is aligned it moves in the cycle
after each comparison and stands in the other, so every sample leaves
position 15 right and every comparison reads it right. During the refill
after a reload the window moves two samples in every cycle for about 100
cycles, and each sample that lands on position 15 leaves it with bit 7
inverted. Positions 0 to 14 hold such samples until the window has turned
over, which takes the first five or six comparisons after the refill. No
run aimed a snapshot there. At 840 MS/s one snapshot of ``resets`` after a
reference reset and its refill met one of them by chance (r of pick 19209
read 17575, expected 17564, at 880,921 ns). At 920 MS/s the 40 ns accesses
before it end on other core cycles, and none did.

The refill snapshots aim at those comparisons wherever the accesses land.
Every rise of ``RUN`` reloads the window and is followed by one snapshot,
and the wait before the next one is corrected from the
``SNAP_COMPARISONS`` that it read, until comparisons 1 to 6 after the
refill have each been met and their r checked. On a copy of the RTL with
that bit inverted by hand the run fails at 8.695 and 9.523 ns with 4 and 5
of its r checks wrong, and also at 8.8, 8.9, 9.1, 9.3 and 9.4 ns (1 to 6
wrong). On the RTL it passes at both periods.

.. list-table::
   :header-rows: 1

   * - Figure
     - 840 MS/s, release 2.0
     - 840 MS/s, run ``m840``
     - 920 MS/s, release 2.0
     - 920 MS/s, run ``m920``
     - Bar
   * - mutants caught, all modules
     - 90.0% (27 of 30)
     - 90.0% (27 of 30)
     - 86.7% (26 of 30)
     - 90.0% (27 of 30)
     - 85% (26 of 30)
   * - mutants caught, control logic
     - 85.0% (17 of 20)
     - 85.0% (17 of 20)
     - 85.0% (17 of 20)
     - 85.0% (17 of 20)
     - 70% (14 of 20)

In ``m920`` the run ``rerun`` catches the window mutant, with four of the
refill snapshots wrong::

  ERROR 632108.7 ns: r of pick 8568 (phase 89, base 104284): expected 675, read 681

In ``m840`` the run ``resets`` still catches it first, as in release 2.0.
The release run ``release-2.0.1`` drew the mutants of both configurations on
the final testbench and the corrected assertion and caught 27 of 30 and 17 of
20 at both grades, with the same six survivors.
Both draws are the same as release 2.0's, and the six survivors below
remain in both. None is proved, since the command replaced none of them,
and the reasons come from reading the RTL. Each ran through all twelve runs
of the bench in both draws, the refill snapshots among them, and survived.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Survivor
     - Reason
   * - ``!data_drop`` stuck at 1 (``tical_staging`` line 124)
     - equivalent. The second sample of a dropped word is written into the
       entry just above the fill level, and the window never moves by more
       than the staged count, so that entry is written again or shifted out
       before it is taken.
   * - history write select always on (``tical_ram_dp`` line 13)
     - not observable at legal inputs. Between pops the macro writes the
       last popped word again at the address of its frame. For a word 0
       that address follows the time base's frame number, so the write
       lands on the next frame's word 0 only if that word 0 was popped in
       core frame cycle 31, which lies outside the arrival window of 4 to
       27 that the integration must keep. Even then the entry lies 23 words
       ahead of the head, and it is written again when that frame's word 0
       arrives. A window reaches it through the 256-word ring before that
       only with ``LAG`` near 160. A popped word that is not accepted comes
       before the time base starts, during a clear or after a restart, all
       before the fresh base is set, so its address is written again before
       any read. Only the sweep of ``frames`` pops word 0 outside cycles 2
       to 29, and it does so with ``RUN`` at 0.
   * - ``fresh_gap`` bit 12 stuck at 0 (``tical_interp`` line 165)
     - equivalent. ``fresh_gap`` feeds only the test ``fresh_gap >= 0``,
       which reads its sign bit alone.
   * - ``pending`` stuck at 0 as the condition of the window's update
       (``tical_window`` line 111)
     - equivalent. While the window waits, its distance, fill and move
       stand at their flush values of 0, and the update gives 0 again from
       them. A comparison in that time reloads or flushes, which takes
       precedence over the update.
   * - ``word_f == 0`` stuck at 0 (``tical_sel`` line 134)
     - equivalent at 24 lanes. The frame slot wraps every 8 frames, and the
       frame number wraps at 65,536, a multiple of 8, so the other term of
       ``base_wrap`` already holds. No run reaches the wrap, which comes
       after 2,097,152 core cycles.
   * - FIFO clear ignores the core reset (``tical_reffe`` line 77)
     - not observable at the ports. The only word that the clear would drop
       and the time base would still accept is word 0 of the first frame
       after release, which sets the fresh base one frame earlier. The
       reload after every core reset refills the window at two samples a
       cycle for about 100 cycles, in which the window bases move past that
       frame, so no valid comparison can use it. Only ``FIRST_PICK`` moves,
       and the specification does not fix the refill time. A run in
       ``frames`` that releases the core reset half a cycle before a strobe,
       with word 0 of that frame pushed during the clear, was tried and did
       not fail on the mutant.

Release 2.1 changes the RTL, so the draw is new. In the whole sign-off run
of the release 2.1 layout at 920 MS/s (run m5-die) it caught 28 of 30
(93.3%, two hung runs counted as caught, two others proved equivalent and
one set aside) and 15 of 20 in control logic (75.0%, two proved
equivalent), over the bars of 26 and 14. The release run gives both grades'
draws (``runs/release-2.1.rst``). Seven survive. Four are those of the table
above (the history write select, ``fresh_gap`` bit 12, ``pending`` in the
window's update and ``word_f == 0``), one is the FIFO clear that ignores the
core reset, above too, and two are new. None is proved, and the reasons come
from reading the RTL:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Survivor
     - Reason
   * - ``locked`` stuck at 1 (``tical_reffe`` line 163)
     - not observable at legal inputs since the frame number test of release
       2.1. The clear of ``locked`` at a timeout let the first word 0 after
       a stop start a fresh base, which the second stop of ``refstop``
       checked. That word 0 now takes a frame number at least eight above
       the last, since the timeout is 256 cycles, so the frame number test
       restarts the history and starts the base with ``locked`` held at 1 as
       well. After reset the first word popped is a word 0 that does not
       follow word 0, which restarts it too.
   * - ``head_gap`` bit 15 stuck at 0 in the staging's request (``tical_staging``
       line 56)
     - not observable in any valid comparison. The mutant lets the staging
       read words beyond the head. Such a read has a gap of at least 32,768 as
       an unsigned number, so it is marked as read too late, and no
       comparison whose window holds the word is valid. The staging reads
       past the head only where a window base lies beyond it, which happens
       with ``LAG`` under its least value, where no comparison is valid
       either.

Release 2.2 changes the selector, so the draw is new again. In the whole
sign-off runs of the release 2.2 layout in the workspace (``full920`` and
``full840``) it caught 28 of 30 (93.3%) and 15 of 20 in control logic
(75.0%) at both grades, and the seven survivors are the same as release
2.1's, with the same reasons. The draw put no mutant into the selector's
new waiting-pick logic (``queue_late`` and the crowded write); the bad input
of ``make selector-strobes`` takes the rule back to release 2.1's, and only
the checks named above test it.

Checks on bad inputs
--------------------

Each of the project's own checks has a make target named after it with
``-bad`` added. The target copies the check's real input into a folder of its
own under ``build/checks``, puts one fault into the copy, runs the check on it
and passes only when the check fails with the expected line, which it prints.
``make checks-bad`` runs them all and names every one that did not fail. The
real inputs are never written.

On release 2.2's layout in the workspace, with the parasitics of the whole
920 MS/s sign-off run ``full920`` (``make checks-bad
PARASITICS_RUN=build/signoff/full920 SIGNOFF_OUT=build/signoff/full920``),
all 16 checks failed on their bad inputs, ``selector-strobes-bad`` and both
inputs of ``capture-sim-bad`` among them. The early ``clk_reg`` edge fails
the capture cycle check at ``u_regs.u_req_sync.meta`` (unloaded 0, expected
1), since the pattern now loads the register port's request as set and its
acknowledge as seen.

On release 2.0.1, in the clone of its release run after ``make signoff``
(commit f067632, the same layout), ``make checks-bad GRADE=920`` passed: all
15 checks failed on their bad inputs, ``capture-sim-bad`` (swapped scan
inputs and an early ``clk_reg``) and ``assertion-bad`` on the corrected
assertion among them.

On release 2.0's layout (run g12, final DEF sha256 c2b5490f...) ``make
checks-bad GRADE=920`` ran again with the parasitics of g12's sign-off runs in a
copy of the checkout whose RTL still held commit 745ff47's assertion. Every bad
input failed its check, the new ``grade-design-bad`` (a ``design920.json``
whose bench list has drifted from ``design.json``) and the third case of
``ref-timing-bad`` (a converter 1 ns earlier than the published window) among
them, but for ``assertion-bad``: there the older bound let the fault behind the
schedule pass, as the target is meant to show. ``make assertion-bad`` on the
2.0 RTL passed, with both faults firing ``settled_window_advance`` at
590,943 ns. The table below is the earlier record.

The routed inputs were those of run f5-mend: the final and routed DEF, the
ECO stage's parasitics, the parasitics of the sign-off run ``full5`` and the
final netlist (final DEF sha256 9d232f7d...), and the port comparison ran on a
sky130 record of the workload on that final netlist (117,583 core cycles and
215 register reads). The table gives one run of ``make checks-bad
SIGNOFF_OUT=build/signoff/full5 PARASITICS_RUN=build/signoff/full5`` on five
cores, which took about 8 minutes. An earlier run on the inputs of ``full3``
failed in every check as well; the equivalence lines below give both where
they differ in kind.

.. list-table::
   :header-rows: 1
   :widths: 14 30 40 16

   * - Check
     - Bad input
     - Failing line
     - Target
   * - floorplan
     - placed DEF with ``cor_data[0]`` moved to the north edge
     - ``FAIL  pin cor_data[0]: on the north edge at (1831.95, 1308.075), not south over the slice``
     - ``check-bad``
   * - clock insertion and skew
     - final DEF with the clock pin of ``u_lms.trim_skew[0]`` moved onto the ``clk_core`` port net, ahead of the tree
     - ``FAIL  skew      4.147, at most 0.7`` (earliest 0.162 ns at that pin)
     - ``clock-report-bad``
   * - utilization
     - routed DEF with the first SRAM macro unplaced
     - ``FAIL  ../checks/utilization_bad utilization 60.5%, cells 830333 um2, macros 2669976 um2, core 5790343 um2, 1 unplaced``
     - ``utilization-bad``
   * - scan shift
     - final netlist with the scan input of ``u_lms.trim_skew[10]`` tied low
     - ``chain 0: 0 chain elements follow u_lms.gen_term[1].skew_value[8]$_DFFE_PP0P_, so the chain is broken there``, and in the simulation ``scan shift: FAIL, 1 of 16 chains``
     - ``scan-sim-bad``
   * - four-state reset
     - final netlist with the reset pin of ``u_lms.gen_term[0].skew_value[5]`` tied inactive
     - ``unknown control output: reg_ack 0 trim_skew 0000000000000X trim_bw 0000000000 scan_out 0000000000000000``
     - ``xprop-bad``
   * - four-state reset
     - final netlist with the reset pin of ``u_regs_port.reg_ack`` tied inactive
     - ``unknown control output before the first clock edge: reg_ack x trim_skew 00000000000000 trim_bw 0000000000``
     - ``xprop-bad``
   * - four-state reset
     - final netlist with the reset pin of ``u_lms.trim_skew[0]`` tied inactive
     - ``unknown control output before the first clock edge: reg_ack 0 trim_skew 0000000000000X trim_bw 0000000000``
     - ``xprop-bad``
   * - port comparison
     - sky130 record with bit 0 of ``cor_data`` flipped in core cycle 1000
     - ``PORT COMPARE FAIL: 1 lines differ``
     - ``port-compare-bad``
   * - port isolation
     - synthesis file list with ``rtl/ihp/tical_ram_sp.sv`` in place of the sky130 wrapper
     - ``rtl/ihp/tical_ram_sp.sv: listed source lies in the IHP kit or the IHP sources`` (4 findings)
     - ``port-isolation-bad``
   * - reference port timing
     - sign-off's parasitics with 5 pF added at the ``ref_data[0]`` pin, at both corners
     - ``the window is empty`` (stable by -5.101 ns at ss_100C_1v60)
     - ``ref-timing-bad``
   * - reference port timing
     - a slow-corner parasitics file that does not exist
     - ``Error: ref_timing.tcl, 47 cannot read file build/checks/ref_bad/missing.spef.``
     - ``ref-timing-bad``
   * - direct equivalence
     - final netlist with its first ``nand2_1`` made a ``nor2_1``, 600 s budget
     - ``equivalence: FAIL in 69 s, not equivalent (exit 1)``
     - ``equiv-bad``
   * - equivalence, second step of the chain
     - the same netlist, 3,600 s budget
     - ``netlist equivalence: FAIL in 4 s, not equivalent (exit 1)``; on the netlist of ``full3``, with its clock gate copies, ``FAIL in 46 s, no answer within the budget (exit 2)``
     - ``equiv-chain-bad``
   * - parasitics of the checked layout
     - final DEF with one wire segment moved from met1 to met2, against the parasitics of ``full5``
     - ``parasitics: FAIL, build/signoff/full5/parasitics/ss_100C_1v60.spef was extracted from build/flow/final/tical.def 9d232f7d6a99, not from build/checks/parasitics_bad/tical.def aa267e9f5aa3``
     - ``parasitics-bad``

In its first run the four-state reset check passed the two bad inputs with
the reset of ``reg_ack``'s and ``trim_skew[0]``'s registers tied off. Those
registers take their next state from registers that are reset, and every
clock runs during the reset, so a copy without its reset is known from the
first clock edge in reset, and the check sampled the outputs only after the
release. The testbench now starts the resets with a falling edge and
requires every control output to be known before the first clock edge, and
all three bad inputs fail (the lines above are from that run).

The direct proof of the final netlist of run ``full3``, with its clock gate
copies, gave no answer, but the changed netlist got a verdict of not
equivalent, with a difference at ``trim_skew[28]`` and the changed cell named
as the suspect. On that netlist the second step of the chain failed with no
answer, not with a verdict, after 46 s. On the netlist of f5-mend, which
copies no gate, both give the verdict.

The reference port timing fails only on an empty window. With 2 pF at the
``ref_data[0]`` pin instead of 5 pF (``make ref-timing-bad REF_BAD_LOAD=2``,
which then fails), ``ref_data[0]`` must be stable by 5.888 ns, 0.112 ns
inside the 6.0 ns input delay that the check itself applies, and the check
passes. The utilization check fails only on an unplaced instance or an empty
core, and sets no bound on the utilization, which the floorplan check holds
to 70% on the placed layout.

Weak and missing checks
-----------------------

* The capture cycle check catches a ``clk_reg`` capture edge half a period
  early only at the request synchronizer, whose input the pattern sets to
  change; an early ``clk_ref`` edge is not among its bad inputs.
* The mark of a history read (505 samples behind the head) is checked only
  through its effect: at 12 lanes ``LAG`` 100 to 160 give no valid
  comparison, ``LAG`` 76 at the worst corner gives valid and right ones, and
  ``realign`` ends at ``LAG`` 160 with ``ALIGN`` -8192 at 24 lanes. The gaps
  of steady reads at the 24-lane corner (501 and 503 samples, the earliest
  arrival) come from a probe of the staging that is not kept.
* After a frame number jump, ``frames`` and the 12-lane bench require only
  that ``FIRST_PICK`` moves to a window at or above the new F0 within
  2 ``LAG`` + 100 picks; the first valid comparison came 50 picks (about
  2 ``LAG`` + 2) after the first pick at the new base. The specification does
  not bound that delay.
* ``make selector-strobes`` reads the write cycle of each pick on the
  selector alone, against the schedule that the selector's own pick and
  write strobes give, not against an independent model of the time base. At
  the block's ports strobes 1 to 7 cycles after the last run only in
  ``realign`` and the 12-lane bench, at the corner of the ``LAG`` range, and
  no run brings two strobes within 8 cycles twice in a row.
* The 12-lane bench places each comparison 8 cycles after the write of
  pick j + ``LAG`` and holds a comparison within 24 cycles of a restart to
  neither F0. In its frame number step the terms step but are not compared
  with expected values.
* A term write or read in exactly the cycle of an LMS step cannot be placed
  from the ports. The run ``registers`` writes offsets and gains far from
  their values while the loop runs and fails a write that is lost, which a
  collision in about one write in sixteen would show, but the read that
  returns the value before the step is not checked.
* A ``STATUS`` write in the cycle in which a sticky bit is set cannot be
  placed either, and is not checked.
* From release 2.0 the interpolator's assertion ``settled_window_advance``
  bounds each settled comparison at full resolution: the advance with the
  phase, less the change of ``ALIGN`` between the two picks, lies within 23
  times the schedule's 2 to 8 T + 2 samples (46 to 414 units of 1/128 at 24
  lanes), and a settled window reloads only on its own advance. ``make
  assertion-bad`` shows it firing on schedule faults of +12 and -12 samples
  from pick 4096, which release 1.2's bound of 132 samples at every comparison
  let pass; -2 and +3 fire it too. At 12 lanes the bound is 46 to 782, so a +3
  fault at the period wrap stays inside it and only the r checks catch it.
  The assertion reads ``ALIGN`` and the time base from the top by upward
  names. From release 2.0.1 it leaves out a comparison whose pick and the one
  before it are not successive writes, or whose time base jumped within the
  history's depth (256 picks of T cycles and 32 cycles), since an early
  ``adc_frame`` strobe while running fired it on a legal input. Within that
  depth after a strobe slip or a ``LAG`` write a schedule fault is caught only
  by the r checks. ``realign`` takes ``ALIGN`` over its whole span and slips
  ``adc_frame`` while running, and ``frames`` moves the reference frames.
  ``LAG`` and ``STEP`` are not written while running in any run of the bench.
  A ``LAG`` write from 24 to 32 while running, tried in a copy of ``realign``,
  fired the assertion before its correction and no longer does; the copy's
  later checks of ``FIRST_PICK``, which assume an unchanged ``LAG``, failed,
  so it was not added.
* The exact pick of ``FIRST_PICK`` after a reload is not checked, because the
  specification bounds the refill only by "up to four samples a cycle".
* A reference clock gap shorter than ``TIMEOUT`` that stops after word 22
  and restarts at word 0 of a later frame is not tested.
* The reference model takes samples as delivered from the first
  ``ref_frame`` more than three ``clk_ref`` edges after a reference reset.
  The block may accept an earlier frame, so a comparison on those samples
  would fail the run as undelivered. None has been seen.
* The bandwidth estimate resolves about 0.1 LSB, so the run ``curvature``
  needs a 50 MHz tone of 1,000 LSB. With the former 200 LSB tone each code
  moved a sample by 0.09 LSB, below the reference's 4 LSB step, and the
  trims of a correct design wandered by up to 5 codes.
* ``WINDOW_VALID`` is checked only in the run ``taps``.
* Scan ports are held inactive in the bench; ``scan_out`` is not checked
  there. ``make scan-sim`` and ``make capture-sim`` run scan at gate level
  (integration notes, Test), with one pattern and without delays.
* No run asserts the core reset in the cycle of a tap write, so a tap
  macro's reset stage that never asserts (the access registers then reset
  only at the next clock edge) would pass the bench.
* ``make shift-crossings`` and ``make ref-timing`` read the parasitics of a
  sign-off run from its folder, whatever layout that run judged. On the layout
  of f5-mend, before the guard, ``make shift-crossings`` read those of
  ``full3``'s layout and passed with SRAM address slews of 1.73 ns that belong
  to neither layout. Both now fail unless the sign-off report beside the SPEF
  names the checked DEF's sha256 (``make parasitics-bad``). Within ``make
  signoff`` the parasitics are always those of its own sign-off run.
* The testbench's window of a pick in an even cycle, which only the loose
  check of a restart uses, lies two cycles earlier than the specification's
  comparison cycle; the update loop measurement uses the specification's.
