# Bideford-FME

Bideford-FME is the fractional motion estimation engine of a transcoder's encoder core.
It refines integer motion vectors to quarter-sample precision for HEVC luma, over one CTU reference in at most 3,200 cycles of a 943 ps clock at its filter width of 8 samples a cycle (1,600 scaled to the planned 16), in the ASAP7 kit.
One lane partition (`fme_lane`) refines a 32x32 quadrant and is hardened once and placed four times under the top (`fme_top`), which holds the command decoder, the reference FIFO on the fabric clock, the window store, the crossbar, the cost merge and the result formatter.
The engine has 28 SRAM macros (24 of 256x64 and 4 of 128x64), each clocked through a gate on its own enable, and no 256x128 macro.

![Routed fme_top of release 1.4, 396 x 251 um, power routing hidden](doc/fme_top.png)

The routed base top of release 1.4 without its power routing (`make readme-picture`): the four lanes in a 2x2 array, the spine with window A, the hub and window B, and the channel between the lane rows.

The current release is 1.4, built and signed off from commit 43a675c (release notes, Release 1.4; run record Release 1.4).
The table gives the specification's targets against release 1.4's figures.
Top rows are those of the shipped top, `fme_top_metal` (release 1.3's change on release 1.1's ECO on the new base top), unless marked; lane rows hold for every lane.
The figures come from the release run of 43a675c and its record run of 3326d80, which gave the same final DEFs (run record Release 1.4).

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 943 ps, slack >= 0 | lane +40.1 ps, top +31.0 ps (base top +31.8 ps) | sign-off, `slack` |
| hold at FF | slack >= 0 | lane +10.8 ps, top +13.0 ps | sign-off, `slack` |
| power on the workload at TT | lane 40.5 mW, each top level 202.4 mW (10% below release 1.3's 224.95) | lane 39.87 mW, top 187.08 mW (base top 187.04 mW), estimates on the SRAM models | sign-off, `power`, goals |
| cycles per CTU reference, scaled to width 16 | 1,600 | 1,240.5 (2,481 at width 8); per lane block 1,232.5 | top and lane benches `test=workload` |
| plane read latency; last half-pel term to first quarter-pel data | 3 and 9 cycles | 2; 6 quad, 7 merged | latency bench in CI (8ec3911) |
| static IR drop | lane 0.7%, top 1.8% | lane 0.36%, top 1.23% | sign-off, `ir` |
| insertion delay, lane and top | 350 and 590 ps | lane 261.9 ps, top 351.9 ps largest at SS | own check |
| flat timing across both levels | slack >= 0 | setup +31.2 ps at SS (base top +32.0 ps), hold +10.8 ps at FF, port input hold +16.8 ps | own check |
| top timing model against flat timing | 5 ps, 10 ps on scan ports | functional ports 0.45 ps; scan ports 1.89 ps | own check |
| SLVT share | 32% | lane 3.8%, top 4.0%, engine 3.8% | own check |
| partition utilization; plain channel | 53%; 12 um | 51.1%; 10.20 um | own checks |
| outlines, die area | lane 19,400, top 99,800 um2 | 19,302 and 99,325 um2 (162.1 x 119.1 and 396.4 x 250.6 um), as release 1.3 | sign-off, `placement` |
| release 1.1's ECO: cells added, removed, resized, moved; nets | 800, 60, 0, 0; 5,000 | 419, 11, 0, 0; 732 | sign-off, `frozen`, goals |
| release 1.3's change: cells added, removed, resized, moved; nets; masks | 0, 0, 0, 0; 5; V1 to M4 | 0, 0, 0, 0; 5; V1, M2, V2, M3, V3, M4 | sign-off, `frozen`, goals; `make check-masks` |
| global route, stored routes on placement seeds 1 to 3 | no overflow | lane 0, **1**, 0; top 0, 0, 0 | run record Release 1.4 |
| scan shift through every chain | every chain | 8 of 8 in the lane, 40 of 40 at the top | own check |
| no unknown control output after reset | none | none, RTL and netlists | own check |
| LEF abstracts against the final layouts | exact | lane 444 pins, top 478 pins | own check |
| coverage, lines and branches | 90% | lane 100/100%, top 99.9/99.7% | sign-off, `coverage` |
| cells at synthesis | lane 56,000, top 34,000 | lane 33,517, top 16,620 (twice-patched RTL; base top 16,666) | sign-off, `size` |
| 256x128 macro anywhere | none | none | `make check-withdrawn` |

Figures that pass through the SRAMs rest on their typical-only timing and power views and are estimates; the power saving is almost whole the SRAM models' charge on idle clock edges (release notes, Release 1.4, Known limitations).

## Releases

| release | content | commit |
|---|---|---|
| 1.4 | power recovery: SRAM clock gates and SATD register gates on a new base of both levels, with 1.1's ECO and 1.3's change made again | 43a675c |
| 1.3 | last-word flag in bit 62, a metal-only change on 1.2's ECO top | 53f2722 |
| 1.2 | new base layouts of both levels with spare cells, 1.1's ECO on the new top | 4ae7dc2 |
| 1.1 | reason codes in error words, an ECO on 1.0's top | 2d22765 |
| 1.0 | first release | 14aad51 |

Each release is built from its own commit: `git checkout COMMIT` in a clean checkout, then `make -j2 signoff` from an empty build, which writes that release's hand-off set (`build/handoff_1_4` for 1.4, `build/handoff_1_3` for 1.3, `build/handoff` for 1.2 and 1.1, `build/handoff_1_0` beside 1.1's for 1.0).
The release notes (`doc/release_notes.rst`) give each release's changes, contents and known limitations, and the run records in `runs/` the runs behind every figure.

