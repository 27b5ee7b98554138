# Bideford-FME

Bideford-FME is the fractional motion estimation engine of a transcoder's encoder core.
It refines integer motion vectors to quarter-sample precision for HEVC luma, over one CTU reference in at most 3,200 cycles of a 943 ps clock at its filter width of 8 samples a cycle (1,600 scaled to the planned 16), in the ASAP7 kit.
One lane partition (`fme_lane`) refines a 32x32 quadrant and is hardened once and placed four times under the top (`fme_top`), which holds the command decoder, the reference FIFO on the fabric clock, the window store, the crossbar, the cost merge and the result formatter.
The engine has 28 SRAM macros (24 of 256x64 and 4 of 128x64) and no 256x128 macro.
Release 1.3 flags the last result word of each job in bit 62, as a metal-only change on the routed top of release 1.2.

![Routed fme_top of release 1.2, 396 x 251 um, power routing hidden](doc/fme_top.png)

The routed base top of release 1.2 without its power routing: the four lanes in a 2x2 array, the spine with window A, the hub and window B, and the channel between the lane rows (`make readme-picture`). The release's ECO adds 432 cells in the hub and changes nothing else in the picture.

![Release 1.3's change in the top, about 30 x 85 um of window A's pin channel and the reference band](doc/fme_top_metal.png)

Release 1.3's change (`make metal-picture`): the spare `NOR2x1` of group 9, marked, takes the core reset copy `net4272` and the inverted last-word net from below and drives `last_word_data` 63 um north to the data input of `res_data[62]`'s register, marked; the tie net of group 9 loses the spare's inputs, and the register's tie keeps its net alone. The window macros close M1 to M4, so the route runs up the pin channel beside them. The right-hand square enlarges 5 um around the spare.

![Routed fme_lane of release 1.2, 162 x 119 um, cells shaded by unit](doc/fme_lane.png)

The routed lane of release 1.2 (`make lane-picture`): the four plane macros in two columns facing the 75 um read region with the filter array and the footprint rows, and the SATD tree, the sequencer, the rate cost and the source store west of the west column.

## Release 1.3

Release 1.3 is release 1.2's ECO top with bit 62 of every result word set on the job's last word (specification, Release 1.3; interface notes, Results).
It is made as a metal-only change on the routed database: the stage in `flow/eco/` finds the nets by function and the spare by query (`SPARE_*`), joins one spare `NOR2x1` to the existing register of `res_data[62]`, and routes the five nets whose pins change on M2 to M4 in a session that holds every other net, then splices their routes into the release 1.2 DEF.
The RTL, model and bench patches are in `eco/last_word`, applied after release 1.1's.
This is release 1.3, built and signed off from commit 53f2722.
`make -j2 signoff SIGNOFF_RELEASE=--release` from an empty build in a clean checkout gave SIGNOFF PASS for `fme_lane`, `fme_top`, `fme_top_eco` and the changed top `fme_top_metal` under the release bars, every own check passed on all three tops, and both hand-off sets were written; it took 90 minutes and `make` exited 0 (run record Release 1.3).
The record it compared with was written by the stage and the sign-off of `fme_top_metal` with `--record`, at 4fdd5b1, on a copy of the release 1.2 release build; the release run's final DEF of the changed top is that record run's byte for byte, and the figures below come from both.
`make handoff-1-3` writes release 1.3 into `build/handoff_1_3`, with the changed-mask list `masks.csv` and the used spare marked in `spares.csv`.

