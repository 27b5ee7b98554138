Lane first sign-off
===================

The lane went from the RTL with the SATD and filter fixes through synthesis, placement,
the tree, global and detailed routing, fill and the GDS, and then through the whole
sign-off (both modes, SS, TT and FF), on the final DEF and GDS. Every figure below is
the sign-off's own, on its extraction. Paths into and out of the SRAMs rest on their
typical-only views and are estimates.

First run
---------

The first run failed one item, and the record check could not run::

    FAIL  electrical   12 of 13 items passed, 219 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[4]
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for fme_lane: run once with --record, and commit it
    SIGNOFF FAIL fme_lane (not signed off): 27 passed; failed: electrical, record

When the chains are stitched again after the tree, each scan output moves to the new
last flop of its chain. That left the output buffers from placement behind, and
``scan_out[4]`` shared its flop's output with an inverter of the footprint rows. In a
trial that only moved the first buffer of each output's chain, repair later folded the
buffer of ``scan_out[4]`` into an inverter pair that it had built for the same net.

Fix
---

The stitch script gives each scan output a buffer of its own on the last flop's output,
takes out the old driver with any chain of buffers, inverters or tie cells that fed only
the port, and marks the buffer so that later repairs leave it in place once the tree is
built. The second run was made with ``--record``, which wrote ``runs/signoff.csv``.

Second run
----------

::

    SIGNOFF PASS fme_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

======================================= ============== ==============
figure                                  first run      second run
======================================= ============== ==============
verdict                                 FAIL           PASS
setup slack, SS (ps)                    +37.1          +50.9
hold slack, FF (ps)                     +6.4           +9.4
mean clock arrival, SS (ps)             not kept       235.9
clock skew (ps)                         not kept       30.9
port skew (ps)                          not kept       10.2
IR drop, worst rail                     not kept       0.38% (2.67 mV)
power (mW)                              49.5           49.8
cell area, without fill and taps (um2)  8,009          8,022
placed cells                            not kept       50,995
utilization                             not kept       50.5%
router markers                          0              0
DRC, rules that stock blocks pass       0              0
======================================= ============== ==============

The DRC deck ran on 47 of the die's 234 windows, and 15,443 markers lie in rules that
stock blocks break too. LVS traced the metal and vias to the cells' pins, and the SRAMs
are black boxes with no layout. The IR drop is static, with the lane fed over its 99
M5 pin shapes, against the lane's share of 0.7%.

Third run
---------

The lane's plane read and decision assertions were then guarded by the port reset as
well, so that the top's gate-level runs, which simulate the lane as RTL from a random
start, do not judge them before reset. Synthesis gave the same netlist byte for byte,
and the layout the same DEF, so the third run, again with ``--record``, differs from the
second only by that RTL. Its verdict is the lane's result for the top's levels check.

Not checked
-----------

* Insertion delay against the 350 ps limit and the SLVT share have no script of the
  project yet. The lane's slow view gives 258 to 278 ps from the clock pin on the rising
  edge. A count of the final netlist gives 2,232 SLVT cells of 50,995 (4.4%), the tree
  buffers among them, and 21 RVT cells, the clock gates.
* The mutation check passed with survivors in ``fme_satd``, ``fme_source_store`` and
  ``fme_interp_array``, listed in the report.
