.. ----------------------------------------------------------------------------
.. specification.rst
.. Enkoping-LKA functional and physical specification
.. ----------------------------------------------------------------------------

=====================================
Enkoping-LKA specification
=====================================

1 Design
========

Enkoping-LKA is the lookahead engine of the transcoding SoC. It receives 2:1
decimated luma as 8x8 blocks, predicts each block and its four 4x4 quarters in
eight intra modes from decimated source neighbors, measures every prediction
by 4x4 Hadamard SATD and chooses the cheapest mode with a QP-indexed lambda.
Block costs are summed into frame costs. A least-squares line of step-scaled
bits against frame cost, fitted for each stream and frame type from the
encoders' frame-size reports, turns each frame cost into a predicted frame
size and an encoder buffer trajectory. Block records, frame records and
register read data leave on the output stream.

The block is one flat level, ``lka``, with the top module ``lka_top``,
implemented in ASAP7 at a 1.0 GHz core clock. It holds ten SRAM macros and
about 51,000 standard cells. Ports, packets, records and registers are given
in the Enkoping-LKA interface document. This document gives the behaviour
behind them and the physical plan.

The sizing parameter ``LANES`` is the number of SATD lanes (4, accepted 3 to
5). One block takes 64 4x4 SATDs (8 modes, times the 4 quarters of the 8x8
prediction plus the 4 quarter predictions), so the engine takes one block
every ceil(64 / ``LANES``) core cycles, which is 16 cycles at four lanes.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The clocks are listed in the following table.

=============  =============  ===========  ===========  ===================
Clock          Use            Functional   Shift        Uncertainty (s/h)
=============  =============  ===========  ===========  ===================
``clk_core``   engine         1.000 ns     10.0 ns      30 ps / 10 ps
``clk_fab``    both streams   1.250 ns     10.0 ns      35 ps / 10 ps
=============  =============  ===========  ===========  ===================

The two clocks are asynchronous. They meet only in the block FIFO macro, the
two flop-based asynchronous FIFOs (commands into the core, records out of it)
and the reset handshake. Every crossing signal passes a two-stage
synchronizer (``lka_sync``). Pointers that cross are Gray coded.

2.2 Resets
----------

``rst_core_n`` and ``rst_fab_n`` are active low. Each passes through its own
reset synchronizer and then resets every control flop of its domain
synchronously, so every flop can be a scan flop. Data registers that a valid
flag qualifies are not reset. Memories are never swept by a reset. State that
must be invalid after a reset is held as valid flags in flops.

A reset of one domain alone is carried to the other by a four-phase
handshake. The domain in reset raises a request. The other domain stops
pushing into and popping from every crossing, clears its own pointers of
those crossings, and acknowledges. Both sides then hold their pointers at
zero until the request falls, and the acknowledge falls after it. Because
both sides clear only after the other has stopped, neither ever sees the
other's pointer jump. The pointer registers, the synchronizers and the
handshake run on ungated clocks, so a closed root clock gate cannot keep a
pointer from clearing.

Until the handshake has completed in both directions, ``s_axis_tready`` is
low, and ``m_axis_tvalid`` is low except for the record completion described
under a core reset. Once a reset has reached the ports (interface document,
section 7), no port accepts a transfer while the logic behind it is in
reset.

**Fabric reset alone.** The parser, the write side of the block FIFO, the
read side of the record FIFO and the fabric half of BIST are reset. The core
drops the blocks and commands that were still queued in the crossings. Blocks
already read from the block FIFO finish and give their block records. A
record begun on ``m_axis`` is cut, and the records held in the record FIFO
and the output register are dropped. The frame that was open in the core is
closed as aborted (section 3.3) once both domains are out of reset. The
fitter, the predictor and all registers keep their state.

**Core reset alone.** All core state is reset: frame contexts, the lanes,
the decision, the fitter and predictor valid flags and every register. The
fabric side first completes the output record it has begun to send, keeping
``m_axis_tvalid`` high until each of that record's beats is accepted, and
only then acknowledges. A record is published to the fabric side only once
all its beats are in the record FIFO, so a begun record is always whole.
Records not yet begun are discarded, and so are the blocks and commands
queued towards the core. The packet that was being received on ``s_axis`` is
discarded up to its ``tlast``. The parser keeps the stream, frame number and
type of the last frame start in range that it passed. If no frame record for
that frame has been sent, the fabric side sends one frame record for it,
marked aborted with zero cost, once the handshake has completed. Neither this
record nor the packet discarded up to its ``tlast`` is counted in a register.

**Both resets.** While both domains are in reset at once, no aborted record
is sent. A fabric reset that begins before the handshake of a core reset has
completed may or may not leave out the core reset's aborted record.

2.3 Modes
---------

Three timing modes are signed off. Their names are used by the sign-off
limits. In ``shift``, ``test_scan_en`` is timed at the 3.0 ns shift budget
against both clocks, so its switch between shift and capture is checked at
every scan flop and at ``test_scan_out``.

==========  ====================================================  ============
Mode        Case analysis                                         Clocks
==========  ====================================================  ============
``func``    ``test_mode`` = 0, ``test_scan_en`` = 0               functional
``mbist``   as ``func``, and the BIST select register held at 1   functional
``shift``   ``test_mode`` = 1                                     both 10 ns
==========  ====================================================  ============

