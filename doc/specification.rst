Bideford-FME specification
==========================

Bideford-FME refines integer motion vectors to quarter-sample precision for HEVC luma.
It takes one CTU reference at a time: a 64x64 source CTU, an 80x80 window of reference samples around it, and one to four integer vectors with their predictors.
For each prediction unit (PU) it returns the quarter-pel vector with the lowest cost and that cost.
The engine runs on ``core_clk`` at 943 ps (1.06 GHz) in the ASAP7 kit, with the reference stream on ``fabric_clk`` at 1,250 ps.

We build it at two levels.
``fme_lane`` refines one 32x32 quadrant and is hardened once and placed four times (``u_lane0`` to ``u_lane3``, quadrant NW, NE, SW, SE).
``fme_top`` holds the command decoder, the reference FIFO, the window store, the crossbar, the cost merge and the result formatter.

Algorithm
---------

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

A candidate at offset ``(ox, oy)`` from the integer position (quarter units, each -3 to 3) splits each component into an integer part and a phase: ``ix = floor(ox / 4)`` and ``px = ox - 4 * ix``, likewise ``iy`` and ``py``.
Its prediction at block sample ``(x, y)`` is computed in two stages:

* horizontal: ``T[r][x] = sum_k c[px][k] * F[r][x + ix - 3 + k]`` for every footprint row ``r`` that the vertical stage needs;
* vertical: ``L[y][x] = (sum_k c[py][k] * T[y + iy - 3 + k][x]) >> 6``, an arithmetic shift;
* sample: ``P[y][x] = clip((L[y][x] + 32) >> 6, 0, 255)``.

This equals the HEVC uni-prediction sample at 8-bit depth for every phase pair.
Phase 0 scales by 64, so a phase-0 stage followed by the shift of 6 passes the other stage's value through exactly.
``T`` fits in 16 bits (from -6,120 to 22,440), the vertical sum in 22 bits, and ``L`` in 16 bits.

The h plane holds ``T`` at phase 2 (``ox = 2``, ``ix = 0`` and ``ox = -2``, ``ix = -1``), the v plane holds the vertical-only value ``L`` at ``(0, 2)``.

Cost
~~~~

The difference ``D = S - P`` against the source block ``S`` is cut into 4x4 blocks on the 4x4 grid of the block.
For each 4x4 block, ``H = M * D * M^T`` with the 4x4 Hadamard matrix ``M`` (rows ``1 1 1 1``, ``1 1 -1 -1``, ``1 -1 -1 1``, ``1 -1 1 -1``), and its SATD is ``(sum |H| + 1) >> 1``.
A lane's SATD is the sum over its 64 blocks (at most 2,088,960, 21 bits).

The rate of a candidate vector ``v`` with predictor ``m`` is ``R = e(v.x - m.x) + e(v.y - m.y)``, where ``e(d)`` is the length of the signed Exp-Golomb code of ``d``: with ``k = 2d - 1`` for ``d > 0`` and ``k = -2d`` otherwise, ``e(d) = 2 * floor(log2(k + 1)) + 1``.
The cost is ``SATD + ((lambda * R) >> 4)``, with ``lambda`` a 12-bit unsigned value in units of 1/16.
For a PU that spans several lanes, SATD is the sum of the lanes' SATDs and the rate is counted once.
Costs are 24-bit; the largest possible (a 64x64 PU) is 8,372,731.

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
A still block whose integer vector is exact therefore returns that vector.

A candidate is legal when both components of its vector lie in -32,768 to 32,767 and both components of its MVD (vector minus predictor) lie in the same range.
The lanes compute the SATD of every candidate, and an illegal one never takes part in the compare.
The decoder rejects a job whose integer vector has an illegal MVD, so index 0 is always legal.

Shape modes
~~~~~~~~~~~

======== ==== ============================== ======================
mode     code PUs                            lanes per PU
======== ==== ============================== ======================
quad     0    four 32x32 (PU q = quadrant q)  one, decides alone
halves   1    two 64x32 (top, bottom)         lanes 0+1 and 2+3
whole    2    one 64x64                       all four
reserved 3    none                           rejected
======== ==== ============================== ======================

In ``halves`` and ``whole`` the lanes of a PU start their half-pel phase in the same cycle and emit each candidate's SATD on ``cand_*`` in the same cycle.
The cost merge adds them with the rate, keeps the running best and returns the half-pel winner on ``pick_*``.

Window and range rules
~~~~~~~~~~~~~~~~~~~~~~

