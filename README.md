# Bideford-FME

Bideford-FME is the fractional motion estimation engine of a transcoder's encoder core.
It refines integer motion vectors to quarter-sample precision for HEVC luma, over one CTU reference in at most 3,200 cycles of a 943 ps clock at its filter width of 8 samples a cycle (1,600 scaled to the planned 16), in the ASAP7 kit.
One lane partition (`fme_lane`) refines a 32x32 quadrant and is hardened once and placed four times under the top (`fme_top`), which holds the command decoder, the reference FIFO on the fabric clock, the window store, the crossbar, the cost merge and the result formatter.
The engine has 28 SRAM macros (24 of 256x64 and 4 of 128x64) and no 256x128 macro.

![Routed fme_top of release 1.0, 396 x 251 um, power routing hidden](doc/fme_top.png)

The routed top of release 1.0 without its power routing: the four lanes in a 2x2 array, the spine with window A, the hub and window B, and the channel between the lane rows (`make readme-picture`). Release 1.1 adds 414 cells in the hub and changes nothing else in the picture.

## Release 1.2, under way

The main branch holds the work towards release 1.2, a base-layer respin of both levels with spare cells (specification, Release 1.2). It is not signed off yet, and the release 1.1 figures below are those of commit 2d22765.
- The lane's four plane macros stand as two columns facing a 75 um read region, so that no read word crosses a macro. The lane's global placement aims at 85% of the routing capacity.
- Both levels get spare cell groups at the floorplan stage: 16 in the lane and 12 at the top, all tied low, FIRM and dont_touch, and named `SPARE_*`. The CI placed-design check holds them to the plan.
- At global route, with the spares in, the stored routes are 0, 0 and 0 tracks over in the lane on placement seeds 1 to 3, and 0, 1 and 0 at the top. Release 1.0 had 0, 4 and 2 in the lane. The source is the run record Release 1.2 lane floorplan at global route.
- A sign-off run of the routed lane without spares (commit 0c77aa4) passed every check except its comparison with the committed record, because the wires are 5.9% shorter. It gave +42.2 ps setup at SS, +8.7 ps hold at FF and 0.30% IR drop.
- `make sim` now runs the release 1.1 bench as well, and all 33 runs pass (run record Release 1.1 bench in the project's simulator).

Still to come:
- a record run, then the release run of `make signoff` on the new layouts;
- the sign-off of the release 1.1 ECO on the new top, whose ECO stage has run once on a trial base: 435 cells added, 9 removed, none resized or moved, every spare cell unchanged;
- the hand-off set of release 1.2 with its spare cell list.

Until then, `make signoff` on this branch builds the new layouts, and its record comparison is expected to fail. Releases 1.1 and 1.0 are built from their commits: `git checkout 2d22765` (or `14aad51`), then `make -j2 signoff` from an empty build.

## Release 1.1

This is release 1.1, built and signed off from commit 2d22765.
It is release 1.0 (commit 14aad51) with a reason code in bits 35:32 of every error word, made as a placed ECO on release 1.0's routed top; the lane and its views are release 1.0's.
`make -j2 signoff SIGNOFF_RELEASE=--release` from an empty build in a clean checkout gave SIGNOFF PASS for `fme_lane`, `fme_top` and the ECO top `fme_top_eco` under the release bars, and the project's own checks passed on both tops (run record Release 1.1).
It took 61 minutes. The record it compared with was written by `make -j2 signoff SIGNOFF_RECORD=--record` on a clean checkout of commit 50d398c, taken on for the ECO's steps to commit 240a7e9 in the same build; the release run's ECO layout is byte for byte that run's.
The release notes (`doc/release_notes.rst`) give the change, the ECO, the contents, the limits and the known limitations of both releases; `make handoff` writes release 1.1 into `build/handoff` and release 1.0 into `build/handoff_1_0`.

The figures come from the release run. Lane rows hold for both releases; top rows are those of the ECO top.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 943 ps, slack >= 0 | lane +35.1 ps, top +51.8 ps | release run |
| hold at FF | slack >= 0 | lane +4.4 ps, top +13.8 ps | release run |
| cycles per CTU reference, scaled to width 16 | 1,600 | 1,240.5 (2,481 at width 8); per lane block 1,232.5 | top and lane benches `test=workload` |
| plane read latency; last half-pel term to first quarter-pel data | 3 and 9 cycles | 2; 6 quad, 7 merged | latency bench in CI |
| static IR drop | lane 0.7%, top 1.8% | lane 0.32%, top 1.38% | release run |
| ECO cells added, removed, resized, moved | 800, 60, 0, 0 | 414, 12, 0, 0 | release run, `frozen` |
| ECO nets rerouted | 5,000 | 697 | release run, `frozen` |
| ECO frozen ports, pins, outline, placement, clock tree, M8 and M9 | unchanged | unchanged, 21 added flops and 12 removed cells listed | release run, `frozen` |
| global route before detailed routing | no overflow | lane 0, top 0 (the ECO's incremental route) | own check |
| insertion delay, lane and top | 350 and 590 ps | lane 262.4 ps, top 375.1 ps largest at SS (means 232.4 and 327.2 ps) | own check |
| flat timing across both levels | slack >= 0 | setup +34.4 ps at SS, hold +10.1 ps at FF, port input hold +13.0 ps at FF | own check |
| top timing model against flat timing | 5 ps, 10 ps on scan ports | functional ports 0.45 ps, scan ports 8.31 ps at SS | own check |
| SLVT share | 32% | lane 4.4%, top 5.2%, engine 4.5% | own check |
| partition utilization; plain channel | 53%; 12 um | 51.0%; 10.20 um | own checks |
| outlines, die area | lane 19,400, top 99,800 um2 | 19,302 and 99,325 um2 (162.1 x 119.1 and 396.4 x 250.6 um) | release run |
| scan shift through every chain | every chain | 8 of 8 in the lane, 40 of 40 at the top (589 to 985 flops) | own check |
| no unknown control output after reset | none | none, RTL and netlists | own check |
| LEF abstracts against the final layouts | exact | lane 444 pins, top 478 pins; top LEF equal to release 1.0's | own check |
| coverage, lines and branches | 90% | lane 100/100%, top 99.9/99.7% | release run |
| mutants caught, all and control | 85% and 70% | lane 90/90%, top 100/95% | release run |
| cells at synthesis | lane 56,000, top 34,000 | lane 33,986 (planned 33,991), top 16,511 (patched RTL; 16,808 in release 1.0) | release run |
| 256x128 macro anywhere | none | none | `make check-withdrawn` |

Figures that pass through the SRAMs rest on their typical-only timing views and are estimates.
The records behind each figure are in `runs/`, whose Runs page holds the table of all runs; the run record Release 1.1 ECO stage gives the ECO's trials and figures before and after.

## What is closed and what is open

Closed at release 1.1: every error word carries its reason code, with good words unchanged; the ECO is signed off under the release bars with its frozen table and goals; the own checks pass on the ECO top; the hand-off set of 1.1 keeps the lane's views of 1.0 byte for byte.

Open (release notes, Known limitations):

- The lane is 33,986 cells against the plan's 28,000, and the engine about 153,000 cells over all levels against about 129,000.
- The stored global routes have no overflow at the default placement seed, but move with the seed (release 1.0 layouts: the lane 4 and 2 tracks on seeds 2 and 3, the top 1 on seed 3); the lane's first route ends 10 tracks over before its repairs.
- Hold is thin in the lane (+4.4 ps at FF in its own sign-off) and at the engine's input ports (+12.8 ps at FF in flat timing on release 1.0).
- The timing model is up to 8.3 ps off on the scan ports, under their 10 ps limit.
- Six surviving mutants are proved to change no output, with three facts taken from the RTL without proof; the release 1.1 bench catches no hand-planted fault that drops the reset of a new code register, since each is written before it is read.
- The top bench misses two lines and two branches of the top, argued unreachable and not excluded.
- Width 16 is supported by the RTL but not built.

## Use

The test command is `make ci`, which `.ci/run` calls.
It runs, in two streams side by side, the model's self-test and the committed cases, the sign-off command's function checks (design, bench, coverage and mutants) at both levels and the latency bench; and the lane's flow from an empty build through placement with its checks and equivalence, the early sign-off of both levels and of the patched top's netlist, the function checks of the ECO level on the patched RTL, and the withdrawn-macro check.
It took 14 minutes on fifteen cores, with an empty HOME, on a clean checkout of 2d22765, while a sign-off run shared the machine.

`make -j2 signoff` rebuilds both levels from the committed files to GDS, signs them off, applies the patches in `eco/` and makes the ECO on the signed-off top, signs that off, runs the project's own checks on both tops, and writes both hand-off sets. `SIGNOFF_RECORD=--record` renews `runs/signoff.csv`, and `SIGNOFF_RELEASE=--release` applies the release bars; the sign-off command takes the two in separate runs only.
`make mutant-formal` runs the formal proofs of the surviving mutants, `make bench` and `make sim` every bench in the open simulator and in the project's simulator.
Build outputs go to `build/`, which can be a link to a cache folder.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS counts as signed off.
The synthesis, layout, simulation and equivalence tools, their versions and the step each one runs are named in `tools/` (its page Tools).
The open tools (Verilator, OpenROAD for pictures, the ORFS ASAP7 platform, Python 3 with NumPy) are used where they are installed.

## Contents

| folder | content |
|---|---|
| `doc/` | specification, lane schedule, interface notes, design review, integration notes, release notes |
| `model/` | bit-exact reference model and case generator |
| `rtl/`, `sim/` | RTL of both levels (release 1.0); simulation models of the SRAMs and the clock gate cell |
| `eco/` | release 1.1: the RTL, model and bench patches |
| `tb/`, `tests/cases/` | self-checking benches and the generated cases they read |
| `flow/` | constraints by mode, floorplans, pins, macros, power grids, scan, tree, view and ECO scripts |
| `signoff/` | sign-off configurations, with the ECO's, and the locked limits |
| `scripts/` | platform set-up, floorplan and withdrawn-macro checks, memory list, ECO cones, own checks |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | the tool-specific make includes, synthesis script and notes |
