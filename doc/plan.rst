Garcinia-TICAL specification
============================

Garcinia-TICAL is the background mismatch calibrator of a 14-bit, 840 MS/s
or 920 MS/s, eight-way time-interleaved ADC. It removes the offset and gain of each of the
eight sub-ADCs from the output stream, and it estimates the sampling skew and
the bandwidth of each sub-ADC and returns them to the converter as trim codes.
The estimates come from a slower reference converter that samples the same
input. The block is built for sky130 (sky130_fd_sc_hd cells and
sky130_sram_macros) as one flat hardened level, ``tical``, closed at 115 MHz
for the 920 MS/s grade and at 105 MHz for the 840 MS/s grade.
An IHP SG13G2 synthesis of the same RTL is kept as the reference of the port.

Ports, registers, resets and the outcome of colliding requests are given in
the interface description (:doc:`interface`). This document gives the
function, the arithmetic, the pipelines and the physical plan.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - 840 MS/s grade
     - 920 MS/s grade
     - Relation
   * - core
     - ``clk_core``
     - 105 MHz, 9.523 ns
     - 115 MHz, 8.695 ns
     - main clock (sample rate / 8)
   * - reference
     - ``clk_ref``
     - 75.46875 MHz, 13.25 ns
     - 82.65625 MHz, 12.098 ns
     - 23/256 of the sample rate, frequency-locked, asynchronous at the boundary
   * - register port
     - ``clk_reg``
     - 25 MHz, 40 ns
     - 25 MHz, 40 ns
     - asynchronous

The block is sold at two speed grades on the same die, 840 MS/s and
920 MS/s, and one layout meets both. Port budgets stay in nanoseconds at both
grades, since they are the neighbours' clock-to-output and setup times, and
latency budgets stay in cycles. The constraints take the two grades' periods
from one table (``constraints/grade.sdc``), chosen by the setting ``GRADE``.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - the grade's periods
   * - ``shift``
     - 1
     - 1
     - all three at 40 ns (25 MHz)
   * - ``capture``
     - 1
     - 0
     - all three at 40 ns (25 MHz), one pulse together

In ``shift`` and ``capture`` the three clocks come from the tester's one
source. ``capture`` pulses them once together, so every path between them is
a single-cycle synchronous path, timed for setup and hold.

Timing is signed off at ss_100C_1v60 with 5% on-chip variation, and hold also
at ff_n40C_1v95. Setup uncertainty is 0.3 ns and hold uncertainty 50 ps in
every mode.

Sample numbering
----------------

Samples are two's complement. The sub-ADC bus carries eight samples per core
cycle, sub-channel k in ``adc_data[14k+13:14k]``. Sample n = 8m + k is
sub-channel k of the word presented in core cycle m. A frame is 256 sample
periods, which is 32 core cycles and 23 reference cycles (46 reference
samples). ``adc_frame`` is high in the core cycle that carries sample 0 of a
frame, and ``ref_frame`` in the reference cycle that carries reference sample 0
of a frame (in ``ref_data[11:0]``, the older of the two).

The core time base counts the cycle in the frame, c (0 to 31), and the frame
number, f (16 bits, wrapping). Both restart on the first ``adc_frame`` after
core reset, where c = 0 and f = 0. A strobe counts as after the reset when it
is at the port in a core cycle that ends at or after the second rising edge
of ``clk_core`` following the release of ``rst_core_n``, since the reset
passes a two-stage synchronizer. Every later ``adc_frame`` sets c to 0 and
increments f, and c otherwise counts up and wraps from 31 to 0 with f
incremented, so a missing strobe leaves the count running. The position of
sample n in its frame is s = 8c + k.

The reference of sample s of frame f lies at reference index

    I = 46 f + floor((23 s + A) / 128)

with phase

    p = (23 s + A) mod 128

