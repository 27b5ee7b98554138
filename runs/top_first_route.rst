Top first route
===============

The top was synthesized against the lane's routed views (16,814 cells, worst slack
-111.7 ps at synthesis), placed on the existing floorplan, given its tree and routed on
M2 to M7 with the power mesh on M8 and M9. The lanes' routed GDS is merged into the
top's. Slack figures rest on the lanes' timing views, which carry the lane's own paths
only as port arcs.

Faults met on the way
---------------------

Global routing stopped before its first pass::

    [ERROR DRT-0073] No access point for u_lane0/blk_ready (fme_lane). 1732 pins have none
    ... 1732 pins of blocks lie on no track of their layer (place_macro puts them on tracks), or fixed metal shuts them in.

The lanes were placed exactly at the core's corners, so their M4 pins fell between the
top's tracks. They are now placed on the tracks and moved in by one track where that
takes them past the core's edge. The lanes moved by 18 nm at most.

The first routed top ended with 37 router markers::

    violation type: Metal Spacing
        srcs: net:VDD net:VSS
        bbox = (3.4480, 5.8800) - (424.5520, 6.2800) on Layer M8

Thirty-three lay between the VDD and VSS straps of M8 and M9, 1.6 um wide and 0.4 um
apart, where the LEF asks 1.0 um beside a parallel run over 1.8 um. The straps now
stand 1.0 um apart. The other four were M4 spacing at the corners where the two rows of
a window store abutted, at x 201 and 225 um and y 43.1 and 213.1 um. The rows of each
window now stand 2 um apart.

The step that hangs the SRAM clock pins on the register tree took the nearest leaf
buffer of any clock, and clocked window macros 0 and 1 from ``fabric_clk``. It now
keeps each macro on the tree of the clock that fed it before the tree was built.

Results
-------

============================================ =================== ===================
figure                                       first route         last route
============================================ =================== ===================
router markers                               37                  0
global route overflow (tracks)               2                   1
core_clk tree, SS (ps)                       89 to 353           106 to 382
fabric_clk tree, SS (ps)                     119 to 126          140 to 144
hold cells (placement, tree, global route)   not kept            229, 899, 704
setup slack in the final report (ps)         +24.5               +45.6
hold slack in the final report, FF (ps)      not kept            +5.8
============================================ =================== ===================

The tree builder reaches each lane's clock pin at about 106 ps, because the lane's
view gives about 260 ps inside it, and the top's flops and window macros come at about
380 ps with the lanes' flops. That is within the 240 ps limit to a lane's pin and the
590 ps limit to any flop or macro in the specification.

Sign-off
--------

The whole sign-off of the last route, after the lane's passing run, failed three
checks::

    FAIL  crossings    5 of 6 items passed, 71 s
            fail synchroniser/u_fabric_reset.stage2*: u_fabric_reset.stage2*, u_fabric_state.*: matches no crossing that an earlier entry has not taken
    FAIL  gatesim      0 of 22 items passed, 164 s
            fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: fme_lane.sv:435: Assertion failed in fme_top_tb.dut.u_u_lane1: 'assert' failed.
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL fme_top (not signed off): 27 passed; failed: gatesim, crossings, record

* The reset entry of the crossings came first and took the crossing from the fabric
  reset into ``u_fabric_state``, so the synchroniser entry for it matched nothing. The
  synchroniser entry now stands ahead of the reset entry. A run of the crossings check
  alone then passed its 6 items.
* Every gate-level run of the top fails at its first clock edge on the plane read
  assertion of the lane, in the netlist after synthesis and in the final one alike. The
  top's netlist runs there with each lane as its RTL, from a random start state (and
  all ones), so the assertion sees the lane before its reset has taken effect. The
  lane's own gate-level runs, on the lane's netlist, pass. This is for the RTL and is
  not mended here.
* The record check needs a run with ``--record``.

The lane's assertions were then guarded by its port reset. The lane and the top were
synthesized again, gave the same netlists and the same DEFs, and the lane passed its
sign-off once more. The second whole run of the top, with ``--record``, passed::

    SIGNOFF PASS fme_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============================================== ============== ==============
figure                                          first run      second run
=============================================== ============== ==============
verdict                                         FAIL           PASS
gate-level runs passed                          0 of 22        22 of 22
crossings items passed                          5 of 6         6 of 6
setup slack, SS (ps)                            +55.8          +55.8
hold slack, FF (ps)                             +4.3           +4.3
mean clock arrival of the top's registers, SS   not kept       364 ps
clock skew, port skew (ps)                      not kept       15.6, 11.1
IR drop, worst rail                             not kept       1.57% (11.0 mV)
power (mW)                                      248.5          248.5
router markers, DRC markers judged              0, 0           0, 0
=============================================== ============== ==============

Power counts each lane at the 49.8 mW of its own run. The DRC deck ran on 241 of the
die's 1,204 windows, and 131,516 markers lie in rules that stock blocks break too. The
top's IR drop is against its share of 1.8%, and the lane adds its own 0.38%.

Not checked
-----------

* The lanes are timed by their views, not flat, so paths that cross a lane's edge are
  judged only against the views' arcs. The flat run across both levels has not been made.
* The insertion delay from ``core_clk`` to the lanes' flops follows from the tree's
  106 ps to the lane pins and the lane view's 258 to 278 ps, about 365 to 385 ps at SS,
  but no script of the project measures it.
