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

![Placed layout](doc/images/placed.png)

*Placed layout at EQ_TAPS 12 (run r02): reader A's SRAM block in the
north-east corner, reader B's in the south-east, logic west of them and in
the channel between.*

## Status

The design is **not signed off**. RTL, model
and testbench complete and passing, placed on the designed floorplan. The
clock tree, routing, GDS and the full sign-off run are not done yet.

The targets against the measured results are given in the following table.
Figures come from commit 9e7e6d1 unless a row says otherwise.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Equalized samples per cycle, read gate high | 2.0 | 2.00 | bench workload | met |
| Loop latency, ADC register to interpolator phase | 16 cycles | 15 | bench latency | met |
| Cells | about 50,000 | 16,952 (synthesis), 17,883 (placed) | r01, r02 | short, see below |
| Setup at SS, placed, ideal clocks | WNS >= about -45 ps | +26.2 ps | r02 | met at placement |
| Starting utilization | 54% | 54.0% | r02 | met |
| Outline aspect | about 1.5:1 | 1.51 | r02 | met |
| SLVT share | at most 32% | 13.7% (placed) | r02 | met at placement |
| Setup and hold at SS and FF, routed | no negative slack | not run | | open |
| Static IR drop per rail | 3% | not run | | open |
| Idle power / full load | at most 15% | not run | | open |
| Single-reader power / full load | at most 62% | not run | | open |
| DRC, LVS, antennas | clean | not run | | open |

EQ_TAPS is 12, the largest value the plan allows. The design then holds about
17,000 cells, a third of the 50,000 planned, and no logic is added to reach
that size (run r01).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, mutants, flow through global placement with its checks, equivalence, early sign-off |
| `make synth` | synthesis at SS |
| `make place` | floorplan, power grid, scan swap and global placement; placed DEF, timing report and picture in `build/recanati_tr/place/` |
| `make check_floorplan` | placed design against the floorplan and scan targets |
| `scripts/run_bench.sh [RUN..]` | testbench runs in Verilator |

`build/` is a working folder and is never committed. The flow needs the
installed tools: the `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with its ASAP7 platform,
OpenROAD, Yosys, Verilator, Python 3, and the team's synthesis, layout,
simulation and equivalence tools, whose versions and steps are in
[tools/README.rst](tools/README.rst).

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | specification: number formats, pipeline, loops, store, clocks and gating |
| [doc/interface.rst](doc/interface.rst) | ports, registers, register-port handshake, resets, ordering of requests |
| [doc/floorplan.rst](doc/floorplan.rst) | outline, SRAM blocks, pins and power grid |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the runs that cover them |
| [runs/](runs/) | run table and records |
