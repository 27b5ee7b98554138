Runs
====

One row per run that reached a stage. Timing is setup at SS and hold at FF with scan,
clock gates, derates and uncertainty in. Placement rows are on placement parasitics
with ideal clocks, and the tree rows on placement parasitics with a built tree. Routed
rows give the sign-off's own slack on its extraction, overflow as the tracks over the
adjusted capacity in the stored global routes that detailed routing starts from, and DRC
as the router's markers at sign-off. Top figures rest on the lane's views. Those before the routed top rest on
its placed abstract, and all are estimates where they touch the SRAMs.

===================== ======= ================== ========== ========== ========== ========== ========== ==========
run                   level   stage reached      WNS (ps)   TNS (ps)   hold (ps)  overflow   DRC        area (um2)
===================== ======= ================== ========== ========== ========== ========== ========== ==========
lane, first RTL       lane    placement repair   -18.6      -901       not kept   not routed not routed not kept
lane, last RTL        lane    detailed placement -43.6      -957       -14.1      not routed not routed 10,906
lane, last RTL        lane    placement repair   +46.6      0          +1.5       not routed not routed 10,713
lane, tree trial      lane    clock tree repair  +16.9      0          +10.0      not routed not routed not kept
top, 60% scan budget  top     placement repair   -79.7      -533       +5.6       not routed not routed not kept
top, last             top     detailed placement -42.8      -265       -9.7       not routed not routed 100,243
top, last             top     placement repair   +34.6      0          +3.9       not routed not routed 100,185
lane, tree            lane    clock tree repair  +25.5      0          +10.2      not routed not routed 11,142
lane, first route     lane    sign-off, FAIL     +37.1      0          +6.4       30         0          11,264
lane, scan buffers    lane    sign-off, PASS     +50.9      0          +9.4       50         0          11,277
top, first route      top     sign-off, PASS     +55.8      0          +4.3       1          0          101,298
lane, width 8 first   lane    sign-off, FAIL     +37.6      0          +8.9       19         0          9,556
top, width 8 first    top     sign-off, FAIL     +44.5      0          +1.5       1          0          86,525
lane, width 8 release lane    sign-off, PASS     +40.0      0          +8.0       9          0          9,532
top, width 8 release  top     sign-off, PASS     +70.7      0          +0.5       3          0          86,538
lane, margins closed  lane    sign-off, FAIL     +51.0      0          +8.4       3          0          9,456
lane, aaf2c0b         lane    sign-off, PASS     +35.1      0          +4.4       0          0          9,470
top, aaf2c0b          top     sign-off, FAIL     +124.0     0          -7.3       1          0          86,472
lane, width 8 rel. 2  lane    sign-off, PASS     +35.1      0          +4.4       0          0          9,470
top, width 8 rel. 2   top     sign-off, PASS     +106.1     0          +12.7      1          0          86,485
lane, 5a4a787         lane    sign-off, PASS     +35.1      0          +4.4       0          0          9,470
top, 5a4a787          top     sign-off, FAIL     +84.9      0          +12.9      0          0          86,362
lane, aac37ea         lane    sign-off, PASS     +35.1      0          +4.4       0          0          9,470
top, aac37ea          top     sign-off, PASS     +42.7      0          +13.1      0          0          86,400
lane, dd0cdd0 record  lane    sign-off, PASS     +35.1      0          +4.4       0          0          9,470
top, dd0cdd0 record   top     sign-off, PASS     +70.6      0          +13.8      0          0          86,452
lane, 14aad51 release lane    sign-off, PASS     +35.1      0          +4.4       0          0          9,470
top, 14aad51 release  top     sign-off, PASS     +70.6      0          +13.8      0          0          86,452
ECO, 8f3d2de          top ECO sign-off, FAIL     +11.8      0          +14.0      not kept   0          86,503
ECO, c4ecf20          top ECO slack only         +68.5      0          +14.0      1          not run    not kept
ECO, d5055b8          top ECO slack only         +46.6      0          +14.0      0          not run    not kept
ECO, fdb143e          top ECO slack, frozen      +51.8      0          +13.8      0          not run    not kept
ECO, 240a7e9 record   top ECO sign-off, PASS     +51.8      0          +13.8      0          0          86,496
lane, 2d22765 release lane    sign-off, PASS     +35.1      0          +4.4       0          0          9,470
top, 2d22765 release  top     sign-off, PASS     +70.6      0          +13.8      0          0          86,452
ECO, 2d22765 release  top ECO sign-off, PASS     +51.8      0          +13.8      0          0          86,496
ECO bench, bcd193c    top ECO RTL bench, PASS    not run    not run    not run    not run    not run    not run
lane 1.2, try A       lane    global route       not read   not read   not read   3          not routed not kept
lane 1.2, try B       lane    global route       not read   not read   not read   67         not routed not kept
lane 1.2, try C       lane    final report       +36.1      0          +10.8      0          0          not kept
top 1.2, try C        top     global route       not read   not read   not read   0          not routed not kept
lane 1.2, D' 52ac69a  lane    sign-off, FAIL     +48.0      0          +9.0       0          0          9,528
top 1.2, D' 52ac69a   top     sign-off, FAIL     +77.0      0          +13.2      0          20         86,438
lane, 551b40c record  lane    sign-off, PASS     +34.9      0          +11.7      not read   0          9,498
top, 551b40c record   top     sign-off, FAIL     +42.5      0          +13.1      not read   0          86,463
lane, 8a50cd4 record  lane    sign-off, PASS     +30.1      0          +10.0      0          0          9,519
top, 8a50cd4 record   top     sign-off, PASS     +115.2     0          +12.8      0          0          86,410
ECO, bb52ba4 record   top ECO sign-off, PASS     +68.6      0          +12.8      0          0          86,458
lane, a9509ed release lane    sign-off, PASS     +30.1      0          +10.0      0          0          9,519
top, a9509ed release  top     sign-off, PASS     +115.2     0          +12.8      0          0          86,410
ECO, a9509ed release  top ECO sign-off, PASS     +68.6      0          +12.8      0          0          86,458
lane, 36c3ec6 record  lane    sign-off, PASS     +30.9      0          +10.1      0          0          9,513
top, 36c3ec6 record   top     sign-off, PASS     +77.7      0          +12.6      0          0          86,386
ECO, 7a5fd3b record   top ECO sign-off, PASS     +32.7      0          +12.6      0          0          86,431
lane, 4ae7dc2 release lane    sign-off, PASS     +30.9      0          +10.1      0          0          9,513
top, 4ae7dc2 release  top     sign-off, PASS     +77.7      0          +12.6      0          0          86,386
ECO, 4ae7dc2 release  top ECO sign-off, PASS     +32.7      0          +12.6      0          0          86,431
metal, b5d4c94 trial  top 1.3 sign-off, FAIL     +32.7      0          +12.6      0          0          86,431
metal, 4fdd5b1 record top 1.3 sign-off, PASS     +32.7      0          +12.6      0          0          86,431
lane, 53f2722 release lane    sign-off, PASS     +30.9      0          +10.1      0          0          9,513
top, 53f2722 release  top     sign-off, PASS     +77.7      0          +12.6      0          0          86,386
ECO, 53f2722 release  top ECO sign-off, PASS     +32.7      0          +12.6      0          0          86,431
metal, 53f2722 rel.   top 1.3 sign-off, PASS     +32.7      0          +12.6      0          0          86,431
lane, 8ec3911 record  lane    sign-off, PASS     +16.5      0          +11.0      0          0          9,491
top, 8ec3911 record   top     sign-off, PASS     +56.5      0          +13.1      0          0          86,160
ECO, 8ec3911 record   top ECO sign-off, FAIL     +43.3      0          +13.1      not read   0          86,204
ECO, 301153c list     top ECO sign-off, PASS     +43.3      0          +13.1      not read   0          86,204
lane, 3326d80 record  lane    sign-off, PASS     +40.1      0          +10.8      0          0          9,484
top, 3326d80 record   top     sign-off, PASS     +31.8      0          +13.0      0          0          86,396
ECO, 3326d80 record   top ECO sign-off, PASS     +31.0      0          +13.0      0          0          86,441
metal, 3326d80 record top 1.4 sign-off, PASS     +31.0      0          +13.0      0          0          86,441
lane, 86a0f5a halted  lane    sign-off, PASS     +40.1      0          +10.8      0          0          9,484
lane, 43a675c release lane    sign-off, PASS     +40.1      0          +10.8      0          0          9,484
top, 43a675c release  top     sign-off, PASS     +31.8      0          +13.0      0          0          86,396
ECO, 43a675c release  top ECO sign-off, PASS     +31.0      0          +13.0      0          0          86,441
metal, 43a675c rel.   top 1.4 sign-off, PASS     +31.0      0          +13.0      0          0          86,441
lane, c7b34eb record  lane    sign-off, PASS     +40.1      0          +10.8      0          0          9,484
top, c7b34eb record   top     sign-off, FAIL     not kept   not kept   not kept   not read   not run    not kept
top, 30701eb record   top     sign-off, PASS     +41.0      0          +13.4      0          0          86,420
lane, 7d661ba release lane    sign-off, PASS     +40.1      0          +10.8      0          0          9,484
top, 7d661ba release  top     sign-off, PASS     +41.0      0          +13.4      0          0          86,420
===================== ======= ================== ========== ========== ========== ========== ========== ==========

