# Recanati-TR

Recanati-TR is the joint timing recovery of a two-reader hard disk read
channel. Two ADC streams of two 6-bit samples per clk_core cycle pass through
per-reader 4-tap, 32-phase interpolators and a joint 2-D equalizer into one
stream of two 8-bit samples per cycle. A Mueller-Muller detector on the five
levels of the 1+2D+D^2 target drives a shared second-order loop and NCO, and
two skew loops align the readers. A store of 131,072 SRAM bits holds taps and
priors for 512 head-zone sets, written through a register port on its own
clock. The block is one flat ASAP7 macro, `recanati_tr`, with fine-grained
clock gating and full scan. Each layout is closed at 833 ps at SS, held at
FF, and signed off in two grades: 1.1 GHz (ADCs at 2.2 GS/s) and 1.2 GHz
(2.4 GS/s). The main layout holds eight 256x64 SRAMs, and a drop-in
derivative with the same pins and outline holds four 256x128 SRAMs.

![Routed layout with eight SRAMs](doc/images/layout_r27.png)

*Routed layout with eight 256x64 SRAMs of release 3.2 (run r27, commit
cd48bbb), drawn by `make layout_image`. Reader A's SRAM block lies in the
north-east, reader B's in the south-east, and the logic west of them and
in the channel between. The 43 spare cell islands are marked white.
Supplies and fill are hidden. Release 3.0's layout (run r22) is in
`doc/images/layout_r22.png`, and run r26's in `doc/images/layout_r26.png`.*

![Routed layout of the derivative](doc/images/layout_r27_sram128.png)

*Routed layout of the derivative with four 256x128 SRAMs of release 3.2
(run r27, commit cd48bbb), drawn by `make VARIANT=sram128 layout_image`.
The SRAMs form one row of two facing pairs against the north edge (YA, YB,
XA, XB from west to east), with the logic west of them and in the strip
below. The 39 spare cell islands are marked white. The derivative's
layouts of runs r24, r25 and r26 are in `doc/images/layout_r24_sram128.png`,
`doc/images/layout_r25_sram128.png` and `doc/images/layout_r26_sram128.png`.*

## Status

**Release 3.1, signed off at 1.1 GHz and 1.2 GHz, with eight 256x64 or four
256x128 SRAMs, at commit 88a9cb7 (run r24).** Release 3.1 keeps
release 3.0's layout with eight 256x64 SRAMs unchanged (its final DEF and
GDS equal run r22's digests) and adds a drop-in derivative with four
256x128 SRAMs for an SoC whose memory set has no 256x64. The derivative has
the function, ports, pins, pin order, outline, supplies, registers and
firmware view of release 3.0. Its store puts two store words in each SRAM
word, with a write buffer of one entry an SRAM that free cycles write back,
and its port timing differs from release 3.0's in one case: a store write
to an SRAM whose entry still holds another word waits for that entry's
write-back ([doc/interface.rst](doc/interface.rst), section 6;
[doc/release.rst](doc/release.rst), section 2;
[doc/integration.rst](doc/integration.rst), section 12).

`make signoff SIGNOFF_FLAGS=--release` on a clean checkout of 88a9cb7 gave
SIGNOFF PASS of all four configurations with the release bars (30 passed
each, record 24 of 24 and 25 of 25), and every own check passed but the
DRC window coverage of each layout, which stands open (run r24, 87.0
minutes, [runs/r24_release_3_1.rst](runs/r24_release_3_1.rst), section
7). The recording run on aba3de2 (release 3.0's layout) and 06be8b3 (the
derivative) made the figures of the release 3.1 table below. Release 3.1
is rebuilt from its own commit: `git checkout 88a9cb7`, then `make` and
`make VARIANT=sram128`. The commits after it make release 3.2, which is
not yet signed off, and the head builds run r27's layouts.

### Release 3.2 (in progress)

