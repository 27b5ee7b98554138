Integration notes
=================

Bideford-FME is delivered as one hard macro, ``fme_top``, with the four lane partitions inside it.
The engine sits beside integer search and mode decision in each encoder core and is clocked from the core's ``core_clk`` root.
The reference stream comes from the fabric on ``fabric_clk``, asynchronous to the core.

Hand-off views
--------------

``make signoff`` rebuilds both grades from a clean checkout, signs every level off, and ends by writing every view below into ``build/handoff_1_6`` (``make handoff-1-6`` writes them again from the existing databases).
``build/handoff_1_6`` holds release 1.6 in one folder for each speed grade, each with its own manifest:

* ``grade_1060``, the 1.06 GHz engine: the top views from ``fme_top`` and the partition's views from ``fme_lane``.
* ``grade_1200``, the 1.2 GHz engine: the top views from ``fme_top_1200`` and the partition's views from ``fme_lane_1200``.

Releases 1.0 to 1.5 are built from their own commits (README, Releases), and their sets are not written by this checkout; each manifest names their commits.
The engine is one hard macro, so an integrator needs the top's views alone.
The partition's views are handed off with them for flat timing of the whole engine, for LVS and for a later ECO inside a lane; the top's netlist instantiates ``fme_lane`` four times, and the lane's netlist and parasitics link under each instance.

===================================== ========= ==============================================================
view                                  level     content and use
===================================== ========= ==============================================================
``fme_top.gds``                       top       layout, the lanes and SRAMs merged in, for the chip's GDS merge
``fme_top.lef``                       top       abstract: signal pins, obstructions on every layer, supply pins
                                                on M8 and M9, for the chip's floorplan and routing
``fme_top_{slow,typical,fast}.lib``   top       timing model per corner (SS, TT, FF) for chip timing
``fme_top.v``                         top       final netlist, lanes as instances of ``fme_lane``
``fme_top.spef``                      top       parasitics of the top's own nets (the kit has one set of RC
                                                rules)
``fme_top_func.sdc``                  top       functional constraints
``fme_top_shift.sdc``                 top       scan shift constraints
``fme_lane.lef``                      partition abstract as the top's layout placed it, supply pins on M5
``fme_lane_{slow,typical,fast}.lib``  partition timing model per corner, as the top was timed with it
``fme_lane.v``                        partition final netlist, linked under each lane instance
``fme_lane.spef``                     partition parasitics, read under each lane instance
``fme_lane.gds``                      partition routed layout, merged four times into ``fme_top.gds``
``memories.csv``                      both      the rebanked memory list, from the final netlists and DEFs
``spares.csv``                        both      every spare cell of both levels with its group, type, place,
                                                orientation and tie nets, from the final DEFs
``manifest.txt``                      both      every view's SHA-256, the commit they were built from, the
                                                releases they belong to and each level's sign-off run
===================================== ========= ==============================================================

Each manifest is written last, and ``make handoff-1-6`` fails instead when a level's sign-off report (``fme_lane`` and ``fme_top`` for the 1.06 GHz folder, ``fme_lane_1200`` and ``fme_top_1200`` for the 1.2 GHz folder) is missing or gives no SIGNOFF PASS, or when a view that the sign-off run read (the GDS of both levels, the lane's LEF and timing views, the constraints) differs from the file the run's report names.
The top's LEF, timing models, netlist and parasitics are written from the same routed database as the GDS that the sign-off run read.

Release 1.1 keeps the top's ports, pins, outline and supply pins, and its LEF is release 1.0's byte for byte (release run of commit 2d22765), so the chip's floorplan needs no change.
Its timing models and netlist differ, because the ECO added 21 registers and their logic at the top, so a chip that moves from 1.0 to 1.1 takes the new top views and times again.
The lane's views are unchanged.

Release 1.6
-----------

Release 1.6 changes how the core side takes a fabric reset alone (specification, Release 1.6: fabric reset taken as one event), in both grades.

* **New top views, same floorplan.** Both grades' tops are new layouts, so a chip that moves from 1.5 to 1.6 takes each grade's top GDS, LEF, timing models, netlist and parasitics and times again. The outline, the pins and the supply pins are release 1.5's: ``make check-dropin`` holds both grades' top and lane abstracts to release 1.5's pin by pin. The lanes are unchanged.
* **Host behaviour.** The ports, handshakes and the Host restart rule are unchanged. A job whose window is the last of its inputs to arrive is dispatched two core cycles later than in release 1.5. Around a fabric reset alone a job ends with its exact results, its own code if the decoder rejected it, or code 6, never with code 5 for a window that was whole on the port; a host that re-sends exactly the jobs with code 6 recovers every job.
* **Reset timing.** The engine's functional constraints bound every path inside it from the ``fabric_rst_n`` pin by the core period (943 or 833 ps), and each folder's ``fme_top_func.sdc`` carries that bound. The pin stays asynchronous to both clocks, and the minimum reset length is unchanged.
* **The 1.06 GHz top from synthesis.** It carries release 1.1's reason codes and release 1.3's last-word flag from synthesis, like the 1.2 GHz top, so its hand-off folder has no mask list and its spare list marks no used spare. All spare groups of release 1.2 stand, unused.

