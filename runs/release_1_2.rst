Release 1.2
===========

Release 1.2 is the base-layer respin of both levels with spare cells (specification,
Release 1.2), with release 1.1's ECO made again on the new base top. Every run below
is ``make -j2 signoff`` on a clean clone of the commit named, with an empty build, but
where the table says that it ran on in an earlier run's build.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 40 36 10

   * - commit
     - command
     - result
     - time
   * - 551b40c
     - ``make -j2 signoff SIGNOFF_RECORD=--record``
     - SIGNOFF PASS for ``fme_lane``; SIGNOFF FAIL for ``fme_top`` on ``electrical``
       (below); ``make`` stopped there
     - 30 min
   * - 8a50cd4, then bb52ba4 and a9509ed
     - ``make -j2 signoff SIGNOFF_RECORD=--record`` up to the ECO top's sign-off, then
       the rest of its steps on the later commits in the same build (below)
     - SIGNOFF PASS for ``fme_lane``, ``fme_top`` and ``fme_top_eco``; own checks on both
       tops pass but the timing model at SS (below); hand-off and withdrawn-macro check
       pass
     - 45 min, then 28 and 12 min
   * - a9509ed
     - ``make -j2 signoff SIGNOFF_RELEASE=--release``, then ``make checks-eco`` and
       ``make check-withdrawn handoff`` in the same build
     - SIGNOFF PASS for ``fme_lane``, ``fme_top`` and ``fme_top_eco`` under the release
       bars; own checks pass on both tops but the timing model at SS; ``make`` stopped
       after the base top's checks (exit 2), and the rest passed but that same check
     - 76 and 10 min
   * - 4098359
     - ``make -j2 signoff SIGNOFF_RECORD=--record``
     - SIGNOFF PASS for ``fme_lane``; the top's tree stage stopped on ODB-0370 (below)
     - 10 min
   * - 75d4a37
     - the same, in the same build
     - the lane's tree stage stopped on ODB-0369 (below)
     - 2 min
   * - 36c3ec6, then 7a5fd3b
     - the same, in the same build, up to the ECO top's sign-off, then the rest of its
       steps on 7a5fd3b in the same build (below)
     - SIGNOFF PASS for ``fme_lane``, ``fme_top`` and ``fme_top_eco``; every own check on
       both tops passes; hand-off and withdrawn-macro check pass
     - 39 min, then 21 min
   * - 4ae7dc2
     - ``make -j2 signoff SIGNOFF_RELEASE=--release``
     - SIGNOFF PASS for ``fme_lane``, ``fme_top`` and ``fme_top_eco`` under the release
       bars; every own check on both tops passes; hand-off and withdrawn-macro check
       pass; ``make`` exited 0
     - 65 min

First record run, 551b40c
-------------------------

The lane signed off (``SIGNOFF PASS fme_lane: 28 passed``), and so did the top's drc,
which had failed on the trial top of 52ac69a (run record Release 1.2 lane floorplan at
global route, Cause of the M4 spacing markers): ``PASS drc 3 of 3 items passed`` on the
same 208 of 1,040 windows. The top failed on one check::

    SIGNOFF FAIL fme_top (not signed off): 28 passed; failed: electrical
    fail slew/func/SS: 4 pins over; worst wire5234/A 0.3488 ns (at most 0.32), u_lane2/scan_out[3] 0.3488 ns (at most 0.32)

The four pins (``timing/func/SS/max_slew.rpt``) are ``u_lane2/scan_out[3]`` and
``u_lane3/scan_out[3]``, the two southern lanes' chain 3 outputs, and the repair buffers
``wire5234`` and ``wire5235`` that the top put on their wires to the scan ports on the
die's south edge. The lane's SS view gives ``scan_out[3]`` a 240 ps rise transition at no
load and a pin capacitance of 32.2 fF: in the lane's final DEF the chain's last buffer,
``scan_out_buffer_3``, a ``BUFx4f`` kept from repair, stood at (130.0, 70.2) um beside the
chain's last flop in the read region, and drove the wire to the pin at (0.04, 114.5) um.
In release 1.1 the same port gave 223 ps and the top passed; in the trial lane of 52ac69a
172 ps.

