Bideford-FME release notes
==========================

Release 1.6
-----------

Release 1.6 mends the core side's handling of a fabric reset alone in both speed grades (specification, Release 1.6: fabric reset taken as one event).
A job whose window has moved whole on the port before the reset now ends with its exact results or with code 6, where release 1.5 could end it with code 5 or return a wrong cost as good.
The function, ports, outlines, pins and cycle bounds are otherwise release 1.5's, and the lanes are unchanged.
The README names the commit it was built and signed off from, and the run record Release 1.6 gives the runs and their figures.

What changed
~~~~~~~~~~~~

* The FIFO's read side, the window writer and the job logic take a fabric reset alone from one two-flop synchronizer at one core edge; the reset synchronizer that reset the read side and the writer's stream asynchronously is gone.
* The window writer offers a complete window to the dispatcher two core cycles after its last beat, so a window that holds a beat the reset cleared is flushed before any job can take it. A job whose window is the last input to arrive is dispatched or rejected two cycles later; the workload's interval between CTU references is unchanged.
* The functional constraints bound every path from ``fabric_rst_n`` by the core period, which the two-edge offer needs.
* The 1.06 GHz top is laid out from synthesis of release 1.3's twice-patched RTL with the 1.06 GHz package, as the 1.2 GHz top is. Release 1.1's ECO and release 1.3's metal-only change are no longer made on it; their stages, configurations and patches stay in the tree and run at commit a6b4a7c.
* The top bench has a fabric race test (``make bench-fabric-race``) that asserts the fabric reset between fabric edges around a window's end, with the synchronizer's first stage resolving on time and late, and a control that must fail it.
* ``make check-dropin`` also holds both grades' abstracts to release 1.5's (``tests/cases/dropin``).

Contents
~~~~~~~~

The hand-off set of release 1.6, in ``build/handoff_1_6``, holds one folder for each grade with its own manifest, each with the top's GDS, LEF, timing models, netlist, parasitics and constraints, the lane's views, the memory list and the spare cell list.
There is no mask list, since neither top is a metal-only change.
Each manifest names releases 1.6, 1.5 (commit a6b4a7c), 1.4 (43a675c), 1.3 (53f2722), 1.2 (4ae7dc2), 1.1 (2d22765) and 1.0 (14aad51) and the grade's two sign-off runs.

Limits signed off against
~~~~~~~~~~~~~~~~~~~~~~~~~

The locked limits of ``fme_lane``, ``fme_top``, ``fme_lane_1200`` and ``fme_top_1200``, with the power goals of the 1.06 GHz grade (40.5 mW for the lane, 202.4 mW for the top) and the 1.2 GHz grade's goals on die width and height.
The limits of release 1.1's ECO and release 1.3's metal-only change do not apply, since no level is made that way.

Known limitations
~~~~~~~~~~~~~~~~~

Release 1.5's limitations stand, except those of the ECO and metal-only levels, which are no longer built. In addition:

* The race test checks the offer's margin with the first synchronizer stage forced one core edge late in simulation; the bound on the fabric reset pin that the margin needs at the gate level is held by the sign-off's timing of both tops, not by a gate-level simulation with delays.
* Both grades' new tops were judged on the signed-off placement seed alone; seeds 2 and 3 were not run for them. On seed 1 neither stores any overflow, and the 1.06 GHz top's tightest gcell is at 104% of what detailed routing can fill.
* CI took 16 min 50 s on 7a61ac2 with the machine otherwise idle, within its aim of 20 minutes, and 28 minutes on a8af019 beside the record and release runs; the fabric race test adds about 3 minutes.

Release 1.5
-----------

Release 1.5 adds a 1.2 GHz speed grade of the engine (``core_clk`` 833 ps) beside the 1.06 GHz grade, as a drop-in: the same modules, ports, outline and pin positions, the same function as the shipped release 1.4 top, and the same cycle and latency bounds (specification, Release 1.5: 1.2 GHz speed grade).
The 1.06 GHz grade is release 1.4, unchanged: its layouts are release 1.4's byte for byte.
The README names the commit it was built and signed off from, and the run record Release 1.5 gives the runs and their figures.

