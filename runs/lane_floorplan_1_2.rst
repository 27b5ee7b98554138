Release 1.2 lane floorplan at global route
==========================================

The lane's new floorplan (specification, Release 1.2, Lane floorplan) judged at global
route, before any detailed route, on placement seeds 1, 2 and 3. Seed 1 is the flow as it
runs, at eight threads; seeds 2 and 3 add ``-random_seed`` to the placement arguments and
run at four threads. Each try was a clean clone of the commit named, with the release
1.1 lane synthesis copied in (the RTL is frozen, so the netlist is the same), run to
``5_1_grt`` with ``make lane-grt`` and read with ``make check-global-route`` on its own
databases. The first route is the router's first congestion table, before the repairs;
the stored routes are those that detailed routing starts from.

These tries ran without the spare cells, whose script was written alongside; the seeds
are to be run again with them in.

Release 1.0 for comparison (run record Stored global routes): stored routes 0, 4 and 2
tracks over on seeds 1 to 3 (on the aac37ea layouts), first route 10 tracks on seed 1.

===== ============================================= ========== ========== ========== ====================
try   floorplan and placement                       seed 1     seed 2     seed 3     first route 1, 2, 3
===== ============================================= ========== ========== ========== ====================
A     two facing columns, 75 um region (23c9cdb)    3          1          0          9, 7, 4
B     A with the region held to 55%                 67         476        76         136, 503, 93
C     A with placement aimed at 85% (0c77aa4)       0          0          0          0, 0, 1
===== ============================================= ========== ========== ========== ====================

Try A
-----

The macros landed as planned (floorplan log): ``m0`` MY at (52.588, 75.984), ``m1`` R0 at
(144.308, 75.984), ``m2`` R180 at (52.588, 1.080), ``m3`` MX at (144.308, 1.080), and the
source macro R0 at (24.259, 96.384). Usage of the stored routes was 25.9 to 26.2%.

Every edge over capacity was on M2, a track each. The router's congestion reports put
them in single gcells spread over the read region (x 70 to 132 um, y 34 to 79 um), on nets
of the array, the plane store, the residual unit and the footprint rows, and none in the
west pair's gap (x 51 to 70 um, y 43 to 76 um), which the plan had named as the risk. The
tightest areas were (96.9, 59.3), (103.7, 55.9) and (86.6, 53.6) um, at 99 to 103% of what
detailed routing can fill. The read words do not funnel any more: the overflow is the
region's own logic packed at the placement density, crowding M2 around its pins.

Try B
-----

A partial placement blockage held the region to 55%, below the lane's 62%. Global
placement pushed the region's cells west through the gap, usage rose to 32 to 33%, and
the overflow gathered at the gap's east mouth (tightest areas at x 66 to 70 um, 102 to
110%), up to 476 tracks on seed 2. The region must keep its cells; the blockage was
dropped.

Try C
-----

Global placement's routability target went from 90% to 85% of the adjusted capacity, so
that it swells the cells in crowded gcells sooner and spreads the region's pins without
moving cells out of it. Stored routes 0, 0 and 0, first route 0, 0 and 1. The tightest
areas (95 to 98%) moved to the west pair's pin edges (x 52 to 68 um, y 74 to 77 um), where
the rows meet the north macro's halo. Kept.