The window holds 80x80 reference samples.
Its sample (8, 8) lies at the CTU's own position displaced by the window vector ``(wx, wy)``, in whole samples.
A PU with integer vector ``mv`` has the displacement ``d = mv / 4 - (wx, wy)`` in samples.
A lane at quadrant offset ``(qx, qy)`` (0 or 32) then has its footprint origin at window column ``c0 = 4 + qx + d.x`` and row ``r0 = 4 + qy + d.y``.

The decoder checks each PU against its own offset ``(px, py)`` and size ``(w, h)``: ``4 + px + d.x >= 0`` and ``4 + px + d.x + w + 8 <= 80``, likewise in y.
For the NW PU of a ``quad`` job this allows ``d`` from -4 to +36 in each direction; for ``whole``, from -4 to +4.

A job is rejected, and every result word of it carries the error flag, when:

* its mode is reserved;
* a PU's integer vector has a low bit set;
* a PU's footprint leaves the window;
* a PU's integer vector has an MVD outside -32,768 to 32,767;
* its window is not exactly 400 beats ending in ``ref_tlast``, or was lost to a fabric reset.

A rejected job still consumes its window (when one arrives for it) and its 256 source beats, and its error results leave in job order.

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
header      63:50   zero
PU          15:0    integer vector x, quarter samples
PU          31:16   integer vector y
PU          47:32   predictor x, quarter samples
PU          63:48   predictor y
=========== ======= ================================================

Result word
~~~~~~~~~~~

One word per PU, PUs in index order, jobs in command order.

======= =================================================
bits    field
======= =================================================
15:0    vector x, quarter samples (zero on error)
31:16   vector y (zero on error)
55:32   cost (zero on error)
57:56   PU index
61:58   reference tag
62      zero
63      error
======= =================================================

Streams
~~~~~~~

The reference stream carries one 80x80 window per job, in job order: 400 beats, row by row, five beats a row, sample ``16k + i`` of a row in bits ``8i + 7:8i`` of beat ``k``, with ``ref_tlast`` on beat 400 only.
After every reset, power-up included, the host first sends one beat with ``ref_tlast`` set, which the window writer discards with all beats before it.

The source stream carries the 64x64 CTU of each job in raster order: 256 beats, four a row, sample ``16k + i`` of a row in bits ``8i + 7:8i`` of beat ``k``.
Source and window of a job may arrive in any order relative to each other and to the command.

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
Beat ``k`` of footprint row ``j`` holds window row ``r0 + j``, columns ``8 * floor(c0 / 8) + 16k`` to ``+15``; the lane keeps columns ``c0`` to ``c0 + 39``.
Its source block arrives as 64 beats, row by row, two beats a row.
When both are stored the lane raises ``blk_loaded`` and waits for ``blk_start``.
In ``quad`` mode the top answers at once; in merged modes it starts all the lanes of a PU together.

Plane store
~~~~~~~~~~~

Four 256x64 macros (``m0`` to ``m3``) hold three planes of the footprint.
Words hold four 16-bit values (value ``i`` in bits ``16i + 15:16i``) or eight samples (sample ``i`` in bits ``8i + 7:8i``).

* h plane: 40 rows (one per footprint row), nine words ``h0`` to ``h8`` a row, word ``hk`` holding ``T`` at phase 2 for columns ``4k - 1`` to ``4k + 2`` (positions ``x + 1/2`` for ``x = 4k - 1 ...``), 33 values used.
* v plane: 33 rows (vertical positions ``-1/2`` to ``31 + 1/2``), eight words ``v0`` to ``v7`` a row, word ``vk`` holding block columns ``4k`` to ``4k + 3``.
* footprint: 40 rows, five words a row: ``W0`` to ``W3`` hold block columns ``8k`` to ``8k + 7``, and ``E`` holds footprint columns -4 to -1 (samples 0 to 3) and 32 to 35 (samples 4 to 7).

Word placement and addresses (``r`` footprint row 0 to 39, ``j`` v row 0 to 32):

===== ============================ ================================ ===========================
macro footprint-row words          address of footprint-row word n  v-row words, address
===== ============================ ================================ ===========================
m0    h3, h5, W0, W3               ``4r + n``                       v4 at ``160 + j``
m1    h0, h6, W1                   ``3r + n``                       v0, v2, v5 at ``120 + 3j + n``
m2    h2, h7, W2                   ``3r + n``                       v1, v3, v6 at ``120 + 3j + n``
m3    h1, h4, h8, E                ``4r + n``                       v7 at ``160 + j``
===== ============================ ================================ ===========================

