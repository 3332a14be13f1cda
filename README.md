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

![Routed layout of release 3.0](doc/images/layout_r22.png)

*Routed layout of release 3.0 (run r22), drawn by `make layout_image` at
commit 7fc3d4b, whose layout is that of the release commit 2c28c66. Reader
A's SRAM block lies in the north-east, reader B's in the south-east, and
the logic west of them and in the channel between. The 39 spare cell
islands are marked white. Supplies and fill are hidden.*

## Status

**Release 3.0, signed off at 1.1 GHz and 1.2 GHz, at commit 2c28c66 (run
r22).** Release 3.0 is an all-layer revision of release 2.2 that brings the
1.2 GHz grade's full-load standard-cell power to 7.827 mW at TT, below the
1.1 GHz grade's 8.416 mW of release 2.2 (9.180 mW at 1.2 GHz there), and
folds the acquisition change of release 2.2 into the RTL. The readers keep
their products in carry-save form (Booth rows reduced to four vectors and
added once in the next stage, taps held as Booth digit codes), the clock
gates stand at the centre of their registers with smaller buffers below
them, and a threshold recovery step after global routing leaves the
loop-control, register-port, SRAM, output and clock-gate enable cones
alone. The function, ports, pins, pin order, outline, supplies, SRAM count
and firmware view are those of release 2.2, and the LEF is byte for byte
the same; every mask is new
([doc/release.rst](doc/release.rst), section 1;
[doc/integration.rst](doc/integration.rst), section 11).

`make signoff SIGNOFF_FLAGS=--release` on a clean checkout of 2c28c66 gave
SIGNOFF PASS at both grades with the release bars, and every own check
passed, in 22.2 minutes (run r22, [runs/r22_release_3_0.rst](runs/r22_release_3_0.rst),
section 5). The recording run on 7fc3d4b, which builds the same layout
(final DEF bcb3ce7d), made the figures of the table below. The DEF and GDS
digests of release 3.0 (`runs/r22_release_3_0.digest`) are the base of
later metal-only changes, and the trial metal-only change passed its
judging checks on that base at both grades. Run r19 is the revision's
reference (the folded RTL routed unchanged), run r20 the reader forms and
flow steps, and run r21 the first sign-off of the revision.

What is open or differs from the plan (release note, sections 1.7 and
1.8): the reader's equivalence with release 2.2's reader was not proven,
so it rests on the benches; the layout holds 39 spare islands rather than
37, because the control registers spread wider and a rule of this release
adds control islands near them; clock skew at SS rose from 20.5 to 36.9 ps
and insertion by 29 ps, which the SoC balances to; sign-off's DRC ran on
36 of 176 windows; mutant row 24 survives the locked main bench and is
caught by the reader mode bench. There is no pending list.

The targets against the measured results of release 3.0 are given in the
following table, one column for each grade. All figures come from run r22
(recording run on commit 7fc3d4b, compared again by the release run on
2c28c66, which built the same layout); the power figures come from the
project's power check at TT on that layout. The layout is one for both
grades, so a figure that does not depend on the clock is the same in both
columns.

