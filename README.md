# Recanati-TR

Recanati-TR is the joint timing recovery of a two-reader hard disk read
channel. Two ADC streams of two 6-bit samples per clk_core cycle pass through
per-reader 4-tap, 32-phase interpolators and a joint 2-D equalizer into one
stream of two 8-bit samples per cycle. A Mueller-Muller detector on the five
levels of the 1+2D+D^2 target drives a shared second-order loop and NCO, and
two skew loops align the readers. Eight 256x64 SRAMs hold taps and priors for
512 head-zone sets, written through a register port on its own clock. The
block is one flat ASAP7 macro, `recanati_tr`, with fine-grained clock gating
and full scan. One layout, closed at 833 ps at SS and held at FF, is signed
off in two grades: 1.1 GHz (ADCs at 2.2 GS/s) and 1.2 GHz (2.4 GS/s).

![Routed layout of release 2.1](doc/images/layout_r16.png)

*Routed layout of release 2.1 (run r16), drawn by `make layout_image`.
Reader A's SRAM block lies in the north-east corner, reader B's in the
south-east, and the logic west of them and in the channel between. The 37
spare cell islands are marked white. Supplies and fill are hidden.*

## Status

**Release 2.1, signed off at 1.1 GHz and 1.2 GHz, at commit 5136c42 (run r16).**
The release adds 37 islands of spare cells (674 LVT cells) to the layout,
so that a change after the base layers are fixed costs metal masks only,
and closes the layout again at 833 ps. `make signoff SIGNOFF_FLAGS=--release`
on a clean checkout of the release commit gives SIGNOFF PASS for both
configurations (`signoff/recanati_tr.toml`, the 1.1 GHz grade, and
`signoff/recanati_tr_1200.toml`) with the release bars, in both modes at
SS, TT and FF, and every own check passes on each
([runs/r16_release_2_1.rst](runs/r16_release_2_1.rst)). The function is that
of release 2.0: the RTL and the model are unchanged, and nothing at the
ports changes. The bench gains a core reset in the SRAM cycle of a store
read, which catches the mutant in the register port's read completion that
survived the main bench at 833 ps, so it is now caught at both grades. The spare grid and its closure are in
[runs/r14_spare_cells.rst](runs/r14_spare_cells.rst).

A trial metal-only change (a two-bit lock count in the loop, read in the
register port) was run through the metal-only change stage before release,
last on the release layout. There it took 32 spares in
four control islands, none farther than 14.1 um from the logic it joins,
needed no register stage, and passed the frozen, equivalence, routing, DRC,
slack and electrical checks at both grades and the scan shift through every
chain ([runs/r15_metal_trial.rst](runs/r15_metal_trial.rst)). The first
trial showed that the plan's control mix ran short of NAND2 and NOR2, so the
mix was changed before the base layers are fixed. The trial is a test
input in `tests/cases/metal_trial/`. It is not released, and `make signoff`
does not run it.

Nothing of the sign-off stands open, and there is no pending list. The
release note, [doc/release.rst](doc/release.rst), lists what rests on
estimates, what was not checked and the open items.

Release 2.0 (run r13), release 1.1 (run r11) and release 1.0 (run r10) are
rebuilt from their own commits, a4d0586, 44d0d5c and b339958: `make` there
builds that release's layout and views (release 1.1's change set with
`make eco ECO=lock_loss`).

The targets against the measured results of release 2.1 are given in the
following table, one column for each grade. All figures come from run r16
(recording run on commit d991902, compared again by the release run on the
release commit 5136c42, which built the same layout). Later commits change
documents and run records only, so none of them changes the layout. The layout is one for both grades, so a
figure that does not depend on the clock is the same in both columns.

| Target | Limit | 1.1 GHz grade | 1.2 GHz grade | Source | State |
|---|---|---|---|---|---|
| clk_core period | 909 ps / 833 ps | 909 ps | 833 ps | constraints | met |
| Equalized samples per cycle, read gate high | 2.0 | 2.00 | 2.00 | bench workload | met |
| Loop latency, ADC register to interpolator phase | 16 cycles | 15 | 15 | bench latency | met |
| Setup at SS, func and shift | no negative slack | +90.2 ps | +14.2 ps | sign-off | met |
| Hold at FF and SS, func and shift | no negative slack | +11.8 ps | +11.8 ps | sign-off | met |
| Static IR drop per rail | 3% | 0.85% (SRAMs at 3 mW) | 0.93% (SRAMs at 3.3 mW) | sign-off | met (estimate) |
| DRC, LVS, routing | clean | clean | clean | sign-off | met |
| Die area, outline fixed at RTL freeze | 16,000 to 16,002 um2 | 16,001 um2 | 16,001 um2 | sign-off goal | met |
| SLVT share | at most 32% | 20.9% | 20.9% | own check | met |
| Idle standard-cell power / full load | at most 15% | 4.1% | 4.0% | own check, TT, bench at the grade's period | met |
| Single-reader standard-cell power / full load | at most 62% | 59.4% | 59.3% | own check, TT, bench at the grade's period | met, 2.6 and 2.7 points of margin |
| Starting utilization | 54% | 54.0% | 54.0% | floorplan of release 1.0, kept | met |
| Outline | about 1.5:1 | 1.51 | 1.51 | floorplan of release 1.0, kept | met |
| Cells | about 18,000, at most 36,000 | 18,152 synthesized, 20,571 placed (674 spare) | same layout | sign-off | met |
| Spare cells within reach | about 20 um from any standard cell | 17.3 um | same layout | floorplan check | met |
| Coverage, lines and branches | 90% | 100.0% and 100.0% | 100.0% and 100.0% | sign-off | met |
| Mutants caught by the main bench, all and control | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 | sign-off | met |

