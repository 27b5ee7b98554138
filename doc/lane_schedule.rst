Lane schedule
^^^^^^^^^^^^^

Every figure below is a cycle of ``core_clk`` counted from the cycle in which ``blk_start`` is high at the lane's port (cycle 0), with the streams at full rate.
A read is dated by its plane address register, a SATD term by the cycle in which it enters its accumulator, and a candidate by its ``cand_valid`` cycle.
The schedule is the same in every job apart from two points, which depend on the half-pel winner and the mode: pair (15, 16) reads 40 rows a strip when the winner has ``hy`` = 0 (indices 0, 1 and 2), and a merged mode waits one cycle longer for its pick.

Pipeline
""""""""

A row read flows through the lane in fixed stages, and each kind of pass leaves out the filter stages it does not use.
We keep the passes in the order of their depth, so a later pass never overtakes an earlier one.

======================== ========================= ========================= =========================
stage                    h triple and v pair       hv pairs                  quarter pairs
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

The difference of a row is formed in the prediction register's cycle and stored with its 4-row group.
When the fourth row of a group is stored, the group's blocks leave at one a cycle in the order (slot 0, left), (slot 1, left), (slot 0, right), (slot 1, right), then (slot 2, left) and (slot 2, right) for the h triple.
A block is registered and then passes the row transform, the column transform, the compression of its magnitudes and their final sum, one stage each, so the term of a block that leaves in cycle X enters its accumulator in cycle X+5, and ``cand_valid`` follows one cycle later.
The last term of a pair therefore enters at the group's fourth row plus 9, and at A+14 for the last read of an hv pass.

Half-pel phase
""""""""""""""

========================= ============ =========== ================= ==================
group                     reads        cycles      last SATD terms   ``cand_valid``
========================= ============ =========== ================= ==================
h triple (0, 1, 2)        2 to 191     2 to 193    202, 203, 205     203, 204, 206
v pair (3, 4)             194 to 325   194 to 325  336, 337          337, 338
hv top (5, 6)             326 to 481   326 to 481  494, 495          495, 496
hv bottom (7, 8)          482 to 637   482 to 637  650, 651          651, 652
========================= ============ =========== ================= ==================

The h triple reads four rows in every six cycles, from 2 to 191, and its last group's blocks drain in the two cycles before the v pair's first read.
The v pair and the hv pairs read one row a cycle, and their first rows of each strip only fill the line buffer or the vertical stage (one row for the v pair, seven for an hv pair).
The last half-pel term enters its accumulator at T = 651 in every job.

Decision
""""""""

================================== ========== ============
event                              ``quad``   merged
================================== ========== ============
last half-pel SATD term (T)        651        651
``cand_valid`` of index 8          652        652
cost register (lane) or hub sum    653        653
running best, or ``pick_*`` wire   654        654
lane pick register                            655
first quarter-pel address          655        656
first quarter-pel data registered  657        658
decision latency                   6          7
================================== ========== ============

The marker signals at the lane's level are ``half_last_term`` (cycle T) and ``quarter_first_data`` (the cycle in which the first quarter-pel read data is in its register).
The plane store's ``read_issued`` is high while an address register holds a read and its ``read_valid`` while that read's data is registered, two cycles later.

Quarter-pel phase
"""""""""""""""""

Reads and terms in ``quad`` mode. Merged modes are one cycle later throughout.

================= ========================== ========================== ==================
pair              reads, winners 0 to 2      reads, winners 3 to 8      last SATD terms
================= ========================== ========================== ==================
(9, 10)           655 to 810                 655 to 810                 825, 826
(11, 12)          811 to 966                 811 to 966                 981, 982
(13, 14)          967 to 1122                967 to 1122                1137, 1138
(15, 16)          1123 to 1282 (40 rows)     1123 to 1278 (39 rows)     +15, +16 after the last read
================= ========================== ========================== ==================

Each strip's first 7 rows fill the vertical stage, and 8 for the 40-row pair, whose first candidate is held one row in the prediction stage.
The last quarter-pel term enters 16 cycles after the last read, ``cand_valid`` of index 16 follows one cycle later, and in ``quad`` mode ``res_valid`` rises three cycles after that.

Load
""""

The lane takes the next job's block words from the cycle after its last quarter-pel read (L), so the next load runs while the quarter-pel pipeline drains and the result leaves.
With a sender that answers at once and sends the footprint one beat in two cycles from the cycle after the second word:

========================================== ===========
event                                      cycle
========================================== ===========
``blk_ready`` high                         L+1
block words at the port                    L+1, L+2
source store free for the next block       L+4
footprint row 0 in its row register (R0)   L+9
footprint row 39 in its row register       L+243
last plane write in its address register   L+250
``blk_loaded`` high                        L+251
========================================== ===========

Each footprint row in its row register at cycle R is written in the six cycles that follow, so its writes end before the next row's begin:

====== ========== ========== ========== ==========
cycle  m0         m1         m2         m3
====== ========== ========== ========== ==========
R+2    W0         W1         W2         E
R+3    h3         h0         h2         h1
R+4    h5         h6         h7         h4
R+5    W3         v0         v1         h8
R+6               v2         v3
R+7    v4         v5         v6         v7
====== ========== ========== ========== ==========

The v words of a row are written from footprint row 7 on, for v row ``r - 7``.
The h words come from the horizontal stage, whose windows are loaded at R, R+1 and R+2, and the v words from the vertical stage, whose input rows are loaded at R+2 and R+4 from the line buffer and the row register.
The line buffer takes the row at R+5, after its second use.

Totals
""""""

Block interval, from one ``blk_start`` to the next, when ``blk_start`` answers ``blk_loaded`` in the same cycle. A sender that answers one cycle later adds one cycle, as in the lane workload.

============== ======== ========== =========
winner         mode     L          interval
============== ======== ========== =========
0, 1, 2        quad     1282       1,533
3 to 8         quad     1278       1,529
0, 1, 2        merged   1283       1,534
3 to 8         merged   1279       1,530
============== ======== ========== =========

The lane bench measured ``block_cycles`` = 1,534 over its workload.
In the engine the load is set by the source routing instead, which gives lanes 2 and 3 their 64 beats in the second half of the CTU's 256 source cycles, so their ``blk_loaded`` rises about 262 cycles after L and the interval is about 1,547 cycles.
