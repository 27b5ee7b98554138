Top hold after routing
======================

``make -j2 signoff`` from an empty build of commit aaf2c0b, the first with the lane's
new global-route settings, gave SIGNOFF PASS for the lane and failed the top on hold
alone::

    FAIL  slack        40 of 42 items passed, 94 s
            fail hold/func/FF: -0.00729 ns (at least 0), cmd_data[59] to u_cmd_decoder.word[59]$_SDFF_PP0_/D; 2 of 12758 endpoints miss, by 0.007525 ns in all
            fail hold/shift/FF: -0.007285 ns (at least 0), cmd_data[59] to u_cmd_decoder.word[59]$_SDFF_PP0_/D; 2 of 12758 endpoints miss, by 0.007513 ns in all

Every other check of both levels passed: setup +35.1 ps (lane) and +124.0 ps (top) at
SS, lane hold +4.4 ps at FF, IR drop 0.32% and 1.38%, DRC 0.

Cause
-----

The input ports' minimum delays count from the mean clock arrival at the registers.
The flow reads the SDC again after the tree and repairs hold at global route with a
10 ps margin, on the tree's estimated wires. Routing and extraction moved the mean
arrival and the port paths' delays, and the two command ports ended 7.3 ps short. The
flow's own final report showed the same kind of miss at a source port (-0.32 ps), and
the top of d550406 had passed with +0.5 ps, so the margin had been thin before.

A first try raised the top's repair margin from 10 to 20 ps and dropped the top's clock
rule as well. Hold repair after the tree
then inserted 4,195 buffers where it had inserted about 700, and the flow's final
report still showed -6.2 ps at ``cmd_data[59]``. It was not kept.

Fix
---

A hook after detailed routing reads the SDC again on the routed tree, so that the port
budgets follow its arrivals, and repairs hold on extracted parasitics with a 10 ps
margin, the delay cells freed as after the tree. On a copy of the top of aaf2c0b it
found the same end at -6.5 ps, inserted 272 hold buffers and resized 289 cells, routed
them with no violation, and ended at +12.9 ps in its own timing. Two further rounds were
undone as no gain. The sign-off's slack and electrical checks on that copy passed.

================================= ============= ==========================
figure                            aaf2c0b       with the hook (copy)
================================= ============= ==========================
top hold at FF, sign-off          -7.3 ps       passes (``--only slack``)
top hold, flow's own timing       -6.5 ps       +12.9 ps
hold buffers added after routing  none          272
detailed-route violations         0             0
================================= ============= ==========================

The release run of the commit that adds the hook gives the sign-off figures (run table,
"top, width 8 release 2").