## What is closed and what is open

Closed at release 1.4: the engine draws 187.08 mW on the workload (release 1.3: 224.95 mW), and every lane 39.87 mW (44.12 mW), at the same clock, function and cycle counts, with SIGNOFF PASS at all four levels and every own check passing on the three tops; the outlines, pins and abstracts of both levels are release 1.3's.

Open (release notes, Known limitations):

- The power figures rest on the SRAMs' typical-only Liberty models, which charge the clock pin on every edge; nearly all of release 1.4's saving is that charge on idle edges, so in silicon, with compiled macros that gate their own clocks, the saving would be far smaller.
- The lane's stored global route on placement seed 2 leaves one M4 gcell a track over, at (52.2, 76.1) um; seed 1, the one signed off, and seed 3 have none. The top's tightest gcells, at the north end of the hub's east mouth, are at 103%, 101% and 100% of what detailed routing can fill on seeds 1 to 3.
- The base top's setup at SS is +31.8 ps, against +77.7 ps in release 1.3, on a path from a lane's SATD output register into the cost merge that the change does not touch; it was not compared path by path. The lane's IR drop rose from 0.30 to 0.36% and was not traced.
- The SATD gate proof has one control; a second one, for a gate that closes early at a change of group size, was not written. The macros' simulation model no longer shows unknown read data after an idle edge.
- The spare flops are not tested by scan, nor the path into bit 62, since scan is tested by shifting alone. Antennas are not judged: the kit's LEFs hold no antenna rules. The sign-off's `frozen` check counts each V1 cut with M1, so the five nets of release 1.3's change are listed under `except`; the mask comparison found M1 unchanged.
- The sign-off's drc judges a sample of windows. Its mutant check once failed to start a bench script under load (`Text file busy`) in CI and passed when run again.
- The lane is about 33,500 cells against the plan's 28,000; six surviving mutants are proved to change no output, with three facts taken from the RTL without proof; the top bench misses two lines and two branches, argued unreachable; width 16 is supported by the RTL but not built.

## Use

The test command is `make ci`, which `.ci/run` calls.
It runs, in two streams side by side, the model's self-test and the committed cases, the sign-off command's function checks (lock, design, bench, coverage and mutants) at every level and the latency bench; and the lane's flow from an empty build through placement with its checks and equivalence, the early sign-off of both levels and of the patched tops' netlists, and the withdrawn-macro check.
It took 17 min 58 s on fifteen cores with an empty HOME on a clean checkout of 43a675c, beside the release run; the run before it on the same commit failed once in the sign-off's mutant check when a bench script could not be started (`Text file busy`), and passed when run again (run record Release 1.4).

`make -j2 signoff` rebuilds both levels from the committed files to GDS and signs them off, applies the patches in `eco/` and makes release 1.1's ECO on the signed-off top and release 1.3's metal-only change on the ECO top, signs both off, runs the project's own checks on the three tops, writes the hand-off set of release 1.4 and the power breakdown (`build/power`), and exits with the status of the last sign-off. `SIGNOFF_RECORD=--record` renews `runs/signoff.csv`, and `SIGNOFF_RELEASE=--release` applies the release bars; the sign-off command takes the two in separate runs only.
`make mutant-formal` runs the formal proofs (the surviving mutants' and the SATD gates'), `make mutant-formal-controls` their controls, `make last-word-faults` release 1.3's bench against four faulty copies of its flag, and `make bench` and `make sim` every bench in the open simulator and in the project's simulator.
Build outputs go to `build/`, which can be a link to a cache folder.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS counts as signed off.
The synthesis, layout, simulation and equivalence tools, their versions and the step each one runs are named in `tools/` (its page Tools).
The open tools (Verilator, OpenROAD for pictures, SymbiYosys for the proofs, the ORFS ASAP7 platform, Python 3 with NumPy) are used where they are installed.

## Contents

| folder | content |
|---|---|
| `doc/` | specification, lane schedule, interface notes, design review, integration notes, release notes, layout pictures |
| `model/` | bit-exact reference model and case generator |
| `rtl/`, `sim/` | RTL of both levels (release 1.4); simulation models of the SRAMs and the clock gate cells |
| `eco/` | release 1.1: the RTL, model and bench patches; `eco/last_word`, release 1.3's, applied after them |
| `tb/`, `tests/cases/` | self-checking benches and the generated cases they read; the mutant and fault patches |
| `formal/` | formal proofs of surviving mutants and of the SATD gates, with release 1.3's SATD unit |
| `flow/` | constraints by mode, floorplans, pins, macros, power grids, scan, tree, view and ECO scripts, and the metal-only stage |
| `signoff/` | sign-off configurations of the four levels, with the locked limits |
| `scripts/` | platform set-up, floorplan and withdrawn-macro checks, memory and spare cell lists, ECO cones, power breakdown, fault runs, own checks |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | the tool-specific make includes, synthesis script and notes |
