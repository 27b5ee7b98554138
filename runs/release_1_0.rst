Release 1.0
===========

Runs
----

Two runs from an empty build, each in a clean clone with nothing else in its build:

============ ======================================== ================================ ========
commit       command                                  result                           time
============ ======================================== ================================ ========
dd0cdd0      ``make -j2 signoff                       SIGNOFF PASS at both levels;     31 min
             SIGNOFF_RECORD=--record``                ``make`` failed, see below
14aad51      ``make -j2 signoff                       SIGNOFF PASS at both levels      34 min
             SIGNOFF_RELEASE=--release``              under the release bars; own
                                                      checks, withdrawn macro and
                                                      hand-off pass; ``make`` exits 0
============ ======================================== ================================ ========

The sign-off command refuses ``--release`` and ``--record`` in one run ("CI and releases
compare figures with the record; write it in a run of your own"), so the record was
written first and committed (62139e1), and the release run compared its figures with it.
Between the two commits only the order of ``make signoff``'s steps (9536566) and
documents changed.

The record run of dd0cdd0 signed off both levels, but its ``make signoff`` ran the own
checks before it had written the top's views, so ``check-timing-model`` and
``check-lef-abstract`` failed on missing files::

    FAIL timing model slow: missing input .../build/flow/top/views/fme_top_slow.lib
    FAIL LEF abstract fme_top: missing input .../build/flow/top/views/fme_top.lef (LEF abstract)

and the hand-off was not written. ``make top-views``, the two checks and ``make
check-withdrawn handoff`` were then run by hand in that build and passed. Commit 9536566
writes the top's views before the checks.

The release run's layouts are the record run's: the final DEFs and databases of both
levels and the views are equal byte for byte, the GDS files differ only in the dates of
their library and structure records, and the SPEF files in their ``*DATE`` line.

Sign-off report, release run
----------------------------

::

    SIGNOFF PASS fme_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fme_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s          (fme_lane)
    PASS  record       19 of 19 items passed, 0 s          (fme_top)

Figures from ``report.json`` of each level:

============================= ============================= =============================
figure                        ``fme_lane``                  ``fme_top``
============================= ============================= =============================
setup slack at SS             +35.1 ps                      +70.6 ps
hold slack at FF              +4.4 ps                       +13.8 ps
static IR drop                0.32%                         1.38%
DRC                           0                             0
die                           162.11 x 119.07 um,           396.41 x 250.56 um,
                              19,302 um2 (goal 19,400)      99,325 um2 (goal 99,800)
cells at synthesis            33,986 (limit 56,000)         16,808 (limit 34,000); all
                                                            levels 152,698
cycles, scaled to width 16    1,232.5 (2,465 at width 8)    1,240.5 (2,481 at width 8)
coverage, lines / branches    100 / 100%                    99.9 / 99.7%
mutants, all / control        90 / 90%                      100 / 95%
============================= ============================= =============================

The lane's layout is the layout of aac37ea: its DEF is unchanged. The top differs from
aac37ea's: it is synthesized against the lane's views on the sign-off's extraction
(16,808 cells against 16,874), and its grid makes M8 pins, which changes its clock tree
(run record Hand-off views for release 1.0). Its setup slack rose from +42.7 to +70.6 ps
and its hold slack from +13.1 to +13.8 ps.

Own checks, release run
-----------------------

::

    flat timing func slow: WNS +34.4 ps, TNS 0.0 ps, 0 setup misses, worst hold +29.6 ps, 0 hold misses (propagated clocks)
    flat timing func fast: worst input hold +12.8 ps, 0 misses, src_data[3] -> u_source_router.u_port.port_data[3]$_SDFF_PP0_/D
    insertion delay fme_top slow: largest 374.8 ps, smallest 310.4 ps, mean 326.9 ps over 35756 sinks (28 macros), limit 590 ps
    insertion delay fme_lane slow: largest 262.4 ps, smallest 221.0 ps, mean 232.4 ps over 7884 sinks (5 macros), limit 350 ps
    SLVT share engine: 7737 of 175443 cells, 4.4% (limit 32%)
    partition utilization fme_lane: 51.0% (cells 6376 um2, macros 3170 um2, core 18700 um2), band 50% to 56%
    channel width u_lane0 to u_lane2: 10.20 um between the rows, plain (limit 12 um)
    global route fme_lane (5_1_grt.odb): 0 tracks over the adjusted capacity, usage 27.72%
    global route fme_top (5_1_grt.odb): 0 tracks over the adjusted capacity, usage 13.48%
    scan shift fme_top: 40 chains, 1241 shift cycles, at least 257 bits through each, 40 chains intact
    PASS timing model slow: 1910 arcs within 5 ps of flat timing (10 ps on scan ports), largest +8.30 ps at setup scan_in[11] rise to core_clk, on a functional port +0.45 ps at clock to output max cmd_ready max rise from core_clk
    PASS timing model fast: 1910 arcs within 5 ps of flat timing (10 ps on scan ports), largest +4.97 ps at setup scan_in[1] fall to core_clk, on a functional port +0.41 ps at clock to output max res_data[59] max fall from core_clk
    PASS LEF abstract fme_lane: 444 signal pins compared, 5 routing layers, 204 power rectangles on M5
    PASS LEF abstract fme_top: 478 signal pins compared, 9 routing layers, 135 power rectangles on M8 M9
    PASS: no 256x128 reference in 2 def, 8 gds, 27 lef, 4 netlist
    PASS memory list: 28 macros (4 fakeram7_128x64, 24 fakeram_256x64) written to build/handoff/memories.csv
    PASS hand-off manifest: 17 views, 8 with the checksum the sign-off runs read, commit 14aad51cb9c3

The manifest's head::

    commit   14aad51cb9c3dc9ec4f65be24cf843d29820fc31
    sign-off fme_lane: SIGNOFF PASS, release bars, command version 1.6d, report build/signoff/fme_lane/report.json sha256 c8b4b949...
    sign-off fme_top: SIGNOFF PASS, release bars, command version 1.6d, report build/signoff/fme_top/report.json sha256 36ab3108...

CI
--

``.ci/run`` with an empty HOME on a clean clone of 14aad51 passed in 12 min 43 s. Its
latency bench gave a plane read latency of 2 cycles (bound 3) and a decision latency of 6
cycles quad and 7 merged (bound 9). On the lock commit 4524686, CI passed in 11 min 33 s.
