Bideford-FME specification
==========================

Bideford-FME refines integer motion vectors to quarter-sample precision for HEVC luma.
It takes one CTU reference at a time: a 64x64 source CTU, an 80x80 window of reference samples around it, and one to four integer vectors with their predictors.
For each prediction unit (PU) it returns the quarter-pel vector with the lowest cost and that cost.
The engine runs on ``core_clk`` at 943 ps (1.06 GHz) in the ASAP7 PDK, with the reference stream on ``fabric_clk`` at 1,250 ps.

We build it at two levels.
``fme_lane`` refines one 32x32 quadrant. It is hardened once and placed four times (``u_lane0`` to ``u_lane3`` for the NW, NE, SW and SE quadrants).
``fme_top`` holds the command decoder, the reference FIFO, the window store, the crossbar, the dispatcher, the cost merge and the result formatter.
The port-level behaviour of both levels is given in the Bideford-FME interface specification, and the review of the plan in the Bideford-FME design review.

Algorithm
---------

The reference model in ``model/`` implements this section bit for bit and writes the test cases in ``tests/cases/``.

Samples and vectors
~~~~~~~~~~~~~~~~~~~

Samples are 8-bit unsigned.
Vectors are in quarter-sample units, 16-bit two's complement, with x to the right and y down.
An integer vector has its two low bits at zero.

For a lane, block coordinates run from 0 to 31 in x and y over its 32x32 quadrant.
The footprint ``F`` is the 40x40 region of the reference that the lane needs, from -4 to 35 in both coordinates, displaced by the integer vector.
``F[y][x]`` below uses block coordinates, so ``F[-4][-4]`` is the footprint's first sample.

Interpolation
~~~~~~~~~~~~~

The HEVC luma filters, by phase (quarter-sample fraction):

===== ======================================
phase taps k = 0 to 7
===== ======================================
0     0, 0, 0, 64, 0, 0, 0, 0
1     -1, 4, -10, 58, 17, -5, 1, 0
2     -1, 4, -11, 40, 40, -11, 4, -1
3     0, 1, -5, 17, 58, -10, 4, -1
===== ======================================

A candidate at offset ``(ox, oy)`` from the integer position (quarter units, each -3 to 3) splits each component into an integer part and a phase, ``ix = floor(ox / 4)`` and ``px = ox - 4 * ix``, and likewise ``iy`` and ``py``.
Its prediction at block sample ``(x, y)`` is computed in two stages and a rounding step:

* horizontal: ``T[r][x] = sum_k c[px][k] * F[r][x + ix - 3 + k]`` for every footprint row ``r`` that the vertical stage needs
* vertical: ``L[y][x] = (sum_k c[py][k] * T[y + iy - 3 + k][x]) >> 6``, an arithmetic shift
* sample: ``P[y][x] = clip((L[y][x] + 32) >> 6, 0, 255)``

This equals the HEVC uni-prediction sample at 8-bit depth for all phase pairs.
Phase 0 scales by 64, so a phase-0 stage followed by the shift of 6 passes the other stage's value through exactly.

The datapath widths follow from the tap sums (88 and -24 for phase 2, 80 and -16 for phases 1 and 3):

================================== ========================== ===========
value                              range                      signed bits
================================== ========================== ===========
``T``, phase 2                     -6,120 to 22,440           16
``T``, phase 1 or 3                -4,080 to 20,400           16
vertical sum before the shift      -1,077,120 to 2,121,600    23
``L``, phases (2, 2)               -16,830 to 33,150          17
``L``, other pairs                 -13,260 to 29,580          16
================================== ========================== ===========

The vertical sum is therefore carried in 23 bits and ``L`` in 17 bits, and the clip sees the full 17-bit ``L``.
Only the pair (2, 2) needs the 17th bit. It is used by the hv candidates 5 to 8 alone, because a quarter-pel candidate never has both offsets at plus or minus 2.
The h and v planes hold pairs with one phase zero, whose values fit 16 bits.

The extremes are reached by a footprint of 0 and 255 in the sign pattern of the separable taps.
For block sample (0, 0) of candidate 5 the taps of both stages fall on footprint rows and columns -4 to 3, tap ``k`` on row or column ``k - 4``.
The rows of taps ``k`` = 1, 3, 4 and 6 hold 0, 255, 0, 255, 255, 0, 255, 0 in the eight tap columns, which gives ``T`` = 22,440.
The rows of taps 0, 2, 5 and 7 hold the inverse, which gives ``T`` = -6,120.
Then ``L`` = 33,150 and ``P`` = 255, where a 16-bit ``L`` would wrap to -32,386 and give ``P`` = 0.

The h plane holds ``T`` at phase 2 with ``ix = 0``, so the value stored for column ``x`` is the sample at ``x + 1/2``.
The candidate at ``ox = -2`` (``ix = -1``) reads it at column ``x - 1``.
The v plane holds the vertical-only ``L`` at ``(0, 2)`` for block columns 0 to 31, and the v value stored for row ``j`` is the sample at ``j - 1/2``.

Cost
~~~~

The difference ``D = S - P`` against the source block ``S`` is cut into 4x4 blocks on the 4x4 grid of the block.
For each 4x4 block, ``H = M * D * M^T`` with the 4x4 Hadamard matrix ``M`` (rows ``1 1 1 1``, ``1 1 -1 -1``, ``1 -1 -1 1``, ``1 -1 1 -1``), and its SATD is ``(sum |H| + 1) >> 1``.
A lane's SATD is the sum over its 64 blocks.
A 4x4 SATD is at most 8,160 (full-scale differences in a bent sign pattern), so a lane's SATD is at most 522,240 and fits the 21-bit ``cand_satd`` with room.

The rate of a candidate vector ``v`` with predictor ``m`` is ``R = e(v.x - m.x) + e(v.y - m.y)``, where ``e(d)`` is the length of the signed Exp-Golomb code of ``d``.
With ``k = 2d - 1`` for ``d > 0`` and ``k = -2d`` otherwise, ``e(d) = 2 * floor(log2(k + 1)) + 1``.
Over the legal MVD range ``e`` is at most 33, so ``R`` is at most 66.

The cost is ``SATD + ((lambda * R) >> 4)``, with ``lambda`` a 12-bit unsigned value in units of 1/16.
For a PU that spans several lanes, SATD is the sum of the lanes' SATDs and the rate is counted once.
The rate cost is at most (4,095 x 66) >> 4 = 16,891.
Costs are carried in 24 bits. The largest possible cost is that of a 64x64 PU, 2,088,960 + 16,891 = 2,105,851.

Candidates and decision
~~~~~~~~~~~~~~~~~~~~~~~

Each PU has seventeen candidates, scored in index order.
Offsets are in quarter units, from the integer vector for 0 to 8 and from the half-pel winner ``(hx, hy)`` for 9 to 16.

===== ============ ===== =====================
index offset       index offset from (hx, hy)
===== ============ ===== =====================
0     (0, 0)       9     (-1, -1)
1     (-2, 0)      10    (+1, -1)
2     (+2, 0)      11    (-1, +1)
3     (0, -2)      12    (+1, +1)
4     (0, +2)      13    (-1, 0)
5     (-2, -2)     14    (+1, 0)
6     (+2, -2)     15    (0, -1)
7     (-2, +2)     16    (0, +1)
8     (+2, +2)
===== ============ ===== =====================

The integer position (index 0) is the initial best.
A candidate replaces the best only if its cost is strictly lower, so ties keep the lower index.
The half-pel winner is the best after index 8, and the result is the best after index 16.
A still block whose integer vector is exact (SATD 0) returns that vector when the predictor equals the vector or ``lambda`` is 0, because no other candidate then has a lower cost.
Otherwise the rate can move it.
On a flat block with ``mv`` = (4, 0), ``mvp`` = (2, 0) and ``lambda`` = 16, every SATD is 0, index 0 costs 6 and index 1 at (2, 0) costs 2, so index 1 wins.

A candidate is legal when both components of its vector lie in -32,768 to 32,767 and both components of its MVD (vector minus predictor) lie in the same range.
The MVD needs 17 bits.
The lanes compute the SATD of every candidate, and an illegal one is left out of the compare.
The decoder rejects a job whose integer vector has an illegal MVD, so index 0 is always legal and the result is always a legal vector.

Shape modes
~~~~~~~~~~~

======== ==== ============================== ======================
mode     code PUs                            lanes per PU
======== ==== ============================== ======================
quad     0    four 32x32 (PU q = quadrant q) one, decides alone
halves   1    two 64x32 (top, bottom)        lanes 0+1 and 2+3
whole    2    one 64x64                      all four
reserved 3    none                           rejected
======== ==== ============================== ======================

In ``halves`` and ``whole`` the lanes of a PU start their half-pel phase in the same cycle and emit each candidate's SATD on ``cand_*`` in the same cycle.
The cost merge adds them with the rate, keeps the running best and returns the half-pel winner on ``pick_*``.
The lanes then score the quarter-pel candidates around that winner, and the merge makes the final decision.
Each PU of ``halves`` starts once its own two lanes have loaded and is decided by its own merge unit, so the two decisions may overlap or lie apart.

Window and range rules
~~~~~~~~~~~~~~~~~~~~~~

The window holds 80x80 reference samples.
Its sample (8, 8) lies at the CTU's position displaced by the window vector ``(wx, wy)``, in whole samples.
A PU with integer vector ``mv`` has the displacement ``d = mv / 4 - (wx, wy)`` in samples.
A lane at quadrant offset ``(qx, qy)`` (0 or 32) then has its footprint origin at window column ``c0 = 4 + qx + d.x`` and row ``r0 = 4 + qy + d.y``.

The decoder checks each PU against its own offset ``(px, py)`` and size ``(w, h)``.
The footprint lies inside the window when ``4 + px + d.x >= 0`` and ``4 + px + d.x + w + 8 <= 80``, and likewise in y.
This gives the following displacement ranges, in samples:

======== ============== ================ ================
mode     PU             d.x              d.y
======== ============== ================ ================
quad     0 (NW)         -4 to +36        -4 to +36
quad     1 (NE)         -36 to +4        -4 to +36
quad     2 (SW)         -4 to +36        -36 to +4
quad     3 (SE)         -36 to +4        -36 to +4
halves   0 (top)        -4 to +4         -4 to +36
halves   1 (bottom)     -4 to +4         -36 to +4
whole    0              -4 to +4         -4 to +4
======== ============== ================ ================

Every legal footprint has ``c0`` and ``r0`` from 0 to 40.
The displacement is computed with at least 17 bits, because a vector and a window vector near opposite ends of their ranges differ by more than 16 bits can hold.

A job ends with error words, the error flag set in each of its result words, for one of the causes below.
From release 1.1 each error word also carries the cause's reason code (Result word). Release 1.0 sends no code.

==== ================================================================================================================
code cause
==== ================================================================================================================
1    its mode is reserved
2    a PU's integer vector has a component with bit 0 or bit 1 set
3    a PU's footprint leaves the window
4    a PU's integer vector has an MVD outside -32,768 to 32,767
5    its window is not exactly 400 beats ending in ``ref_tlast``
6    a fabric reset alone reaches the core side after the job's first command word was taken and before the dispatcher took the job (see Resets)
==== ================================================================================================================

The code belongs to the job, and every error word of the job carries the same code.
A job with several causes gets one code by these rules, in order:

#. code 6 if the job lost its window to a fabric reset, whatever its other causes, because such a job took no window and the host must send it again
#. code 1 for a reserved mode
#. otherwise the first PU in index order that has a cause gives the code, and within that PU the lowest of codes 2, 3 and 4
#. code 5 if the job has no other cause and its window is bad

A job's code is fixed when the dispatcher rejects it, which happens in job order.
A job that the decoder rejects waits for its window before it is rejected, so if the core side sees a fabric reset alone in that time, the job loses the window and ends with code 6.
Near the reset this depends on the cycle in which the synchronizer passes it on, so a rejected job whose window ends within a few cycles of the reset may carry its own code, with its window taken, or code 6, with none.
In every case code 6 means exactly that the job took no window.
Code 0 is never sent with the error flag set.

The decoder rejects a job for the first four reasons.
A rejected job still consumes its window and its 256 source beats, and its error words leave in job order.
A job ended by a fabric reset consumes its 256 source beats and no window.
A reserved-mode job returns exactly one error word, with PU index 0.

Packets and results
-------------------

Command packet
~~~~~~~~~~~~~~

A job is one header word followed by one word for each PU (four for ``quad``, two for ``halves``, one for ``whole`` and one for the reserved code).

=========== ======= ================================================
word        bits    field
=========== ======= ================================================
header      15:0    ``wx``, window vector x, whole samples, signed
header      31:16   ``wy``
header      43:32   ``lambda``
header      47:44   reference tag, returned in the results
header      49:48   mode
header      63:50   zero (ignored by the decoder)
PU          15:0    integer vector x, quarter samples
PU          31:16   integer vector y
PU          47:32   predictor x, quarter samples
PU          63:48   predictor y
=========== ======= ================================================

Result word
~~~~~~~~~~~

One word per PU, PUs in index order, jobs in command order.

======= ================================================= =================================================
bits    good result                                       error word
======= ================================================= =================================================
15:0    vector x, quarter samples                         zero
31:16   vector y                                          zero
35:32   cost, bits 3:0                                    reason code (1.1), zero (1.0)
55:36   cost, bits 23:4                                   zero
57:56   PU index                                          PU index
61:58   reference tag                                     reference tag
62      last word of the job (1.3), zero (1.0 to 1.2)      last word of the job (1.3), zero (1.0 to 1.2)
63      zero                                              one
======= ================================================= =================================================

The good result is the same in releases 1.0 to 1.2, bit for bit, and a host that reads only bit 63 of an error word sees no change.
From release 1.3 on, bit 62 is one on the last word of each job, good or error, and zero on every other word (Release 1.3 section). A host that ignores bit 62 sees no change.

Streams
~~~~~~~

The reference stream carries one 80x80 window per job, in job order.
A window is 400 beats, row by row, five beats a row, with sample ``16k + i`` of a row in bits ``8i + 7:8i`` of beat ``k`` and ``ref_tlast`` on beat 400 only.
After every reset, power-up included, the host first sends one beat with ``ref_tlast`` set, which the window writer discards with all beats before it.

The source stream carries the 64x64 CTU of each job in raster order, 256 beats, four a row, with sample ``16k + i`` of a row in bits ``8i + 7:8i`` of beat ``k``.
The three streams of a job are not tied to each other in time, but the source of a job is taken only after its command has been accepted and the job dispatched or rejected (``src_ready`` stays low until then).
The host must therefore send commands without waiting for the source stream to move, or the two streams deadlock.
Windows may run ahead of their commands by up to the two window buffers and the FIFO.

Engine
------

A job passes through the engine in five steps.