Seed 1 of try C went on through detailed routing and the final report: setup +36.1 ps
(the flow's own figure, both corners loaded), no DRC markers, no antenna violations. Its
worst hold at FF in the flow's report was ``scan_in[2]`` to ``u_rate_cost.best_offset[0]``,
+10.8 ps, a shift path, with scan enable free as the flow's constraints leave it; the
sign-off holds scan enable by case analysis and times it in the shift mode.

Top with the new lane
---------------------

The top was synthesized against the try C lane's placed views (16,844 cells) and run to
global route on the same three seeds: stored routes 0, 0 and 0 tracks over, first route
0, 0 and 0, usage 13.4 to 13.6%. The top's floorplan is unchanged: the lane's outline and
pins are those of release 1.0.

Lane sign-off trial
-------------------

``signoff run signoff/fme_lane.toml`` on the routed seed 1 of try C (commit 0c77aa4,
no spare cells) gave SIGNOFF FAIL on one item only, the comparison with the committed
record: ``fail wire_length_um: 2.6976e+05, recorded as 2.8667e+05 (within 5.73e+03)``.
The wires are 5.9% shorter than release 1.0's, which a record run renews. Every other
check passed, 27 in all, equivalence, LVS, DRC, IR and the benches included. Figures
against release 1.0's lane (release run of 2d22765):

======================== ============== ==============
figure                   release 1.0    try C
======================== ============== ==============
setup at SS              +35.1 ps       +42.2 ps
hold at FF               +4.4 ps        +8.7 ps
IR drop                  0.32%          0.30%
wire length              286,670 um     269,763 um
utilization              51.0%          50.9%
DRC                      0              0
======================== ============== ==============

The worst hold paths at FF in the sign-off's functional mode (``timing/func/FF/hold.rpt``)
are of two kinds. The worst, +8.7 ps, is ``scan_in[2]`` into the first flop of its chain
through two hold buffers: the port's input delay follows the tree's arrival at the
lane's flops (0.136 ns here), so the path has only its own buffers to give hold. Then
come register-to-register paths between neighbouring flops, ``u_rate_cost.lambda[2]`` to
``u_sequencer.job_lambda[3]`` (+10.6 ps), ``u_interp_array.v1_sum[1]`` to ``v1_sum[8]`` and
``u_satd.coefficient_index[0]`` to ``[1]`` (+11.1 ps), and the port path
``win_data[122]`` to ``win_data_q[122]`` (+10.8 ps). All sit at the flow's hold repair
margin of 10 ps (``HOLD_SLACK_MARGIN``), which the repair stops at on its own
extraction; the sign-off reads them 1.3 ps either side of it. The lane's hold is
therefore set by that margin, not by the floorplan.

Seeds with the spare cells
--------------------------

Try D is try C with the spare cell script of the floorplan stage at both levels
(commits 5838bb0 to 8697b17), on the same three seeds at both levels.

===== ============================================= ========== ========== ========== ====================
try   level and spare placement                     seed 1     seed 2     seed 3     first route 1, 2, 3
===== ============================================= ========== ========== ========== ====================
D     lane, groups on the grid (8697b17)            0          2          0          2, 5, 0
D'    lane, no group in the west gap (52ac69a)      0          0          0          1, 2, 0
D'    top, with the D' lane's placed views          0          1          0          2, 1, 0
===== ============================================= ========== ========== ========== ====================

In try D the lane's grid put group ``SPARE_g4`` at (61.1, 59.0) um, in the west pair's
gap, which the plan keeps for wires, and seed 2 left two M4 edges a track over in the
read region near (104, 65) um. The script now treats a blockage held to 25% or less as
closed to spares (52ac69a); that group moved out of the gap, and the row sampling added
groups west of the pair to reach the gap's rows. The lane then has 16 groups, 512 spares
and 64 ties, 1.50% of the synthesized cells (the plan estimated 12 groups and 1.0%),
with the worst reach 27.8 um. The top has 12 groups in the spine, 192 spares and 24
ties, 1.17%, worst reach 28.8 um.

The top's seed 2 left one M7 edge a track over at (229.1, 144.8) um, where the hub opens
east towards the eastern lanes' pins, beside the spare group at (218.0, 144.0) um; that
area was already the tightest (99%) without spares. This is left open: the default seed
is clean at both levels.

The routed seed 1 of try D' (commit 52ac69a) went through ``signoff run
signoff/fme_lane.toml`` with the spares in. Again only the record comparison failed
(``fail wire_length_um: 2.7093e+05, recorded as 2.8667e+05``); the other 27 checks passed,
among them design, structure, equiv, rtl, lvs, gatesim, clocks, electrical and drc, so
none of them judged the spare cells amiss. Setup +48.0 ps at SS, hold +9.0 ps at FF, IR
drop 0.30%, utilization 51.3% (51.0% in release 1.0), 38,809 placed cells, DRC 0.

Release 1.1 ECO on the new base
-------------------------------

The top of try D' was taken to the final report on the lane's views written on that
lane sign-off run's extraction (setup +70.1 ps in the flow's own report), and the
unchanged release 1.1 ECO stage ran on it (``make eco-layout``). With no sign-off run of
this top, the stage read the flow's own extraction in place of the sign-off's for its
start figures. Its first try stopped on an error in the new spare-cell record of the
stage itself (a pin method that the database lacks), fixed in the same commit as the
except list below. The second try:

=================================== ============== ==============
figure                              release 1.1    try D'
=================================== ============== ==============
cones copied                        344 gates      334 gates
cells added with repair             414            435
cells removed by the sweep          12             9
start cells resized, moved          0, 0           0, 0
nets with new pins                  697            642
spare cells unchanged               none in base   216 of 216
=================================== ============== ==============

The nine removed gates are ``u_result_fmt._0972_`` to ``_0980_``, and no hold buffer was
removed, against three in release 1.1; ``signoff/fme_top_eco.toml`` now names these nine
under ``except``. The figures are the stage's own log lines (``eco:``), not the
sign-off's ``frozen`` and ``goals`` checks, which were not run on this base.

Top sign-off trial
------------------

