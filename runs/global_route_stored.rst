Stored global routes
====================

Detailed routing starts from the global routes saved with the database after the
repairs at global route. Until now the overflow in the Runs table and the README was
read from the last overflow line of the global-route log::

    [INFO GRT-9010] 10 gcell edges exceed the adjusted capacity by 10 tracks; all have free tracks.

The router prints that line only while edges are over capacity. When the reroutes after
the repairs end with no overflow, the last such line is the first route's, and the
figure overstates what detailed routing receives. We rebuilt commit 43613cf, whose
layout files equal those of f242ea9, from an empty build at eight threads and read the
router's congestion table for the stored routes (``make check-global-route``):

===== ============ ==================================================
level first route  stored routes
===== ============ ==================================================
lane  10 tracks    0
top   3 tracks     1 track on M3 at (167.6, 86.6) um
===== ============ ==================================================

The lane's figure of 10 in the release rows of aaf2c0b and f242ea9 was therefore the first
route's, and its stored routes had no overflow. The top's figure of 1 was that of its
stored routes. Earlier rows were read the same way and were not rebuilt, so their lane
figures may also be first-route figures.

Check
-----

``make check-global-route`` reads each level's ``5_1_grt.odb``, fails unless every
signal and clock net has stored routes, runs an incremental session with no edits
under the level's own routing layers and the platform's adjustments, and takes the
router's congestion table for the stored routes. It fails on a missing table and on any
overflow. It was seen to fail on the lane's ``4_cts.odb`` (no stored routes) and on a
lane database whose stored routes were written by a route without timing and overflow
by 3 tracks (2 on M4, 1 on M2).

Top
---

The edge over capacity lay in the western side strip of the spine, at the north-west
corner of window B, where the strip opens into the hub. The strip holds 2.3 um of rows
between the lanes' and the macros' halos. Global placement had packed the source router's
port registers and their buffers into it (x 165 to 168 um, y 60 to 85 um), and their
nets ran north on M3 into the hub through that gcell (capacity 27, usage 28). The first
route's overflow lay at the same kind of corner, at window A's south edge in both strips.

The strips now have no rows beside the windows, so they carry wires only. Over three
placement seeds (seed 1 at eight threads, as the flow runs; seeds 2 and 3 at four):

================================ ================ ================
top                              first route      stored routes
================================ ================ ================
as built, seeds 1, 2, 3          3, 6, 2          1, 0, 0
strips without rows              1, 0, 2          0, 0, 1
================================ ================ ================

The one track left on seed 3 lies in the hub at the window pin channel's mouth
(205.2, 130.0 um). Setup at global route stays positive, +71.5 ps on seed 1 (+90.3 ps
before), and hold +10.8 ps.

Port buffers
------------

The release run of 5a4a787 (``make -j2 signoff`` from an empty build) gave SIGNOFF PASS
for the lane and failed the top on one item, with every other top check passing::

    fail port_buffers: 7 ports meet logic with no buffer or pad between: src_data[114], src_data[118], src_data[54], src_data[71], src_data[73] and 2 more

With the source router's registers in the hub, the src_data nets run about 160 um from
the west pins, and the timing repairs took their port buffers out: three in timing-driven
global placement, the rest in the repairs after placement and after the tree. A hook
before the resizer now gives each data input without a buffer a BUFx2 (15 on the default
seed), and the repair hook after placement keeps every data input's buffer from then on.
Two tries fell short. Holding the buffers through the repair after placement alone left
four ports bare and put a lane scan output 6 ps over the slew limit, and holding them
only through that repair with the new hook left two bare after the tree. The rebuilt top
passed the sign-off's electrical and slack checks (``--only electrical,slack``: setup
+42.7 ps at SS, hold +13.1 ps at FF), and its stored routes have no overflow.

Lane
----

The lane's stored routes depend on the placement seed: 0, 4 and 2 tracks on seeds 1 to
3 at four threads (the default seed gives 0 at eight threads too). On seed 2, three of the
four edges lie at the corners where the pin channel meets the gap, and on seed 3 both lie
in the logic west of the plane group. Cutting the rows for 2 um beyond the macros' halos
at the two western corners gave 1, 3 and 25 tracks, and it was not kept.

Not run
-------

The seed trials stopped at global route. Only the default seed went on to detailed
routing and sign-off.
