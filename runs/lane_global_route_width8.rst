Lane global route at width 8
============================

The lane of commit e3ba934 ended its global route 9 tracks over the adjusted capacity
on 9 edges, each with free real tracks, and detailed routing ended clean. We read the
congestion reports of that run and of each trial below. Every trial was a copy of the
lane's layout taken from the floorplan to global route at eight threads, and judged by
the overflow that is left after the repairs at global route::

    [INFO GRT-9010] 9 gcell edges exceed the adjusted capacity by 9 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (94.6, 59.3) (96.9, 61.6) um: 106% of what detailed routing can fill; 0.8% of the die is above 100%.

The figures in this record were read from the last overflow line of each global-route
log. The router prints that line only while edges are over capacity, so where the
reroutes after the repairs ended with none, the figure is the first route's. The default
seed of row 13, rebuilt, gives 10 at the first route and 0 in the stored routes (run
record Stored global routes). The other rows were not rebuilt.

Causes
------

* The figure moves with the placement's seed. The layout as built gave 9, 18 and 214
  tracks with seeds 1 (the default), 2 and 3. The 214 of seed 3 lay in the data gap
  (x 100 to 120 um), which global placement had filled to its 50% limit, so the words
  had no room left on their only way west.
* The edges over capacity gather where horizontal capacity is low. At the M5 straps the
  via stacks down to the M2 rails take M4 tracks (capacity 16 against 20 between
  straps). At the corners where the pin channel meets the gap, the gcells are partly
  covered by a macro (capacity 4 and 7). The strips between the core and the die above
  and below the plane group are about two gcells high, and the router sent words
  through them (seed 3, x 100 to 120 um, y 0 to 1 um).
* The detailed router wrote all 10,082 um of the clock nets' double-width wire as
  minimum-width taper without the rule's spacing (DRT-9973). The rule only took M4
  tracks from global routing.
* Global placement stopped with its own estimate of the worst 1% of the routes at 1.056
  of the adjusted capacity, because its target is 1.0.

Trials
------

Tracks over the adjusted capacity after the repairs, with placement seeds 1, 2 and 3.
From the fourth row on, each row adds its change to the row named in brackets.

============================================================================ =============
change                                                                       seeds 1, 2, 3
============================================================================ =============
as built                                                                     9, 18, 214
(1) placement aimed at 90% of the routing capacity                           3, 15, 100
(2) (1), the gap and the channel at 40%                                      1, 23, 26
(3) (1), placement density 0.55                                              5, 10, 327
(4) (1), die margins over the plane group closed on M2 and M4                11, 13, 503
(5) (4), the gap and the channel at 40%                                      5, 3, 31
(6) (4), the channel at 50% and the gap at 30%                               11, 14, 24
(7) (4), the channel at 40% and the gap at 25%                               3, 18, 7
(8) (7), placement density 0.55                                              23, 5, 21
(9) (7), clock rule on M5 only                                               2, 11, 3
(10) (7), no clock rule                                                      2, 5, 3
(11) (10), plane macros' edges on the gcell grid                             11, 6, 12
(12) (11), M5 straps on the gcell grid at 5.13 um                            24, 2, 15
as built, no clock rule                                                      6, 11, 228
(13) (10), straps beside the source macro (kept, for the IR drop)            10, 4, 2
============================================================================ =============

Trials on seed 1 alone gave 9 with 100 rounds of the first route (it stops after 12
rounds either way), 7 with no timing weight on the routes, 10 with a half-density band
at the gap's mouth, 29 with VDD and VSS straps 2.7 um apart (20 and 320 with seeds 2 and
3), and 8 with capacity adjustments of 0.15 on M4 and M5 (5 with the placement aim of
0.9). An extra incremental route after the repairs changed nothing, and padding the
cells around the edges over capacity before a last incremental route raised the figure
of seeds 2 and 3 from 11 and 3 to 19 and 8. The adjustments redefine the figure rather
than the layout and were not kept.

Kept
----

Row 13: no clock routing rule in the lane, the die margins over the plane group closed
on M2 and M4 (a fifth of a row short of the core, which keeps the edge rails' vias),
the gap held to 25% and the channel to 40% in global placement, placement aimed at 90%
of the routing capacity, and two straps beside the source macro. The margin obstructions of
the trials reached the core's edge. In the first full layout they cut the top rail in
the pin channel off its straps (PSM-0069 at the final report), so they now stop short,
and that layout gave 3 tracks on seed 1. The source straps came from the sign-off run
on it, whose IR check failed at 0.73% (VSS at the source store's clock
root, 44.06, 98.82 um), where the rows end at the source macro's halo with the nearest
strap 4.7 um away. With the straps the drop is 0.32%.

The change removes the large overflows of seeds 2 and 3, but none of the settings
reached zero, and the default seed ends at 10 tracks on 10 edges, eight of them at the
two corners where the pin channel meets the gap. Detailed routing ends with no
violation. The overflow before detailed routing is therefore still open.

Not run
-------

The trials stopped at global route. Row 10 with the shortened obstructions went on to
a full sign-off run (every check passed but the IR drop), and row 13 to the release
sign-off.