What changed
~~~~~~~~~~~~

* New levels ``fme_lane_1200`` and ``fme_top_1200`` with their design files and sign-off configurations, on the locked limits of the grade.
* The grade is chosen by the file list: each grade has its own ``fme_grade_pkg``. The 1.2 GHz package puts a register on the lanes' candidates at the hub, before the sum, because the spine wire and the sum did not fit one 833 ps cycle (-78.2 ps on release 1.4's layout). The merged half-to-quarter decision then takes 8 of its 9 cycles; ``quad`` and the plane read are unchanged.
* The 1.2 GHz top is release 1.3's twice-patched RTL with that package, synthesized, so release 1.1's reason codes and release 1.3's last-word flag come from synthesis, not as changes to a routed database. Its spare groups are release 1.2's.
* The lane's RTL is the same in both grades and is synthesized and laid out for 833 ps; every lane class that failed at 833 ps on release 1.4's layout (filter array, residual, rate cost, SATD tree, to -69.9 ps) closed that way, with the SLVT share rising from 3.8 to 16.1%.
* The shared functional constraints take the period and core port budgets from a grade file (``flow/constraints/grade_1200.sdc``), and both levels give back any input port buffer that timing-driven placement drops.
* ``make check-dropin`` compares the 1.2 GHz abstracts with the 1.06 GHz ones pin by pin, and ``make bench-decision-1200`` and ``bench-decision-1060`` measure each decision's latency at the top.
* The SATD gate proof has a second control, and the SRAM wrappers begin with one sentence, with the gate's reason beside it.

Contents
~~~~~~~~

The hand-off set of release 1.5, in ``build/handoff_1_5``, holds one folder for each grade with its own manifest: ``grade_1060`` with release 1.4's views and mask list, and ``grade_1200`` with the 1.2 GHz top's GDS, LEF, timing models, netlist, parasitics and constraints, the 1.2 GHz lane's views, the memory list and the spare cell list.
The 1.06 GHz manifest names releases 1.5, 1.4 (commit 43a675c), 1.3 (53f2722), 1.2 (4ae7dc2), 1.1 (2d22765) and 1.0 (14aad51) and its four sign-off runs, and the 1.2 GHz manifest its two.

Limits signed off against
~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.06 GHz grade: release 1.4's limits and goals, unchanged.
The 1.2 GHz grade: the locked limits of ``fme_lane_1200`` and ``fme_top_1200``, that is 833 ps with the 1.06 GHz grade's uncertainties, fabric clock and scan shift, core port budgets of 354, 380 and 398 ps, macros at 2.95 and 1.59 mW, the 1.06 GHz grade's cell ceilings, drop limits, routing layers and throughput goals, and goals on die width and height at release 1.4's size.

Known limitations
~~~~~~~~~~~~~~~~~

Release 1.4's limitations stand for both grades, except where the run record Release 1.5 settles them: the base top's setup loss of release 1.4 is the synthesizer's choice in the sum, and release 1.4's lane drop is a large leaf buffer at one rail end. In addition:

* The power figures of the 1.2 GHz grade (213.9 mW for the engine, 45.7 mW a lane) rest on the SRAMs' typical-only models, as release 1.4's do; the grade has no power goal.
* The stored global routes of the 1.2 GHz grade's third placement seed leave two lane gcells and one top gcell a track over; seed 1, the one signed off, has none. The top's tightest area, at the north end of the hub's east mouth, reaches 101 to 103% of what detailed routing can fill on the three seeds.
* The lane bench models the hub's pick at the 1.06 GHz time, so its ``block_cycles`` does not show the 1.2 GHz grade's added decision cycle; the decision probe on the top bench does.
* Whether the locked top cases hold a merged PU whose half-pel winner is index 8 was not checked.
* CI took 29 min 27 s on 4b894cb beside the release run and 32 min 4 s on 9a9a483 beside the record run, against its aim of 20 minutes; the 1.2 GHz levels' function checks add about 11 minutes (run record Release 1.5).

Release 1.4
-----------