This placement lets every read of a pass find its words in different macros: three h words and one footprint word for the h triple, two v words for the v pair, three h words for the hv pairs and three footprint words for the quarter-pel pairs.
During load each footprint row brings 22 writes (5 footprint, 9 h, 8 v for the row seven above), at most six a macro, so one row's writes fit in the six cycles of the next row's arrival.
A plane read registers its data two cycles after its address register.

Source store
~~~~~~~~~~~~

One 128x64 macro holds the 32x32 source block, row ``y`` columns ``8k`` to ``8k + 7`` at address ``4y + k``.
A source beat is two words, written in two cycles.

Passes
~~~~~~

After ``blk_start`` the lane runs its passes back to back, sweeping each candidate group over four 8-column strips of 32 rows and sharing one source read between the group's candidates.

====== ============================= ============================== =========
phase  group (indices)               plane reads a row              rows a strip
====== ============================= ============================== =========
half   h triple (0, 1, 2)            3 h words, 1 footprint word    32, at two thirds of the rate
half   v pair (3, 4)                 2 v words                      33
half   hv top (5, 6)                 3 h words, vertical stage      39
half   hv bottom (7, 8)              3 h words, vertical stage      39
quarter pairs (9, 10), (11, 12), (13, 14), (15, 16)  3 footprint words, both stages  39 or 40
====== ============================= ============================== =========

The lane's cycle-exact schedule is given in the lane schedule section.

Decision
~~~~~~~~

With T the cycle in which the last half-pel SATD term enters its accumulator:

* T+1: the accumulator holds the final SATD and drives ``cand_satd``.
* T+2: the hub's sum register captures the lanes' SATDs plus the candidate's rate.
* T+3: compare and update; the running best drives ``pick_*``.
* T+4: the lane's pick register. T+5: first quarter-pel address register.
* T+6: macro access. T+7: read data registered.

In ``quad`` mode the lane's own cost unit decides, and the first quarter-pel read data is registered at T+6.
The bound is 9 cycles, and an RTL assertion in the lane checks it on every run.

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
``scan_in``       in    40    south   scan chains; 8q to 8q+7 for lane q, 32 to 37 top core, 38 and 39 top fabric
``scan_out``      out   40    south
================= ===== ===== ======= ============================================

Window store
~~~~~~~~~~~~

Eight 256x64 macros form two windows, A and B, of two pairs each, used in turn by consecutive jobs.
Within a window, row ``r`` lies in pair ``r mod 2``, and its 8-sample group ``g`` (0 to 9) in the pair's macro ``g mod 2`` at address ``5 * floor(r / 2) + floor(g / 2)``.
A reference beat is written to both macros of one pair at one address.
A footprint beat reads both macros of one pair at their own addresses, so it can start on any 8-sample group.
Each pair serves one lane's beat a cycle, so the crossbar feeds two lanes a cycle.

Reference FIFO
~~~~~~~~~~~~~~

An asynchronous FIFO of eight 129-bit entries (data and ``tlast``) with Gray-coded pointers carries the reference stream into ``core_clk``.

Clocks, resets and modes
------------------------

==================== ============ ========= ==========================
clock                ``func``     ``shift`` uncertainty setup / hold
==================== ============ ========= ==========================
``core_clk``         943 ps       10 ns     28 / 8 ps
``fabric_clk``       1,250 ps     10 ns     38 / 8 ps
==================== ============ ========= ==========================

Both resets are asserted asynchronously and released through two flops (``fme_reset_sync``) in their own domain; every other register has a synchronous reset.
Each reset is also synchronized into the other domain, so either one clears the whole reference FIFO.
Reset forces every clock gate's enable on.
Every ready output is low while the logic behind it is in reset.

After either reset the window writer discards beats up to and including the next ``ref_tlast``.
A core reset alone abandons every job in flight, with no results.
A fabric reset alone ends, with error results in job order, every accepted job whose window transfer to the lanes has not started; windows already being read are not affected.
After any reset the host waits for the results of every job it still expects, sends the single ``ref_tlast`` beat, and restarts commands, source and windows at a job boundary.

Each reset must be held low for at least 16 cycles of ``core_clk`` and 16 cycles of ``fabric_clk``.

Throughput
----------

Each lane refines its block in at most 1,600 cycles with every stream at full rate, so the engine covers one CTU reference every 1,600 cycles.
The source sender must keep up during load: one beat a cycle on ``src_*``.
