Release 1.6
===========

Release 1.6 mends the core side's handling of a fabric reset alone in both grades and lays out both grades' tops again from synthesis of the twice-patched RTL (specification, Release 1.6: fabric reset taken as one event).
The lanes are unchanged.

The fault
---------

The core side acted on a fabric reset alone at two times.
The reference FIFO's read side and the window writer's stream registers and write request were reset by ``stream_reset_n``, the output of the reset synchronizer ``u_fabric_reset_core``, which falls asynchronously at the first core edge after the assertion.
The writer's buffer state and the dispatcher saw the reset through the two-flop ``u_fabric_state`` two or three core edges later, and the fabric side cleared all eight FIFO entries at its first edge, under the reader.
When the writer popped a window's last beat between those times, the window was completed from a cleared entry (zeros with ``tlast`` low at row 79, column 4: code 5 on a good job), or completed good while its write request was reset, so that beat 400 was never written and the job's results came from the window of two jobs earlier.

The top bench's new test (``top test=fabric_race``, committed first as 5a4272e and run on the RTL of that commit) reproduced both on both grades, with a good ``whole`` job at displacement (4, 4) of case ``range`` (job 5, cost 13,461) behind two good ``quad`` jobs, the reset stepped every 100 ps from 0.1 to 5.0 ns after the fabric edge at which the last beat moved:

========== ====================== ========================= ==================================
grade      exact results          code 6                    other
========== ====================== ========================= ==================================
1.06 GHz   3.7 to 5.0 ns          0.1 to 2.5 ns             code 5 at 2.9, 3.2, 3.6 ns; cost
                                                            13,466 at 2.6 to 3.5 ns otherwise
1.2 GHz    3.7 to 5.0 ns          0.1 to 2.5 ns             cost 13,466 at 2.6 to 3.6 ns
========== ====================== ========================= ==================================

At 25 ps steps (by hand) the 1.06 GHz top gave 12 code-5 and 31 wrong-cost offsets of 200, and the 1.2 GHz top one code 5 (2.4 ns) and 41 wrong costs.

The mend
--------

* ``u_fabric_reset_core`` is removed, and ``stream_reset_n`` is ``core_reset_n & fabric_running``. The read side, the stream, the flush and the job logic act on one synchronized level at one core edge (0fdf2a4).
* The window writer offers a complete window (``next_full``) only once its buffer has been full for two core edges (0fdf2a4).
* Every path from ``fabric_rst_n`` is bounded by the core period in both grades' functional constraints (30701eb), after the review below.

With the mend the locked top bench passes its 11 runs on the base RTL and the twice-patched bench its 12 runs on both grades' tops, and the workload's interval between result groups stays 2,481 cycles (bursty source 3,057 and 3,059).

Review
------

A fresh review of the change, made on the specification, the RTL and the plan once 0fdf2a4 and c7b34eb had landed and after the first record run had started, added design review rows 79 to 82.

