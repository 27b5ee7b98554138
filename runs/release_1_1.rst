Release 1.1
===========

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 40 36 10

   * - commit
     - command
     - result
     - time
   * - 50d398c, then 240a7e9
     - ``make -j2 signoff SIGNOFF_RECORD=--record`` up to the top's sign-off, then the
       rest of its steps on 240a7e9 in the same build (below)
     - SIGNOFF PASS for ``fme_lane``, ``fme_top`` and ``fme_top_eco``; own checks on both
       tops pass; the 1.1 hand-off fails (below)
     - 45 and 42 min
   * - 2d22765
     - ``make -j2 signoff SIGNOFF_RELEASE=--release``
     - SIGNOFF PASS for ``fme_lane``, ``fme_top`` and ``fme_top_eco`` under the release
       bars; every own check on both tops, the withdrawn macro and both hand-off sets pass;
       ``make`` exits 0
     - 61 min

The record run was a clean clone of 50d398c. It had signed off both release 1.0 levels
when commit fdb143e changed the ECO script (the repair held to the new logic, run record
Release 1.1 ECO stage), so it was stopped there, the clone was brought to the later
commit, whose build inputs differ from 50d398c only in that script and in the Makefile,
and the steps that follow the top's sign-off in ``make signoff`` were run in the same
build.

The first try, on a49cfa2, failed the ECO's sign-off on its bench, coverage, mutant and
gate-level runs, since ``make signoff`` had not written the patched model's cases::

    FAIL  bench        0 of 12 items passed, 135 s
    fail synth/test=workload: ... ERROR cycle 0: cannot read build/eco/cases/top/workload/index.hex

Commit 240a7e9 writes them ahead of the ECO's sign-off run, and the steps were run again
on it::

    make -j1 eco-final eco-cases
    signoff run signoff/fme_top_eco.toml --out build/signoff/fme_top_eco --record
    make -j1 top-views eco-views
    make -k checks CHECK_SOURCE=signoff
    make checks-eco
    make check-withdrawn handoff

The lane's and the top's record rows came out equal to those of dd0cdd0, so only the row
of ``fme_top_eco`` is new in ``runs/signoff.csv``. The ECO's final DEF in that build is
byte for byte the one of the ECO trial on the release 1.0 layouts of 14aad51.

The last step failed on the 1.1 hand-off::

    FAIL hand-off manifest: fme_top.gds differs from build/flow/top/results/asap7/fme_top/eco/6_final.gds
    as the fme_top_eco sign-off run read it

The stamp of the ECO's synthesis lay outside the flow's build folder, where no rule made
it, so make took it as always new and ran the ECO's synthesis, layout and GDS merge once
more within ``make handoff``. The new GDS equals the signed-off one but for its record
dates. Commit 2d22765 gives the stamp its own rule, after which a second ``make eco-final``
runs nothing, and the release run was made from that commit.

Sign-off report, release run
----------------------------

::

    SIGNOFF PASS fme_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fme_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS fme_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    PASS  frozen       9 of 9 items passed, 97 s                (fme_top_eco)
    PASS  goals        7 of 7 items passed, 0 s                 (fme_top_eco)
    PASS  record       19 of 19 items passed, 0 s               (fme_top_eco)

The ECO before and after, from ``report.json`` of ``fme_top`` and ``fme_top_eco``:

=============================== ========================= =========================
figure                          release 1.0 top           release 1.1 ECO top
=============================== ========================= =========================
cells added, removed            (start)                   414, 12 (goals 800, 60)
cells resized, moved            (start)                   0, 0 (goals 0, 0)
nets rerouted                   (start)                   697 (goal 5,000)
setup slack at SS, FF           +70.6 ps, +237.8 ps       +51.8 ps, +235.3 ps
hold slack at SS, FF            +34.4 ps, +13.8 ps        +34.4 ps, +13.8 ps
static IR drop                  1.38%                     1.38%
DRC                             0                         0
cells at synthesis              16,808                    16,511 (patched RTL)
coverage, lines and branches    99.9%, 99.7%              99.9%, 99.7%
mutants, all and control        100%, 95%                 100%, 95%
power                           226.0 mW                  226.0 mW
=============================== ========================= =========================

The worst setup path at SS of the ECO top is new: ``u_cmd_decoder.word_pu[0]`` to
``u_cmd_decoder.reason[3]``, through the copied PU checks. Hold at FF is a release 1.0
shift path, ``u_dispatcher.blk_data[63]`` to the SI pin of ``blk_data[48]``. The frozen
table kept the ports, pins, pin order, outline, placement (the 12 removed cells listed),
clock tree (the 21 added flops listed) and the M8 and M9 layers. The ECO's final DEF is
byte for byte that of the record run and of the trial on the 14aad51 layouts.

Own checks and hand-off, release run
------------------------------------

``make checks-eco`` ran every own check on the ECO top with the lane of the same build,
and all passed (62 PASS lines over both tops, no FAIL):

* flat timing: setup +34.4 ps at SS, hold +10.1 ps at FF, port input hold +13.0 ps at FF
  (``src_data[3]``); the worst input setup at SS is ``res_ready`` to
  ``u_result_fmt.current_reason[1]`` at +106.4 ps
* insertion delay: top 375.1 ps largest and 327.2 ps mean at SS, lane 262.4 ps
* scan shift: 40 of 40 chains at the top, 589 to 985 flops, 36,924 scan flops in all
* SLVT share: lane 4.4%, top 5.2%, engine 4.5%
* four-state reset on the patched RTL and the ECO's final netlist: no unknown control output
* global route: the ECO's stored incremental routes have no overflow
* timing model: functional ports within 0.45 ps at SS and 0.41 ps at FF, scan ports within
  8.31 ps and 4.97 ps
* LEF abstracts: top 478 pins, supply on M8 and M9; the top's LEF of 1.1 equals 1.0's

The 1.1 hand-off manifest::

    release  1.1: this build, the top as an ECO on the release 1.0 top
    release  1.0: commit 14aad51, whose top layout the ECO starts from and whose lane views are kept
    PASS hand-off manifest: 17 views, 8 with the checksum the sign-off runs read, 7 equal to the earlier release's

The ``--same`` comparison of the lane's views was seen to fail on a copy of the 1.0 set
with one line added to ``fme_lane.lef``.

CI (``.ci/run`` with an empty HOME) passed on a clean clone of 2d22765 in 14 min 19 s,
while this release run shared the machine.