Release 1.5: two speed grades
-----------------------------

Release 1.5 adds the 1.2 GHz grade beside the 1.06 GHz grade (specification, Release 1.5: 1.2 GHz speed grade).
A core built for 1.06 GHz takes ``grade_1060``, whose views are release 1.4's, and a core built for 1.2 GHz takes ``grade_1200``.

* **Same floorplan.** Both grades have the same module name, ports, outline (396.414 x 250.56 um), pin names, layers and positions, and supply pins on M8 and M9; ``make check-dropin`` compares the two top abstracts pin by pin, and the two lane abstracts likewise. A chip's floorplan therefore takes either grade's LEF, GDS and partition views without change.
* **Same function.** Both grades have release 1.3's function: release 1.1's reason codes in the error words and release 1.3's last-word flag in bit 62. The 1.06 GHz top carries them as an ECO and a metal-only change, the 1.2 GHz top from synthesis. The host sees the same results, ordering and handshakes.
* **Clock and port budgets.** ``core_clk`` is 943 ps in ``grade_1060`` and 833 ps in ``grade_1200``; ``fabric_clk``, scan shift and every uncertainty are the same. The core ports keep their share of the cycle, so the chip must give the engine these budgets outside it:

  ========= ================== ==================
  ports     1.06 GHz grade     1.2 GHz grade
  ========= ================== ==================
  ``cmd_*`` 400 ps             354 ps
  ``src_*`` 430 ps             380 ps
  ``res_*`` 450 ps             398 ps
  ``ref_*`` 560 ps of 1,250    560 ps of 1,250
  ========= ================== ==================

  Each folder's ``fme_top_func.sdc`` holds its grade's figures; the 1.2 GHz file is the grade's lines followed by the common constraints.
* **Timing models.** Each grade's models are written from its own layout and extraction and are valid only at that grade's clock. The 1.2 GHz top's models agree with flat timing within 0.50 ps on the functional ports and 2.94 ps on the scan ports (record run of 9a9a483).
* **Latency.** The 1.2 GHz engine takes one more cycle in each ``halves`` and ``whole`` decision, inside the engine; the host sees no change at its ports other than the results' timing, and the cycle counts of the workload (2,481 between CTU references at width 8) are the same.
* **Power.** On the sign-off's workload at the typical corner the 1.2 GHz engine draws an estimated 213.9 mW and each lane 45.7 mW (1.06 GHz: 187.1 and 39.9 mW), with the macros counted at 2.95 and 1.59 mW each at full access. The static IR drop is 1.41% at the top and 0.30% in a lane, within 1.8% and 0.7%. These rest on the SRAMs' typical-only models.
* **Constraints of the 1.06 GHz grade.** The 1.06 GHz grade's ``fme_top_func.sdc`` reads its figures from a grade dictionary, which the 1.2 GHz grade sets first; the constraints it applies are release 1.4's, and the 1.06 GHz layouts are release 1.4's byte for byte.

Release 1.4
-----------

Release 1.4 is release 1.3's engine at lower power, with the same function, ports, pins, outline and cycle counts (specification, Release 1.4: power recovery).
Both levels are new layouts, so a chip that moves from 1.3 to 1.4 takes every view of the set and times again; the LEF abstracts keep release 1.3's size and pins, so the chip's floorplan needs no change.

* Every SRAM is clocked through a clock gate on its own enable, and the SATD tree's data registers through three new gates. Scan shift opens every gate, as before.
* The engine draws an estimated 187.1 mW on the sign-off's workload at the typical corner (release 1.3: 224.95 mW): each lane 39.87 mW (44.12 mW) and the top's own cells and macros 27.6 mW (48.5 mW), the specification's fixed macro figures of 68.0 mW included. The static IR drop is 1.23% at the top and 0.36% in a lane.
* Release 1.3's change is made again on the new base with ``SPARE_g7_NOR2x1_1`` of the top, which ``spares.csv`` marks; release 1.3 used ``SPARE_g9_NOR2x1_0``.
* The power figures rest on the SRAMs' typical-only Liberty models, which charge the clock pin on every edge whatever the enable; nearly all of the saving is that charge on idle edges, so they are estimates, and a chip's own power analysis with its compiled macros' models will show a smaller saving. The specification's fixed figures for the drop analysis (below) are unchanged.
* Release 1.3's bit 62 and release 1.1's reason codes are as before. The metal-only change alters the masks V1 to M4 of the new base top only against that top's ECO layout; ``masks.csv`` lists them.

