Release 1.3
===========

Release 1.3 sets bit 62 of every result word on the job's last word, as a metal-only change on the routed release 1.2 ECO top (specification, Release 1.3).
One spare ``NOR2x1`` of group 9 drives the data input of the existing register ``u_result_fmt.res_data[62]``, and the five nets whose pins change are rerouted on M2 to M4.
No cell is added, removed, resized or moved, and no other net's wiring changes.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 40 36 10

   * - commit
     - command
     - result
     - time
   * - b5d4c94 with the stage's first scripts, not yet committed
     - the stage (``make metal-nets metal-layout metal-final``) and ``signoff run signoff/fme_top_metal.toml`` on a copy of the release 1.2 release build (4ae7dc2)
     - SIGNOFF FAIL on ``frozen`` (``layer/M1``, below) and ``record`` (no record yet); the other 29 checks passed
     - 1 and 22 min
   * - 4fdd5b1
     - the stage again at eight threads, then ``signoff run signoff/fme_top_metal.toml --record``, ``make metal-views`` and ``make checks-metal`` in the same copy
     - the same final DEF byte for byte; SIGNOFF PASS (30 passed, antenna, rebuilt, faults and record not applicable); every own check passed, the mask check among them
     - 1, 21, 3 and 13 min

   * - 53f2722
     - ``make -j2 signoff SIGNOFF_RELEASE=--release`` on a clean clone with an empty build
     - SIGNOFF PASS for ``fme_lane`` (29 passed), ``fme_top`` (30), ``fme_top_eco`` (31) and ``fme_top_metal`` (31) under the release bars; every own check on the three tops passes, the mask check among them; both hand-off sets and the withdrawn-macro check pass; ``make`` exited 0
     - 90 min
   * - 53f2722
     - ``.ci/run`` on a clean clone with an empty HOME, beside the release run
     - passed
     - 17 min 25 s

The first two ran in a copy of the repository without its history, beside a hard-linked copy of the release 1.2 release build, and the second one on the files of 4fdd5b1.
The record rows of ``fme_top_metal`` in ``runs/signoff.csv`` come from the second run.
The release run's final DEF of the changed top is byte for byte that of the record run, and its ECO top's that of release 1.2's release run, so every figure below holds for it. Its record comparison passed 19 of 19 items at the new level, and ``frozen`` 18 of 18 (``note: layer/M1: frozen.except allows 4 changes``).
Later commits change only documents.

What the release 1.2 top holds
------------------------------

The plan was written from the netlist and DEF of the release 1.2 ECO top (release build of 4ae7dc2), read with short scripts.

* ``u_result_fmt.res_data[62]$_DFF_P_`` (``SDFHx1`` at (220.81, 235.71) um) is kept by synthesis with its D on ``net1`` from its own ``TIELOx1``. Its QN drives ``_5475_`` (``INVx1``), then ``output443`` (``BUFx4``) and the port, and the hold buffer ``hold4368`` into the next scan input. It is flop 623 of 723 in the chain of ``scan_in[37]``, clocked from ``clknet_leaf_6_u_result_fmt__0157_``.
* Truth tables over the QN nets of ``current_pu[1:0]`` and ``current_last[1:0]`` give ``u_result_fmt._0690_`` as ``current_final`` and ``eco_u_result_fmt._0185_`` as its complement. No net carries ``rst_n`` and ``current_final`` together, so one gate is needed.
* 35 nets are copies of the core reset synchronizer's output that are high during reset. Of those near the formatter, ``net2563`` and ``net4271`` reach M7 and M5, and ``net4272`` stays on M2 to M4.

Routing session
---------------

The stage first rerouted the changed nets in place, as release 1.1's ECO does. ``net2563``, the reset copy first chosen, came back as 128.5 um on M2 to M4, and its old wiring had reached M7, so held layers would have changed.
With the nets' wiring kept, the router ripped them up and routed them again all the same.
Routing the spare's inputs as branches to a pin of the held nets stopped with DRT-0073, since the held net's cut shuts the pin's access points.
The stage therefore takes up only nets whose wiring lies on M2 to M4 and reroutes them whole, which picked ``net4272``, 18.7 um from the spare.

