# Bideford-FME

Bideford-FME is the fractional motion estimation engine of a transcoder's encoder core.
It refines integer motion vectors to quarter-sample precision for HEVC luma, over one CTU reference in at most 3,200 cycles of the core clock at its filter width of 8 samples a cycle (1,600 scaled to the planned 16), in the ASAP7 kit.
It ships in two speed grades with the same function, ports, outline and pins: 1.06 GHz (943 ps) and 1.2 GHz (833 ps), which takes one more cycle in each merged block.
One lane partition (`fme_lane`) refines a 32x32 quadrant and is hardened once and placed four times under the top (`fme_top`), which holds the command decoder, the reference FIFO on the fabric clock, the window store, the crossbar, the cost merge and the result formatter.
The engine has 28 SRAM macros (24 of 256x64 and 4 of 128x64), each clocked through a gate on its own enable, and no 256x128 macro.

![Routed fme_top of the 1.06 GHz grade, release 1.6, 396 x 251 um, power routing hidden](doc/fme_top.png)

The routed 1.06 GHz top of release 1.6 without its power routing (`make readme-picture`): the four lanes in a 2x2 array, the spine with window A, the hub and window B, and the channel between the lane rows. The 1.2 GHz top has the same floorplan.

The current release is 1.6, built and signed off from commit 7d661ba (release notes, Release 1.6; run record Release 1.6).
Both grades' tops are laid out from synthesis of the same RTL with their own package, and a fabric reset alone is taken on the core side as one event, so that a job whose window was whole on the port ends with its exact results or with code 6.
The table gives the specification's targets against each grade's figures; where the 1.2 GHz grade's limit differs, it is given after a slash.
Top rows are those of `fme_top` and `fme_top_1200`; lane rows hold for every lane.
The figures come from the record run of 30701eb for the tops and of c7b34eb for the lanes, whose final DEFs the release run of 7d661ba repeats byte for byte (run record Release 1.6); the lane figures are also release 1.5's.

| target | limit | 1.06 GHz grade | 1.2 GHz grade | run |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV | 943 / 833 ps, slack >= 0 | lane +40.1 ps, top +41.0 ps | lane +24.4 ps, top +42.9 ps | sign-off, `slack` |
| hold at FF | slack >= 0 | lane +10.8 ps, top +13.4 ps | lane +9.6 ps, top +12.9 ps | sign-off, `slack` |
| core port budgets outside (cmd, src, res) | 400, 430, 450 / 354, 380, 398 ps | met | met | sign-off, `sdc`, `slack` |
| power on the workload at TT | lane 40.5 mW, top 202.4 mW / none | lane 39.87 mW, top 187.08 mW | lane 45.67 mW, top 213.98 mW | sign-off, `power` |
| cycles per CTU reference, scaled to width 16 | 1,600 | 1,240.5 (2,481 at width 8); per lane block 1,232.5 | 1,240.5 (2,481); per lane block 1,232.5 | top and lane benches `test=workload` |
| plane read latency; last half-pel term to first quarter-pel data | 3 and 9 cycles | 2; 6 quad, 7 merged | 2; 6 quad, 8 merged | latency bench; `make bench-decision-1060`, `bench-decision-1200` |
| static IR drop | lane 0.7%, top 1.8% | lane 0.36%, top 1.23% | lane 0.30%, top 1.41% | sign-off, `ir` |
| insertion delay, lane and top | 350 and 590 ps | lane 261.9 ps, top 363.6 ps at SS | lane 276.9 ps, top 423.2 ps at SS | own check |
| flat timing across both levels | slack >= 0 | setup +40.1 ps at SS, hold +10.8 ps at FF, port input hold +16.9 ps | setup +23.9 ps, hold +9.6 ps, port input hold +7.6 ps | own check |
| top timing model against flat timing | 5 ps, 10 ps on scan ports | 0.45 ps; 2.06 ps | 0.51 ps; 4.45 ps | own check |
| SLVT share | 32% | lane 3.8%, top 4.9%, engine 3.9% | lane 16.1%, top 5.0%, engine 14.6% | own check |
| partition utilization; plain channel | 53%; 12 um | 51.1%; 10.20 um | 51.3%; 10.20 um | own checks |
| die area, width and height | lane 19,400, top 99,800 um2 / and 162.11 x 119.07, 396.41 x 250.56 um | 19,302 and 99,325 um2 (162.1 x 119.1 and 396.4 x 250.6 um) | the same | sign-off, `placement`, goals |
| abstracts against release 1.5's and the other grade's | equal | lane 446 pins, top 480 pins, equal to release 1.5's | equal to release 1.5's and to the 1.06 GHz grade's | `make check-dropin` |
| fabric reset alone near a window's end: each job's exact results or own code, or code 6 | no other outcome | none other in 380 resets, with the first synchronizer stage on time and one core edge late | none other in 372 resets | `make bench-fabric-race`; `make bench-fabric-race-control` fails |
| release 1.3's four last-word faults | each caught | 12, 7, 12, 12 of 12 runs fail | 12, 7, 12, 12 of 12 | `make last-word-faults` |
| global route, stored routes on placement seeds 1 to 3 | no overflow | lane 0, **1**, 0; top 0 on seed 1, seeds 2 and 3 not run | lane 0, 0, **2**; top 0 on seed 1, seeds 2 and 3 not run | own check; run records Release 1.4 and 1.5 for the lanes |
| scan shift through every chain | every chain | 8 of 8 in the lane, 40 of 40 at the top | 8 of 8, 40 of 40 | own check |
| no unknown control output after reset | none | none, RTL and netlists | none | own check |
| LEF abstracts against the final layouts | exact | lane 444 pins, top 478 pins | lane 444, top 478 | own check |
| coverage, lines and branches | 90% | lane 100/100%, top 99.9/99.7% | lane 100/100%, top 99.9/99.7% | sign-off, `coverage` |
| cells at synthesis | lane 56,000, top 34,000 | lane 33,517, top 16,451 | lane 33,973, top 17,544 | sign-off, `size` |
| 256x128 macro anywhere | none | none | none | `make check-withdrawn` |

