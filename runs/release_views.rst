Hand-off views for release 1.0
==============================

This record covers the changes to the hand-off views between the sign-off of commit
aac37ea and release 1.0: the top's supply pins on M8, and the timing views written on
the sign-off run's extraction.

Supply pins on M8 and M9
------------------------

The top's LEF gave VDD and VSS on M9 only, the top layer of its mesh, and the new
``check-lef-abstract`` failed on it for M8 (run record Own checks, section LEF
abstracts). ``define_pdn_grid -pins {M8 M9}`` in the top's grid script makes the M8
straps block pins as well. No wire or via changes.

A trial on the layouts of aac37ea, with only that line changed and the top rebuilt from
its floorplan at 8 threads:

* The databases up to placement repair were 672 bytes larger than aac37ea's at every
  stage (the new pins), but the clock tree came out different (``4_1_cts.odb``
  15,306,362 against 15,315,596 bytes) and so did everything after it. A second rebuild
  without the change gave aac37ea's databases byte for byte from placement repair to the
  final DEF, so the difference comes from the pins, not from the run.
* The stored global routes had no overflow (``make check-global-route``: 0 tracks, 13.35%
  usage).
* The top's sign-off run gave SIGNOFF PASS, on the lane of aac37ea.
* The LEF gives 135 supply rectangles on M8 and M9, and ``check-lef-abstract`` passes.

The sign-off's drop analysis feeds the net at the block pins on their highest layer, so
the IR figure still comes from the M9 pins alone.

Timing views on the sign-off's extraction
-----------------------------------------

The new ``check-timing-model`` failed on the release layouts of aac37ea at both corners:
907 of 1,910 arcs at SS and 885 at FF lay more than 5 ps from flat timing, up to 20 ps on
the command, source and result ports (run record Own checks, section Timing model). The
check found that the views' own configuration with the sign-off's parasitics equals flat
timing on every functional arc, so the difference lay in the parasitics.

First diagnosis, rejected
~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's technology LEF gives the cut layers no resistance; the sign-off's extraction
sets them from the platform's ``setRC.tcl``. A script that put the same figures on the
cut layers before each extraction of the layout flow was committed (76430b0). In a clean
rebuild the lane's ``6_final.spef`` came out byte for byte the same as before, so the
layout tool's extraction already counted the vias, and the script was removed again
(9f26bfc). That rebuild was stopped before the top.

Cause
~~~~~

Comparing the lane's ``6_final.spef`` from the layout flow with the sign-off's
``SS.spef`` of the same layout, net by net over 20,000 nets: the median resistance
differs by 2%, and the median total capacitance of the flow's extraction is 13% higher
(the sign-off's is 0.88 of it). Both read the kit's extraction rules; they are different
extractors. The sign-off judges on its own extraction, and the flat check reads it too.

Fix
~~~

``write_views.tcl`` now reads the SPEF named in ``VIEW_SPEF`` for a routed stage, and
the make include passes the sign-off run's SPEF of the view's corner. ``make signoff``
therefore writes the lane's views after the lane's sign-off run and builds the top on
them, and writes the top's views after the top's sign-off run. The hand-off SPEFs are
the sign-off's as well.

On the trial above, with the lane's and the top's views rewritten from the sign-off
runs' SPEFs (the top still built on the older lane views), the check gave:

====== ====================================== ====================================
corner largest on a functional port            largest on a scan port
====== ====================================== ====================================
SS     +0.58 ps, ``res_data[18]`` clock to     +7.95 ps, ``scan_in[19]`` setup,
       output                                  -7.10 ps hold
FF     +0.40 ps, ``res_data[40]`` clock to     +4.77 ps, ``scan_in[1]`` setup,
       output                                  -4.24 ps hold
====== ====================================== ====================================

The scan differences come from the lanes' timing views, which stand for the scan paths
inside the lanes (chains ``8q`` to ``8q + 7`` enter lane ``q``). The functional ports are
registered in the top and do not pass through a lane.

Limit on the scan ports
~~~~~~~~~~~~~~~~~~~~~~~

The 5 ps limit rests on the smallest functional port margin, +7.9 ps. The scan ports
carry data only in shift mode. Flat timing of the same trial in shift mode gave their
margins as: ``scan_in`` hold +11.5 ps at FF (``scan_in[35]``) and +26.8 ps at SS, setup
over 3,400 ps, ``scan_out`` hold +37.1 ps at FF. The specification (section Timing model
accuracy) therefore allows them 10 ps, under the smallest of those margins. The limit
was set after the trial's figures were seen; its reason is the margin, not the figure.