Fix (8a50cd4): a chain that ends more than 100 um from its port gets a second
``BUFx4f`` at the port, kept from repair like the first (``flow/scripts/scan_stitch.tcl``).
On a trial lane of that commit (experiment clone, views written on the flow's own
extraction) chains 0, 2 and 3 got one, legalized 17 to 19 um from the west edge,
and the SS view's rise transition at no load is now 12 to 56 ps on every ``scan_out``
(22.2 ps on ``scan_out[3]``); stored global route 0 tracks over, flow's setup +26.9 ps
with both corners loaded.

Beside that run, the lane's drc was drawn on two further sets of windows
(``signoff run signoff/fme_lane.toml --only drc --seed 2``, and ``--seed 3``, each 41 of
204 windows): both passed, with no judged marker.

Record run, 8a50cd4 to a9509ed
------------------------------

A clean clone of 8a50cd4 signed off the lane and the base top with the record written
(``SIGNOFF PASS fme_lane: 28 passed``, ``SIGNOFF PASS fme_top: 29 passed``). In the ECO's
sign-off ``frozen`` failed, and the run was stopped before that sign-off ended::

    fail placement: 7 changes: hold4807 (removed), hold5048 (removed), hold5053 (removed), u_result_fmt._0968_ (removed), u_result_fmt._0969_ (removed) and 2 more
    fail listed: 4 frozen.except names that match no change: u_result_fmt._0977_, u_result_fmt._0978_, u_result_fmt._0979_, u_result_fmt._0980_

The ECO stage's log gives the twelve gates that its sweep removed on this base
(``eco: 12 gates removed: hold4807 hold5048 hold5053 u_result_fmt._0970_ ...``). Read in
the base top's netlist, ``u_result_fmt._0968_`` to ``_0976_`` are three chains of an
``OA22x2``, a second gate and an ``INVx1``, and each chain ends in one of the three hold
buffers, which drive the D pins of ``u_result_fmt.res_data[32]`` to ``[34]``: the old
cones of the three changed bits, as the plan expects (design review, row 54). The trial
base had numbered the same gates ``_0972_`` to ``_0980_`` and had no hold buffer on them,
since the top's synthesis reads the lane's timing view and numbers its gates afresh for a
new lane. The except list was rewritten from the log (bb52ba4), the clone was brought to
bb52ba4, and the remaining steps ran in the same build::

    make -j1 eco-final eco-cases          (nothing to do)
    signoff run signoff/fme_top_eco.toml --out build/signoff/fme_top_eco --record
    make -j1 top-views eco-views
    make -k checks CHECK_SOURCE=signoff

The ECO top signed off (``SIGNOFF PASS fme_top_eco: 30 passed``; ``frozen 9 of 9``, ``goals
7 of 7``). Of the own checks, the scan chain trace failed at both levels::

    miss: fme_lane: 34 scan flops lie in no chain
    miss: 12 scan flops of fme_top lie in no chain

These are the spare flops, which the scan chain trace still counted as scan flops; the
placed-design check and the stitch already left them out by name (design review, row
50). Commit f6a7370 leaves them out of the trace as well and holds their CLK, SE, SI and
D on tie-low nets instead; it failed on a copy of the lane's netlist with one spare
flop's clock moved to ``core_clk`` (``miss: spare flop SPARE_g0_SDFHx1_0 has CLK on
core_clk, not on a tie-low net``). With it (a9509ed) the same build ran ``make -k checks
CHECK_SOURCE=signoff``, ``make checks-eco`` and ``make check-withdrawn handoff``: every
own check passed on both tops, scan shift included, but one::

    timing model slow: setup, scan: largest model - flat +10.30 ps at scan_in[15] rise to core_clk (model 73.52, flat 63.22 ps, u_lane1/u_interp_array.v1_sum[88]$_SDFF_PP0_/SI)
    FAIL timing model slow: 1 misses over 5 ps (10 ps on scan ports) or unmatched, over in setup scan scan_in[15] +10.3 ps

