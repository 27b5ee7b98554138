Width 8, first sign-off
=======================

The lane at ``FILTER_WIDTH`` = 8 (RTL commit 6f829e3) was synthesized, laid out and
signed off at both levels by ``make -j2 signoff`` from an empty build on commit 8067472.
The layout steps of each level took under two minutes at eight threads, and each
sign-off run about 25 minutes.

Synthesis and outline
---------------------

The lane synthesized to 33,991 cells with 7,879 registers (46,032 and 8,814 at width
16). The interpolation array fell from 27,308 to 16,423 cells, and the other units
stayed within a few hundred cells. The specification's Area section gives the count by
unit.

The floorplan script sizes the lane from the netlist: 5,271 um2 of cells, 574 um2 of
scan growth, 15% for the tree and repair and 3,170 um2 of macros give 9,892 um2, so a
core of 159.95 x 116.91 um at 53% and a die of 162.11 x 119.07 um. The top's outline
follows from the lane's abstract: 396.4 x 250.6 um (1.58:1) with the 70 um spine and the
10 um channel. The data gap between the two rows of plane macros fell from 43 to 33 um.

Sign-off
--------

Both levels failed, each on few items::

    fme_lane  FAIL  ir      fail drop/VDD: 0.99286 % (at most 0.7), 6.95 mV at clkbuf_7_17__f_core_clk (123.228, 102.33)
                            fail drop/VSS: 1.0456 % (at most 0.7), 7.32 mV at clkbuf_leaf_89_core_clk (123.444, 102.6)
    fme_top   FAIL  electrical  fail slew/func/SS: 1 pins over; worst scan_out_leaf_buffer_39/Y 0.3313 ns (at most 0.32)
                            fail port_buffers: 1 ports meet logic with no buffer or pad between: fabric_rst_n
    both      FAIL  record  the figures of the width-16 runs in runs/signoff.csv
    fme_top   FAIL  levels  the lane's GDS had no passing run of its own

Everything else passed: setup +37.6 ps (lane) and +44.5 ps (top) at SS, hold +8.9 and
+1.5 ps at FF, DRC, LVS, equivalence, the benches at both levels (``block_cycles``
2,465, ``ctu_cycles`` 2,481), coverage and mutants.

Causes and fixes
----------------

* Lane IR drop. The worst cells were the plane macros' clock buffers and the macros'
  input inverters at the ends of the rows in the plane group's pin channel (x 122 to
  124 um). The regular M5 straps, 5.4 um apart, fall where they may, and at this width
  one lay in the left macro's halo, so the first 4.4 um of each rail in the channel
  were fed from one end only. The power grid script now adds two straps half a
  micrometre inside the channel's edges, found from the macros' placement. Straps at
  half the pitch everywhere also passed the drop (0.40%) but took M3 and M4 tracks and
  raised the global route's overflow to 36.
* Top scan output slew. The fabric domain's chain 39 ends in the FIFO at the north
  edge, and its output buffer, which the stitch script keeps from repair, drove about
  250 um to the scan port on the south edge. The stitch script now takes a BUFx4f when
  the chain ends more than 100 um from its port.
* Top reset port. Repair after placement removed 318 buffers, among them the input
  buffer of ``fabric_rst_n``, which left the port on the asynchronous resets of the
  synchronizer's two flops. A hook before that repair now keeps the buffers of both
  reset ports.
* Record. The recorded figures were those of width 16. The release run renews them with
  ``make signoff SIGNOFF_RECORD=--record``.

================================= ================ ================================
check                             before           after
================================= ================ ================================
lane IR drop, VDD and VSS         0.99%, 1.05%     0.46%, 0.44% (channel straps)
top slew, scan_out_leaf_buffer_39 331 ps           within 320 ps
top port buffers                  fabric_rst_n     all ports buffered
================================= ================ ================================

The figures after the fixes come from ``signoff run --only ir`` on the lane and
``--only electrical`` on the top, each on a copy of the build with the change made.

Global route
------------

The lane's global route ended 19 tracks over the adjusted capacity on 19 edges, all
horizontal and most on M4, with free real tracks on every edge. They lie in two places:
in the filter array west of the data gap's mouth (x 83 to 92 um, y 40 to 72 um) and
inside the gap (x 104 to 116 um). The gap is the only way across the plane group on the
horizontal layers, because the macros block M1 to M4. Each change below was made on a
copy of the layout and judged at global route:

============================================================ ==================
change                                                       tracks over
============================================================ ==================
as built                                                     19
M4 capacity adjustment 0.15 instead of 0.25                  3
half-density area 20 um further west, at 40% instead of 50%  37
gap at 60% instead of 50%                                    29
clock wires' double rule on M5 only, not on M4               13
placement density 0.66 instead of 0.62                       13
both of the last two                                         10
both, with the M4 adjustment of 0.15                         10
lane aspect 0.77 instead of 0.73 (gap 35 um)                 20
strap pitch 2.7 um                                           36
channel straps (kept)                                        9
============================================================ ==================

None reached zero, and the figures moved by about ten tracks with changes that do not
touch the crowded area, so they are near the noise of the router's repairs. Only the
channel straps were kept, for the IR drop. A lower capacity adjustment would only
redefine the figure and was not kept. Detailed routing ended with no violation in every
run.
