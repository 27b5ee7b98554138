Own checks
==========

These are the checks that the sign-off command does not make: flat timing across both
levels, clock insertion delay, a scan shift through every chain, a four-state reset run,
SLVT share, partition utilization, channel width, the overflow of the stored global
routes and the accuracy of the top's timing model. The absence of the 256x128 macro is
``check-withdrawn`` in the flow's make include and is not repeated here.

Each check ends on one line that starts with PASS or FAIL, and make reads that line, so
a session that stops or crashes fails. ``checks.mk`` holds the targets that use open
tools only (OpenSTA, OpenROAD, Verilator, Python). ``tools/checks.mk`` includes it, adds
the four-state run in the simulator, the DEF export and the global-route check, which
read the layout tool's databases, and runs flat timing and insertion delay in the layout tool's timer, which
reads the flat hierarchy in seconds. ``CHECK_TIMER=sta`` runs them in OpenSTA instead.

======================= ========================= ===============================================
target                  reads                     fails on
======================= ========================= ===============================================
check-flat-timing       both netlists, SPEF of    negative setup or hold slack, register to
                        each level, top SDC       register or at a top port, in either mode at
                                                  SS or FF
check-insertion-delay   the same, func SDC        a clock pin over 590 ps at the top (lanes'
                                                  flops included) or 350 ps inside the lane,
                                                  and a database without a clock tree
check-scan-shift        both netlists             a chain that does not trace from scan_in to
                                                  scan_out, a scan flop in no chain, a bit that
                                                  does not arrive intact
check-reset-known       RTL, synthesized          an X on cmd_ready, src_ready, ref_tready,
                        netlists                  res_valid, blk_ready, blk_loaded, cand_valid
                                                  or the lane's src_ready and res_valid in any
                                                  cycle after the resets
check-slvt              both DEFs                 over 32% SLVT cells in the lane, the top or
                                                  the engine (each lane counted four times)
check-utilization       lane DEF                  lane utilization outside 50% to 56%
check-channel           top DEF, lane abstract    a plain channel between lanes over 12 um
check-global-route      each level's database     a database without stored global routes, a
                        after global route        missing congestion table, any track over the
                                                  adjusted capacity (run record Stored global
                                                  routes)
check-timing-model      the top's Liberty views   a model arc more than 5 ps from flat timing
                        at SS and FF, the views'  (10 ps on the scan ports; setup, hold, clock
                        netlist and SPEF, both    to output, clock tree), a model arc without a
                        netlists and SPEFs, top   flat figure, a timed port without an arc, the
                        func SDC                  views' own configuration more than 5 ps from
                                                  the model, an unreadable Liberty line
check-lef-abstract      each level's LEF view     a SIZE other than the die, a signal pin whose
                        from the flow and its     layer, rectangle or direction differs from the
                        final DEF, the technology DEF's or that one side lacks, a routing layer
                        LEF                       of the nets or special nets without
                                                  obstructions over its wiring, VDD or VSS
                                                  missing from a supply layer (M5 in the lane, M8
                                                  and M9 at the top), a supply rectangle off the
                                                  DEF's special wires and pin shapes of its net
======================= ========================= ===============================================

``CHECK_SOURCE=signoff`` reads the final netlists, DEFs and SS and FF parasitics that the
sign-off runs wrote under ``build/signoff``. ``CHECK_SOURCE=flow`` with ``CHECK_STAGE``
reads a stage of the layout flow. The stage's DEF is then exported, with the lane
abstract stored in the top's database, and its netlists and parasitics are the flow's
own where it extracted them, or are written from the DEF with parasitics estimated from
placement.

Figures at width 8
------------------

``make signoff`` ran every target on the sign-off outputs of the width-8 release
layouts (commit d550406, both levels SIGNOFF PASS), and every one passed:

======================= ==================================================================
check                   figures
======================= ==================================================================
flat timing             func: WNS +26.6 ps at SS, +405.6 ps at FF, hold +28.1 ps at SS and
                        +8.9 ps at FF, no miss; shift passes at both corners. Ports from
                        the mean arrival over all flops (305.9 ps at SS, 206.5 ps at FF):
                        input hold +15.4 ps (SS) and +5.8 ps (FF), input setup +127.7 ps,
                        output setup +125.5 ps, output hold +34.8 ps (FF)