Release 1.3
-----------

Release 1.3 is release 1.2's ECO top with one metal-only change: bit 62 of every result word is one on the last word of each job (interface notes, Results).
At its commit (53f2722), ``make signoff`` makes it after release 1.2's hand-off and writes its set into ``build/handoff_1_3``, with the views of the table above for the changed top and release 1.2's lane views unchanged.

* A host can close a job on the word with bit 62 set, good or error word, without counting PUs by mode. The flag stays with its word while ``res_ready`` is low and is zero out of reset. A job cut short by a core reset gives no flagged word, and the host discards it as the specification's Host restart rule section says. A host that ignores bit 62 sees no change.
* The change alters the masks V1, M2, V2, M3, V3 and M4 only, within (203.3, 161.6) to (227.3, 237.4) um of the top. Every other mask, the base layers and M1 among them, is that of release 1.2. The set's ``masks.csv`` lists every GDS layer with whether it differs, from the layer-by-layer comparison of the two streams (``make check-masks``).
* The top's LEF has release 1.2's pins, shapes and obstructions; only the order of the supply pins in the file differs, since the changed database was read from DEF. Its timing models, netlist and parasitics are new: a chip that moves from 1.2 to 1.3 takes the new top views and times again. Port timing is unchanged, since the flag's register and its port buffer are those of release 1.2.
* ``spares.csv`` marks the spare that the change uses (``used`` and ``outputs`` columns), ``SPARE_g9_NOR2x1_0`` at the top, and lists the rest as free.
* The manifest names releases 1.3, 1.2 (commit 4ae7dc2), 1.1 (2d22765) and 1.0 (14aad51), and the four sign-off runs, ``fme_top_metal`` among them.

LEF abstracts
-------------

The two LEF views are abstracts of the final layouts.
Each holds the block's size, every signal pin with its layer and rectangle, an obstruction over the whole die on each routing layer that the level uses, and the supply pins VDD (USE POWER) and VSS (USE GROUND).
The table gives the pin counts of the release build of commit 14aad51 and the layers of each abstract's supply pins.

============ ====================== ==================== =====================
view         signal pins            obstructions         supply pin layers
============ ====================== ==================== =====================
``fme_top``  478 on M4 and M5       M1 to M9             M8 and M9 straps
``fme_lane`` 444 on M4              M1 to M5             M5 straps
============ ====================== ==================== =====================

The own check ``check-lef-abstract``, which ``make signoff`` runs, holds each abstract to its level's final DEF: the size to the die, each signal pin's layer, rectangle and direction to the DEF's pin, the obstructions to the wiring on each layer, and each supply rectangle to a special wire or pin shape of its net on that layer.
It passes on the release build; on the build of commit aac37ea, whose top made its supply pins on M9 alone, it failed for M8 (run record Own checks, section LEF abstracts).

Timing model accuracy
---------------------

The timing models of both levels are written by the layout tool from the routed database, one corner a session, on the sign-off run's extraction of the same layout; the top's model reads the lanes as their timing views.
The setup and hold arcs hold the SDC's derates and the clock latency at the capturing register, with the resets timed as ordinary recovery checks.
The clock-to-output and clock tree arcs carry no derate, so the timer that reads the model applies its own.
The models hold no clock uncertainty and no input driver, and they are valid for the functional mode with ``scan_en`` treated as a free input.
The integrator's drivers, loads, derates and uncertainty come on top.