where A is the signed alignment (register ``ALIGN``, -8192 to 8191, in units of
1/128 of a reference period). Reference indices are 16-bit and wrap. The
reference sample of index i = 46 f + 2 w + h is word w (0 to 22) of reference
frame f, half h (0 older, 1 newer). A is programmed once for the pair of
converters and should be written while ``RUN`` is 0. A write while ``RUN`` is
1 takes effect at once and moves the window base by up to 128 samples: the
window catches up on a rise, as after a reload, and reloads on a fall.

Correction path
---------------

Each sub-channel k has an offset term o (16-bit signed, units of 1/16 LSB) and
a gain term g (16-bit unsigned, 16384 = 1.0). The corrected sample is

    o_int = (o + 8) >>> 4                (13-bit signed, no overflow)
    d     = x - o_int                     (16-bit signed)
    y     = sat16((d * g + 2048) >>> 12)  (16-bit signed)

so that ``cor_data[16k+15:16k]`` carries the corrected sample with two
fractional bits. sat16 clamps to -32768 and 32767. The path has six register
stages and the same latency for every sub-channel:

.. list-table::
   :header-rows: 1

   * - Stage
     - Register holds, in cycle m + stage
   * - 1
     - x of word m (port register at the north edge)
   * - 2
     - d, from the offset operand register
   * - 3
     - partial products of d times the gain operand register, compressed to two rows
   * - 4
     - the product (carry-propagate add)
   * - 5
     - y, rounded and saturated
   * - 6
     - ``cor_data`` (output register at the south edge)

Word m takes the offset operand as it stands in cycle m + 1 and the gain
operand as it stands in cycle m + 2. It leaves in cycle m + 6, a correction
latency of 6 cycles. The
operand registers o_int and g of sub-channel k are loaded from the term
registers through one transport register. The correction path is never
clock-gated.

Pick schedule
-------------

At LANES lanes a comparison takes T = 48/LANES core cycles (2 at the planned
24 lanes). The schedule position is the cycle count

    t = (32 f + c) mod 64 T^2

which restarts every 8T frames (every 256 cycles at T = 2). Cycle t belongs to
slot q = floor(t / T) (0 to 64 T - 1), in block b = floor(q / 8) at position
pp = q mod 8. The slot takes one pick, in the cycle of the slot with
t mod T = floor(b / 8), of sub-channel

    k = (pp + b) mod 8

At T = 2 there are 16 blocks of 8 picks in a period of 128 picks. Blocks 0 to
7 pick in the even cycle of each pair and blocks 8 to 15 in the odd cycle. The
schedule meets the four rules of the plan:

- exactly one pick in every slot of T core cycles,
- a sub-channel recurs no sooner than seven picks later (13 cycles at the
  period boundary, and its comparisons are always 14 cycles apart),
- over one period every sub-channel meets all 16 of its phases, because
  c mod 16 takes every value for each sub-channel,
- successive picks advance by 2 to 18 samples at T = 2, so the window base
  moves by 0 to 4 reference samples between comparisons.

At 16 lanes (T = 3) the schedule leaves two phases of every sub-channel
unused, and at 8 lanes each lane would need its own macro of 768 words, so
the RTL takes LANES of 24 or 12. At 12 lanes every phase is used, the tap
macros are 512 words deep (address 4p + h, h = 0 to 3), and the window moves
by up to 8 samples a comparison. The RTL asserts the
recurrence and the advance bounds. Picks are numbered j, 16-bit, and j = 0
is the pick in the cycle of the first ``adc_frame`` after core reset (t = 0).

Selector
--------

The selector takes the pick's raw sample x from stage 1 of the correction path
and its three regressor signs from corrected samples at stage 6:

    slope = y(n+1) - y(n-1)
    curv  = y(n+1) - 2 y(n) + y(n-1)

The neighbours n-1 and n+1 are the adjacent samples of the stream, from
neighbouring sub-channels and, for k = 0 and k = 7, from the previous or next
word. Corrected neighbours are used because raw neighbours carry their own
offsets, which would bias the curvature sign. The sample sign is the sign of
the raw x. A sign is 1 for a negative value and 0 for zero or positive.