lane crossings          ``cand_satd`` to the merge's sum +110.7 ps, the best to the lane's
                        pick +533.4 ps at SS
insertion delay         top 363.3 ps largest, 329.2 ps mean at SS (limit 590 ps); lane
                        268.8 ps largest, 235.4 ps mean (limit 350 ps); a lane's clock pin
                        98.2 ps
scan shift              lane 8 chains of 984 to 985 flops (7,879), top 40 chains of 589 to
                        985 flops (36,903), all intact
four-state reset        no unknown control output in 400 cycles, RTL and netlists
SLVT share              lane 6.9%, top 4.6%, engine 6.6%
partition utilization   51.0% (cells 6,362 um2, macros 3,170 um2, core 18,700 um2)
channel width           10.20 um between the rows
======================= ==================================================================

The sections below give the width-16 runs and the first width-8 layout, with the bad
inputs that each check was seen to fail on.

Figures at width 16
-------------------

We ran every target on the sign-off outputs of the routed pair ("top, first route" on
"lane, scan buffers", both SIGNOFF PASS), and on the placed databases
(``3_6_place_repair_timing``) of the same flow run. All seven checks pass on the
sign-off outputs. The whole set took 6 minutes at 4 threads, of which the top's scan
bench build took 4.7.

Flat timing, register to register with the macros, propagated clocks:

======= ======== ============ ========== ============ ===============================
mode    corner   WNS (ps)     TNS (ps)   hold (ps)    worst setup path
======= ======== ============ ========== ============ ===============================
func    SS       +46.0        0          +27.1        inside ``u_lane1``, rate cost
func    FF       +423.0       0          +9.5         inside ``u_lane3``, residual
shift   SS       +9,103.0     0          +27.1        inside ``u_lane0``, rate cost
shift   FF       +9,480.0     0          +9.5         inside ``u_lane0``, residual
======= ======== ============ ========== ============ ===============================

The two lane crossings with logic on the top side, in func at SS::

    crossing func slow, cand_satd to the merge's sum: +69.4 ps,
        u_lane2/u_satd.cand_satd[2]$_SDFF_PP0_/QN -> u_cost_merge.u_top.sum_cost[22]$_SDFF_PP0_/D
    crossing func slow, best to the lane's pick: +523.6 ps,
        u_cost_merge.u_bottom.pick_valid$_SDFF_PP0_/QN -> u_lane2/pick_valid_q$_SDFF_PP0_/D

The worst hold across a lane boundary is +38.1 ps at FF, from a lane's result register
into the result formatter.

Insertion delay of ``core_clk``, late arrival with the 5% derate:

======== ======== ============= ============== =========== ======== ==========
level    corner   largest (ps)  smallest (ps)  mean (ps)   sinks    limit (ps)
======== ======== ============= ============== =========== ======== ==========
top      SS       422.7         343.5          359.6       39,496   590
top      FF       270.3         224.5          235.7       39,496   590
lane     SS       289.4         241.9          254.3       8,819    350
lane     FF       196.8         155.8          165.7       8,819    350
======== ======== ============= ============== =========== ======== ==========

The largest sink at each level is an SRAM clock pin (``u_window_store.g_macro[2]`` at
the top, ``u_plane_store.g_macro[1]`` in the lane). The top's tree reaches the driver of
each lane's clock pin at 105 ps at SS, against the 240 ps that the plan leaves it. The
lane's largest, 289.4 ps, is over the plan's 280 ps target and within its 350 ps limit.

The other checks:

======================= ========================================================== ============
check                   sign-off outputs                                           placed
======================= ========================================================== ============
scan shift              lane: 8 chains of 1,101 to 1,102 flops, 8,814 flops.       PASS
                        Top: 40 chains of 589 to 1,102 flops, 40,643 flops. Every
                        chain intact over 1,358 shift cycles (257 bits or more
                        through each)
four-state reset        0 unknown in 400 cycles after the release, lane and top,   same run
                        RTL and synthesized netlists
