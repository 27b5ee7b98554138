Lane first placement
====================

The lane is placed through detailed placement and a placement repair, with scan flops
swapped in after the floorplan and eight chains stitched by location after global
placement. Timing is judged at SS with the scan flops, the clock gates, 5% derates and
the 28 ps setup uncertainty in, on placement parasitics and ideal clocks. Hold is judged
at FF. Figures that rest on the SRAMs' typical-only view are estimates.

Failing paths
-------------

The first run, on the earliest RTL, missed by 113 ps before repair. The worst paths
sat in the SATD tree and the vertical filter::

    u_satd.coefficient[104] -> u_satd.term[14]            30 cells  -113.34 ps
    u_satd.block[108] -> u_satd.coefficient[154]                    -112.05 ps
    u_plane_writer.phase[5] -> u_interp_array.v1_sum[103]           -108.50 ps
    rst_n -> u_plane_store.address_q[23]                            -100.58 ps
    u_rate_cost.stage2_bits[1] -> u_rate_cost.rate[14]               -98.96 ps

The coefficient to term path ran 928 ps of logic (a full-adder tree and a 14-stage carry
chain) against the 720 ps budget. The SATD and interpolation RTL changed before the last
run, whose worst path before repair is ``u_satd.block[81] -> u_satd.coefficient[34]``
(25 cells after the flop, 936 ps arrival).

Results
-------

==================== =========== =========== =========== ===========
run                  WNS (ps)    TNS (ps)    hold (ps)   stage
==================== =========== =========== =========== ===========
first, placed        -113.3      -55,352     -6.9        3_place
first, repaired      -18.6       -901        not kept    3_6
last, placed         -43.6       -957        -14.1       3_place
last, repaired       +46.6       0           +1.5        3_6
==================== =========== =========== =========== ===========

The placed lane uses 49.3% of its core before repair (7,736 um2 of cells and taps and
3,170 um2 of macros over 22,119 um2). The eight chains hold 1,073 or 1,074 flops each.

Not checked
-----------

No clock tree, routing or extraction yet, so the slack leaves out insertion delay,
skew and wire parasitics beyond the placement estimate. The goal of WNS at least -47 ps
holds at placement in the last run both before and after repair.