Release 3.2 mends the loop's acquisition and lock window in both layouts,
revises the derivative before its masks are made, and checks every DRC
window of both layouts ([doc/release.rst](doc/release.rst), section 1; run
records [runs/r27_release_3_2_step_window.rst](runs/r27_release_3_2_step_window.rst),
[runs/r26_release_3_2_loop.rst](runs/r26_release_3_2_loop.rst) and
[runs/r25_release_3_2.rst](runs/r25_release_3_2.rst)). A read that started
0.35 to 0.5 sample from the symbol instants never locked. Until a read's
first window of 64 valid cycles with an error sum below 384, the NCO now
steps by half a sample after every second such window above 768. These
windows are the step's own, so LOCK_CTRL and LOCK_THR decide the lock flag
and not the acquisition: every read of the acquisition bench locks and
decides every symbol from every start phase in both reader modes, at the
reset settings, at thr_off of 1,100 and 65,535 and with windows of 2 to 8
valid cycles. A LOCK_CTRL write that lowered w during a read stopped the
lock detector until its count wrapped; the window now ends when cnt + 1 >=
2^w. Both layouts were laid out again with this loop (run r27), so release
3.0's layout of run r22 is replaced.

Closed in run r27: both configurations gave SIGNOFF PASS at both grades in
their recording runs on cd48bbb (29 passed each), with every own check of
each grade (18 of 18 each), including the acquisition bench on the RTL at
both grades, at EQ_TAPS 6 and on each routed netlist, and every layout
check but the DRC window tables. Every endpoint group keeps its floor at
833 ps, and the hold at FF is +14.2 and +12.8 ps. The flow now judges the
hold and setup room of each input path at global routing against each
corner's mean clock arrival, as sign-off does. Open: the DRC window tables
of run r27's layouts, which the campaign has begun (171 of 176 windows after 131 passing draws on the eight-SRAM layout, none yet drawn on the derivative), and the mutants that no bench catches (verification notes, section 10).
The release run on a clean checkout of 6dd0a5b (`make signoff
SIGNOFF_FLAGS=--release`) gave SIGNOFF PASS in all four configurations (30
passed each) with the same figures and every own check, and failed only
the DRC window tables' checks (`drc_check`, `drc_check_case`). The
figures of release 3.2 are given in the following table, from run r27
(recording runs on cd48bbb). The acquisition bench's overrun_reset run
(commit 36d2744) reads STATUS after core resets that find the overrun flag
set, and catches the mutant that removes the flag's core reset, which no
earlier run caught; a release counts the locked main bench alone, which
still lets that mutant through (verification notes, section 10; run
record r27, section 7).

| Target | Limit | Eight SRAMs, 1.1 GHz | Eight SRAMs, 1.2 GHz | Derivative, 1.1 GHz | Derivative, 1.2 GHz |
|---|---|---|---|---|---|
| Sign-off, both modes, SS, TT and FF | SIGNOFF PASS | PASS (recording and release runs) | PASS (recording and release runs) | PASS (recording and release runs) | PASS (recording and release runs) |
| Acquisition from every start phase, both reader modes, any lock setting | lock and right decisions | met (acquisition bench; 6,060 reads a mode at the reset settings, longest 794 / 3,482 cycles) | same RTL | same RTL | same RTL |
| Loop latency, ADC register to interpolator phase | 16 cycles | 15 through Pterm, 16 through the acquisition step | same RTL | same RTL | same RTL |
| Equalized samples per cycle, read gate high | 2.0 | 2.00 | 2.00 | 2.00 | 2.00 |
| Setup at SS / hold at FF | at least +10 ps | +99.7 / +14.2 ps | +23.7 / +14.2 ps | +98.4 / +12.8 ps | +22.4 / +12.8 ps |
| Register skew at SS, clk_core | at most 46.9 ps (derivative) | 32.8 ps | same layout | 43.1 ps | same layout |
| Full-load standard-cell power, TT | at most 8.416 mW at 833 ps | 7.205 mW | 7.857 mW | 7.363 mW | 8.028 mW |
| The same with the layout's delays | at most 9.342 mW at 833 ps | 8.228 mW | 8.973 mW | 8.362 mW | 9.115 mW |
| Cell power in sign-off | at most 8.226 mW (goal, 1.2 GHz) | - | 7.686 mW | - | 7.856 mW |
| Idle / single reader over full load | 15% / 62% | 5.0% / 60.1% | 4.9% / 60.1% | 5.7% / 61.4% | 5.5% / 61.3% |
| SLVT share, IR drop | 32%, 3% | 17.3%, 0.68% | 17.3%, 0.75% | 15.3%, 0.68% | 15.3%, 0.75% |
| Endpoint groups at 833 ps | `signoff/group_floors.txt` | same layout | met, skew integrator B closest (+23.7 against +23.0) | same layout | met, ADC input closest (+22.4 against +10.4) |
| Metal-only trial change | passes metal-check | pass (30 spares) | pass | pass (22 spares) | pass |
| DRC windows checked | 176 of 176 | 171 after 131 draws | same layout | none drawn | same layout |
| Spares | release 2.1's plan, no cell farther than 20 um from an island | 43 islands, 720 cells | same layout | 39 islands, 624 cells | same layout |
| Coverage, lines and branches | 90% | 100.0%, 100.0% | 100.0%, 100.0% | 100.0%, 100.0% | 100.0%, 100.0% |
| Mutants caught, all and control | 26 of 30, 14 of 20 (main bench alone, at a release) | 29 of 30, 18 of 20 with the extra benches; 28 of 30, 17 of 20 main bench alone | same | 29 of 30, 18 of 20 with the extra benches; 26 of 30, 17 of 20 main bench alone | same |
| Cells, die | 36,000; 16,000 to 16,002 um2 | 17,856 synthesized, 20,679 placed; 16,001 um2 | same layout | 20,945 synthesized, 25,161 placed; 16,001 um2 | same layout |

