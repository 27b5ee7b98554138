Release 1.4
===========

Release 1.4 is release 1.3's engine on a new base of both levels with clock gates on every SRAM's enable and on the SATD tree's block, row and coefficient registers (specification, Release 1.4: power recovery).
Release 1.1's ECO and release 1.3's metal-only change are made again on the new base top by their stages.
The lane's core is held at release 1.3's size, so both levels keep their outlines and pins.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 40 36 10

   * - commit
     - command
     - result
     - time
   * - 446ce4b
     - ``signoff run signoff/fme_lane.toml`` and ``signoff/fme_top.toml`` ``--only lock,design,bench``
     - PASS, 11 and 15 bench items; 2,465 and 2,481 cycles, as release 1.3
     - 1 min
   * - 446ce4b
     - the SATD gate proof (``sby`` at depths 10 and 4 in a scratch folder), then ``make mutant-formal-lane_satd_block_flush``
     - both depths proved by k-induction; the control ended in a counterexample (``FAIL``)
     - 5, 4, 3 min
   * - 8ec3911
     - ``make -j2 signoff SIGNOFF_RECORD=--record`` on a clean clone (first record run)
     - lane SIGNOFF PASS, 39.977 mW; base top SIGNOFF PASS, 187.71 mW; ECO top SIGNOFF FAIL on ``frozen`` (the except list named release 1.2's swept gates); the top 0.43 um narrower and 0.54 um lower than release 1.3's
     - 49 min
   * - 8ec3911 with 301153c's except list
     - ``signoff run signoff/fme_top_eco.toml --record``, the release 1.3 stage and ``make checks`` in the same build
     - ECO top SIGNOFF PASS; the stage ran; every own check of the base top passed; stopped during the ECO top's checks once the outline was held
     - 33 min
   * - 8ec3911
     - ``.ci/run`` on a clean clone with an empty HOME
     - passed
     - 17 min 30 s
   * - 9729fd5
     - lane and top global route on placement seeds 2 and 3 (clones, four threads), unheld outline
     - lane stored 0, 0, 1 (seeds 1 to 3), top 0, 1, 0; superseded by the held outline
     - 7 min
   * - 9729fd5
     - ``make mutant-formal`` and ``make mutant-formal-controls``
     - 11 proofs PASS, the SATD gates among them (275 s); 11 controls end in a counterexample
     - 25 min
   * - 9e539f6
     - ``make last-word-faults`` (release 1.3's four faults), and once on a fault folder with a change of no effect
     - 12, 12, 7 and 12 of 12 runs fail; the change of no effect escaped and the script stopped (``1 fault(s) escaped``)
     - 1 min
   * - 3326d80
     - ``make -j2 signoff SIGNOFF_RECORD=--record`` on a clean clone with an empty build, the lane's core held (record run); the ECO except list of b73e2e3 taken on before the ECO's sign-off, and the changed top's of e506753 before its own
     - SIGNOFF PASS at all four levels (lane 28 passed, base top 29, ECO top 30, changed top 30; ``record`` not applicable in a recording run); every own check on the three tops passed; the 1.4 hand-off and the power breakdown written; ``make`` exited 0
     - 88 min
   * - 3326d80
     - lane and top global route on placement seeds 2 and 3 (clones, four threads)
     - below
     - 7 min
   * - 86a0f5a
     - ``.ci/run`` on a clean clone with an empty HOME
     - failed: the cases check compared the hand-written fault patches with the generator's output (``Only in tests/cases: faults``); mended in 43a675c
     - 11 min
   * - 86a0f5a
     - ``make -j2 signoff SIGNOFF_RELEASE=--release`` on a clean clone with an empty build
     - stopped when CI failed on the same commit, after the lane's SIGNOFF PASS (29 passed, ``record`` among them) with the record run's final DEF byte for byte
     - 10 min
   * - 43a675c
     - ``make -j2 signoff SIGNOFF_RELEASE=--release`` on a clean clone with an empty build (release run)
     - SIGNOFF PASS under the release bars at all four levels: ``fme_lane`` 29 passed, ``fme_top`` 30, ``fme_top_eco`` 31, ``fme_top_metal`` 31, ``record`` 18 of 18 and 19 of 19 at each top level, both power goals passing; every own check on the three tops passed (212 PASS lines, no FAIL); the 1.4 hand-off (``PASS hand-off manifest: 19 views``) and the power breakdown written; the final DEFs of all four layouts are the record run's byte for byte; ``make`` exited 0
     - 77 min
   * - 43a675c
     - ``.ci/run`` on a clean clone with an empty HOME, beside the release run
     - failed in the sign-off's mutant check of ``fme_top_eco`` (``error run: the bench did not start: prlimit: failed to execute .../mutants/bench0/test=core_reset.sh: Text file busy``), a bench script started while still open; every other step that ran passed
     - 15 min
   * - 43a675c
     - ``.ci/run`` again on a new clean clone with an empty HOME, beside the release run
     - passed
     - 17 min 58 s

Every figure of this record comes from the record run of 3326d80; the release run of 43a675c wrote the same four final DEFs byte for byte and passed its record comparison at every level, so the figures hold for it. Later commits change only documents.

The first record run showed that the outline script, which sizes the lane from its netlist, gives a core of 159.732 x 116.640 um for the new netlist, so that the top came out at 395.982 x 250.020 um.
A chip that takes a power respin should not have to move its floorplan, so the lane's core is now held at release 1.3's 159.948 x 116.910 um (``HELD_CORE_SIZE``), which the outline script checks against the planned area (9,865 um2 of 18,700 um2).
The first record run's figures are in the tables below where they decided something, and the record rows of ``runs/signoff.csv`` come from the second.

The except lists of both ECO levels name generated cells and nets, so each was read again on the record run's new base (specification, Release 1.4, Verification and checks).
The ECO's sweep printed ``eco: 11 gates removed``: ``u_result_fmt._0989_`` to ``_0997_``, the three ``OA22x2``, ``OA331x1`` and ``INVx1`` chains whose outputs were the data inputs of ``res_data[32]``, ``res_data[33]`` and ``res_data[34]``, and ``hold5052`` and ``hold5085``, the hold buffers between the last two chains and their registers (read in the base top's DEF).
On the first record run's base the same sweep had removed ``_0984_`` to ``_0992_`` and one hold buffer.
The frozen check of the changed top, run alone on the record build, printed ``fail layer/M1: 3 changes: SPARE_g7_lo0 (VIA12 new ...), net3444 (VIA12 new ...), u_result_fmt._0690_ (VIA12 new ...)`` beside the two old names that still matched (``net1`` and ``last_word_data``), so all five nets of the change are listed.

Power
-----

The sign-off's power on the workload at the typical corner, functional mode (``power_mw``; release 1.3 from its release run, release 1.4 from the record run):

============== ========== ========== =======
level          1.3 (mW)   1.4 (mW)   change
============== ========== ========== =======
fme_lane       44.12      39.87      -9.6%
fme_top        224.91     187.04     -16.8%
fme_top_eco    224.95     187.08     -16.8%
fme_top_metal  224.95     187.08     -16.8%
============== ========== ========== =======

The lane's sign-off split, release 1.3 against 1.4: internal 24.96 and 20.85 mW, switching 6.64 and 6.51, leakage 0.72 and 0.71; clock network 3.19 and 3.04, sequential 8.00 and 7.73, combinational 6.17 and 6.09, macro (Liberty and fixed) 26.76 and 23.01.
At the top (base levels): internal 25.23 and 4.39, switching 1.32 and 1.27, leakage 1.08 and 1.08, clock network 1.28 and 1.25, macro 221.21 and 183.34, this last with each lane at its own run's figure.

``scripts/power_breakdown.py`` stopped on a copy of the lane's per-instance file with one cut line (``cut.tsv:1001: unread line``) and on one without its clock gates (``class clock_gate is empty``), and read release 1.3's files of all four levels in full.

By class (``make power-breakdown``, the lane and the changed top; mW):

=================== ========= ========= ========= =========
class               lane 1.3  lane 1.4  top 1.3   top 1.4
=================== ========= ========= ========= =========
SRAM (Liberty)      14.97     11.21     23.93     3.04
SRAM (fixed)        11.80     11.80     20.80     20.80
clock buffers       3.16      2.94      1.27      1.22
clock gates         0.02      0.10      0.01      0.04
gated flops         4.91      5.69      0.34      0.33
ungated flops       3.09      2.04      1.40      1.41
combinational       6.17      6.09      0.73      0.74
=================== ========= ========= ========= =========

By unit (total of every class, mW): lane ``u_plane_store`` 13.18 and 10.11, ``u_interp_array`` 6.75 and 6.71, flow cells (clock tree, repair and port buffers) 4.59 and 4.34, ``u_source_store`` 3.33 and 2.70, ``u_satd`` 3.07 and 2.83, the other units within 0.01; top ``u_window_store`` 24.05 and 3.18, flow cells 1.81 and 1.78, the other units within 0.02.

* **SRAM gates.** The lane's macros' Liberty power fell by 3.76 mW, the plan's 3.77, and the window macros' by 20.89 mW (plan 20.9). The clock pins' activity comes from the sign-off's own gate-level workload: each macro's clock pin toggles at its ``ce_in`` duty times the clock's rate (lane ``g_macro[0]`` 1.635e9 a second at 77.1%, window macros 1.79e8 to 1.83e8 at 8.4 to 8.6%), as the breakdown prints.
* **SATD gates.** The three gates are open in 59.6% of cycles, as the review (design review row 65) derived, and the unit fell by 0.24 mW, within the plan's bound of 0.42. 2,150 of the unit's 2,258 flops now sit behind a gate (95.2%, was 71.8%).
* **Gate cells.** The SRAM gates at drive 4 and 8 add 0.08 mW to the lane's clock gate class; its clock buffer class fell by 0.22 mW, with the five leaf buffer copies that the gates replace and the SATD registers' branches behind their gates.
* **Top's own share.** 187.04 less four lanes at 39.87 is 27.5 mW (plan 27.6, release 1.3 48.5).

Lines of the lane's tables of flops behind a gate, SRAM clock pins and clock gates, as ``make power-breakdown`` wrote them for the record run (``build/power/fme_lane.txt``):

.. code-block:: text

   unit                                 flops   gated   share
   u_footprint_rows                       592     576   97.3%
   u_interp_array                        2724    2724  100.0%
   u_plane_store                          556     256   46.0%
   u_residual                             256     256  100.0%
   u_satd                                2258    2150   95.2%
   u_source_store                         543     448   82.5%

   SRAM                                                          clk toggles/s ce_in duty
   u_plane_store.g_macro[0].u_sram.u_macro                           1.635e+09      77.1%
   u_plane_store.g_macro[3].u_sram.u_macro                           1.369e+09      64.5%
   u_source_store.u_sram.u_macro                                      1.64e+09      77.3%

   clock gate                                                    flops    duty  toggles/s      mW
   u_plane_store.g_macro[0].u_sram.u_clock_gate.u_icg                0   77.1%   7.35e+07  0.0155
   u_satd.u_block_gate.u_icg                                       144   59.6%   3.29e+08  0.0014

The other units' flops (control, port registers, rate cost and sequencer) stay on the ungated clock, as in release 1.3; the gate table lists all 30 of the lane's gates with their enable duty, and the top's all 41.

Timing, clock and area
----------------------

Release 1.3 from its release run, release 1.4 from the record run; sign-off figures unless marked.

=================================== ===================== =====================
figure                              release 1.3           release 1.4
=================================== ===================== =====================
lane setup SS / hold FF             +30.9 / +10.1 ps      +40.1 / +10.8 ps
base top setup SS / hold FF         +77.7 / +12.6 ps      +31.8 / +13.0 ps
ECO top setup SS / hold FF          +32.7 / +12.6 ps      +31.0 / +13.0 ps
changed top setup SS / hold FF      +32.7 / +12.6 ps      +31.0 / +13.0 ps
flat timing, setup SS / hold FF     +30.8 / +10.1 ps      +32.0 / +10.8 ps (own check)
insertion delay, lane / top at SS   263.0 / 350.8 ps      261.9 / 351.9 ps (own check)
IR drop, lane / top                 0.30 / 1.37%          0.36 / 1.23%
lane cells at synthesis / placed    33,986 / 38,713       33,517 / 38,154
top cells at synthesis / placed     16,898 / 21,593       16,666 / 21,659
lane cell area / utilization        6,343 um2 / 51.3%     6,314 um2 / 51.1%
SLVT share, lane / top / engine     5.9 / 5.1 / 5.8%      3.8 / 4.0 / 3.8% (own check)
outlines                            19,302 / 99,325 um2   19,302 / 99,325 um2
ECO cells added / removed / nets    432 / 9 / 710         419 / 11 / 732
timing model, largest difference    2.28 ps (scan, SS)    1.89 ps (scan, FF); functional 0.45 ps
=================================== ===================== =====================

Release 1.3's change on the new base: the stage's rule took ``SPARE_g7_NOR2x1_1`` at (218.70, 144.85) um, south of window A's macro 3 (release 1.3: group 9), with the condition's complement on ``u_result_fmt._0690_`` and the reset copy ``net3444`` 12.1 um away, and routed ``last_word_data`` 107.6 um north up window A's pin channel to the register (``metal: routed SPARE_g7_lo0 3.4 um, net3444 12.8 um, u_result_fmt._0690_ 18.5 um, last_word_data 107.6 um``). The new path into bit 62 has +446.2 ps of setup at SS and +96.9 ps of hold at FF (release 1.3: +445.8 and +66.8 ps), read with the sign-off's own libraries, extraction and SDC on its final database.

The base top's setup fell from +77.7 to +31.8 ps; its worst path in flat timing runs from a lane's ``cand_satd`` output register into the cost merge (``u_lane2/u_satd.cand_satd[2]`` to ``u_cost_merge.u_top.sum_cost[16]``), a path that the gates do not touch, so this is read as a change of placement on the new base, not of the design. It was not compared path by path with release 1.3's.
The macros' clock now arrives through the gate: the latest sink at SS is ``u_plane_store.g_macro[1]``'s clock pin in the lane (261.9 ps) and in ``u_lane1`` at the top (351.9 ps), as in release 1.3.
The IR drop in the lane rose from 0.30 to 0.36% at lower power; it was not traced to a place, and stays within the lane's 0.7%.

The pictures ``doc/fme_top.png``, ``doc/fme_lane.png`` and ``doc/fme_top_metal.png`` were drawn from the record run's final DEFs (``make readme-picture``, ``lane-picture`` and ``metal-picture``); the last shows the change's five nets from group 7 up window A's pin channel.

Seeds and congestion
--------------------

Tracks over the adjusted capacity, first route and stored routes, seeds 1 to 3 (seed 1 the record run at eight threads, 2 and 3 clones of 3326d80 at four, ``-random_seed`` given to the global placer of both levels):

===== ======================================== ========================================
level release 1.2 and 1.3                      release 1.4
===== ======================================== ========================================
lane  stored 0, 1, 0; first route 0, 1, 1      stored 0, 1, 0; first route 0, 2, 0
top   stored 0, 0, 0; first route 0, 0, 0      stored 0, 0, 0; first route 0, 0, 0
===== ======================================== ========================================

* The lane's seed 2 stores one gcell a track over on M4 at (52.2, 76.1) um (capacity 4, usage 5), at the west edge of the read region, where release 1.2's seed 2 had its own at (83.2, 73.5) um. Seed 1, the one signed off, has none.
* The tightest area of the top's stored routes, the router's "can fill" figure, is 103% at (230.3, 144.8) to (232.6, 147.1) um on seed 1, the north end of the hub's east mouth, and 101% and 100% on seeds 2 and 3 in a window that straddles the mouth's north end. Release 1.2 gave 98, 101 and 100% there. The router prints only the die's tightest area, so the mouth's figure is that area's when it lies in the mouth.
* On the unheld outline (9729fd5) the lane stored 0, 0, 1 and the top 0, 1, 0.

Own checks
----------

``make checks``, ``make checks-eco`` and ``make checks-metal`` passed every check on the three tops in the record run (208 PASS lines, no FAIL; ``make`` exited 0):

* flat timing in both modes at both corners: setup +32.0 ps at SS and hold +10.8 ps at FF on the base top, +31.2 ps and +10.8 ps on the ECO and changed tops, port input hold +16.8 ps at FF (release 1.3: +30.8, +10.1 and +17.7 ps);
* insertion delay: lane 261.9 ps largest at SS (mean 240.6), top 351.9 ps (mean 327.4), against 350 and 590 ps;
* scan: the chains of both levels traced (8 in the lane, 40 at the top, the 34 and 12 spare flops left out and tied) and shifted, with the larger clock gates' models;
* SLVT share 3.8% in the lane, 4.0% at the top and 3.8% over the engine; partition utilization 51.1%; plain channel 10.20 um;
* the timing model within 0.45 ps on functional ports and 1.89 ps on scan ports;
* the LEF abstracts (444 and 478 pins), the four-state reset runs on the RTL and netlists, the stored global routes;
* the masks: ``PASS masks: 6 pairs differing, all allowed (M2 20/0, V1 21/0, V2 25/0, M3 30/0, V3 35/0, M4 40/0)``;
* the hand-off: ``PASS spare list: ... used fme_top SPARE_g7_NOR2x1_1``, ``PASS memory list: 28 macros``, ``PASS hand-off manifest: 19 views``.

Function and proofs
-------------------

* The locked benches pass on the new RTL: lane 11 of 11 items and top 15 of 15, with 2,465 and 2,481 cycles; the gate-level benches pass on the new netlists (lane 16 of 16 items, top 24 of 24).
* Coverage and mutants pass at every level. No mutant was drawn in the new gates' enables; the sign-off's note gives the mutants set aside by its rule.
* ``make mutant-formal``: 11 proofs pass, the SATD gates' among them (``satd_gates PASS``, 275 s). ``make mutant-formal-controls``: all 11 controls end in a counterexample, ``lane_satd_block_flush`` among them (216 s).
* ``make last-word-faults``: release 1.3's bench fails 12 of 12 runs with bit 62 held at 0, 12 of 12 with it set on every word, 7 of 12 with it cleared on error words (the seven runs that take an error job's last word), and 12 of 12 with it reset to 1. None escaped, so release 1.3's bench patch is unchanged. The run record Release 1.3 had given the counts in a form that read as passing runs; it now says so.

Not run
-------

* Neither idea was judged by power at placement or global route: both were planned from release 1.3's routed breakdown and judged on the record runs' routed sign-off power, which came within 0.02 mW of the plan for the SRAM gates.
* No silicon-like power analysis with compiled SRAM models: the saving rests on the kit's macro models (Known limitations in the release notes).
* The second SATD control (a gate that closes early at a change of group size) was not written.
* The base top's setup loss against release 1.3 was not compared path by path, and the lane's higher IR drop was not traced.
* No scan capture test exists; scan is tested by shifting.