#. The decoder parses the command into a job and checks it. A job is accepted when its last command word is taken on the port. The decoder holds up to two decoded jobs.
#. The window writer stores the job's window in window A or B, in turn, as it arrives through the reference FIFO. The next job's window is written while the current job runs.
#. The dispatcher starts a job when all four lanes are idle and the job's window has been written and checked (400 beats ending in ``ref_tlast``). It sends each lane its two block job words, streams each lane's footprint through the crossbar and routes the source beats to the lanes. The window transfer to the lanes never starts on a partly written window.
#. Each lane loads its footprint and source block, builds its half-pel planes, and raises ``blk_loaded``. The dispatcher then pulses ``blk_start`` to the lanes of each PU together, and the lanes score the seventeen candidates.
#. In ``quad`` mode each lane decides alone and returns a lane result. In merged modes the cost merge decides. The result formatter writes one word per PU in job order.

Each lane refines its block in at most 1,600 x 16 / ``FILTER_WIDTH`` cycles with all streams at full rate, 3,200 at the released width of 8, so the engine covers one CTU reference in that bound.
The bound applies to the interval between consecutive result groups (the last result words of consecutive jobs) in steady state, with the command, source, reference and result streams at full rate.
The latency of a single job from its command to its results is not bounded, because it includes the window transfer (at least 400 fabric cycles, about 530 core cycles) and any wait on the host's streams.

A rejected job skips steps 3 to 5. Its window is released as soon as the writer offers it, its source beats are taken and dropped, and its error words take its place in the result order.

Lane
----

Lane ports
~~~~~~~~~~

All lane ports are on ``core_clk`` and registered inside the lane, apart from ``cand_satd`` (driven by the accumulator) and ``pick_*`` (registered on arrival).

================== ===== ===== =====================================================
port               dir   bits  use
================== ===== ===== =====================================================
``core_clk``       in    1     clock
``rst_n``          in    1     synchronous reset, active low, from the top's synchronizer
``blk_valid``      in    1     block job word valid
``blk_ready``      out   1     lane takes a block job word
``blk_data``       in    64    two words a job (below)
``blk_loaded``     out   1     high from the end of load until ``blk_start``
``blk_start``      in    1     one-cycle pulse, starts the half-pel phase
``win_valid``      in    1     footprint beat valid, at most one every two cycles
``win_data``       in    128   footprint beat
``src_valid``      in    1     source beat valid
``src_ready``      out   1     lane takes a source beat
``src_data``       in    128   source beat, 16 samples of one block row
``cand_valid``     out   1     one cycle per candidate
``cand_index``     out   5     candidate index 0 to 16
``cand_satd``      out   21    the candidate's SATD over the quadrant
``pick_valid``     in    1     merged modes: half-pel winner valid
``pick_index``     in    4     merged modes: half-pel winner, 0 to 8
``res_valid``      out   1     quad mode: result valid
``res_ready``      in    1     quad mode: result taken
``res_data``       out   64    quad mode: vector and cost (below)
``scan_en``        in    1     scan shift enable
``scan_in``        in    8     scan chain inputs
``scan_out``       out   8     scan chain outputs
================== ===== ===== =====================================================

Block job word 0 holds the PU's integer vector (bits 15:0 x, 31:16 y) and predictor (47:32 x, 63:48 y).
Word 1 holds the footprint skip ``c0 mod 8`` in bits 2:0, the mode in 4:3 and ``lambda`` in 16:5, with zeros above.
The lane result holds the vector in bits 31:0 and the cost in bits 55:32, with zeros above.

A lane takes the two block job words only while idle, then receives its footprint as 40 rows of three beats.
Beat ``k`` of footprint row ``j`` holds window row ``r0 + j``, columns ``8 * floor(c0 / 8) + 16k`` to ``+15``, and the lane keeps columns ``c0`` to ``c0 + 39``.
For ``c0 = 40`` the last beat of a row reaches past column 79. Those eight samples are undefined (the top does not read them), and the lane must ignore them.
Its source block arrives as 64 beats, row by row, two beats a row.
When both are stored the lane raises ``blk_loaded`` and waits for ``blk_start``.
In ``quad`` mode the top answers at once. In merged modes it starts all the lanes of a PU together.

Plane store
~~~~~~~~~~~

Four 256x64 macros (``m0`` to ``m3``) hold three planes of the footprint.
Words hold four 16-bit values (value ``i`` in bits ``16i + 15:16i``) or eight samples (sample ``i`` in bits ``8i + 7:8i``).

* h plane: 40 rows (one per footprint row) of nine words ``h0`` to ``h8``. Word ``hk`` holds ``T`` at phase 2 for columns ``4k - 1`` to ``4k + 2``, of which columns -1 to 31 (33 values) are used.
* v plane: 33 rows (vertical positions ``-1/2`` to ``31 + 1/2``) of eight words ``v0`` to ``v7``. Word ``vk`` holds block columns ``4k`` to ``4k + 3``.
* footprint: 40 rows of five words. ``W0`` to ``W3`` hold block columns ``8k`` to ``8k + 7``, and ``E`` holds footprint columns -4 to -1 (samples 0 to 3) and 32 to 35 (samples 4 to 7).

Word placement and addresses, with ``r`` the footprint row (0 to 39), ``j`` the v row (0 to 32) and ``n`` the word's position in its list:

===== ============================ ================================ ===========================
macro footprint-row words          address of footprint-row word n  v-row words, address
===== ============================ ================================ ===========================
m0    h3, h5, W0, W3               ``4r + n``                       v4 at ``160 + j``
m1    h0, h6, W1                   ``3r + n``                       v0, v2, v5 at ``120 + 3j + n``
m2    h2, h7, W2                   ``3r + n``                       v1, v3, v6 at ``120 + 3j + n``
m3    h1, h4, h8, E                ``4r + n``                       v7 at ``160 + j``
===== ============================ ================================ ===========================

This placement puts the words of each row read of a pass in different macros.
For strip ``s`` (block columns ``8s`` to ``8s + 7``) the passes read these words a row:

=============== ================================================ ================================================
group           words                                            macros for strips 0, 1, 2 and 3
=============== ================================================ ================================================
h triple        ``h(2s)``, ``h(2s+1)``, ``h(2s+2)``, ``Ws``      m1 m3 m2 m0, m2 m0 m3 m1, m3 m0 m1 m2, m1 m2 m3 m0
v pair          ``v(2s)``, ``v(2s+1)``                           m1 m2, m1 m2, m0 m1, m2 m3
hv              ``h(2s)``, ``h(2s+1)``, ``h(2s+2)``              as the h triple without ``Ws``
quarter         ``W(s-1)`` or ``E``, ``Ws``, ``W(s+1)`` or ``E`` m3 m0 m1, m0 m1 m2, m1 m2 m0, m2 m0 m3
=============== ================================================ ================================================

A plane read registers its data two cycles after its address register.
A read of the h triple takes 256 bits, of the hv and quarter passes 192 bits and of the v pair 128 bits.

Plane store load writes
~~~~~~~~~~~~~~~~~~~~~~~

The macros have no write mask, so each write is a whole word.
When footprint row ``r`` has arrived the lane writes its five footprint words and its nine h words.
From row 7 on it also writes v row ``j = r - 7``, whose vertical filter spans footprint rows ``j`` to ``j + 7``, from the vertical stage's history registers, which hold the last seven rows of block columns (7 x 32 samples).

============ =========================== ============= =========================
macro        writes for row r            with v row j  addresses written
============ =========================== ============= =========================
m0           h3, h5, W0, W3              + v4          ``4r`` to ``4r + 3``, ``160 + j``
m1           h0, h6, W1                  + v0, v2, v5  ``3r`` to ``3r + 2``, ``120 + 3j`` to ``+2``
m2           h2, h7, W2                  + v1, v3, v6  ``3r`` to ``3r + 2``, ``120 + 3j`` to ``+2``
m3           h1, h4, h8, E               + v7          ``4r`` to ``4r + 3``, ``160 + j``
============ =========================== ============= =========================

A row brings 22 writes in all, at most six to one macro, and the next row takes at least six cycles to arrive.
At full rate ``m1`` and ``m2`` are therefore written in every cycle of rows 7 to 39.
The lane's schedule gives the cycle of each write.

Source store
~~~~~~~~~~~~

One 128x64 macro holds the 32x32 source block, row ``y`` columns ``8k`` to ``8k + 7`` at address ``4y + k``.
A source beat is two words, written in two cycles.
The lane writes the source store only during load and reads it only after ``blk_start``, so writes and reads do not meet.

Interpolation array
~~~~~~~~~~~~~~~~~~~

The array has a horizontal and a vertical stage of ``FILTER_WIDTH`` 8-tap filters each, in groups of eight.
A group filters eight adjacent output columns of one candidate, with its own phase, mirror and window offset, so a pass scores as many filtered candidates at a time as the array has groups.
Phase 3 runs as phase 1 on mirrored taps.
The vertical stage keeps the last seven input rows in its history registers, which hold 7 rows of 16 values of 16 bits at every width.
During load they are the v plane's line buffer, with two footprint samples in each value, block column ``i`` in the low byte and ``i + 16`` in the high byte.

The RTL supports ``FILTER_WIDTH`` = 8 (one group) and 16 (two groups), and stops at elaboration on any other value.
The released design is built at 8, the width whose lane comes nearest the plan's 28,000 cells (see Area), and only that width is laid out and signed off.
Width 16 was laid out and signed off on the layouts of commit a9220a8, with two groups and an earlier SATD drain order. At the current RTL it is not built, and its lane bench ran once at commit 6f829e3 (all eight runs passed, ``block_cycles`` 1,534), outside CI.
Width 24 would need a plane store read of more than 256 bits and a third filter group, and is not supported.

Passes
~~~~~~

After ``blk_start`` the lane runs its passes back to back, sweeping each pass over four 8-column strips and sharing one source read between the pass's candidates.
At width 8 each filtered candidate has a pass of its own:

=============================================== ================================ ============== ===========
pass (indices)                                  plane reads a row                rows a strip   cycles
=============================================== ================================ ============== ===========
h triple (0, 1, 2)                              3 h words, 1 footprint word      32             4 x 48
v pair (3, 4)                                   2 v words                        33             4 x 33
hv 5, 6, 7 and 8, one at a time                 3 h words, vertical stage        39             4 x 4 x 39
quarter 9 to 16, one at a time                  3 footprint words, both stages   39             8 x 4 x 39
=============================================== ================================ ============== ===========

The h triple is set by the SATD unit, which takes one 4x4 block a cycle, six blocks per four rows.
The h triple and the v pair take their predictions from the planes without the filters, so they do not depend on the width.
The other passes are set by their plane reads, one row a cycle.
An hv candidate at ``ox = -2`` takes the h values from column ``8s - 1`` of the read on, and one at ``ox = +2`` from column ``8s``.
A quarter candidate needs footprint rows ``iy + 1`` to ``iy + 39`` of the footprint, so it reads 39 rows from row 0 or row 1.
At width 16 the hv and quarter candidates run in pairs, one a group, and a pair whose candidates have different ``iy`` reads 40 rows.

.. include:: lane_schedule.rst

Decision
~~~~~~~~

With T the cycle in which the last half-pel SATD term enters its accumulator:

* T+1: the accumulator holds the final SATD and drives ``cand_satd``.
* T+2: the hub's sum register captures the lanes' SATDs plus the candidate's rate.
* T+3: compare and update. The running best drives ``pick_*``.
* T+4: the lane's pick register. T+5: first quarter-pel address register.
* T+6: macro access. T+7: read data registered.

In ``quad`` mode the lane's own cost unit decides, and the first quarter-pel read data is registered at T+6.
The bound is 9 cycles, and an RTL assertion in the lane checks it in all runs.
The sum at T+2 and the path from the running best to the lane's pick register are the only lane port paths with logic between the wire and the capturing register.

Top
---

Top ports
~~~~~~~~~

================= ===== ===== ======= ============================================
port              dir   bits  edge    use
================= ===== ===== ======= ============================================
``core_clk``      in    1     north   core clock, 943 ps
``fabric_clk``    in    1     north   reference stream clock, 1,250 ps
``core_rst_n``    in    1     west    asynchronous reset, active low
``fabric_rst_n``  in    1     north   asynchronous reset, active low
``cmd_valid``     in    1     west    command word valid
``cmd_ready``     out   1     west    command word taken
``cmd_data``      in    64    west    command word
``src_valid``     in    1     west    source beat valid
``src_ready``     out   1     west    source beat taken
``src_data``      in    128   west    source beat
``ref_tvalid``    in    1     north   AXI4-Stream, on ``fabric_clk``
``ref_tready``    out   1     north
``ref_tdata``     in    128   north
``ref_tlast``     in    1     north
``res_valid``     out   1     east    result valid
``res_ready``     in    1     east    result taken
``res_data``      out   64    east    result word
``scan_en``       in    1     south   scan shift enable
``scan_in``       in    40    south   scan chains (below)
``scan_out``      out   40    south
================= ===== ===== ======= ============================================

Scan chains ``8q`` to ``8q + 7`` belong to lane ``q``, chains 32 to 37 to the top's ``core_clk`` registers and chains 38 and 39 to its ``fabric_clk`` registers.

Command decoder
~~~~~~~~~~~~~~~

The decoder takes the header and the PU words of a job, applies the reject rules and places the decoded job in a queue of two.
``cmd_ready`` is low while the queue is full.
For each PU of a good job it computes ``c0``, ``r0`` and the footprint skip of each of the PU's lanes.

Window store
~~~~~~~~~~~~

Eight 256x64 macros form two windows, A and B, of two pairs each, used in turn by consecutive jobs.
Within a window, row ``r`` lies in pair ``r mod 2``, and its 8-sample group ``g`` (0 to 9) in the pair's macro ``g mod 2`` at address ``5 * floor(r / 2) + floor(g / 2)``.
Reference beat ``k`` of row ``r`` holds groups ``2k`` and ``2k + 1``, so it is written to both macros of one pair at the one address ``5 * floor(r / 2) + k``.

A footprint beat covers groups ``g0 + 2k`` and ``g0 + 2k + 1`` with ``g0 = floor(c0 / 8)``.
It reads both macros of one pair, each at its own address, so it can start on any group.
For ``g0 = 5`` (``c0`` = 40) the last beat of a row would read group 10, which does not exist.
Its macro (macro 0 of the pair, at address ``5 * floor(r / 2) + 5``) is not enabled on that beat, because for rows 78 and 79 that is address 200, which is never written.
The eight samples of that half of the beat are undefined, and the lane ignores them.

Window writer and crossbar
~~~~~~~~~~~~~~~~~~~~~~~~~~

The window writer pops the reference FIFO and writes the next window's macros, one beat a cycle at most.
It stalls while that window is still being read for an earlier job, and the FIFO then fills and drops ``ref_tready``.
A window ends at ``ref_tlast``. A ``ref_tlast`` before beat 400 ends a bad window. A window with no ``ref_tlast`` on beat 400 is bad, and the writer discards beats up to and including the next ``ref_tlast``.
Each complete or bad window goes to the next job in order.
A window is checked when its last beat is written, and only a checked good window can be transferred to the lanes.
The writer offers a complete window to the dispatcher two core cycles after it has popped the window's last beat, so that a fabric reset that may have cleared a beat of it is seen first (Resets).
After any reset the writer discards beats up to and including the next ``ref_tlast`` before it writes a window.