Figures that pass through the SRAMs rest on their typical-only timing and power views and are estimates; release 1.4's power saving is almost whole the SRAM models' charge on idle clock edges (release notes, Release 1.4, Known limitations).

## Releases

| release | content | commit |
|---|---|---|
| 1.6 | the fabric reset taken as one event on the core side, with a two-edge window offer; both grades' tops laid out from synthesis | 7d661ba |
| 1.5 | the 1.2 GHz speed grade beside the 1.06 GHz grade, which is 1.4 unchanged | a6b4a7c |
| 1.4 | power recovery: SRAM clock gates and SATD register gates on a new base of both levels, with 1.1's ECO and 1.3's change made again | 43a675c |
| 1.3 | last-word flag in bit 62, a metal-only change on 1.2's ECO top | 53f2722 |
| 1.2 | new base layouts of both levels with spare cells, 1.1's ECO on the new top | 4ae7dc2 |
| 1.1 | reason codes in error words, an ECO on 1.0's top | 2d22765 |
| 1.0 | first release | 14aad51 |

Each release is built from its own commit: `git checkout COMMIT` in a clean checkout, then `make -j2 signoff` from an empty build, which writes that release's hand-off set (`build/handoff_1_6` and `build/handoff_1_5` with a folder for each grade for 1.6 and 1.5, `build/handoff_1_4` for 1.4, `build/handoff_1_3` for 1.3, `build/handoff` for 1.2 and 1.1, `build/handoff_1_0` beside 1.1's for 1.0).
The release notes (`doc/release_notes.rst`) give each release's changes, contents and known limitations, and the run records in `runs/` the runs behind every figure.

## What is closed and what is open

Closed at release 1.6: a fabric reset alone is taken on the core side as one event, a window is offered to the dispatcher two core edges after its last beat, and the fabric reset pin is bounded by the core period, so that in every run of the fabric race test each job ends with its exact results or its own code, or with code 6, with the first synchronizer stage on time and late, and the one-edge writer fails it. Both grades' tops are laid out from synthesis and give SIGNOFF PASS with every own check passing, and their abstracts equal release 1.5's pin by pin (run record Release 1.6).

Open (release notes, Known limitations):