| Target | Limit | 1.1 GHz grade | 1.2 GHz grade | Source | State |
|---|---|---|---|---|---|
| clk_core period | 909 ps / 833 ps | 909 ps | 833 ps | constraints | met |
| Full-load standard-cell power, TT | at most 8.416 mW at 833 ps; below 8.416 mW at 909 ps | 7.176 mW | 7.827 mW | own check (power) | met |
| The same with the layout's delays, TT | at most 9.342 mW (the reference at 909 ps) at 833 ps | 8.258 mW | 9.007 mW | `make power_timed` | met |
| Cell power in sign-off (power_mw less macro_power_mw) | at most 8.226 mW (release 2.2, 1.1 GHz), a goal of the 1.2 GHz grade | 7.016 mW (no goal) | 7.652 mW | sign-off | met |
| Equalized samples per cycle, read gate high | 2.0 | 2.00 | 2.00 | bench workload | met |
| Loop latency, ADC register to interpolator phase | 16 cycles | 15 | 15 | bench latency | met |
| Setup at SS, func and shift | at least +10 ps | +93.9 ps | +17.9 ps | sign-off | met |
| Hold at FF and SS, func and shift | at least +10 ps | +14.7 ps | +14.7 ps | sign-off | met |
| Loop-control and register-port groups, setup at SS | run r18 less 4 ps, at 833 ps | same layout | met, each at least 4.5 ps over its floor | sign-off timing, path classes | met |
| Changed reader stages, setup at SS | at least +10 ps | +97.5 ps | +21.5 ps | sign-off timing, path classes | met |
| Static IR drop per rail | 3% | 0.60% (SRAMs at 3 mW) | 0.66% (SRAMs at 3.3 mW) | sign-off | met (estimate) |
| DRC, LVS, routing | clean | clean | clean | sign-off; DRC on 36 of 176 windows | met |
| Outline, pins, pin order | as release 2.2 | kept (LEF equal) | kept | own pin check | met |
| Die area, outline fixed at RTL freeze | 16,000 to 16,002 um2 | 16,001 um2 | 16,001 um2 | sign-off goal | met |
| SLVT share | at most 32% | 14.6% | 14.6% | own check | met |
| Idle standard-cell power / full load | at most 15% | 4.8% | 4.7% | own check, TT, bench at the grade's period | met |
| Single-reader standard-cell power / full load | at most 62% | 60.3% | 60.2% | own check, TT, bench at the grade's period | met, 1.7 points of margin |
| Spares | the plan of release 2.1, no cell farther than 20 um from an island | 39 islands, 726 cells, 17.5 um | same layout | floorplan check | met (39 islands, not 37) |
| Cells | about 18,000, at most 36,000 | 17,672 synthesized, 20,269 placed (726 spare) | same layout | sign-off, final figures | met |
| Coverage, lines and branches | 90% | 100.0% and 100.0% | 100.0% and 100.0% | sign-off | met |
| Mutants caught by the main bench, all and control | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 | sign-off (release bars) | met |

EQ_TAPS is 12, the largest value the plan allows. The first estimate of
50,000 cells is corrected to about 18,000 by the first synthesis (run r01),
and no logic is added to reach the first estimate. The SRAM paths and SRAM
power rest on the typical-only SRAM model, so those figures are estimates.
The before-and-after tables against release 2.2 and the reference (power
by unit and class at both grades, with zero delays and with delays, path
classes and endpoint groups, clock tree, spares and their capacity) are in
run r22, section 3.

