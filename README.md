# Recanati-TR

Recanati-TR is the joint timing recovery of a two-reader hard disk read
channel. Two ADC streams of two 6-bit samples per 1.1 GHz cycle pass through
per-reader 4-tap, 32-phase interpolators and a joint 2-D equalizer into one
stream of two 8-bit samples per cycle. A Mueller-Muller detector on the five
levels of the 1+2D+D^2 target drives a shared second-order loop and NCO, and
two skew loops align the readers. Eight 256x64 SRAMs hold taps and priors for
512 head-zone sets, written through a register port on its own clock. The
block is one flat ASAP7 macro, `recanati_tr`, closed at 909 ps at SS and held
at FF, with fine-grained clock gating and full scan.

![Routed layout](doc/images/layout.png)

*Routed layout of run r10, drawn by `make layout_image`: reader A's SRAM
block in the north-east corner, reader B's in the south-east, logic west of
them and in the channel between. Supplies and fill are hidden.*

## Status

**Release 1.0, signed off, at commit b339958.** `make signoff` on a clean
checkout of the release commit gives SIGNOFF PASS for the block in both modes at SS, TT and
FF, and every own check passes (run r10,
[runs/r10_release.rst](runs/r10_release.rst)). `signoff run
signoff/recanati_tr.toml --release` passes on the same build. The release
note, [doc/release.rst](doc/release.rst), lists what the release contains,
what rests on estimates, what was not checked and what is open. The RTL is
frozen at commit 7f2a87c, and the outline that it gave, a 154.332 x 103.680
um die with a 150.012 x 99.360 um core at 54.0% starting utilization, is
fixed in the floorplan.

One item stays open (signoff/pending): single-reader power is 60.7% of full
load, inside the 62% limit but short of the 2-point margin aimed at. Run r08
records three attempts on the clock tree and shows that the rest of the
ratio is set by reader A's activity in the bench's single-reader run.

The targets against the measured results are given in the following table.
All figures come from run r10 on the release commit b339958. Later commits
change only run records and documents.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Equalized samples per cycle, read gate high | 2.0 | 2.00 | bench workload | met |
| Loop latency, ADC register to interpolator phase | 16 cycles | 15 | bench latency | met |
| Setup at SS, func and shift | no negative slack | +20.5 ps | sign-off | met |
| Hold at FF and SS, func and shift | no negative slack | +9.1 ps | sign-off | met |
| Static IR drop per rail, SRAMs at 3 mW | 3% | 0.80% | sign-off | met (estimate) |
| DRC, LVS, routing | clean | clean | sign-off | met |
| Die area, outline fixed at RTL freeze | 16,000 to 16,002 um2 | 16,001 um2 | sign-off goal | met |
| SLVT share | at most 32% | 12.6% | own check | met |
| Idle standard-cell power / full load | at most 15% | 3.9% | own check, TT | met |
| Single-reader standard-cell power / full load | at most 62% | 60.7% | own check, TT | met, 1.3 points of margin (2 aimed at, open) |
| Starting utilization | 54% | 54.0% | floorplan | met |
| Outline | about 1.5:1 | 1.51 | floorplan | met |
| Cells | about 18,000, at most 36,000 | 17,139 synthesized, 18,577 placed | sign-off | met |
| Coverage, lines and branches | 90% | 99.3% and 99.4% | sign-off | met |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (17 of 20 by the main bench alone, which binds at a release) | sign-off | met |

EQ_TAPS is 12, the largest value the plan allows. The first estimate of
50,000 cells is corrected to about 18,000 by the first synthesis (run r01),
and no logic is added to reach the first estimate. The SRAM paths and SRAM
power rest on the typical-only SRAM model, so those figures are estimates.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants, flow through global placement with its checks, equivalence, early sign-off, floorplan checks |
| `make` | RTL to the hand-off views in `build/recanati_tr/views/`: GDS, LEF, Liberty and SPEF for SS, TT and FF, netlists, DEF, the resolved SDC of each mode and corner, the scan chain map, the three power reports with their activity, and a manifest |
| `make manifest RUN=rNN` | the manifest of the views, naming the run given (by default the last row of `runs/runs.csv`) |
| `make pin_table` | the pin and supply tables of the integration notes, from the built LEF |
| `make layout_image` | the routed layout picture in `build/recanati_tr/image/layout.png` |
| `make signoff` | the hand-off views, then the whole sign-off run and every own check, listing each miss |
| `make place` | synthesis, floorplan, power grid, scan swap, global placement and the placed timing report |
| `make power` | standard-cell power of the bench's workload, single and idle windows on the routed layout, and the check of its ratios |
| `scripts/run_bench.sh [--team] [--top BENCH] [RUN..]` | testbench runs in Verilator, or in the team simulator with `--team`, of the main bench or of the extra bench that `--top` names |

`build/` is a working folder and is never committed. The flow needs the
installed tools: the `signoff` command (the project's sign-off; only
SIGNOFF PASS with every own check passing is signed off),
OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, Yosys, Verilator,
Python 3, and the team's synthesis, layout, simulation and equivalence tools,
whose versions and steps are in [tools/README.rst](tools/README.rst).

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | specification: number formats, pipeline, loops, store, clocks and gating |
| [doc/interface.rst](doc/interface.rst) | ports, registers, register-port handshake, resets, ordering of requests |
| [doc/floorplan.rst](doc/floorplan.rst) | outline, SRAM blocks, pins and power grid |
| [doc/integration.rst](doc/integration.rst) | what the SoC must provide and may assume |
| [doc/release.rst](doc/release.rst) | release 1.0: contents, figures, estimates, what was not checked, open items |
| [doc/verification.rst](doc/verification.rst) | bench runs, surviving mutants, own checks |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the runs that cover them |
| [runs/](runs/) | run table, sign-off figures and run records |