``scan_in[15]`` is chain 7 of ``u_lane1``. In the lane, ``scan_in[7]`` enters at the west
edge, (0.04, 113.6) um, and its only load is the hold buffer ``hold3766`` at (94.2, 98.0)
um, ahead of the chain's first flop in the filter array. The lane's SS view therefore
lumps the wire into the pin: 23.2 fF on ``scan_in[7]`` against 0.75 fF on a functional
input behind its port buffer, and 3 to 14 fF on the other scan inputs (release 1.1: 6.0
to 16.2 fF, largest miss 8.3 ps). A driver at the top charging 23 fF in one lump is
slower than into the distributed wire of flat timing, so the model's setup is 10.3 ps
pessimistic. The fix is the one that the scan outputs got in 8a50cd4: a buffer at the
port of every scan input whose chain starts far from it. It changes the lane's views, so
the top's synthesis and the ECO's except list with them, and needs a new record and
release run; it was not made in release 1.2 and stays open. The model at FF passed
(largest +4.71 ps, on the same port), and on the functional ports the model is within
0.50 ps.

The hand-off set passed (``PASS spare list: fme_lane 544 spares in 17 groups, fme_top 192
spares in 12 groups``; ``PASS hand-off manifest: 18 views, 8 with the checksum the
sign-off runs read``), and so did the withdrawn-macro check (``PASS: no 256x128
reference in 3 def, 10 gds, 28 lef, 6 netlist``). The record (``runs/signoff.csv``) holds
this build's rows of all three levels, committed in a9509ed.

First release run, a9509ed
--------------------------

A clean clone of a9509ed, with an empty build::

    make -j2 signoff SIGNOFF_RELEASE=--release
    SIGNOFF PASS fme_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fme_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS fme_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    PASS  record       18 of 18 items passed     (fme_lane)
    PASS  record       19 of 19 items passed     (fme_top, and again fme_top_eco)
    PASS  frozen       9 of 9 items passed       (fme_top_eco)
    PASS  goals        7 of 7 items passed       (fme_top_eco)
    FAIL timing model slow: 1 misses over 5 ps (10 ps on scan ports) or unmatched, over in setup scan scan_in[15] +10.3 ps
    make: *** [Makefile:153: signoff] Error 2

``make signoff`` runs ``make -k checks`` on the base top and stops when one fails, so the
ECO top's checks, the withdrawn-macro check and the hand-off ran next in the same build
(``make checks-eco``, then ``make check-withdrawn handoff``). ``checks-eco`` gave the same
single FAIL and 32 PASS lines; the rest passed::

    PASS: no 256x128 reference in 3 def, 10 gds, 28 lef, 6 netlist
    PASS memory list: 28 macros (4 fakeram7_128x64, 24 fakeram_256x64) written to build/handoff/memories.csv
    PASS spare list: fme_lane 544 spares in 17 groups, fme_top 192 spares in 12 groups, in build/handoff/spares.csv
    PASS hand-off manifest: 18 views, 8 with the checksum the sign-off runs read, commit a9509edb8403
    sign-off fme_lane: SIGNOFF PASS, release bars, command version 1.6d
    sign-off fme_top: SIGNOFF PASS, release bars, command version 1.6d
    sign-off fme_top_eco: SIGNOFF PASS, release bars, command version 1.6d

The final DEFs of the lane, the base top and the ECO top are byte for byte those of the
record run's build (SHA-256 compared), and every figure of the table below is the same in
both runs. One more draw of the lane's drc windows on the release build
(``--only drc --seed 4``, 41 of 204 windows) passed with no judged marker.

CI (``.ci/run`` with an empty HOME) passed on a clean clone of a9509ed in 18 min 12 s,
while the release run's top drc and the rebuild of release 1.1 below shared the machine
(load average near 40 on 15 cores).

Scan input buffers, 4098359 to 7a5fd3b
--------------------------------------

The one own check that failed on a9509ed, the top's timing model at SS on ``scan_in[15]``
(above), comes from the lane's scan inputs: nothing buffered them at the port, so the hold
cells that the tree's repair added stood on the port's own net up to 110 um into the lane,
and the lane's view lumped that wire into the pin. The fix (4098359,
``flow/scripts/scan_stitch.tcl``): once the tree is built, every scan input gets a
``BUFx4f`` beside its port, and the buffer and the port's net are kept from repair, so
that the port meets one small pin and the wire to the chain's first flop lies inside the
view. The port's other loads, cells that repair had put there after global placement,
move behind the buffer. A trial lane of 4098359 (experiment clone) reached global route
with the eight buffers legalized 1 to 10 um from the west edge, no track over in its first
and stored routes, and +23.6 ps setup in the flow's own report.

