Lane global route
=================

The lane routes on M2 to M5, with M2 and M4 the only horizontal layers, and the
platform's 25% adjustment on every layer. The first global route of the tree overflowed
its adjusted capacity in two places, both horizontal::

    [INFO GRT-9010] 323 gcell edges exceed the adjusted capacity by 477 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (117.4, 0.0) (119.7, 2.3) um: 121% of what detailed routing can fill; 1.7% of the die is above 100%.

Summed by 10 um tiles, the overflow sat at the east end of the data gap between the two
rows of plane macros (x 130 to 135 um, y 40 to 90 um), west of it in the filter array
(x 90 to 110 um) and in the 1 um strip under the lower left plane macro, where nets of
macros 2 and 3 ran round the gap. The gap and the pin channel carry every word to and
from the four plane macros, yet the placer filled them at the density of the rest of
the lane. The RTL with the SATD and filter fixes made it worse (1,565 tracks).

Fix
---

Global placement holds the plane group's bounding box, minus the macros, to half
density through a partial placement blockage, which is dropped again before the cells
are sized and legalized. The legalizer refuses the fixed taps under a partial blockage
(DPL-0033), hence the drop. A soft blockage emptied the gap and channel instead, and
the longer wires overflowed more.

================================================ ================== ==================== ============
placement                                        overflow (tracks)  die over 100%        setup (ps)
================================================ ================== ==================== ============
no blockage, earlier RTL                         477                1.7%                 +18.9
soft blockage, earlier RTL                       1,965              5.8%                 +11.5
no blockage, current RTL                         1,565              4.7%                 +28.8
half density over the plane group                17 to 50           1.1 to 1.3%          +20.5 to +39.1
and place density 0.56 instead of 0.62           127                not kept             +23.1
and 65% over the 30 um west of the gap           30                 0.3%                 +17.8
================================================ ================== ==================== ============

Overflow is the figure after the global route's own repairs, and setup is the clock
slack that the flow reports at the end of the step. The lower place density and the
added region at the gap's mouth gained nothing, so neither was kept.

Detailed routing
----------------

The remaining edges are over the adjusted capacity only, and none is short of real
tracks. Detailed routing of the kept layout went from 5,588 violations after the first
pass to 0 after the ninth, in 19 s at 4 threads, and the router's own check at sign-off
found no marker.

Open
----

* The global route's hold repair adds about 1,100 to 1,400 buffers, which take the
  overflow from about 17 back to 30 to 50 tracks. That repair runs without the delay
  cells that the step after the tree uses.
