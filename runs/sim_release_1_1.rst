Release 1.1 bench in the project's simulator
=============================================

Release 1.1 gives every error word of the top a reason code. The patches in ``eco/``
change the top's RTL, the model and ``fme_top_tb``, which gains the ``reasons`` run and
a longer fabric reset run. The sign-off ran that bench only in the open simulator, so we
ran it in the project's simulator as well, beside the three benches of release 1.0.
The runs were made on a clone whose make include for the simulator and whose sources are
those of commit bcd193c.

Runs
----

============ ======================================== ================================== ========
commit       command                                  result                             time
============ ======================================== ================================== ========
bcd193c      ``make -j1 sim`` from an empty build     33 of 33 runs pass; ``make``       25 s
                                                      exits 0
bcd193c      ``make sim-top-eco`` with one expected   11 of 12 runs pass, ``reasons``    8 s
             word of the ``reasons`` case changed     fails; ``make`` exits 2
============ ======================================== ================================== ========

The first run was made twice in a clean clone, each time from an empty ``build`` folder,
with the same results (23 s and 25 s). The times below are those of the second.

``make sim`` now has four parts: ``sim-lane``, ``sim-top``, ``sim-latency`` and the new
``sim-top-eco``. The new target takes its files from the ECO's design description
(``designs/fme_top_eco.json``), so it runs the patched RTL and bench from
``build/eco/src`` with the same memory and clock gate models as the sign-off's bench, and
the same twelve runs. It depends on ``eco-cases``, which applies the patches and writes
the patched model's cases to ``build/eco/cases`` after the model's self-test.

Setup
-----

* the project's simulator, version 2026-12-14, 3b6340a265dc (tools page)
* simulator seed 1, the make include's default, on one simulation thread and four build
  threads
* bench seed ``+seed=1`` for the ``random`` runs, as in the design descriptions
* core clock 0.943 ns from the design descriptions, fabric clock 1.25 ns in the bench
* the release 1.0 cases from ``tests/cases``, and release 1.1's as written by
  ``make eco-cases`` (model self-test PASS)

Results
-------

Every run passed. A time is that of one run, and the first run of each bench includes
its build.

======================== ================= ================= =================
top run                  release 1.0       release 1.1       case
======================== ================= ================= =================
``workload``             PASS, 0.8 s       PASS, 0.8 s       workload
``range``                PASS, 0.9 s       PASS, 0.5 s       range
``reject``               PASS, 0.5 s       PASS, 0.4 s       reject
``window_errors``        PASS, 0.5 s       PASS, 0.3 s       window_errors
``core_reset``           PASS, 0.7 s       PASS, 0.5 s       resets
``fabric_reset``         PASS, 0.7 s       PASS, 0.8 s       resets
``both_resets``          PASS, 0.7 s       PASS, 0.4 s       random
``backpressure``         PASS, 0.8 s       PASS, 0.6 s       resets
``bursty_source``        PASS, 0.9 s       PASS, 0.7 s       resets
``mv_limits``            PASS, 0.7 s       PASS, 0.6 s       mv_limits
``reasons``              (no such run)     PASS, 1.3 s       reasons
``random +seed=1``       PASS, 0.6 s       PASS, 0.5 s       random
all runs                 11 of 11, 7.8 s   12 of 12, 7.5 s
======================== ================= ================= =================

====================== ================= ====================== =================
lane run               result            latency run            result
====================== ================= ====================== =================
``workload``           PASS, 0.4 s       ``quad``               PASS, 0.2 s
``align``              PASS, 0.3 s       ``merged``             PASS, 0.1 s
``winners``            PASS, 0.3 s
``merged``             PASS, 0.2 s
``extremes``           PASS, 0.2 s
``bursty``             PASS, 0.3 s
``reset``              PASS, 0.2 s
``random +seed=1``     PASS, 0.2 s
all runs               8 of 8, 2.1 s     all runs               2 of 2, 0.3 s
====================== ================= ====================== =================

The whole ``make sim`` took 25.1 s of wall time (66.7 s of user time). The rest, beyond
the 17.7 s of the runs, went to the patches, the model's self-test and the cases.

The FIGURE lines::

    FIGURE block_cycles 2465                 (lane, workload)
    FIGURE filter_width 8                    (lane, workload)
    FIGURE bursty_block_cycles 2465          (lane, bursty)
    FIGURE ctu_cycles 2481                   (top, release 1.0 and 1.1, workload)
    FIGURE filter_width 8                    (top, release 1.0 and 1.1, workload)
    FIGURE bursty_ctu_cycles 3057            (top, release 1.0 and 1.1, bursty_source)

The release 1.1 checks of the fabric reset and reasons runs reached what the bench asks
of them::

    window end sweep: the job lost its window at the delays of mask 00000011 (delay 0 rightmost)
    after fabric resets: 12 jobs in flight returned results, 25 ended in error
    rejected window end sweep: 6 jobs kept their code, 2 ended with code 6

Against the open simulator
--------------------------

We ran the sign-off's bench of both tops in the same clone for comparison
(``signoff run signoff/fme_top_eco.toml --only bench``, and ``fme_top.toml`` likewise).
Both passed (16 of 16 and 15 of 15 items) with the same figures (``ctu_cycles`` 2481,
``bursty_ctu_cycles`` 3057, ``filter_width`` 8). Ten of the twelve release 1.1 runs print
the same lines in both simulators. Two print different traffic in lines that no check
reads:

=================== =========================================== ============ =================
run                 line                                        sign-off     this run
=================== =========================================== ============ =================
``both_resets``     second reset of both domains, at cycle      2460         2512
``both_resets``     longest interval between result groups      2629         2641
``random +seed=1``  longest interval between result groups      2644         2649
=================== =========================================== ============ =================

The release 1.0 top shows the same three differences, so release 1.1 did not bring them.
We built the bench in Verilator outside the repository with the options of
``tb/bench.mk`` and the project's models, and added a monitor of every handshake at the
ports to a copy of the bench. That build printed exactly the lines of the project's
simulator in both runs. The 24,793 monitor lines of the ``random`` run matched one for
one, and Verilator added one more sample in the time step of ``$finish``. The same build
with the sign-off's memory and clock gate models gave the same lines, and so did
Verilator's random seeds 2 and 3. The difference therefore lies in what else the
sign-off adds to its own build of the bench, while the RTL and the bench behave alike in
both simulators. We did not take it further.

A bad expected value
--------------------

We changed line 5 of ``build/eco/cases/top/reasons/res.hex``, the first error word of
the ``reasons`` case, from reason code 1 (``8400000100000000``) to code 2
(``8400000200000000``), and ran ``make sim-top-eco``. The ``reasons`` run failed and make
stopped::

    FAIL test=reasons (1.4 s, exit 1): BENCH FAIL: 8 errors
    11 passed, 1 failed
    make: *** [tools/sim.mk:50: sim-top-eco] Error 1

with the first miss in the run's log::

    ERROR cycle 3062: position 1 job 1 word 0: result 8400000100000000, expected 8400000200000000

After the file was restored the same command gave 12 passed, 0 failed. The edit was in
the build folder only and is not committed.

Not run
-------

* The synthesized or routed netlists in the project's simulator. Only the four-state
  reset check (``check-reset-known``) runs netlists there.
* Coverage and mutants, which only the sign-off's bench measures.
* Simulator seeds other than 1, and bench seeds other than 1 for the ``random`` runs.
* ``make sim`` under ``make -j``. The four parts ran one after another.
* The lane and latency benches of release 1.1, since the patches change neither bench nor
  the lane's RTL.
