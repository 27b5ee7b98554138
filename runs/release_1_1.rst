Release 1.1
===========

Runs
----

============ ============================================ ================================ ========
commit       command                                      result                           time
============ ============================================ ================================ ========
50d398c,     ``make -j2 signoff SIGNOFF_RECORD=--record``  SIGNOFF PASS for ``fme_lane``    RECTIME
240a7e9      to the top's sign-off; then, on 240a7e9 in   and ``fme_top``; the ECO, its
             the same build, the rest of ``make           sign-off (SIGNOFF PASS for
             signoff``'s steps (below)                    ``fme_top_eco``), the own checks
                                                          on both tops and the hand-off
                                                          pass
RELCOMMIT    ``make -j2 signoff SIGNOFF_RELEASE=--release`` RELRESULT                       RELTIME
============ ============================================ ================================ ========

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
