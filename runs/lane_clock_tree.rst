Lane clock tree
===============

The lane's tree is built from the repaired placement. The SRAM clock pins leave the
clock net before the tree and join the register tree after it, the SDC is read again
with ``clock_tree_built`` set, and setup and then hold are repaired at SS and FF with a
hold margin of 10 ps. Clock wires are estimated as M5, and the tree's nets get a rule of
twice the width and spacing on M4 and M5.

Hold buffers
------------

The trial on the placed lane needed 3,833 hold buffers. With the tree's skew bound to
25 ps the count stayed at 3,625, and a hold probe on the tree before repair showed why.
Of 240 scan inputs that missed hold, 237 were fed by a flop on another leaf buffer and
none by a flop on the same leaf::

    hold misses under 10 ps: SI 240 (from ports 3, same leaf 0, other leaf 237), other 324

The chains were stitched by location before the tree existed, so neighbours in a chain
sat on different branches. On a shift path with almost no logic, the 5% early and late
derates on the unshared part of two 300 ps branches and the 8 ps uncertainty outweigh
the flop's clock-to-output.

Fixes, in the order they were tried:

* The chains are stitched again after the tree, cluster by leaf buffer, with the
  clusters in serpentine order of their centres. Only one shift path in each cluster
  change crosses branches, and the chain wires stay local.
* The tree is built of SLVT buffers, which brought the insertion delay from about 320 to
  250 ps at SS and shrank the unshared branches with it.
* The LVT delay cells (HB1xp67 to HB4xp67) are freed for the hold repair after the tree
  alone. Most ends left are inputs, whose minimum delay of 0 counts from the mean clock
  arrival, and SRAM inputs, which need 50 ps. One delay cell stands in for two or three
  buffers there.

With the chains by leaf, the ends under the 10 ps margin before repair were::

    port->D : 324    flop->sram : 181    flop->SI same_leaf : 13    flop->SI other_leaf : 12    port->SI : 4

============================================ ============= ======== ============ ==========
tree                                         latency (ps)  hold     hold cells   WNS (ps)
                                                           ends
============================================ ============= ======== ============ ==========
trial: chains by location, default tree      233 to 302    3,111    3,833        +16.9
skew bound 25 ps, LVT buffers                317 to 321    2,342    3,625        +31.5
and chains restitched by leaf                317 to 321    583      1,626        not kept
and SLVT buffers                             245 to 258    527      1,336        +25.1
and delay cells for hold                     245 to 258    527      725          +25.4
last run, RTL of the SATD and filter fixes   240 to 255    577      825          +25.5
============================================ ============= ======== ============ ==========

Latency is the tree builder's own figure at SS without derates. Hold ends count the
ends under the margin before repair, and WNS is setup at SS on placement parasitics.

SRAM clock pins
---------------

Hung straight on the nearest leaf net, two plane macros 38 um away shared one leaf and
came 37 ps after the registers (358 ps against 321 with derates), and the source macro
landed on a leaf that fed clock gates, 140 ps early. Each SRAM pin now gets a copy of the
nearest leaf buffer that feeds flops alone behind no gate, on that buffer's own input
net and beside it. At the top the same step first hung two window macros on the
``fabric_clk`` tree, so it now keeps each macro on the tree of its own clock.

Open
----

* The global route's own hold repair still adds about 1,200 buffers, most of them to
  lift scan inputs from 8.6 to 10 ps of margin. The delay cells are barred there.
* The tree's insertion delay is judged by the sign-off's clock check. The 350 ps limit
  of the specification is met in the lane's timing view (258 to 278 ps at SS on the
  rising edge), but no script of the project measures it yet.