| target | limit | measured | run |
|---|---|---|---|
| bit 62 on every result word, every mode, error and reserved jobs, held and across resets | as specified | bench 16 of 16 items, gate-level 24 of 24, project's simulator 12 of 12 runs | sign-off `bench`, `gatesim`; `make sim-top-metal` |
| mutants of the changed RTL, coverage | 85% and 70%; 90% | 30 of 30, control 19 of 20; lines 99.9%, branches 99.7% | sign-off `mutants`, `coverage` |
| equivalence with the resynthesized twice-patched RTL | proved | proved, register by register | sign-off `equiv`, `rtl` |
| cells added, removed, resized, moved | 0, 0, 0, 0 | 0, 0, 0, 0 | sign-off `frozen`, goals |
| nets rerouted | 5 | 5 | sign-off `frozen`, goals |
| frozen ports, pins, pin order, outline, base layers, clock tree, M1, V4 to M9 | unchanged | unchanged; four nets' V1 cuts listed for M1 (their enclosures lie in the pins) | sign-off `frozen` |
| masks changed | V1 to M4 only | V1, M2, V2, M3, V3, M4; M1 equal by XOR | own check (`make check-masks`) |
| setup at SS, hold at FF, whole top | slack >= 0 | +32.7 ps, +12.6 ps (as release 1.2) | sign-off `slack` |
| setup at SS, hold at FF, new path into bit 62 | slack >= 0 | +445.8 ps, +66.8 ps | run record Release 1.3 |
| static IR drop | 1.8% | 1.37% | sign-off `ir` |
| spare cells used | spares only, no new cell | one `NOR2x1` of group 9; 191 of 192 left at the top | hand-off `spares.csv` |
| flat timing, timing model, scan shift, reset, LEF, global route | as release 1.2 | all pass; timing model 2.28 ps at SS on the scan ports | own checks (`make checks-metal`) |

## Release 1.2

Release 1.2 was built and signed off from commit 4ae7dc2.
It is the engine of release 1.1 on new base layouts of both levels with spare cells (specification, Release 1.2): the lane's plane macros stand as two columns facing a 75 um read region, each lane carries 544 spare cells in 17 groups and the top 192 in 12, all tied low, FIXED, dont_touch and named `SPARE_*`, and release 1.1's change is made again as the same ECO on the new base top.
`make -j2 signoff SIGNOFF_RELEASE=--release` from an empty build in a clean checkout gave SIGNOFF PASS for `fme_lane`, `fme_top` and the ECO top `fme_top_eco` under the release bars, and every own check passed on both tops (run record Release 1.2).
The record it compared with was written by `make -j2 signoff SIGNOFF_RECORD=--record` on a clean checkout of 4098359, taken on in the same build to 36c3ec6 for both levels and to 7a5fd3b for the ECO's sign-off and the checks.
A first release of these layouts, from a9509ed, had signed off at all three levels but failed the timing model check on one scan input (10.3 ps against the 10 ps limit); the scan inputs now have port buffers, which changed both levels' layouts (run record Release 1.2, Scan input buffers).
The release notes (`doc/release_notes.rst`) give what changed, the contents, the limits and the known limitations; `make handoff` writes release 1.2 into `build/handoff`, with the spare cell list `spares.csv`.