SLVT share              lane 4.4%, top 5.5%, engine 4.5% (10,157 of 226,254)       4.8%, 1.6%,
                                                                                   4.5%
partition utilization   50.5% (cells and taps 8,107 um2, macros 3,170 um2, core    49.2%, FAIL
                        22,323 um2)
channel width           10.20 um between the lane rows, plain. The spine between   10.20 um
                        the columns is 70.04 um and holds a window's 4 macros in
                        each row
======================= ========================================================== ============

On the placed databases flat timing fails on hold at FF (-6.8 ps, 24 endpoints, all SRAM
write data before hold repair, with ideal clocks), insertion delay fails because there is
no tree, and utilization lies 0.8 points under the band before the tree and hold
buffers. These are the expected misses of a database from before the clock tree.

Port model
----------

The integration notes ask the encoder core to balance its clock with the engine's
flops. The registers that drive and take the engine's ports then sit at the mean clock
arrival over all the engine's flops, of which the lanes hold 88% at width 8. Read flat,
with the lanes linked in, the top's SDC counts its port delays from exactly that mean,
so flat timing now judges every port path as well. The top's sign-off reads the lanes
as abstracts and counts from the mean of the top's own flops, which is not what the
encoder core will see.

On the width-16 sign-off layouts this model fails: the lanes' flops averaged 331.9 ps at
SS against 364.2 ps for the top's own, so the outside registers launched 30 ps earlier
than the top's sign-off assumed, and 23 of the registered ``src_data`` inputs missed
hold. On the width-8 layouts the lanes' flops are later than the top's (302.0 against
296.9 ps), and every input keeps its margin. The width-16 column reads the sign-off
outputs of a9220a8, the width-8 column the flow's routed ``6_final`` of both levels
(``make check-flat-timing CHECK_STAGE=6_final``), both in func mode:

=========================================== ============================ ============================
figure                                      width 16, sign-off layouts   width 8, routed layouts
=========================================== ============================ ============================
mean flop arrival, ``core_clk``, SS / FF    335.4 / 220.7 ps             301.4 / 199.3 ps
input hold, SS                              -10.2 ps (23 misses),        +21.8 ps, ``src_data[90]``
                                            ``src_data[85]``
input hold, FF                              -6.3 ps (22 misses)          +10.7 ps, ``src_data[101]``
input setup, SS                             +167.8 ps, ``res_ready``     +72.8 ps, ``res_ready``
output setup, SS                            +126.3 ps, ``res_data``      +149.6 ps, ``res_data``
output hold, FF                             +40.8 ps                     +29.1 ps, ``scan_out[34]``
verdict                                     FAIL                         PASS in both modes at SS and FF
=========================================== ============================ ============================

On the sign-off outputs of the same width-8 layouts (``CHECK_SOURCE=signoff``), with
the sign-off's own extraction, the mean arrival is 301.6 ps at SS and 200.5 ps at FF and
the input hold +22.7 ps and +11.2 ps, and all four sessions pass. OpenSTA
(``CHECK_TIMER=sta``) gives the same mean at FF and +10.4 ps of input hold.

Timing model
------------

The hand-off carries the top's timing model, one Liberty file a corner, written by the
layout tool from the routed top with the lanes read as their timing views. The check
reads every port's tables in ``fme_top_slow.lib`` and ``fme_top_fast.lib`` and compares
them with flat timing of the sign-off outputs, in func mode. Each session takes about
7 seconds in the layout tool's timer, and the whole check 14 seconds.

Before the flat comparison the check times the configuration that the model was written
from (the top's ``fme_top.v`` and ``fme_top.spef`` from the views, the lane's view of
the same corner) and reads the model's figures back from it. The first attempt was 30
to 60 ps off. The model was found to count:

* the SDC's derates in the setup and hold arcs, and none in the clock-to-output and
  clock tree arcs, which the reading timer derates itself,
* no clock uncertainty,
* no input drivers. The top's SDC sets ``set_driving_cell`` whatever
  ``FME_NO_PORT_DRIVERS`` says, but the model's tables at zero input slew equal timing
  without drivers. With them the timer adds 4 ps at ``core_clk`` and 17 ps at
  ``cmd_valid``,
