Lane first synthesis
====================

The lane is synthesized at the slow corner with LVT first and SLVT allowed, every
register kept under its RTL name and polarity, and the instantiated clock gates kept.
The units stay modules until the flat netlist is written, so the cells can be counted
by unit. The RTL was read as it stood in the working tree before its first commit. It
changed between the first run and the last one below.

Cells by unit
-------------

================== ============ ============
unit               first run    last run
================== ============ ============
u_interp_array     27,241       27,308
u_satd             6,280        6,446
fme_lane (glue)    2,732        2,696
u_plane_store      2,213        2,295
u_footprint_rows   1,988        2,015
u_source_store     1,096        1,496
u_rate_cost        1,352        1,443
u_residual         1,354        1,434
u_sequencer        702          726
u_plane_writer     34           27
total              44,992       45,709
registers          8,349        8,590
================== ============ ============

The unit counts of the last run were taken with open values fixed at elaboration, which
gave 45,886 cells in all, and the plain build of the same RTL gives 45,709. SLVT holds
11.2% of the cells after synthesis and 7.7% after placement.

What it decided
---------------

The lane is 1.6 times the 28,000 cells of the plan, and the interpolation array alone
holds 27,300. It stays within the locked planned size of 56,000 cells. The outline
follows from the netlist at 53% planned utilization:

* cells 6,802 um2, scan growth 626 um2 (8,590 flops from DFFHQNx1 to SDFHx1), 15% on
  both for tree, repair and hold buffers, and 3,170 um2 of macros, so 11,713 um2;
* core 174.0 x 127.2 um at the plan's aspect of 0.73, die 176.2 x 129.3 um, against
  148 x 108 um in the plan.

The top grows with it, to 424.6 x 271.1 um.

Synthesis warns of reads that can pass the end of a vector (SV-276) at
``fme_interp_array.sv`` line 59 and ``fme_satd.sv`` lines 131, 132, 151 and 269, where
simulation gives x and the netlist some value.
