Monoceros-EME specification
===========================

Monoceros-EME estimates the radar sensor's own velocity (vx, vy, vz) from one
frame of detections and separates moving from static points. Each detection
carries a radial Doppler velocity and a direction given by three cosines. For a
static point the Doppler equals minus the projection of the sensor velocity on
the direction, so the residual r = d + c . v is near zero for static points and
large for moving ones. The block draws three-point hypotheses, solves each,
scores all of them against the frame, refines the best by iteratively
reweighted least squares, labels every point and shifts the two previous frames
of static points by the sensor's displacement.

The block is one flat hard macro, ``monoceros``, on ASAP7, in two speed
grades of the same RTL and outline: 1.05 GHz, the default build, and 1.2 GHz
(``GRADE=1200``). Ports,
registers and reset behaviour are in the interface description. This document
gives every rule that the reference model and the testbench need.

Formats
-------

All values are two's complement unless marked unsigned. Bit ranges are
inclusive.

.. list-table:: Detection (``s_axis_tdata``)
   :header-rows: 1

   * - bits
     - field
     - format
   * - 15:0
     - Doppler d
     - signed, LSB 1/128 m/s
   * - 27:16
     - cosine cx
     - signed Q1.10
   * - 39:28
     - cosine cy
     - signed Q1.10
   * - 51:40
     - cosine cz
     - signed Q1.10
   * - 63:52
     - spare
     - ignored
   * - 79:64
     - position x
     - signed, LSB 1/128 m
   * - 95:80
     - position y
     - signed, LSB 1/128 m
   * - 111:96
     - position z
     - signed, LSB 1/128 m
   * - 127:112
     - SNR
     - unsigned, carried through

.. list-table:: Point (``m_axis_tdata``)
   :header-rows: 1

   * - bits
     - field
   * - 15:0, 31:16, 47:32
     - x, y, z (compensated for history points)
   * - 63:48
     - SNR (history points: stored SNR byte in 63:56, zero in 55:48)
   * - 79:64
     - compensated Doppler r, saturated to 16 bits (zero for history points)
   * - 87:80
     - age in frames (zero for points of the current frame)
   * - 88
     - moving (zero for history points)
   * - 89
     - history point
   * - 90
     - field check applied at ingest (zero for history points)
   * - 95:91
     - zero
   * - 105:96
     - index: detection index in the frame, or record index in its history slot
   * - 111:106
     - zero
   * - 127:112
     - frame count of the frame whose output this is

.. list-table:: Velocity result (``res_data``)
   :header-rows: 1

   * - bits
     - field
   * - 15:0, 31:16, 47:32
     - vx, vy, vz, signed, LSB 1/128 m/s
   * - 48
     - valid
   * - 51:49
     - zero
   * - 55:52
     - refinement passes completed
   * - 61:56
     - best hypothesis number
   * - 63:62
     - zero
   * - 81:64
     - best hypothesis score (sum of weights)
   * - 84:82
     - zero
   * - 95:85
     - detections in the frame, N
   * - 106:96
     - best hypothesis inlier count
   * - 111:107
     - zero
   * - 127:112
     - frame count

.. list-table:: History record (64 bits)
   :header-rows: 1

   * - bits
     - field
   * - 15:0, 31:16, 47:32
     - x, y, z
   * - 55:48
     - SNR bits 15:8
   * - 63:56
     - age at its next emission

Arithmetic conventions
----------------------

``rhe(v, s)`` divides the integer v by 2^s and rounds half to even:
t = floor(v / 2^s) and rem = v - t 2^s; t is increased by one when
rem > 2^(s-1), or when rem = 2^(s-1) and t is odd. ``sat32`` and ``sat16``
clamp to the signed range of that width. ``asr`` is an arithmetic shift right
(floor). Solver expressions are evaluated from left to right, and each rounded
product and each addition or subtraction gives a value that is checked against
the signed 32-bit range (see Solver).

Ingest
------

A frame is the sequence of accepted beats up to and including the beat with
``s_axis_tlast``. The first accepted beat after reset or after a ``tlast``
starts a frame and takes the configuration snapshot. The frame count starts at
zero after a core reset and increases by one at each frame start (16 bits,
wrapping); the first frame after reset has count 0.