The figures come from the release run of 4ae7dc2; the record run of 36c3ec6 and 7a5fd3b gave the same ones and the same final DEFs byte for byte (run record Release 1.2). Lane rows hold for every lane; top rows are those of the ECO top unless marked base.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 943 ps, slack >= 0 | lane +30.9 ps, top +32.7 ps (base top +77.7 ps) | sign-off, `slack` |
| hold at FF | slack >= 0 | lane +10.1 ps, top +12.6 ps | sign-off, `slack` |
| cycles per CTU reference, scaled to width 16 | 1,600 | 1,240.5 (2,481 at width 8); per lane block 1,232.5 | top and lane benches `test=workload` |
| plane read latency; last half-pel term to first quarter-pel data | 3 and 9 cycles | 2; 6 quad, 7 merged | latency bench in CI |
| static IR drop | lane 0.7%, top 1.8% | lane 0.30%, top 1.37% | sign-off, `ir` |
| ECO cells added, removed, resized, moved | 800, 60, 0, 0 | 432, 9, 0, 0 | sign-off, `frozen` |
| ECO nets rerouted | 5,000 | 710 | sign-off, `frozen` |
| ECO frozen ports, pins, outline, placement, clock tree, M8 and M9 | unchanged | unchanged, 21 added flops and 9 removed cells listed | sign-off, `frozen` |
| spare cells, reach | about 1% of the cells, a group within 30 um of every row | lane 544 (1.6%), top 192 (1.2%); worst reach 27.8 and 28.8 um | floorplan stage log, CI placed-design check |
| global route, stored routes on placement seeds 1 to 3 | no overflow | lane 0, **1**, 0; top 0, 0, 0 (first routes lane 0, 1, 1 and top 0, 0, 0) | run record Release 1.2, Release 1.1 against release 1.2 |
| insertion delay, lane and top | 350 and 590 ps | lane 263.0 ps, top 350.8 ps largest at SS (means 229.8 and 315.1 ps) | own check |
| flat timing across both levels | slack >= 0 | setup +30.8 ps at SS, hold +10.1 ps at FF, port input hold +17.7 ps at FF | own check |
| top timing model against flat timing | 5 ps, 10 ps on scan ports | functional ports 0.46 ps; scan ports 2.28 ps at SS, 3.24 ps at FF (scan inputs 0.13 ps) | own check |
| SLVT share | 32% | lane 5.9%, top 5.1%, engine 5.8% | own check |
| partition utilization; plain channel | 53%; 12 um | 51.3%; 10.20 um | own checks |
| outlines, die area | lane 19,400, top 99,800 um2 | 19,302 and 99,325 um2 (162.1 x 119.1 and 396.4 x 250.6 um) | sign-off, `placement` |
| scan shift through every chain | every chain | 8 of 8 in the lane, 40 of 40 at the top (589 to 985 flops); spare flops out, tied | own check |
| no unknown control output after reset | none | none, RTL and netlists | own check |
| LEF abstracts against the final layouts | exact | lane 444 pins, top 478 pins | own check |
| coverage, lines and branches | 90% | lane 100/100%, top 99.9/99.7% | sign-off, `coverage` |
| cells at synthesis | lane 56,000, top 34,000 | lane 33,986, top 16,890 (patched RTL; base top 16,898) | sign-off, `size` |
| 256x128 macro anywhere | none | none | `make check-withdrawn` |

Figures that pass through the SRAMs rest on their typical-only timing views and are estimates.
The run record Release 1.2 gives release 1.1 against release 1.2 figure by figure, with the report lines behind them; the records behind each figure are in `runs/`, whose Runs page holds the table of all runs.

## Releases 1.0, 1.1 and 1.2 from their commits

Release 1.2 was signed off from commit 4ae7dc2, release 1.1 (the reason codes, as an ECO on release 1.0's top) from commit 2d22765, and release 1.0 from commit 14aad51; their run records Release 1.2, Release 1.1 and Release 1.0 give their figures.
Each is built from its own commit: `git checkout 4ae7dc2` (or `2d22765` or `14aad51`) in a clean checkout, then `make -j2 signoff` from an empty build, which writes that release's hand-off set into `build/handoff` (and, at 2d22765, release 1.0's beside it in `build/handoff_1_0`). A build of the current commit also writes release 1.2's set into `build/handoff`, from the same layouts, before release 1.3's.
A clean checkout of 2d22765 built so on this machine beside the 1.2 release run gave SIGNOFF PASS for `fme_lane`, `fme_top` and `fme_top_eco`, passed its hand-off, and reproduced release 1.1's final DEFs of all three layouts byte for byte, release 1.0's lane and top among them (run record Release 1.2, Release 1.1 rebuilt from its commit); 14aad51 itself was not rebuilt.

## What is closed and what is open

Closed at release 1.3: a metal-only change has been made on the spare cells, with its `[frozen]` keeps, held layers and goals run by the sign-off; the change used one spare and no new cell, kept every chain and the clock tree, and altered V1 to M4 only.

Closed at release 1.2: both levels carry spare cells for a metal-only change, listed in the hand-off; the top's stored global routes have no overflow on placement seeds 1 to 3, and the lane's on seeds 1 and 3; the lane's hold at FF is +10.1 ps (it was +4.4 ps); the ECO of release 1.1 is signed off on the new base with its goals and keeps unchanged; every own check passes on both tops, the timing model's scan inputs within 0.13 ps now that they have port buffers; the hand-off set of 1.2 has its own manifest.