The pick is over range when x, x(n-1) or x(n+1) is at an end code (8191 or
-8192). It is settled when the trim codes of its sub-channel have been
unchanged for at least ``SETTLE`` core cycles, counted as below.

Each sub-channel has a settle counter that is 0 after reset and in the cycle
after its ``trim_skew`` or ``trim_bw`` output takes a new code, and otherwise
counts up to 255 and holds. A pick of word m is settled when the counter of
its sub-channel is at least ``SETTLE`` in cycle m + 1.

The pick word is held and written to the sample history at address j mod 256
in the first cycle with t mod T = 0 (an even cycle at T = 2) that is at least
9 cycles after the pick's word m, where t is the schedule position of the
write cycle itself. Its layout is:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 13:0
     - raw sample x
   * - 21:14
     - position s in the frame
   * - 27:22
     - frame number f, low six bits
   * - 28
     - slope sign
   * - 29
     - curvature sign
   * - 30
     - over range
   * - 31
     - settled

While the strobes are regular, the write cycle of pick j is therefore
W_j = m_j + 8 + T - (t_j mod T), where m_j is the cycle of the pick's word and
t_j its schedule position (m_j + 10 for an even and m_j + 9 for an odd cycle
at T = 2), and successive picks are written exactly T cycles apart. (A gap of
8 would put the last pick of a period and the first of the next one into the
same cycle, because they are taken one cycle apart.)

An ``adc_frame`` off the frame end can put two picks into successive cycles,
which the rule above still writes in cycles of their own, or leave two picks
waiting for one write cycle, when the strobe takes a cycle with t mod T = 0
away. The selector holds up to two waiting pick words, and every pick is
written and numbered in schedule order. Two waiting picks are written at once.
A pick still waiting after a write cycle has passed is written in the next
cycle that follows no write. At T = 2 no such cycle comes while picks arrive,
so it is written in the next cycle without a write of its own, and the read
that would follow the previous write is not made. The picks taken in the 32
cycles from such a strobe can be written a cycle or two off W_j, and every
later pick is written in W_j. A strobe off the frame end thus costs at most
two reads at T = 2 and one at T = 4, whose picks are not compared.

Reference front end
-------------------

In the reference domain ``ref_data`` and ``ref_frame`` are captured at port
registers. A word counter w restarts at 0 on ``ref_frame``, counts to 22 and
then wraps to 0, so a missing ``ref_frame`` causes no restart.
Words are pushed into an eight-entry FIFO with Gray-coded pointers, tagged
with w, from the first ``ref_frame`` after reference reset on. The FIFO is
cleared while either domain's reset, synchronized into the other domain, is
asserted.

The core side pops one word in every cycle in which the FIFO is not empty. A
word with w = 0 takes the current core frame number f as its reference frame
number fr, and the following words keep it. The word is written to the
reference history at address (23 fr + w) mod 256, with the older sample in bits
11:0, the newer in 23:12, and an over-range flag for each in bits 24 and 25 (a
reference sample at 2047 or -2048 is over range). The head index H is the
index of the newest sample written.

The time base runs from the captured strobe, so in any cycle it shows c and f
of the word that was at the port two cycles earlier, and the front end uses
those values. A pop of a w = 0 word while the time base shows c outside 2 to
29 sets the sticky status bit ``FRAME_ERR``. The pop of word 0 comes 3.4 to
4.4 core cycles after the ``clk_ref`` edge that captures ``ref_frame``, so it
sees c = ceil(E + 32/23) - 1, where E is the time of that edge in core cycles
from the start of the core cycle that carries ``adc_frame``. The integration
must keep the pop at c = 4 to 27, that is E between 2.6 and 26.6, as the
integration notes derive. A capturing edge outside 0.6 to 28.6 sets
``FRAME_ERR``.