The record run of 4098359 signed off the lane (``SIGNOFF PASS fme_lane: 28 passed``) and
stopped at the top's tree::

    [ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance port_buffer2909

The top's input ports have buffers of their own, kept from repair since release 1.0
(``flow/fme_top/pre_repair.tcl``), and the new code tried to move that buffer behind its
own. Reading the release top of a9509ed for the cause showed a fault of its own: the
stitch after the tree had hung each top chain's first flop on the port's net beside that
buffer, which was left driving no flop (``port_buffer2978`` drove nothing; the others
drove only cells that repair had added). 75d4a37 keeps a port's own buffer where it has
one kept from repair and starts the chain behind it. Its run, in the same build, stopped
at the lane's tree (``[ERROR ODB-0369] Attempt to connect iterm of dont_touch instance
scan_in_buffer_0``), since the new buffer was marked dont_touch before its input was
connected; 36c3ec6 marks it after both pins are connected. A trial top of 75d4a37 on the
trial lane's placed views reached the tree with every top chain behind its port buffer
(``scan: chain 32 enters behind port_buffer3011``), and a trial lane of 36c3ec6 did with
every lane chain behind ``scan_in_buffer_0`` to ``_7``.

In the routed lane of the record run below, each ``scan_in_buffer`` drives one cell, a
hold buffer or a repair buffer ahead of the chain's first flop, and the top's own eight
chains start behind ``port_buffer2909`` to ``2916``, each the only load of its port.

Record run, 36c3ec6 to 7a5fd3b
------------------------------

The same build ran ``make -j2 signoff SIGNOFF_RECORD=--record`` on 36c3ec6: the lane from
its placement and the top from its synthesis, since both read the changed script::

    SIGNOFF PASS fme_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fme_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The ECO stage then removed nine gates on this base (``eco: 9 gates removed:
u_result_fmt._1001_ u_result_fmt._1004_ ...``), where the except list named twelve of the
earlier base. Read in the base top's netlist, ``u_result_fmt._0999_`` to ``_1007_`` are
three chains of an ``OA22x2``, an ``OA331x1`` and an ``INVx1``, whose inverters drive the D
pins of ``u_result_fmt.res_data[32]`` to ``[34]`` with no hold buffer between: the old
cones of the three changed bits again (design review, row 54), numbered afresh since the
top's synthesis read the new lane views. The ECO top's sign-off had started; it was
stopped before its ``frozen`` check, the except list was rewritten from the log
(7a5fd3b), and the rest of ``make signoff``'s steps ran on 7a5fd3b in the same build::

    signoff run signoff/fme_top_eco.toml --out build/signoff/fme_top_eco --record
    make -j1 top-views eco-views
    make -k checks CHECK_SOURCE=signoff
    make checks-eco
    make check-withdrawn handoff

::

    SIGNOFF PASS fme_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    PASS  frozen       9 of 9 items passed        (placement: frozen.except allows 9 changes)
    PASS  goals        7 of 7 items passed
    eco: 377 cells added, 21 of them flops, 3 start flops take new data
    eco: 216 spare cells unchanged

Every own check passed on the base top and on the ECO top, the timing model among them::

    PASS timing model slow: 1910 arcs within 5 ps of flat timing (10 ps on scan ports), largest -2.28 ps at clock to output min scan_out[0] min fall from core_clk, on a functional port +0.46 ps at clock to output max res_data[56] max fall from core_clk
    PASS timing model fast: 1910 arcs within 5 ps of flat timing (10 ps on scan ports), largest -3.24 ps at clock to output min scan_out[2] min fall from core_clk, on a functional port +0.37 ps at clock to output max res_data[7] max fall from core_clk
    timing model slow: setup, scan: largest model - flat +0.13 ps at scan_in[20] fall to core_clk (model -75.17, flat -75.30 ps, u_lane2/u_interp_array.h1_sum[65]$_SDFF_PP0_/SI)