3 Frame sequencing
==================

3.1 Stream order
----------------

Every packet takes effect in stream order with respect to pixel blocks. The
parser stamps each non-pixel packet with the count, modulo 256, of pixel
blocks it has written to the block FIFO before it. Control applies a packet
only when exactly that many blocks have been read from the block FIFO. At
most 16 blocks are queued, so the stamp is never ambiguous.

3.2 Frame contexts
------------------

A frame start opens a frame in one of two frame contexts. A context holds the
stream, frame number, frame type, QP, width and height in blocks, and the
frame's running cost. Each block carries its context index through the lanes
to the decision and the frame cost sum, so blocks of the previous frame still
in flight keep their own QP and position, and a frame boundary costs no cycle
in frames of 8 blocks or more. A context is free again once its frame end has
been executed by the back end (section 8), after the entries queued ahead
of it. A frame start that finds the other context still busy waits, so reports
that keep the back end busy can slow a stream of small frames.

Blocks are assigned raster positions (``bx``, ``by``) in arrival order from
(0, 0). A frame is complete when its ``width`` x ``height``-th block has been
read. A pixel block read while no frame is open is discarded and counted in
``ORPHAN_BLOCKS``. A frame start with a width of 0 or over 240, or a height of
0 or over 135, is discarded, leaving an open frame open, and counted in
``DROPPED``.

3.3 Aborted frames
------------------

A frame start that arrives while a frame is open closes the open frame as
aborted, and frees its context. So does a fabric reset (section 2.2). An
aborted frame gives a frame record with the aborted flag set, its frame cost
over the blocks that it received, and zero predicted size and fullness. It
does not enter the predictor window. Each aborted frame is counted in
``ABORTED_FRAMES``.

4 Prediction
============

4.1 Neighbors
-------------

Prediction uses source pixels, not reconstructed ones. For the block at
(``bx``, ``by``) of a frame ``W`` blocks wide, the frame neighbors are the row
above, ``T[i]`` for i = 0 to 15 (the bottom row of block ``bx`` and of block
``bx`` + 1 of the row above), the column to the left, ``F[j]`` for j = 0 to 7
(the right column of block ``bx`` - 1), and the corner pixel ``C``, the bottom
right pixel of block (``bx`` - 1, ``by`` - 1). ``T[0..7]`` is available when
``by`` > 0, ``T[8..15]`` when ``by`` > 0 and ``bx`` < ``W`` - 1, ``F`` when
``bx`` > 0 and ``C`` when both ``by`` > 0 and ``bx`` > 0.

Each prediction has a size ``N`` (8 or 4) and an offset (``ox``, ``oy``) in
the block: (0, 0) for the 8x8 prediction, and (0, 0), (4, 0), (0, 4) and
(4, 4) for quarters 0 to 3. Its neighbors are taken from the block's own
pixels ``P[y][x]`` where they lie inside the block, and from the frame
neighbors otherwise.

* Above, ``A[i]`` for i = 0 to 2N - 1: pixel (``ox`` + i, ``oy`` - 1). For
  ``oy`` = 0 this is ``T[ox + i]``. For ``oy`` > 0 it is
  ``P[oy - 1][ox + i]``, and unavailable where ``ox`` + i > 7 (the block to
  the right has not arrived).
* Left, ``L[j]`` for j = 0 to N - 1: ``P[oy + j][ox - 1]``, or ``F[oy + j]``
  for ``ox`` = 0.
* Corner ``Q``: pixel (``ox`` - 1, ``oy`` - 1), which is ``P``, ``F[oy - 1]``,
  ``T[ox - 1]`` or ``C``.

``A[0..N-1]`` is the near above part and ``A[N..2N-1]`` the far part. The
corner is available exactly when the near above part and the left column
are both available.

4.2 Substitution
----------------

Unavailable neighbors are substituted in this order.

1. Neither near above nor left available: every ``A``, ``L`` and ``Q`` is 128.
2. Near above unavailable, left available: every ``A`` and ``Q`` is ``L[0]``.
3. Left unavailable, near above available: every ``L`` and ``Q`` is ``A[0]``.
4. Far above unavailable after the steps above: ``A[N..2N-1]`` is ``A[N-1]``.

4.3 Modes
---------

The edge array ``E[k]``, k = 0 to 2N, runs from the bottom of the left column
round the corner to the right end of the near above part: ``E[k]`` =
``L[N-1-k]`` for k < N, ``E[N]`` = ``Q`` and ``E[N+1+i]`` = ``A[i]``. With
``s`` = log2(N), the prediction ``R[y][x]`` of each mode is given in the
following table. Every division is a right shift of a non-negative sum.

====  =====================  ===================================================================
Mode  Name                   ``R[y][x]``
====  =====================  ===================================================================
0     planar                 ((N-1-x) L[y] + (x+1) A[N] + (N-1-y) A[x] + (y+1) L[N-1] + N) >> (s+1)
1     DC                     (sum of A[0..N-1] + sum of L[0..N-1] + N) >> (s+1)
2     horizontal             L[y]
3     vertical               A[x]
4     diagonal down-left     (A[a] + 2 A[b] + A[c] + 2) >> 2, a, b, c = min(x+y+k, 2N-1), k = 0, 1, 2
5     diagonal down-right    (E[N+d-1] + 2 E[N+d] + E[N+d+1] + 2) >> 2, d = x - y
6     diagonal up            (L[a] + 2 L[b] + L[c] + 2) >> 2, a, b, c = min(x+y+k, N-1), k = 0, 1, 2
7     vertical right         (E[k] + E[k+1] + 1) >> 1, k = N + x - (y >> 1)
====  =====================  ===================================================================