Area is the placed cells and macros, the lanes included at the top.
The ECO rows are the release 1.1 ECO stage on the release 1.0 layouts of the 14aad51
release run (run record Release 1.1 ECO stage); their overflow is that of the ECO's
incremental global route, which c4ecf20 printed as one edge a track over and d5055b8
stores for the own check. 8f3d2de failed on the release 1.0 bench, which the patched
bench replaced. The row of bcd193c is the patched bench alone, run in the project's
simulator by ``make sim`` (run record Release 1.1 bench in the project's simulator).
The metal rows are release 1.3's change on the release 1.2 ECO top (run record Release
1.3); their overflow is that of the ECO top's stored routes, which the change keeps, and
its own routing session of five nets.
The 1.2 rows of tries A to C are seed 1 of the floorplan tries (run record Release 1.2
lane floorplan at global route), without spare cells; the figures of try C are the flow's
own, both corners loaded, not the sign-off's. The D' rows are sign-off runs of the
routed try D' with spares (same record; the top's 20 DRC markers are read there). The
rows of 551b40c, 8a50cd4 and bb52ba4 are the first record runs of release 1.2, and those of a9509ed its first release
run, whose top failed one own check (the timing model on a scan input); the 551b40c top failed on scan output slew and
its overflow was not read. The rows of 36c3ec6 and 7a5fd3b are the record run with the scan input buffers, and those of
4ae7dc2 the release run of release 1.2 (run record Release 1.2).
The rows of 8ec3911 are the first record run of release 1.4, whose lane was sized from its new netlist; its ECO top failed
``frozen`` on the except list of the release 1.2 base and passed with the list of 301153c in the same build. The rows of
3326d80 are the record run with the lane's core held at release 1.3's size, and 43a675c the release run; the 86a0f5a run was halted after the lane when CI failed on that commit (run record
Release 1.4). Their overflow is that of the stored routes of seed 1.
The 1.06 GHz levels of release 1.5's release run (a6b4a7c) gave release 1.4's final DEFs byte for byte, so their rows are those of 43a675c.
From release 1.6 the top row is the 1.06 GHz top laid out from synthesis (run record Release 1.6). The top of c7b34eb's record run failed ``crossings`` and its sign-off was stopped; 30701eb's tops were laid out again with the fabric reset pin bounded by the core period.

