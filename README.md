# Bideford-FME

Bideford-FME is the fractional motion estimation engine of a transcoder's encoder core.
It refines integer motion vectors to quarter-sample precision for HEVC luma, over one CTU reference in at most 3,200 cycles of a 943 ps clock at its filter width of 8 samples a cycle (1,600 scaled to the planned 16), in the ASAP7 kit.
One lane partition (`fme_lane`) refines a 32x32 quadrant and is hardened once and placed four times under the top (`fme_top`), which holds the command decoder, the reference FIFO on the fabric clock, the window store, the crossbar, the cost merge and the result formatter.
The engine has 28 SRAM macros (24 of 256x64 and 4 of 128x64) and no 256x128 macro.

![Routed fme_top of release 1.0, 396 x 251 um, power routing hidden](doc/fme_top.png)

The routed top without its power routing: the four lanes in a 2x2 array, the spine with window A, the hub and window B, and the channel between the lane rows (`make readme-picture`).

## Release 1.0

This is release 1.0 of the engine, built and signed off from commit 14aad51.
`make -j2 signoff SIGNOFF_RELEASE=--release` from an empty build in a clean checkout of that commit gave SIGNOFF PASS for `fme_lane` and for `fme_top` under the release bars, with the outline goals met, and the project's own checks (flat timing, insertion delay, scan shift through every chain, four-state reset, SLVT share, utilization, channel width, the stored global routes, the timing model and the LEF abstracts), the withdrawn-macro check and the hand-off with its manifest passed on its outputs (run record Release 1.0).
The sign-off command takes `--release` and `--record` only in separate runs, so the figures that the release run compared with, in `runs/signoff.csv`, come from `make -j2 signoff SIGNOFF_RECORD=--record` on a clean checkout of commit dd0cdd0, whose layout inputs are the release's; the release run reproduced them.
The lane's interpolation array is built at a filter width of 8 samples a cycle, the width nearest the plan's lane size, and the cycle bound scales to 3,200 cycles.
The RTL is frozen at commit 6f829e3.
Later commits change documents only.
The release notes (`doc/release_notes.rst`) give the contents, the limits and the known limitations; `make handoff` writes the views and their manifest into `build/handoff`.
The figures below come from the release run unless the row says otherwise.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 943 ps, slack >= 0 | lane +35.1 ps, top +70.6 ps | release run, 14aad51 |
| hold at FF | slack >= 0 | lane +4.4 ps, top +13.8 ps | release run, 14aad51 |
| cycles per block, lane, scaled to width 16 | 1,600 | 1,232.5 (2,465 at width 8) | lane bench `test=workload`, 14aad51 |
| cycles per CTU reference, top, scaled to width 16 | 1,600 | 1,240.5 (2,481 at width 8) | top bench `test=workload`, 14aad51 |
| filter width | 8 to 24 | 8 | both workload runs |
| plane read data after its address | 3 cycles | 2 | latency bench in CI, 14aad51 |
| last half-pel term to first quarter-pel data | 9 cycles | 6 quad, 7 merged | latency bench in CI, 14aad51 |
| static IR drop | lane 0.7%, top 1.8% | lane 0.32%, top 1.38% | release run, 14aad51 |
| global route before detailed routing | no overflow | lane 0, top 0 tracks in the stored routes (the lane's first route, before its repairs, 10) | own check `check-global-route`, 14aad51 |
| lane insertion delay | 350 ps | 262.4 ps largest, 232.4 ps mean at SS | own check, 14aad51 |
| top insertion delay to any flop or macro | 590 ps | 374.8 ps largest, 326.9 ps mean at SS | own check, 14aad51 |
| partition utilization | 53% | 51.0% | own check, 14aad51 |
| plain channel between partitions | 12 um | 10.20 um | own check, 14aad51 |
| top outline | about 1.6:1; die area 99,800 um2 | 396.4 x 250.6 um, 1.58:1; 99,325 um2 | release run, 14aad51 |
| lane outline | die area 19,400 um2 | 162.1 x 119.1 um; 19,302 um2 | release run, 14aad51 |
| SLVT share | 32% at each level and overall | lane 4.4%, top 4.7%, engine 4.4% | own check, 14aad51 |
| flat timing across both levels | slack >= 0 | setup +34.4 ps at SS, hold +10.1 ps at FF, port input hold +12.8 ps at FF | own check, 14aad51 |
| top timing model against flat timing | 5 ps, 10 ps on scan ports | functional ports 0.5 ps, scan ports 8.3 ps at SS | own check `check-timing-model`, 14aad51 |
| LEF abstracts against the final layouts | pins, obstructions, supply pins | lane 444 pins, top 478 pins, supply on M5 and on M8 and M9 | own check `check-lef-abstract`, 14aad51 |
| scan shift through every chain | all 40 intact | 40 of 40 at the top, 8 of 8 in the lane | own check, 14aad51 |
| no unknown control output after reset | none | none in 400 cycles, RTL and netlists | own check, 14aad51 |
| 256x128 macro in netlists, LEFs, GDS | none | none | `make check-withdrawn`, 14aad51 |
| coverage, lines and branches | 90% | lane 100/100%, top 99.9/99.7% (two width-16 branches left out, with reason) | release run, 14aad51 |
| mutants caught, all and control | 85% and 70% | lane 90/90%, top 100/95% | release run, 14aad51 |
| cells at synthesis, planned size | lane 33,991 (the plan's 28,000, corrected to its count at width 8 in the specification's Area section), top 17,000 | lane 33,986, top 16,808 | release run, 14aad51 |
| cells at synthesis, ceiling | lane 56,000, top 34,000 | lane 33,986, top 16,808; all levels 152,698 | release run, 14aad51 |

Figures that pass through the SRAMs rest on their typical-only timing views and are estimates.
The records behind each figure are in `runs/`, whose Runs page holds the table of all runs.
Earlier release runs that failed: aaf2c0b failed the top on hold at FF by 7.3 ps on `cmd_data[59]` (run record Top hold after routing), and 5a4a787 failed the top on seven `src_data` ports left without a buffer (run record Stored global routes).
The record run of dd0cdd0 signed off both levels but ran the own checks before writing the top's views, so the timing model and LEF checks failed on missing files; commit 9536566 orders the steps (run record Release 1.0).

## What is closed and what is open

Closed at release 1.0: both levels signed off under the release bars at filter width 8 with the 256x128 macro absent and both latency bounds met; the outline goals; every own check; the hand-off set with the partition abstract, the timing models at three corners, the memory list and the manifest.

Open, with their figures:

- Size: the lane is 33,986 cells at synthesis against the plan's 28,000 and the engine 152,698 cells over all levels against about 129,000. Width 8 is the narrowest the RTL supports; the line buffer and the SATD tree do not shrink with the width. The specification's Area section gives the count by unit, with the planned lane size corrected to it.
- The stored global routes have no overflow at the default placement seed, but the figure moves with the seed: the lane's stored routes gave 4 and 2 tracks on seeds 2 and 3, and the top's 1 track on seed 3, on the layouts of aac37ea (run record Stored global routes). The lane's first route, before the repairs at global route, still ends 10 tracks over, and the reroutes after the repairs remove them. Figures in older run rows were read from the log's last overflow line and may give the first route's figure.
- Hold margins are thin in places: the lane's hold slack at FF is +4.4 ps (within the 4 to 6 ps by which a block's hold can read worse in flat timing, though the flat check gives +10.1 ps), and the engine's input hold margin at the ports is +12.8 ps at FF (integration notes; +7.9 ps on the layouts of aac37ea).
- The top's timing model is within 0.5 ps of flat timing on the functional ports, but up to 8.3 ps off on the scan ports, whose paths run into the lanes and are modelled by the lanes' views; the specification allows them 10 ps because they carry data only in shift mode.
- Five lane mutants and one top mutant survive the sign-off's mutant runs, and none has a killing test, since no stimulus within the interface notes was found to change an output. All six are proved to change no output and stay counted as survivors: the SATD drain's default block by the equivalence check (`make -f tools/mutants.mk mutant-proofs`), and the source store's two write terms, the vertical filter's mirror, the history clock gate's reset and the top's job registers loaded every cycle by k-induction in the open formal tools (`make mutant-formal`, whose control mutants each give a counterexample). The mirror's proof rests on a check of the filter's carry-save tree in steps and on the lane's row source codes, the history gate's on the load schedule's refill of the history, and the job registers' on the dispatcher's hold of word 1, each proved on its own. Three facts are argued from the RTL and not proved: that a filter gives equal outputs for equal inputs in both copies (the patches leave the filter module unchanged), that the array's vertical results reach nothing in the lane but the prediction register, and that the lane samples its job registers only where the top mutant's proof compares them. The bench notes (Testbenches, Mutants that change no output) give each.
- The top bench misses 2 lines and 2 branches of the top's RTL (`fme_dispatcher` line 124 and `fme_result_fmt` lines 225 and 226), which the bench notes argue cannot be reached and which are not left out of the coverage.
- Width 16 is supported by the RTL but not built; its lane bench ran once at 6f829e3 and is outside CI.
- The scan shift run is two-state and without delays, so it shows the chains' connectivity. Shift timing rests on the sign-off's `shift` mode.