5 Cost and decision
===================

5.1 SATD
--------

For each 4x4 region the residual is ``D[y][x]`` = ``P[y][x]`` - ``R[y][x]``.
Its transform is ``H`` = ``M D M^T`` with the 4-point Hadamard matrix
``M`` = [[1, 1, 1, 1], [1, 1, -1, -1], [1, -1, -1, 1], [1, -1, 1, -1]]. The
4x4 SATD is (sum of ``|H[i][j]|`` + 1) >> 1, at most 8,160. The 8x8 SATD
of a mode is the sum of the 4x4 SATDs of its four quarters.

5.2 Lambda and mode bits
------------------------

A QP field holds 6 bits. Every table below is indexed with the QP limited to
51, so a QP from 52 to 63 acts as 51.

The cost of a mode is its SATD plus ``lambda(QP)`` times its mode bits. The
mode bits are 1 for the most probable mode and 4 for any other. Lambda is
round(sqrt(0.85 x 2^((QP - 12) / 3))), as a table of 52 entries for QP 0 to
51:

.. code-block:: text

   QP  0- 9:   0  0  0  0  0  0  0  1  1  1
   QP 10-19:   1  1  1  1  1  1  1  2  2  2
   QP 20-29:   2  3  3  3  4  4  5  5  6  7
   QP 30-39:   7  8  9 10 12 13 15 17 19 21
   QP 40-49:  23 26 30 33 37 42 47 53 59 66
   QP 50-51:  74 83

5.3 Most probable mode
----------------------

Each block ends with four final quarter modes (section 5.4). The most
probable mode of a prediction is the smaller of its left and above choices.
A choice that lies outside the frame (``bx`` = 0 for left, ``by`` = 0 for
above) counts as DC (1). The choices are given in the following table, where
``left`` is block (``bx`` - 1, ``by``), ``above`` is block (``bx``, ``by`` - 1)
and ``qK`` is the quarter choice of the current block (section 5.4).

============  ======================  ======================
Prediction    Left choice             Above choice
============  ======================  ======================
8x8           left, final quarter 1   above, final quarter 2
quarter 0     left, final quarter 1   above, final quarter 2
quarter 1     q0                      above, final quarter 3
quarter 2     left, final quarter 3   q0
quarter 3     q2                      q1
============  ======================  ======================

5.4 Decision
------------

For the 8x8 prediction the cost of mode ``m`` is ``C8[m]`` = SATD8[m] +
lambda x bits(m). The best 8x8 mode is the mode of least cost, the lowest
mode number on a tie. For quarters 0, 1, 2 and 3, in that order, the cost of
mode ``m`` is ``Cq[m]`` = SATD4[q][m] + lambda x bits(m), with the quarter's
own most probable mode, and the quarter choice ``qK`` is its least cost
mode, the lowest on a tie. The split cost is the sum of the four quarter
choices' costs.

The block is split when the split cost is strictly less than the best 8x8
cost. The block cost is the lesser of the two. A split block's final
quarter modes are its quarter choices; otherwise all four are the best 8x8
mode. The block record gives the block cost saturated at 65,535, the split
flag, the best 8x8 mode and the four final quarter modes.

5.5 Frame cost
--------------

The frame cost is the sum of the unsaturated block costs of the frame's
blocks. A block cost is at most 4 x (8,160 + 4 x 83) = 33,968 and a frame holds
at most 32,400 blocks, so 32 bits always hold it.

6 Curve fitter
==============

6.1 Keys and normalization
--------------------------

A key is a stream and frame type, key = 4 x stream + type (128 keys). Costs
and bits are normalized per block so that both fit 16 bits at every frame
size. The fitted pair of a frame is (x, y):

* x = min(65,535, floor(frame cost / (``width`` x ``height``))), the mean
  cost of the frame's own blocks, computed at the frame end;
* y = min(65,535, floor(bits x QSTEP[QP] / (16 x blocks))), the step-scaled
  bits per block, computed when the frame's report arrives.

``blocks`` is the reported frame's own block count, ``width`` x ``height``,
kept in its window slot (section 7.1). ``QSTEP[QP]`` is
round(10 x 2^(QP / 6)), the quantizer step in units of 1/16:

.. code-block:: text

   QP  0- 9:    10   11   13   14   16   18   20   22   25   28
   QP 10-19:    32   36   40   45   50   57   63   71   80   90
   QP 20-29:   101  113  127  143  160  180  202  226  254  285
   QP 30-39:   320  359  403  453  508  570  640  718  806  905
   QP 40-49:  1016 1140 1280 1437 1613 1810 2032 2281 2560 2874
   QP 50-51:  3225 3620

6.2 History and sums
--------------------

Each key keeps its last 16 pairs. Pair ``p`` (0 to 15) of key ``k`` lies in
history memory ``p[3:2]``, at address {``k``, ``p[1]``}, in word half
``p[0]`` (bits 31:0 for half 0), as {y, x} with x in the low 16 bits. The
sums memory holds two words for each key. Their layout is given in the
following table.