The crossbar streams each lane's 120 footprint beats from the current window, rows in order.
Each pair gives one beat a cycle, so the two pairs serve two lanes a cycle and each lane gets one beat in two cycles.
A lane's rows alternate between the pairs every three beats.
In each cycle the crossbar serves at most one lane on each pair.
Lanes 0 and 1 are served in even cycles and lanes 2 and 3 in odd cycles.
When lane 1 has a first row ``r0`` of the same parity as lane 0, it starts one footprint row (three beats, six cycles) late, so the two need opposite row parities in every cycle, and likewise lane 3 against lane 2.
In merged modes the two lanes of a cycle always share ``r0``, so lanes 1 and 3 always start late.
For example, in ``whole`` mode with ``d`` = (0, 0) ``r0`` is 4, 4, 36 and 36, and without the delay all four lanes would start on pair 0.
A late lane receives its last footprint beat at about cycle 246 of the load, before the source port finishes (256 cycles), so the delay does not lengthen the load.
The window is released when the last footprint beat of the job has been read.

Dispatcher and source routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The dispatcher dispatches the next decoded job when all four lanes are idle (``blk_ready``) and its window has been written and checked.
It rejects a job without waiting for the lanes, once the job before it has been taken and the writer offers its window.
For a dispatched job it sends each lane its two block job words, starts the crossbar, and routes the job's 256 source beats.
Source beat ``b`` holds CTU row ``floor(b / 4)`` and 16-sample column group ``b mod 4``, and goes to lane ``2 * floor(row / 32) + floor((b mod 4) / 2)``.
So lanes 0 and 1 take beats 0 to 127 and lanes 2 and 3 take beats 128 to 255, two beats at a time.
``src_ready`` is high while the engine can take the next beat of a dispatched or rejected job, and the registered port holds up to three beats ahead of the lanes.

``blk_start`` goes to each lane in ``quad`` mode as soon as it is loaded, and to the lanes of each PU together in merged modes, once all of them have raised ``blk_loaded``.

Cost merge
~~~~~~~~~~

In merged modes the cost merge takes the lanes' ``cand_satd`` straight from the lane ports.
It holds two merge units, because the two PUs of ``halves`` can be decided at once.
Each unit has its own sum register, running best and pick outputs. The top unit drives the pick of lanes 0 and 1 and the bottom unit that of lanes 2 and 3.
For each candidate a unit adds the SATDs of its PU's lanes and the candidate's rate cost, which it has computed from the PU's vector, predictor and ``lambda`` before the candidate arrives.
It keeps the running best with the legality and tie rules above, drives ``pick_*`` after index 8, and passes the PU's result to the formatter after index 16.

In ``whole`` mode one decision serves all four lanes.
Both units add the same four SATDs, so they reach the same pick in the same cycle, and each pair of lanes takes its pick from a register of its own unit. Only the top unit passes a result.

Result formatter
~~~~~~~~~~~~~~~~

The formatter writes one word per PU in PU order, jobs in command order.
Quad results come from the lanes' ``res_*`` ports, merged results from the cost merge and error words from the decoder or the window writer.
While ``res_ready`` is low the formatter holds its word and stops taking lane and merge results, which holds the lanes after their last candidate.

Reference FIFO
~~~~~~~~~~~~~~

An asynchronous FIFO of eight 129-bit entries (data and ``tlast``) with Gray-coded pointers carries the reference stream into ``core_clk``.
Its storage is flip-flops. Its write side and the AXI4-Stream port are the only logic on ``fabric_clk``, with the fabric reset synchronizer.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

==================== ============ ========= ==========================
clock                ``func``     ``shift`` uncertainty setup / hold
==================== ============ ========= ==========================
``core_clk``         943 ps       10 ns     28 / 8 ps
``fabric_clk``       1,250 ps     10 ns     38 / 8 ps
==================== ============ ========= ==========================

The two clocks are asynchronous. Only the FIFO's pointers and the resets cross between them, through ``fme_sync`` and ``fme_reset_sync``.
The function holds at any ratio of the two clocks with each at or below its rated frequency. The cycle bound is given at the rated periods.
Full scan runs in ``shift`` mode with ``scan_en`` on every clock gate's test enable. There is no capture mode apart from ``func``.
Every clock gate is an ``fme_clock_gate``.

Resets
~~~~~~

Both resets are asserted asynchronously and released through two flops (``fme_reset_sync``) in their own domain. Every other register has a synchronous reset.
Each synchronized reset is also carried into the other domain through a two-flop synchronizer, so either one clears the whole reference FIFO.
Reset forces every clock gate's enable on, so gated registers see the edges that reset them.
Every ready output is low while the logic behind it is in reset.

=================== ================================================================ ==========================================================
reset               effect on the core side                                          effect on the reference stream
=================== ================================================================ ==========================================================
``core_rst_n``      every job in flight is abandoned with no results, the lanes,     the FIFO is cleared, and the writer discards beats up to
                    the command queue and both windows are cleared, and a result     and including the next ``ref_tlast``
                    not yet taken is lost
``fabric_rst_n``    the core side carries on, and the jobs that depend on a lost     the FIFO is cleared, and the writer discards beats up to
                    window end with error words (below)                              and including the next ``ref_tlast``
both                as ``core_rst_n``                                                as either
=================== ================================================================ ==========================================================

The core side sees a fabric reset alone through a plain two-flop synchronizer of the fabric domain's reset, two or three core edges after the assertion, and the FIFO's read side, the window writer and the job logic all act on it at that one edge.
The fabric side clears the FIFO's entries at its first edge after the assertion, whatever entry the core side is reading, so a beat popped in the core edges before the core side sees the reset can be a cleared entry.
No window that such a beat completes or fills is ever taken by a job: the writer offers a complete window two core cycles after its last beat, by which time the reset is seen and discards it.

When the core side sees a fabric reset alone:

* it discards every window that is not being read by a job, complete or partly written, whether or not a job has claimed it
* it cancels every window still owed
* every job whose first command word was taken before that point, and that the dispatcher has not yet taken (dispatched or rejected), ends with error words in job order
* those jobs still take their 256 source beats, and take no window
* jobs that the dispatcher has dispatched finish normally, even if their window transfer to the lanes starts a few cycles later

A job whose packet was in progress is accepted, as always, when its last command word is taken, and it ends with error words like the others.
Jobs whose first command word is taken later are bound to the windows that follow the next ``ref_tlast``.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A reset must be held long enough to reach all registers of both domains.
We count edges of each clock, taking at most three register stages in the core reset's distribution (top, lane port and lane) and one in the fabric domain:

=========================================================== ============================ ============================
step                                                        ``core_rst_n`` low           ``fabric_rst_n`` low
=========================================================== ============================ ============================
own synchronizer output asserts                             at once                      at once
distribution in own domain                                  3 core edges                 1 fabric edge
clearing edge in own domain                                 1 core edge                  1 fabric edge
two-flop crossing, with one edge of sampling uncertainty    3 fabric edges               3 core edges
distribution in the other domain                            1 fabric edge                3 core edges
clearing edge in the other domain                           1 fabric edge                1 core edge
total                                                       4 core, 5 fabric (6.3 ns)    2 fabric, 7 core (6.6 ns)
=========================================================== ============================ ============================

A clock gate adds no edge. Its latch is transparent in the low phase, so the forced enable passes before the rising edge at which the reset is first seen low, and the gated register clears on that edge with the ungated ones.

Each reset must therefore stay low for at least 16 cycles of ``core_clk`` and 16 cycles of ``fabric_clk`` (20 ns).
This is three times the derived 6.6 ns, so the RTL can add a reset stage without a change of rule.
After release, each domain leaves reset two edges after its synchronizer sees the pin high, and the other domain's copy follows up to three edges of its own clock later.
``ref_tready`` rises one ``fabric_clk`` edge after the fabric domain leaves reset, which after a core reset waits for the core reset's fabric copy.
After a fabric reset alone it can rise before the core side's copy has released, and beats taken then wait in the FIFO.

Host restart rule
~~~~~~~~~~~~~~~~~

A core reset voids every transfer on every port from the cycle of assertion on, and a fabric reset every reference beat from the cycle of assertion on.
The host does not continue a window that a reset interrupted.

After a core reset, alone or with a fabric reset, the host waits for nothing, since no result of an abandoned job will arrive.
It sends the single ``ref_tlast`` beat and restarts commands, source and windows at a job boundary.

After a fabric reset alone the host must, in this order:

#. stop sending commands and windows, and begin no command packet from the assertion on (a packet whose first word was taken in or before the cycle of assertion counts as in progress)
#. finish any command packet and source transfer in progress
#. send the source of every accepted job, including those that will end with error words
#. wait for the results of every accepted job
#. send the single ``ref_tlast`` beat
#. re-send, in job order, every job that ended with error words (command, source and window), and then continue with new jobs and their windows

A job that the decoder rejected is rejected again when it is re-sent, and it consumes the window sent with it.
From release 1.1 the jobs that must be re-sent are exactly those whose error words carry code 6, since only they took no window. A host may still re-send every job that ended with error words, as release 1.0 requires.

Sizes and margins
-----------------

Memory occupancy
~~~~~~~~~~~~~~~~

============== ====== ================================================ ============ =========
store          macro  contents                                         words used   occupancy
============== ====== ================================================ ============ =========
plane          m0     h3, h5, W0, W3 (160), v4 (33)                    193 of 256   75%
plane          m1     h0, h6, W1 (120), v0, v2, v5 (99)                219 of 256   86%
plane          m2     h2, h7, W2 (120), v1, v3, v6 (99)                219 of 256   86%
plane          m3     h1, h4, h8, E (160), v7 (33)                     193 of 256   75%
source         s0     32 rows x 4 words                                128 of 128   100%
window         x8     40 row pairs x 5 words per macro                 200 of 256   78%
============== ====== ================================================ ============ =========

The plane store uses 824 of its 1,024 words (80%).

This departs from the Bideford-FME requirements, whose Function section lists an hv plane among the plane store's contents.
We form hv from the h plane on the fly, in the vertical stage, while the diagonal candidates are scored.
Storing it as well (33 rows of nine words, 297 words more) would need 1,121 of the 1,024 words (4,484 of 4,096 16-bit values), and ``L`` at phases (2, 2) needs 17 bits, which a 16-bit value cannot hold.

Write rates
~~~~~~~~~~~

* Plane store during load: six writes in six cycles to ``m1`` and ``m2`` (100%) and five to ``m0`` and ``m3`` (83%) for footprint rows 7 to 39, fewer before.
* Source store during load: a lane takes two beats in every four source cycles while its half of the CTU streams (128 cycles), so its macro is written in each cycle of that half.
* Window store: at most one reference beat a core cycle, each beat one pair at one address. The stream delivers at most 0.75 beats a core cycle (943 / 1,250), so a window takes at least 400 fabric cycles, 500 ns or 531 core cycles.

Cycle budget
~~~~~~~~~~~~

Per lane and block at ``FILTER_WIDTH`` = 8, with all streams at full rate:

============== ============================================================================== ==========
phase          work                                                                           cycles
============== ============================================================================== ==========
load           256 source beats at one a cycle, lanes 2 and 3 last, against 120 footprint     about 263
               beats at one per two cycles (240), plus the last writes
half           h triple 192, v pair 132, hv 4 x 156, fill from ``blk_start``                   962
decision       cand index 8 to the first quarter-pel read                                     3 or 4
quarter        eight passes of 156                                                            1,248
interval                                                                                      about 2,476
============== ============================================================================== ==========

The quarter-pel pipeline drain and the result word overlap the next load, because the lane takes the next job's block words once its last quarter-pel reads are issued.
The bound is 1,600 x 16 / ``FILTER_WIDTH`` cycles, 3,200 at width 8, so the engine's margin is about 724 cycles (23%).
The lane schedule gives the cycle-exact figures.
The lane workload measures the largest interval between block starts (``block_cycles``), and the top workload the largest interval between result groups (``ctu_cycles``), which is the quantity that the bound is defined on. The sign-off compares both, scaled to width 16 (times ``FILTER_WIDTH`` / 16), with 1,600.

Source rate during load
~~~~~~~~~~~~~~~~~~~~~~~

The source store is read through the half and quarter phases, so a job's 256 source beats can only arrive during its load.
The bound holds only when the host sends one source beat in each cycle that ``src_ready`` is high during load.
Every cycle in which the sender falls behind lengthens the load of lanes 2 and 3, and so the block, by one cycle. A sender at half rate stretches the block by about 256 cycles.
The reference stream must deliver each window before the previous job's lanes finish. At full fabric rate a window takes 531 core cycles, about a fifth of a job.

Logic budget
~~~~~~~~~~~~

A register-to-register path at SS has 943 ps less 28 ps of setup uncertainty and about 110 ps of clock-to-Q and setup, so 805 ps.
The 5% derate takes about 36 ps on a 720 ps data path and about 48 ps on the unshared clock branches of launch and capture (5% of about 480 ps of insertion on each side).
Logic depth is therefore budgeted against 720 ps.

No arithmetic follows an SRAM read in the same cycle. The read is 218 ps at the typical view, 240 ps with a 10% derate, plus the wire and the pair join into a register.
The installed timing views of both SRAM macros (256x64 and 128x64) are typical only (TT), so every figure that rests on them is an estimate, and the flow derates the macros by 10% to stand in for the slow corner.

Port budgets
~~~~~~~~~~~~

The budgets apply in ``func`` and count from the mean clock arrival at the port registers.
The outside share is the requirements' input or output delay, and the inside share is what remains after it and the setup uncertainty.

================ ================================================ ============== ======== ===========================
interface        ports                                            outside        inside   derivation
================ ================================================ ============== ======== ===========================
command          ``cmd_valid``, ``cmd_data``, ``cmd_ready``       400 ps         515 ps   943 - 400 - 28
source           ``src_valid``, ``src_data``, ``src_ready``       430 ps         485 ps   943 - 430 - 28
reference        ``ref_tvalid``, ``ref_tdata``, ``ref_tlast``,    560 ps         652 ps   1,250 - 560 - 38
                 ``ref_tready``
results          ``res_valid``, ``res_data``, ``res_ready``       450 ps         465 ps   943 - 450 - 28
lane ports       every lane port, both directions                 566 ps (60%)   349 ps   943 - 566 - 28
================ ================================================ ============== ======== ===========================

Every port of an interface carries its interface's budget in its own direction, so the ready outputs ``cmd_ready``, ``src_ready`` and ``ref_tready`` have the same budgets as the valid and data inputs beside them, and ``res_ready`` the same as ``res_valid`` and ``res_data``.
Every top port is registered in the top, so the inside share holds one clock-to-Q or setup and the buffered wire between the pin and the hub, about 150 um from the west and east edges.

A registered lane port needs only clock-to-Q and the wire to the pin inside the lane.
The two paths with logic on the top side, ``cand_satd`` into the hub's sum register and the running best into the lane's pick register, must fit their 566 ps outside the lane with the wire across the spine, a five-operand carry-save add and a 24-bit add. The flat timing run across both levels checks their sums.

Timing model accuracy
~~~~~~~~~~~~~~~~~~~~~