Release 1.4 is release 1.3's engine, with the same function, ports, cycle counts and clock, on a new base of both levels that draws less power on the workload: 187.08 mW for the engine against release 1.3's 224.95 mW (17% less), and 39.87 mW for each lane against 44.12 mW (specification, Release 1.4: power recovery).
Release 1.1's ECO and release 1.3's metal-only change are made again by their own stages on the new base top.
The README names the commit it was built and signed off from, and the run record Release 1.4 gives the runs and their figures.

What changed
~~~~~~~~~~~~

* Every SRAM macro is clocked through a clock gate on its own enable, so it gets a clock edge only in the cycles that read or write it and in every cycle of scan shift. The flow hangs each gate on a leaf buffer's input net of the register tree after the tree is built, where release 1.3 hung a copy of the leaf buffer.
* The SATD tree's block, row and coefficient registers (528 flops a lane) take their clock through three new gates, open while a block enters the stage and in the cycle after it. Every register holds the value of release 1.3's ungated unit in every cycle, which ``make mutant-formal`` proves.
* The lane's outline is held at release 1.3's, so the top's outline and pins, and both levels' abstracts, keep release 1.3's sizes and pins; the new netlist alone would have given a lane 0.2 um narrower and 0.3 um lower. No other RTL, constraint, floorplan, grid, spare-cell, scan or routing script changed.
* Power goals stand in the project's sign-off configurations: 40.5 mW for the lane and 202.4 mW for each top level.

Contents
~~~~~~~~

The hand-off set of release 1.4, in ``build/handoff_1_4``, holds the top's GDS, LEF, timing models, netlist and parasitics with the constraints (the changed top of release 1.3's stage, on the new base), the lane's views, the memory list, the spare cell list with the used spare marked, and the list of masks that the metal-only change alters. Its manifest names releases 1.4, 1.3 (commit 53f2722), 1.2 (4ae7dc2), 1.1 (2d22765) and 1.0 (14aad51) and the four sign-off runs.
``make signoff`` no longer writes the 1.2 and 1.3 sets; those releases are built from their own commits.

Limits signed off against
~~~~~~~~~~~~~~~~~~~~~~~~~

The limits of release 1.2 below, unchanged, with release 1.1's and 1.3's goals and the two power goals.

Known limitations
~~~~~~~~~~~~~~~~~

Release 1.3's limitations stand, except where noted in the run record Release 1.4. In addition:

* Nearly all of the saving is the SRAM models' charge on idle clock edges, which the kit's typical-only Liberty models make whatever ``ce_in`` is. A compiled SRAM that gates its own clock spends little on those edges, so the power figures are estimates that rest on those models, and in silicon the release would save much less (the SATD gates, at most about 1.7 mW over the engine, and the macro clock wires). The specification's fixed figures (2.6 and 1.4 mW for each macro at full access) are counted at full access as before.
* The macros' simulation model no longer shows unknown read data after an idle edge, since a gated macro gets none. The last beat of each footprint row at ``c0`` = 40 takes macro 0's half, which the lane never uses, as the samples of its last read.
* The SATD gate proof has one control; a second one, closing the block gate a cycle early where a group of two follows a group of three, was not written.
* The lane's stored global route on placement seed 2 leaves one M4 gcell a track over, at (52.2, 76.1) um, as release 1.2's seed 2 did elsewhere; seed 1, the one signed off, has none. The top's tightest gcells, at the north end of the hub's east mouth, reach 103% of what detailed routing can fill on seed 1 (release 1.2: 98%), and the top routed clean.
* The base top's setup at SS is +31.8 ps (release 1.3: +77.7 ps), on a path that the change does not touch; it was not compared path by path. The lane's IR drop rose from 0.30 to 0.36% at lower power, within its 0.7%, and was not traced.
* Release 1.3's change uses spare group 7 on the new base, and its data net runs 108 um (release 1.3: 63 um); the new path keeps +446.2 ps of setup at SS and +96.9 ps of hold at FF.

Release 1.3
-----------