History continuity. A restart happens at core reset, while the FIFO is
cleared, when a word arrives whose w is not the successor of the previous
word's (mod 23), when a word 0 would take a frame number other than the
previous frame's plus one, and when no word has been popped for ``TIMEOUT``
core cycles. Words that arrive before the time base has started are
dropped. After a restart words are dropped until a word with
w = 0, and a word 0 that causes a restart starts the new base itself. The
fresh base F0 is set to 46 fr of that word, the index of its older sample.
From then on F0 is advanced so that H - F0 never exceeds 1024,
which keeps the 16-bit comparison of a window base with F0 unambiguous,
since the history holds only 512 samples. The live status bit ``REF_LOST`` is 1 from a timeout until the
next word is popped.

Comparison pipeline
-------------------

Pick j is read back from the sample history in the cycle after pick j + ``LAG``
is written, so R_j = W_j + T LAG + 1 while the strobes are regular (an odd
cycle at T = 2). ``LAG`` leaves time for the reference words of the pick's
window to arrive, and its range is given in the interface description
(Register port). After a jump of the time base a read that would meet a
write, or come fewer than T cycles after the previous read, is not made, and
its pick is not compared. The pipeline then runs at a fixed cadence, one
comparison every T cycles, as below at T = 2:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register holds
   * - R
     - sample history address of pick j (port 0)
   * - R + 2
     - pick word, with the frame number rebuilt from its six stored bits
   * - R + 3
     - j, k, p, I and the window base B = I - 23, with the pick's fields
   * - R + 4, R + 5
     - tap address 2p in the two transport registers to the macros
   * - R + 6
     - the window at base B (it moves at the end of R + 6)
   * - R + 7, R + 8
     - lane tap registers with taps of h = 0 and h = 1
   * - R + 8 to R + 10
     - lane multiplies (two stages each, one product per cycle)
   * - R + 11
     - lane sum of the two products
   * - R + 12 to R + 16
     - five adder tree levels; the sum S is in its register in R + 16
   * - R + 13 to R + 16
     - correction of the stored sample (d, partial products, product, y), from the terms in R + 12
   * - R + 17
     - error e and its sign
   * - R + 18
     - term registers after the step and saturation
   * - R + 19
     - transport registers, and the trim output registers
   * - R + 20
     - operand registers in the correction path

At 12 lanes the tap address is 4p, the lanes take taps h = 0 to 3 in R + 7 to
R + 10 and add four products, and the adder tree has three levels, so the sum
S is in R + 16 at both lane counts and the table holds from R + 16 on.

The stored sample's correction reads the terms in R + 12, four cycles before
the sum register, and the loop from the sum register to the operand registers
is four cycles, within the bound of seven. A term stepped by comparison j is
visible from U_j = R_j + 18. The next comparison of the same sub-channel reads
its terms no earlier than R_j + 14 + 12, so every comparison sees the offset
and gain of all earlier comparisons of its sub-channel. This does not hold for
skew and bandwidth, whose effect returns through the converter, which is why
those steps are taken only on settled picks.

Window and staging
------------------

The window holds 48 reference samples, indices B to B + 47, with an
over-range flag each. Lane l holds positions T l + h (h = 0 to T - 1) and
multiplies each with the tap of the same number of phase p in cycle h. Each
comparison moves the window by its advance B_j - B_(j-1) (0 to 2T), shifting
samples down by that many positions and taking the new ones from the staging
buffer.

The staging buffer holds up to 16 samples beyond the window. It reads the
reference history through port 1 at one word (two samples) a cycle, in index
order from a fetch index, never past H and never below F0.

A reload sets the fetch index to B of the current comparison rounded down to
even, empties window and staging, and drops a first sample below B. The
window then fills at up to four samples a cycle, and once full it moves
towards the wanted base at up to four samples a cycle until it stands at B.
The window is emptied after reset, while ``RUN`` is 0 and at a restart of the
history, and reloads at the first comparison after that whose B is not below
F0. It also reloads when B - (window base) is negative or greater than 256,
or is emptied if that B lies below F0.

A history word of index i is written over by the word of index i + 512. The
writes of the cycle in which the staging requests a word and of the next one
can reach it before the read, so a word whose older sample lies 505 or more
below H at the request is marked as read too late. The mark stands until a
comparison's B passes the word, or the window reloads or is emptied.