The top's timing model (one Liberty view a corner, handed to chip integration) must agree with flat timing of both levels at SS and FF, on every setup and hold arc of an input, every clock-to-output arc of an output and the clock tree arcs of the clock ports.
The model is read at the operating point it was written for, with zero input slew and 4 fF on each output.
On the functional ports the limit is 5 ps either way.
The smallest functional port margin of the engine is the input hold at FF in flat timing, +12.8 ps on the sign-off outputs of the layouts of commit dd0cdd0 (+7.9 ps on those of commit aac37ea); a model error of up to 5 ps stays inside it, so an integrator who times the engine's ports with the model cannot pass a port path by more than the margin that flat timing leaves.
On the scan ports (``scan_in``, ``scan_out`` and ``scan_en``) the limit is 10 ps either way.
They carry data only in shift mode, where their smallest margin in flat timing is the ``scan_in`` hold, +15.0 ps at FF and +24.9 ps at SS on the same outputs of commit dd0cdd0; the scan paths run through the lanes, whose timing views stand for them in the model.

Area
~~~~

The plan estimated the lane at 28,000 cells and the top at 17,000.
The synthesized lane is larger, and its planned size is corrected here to its count at the released width, by unit:

==================== ============ ============ ==========================================================
unit                 width 16     width 8      at width 8
==================== ============ ============ ==========================================================
interpolation array  27,308       16,423       8 + 8 filters, the 7 x 16-value history and line buffer
SATD                 6,446        6,437        one 4x4 Hadamard tree, its pipeline and three accumulators
lane glue            2,696        2,140        port registers and read routing
plane store          2,295        2,127        4 macros and their request and read registers
footprint rows       2,015        1,795        beat staging and the row register
source store         1,496        1,770        1 macro and the three-beat buffer
rate and cost        1,443        1,605        rate, cost and best-candidate select
residual             1,434        991          prediction and difference registers
sequencer            726          663          schedule, tokens and read addresses
plane writer         27           40           load schedule
total                45,709       33,991       7,879 registers
==================== ============ ============ ==========================================================

Width 16 is the last synthesis of commit 6b19d82, width 8 that of commit 6f829e3 (the run record Lane synthesis at width 8).
Width 8 is the supported width nearest the plan's 28,000 cells. The line buffer, which the load needs at any width, and the SATD tree, which does not shrink with the width, keep the lane 6,000 cells above the plan.
The top was synthesized at 16,802 cells against the lane's views.

The outline follows from the netlist, as the lane's floorplan script computes it.
The synthesized lane has 5,271 um2 of cells and 3,170 um2 of macros.
Scan adds 574 um2 (7,879 flops from DFFHQNx1 to SDFHx1), and we allow 15% on the cells for the tree, repair and hold buffers, so the lane plans 9,892 um2.
At the requirements' 53% utilization that is a core of 159.95 x 116.91 um (aspect 0.73), and a die of 162.11 x 119.07 um with four rows of margin.

Floorplan
---------

The floorplan scripts derive both outlines from the netlists, so they follow the filter width.
At width 8 the lane's die is 162.11 x 119.07 um (Area), and the top's is 396.41 x 250.56 um (1.58:1): two lanes and a 70 um spine across, two lanes and a 10 um channel high, with four rows of margin all round.
The four lanes sit in a 2x2 array with a plain horizontal channel of 10 um between the rows.
The vertical spine between the columns holds the window store and the shared logic.

The spine is as tall as the core, 248.4 um, and holds from north to south a 16 um band for the reference pins and ``fme_ref_fifo``, window A (two rows of 42 um with a 2 um gap), the hub, and window B against the south edge.
The hub therefore gets 60.4 um at the channel's height, against about 82 um at width 16, because the shorter lanes take 11 um off the core.
It holds the decoder, dispatcher, crossbar registers, cost merge and result formatter (3,560 um2 of cells at the top in all), and the top's cells may also use the windows' pin channels.
Beside the windows, the side strips between the lanes' and the macros' halos hold 2.3 um of rows.
They face the lanes' pin edges and are the only vertical ways between the hub and the lane pins and source wires south and north of it.
Their rows are cut back to the window columns, so that they carry wires only, because filled with the source router's registers they overflowed global routing where they open into the hub at the windows' corners.
The order follows the data flow: the reference stream enters at the north edge next to the FIFO and window A, both windows feed the crossbar in the hub, and the hub faces the four lanes' ports and clock pins across the spine and along the channel.

* The spine holds, north to south, the reference pins and ``fme_ref_fifo``, window A (2 x 2 macros), the hub at the channel's height (decoder, dispatcher, crossbar registers, cost merge and result formatter) and window B (2 x 2 macros).
* In each window the left column of macros is mirrored (MY) and the right is R0, so both face a pin channel of about 24 um where each pair's word joins.
* ``cmd_*``, ``src_*`` and ``core_rst_n`` are spread along the west edge and reach the hub over the western lanes on M6 and M7 and along the channel. ``res_*`` leave the same way to the east edge. The clocks, ``fabric_rst_n`` and ``ref_*`` enter the north edge at the spine. The scan ports are on the south edge.
* The lane is laid out once with its ports on its west edge and its clock pin at the south end of that edge. ``u_lane1`` is placed R0, ``u_lane0`` MY, ``u_lane3`` MX and ``u_lane2`` R180, so each lane faces the spine with its clock pin next to the hub.
* Inside the lane the four plane macros stand, from release 1.2, as two columns against the north and south edges, one at the east edge and one 75 um further west, with their pins facing the 75 um region between them, which holds the plane store's registers, the filter array, the residual unit and the footprint rows (Release 1.2, Lane floorplan). The SATD tree, the sequencer, the cost unit, the source store and the port registers stand west of the west column.
  Releases 1.0 and 1.1 placed them as an unrotated 2 x 2 group at the east end, facing a pin channel of about 24 um, with the group's data leaving through the gap between its rows, 33 um high at width 8.
* No macro is rotated by 90 degrees, because its M4 supply bars would then run parallel to the lane's vertical M5 straps.
* The lanes route M1 to M5, the top M1 to M7, and M8 and M9 carry power.

Releases 1.0 and 1.1 carry no spare cells, so a functional change to its top is a placed ECO, in which new cells are placed in free sites and the fill around them is redone.
A metal-only change would need spare gates and scan flops placed in the hub when the layout is built, with their inputs tied, enough of each kind for the change (for release 1.1 about 500 gates and 21 flops next to the decoder and the formatter).
Such a change then rewires the spares on the routing layers alone and keeps every cell, fill cell and M1 shape where it is.
Release 1.2 carries them at both levels (Release 1.2, Spare cells and Metal-only change).

.. image:: fme_lane.png
   :alt: Routed fme_lane of release 1.2, cells shaded by unit, plane macros in two columns facing the read region

Clock tree
----------

The requirements cap the insertion delay of ``core_clk`` at 590 ps from the top clock pin to any flop or macro and at 350 ps inside a partition.
A lane may use its whole 350 ps, so the top's tree must reach each lane's clock pin within 590 - 350 = 240 ps.

=================================================== ============ ==========
path                                                target       limit
=================================================== ============ ==========
top ``core_clk`` pin to a lane's clock pin          200 ps       240 ps
lane clock pin to any lane flop or macro            280 ps       350 ps
top ``core_clk`` pin to any flop or macro           480 ps       590 ps
=================================================== ============ ==========

The targets put the lanes' flops at about 480 ps, and the top's tree balances the window macros and the top's own flops to them.
The four lane clock pins face the hub, so the top's tree reaches them over short branches from the spine.
Macro clock pins hang on the register tree.
``fabric_clk`` drives only the FIFO's write side and its port, about 1,200 flops, and has no insertion limit beyond its timing.
Clock nets route on M4 and M5 in the lane and on M6 and M7 at the top.
The top's global route gives them double width and spacing, but the detailed router writes them at the least width at both levels, because the vias under a wider wire would have to be as wide, so the lane's clock nets have no such rule.

Power grid and IR drop
----------------------

The lane's grid has M1 and M2 rails and M5 straps that cross the plane and source macros, whose supply pins are M4 bars, and the lane's supply pins are on M5.
Where rows end at a macro's halo, in the plane group's pin channel and on both sides of the source macro, extra straps stand half a micrometre from the rail ends, so that the clock buffers and registers that gather there are fed from both sides.
The top's M8 and M9 mesh drops through M7 and M6 onto the lanes' M5 pins and onto the top's own straps over the window macros.
The top's feed points are its M9 straps. The M8 and M9 straps are both supply pins of the top, so that its abstract offers the chip's grid either layer; the drop analysis feeds the grid at the M9 pins alone.

Static IR drop is limited to 2.5% of 0.63 V, 15.75 mV, on each rail.
The drops of the two levels add along the path from the M9 straps to a lane cell, so the limit is shared out as 1.8% (11.34 mV) for the top and 0.7% (4.41 mV) for the lane.

The IR analysis takes every macro at full access, 2.6 mW for each 256x64 and 1.4 mW for each 128x64:

=============== =================== ========= ===============
level           macros              power     current at 0.63 V
=============== =================== ========= ===============
lane            4 x 256x64, 128x64  11.8 mW   18.7 mA
top             8 x 256x64          20.8 mW   33.0 mA
engine          28 macros           68.0 mW   107.9 mA
=============== =================== ========= ===============

The cells' power comes from the activity of the top bench's workload run.

Verification
------------

The reference model and its case generator are in ``model/``.
Its self-test (``make -f model.mk model-test``) checks the filters against a direct HEVC formulation, the widths of ``L`` and the directed (2, 2) sample above, the Exp-Golomb lengths against written codes, a still block in each mode and the flat block that moves on rate, and each lane's words against a decision rebuilt from them alone.
The model also stops on any ``T``, vertical sum or ``L`` beyond its width in the table above, so every generated case checks those widths.
``make -f model.mk cases`` regenerates the cases in ``tests/cases/``, where their format and list are described.