The 1.2 GHz grade's levels, ``fme_lane_1200`` and ``fme_top_1200``, have rows of their own (run record Release 1.5):

======================== ============== ================== ========== ========== ========== ========== ========== ==========
run                      level          stage reached      WNS (ps)   TNS (ps)   hold (ps)  overflow   DRC        area (um2)
======================== ============== ================== ========== ========== ========== ========== ========== ==========
lane, 758cdbc trial      fme_lane_1200  timing only, FAIL  +25.3      0          +9.5       not read   not run    not kept
lane, fd1bd3a record     fme_lane_1200  sign-off, PASS     +24.4      0          +9.6       0          0          9,511
lane, 9a9a483 record     fme_lane_1200  sign-off, PASS     +24.4      0          +9.6       0          0          9,511
top, 9a9a483 record      fme_top_1200   sign-off, PASS     +18.8      0          +12.7      0          0          86,572
lane, a6b4a7c release    fme_lane_1200  sign-off, PASS     +24.4      0          +9.6       0          0          9,511
top, a6b4a7c release     fme_top_1200   sign-off, PASS     +18.8      0          +12.7      0          0          86,572
lane, c7b34eb record     fme_lane_1200  sign-off, PASS     +24.4      0          +9.6       0          0          9,511
top, c7b34eb record      fme_top_1200   sign-off, FAIL     not kept   not kept   not kept   not read   not run    not kept
top, 30701eb record      fme_top_1200   sign-off, PASS     +42.9      0          +12.9      0          0          86,637
lane, 7d661ba release    fme_lane_1200  sign-off, PASS     +24.4      0          +9.6       0          0          9,511
top, 7d661ba release     fme_top_1200   sign-off, PASS     +42.9      0          +12.9      0          0          86,637
======================== ============== ================== ========== ========== ========== ========== ========== ==========