``signoff run signoff/fme_top.toml`` on the same trial top (spares in, lane views on the
lane's sign-off extraction) gave SIGNOFF FAIL on two checks of 29:

* ``levels``: the lane's report says FAIL, from its record comparison above.
* ``drc``: ``rule/M4.S.2: 20 of 'Min. horizontal spacing between M4 : 40nm' at (138.87,
  247.16) in fme_top, (138.91, 247.16) in fme_top, (138.87, 245.62) in fme_top and 17
  more; stock blocks have none``. The markers lie near the die's north edge over a lane
  (the top's die is 250.56 um high).

The other 27 checks passed, the record comparison (19 of 19), equivalence, LVS, IR,
gate simulation, clocks and slack among them; the worst hold in the functional mode at
FF was +13.2 ps (``timing/func/FF/hold.rpt``).

Not run here: the ECO top's sign-off on this floorplan, the project's own checks on both
tops, and the hand-off set of release 1.2.

Cause of the M4 spacing markers
-------------------------------

The 20 markers (``drc/violations.txt`` of that run) stand in two columns, x = 138.87 to
138.91 um and 257.51 to 257.55 um, at y = 232.6 to 247.2 um. ``u_lane0`` stands at
(1.08, 130.37) um in FN and ``u_lane1`` at (233.23, 130.37) um in N, so both columns are
the same place in the lane: x = 24.32 um, y = 102.2 to 116.8 um. The deck ran on 208 of
the top's 1,040 windows and on 41 of the lane's 204, and the lane's own run did not draw
this one, so only the top saw it; the lower lanes' copies lie in windows not drawn.

Read from the lane's GDS (klayout, M4 and V4 within 0.3 um of the marker): the source
macro's west edge, its pin edge, stood at x = 24.259 um, and a pair of the lane's M5
straps had its VSS strap at 24.312 to 24.432 um, just inside that edge. The macro grid
puts a V4 array on the macro's M4 supply bars where the strap crosses them, and the
array's M4 enclosure (24.320 to 24.424 um) stood 37 nm from the M4 wires on the macro's
signal pins (ending at 24.283 um), against the rule's 40 nm. The new floorplan had put
the macro at 45% of the way to the west pair without regard to the strap grid; in
release 1.0 its edge stood elsewhere.

Fix: the source macro's west edge now stands a quarter of the strap pitch west of a
strap pair, at 22.926 um, the nearest such place to the 45% point; the nearest strap is
1.2 um inside the macro, and the extra straps outside its halo move with it (20.114 and
42.146 um). The lane's ``pdn.tcl`` now stops the floorplan if any M5 strap stands within
0.5 um of a macro's pin edge. Run on the old placement it stopped with ``pdn.tcl: an M5
strap at 24.180 um stands 0.019 um from the pin edge of u_source_store.u_sram.u_macro at
24.259 um`` (experiment clone, ``make lane-place``).

Seeds again with the macro moved (try E, the commit of this section), first route and
stored route, tracks over:

===== ============================================= ========== ========== ========== ====================
try   level                                         seed 1     seed 2     seed 3     first route 1, 2, 3
===== ============================================= ========== ========== ========== ====================
E     lane                                          0          0          0          0, 0, 0
E     top, with the E lane's placed views           0          1          0          0, 1, 2
===== ============================================= ========== ========== ========== ====================

The lane's tightest gcells are 96 to 98% of what detailed routing can fill. Seed 2 of
the lane left 140 tracks over after its first incremental route in repair
(``GRT-0752``), which its further passes cleared. The top's seed 2 again leaves one
track, now on M6 at (226.9, 142.5) um, and seed 1's tightest gcell is the same mouth of
the hub towards the eastern lanes' pins, (229.1, 144.8) um at 103%; seed 3's is (208.6,
128.8) um at 102%. That mouth stays open, as above.


Seeds on the release floorplan
------------------------------

Commit 8a50cd4 adds a second scan-out buffer at the port of every chain that ends more
than 100 um from it (run record Release 1.2, First record run), which changes the
placement, so the three seeds ran again at both levels (try F, experiment clones of
8a50cd4 with the release 1.1 lane synthesis, the top on the lane's placed views):

===== ============================================= ========== ========== ========== ====================
try   level                                         seed 1     seed 2     seed 3     first route 1, 2, 3
===== ============================================= ========== ========== ========== ====================
F     lane                                          0          0          0          0, 0, 1
F     top, with the F lane's placed views           0          0          0          0, 0, 0
===== ============================================= ========== ========== ========== ====================

Every stored route of try F is clean at both levels. The first incremental route inside
the lane's repair left 50, 101 and 14 tracks over on seeds 1 to 3 (``GRT-0752``), which
its further passes cleared. The top's tightest gcells are still at the hub's east mouth,
(229.1, 144.8) um at 104% on seed 1 and (230.3, 144.8) um at 101% on seed 2, and
(206.3, 120.8) um at 99% on seed 3: no edge is over, and the margin there is thin.
