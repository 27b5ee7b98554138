Runs
====

One row per run that reached a stage. Timing is setup at SS and hold at FF with scan,
clock gates, derates and uncertainty in. Placement rows are on placement parasitics
with ideal clocks, and the tree rows on placement parasitics with a built tree. Routed
rows give the sign-off's own slack on its extraction, overflow as the global route's
tracks over its adjusted capacity after its repairs, and DRC as the router's markers
at sign-off. Top figures rest on the lane's views. Those before the routed top rest on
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
===================== ======= ================== ========== ========== ========== ========== ========== ==========

Area is the placed cells and macros, the lanes included at the top.

The project's own checks ran on the sign-off outputs of "top, first route" with "lane,
scan buffers", and on the placed databases of the same flow run.

======================= ===================== ======================================== ================ ==========
check                   target                routed, sign-off outputs                 placed           limit
======================= ===================== ======================================== ================ ==========
flat timing             check-flat-timing     WNS +46.0 ps, TNS 0, hold +9.5 ps, PASS  hold -6.8 ps,    0 ps
                                                                                       FAIL
insertion delay         check-insertion-delay top 422.7 ps, lane 289.4 ps, PASS        no tree, FAIL    590, 350 ps
scan shift              check-scan-shift      8 and 40 chains intact, PASS             PASS             every chain
four-state reset        check-reset-known     no X after reset, RTL and synthesized    same run         no X
                                              netlists, PASS
SLVT share              check-slvt            lane 4.4%, top 5.5%, engine 4.5%, PASS   4.8%, 1.6%, 4.5% 32%
partition utilization   check-utilization     50.5%, PASS                              49.2%, FAIL      50 to 56%
channel width           check-channel         10.20 um, PASS                           10.20 um         12 um
======================= ===================== ======================================== ================ ==========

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