Release 1.3 sets bit 62 of every result word on the last word of each job, so that a host can frame a job's results without counting its PUs by mode.
It is a metal-only change on the signed-off release 1.2 ECO top: one spare ``NOR2x1`` drives the data input of the existing register of ``res_data[62]``, and the five nets whose pins change are rerouted on M2 to M4 (specification, Release 1.3).
The frozen RTL and release 1.1's patches are unchanged, and the change's RTL, model and bench patches are in ``eco/last_word``.
The README names the commit it was built and signed off from, and the run record Release 1.3 gives the runs and their figures.

What changed
~~~~~~~~~~~~

* Bit 62 is one on a job's last word, good or error, the single error word of a reserved-mode job included, and zero on every other word. It stays with its word while ``res_ready`` is low and is zero out of reset. Every other bit is as in release 1.2.
* The layout keeps every cell, its place and master, the clock tree and every scan chain. The masks V1 to M4 change in one window of the top; the lane is release 1.2's.
* Sign-off has a fourth level, ``fme_top_metal``, whose ``[frozen]`` table starts from the release 1.2 ECO top's final DEF and keeps ports, pins, pin order, outline, base layers, clock tree, M1 and V4 to M9, with goals of no cell added, removed, resized or moved and five nets rerouted.

Contents
~~~~~~~~

The hand-off set of release 1.3, in ``build/handoff_1_3``, holds the changed top's GDS, LEF, timing models, netlist and parasitics with the constraints, the lane's release 1.2 views, the memory list, the spare cell list with the used spare marked, and the changed-mask list ``masks.csv``. Its manifest names releases 1.3, 1.2 (commit 4ae7dc2), 1.1 (2d22765) and 1.0 (14aad51) and the four sign-off runs.
``make signoff`` still writes release 1.2's set into ``build/handoff`` first.
Release 1.2 is built from its own commit: ``git checkout 4ae7dc2``, then ``make -j2 signoff`` from an empty build.

Limits signed off against
~~~~~~~~~~~~~~~~~~~~~~~~~

The limits of release 1.2 below, unchanged, with the change's own goals.

Known limitations
~~~~~~~~~~~~~~~~~

Release 1.2's limitations below stand, except that a metal-only change has now been made and its ``[frozen]`` keeps have run. In addition:

* The sign-off's ``frozen`` check counts every V1 cut with M1. The four nets whose V1 cuts changed are listed under ``except`` with the reason that each cut's M1 enclosure lies inside a cell pin, and the mask comparison found M1 unchanged (run record Release 1.3).
* The new path into bit 62 is tested by the benches and the gate-level simulation, not by scan, since scan is tested by shifting alone.
* Antennas are not judged: ASAP7's LEFs hold no antenna rules.
* A core reset in the middle of a job drops the rest of its words, as in every release, so such a job has no flagged word.

Release 1.2
-----------

Release 1.2 is the engine of release 1.1 on new base layouts of both levels, with spare cells for later metal-only changes.
The RTL is at its freeze, and release 1.1's change is made again as the same ECO (the patches in ``eco/``, the ECO stage and the goals of ``signoff/fme_top_eco.toml``) on the new routed top.
The function, the ports, the pins, both outlines and the constraints are those of release 1.1.
The README names the commit it was built and signed off from, and the run record Release 1.2 gives the runs and their figures.

What changed
~~~~~~~~~~~~

* The lane's floorplan: the four plane macros stand as two columns against the north and south edges with their pins facing a 75 um read region, which holds the plane store's registers, the filter array, the residual unit and the footprint rows, so that no read word crosses a macro or funnels through one gap (specification, Release 1.2, Lane floorplan).
  The source macro's pin edge stands a quarter of the strap pitch from the lane's M5 straps, and a scan chain that ends more than 100 um from its port has a second buffer at the port.
* Every scan input at both levels enters through a buffer beside its port, kept from repair with the port's net: a new ``BUFx4f`` in the lane, and at the top the input port buffer that the port already had, behind which the chain now starts. The lane's timing views give the scan inputs the pin of one buffer, and the top's timing model is within 0.13 ps of flat timing on them (specification, Release 1.2, Lane floorplan). A first release of these layouts, from commit a9509ed, had no such buffers: its model was 10.3 ps off on ``scan_in[15]``, and its top chains started on the port's net beside a port buffer that drove no flop. Releases 1.0 and 1.1 have that fault at the top too: in the base top of the 2d22765 rebuild, each of the top's eight scan inputs drives its port buffer and, beside it on the port's net, the chain's first cell, up to 95 um north of the die edge.
  Global placement aims at 85% of the routing capacity.
