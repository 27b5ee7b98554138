# Bideford-FME

Bideford-FME is the fractional motion estimation engine of a transcoder's encoder core.
It refines integer motion vectors to quarter-sample precision for HEVC luma, over one CTU reference every 1,600 cycles of a 943 ps clock, in the ASAP7 kit.
One lane partition (`fme_lane`) refines a 32x32 quadrant and is hardened once and placed four times under the top (`fme_top`), which holds the command decoder, the reference FIFO on the fabric clock, the window store, the crossbar, the cost merge and the result formatter.
The engine has 28 SRAM macros (24 of 256x64 and 4 of 128x64) and no 256x128 macro.

![Routed fme_top, 426 x 272 um](doc/fme_top.png)

The routed top: the four lanes in a 2x2 array around the spine that holds the window store and the hub (`make readme-picture`).

## Status

Both levels sign off: `signoff run` gives SIGNOFF PASS for `fme_lane` and for `fme_top` on the layouts built from commit a9220a8, and every input that those runs read is unchanged since.
The scan stitch script has since been given a supply connection at the placed stage, which CI's placed-design gate asked for; the signed-off layouts were not rebuilt with it (run record CI placed-design gate).
The RTL is frozen at commit 6b19d82.
The project's own checks (flat timing, insertion delay, scan shift through every chain, four-state reset, SLVT share, utilization and channel width) all pass on the sign-off outputs (`make checks CHECK_SOURCE=signoff`, recorded in the run record Own checks in `runs/`).

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 943 ps, slack >= 0 | lane +50.9 ps, top +55.8 ps | sign-off of a9220a8, both levels |
| hold at FF | slack >= 0 | lane +9.4 ps, top +4.3 ps | sign-off of a9220a8 |
| cycles per block, lane | 1,600 | 1,534 | lane bench `test=workload`, a9220a8 |
| cycles per CTU reference, top | 1,600 | 1,550 | top bench `test=workload`, a9220a8 |
| filter width | 8 to 16 | 16 | both workload runs |
| plane read data after its address | 3 cycles | 2 | latency bench, a9220a8 |
| last half-pel term to first quarter-pel data | 9 cycles | 6 quad, 7 merged | latency bench, a9220a8 |
| static IR drop | lane 0.7%, top 1.8% | lane 0.38%, top 1.57% | sign-off of a9220a8 |
| lane insertion delay | 350 ps | 289.4 ps largest, 254.3 ps mean at SS | own check on the sign-off of a9220a8 |
| top insertion delay to any flop or macro | 590 ps | 422.7 ps largest, 359.6 ps mean at SS | own check on the sign-off of a9220a8 |
| partition utilization | 53% | 50.5% | lane sign-off and own check, a9220a8 |
| plain channel between partitions | 12 um | 10.20 um | own check on the sign-off of a9220a8 |
| top outline | about 1.6:1 | 426.1 x 272.2 um, 1.57:1 | top sign-off of a9220a8 |
| SLVT share | 32% at each level and overall | lane 4.4%, top 5.5%, engine 4.5% | own check on the sign-off of a9220a8 |
| flat timing across both levels, register to register | slack >= 0 | setup +46.0 ps at SS, hold +9.5 ps at FF | own check on the sign-off of a9220a8 |
| scan shift through every chain | all 40 intact | 40 of 40, 40,643 flops | own check on the final netlists of a9220a8 |
| no unknown control output after reset | none | none in 400 cycles, RTL and netlists | own four-state check, a9220a8 |
| 256x128 macro in netlists, LEFs, GDS | none | none | `make check-withdrawn`, hand-off views |
| coverage | 90% lines and branches | lane 100/100%, top 99.8/99.6% | sign-off of a9220a8 |
| mutants caught | 85% and 70% | lane 90/85%, top 100/95% | sign-off of a9220a8 |
| cells, planned size | lane 56,000, top 34,000 | lane 46,032, top 16,802 at synthesis | sign-off of a9220a8 |

Figures that pass through the SRAMs rest on their typical-only timing views and are estimates.
The records behind each figure are in `runs/`, whose Runs page holds the table of all runs.

## Open points

- The engine holds 200,324 cells over both levels at synthesis (46,032 a lane, 16,802 at the top), against the plan's estimate of about 129,000. The interpolation array is 27,300 cells of each lane. `FILTER_WIDTH` is a parameter, but only 16 is built, so the narrower widths that the plan allows were not tried.
- The lane's global route leaves 50 tracks over the adjusted capacity after its repairs, with no edge short of real tracks; detailed routing ends with no marker.
- Flat timing prints a hold of -10.2 ps at SS and -6.3 ps at FF on the top's input port paths under its own port model. Those paths are judged by the top's sign-off, with the budgets counted from the mean clock arrival (+4.3 ps), and not by the flat check.
- Six lane mutants (three of each draw) and one top mutant survive the sign-off run. The bench notes (Testbenches, section Mutants that change no output) argue for each that it changes no output; that argument is reasoning, not a proof.
- The top bench misses 4 lines and 3 branches of the top's RTL (`runs/` and the coverage report name them).
- The scan shift run is two-state and without delays, so it shows the chains' connectivity. Shift timing rests on the sign-off's `shift` mode.

## Use

The test command is `make ci`, which `.ci/run` calls.
It runs the model's self-test and checks that the committed cases are what the generator writes, the sign-off command's function checks (design, bench, coverage and mutants) at both levels, the latency measurement bench, the lane's flow from an empty build through placement with its checks and the equivalence of that netlist with the RTL, the early sign-off of both levels, and the check that no view names the 256x128 macro.
It takes about 15 minutes on 15 cores.

`make signoff` rebuilds both levels from the committed files to GDS, runs the sign-off command at each level, the project's own checks, and writes the hand-off views into `build/handoff`.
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