* ``scan_en`` free, as the layout flow leaves it (``FME_SCAN_EN_FREE``), so that it has
  setup and hold arcs to both clocks,
* the resets' setup as an ordinary recovery check against the clock latency, where the
  SDC bounds them by a period without latency (296 ps apart on ``core_rst_n`` at SS),
* the rising clock edge only, and for the clock tree arcs the lanes' own tree arcs added
  at each lane's clock pin.

The check therefore reads the SDC without drivers, sets the uncertainty to zero, takes
back the inputs' setup exceptions and times the delay arcs without derates. The
operating point is zero input slew and, on an output, the model's pin capacitance (the
wire inside) plus the SDC's 4 fF. The configuration of the views then gives the model's
figures within 0.86 ps at SS and 0.56 ps at FF, which is the tables' interpolation.

``make check-timing-model CHECK_SOURCE=signoff`` at commit 67a98a4 on the views and
sign-off outputs of the release layouts of commit aac37ea fails at both corners, with
907 of 1,910 arcs over 5 ps at SS and 885 at FF. Largest difference model minus flat
by group, in ps:

=========== ========================= ========================= ============================
group       setup SS / FF             hold SS / FF              clock to output SS / FF
=========== ========================= ========================= ============================
command     +13.8 / +9.6 (cmd_data)   -13.6 / -9.8 (cmd_data)   -2.0 / -3.6 (``cmd_ready``)
source      -19.5 / -19.1             +16.5 / +16.2             -3.7 / -4.5 (``src_ready``)
            (``src_data[27]``)        (``src_data[27]``)
reference   +2.1 / +1.1 (ref_tdata)   -1.9 / -1.1 (ref_tdata)   -0.9 / -0.8 (``ref_tready``)
result      +3.2 / +2.4               -2.8 / -2.2               -16.8 / -20.7
            (``res_ready``)           (``res_ready``)           (``res_data[39]``)
reset       +7.4 / +6.3               no hold arc               none
            (``core_rst_n``)
scan        +32.0 / +16.8             -14.3 / -10.2 (scan_in)   -14.4 / -13.7
            (``scan_en``)                                       (``scan_out[37]``)
=========== ========================= ========================= ============================

The clock tree arcs of ``core_clk`` lie within -8.4 ps (SS) and -5.6 ps (FF) of the
flat arrivals. The reference group, whose paths stay on the north edge, is the only
interface within 5 ps. Every model arc was matched to a flat figure, and every port
that flat timing times has arcs in the model.

The hold errors run both ways. On ``src_data[105]``, whose flat input hold margin of
+7.9 ps at FF is the smallest of the engine, the model's hold is 7.9 ps lower than flat,
so the model shows that port about twice the margin that flat timing leaves. The lowest
model hold against flat is -13.7 ps at SS and -10.1 ps at FF, both on ``src_data``.

Cause
~~~~~

The views are written from the layout flow's extraction (``6_final.spef``), and flat
timing reads the sign-off's extraction of the same layouts. Run again with the sign-off's
top netlist and SS parasitics in place of the views' (``CHECK_MODEL_TOP_NETLIST`` and
``CHECK_MODEL_TOP_SPEF``), the views' configuration equals flat timing to 0.00 ps on
every command, source, reference, result and reset arc at both corners. What remains is
the lane's view on the scan paths that pass through the lanes: ``scan_en`` setup +14.1
ps at SS and +6.5 ps at FF, ``scan_in`` hold -8.8 and -5.2 ps, ``scan_out`` +8.8 and
+5.8 ps.

The 5 ps tolerance is not widened. Writing the top's views from the sign-off's
parasitics would remove the larger part, and the scan arcs through the lanes would
still miss. The check stays in ``checks`` and fails until the views change, so the
release layouts of aac37ea do not pass it.