### Release 3.1

What is open in release 3.1 (release note, sections 2.6 and 2.7, and
`signoff/pending`): sign-off's DRC draws windows by their signal wires, so
the windows over the SRAMs and at the edges come up in about 1.4% of
draws; the passing draws of run r24 cover 99 of release 3.0's 176 windows
and 96 of the derivative's, and the router's check of every routed shape
of each whole die stands in (tool limit). The metal-only trial change
passes on release 3.0's base at both grades but misses setup at 1.2 GHz by
18.7 ps on release 3.1's derivative base. The derivative's new store rests
on the benches, assertions and four-state check; every unit it does not
change is proven equal to release 3.0's.

The targets against the measured results are given in the following table,
one column for each configuration. All figures come from run r24 (the
recording run on aba3de2 and 06be8b3); release 3.0's layout is run r22's, and
the power figures come from the project's power check at TT on each layout.

| Target | Limit | 3.0, 1.1 GHz | 3.0, 1.2 GHz | Derivative, 1.1 GHz | Derivative, 1.2 GHz | Source | State |
|---|---|---|---|---|---|---|---|
| Sign-off, both modes, SS, TT and FF | SIGNOFF PASS | PASS | PASS | PASS | PASS | sign-off | met |
| clk_core period | 909 ps / 833 ps | 909 ps | 833 ps | 909 ps | 833 ps | constraints | met |
| Full-load standard-cell power, TT | at most 8.416 mW at 833 ps; below it at 909 ps | 7.176 mW | 7.827 mW | 7.177 mW | 7.826 mW | own check (power) | met |
| The same with the layout's delays, TT | at most 9.342 mW at 833 ps | 8.258 mW | 9.007 mW | 8.257 mW | 9.003 mW | `make power_timed` | met |
| Cell power in sign-off (power_mw less macro_power_mw) | at most 8.226 mW, a goal of the 1.2 GHz grade | 7.016 mW (no goal) | 7.652 mW | 7.026 mW (no goal) | 7.661 mW | sign-off | met |
| Equalized samples per cycle, read gate high | 2.0 | 2.00 | 2.00 | 2.00 | 2.00 | bench workload | met |
| Loop latency, ADC register to interpolator phase | 16 cycles | 15 | 15 | 15 | 15 | bench latency | met |
| Setup at SS, func and shift | at least +10 ps | +93.9 ps | +17.9 ps | +93.7 ps | +17.7 ps | sign-off | met |
| Hold at FF and SS, func and shift | at least +10 ps | +14.7 ps | +14.7 ps | +13.4 ps | +13.4 ps | sign-off | met |
| Endpoint groups, setup at SS at 833 ps | release 3.0's floors (run r18 less 4 ps); store and register-port core +10 ps | same layout | met | same layout | met, ADC input closest (+18.5 against +10.4) | sign-off timing, path classes | met |
| Static IR drop per rail | 3% | 0.60% (3 mW SRAMs) | 0.66% (3.3 mW) | 0.77% (6 mW) | 0.84% (6.6 mW) | sign-off | met (estimate) |
| DRC, LVS, routing | clean | clean | clean | clean | clean | sign-off; DRC draws cover 99 and 96 of 176 windows | met on the drawn windows |
| Outline, pins, pin order | as release 3.0 | kept | kept | kept (pin tables equal) | kept | own pin check | met |
| Die area | 16,000 to 16,002 um2 | 16,001 um2 | 16,001 um2 | 16,001 um2 | 16,001 um2 | sign-off goal | met |
| SLVT share | at most 32% | 14.6% | 14.6% | 16.3% | 16.3% | own check | met |
| Idle standard-cell power / full load | at most 15% | 4.8% | 4.7% | 6.8% | 6.7% | own check, TT | met |
| Single-reader standard-cell power / full load | at most 62% | 60.3% | 60.2% | 60.9% | 60.8% | own check, TT | met |
| Spares | release 2.1's plan, no cell farther than 20 um from an island | 39 islands, 17.5 um | same layout | 37 islands, 17.5 um | same layout | floorplan check | met |
| Cells | at most 36,000 | 17,672 synthesized, 20,269 placed | same layout | 20,739 synthesized, 24,272 placed | same layout | sign-off, final figures | met |
| Coverage, lines and branches | 90% | 100.0%, 100.0% | 100.0%, 100.0% | 100.0%, 100.0% | 100.0%, 100.0% | sign-off | met |
| Mutants caught by the main bench, all and control | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | sign-off (release bars) | met |

