CI placed-design gate
=====================

The first CI run on a clean clone after the routed layouts landed failed the gate on
the lane's placed database::

    FAIL supply pin scan_out_buffer_0/VDD is not on a POWER net
    FAIL supply pin scan_out_buffer_0/VSS is not on a GROUND net
    ...
    placed design check: 16 failures

The scan stitch gives each scan output a buffer of its own. It made those buffers after
the grid's global connection had run, and nothing connected their supplies before the
clock tree step, whose own connection pass joined them. The routed lane was therefore
sound, and the sign-off's grid check passed on it, but the placed database held eight
cells with open supply pins.

The stitch script now runs the global connection once its buffers are placed. The CI
steps from the flow on (flow through placement, its checks, the equivalence check,
both early sign-off runs and the withdrawn-macro check) then passed on the same clone:

======================================== ============= ==========
step                                     before        after
======================================== ============= ==========
placed design check                      16 failures   passed
floorplan and scan check                 not reached   passed
equivalence of the placed lane           not reached   equivalent
early sign-off, lane and top             not reached   partial, no failure
======================================== ============= ==========

The signed-off layouts were built before this change. Their supply connections come from
the later passes and do not change, but they have not been rebuilt with the new script.

Spare cells
-----------

Release 1.2 adds spare cells to both levels (Bideford-FME specification, Release 1.2,
Spare cells). The placed design check now holds them to that plan:

* the group count is at least the number of grid points with a row within 10 um, and
  every row, sampled every 2 um, lies within ``SPARE_REACH`` (30 um) of a group's centre
* each group holds exactly the mix that ``SPARE_MIX`` names (full in the lane, half at
  the top) and its ties, and no group spreads over more than two rows
* every spare input is on a net that a single tie of its own group drives, every tie net
  reaches only its group's spares, the ties share the inputs evenly, and every spare
  output is open
* names follow ``SPARE_g<group>_<type>_<n>`` and ``SPARE_g<group>_tie<n>``, each type
  matches its master, and every spare and tie is FIRM or LOCKED and dont_touch, as are
  the tie nets

We first ran the checks on the lane placed with spares on the release 1.1 floorplan
(``make lane-place``, then ``make lane-check``). Both failed on the spare flops::

    FAIL timing setup: There are 24 unclocked register/latch pins.
    placed design check: 1 failures

    FAIL 24 scan flops sit in no chain
    floorplan and scan check of fme_lane: 1 misses

The spare flops are unclocked on purpose. Their clock and scan pins stay on a tie until a
change uses them, because a flop that the tree builder may not touch would stop it. The
timing setup check now reads the pins that each warning lists and drops a warning only
when every pin is a ``SPARE_`` pin. The floorplan and scan check took every SDFH for a
functional scan flop, and now leaves the spares out of the scan set. A chain that reaches
a spare still fails as a flop outside that set.

We then made two broken copies of the good lane database in the layout tool, under
``build/``: one with group ``SPARE_g5`` removed with its tie nets, and one with input B
of ``SPARE_g3_NAND2x1_0`` taken off its tie net. The check failed on each::

    $ make lane-check LANE_CHECK_STAGE=3_place_no_group
    FAIL spares: 11 groups, fewer than the 12 grid points with rows
    FAIL spares: the row at (59.0, 57.1) um is 36.6 um from the nearest group, over 30 um
    placed design check: 2 failures

    $ make lane-check LANE_CHECK_STAGE=3_place_open_input
    FAIL spares: input SPARE_g3_NAND2x1_0/B is open
    placed design check: 1 failures

=================================== ======================= ===================================
lane database                       before the fixes        after
=================================== ======================= ===================================
placed with spares                  1 failure in each check passed, 12 groups, reach 29.3 um
one group removed                   not run                 2 failures
one spare input open                not run                 1 failure
release 1.1, without spares         passed                  2 failures (no groups, no reach)
=================================== ======================= ===================================

The top placed with spares passes the placed design check (12 groups, reach 28.8 um).
Its floorplan and scan check still fails on its M8 supply pins (``FAIL supply pin VDD on
M8, not M9``), which the release 1.1 database fails alike, so that miss is not the spares'.
Neither level was taken past placement with spares here.