## Use

The test command is `make ci`, which `.ci/run` calls.
It runs the model's self-test and checks that the committed cases are what the generator writes, the sign-off command's function checks (design, bench, coverage and mutants) at both levels, the latency measurement bench, the lane's flow from an empty build through placement with its checks and the equivalence of that netlist with the RTL, the early sign-off of both levels, and the check that no view names the 256x128 macro.
It took 13 minutes on fifteen cores, with an empty HOME, on a clean checkout of 14aad51.

`make -j2 signoff` rebuilds both levels from the committed files to GDS, runs the sign-off command at each level (the lane's views are written on its sign-off run's extraction, and the top is built on them), the project's own checks, and writes the hand-off views, the memory list and the manifest into `build/handoff`. `SIGNOFF_RECORD=--record` renews `runs/signoff.csv`, and `SIGNOFF_RELEASE=--release` applies the release bars; the sign-off command takes the two in separate runs only.
`make mutant-formal` runs the formal proofs of the surviving mutants and `make mutant-formal-controls` their control mutants, which must fail.
`make bench` and `make sim` run every bench in the open simulator and in the project's simulator.
Build outputs go to `build/`, which can be a link to a cache folder.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS counts as signed off.
The synthesis, layout, simulation and equivalence tools, their versions and the step each one runs are named in `tools/` (its page Tools).
The open tools (Verilator, OpenROAD for pictures, the ORFS ASAP7 platform, Python 3 with NumPy) are used where they are installed.

## Contents

| folder | content |
|---|---|
| `doc/` | specification, lane schedule, interface notes, design review, integration notes |
| `model/` | bit-exact reference model and case generator |
| `rtl/`, `sim/` | RTL of both levels; simulation models of the SRAMs and the clock gate cell |
| `tb/`, `tests/cases/` | self-checking benches and the generated cases they read |
| `flow/` | constraints by mode, floorplans, pins, macros, power grids, scan, tree and view scripts |
| `signoff/` | sign-off configurations and the locked limits |
| `scripts/` | platform set-up, floorplan and withdrawn-macro checks, memory list, own checks |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | the tool-specific make includes, synthesis script and notes |
