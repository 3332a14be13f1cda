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

![Routed layout of release 2.2](doc/images/layout_r18.png)

*Routed layout of release 2.2 (run r18), drawn by `make metal-layout_image
ECO=acquisition` at commit 7028d10. Reader A's SRAM block lies in the
north-east corner, reader B's in the south-east, and the logic west of them
and in the channel between. The 37 spare cell islands are marked white, and
the 42 spares that the change of release 2.2 uses red. Supplies and fill
are hidden.*

## Status

**Release 2.2, signed off at 1.1 GHz and 1.2 GHz, at commit 7028d10 (run
r18), is the current release.** Release 2.2 is the first metal-only change
on the spare cells of release 2.1. It adds STATUS bit 7 (`unlocked_read`),
set when a read ends without lock, and LOOP_CTRL bit 12 (`skew_hold`), which
holds the skew loops until lock through the enable of their clock gate
([doc/interface.rst](doc/interface.rst), section 3.4). From that release
firmware writes every reserved register bit as 0. The change took 42 spares
in six control islands and added, removed, moved or resized no cell
([runs/r17_acquisition_change.rst](runs/r17_acquisition_change.rst),
[runs/r18_release_2_2.rst](runs/r18_release_2_2.rst)).

**The head is not a release.** Release 3.0 is an all-layer revision that
brings the 1.2 GHz grade's full-load standard-cell power down to the 1.1
GHz grade's figure of release 2.2 (at most 8.416 mW at 833 ps, against
9.180 mW in run r18). The acquisition change is folded into `rtl/`,
`model/` and `tb/` exactly, and its change set has left the head. The
folded RTL, unchanged, was routed as the reference of the revision, with a
power breakdown by unit and class ([runs/r19_reference.rst](runs/r19_reference.rst):
9.066 mW at 833 ps, 10.188 mW with the layout's delays). The reader now
holds carry-save vectors in place of its 992 product registers, the clock
tree takes small buffers below gates placed at the centre of their sinks,
and a threshold recovery step after global routing takes SLVT back down
([runs/r20_power_trials.rst](runs/r20_power_trials.rst)). A recording run
of the whole sign-off on commit 5fd7088 gave SIGNOFF PASS at both grades
with every own check ([runs/r21_first_signoff.rst](runs/r21_first_signoff.rst)):
7.806 mW full load at 833 ps (8.941 mW with the layout's delays, against the
reference's 9.342 mW at 909 ps), 7.157 mW at 909 ps, a sign-off cell power
of 7.634 mW against the goal of 8.226 mW, SLVT 15.1%, setup +17.9 ps at SS
and hold +11.9 ps at FF. Skew integrator A and the lock window compare
read 4.7 and 4.3 ps under their floors (run r18 less 4 ps) there, as the
unchanged reference did; a path limit during one setup repair after global
routing (commit fb80178) lifted them to +39.2 and +82.0 ps, checked by
sign-off's slack, electrical and clock checks only. The release run has
not been made. The trial
metal-only change passed its judging checks on the new layout. A reader mode bench
beside the locked ones holds skew_hold in single-reader mode and the
behaviour of reads closer than the 12-cycle gap
([doc/interface.rst](doc/interface.rst), section 2.1). The reader rests on
the bench alone, because its equivalence with release 2.2's reader was not
proven. The figures in the table below are those of release 2.2. There is no
pending list.

Release 2.2 is rebuilt from its own commit: `git checkout 7028d10`, then
`make` builds release 2.1 in `build/recanati_tr`, stops unless its DEF and
GDS equal the digests of the release 2.1 record, and makes the change on it
in `build/recanati_tr_acquisition`; `make signoff` signs off the base and
the change at both grades, and `make drc_windows ECO=acquisition` draws the
further DRC seeds of the changed metal. Release 2.0 (run r13), release 1.1
(run r11) and release 1.0 (run r10) are rebuilt the same way from a4d0586,
44d0d5c and b339958 (release 1.1's change set with `make eco
ECO=lock_loss`).

`make signoff SIGNOFF_FLAGS=--release` on a clean checkout of 7028d10 gave
SIGNOFF PASS for the base and the change at both grades with the release
bars, and every own check passed, in 58.7 minutes. The release note,
[doc/release.rst](doc/release.rst), lists the spare capacity left, what
rests on estimates, what was not checked and the open items.

The targets against the measured results of release 2.2 are given in the
following table, one column for each grade. All figures come from run r18
(recording run on commit 3e5fdbf, compared again by the release run on
7028d10, which built the same layout).
The layout is one for both grades, so a figure that does not depend on the
clock is the same in both columns.

| Target | Limit | 1.1 GHz grade | 1.2 GHz grade | Source | State |
|---|---|---|---|---|---|
| clk_core period | 909 ps / 833 ps | 909 ps | 833 ps | constraints | met |
| Equalized samples per cycle, read gate high | 2.0 | 2.00 | 2.00 | bench workload | met |
| Loop latency, ADC register to interpolator phase | 16 cycles | 15 | 15 | bench latency | met |
| Setup at SS, func and shift | no negative slack | +90.4 ps | +14.4 ps | sign-off | met |
| Hold at FF and SS, func and shift | no negative slack | +11.8 ps | +11.8 ps | sign-off | met |
| Static IR drop per rail | 3% | 0.85% (SRAMs at 3 mW) | 0.93% (SRAMs at 3.3 mW) | sign-off | met (estimate) |
| DRC, LVS, routing | clean | clean | clean | sign-off; DRC draws 0 to 10 of every window with changed metal | met |
| Cells added, removed, moved, resized against release 2.1 | 0 | 0 | 0 | sign-off goals | met |
| Base layers, ports, pins, pin order, outline | as release 2.1 | kept | kept | sign-off frozen | met |
| Die area, outline fixed at RTL freeze | 16,000 to 16,002 um2 | 16,001 um2 | 16,001 um2 | sign-off goal | met |
| SLVT share | at most 32% | 20.9% | 20.9% | own check | met |
| Idle standard-cell power / full load | at most 15% | 4.1% | 4.0% | own check, TT, bench at the grade's period | met |
| Single-reader standard-cell power / full load | at most 62% | 59.4% | 59.4% | own check, TT, bench at the grade's period | met, 2.6 points of margin |
| Starting utilization | 54% | 54.0% | 54.0% | floorplan of release 1.0, kept | met |
| Outline | about 1.5:1 | 1.51 | 1.51 | floorplan of release 1.0, kept | met |
| Cells | about 18,000, at most 36,000 | 18,300 synthesized, 20,571 placed (674 spare, 42 used) | same layout | sign-off | met |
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
| [doc/release.rst](doc/release.rst) | releases 2.2, 2.1, 2.0, 1.1 and 1.0: contents, figures, spare capacity, estimates, what was not checked, open items |
| [doc/verification.rst](doc/verification.rst) | bench runs, surviving mutants, own checks |
| [doc/design_review.rst](doc/design_review.rst) | review findings, those of the release 1.1 change and of releases 2.0, 2.1 and 2.2 too, and the runs that cover them |
| [eco/](eco/) | the change stages' scripts (functional change on free sites, metal-only change on the spare cells, spare inventory) (change sets of releases 1.1 and 2.2 are at their release commits) |
| [runs/](runs/) | run table, sign-off figures and run records |