Views on the sign-off's extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The views of both levels are now written on the sign-off run's SPEF of their corner, and
the top is built on the lane's new views (run record Hand-off views for release 1.0).
The scan ports have a limit of their own, 10 ps, for the reason that the specification
gives (section Timing model accuracy). On the record run of commit dd0cdd0 (``make -j2
signoff SIGNOFF_RECORD=--record`` from an empty build; the check was run after it,
because that commit's ``make signoff`` ran the checks before writing the top's views, and
failed them for the missing files), the check passes at both corners:

====== ========== ============================================= ===========================================
corner arcs       largest on a functional port                  largest on a scan port
====== ========== ============================================= ===========================================
SS     1,910      +0.45 ps, ``cmd_ready`` clock to output         +8.30 ps, ``scan_in[11]`` setup
FF     1,910      +0.41 ps, ``res_data[59]`` clock to output      +4.97 ps, ``scan_in[1]`` setup
====== ========== ============================================= ===========================================

The same planted copy as before (the setup tables of ``ref_tdata[5]`` moved by +20 ps,
``timing_model_plant.py --pin "ref_tdata[5]"``) fails on those layouts at both corners::

    FAIL timing model slow: 4 misses over 5 ps (10 ps on scan ports) or unmatched, over in setup reference ref_tdata[5] +20.0 ps
    FAIL timing model fast: 4 misses over 5 ps (10 ps on scan ports) or unmatched, over in setup reference ref_tdata[5] +20.0 ps

LEF abstracts
-------------

The LEF views that chip integration receives were held to the layouts they were written
from. The lane's abstract and the top's come from the release build of commit aac37ea
(``make -j2 signoff`` from an empty build, both levels SIGNOFF PASS), read against the
sign-off's final DEFs with ``make check-lef-abstract CHECK_SOURCE=signoff`` and
``CHECK_FLOW_BUILD``, ``CHECK_SIGNOFF_OUT`` and ``CHECK_PLATFORM`` set to that build. The
top was also read from a trial build of commit 4524686 with the top's grid script
changed to make its pins on M8 and M9 (``define_pdn_grid ... -pins {M8 M9}``), with that
trial's LEF view and routed ``6_final.def`` given as ``CHECK_TOP_VIEW_LEF`` and
``CHECK_TOP_DEF``. That change was committed later (ca6e3bc). ``CHECK_SOURCE=flow`` on the release build, with the stage DEFs
exported from ``6_final``, gave the same figures.

======= ============================ ============ ============ ======================= =======
level   layouts                      signal pins  routing      power rectangles        verdict
======= ============================ ============ ============ ======================= =======
lane    aac37ea, sign-off DEF        444          M1 to M5     204 on M5               PASS
top     aac37ea, sign-off DEF        478          M1 to M9     111, all on M9          FAIL
top     M8 and M9 pin trial, routed  478          M1 to M9     135 (24 on M8)          PASS
======= ============================ ============ ============ ======================= =======

On every layer that the nets use, the abstract's obstruction is one rectangle over the
whole die, because the views are written with ``-bloat_occupied_layers``. The release
top fails on its layout and not on the writing of its view. Its grid makes pins on M9
alone, so neither its DEF nor its LEF has a supply shape on M8::

    miss: fme_top pin VDD has no rectangle on M8 in the LEF (the DEF has 0 VDD pin shapes on M8)
    miss: fme_top pin VSS has no rectangle on M8 in the LEF (the DEF has 0 VSS pin shapes on M8)
    FAIL LEF abstract fme_top: 2 misses, 478 signal pins compared, 9 routing layers, 111 power rectangles on M8 M9

The trial top passes with the same signal pins and obstructions and 12 M8 straps of
each net added to its supply pins. ``make signoff`` fails this check until the top's
grid makes M8 pins.

The top's grid script now makes M8 and M9 pins. On the record run of commit dd0cdd0 the
check passes at both levels on the sign-off's DEFs::

    PASS LEF abstract fme_lane: 444 signal pins compared, 5 routing layers, 204 power rectangles on M5
    PASS LEF abstract fme_top: 478 signal pins compared, 9 routing layers, 135 power rectangles on M8 M9

and ``make check-lef-abstract-planted`` on the same layouts ends with ``PASS LEF abstract
planted: every copy fails``, each of the six copies failing on its fault alone.

How each was seen to fail
-------------------------

