Interface
=========

This is what ``tical`` shows at its ports and registers. The function behind
it is given in the specification (:doc:`plan`).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Side
     - Clock
     - Budget
     - Meaning
   * - ``clk_core``
     - in
     - 1
     - west
     -
     -
     - core clock, 105 MHz (840 MS/s) or 115 MHz (920 MS/s)
   * - ``clk_ref``
     - in
     - 1
     - west
     -
     -
     - reference clock, 75.47 MHz (840 MS/s) or 82.66 MHz (920 MS/s)
   * - ``clk_reg``
     - in
     - 1
     - west
     -
     -
     - register port clock, 25 MHz
   * - ``rst_core_n``, ``rst_ref_n``, ``rst_reg_n``
     - in
     - 1 each
     - west
     - asynchronous
     -
     - active-low resets, one per domain
   * - ``adc_data``
     - in
     - 112
     - north
     - core
     - input 3.8 ns
     - sub-channel k in bits 14k+13:14k
   * - ``adc_frame``
     - in
     - 1
     - north
     - core
     - input 3.8 ns
     - high in the core cycle of sample 0 of each frame
   * - ``ref_data``
     - in
     - 24
     - north
     - reference
     - input 6.0 ns
     - two 12-bit samples, older in 11:0
   * - ``ref_frame``
     - in
     - 1
     - north
     - reference
     - input 6.0 ns
     - high in the reference cycle of sample 0 of each frame
   * - ``trim_skew``
     - out
     - 56
     - north
     - core
     - output 3.8 ns
     - skew trim of sub-channel k in bits 7k+6:7k
   * - ``trim_bw``
     - out
     - 40
     - north
     - core
     - output 3.8 ns
     - bandwidth trim of sub-channel k in bits 5k+4:5k
   * - ``cor_data``
     - out
     - 128
     - south
     - core
     - output 4.8 ns
     - corrected sample of sub-channel k in bits 16k+15:16k
   * - ``reg_req``, ``reg_write``, ``reg_addr`` (16), ``reg_wdata`` (32)
     - in
     - 50
     - west
     - register
     - input 20 ns
     - request
   * - ``reg_ack``, ``reg_rdata`` (32)
     - out
     - 33
     - west
     - register
     - output 20 ns
     - acknowledge and read data
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - west
     - static in ``func``
     - ``scan_en`` changes 10 to 20 ns after a clock edge in test
     - shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - west
     - register, in ``shift`` and ``capture``
     - 20 ns
     - scan chains; ``scan_out`` is low until scan insertion

The budgets above are those of ``func``. In ``shift`` the functional outputs
keep them. In ``capture`` (``scan_mode`` 1, ``scan_en`` 0, the three clocks
pulsed once together at 25 MHz) every input and output, the scan ports
included, has 20 ns each way against its clock, half of the tester's period.
The test procedure is in the integration notes (Test).

The north side has 234 pins, the south side 128 and the west side 123.

Register port
-------------

The port is a four-phase handshake in the ``clk_reg`` domain. The host sets
``reg_write``, ``reg_addr`` and ``reg_wdata`` and then raises ``reg_req``, and
holds all four until ``reg_ack`` rises. ``reg_rdata`` is valid while
``reg_ack`` is high. The host then lowers ``reg_req``, and ``reg_ack`` falls
after it. A new request may start once ``reg_ack`` is low. Requests cross into
the core domain by a synchronized request level, with address and data held by
the register domain, and the acknowledge returns the same way, so an access
takes about 3 register cycles and 5 core cycles each way.

Every register is in the core domain. The control registers stand at
multiples of 4, and each tap word takes one address of its own. Reads of
addresses not listed return 0, and writes to them are ignored. Bits not
listed read 0, and a read of ``SNAP`` returns 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x5443_0018
     - 31:8 design code, 7:0 LANES
   * - 0x0004
     - ``CTRL``
     - RW
     - 0x0000_00F0
     - 0 ``RUN``, 4 ``EN_OFFSET``, 5 ``EN_GAIN``, 6 ``EN_SKEW``, 7 ``EN_BW``
   * - 0x0008
     - ``STATUS``
     - RO, W1C
     - 0
     - 0 ``REF_LOST`` (live), 1 ``TAP_REFUSED`` (sticky), 2 ``FRAME_ERR`` (sticky), 3 ``WINDOW_VALID`` (live, last comparison valid)
   * - 0x000C
     - ``ALIGN``
     - RW
     - 0
     - 13:0 A, signed
   * - 0x0010
     - ``STEP``
     - RW
     - 0x0000_3322
     - 3:0 ``STEP_OFFSET``, 7:4 ``STEP_GAIN``, 11:8 ``STEP_SKEW``, 15:12 ``STEP_BW`` (each 0 to 15, a shift)
   * - 0x0014
     - ``LAG``
     - RW
     - 24
     - 7:0 picks between the write and the read-back of a pick: 16 to 160 at 24 lanes, 8 to 76 at 12 lanes (below)
   * - 0x0018
     - ``TIMEOUT``
     - RW
     - 256
     - 15:0 core cycles without a reference word before ``REF_LOST``
   * - 0x001C
     - ``SETTLE``
     - RW
     - 24
     - 7:0 core cycles a trim must stand before skew and bandwidth steps
   * - 0x0028
     - ``SNAP``
     - WO
     -
     - any write takes a snapshot
   * - 0x0030
     - ``SNAP_CYCLES``
     - RO
     - 0
     - core cycles with ``RUN`` at 1 since it rose
   * - 0x0034
     - ``SNAP_COMPARISONS``
     - RO
     - 0
     - valid comparisons since ``RUN`` rose
   * - 0x0038
     - ``SNAP_LAST_PICK``
     - RO
     - 0
     - 15:0 j of the last valid comparison
   * - 0x003C
     - ``SNAP_LAST_REF``
     - RO
     - 0
     - r of the last valid comparison, sign-extended
   * - 0x0040
     - ``FIRST_PICK``
     - RO
     - 0
     - 15:0 j of the first valid comparison after the last reload; it keeps its value until that comparison reaches its sum
   * - 0x0100 + 16k
     - ``OFFSET_k``
     - RW
     - 0
     - 15:0 offset term of sub-channel k, signed
   * - 0x0104 + 16k
     - ``GAIN_k``
     - RW
     - 16384
     - 15:0 gain term
   * - 0x0108 + 16k
     - ``SKEW_k``
     - RW
     - 0
     - 11:0 skew term, signed
   * - 0x010C + 16k
     - ``BW_k``
     - RW
     - 0
     - 9:0 bandwidth term, signed
   * - 0x1000 + 256 m + a
     - ``TAP_m[a]``
     - RW while ``RUN`` is 0
     - undefined
     - word a of tap macro m (0 to 11): taps 4m + (a mod 2) in 15:0 and 4m + 2 + (a mod 2) in 31:16 of phase floor(a / 2). At 12 lanes the six macros (m = 0 to 5) hold 512 words each at 0x1000 + 512 m + a: taps 8m + (a mod 4) in 15:0 and 8m + 4 + (a mod 4) in 31:16 of phase floor(a / 4).