The scan inputs' arcs, 10.3 ps off on a9509ed, are now within 0.13 ps. The hand-off and
the withdrawn-macro check passed (``PASS spare list: fme_lane 544 spares in 17 groups,
fme_top 192 spares in 12 groups``; ``PASS: no 256x128 reference in 3 def, 10 gds, 28 lef,
6 netlist``). This build's record rows of all three levels and its layout pictures are
committed in 4ae7dc2.

Release run, 4ae7dc2
--------------------

A clean clone of 4ae7dc2, with an empty build::

    make -j2 signoff SIGNOFF_RELEASE=--release
    SIGNOFF PASS fme_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fme_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS fme_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    PASS  record       18 of 18 items passed     (fme_lane)
    PASS  record       19 of 19 items passed     (fme_top, and again fme_top_eco)
    PASS  frozen       9 of 9 items passed       (fme_top_eco)
    PASS  goals        7 of 7 items passed       (fme_top_eco)
    PASS timing model slow: 1910 arcs within 5 ps of flat timing (10 ps on scan ports), largest -2.28 ps at clock to output min scan_out[0] min fall from core_clk, on a functional port +0.46 ps at clock to output max res_data[56] max fall from core_clk
    PASS memory list: 28 macros (4 fakeram7_128x64, 24 fakeram_256x64) written to build/handoff/memories.csv
    PASS spare list: fme_lane 544 spares in 17 groups, fme_top 192 spares in 12 groups, in build/handoff/spares.csv
    PASS hand-off manifest: 18 views, 8 with the checksum the sign-off runs read, commit 4ae7dc2c3062
    PASS: no 256x128 reference in 3 def, 10 gds, 28 lef, 6 netlist

The log holds no FAIL line, and ``make`` exited 0 after 65 minutes, the own checks of the
base top and of the ECO top included. The final DEFs of the lane, the base top and the
ECO top are byte for byte those of the record run's build (SHA-256 compared), and every
figure of the tables below is the same in both runs.

CI (``.ci/run`` with an empty HOME) passed on a clean clone of 4ae7dc2 in 11 min 15 s,
while this release run shared the machine.


Release 1.1 rebuilt from its commit
-----------------------------------

To show that releases 1.0 and 1.1 stay buildable, a clean clone of 2d22765 ran ``make -j2
signoff`` from an empty build, with the sign-off command of this machine (version 1.6d),
beside the release run of 1.2 and at a lower priority (89 min). It gave::

    SIGNOFF PASS fme_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fme_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS fme_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    PASS hand-off manifest: 17 views, 8 with the checksum the sign-off runs read, 7 equal to the earlier release's, commit 2d22765c9734
    PASS: no 256x128 reference in 3 def, 10 gds, 28 lef, 6 netlist

and ``make`` exited 0. The final DEFs of the lane, of the release 1.0 top and of the
release 1.1 ECO top, and the two LEFs of the hand-off, are byte for byte those of the
release 1.1 run (SHA-256 compared), so this one build stands for release 1.0 as well.
Release 1.0's own commit, 14aad51, was not rebuilt here.

Release 1.1 against release 1.2
-------------------------------

Sign-off figures of the two release runs, from ``report.json`` of each level (release
1.1: the release run of 2d22765; release 1.2: the release run of 4ae7dc2). The table is
written by ``python3 scripts/release_table.py --old 1.1=<1.1 build>/signoff --new
1.2=<1.2 build>/signoff``; slack is the functional mode's worst, clock latency and skew
the sign-off's ``clocks`` figures, and the ECO rows its ``frozen`` figures. Release 1.1's
lane and base top are release 1.0's.