======================  =========  ==================================
Word                    Bits       Field
======================  =========  ==================================
sums, address {k, 0}    4:0        n, pairs held (0 to 16)
                        8:5        head, index of the oldest pair
                        28:9       Sx, sum of x
                        48:29      Sy, sum of y
                        84:49      Sxx, sum of x x x
                        120:85     Sxy, sum of x x y
line, address {k, 1}    23:0       slope, two's complement, 8 fraction bits
                        41:24      intercept, two's complement
                        47:42      QP of the key's last report
======================  =========  ==================================

A valid flag in a flop for each key says whether its words hold data. An
invalid key reads as n = 0 with zero sums, and its line is the default line
(section 6.4).

6.3 Update and refit
--------------------

A report adds the pair (x, y) to its key. With n < 16 the pair is written at
index (head + n) mod 16 and n grows by one. With n = 16 the oldest pair, at
head, is read, its terms are taken off the sums, the new pair is written in
its place and head advances by one. Every history write is a read-modify-write
of the 64-bit word. The line is then refitted from the new sums:

* D = n Sxx - Sx^2 (non-negative, 41 bits) and N = n Sxy - Sx Sy (signed,
  42 bits).
* With n >= 2, D > 0 and D >= ``DENOM_MIN``: slope = trunc(256 N / D),
  clamped to [-2^23, 2^23 - 1], and intercept = trunc((256 Sy - slope Sx) /
  (256 n)), clamped to [-2^17, 2^17 - 1]. Here trunc rounds toward zero.
* Otherwise (one pair, or costs too close together): slope =
  min(2^23 - 1, floor(256 Sy / Sx)) and intercept = 0. With Sx = 0 the slope
  is ``DEFAULT_SLOPE``.

The line word takes the new slope, intercept and the report's QP. The whole
update takes at most 200 core cycles.

6.4 Line evaluation
-------------------

The line of a valid key is its line word. The line of an invalid key is the
default line, ``DEFAULT_SLOPE``, ``DEFAULT_INTERCEPT`` and ``DEFAULT_QP``.
At mean cost x the line gives the step-scaled bits per block

  yhat = clamp(floor(slope x / 256) + intercept, 0, 65,535),

where floor is an arithmetic right shift, and the predicted frame size in
bits

  size = min(2^32 - 1, (yhat x blocks x INVQ[QP]) >> 12),

with the frame's own block count ``blocks``, the line's QP and ``INVQ[QP]`` =
round(65,536 / ``QSTEP[QP]``):

.. code-block:: text

   QP  0- 9:  6554 5958 5041 4681 4096 3641 3277 2979 2621 2341
   QP 10-19:  2048 1820 1638 1456 1311 1150 1040  923  819  728
   QP 20-29:   649  580  516  458  410  364  324  290  258  230
   QP 30-39:   205  183  163  145  129  115  102   91   81   72
   QP 40-49:    65   57   51   46   41   36   32   29   26   23
   QP 50-51:    20   18

7 Predictor
===========

7.1 Stream state and window
---------------------------

Each of the 32 streams has, in flops, a valid flag, its newest frame number
(16 bits) and its base fullness ``B`` (13 bits). The window holds one slot
for each stream and frame number modulo 32, split over two memories, the
window memory (256 x 128 bits) and the trajectory memory (256 x 64 bits).
Slot ``k`` of stream ``s`` lies at address {``s``, ``k[4:2]``} of both, in
window bits 32 ``k[1:0]`` + 31 to 32 ``k[1:0]`` and in trajectory bits
16 ``k[1:0]`` + 15 to 16 ``k[1:0]``. The fields of a slot are given in the
following table.

==================  =========  ==========================================
Memory              Slot bits  Field
==================  =========  ==========================================
window              31         0
                    30:16      block count of the frame, ``width`` x
                               ``height``
                    15:0       x, mean block cost of the frame
trajectory          15         pending, the frame awaits its report
                    14:13      frame type
                    12:0       fullness after the frame, units of 1,024 bits
==================  =========  ==========================================

A stream that is not valid reads as having no pending slot. The first frame
end of such a stream writes zero to all its 32 slots in both memories, sets
``B`` to 0 and makes the stream valid, so a slot that no frame has used since
then reads as zero.

7.2 Frame end
-------------

A completed frame ``f`` of stream ``s`` computes its x, sets the stream's
newest frame number, and writes slot ``f`` mod 32 with x, its block count,
its type and the pending bit. If that slot was still pending, it is
overwritten, and its frame is counted in ``RETIRED``. Each other pending
slot whose frame is then 32 or more frames back (section 7.3), as aborted or
skipped frame numbers leave them, is no longer pending, and its frame is
counted in ``RETIRED``. The trajectory is then recomputed (section 7.4), and
the frame record gives the frame cost, the frame's predicted size, its
fullness and the peak fullness of the window.

7.3 Report
----------

A report for frame ``f`` of stream ``s`` is dropped, and counted in
``LATE_REPORTS``, when the stream is not valid, when (newest - ``f``) modulo
2^16 is 32 or more, or when slot ``f`` mod 32 is not pending. Otherwise the
slot's x, block count and type give the key and pair (section 6.1), the fitter
is updated, the slot's pending bit is cleared, the base fullness becomes
clamp(``B`` + floor(bits / 1,024) - ``DRAIN[s]``, 0, 8,191), and the
trajectory is recomputed. A report gives no record.