A comparison is valid when, in R + 7, the window is full and stands at B,
B - F0 is not negative (16-bit difference), every word marked as read too
late lies below B, ``RUN`` is 1 and ``REF_LOST`` is 0. It counts and
steps only if ``RUN`` is still 1 when its sum is ready in R + 16, and one in
flight at a restart of the history may be dropped. Only valid comparisons are
counted in ``COMPARISONS`` and may step a term. ``FIRST_PICK`` holds j of the
first valid comparison after the last reload. When comparisons are valid
again after ``ALIGN`` or ``LAG`` is written while running is free, and each
valid one uses its own window.

Interpolation
-------------

Taps are 16-bit signed (16384 = 1.0). With window samples w_i of indices B + i,

    S = sum over i = 0..47 of tap_i(p) * w_i    (34-bit signed, exact)
    r = sat18((S + 512) >>> 10)

so that r has the scale of the corrected bus (the reference LSB is four ADC
LSBs, and y carries two fractional bits). Tap i of phase p is stored in tap
macro floor(i / 2T) at address T p + (i mod T), in the low half when
floor(i / T) is even and in the high half when it is odd, so word T p + h of
macro m holds tap 2Tm + h in bits 15:0 and tap 2Tm + T + h in bits 31:16.
The ideal taps
interpolate the reference at index I + p/128, that is at window position
23 + p/128.

LMS update
----------

For a valid comparison of sub-channel k, with stored sample x and its
corrected value y (the correction path's arithmetic with the terms read in
R + 12),

    e = y - r    (19-bit signed), sgn(e) in {-1, 0, +1}

and, with sgn(v) = -1 for a set sign bit and +1 otherwise:

.. list-table::
   :header-rows: 1

   * - Term
     - Width and range
     - Step
     - Condition
   * - offset o
     - 16-bit signed, -32768 to 32767
     - o + sgn(e) 2^STEP_OFFSET
     - ``EN_OFFSET``
   * - gain g
     - 16-bit, 12288 to 20480
     - g - sgn(e) sgn(x) 2^STEP_GAIN
     - ``EN_GAIN``
   * - skew
     - 12-bit signed, -2048 to 2047
     - skew + sgn(e) sgn(slope) 2^STEP_SKEW
     - ``EN_SKEW`` and settled
   * - bandwidth
     - 10-bit signed, -512 to 511
     - bw + sgn(e) sgn(curv) 2^STEP_BW
     - ``EN_BW`` and settled

Each result saturates to its range. No term steps when the pick is over range
or when any window sample is over range, since clipped samples carry no
mismatch information. ``trim_skew[7k+6:7k]`` is skew[11:5] and
``trim_bw[5k+4:5k]`` is bw[9:5], both two's complement, from output registers
loaded in the cycle after the term changes.

The converter's trims act on its conversions as follows, and the bench's
sub-ADC model is built to it. A positive ``trim_skew`` code advances the
sampling instant of its sub-channel, and a positive ``trim_bw`` code reduces
the coefficient of the input's second derivative in its samples. The
converter must settle within ``SETTLE`` core cycles of a code change.

Status counters
---------------

While ``RUN`` is 1 the block counts core cycles (``CYCLES``) and valid
comparisons (``COMPARISONS``), both cleared when ``RUN`` rises. A comparison
is counted, and its j and r taken, in R + 17. A write to ``SNAP`` copies
both, with j and r of the last valid comparison, into the
snapshot registers in one cycle. The comparison interval is the ratio of two
snapshots' differences, and it is T (2.000 at 24 lanes) once the window is
full.

Floorplan
---------