* Spare cells at both levels, placed and fixed at the floorplan stage: 17 groups of 32 spares and 4 ties in each lane (544 spares) and 12 groups of 16 spares and 2 ties at the top (192), within 30 um of every row. Every input is tied low, outputs are open, the cells are FIXED and dont_touch, and the names start with ``SPARE_``; the spare flops are on no clock and in no chain (specification, Release 1.2, Spare cells). The hand-off's ``spares.csv`` lists them.
* A later metal-only change may alter the signal wiring on M2 and above; every cell, the M1 layer, the power grid, the macros, the ports and the clock tree's cells stay (specification, Release 1.2, Metal-only change).
* The ECO on the new base adds and removes its own cells, not spares, and stops if any spare cell changes. Its ``except`` list names the gates that its sweep removes on this base.

Contents
~~~~~~~~

The hand-off set of release 1.2, in ``build/handoff``, holds the ECO top's GDS, LEF, timing models, netlist and parasitics with the constraints, the lane's views of release 1.2, the memory list and the spare cell list. Its manifest names releases 1.2, 1.1 (commit 2d22765) and 1.0 (commit 14aad51), and the sign-off runs of ``fme_lane``, the base ``fme_top`` and ``fme_top_eco``, and ``make handoff`` fails if a view differs from the file that a sign-off run read.
The top's and the lane's LEFs have the same outlines and pins as in release 1.1; their timing models, netlists, parasitics and layouts are new.

Releases 1.0 and 1.1 are built from their own commits: ``git checkout 14aad51`` (1.0) or ``git checkout 2d22765`` (1.1), then ``make -j2 signoff`` from an empty build, which writes that release's hand-off set. Commit 2d22765 was built so beside the release run of 1.2, signed off at all three levels and reproduced release 1.1's final layouts, 1.0's lane and top among them, byte for byte (run record Release 1.2).

Limits signed off against
~~~~~~~~~~~~~~~~~~~~~~~~~

The limits of releases 1.0 and 1.1 below, unchanged, with the ECO's goals of release 1.1.

Known limitations
~~~~~~~~~~~~~~~~~

Release 1.1's and 1.0's limitations below stand, except those that release 1.2 closes: the top's stored global routes now have no overflow on placement seeds 1 to 3 and the lane's none on seeds 1 and 3, the lane's hold at FF is +10.1 ps (it was +4.4 ps), and the timing model's scan arcs are within 2.3 ps (they were within 8.3 ps). In addition:

* The spare flops are not tested by scan until a change uses them, and their state is unknown in a four-state simulation.
* The lane's spares are 1.6% of its synthesized cells, against the plan's estimate of 1.0%, since the row sampling adds groups to reach every row within 30 um.
* The top's tightest global-route gcells lie at the hub's east mouth towards the eastern lanes' pins (98 to 101% of what detailed routing can fill on seeds 1 to 3 of the release, 99 to 104% before the scan input buffers), with no edge over capacity.
* No metal-only change has been made on the new base, so the ``[frozen]`` keeps planned for one (base layers and M1) have not been run.
* The sign-off's drc runs on a sample of windows (41 of 204 in the lane, 208 of 1,040 at the top). The lane's own sample missed the spacing fault at the source macro's pin edge that the top's sample found (run record Release 1.2 lane floorplan at global route); two further lane samples drawn on the record run's lane found none.
* The lane's stored global route on placement seed 2 leaves one M4 gcell one track over, at (83.2, 73.5) um on the west edge of the footprint rows; the signed-off seed 1 has none (run record Release 1.2, Release 1.1 against release 1.2).
* The lane's setup slack at SS is +30.9 ps, 4 ps less than release 1.1's, and the ECO top's +32.7 ps on the ECO's own path into the reason code, against +51.8 ps in release 1.1.