7.4 Trajectory
--------------

The trajectory of stream ``s`` with newest frame ``f`` is recomputed by
visiting its slots in frame order, from slot (``f`` + 1) mod 32 to slot ``f``
mod 32. The fullness starts at ``B``. At each pending slot the line of its key
(stream and the slot's type) at the slot's x gives the frame size with the
slot's own block count (section 6.4), the fullness becomes clamp(fullness +
floor(size / 1,024) - ``DRAIN[s]``, 0, 8,191), and the slot's fullness field
is written with it. The peak fullness is the largest value written.

8 Back-end order
================

Frame ends, reports, window reads and register reads and writes are executed
one at a time, in stream order, by the back-end sequencer. Control places a
frame end in the back-end queue when it reads the frame's last block, or when
it closes the frame as aborted. The frame end is executed once the decision
has decided every block of the frame, which control counts, while later
blocks go on through the lanes. Each
entry completes, including its record, before the next begins. The result of
every packet sequence is therefore fixed by the order of the stream alone,
whatever the stalls on either stream.

A register write takes effect when its entry is executed, and a register read
returns the value that the packets ahead of it in the stream leave. Frame
starts, pixel blocks and BIST starts are applied by control directly in stream
order.

9 Memory BIST
=============

One March C- engine tests any set of the ten macros through a collar in each
SRAM wrapper. The march is {up or down (w0); up (r0, w1); up (r1, w0); down
(r0, w1); down (r1, w0); up or down (r0)}, with all-zero and all-one words.
The engine runs over 256 addresses, and a collar passes an access to its macro
only where the address lies below the macro's depth, and compares only the
reads that it passed, so one pass serves every macro size. The register file's
write port is on ``clk_fab``. Its writes are made one at a time by a
fabric-side agent through a request-acknowledge handshake, and its reads on
the core side.

A BIST start names the macros to test in a 10-bit mask (interface document,
section 5). A mask of 0 selects no macro, and the start runs as any other.
Control applies it in stream order. If a frame is open, the start is rejected
and ``BIST_STATUS`` shows it. Otherwise it waits until the back-end queue is
empty, the back end has completed its last entry with any refit and
trajectory, the lanes and the decision are empty and the above-mode staging
word is written back. The march then runs. The parser accepts no packet after
a BIST start until the start is rejected or the march has ended. Functional
traffic is held off while the march runs. Its end sets the fail bit of each
failing macro in ``BIST_STATUS`` and clears the fitter and predictor valid
flags, since the march destroys the memory contents.

10 Clock gating
===============

Each unit has one ``lka_icg`` at the root of its clock. A unit's enable is
registered in control, and the gate is open in every cycle in which the unit
has work, and also while its domain's synchronized reset is asserted and
while BIST runs on its macros, so that every flop sees its reset and every
macro its march. The enable registers reset to open.

The enables and the work that opens them are given in the following table.

===============  ===================================  ==============================================================
Enable           Gates                                Open, one cycle ahead, while
===============  ===================================  ==============================================================
``en_input``     input (core side)                    a block, command or row is pending or moving, or a block is in
                                                      flight
``en_intra``     prediction                           a block is offered or taken, prediction has work of its own
                                                      other than issuing jobs (``busy``), or decision gives final
                                                      modes or ends a block in the next cycle (``events_due``)
