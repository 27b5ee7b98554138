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
