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

![Routed layout of release 1.1](doc/images/layout_r11.png)

*Routed layout of release 1.1 (run r11), drawn by `make eco-layout_image`:
the release 1.0 layout with the lock-loss change, 128 cells placed in free
sites near their fan-in. Reader A's SRAM block lies in the north-east corner,
reader B's in the south-east, and the logic west of them and in the channel
between. Supplies and fill are hidden.*

## Status

**Release 1.1, signed off, at commit 44d0d5c (run r11).** Release 1.1
adds the lock-loss status of the register port (STATUS bit 6 and LOCK_LOSS
at 0x809, [doc/interface.rst](doc/interface.rst), section 3.3) as an
engineering change on the routed database of release 1.0. `make signoff` on
a clean checkout of the release commit gives SIGNOFF PASS for the release
1.0 configuration and for the change's configuration
(`signoff/recanati_tr_lock_loss.toml`), in both modes at SS, TT and FF, and
every own check passes on each ([runs/r11_eco_lock_loss.rst](runs/r11_eco_lock_loss.rst)).
`signoff run signoff/recanati_tr_lock_loss.toml --release` passes on the
same build. The change's frozen check holds the ports, pins, pin order,
outline, placement and clock tree of release 1.0, but for the ten new
registers.

Release 1.0 (run r10, commit b339958) still rebuilds from the same checkout:
`rtl/`, `model/`, `tb/`, `constraints/` and `flow/` are unchanged, and the
change lives in `eco/lock_loss/` as patches that make applies to a copy. The
release note, [doc/release.rst](doc/release.rst), covers both releases: what
each contains, what rests on estimates, what was not checked and what is
open.

One item stays open (signoff/pending): single-reader power is 60.9% of full
load in release 1.1 (60.7% in release 1.0), inside the 62% limit but short
of the 2-point margin aimed at. Run r08 records three attempts on the clock
tree and shows that the rest of the ratio is set by reader A's activity in
the bench's single-reader run.

The targets against the measured results of release 1.1 are given in the
following table. All figures come from run r11 on the release commit 44d0d5c.
Later commits change only run records and documents.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Equalized samples per cycle, read gate high | 2.0 | 2.00 | bench workload | met |
| Loop latency, ADC register to interpolator phase | 16 cycles | 15 | bench latency | met |
| Setup at SS, func and shift | no negative slack | +20.5 ps | sign-off | met |
| Hold at FF and SS, func and shift | no negative slack | +6.7 ps | sign-off | met |
| Static IR drop per rail, SRAMs at 3 mW | 3% | 0.80% | sign-off | met (estimate) |
| DRC, LVS, routing | clean | clean | sign-off | met |
| Die area, outline fixed at RTL freeze | 16,000 to 16,002 um2 | 16,001 um2 | sign-off goal | met |
| Frozen: ports, pins, pin order, outline, placement, clock tree | unchanged | unchanged but for the 10 new registers | sign-off | met |
| Cells added by the change | at most 130 (estimate) | 128 | sign-off goal | met |
| Nets rerouted by the change | at most 360 (estimate, first 300) | 319 | sign-off goal | met (first estimate missed) |
| SLVT share | at most 32% | 12.5% | own check | met |
| Idle standard-cell power / full load | at most 15% | 3.9% | own check, TT | met |
| Single-reader standard-cell power / full load | at most 62% | 60.9% | own check, TT | met, 1.1 points of margin (2 aimed at, open) |
| Starting utilization | 54% | 54.0% | floorplan of release 1.0, kept | met |
| Outline | about 1.5:1 | 1.51 | floorplan of release 1.0, kept | met |
| Cells | about 18,000, at most 36,000 | 17,183 synthesized, 18,705 placed | sign-off | met |
| Coverage, lines and branches | 90% | 100.0% and 100.0% | sign-off | met |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (17 of 20 by the main bench alone, which binds at a release); the three drawn in the new logic caught | sign-off | met |

EQ_TAPS is 12, the largest value the plan allows. The first estimate of
50,000 cells is corrected to about 18,000 by the first synthesis (run r01),
and no logic is added to reach the first estimate. The SRAM paths and SRAM
power rest on the typical-only SRAM model, so those figures are estimates.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants, flow through global placement with its checks, equivalence, early sign-off, floorplan checks, and lock, design and bench of the change's configuration |
| `make` | RTL to the hand-off views of release 1.0 in `build/recanati_tr/views/` and of release 1.1 in `build/recanati_tr_lock_loss/views/`: GDS, LEF, Liberty and SPEF for SS, TT and FF, netlists, DEF, the resolved SDC of each mode and corner, the scan chain map, the three power reports with their activity, and a manifest |
| `make eco` | the engineering change alone: the patched copy, its synthesis, the netlist comparison, the change stage on the release 1.0 database, and the change's views |
| `make eco-TARGET` | a target of the change's build folder, such as `eco-scan_shift`, `eco-power` or `eco-layout_image` |
| `make manifest RUN=rNN` | the manifest of the views, naming the run given (by default the last row of `runs/runs.csv`) |
| `make pin_table` | the pin and supply tables of the integration notes, from the built LEF |
| `make layout_image` | the routed layout picture in `build/recanati_tr/image/layout.png` |
| `make signoff` | the hand-off views, then the whole sign-off run and every own check of release 1.0 and then of the change, listing each miss; `SIGNOFF_FLAGS=--record` or `--release` is passed to both sign-off runs |
| `make place` | synthesis, floorplan, power grid, scan swap, global placement and the placed timing report |
| `make power` | standard-cell power of the bench's workload, single and idle windows on the routed layout, and the check of its ratios |
| `scripts/run_bench.sh [--team] [--top BENCH] [RUN..]` | testbench runs in Verilator, or in the team simulator with `--team`, of the main bench or of the extra bench that `--top` names |

`build/` is a working folder and is never committed. The flow needs the
installed tools: the `signoff` command (the project's sign-off; only
SIGNOFF PASS with every own check passing is signed off),
OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, Yosys, Verilator,
Python 3, the z3 solver (Debian package z3) for the change's netlist
comparison, and the team's synthesis, layout, simulation and equivalence tools,
whose versions and steps are in [tools/README.rst](tools/README.rst).

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | specification: number formats, pipeline, loops, store, clocks and gating |
| [doc/interface.rst](doc/interface.rst) | ports, registers, register-port handshake, resets, ordering of requests |
| [doc/floorplan.rst](doc/floorplan.rst) | outline, SRAM blocks, pins and power grid |
| [doc/integration.rst](doc/integration.rst) | what the SoC must provide and may assume |
| [doc/release.rst](doc/release.rst) | releases 1.0 and 1.1: contents, figures, estimates, what was not checked, open items |
| [doc/verification.rst](doc/verification.rst) | bench runs, surviving mutants, own checks |
| [doc/design_review.rst](doc/design_review.rst) | review findings, those of the release 1.1 change too, and the runs that cover them |
| [eco/](eco/) | the release 1.1 change: patches of the RTL, model, bench and design list, and the change stage's script |
| [runs/](runs/) | run table, sign-off figures and run records |