::

   metal: spare SPARE_g9_NOR2x1_0 at (206.50, 187.25) um, register u_result_fmt.res_data\[62\]$_DFF_P_, last word inverted on eco_u_result_fmt._0185_, reset net4272 18.7 um away
   metal: nets with new pins net1, SPARE_g9_lo0, last_word_data, net4272, eco_u_result_fmt._0185_
   metal: 23594 nets held as special wiring
   metal: routed SPARE_g9_lo0 3.3 um, eco_u_result_fmt._0185_ 19.4 um, net4272 32.8 um, last_word_data 63.3 um
   splice: 5 nets rerouted, 23594 held as in the start

The detailed router left 4, 1, 1 and 0 violations in its first four passes, and took 2.3 s. The whole stage with the final report and the GDS merge took 26 s at eight threads, and gave the same DEF at four.

Frozen keeps and the M1 layer
-----------------------------

Three probes of the sign-off's ``frozen`` check on hand-edited copies of the release 1.2 DEF showed how it reads a layer:

===================================================== ===================================
edit                                                   ``layer/M1``
===================================================== ===================================
one M2 segment of a spare tie net removed              0 changes
one V1 cut of that net removed                         1 change (``VIA12 gone``)
the same cut moved to another net at the same place    0 changes
===================================================== ===================================

So the check counts each V1 cut with M1, by place.
The first sign-off of the change therefore failed ``layer/M1`` on four cuts:

::

   fail layer/M1: 4 changes: SPARE_g9_lo0 (VIA12 new at 206.685 187.227), last_word_data (VIA12 new at 206.631 187.335), net1 (VIA12 gone from 227.259 237.411), net4272 (VIA12 new at 203.337 167.859)

Every V1 cut of the release 1.2 top has its M1 enclosure inside a cell pin (design review, row 60), and the mask check found the M1 mask of the changed top equal to the release 1.2 one by XOR.
The four nets are listed under ``except`` with that reason, and ``frozen`` then passed 18 of 18 items (``note: layer/M1: frozen.except allows 4 changes``).
A first version of the stage destroyed ``net1`` with the register's old connection, and the check counted the tie cell as removed (``cells_removed=1``). The tie now keeps its net with its output alone, and the count is 0.

Release 1.2 against release 1.3
-------------------------------

Sign-off figures of ``fme_top_eco`` (release build of 4ae7dc2) and ``fme_top_metal`` (record run):

==================================== ================ ================
figure                               release 1.2      release 1.3
==================================== ================ ================
setup at SS, func                    +32.7 ps         +32.7 ps
hold at FF, func                     +12.6 ps         +12.6 ps
setup at SS, shift                   +3,527.5 ps      +3,527.5 ps
static IR drop                       1.37%            1.37%
power on the workload                224.95 mW        224.95 mW
wire length                          387,713.6 um     387,806.9 um
vias                                 249,508          249,549
cells placed, cell area              22,016, 3,605.2  22,016, 3,605.2
DRC (judged), router violations      0, 0             0, 0
cells added, removed, resized, moved –                0, 0, 0, 0
nets rerouted                        –                5
==================================== ================ ================

The worst paths of the top are elsewhere and unchanged. The new path and the nets that gained a pin were timed on the sign-off's extraction, with both lanes' netlists linked in (the own flat timing set-up and ``report_checks -to`` the register's D):

====================================================== ============ ============
path                                                   release 1.2  release 1.3
====================================================== ============ ============
setup at SS into the register's D (reset synchronizer) –            +445.8 ps
hold at FF into the register's D (``current_last[0]``) –            +66.8 ps
worst setup at SS through ``net4272``                  +189.4 ps    +181.1 ps
worst hold at FF through ``eco_u_result_fmt._0185_``   +83.1 ps     +66.8 ps
====================================================== ============ ============

::

   u_result_fmt.current_last[0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)   27.5   37.9  218.2 ^
   eco_u_result_fmt._0970_/Y (AO221x1_ASAP7_75t_L)                     26.5   22.9  241.5 ^
   SPARE_g9_NOR2x1_0/Y (NOR2x1_ASAP7_75t_L)                            41.3   18.9  262.2 v
   u_result_fmt.res_data[62]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)            47.1    7.7  269.9 v
                                                                                 66.8   slack (MET)