Each bad input was a copy under ``build/checks/planted``, and every one was removed
after the run. The clean inputs pass as above.

======================= ================================================= ==================================
check                   bad input                                         result
======================= ================================================= ==================================
flat timing             top func SDC with ``core_clk`` at 880 ps          WNS -17.0 ps, TNS -828.1 ps, 265
                                                                          misses at SS, FAIL
flat timing, ports      top func SDC with a -min input delay of -30 ps    input hold -8.2 ps (11 misses) at
                        on ``src_valid`` and ``src_data``                 SS and -19.3 ps (74) at FF, FAIL
insertion delay         limits cut to 400 ps and 280 ps in a copy of the  top 422.7 ps and lane 289.4 ps at
                        script                                            SS, FAIL
insertion delay         the placed databases                              FAIL, ideal clocks
scan shift              lane netlist with SE of                           chains trace, chain 1 has 121 of
                        ``u_rate_cost.best_cost[0]`` tied low             257 bits wrong, FAIL
scan shift              lane netlist with SI of ``u_satd.drain[100]``     chain 5 ends after 502 flops, 600
                        tied low                                          flops in no chain, FAIL
four-state reset        RTL with the reset of the sequencer's ``loaded``  lane RTL unknown in 400 of 400
                        flag removed                                      cycles, FAIL
four-state reset        lane netlist with that flop's D at 1'bx           lane netlist 400 of 400, FAIL
SLVT share              lane DEF with every second LVT cell made SLVT     lane 52.2%, engine 47.6%, FAIL
partition utilization   the placed lane                                   49.2%, FAIL
channel width           top DEF with the upper lanes 3 um higher          13.20 um, FAIL
timing model            copy of both models with the setup tables of      setup, reference: +21.0 ps at
                        ``ref_tdata[5]`` 20 ps higher                     ``ref_tdata[5]`` (SS), +20.6 ps
                        (``timing_model_plant.py``)                       (FF), views rebuilt +20.0 ps, FAIL
timing model            models and lane views from a missing folder       missing input, FAIL at both
                                                                          corners
LEF abstract            lane and top LEF with their first signal pin      the pin's LEF and DEF rectangles,
                        (``blk_data[0]``, ``cmd_data[0]``) one M4 track   1 miss at each level, FAIL
                        (0.048 um) north
LEF abstract            lane and top LEF without the M3 obstruction       M3 routed without obstruction,
                                                                          1 miss at each level, FAIL
LEF abstract            lane LEF without its M5 supply shapes, top LEF    VDD and VSS without a rectangle
                        without its M8 supply shapes                      on that layer, 2 misses, FAIL
======================= ================================================= ==================================

With an input missing, each script stops on its own line, for example::

    FAIL flat timing: missing input build/checks/6_final/missing.spef
    FAIL scan chains: missing input build/checks/6_final/missing.v
    FAIL channel width: missing input build/checks/6_final/missing_top.def

and make stops where a stage's database or a synthesized netlist is absent.

The LEF copies are written by ``make check-lef-abstract-planted`` (with
``scripts/checks/planted_lef.py``), which runs the check on each copy and fails if one
passes. It ran on the lane of aac37ea and the M8 and M9 pin trial of the top, whose
clean abstracts pass, and every copy failed on its planted fault alone::

    miss: fme_lane pin blk_data[0]: LEF M4 (0.000 13.392 0.084 13.416) against DEF M4 (0.000 13.344 0.084 13.368)
    miss: fme_top pin cmd_data[0]: LEF M4 (0.000 166.608 0.084 166.632) against DEF M4 (0.000 166.560 0.084 166.584)
    miss: fme_lane M3: no obstruction in the LEF, and the level routes on it over (0.036 0.949 159.417 118.253)
    miss: fme_top M3: no obstruction in the LEF, and the level routes on it over (162.864 0.043 234.054 250.493)
    miss: fme_lane pin VDD has no rectangle on M5 in the LEF (the DEF has 102 VDD pin shapes on M5)
    miss: fme_lane pin VSS has no rectangle on M5 in the LEF (the DEF has 102 VSS pin shapes on M5)
    miss: fme_top pin VDD has no rectangle on M8 in the LEF (the DEF has 12 VDD pin shapes on M8)
    miss: fme_top pin VSS has no rectangle on M8 in the LEF (the DEF has 12 VSS pin shapes on M8)

