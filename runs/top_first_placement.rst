Top first placement
===================

The top is synthesized with the lane as a hardened block, read as the placed lane's
abstract and its slow view, and placed with the four lanes in a 2x2 array around the
70 um spine. The lane views come from the lane's placement repair, with ideal clocks, so
every top figure here rests on an abstract and is an estimate. Timing is judged at SS
for setup and FF for hold, with the scan flops, clock gates, 5% derates and
uncertainties in.

Synthesis
---------

=================== ========
unit                cells
=================== ========
u_cost_merge        4,404
u_cmd_decoder       1,914
u_window_xbar       1,809
fme_top (glue)      1,764
u_ref_fifo          1,538
u_source_router     1,283
u_window_store      1,262
u_result_fmt        931
u_window_writer     807
u_dispatcher        678
reset synchronizers 16
total               16,406
registers           5,395
=================== ========

SLVT holds under 2% of the cells after synthesis and 5.6% after placement repair, which
left about 19,000 standard cells before the clock tree and hold repair. The plan expects
17,000 cells and about 3,000 hold buffers.

Failing paths
-------------

The first run gave the scan ports 60% of the period outside, as for the functional
ports. The lanes' scan outputs then missed across the die::

    u_lane1 -> scan_out[9]     -79.73 ps
    u_lane0 -> scan_out[1]     -77.59 ps

Functional mode holds ``scan_en`` low, so these ports carry no data there. Their budget
is now 10% of the period outside, and shift mode keeps 60% of its 10 ns.

The worst functional path, before and after that change, starts at the result port::

    res_ready (450 ps outside) -> u_result_fmt.queue_count[2]   -50.78 ps, later -42.78 ps

It runs 30 ps of port wire and 12 to 13 cells (INV, AO21, buffers, OR2, AO32, three FA,
AND2). ``res_ready`` feeds the queue count's adder in the same cycle. Placement repair
closes it, but it is the top's most fragile path.

Results
-------

==================== =========== =========== =========== ===========
run                  WNS (ps)    TNS (ps)    hold (ps)   stage
==================== =========== =========== =========== ===========
first, placed        -81.2       -1,167      not kept    3_place
first, repaired      -79.7       -533        +5.6        3_6
last, placed         -42.8       -265        -9.7        3_place
last, repaired       +34.6       0           +3.9        3_6
==================== =========== =========== =========== ===========

The die is 424.6 x 271.1 um (1.57:1), the channel between the lane rows 10.26 um, and
the chains hold 701 or 702 flops on ``core_clk`` and 589 or 590 on ``fabric_clk``.

Not checked
-----------

No clock tree, routing, extraction or flat timing yet. The lane views carry no clock
insertion delay, so paths into and out of the lanes are optimistic until the lane's
routed views replace them.