The trial is the unchanged lane RTL laid out for 833 ps before the grade's design review; its sign-off ran the timing group alone and failed ``electrical`` on one input without a port buffer.
The top of fd1bd3a's record run was stopped in its sign-off, because its synthesis had read the 1.06 GHz top's RTL (the benches' make include had set the flow's RTL list), and the lane of 9a9a483 gave fd1bd3a's lane figures to the last digit.

Up to the rows of f242ea9 the overflow was read from the last overflow line of the
global-route log, which the router prints only while edges are over capacity. The lane
rows of aaf2c0b and f242ea9 first gave 10, the first route's figure; a rebuild of the
same layout files read 0 in the stored routes (run record Stored global routes). The
earlier lane rows were not rebuilt and may also give the first route's figure.

The project's own checks ran on the sign-off outputs of "top, 14aad51 release" with "lane,
14aad51 release" (``make -j2 signoff SIGNOFF_RELEASE=--release`` from an empty build of
commit 14aad51, run record Release 1.0). The run record Own checks gives the earlier
figures and the bad inputs each check failed on.

======================= ===================== ================================================ ==========
check                   target                routed, sign-off outputs                         limit
======================= ===================== ================================================ ==========
flat timing             check-flat-timing     WNS +34.4 ps, TNS 0, hold +10.1 ps, port input   0 ps
                                              hold +12.8 ps at FF, PASS
insertion delay         check-insertion-delay top 374.8 ps, lane 262.4 ps, PASS                590, 350 ps
scan shift              check-scan-shift      8 and 40 chains intact, PASS                     every chain
four-state reset        check-reset-known     no X after reset, RTL and synthesized netlists,  no X
                                              PASS
SLVT share              check-slvt            lane 4.4%, top 4.7%, engine 4.4%, PASS           32%
partition utilization   check-utilization     51.0%, PASS                                      50 to 56%
channel width           check-channel         10.20 um, PASS                                   12 um
global route            check-global-route    lane 0, top 0 tracks over the adjusted           0 tracks
                                              capacity, PASS
timing model            check-timing-model    functional ports within 0.45 ps, scan ports      5 ps, 10 ps
                                              within 8.30 ps at SS, PASS at SS and FF          on scan
LEF abstracts           check-lef-abstract    lane 444 pins, supply on M5; top 478 pins,       exact
                                              supply on M8 and M9, PASS
======================= ===================== ================================================ ==========

Records
-------

* Lane first synthesis: cells by unit and the outline that follows from them.
* Lane first placement: the lane's failing paths and placed timing.
* Lane equivalence: the placed netlist against the RTL.
* Lane clock tree trial: port budgets after the tree, and the hold repair it needs.
* Top first placement: cells by unit at the top, its failing paths and placed timing.
* Lane clock tree: why the scan inputs needed hold buffers, the chains by leaf, the SLVT
  tree, the delay cells and the SRAM clock pins.