The first synthesis gives 49,775 cells before scan with 10,241 flops, and
0.51 mm2 of cell area. The fourteen macros take 2.67 mm2. At the 55% starting
utilization of the plan the core is 3.18 mm2 / 0.55 = 5.79 mm2, which at 3.5
to 1 is 4,498 x 1,287 um. The planned 80,000 cells would have given
4,850 x 1,390 um. The count is lower because the correction path and the
lanes came out at about half of their estimates, and the outline follows the
measured size.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Core
     - 4,504.32 x 1,286.56 um (3.50 to 1), die 4,524.56 x 1,308.32 um (release 2.2)
   * - Macros
     - 14 x sky130_sram_1kbyte_1rw1r_32x256_8, 479.78 x 397.5 um, in two rows of seven
   * - Columns west to east
     - register port logic (250 um), tap columns W2, W1, W0 at x = 260.4, 800.4 and 1,340.4 um, correction slice (575.4 um in release 2.0), history column at 2,390.2 um, E0, E1, E2 at 2,930.2, 3,470.2 and 4,010.3 um (release 1.2; release 2.0 derives them again from its wider core and slice)
   * - Macro channels
     - 60.3 um between columns
   * - Rows
     - north tap macros at y = 879.8 um (20.1 um below the core edge), reference history at 838.4 um (61.5 um), south row at 31.1 um (20.2 um); every top edge 0.8 um above a multiple of 6.9 um, which the router needs to reach the pins
   * - Band between the rows
     - 451 um
   * - Orientation
     - north-row tap macros R0, south-row MX, so every port-0 edge faces the band; the reference history MX, so its write pins face north and its read data the band
   * - Tap macros
     - W2, W1, W0 north 3, 4, 5 and south 2, 1, 0; E0, E1, E2 north 11, 10, 9 and south 6, 7, 8, following the window's serpentine
   * - Pins
     - 234 north over the correction slice (2.35 um apart, grouped by sub-channel), 128 south below it, 123 west with ``clk_core`` at mid-height, on met2 and met3
   * - Routing
     - signals on met1 to met4
   * - Power grid
     - met1 rails, met4 straps 1.6 um wide every 55.2 um, met5 straps 1.6 um wide every 54.4 um over the macros and onto their met4 rings

The macro's port 0 lies on its bottom edge in met4, with address bits 1 to
7, ``csb0`` and ``web0`` on its west edge near the bottom, so the orientations
above turn all of port 0 to the band. The read address of the reference
history (bits 1 to 7) lands on its north and east edges, about 400 um from the
band, and is driven from registers placed there.

Each macro's address, write and read registers are kept in a 40 um strip
along its port-0 edge, because its read data arrive half a cycle late and its
outputs drive less than 30 fF. The macro's two lanes and their four window
positions fill its half of the band.

The band between the macro rows holds the lanes, four per tap column, two
beside each macro. The window enters at the centre from the staging buffer
and runs east along the north half of the band and back along the south
half, and the same on the west side. The adder tree reduces from both ends to
its root in the history column, beside the LMS. The selector sits at the north
end of the correction slice and the output registers at its south end.

Clock tree. The clock enters at mid-height of the west edge and is taken to
the centre of the strip before the tree is built, with the SRAM clock pins on
the register tree. Core insertion delay is at most 4.5 ns and skew at most
0.7 ns. Every clock gate stands among its own registers, so that no gated
branch crosses the strip: one gate for each lane, each tap macro, each of the
24 adder tree nodes and each group of four window positions beside a tap
macro's two lanes, with one gate for the window's control registers and one
each for the staging buffer and the pick pipeline in the slice. These 85
gates are all in the RTL, and the layout copies none of them, so that the
routed netlist is proved equal to the RTL directly. The gated branches aim at
0.2 ns slew at the slow corner, which keeps every register clock pin under
sign-off's 150 ps at the typical corner and the branches well under the
0.5 ns limit.

