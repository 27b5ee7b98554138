Memory list
===========

The memory list that ``make handoff`` writes gave only the level, the macro and the
instance of each SRAM. It now gives each macro its bank, contents, bits, the 256x128
bank it stands for where there is one, and its placement in its own level and in the
engine, from the final netlists and DEFs of both levels. The integration notes describe
the columns.

Runs
----

We ran the script at filter width 8 on the first views of the rebuild and then on the
routed ones. Both runs list 28 macros (24 ``fakeram_256x64`` and 4 ``fakeram7_128x64``):

* the synthesized netlists of both levels, with the ``3_place`` DEFs written from their
  databases
* the top's ``6_final.v`` and the lane's view netlist, with the ``6_final.def`` of both
  levels
* the final netlists and DEFs that the sign-off run of each level wrote

The three lists are the same row for row, since every macro is fixed before placement. The
lane macros' corners in the engine's frame were compared with a flattening of the top's
placed DEF with the lane's DEF under each lane instance, and all 28 corners and
orientations agree.

How it was seen to fail
-----------------------

Each bad input was a copy of the width-8 inputs under ``build/integ``:

============================================================= ======================================================
bad input                                                     result
============================================================= ======================================================
top netlist without the line of window macro 5                FAIL, ``u_window_store.g_macro[5]`` missing from the
                                                              top's netlist
lane netlist with the source macro renamed ``u_spare``        FAIL, unknown SRAM instance in the lane
top netlist with a macro's cell name and instance name on     FAIL, unparsed line naming an SRAM
two lines
lane DEF with plane macro 1 unplaced                          FAIL, unparsed or unplaced component
lane netlist with plane macro 0 on ``fakeram_256x128``        FAIL, not a ``fakeram_256x64``
a DEF that does not exist                                     FAIL, no such file
lane DEF with plane macro 1 mirrored (FN) like macro 0        FAIL, plane pair 0: the macros do not face each other
============================================================= ======================================================

Plane pairs
-----------

The list first gave the plane macros as replacing no 256x128 bank, because each is
addressed alone. It now pairs them by row, as the floorplan does, and names the 256x128
bank that each pair stands for, with the note that the macros of a plane pair keep their
own addresses. The pairs are checked against the lane's DEF (one row, facing each other).
The run on the lane and top layouts of the rebuild with the changed global-route settings
listed 28 macros and passed. The mirrored-macro input above failed.

Not checked
-----------

* The contents column is typed in from the specification's plane, window and source
  store sections, not read from the RTL. A change of word placement must be made in
  both.
* The list was run by hand on those inputs, not yet by ``make handoff``, whose top
  views were not written when it ran.
