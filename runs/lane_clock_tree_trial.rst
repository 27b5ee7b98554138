Lane clock tree trial
=====================

The lane's placed database went once through clock tree synthesis to try the port
budgets after the tree. The tree step's own timing repair is skipped, and a hook sets
``clock_tree_built``, reads the SDC again, so that every port delay counts from the mean
clock arrival at the registers, and then repairs timing.

Results
-------

The tree step's report still shows the slack from before the hook (WNS -205 ps). The
repair inside the hook then gave::

    setup: 233 violating ends, WNS -72.1 ps -> +16.9 ps, TNS 0
    hold:  3,111 violating ends, worst -61.0 ps at u_satd.drain[250]/SI -> +10.0 ps
    Inserted 3833 hold buffers.

Most hold misses were on scan inputs. The chains are ordered by location alone, so
neighbours in a chain can sit behind different clock gates, and the skew between the
gated and free branches lands on the shift path.

A second trial ordered each chain by clock gate first and by location within each gate's
flops. It cut the hold buffers to 2,323 (worst miss before repair -47.1 ps), but the
chains then crossed the lane once for every gate, and the longer scan wires on the flops'
outputs took the worst placed slack before repair from -43.6 to -81.8 ps.

================================ ============ ================ ===============
chain order                      hold buffers placed WNS (ps)  tree WNS (ps)
================================ ============ ================ ===============
location alone                   3,833        -43.6            +16.9
clock gate, then location        2,323        -81.8            +21.8
================================ ============ ================ ===============

What it decided
---------------

* The SDC works as written for the steps after the tree.
* The chains stay in location order. The skew between gated and free branches is for
  the tree to bound, and grouping by gate within tiles of the lane remains an option for
  the full pass.

Not checked
-----------

Clock insertion delay, skew against the 350 ps cap, macro clock pins on the register
tree and routing were not judged in this trial.