Release 2.2 is rebuilt from its own commit: `git checkout 7028d10`, then
`make` builds release 2.1 in `build/recanati_tr`, stops unless its DEF and
GDS equal the digests of the release 2.1 record, and makes the change on it
in `build/recanati_tr_acquisition`; `make signoff` signs off the base and
the change at both grades. Release 2.0 (run r13), release 1.1 (run r11) and
release 1.0 (run r10) are rebuilt the same way from a4d0586, 44d0d5c and
b339958 (release 1.1's change set with `make eco ECO=lock_loss`).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants of the 1.2 GHz grade and the bench of the 1.1 GHz grade, flow through global placement with its checks, equivalence, early sign-off of both grades, floorplan checks |
| `make` | RTL to the hand-off views of the head in `build/recanati_tr/views/`: the layout's GDS, DEF, LEF, netlists, SPEF for SS, TT and FF and scan chain map, and in `grade_1100/` and `grade_1200/` each grade's Liberty at SS, TT and FF, resolved SDC of each mode and corner and three power reports with their activity, each folder with a manifest naming run and commit |
| `make eco ECO=NAME` | a functional change on the routed layout, for a functional change set in `eco/NAME` (the head holds none): the patched copy, its synthesis, the netlist comparison, the change stage and the change's views |
| `make eco-TARGET ECO=NAME` | a target of the change's build folder, such as `eco-scan_shift`, `eco-power` or `eco-layout_image` |
| `make metal ECO=NAME` | a metal-only change on the spare cells of the routed layout, for a change set in `eco/NAME` or `tests/cases/NAME`: the patched copy, its synthesis with the spare masters only, the netlist comparison, the mapping onto free spares, the routing of the touched nets and the timing through the used spares |
| `make metal-check ECO=NAME` | the checks that judge a metal-only change at both grades (frozen, equivalence, routing, DRC, slack and electrical rules) and the scan shift through every chain |
| `make metal-signoff ECO=NAME` | the whole sign-off of a metal-only change at both grades with every own check on the changed layout, and the cases of the base check, the enable check and the windows check |
| `make drc_windows ECO=NAME` | further seeded DRC draws of sign-off until every window that holds changed metal of the change is checked, with the table of windows and draws |
| `make metal-TARGET ECO=NAME` | a target of the change's build folder, such as `metal-scan_shift`, `metal-enable_case` or `metal-layout_image` |
| `make base_digest` | compares the rebuilt base DEF and GDS with the digests of the release record that `BASE_DIGESTS` names (release 3.0's, `runs/r22_release_3_0.digest`, by default) |
| `make spare_inventory` | the free spare cells of the routed layout by island, with their distance to the loop, detector and register port |
| `make manifest RUN=rNN` | the manifest of the views, naming the run given (by default the last row of `runs/runs.csv` that is not a change) and the commit |
| `make pin_table` | the pin and supply tables of the integration notes, from the built LEF |
| `make layout_image` | the routed layout picture in `build/recanati_tr/image/layout.png`, with the spare islands marked |
| `make spare_report` | the spare cells of the routed layout by island kind and master, and their leakage at SS, TT and FF |
| `make signoff` | the hand-off views, then the whole sign-off run and every own check at the 1.1 GHz grade and at the 1.2 GHz grade, listing each miss; `SIGNOFF_FLAGS=--record` or `--release` is passed to both sign-off runs |
| `make signoff-grade GRADE=1100` | the sign-off run and own checks of one grade (1100 or 1200) |
| `make place` | synthesis, floorplan, power grid, scan swap, global placement and the placed timing report |
| `make power GRADE=1100` | standard-cell power of the bench's workload, single and idle windows on the routed layout at the grade's period (1200 by default), and the check of its ratios, with the power by unit and clock subtree and by unit and class |
| `make trial_report GRADE=1100` | worst setup slack by endpoint group after the clock tree and global routing, at SS with the grade's constraints, to judge a trial against the reference at the same stage |
| `make pin_check` | the pin, position and supply tables generated from the built LEF against the committed ones; `make pin_check_case` shows it failing on a moved pin |
| `make power_grt GRADE=1100` | the same power after the clock tree and global routing, with placement estimates for the parasitics, to compare a trial with the reference at the same stage |
| `make power_timed GRADE=1100` | the same windows simulated on the routed netlist with the layout's delays at TT from an SDF, so that glitches are counted, beside the zero-delay power |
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
| [doc/release.rst](doc/release.rst) | releases 3.0, 2.2, 2.1, 2.0, 1.1 and 1.0: contents, figures, spare capacity, estimates, what was not checked, open items |
| [doc/verification.rst](doc/verification.rst) | bench runs, surviving mutants, own checks |
| [doc/design_review.rst](doc/design_review.rst) | review findings, those of the release 1.1 change and of releases 2.0, 2.1, 2.2 and 3.0 too, and the runs that cover them |
| [eco/](eco/) | the change stages' scripts (functional change on free sites, metal-only change on the spare cells, spare inventory) (change sets of releases 1.1 and 2.2 are at their release commits) |
| [runs/](runs/) | run table, sign-off figures and run records |