Open (release notes, Known limitations):

- The lane's stored global route on placement seed 2 leaves one M4 gcell one track over, at (83.2, 73.5) um on the west edge of the footprint rows, where the residual unit's, the plane store's and the footprint rows' nets cross (first route 1 track on seeds 2 and 3). Seed 1, the one signed off, has none; before the scan input buffers the same floorplan gave none on all three seeds. It was not repaired.
- The lane's setup at SS is +30.9 ps, 4 ps less than in release 1.1, and the ECO top's +32.7 ps, on the ECO's new path into the reason code (+51.8 ps in release 1.1).
- The spare flops are not tested by scan until a change uses them; release 1.3 used no spare flop.
- The sign-off's `frozen` check counts each V1 cut with M1, so the four nets whose V1 cuts changed in release 1.3 are listed under `except` with the reason that the cuts' M1 enclosures lie in the cell pins; the mask comparison found M1 unchanged.
- The path into bit 62 is tested by the benches and gate-level simulation, not by scan, which is tested by shifting alone. Antennas are not judged: the kit's LEFs hold no antenna rules.
- The sign-off's drc judges a sample of windows; the lane's own sample did not reach the spacing fault at the source macro's pin edge that the top's found (run record Release 1.2 lane floorplan at global route).
- The top's tightest global-route gcells, at the hub's east mouth, are at 98 to 101% of what detailed routing can fill on seeds 1 to 3.
- The lane is 33,986 cells against the plan's 28,000, and the engine about 153,000 cells over all levels against about 129,000.
- Six surviving mutants are proved to change no output, with three facts taken from the RTL without proof; the release 1.1 bench catches no hand-planted fault that drops the reset of a new code register, since each is written before it is read.
- The top bench misses two lines and two branches of the top, argued unreachable and not excluded.
- Width 16 is supported by the RTL but not built.

## Use

The test command is `make ci`, which `.ci/run` calls.
It runs, in two streams side by side, the model's self-test and the committed cases, the sign-off command's function checks (design, bench, coverage and mutants) at both levels and the latency bench; and the lane's flow from an empty build through placement with its checks and equivalence, the early sign-off of both levels and of the patched top's netlist, the function checks of the ECO level on the patched RTL, those of release 1.3 on the twice-patched RTL with its committed last-word case, the early sign-off of release 1.3's netlist, and the withdrawn-macro check.
It took 17 min 25 s on fifteen cores, with an empty HOME, on a clean checkout of 53f2722, while the release run of the same commit shared the machine (run record Release 1.3); on 4ae7dc2, before release 1.3's checks, it took 11 minutes.

`make -j2 signoff` rebuilds both levels from the committed files to GDS, signs them off, applies the patches in `eco/` and makes the ECO on the signed-off top, signs that off, runs the project's own checks on both tops, and writes the hand-off set of release 1.2; it then makes release 1.3's metal-only change on the ECO top, signs it off, runs the own checks and the mask check on the changed top, writes the hand-off set of release 1.3, and exits with the status of that last sign-off. While an own check of the base top fails, make stops after those checks; `make checks-eco` and `make check-withdrawn handoff` then run the rest in the same build. `SIGNOFF_RECORD=--record` renews `runs/signoff.csv`, and `SIGNOFF_RELEASE=--release` applies the release bars; the sign-off command takes the two in separate runs only.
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
| `eco/` | release 1.1: the RTL, model and bench patches; `eco/last_word`, release 1.3's, applied after them |
| `tb/`, `tests/cases/` | self-checking benches and the generated cases they read |
| `flow/` | constraints by mode, floorplans, pins, macros, power grids, scan, tree, view and ECO scripts, and the metal-only stage |
| `signoff/` | sign-off configurations, with the ECO's, and the locked limits |
| `scripts/` | platform set-up, floorplan and withdrawn-macro checks, memory and spare cell lists, ECO cones, release table, own checks |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | the tool-specific make includes, synthesis script and notes |