* Lane global route: the overflow in the plane group's channel and gap, and the half
  density that cured it.
* Lane first sign-off: the unbuffered scan output and the passing second and third runs.
* Top first route: pin access to the lanes, the power straps, the window rows, the
  window macros' clocks and the top's sign-off.
* Own checks: flat timing, insertion delay, scan shift, four-state reset, SLVT share,
  utilization and channel width, each with its figures and the bad input it failed on.
* CI placed-design gate: the scan output buffers' open supply pins at the placed stage,
  and the connection that the stitch script now makes.
* Width 8, first sign-off: the lane's synthesis and outline at the released width, the
  lane's IR drop in the plane group's pin channel, the top's scan output slew and reset
  port buffer, their fixes, and the global-route trials at the data gap's mouth.
* Memory list: the hand-off list of the 28 macros and the bad inputs it fails on.
* Lane global route at width 8: where the overflow gathers, the trials over three
  placement seeds, the settings kept, the source macro's IR drop, and the overflow that
  is left.
* Release 1.2 lane floorplan at global route: the two facing macro columns, the tries
  over three placement seeds at both levels, and the placement target that cleared them.
* Top hold after routing: the command ports' hold miss at FF after the lane's change,
  and the hold repair on the routed top that mended it.
* Stored global routes: the overflow that detailed routing receives and the check that
  reads it, the top's spine strips left to wires, the port buffers that the repairs took
  out, and the lane's spread over placement seeds.
* Hand-off views for release 1.0: the top's supply pins on M8, the timing views that were
  up to 20 ps from flat timing, the rejected via diagnosis, the capacitance difference
  between the two extractions, and the views written on the sign-off's extraction.
* Release 1.0: the record run and the release run, their sign-off report lines and own
  checks, and CI on the release commit.
* Release 1.1: the record run, taken on for the ECO's steps, its hand-off failure and the
  stamp that caused it, the release run with the ECO's figures before and after, the own
  checks on the ECO top and the 1.1 hand-off.
* Release 1.1 ECO stage: a stand-in edit that tried the stage's commands, the ECO of the
  reason codes at 10 and 40 ps of setup margin, the padding that cleared the incremental
  global route, and what failed on the way.
* Release 1.1 bench in the project's simulator: the twelve runs of the patched top bench
  beside the release 1.0 benches, the lines that differ from the sign-off's bench, and the
  bad expected value that the new target failed on.
* Release 1.2: the record runs and the release runs, the scan output and scan input
  buffers that the record runs showed were needed, the ECO's except list on each base, the
  rebuild of release 1.1 from its commit, and release 1.1 against release 1.2 figure by
  figure, with the seeds, the spare cells by type and the own checks.
* Release 1.3: the metal-only change of the last-word flag, the routing session that holds
  every other net, how the sign-off's frozen check reads M1, release 1.2 against release
  1.3 on the new path and overall, the spare used, the masks changed and the own checks.
* Release 1.5: the timing of release 1.4's layouts at 833 ps by class, release 1.4's base top
  and lane drop against a rebuild of release 1.3, the trial of the unchanged lane at 833 ps,
  the 1.06 GHz levels shown unchanged, the 1.2 GHz levels against the 1.06 GHz ones per
  level, class and unit, the seeds and the hub's east mouth, and the release run of both
  grades.
* Release 1.4: the power breakdown of release 1.3 and release 1.4 per level, class and unit,
  the two record runs and the outline held at release 1.3's, the ECO except lists on the new
  base, the seeds and the hub's east mouth, the SATD gate proof, the rerun of release 1.3's
  four last-word faults, and release 1.3 against release 1.4 figure by figure.
* Release 1.6: the fabric reset fault on the core side as the race test showed it before the
  mend, the mend and the review's constraint, the race test's sweeps with the late first
  stage and its control, both record runs of the tops, release 1.5 against release 1.6 per
  grade with the own checks, the release run and CI.