A missing LEF, a DEF cut short, a DEF without its special nets, a wiring token that the
script does not know and a LEF coordinate off the DEF's grid, each a copy made by hand
in the build folder, ended in one line, for example::

    FAIL LEF abstract fme_top: missing input /nonexistent.lef (LEF abstract)
    FAIL LEF abstract fme_top: build/scratch/nospecial.def: no SPECIALNETS
    FAIL LEF abstract fme_top: build/scratch/offgrid.lef: 396.4145 um is off the DEF's 1000 units a micron

What the planting found
-----------------------

The first scan bench passed the netlist with a tied scan enable. Its comparison index
was declared with an initial value in a static block, which Verilator evaluates once, so
no bit was ever compared. The index is now assigned in the loop, and a chain that
compares fewer bits than the pattern fails.

With the comparison working, every chain of the routed lane read as broken (about half
the bits wrong in each). The kit's sequential cell models are tables that Verilator
updates in its own order, so behind the clock tree a flop took its neighbour's new
value. The scan run now takes our models of the scan and reset flops, with non-blocking
updates, and the kit's models for the combinational cells. The chains then pass, the
tied enable fails, and the lane's bench builds in 50 seconds instead of 3 minutes. The
four-state run keeps the kit's sequential models, since their X behaviour is what it
checks.

The first flat sessions in OpenSTA crashed, because the timer frees the paths of one
search at the next. Each search is now read into plain lists at once. On the flow's
extracted ``6_final``, func at SS, OpenSTA and the layout tool's timer agree within
5 ps (WNS +45.6 and +41.2 ps, ``cand_satd`` +63.3 and +62.9 ps, largest insertion 419.1
and 419.2 ps), at 4.5 minutes and 8 seconds a session.

Weaknesses and what is not checked
----------------------------------

* The flat port model puts the encoder core's registers at the engine's mean flop
  arrival exactly. A core tree that misses that balance moves every input hold and
  output setup figure by its error.
* The lane's port constraints (60% of the period outside) do not apply in the flat run,
  which checks the sum instead.
* Insertion delay counts flop and SRAM clock pins. Clock gates are not sinks.
* The scan run is two-state and without delays, with random initial flop contents, so it
  proves the connections, the scan muxes and the gated clocks in shift, not shift timing.
* The four-state run holds the inputs idle after the reset. RTL hides an X behind an
  ``if``, so the lane's planted X did not reach the top's outputs in either the RTL or
  the netlist run, and only the lane's own run caught it. The netlist runs use the
  synthesized netlists, which carry no scan and no clock tree.
* SLVT share counts cells, not area, and leaves out taps, fillers and decaps.
* Utilization is judged for the lane. The band applies to a finished lane, so a
  database from before the tree can lie under it.
* Channel width measures the gaps between facing lanes. A gap that holds no macro
  counts as a plain channel.
* The ASAP7 kit has one set of RC rules, so the SS and FF parasitics are the same
  extraction.
* The timing model check reads the model at the views' operating point (zero input slew,
  4 fF outside). Other slews and loads are read from the same tables and are not
  compared. The pulse width and minimum period arcs of the clocks are not compared.
* The model's figures are compared in func mode only. The shift mode has no model.
* The timing model check reads the arrival and required time of a path end, which the
  layout tool's timer gives and OpenSTA does not, so ``CHECK_TIMER=sta`` stops its
  sessions and the check fails.
* An integrator's drivers and clock uncertainty come on top of the model's figures. The
  check does not judge them.
* The LEF abstract check holds the obstructions only to the bounding box of each
  layer's wiring, so it cannot show that an obstruction follows the wiring more closely.
  With the whole die obstructed it also says nothing of room for the chip's routing over
  the block. Cut and implant layers, antenna figures, pin USE beyond power and ground,
  and the GDS are not compared.
* The supply pin layers are a table in the check script, taken from the specification
  and the grid scripts, and must change with them.