EQ_TAPS is 12, the largest value the plan allows. The SRAM paths and SRAM
power rest on the typical-only SRAM models, so those figures are
estimates. The before-and-after tables of the derivative against release
3.0 (power by unit and class at both grades with zero delays and with
delays, ratios, registers and cells, path classes and endpoint groups,
hold, clock tree, spares) are in run r24, section 3.

Release 3.0 alone is rebuilt from its own commit: `git checkout 2c28c66`,
then `make`. Release 2.2 is rebuilt from 7028d10 (release 2.1's layout with
the change made on it by `make`), and release 2.0 (run r13), release 1.1
(run r11) and release 1.0 (run r10) from a4d0586, 44d0d5c and b339958.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants of release 3.0's 1.2 GHz grade and the bench of its 1.1 GHz grade, flow through global placement with its checks, equivalence, early sign-off of both grades, floorplan checks; then the derivative's lock, design and bench at 1.2 GHz, its flow through global placement with its checks, equivalence, early sign-off of both its configurations and its floorplan checks |
| `make` | RTL to the hand-off views of the layout with eight 256x64 SRAMs in `build/recanati_tr/views/` (`make VARIANT=sram128`: the derivative's in `build/recanati_tr_sram128/views/`): the layout's GDS, DEF, LEF, netlists, SPEF for SS, TT and FF and scan chain map, and in `grade_1100/` and `grade_1200/` each grade's Liberty at SS, TT and FF, resolved SDC of each mode and corner and three power reports with their activity, each folder with a manifest naming run and commit |
| `make eco ECO=NAME` | a functional change on the routed layout, for a functional change set in `eco/NAME` (the head holds none): the patched copy, its synthesis, the netlist comparison, the change stage and the change's views |
| `make eco-TARGET ECO=NAME` | a target of the change's build folder, such as `eco-scan_shift`, `eco-power` or `eco-layout_image` |
| `make metal ECO=NAME` | a metal-only change on the spare cells of the routed layout, for a change set in `eco/NAME` or `tests/cases/NAME`: the patched copy, its synthesis with the spare masters only, the netlist comparison, the mapping onto free spares, the routing of the touched nets and the timing through the used spares |
| `make metal-check ECO=NAME` | the checks that judge a metal-only change at both grades (frozen, equivalence, routing, DRC, slack and electrical rules) and the scan shift through every chain |
| `make metal-signoff ECO=NAME` | the whole sign-off of a metal-only change at both grades with every own check on the changed layout, and the cases of the base check, the enable check and the windows check |
| `make drc_windows ECO=NAME` | further seeded DRC draws of sign-off until every window that holds changed metal of the change is checked, with the table of windows and draws |
| `make metal-TARGET ECO=NAME` | a target of the change's build folder, such as `metal-scan_shift`, `metal-enable_case` or `metal-layout_image` |
| `make base_digest` | compares the rebuilt layout's DEF and GDS with the digests of the release record that `BASE_DIGESTS` names (run r27's layout with eight SRAMs, `runs/r27_release_3_2.digest`, by default, and run r27's derivative, `runs/r27_release_3_2_sram128.digest`, with `VARIANT=sram128`) |
| `make spare_inventory` | the free spare cells of the routed layout by island, with their distance to the loop, detector and register port |
| `make manifest RUN=rNN` | the manifest of the views, naming the run given (by default the last row of `runs/runs.csv` that is not a change) and the commit |
| `make pin_table` | the pin and supply tables of the integration notes, from the built LEF |
| `make layout_image` | the routed layout picture in `build/recanati_tr/image/layout.png`, with the spare islands marked |
| `make spare_report` | the spare cells of the routed layout by island kind and master, and their leakage at SS, TT and FF |
| `make signoff` | for each layout, the hand-off views, then the whole sign-off run and every own check at the 1.1 GHz and 1.2 GHz grades, the layout's digest check, the router's whole-die check, the four-state check on the routed netlist and the DRC window table's check (three of its seeds drawn again; fails while a window is unchecked); then the unit proofs against release 3.0; listing each miss. `SIGNOFF_FLAGS=--record` or `--release` is passed to every sign-off run |
| `make TARGET VARIANT=sram128` | any target on the derivative with four 256x128 SRAMs, in `build/recanati_tr_sram128` (`VARIANT=base`, the layout with eight 256x64 SRAMs, is the default) |
| `make signoff-grade GRADE=1100` | the sign-off run and own checks of one grade (1100 or 1200) of one layout |
| `make netlist_benches GRADE=1100` | the gating, reader mode, store and acquisition benches on the layout's routed netlist at the grade's period |
| `make store_bench` | the store bench on the RTL of the layout's design list |
| `make acquire_bench GRADE=1100` | the acquisition bench on the RTL of the layout's design list at the grade's period (`make acquire_taps6`: the same on a copy with EQ_TAPS 6; `make acquire_taps_all`: every EQ_TAPS from 6 to 12) |
| `make acquisition_survey` | acquisition times over 101 start phases and 60 noise seeds in each reader mode at the 1.1 GHz grade's period, the table of the specification's section 6.3 |
| `make equiv_units` | the derivative's units that it does not change, each proven equal to release 3.0's, and each layout's netlist against its RTL |
| `make drc_draws` | the DRC window campaign of the layout: seeded draws of sign-off's DRC, `DRC_PARALLEL` at once of `DRC_THREADS` threads each, on a read-only copy whose digests must equal the release digests (`make drc_copy`), written into `runs/drc_windows_r27.txt` or `runs/drc_windows_r27_sram128.txt` after every draw, up to 390 or 470 draws (the tables of the earlier layouts, `runs/drc_windows_r22.txt`, `runs/drc_windows_r25.txt`, `runs/drc_windows_r26.txt` and `runs/drc_windows_r26_sram128.txt`, are kept as their records) |
| `make drc_check` | the layout's DRC window table against this build: digests, three seeds drawn again, no failed draw, every window checked; `make drc_check_case` shows it failing on four bad inputs, and `make drc_recheck_all` draws every covering seed again |
| `make drc_model` | the windows that the model of the draw weighting expects after each number of draws, beside the table's |
| `make xcheck_routed` | the four-state check on the layout's routed netlist (`make xcheck_routed_case`: its bad case) |
| `make group_floors` | each endpoint group's worst setup at SS at 833 ps, from the 1.2 GHz sign-off run, against the floors of `signoff/group_floors.txt` (`make group_floors_case`: its bad case) |
| `make route_drc` | the router's check of every routed shape of the layout (no marker, no violation counted) |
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
| [doc/spec.rst](doc/spec.rst) | specification: number formats, pipeline, loops, store, clocks and gating, the derivative's store |
| [doc/interface.rst](doc/interface.rst) | ports, registers, register-port handshake, resets, ordering of requests |
| [doc/floorplan.rst](doc/floorplan.rst) | outline, SRAM blocks, pins, power grid and spare cells, and the derivative's SRAM row |
| [doc/integration.rst](doc/integration.rst) | what the SoC must provide and may assume |
| [doc/release.rst](doc/release.rst) | releases 3.2 (in progress), 3.1, 3.0, 2.2, 2.1, 2.0, 1.1 and 1.0: contents, figures, spare capacity, estimates, what was not checked, open items |
| [doc/verification.rst](doc/verification.rst) | bench runs, surviving mutants, own checks |
| [doc/design_review.rst](doc/design_review.rst) | review findings, those of the release 1.1 change and of releases 2.0, 2.1, 2.2, 3.0, 3.1 and 3.2 too, and the runs that cover them |
| [eco/](eco/) | the change stages' scripts (functional change on free sites, metal-only change on the spare cells, spare inventory) (change sets of releases 1.1 and 2.2 are at their release commits) |
| [runs/](runs/) | run table, sign-off figures and run records |
