Lane schedule
^^^^^^^^^^^^^

The schedule below is that of the released width, ``FILTER_WIDTH`` = 8.
Every figure is a cycle of ``core_clk`` counted from the cycle in which ``blk_start`` is high at the lane's port (cycle 0), with the streams at full rate.
A read is dated by its plane address register, a SATD term by the cycle in which it enters its accumulator, and a candidate by its ``cand_valid`` cycle.
The schedule is the same in every job, whatever the half-pel winner, apart from the merged modes, which wait one cycle longer for their pick.

Pipeline
""""""""

A row read flows through the lane in fixed stages, and each kind of pass leaves out the filter stages it does not use.
We keep the passes in the order of their depth, so a later pass never overtakes an earlier one.

======================== ========================= ========================= =========================
stage                    h triple and v pair       hv passes                 quarter passes
======================== ========================= ========================= =========================
plane address register   A                         A                         A
read data registered     A+2                       A+2                       A+2
horizontal window                                                            A+3
horizontal carry-save                                                        A+4
vertical input row                                 A+3                       A+5
vertical carry-save                                A+4                       A+6
prediction register      A+3                       A+5                       A+7
source address register  A+1                       A+3                       A+5
======================== ========================= ========================= =========================

The difference of a row is formed in the prediction register's cycle (X for the fourth row of a 4-row group) and stored with its group.
The group's blocks then leave at one a cycle, from X+1, in the order (slot 0, left), (slot 0, right), (slot 1, left), (slot 1, right), (slot 2, left), (slot 2, right), as far as the group has slots.
A block is registered and then passes the row transform, the column transform, the compression of its magnitudes and their final sum, one stage each.
The block in position ``p`` of the order therefore enters its accumulator at X+6+p, and ``cand_valid`` follows one cycle later.
A single candidate's last term enters at X+7, which is A+12 for the last read of an hv pass and A+14 for a quarter pass.

Half-pel phase
""""""""""""""

========================= ============ =========== ================= ==================
pass                      reads        cycles      last SATD terms   ``cand_valid``
========================= ============ =========== ================= ==================
h triple (0, 1, 2)        2 to 191     2 to 193    201, 203, 205     202, 204, 206
v pair (3, 4)             194 to 325   194 to 325  335, 337          336, 338
hv 5                      326 to 481   326 to 481  493               494
hv 6                      482 to 637   482 to 637  649               650
hv 7                      638 to 793   638 to 793  805               806
hv 8                      794 to 949   794 to 949  961               962
========================= ============ =========== ================= ==================

The h triple reads four rows in every six cycles, from 2 to 191, and its last group's blocks drain in the six cycles before the v pair's first scored group.
The v pair and the hv passes read one row a cycle. The first row of each v pair strip and the first seven rows of each hv strip only fill the line buffer or the vertical stage.
The last half-pel term enters its accumulator at T = 961 in every job.

Decision
""""""""

================================== ========== ============
event                              ``quad``   merged
================================== ========== ============
last half-pel SATD term (T)        961        961
``cand_valid`` of index 8          962        962
cost register (lane) or hub sum    963        963
running best, or ``pick_*`` wire   964        964
lane pick register                            965
first quarter-pel address          965        966
first quarter-pel data registered  967        968
decision latency                   6          7
================================== ========== ============

The marker signals at the lane's level are ``half_last_term`` (cycle T) and ``quarter_first_data`` (the cycle in which the first quarter-pel read data is in its register).
The plane store's ``read_issued`` is high while an address register holds a read and its ``read_valid`` while that read's data is registered, two cycles later.

Quarter-pel phase
"""""""""""""""""

Reads and terms in ``quad`` mode. Merged modes are one cycle later throughout.

============= ================= ================
candidate     reads             last SATD term
============= ================= ================
9             965 to 1120       1134
10            1121 to 1276      1290
11            1277 to 1432      1446
12            1433 to 1588      1602
13            1589 to 1744      1758
14            1745 to 1900      1914
15            1901 to 2056      2070
16            2057 to 2212      2226
============= ================= ================

Each pass reads 39 rows a strip, of which the first seven fill the vertical stage.
``cand_valid`` of index 16 follows its last term by one cycle (2227), and in ``quad`` mode ``res_valid`` rises three cycles after that (2230).

Load
""""

The lane takes the next job's block words from the cycle after its last quarter-pel read (L = 2212 in ``quad`` mode, 2213 in merged modes), so the next load runs while the quarter-pel pipeline drains and the result leaves.
With a sender that answers at once and sends the footprint one beat in two cycles from the cycle after the second word:

========================================== ===========
event                                      cycle
========================================== ===========
``blk_ready`` high                         L+1
block words at the port                    L+1, L+2
last source read request, block released   L+4
``src_ready`` high for the next block        L+6
footprint row 0 in its row register (R0)   L+9
last footprint beat at the port            L+241
footprint row 39 in its row register       L+243
last plane write in its address register   L+251
``blk_loaded`` high                        L+252
========================================== ===========

``blk_loaded`` therefore rises 11 cycles after the last footprint beat at the port, when the source store was filled and the previous result taken before that beat.

Each footprint row in its row register at cycle R is written in the eight cycles that follow.
The table gives the address register cycle of each write:

====== ========== ========== ========== ==========
cycle  m0         m1         m2         m3
====== ========== ========== ========== ==========
R+1    W0
R+2    W3         W1         W2
R+3               h0         v1         h1
R+4    h3         v0         h2         E
R+5    h5         v2         v3         h4
R+6    v4         v5         h7
R+7               h6         v6         v7
R+8                                     h8
====== ========== ========== ========== ==========

A row's writes take R+1 to R+8, so at full rate the last writes of row ``r`` fall in the first cycles of row ``r + 1``'s writes.
Rows arrive at least six cycles apart. Six cycles apart, offsets 7 and 8 of row ``r`` meet offsets 1 and 2 of row ``r + 1``, and seven apart, offset 8 meets offset 1. In each case the two writes go to different macros, and from eight cycles apart no writes meet.
The v words of a row are written from footprint row 7 on, for v row ``r - 7``.

The h words come from the horizontal stage, which builds eight output columns at a time.
Its window takes the row's five parts, for output columns -1, 7, 15, 23 and 31 onwards, at R, R+1, R+2, R+3 and R+5, and the carry-save register follows one cycle after each.
Part ``k`` gives words ``h(2k)`` and ``h(2k+1)``, and part 4 gives ``h8`` alone.
The v words come from the vertical stage, whose input row takes block columns 0 to 7, 8 to 15, 16 to 23 and 24 to 31 of the row register at R, R+2, R+3 and R+4, each against the same columns of the line buffer, and whose carry-save register follows one cycle after each.
Quarter ``k`` gives words ``v(2k)`` and ``v(2k+1)``.
A result stays in its register until the next load of that register, which lets ``v0`` and ``h6`` be written one cycle after their partners.
The line buffer takes the row at R+5, after its last use.

Totals
""""""

Block interval, from one ``blk_start`` to the next, when ``blk_start`` answers ``blk_loaded`` in the same cycle. A sender that answers one cycle later adds one cycle, as in the lane workload.

============== ======== ==========
mode           L        interval
============== ======== ==========
quad           2212     2,464
merged         2213     2,465
============== ======== ==========

In the engine the load is set by the source routing instead, which gives lanes 2 and 3 their 64 beats in the second half of the CTU's 256 source cycles, so their ``blk_loaded`` rises about 263 cycles after L and the interval is about 2,476 cycles.
Against the bound at width 8, 1,600 x 16 / 8 = 3,200 cycles, that leaves a margin of about 724 cycles (23%).
