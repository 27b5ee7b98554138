Release 1.1 ECO stage
=====================

The stage adds the reason codes of release 1.1 to the routed top of release 1.0, as the
specification's section Release 1.1 describes. These runs were made on the release 1.0
layouts of the release run of commit 14aad51 (the lane, the top and their sign-off
extractions), with the ECO stage and its sign-off taken from the commits named below.

Runs
----

============================ ============ ========= ======= ======= ======== ======= ========== ========== ============
run                          commit       added     removed resized  moved   nets    setup SS   hold FF    verdict
============================ ============ ========= ======= ======= ======== ======= ========== ========== ============
stand-in edit                before RTL   528       341     0        0       1,408   not run    not run    frozen only
ECO, setup margin 10 ps      8f3d2de      514       12      0        0       894     +11.8 ps   +14.0 ps   FAIL (bench)
ECO, setup margin 40 ps      c4ecf20      534       12      0        0       not run +68.5 ps   +14.0 ps   slack only
ECO, new cells padded        d5055b8      513       12      0        0       883     +46.6 ps   +14.0 ps   slack only
ECO, padded, margin 60 ps    not kept     508       12      0        0       896     +39.2 ps   +14.0 ps   slack only
ECO, start nets held         fdb143e      414       12      0        0       697     +51.8 ps   +13.8 ps   slack, frozen
============================ ============ ========= ======= ======= ======== ======= ========== ========== ============

Cells added, removed, resized and moved and nets rerouted are the sign-off's figures
from its ``frozen`` check; the targets are 800, 60, 0, 0 and 5,000.

Stand-in edit
~~~~~~~~~~~~~

Before the RTL patch was written, the stage's commands were tried on a stand-in edit
that needs no RTL change: ``u_result_fmt.current_error`` was taken as a new register, so
that the stage copied it under another name and gave the 89 start flops whose fan-in
reaches it new copies of their cones. The edit is equivalent to release 1.0 and was only
judged for its ``frozen`` figures. It showed that fill is not counted in the figures and
that the start for ``[frozen]`` must be the release's DEF, since the sign-off reads
databases with an older OpenROAD::

    error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129

The targets had been written into the specification before this trial. The review of the
plan then raised the nets target from 4,000 to 5,000 from its own count of the nets that
gain a pin, not from this trial.

ECO of the change
~~~~~~~~~~~~~~~~~

The patched top synthesizes to 16,511 cells. ``scripts/eco_cones.py`` finds 21 new flops
and 3 changed start flops (``res_data[34:32]``), with 344 gates in their cones. The stage
log of the second run::

    eco: 365 cells added, 21 of them flops, 3 start flops take new data
    eco: 12 gates removed: hold6987 hold7034 hold6981 u_result_fmt._1010_ ...
    eco: 826 nets with new pins
    eco: 29824 fill cells back in place, 591 dropped under new cells
    eco: 0 start cells resized
    eco: 0 start cells moved
    eco: 534 cells added with repair, 12 removed

The 12 removed cells are the three hold buffers and nine gates that fed only the old
data inputs of ``res_data[34:32]``. The 21 new flops sit ahead of ``u_cmd_decoder.error``
and ``u_result_fmt`` flops in their chains, and the chains trace 589 to 985 flops, 36,924
in all. Detailed routing ended with no violation after five rounds, and the antenna
check found none.

In the first run the equivalence check proved the ECO netlist equal to the patched
synthesis, and the layout, timing, power, IR drop, DRC and LVS checks passed. The
release 1.0 bench failed on every error word, as it should, since it expects zero in
bits 35:32::

    fail run/test=reject: ... result 8400000200000000, expected 8400000000000000

Setup at SS was +11.8 ps on a new path from the decoder's word register through the
copied footprint adders to ``u_cmd_decoder.reason[2]``. The word flop's output, an SDFHx1
that the stage may not resize, now drives the copied cone as well (5 loads, 12.7 fF, a
slew of 164 ps). The repair had aimed at 10 ps on placement estimates. At a 40 ps margin
the repair buffered and sized the copied cone further (20 more cells), and the worst
setup path at SS is a release 1.0 path again, ``u_cmd_decoder.word[0]`` to
``u_cmd_decoder.error[0]``, at +68.5 ps (+70.6 ps in release 1.0).

Two runs of the stage on the same inputs wrote the same database, DEF and netlist, byte
for byte.

Incremental global route
~~~~~~~~~~~~~~~~~~~~~~~~

The own global route check had read the release 1.0 routes for the ECO top, since the
ECO stage stored none of its own. The stage log of c4ecf20 shows that its incremental
route did not end clean::

    [INFO GRT-0752] Incremental routing of 826 nets left an overflow of 17. Rerouting them
    with the nets around the congestion, in up to 3 passes.
    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

The edge is on M3 in the hub, at (183.5, 142.5) um, where the legalizer had packed new
cells between the decoder's locked cells. Detailed routing was clean, but the plan asks
for no overflow before it. One site of padding on each side of every new cell spreads
their pins, and the route then ends with no overflow on any layer. The stage now writes
``5_1_grt.odb`` after its incremental route, and ``make checks-eco`` runs the global route
check on it::

    global route fme_top (5_1_grt.odb): 0 tracks over the adjusted capacity, usage 0.33%
    PASS global route: fme_top

The padding moved the worst setup path at SS back to the decoder's reason path, at
+46.6 ps. A repair margin of 60 ps in place of 40 gave +39.2 ps and was not kept, since
the estimates on placement do not follow the sign-off extraction closely on these paths.

Repair held to the new logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The check that no port net gains or loses a pin, which the review of the plan asked for,
stopped the stage of d5055b8 at its first run::

    Error: eco.tcl, 362 eco: port net cmd_data[2] gained or lost a pin: load_slew7134/A,
    at the start input44/A

On parasitics estimated from placement the design repair found slew and long-wire misses
on nets of release 1.0 that the sign-off extraction passes, and buffered them, here the
port net ahead of its port buffer. The start's cells were dont_touch, but their nets were
not. From fdb143e every start net whose pins the ECO leaves as they are is dont_touch
during the repairs (23,848 nets), so the repairs work only on the new cells and the nets
that meet them. The ECO then adds 414 cells in place of 513, reroutes 697 nets, and signs
off its slack at +51.8 ps setup at SS and +13.8 ps hold at FF, with the frozen table and
the stored routes clean. The check was also seen to stop a copy of the script that joins
``res_ready``'s cone ahead of its port buffer.

Failed on the way
~~~~~~~~~~~~~~~~~

* The first run of the script stopped in the sweep on a net destroyed twice; the sweep
  now walks nets by name.
* The own timing model check stopped on the ECO top at a line that put back an override
  the previous commit had taken out; the line is removed, and the check then passed
  (functional arcs within 0.45 ps at SS and 0.41 ps at FF, scan arcs within 8.31 ps).
