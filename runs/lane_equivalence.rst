Lane equivalence
================

The equivalence check compares the lane's placed netlist with the RTL, with
``scan_en`` held at 0 and the scan outputs taken off both designs. The synthesis stages
guide it, and an x of the RTL may take any value, since the reference findings name x
sources in ``u_satd`` (``head_slot``, ``head_right``).

First try
---------

The first runs reported differences::

    Found difference for PO: blk_ready (index 0)
    diagnosis: points that differ, with registers paired by name or behaviour (192)
    Verdict: NOT-EQUIVALENT (exit 1)

The netlist came from an earlier synthesis than the reference, and the RTL had changed
in between, so the two designs really differed. The same job had proved the flow's
throwaway stand-in of the lane equivalent.

Fix
---

The check target now brings the netlist's stage up to date from the current RTL before
it writes the reference.

============================================ ================ ==========
netlist                                      verdict          wall time
============================================ ================ ==========
synthesized, older RTL than the reference    not equivalent   2 min
synthesized, same RTL                        equivalent       1.5 min
placed (3_place), scan swapped and stitched  equivalent       1 min
============================================ ================ ==========

The whole CI sequence, from an empty lane build through synthesis, placement, both
checks and this proof, took 2 minutes at 4 threads.
