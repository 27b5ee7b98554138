Runs
====

One row per run that reached a stage. Timing is setup at SS and hold at FF with scan,
clock gates, derates and uncertainty in, on placement parasitics. Placement rows use
ideal clocks, and the tree trial a built tree. No run has been routed yet, so overflow
and DRC counts do not exist. Top figures rest on the lane's placed abstract and are
estimates.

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
===================== ======= ================== ========== ========== ========== ========== ========== ==========

Area is the placed cells and macros, the lanes included at the top.

Records
-------

* Lane first synthesis: cells by unit and the outline that follows from them.
* Lane first placement: the lane's failing paths and placed timing.
* Lane equivalence: the placed netlist against the RTL.
* Lane clock tree trial: port budgets after the tree, and the hold repair it needs.
* Top first placement: cells by unit at the top, its failing paths and placed timing.