EQ_TAPS is 12, the largest value the plan allows. The first estimate of
50,000 cells is corrected to about 18,000 by the first synthesis (run r01),
and no logic is added to reach the first estimate. The SRAM paths and SRAM
power rest on the typical-only SRAM model, so those figures are estimates.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants of the 1.2 GHz grade and the bench of the 1.1 GHz grade, flow through global placement with its checks, equivalence, early sign-off of both grades, floorplan checks |
| `make` | RTL to the hand-off views in `build/recanati_tr/views/`: the layout's GDS, DEF, LEF, netlists, SPEF for SS, TT and FF and scan chain map, and in `grade_1100/` and `grade_1200/` each grade's Liberty at SS, TT and FF, resolved SDC of each mode and corner and three power reports with their activity, with a manifest naming run and commit |
| `make eco ECO=NAME` | a functional change on the routed layout, for a change set in `eco/NAME` (the head holds none): the patched copy, its synthesis, the netlist comparison, the change stage and the change's views |
| `make eco-TARGET ECO=NAME` | a target of the change's build folder, such as `eco-scan_shift`, `eco-power` or `eco-layout_image` |
| `make metal ECO=NAME` | a metal-only change on the spare cells of the routed layout, for a change set in `eco/NAME` or `tests/cases/NAME`: the patched copy, its synthesis with the spare masters only, the netlist comparison, the mapping onto free spares, the routing of the touched nets and the timing through the used spares |
| `make metal-check ECO=NAME` | the checks that judge a metal-only change at both grades (frozen, equivalence, routing, DRC, slack and electrical rules) and the scan shift through every chain |
| `make spare_inventory` | the free spare cells of the routed layout by island, with their distance to the loop, detector and register port |
| `make manifest RUN=rNN` | the manifest of the views, naming the run given (by default the last row of `runs/runs.csv` that is not a change) and the commit |
| `make pin_table` | the pin and supply tables of the integration notes, from the built LEF |
| `make layout_image` | the routed layout picture in `build/recanati_tr/image/layout.png`, with the spare islands marked |
| `make spare_report` | the spare cells of the routed layout by island kind and master, and their leakage at SS, TT and FF |
| `make signoff` | the hand-off views, then the whole sign-off run and every own check of the 1.1 GHz grade and then of the 1.2 GHz grade, listing each miss; `SIGNOFF_FLAGS=--record` or `--release` is passed to both sign-off runs; a metal-only change is not run |
| `make signoff-grade GRADE=1100` | the sign-off run and own checks of one grade (1100 or 1200) |
| `make place` | synthesis, floorplan, power grid, scan swap, global placement and the placed timing report |
| `make power GRADE=1100` | standard-cell power of the bench's workload, single and idle windows on the routed layout at the grade's period (1200 by default), and the check of its ratios |
| `scripts/run_bench.sh [--team] [--top BENCH] [RUN..]` | testbench runs in Verilator, or in the team simulator with `--team`, of the main bench or of the extra bench that `--top` names |

`build/` is a working folder and is never committed. The flow needs the
installed tools: the `signoff` command (the project's sign-off; only
SIGNOFF PASS with every own check passing is signed off),
OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, Yosys, Verilator,
Python 3, the z3 solver (Debian package z3) for the change flow's netlist
comparison, and the team's synthesis, layout, simulation and equivalence tools,
whose versions and steps are in [tools/README.rst](tools/README.rst).

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | specification: number formats, pipeline, loops, store, clocks and gating |
| [doc/interface.rst](doc/interface.rst) | ports, registers, register-port handshake, resets, ordering of requests |
| [doc/floorplan.rst](doc/floorplan.rst) | outline, SRAM blocks, pins, power grid and spare cells |
| [doc/integration.rst](doc/integration.rst) | what the SoC must provide and may assume |
| [doc/release.rst](doc/release.rst) | releases 2.1, 2.0, 1.1 and 1.0: contents, figures, estimates, what was not checked, open items |
| [doc/verification.rst](doc/verification.rst) | bench runs, surviving mutants, own checks |
| [doc/design_review.rst](doc/design_review.rst) | review findings, those of the release 1.1 change and of releases 2.0 and 2.1 too, and the runs that cover them |
| [eco/](eco/) | the change stages' scripts (functional change on free sites, metal-only change on the spare cells, spare inventory); a change set adds its folder here |
| [runs/](runs/) | run table, sign-off figures and run records |