* The lane bench drives the block, footprint, source and pick ports as the top would and checks every candidate and result word. Its workload run prints ``FIGURE block_cycles``, the longest interval between consecutive block starts at full rate, and ``FIGURE filter_width``.
* The lane's ``winners`` case ends with the four lanes of a job whose window is tiled with the (2, 2) extreme pattern, lane 0 placed so that its candidate 5 meets the directed sample. Each lane's source is its hv candidate 5 to 8 exactly. With a 16-bit ``L`` the cand words of candidates 5 to 8 and the result of every one of these lanes change.
* The top bench runs the whole engine as the host. Its workload run covers all three shape modes at full rate, prints ``FIGURE ctu_cycles``, the longest interval between the last result words of consecutive jobs after the first, and ``FIGURE filter_width``, and gives the activity for power.
* The resets are tested alone and together, in mid-traffic, at the minimum length, from a random start state, and with an access in the first cycle after release.
* A fabric reset alone is asserted on fabric edges stepped over the cycles around a window's last beat and its dispatch, and, in ``top test=fabric_race`` (``make bench-fabric-race``), between fabric edges, so that it meets the last beat in the port register, in its FIFO entry, in the pointer synchronizer and at the pop. That test asserts it every 100 ps over the 5 ns after the fabric edge at which the last beat moves, for a good ``whole`` job whose footprints reach the window's last row, a job that the decoder rejects and a 399-beat window, and 10 ps before each of the four fabric edges after the good job's last beat with the window started at each 100 ps phase of the core clock. Each job must end with its exact results or its own code, or with code 6. Every sweep runs twice on both grades: with the fabric reset's first synchronizer stage taking the reset at its first core edge, and one core edge late (``+late_sync``, forced by a bench module that the sign-off's bench does not hold), as a late resolution of that stage would.
* RTL assertions in the lane check the plane read latency (at most 3 cycles) and the decision latency (at most 9). A measurement testbench also observes both and prints the largest of each.
* For release 1.1 the patched top bench checks the reason code of every error word against the patched model, each code alone and several causes in one job (case ``reasons``), codes held at the port, in the formatter and in the decoder across core and combined resets with a rejected and a good job first after each, and a fabric reset stepped over a job's window end and dispatch, after which the host re-sends exactly the jobs with code 6.

RTL freeze
----------

The RTL of both levels is frozen at commit 6f829e3, the lane at ``FILTER_WIDTH`` = 8.
The freeze at commit 6b19d82 (width 16, signed off on the layouts of commit a9220a8) was reopened to set the filter width from the cell count, and the change was reviewed before it was made (Bideford-FME design review, rows 34 to 41).
Releases 1.1 and 1.3 changed the top by patches made as an ECO and a metal-only change on the routed database, with the frozen design left as it is. From release 1.6 the top's RTL is changed in place and both grades' tops are laid out from synthesis of the twice-patched RTL (Release 1.6).

Release 1.1: error reasons
--------------------------

Release 1.1 puts the reason code of Window and range rules into every error word.
It changes the top only. The lanes never see a rejected job, so ``fme_lane``, its layout and its views are those of release 1.0.

Logic
~~~~~

==================================== ====== =========================================================================================
register                             bits   use
==================================== ====== =========================================================================================
``u_cmd_decoder.reason[e]``          2 x 3  code of queue entry ``e``, 1 on a reserved header and 0 on another, then set by the first PU word with a cause while still 0; reset 0
``u_result_fmt.queue_reason[i]``     4 x 3  code of job queue entry ``i``, written with its error flag; reset 0
``u_result_fmt.current_reason``      3      code of the job whose words are being sent; reset 0
``u_result_fmt.res_data[34:32]``     3      existing output register bits, which take ``current_reason`` in an error word; reset 0
==================================== ====== =========================================================================================

The dispatcher forms the job's code as it rejects the job: 6 if the job lost its window, the decoder's code if the decoder found a cause, and 5 otherwise.
This adds 21 registers and changes the next-state function of three. Every other register keeps its function.

ECO plan
~~~~~~~~

The RTL, constraints and layout scripts of release 1.0 stay as they are, so that ``make`` still builds its database.
The change is a set of patches in ``eco/`` (RTL, model and benches), which ``make`` applies to copies under ``build/eco``.
The ECO stage then works on the routed top of release 1.0:

#. The patched RTL is synthesized with the release's synthesis script and the lane's views.
#. The changed registers are the new ones and those whose fan-in reaches a new one. Their fan-in cones, back to registers, ports and macro pins, are taken from that netlist.
#. The ECO script reads the routed top and the sign-off run's parasitics, removes the fill, and adds the cones' cells and flops. A cone's inputs join the database nets of the same registers and macro pins. An input port is joined behind its port buffer, on the net that the buffer drives. Each changed register takes its new data input, and gates left without a load are removed.
#. Each new flop becomes a scan flop and joins the ``core_clk`` chain just ahead of the nearest release 1.0 scan flop of its clock, so the chains keep their ports and grow by the flops added. It takes its clock and its scan enable from the leaf nets of that flop. No clock buffer is added or moved.
#. New cells are placed from the boundary inward: each round puts every new cell that connects to a placed cell at the centre of those pins, until all are placed. They are legalized with every other cell locked, and their supply pins are connected. A site of padding on each side of a new cell keeps their pins from crowding the hub's tracks. Timing and design repair may size new cells and add buffers. Release 1.0's cells are marked dont_touch, so none is moved or resized, and so are its nets whose pins the change leaves as they are, so that repair works only on the new logic and the nets that meet it.
#. The nets whose pins changed are routed incrementally, antennas are repaired where the check finds any, fill is put back, and the final database, DEF, GDS and netlist are written. The script stops if a port net gains or loses a pin.

The new cells use the synthesis and repair cell lists of release 1.0, so the SLVT rule holds, and no port net is touched, so every port keeps its buffer.

``signoff/fme_top_eco.toml`` includes the top's limits and names the patched design. Its ``[frozen]`` table starts from the routed top of release 1.0, as the DEF that the release's database writes, and keeps the ports, the pins and their order, the outline, the placement, the clock tree and the M8 and M9 power layers. Gates removed by the sweep and fill cells removed under new cells are listed under ``except`` with that reason, and so are the added flops for the clock tree.

Targets
~~~~~~~

The targets come from the fan-in cones of the registers that the new ones copy, in the synthesized top of release 1.0 (commit 14aad51): 210 cells for the decoder's two error flags, 129 for the formatter's job queue, 43 for ``current_error`` and 16 for each of ``res_data[34:32]``.
The cones' inputs are about 220 nets of release 1.0 that gain a pin: the decoder's word and window registers (96), other decoder, dispatcher and formatter state (about 80), 21 scan nets and up to 21 clock leaf nets.

============== ======= ==================================================================================================
figure         goal    derivation
============== ======= ==================================================================================================
cells added    800     the cones above (about 430 cells) with the 21 flops, the decoder's priority of codes, and up to a third more for repair buffers and sizing
cells removed  60      at most the three output bits' own gates, of the 48 in their cones, with margin
cells resized  0       release 1.0's cells are dont_touch
cells moved    0       release 1.0's cells are locked
nets rerouted  5,000   one net for each cell added (800) and the 220 nets of release 1.0 that gain a pin, and the neighbours that the detailed router moves, at most four for each
============== ======= ==================================================================================================

Release 1.2: base-layer respin with spare cells
-----------------------------------------------

Release 1.2 is the same engine as release 1.1 on new layouts of both levels.
The RTL stays at its freeze, and release 1.1's change is applied to the new top as the same ECO from ``eco/``, with the same patches, ECO stage and goals.
Two weaknesses of the 1.0 layouts call for it.
Neither level has spare cells, so every change has to add cells on the base layers.
The lane's stored global routes move with the placement seed (0, 4 and 2 tracks over on seeds 1 to 3, and 10 tracks in the first route before its repairs), because the plane macros' read words funnel westward through the one gap between the rows of the 2 x 2 plane group.

Read data flow in the lane
~~~~~~~~~~~~~~~~~~~~~~~~~~

The counts below are signal nets with pins in both units, read from the placed lane of release 1.0.
Each plane macro's 64 read bits go only to the plane store's read registers, which register 256 bits, two cycles after the address.
From those registers the words go to the interpolation array (849 nets with the plane store, 265 registers as sinks) and to the residual unit's prediction registers (154 nets, 192 registers), since the h triple and the v pair take their predictions from the planes unfiltered.
The other large flows are the array to the residual (452), the residual to the SATD tree (325), the footprint rows to the array (218) and the plane store to the macros (544 nets, the write words, addresses and enables).
The SATD tree, the sequencer, the cost unit, the source store and the port registers exchange 145 to 163 nets a pair, and the lane's ports enter at the west edge.

The words of a row read therefore have one consumer, the array and the residual, which take the plane store's read registers between them.
In release 1.0 the group's pin channel faced east and west inside the group, so the words of the right-hand column crossed the left-hand column through the gap between the rows, together with the write words of all four macros.

Lane floorplan
~~~~~~~~~~~~~~

The four plane macros leave the 2 x 2 group and stand as two pairs, each pair a column against the north and south edges with its pins facing the centre of the lane:

* The east pair stands at the east edge, ``m1`` north in R0 and ``m3`` south in MX, pins on their west edges.
* The west pair stands 75 um further west, ``m0`` north in MY and ``m2`` south in R180, pins on their east edges.
* So each row's two macros still face each other, ``m0`` and ``m1`` north and ``m2`` and ``m3`` south, now across the region instead of a 24 um pin channel (design review, row 57 onward, for the region's width).
* The region between the pairs, 75 um wide and the full core height, holds the plane store's registers, the interpolation array, the residual unit and the footprint rows. Every macro's pin edge opens straight into it, over the whole 42 um of the edge, and no read word crosses a macro.
* In every orientation above the read pins (the lowest 18.2 um of the edge in R0) lie on the half of the edge nearer the lane's middle row, where the array sits, and the write and address pins on the half nearer the die edge.
* West of the west pair stand the SATD tree, the sequencer, the cost unit, the port registers and the source store, against the ports on the west edge.
* The source store keeps its place on the north edge, about 45% of the way from the west edge to the west pair, in R0 with its pins facing west, since it is written from the source ports and read 64 bits at a time by the residual unit.
  Its west edge, the pin edge, stands a quarter of the strap pitch (1.35 um) west of a pair of the lane's M5 straps, at x = 22.93 um, the nearest such place to the 45% point (24.26 um).
  A strap pair just inside a pin edge puts its vias on the macro's M4 supply bars 37 nm from the pins' wires, against the 40 nm M4 spacing rule; at the plain 45% point the first top trial of release 1.2 met exactly that (run record Release 1.2 lane floorplan at global route, Top sign-off trial).
  The lane's power grid script stops the floorplan if any M5 strap stands within 0.5 um of a macro's pin edge.
* No macro turns by 90 degrees, so their M4 supply bars still cross the M5 straps.