The specification (section Timing model accuracy) allows 5 ps between the top's model and flat timing on the functional ports and 10 ps on the scan ports.
The own check of the timing model (``make checks-eco``, which runs it on the ECO top's views and sign-off outputs) passes at both corners on release 1.2's layouts (commit 4ae7dc2), over 1,910 arcs a corner:

====== ============================================ ============================================
corner largest difference on a functional port      largest difference on a scan port
====== ============================================ ============================================
SS     +0.46 ps, ``res_data[56]`` clock to output    -2.28 ps, ``scan_out[0]`` clock to output min
FF     +0.37 ps, ``res_data[7]`` clock to output     -3.24 ps, ``scan_out[2]`` clock to output min
====== ============================================ ============================================

The scan ports differ more because their paths run into the lanes, where the lanes' timing views stand for them; every functional port is registered in the top.
Every scan input enters each level through a buffer beside its port, so the scan inputs' arcs are within 0.13 ps; release 1.0's layouts, without those buffers, were up to 8.30 ps off (``scan_in[11]`` setup at SS).
The run records Own checks (section Timing model) and Hand-off views for release 1.0 give the figures by port group, and the earlier views, written on the layout tool's own extraction, which were up to 20 ps off.

Memories
--------

The engine holds 28 single-port SRAM macros and no 256x128 macro.
The 256x128 shape was withdrawn, and every bank that the earlier architecture had put on it now uses pairs of 256x64.

============== ============ ======== ===================================================
macro          instances    level    use
============== ============ ======== ===================================================
256x64         8            top      window store, two windows of two macro pairs
256x64         16           lane     plane store, four macros in each of four lanes
128x64         4            lane     source store, one in each lane
============== ============ ======== ===================================================

The SRAM timing views are typical-only, so the engine's timing figures through the macros are estimates.
The constraints derate the macros by 10% to allow for it.

``make handoff-1-5`` writes the memory list from the final netlists of both levels and their final DEFs.
It has one row per macro, the lanes' macros once for each lane, and stops on a macro that is missing from a netlist or a DEF, on an instance it does not know and on a line it cannot read.

============================================ =====================================================================
column                                       content
============================================ =====================================================================
``level``                                    ``fme_top``, or ``fme_lane`` with the lane instance
``instance``                                 instance path, the lane's macros under ``u_lane0`` to ``u_lane3``
``macro``                                    ``fakeram_256x64`` or ``fakeram7_128x64``
``store``, ``bank``                          window store (window A or B, pair, column), plane store (``m0`` to ``m3`` with pair and column) or source store (``s0``)
``contents``                                 the words held and their address rule, as in the specification
``addresses``                                the addresses used, from 0
``words``, ``bits``                          words used and their bits (64 a word)
``replaces``                                 the 256x128 bank that the macro stands for, if any
``x_um``, ``y_um``, ``orientation``          lower left corner and DEF orientation in its own level
``engine_x_um``, ``engine_y_um``,            the same in the engine's frame
``engine_orientation``
============================================ =====================================================================

A window pair takes each 128-bit reference beat at one address, so it is the bank that one 256x128 macro held: column 0 holds bits 63:0 and column 1 bits 127:64.
The plane store's macros pair by row as the floorplan places them (``m0`` and ``m1`` north, ``m2`` and ``m3`` south). Each pair's macros face each other, across a 24 um pin channel in releases 1.0 and 1.1 and across the lane's 80 um read region from release 1.2, and each pair stands in the place of one 256x128 bank.
Unlike a window pair, the two macros of a plane pair take separate addresses, because the words of one plane read lie in different macros.
The list stops if the two macros of a plane pair do not share a row or do not face each other.
The source store is a 128x64 and replaces no bank.

Clocks
------

``core_clk`` (943 ps) and ``fabric_clk`` (1,250 ps) enter on the north edge at the spine.
The insertion delay from the top's ``core_clk`` pin to any flop or macro clock pin is at most 590 ps, of which at most 350 ps lie inside a lane.
The encoder core's tree should present ``core_clk`` at the engine's pin so that the engine's flops balance with integer search and mode decision at the core's clock root.
The balance point is the mean arrival over all the engine's flops, the lanes' included, which the table in Ports and floorplan gives.
No path of the engine crosses ``core_clk`` and ``fabric_clk`` other than through the reference FIFO's synchronizers.

Resets and host rules
---------------------

``core_rst_n`` (west) and ``fabric_rst_n`` (north) are active low and asynchronous at the pins.
Each must be held low for at least 16 cycles of both clocks.
After every reset, power-up included, the host sends one reference beat with ``ref_tlast`` set before the first window.
The restart rules after a core reset, a fabric reset and both are given in the specification, section Clocks, resets and modes.
The host must send commands independently of the source stream, because the engine holds off a job's source until its command is taken.

Ports and floorplan
-------------------

Command, source and ``core_rst_n`` pins are spread along the west edge, results along the east edge, and the clocks, ``fabric_rst_n`` and the reference stream on the north edge at the spine.
Scan pins are on the south edge.
The port budgets are those of the specification, section Port budgets.
The engine meets them with the registers outside clocked at the balance point above, and the flat timing check of both levels judges every port path that way.
The margins below are the worst over all ports in the functional mode, from the final netlists and extracted parasitics of both levels at filter width 8 (the sign-off outputs of release 1.2's layouts, commit 4ae7dc2, the ECO top with the lanes).

================================================ ============ ============
figure                                           SS           FF
================================================ ============ ============
``core_clk`` arrival, mean over the engine flops 292.2 ps     196.4 ps
``fabric_clk`` arrival, the same                 112.7 ps     67.7 ps
input hold margin                                +38.2 ps     +17.7 ps
input setup margin                               +82.7 ps     +223.5 ps
output hold margin                               +81.2 ps     +39.0 ps
output setup margin                              +183.9 ps    +306.7 ps
================================================ ============ ============

The input hold margin is the smallest figure, on ``ref_tvalid`` at FF and on ``scan_in`` at SS.
A core tree that misses the balance point by more than that margin, early, breaks the engine's input hold.

Power
-----

The top routes signals on M1 to M7 and carries power on M8 and M9.
The engine is fed at its M9 straps, which the chip's bumps or upper grid must reach along their whole length.
The M8 straps are supply pins too; the drop figures below assume the feed at M9.
The static IR drop inside the engine is within 1.8% of the supply at the top and 0.7% inside a lane, so that the engine uses at most 2.5% of its rail in all.
For the drop analysis each 256x64 macro counts 2.6 mW and each 128x64 macro 1.4 mW at full access.

Scan
----

The engine has 40 scan chains on ``scan_in[39:0]`` and ``scan_out[39:0]``: chains ``8q`` to ``8q + 7`` run through lane ``q``, chains 32 to 37 through the top's ``core_clk`` flops, and chains 38 and 39 through its ``fabric_clk`` flops.
Scan shift runs at 100 MHz with ``scan_en`` high, and every clock gate's test enable follows ``scan_en``.

Spare cells
-----------

From release 1.2 both levels carry spare cells for metal-only changes (Bideford-FME specification, Release 1.2, Spare cells and Metal-only change). Releases 1.0 and 1.1 have none.
Every spare and its tie cells are named ``SPARE_g<group>_<type>_<n>``, so ``get_cells SPARE_*`` in a lane or in the top finds them, and ``u_lane<q>/SPARE_*`` finds those of lane ``q`` in the flat netlist.
A lane group holds four each of ``INVx2``, ``BUFx2``, ``NAND2x1`` and ``NOR2x1``, two each of ``BUFx4``, ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``, ``XOR2x1``, ``AO22x1`` and ``SDFHx1``, and four ``TIELOx1`` (all ``_ASAP7_75t_L``); a top group holds half of each.
Every input is tied low, outputs are open, and the spare flops are on no clock and in no scan chain.
The cells are placed FIXED and marked dont_touch; a change that uses one cuts its inputs from the tie nets and routes on M2 and above, and joins a flop's clock to the nearest leaf net of the tree.
The hand-off's ``spares.csv`` lists every spare of release 1.2, one row a cell, after a comment line:

=============== ======================================================================================
column          content
=============== ======================================================================================
``level``       ``fme_lane`` or ``fme_top``
``name``        the cell's name in its level, such as ``SPARE_g3_NAND2x1_0``
``under_top``   its names in the flat netlist: ``u_lane0/`` to ``u_lane3/`` before a lane's spare, the
                name alone for the top's, separated by semicolons
``group``       the group number
``type``        the cell type without its threshold suffix, such as ``NAND2x1``
``master``      the library cell
``x_um, y_um``  the cell's origin in micrometres, in the level's own coordinates (a lane's spare stands
                in each lane as the lane's placement in the top, FN, N, S or FS, turns it)
``orient``      its orientation in the level
``status``      ``FIXED`` for every spare
``inputs``      each input pin with its tie net and the tie cell that drives it, as ``A:SPARE_g3_lo0<SPARE_g3_tie0``
=============== ======================================================================================

``scripts/spare_list.py`` writes it from the final DEFs of the lane and of the ECO top, with the input and output pins from the cell LEFs, and fails instead when a level has no spare cells, a spare is not FIXED, an input is on no net or on a net that no ``SPARE_`` tie cell drives, or an output is on a net.
Release 1.2 has 544 spares and 68 ties in 17 groups in each lane and 192 spares and 24 ties in 12 groups in the top (run record Release 1.2).
In release 1.3's set the list is written with ``--used fme_top``: two more columns, ``used`` (``yes`` or ``no``) and ``outputs`` (each output pin with its net), and an input of a used spare is given as its design net, such as ``A:net4272``. It then fails instead when a used spare has an input on no net or its output on no net, on a tie net, beside another spare's output or alone on its net, or when the named level has no used spare.