* Row 79: with the pin bounded only by its own period of 1,250 ps, a reset arriving less than 307 ps (417 ps at 833 ps) before the pop of a cleared entry could reach the synchronizer a core edge late; the review's delayed simulation gave code 5 at 4 of 562 positions at 943 ps. Mended by the constraint (30701eb).
* Row 80: in a simulation with no delays the first synchronizer stage never resolves late, so a writer that offered after one edge passed the race test. The test gained ``+late_sync``, in which a bench module bound into the top bench holds that stage one core edge (and checks that the second stage falls exactly one edge late), sweeps for a rejected job's window end and a 399-beat window, and a sweep 10 ps before each fabric edge at each 100 ps phase of the core clock (fc108fc). The one-edge writer, ``tests/cases/faults/fabric_race/offer_one_edge.patch``, fails the late runs of both grades (``make bench-fabric-race-control``), and passes the plain runs (15 good and 35 code 6 at 943 ps, 18 and 32 at 833 ps), which the edge sweep was added for: at 833 ps three core cycles nearly equal two fabric cycles, so the 100 ps steps rarely reach the phase that fails.
* Row 81: the drop-in check's reference had become the new 1.06 GHz abstract. Release 1.5's abstracts now stand in ``tests/cases/dropin``, written by ``make dropin-reference`` from a build of a6b4a7c (the 1.2 GHz lane to its final stage, and its top against the lane's placed views), and ``make check-dropin`` holds both grades to them (1c47495).
* Row 82: the documents, rewritten for release 1.6.

Race test on the mend
---------------------

``make bench-fabric-race`` on fc108fc (outcomes: exact results or own code / code 6; no other outcome in any run):

================ =============== ================== ================== ===================
run              whole, 100 ps   whole, fabric      rejected job       399-beat window
                                 edges              (code 3)           (code 5)
================ =============== ================== ================== ===================
1.06 GHz         3 / 47          9 / 31             4 / 46             8 / 42
1.06 GHz, late   11 / 39         17 / 23            13 / 37            17 / 33
1.2 GHz          9 / 41          9 / 27             8 / 42             9 / 41
1.2 GHz, late    17 / 33         18 / 18            17 / 33            17 / 33
================ =============== ================== ================== ===================

The control's failing lines (``make bench-fabric-race-control``)::

    1060: fabric race, whole: 3500 ps after the last beat of position 2: code 5, error (d400000500000000)
    1060: ERROR cycle 426827: fabric race, whole: 3 resets ended with neither the exact results nor code 6
    1060: ERROR cycle 758294: fabric race, whole at fabric edges: 7 resets ended with neither the exact results nor code 6
    1200: fabric race, whole at fabric edges: 2490 ps after the last beat of position 3, window started 300 ps after a core edge: code 5, error (d400000500000000)
    1200: ERROR cycle 771512: fabric race, whole at fabric edges: 4 resets ended with neither the exact results nor code 6

The race test's own coverage check fails with ``+race_step_ps=250``, and a ``+late_sync`` run built without the bench module fails; the project's simulator gives the same counts as Verilator on the 1.06 GHz late run and the control.
The test runs the RTL with no delays; the margin at the gate level rests on the constraint, which the sign-off's timing holds.

Layout runs
-----------

Both tops were synthesized from the twice-patched RTL with their grade's package and laid out with the unchanged floorplan, grid, spare-cell, scan, tree and routing scripts; the lanes were built again unchanged.

* **First record run (c7b34eb, clone, make -j2 signoff SIGNOFF_RECORD=--record).** Both lanes gave SIGNOFF PASS with their release 1.5 rows unchanged. Both tops failed ``crossings`` (5 of 6): ``fail reset/core_rst_n: u_fabric_reset.stage2*: matches no crossing that an earlier entry has not taken``. With ``u_fabric_reset_core`` gone, the fabric reset's register reaches the core side only through ``u_fabric_state``, which the synchroniser entry takes; the name left the reset entry (12a4369). The two top sign-offs were stopped.
* **Record run of the tops (30701eb).** The review's constraint changed the pin's bound, and synthesis gave the same netlists byte for byte, but placement and repair did not: both tops were laid out again, in a second clone with the first clone's lanes, and signed off with ``--record``. Both gave SIGNOFF PASS with 29 checks passed. This run began after the review had reported; the first record run had begun before it.

=============================== ============== ============== ============== ==============
figure (sign-off)               1.06 GHz, 1.5  1.06 GHz, 1.6  1.2 GHz, 1.5   1.2 GHz, 1.6
=============================== ============== ============== ============== ==============
setup at SS                     +31.0 ps       +41.0 ps       +18.8 ps       +42.9 ps
hold at FF                      +13.0 ps       +13.4 ps       +12.7 ps       +12.9 ps
``power_mw``                    187.08         187.08         213.94         213.98
cells at synthesis              16,620         16,451         17,032         17,544
IR drop                         1.23%          1.23%          1.41%          1.41%
wire length                     392,868 um     387,697 um     389,580 um     393,683 um
=============================== ============== ============== ============== ==============

The 1.06 GHz column of release 1.5 is its shipped top, release 1.3's change on release 1.1's ECO on release 1.4's base top.
The 1.06 GHz top's worst setup path is still ``cand_satd`` into the hub's sum register (``u_lane2/cand_satd[2]`` to ``u_cost_merge.u_top.sum_cost[20]``), now at +41.0 ps, where release 1.5's shipped top had +31.0 ps on a sum that its base top's synthesis had built slower (run record Release 1.5).
The 1.2 GHz top's worst path is in the rate engine (``base_mvd_y[0]`` to ``base_mvd_y[16]`` of ``u_cost_merge.u_top``) at +42.9 ps, on a netlist of 512 more cells than release 1.5's; the two changed RTL files do not touch it, so the difference is synthesis and placement.
The workload's interval between CTU references is 2,481 cycles in both grades, and the bursty source's 3,057 and 3,059.

Own checks on the record run's tops (make checks and checks-1200 on that clone), every one passing:

==================================== ===================================== =====================================
check                                1.06 GHz                              1.2 GHz
==================================== ===================================== =====================================
flat timing, func                    setup +40.1 ps SS, hold +10.8 ps FF,  setup +23.9 ps, hold +9.6 ps, port
                                     port input hold +16.9 ps              input hold +7.6 ps (``src_data[46]``)
insertion delay at SS                lane 261.9 ps, top 363.6 ps           lane 276.9 ps, top 423.2 ps
timing model against flat            0.45 ps, scan ports 2.06 ps           0.51 ps, scan ports 4.45 ps
SLVT share, lane / top / engine      3.8 / 4.9 / 3.9%                      16.1 / 5.0 / 14.6%
global route, seed 1                 lane 0, top 0 (tightest 104%)         lane 0, top 0 (tightest 99%)
scan, LEF abstracts, reset known     8 of 8 and 40 of 40 chains; 444 and   the same
                                     478 pins; RTL and netlists
==================================== ===================================== =====================================

* The 1.06 GHz top's tightest stored gcell is at (205.2, 133.4) um, at 104% of what detailed routing can fill; release 1.5's was at the north end of the hub's east mouth (102%). The 1.2 GHz top's is 99% at (230.3, 100.3) um.
* The 1.2 GHz top's insertion delay rose from 362.0 to 423.2 ps at SS, within its 590 ps cap; the largest is at a window macro's clock pin.
* ``make check-dropin`` passed: each grade's lane (446 pins, 162.108 x 119.07 um) and top (480 pins, 396.414 x 250.56 um) equal release 1.5's, and the 1.2 GHz abstracts equal the 1.06 GHz ones, with every planted copy failing. ``make handoff-1-6`` and ``make power-breakdown`` completed.
* ``make last-word-faults`` (clone of 30701eb): 12, 7, 12 and 12 of 12 runs fail on both grades' tops, as needed.

Release run
-----------

Release 1.6 is the release run of 7d661ba: one ``make -j2 signoff SIGNOFF_RELEASE=--release`` on a clean clone with an empty build, both grades' chains side by side, which took 58 minutes and exited 0.

* SIGNOFF PASS under the release bars at all four levels: ``fme_lane`` and ``fme_lane_1200`` with 29 checks passed, ``fme_top`` and ``fme_top_1200`` with 30, the record comparison passing (18 of 18 figures in each lane, 19 of 19 in each top).
* The log's 193 PASS lines hold every own check of both tops, the withdrawn-macro checks, the three drop-in comparisons and both hand-off manifests (18 views each); its 12 FAIL lines are the drop-in check's planted copies, each of which must fail.
* The four final DEFs are the record runs' byte for byte: the lanes those of c7b34eb's record run, the tops those of 30701eb's; the README picture drawn from the release build is the committed one.

Lines of the release run's log::

    SIGNOFF PASS fme_lane_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fme_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  crossings    6 of 6 items passed, 74 s
    PASS  slack        42 of 42 items passed, 139 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS fme_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS fme_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS LEF drop-in: fme_top, 480 pins, size 396.414 x 250.56 um equal to .../tests/cases/dropin/fme_top.lef
    PASS hand-off manifest: 18 views, 8 with the checksum the sign-off runs read, commit 7d661bafe580
    PASS hand-off manifest: 18 views, 6 with the checksum the sign-off runs read, commit 7d661bafe580

CI
--

CI (``.ci/run`` with an empty HOME on a clean clone of a8af019) passed in 1,679 s, beside the top record run's own checks and the release run. The fabric race test took 87 s and 92 s of it for the two grades, both modes.
On a clean clone of 7a61ac2, the release commit with its run record, CI passed in 1,010 s with the machine otherwise idle.

Not run or not checked
----------------------

* The race test simulates the RTL without delays; the bound on ``fabric_rst_n`` that the offer relies on at the gate level is held by the sign-off's timing of both tops, not shown in a simulation with delays.
* Placement seeds 2 and 3 were not run for the new tops.
* ``make mutant-formal`` and its controls were not run again; none of their proofs reads the window writer or the top's reset logic.
* The first record run began before the review of the change.
