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
       restart, r is checked, and offset and gain converge.
     -
   * - ``rerun``
     - ``RUN`` cleared after convergence, all taps reloaded at 7/8 of their
       value, ``RUN`` set again. r is checked with the new taps, and the gain
       converges to 7/8 of its former target. Then ``ALIGN`` is lowered by 64
       reference samples while running: ``FIRST_PICK`` moves to a pick after
       the write, comparisons go on, and r is checked at the new alignment.
     -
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
       and gain converge again.
     -

Status
------

The table gives the result of each run on the RTL of commit f5a7e79, the last
that changed it, in Verilator as the sign-off command builds it
(``signoff run signoff/tical.toml --only design,bench``) and in the
simulator. Verilator times are the CPU time of the run, 23.3 s for all eleven
together. Simulator times are the wall time of its compile and run. Every run
that fails stays in and is listed in ``signoff/pending``, which names no testbench run at present.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Run
     - Verilator
     - Simulator
     - Figures
   * - ``workload``
     - pass, 2.7 s
     - pass, 2.5 s
     - ``comparison_interval_cycles`` 2.000, ``correction_latency_cycles`` 6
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
     - pass, 1.8 s
     - pass, 1.7 s
     - 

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

The first draw left 24 of 30 and 11 of 20 caught. A draw on an intermediate
version of the tap macros' reset stage, which did not land, held a mutant
that keeps the stage's output inactive, and it survived: the access
registers' clock runs during reset, so their clocked update hides the lost
asynchronous reset. The draw on the landed RTL holds no such mutant, and the
weakness is listed below. Each survivor was answered
with a test where one could reach it from the ports, and the new tests for
the settle counter, the reset synchronizer and the lowered ``ALIGN`` were run
on a copy of the RTL with the same fault. The reasons given for the last ten
survivors come from reading the RTL and are not proved.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Survivor
     - Answer
   * - radix-4 digit of the gain, sub-channels 3 and 4 (``tical_mult`` lines 54 and 55)
     - caught by ``registers``, which now checks ``cor_data`` for gains whose
       bit pairs take every digit. The gains tried before never set the
       digits concerned.
   * - ``settle_count`` of sub-channel 7 leaves 255 for 223 (``tical_sel`` line 196)
     - caught by ``curvature``, which sets ``SETTLE`` to 255. Only a setting
       above 223 shows the fault.
   * - ``cycles`` bit 25 set while ``RUN`` is 0 (``tical_regs`` line 288)
     - caught by ``registers``, which now bounds ``SNAP_CYCLES`` after
       ``RUN`` falls.
   * - one-stage core reset synchronizer (``tical_reset_sync`` line 11)
     - caught by ``resets``, whose core resets are now released in the cycle
       of a strobe.
   * - ``distance_new < 0`` stuck at 0 (``tical_window`` line 47)
     - survives. ``rerun`` now lowers ``ALIGN`` while running, but the faulty
       window reloads one comparison later on another path. The
       specification gives no exact reload latency, so the ports cannot tell.
   * - ``far5`` test inverted for negative advances (``tical_interp`` line 193)
     - survives. A negative advance reloads through ``distance_new < 0`` in
       any case, and no port input makes the window base jump by more than
       512.
   * - bit 2 of a level-3 sum in the adder tree (``tical_adder_tree`` line 83)
     - survives. It changes r only when S lies within 4 of a rounding
       boundary, about one comparison in 500, and the runs check r of about
       500 comparisons in all. A tap set that puts S on the boundary would
       catch it.
   * - ``fresh_gap`` bit 12 stuck at 0 (``tical_interp`` line 181)
     - survives, and cannot change an output: only the sign bit of
       ``fresh_gap`` is used.
   * - ``!data_drop`` stuck at 1 (``tical_staging`` line 124)
     - survives. The extra write lands beyond the filled entries, which are
       written again before use.
   * - reference history write select always on (``tical_ram_dp`` line 13)
     - survives. Between pops the macro writes the FIFO's stale word, whose
       data is already at its address or lands beyond the head, where it is
       written again before any read.
   * - ``pending`` stuck at 0 as the condition of the window's update
       (``tical_window`` line 86), in the draw after the selector took
       ``LANES`` (CI run of commit 7bad619)
     - survives. The window then steps from its flush values while it waits,
       but every comparison follows the reload after the flush, which sets
       the distance and the fill anew.
   * - ``locked`` stuck at 1 (``tical_reffe`` line 161)
     - survives. After a restart every word before the next word 0 starts
       another restart, which has the same outcome as dropping them.
   * - ``word_f == 0`` stuck at 0 (``tical_sel`` line 134)
     - survives. The frame number wraps after 2,097,152 cycles, where the
       slot sum wraps as well.
   * - FIFO clear ignores the core reset (``tical_reffe`` line 77), and, in
       the draw before the reset stages, the clear synchronizer bypassed
       outside scan (``tical_reset_sync`` line 22)
     - survive. Stale FIFO words are popped before the time base starts, or
       are followed by a discontinuity that restarts the history, and a clear
       that ends two reference cycles early changes no output.

Weak and missing checks
-----------------------

* A term write or read in exactly the cycle of an LMS step cannot be placed
  from the ports. The run ``registers`` writes offsets and gains far from
  their values while the loop runs and fails a write that is lost, which a
  collision in about one write in sixteen would show, but the read that
  returns the value before the step is not checked.
* A ``STATUS`` write in the cycle in which a sticky bit is set cannot be
  placed either, and is not checked.
* ``ALIGN`` is written while running only downwards. A rise of more than four
  samples a comparison has no specified outcome short of a reload, and
  ``LAG`` and ``STEP`` are not written while running.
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
* Scan ports are held inactive; ``scan_out`` is not checked.
* No run asserts the core reset in the cycle of a tap write, so a tap
  macro's reset stage that never asserts (the access registers then reset
  only at the next clock edge) would pass the bench.
* The project's own equivalence check gives no answer when it compares the
  routed netlist with the RTL directly (``equiv_final`` in
  ``signoff/pending``). It finds no partner for the 35 copies of lane clock
  gates, and a copy of the routed netlist with those copies merged back into
  their gates is proved in 15 s (``make equiv-merged``). Hints that pair
  each copy with its gate, in a chain from the RTL through that merged copy,
  get the first link proved and no answer on the second in 1,800 s (``make
  equiv-hinted``). ``make equiv-chain``
  proves the routed netlist in two steps, through
  the placed netlist, and its second step holds copies of a clock gate to
  power up alike. On a routed netlist with one gate changed, that step fails
  with no answer and 84 compare points that differ, not with a verdict of
  not equivalent (``make equiv-chain-bad``).
