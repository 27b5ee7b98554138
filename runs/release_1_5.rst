Release 1.5
===========

Release 1.5 adds the 1.2 GHz speed grade (``core_clk`` 833 ps) beside the 1.06 GHz grade, as the levels ``fme_lane_1200`` and ``fme_top_1200`` (specification, Release 1.5: 1.2 GHz speed grade).
The 1.2 GHz top is release 1.3's twice-patched RTL, synthesized with the grade's package, which puts a register on the lanes' candidates at the hub.
The lane's RTL is the same in both grades; it is synthesized and laid out for 833 ps.
The 1.06 GHz levels are release 1.4's, byte for byte.


Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 40 36 10

   * - commit
     - command
     - result
     - time
   * - 43a675c (release 1.4 run)
     - OpenSTA on release 1.4's signed-off layouts and synthesized netlists, each level's sign-off SDC with the period at 833 ps (below)
     - lane 557 failing endpoints, worst -69.9 ps; base top 53, worst -78.2 ps; netlists 98 and 12
     - 5 min
   * - 53f2722
     - release 1.3 rebuilt in a clean clone at eight threads, ``make lane-final``, ``make top-final``, the sign-off's timing, power and drop checks, and both releases' worst paths and drop maps compared (below)
     - the rebuild gives release 1.3's figures; the base top's loss is the synthesizer's choice in the sum, the lane's drop a large leaf buffer at one rail end
     - 70 min
   * - 758cdbc with the lane's period at 833 ps
     - trial: the unchanged lane RTL synthesized and laid out for 833 ps in a scratch clone (``make lane-final``), then ``signoff run --only timing``
     - synthesis met 833 ps by its estimate; the flow's final slack +18.3 ps; sign-off ``slack`` 36 of 36, ``electrical`` failed on ``win_data[105]``, an input that reached an AND gate with no port buffer
     - 8 min
   * - working tree before 6846ae2
     - the 1.06 GHz lane and tops rebuilt in a scratch clone with release 1.4's sign-off extraction for the views and ECO inputs (``make lane-final lane-views top-final eco-final metal-final``)
     - the first lane DEF differed: the new port buffer step buffered the eight scan inputs, which the tree's step buffers; with ``PORT_BUFFER_SKIP`` the lane, base top, ECO top and changed top DEFs equal release 1.4's byte for byte, and so do the lane's views and the synthesized netlists of both levels
     - 12 min
   * - working tree before 6846ae2
     - ``make function-top-1200`` (``signoff run --only lock,design,bench,coverage,mutants``)
     - PASS; 2,481 cycles; mutants as the 1.06 GHz top's, one known survivor of release 1.1 in the control group
     - 8 min
   * - 01c8360 and 81afa71
     - ``make bench-decision-1200`` and ``bench-decision-1060``; the 1.2 GHz run again with a bound of 7, and with a cost merge whose picks last two cycles
     - merged 8 and quad 6 cycles, merged 7 and quad 6; the bound of 7 failed 32 decisions, the long picks failed on every lane
     - 4 min
   * - fd1bd3a
     - ``make signoff-1200 SIGNOFF_RECORD=--record`` on a clean clone (first record run)
     - lane SIGNOFF PASS (28 passed); stopped during the top's sign-off, whose synthesis had read the 1.06 GHz top's RTL: the benches' make include had set ``TOP_RTL`` (mended in 9a9a483)
     - 40 min
   * - 9a9a483
     - ``make signoff-1200 SIGNOFF_RECORD=--record`` on the same clone, from the lane's synthesis on (record run)
     - SIGNOFF PASS for ``fme_lane_1200`` (28 passed) and ``fme_top_1200`` (29 passed); every own check on the 1.2 GHz top passed; the lane gave the first record run's figures to the last digit
     - 41 min
   * - 9a9a483
     - ``.ci/run`` on a clean clone with an empty HOME, beside the record run
     - passed
     - 32 min 4 s
   * - 9a9a483
     - lane and top global route on placement seeds 2 and 3 (clones, four threads, the top with seed 1's lane)
     - below
     - 6 min
   * - 675c66e
     - ``make last-word-faults`` on both grades' tops
     - 12, 7, 12 and 12 of 12 runs fail on each, none escaped
     - 4 min
   * - 9a9a483 with 1.4's builds
     - ``make check-dropin``, ``make handoff-1-5`` and ``make power-breakdown`` on the record clone with release 1.4's 1.06 GHz builds copied in
     - drop-in PASS (lane 446 pins, top 480 pins) and its planted copies fail; the 1.2 GHz set's manifest PASS with 18 views; the 1.06 GHz set failed on ``fme_top_func.sdc``, which the copied 1.4 report read before the grade's lines were added
     - 3 min
   * - a6b4a7c
     - ``make -j2 signoff SIGNOFF_RELEASE=--release`` on a clean clone with an empty build (release run), both grades side by side
     - SIGNOFF PASS under the release bars at all six levels (``fme_lane`` and ``fme_lane_1200`` 29 passed, ``fme_top`` and ``fme_top_1200`` 30, ``fme_top_eco`` and ``fme_top_metal`` 31), ``record`` 18 of 18 and 19 of 19 at each; every own check on the three 1.06 GHz tops and the 1.2 GHz top passed; the abstracts equal and the planted copies failing; both hand-off folders' manifests PASS (19 and 18 views) and the power breakdown written; the four 1.06 GHz final DEFs are release 1.4's and the two 1.2 GHz ones the record run's, byte for byte; ``make`` exited 0
     - 117 min
   * - a6b4a7c
     - ``.ci/run`` on a clean clone with an empty HOME, started beside the release run
     - stopped after six minutes in its function checks, with nothing failed, because the two runs and the release run's parallel sign-off runs drove the load to 40 on fifteen cores
     - 6 min
   * - 4b894cb
     - ``.ci/run`` on a clean clone with an empty HOME, beside the release run
     - passed
     - 29 min 27 s

Where the time goes at 833 ps
-----------------------------

Before any change we timed release 1.4's signed-off layouts (the release run of 43a675c) at 833 ps.
Each level's sign-off SDC, as the sign-off wrote it (``timing/func/SS/effective.sdc``), was read with the period at 833 ps, the lane's port delays at 60% of it (499.8 ps) and the top's core port delays at 354, 380 and 398 ps, with the sign-off's libraries, final database and SS extraction, in OpenSTA with 5% OCV.
At 943 ps the same script gives the lane's sign-off slack, so it reads the layout as the sign-off does.
Every endpoint within 400 ps of failing was grouped by the units of its start and end points:

======================================================= ======= ======= ==========
class                                                   worst   failing endpoints
                                                        (ps)    ends    timed
======================================================= ======= ======= ==========
lane: filter array, into its sums and the plane         -69.9   411     780
store's write data
lane: rate cost                                         -68.5   22      227
lane: residual (filter carry to prediction)             -67.3   70      230
lane: SATD tree                                         -37.9   37      395
lane: sequencer and footprint rows to plane address     -36.4   9       35
lane: sequencer to SATD drain                           -9.1    8       297
lane: running-best compare (``quad``)                   +115.1  0       34
lane: SRAM read and pair join                           +456.2  0       --
lane: ports                                             +62.9   0       443
top: ``cand_satd`` into the hub's sum register          -78.2   23      90
top: cost merge (rate engine)                           -53.7   28      772
top: command decoder                                    -35.2   2       569
top: running-best compare                               +27.0   0       68
top: running best into the lanes' pick registers        +463.5  0       --
top: crossbar                                           +79.7   0       391
top: window SRAM read                                   +413.4  0       --
top: ports                                              +10.8   0       302
======================================================= ======= ======= ==========

The lane fails on 557 endpoints (total -15.31 ns) and the base top on 53 (total -1.66 ns).
The lane's worst path is a ripple of full adders, the final carry of the filter's horizontal sum into the plane store's write data:

::

  0.3250 v u_interp_array.h1_sum[64]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
  0.3824 ^ _4994_/CON (FAx1_ASAP7_75t_SL)
  0.4244 ^ _5502_/CON (FAx1_ASAP7_75t_L)
  ...     (14 more FAx1 carries)
  1.0753 v u_plane_store.data_q[142]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
  1.0054   data required time
  -0.0699  slack (VIOLATED)

The top's worst path is the lane's SATD output through the hub's carry-save add and 24-bit add:

::

  0.4601 v u_lane2/cand_satd[2] (fme_lane)
  0.5305 ^ u_cost_merge.u_top._2767_/CON (FAx1_ASAP7_75t_SL)
  ...     (10 FAx1 in all, 8 LVT cells)
  1.1302 ^ u_cost_merge.u_top.sum_cost[16]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
  -0.0782  slack (VIOLATED)

The synthesized netlists of release 1.4, timed the same way with ideal clocks and no wires, fail on 98 endpoints in the lane (worst -50 ps, total -1.07 ns) and on 12 at the top (worst -20 ps).
A synthesis of the unchanged lane RTL with the period at 833 ps reported ``the clock of 833 ps is met with 2 ps to spare, by an estimate of the layout``, for 33,978 cells and 8,368.7 um2 against 33,522 cells and 8,343.1 um2 at 943 ps, and its netlist has no failing endpoint in that timing.
So every failing class of the lane is arithmetic that synthesis had built for the longer period, and the top's cost merge and command decoder likewise; only the ``cand_satd`` crossing needs a change of the design.

Release 1.4's base top against release 1.3's
--------------------------------------------

Release 1.3 was rebuilt from 53f2722 in a clean clone at eight threads, to its sign-off timing and drop (lane +30.897 ps setup at SS, +10.053 ps hold at FF, 44.121 mW, 0.298% drop; base top +77.748 ps setup, +12.615 ps hold, the release's figures to the last digit given).
Each release's worst setup path at SS was timed in the other's layout with the sign-off's own inputs:

============================================ ================ ================ ===========
part of ``cand_satd[2]`` to ``sum_cost[16]`` release 1.3 (ps) release 1.4 (ps) change (ps)
============================================ ================ ================ ===========
launch clock at ``u_lane2``                  92.4             93.3             +0.9
lane view, ``core_clk`` to ``cand_satd[2]``  369.7            366.8            -2.9
top cells                                    573.2            662.7            +89.5
top wires                                    6.9              7.2              +0.3
capture clock                                263.7            260.6            -3.1
slack                                        +126.4           +31.8            -94.6
============================================ ================ ================ ===========

Release 1.3's own worst path, ``stage2_rate[4]`` to ``stage3_high[14]`` in the rate engine, went from +77.7 ps to +142.6 ps in release 1.4.
The top was synthesized again in release 1.4, and the synthesizer took the other of two builds that it rates equal:

::

  1.3  Note: [FLOW-047] fme_top: the build of effort 2 goal balanced stands; effort 3 goal balanced rates 0.0% worse
  1.4  Note: [FLOW-047] fme_top: the build of effort 3 goal balanced stands; effort 2 goal balanced rates 0.0% worse

Four scratch syntheses showed that either of release 1.4's inputs alone (the window store's SRAM gates in the RTL, or the new lane view) flips that choice.
In the new build the sum takes 10 full adders where release 1.3's took 7, 8 of its 20 cells are LVT, and placement repair stopped at -17.5 ps where release 1.3's reached +27.3 ps.
The lane's arcs on ``cand_satd`` moved by -10 to +15 ps a bit, and the registers behind them take their clock through the same gate as in release 1.3, so no new gate is on the path.
The 46 ps are therefore the synthesizer's choice on a path that had no margin, not a change of the path; the 1.2 GHz grade's hub register takes the sum out of the crossing.

Release 1.4's lane drop
-----------------------

The lane's drop rose from 0.298% to 0.356%, on VSS:

======= ===== ================ ================== ===========================================
release rail  point (um)       drop               at the point
======= ===== ================ ================== ===========================================
1.3     VDD   (49.73, 42.39)   2.084 mV, 0.298%   ``u_sequencer.token[15]``, beside ``g_macro[2]``
1.3     VSS   (31.29, 106.80)  1.972 mV, 0.282%   the source macro
1.4     VDD   (49.49, 82.35)   2.132 mV, 0.305%   ``win_data_q[16]``
1.4     VSS   (49.79, 82.08)   2.493 mV, 0.356%   ``win_data_q[16]``
======= ===== ================ ================== ===========================================

Both points of release 1.4 are the two rails of one row at its east end, which stops at plane macro 0's halo; the last M5 strap pair before the halo stands at x = 45.9 to 46.2 um, so the rail east of it is fed from its west end alone.
On that rail end release 1.4's tree put ``clkbuf_leaf_23_core_clk``, a BUFx16f at (46.60, 82.08) um that clocks 63 ``win_data_q`` port registers at 31.2 uW, where release 1.3 had four BUFx4f leaves of 8.0 to 8.6 uW elsewhere.
The rail end draws 34.2 uW on VSS and 34.0 uW on VDD (release 1.3: 5.4 and 2.9 uW).
The nearest new gate, plane macro 0's SRAM gate, stands 23.3 um east and 15.1 um north of the point, and the SATD block gate 17.0 um west and 23.8 um south; the drops at the gates' own places are 0.16 to 1.74 mV.
The ungated register tree lost 527 flops to the SATD gates and was built with 66 leaves (39 BUFx8, 14 BUFx12f, 9 BUFx4f, 4 BUFx16f) in place of 129 (116 BUFx4f); that the fewer flops made the larger leaves is our reading, which no tree build tested.

The unchanged lane at 833 ps
----------------------------

Since synthesis for 833 ps closed the lane's classes in its own estimate, we laid the unchanged lane RTL out for 833 ps once, in a scratch clone with the period changed, before the design review of the grade and before any layout of its levels.
The flow reported ``worst slack max 18.31`` at its last stage, at 51% utilization in the held outline, and the sign-off's ``slack`` passed 36 of 36.
Its ``electrical`` check failed on one port:

::

  FAIL  electrical   12 of 13 items passed, 94 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: win_data[105]

Timing-driven global placement had dropped that input's port buffer, as it had dropped seven of the top's before release 1.1.
The top's step that gives each data input its buffer back before the resizer now serves both levels (``flow/scripts/port_buffers.tcl``).
The lane's scan inputs are left to the step after the tree, which buffers them; without that exception the first rebuild of the 1.06 GHz lane buffered them here too and its DEF changed.
With it, the 1.06 GHz lane adds no buffer (``input port buffers added: 0``) and its DEF is release 1.4's byte for byte, and the 1.2 GHz lane adds one.
No other change of the lane's RTL, floorplan, tree or repair settings was needed or made.

The 1.06 GHz grade
------------------

The grade's package, the shared constraints' grade lines and the port buffer step leave the 1.06 GHz levels as they were.
The top's netlist synthesized from the new tree equals release 1.4's byte for byte, and so does the lane's after the SRAM wrappers' comments moved.
With release 1.4's sign-off extraction for the lane's views and the ECO's start, the rebuilt lane, base top, ECO top and changed top give release 1.4's final DEFs byte for byte, and the lane's LEF and timing views too.
The release run below rebuilds them all from an empty build and compares its DEFs with release 1.4's.

The 1.2 GHz levels
------------------

Release 1.4 against the 1.2 GHz grade, on the record run of 9a9a483 (sign-off figures unless marked):

===================================== ================================== ==================================
figure                                1.06 GHz grade (release 1.4)       1.2 GHz grade
===================================== ================================== ==================================
period                                943 ps                             833 ps
lane setup SS / hold FF               +40.1 / +10.8 ps                   +24.4 / +9.6 ps
top setup SS / hold FF                +31.0 / +13.0 ps (shipped top),    +18.8 / +12.7 ps
                                      +31.8 / +13.0 ps (base top)
flat timing, setup SS / hold FF       +31.2 / +10.8 ps                   +20.6 / +9.6 ps
port input hold at FF (flat)          +16.8 ps                           +20.4 ps
insertion delay at SS, lane / top     261.9 / 351.9 ps                   276.9 / 362.0 ps
IR drop, lane / top                   0.36 / 1.23%                       0.30 / 1.41%
SLVT share, lane / top / engine       3.8 / 4.0 / 3.8%                   16.1 / 7.9 / 15.1%
synthesized cells, lane / top         33,517 / 16,620 (twice-patched)    33,973 / 17,032
registers at the top                  5,416 (twice-patched)              5,596
cell area, lane / top                 6,314 / 3,614 um2 (shipped top)    6,341 / 3,746 um2
lane utilization                      51.1%                              51.3%
plain channel                         10.20 um                           10.20 um
die, lane / top                       19,302 / 99,325 um2                19,302 / 99,325 um2
``power_mw``, lane / top              39.87 / 187.08 mW                  45.67 / 213.94 mW
cycles, lane block / CTU reference    2,465 / 2,481                      2,465 / 2,481
decision, merged / quad               7 / 6 cycles                       8 / 6 cycles
timing model, functional / scan       0.45 / 1.89 ps                     0.50 / 2.94 ps
scan chains                           8 of 8, 40 of 40                   8 of 8, 40 of 40
LEF abstracts                         444 / 478 pins                     444 / 478 pins, release 1.4's
===================================== ================================== ==================================

Worst setup slack at SS and 833 ps by class, on release 1.4's layouts (before) and on the 1.2 GHz record run's (after), read by the same script on each level's sign-off SDC, libraries and extraction:

======================================================= ============ ============ ==============================================
class                                                   before (ps)  after (ps)   change that closed it
======================================================= ============ ============ ==============================================
lane: filter array                                      -69.9        +30.6        synthesis for 833 ps and repair
lane: rate cost                                         -68.5        +24.4        synthesis for 833 ps and repair
lane: residual                                          -67.3        +37.0        synthesis for 833 ps and repair
lane: SATD tree                                         -37.9        +39.7        synthesis for 833 ps and repair
lane: control to plane address                          -36.4        +54.2        synthesis for 833 ps and repair
lane: SRAM read and pair join                           +456.2       +430.6       none
lane: ports                                             +62.9        +76.5        none
top: ``cand_satd`` into the hub                         -78.2        +541.4       hub candidate register (now into it)
top: candidate register and rate into the sum register  --           +78.1        hub candidate register (new path)
top: ``cand_valid`` into the candidate gate's enable    --           +445.4       new path
top: cost merge (rate engine)                           -53.7        +57.9        synthesis for 833 ps and repair
top: command decoder                                    -35.2        +58.2        synthesis for 833 ps and repair
top: running-best compare                               +27.0        +138.6       none
top: running best into the lanes' pick registers        +463.5       +436.6       none
top: crossbar                                           +79.7        +107.8       none
top: window SRAM read                                   +413.4       +410.9       none
top: ports                                              +10.8        +18.8        none (``res_ready`` to the word gate's enable)
======================================================= ============ ============ ==============================================

* **Timing.** Every class that failed at 833 ps on release 1.4's layouts passes. The lane's worst setup path at SS and the top's are in the report of each level's ``slack`` check; in flat timing the worst setup path is the top's rate engine (``stage0_offset[0]`` to ``stage1_legal``, +20.6 ps), and the hub's capture register is no longer on it.
* **Registers.** The capture adds 180 registers at the top, not 192: the partner's valid and index are read only by the lock-step assertion, which synthesis leaves out, so their 12 flops go.
* **Cells.** Synthesis for 833 ps grew the lane's filter array by 358 cells (16,388 to 16,746), the residual by 57 and the rate cost by 30, and the source store shrank by 67; the top's cost merge grew by 349 cells (4,481 to 4,830) with the capture register.
* **Cycles.** The locked benches give 2,465 cycles a lane block and 2,481 between CTU references in both grades. The lane bench models the hub's pick at the 1.06 GHz time. At the top the one added cycle of each merged decision does not lengthen the longest interval between result groups, which the top bench measures; the decision probe shows the added cycle (8 against 7).
* **Power.** The lane draws 45.67 mW (14.5% above 39.87), of which the macros' fixed figures 13.39 mW (11.80) at 1.2 GHz; the cells and macro models 32.28 mW against 28.08. At the top 213.94 mW (14.4% above 187.08), with the four lanes 182.7 mW and the top's own 31.3 mW. By unit in the lane (mW, 1.06 against 1.2 GHz): plane store 10.11 and 11.37, filter array 6.71 and 7.81, flow cells (tree, repair and port buffers) 4.34 and 5.23, SATD 2.83 and 3.22, source store 2.70 and 3.04, the rest under 0.6 each. At the top: window store 3.18 and 3.47, flow cells 1.78 and 2.14, cost merge 0.45 and 0.52. These are estimates on the SRAMs' typical-only models.
* **Drop.** The lane's worst drop is 0.30% on VDD at ``clkbuf_0_u_source_store__0542_`` (26.73, 92.07) um, below release 1.4's 0.36% at 14.5% more power: the tree built for this netlist puts no large leaf at the rail end of release 1.4's worst point. The top's is 1.41% on VDD at ``u_lane3``, against its 1.8%.
* **Drop-in.** The 1.2 GHz top's abstract has release 1.4's size (396.414 x 250.56 um), 480 pins with their names, directions, layers and shapes, and release 1.4's supply pins; the lane's has 446 pins and 162.108 x 119.07 um (``make check-dropin``).

Seeds and congestion
--------------------

Tracks over the adjusted capacity in the stored global routes, placement seeds 1 to 3 (seed 1 the record run at eight threads, seeds 2 and 3 clones at four threads with ``-random_seed`` given to the global placer; the top's seeds 2 and 3 with seed 1's lane):

===== ========================== ==========================
level release 1.4 (943 ps)       1.2 GHz grade
===== ========================== ==========================
lane  0, 1, 0                    0, 0, 2 (M2 1, M5 1)
top   0, 0, 0                    0, 0, 1 (M6 1)
===== ========================== ==========================

* The tightest area of the top's stored routes is at the north end of the hub's east mouth on every seed: 102% of what detailed routing can fill at (230.3, 145.9) um on seed 1, 103% at (229.1, 144.8) um on seed 2 and 101% at (230.3, 145.9) um on seed 3 (release 1.4: 103, 101, 100%).
* The lane's seed 3 stores one M2 and one M5 gcell a track over; its tightest area, 99%, is at (55.9, 74.1) um, at the west edge of the read region beside plane macro 0, where release 1.4's seed 2 had its one. Seed 1, the one signed off, has none, and its tightest area is 97% at (52.4, 74.1) um.
* Neither seed's overflow was repaired, and the floorplan and routing settings are the 1.06 GHz grade's.

Release run
-----------

Release 1.5 is the release run of a6b4a7c: one ``make -j2 signoff SIGNOFF_RELEASE=--release`` on a clean clone with an empty build, which ran the 1.06 GHz chain and the 1.2 GHz chain side by side and took 117 minutes.
Every level gave SIGNOFF PASS under the release bars with its record comparison passing (18 of 18 figures in each lane, 19 of 19 in each top), and the 308 PASS lines of the log include every own check of the three 1.06 GHz tops and of the 1.2 GHz top; its FAIL lines are the drop-in check's four planted copies, each of which must fail.

::

  SIGNOFF PASS fme_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fme_lane_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fme_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS fme_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS fme_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS fme_top_metal: 31 passed; not applicable: antenna, rebuilt, faults
  PASS LEF drop-in: fme_top, 480 pins, size 396.414 x 250.56 um equal to .../build/flow/top/metal_views/fme_top.lef
  PASS hand-off manifest: 19 views, 8 with the checksum the sign-off runs read, commit a6b4a7cf4ab5
  PASS hand-off manifest: 18 views, 6 with the checksum the sign-off runs read, commit a6b4a7cf4ab5

The final DEFs of the lane, the base top, the ECO top and the changed top are release 1.4's byte for byte, and those of ``fme_lane_1200`` and ``fme_top_1200`` the record run's, so every figure above holds for the release run.
CI passed on 4b894cb, whose changes after a6b4a7c are documents, the second SATD control and its task; it took 29 min 27 s beside the release run, and 32 min 4 s on 9a9a483 beside the record run.
Against CI's aim of 20 minutes, the 1.2 GHz levels' function checks add about 11 minutes to the function stream (the top's mutants took 333 s and the lane's 138 s), and both runs shared the machine with a sign-off run; release 1.4's CI took 17 min 58 s in the same way.

Not run or not checked
----------------------

* The locked top cases were not searched for a merged PU whose half-pel winner is index 8, nor for the flat block of the Candidates section in a merged mode (design review row 77). A candidate summed with another's rate would change the cost of any merged PU whose neighbouring candidates have different rates, which the bench compares with the model.
* The lane seed 3's two gcells and the top seed 3's one were not repaired or placed in detail; only seed 1 was routed and signed off.
* The base top's synthesis choice in release 1.4 was read on the two releases' netlists and four scratch syntheses; the 1.06 GHz grade keeps release 1.4's layouts, so no change follows from it.
* That release 1.4's larger leaf buffers came from the SATD gates taking 527 flops off the ungated tree is a reading that no tree build tested.
* The second SATD control's bounded task was run on the unchanged RTL for step 17 alone and ended without a verdict in its 20 minutes; the unchanged unit rests on the k-induction proof, which passed.
* ``make mutant-formal`` and ``make mutant-formal-controls`` were not run in full in this release; the SATD proof and both SATD controls were.