``en_lanes``     each lane                            neighbors are being built or wait for a load, jobs issue, or
                                                      a lane holds a job (``lane_work_due`` or a lane's ``busy``)
``en_decide``    decision                             the lanes' enable is open, decision holds a descriptor or a
                                                      record (``busy``), or a frame start clears a frame cost
``en_backend``   fitter, predictor                    a back-end entry is queued or being served
``en_output``    output (core side)                   a record is pending, in flight or being read
``en_bist``      BIST                                 a march is requested, running or ending
===============  ===================================  ==============================================================

Every enable is open during reset, and every enable but ``en_output`` also
during a march, since the output unit has no macro. A block is in flight for
about 52 cycles, of which it spends about 22 in the lanes, so one enable for
prediction, lanes and decision would run their clocks four fifths of the
time at a quarter of full load. With an enable each, the lanes run 35% of
the time at a quarter of full load and decision 59%. Prediction's entry
waits for its final modes without a clock, since decision announces them a
cycle ahead. Its job counter (``job_valid``, ``job_cycle`` and
``desc_valid``) runs on the free clock, so the gate also stays closed while
jobs issue and nothing else in prediction changes, about 15 cycles of each
block at a quarter of full load. Prediction then runs 35% of the time, where
it ran 58% with the counter behind its gate. The top checks by assertion
that prediction, each lane and decision are clocked whenever they hold or
receive work.

Inside the units, two kinds of gate written in the RTL sit below the root
gates. Each lane has a gate for each of its five pipeline stages, opened by
a job entering the stage, so a stage's data registers are clocked for its
jobs alone and not through the pipeline's fill and drain. The record FIFO's
words have a gate opened by a write. Assertions in the lane and the FIFO
check that each of these gates is open for the work it covers. The figures
of the change are given in the run record "Run 10: release 1.1".

Synthesis adds leaf gates on register enables of 13 bits or more. The
command FIFO's words run on ``clk_fab`` behind a gate of their own, open in
a cycle with a push. Only the reset synchronizers, the crossing pointers and
synchronizers, the reset handshake, the enable registers, the control
state machine and prediction's job counter are ungated, which keeps at
least 95% of flops behind a gate.
The gates' test enable is ``test_mode``, so every clock runs in shift. Each
SRAM is clocked from its unit's gated clock and is enabled only for an
access.

11 Scan
=======

The design has full scan with 8 chains: chain 0 on ``clk_fab`` and chains 1
to 7 on ``clk_core``, balanced within a domain and stitched by location after
the first global placement. No chain mixes clocks or ends on a synchronizer's
first stage. The spare flops (section 12.3) are on no chain.
``test_scan_out[k]`` is the AND of ``test_scan_en`` and chain
``k``'s tail. The RTL ties the tails low, so the outputs are constant in
``func`` and ``mbist`` and the RTL and the stitched netlist agree with
``test_scan_en`` at 0.

12 Physical plan
================

12.1 Floorplan
--------------

The core was planned at 53% utilization of the synthesized cells with scan
flops and the macros, with the keep-out excluded, as a 1.3:1 rectangle, long
east to west. With the macros of release 1.0 (6,690 um2) and 51,000 cells of
about 0.137 um2 each, that is about (6,690 + 7,000) / 0.53 + 900 = 26,700
um2, or 187 x 144 um, and the macro places in the table below are given for
this planned core. The die has been frozen since at 209.250 x 161.460 um, a
core of 207.090 x 159.300 um. The macros now cover 7,391 um2: six 256x64 at
16.72 x 42.0 um, two 256x128 at 16.72 x 84.0 um (the window and the sums
memories), the 64x28 at 14.63 x 6.0 um and the register file at 8.36 x
33.6 um. A 30 x 30 um
keep-out at the die's south-east corner, which holds the chip's process
monitor, is closed to placement, to routing on every layer and to bumps.
Signals use M1 to M7, and M8 and M9 carry power.

The layout follows the data flow from the west pins eastward. Macro pins lie
on one edge, so R0 faces them west and MY faces them east, and every macro
faces the logic that drives it. Each macro is then moved by less than one
track pitch, so that its pins are centred on M4 tracks and an M5 track
crosses each pin a third of its width from the macro's side. The router
then enters the pins along M4. The register file's pins are 0.144 um apart,
and at other offsets the router's vias there broke the spacing rules. The
regions are given in the following table (x and y in um from the core's
south-west corner).

======================  =================================  =====================================================
Region                  Place                              Contents
======================  =================================  =====================================================
Input                   west edge, y 50 to 95              parser and block FIFO macro at about x 20, MY
Prediction              south-west corner                  above-row macro at (0, 0) and mode macro above it, MY
Lanes                   x 40 to 95, y 10 to 110            four west-to-east strips
Decision                x 80 to 100                        east end of the lane strips
Output, control, BIST   north band, x 20 to 100            output pins on the north edge at x 40 to 90
Fitter                  x 100 to 155                       history 0 to 2 at x 100, MY; sums and history 3 at x 138, R0
Predictor               east edge                          window macro above the keep-out, trajectory macro at the north edge, R0
======================  =================================  =====================================================

12.2 Power grid and bumps
-------------------------

Bumps lie on a 50 um grid from (25, 25) um, VDD and VSS alternating as a
checkerboard, and the site inside the keep-out is dropped, which leaves 6
VDD and 5 VSS bumps. M9 straps run in VDD and VSS pairs under every bump
column and M8 straps in pairs under every bump row, and each bump lands only
on its own net's strap, because a single strap under a checkerboard row
would join both nets. Seven more pairs run between each two, so the pairs
repeat every 6.25 um from the core's west and south edges. The straps are 2
um wide, the widest that M8 and M9 allow, with 1 um between the two nets.
M7 straps of 0.544 um lie under the M9 straps, and the M5 and M6 straps form
the mesh below, with rails on M1 and M2. Over each macro, M6 straps run
every 1.35 um, so that the macro's M4 supply pins reach M6 through many M5
crossings and not through a few two-cut V5 arrays. Vias join one layer pair at a time,
because stacked vias left M6 and M7 landing shapes wider than those layers
allow. Every strap stops at the keep-out's edge.

The IR target of 3% per rail at 1.25 times full-load power is a limit of
2.4% at the workload's power. For IR analysis each 256x64 and the 64x28 count
at 3 mW, each 256x128 at 5 mW and the register file at 2 mW, at one access per
cycle, scaled by the highest enable rate among the instances of each kind in
the workload.

12.3 Spare cells
----------------

A logic fix after tape-out is made in the metal layers alone, with spare
cells that stand in the base layers from the first mask set. There are 24
clusters of 41 cells, 984 cells in all, or about 1.5% of the roughly 64,000
standard cells that placement holds, tap cells aside. The mix of a cluster
covers the usual classes of fix, as given in the following table.

=============  ======  =========================  ==========================================================
Kind           Cells   Master                     Fix
=============  ======  =========================  ==========================================================
inverter       6       INVx1 (5), INVx2, LVT      a changed polarity, and with NAND2 or NOR2 any function of
                                                  two inputs
NAND2, NOR2    3, 3    NAND2x1, NOR2x1, LVT       a changed gate function
AOI21, OAI21   2, 2    AOI21x1, OAI21x1, LVT      an added term in a condition or a changed select
AOI22, OAI22   2, 2    AOI22x1, OAI22x1, LVT      a two-way select, as a mux with an inverter
XOR2, XNOR2    2, 1    XOR2x1, XNOR2x1, LVT       a compare, a parity or a count bit
AND2, OR2      2, 2    AND2x2, OR2x2, LVT         an added enable or qualifier of the same polarity
AO21, OA21     1, 1    AO21x1, OA21x2, LVT        an added term without an inversion
buffer         3       BUFx2, RVT                 a delay for a hold fix
buffer         1       BUFx4, LVT                 a long or heavily loaded net driven again
flop           3       SDFHx1, RVT                a new register bit or pipeline stage
tie high       1       TIEHIx1, RVT               a new constant 1
tie low        4       TIELOx1, RVT               one a row, tying every input of the row
=============  ======  =========================  ==========================================================

The gates are LVT, like most of the logic that synthesis maps, so that a fix
on a path with the block's least setup slack can still meet timing. The
hold buffers are RVT, because the slowest buffer that the flow allows gives
the most delay a cell. The flops are RVT like every flop of the block, and
the tie cells are the flow's own.

Every input of a spare cell is tied low to the tie-low cell of its row, and
every output is left open, so a spare cell never switches and draws leakage
only. A metal change cuts an input off the tie net where it leaves the pin
and joins it to the new signal. The tie-high cell of a cluster has its
output open and serves a fix that needs a constant 1.

The spare flops are on no scan chain. Their clock pins are tied low with
their data, scan-enable and scan-in pins, so they are not sinks of the
clock tree and cost no clock power. A fix that uses one joins its clock pin
to the nearest leaf net of its unit's clock in metal. The flop then stays
off the chains, which leaves that one bit without scan test. Because it is a
scan flop, it can also be stitched into a chain by a further metal change
of the neighbouring chain's wiring.

A cluster is 4 rows (1.08 um) high and about 5 um wide, with one free site
between cells. The clusters' centres are set in the plan so that every
point of the free core lies within 26 um of one, which keeps every logic
cell within the target of 30 um with room for the placer's shifts. No
cluster lies on a macro, its halo or the keep-out, and each centre keeps 3.5
um from them. The clusters are placed and fixed after the tap cells and
before global placement, at the free place nearest each planned centre.
Their gates and tie nets are dont-touch, so repair, buffering and the clock
tree leave them alone. The spare flops are not dont-touch, because the tree
builder stops on a dont-touch flop, and no repair step finds a path through
them to change. The names say what the cells are: ``spare_cNN_KIND_I`` for
cell ``I`` of a kind in cluster ``NN``, ``spare_cNN_tielo_R`` and net
``spare_cNN_tie_R`` for row ``R``.

The clusters take 109 um2, about 1% of the cell area, which the floorplan
counts against the frozen core before placement. The cells at placement then
fill 55.8% of the frozen core, against a ceiling of 60%. Against the cell
ceiling of 102,000, the synthesized cells and the spare cells together come
to about 61,000.

12.4 Revision cells
-------------------

The low byte of ``ID`` is the revision, 0x01 in release 1.2. Each of its
eight bits is the output of a tie cell, with a tie cell of the other value
beside it and its output open (``u_control.gen_revision[b].u_tie0`` gives 0
and ``u_tie1`` gives 1). A metal change that moves a bit's net from one cell
of the pair to the other sets any revision without new base layers. Both
cells and the bit's net are dont-touch in synthesis and layout, so neither
is folded into the logic that reads the bit or removed as unused. After
global placement the open cell is put beside the driving one, and
legalization keeps the pair together.

13 Budgets
==========

13.1 Throughput
---------------

The full load is 32 streams of 1920x1080 decimated luma at 60 frames per
second, 32,400 blocks a frame or 62.2 million blocks a second. The resulting
budgets are given in the following table.

=====================================  ==================================  ============================
Resource                               Use at full load                    Capacity
=====================================  ==================================  ============================
Engine, 4 lanes                        16.0 cycles a block                 16.07 cycles a block (99.5%)
Block FIFO write port at 800 MHz       8 writes a block, 62%               100%
Block FIFO read port at 1 GHz          8 reads a block, 50%                100%
Input stream at 800 MHz                8 pixel beats a block, 62%          100%
Output stream at 800 MHz               1 beat a block, 8%                  100%
Above-row macro                        2 accesses a block                  16
Fitter                                 1,920 reports a second              0.04% busy
=====================================  ==================================  ============================

Three lanes need 22 cycles a block and cannot carry the full load. The
workload run measures ``block_cycles``, the core cycles between the first and
the last block record divided by the number of blocks less one, which must be
at most 16.0. The workload therefore keeps both streams saturated.

13.2 Timing
-----------

Timing is planned at SS, 0.63 V, 100 C with 5% OCV. Of the 1,000 ps core
period, 30 ps is uncertainty, about 111 ps the scan flop clock-to-Q
(``SDFHx1``, 5% late), 33 ps setup and 30 ps skew and clock OCV. Dividing the
rest by 1.05 leaves about 750 ps of logic and wire a stage, so no stage holds
more than a 16-bit carry-propagate add behind a few 3:2 levels, and the
16-input sum tree is split over two stages. SRAM inputs are registered and
read data is registered before any logic. The macros have typical timing
only, so they carry a 10% derate, and figures that rest on them are
estimates.

14 Unit structure
=================

14.1 Units
----------

Each unit is one module with its own root clock gate. SRAMs, clock gates and
synchronizers stand behind wrappers. The units are given in the following
table.

======================  ====================================  ==========  ===================================================
Unit                    Module, instance                      Clock       Macros
======================  ====================================  ==========  ===================================================
Input                   ``lka_input``, ``u_input``            fab, core   block FIFO ``u_block_fifo``
Prediction              ``lka_intra``, ``u_intra``            core        above row ``u_above_row``, modes ``u_above_mode``
Cost lanes              ``lka_lane``, ``gen_lane[i].u_lane``  core
Decision                ``lka_decide``, ``u_decide``          core
Curve fitter            ``lka_fitter``, ``u_fitter``          core        history ``u_history0`` to ``3``, sums ``u_sums``
Predictor               ``lka_predictor``, ``u_predictor``    core        window ``u_window``, trajectory ``u_trajectory``
Output                  ``lka_output``, ``u_output``          core, fab
Control                 ``lka_control``, ``u_control``        core
BIST                    ``lka_bist``, ``u_bist``              core, fab
======================  ====================================  ==========  ===================================================

Each SRAM wrapper holds its macro as ``u_macro``. A single-port wrapper
(``lka_sram_256x64``, ``lka_sram_256x128``, ``lka_sram_64x28``) gives read data
two cycles after the access and holds it until the next read. The register
file wrapper ``lka_sram_rf128x64`` writes on ``clk_fab`` and reads on
``clk_core`` with the same read latency. Every wrapper carries a BIST collar
(``lka_sram_collar``) that muxes the march's accesses onto the macro and
compares read data two cycles later into a sticky fail flag.

14.2 Internal interfaces
------------------------

All signals below are in the core domain unless marked. A handshake transfers
in a cycle where valid and ready are both high.

Control to prediction, one block at a time:

================================  ====  ===============================================
Signal                            Bits  Meaning
================================  ====  ===============================================
``blk_valid``                     1     a block is offered
``blk_ready``                     1     prediction can take a block and its 8 rows
``blk_ctx``                       1     frame context index
``blk_x``, ``blk_y``              8, 8  raster position
``blk_width``                     8     frame width in blocks
``blk_last``                      1     last block of the frame
``blk_qp``                        6     the frame's QP
================================  ====  ===============================================

After a block transfers, control pops the block from the block FIFO and the
input unit delivers its rows on ``row_valid`` and ``row_data[63:0]``, row 0
first, over the following cycles. ``fifo_discard`` pops a block without
delivering it (orphan blocks).

Decision to output and control:

================================  ====  ===============================================
Signal                            Bits  Meaning
================================  ====  ===============================================
``brec_valid``, ``brec_ready``    1     block record handshake
``brec_data``                     32    block record (interface document, section 3)
``blk_done``                      1     pulse, a block is decided
``blk_done_ctx``                  1     its context
``frame_cost[c]``                 32    running cost of context c, including every
                                        block whose ``blk_done`` has been given
``ctx_clear``                     2     clear a context's cost, when a frame opens in it
``pipe_idle``                     1     no block in prediction, lanes or decision, and
                                        the above-mode staging word written back
================================  ====  ===============================================

Prediction, the lanes and decision also give control the terms of their
clock enables: ``lane_work_due`` (neighbors being built or waiting for a
load, or jobs issuing), each unit's ``busy`` and decision's ``events_due``
(final modes or a block's end in the next cycle).

Control to the back end (predictor, which calls the fitter), one entry at a
time:

================================  ====  ===============================================
Signal                            Bits  Meaning
================================  ====  ===============================================
``ev_valid``, ``ev_ready``        1     entry handshake; ready only when idle
``ev_kind``                       2     0 frame end, 1 report, 2 window read
``ev_stream``                     5     stream
``ev_frame``                      16    frame number
``ev_type``                       2     frame type (frame end)
``ev_qp``                         6     QP (report)
``ev_value``                      32    frame cost (frame end) or bits (report)
``ev_blocks``                     15    width x height (frame end)
``ev_aborted``                    1     the frame end closes an aborted frame
``ev_slot``                       5     slot (window read)
``be_idle``                       1     no entry in progress
================================  ====  ===============================================

The back end gives its frame and read records to the output unit a beat at a
time with ``prec_valid``, ``prec_ready``, ``prec_data[31:0]``, ``prec_class[1:0]``
and ``prec_last``, and control gives register read records the same way
(``crec_*``). The output unit keeps a record whole once its first beat is
taken. Control drives the register values ``DEFAULT_SLOPE``,
``DEFAULT_INTERCEPT``, ``DEFAULT_QP``, ``DENOM_MIN`` and ``DRAIN[0..31]`` to the
back end, and the back end gives ``count_retired`` (the number of frames retired
in the cycle, 0 to 4) and pulses ``count_late`` for the counters. ``valid_clear`` clears the fitter and predictor valid flags at the
end of a march.