The region's width follows from the cells it holds and the fill of the two sides.
The array, plane store, residual unit, footprint rows and plane writer are 21,500 of the lane's 33,991 synthesized cells (63%), and the planned cell area with scan and growth is 9,546 um2.
At 80 um the west side has 5,076 um2 of rows outside the halos and the source macro (the west gap's 550 um2 is held at 25% and not counted), and the two sides would fill to about 52% and 44%.
Five micrometres taken from the region, 585 um2, bring both to about 47%, so the region is 75 um wide and the west pair's west edge stands 51.5 um from the core's west edge.

The flows between the two sides (the residual unit to the SATD tree, the sequencer's controls, the source words and the footprint words from the ports, about 700 nets in all) pass the west pair through the 32.9 um gap between its rows, which is their only way, since the die margins above and below the macros stay closed on M2 and M4 as in release 1.0.
The gap has 731 M2 and 685 M4 tracks, about 1,060 after the router's 25% reduction, for the 700 nets, the gap's own cells held to 25%, and the clock nets.
That is fewer nets than the 1,500 that the 1.0 gap carried, and they are spread over many units rather than packed at one macro's pins.
If global routing shows the west pair's gap over capacity, the next floorplan staggers the pair: ``m2`` moves east along the south edge by its width and a channel, so that a vertical line through the lane meets at most one west macro.

The lane's outline, ports and pins stay as in release 1.0, so the top's floorplan holds, and the utilization stays at or under 53%.
Global placement holds the west pair's gap to 25%, as the 1.0 data gap was held, because it is the only way between the sides on the horizontal layers. The pin channel of release 1.0 and its 40% hold are gone.
The power grid keeps its rails and straps, and the channel straps of release 1.0 become straps half a micrometre outside the halo of each plane macro's pin edge, where the rows end and the read registers and clock buffers gather.

In the new floorplan most chains of the lane end in the read region, far from the ``scan_out`` pins on the west edge, and the chain's last buffer, kept from repair, drove the whole wire to the pin: the lane's SS view of ``scan_out[3]`` then gave a 240 ps output transition at no load, and the top's wire behind the two southern lanes took it to 349 ps against the 320 ps limit (run record Release 1.2, Record run).
A chain that ends more than 100 um from its port therefore gets a second ``BUFx4f`` at the port, kept from repair like the first, so that the port's drive is a buffer beside the pin (22 ps at no load on the trial lane).

The scan inputs had the same fault the other way round: nothing buffered them at the port, and the hold cells that the tree's repair put on the port's own net stood up to 110 um into the lane (``scan_in[7]`` drove a hold buffer at (94.2, 98.0) um from its pin at (0.0, 113.6) um).
The lane's timing view then lumps that wire, 23 fF, into the pin, and the top's timing model came out 10.3 ps slower than flat timing on ``scan_in[15]`` at SS, over the 10 ps limit for scan ports (run record Release 1.2, Record run, 8a50cd4 to a9509ed).
Once the tree is built, every scan input at both levels therefore enters through a buffer beside its port, and the buffer and the port's net are kept from repair, so that the port meets one small pin and the wire to the chain's first flop, with its hold cells, lies inside the level's timing view.
In the lane the buffer is a new ``BUFx4f``. At the top it is the port's own input buffer, kept from repair since release 1.0, and the chain starts behind it; until then the top's chains had started on the port's net beside that buffer, which drove no flop.

The floorplan is judged at global route, before any detailed route, on placement seeds 1, 2 and 3 at both levels (seed 1 at eight threads, as the flow runs, and seeds 2 and 3 at four).
The aim is no overflow in the stored routes on every seed. The first route's overflow is recorded as well. The first trials run without the spare cells, whose script is written alongside, and the seeds are run again with them in.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells for later metal-only changes.
A floorplan-stage script (``flow/scripts/spare_cells.tcl``, after the power grid and before global placement) finds the standard-cell regions by querying the rows, places the groups, ties their inputs and fixes them.

A full group holds 32 spare cells and 4 tie cells:

============================== ===== ============================================================
cell                           count use
============================== ===== ============================================================
``INVx2_ASAP7_75t_L``          4     inversion, and the select of a mux
``BUFx2_ASAP7_75t_L``          4     buffering and hold delay
``BUFx4_ASAP7_75t_L``          2     drive on a long net
``NAND2x1_ASAP7_75t_L``        4     gating and decode
``NOR2x1_ASAP7_75t_L``         4     gating and decode
``AOI21x1_ASAP7_75t_L``        2     and-or terms
``OAI21x1_ASAP7_75t_L``        2     or-and terms
``AOI22x1_ASAP7_75t_L``        2     two-term selects
``OAI22x1_ASAP7_75t_L``        2     two-term selects
``XOR2x1_ASAP7_75t_L``         2     parity, compare and inversion under control
``AO22x1_ASAP7_75t_L``         2     two-input mux with an ``INVx2`` on the select; the kit has no MUX2 cell
``SDFHx1_ASAP7_75t_L``         2     state
``TIELOx1_ASAP7_75t_L``        4     the group's input ties, 18 or 19 inputs each
============================== ===== ============================================================

Cells are LVT, the threshold of the level's other logic. The flow bars the ``SDF*`` cells from synthesis and repair, since its scan flops come only from the scan swap; the spare flops are placed by the script in the same way.
Every spare input is tied low through one of the group's tie cells, outputs stay open, and each group's cells stand together on two adjacent rows.
Names start with ``SPARE_`` (``SPARE_g<group>_<type>_<n>`` for the spares, such as ``SPARE_g3_NAND2x1_0``, since the type names end in a digit, with ties and tie nets named in the same way), so a later change finds them by ``get_cells SPARE_*``.
The cells are placed FIRM and marked dont_touch, and so are their tie nets, before global placement, so that no placement, repair, tree or ECO step moves, sizes, removes or rewires them.
The tree builder stops on a dont_touch flop that is a sink of a clock net; the spare flops' clocks are tied, so they are no sinks, and the first tree run with them in shows it. Should it stop, the flops are marked after the tree is built.

Reach and share: a group should stand within 30 um of every cell.
A square grid of pitch ``p`` leaves at most ``p / sqrt(2)`` from any point to the nearest grid point, so ``p`` is at most 42.4 um.
The lane's core, 159.95 x 116.91 um, takes a grid of 4 x 3 points (pitch 40.0 x 39.0 um, at most 27.9 um to the nearest point).
Each group stands at the free place in the rows nearest its grid point, outside macros, their halos and the gaps that global placement holds to 25%, and a grid point whose nearest such place lies more than 10 um away drops out.
In the lane the grid's second column (60 um from the core's west edge) falls in the west pair, so its three points move to the nearest free places beside the pair.
The script then samples every row every 2 um and adds a group at any sample that is more than 30 um from every group, until none is, and prints the count and the worst reach.
The lane had 38,293 cells in its final layout of release 1.0 (fill and taps not counted); 12 full groups are 384 spares, 1.0%, and about 48 um2, which takes the lane's planned utilization from 51.0% to about 51.3%.
The top's standard-cell regions are the spine's hub, the reference band and the windows' pin channels, and the two 10 um channels between the lane rows. Worked over these the 30 um reach needs about 15 to 16 groups, so the top's groups take half the mix (16 spares and 2 ties, one ``SDFHx1``), about 250 spares or 1.1% of the top's 22,300 cells.
The exact count of each level is the one the script finds on the level's rows; the CI check holds each level to at least its grid's points on rows and to the 30 um reach on every row sample.
On the release 1.2 floorplan the script finds 17 lane groups (544 spares and 68 ties, 1.6% of the synthesized cells; two grid points fall on the plane macros, and the sampling adds seven groups: four beside the west pair to reach the gap's rows, which take no group, two at the north and south ends of the read region and one in the north-west corner beside the source macro) and 12 top groups in the spine (192 spares, 1.2%), with the worst reach 27.8 and 28.8 um (run record Release 1.2).
The trial floorplan before the source macro's move (run record Release 1.2 lane floorplan at global route) had 16 lane groups and 512 spares.

Spare flops stay out of the scan chains, with their clock, scan enable, scan input and data input tied low.
A flop on a clock net that is dont_touch stops the tree builder, flops off the tree leave the tree and the chains (40 at the top, 8 in a lane) as they are, and an unclocked flop that drives nothing changes no function or test of the design.
The cost is that the spare flops are not tested by scan until a change uses them; a change that uses one joins its clock to the nearest leaf net of the tree and may join it to a chain in the same change.
Their state is unknown in a four-state simulation, and no output depends on it.

Metal-only change
~~~~~~~~~~~~~~~~~

A later metal-only change may alter the signal wiring on M2 and above with the vias V1 and above: it may cut a spare's inputs from their tie nets, join spare inputs and outputs to other nets, and reroute the nets whose pins change.
Everything below M2 stays fixed: every cell (functional, spare, tie, tap, fill and decap) with its place, orientation and master, and the M1 rails and cell pins.
The macros, the ports and their pin shapes, the power grid (M1 and M2 rails, the lane's M5 straps and the top's M6 to M9 mesh) and the clock tree's cells stay fixed as well. A clock leaf net may gain a spare flop as a sink.
The sign-off's ``[frozen]`` table of such a change keeps the ports, pins, pin order, outline, base layers (the same cells in the same places, fill too) and clock tree, and the M1 layer (with M8 and M9 at the top), with cells added 0. A spare flop that joins a clock leaf net is listed under ``except`` for the clock tree.

Release 1.1's change on the new base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage of release 1.1 runs unchanged on the new routed top: the same patches and ECO stage, and the goals of ``signoff/fme_top_eco.toml`` (cells added 800, removed 60, resized 0, moved 0, nets rerouted 5,000).
The stage does not use spare cells: it adds its cells on the base layers as in release 1.1, since the change needs 21 flops and about 400 gates, more than the spares.
The spare cells are start cells, so they are locked and dont_touch like the rest, and the stage checks at its end that every ``SPARE_`` cell has kept its master, place and orientation and that every spare input is still on its tie net. It stops otherwise.
The sweep of gates left without loads starts from the changed registers' old data nets, and spares drive nothing, so it never reaches them.
The goals, keeps and layers of ``signoff/fme_top_eco.toml`` stay as in release 1.1. Its ``except`` list names the cells that the sweep removes on the new base, rewritten from the stage's list of removed gates, since the hold buffers of a new base are numbered afresh.

Verification and checks
~~~~~~~~~~~~~~~~~~~~~~~

Equivalence, the gate-level benches, the scan shift simulation, the four-state reset simulation, LVS and the sign-off's design checks run with the spare cells in.
A check that reports them is read for the reason and fixed at its cause.
The spare flops are left out of the scan set by their ``SPARE_`` names, in the scan stitch and in the project's scan check, which instead confirms that their clock, scan enable, scan input and data input are tied.
In timing the spare flops are unclocked registers whose data pins have no check. The placed-design check matches those warnings to the ``SPARE_`` flops, counts them and fails on any other; the sign-off's timing of the same pins is read in the first sign-off run.
The CI check of the placed design holds the spare cells to this plan: the group count and reach, the mix of each group, the tied inputs, the open outputs, the ``SPARE_`` names and the fixed, dont_touch status.
The release 1.1 bench runs in the project's own simulator as well (``make sim``).

Targets
~~~~~~~

=========================================== ======================= ====================================================
figure                                      target                  from
=========================================== ======================= ====================================================
lane stored global routes, seeds 1 to 3     0 tracks over           release 1.0: 0, 4 and 2
top stored global routes, seeds 1 to 3      0 tracks over           release 1.0: 0, 0 and 1
lane utilization                            at most 53%             the requirements
lane die area                               goal 19,400 um2         the locked limits; outline as release 1.0
spares                                      about 1% of each level  this section
reach                                       30 um                   this section
ECO goals                                   as release 1.1          ``signoff/fme_top_eco.toml``
=========================================== ======================= ====================================================

Release 1.3: last-word flag as a metal-only change
--------------------------------------------------

Release 1.3 sets bit 62 of every result word on the last word of each job, so that a host can frame a job's results without counting its PUs by mode.
It is made on the signed-off release 1.2 ECO top, which carries release 1.1's reason codes, as a change of signal wiring that uses one spare cell.
The frozen RTL and release 1.1's patches stay as they are, and the change is a further set of patches in ``eco/last_word`` (RTL, model and benches), applied after release 1.1's to a copy of its own.

Function
~~~~~~~~

* Bit 62 is one on the last word of a job and zero on every other word, for good results and error words alike.
  A job gives four words in ``quad`` mode, two in ``halves`` and one in ``whole`` mode, and a reserved-mode job gives its single error word, which is flagged.
* The flag is part of the output register, so it follows its word through ``res_ready`` held low and leaves reset at zero.
* The formatter already holds the condition as ``current_final`` (the word's PU is the job's last PU), which ends the job and pops the next one. The output register takes it in bit 62 with the rest of the word.
* A core reset in the middle of a job drops the rest of that job's words, as in every release, so such a job ends without a flagged word. The first word after the reset belongs to a new job and is flagged only if it is that job's last.
* Every other bit stays as in release 1.2.

=================================== ==== =================================================================
register                            bits use
=================================== ==== =================================================================
``u_result_fmt.res_data[62]``       1    ``current_final`` when the word loads, on the formatter's word clock; synchronous reset to 0
=================================== ==== =================================================================

What the release 1.2 top holds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed release 1.2 ECO top and its netlist were read before the change was planned (run record Release 1.3).

* The register already exists. Synthesis keeps every register of the RTL, so bit 62 is a scan flop, ``u_result_fmt.res_data[62]`` (``SDFHx1``), at (220.8, 235.7) um with its D pin on a tie cell of its own.
  It sits on the word clock's leaf net ``clknet_leaf_6_u_result_fmt__0157_`` behind the formatter's clock gate ``u_word_gate``, whose test enable is ``scan_en``, and it is flop 623 of 723 in the ``core_clk`` chain of ``scan_in[37]``.
* ``SDFHx1`` has only QN. The flop's QN drives an inverter and then the port buffer ``output443`` (``BUFx4``) beside it, whose wire runs 168 um east to the ``res_data[62]`` pin on the east edge. The port therefore shows the flop's stored value, and D must carry the flag itself.
* Two nets carry the last-word condition. ``u_result_fmt._0690_`` (``AO33x2`` at (204.5, 172.8) um, four loads) is ``current_final``, and ``eco_u_result_fmt._0185_`` (``AO221x1`` at (204.5, 169.8) um, one load, from release 1.1's patch) is its complement.
  The core reset reaches the formatter's area on buffered copies of the reset synchronizer's output. Those high during reset include ``net4272`` and ``net4271``, which feed the synchronous resets of the other output bits near (200 to 203, 168 to 175) um.
* The nearest spare groups are group 9 at (204.2, 187.1) um, 15 um north of the condition's drivers, and group 11 at (216.1, 235.7) um beside the register. Each top group holds two ``INVx2``, two ``BUFx2``, a ``BUFx4``, two ``NAND2x1``, two ``NOR2x1``, an ``AOI21x1``, an ``OAI21x1``, an ``AOI22x1``, an ``OAI22x1``, an ``XOR2x1``, an ``AO22x1`` and an ``SDFHx1``, all free.
* The condition's drivers and group 9 stand in window A's pin channel (x = 186.2 to 210.2 um), north of the hub (y = 87.1 to 147.5 um), and the register stands in the reference band above window A's macro 1. None of them is near the hub's east mouth, the top's tightest area at global route.
  The window macros close M1 to M4 over their outlines, so a wire from group 9 to the register runs about 49 um north in the channel and 14.5 um east in the band. In the release 1.2 DEF, 120 to 151 M3 wires cross the channel's 667 tracks, and 44 M2 and 79 M4 wires cross the band's 440 and 330 tracks.
* The port's wire to the east edge already exists and does not change.

Implementation
~~~~~~~~~~~~~~

The flag needs one gate and no flop: D = ``rst_n`` and ``current_final`` = NOR2(reset, not last), where reset is high during reset and not last is ``current_final`` inverted.

* A spare ``NOR2x1`` takes the reset copy on A and the inverted condition on B, and drives the register's D on a new net, ``last_word_data``. The register's tie cell keeps its place and its net, left with the tie's output alone.
* No spare flop is used. The register that the port already shows is clocked by the word clock and sits in a scan chain, so the change adds no sink to the clock tree and leaves every chain and its shift test as they are. A spare flop would need the word clock's leaf net, a place in a chain, and a new route to the port buffer 168 um from the port, with new hold paths on all three.
  Scan here is tested by shifting only, which never selects D, so the new path is covered by the gate-level bench on the changed netlist, not by scan.
* The gate comes from group 9. Its wires are 15 to 20 um to the condition and to the reset copy, and 63 um to the register, 101 um in all. Group 11 would give a 3 um output, but two inputs of about 80 um, 162 um in all.
* Five nets change their pins: the register's tie net, the new data net, group 9's tie net (which loses the NOR2's two inputs), the reset copy and the inverted condition (which gain one input each).

The stage (``flow/eco/metal.tcl`` and ``flow/eco/splice_nets.py``) runs on the routed release 1.2 ECO top.
It finds the register by its name, the condition and reset nets from the netlist by their functions (``flow/eco/metal_nets.py``), and the spares by ``SPARE_g*_NOR2x1_*``. It takes the free NOR2 with the shortest sum of its three wires, counting to the nearest pin of a reset copy.

Masks
~~~~~

The change may alter V1, M2, V2, M3, V3 and M4. Every other layer is held: the base layers, M1, V4 to V8 and M5 to M9, with the power grid, the macros' and the lanes' pins, and the clock tree's wiring on M6 and M7.

* The nets that change are routed on M2 to M4 alone. Only nets whose wiring already lies on M2 to M4 are taken up, so the stage chooses among the reset copies only those that reach no higher than M4 (``net4272`` is one), and stops if the condition's net or either tie net reaches higher.
* The router can't be held off the wiring of other nets in the routed database, because it reroutes neighbours and clock trunks to mend its own violations. The stage therefore routes in a session of its own from the release DEF, in which every other net is special wiring with its shapes, which the router treats as fixed. The five nets' new routes are then spliced into the release DEF, whose every other line stays as it was, and the flow's final report and GDS merge finish the layout.
* A new connection lands on a cell's M1 pin through a V1 cut. In the release 1.2 ECO top every one of the 64,780 V1 cuts has its 18 x 22 nm M1 enclosure inside the pin's M1 shapes, and no net has an M1 wire, so the router needs no M1 shape and the M1 mask stays as it was.
  The sign-off's ``[frozen]`` check counts every V1 cut with M1, so the change's configuration keeps M1 and lists the nets whose V1 cuts move under ``except``, by the names that the check prints, with that reason. It also holds V4 to V8 and M5 to M9, so the sign-off itself holds every layer that the change must not touch. The layer-by-layer comparison of the two GDS streams confirms the M1 mask and writes the hand-off's list of changed masks.
* The kit's technology and cell LEFs hold no antenna rules, so neither the router nor the sign-off's ``antenna`` check can judge antennas on ASAP7, and the stage plans no diode. The new nets are 3 to 63 um long on M2 to M4.
* A hold miss on the new path is mended with a spare ``BUFx2`` of group 9 in series on ``last_word_data``, and a slew miss with the group's ``BUFx4`` driving that net. Either adds one net, and the nets-rerouted goal is raised by one before that run.

Verification and checks
~~~~~~~~~~~~~~~~~~~~~~~

* The twice-patched model and top bench check bit 62 on every word, the bench by its own count of each job's words. The runs cover every mode, rejected, reserved and good jobs, ``res_ready`` held low across a job's last word, and core, fabric and combined resets in the middle of a job's words. The bench runs in both simulators and mutants of the changed RTL run in CI.
* The twice-patched RTL is synthesized as the ECO top was, for the sign-off's equivalence check of the changed netlist. The register keeps its name.
* The gate-level bench, the scan shift simulation, the four-state reset simulation, flat timing, the timing model check and the other own checks run on the changed top. Its global routes are those of the release 1.2 ECO top, since the change's own global route covers only its five nets.
* A script compares the GDS streams of the release 1.2 ECO top and the changed top layer by layer, on merged masks, and fails when a layer outside V1 to M4 differs. The changed-mask list goes into the hand-off.

Targets
~~~~~~~

============== ===== ==================================================================
figure         goal  derivation
============== ===== ==================================================================
cells added    0     a metal-only change
cells removed  0     the register's tie keeps its place and net
cells resized  0     a metal-only change
cells moved    0     a metal-only change
nets rerouted  5     the five nets whose pins change, and no other
masks changed  V1-M4 the routes' layers and vias
============== ===== ==================================================================

Release 1.4: power recovery
---------------------------

Release 1.4 is the same engine as release 1.3, with the same function, ports and cycle counts, at the same clock, on a new base of both levels that draws at least 10% less power on the workload.
Release 1.1's ECO and release 1.3's metal-only change are made again by their own stages on the new base top.
The testbench of release 1.3 stands as it is: every file of ``tb/`` and of the lane and top cases is part of the lock, and the power figure is the sign-off's, on the same workload run at the same period and corner (the typical corner, functional mode).

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The breakdown below is of the release 1.3 release run's sign-off power (run record Release 1.3, release run), grouped by ``scripts/power_breakdown.py`` (``make power-breakdown``) from the per-instance file, the routed DEF and the workload's activity.
A clock buffer is a buffer or inverter on the clock network from the clock ports; a gated flop is one whose clock comes through a clock gate.
The figures are in mW; each SRAM counts its Liberty power here, and its fixed figure of this specification (2.6 mW for each 256x64, 1.4 mW for each 128x64) comes on top.

=================== ====== ====== ====================================================
class               lane   top    what it is
=================== ====== ====== ====================================================
SRAM (Liberty)      14.97  23.93  5 macros in the lane, 8 window macros at the top
SRAM (fixed)        11.80  20.80  the specification's figures, at full access
clock buffers       3.16   1.27   the clock trees
gated flops         4.91   0.34   5,882 in the lane, 4,308 at the top
ungated flops       3.09   1.40   1,997 in the lane, 1,108 at the top
clock gates         0.02   0.01   22 in the lane, 33 at the top
combinational       6.17   0.73   logic, repair and hold buffers, ties
lanes               --     176.48 four copies at the lane's own figure
total               44.12  224.95 ``power_mw``
=================== ====== ====== ====================================================

The sign-off's own split of the lane is 24.96 internal, 6.64 switching and 0.72 leakage; 3.19 of clock network, 8.00 sequential, 6.17 combinational and 26.76 macro (Liberty and fixed).

* **The SRAMs' clock pins are the largest share that depends on the design.** The macros' Liberty models charge 1.345 pJ on each clock edge whatever ``ce_in`` is, 2.85 mW for each macro at 1.06 GHz, and every macro is clocked in every cycle.
  On the workload the lane's macros are enabled in 65 to 77% of cycles (``ce_in`` duty: plane macros 77.1, 74.5, 74.5 and 64.5%, source macro 77.3%), and the top's window macros in 8.4 to 8.6%.
  The clock edges of the idle cycles cost 2.85 x (0.229 + 0.255 + 0.255 + 0.355 + 0.227) = 3.77 mW in each lane and 8 x 2.85 x 0.915 = 20.9 mW at the top, 35.9 mW over the engine. The rest of the macros' Liberty figure (0.71 mW in the lane, 1.13 mW at the top) is their data pins and leakage, which a clock gate does not remove.
* **The lane is already gated where its schedule holds registers.** 75% of its flops (5,882 of 7,879) and 80% of the top's (4,308 of 5,416) stand behind a clock gate. The gates of the footprint rows, the line buffer, the source buffer and the SATD accumulators are open in 1 to 5% of cycles; those of the filter array in 58 to 82%.
* **The SATD tree's data registers are the largest ungated group.** Of the SATD unit's 636 ungated flops, the block (144), row (176) and coefficient (208) registers draw 1.05 mW. Every candidate is 64 blocks of 4x4, so a job passes 17 x 64 = 1,088 blocks through them in its 2,465 cycles, a block in 44% of cycles (the drain gate's 18% is the share of cycles that load a group). The rest of the ungated flops are control, the lane's port registers and the rate cost's state, each group under 0.45 mW.
* **Leakage is small:** 0.72 mW in the lane at the typical corner, so threshold choice on paths with slack can give at most a few tenths of a milliwatt.

Changes
~~~~~~~

================================== ============================ ====================================================================
change                             expected saving              cost
================================== ============================ ====================================================================
SRAM clock gates                   3.77 mW a lane, 20.9 mW at   13 clock gates; each macro's clock arrives through a gate in place
                                   the top, 35.9 mW in all      of the copy of a leaf buffer; the enable's setup at the gate
SATD block, row and coefficient    at most 0.42 mW a lane       3 clock gates and a clock level for 528 flops; no logic
gates
================================== ============================ ====================================================================

* **SRAM clock gates.** Each SRAM wrapper puts a clock gate (``fme_clock_gate``) in front of its macro, with the macro's own ``ce`` as the enable and ``scan_en`` as the test enable, so the macro is clocked in exactly the cycles that access it and in every cycle of scan shift.
  An edge with ``ce_in`` low reads and writes nothing, so the macro's contents and its function at the pins that the design uses are unchanged. The macro's simulation model sets its read data unknown after an edge with ``ce_in`` low; with the gate there is no such edge, and the read data keep the last read. The read data registers take the macro's output in the cycle after a read, through gates of their own. The one exception is the last beat of each footprint row at ``c0`` = 40, which reads only macro 1 of its pair while the read register takes both halves: macro 0's half now holds the samples of its last read where it was unknown, and the lane never uses it (design review row 27). That register therefore holds other values than in release 1.3 in those cycles, which is listed under Limits.
  The saving is the macro model's clock-pin charge on idle cycles. The specification's fixed figures stay as they are, at full access whatever the duty, and a compiled SRAM that gates its own clock with its enable spends little on idle edges already, so this figure is an estimate that rests on the kit's typical-only model. In silicon the release would save the SATD gates (at most 4 x 0.42 = 1.7 mW) and the switching of the macro clock wires.
* **Tree.** The flow takes each macro's clock gate off the clock net before the tree, as it took the macro clock pins, and after the tree it moves the gate beside the nearest leaf buffer of the ungated tree, onto that buffer's input net, at a drive of eight beside a leaf buffer of eight or more and of four otherwise, in the tree's threshold voltage. The gate takes the place of the copy of the leaf buffer that drove the macro in release 1.3, so the macro's clock arrives one gate delay after the leaf net's input, as it arrived one buffer delay after it before.
  Gate timing: the enables come from registers (``enable_q`` in the plane and source stores) or from the window store's request logic, whose paths to ``ce_in`` had 609 to 667 ps of setup slack at SS in the lane and 373 to 479 ps at the top in release 1.3 (SS, functional mode, on the release layouts), against a gate setup of some tens of picoseconds and a gate clock one leaf buffer earlier than the macro's.
* **SATD gates.** The block, row and coefficient registers of the SATD tree take their clocks through three new gates, each open while a block enters that stage or in the one cycle after it (``head_valid | block_valid``, ``block_valid | rows_valid``, ``rows_valid | coefficient_valid``), and during reset (``| ~rst_n``, so the synchronous reset reaches them, as at every other gate).
  Between groups the drain, its position and therefore the head block stand still, and each stage is a function of the stage before it, so a register whose gate is closed already holds the value that it would take: every register holds what it held in release 1.3, in every cycle. The enables use the unit's own ``rst_n``, on which its registers reset, so a reset of one cycle reaches them.
  ``make mutant-formal`` proves this against release 1.3's SATD unit (``formal/satd_gates_check.sv``) by k-induction, unbounded: every register and output of the two units is equal in every cycle from the first reset on. The environment is free but for the group size: rows, positions and data free in every cycle, every group of one to three candidates with its size free for each group, groups back to back or spaced by any gap, and reset at any cycle for any length. A control whose block gate drops the cycle after a block must end in a counterexample (``make mutant-formal-controls``).
  The 528 flops join the tree behind their gates, one clock level deeper. The lane's insertion delay was 263 ps against its 350 ps cap in release 1.3.
* **Outline.** The lane's outline is sized from its netlist, which now gives a core of 159.732 x 116.640 um, 0.2 um narrower and 0.3 um lower than release 1.3's, and the top's outline follows the lane's. The first record run of release 1.4 showed the top 0.43 um narrower and 0.54 um lower (395.982 x 250.020 um), which would move the chip's floorplan for a power respin. The lane's core is therefore held at release 1.3's 159.948 x 116.910 um, which the new netlist fills to about the same utilization, so the top's outline, its pins and both abstracts keep release 1.3's.
* **Not changed.** Apart from the held outline, the floorplan, the power grid, the spare groups, scan insertion, the routing settings and every other script stay as in release 1.3 at both levels. The levers that the breakdown gives less for are left for a later release: holding the plane store's write data register between writes (about 0.3 mW a lane), the lane's port registers (about 0.4 mW), the filter array's gates (open 58 to 82% of cycles), the clock tree's buffer sizes and levels, and threshold choice on paths with slack (leakage 0.72 mW a lane).

Targets
~~~~~~~

=============================== ============ ============================================================================
figure                          goal         derivation
=============================== ============ ============================================================================
``power_mw``, each top level    202.4 mW     10% below release 1.3's 224.95 mW
``power_mw``, lane              40.5 mW      44.12 mW less the SRAM gates (3.77) and at most the SATD gates (0.42), with 0.5 of margin
top's own share                 40.4 mW      202.4 less four lanes at 40.5; release 1.3 gave 48.5, and the window macros' gates save 20.9
every locked limit and goal     as 1.3       setup at SS and hold at FF in both modes with 5% OCV, port budgets, insertion delay, SLVT share, utilization and channel, outlines, IR drop, cell ceilings, throughput
cycle counts                    as 1.3       2,465 (lane) and 2,481 (top) at width 8
release 1.1's ECO goals         as 1.1       800 added, 60 removed, 0 resized, 0 moved, 5,000 nets
release 1.3's goals             as 1.3       0 added, removed, resized and moved, 5 nets, masks V1 to M4
=============================== ============ ============================================================================

The lane is expected at 44.12 - 3.77 - 0.42 = 39.93 mW or a little above, with the hold and tree buffers of the deeper SATD branch, so its goal of 40.5 mW leaves about 0.5 mW for the spread between layouts. The top's own share is expected at 48.47 - 20.9 = 27.6 mW, so four lanes at their goal and the top give about 189.6 mW against the engine's 202.4 mW: the goal on each top level is the engine's target itself, and the lane's split lies above the 39.7 mW of an even split because the top's window macros save far more than the top's share.
The 10% is met on the kit's models. Nearly all of it (35.9 of the expected 37.6 mW) is the macro model's charge on idle clock edges, an estimate as above; the rest is the SATD gates.
Both power goals stand in the project's sign-off configurations, written before the first layout run of this release.

Verification and checks
~~~~~~~~~~~~~~~~~~~~~~~

* The locked benches run unchanged on the new RTL, in both simulators, at the gate level on the new netlists, and on release 1.1's and 1.3's patched copies.
* ``make mutant-formal`` runs the SATD gate proof with the other guarantees, and ``make mutant-formal-controls`` its control.
* The project's own checks run on the three tops as in release 1.3; the scan shift simulation takes models of the larger clock gates that the layout places in front of the macros.
* The gated clock pins take their activity from the sign-off's own workload run on the final netlist, which runs the clock tree and the gates, so a gate's closed cycles count. ``make power-breakdown`` prints each macro's clock pin toggle rate beside its ``ce_in`` duty to show it.
* Release 1.1's ECO configuration names the gates that its sweep removes, and release 1.3's the nets whose V1 cuts move, by generated names. Both lists are rewritten from their stages' reports on the new base, with the same reasons, and read against the old ``res_data[34:32]`` cones and the five nets of the change. If release 1.3's stage stops on the new base (a net above M4, or no complement of the condition), the change is planned and reviewed again, and its goals are not raised to fit.
* ``make power-breakdown`` groups each level's sign-off power as above. It stops on an unread line, an empty class, a clock pin that it can't trace, a gate without activity, and a table that does not add up to ``power_mw``; it was seen to stop on a cut line and on a table without clock gates.

Limits
~~~~~~

* The SRAM saving rests on the kit's macro model, which charges its clock pin whatever the enable.
* The macro model's unknown read data after an idle edge no longer shows in simulation, since the macro sees no idle edge. The one place where a register takes those data, macro 0's half of the last beat of each footprint row at ``c0`` = 40, now takes the samples of the macro's last read, and the check that the lane never uses that half (design review row 27) now rests on the benches' results alone.
* The SATD proof's second control, closing the block gate a cycle early where a group of two loads in the flush cycle of a group of three, was written in release 1.5 (Release 1.5, Verification and checks).

Release 1.5: 1.2 GHz speed grade
--------------------------------

The encoder core ships in a second speed grade at 1.2 GHz (``core_clk`` 833 ps).
The 1.2 GHz engine has the function of the shipped 1.06 GHz top, that is release 1.1's reason codes and release 1.3's last-word flag, built in from synthesis and not as ECOs.
It keeps the cycle and latency bounds, the module names, the ports, the outlines and the pin positions, so the core's floorplan takes either grade's views.
The 1.06 GHz grade stays as it is and signs off as before.

Both grades are built from one RTL tree.
The grade is chosen by the file list: ``rtl/fme_grade_pkg.sv`` belongs to the 1.06 GHz grade and ``rtl/grade_1200/fme_grade_pkg.sv`` to the 1.2 GHz grade, and both define the package ``fme_grade_pkg``.
The lane is instantiated under the top with no parameter override.
The lane's RTL does not read the package, so both grades' lanes are the same RTL, built for their own clock.
The constraints are shared the same way: ``flow/constraints/grade_1200.sdc`` sets the grade's period and core port budgets, and the common functional constraints of each level read them when they are set and take the 1.06 GHz figures when they are not.

======================= ============================== ==============================
item                    1.06 GHz grade                 1.2 GHz grade
======================= ============================== ==============================
levels                  ``fme_lane``, ``fme_top``,     ``fme_lane_1200``,
                        ``fme_top_eco``,               ``fme_top_1200``
                        ``fme_top_metal``
top RTL                 release 1.0's, with release    release 1.3's twice-patched
                        1.1's and 1.3's changes made   RTL with the 1.2 GHz package
                        on the routed database
``core_clk``            943 ps                         833 ps
hub candidate register  none                           ``CAPTURE_CANDIDATES``
======================= ============================== ==============================

Where the time goes at 833 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We timed release 1.4's signed-off layouts at 833 ps with the sign-off's own constraints (its effective SDC of each level with the period, the lane's 60% port budgets and the top's core port budgets changed), SS, 5% OCV and the sign-off's extracted parasitics, before any change.
The classes below group every endpoint by its start and end units.
Slacks are in ps; the run record Release 1.5 gives the report lines.

====================================================== ======= =============== ====================================================
class                                                  worst   failing ends    worst path
====================================================== ======= =============== ====================================================
lane: filter array (into its own sums and the plane    -69.9   411             ``h1_sum`` through the final carry into the plane
store's write data)                                                            store's write data register
lane: rate cost                                        -68.5   22              ``rate`` to ``cost`` in the lane's cost unit
lane: residual (filter carry to prediction)            -67.3   70              ``v1_sum`` to ``prediction``
lane: SATD tree                                        -37.9   37              row to coefficient register
lane: sequencer and footprint rows to plane address    -36.4   9               ``job_mode`` to ``address_q``
lane: sequencer to SATD drain                          -9.1    8               token to drain
lane: running-best compare (quad mode)                 +115.1  0               ``best_cost`` to ``best_offset``
lane: SRAM read and pair join                          +456.2  0               macro read data to the read data register
lane: ports                                            +62.9   0               ``win_data`` to its port register
top: ``cand_satd`` into the hub's sum register         -78.2   23              ``u_lane2/cand_satd[2]`` to ``sum_cost[16]``
top: cost merge (rate engine)                          -53.7   28              ``base_mvd_x`` to ``stage1_legal``
top: command decoder                                   -35.2   2               ``job_mode`` to ``error``
top: running-best compare                              +27.0   0               ``best_cost`` to ``best_offset``
top: running best into the lanes' pick registers       +463.5  0               ``best_index`` to ``u_lane2/pick_index[3]``
top: crossbar                                          +79.7   0               dispatcher to crossbar row register
top: window SRAM read                                  +413.4  0               macro read data to ``rdata_q``
top: ports                                             +10.8   0               ``res_ready`` to the word gate's enable
====================================================== ======= =============== ====================================================

The lane fails on 557 endpoints (worst -69.9 ps, total -15.3 ns) and the base top on 53 (worst -78.2 ps, total -1.7 ns).
The synthesized netlists of release 1.4, timed the same way with ideal clocks and no wires, fail on 98 endpoints in the lane (worst -50 ps) and on 12 at the top (worst -20 ps).
Every failing lane class is arithmetic that the synthesizer built for 943 ps: the filter array's and the residual's final carries are ripple chains of full adders, and the rate cost and SATD tree end in adders of the same kind.
A synthesis of the unchanged lane RTL for 833 ps meets 833 ps by its own estimate, with 0.3% more area, and its netlist has no failing endpoint in the same timing.

Release 1.4's base top lost 45.9 ps of setup at 943 ps against release 1.3 (+77.7 to +31.8 ps), and its worst path moved to ``cand_satd`` into the sum register.
We rebuilt release 1.3 from its commit (the rebuild gave its sign-off figures to the picosecond) and timed each release's worst path in the other's layout.
The ``cand_satd[2]`` path had +126.4 ps in release 1.3's layout and +31.8 ps in release 1.4's; release 1.3's worst path, the rate engine's ``stage2_rate`` to ``stage3_high``, went from +77.7 to +142.6 ps.
On the ``cand_satd[2]`` path the clocks, the lane's arc (4.5 ps faster) and the wires moved by a few picoseconds, and the top's cells by +89.5 ps: the new synthesis built the sum with 10 full adders where release 1.3's had 7, and placement repair stopped at -17.5 ps where release 1.3's reached +27.3 ps.
The synthesizer rated its two candidate builds 0.0% apart and took the other one, and either of release 1.4's new inputs alone (the window store's SRAM gates in the RTL, or the new lane view) flips its choice.
The loss is therefore the synthesizer's choice on a path that had no margin to spare, not a change of the path, and the 1.2 GHz grade's hub register takes that adder out of the crossing.

Logic budget at 833 ps
~~~~~~~~~~~~~~~~~~~~~~

A register-to-register path at SS has 833 ps less 28 ps of setup uncertainty and about 110 ps of clock-to-Q and setup, so 695 ps.
The 5% derate takes about 48 ps on the unshared clock branches (5% of about 480 ps of insertion each side) and about 31 ps on a 615 ps data path.
Logic depth is therefore budgeted against 615 ps, against 720 ps in the 1.06 GHz grade, and a stage built for the old budget misses by about 100 ps before the synthesizer and the repairs act.
The SRAM read still fits: 240 ps with its 10% derate, the wire and the pair join into a register leave more than 400 ps in both levels.

Port and lane-boundary budgets at 833 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ ============== ======== ===========================
interface        outside        inside   derivation
================ ============== ======== ===========================
command          354 ps         451 ps   833 - 354 - 28
source           380 ps         425 ps   833 - 380 - 28
reference        560 ps         652 ps   1,250 - 560 - 38
results          398 ps         407 ps   833 - 398 - 28
lane ports       500 ps (60%)   305 ps   833 - 500 - 28
================ ============== ======== ===========================

The top ports keep their share of the cycle and stay registered in the top.
A registered lane port still needs only clock-to-Q and the wire to its pin inside the lane.
Of the two lane port paths with logic on the top side, ``cand_satd`` into the hub's sum register was the base top's worst path at 943 ps, and at 833 ps it misses by 78 ps with the wire across the spine, the five-operand carry-save add and the 24-bit add in the 500 ps outside the lane.
The running best into the lane's pick register passes the wire only and has more than 400 ps to spare.

Decision with the hub register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hub registers each merge unit's candidates (valid, index and the four lanes' SATDs) before the sum.
The candidate's rate waits in its register as before, so the sum register now takes the captured SATDs in the cycle after they arrive.
With T the cycle in which the last half-pel SATD term enters its accumulator, the merged decision runs as follows:

* T+1: the accumulator drives ``cand_satd``. T+2: the hub's candidate register.
* T+3: the sum register. T+4: compare and update, and the running best drives ``pick_*``.
* T+5: the lane's pick register. T+6: first quarter-pel address register.
* T+7: macro access. T+8: read data registered.

That is 8 of the 9 cycles that the bound allows.
The first quarter-pel read is part of this path, so the plane read stays at 2 cycles, and any further register on the pick crossing would take the last cycle.
``quad`` mode does not use the hub and stays at 6 cycles.
The candidate register's two valid flops are clocked in every cycle and reset with the hub, so a captured valid lasts exactly one cycle.
Its index and SATD flops are clocked through a gate that opens with either near lane's ``cand_valid`` and during reset, because the lanes' accumulators toggle between candidates; in ``whole`` mode the far lanes' SATDs are taken in the same cycle as the near lanes', as the sum took them before.
The intake works on the captured candidate: the take, the expected index and the expected-next rate with its legality flag advance on the captured valid, so candidate k's rate waits in its register until the captured candidate k is summed, and the rate engine keeps its two cycles between candidates.
Everything behind the intake (the sum, the running best, the pick, the half-pel winner and the result) runs one cycle later and is otherwise unchanged, including the running-best compare and update in one cycle.
The half-pel winner, the centre of the quarter-pel MVDs, is taken in the cycle of index 8's sum from that cycle's compare, so it holds index 8's update (T+4).

The grade's figures differ from the earlier sections where they count the merged decision or the clock:

* The merge drives ``pick_valid`` three cycles after ``cand_valid`` of index 8 (two in the 1.06 GHz grade, Interface specification, Pick).
* In the lane schedule's merged column the candidate register takes index 8 at 963, the sum at 964, ``pick_*`` at 965, the lane's pick register at 966, the first quarter-pel address at 967 and its data at 969, so a merged block's quarter phase runs two cycles behind ``quad`` and its interval is 2,466 cycles at the top.
  The locked lane bench drives the pick as the 1.06 GHz hub does, so its ``block_cycles`` stays 2,465; the top bench measures ``ctu_cycles`` with the real hub.
* A window takes 400 beats of the fabric clock, 500 ns, which is 600 core cycles at 833 ps (531 at 943 ps), still well inside a job.
* The lane port path with logic on the top side is now ``cand_valid`` into the candidate gate's enable, timed against that gate's clock, and ``cand_index`` and ``cand_satd`` go straight into registers. The running best into the lane's pick register keeps its wire only.

Changes by class
~~~~~~~~~~~~~~~~

=========================== ============================================ ==============================================================
class                       change                                       cost
=========================== ============================================ ==============================================================
``cand_satd`` into the sum  hub candidate register                       one cycle of the merged decision (8 of 9) and of each merged
                                                                         block, 2 x 96 flops and 2 clock gates at the top, no change in
                                                                         the lane
lane arithmetic (filter     synthesis for 833 ps, with the flow's        about 0.3% more cell area at synthesis, no cycle, no flop;
array, residual, rate       repairs free to use SLVT as in the 1.06 GHz  SLVT share rises (at most 32%), utilization stays in the held
cost, SATD tree)            grade                                        outline's band
lane control to plane       synthesis for 833 ps and repair              as above
address and SATD drain
top rate engine and         synthesis for 833 ps and repair              as above
command decoder
pick crossing, SRAM reads,  none                                         none
crossbar, running best
=========================== ============================================ ==============================================================

* **Cycles.** The hub register adds one cycle to each merged block's decision, so a ``halves`` or ``whole`` block takes one cycle more and a ``quad`` block none. Release 1.4 measured 2,465 cycles a block in the lane and 2,481 between CTU references at the top, against 3,200 at width 8.
* **Flops.** Each merge unit gains two valid flops, two 5-bit indices and four 21-bit SATDs, 96 flops, 192 in the two units, and one clock gate. The partner's valid and index are read only by the lock-step assertion, which synthesis leaves out, so 180 remain in the netlist.
* **Outline and utilization.** Both outlines are release 1.4's: the lane's core stays held at 159.948 x 116.910 um and the top's outline, channels and pins follow it. The lane's utilization stays near 51%, since synthesis for 833 ps adds about 25 um2 of cells.
* **Insertion delay.** The tree scripts are unchanged. The lane had 262 ps against its 350 ps cap and the top 352 ps against 590 ps in release 1.4; the hub's two new gates add one branch each.
* **Power and IR.** Dynamic power scales with the clock, about 13%, and the macros count 2.95 and 1.59 mW each at full access. The lane's drop was 0.36% against 0.7% and the top's 1.23% against 1.8% in release 1.4, so about 0.41% and 1.39% are expected at 1.2 GHz, plus what the extra SLVT cells draw. Power has no goal in this grade; it is recorded against release 1.4.
* **Where release 1.4's lane drop rose.** The lane's drop rose from 0.30% to 0.36% on VSS (1.97 to 2.49 mV); VDD moved from 2.08 to 2.13 mV. Both worst points of release 1.4 lie at one row end just west of plane macro 0's halo, at (49.5, 82.1) um, which only the strap at x = 46 um feeds. The tree put one BUFx16f leaf buffer there (``clkbuf_leaf_23_core_clk``, 31 uW) for the 63 ``win_data_q`` port registers, where release 1.3 had four BUFx4f leaves of about 8 uW. The nearest SRAM gate is 23 um east and 15 um north of it, and the nearest SATD gate 17 um west and 24 um south, so the new gates do not draw the drop themselves. Our reading, not tested by a tree build, is that the ungated tree lost 527 flops to the SATD gates and was built with 66 leaves in place of 129, so its leaves grew. The 1.2 GHz lane's tree is built by the same script and its drop is judged at the grade's own figures.
* **Hold.** The new short path from a lane's ``cand_satd`` pin into the hub's candidate register is a port path with no logic. Its hold at FF is judged by flat timing across both levels and by the top's sign-off, with the lane's views written one corner a session.
* **Layout.** The floorplan, grid, spare-cell, scan, tree and routing scripts are those of the 1.06 GHz grade at both levels. The one change is that the lane's input ports get back any buffer that timing-driven global placement drops, as the top's did already, because the first 1.2 GHz lane placement left ``win_data[105]`` on a gate.

Targets
~~~~~~~

=============================== ============ ============================================================================
figure                          goal         derivation
=============================== ============ ============================================================================
setup SS, hold FF, both modes   as locked    ``fme_lane_1200.limits.toml`` and ``fme_top_1200.limits.toml``, with 5% OCV
port budgets                    354, 380,    the 1.06 GHz grade's share of the cycle; reference 560 of 1,250 ps
                                398 ps
die width and height            1.4's size   lane 162.11 x 119.07 um, top 396.41 x 250.56 um
insertion delay                 590, 350 ps  as the 1.06 GHz grade
SLVT share                      32%          each level and the engine
merged decision latency         9 cycles     8 with the hub register
plane read latency              3 cycles     2
cycles per block and per CTU    3,200        at width 8, recorded against 2,465 and 2,481
``power_mw``                    none         recorded against release 1.4
abstracts                       1.4's        the 1.2 GHz top's and lane's LEF against the 1.06 GHz grade's, pin by pin
=============================== ============ ============================================================================

Verification and checks
~~~~~~~~~~~~~~~~~~~~~~~

* The locked benches run on the 1.2 GHz levels as they run on the 1.06 GHz lane and on the twice-patched top, with the same runs, plusargs and time limits.
* The top bench checks every merged result, cost included, against the model. A candidate summed with another candidate's rate changes the cost of every merged PU whose neighbouring candidates have different rates, so the locked cases test the rate alignment; whether they hold a merged PU whose half-pel winner is index 8 was not checked.
* The lane's latency assertion runs in every top bench run of the 1.2 GHz top, so it checks the merged decision against its bound with the real hub. A probe bound into every lane of the top bench measures each decision and prints the largest merged and ``quad`` latencies of both grades (``make bench-decision-1200``, ``make bench-decision-1060``).
* The project's own checks run on the 1.2 GHz top as on the 1.06 GHz tops, and a comparison of abstracts holds the 1.2 GHz top's and lane's LEF to the 1.06 GHz grade's (``make check-dropin``). It was seen to fail on copies with one pin moved by a track and one pin renamed.
* The 1.06 GHz levels are shown unchanged by their final DEFs, which equal release 1.4's byte for byte, and by their synthesized netlists.
* Release 1.4's SATD gate proof gets its second control (``make mutant-formal-controls``): the block gate closes a cycle early only where a group of two loads in the flush cycle of a group of three, which is where the sequencer puts the v pair's first group after the h triple. It ends in a counterexample at step 17, the first step that a full drain of six blocks reaches, so the control runs as a bounded check that assumes the proof's assertions up to step 16 and checks them from there; the plain trace had not reached step 17 in its 20 minutes. The proof's environment, which leaves every group size and gap free, did not need widening.

Release 1.6: fabric reset taken as one event
--------------------------------------------

Release 1.6 changes how the core side takes a fabric reset alone, in both grades, so that a job whose window has moved whole on the port before the reset ends with its exact results or with code 6.
The function, ports, outlines, pins and cycle bounds are otherwise those of release 1.5, and the lanes are unchanged.
Both grades' tops are laid out again from synthesis of the twice-patched RTL.

The rule
~~~~~~~~

A fabric reset alone may be asserted at any time in mid-traffic.
The fabric side clears the whole FIFO at its first edge after the assertion, whatever entry the core side is reading, and the core side learns of the reset through a synchronizer some core edges later.
Every job must still end as Resets and Window and range rules give it:

* a job whose window of 400 beats, ``ref_tlast`` on beat 400, has moved whole on the port before the assertion ends with its exact results or with code 6
* a job that the decoder rejected ends with its own code or with code 6
* a job whose window the reset cut ends with code 6

A window that holds a beat read from a cleared entry, or that misses a beat because the reset stopped its write, must therefore never be taken by a job.

The design
~~~~~~~~~~

* **One event on the core side.** The FIFO's read side, the window writer's stream registers and write request, its buffer flush and the job logic of the decoder and dispatcher all take the fabric reset from the same two-flop synchronizer (``u_fabric_state``), at one core edge. No other core register takes the fabric reset.
* **A window is offered two core edges late.** The writer offers a complete window to the dispatcher only once its buffer has been full for two core edges (``full_late``, ``full_offered``), and the dispatcher can take it at the third.
* **The fabric reset pin is bounded by the core period.** Both grades' functional constraints hold every path from ``fabric_rst_n`` to one core period (943 or 833 ps), tighter than its own period of 1,250 ps.

The three fit together as follows, counting core edges from E, the first core edge at which a cleared entry can be read:

==================================================== ==========================
event                                                core edge, at the latest
==================================================== ==========================
entry cleared, at the first fabric edge after the    before E
assertion
pop of a cleared entry, window completed from it     E
first synchronizer stage has taken the reset         E + 1
second stage falls, ``window_lost`` high             E + 2
window offered at the earliest; dispatcher masked    E + 3
by ``window_lost``, flush clears the buffer
==================================================== ==========================

The first stage's row holds with its worst case: the assertion came before E, and the pin reaches the stage with its setup time within one core period, so the stage can go metastable only at an edge up to E and has taken the reset by E + 1 however it resolves.
A writer that offered after one edge would let the dispatcher take the window at E + 2.
The simulation has no delays, so there the first stage takes the reset at E at the latest; the race test's late mode holds it one edge more, which stands for the worst case above.
The beats popped between E and the flush may also fill a partly written window or the next one; the flush discards both, and the stream reset sends the writer back to discarding up to the next ``ref_tlast``.

Cost
~~~~

* A job whose window is the last of its inputs to arrive is dispatched or rejected two core cycles later. In steady state at full rate the next window is complete long before the lanes are free, so the interval between CTU references stays 2,481 cycles on the workload, against 3,200 at width 8.
* Two flops for each window buffer in the writer, and one reset synchronizer fewer at the top.
* A job near a fabric reset ends with code 6 a little longer after its window's last beat: on the race test's ``whole`` job at 943 ps, up to 4.7 ns after the last beat moves, and with its results from 4.8 ns.

Build
~~~~~

======================= ============================== ==============================
item                    1.06 GHz grade                 1.2 GHz grade
======================= ============================== ==============================
levels                  ``fme_lane``, ``fme_top``      ``fme_lane_1200``,
                                                       ``fme_top_1200``
top RTL                 release 1.3's twice-patched    the same, with the 1.2 GHz
                        RTL with the 1.06 GHz package  package
top design file         ``designs/fme_top_1060.json``  ``designs/fme_top_1200.json``
``core_clk``            943 ps                         833 ps
======================= ============================== ==============================

The 1.06 GHz top no longer goes through release 1.1's ECO and release 1.3's metal-only change on a release 1.0 base, because the change reaches the top's reset and window logic, which those stages do not touch; it is synthesized with the function built in, as the 1.2 GHz top was in release 1.5.
The levels ``fme_top_eco`` and ``fme_top_metal``, their stages, configurations and patches stay in the tree and run at commit a6b4a7c.
``designs/fme_top.json`` still describes the RTL in ``rtl/`` alone, release 1.0's function with this change, which the release 1.0 benches run.
The floorplan, grid, spare-cell, scan, tree and routing scripts of both levels are unchanged, so the spare cells of release 1.2 stand in both grades' tops, none of them used.

Verification and checks
~~~~~~~~~~~~~~~~~~~~~~~

* ``top test=fabric_race`` (``make bench-fabric-race``) runs on both grades' tops as described under Verification, with each first synchronizer stage taking the reset at its first edge and, under ``+late_sync``, one core edge late. No run gives any other outcome than exact results, the job's own code or code 6 (run record Release 1.6).
* A writer that offers after one edge (``tests/cases/faults/fabric_race``) fails the late-synchronizer runs of both grades (``make bench-fabric-race-control``). Its runs with the first stage on time pass, because the dispatcher is then masked a cycle earlier.
* Every top bench run, the latency and decision probes and the last-word faults run on both grades' new tops as in release 1.5.
* Both grades' tops are signed off with the locked limits of ``fme_top`` and ``fme_top_1200``, and the project's own checks run on both; ``make check-dropin`` compares the 1.2 GHz abstracts with the new 1.06 GHz ones.
* The review of the change is in the design review, rows 79 to 82.