Trees in ``capture``. The tester pulses the three clocks together, so the
crossings between them are timed for hold in ``capture``. The core tree spans
the strip and reaches its registers about 1.8 ns after the reference and
register port trees reach theirs, which their small groups beside the west pins
need (release 1.1: mean arrival 3.94 ns against 2.18 and 2.10 ns at
ss_100C_1v60), and data from those two clocks then overtook the core's capture
edge. After the trees are built, each of the two trees gets a chain of clkbuf_2
cells at its pin, added one at a time while the worse corner's gap to the core
tree's mean arrival exceeds 0.1 ns; a cell that would bring the tree later
than the core tree at either corner is taken out again. The chain's delay
falls more from the slow to the fast corner than the core tree's (2.7 against
2.3 times), so the fast corner keeps the larger gap. The whole tree is
delayed, port registers included, because sign-off holds a clock's port
registers within 0.5 ns of its mean arrival. In ``func`` the clocks are
asynchronous and the port budgets count from each tree's mean arrival, so the
chains change no budget. They do move the reference converter's window as
seen from the ``clk_ref`` pin later and narrow it, since the chain takes 1.7 ns
at ss_100C_1v60 and 0.6 ns at ff_n40C_1v95; the integration notes publish the
window of each grade, and they add about 20 cells.

Hold in ``capture``. With the trees' mean arrivals matched, what remains is
the skew between single registers on the short paths into and out of the
synchronizers, which ``func`` leaves untimed for hold. A stage after the tree
times ``func`` and ``capture`` together at both corners and pads those paths
to the flow's hold margin, without taking ``func`` setup (72 hold buffers on
the release layout).

Placement density. The band across each macro channel's mouth is the only
area between two tap columns outside the lane regions, and placement and
repair fill it to 80 to 85% with adder tree nodes, window logic and repair
buffers, against 30 to 40% in the lanes beside it. At 115 MHz the nets there
detoured to two to five times their length and broke the slew limit. Global
placement therefore aims at a density of 0.5, which spreads the band and
leaves the router room. The pins, macro rows and orientations stay those of
release 1.2, and the outline follows the netlist at 55% and 3.5 to 1 as
before, within the die area bound of 5,920,000 um2: where 55% would give a
larger die, the core narrows a site at a time until the die fits, and its
utilization rises a little. Synthesis of the release 2.2 RTL at 115 MHz gives
521,977 um2 of cells, which at 55% would give a die over 5,920,000 um2, so the
core is 4,504.32 x 1,286.56 um (die 5,919,572 um2, 55.1%), with the correction
slice 575.86 um wide.

Reset distribution. Each domain's synchronizer releases its registers within
one cycle. The access registers of each tap macro (its enable and write) lie
up to 2.3 mm from the core synchronizer, so each macro has a register stage
of its own on the free-running core clock: asserted with the core reset,
released one cycle after it, and bypassed in ``scan_mode`` like the
synchronizers. The shared reset's recovery paths across the strip then end on
these twelve stages. No access reaches a macro before a register request has
crossed into the core and been decoded, or ``RUN`` has been written, so the
later release changes no behaviour. The stages are reached by two trunks of
buf_16 cells that are drawn after the first placement, before any repair, and
that repair leaves alone. The core synchronizer and its scan-mode multiplexer
stand in the slice, where the multiplexer drives the head of the tree that
repair builds for the rest of the core and one trunk each way along the band
to the stages' registers. The reset pin's inverters stand at the pin, and a
second trunk carries the pin east along the band to every stage's scan-mode
arm, with the synchronizer's own branch in the slice. A trunk cell stands at
each tap column and a repeater wherever a span would pass 400 um; the trunks
run 60 um north of the clock trunk, on met3 and met4 with double spacing. The
reset nets are routed on met3 and met4, whose resistance is about a third of
met1's and met2's.

Power. The grid is met1 rails, met4 vertical straps and met5 horizontal straps
that cross the macros and reach their met4 supply pins. Static drop is at
most 3% per rail with 4 mW in each SRAM.

Scan. Every flop is replaced by a scan flop, in 16 chains stitched by location
after global placement. A chain never changes clock domain without a lockup
latch, and no chain ends on a synchronizer's first stage. In ``scan_mode`` the
reset synchronizers are bypassed and every clock gate is enabled by
``scan_en``.