- The race test runs the RTL with no delays and forces the late first stage in the bench; the bound on the fabric reset pin that the offer needs at the gate level is held by the sign-off's timing, not shown by a simulation with delays.
- The power figures of both grades rest on the SRAMs' typical-only Liberty models, which charge the clock pin on every edge; nearly all of release 1.4's saving is that charge on idle edges, so in silicon, with compiled macros that gate their own clocks, the saving would be far smaller. The 1.2 GHz grade has no power goal.
- Stored global routes: the lanes' earlier seeds stand (the 1.06 GHz lane's seed 2 leaves one M4 gcell a track over, the 1.2 GHz lane's seed 3 two gcells); the new tops were judged on seed 1 alone, where neither has overflow. The 1.06 GHz top's tightest gcell is at 104% of what detailed routing can fill at (205.2, 133.4) um, and the 1.2 GHz top's at 99% at (230.3, 100.3) um.
- The lane bench models the hub's pick at the 1.06 GHz time, so its cycle count does not show the 1.2 GHz grade's added decision cycle; the decision probe on the top bench measures it. Whether the locked top cases hold a merged PU whose half-pel winner is index 8 was not checked.
- The macros' simulation model no longer shows unknown read data after an idle edge.
- The spare flops are not tested by scan, since scan is tested by shifting alone. Antennas are not judged: the kit's LEFs hold no antenna rules.
- The sign-off's drc judges a sample of windows. Its mutant check once failed to start a bench script under load (`Text file busy`) in CI and passed when run again.
- The lane is about 34,000 cells against the plan's 28,000; six surviving mutants are proved to change no output, with three facts taken from the RTL without proof; the top bench misses two lines and two branches, argued unreachable; width 16 is supported by the RTL but not built.

## Use

The test command is `make ci`, which `.ci/run` calls.
It runs, in two streams side by side, the model's self-test and the committed cases, the sign-off command's function checks (lock, design, bench, coverage and mutants) at every level of both grades, the latency bench, the decision latency and the fabric race test of both grades' tops; and the lane's flow from an empty build through placement with its checks and equivalence in each grade, the early sign-off of every level, and the withdrawn-macro check.
It took 16 min 50 s on fifteen cores with an empty HOME on a clean checkout of 7a61ac2 with the machine otherwise idle, and 28 min on a8af019 beside the record and release runs (run record Release 1.6).

`make -j2 signoff` rebuilds every level of both grades from the committed files to GDS and signs them off, side by side: each grade's lane, then its top. It runs the project's own checks on both tops, compares both grades' abstracts with each other and with release 1.5's, writes the hand-off set of release 1.6 and the power breakdown (`build/power`), and exits with the status of the two tops' sign-offs and of the comparison. `make signoff-1060` and `make signoff-1200` run one grade alone once `make flow-platform metal-cases` has made the platform and the twice-patched sources, and `GRADE=1200` on any flow target builds that grade's level in its own folders (`build/flow/lane_1200`, `build/flow/top_1200`). `SIGNOFF_RECORD=--record` renews `runs/signoff.csv`, and `SIGNOFF_RELEASE=--release` applies the release bars; the sign-off command takes the two in separate runs only.
`make mutant-formal` runs the formal proofs (the surviving mutants' and the SATD gates'), `make mutant-formal-controls` their controls, `make last-word-faults` release 1.3's bench against four faulty copies of its flag on both grades' tops, `make bench-fabric-race-control` the fabric race test against a window writer that offers one edge early, and `make bench` and `make sim` every bench in the open simulator and in the project's simulator.
Release 1.1's ECO and release 1.3's metal-only change on the 1.06 GHz top (`flow/eco`, the `eco-*` and `metal-*` targets, `signoff/fme_top_eco.toml` and `signoff/fme_top_metal.toml`) are not part of the build or CI from release 1.6; they run at commit a6b4a7c.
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
| `rtl/`, `sim/` | RTL of both levels, with each grade's package (`rtl/fme_grade_pkg.sv`, `rtl/grade_1200/`); simulation models of the SRAMs and the clock gate cells |
| `eco/` | release 1.1's RTL, model and bench patches and `eco/last_word`, release 1.3's, applied after them into `build/metal/src`, which both grades' tops are built from |
| `tb/`, `tests/cases/` | self-checking benches and the generated cases they read; the top bench's fabric race test (`tb/patches`) and its late-synchronizer module; the decision probe; the mutant and fault patches; release 1.5's abstracts for the drop-in check |
| `formal/` | formal proofs of surviving mutants and of the SATD gates, with release 1.3's SATD unit |
| `flow/` | constraints by mode with the 1.2 GHz grade's file, floorplans, pins, macros, power grids, scan, tree and view scripts; release 1.1's ECO and release 1.3's metal-only stages, which run at a6b4a7c |
| `signoff/` | sign-off configurations of the four levels, with the locked limits, and of the ECO and metal-only levels of releases 1.1 to 1.5 |
| `scripts/` | platform set-up, floorplan and withdrawn-macro checks, memory and spare cell lists, ECO cones, power breakdown, fault runs, own checks |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | the tool-specific make includes, synthesis script and notes |