No hold or slew repair was needed, so no spare buffer was used.

Spares and masks
----------------

* Used: ``SPARE_g9_NOR2x1_0`` (A on ``net4272``, B on ``eco_u_result_fmt._0185_``, Y on ``last_word_data``). Left: 191 of the top's 192 spares, 15 of group 9's 16, and every lane's 544.
* The mask check (``make check-masks``) compared the two streams' 44 layer and datatype pairs, 7 by XOR, in 135 s:

::

   differs: V1 21/0: XOR 0.005832 um2 in 18 pieces within (203.328 166.896 227.268 237.420) um
   differs: V2 25/0: XOR 0.015552 um2 in 48 pieces within (203.328 161.640 223.398 237.420) um
   differs: M3 30/0: XOR 1.728234 um2 in 137 pieces within (203.328 161.635 223.398 237.425) um
   differs: V3 35/0: XOR 0.017712 um2 in 41 pieces within (203.328 161.712 223.398 236.568) um
   differs: M4 40/0: XOR 0.607392 um2 in 64 pieces within (203.317 161.712 223.409 236.568) um
   PASS masks: 6 pairs differing, all allowed (M2 20/0, V1 21/0, V2 25/0, M3 30/0, V3 35/0, M4 40/0)

  M1 was compared by XOR and is equal. The check failed on release 1.1's top against release 1.0's (``FAIL masks: 20 misses, 26 pairs differing``, M1 among them with 16.5 um2 of XOR), which is its seen failure.

Own checks on the changed top
-----------------------------

``make checks-metal`` passed every check: flat timing in both modes at both corners, insertion delay, the scan chains and scan shift of both levels (40 chains at the top, the register still in the chain of ``scan_in[37]``), SLVT share, utilization, channel width, the timing model (largest 2.28 ps at SS and 3.24 ps at FF on the scan ports, 0.46 and 0.37 ps on functional ports), the LEF abstracts (444 and 478 pins), the four-state reset runs on the RTL and netlists, the global route (the ECO top's stored routes, since the change's own global route covers only its nets) and the masks.

Function
--------

* The sign-off's bench passed 16 of 16 items on the twice-patched RTL and 24 of 24 in ``gatesim`` on the changed netlist; ``make sim-top-metal`` passed 12 of 12 runs in the project's simulator.
* Mutants: 30 of 30 caught and control 19 of 20, the survivor release 1.1's mutant 101 in the sequencer, proved by ``make mutant-formal``. No mutant was drawn in ``current_final`` or bit 62. Coverage: lines 99.9% and branches 99.7%, the same points missed as in release 1.1.
* The bench's own bit-62 check failed on copies of the RTL with bit 62 held at 0, set on every word, cleared on error words and reset to 1. The counts first written here, "0 of 12, 0 of 12, 7 of 12 and 12 of 12", were not counts of failing runs. The four faults were run again for release 1.4 (``make last-word-faults``, patches in ``tests/cases/faults/last_word``): 12, 12, 7 and 12 of 12 runs fail. Every run takes a last word and a word that is not last, and starts in a core reset, so the first, second and fourth faults fail every run; the third fails the seven runs that take the last word of an error job (``range``, ``reject``, ``window_errors``, ``fabric_reset``, ``mv_limits``, ``reasons`` and ``random``), and the five others take none. No fault escaped, so the bench patch was not changed (run record Release 1.4).

Not run
-------

* No scan capture test exists, so the new path through D is covered by the benches, not by scan.
* Antennas are not judged on ASAP7, whose LEFs hold no antenna rules (sign-off ``antenna`` N/A).
* The lane was not changed and its placement seeds were not run again.