Field checks: a cosine outside -1024 to 1024 is clamped to that range, and a
Doppler of -32768 becomes -32767. Either sets the detection's field flag (point
bit 90) and the sticky status bit ``field``. Beats past the 1,024th of a frame
are accepted and dropped, the frame keeps N = 1,024 and the sticky status bit
``overflow`` is set. A dropped beat sets no field flag or status bit but
``overflow``. Detection i is stored in frame memory bank i mod 4, row
i div 4, with the checked low half and the unchanged high half.

Hypotheses
----------

H is the ``HYPOTHESES`` register clamped to 1..64; K is ``PASSES`` (0 to 15).
A frame with N < 3 skips sampling, scoring and refinement, and its result is
invalid.

The sampler uses a 32-bit Galois LFSR. One step is
``s = (s >> 1) ^ (s[0] ? 32'h8020_0003 : 0)``. At each frame the state starts at
``SEED ^ {16'h0, frame_count}``; a start of zero is replaced by
``32'h1D87_2B41``. A draw advances the state by 16 steps and returns the low 16
bits of the new state. The sample index is ``(draw * N) >> 16``.

Hypothesis h (0 to H-1) takes three samples in order, from one LFSR sequence
that runs through the whole frame. For the second and third sample, a drawn
index equal to an earlier sample of the same hypothesis is drawn again, at most
twice. If the third draw is still a duplicate, the index is replaced by
(index + 1) mod N, repeated until it differs from the earlier samples.

Normal equations
----------------

Both kinds of solve use the nine sums

.. code-block:: text

   M11 = sum w cx cx   M12 = sum w cx cy   M13 = sum w cx cz
   M22 = sum w cy cy   M23 = sum w cy cz   M33 = sum w cz cz
   B1  = sum w cx d    B2  = sum w cy d    B3  = sum w cz d

over checked cosines and Doppler, in 48-bit accumulators. A hypothesis uses its
three samples with w = 1. A refinement pass uses every detection with the
weight of its residual against the current estimate.

Normalization finds s, the smallest count of redundant sign bits over the six
matrix sums M11 to M33 (bits below bit 47 equal to bit 47, counted from bit 46
down; 47 for 0 and -1). The matrix sums and the right-hand sums are both scaled
by 2^s, and the right-hand side keeps eight bits fewer:

.. code-block:: text

   aij = bits 47:16 of (Mij << s)         signed 32 bits
   bi  = sat32(rhe(Bi * 2^s, 24))         exact product, can exceed 48 bits

The system is passed to the solver in the order a11, a12, a13, a22, a23, a33,
b1, b2, b3. Because s depends on the matrix sums alone, the normalized matrix
and the pivot test depend on the cosines and weights and not on the Doppler
values. The eight bits are the headroom that a solution in the 16-bit range
needs. For such a solution abs(bi) < 3 * 2^28, and every value of the forward
substitution stays below 2^31.

Solver
------

The solver factors the normalized system as L D L^T, with L held with 24
fraction bits, and solves a u = 2^26 b, so that u = -256 v carries the velocity
with 8 fraction bits. Reciprocals carry the divisions. For a positive D, p is
the shift that brings D << p into [2^30, 2^31), and q = rhe-division of 2^60 by
(D << p), that is the quotient rounded half to even, which lies in
[2^29, 2^30].

.. code-block:: text

   mulq(x, q, p, f) = rhe(x * q, 60 - p - f)
   mul(l, x)        = rhe(l * x, 24)

                                              fail unless -2^30 <= bi < 2^30
   thr = asr(max(a11, a22, a33), PIVOT_SHIFT)
   D1  = a11                                  fail unless D1 > thr
   L21 = mulq(a12, q1, p1, 24)
   L31 = mulq(a13, q1, p1, 24)
   D2  = a22 - mul(L21, a12)                  fail unless D2 > thr
   t23 = a23 - mul(L21, a13)
   L32 = mulq(t23, q2, p2, 24)
   D3  = a33 - mul(L31, a13) - mul(L32, t23)  fail unless D3 > thr
   y1  = b1
   y2  = b2 - mul(L21, y1)
   y3  = b3 - mul(L31, y1) - mul(L32, y2)
   z1  = mulq(y1, q1, p1, 26)
   z2  = mulq(y2, q2, p2, 26)
   z3  = mulq(y3, q3, p3, 26)
   u3  = z3
   u2  = z2 - mul(L32, u3)
   u1  = z1 - mul(L21, u2) - mul(L31, u3)
   v   = (rhe(-u1, 8), rhe(-u2, 8), rhe(-u3, 8))
                                              fail unless -2^15 <= vi < 2^15

Every value in these steps, that is each mulq and mul and the result of each
addition or subtraction from left to right, must lie in the signed 32-bit
range, and the solve fails if one does not. A failed solve returns
the valid flag clear and v = 0; a solve that passes every check returns the
valid flag set. The solver accepts a new system at most every 32 cycles
and returns each result at most 64 cycles after accepting it, in order.

Let v* = -1024 M^-1 B be the exact solution of the 48-bit sums, and
kappa = ||M|| ||M^-1|| the condition number of M in the largest absolute row
sum norm. Every component of a valid result lies within

.. code-block:: text

   E = 1 + kappa * (max(abs(v*x), abs(v*y), abs(v*z)) + 8192) * 2^-23   LSB

of v*. The final rounding contributes 1/2 LSB. The rounding of b and of the
forward substitution, at most 3/2 unit of b, moves v by kappa * 1.5 * 2^-12 at
most. Rounding L to 2^-25 perturbs the factored matrix by at most about 2^-23
of its norm, which moves v by kappa max(abs(v*)) 2^-23, and the back
substitution adds less than 2.6 sqrt(kappa) 2^-8. At 255 m/s E is 1.5 LSB for
kappa = 100 and 5.9 LSB for kappa = 1,000. A valid result therefore never
stands for an exact solution more than E outside the 16-bit range.

With PIVOT_SHIFT at most 12, abs(L) < 64, and a solve whose pivots pass and
whose exact solution lies inside the 16-bit range by more than E keeps every
value within 32 bits and is valid. Saturation and the 16-bit test then fail
only solutions that are out of range. A larger PIVOT_SHIFT admits pivots for
which L or z can leave the 32-bit range, and those solves fail.

Residual, weight and inlier
---------------------------

For a detection and a velocity v,

.. code-block:: text

   s   = cx*vx + cy*vy + cz*vz                  exact
   r   = d + asr(s + 512, 10)
   idx = min(abs(r) >> RSHIFT, 127)
   w   = TABLE[idx]                             8 bits, unsigned
   inlier = abs(r) <= MOVE_THRESHOLD

The same rule serves scoring, refinement and labeling (moving = not inlier).

Scoring and selection
---------------------

Hypotheses are scored in batches of LANES, batch j holding hypotheses
j LANES to j LANES + LANES - 1 (the last batch may be partial). For each
hypothesis the score is the 18-bit sum of w over all N detections and the
inlier count is the number of inliers. Hypotheses whose solve failed take no
part. The best hypothesis has the highest score, and on equal scores the lower
number.

If no hypothesis is valid, refinement is skipped and the result is invalid.
Otherwise the estimate starts at the best hypothesis's velocity and K
refinement passes follow. Each pass builds the weighted sums with the current
estimate, normalizes and solves. A successful solve replaces the estimate; a
failed one ends refinement and makes the result invalid. With K = 0 the
estimate is the best hypothesis's velocity.

Result and labeling
-------------------

The block keeps the last valid velocity, zero after a core reset. A valid
result replaces it. The result record carries the estimate when valid, and the
last valid velocity when not. Its best-hypothesis fields are zero when no
hypothesis was valid or N < 3, and the passes field counts successful
refinement solves.

The label pass runs over all N detections with the result's velocity and the
moving threshold of the frame's snapshot. Each detection leaves as a point with
its residual (``sat16(r)``) and its label. Static points are stored in the free
history slot, in order, as records with age 1 and SNR bits 15:8.

History compensation
--------------------

Two history slots hold up to 1,024 records each. The history pass of frame n
starts once the label pass of frame n-1 has ended and frame n has taken its
snapshot. It uses T_FRAME and the options from frame n's snapshot and the last
valid velocity at its start:

.. code-block:: text

   Dx = asr(vx * T_FRAME + 32768, 16)   (likewise Dy, Dz)
   x' = sat16(x - Dx)                   (likewise y', z')

T_FRAME is unsigned with an LSB of 2^-16 s. The pass emits the older slot's
records (age 2) and then the younger slot's (age 1), each slot's records in
record order and shifted, as history points. It writes the younger slot's
records back shifted with age 2 and frees the older slot, into which the label
pass of frame n stores its static points. With ``OPTIONS.history`` clear the
pass updates the slots but emits nothing.

Output order
------------

For each frame the point stream carries the frame's history points first, then
its N labeled points in detection order, with ``m_axis_tlast`` on the last
labeled point. The result record of frame n is offered before the label pass of
frame n starts, and the label pass waits for it to be taken. The result is
offered whether or not the frame's history points have been taken.

Frame schedule
--------------

A frame passes through ingest, the first batch, ceil(H / LANES) scoring
passes, K refinement passes and the label pass. Sampling, scoring and
refinement are skipped when N < 3. The next frame's ingest overlaps the label
pass. It writes detection i only after the label pass has read both halves of
the detection held in its place, and only to a bank that the label pass is not
reading in that cycle. The ingest holds two beats, so ``s_axis_tready`` stays
low while it waits for such a read (six cycles after the frame's first two
beats, longer while ``m_axis_tready`` is low) and drops for single cycles when
a bank is busy. While a batch is scored, the next batch is drawn and solved.

For N = 1,024, H = 64, K = 4 and LANES = 8 the frame period in back-to-back
traffic is at most 14,500 cycles. The refinement turnaround, from the cycle in
which the last detection of a pass is accumulated to the cycle in which the
first residual of the next pass is formed, is at most 96 cycles: 12 for drain
and normalization, 64 for the solve, 16 to restart and 4 spare.

The sizing estimate for the period is N (ceil(H / LANES) + K + 2) cycles. For
N of 16 and more (18 in the 1.2 GHz grade) the period as the sequencer
schedules it is the sum of the terms below, where c1 is the size of the first
batch and c that of the batch solved during a scoring pass (LANES, or fewer for
the last batch).

.. code-block:: text

   term                                              cycles
   label pass, up to the next frame's start          N + 15
   frame start                                       2
   first batch                                       29 c1 + 53
   scoring pass with the next batch                  max(N + 27, 29 c + 54)
   last scoring pass                                 N + 26
   refinement pass, each of K                        N + 73
   result, up to the label pass                      5

In back-to-back traffic the next frame arrives while the label pass reads the
frame memory, and its last beat is written a few cycles before the label pass
ends, so ingest adds no term of its own. The frame starts one cycle after the
label pass ends, and not before its configuration snapshot has arrived. Its
first detection is written 10 cycles after the label pass starts, and at the
rated clocks the snapshot lets the frame start 18 to 21 clk cycles after that
write (20 to 23 in the 1.2 GHz grade), depending on the phase between clk and
hclk. A frame with N below 16 (18 in the 1.2 GHz grade) therefore starts up to
16 - N cycles (18 - N) later than the terms give. Its history pass runs beside
the first batch and the scoring passes (one cycle per record of the two slots
and a few more, 452 cycles in the third case below), so it does not add to the
period here. The history pass adds to it only when it outlasts the solves and
passes of its frame.

No detection can be scored before the first batch is solved. The first system
of a batch reaches the solver 23 cycles after the batch starts (three draws,
three reads, the sums and normalization). The solver takes a system every 29
cycles and returns each result 57 cycles after taking it, and the sequencer
acts on the last result of the first batch two cycles later. A scoring pass
reads the N detections in N cycles, the best hypothesis of the pass is known 25
cycles after the last read, and the next pass starts two cycles after that, or
three when it is a scoring pass. The batch started with a scoring pass must
have returned its last result as well, 29 c + 51 cycles after the pass started,
and the next pass then starts three cycles later. A batch of eight therefore
governs the scoring pass when N is below 259. A refinement pass takes 74 cycles
from its last read to the first read of the next pass: 16 to drain the
accumulator and normalize, 57 for the solve and one to restart. The
``TURNAROUND`` register reports these 74 cycles. The result takes five cycles
from the end of the last pass to the start of the label pass while
``res_ready`` is high.

A batch takes one cycle more for each index of its first hypothesis that
repeats an earlier sample, drawn or replaced, and for each read of that
hypothesis that loses its bank to the scoring stream. Its later hypotheses
reach the solver in time whatever they repeat or lose. A hypothesis repeats
an earlier sample at most eight times (three for the second sample and five
for the third), and each of its three reads loses its bank at most once, so a
batch takes at most 11 cycles more, and the first batch, which is drawn while
no pass reads the frame memory, at most 8. The cycles of the first batch
always add to the period, those of a later batch only while it governs its
scoring pass.

When no batch governs a scoring pass, the period is N (ceil(H / LANES) + K + 1)
plus a fixed part of 29 c1 + 101 + 27 (ceil(H / LANES) - 1) + 73 K cycles, so
the design is under the estimate when the fixed part is below N and over it
when the fixed part is above N. The periods below were measured in simulation
with frames sent back to back, as the interval between two result transfers.

.. list-table:: Frame period in cycles
   :header-rows: 1

   * - N
     - H
     - K
     - estimate
     - derived
     - measured
   * - 1,024
     - 64
     - 4
     - 14,336
     - 14,126
     - 14,126
   * - 256
     - 64
     - 4
     - 3,584
     - 4,163
     - 4,166
   * - 256
     - 4
     - 1
     - 1,024
     - 1,058
     - 1,058

At N = 1,024 the fixed part is 814 cycles, 210 below N. With N = 256, H = 4 and
K = 1 it is 290 cycles, 34 above N, mostly the first batch of four solves (169
cycles) and the refinement turnaround. With N = 256, H = 64 and K = 4 the fixed
part is again 814 cycles, and each of the seven scoring passes that run with a
batch of eight takes 286 cycles instead of 283, because the last of the eight
solves returns 29 x 8 + 51 = 283 cycles after the pass starts, three cycles
after the best hypothesis of the pass is known. Of the 579 cycles over the
estimate, 21 are spent waiting for these batches and the rest are the fixed
part. In the measured frame three batches each lost one read to the scoring
stream, which gives 4,166. With every batch at its largest delay the period of
this case is 4,163 + 8 + 7 x 11 = 4,248 cycles. At the solver's specified
limits, a system every 32 cycles and a result within 64, the first batch of
eight would take 313 cycles and each refinement pass N + 80, and the period
for N = 1,024, H = 64 and K = 4 would be 14,182 cycles.

Weight table
------------

Every lane and the reweighting accumulator hold their own copy of the
128-entry table, written together. A core reset clears every copy to zero. The table can change only in the table-load
state. A core reset or a ``COMMAND.open`` write enters that state once the
current frame's result has been offered (at once after reset). In it
``s_axis_tready`` is low, table writes are accepted, and a ``COMMAND.commit``
write leaves it. The label pass uses no weight and can overlap it. A table
write outside that state completes with an error response and sets the sticky
status bit ``table``.

Configuration snapshot
----------------------

The configuration registers live in the fabric clock domain. A frame's
snapshot is requested when its first detection is written to frame memory,
when ``FRAME_COUNT`` counts the frame (in an overlapped ingest this waits for
the label pass to read the row), and holds the writes completed up to the
fourth hclk edge after the request. The request passes a three-stage
synchronizer and the answer register, and the fabric side loads its held copy
of the registers at the fifth hclk edge. The core loads the copy once the
answer has passed its own three-stage synchronizer, and the frame does not
start before that (see Frame schedule). While the fabric side is in reset the
core takes the registers' reset values at once. The label pass copies N, the
moving threshold, the velocity and the options when it starts, so the next
frame's snapshot cannot change them.

Power
-----

Each lane and each unit has a clock gate near the clock trunk, and each
pipeline stage or register group a second one inside. Every enable comes from
a register one cycle ahead; in the lanes it is the valid bit that travels with
the detection. Valid bits are never gated, only data registers. Every
clock-gate enable is ORed with its domain's reset, so synchronous resets reach
gated registers. Multiplier operands are ANDed with a registered stage valid,
and lanes without a hypothesis hold zero operands while their detection
registers still forward the stream. Register-file registers are gated by their
write strobes.

Memories
--------

Frame memory holds four banks of 256 rows, each bank a low macro (Doppler,
cosines, flag) and a high macro (x, y, z, SNR). History memory holds two slots
of four banks. A macro's chip enable is high only in cycles in which it is
accessed, and its output register loads only in the cycle after a read. Every
macro output is registered next to the macro. The macros are fakeram_256x64,
always behind the wrapper ``sram_256x64``, and are simulated by the project's
model, in which a write replaces the row and a read returns the row as it was
before the edge.

Size
----

The plan's estimate was about 85,000 placed cells. With LANES = 8, the
smallest array that meets the frame-period limit, synthesis gives 84,905
standard cells beside the sixteen macros, and the routed block holds 97,094
standard cells and 2,563 tap cells (run r62, release 1.3), which is the
block's size. The layout adds 12,189 cells, mostly buffers. Scan replacement,
routing and the threshold-voltage stage change no count.

.. list-table:: Standard cells by stage and cause (run r62)
   :header-rows: 1

   * - stage
     - added
     - removed
     - cells
   * - synthesis
     -
     -
     - 84,905
   * - placement
     - placer buffering 4,957, ``scan_en`` tree 1,765, port buffers 434,
       design repair and tie cells 131, rebuilt logic 124, lockup latches 8
     - 602 synthesized cells
     - 91,722
   * - clock trees
     - setup buffers 2,220, clock trees 1,944 (``clk`` 1,849, ``hclk`` 79,
       SRAM clock taps 16), rebuilt logic 1,525, hold buffers of the setup
       repair 548, ``scan_en`` tree 154
     - 1,096 synthesized, 637 ``scan_en`` buffers, 447 placer buffers and 38
       others
     - 95,895
   * - global routing
     - setup buffers 79, design repair and tie cells 70, hold buffers of the
       setup repair 13
     - 177 setup buffers, 50 placer buffers, 30 synthesized and 20 others
     - 95,780
   * - hold
     - hold buffers 1,329
     - the 545 hold buffers of earlier stages
     - 96,564
   * - ECO
     - long-wire and slew buffers 529, a hold buffer
     -
     - 97,094

The routed block holds 1,330 hold buffers. By the endpoint that each one
feeds they are at SRAM inputs none, scan inputs (SI pins and lockup latches)
174, port inputs 518 and other endpoints 638. Hold is repaired once, after
global routing, at FF on the timer's own reading, and the scan chains pass
between clock gates about once a gate (1,375 links between gates against
19,778 within one leaf, which carry none). A stream input's endpoint sits
behind 4.3 hold buffers on average, because the inputs' minimum delay of
zero counts from the mean clock arrival. The placer's own buffering and the
``scan_en`` tree (1,282 buffers for 23,619 pins) are the other large
additions. The cell report (``make cell-report``) and the hold report
(``make hold-report``) give these figures for any built run.

The 1.2 GHz grade's synthesis gives 86,995 standard cells, and its routed
block (run r63) holds 101,426 standard cells and the same 2,563 tap cells.
Against the 1.05 GHz grade (run r62) it holds more cells of the setup
repairs, 4,809 buffers and 2,629 cells of rebuilt logic against 2,122 and
1,615, and 3,440 SLVT cells against 1,006. It holds 352 hold buffers, at
SRAM inputs none, scan inputs 51, port inputs 188 and other endpoints 113.
Its last hold stage takes out the hold cells that leave 5 ps of hold slack
beyond their own delay at FF (1,158 of 1,505), and its repair to a 5 ps
margin then adds none. Both hold stages leave the input ports' nets and
buffers as they are.

Floorplan
---------

The outline is 5:1 with its long axis east-west. The sixteen macros
(16.72 x 42.0 um each) stand in one row along the north edge, frame memory
west, history memory east, in R0 and MY pairs whose pin edges face 10 um
channels. The logic band below them holds, from west to east, the input
registers and ingest, the sampler, solver and reweighting accumulator, the
lanes, the labeler, history compensator and register file, and the output
registers. Detections enter on the west edge; results, the AHB slave and the
interrupt leave on the east edge. Signals route on M1 to M7, and M8 and M9
carry the power mesh, whose M9 straps are the supply pins.

Pins lie on the west and east edges of the logic band (2.16 to 48.98 um),
each interface on a span of its own, sized by its pin count, with its control
bits first and then each bus in bit order, bit 0 south. On the west edge the
clock and reset pins take the middle of the band, where the clock tree's
trunk starts, the test ports the span below them, and the detection stream
the span above, next to the frame memory that its registers fill. On the east
edge the point stream is north, under the history memory that it reads, the
result stream below it, the interrupt next, and the AHB slave south, beside
the lanes and the sequencer that its registers configure. The pins are placed
on M4 at 0.096 um.

The outline was fixed at RTL freeze from the areas of that netlist. Its
standard cells take 15,258.8 um2 after scan replacement and the macros
11,235.8 um2, so 63% starting utilization asks for a core of 42,055 um2.
With a core margin of 2.16 um on every side, rows of 0.27 um and sites of
0.054 um, a 5:1 die around that core is 333 or 334 rows high. The die area
limit of 44,600 um2 rules out 334 rows, at which a 5:1 die is 472.5 x 94.5 um.
The die is therefore 471.15 x 94.23 um (5.00:1, 44,396 um2) and the core
466.83 x 89.91 um (41,973 um2), which the frozen netlist fills to 63.1%. The
floorplan takes these four figures as settings and does not recompute them
from a later netlist, and the floorplan check holds the placed design to
them. The logic band under the macro row is about 47 um high.

The power grid has M1 and M2 rails on every row, M5 and M6 straps every
5.4 um, M7 straps every 21.6 um that join M6 to M8, and an M8 and M9 mesh of
1.6 um straps. The 22 pairs of M9 straps, 21.28 um apart, are the supply pins,
so that each end macro has one within 8 um. Each SRAM draws its current
through its M4 rails, so over the macros the M5 and M6 straps stand every
2.7 um and the M7 straps every 5.4 um; with the M7 straps of the logic alone
(run r13) the current ran along M6 for up to 11 um to reach M7, and the drop
at the east macro was over the limit.

Threshold voltages are mixed. Synthesis and repair take LVT, RVT and SLVT
cells as timing needs. After routing, each cell outside the clock network
takes its twin one step slower (SLVT to LVT, LVT to RVT), which has the same
footprint and pins, wherever the extracted setup slack at SS, timed with SS
alone, stays at 25 ps or more. Registers take part, and each threshold's cells
go in four interleaved parts, each chosen on the slacks that the parts before
it left. A part that takes a path under 25 ps gives back its cells on that
path, then those that load the path's nets, then the drivers of the path
cells' other inputs, whose slews the timer carries to the path, and only
then the rest a tenth at a time. At SS an SLVT cell leaks about ten times as much as an LVT cell and
an LVT cell about six times as much as an RVT cell, and leakage is most of
the idle power. A driver whose slew comes within 90% of the libraries' limit
then takes a faster twin. The test nets count in that search, because their
slews matter whatever the mode.

Clock trees and scan
--------------------

Each clock has a tree of its own, built after placement at the slow corner
and checked at the fast one. Nets of the tree that feed only other tree
buffers form the trunk, which routes on M6 and M7 with double spacing. Clock
gates sit on the tree like registers, and their branches are balanced with
the rest.

The SRAM clock pins are taken off before the tree is built. Each macro then
gets a clock buffer of its own beside its pin, fed from the level of the
ungated tree that matches the macro's own target. The first target leads the
mean register arrival at SS by 60 ps. The tree stage then reads the hold
slack of the macro's inputs at SS and at FF on the timer's own reading, takes
the lead that leaves 20 ps of it at each corner (the larger, at SS), and taps
the macro again. The read data leave the macro 196 ps after its clock at the
earliest, so they ask for no lead. A macro still clocked more than 15 ps
after its target takes its buffer's input one level higher, and one clocked
more than 15 ps before it one level lower, from the tree buffer below its tap
that lies nearest to it, because its read registers can sit two clock gates
further down the tree than the mean register. In run r62 every macro needed
no lead, so each is tapped for the mean arrival, and at the tree stage the
macros are clocked from 15.0 ps before the mean to 20.4 ps after it at SS.
Their inputs take no hold buffer.

Port budgets count from the mean clock arrival, so the registers at the ports
are held near it. After the tree, a port register clocked more than 15 ps
after the mean takes its leaf buffer's input one buffer higher. After
routing, on extracted wires, up to six rounds correct what routing moved. In
each round a port register more than 25 ps late has the tree buffer above it
(its leaf, or the leaf above its clock gate) take its input one buffer
higher, but only where that brings the worst port register below the buffer
nearer the mean and leaves 20 ps of setup slack on their data paths. A
register is never hung alone on the net above its leaf, whose long stub to the
trunk would break the clock slew limit. The leaf of a port
register more than 25 ps early takes one buffer more. Only one buffer of a
branch moves in a round. Arrivals are taken midway between early and late,
as the mean is. The target is 30 ps at SS and FF, and run r62 meets it with
24.8 ps at SS and 14.0 ps at FF.

The eight scan chains are stitched again once the tree exists. Each takes
whole clock gates, in bands of gates from south to north, with the chain
lengths of plain bands. A chain runs east along the lower half of its band and
back west along the upper half, so that both ends lie at the scan ports on
the west edge, and takes each run of four neighbouring gates latest clock
first, so that a link between two gates is launched later than it is
captured. Under one gate it takes its flops leaf by leaf. The fabric-clock
flops of a chain sit at the turn, between two lockup latches, and every chain
starts and ends on the core clock.

Hold is repaired once, after global routing, with the fast corner loaded
alone and the timer's own reading, as sign-off times it. The layout's
sign-off estimate, under which the other repairs run, hastens early edges by
its coupling term and read hold 10.5 ps worse on average on run r21. The hold
stage first removes the hold buffers that the tree's setup repair adds, then
repairs to a margin of 5 ps, which covers the global routes' difference from
the extracted wires (3.3 ps at 99 of 100 endpoints on run r21) and sign-off's
from the extraction (0.5 ps on run r19). It uses the smallest RVT delay cell
(HB1), whose slews it keeps under 40 ps at FF; the larger delay cells, used in
run r32, put up to 104 ps at SS in front of a stream input's port buffer.
After routing, the ECO repairs setup at SS
alone and then hold at FF alone, to a margin of 1 ps. Between the two it
times the ``test_mode`` net with the constant lifted, which no repair does
otherwise, and a buffer of that net whose loads read more than 288 ps takes
the size twice as strong.

The 1.2 GHz grade (``GRADE=1200``) differs from this in four settings of the
flow, each named with the run that called for it in the grade's run record.
A port register's leaf is pulled up only onto a tree net that drives fewer
than eight cells, in both grades (the 1.05 GHz grade never reaches the
bound). The hold repairs leave the core-clock input ports' nets and their
port buffers alone and pad the branches behind the buffers. After routing, the last hold stage
takes out every hold cell that leaves 5 ps of hold slack at FF beyond its own
delay, routes the rejoined nets again and repairs the rest to 5 ps. The
threshold-voltage stage keeps 15 ps of setup slack instead of 25 ps. The
tree itself is built with the same settings, and the port registers keep the
same 30 ps target.

Each port has a buffer, and ``scan_en`` has a buffer tree.