======================= =========== ================== ==================
figure                  level       1.1                1.2
======================= =========== ================== ==================
verdict                 fme_lane    PASS, release bars PASS, release bars
verdict                 fme_top     PASS, release bars PASS, release bars
verdict                 fme_top_eco PASS, release bars PASS, release bars
setup at SS, ps         fme_lane    +35.1              +30.9
setup at SS, ps         fme_top     +70.6              +77.7
setup at SS, ps         fme_top_eco +51.8              +32.7
setup at FF, ps         fme_lane    +216.4             +190.1
setup at FF, ps         fme_top     +237.8             +232.8
setup at FF, ps         fme_top_eco +235.3             +232.9
hold at SS, ps          fme_lane    +9.7               +25.1
hold at SS, ps          fme_top     +34.4              +31.4
hold at SS, ps          fme_top_eco +34.4              +31.7
hold at FF, ps          fme_lane    +4.4               +10.1
hold at FF, ps          fme_top     +13.8              +12.6
hold at FF, ps          fme_top_eco +13.8              +12.6
static IR drop, %       fme_lane    0.32               0.30
static IR drop, %       fme_top     1.38               1.37
static IR drop, %       fme_top_eco 1.38               1.37
utilization, %          fme_lane    51.0               51.3
placed cells            fme_lane    38,288             38,713
placed cells            fme_top     22,291             21,593
cells at synthesis      fme_lane    33,986             33,986
cells at synthesis      fme_top     16,808             16,898
cells at synthesis      fme_top_eco 16,511             16,890
clock latency at SS, ps fme_lane    214.9              212.3
clock latency at SS, ps fme_top     335.1              285.0
clock latency at SS, ps fme_top_eco 335.5              285.3
clock skew, ps          fme_lane    21.1               20.4
clock skew, ps          fme_top     19.8               21.4
clock skew, ps          fme_top_eco 20.9               21.4
wire length, um         fme_lane    286,673            271,196
wire length, um         fme_top     385,354            381,523
wire length, um         fme_top_eco 389,953            387,714
DRC markers judged      fme_lane    0                  0
DRC markers judged      fme_top     0                  0
DRC markers judged      fme_top_eco 0                  0
ECO cells added         fme_top_eco 414                432
ECO cells removed       fme_top_eco 12                 9
ECO cells resized       fme_top_eco 0                  0
ECO cells moved         fme_top_eco 0                  0
ECO nets rerouted       fme_top_eco 697                710
======================= =========== ================== ==================

Report lines behind the rows that moved most (release run of 4ae7dc2)::

    setup/func/SS 0.030897 ns (at least 0), u_interp_array.v1_carry[138]$_DFF_P_/QN to u_residual.prediction[50]$_SDFF_PP0_/D      (fme_lane)
    hold/func/FF 0.010053 ns (at least 0), u_source_store.buffer[328]$_SDFFE_PP0P_/QN to u_source_store.buffer[275]$_SDFFE_PP0P_/SI   (fme_lane)
    setup/func/SS 0.077748 ns (at least 0), u_cost_merge.u_top.stage2_rate[4]$_SDFF_PP0_/QN to u_cost_merge.u_top.stage3_high[14]$_SDFF_PP0_/D   (fme_top)
    setup/func/SS 0.032739 ns (at least 0), u_cmd_decoder.word[21]$_SDFF_PP0_/QN to u_cmd_decoder.reason[3]$_SDFFE_PP0P_/D    (fme_top_eco)
    hold/func/FF 0.012615 ns (at least 0), u_ref_fifo.g_entry[6].stored[41]$_SDFF_PP0_/QN to u_ref_fifo.g_entry[6].stored[31]$_SDFF_PP0_/SI   (fme_top_eco)
    cells_added 432 (at most 800); cells_removed 9 (at most 60); cells_resized 0 (at most 0); cells_moved 0 (at most 0); nets_rerouted 710 (at most 5000)

The lane's setup path runs from the filter array to the residual unit's prediction
registers across the read region; its worst hold is a register pair of the source
store's scan path at +10.1 ps, set as before by the flow's 10 ps hold repair margin (run
record Release 1.2 lane floorplan at global route). The ECO top's setup path is the
ECO's own, from the command word into the new reason code register, 32.7 ps against
51.8 ps on release 1.0's base; the base top's worst path is in the cost merge. The top's
synthesis reads the lane's SS view, so the same frozen RTL synthesizes to 16,898 cells
against 16,808 on release 1.0's lane and 16,523 on the first release's lane (a9509ed),
and the patched top to 16,890. The top's clock latency at SS is 285.0 ps, against 319.2
ps on a9509ed's layouts.

Global route, tracks over the adjusted capacity on placement seeds 1 to 3 (seed 1 at
eight threads, 2 and 3 at four):