Release 1.1
-----------

Release 1.1 is release 1.0 with a reason code in every error word.
A host that reads only bit 63 of a result word sees no change, and the words of a good job are those of release 1.0 bit for bit.
The change is in the top only and was made as a placed ECO on the routed top of release 1.0, so the lane, its layout and its views are those of release 1.0.
The README names the commit it was built and signed off from, and the run record Release 1.1 gives the release run and its figures.

Change
~~~~~~

Bits 35:32 of an error word carry the job's reason code, and every error word of a job carries the same code:

==== ============================================
code cause
==== ============================================
1    reserved mode
2    integer vector with bit 0 or 1 set
3    footprint outside the window
4    MVD outside -32,768 to 32,767
5    window not 400 beats ending in ``ref_tlast``
6    fabric reset alone, the job took no window
==== ============================================

A job with several causes gets code 6 first, then 1, then the first PU in index order with a cause (the lowest of 2, 3 and 4 in it), and 5 last (specification, Window and range rules).
After a fabric reset alone the host needs to re-send only the jobs with code 6, which are exactly those that took no window.
Release 1.0 sends zero in these bits.

How it was made
~~~~~~~~~~~~~~~

The RTL, constraints and layout scripts of release 1.0 are unchanged, and ``make`` still builds its database.
The RTL, model and bench changes are patches in ``eco/``, applied to a copy under ``build/eco``.
The ECO stage (``flow/eco/eco.tcl``) takes the fan-in cones of the 21 new registers and of the three changed bits of the output register from a synthesis of the patched RTL, adds them to the routed release 1.0 top with every release cell locked and dont_touch, joins the new flops to the clock leaves and scan chains of their neighbours, repairs, routes the changed nets incrementally and puts the fill back.
Release 1.0 carries no spare cells, so the change is a placed ECO and not a metal-only one.
``signoff/fme_top_eco.toml`` signs it off against the top's limits, with a frozen table that keeps the ports, pins and their order, the outline, the placement, the clock tree and the M8 and M9 power layers, and with the ECO's own targets as goals.

Contents
~~~~~~~~

The hand-off set of release 1.1, in ``build/handoff``, holds the ECO top's GDS, LEF, timing models, netlist and parasitics with the same constraints, and the lane's views of release 1.0, which ``make handoff`` checks byte for byte against the release 1.0 set of the same build in ``build/handoff_1_0``.
The manifest names both releases.
The top's LEF is unchanged. Its timing models and netlist are new.

Limits signed off against
~~~~~~~~~~~~~~~~~~~~~~~~~

``fme_top_eco`` is judged against the top's limits of release 1.0 (table below), with these goals of its own, set in the specification before the first ECO run:

=============== =========
figure          goal
=============== =========
cells added     800
cells removed   60
cells resized   0
cells moved     0
nets rerouted   5,000
=============== =========

Known limitations
~~~~~~~~~~~~~~~~~

Release 1.0's limitations below stand for release 1.1 too. In addition:

* The copied cones repeat logic that release 1.0 already has (the decoder's footprint and MVD checks), because an ECO cannot share gates whose names differ between the two syntheses.
* The three new code registers of the decoder and formatter have a reset that no port can show, since each is written before it is read. Hand-planted mutants that drop those resets survive the bench, and no sign-off mutant fell in the new logic.
* The bench sees no dispatch cycle, so a fabric reset one to three cycles after a dispatch is covered only by the run that steps the reset over a job's window end, in which the job kept its window from the second step on.
* A job that reported code 6 after taking its window would look the same at the ports as one that took none; the bench checks the converse, that any other code means the window was sent whole.

Release 1.0
-----------

Release 1.0 is the engine at a filter width of 8 samples a cycle, with the RTL frozen at
commit 6f829e3. It was built and signed off from commit 14aad51: ``make -j2 signoff
SIGNOFF_RELEASE=--release`` from an empty build gave SIGNOFF PASS for both levels under the
release bars, after the record run of commit dd0cdd0, and the own checks, the
withdrawn-macro check and the hand-off passed. The run record Release 1.0 gives the runs
and their figures. Two earlier release runs failed: aaf2c0b on the top's hold at FF by
7.3 ps on ``cmd_data[59]`` (run record Top hold after routing), and 5a4a787 on seven
``src_data`` ports left without a buffer (run record Stored global routes).

Contents
~~~~~~~~

* ``fme_top``, one hard macro of 396.41 x 250.56 um: the command decoder, the reference
  FIFO on ``fabric_clk``, the window store (two windows of 2 x 2 macros of 256x64), the
  crossbar, the dispatcher, the cost merge and the result formatter, and four instances of
  the lane.
* ``fme_lane``, the lane partition of 162.11 x 119.07 um, hardened once and placed four
  times: the plane store (4 macros of 256x64), the source store (1 macro of 128x64), the
  interpolation array of 8 + 8 filters, the SATD tree, rate and cost, residual and
  sequencer.
* 28 SRAM macros in all, 24 of 256x64 and 4 of 128x64, and no 256x128 macro. The memory
  list in the hand-off gives each with its bank, contents and the 256x128 bank it
  replaces.
* The hand-off views, written by ``make signoff`` into ``build/handoff`` with a manifest
  of their checksums: the top's GDS, LEF, timing models at SS, TT and FF, netlist,
  parasitics and constraints by mode; the partition abstract (the lane's LEF, timing
  models at SS, TT and FF, final netlist, parasitics and GDS); and the memory list. The
  integration notes give each view's level and use.

Limits signed off against
~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command judged both levels against the limits in ``signoff/`` with the
release bars (``--release``), among them:

=============================== ============================= =============================
limit                           ``fme_lane``                  ``fme_top``
=============================== ============================= =============================
clock period, functional        ``core_clk`` 943 ps           ``core_clk`` 943 ps,
                                                              ``fabric_clk`` 1,250 ps
clock uncertainty, hold / setup 8 / 28 ps                     8 / 28 ps core, 8 / 38 ps
                                                              fabric
static IR drop                  0.7% of the supply            1.8% of the supply
cells                           56,000                        34,000
die area                        19,400 um2                    99,800 um2
routing                         M1 to M5                      M1 to M7, supply on M8 and M9
port budgets                    the constraints' 60% outside  the specification's, by
                                                              interface (400 to 560 ps)
cycles, scaled to width 16      1,600 a block                 1,600 a CTU reference
=============================== ============================= =============================

The project's own checks hold the rest of the specification's targets (flat timing,
insertion delay, scan shift, four-state reset, SLVT share, utilization, channel width,
global route, the timing model and the LEF abstracts); the run record Own checks gives
each.

Known limitations
~~~~~~~~~~~~~~~~~

* Width 16 is supported by the RTL but not built or signed off; its lane bench ran once,
  outside CI.
* The lane is 33,986 cells at synthesis, 6,000 over the plan's estimate of 28,000 (the
  specification's Area section corrects the planned size to 33,991 at width 8).
* The stored global routes have no overflow at the default placement seed, but the lane
  gave 4 and 2 tracks on seeds 2 and 3 and the top 1 track on seed 3, and the lane's first
  route, before the repairs at global route, ends 10 tracks over (run record Stored
  global routes).
* Thin hold margins: the lane's hold slack at FF is +4.4 ps in its own sign-off, and
  the engine's input hold at the ports is +12.8 ps at FF in flat timing. A core clock
  that reaches the engine earlier than the balance point by more than that breaks input
  hold (integration notes, Ports and floorplan).
* Six mutants survive the sign-off's mutant runs without a killing test; each is proved
  to change no output (five by k-induction, one by the equivalence check), and three facts
  behind those proofs are argued from the RTL and not proved (bench notes).
* The top bench misses two lines and two branches of the top (``fme_dispatcher`` line 124,
  ``fme_result_fmt`` lines 225 and 226), argued unreachable and not left out of the
  coverage.
* The SRAM timing views are typical-only, so the figures through the macros are
  estimates.
* The timing model's scan arcs differ from flat timing by up to 8.3 ps (the lanes'
  views stand for the scan paths inside the lanes); the functional arcs by up to
  0.5 ps (specification, section Timing model accuracy).