``LAG`` must leave time for the reference words of a pick's window to arrive.
With T = 48 / LANES core cycles a comparison, D the arrival of ``ref_frame``
at its port in core cycles after the start of the core cycle that carries
``adc_frame``, and A the ``ALIGN`` value, T ``LAG`` must be at least
D + A / 184 + 13 core cycles, or some or all comparisons are never valid. The
history holds 512 samples, and a window word read too late is marked and
keeps its comparisons from being valid (specification, Window and staging).
Up to ``LAG`` 160 at 24 lanes and 76 at 12 lanes no window word is read too
late once the window has caught up, over the whole ``ALIGN`` range and
arrival window. At 12 lanes ``LAG`` 80 with ``ALIGN`` -8192 and ``ref_frame``
2 cycles after the frame start leaves most comparisons invalid. Outside the
range some or all comparisons can be invalid, which shows as ``WINDOW_VALID``
at 0.

A term write takes ``reg_wdata`` as a signed 32-bit number and saturates it
to the term's range. A read of a signed field returns it sign-extended to 32
bits. ``WINDOW_VALID`` is 1 while the last comparison that reached the LMS
was valid, and 0 after reset and while ``RUN`` is 0.

Colliding requests
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A term write in the cycle in which an LMS step of the same term lands
     - the written value is kept, and that step is lost
   * - A term write that lands before the cycle of a step of the same term
     - the step adds to the written value
   * - A term read in that cycle
     - returns the value before the step
   * - A tap access while ``RUN`` is 1
     - refused: a write is dropped, a read returns 0, ``TAP_REFUSED`` is set, and the access is acknowledged
   * - A ``CTRL`` write that sets ``RUN`` while a tap access is pending
     - cannot happen, since the port carries one access at a time
   * - A ``STATUS`` write in the cycle in which a sticky bit is set
     - the bit stays set
   * - ``SNAP`` in the cycle in which a comparison is counted
     - the snapshot holds the counts before that comparison
   * - A write to ``ALIGN``, ``LAG``, ``STEP`` or the EN bits of ``CTRL`` while ``RUN`` is 1
     - takes effect at once: the comparisons before one point use the old value and all later ones the new; write them with ``RUN`` at 0

Resets
------

Each domain has its own active-low reset, asserted asynchronously and
released through a two-stage synchronizer in its domain. Every reset must be
held low for at least 8 ``clk_reg`` cycles (320 ns, which is more than 33 core
and 24 reference cycles), with all three clocks running, so that the reset reaches
both sides of every crossing that it clears. No port accepts a transfer while
the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_core_n``
     - Registers, terms, counters and the time base return to their reset values, ``RUN`` is 0, ``trim_*`` return to 0, and ``cor_data`` is undefined until word m = 6 after the first core cycle out of reset, the cycle that begins at the second rising edge of ``clk_core`` after ``rst_core_n`` rises. The FIFO is cleared, and the history restarts. A register request pending at the port is held until the core side is out of reset and is then performed once. Tap macro contents are kept.
   * - ``rst_ref_n``
     - The reference capture and word counter reset, and the FIFO is cleared. The core side restarts the history, so term updates stop until a window lies wholly after the next ``ref_frame``. Registers and terms are kept.
   * - ``rst_reg_n``
     - The register side of the port resets, and ``reg_ack`` goes low. An access that the core side had started completes inside the block, and its acknowledge is dropped. Registers, terms and the running calibration are kept.

After every reset the first access may start in the first ``clk_reg`` cycle
after ``rst_reg_n`` and ``rst_core_n`` are both high, and it is acknowledged
once the core side is out of reset.