===== ================== ======================= ================== =======================
level release 1.1 stored release 1.1 first route release 1.2 stored release 1.2 first route
===== ================== ======================= ================== =======================
lane  0, 4, 2            10 on seed 1            0, 1, 0            0, 1, 1
top   0, 0, 1            not recorded            0, 0, 0            0, 0, 0
===== ================== ======================= ================== =======================

Release 1.1's figures are those of the release 1.0 layouts (run record Stored global
routes, on the aac37ea layouts). Release 1.2's seed 1 is the record run of 36c3ec6 (the
stored routes read by the own check, the first route from the layout log), and seeds 2
and 3 are experiment clones of 36c3ec6, each top on its own lane's placed views
(``make lane-grt``, ``make lane-views LANE_VIEW_STAGE=3_place``, ``make top-grt`` with
``-random_seed`` 2 or 3). The ECO's incremental route stores no overflow.

The lane's seed 2 leaves one gcell one track over on M4, at (83.2, 73.5) um (capacity 13,
usage 14, in ``congestion.rpt``): the west edge of the footprint rows in the read region,
where nets of the residual unit, the plane store and the footprint rows cross, with a
leaf net of the residual unit's clock among them. The tightest areas of seeds 1 and 3
are at 97% in the same middle band of the read region. Before the scan input buffers,
try F of the same floorplan gave 0, 0, 0 stored and 0, 0, 1 first (run record Release 1.2
lane floorplan at global route). The stitch script adds the buffers only after the tree,
so by the script the placement before the tree is that of try F, and the seed-2 edge comes
from what the repairs after the tree placed; this was reasoned from the script, and the
placements were not compared. It was not repaired: seed 1 is the one that goes to detailed routing, and its stored and first
routes have none. The top's tightest gcells, at the hub's east mouth, are at 98%, 101% and
100% of what detailed routing can fill on seeds 1 to 3.

Spare cells of release 1.2 by type (the hand-off's ``spares.csv``; release 1.1 has none):

============== ====== =====
type           lane   top
============== ====== =====
INVx2          68     24
BUFx2          68     24
BUFx4          34     12
NAND2x1        68     24
NOR2x1         68     24
AOI21x1        34     12
OAI21x1        34     12
AOI22x1        34     12
OAI22x1        34     12
XOR2x1         34     12
AO22x1         34     12
SDFHx1         34     12
spares         544    192
TIELOx1 ties   68     24
groups         17     12
============== ====== =====

A lane's 544 spares are 1.6% of its 34,020 cells at the floorplan stage, the top's 192
are 1.2% of 16,560, and the worst reach from a row sample to a group is 27.8 and 28.8 um
(``spares:`` lines of the floorplan logs). The ECO left all 216 spare cells and ties of
the top unchanged (``eco: 216 spare cells unchanged``).

Own checks, release 1.1 (``make checks-eco`` of 2d22765) against release 1.2
(``make checks-eco`` of the 4ae7dc2 release build, the ECO top with the lane):

===================================== =========================== ================================================
check                                 release 1.1                 release 1.2
===================================== =========================== ================================================
flat timing, setup at SS              +34.4 ps                    +30.8 ps
flat timing, hold at FF               +10.1 ps                    +10.1 ps
flat timing, port input hold at FF    +13.0 ps                    +17.7 ps
insertion delay, largest at SS        top 375.1 ps, lane 262.4 ps top 350.8 ps, lane 263.0 ps
timing model, functional / scan at SS 0.45 / 8.31 ps              0.46 / 2.28 ps (scan inputs 0.13 ps)
timing model, functional / scan at FF 0.41 / 4.97 ps              0.37 / 3.24 ps
scan chains                           8 and 40, all traced        8 and 40, all traced; 34 and 12 spare flops tied
SLVT share, lane / top / engine       4.4 / 5.2 / 4.5%            5.9 / 5.1 / 5.8%
LEF abstracts, signal pins            lane 444, top 478           lane 444, top 478
===================================== =========================== ================================================

Not run or not compared here: the first route of release 1.1's top on its seeds (not
recorded then); the ``[frozen]`` keeps planned for a metal-only change (base layers and
M1), since no such change exists yet; the sign-off's drc outside its sampled windows
(beyond the two further lane draws on the 551b40c build and the one on the release build); a scan test
of the spare flops, which stay out of the chains by the plan.
