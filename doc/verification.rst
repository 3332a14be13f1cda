.. ==========================================================================
.. verification.rst : testbench runs, mutants and own checks
.. ==========================================================================

==================================
Recanati-TR verification notes
==================================

1 Testbench
===========

The self-checking testbench drives both ADC streams from a synthetic
1+2D+D^2 readback with a band-limited pulse, reader skew, frequency offset,
noise and 6-bit quantization. Taps and priors are written through the
register port and loaded with ``fmt_select``. The cycle-accurate reference
model runs beside the design, and every output bit is compared with it in
every cycle after reset (``cfg_rdata`` where the model defines it). The bench
also checks the handshake order of the register port and, in the runs named
below, the decisions against the symbols sent.

The runs are given in the following table. Each is selected by its
``+test`` argument and ends with BENCH PASS or BENCH FAIL.

===========  ==================================================================  ============
Run          Purpose                                                             Findings
===========  ==================================================================  ============
workload     full dual-reader read at the nominal rate, samples in against       R1
             valid samples out, decisions against the symbols, lock; power
             activity
single       single-reader read on a single-trained set, prior chosen by         R3, S6
             ``fmt_single`` at the load, decisions and lock
idle         set loads, store and register traffic with read gate low            R1
acquire      pull-in from a phase and frequency offset with zero priors, lock    S2
             cleared at the next read, a set load mid-read
skew         reader skews tracked, sum of the skews held                         R5
freq         +2000 ppm with empty slots, decisions against the symbols with no   R2, S2
             insertion or deletion, then -2000 ppm to overrun and lock drop
store        every word of every SRAM, shared prior word, set loads against      R1, R3, R7,
             firmware accesses cycle by cycle, dual, single and dual again       S1
core_reset   core reset between staged halves and at each cycle of a write and   R4, S3, S4
             a read, a store read with the reset in its SRAM cycle and in the
             cycle after it, access in the first cycle after reset
cfg_reset    configuration reset at each cycle of a write and a read, access in  S5
             the first cycle after reset
latency      model copies of loop delay 12 to 16 at the extreme window           R6
             positions and skews
saturation   full-scale inputs, extreme taps, integrator at both limits, skews   R5
             at their range
===========  ==================================================================  ============

The bench measures two equalized samples per cycle with read gate high and a
loop latency of 15 cycles (12 fixed and 3 of look-back) through Pterm. The
acquisition step's path is one cycle longer (section 10).

The gate bench (``recanati_tr_gating_tb``) runs the same testbench with a
probe bound into every clock gate cell. It counts the edges that leave the
three root gates and the two NCO copy gates, and compares them at every
clk_core edge with the enables of the Recanati-TR specification, sections
4.3 and 10.2. The read gate register rg, the read start, held_single, the
core reset and the pending set load or register access are taken from the
reference model, and the drain of 10 cycles after rg falls is counted from
rg. A gate must pass the edge that ends a cycle under the conditions given
in the following table, and hold every other edge.

=================  ==============================================================
Gate               Passes the edge when
=================  ==============================================================
reader A root      active, core reset or pending
reader B root      active with held_single = 0, core reset or pending
loop root          active, core reset or pending
reader A NCO copy  read cycle or core reset
reader B NCO copy  read cycle with held_single = 0, read start or core reset
=================  ==============================================================

A gate failure is counted by the main bench, which then ends with BENCH
FAIL. The mutants check simulates a flat copy of the design in which only
kit cells keep their instance names, so the probe is bound to the gate cell
and finds its gate by name. The gate bench is listed as an extra bench in
the sign-off configuration. The sign-off command runs it for coverage and
mutants only. It is not run on the synthesized or routed netlists, and a
release counts the main bench alone. Its runs are given in the following
table. Each uses the main bench's run of that name.

==========  ================================================================
Run         What the gate checks see
==========  ================================================================
idle        set loads and register accesses with read gate low, roots open
            only while work is pending
single      single-reader read, reader B root and NCO copy held
saturation  single-reader read followed by a dual read, reader B's NCO copy
            set at the dual read start
core_reset  core reset during reads and accesses
cfg_reset   configuration reset during accesses
==========  ================================================================

The twelve runs of the main bench take about 3 s of simulation together, and
the five runs of the gate bench about 0.6 s.

2 Mutants
=========

The sign-off command draws mutants of the RTL and runs both benches on each.
The draw is the same in runs r07 to r10, 30 mutants over all modules and 20
in control logic. The figures are given in the following table. At a
release only the main bench counts, as in the release run of run r10.

==================  ===========  ============================  ====================
Draw                Run r07      Runs r08 to r10, with the     Run r10, release,
                                 gate bench                    main bench alone
==================  ===========  ============================  ====================
all modules         29 of 30     29 of 30                      29 of 30
control logic       17 of 20     19 of 20                      17 of 20
==================  ===========  ============================  ====================

An earlier draw left a product bit of a high equalizer tap alive, because the
channel taps are zero beyond the fifth tap, so the idle run now loads a set
that uses all twelve taps.

Two survivors of run r07 change only the clock gating, which the main bench
cannot see at the ports. The gate bench catches both, in its first run
(single):

rtl/rtr_read_ctrl.sv line 78 (``drain_next != 0`` stuck at 1)
   The read roots stay open with no read and no drain. Reader A's root
   passes the edge at the end of the first cycle after the reset, where it
   must hold.

rtl/rtr_loop.sv line 94 (``start`` inverted in reader B's NCO copy enable)
   Reader B's NCO copy gate passes edges outside read cycles, where the copy
   must hold. At a dual read start after a single read the same gate would
   hold the edge that sets the copy. That case alone was seen to fail, in the
   saturation run, on a copy of the RTL without the start term.

The two other survivors are given below with the reason why no test can
catch them. Each changes no output under any input, but the proof did not
finish within the command's time.

rtl/rtr_loop.sv line 210 (``prior_sum[3]`` stuck at 0 in ``prior_sum > -1``)
   Each loaded skew prior is a multiple of 1024 or one of the clamps -65536
   and 65535. The sum of two multiples of 1024 has bit 3 clear. With one prior
   at 65535 the sum is 1024m - 1, and for every m the comparison gives the
   same result with bit 3 cleared. With both at 65535 both operands are
   positive. So the clamp range is the same for every prior that can be
   loaded.

rtl/rtr_reader.sv line 102 (reset value of ``sym3_q`` inverted)
   The flag only enables the equalizer delay line. After any reset the first
   cycle with the pipeline running is a read start, so the mutant adds one
   shift of stale values into the line at the end of that cycle. The fill
   time then shifts at least EQ_TAPS symbols of the read into the line before
   the first valid symbol, and invalid lanes reach no port or loop.

3 Own checks
============

The checks that the sign-off command does not make are given in the
following table, each with the bad input on which it is seen to fail. Where
the last column says so, the bad input is also planted as a fault of the
sign-off configuration, so that every sign-off run sees the check fail on it.

=========================  ================================================  ==========================================  =========
Check                      What it does                                      Seen to fail on                             Fault
=========================  ================================================  ==========================================  =========
four-state simulation      no control output unknown after reset, with       a copy of the RTL with the lock register    every run
                           read gate low and after each reset alone, on the  left unreset
                           RTL and the synthesized netlist
scan shift simulation      shifts a pattern through every chain of the       a chain map with two elements swapped       every run
                           stitched netlist and checks every register and
                           scan_out
placed checks              no unconstrained endpoint, no constraint that     a constraint file with an unknown port and  every run
                           matches nothing, legal macros, supplies           missing output delays
floorplan check            utilization, halos, pin sides and layers, macro   a floorplan with misplaced pins and macros  every run
                           orientation, scan flops, routing layers
power ratios               standard-cell power of the idle and single runs   the layout of run r06, at 70.3%             none
                           against the full-load run, at TT
power by class             each window's standard-cell power by unit in      a run folder without one window's           none
                           four classes, adding up to the report's total     clock-pin report
trial-stage power          the power check on the database after the clock   a missing database                          none
                           tree and global routing, placement estimates
power with delays          the windows on the routed netlist with the        an empty SDF, an SDF whose cells are not    none
                           layout's delays at TT, beside the zero-delay      in the netlist, and a dump without the
                           power of the same layout                          bench's scope
abstract check             signal pins on the block edge below M8, VDD and   a copy of the abstract with VDD on M8 and   none
                           VSS on M9 only, obstructions over the whole       an M9 obstruction, and the first abstract
                           block on M1 to M7, none on M9, and on M8 only     of run r07, closed on M8 and M9
                           at the straps
model constraints          no driving cell, on a clock port or any other     the functional constraints with their       none
                           input, in the constraints of the timing models    driving cells
resolved constraints       each resolved mode file of each corner gives the  a resolved file with one output delay       none
                           worst setup and hold slack of the block and of    raised by 100 ps
                           every port that the source constraints give
views manifest             every file of the views folder is a known view,   a folder with a stray file, and one         none
                           and every view is there                           without the shift constraints
routed four-state          the four-state check on each layout's routed      the routed netlist with the lock            none
                           netlist                                           register's input tied to its own output
endpoint group floors      each endpoint group's worst setup at SS at 833    the floors with skew integrator A raised    none
                           ps, from the 1.2 GHz sign-off run, against its    to +60 ps
                           floor
DRC window table           the layout has the table's digests, three of its  a draw report failed on one rule, a table    none
                           seeds drawn again give the table's windows and    with other windows for a seed, a table of
                           verdicts, no draw failed, every window checked    one draw, and a GDS with one point moved
acquisition bench          start-phase sweeps, short windows, LOCK_CTRL      release 3.1's RTL and model, copies of the  none
                           lowered in mid-read, the step's path and the      step without the window hold-off and with
                           overrun flag across core resets, on the RTL at    its pending register, and a copy without
                           each grade, at EQ_TAPS 6 and on each routed       the overrun flag's reset (section 10)
                           netlist
acquisition survey         every read of 101 start phases and 60 seeds in    release 3.1's RTL and model                 none
                           each mode locks and decides every symbol
=========================  ================================================  ==========================================  =========

A fault is caught when its check passes on a clean copy of the project and
fails on the copy that holds the bad input, with the expected line in its
output. The four-state fault needs only the RTL. The other three read the
placed or routed layout, and the copy keeps its layout as built, so each
takes about 10 s. The power case would need the whole layout of run r06, so
it has no fault. The abstract check runs on its bad input in ``make
signoff`` (target ``abstract_case``). The model constraints, resolved
constraints and manifest checks were seen to fail on their bad inputs once,
outside the make targets, and have no target that repeats it.

The power check writes, beside ``power.txt``, a table of each window's
standard-cell power by unit in four classes: clock tree, register clock
pins, register data and combinational logic. The clock pin share is taken
from a second report of the registers, in which every register pin but the
clock keeps its duty and loses its toggles. On the release 2.2 layout that
second report was seen to lower an active register's power and to leave a
register without clock activity at its leakage in both reports. ``make
power_grt`` runs the same check on the database after the clock tree and
global routing, with placement estimates for the parasitics, so that a
trial is compared with the reference at the same stage. ``make
power_timed`` simulates the three windows on the routed netlist with the
layout's delays at TT from an SDF, so that glitches are counted, and gives
that power beside the zero-delay figure of the same layout. The cell models
of those runs carry a specify path for each Liberty delay arc, and the runs
fail unless every cell of the SDF is found and every path gets a delay.
Every power run fails when a pin of the netlist takes no activity from the
window's dump. The three checks were seen to fail on their bad inputs once,
outside the make targets. Neither target is part of ``make signoff``.

4 Release 1.1
=============

The change's bench is the main bench with the lock-loss patch, in the
patched copy. It adds one run, the twelfth that the sign-off command allows:

===========  ==================================================================  ============
Run          Purpose                                                             Findings
===========  ==================================================================  ============
lock_loss    losses by window update and by overrun, and both at one edge;       E1 to E4,
             falls that do not count (read start, a window end on the start      E6
             edge, the drain after read gate falls) and one in the last cycle
             with rg; a read and a clear in the loss cycle, for the flag and
             the count; single-reader mode; saturation at 255, a clear and a
             loss at 255 and a write at 255; a core reset and a
             configuration reset in mid-traffic, each with a STATUS and a
             LOCK_LOSS access in the first cycle after it
===========  ==================================================================  ============

Every read of the run is compared with the reference model at the port, and
each step also checks the values that the interface specification fixes.
Exact cycles come from the model: its window count gives the cycle of the
next window end, and a held ``fmt_select`` keeps an access waiting until the
cycle chosen. The window end on a read start edge needs read gate low for 5
cycles, fewer than the 12 that the interface asks, because the drain of one
read must end a window in the next read's start cycle; the ordering table
gives the outcome of that case. The gate bench runs ``lock_loss`` too.

The run was seen to fail on 38 of 40 planted faults in copies of the model,
the RTL and the bench's own timing, among them a clear that wins over the
loss, a count that does not saturate, a loss counted at a read start and a
flag cleared by a configuration reset. The two that pass change nothing at
the ports: the core reset term of the armed loss and the reset of its
register each cover the other.

The sign-off command's draw of mutants on the changed RTL put three in the
new logic (the flag's clear stuck at 0, the armed register stuck at 0 and the
lock term of the seen loss inverted), and the bench caught all three. Its
survivors are the two of release 1.0 in section 2.

The change's sign-off configuration runs the faults of section 3 on the
change's own files: the four-state check on the patched RTL with the lock
register left unreset, and the scan shift on the changed netlist with a
chain map in which two elements are swapped. The floorplan and placed
constraint faults read the release 1.0 layout, which the change keeps. Every
own check of ``make signoff`` runs on the change's build folder too.

A weakness of the reference model of both releases was found while the run
was written: the model's lock window count is not wrapped at 16 bits, as cnt
is in the specification and the RTL. The two differ only if LOCK_CTRL is
lowered in mid-window and the count then runs 65,536 valid cycles to its
wrap, which no run does; the bench sets LOCK_CTRL before each read. The model
is left as released.

5 Release 2.0
=============

Release 2.0 folds the lock-loss change into the sources, so ``lock_loss`` is
the twelfth run of the main bench, and the gate bench runs it too. The bench
and the reference model are those of release 1.1 and do not change in this
release. Each grade's design list gives the bench its own clock period, so
every run, the gate-level runs and the power windows run at 909 ps for the
1.1 GHz grade and at 833 ps for the 1.2 GHz grade. The register port's clock
stays at 5 ns, so the cycles in which clk_cfg events reach the core differ
between the grades.

The results of the release run (run r13) by grade are given in the following
table.

=====================================  ==================  ==================
Figure                                 1.1 GHz grade       1.2 GHz grade
=====================================  ==================  ==================
bench runs                             12 of 12 pass       12 of 12 pass
gate-level runs on the netlists        pass                pass
line and branch coverage               100.0%, 100.0%      100.0%, 100.0%
mutants, all, main bench alone         29 of 30            29 of 30
mutants, control, main bench alone     17 of 20            16 of 20
mutants, control, with the gate bench  19 of 20            18 of 20
=====================================  ==================  ==================

The draw follows the RTL, which gained the lock-loss logic, so it differs
from that of section 2. The survivors of ``prior_sum[3]`` and of the reset
value of ``sym3_q`` are those of section 2. The third survivor of the 1.2 GHz
grade, the core reset term of ``read_done`` stuck at 0 (rtl/rtr_regport_core.sv
line 90), is caught by the bench of release 2.1 (section 6).

6 Release 2.1
=============

Release 2.1 changes the testbench only. The RTL and the reference model are
those of release 2.0. The core_reset run gains a store read whose SRAM cycle
falls in a core reset, because run r13 left the core reset term of
``read_done`` unchecked in the 1.2 GHz grade. The run's sweep of store reads
counts its reset delays from a clk_cfg edge, and a trace of the reference
model shows that its earliest reset is synchronized in the SRAM cycle at
909 ps, but one cycle after it at 833 ps, where the read has completed. The
bench already has the twelve runs that the sign-off command allows, so the
test is part of the core_reset run, and the gate bench runs it too.

The new step finds the store read one cycle before it reaches the core, from
the request synchronizer of the reference model, and asserts ``core_rst_n``
in that cycle. The synchronized reset then covers the SRAM cycle at either
clock period, and the step fails if the reference shows that it did not. The
specification requires that such a read is carried out again after the reset,
so the step checks that ``cfg_ack`` stays low while the reset is asserted,
that the reference repeats the read in the first cycle after the reset and
that the read returns the word written. The design's acknowledge and read
data are held to the reference cycle by cycle by the bench's port
comparison, which is what catches a design that repeats the read a cycle
late. With the reset one cycle later the read has completed, and it must be
acknowledged with its data. Each case runs with a
reset of 32 cycles and one of 2 cycles. A design that completes the read in
the reset cycle raises ``cfg_ack`` during a reset of 32 cycles, and its
acknowledge differs from the reference in both cases.

The results of the bench run of release 2.1 (signoff --only
bench,coverage,mutants) on commit 14e7317 are given in the following table.

=====================================  ==================  ==================
Figure                                 1.1 GHz grade       1.2 GHz grade
=====================================  ==================  ==================
bench runs                             12 of 12 pass       12 of 12 pass
line coverage                          476 of 476, 100.0%  476 of 476, 100.0%
branch coverage                        175 of 175, 100.0%  175 of 175, 100.0%
mutants, all, main bench alone         29 of 30            29 of 30
mutants, all, with the gate bench      29 of 30            29 of 30
mutants, control, main bench alone     17 of 20            17 of 20
mutants, control, with the gate bench  19 of 20            19 of 20
=====================================  ==================  ==================

The ``read_done`` mutant (number 101, in the control draw) is caught at both
grades by the core_reset run, which reports the acknowledge during the reset.
One mutant of the draw over all modules, the core reset term of the lock
detector's gate enable ``lock_enable`` (rtl/rtr_loop.sv line 96), was proved
to change no output and was replaced. The two mutants that only the gate
bench catches are the clock gating mutants of section 2. Two mutants survive
at both grades, for the reasons given in section 2:

* ``prior_sum[3]`` stuck at 0 (rtl/rtr_loop.sv line 214), in the draw over
  all modules;
* the reset value of ``sym3_q`` inverted (rtl/rtr_reader.sv line 102), in the
  control draw.

The run leaves out the gate-level runs on the netlists and every other check
of the sign-off command.

7 Release 2.2
=============

Release 2.2 adds STATUS bit 7 (unlocked_read) and LOOP_CTRL bit 12
(skew_hold) as a metal-only change (Recanati-TR interface specification,
section 3.4). The RTL, the reference model and the bench of release 2.1 stay
as they are, and the change's patches of all three (``eco/acquisition``) are
applied to a copy, which the change's sign-off configurations name. After
release 2.2 the three patches are folded into ``rtl/``, ``model/`` and
``tb/`` exactly, so the model and bench files of later commits equal those
of release 2.2 with the patch applied. The bench
patch was written from the specification by another engineer than the RTL
patch. The bench keeps its twelve runs, so the cases sit in the lock_loss
run (unlocked_read) and the skew run (skew_hold), as listed in the
following table. Every case runs at both grades, and the gate bench runs
them on the change's netlists.

=======================================================  =========  ===========================================
Case                                                     Run        Check
=======================================================  =========  ===========================================
set edge of unlocked_read                                lock_loss  STATUS read in cN+1 returns 0, in cN+2 1
read that ends locked, window end in cN                  lock_loss  not flagged when lock holds in cN; flagged
                                                                    when lock rises at the end of cN
one-cycle and two-cycle read after a locked read         lock_loss  flagged; also with a window end in c0
set and clear at one edge                                lock_loss  stays set
reads one cycle apart                                    lock_loss  each read judged on its own end
W1C clear                                                lock_loss  only a STATUS write with bit 7 clears it
single-reader mode                                       lock_loss  same as dual
core reset mid-read, first asserted in cN or in cN+1     lock_loss  no flag after the reset ends
access in the first cycle after each reset ends          lock_loss  STATUS and LOOP_CTRL read, LOOP_CTRL write
configuration reset                                      lock_loss  keeps unlocked_read and skew_hold
LOOP_CTRL write of 0x0010_1331                           skew       reads back 0x1331 (bit 20 reserved)
read that never locks, hold on and off                   skew       held skews stay at their priors, free ones
                                                                    move by more than one phase step
acquisition, hold on and off                             skew       held skews wait for lock, end values differ
hold set and cleared mid-read                            skew       model comparison of the phases
set load with skew_hold 1 and lock 0                     skew       the load wins, in a read and in idle
core reset                                               skew       clears the skews and skew_hold
STATUS read carrying write data of ones                  freq       overrun and unlocked_read stay set
=======================================================  =========  ===========================================

The skews are compared with the model exactly at every SKEW_A, SKEW_B and
PHASE read, and cycle by cycle only through ``sd_sample``, because the bench
does not reach inside the design and one interpolator phase step is 1024
skew units. The edge at which the hold ends when lock rises and the edge at
which a LOOP_CTRL write takes effect rest on that comparison; a planted
fault that releases the hold one edge late was caught by it. The reset
priority rows (a core reset first asserted in cN or in cN+1) can be judged
at the ports only after the reset ends, since a core reset lasts at least
two cycles after its synchronizer. No case shows that skew_hold has no
effect in single-reader mode.

The STATUS reads of the bench of release 2.1 always carried write data of
0, so a mutant that clears overrun without the write qualifier survived a
seeded draw, and the new clear of unlocked_read had the same gap. The freq
run now reads STATUS with write data of ones.

Eleven faults planted in scratch copies of the patched RTL were caught, each
named in the following table with the run that caught it.

===============================================  ==========================  ========
Planted fault                                    Caught by                   Grades
===============================================  ==========================  ========
flag set from lock in cN+1                       lock_loss                   both
clear wins over set                              lock_loss                   both
hold ignores lock                                skew                        both
start term missing from the end term             lock_loss                   1.1 GHz
flag set one edge late                           lock_loss                   1.1 GHz
hold blocks a set load                           skew                        1.1 GHz
skew_hold also taken from bit 20                 skew                        1.1 GHz
flag without reset                               single, idle, freq, store,  1.1 GHz
                                                 lock_loss
flag clear without the write qualifier           freq, lock_loss             1.1 GHz
overrun clear without the write qualifier        freq                        1.1 GHz
hold released one edge late                      skew                        both
===============================================  ==========================  ========

Mutants in the new logic were drawn by the sign-off command's default draw
and by seeds 2, 3 and 4 of its mutant draw: the reset value of skew_hold,
the reset, ``~lock`` and dual-update terms of the skew gate's enable, the
``~rg`` of the set term, the STATUS decode of the clear, and the hold term
stuck at 1. Every one was caught at both grades.

The results of the change's bench in the release run of release 2.2 (run
r18, commit 7028d10) are given in the following table.

=====================================  ==================  ==================
Figure                                 1.1 GHz grade       1.2 GHz grade
=====================================  ==================  ==================
bench runs                             12 of 12 pass       12 of 12 pass
gate bench on both netlists            24 of 24 pass       24 of 24 pass
line coverage                          490 of 490, 100.0%  490 of 490, 100.0%
branch coverage                        181 of 181, 100.0%  181 of 181, 100.0%
mutants, all, main bench alone         29 of 30            29 of 30
mutants, control, main bench alone     17 of 20            17 of 20
mutants, control, with the gate bench  19 of 20            19 of 20
=====================================  ==================  ==================

The survivors of the main bench alone are those of release 2.1: the stuck
``prior_sum[3]`` and the inverted reset value of ``sym3_q`` (section 2),
and two clock gating mutants that the gate bench catches (reader B's NCO
gate start term and the drain count's enable term).

8 Release 3.0, reader mode bench
================================

The model and every bench file of release 2.2 are locked in release 3.0, so
new cases go into benches of their own beside them. The reader mode bench
(``recanati_tr_mode_tb``) instantiates the design and the reference model as
the main bench does, with its own clocks, register port process and port
comparison, and draws its samples from the bench's readback package. It does
not reach inside the design. It is listed as an extra bench in the sign-off
configuration, so it counts for coverage and mutants except at a release.
Its runs are given in the following table. They leave seven of the twelve
runs that a bench may have for later cases.

============  ====================================================================
Run           Cases
============  ====================================================================
single_hold   skew_hold set and clear in single-reader reads, with lock 0 and 1,
              each after a dual read that ended 3 and 12 cycles before; skew_hold
              and ``fmt_single`` written in mid-read; set loads against the hold,
              with lock 0 and 1, in a read and in idle; a core reset in a
              single-reader read with skew_hold set
mode_hold     skew_hold across changes of reader mode with the gap of 12 cycles:
              dual, single and dual reads without lock; a single read between two
              locked dual reads, with the single read's lock shown in c0 of the
              next; the hold cleared before a single and a dual read
close_single  a dual read, then a single-reader read after gaps of 1 to 3 cycles
              with flat samples, and of 1 to 12 cycles with channel samples
close_dual    a single-reader read, then a dual read after gaps of 1 to 3 cycles
              with flat samples, and of 4 to 12 cycles with channel samples
tap_range     eight sets that give every Booth digit of every tap of both readers
              each of its codes, and eight sets of taps drawn from -128 to 127,
              each read in dual mode for 100 cycles with channel samples
============  ====================================================================

Every output is compared with the reference model in every cycle, as in the
main bench, with two exceptions that follow the Recanati-TR interface
specification, section 2.1. There the model takes reader B's samples of a
single-reader read and forms the skew loops' reader terms afresh, and the
design does neither. After a single-reader read with a gap of 1 to 3 cycles,
the lanes of the last 4 - g pairs are judged against the bench's own values.
After a gap of 4 to 6 cycles, ``sd_sample`` and ``sd_decision`` from c0 + 20
of the dual read on and the SKEW and STATUS reads after it are not compared
with the reference. The skews are then judged by their sum, STATUS by lock,
held_single and rg, and ``sd_valid`` and ``sd_lock`` are still compared in
every cycle. The next set load ends the exception. Dual reads followed by
single-reader reads agree with the model at every gap, and are compared in
full.

The flat samples make the stale partial sums of reader B visible. Reader A's
samples are 3 and reader B's are 5 up to c0 of the single-reader read and -6
from the next cycle on. With tap 0 at 16 and all other taps 0, z equals the
sum of the two readers' samples in dual mode and reader A's sample alone in
single-reader mode, whatever the interpolator phase. Every z then lies
between -15 and 15, so every decision and timing error is 0 and the loops
and the lock do not depend on the samples. The last 4 - g pairs must read 8
(reader B's 5 held since that c0) and the earlier ones 3. The reference gives
-3 for those pairs, and the bench checks that it differs in exactly those
2(4 - g) lanes, so the case cannot pass on a value that both happen to give.
The same samples check the dual-to-single case, in which the last 4 - g pairs
read 3 and the earlier ones 8.

In single-reader mode the detector holds its reader terms and TE_A and TE_B.
A gap of 7 cycles or more after a dual read leaves them at 0, and a skew loop
that ran in single-reader mode would then add 0. The hold of single-reader
mode therefore shows at the ports only when the single read starts at most 6
cycles after a dual read's last pair, while that read's last timing errors
are still held. The single_hold run reads after a gap of 3 cycles for that
reason. The reads after a gap of 12 cycles judge the design only through
their dual reads and the set loads.

Before the cases were written, the design and the model were compared cycle
by cycle on two reads with gaps of 1 to 12 cycles in both directions, with
channel samples. Dual to single, they agreed at every gap. Single to dual,
the samples parted from c0 + 3 of the dual read at gaps of 1 to 3 cycles,
and the skews parted at gaps of 4 and 5. At a gap of 6 the skews happened to
agree, and from 7 cycles on the two agreed in every cycle.

The tap_range run covers the tap registers, which hold each tap as the codes
of its four Booth digits (Recanati-TR specification, section 3.1). An
inverted code bit changes a product only while its digit is not zero, and
the other benches leave some digits of some taps at zero in every read. Eight
sets give every digit of every tap each of its codes. Byte j of the pattern
repeats the three bits of j (0x00, 0x24, 0x49, 0x6d, 0x92, 0xb6, 0xdb and
0xff), so the three bits of each digit are a rotation of j. Tap i of set s
takes byte s + i on reader A and s + i + 3 on reader B, modulo 8. Digit 0
has an implied 0 as its low bit, so it takes the values 0, 1, -1 and -2
only. Eight more sets draw every tap from -128 to 127 with the bench's own
generator and a fixed seed, so they are the same in every simulator. Each
set is loaded in idle and read for 100 cycles, with 20 cycles of read gate
low after the read, and every output is compared with the reference in
every cycle.

Taps near full scale would drive z into saturation, where a wrong product
no longer shows. The sample amplitude of each set is therefore 700 divided
by the sum of its 24 tap magnitudes, which gives 0.38 to 0.58 against 4 in
the main bench. The run fails if the reference's z reaches -128 or 127 in a
valid lane, or if a set gives fewer than 140 valid lanes. Each set gives 166
valid lanes, and the largest magnitude of z is 96 at 909 ps and 106 at
833 ps.

Each case was seen to fail on a copy of the RTL with one planted fault, at
909 ps. The faults and the steps that failed are given in the following
table.

===============================================  =================================================  =================================
Planted fault                                    Failing steps                                      Seen as
===============================================  =================================================  =================================
a set load is blocked in single-reader mode      single_hold, set load in a single read             ``sd_sample`` against the
while skew_hold = 1 and lock = 0                                                                    reference, 193 failures
the single-reader hold is lifted once lock = 1   single_hold, skew_hold 1 and lock 1 after a gap    ``sd_sample``, 172 failures
with skew_hold set                               of 3
the skew loops also run in single-reader mode    single_hold, skew_hold 0 after a gap of 3, and     ``sd_sample``
                                                 skew_hold 1 with lock 1; close_single, gaps 1, 2
                                                 and 4
the reader mode follows ``fmt_single`` in every  single_hold, skew_hold and ``fmt_single``          ``sd_sample``, 341 failures
read cycle                                       written in mid-read
a core reset leaves skew_hold set                single_hold, core reset in a single read           LOOP_CTRL reads 0x1331
skew_hold has no effect                          mode_hold, reads without lock and the single read  ``sd_sample``
                                                 between locked reads; single_hold, every read
                                                 with skew_hold 1
skew_hold cannot be cleared                      mode_hold, hold cleared; single_hold, every read   ``sd_sample``
                                                 with skew_hold 0
the reader mode changes one edge late            close_single and close_dual, flat samples, gaps    lane 0 reads 8 for 3, and 3
                                                 1 to 3; close_single, gaps 1, 2 and 4;             for 8
                                                 single_hold, reads after a gap of 3
reader B's root gate ignores the reader mode     close_dual, flat samples, gaps 1 to 3              lane 0 reads -3 for 8
the lock window is cleared one edge after the    close_single, gaps 1 to 6 and flat; close_dual,    ``sd_lock`` one cycle late
read start                                       gaps 1 to 6
the proportional term is cleared at a read       close_single, gaps 1 and 3 to 7                    ``sd_sample``
start
the negate code of digit 1 of reader B's tap 6   tap_range, code sets 0 to 5 and random sets 0,     ``sd_sample``, 779 failures
is inverted where the tap is recoded             1, 4, 5 and 6
===============================================  =================================================  =================================

The results of ``signoff run --only lock,design,bench,coverage,mutants`` on
the head with the tap_range run are given in the following table. The draw
is that of run r20. At both grades the only survivor of all benches is the
inverted reset value of ``sym3_q`` (section 2), and the stuck
``prior_sum[3]`` is now proved to change no output.

=========================================  ==================  ==================
Figure                                     1.1 GHz grade       1.2 GHz grade
=========================================  ==================  ==================
main bench runs                            12 of 12 pass       12 of 12 pass
reader mode bench runs                     5 of 5 pass         5 of 5 pass
line coverage                              565 of 565, 100.0%  565 of 565, 100.0%
branch coverage                            189 of 189, 100.0%  189 of 189, 100.0%
mutants, all, with the extra benches       30 of 30            30 of 30
mutants, control, with the extra benches   19 of 20            19 of 20
mutants, all, main bench alone             29 of 30            29 of 30
mutants, control, main bench alone         17 of 20            17 of 20
=========================================  ==================  ==================

Row 24 of the draw inverts bit 49 of reader B's ``tap_bits``, which reaches
``tap_q`` as the negate code of digit 1. It survived every other bench in
run r20, and tap_range catches it at both grades. Run r20 names the tap as
tap 5, but the flattened array holds tap 0 in its top bits, and the mutant
is tap 6. It fails exactly the sets in which digit 1 of reader B's tap 6 is
not zero, with the same failures as the planted fault of the table above
(779 at 909 ps and 811 at 833 ps). In the main bench only the idle run
loads taps with such digits, drawn from -6 to 6 by the simulator's random
generator. At sign-off's seed 1 reader B's tap 6 draws 1, whose digit 1 is
zero, while at seeds 2, 3, 4, 5 and 7 the idle run catches the planted
fault.

The same copy of the RTL, with the inverted bit chosen by a simulation
argument, was run on each of the 288 code bits of both readers (12 taps of
12 bits each). tap_range failed on every one at 909 ps and at 833 ps. The
main bench alone, at seed 1 and 909 ps, missed 32, as given in the
following table by code bit. Taps from -6 to 6 never give digit 2 a value
other than zero, and neither do 0x7f and 0x80, so the locked bench sees
that digit's negate code only on taps 0 and 1 of its channel sets.

=================================  ==================  ==================
Code bit                           Main bench alone    tap_range
=================================  ==================  ==================
negate, digit 2 (bit 8)            3 of 24             24 of 24
negate, digit 1 (bit 5)            16 of 24            24 of 24
negate, digit 0 (bit 2)            21 of 24            24 of 24
every other bit                    216 of 216          216 of 216
=================================  ==================  ==================

In the draw of seed 2 (1.1 GHz grade), the detector's ``dual`` stuck at 1
survives every bench. It lets the reader terms run in single-reader mode,
which changes only the skews after a single-reader read with a gap of 6
cycles or less, where section 2.1 of the interface specification leaves
their movement undefined.

The five runs take about 0.5 s together in the simulator of sign-off, of
which tap_range takes 0.1 s. They also pass in the team simulator in four
states on the RTL and on the synthesized netlist at both clock periods. The
sign-off command runs the extra bench on the RTL only and not on the final
netlist. Its close reads depend on the clock gates of reader B and of the
detector's reader terms, so they belong with the gate-level runs.

What the bench does not hold is what the interface leaves undefined: the
skews after a single-reader read with a gap of 1 to 6 cycles, and the
samples with channel data at gaps of 1 to 3 cycles, where the flat samples
stand in. With flat samples the loops see no timing error, so the skew side
of those gaps is judged only with channel samples. The steps with gaps of 8
to 12 cycles were compared with the reference in every cycle, but no planted
fault changed them.

In run r22, the sign-off of release 3.0, the recording run on commit
7fc3d4b gave the figures of the table above at both grades, and the release
run on 2c28c66, whose bars count the main bench alone, gave 29 of 30 and 17
of 20 at both grades with 100.0% line and branch coverage. The five runs
were also run once by hand, outside make, on the routed netlist of the
release layout (zero delays, four states, the power check's cell models)
in the team simulator at 833 and 909 ps, and all ten passed with the
figures given above for the RTL. A copy of that netlist with the data input
of one of reader B's equalizer vector flops tied to the flop's own output
failed tap_range with 11,959 failures. That run is not a make target, and
the gating bench was not run on the netlist.

tap_range loads its sets in idle and reads them in dual mode only, so a
load of full-range taps during a read and reader A's taps in a
single-reader read are left to the main bench. Its samples stay below a
seventh of the main bench's amplitude, so the interpolators run far from
their own saturation in this run.

9 Release 3.1, four-SRAM derivative
===================================

The derivative of release 3.1 has its own design lists and runs the locked
model and every locked bench unchanged, on its RTL and on its routed
netlists. The cases of its write buffer that the locked benches do not reach
are in the store bench (``recanati_tr_store_tb``), a bench of its own beside
them, built as the reader mode bench is. It is an extra bench of the
derivative's sign-off configurations. Its runs are given in the following
table.

===================  ==================================================================
Run                  Cases
===================  ==================================================================
load_after_write     a store write, then a set load of that word on the next cycle
read_other_half      a store write, then a store read of the other half of the same
                     SRAM word
both_halves          writes to both halves of one word, read back and loaded
second_write_waits   ``fmt_select`` high in every cycle but the access cycles, and a
                     second write to an SRAM whose entry still waits
merge_in_write_back  set loads in every cycle but single-cycle gaps, W1 (T0 word 5) in
                     the first gap, the write-back's read of XA word 5 in the second,
                     W2 (T1 word 5) in the write-back's write cycle, then both halves
                     read and sets 5 and 261 loaded
reset_drain          acknowledged writes to all four SRAMs, a core reset of two cycles
                     in the next cycle, then store reads and set loads of those words
===================  ==================================================================

Every port is compared with the reference model in every cycle, as in the
main bench. The one exception is the wait that the Recanati-TR interface
specification, section 6, states. The model cannot know it, so the bench
runs a second copy of the model whose ``fmt_select`` stays high in the two
access cycles that the waiting write gives up, the write-back's read and
write. During the wait ``cfg_ack`` and ``cfg_rdata`` are compared with that
copy, and the run fails if the copy's access does not fall in the stated
cycle or if no wait is seen. A write to another SRAM is checked not to
wait. The plusarg ``+sram_width=64`` names release 3.0's store, in which
the second write runs in its first gap. Every other run passes on release
3.0's RTL and netlist as well.

The store bench is seen to fail on an RTL copy with the wait removed
(``tests/cases/store_wait_removed``, a fault of the derivative's sign-off),
in ``second_write_waits`` at the stated cycle. Copies without forwarding,
without the deferred write-back write and without the reset drain fail in
``load_after_write``, ``both_halves`` and ``reset_drain`` respectively. The
derivative's draw of mutants leaves one survivor of the new logic against
the main bench, the reset value of an entry's half-valid bits, and
``reset_drain`` catches it.

Two RTL assertions of the store check that a valid entry whose SRAM is free
takes its read or its write in that cycle, which fails when the clock of
the entries' control registers stays off while an entry waits, and that
each data half of an entry holds while its leaf gate is closed. In release
3.1 the first failed on a copy whose drain term was removed from the store
root gate, in the main bench's store and core_reset runs. From release 3.2
those registers hang on the write buffer gate, and the assertion fails in
both runs on a copy whose drain term is removed from that gate (``entry 0
write not taken``). A copy with the drain term removed from the store root
gate alone, which then leaves the SRAMs unclocked while entries wait, fails
both runs on the store's data (the SRAM word reads back unwritten); both
copies were run once, outside the make targets.

The four-state check runs a second bench (``recanati_tr_xcheck_store_tb``)
on every design list. It writes the prior of set 5 while set loads fill
every cycle, cuts the write's acknowledge by a core reset of two cycles in
the next cycle, and loads the set. Every output must be known, and
``afe_a_*``, the store word and the staging register must equal what was
written. It fails on a copy whose reset drain keeps the valid bits
(``tests/cases/xcheck_store_unreset``).

The gating, reader mode and store benches run on the routed netlist of each
layout at each grade's period (``make netlist_benches``), every run of
each, with a netlist whose reader B root gate is forced open as the bad
input. ``make equiv_units`` proves every unit that the derivative does not
change equal to its release 3.0 form, and the derivative's netlist equal to
its RTL. The new store, the top's two new nets and the new terms of the
store root gate and the register port's wait rest on the benches, the
assertions and the four-state check alone.


10 Release 3.2, acquisition bench
=================================

The acquisition bench (``recanati_tr_acquire_tb``) checks the acquisition
step and the window end of the Recanati-TR specification, sections 6.3 and
7, and the overrun flag across core resets, which the locked benches do
not reach. It is built as the reader mode
bench is, compares every port but ``scan_out`` with the reference model in
every cycle, and is an extra bench of every sign-off configuration. Its
channel is the target 1+2D+D^2 with no post-cursor term, shaped by a
raised-cosine pulse of roll-off 0.5, at 6 ADC codes per target unit (levels
0, +-12 and +-24 before the interpolator), with Gaussian noise of 0.3 code
and the symbol rate equal to the sample rate. Symbol k lies at time k + tau
in samples, the same for both readers. The single-reader set has g_A[0] =
43 and the dual-reader set g_A[0] = g_B[0] = 21, every other tap and prior
0. The noise comes from the readback package's generator at seed 1 (the
``+seed`` argument). Its runs are given in the following table.

================  ===================================================================
Run               Cases
================  ===================================================================
phase_single      21 reads of 6,000 cycles in single-reader mode at the reset
                  settings, tau from -0.5 to +0.5 in steps of 0.05. Each must lock
                  within 3,000 cycles of c0, decide every symbol of its second
                  half right, hold sd_lock = 1 in at least 90% of the read
                  cycles of that half from its first lock on, and end with
                  the NCO position within 0.1 sample of -tau modulo 1.
phase_dual        the same in dual-reader mode
phase_short       the same as phase_single with windows of 8 valid cycles (w = 3)
                  and the reset thresholds scaled to them (thr_on = 48, thr_off =
                  96)
off_high_single   reads as in phase_single at w = 6 and thr_on = 384, with
                  thr_off = 1,100 (above the window sum at the second zero,
                  about 1,050) and then 65,535: each setting reads tau = -0.50,
                  -0.45, -0.40, -0.35, +0.35, +0.40 and +0.45 (about the second
                  zero) and tau = 0, with the same checks
off_high_dual     the same in dual-reader mode
short_single      reads as in phase_single at w = 1, 2 and 3 with the reset
                  thresholds scaled to the window (thr_on = 384 / 2^(6 - w),
                  thr_off = 768 / 2^(6 - w)): the seven phases about the second
                  zero ten times each (``+reps=10``), every read with new
                  noise, with the same checks
short_dual        the same in dual-reader mode
window_lowered    LOCK_CTRL = 15, thr_on = 1, thr_off = 65535, all-zero samples;
                  LOCK_CTRL = 3 written in read cycle 300. Lock must rise within
                  40 cycles of the cycle in which the write takes effect.
loss_lowered      lock on zero samples, then LOCK_CTRL = 15, then samples of 1
                  that give window sums above thr_off = 64, then LOCK_CTRL = 3
                  written after 8 counted cycles. Lock must fall within 40 cycles
                  of the write, and lock_lost and LOCK_LOSS must record one loss.
step_latency      one nonzero pair in a read of zero samples moves the NCO
                  through Pterm. In a dual-reader read of samples of 1 with taps
                  of 127 (SE = 16 a cycle, TE_J = 0) every step window is above
                  768, and the NCO moves only by the step after the second
                  window end, with LOCK_CTRL = 0, thr_on = 0 and thr_off = 65535,
                  which never change the lock flag. A read of zero samples with
                  one pair of 1 gives the depth from the ADC input register to
                  the step window's sum in the reference, and so the pair that
                  ended the second window. The step must reach the NCO exactly
                  one cycle later than Pterm does.
overrun_reset     STATUS must read 0 after power-up. Single-reader reads of
                  symbols 1,999 ppm faster than samples, with the integrator
                  prior at the same offset, reach the overrun within 3,000 read
                  cycles (in read cycle 545 to 594) and run 100 cycles more;
                  STATUS bit 1 must then read 1. A core reset of 8 cycles, once
                  after the read has drained and once in mid-read with the read
                  gate falling during the reset, must leave STATUS reading 0.
================  ===================================================================

``make acquire_bench`` runs the bench at each grade's period, ``make
acquire_taps6`` runs it on a copy whose top and model have EQ_TAPS = 6, and
``make netlist_benches`` runs it on the routed netlist of each layout at
each grade's period. All three are own checks of every sign-off
configuration. ``make acquire_taps_all`` runs it at every EQ_TAPS from 6 to
12 on the layout's design list, outside sign-off. The bench does not compare ``scan_out``, which follows the
last register of a scan chain in the netlist and is not defined in
functional mode.

Release 3.1's RTL and model failed the six runs of the bench's first form
(phase_single, phase_dual, phase_short, window_lowered, loss_lowered and
step_latency), on both layouts and at EQ_TAPS 12 and 6 (run r26, section
1). In the sweeps at the reset settings 7 of 21 single-reader and 6 of 21
dual-reader start phases never locked, at abs(tau) of 0.40 to 0.50 and at
tau = -0.35 in single-reader mode, and their positions ended about half a
sample from -tau (+0.084 for tau = +0.45). In window_lowered lock did not
rise within 2,000 cycles of the write, and in loss_lowered lock was still 1
2,000 cycles after it. phase_short also failed on a copy whose window ends
just after a step were counted (run r26, section 2).

The step of release 3.2's first form, which took its window end, sum and
first lock from the lock detector (commit 6ba6024), fails off_high_single
and off_high_dual (no step at thr_off = 1,100 or 65,535: no lock, about a
third of the decisions wrong, position about half a sample from -tau) and
short_single and short_dual (6 of 70 reads at w = 1 in each mode and 1 of
70 dual-reader reads at w = 2 end with lock 0 and the position half a
sample off). The RTL and model of this form pass every run on the RTL of
both layouts at both grades, on copies with EQ_TAPS of 6 to 12 and on
both routed netlists of run r27, and step_latency fails on a copy whose
step reaches Pterm one edge later (run r27, section 2).

``make acquisition_survey`` runs both sweeps at 101 start phases with seeds
1 to 60 and gives the acquisition table of the specification, section 6.3.
It fails when a read does not lock, decides a symbol wrongly or ends away
from -tau, and counts reads that lock after the bench's 3,000 cycles apart.
On release 3.1's RTL it fails with reads that never lock.

In run r27, ``signoff run --only lock,design,bench,coverage,mutants`` at
909 ps caught 29 of 30 and 18 of 20 mutants with the extra benches on both
design lists. The survivors of the new loop are listed here as misses:

rtl/rtr_loop.sv line 426 (bit 3 of the hold-off constant 15 inverted, in both control draws)
   The hold-off keeps window ends of the 15 edges after a step from
   counting. The step takes the edge after its window's end, and that end
   clears the step's window count, so the next end comes at least 63 edges
   later, when the hold-off is 0 for any constant up to 63. By this
   reasoning no input changes an output; no proof was run. The hold-off is
   redundant with the step's own window, and the RTL keeps it.

rtl/rtr_loop.sv line 99 (the core reset term of ``lock_enable`` stuck at 0, in the eight-SRAM draw)
   The registers behind that gate are cleared at every read start, and a
   core reset holds the read gate low, so every read after it begins with
   a start before the first valid timing error. Release 2.2's proof that
   this mutant changes no output finished (section 6); with the step's
   window on the same gate, sign-off's proof did not finish in its time.

The overrun_reset run answers the mutant at rtl/rtr_loop.sv line 322,
which removes the core reset of the overrun flag (STATUS bit 1), and
which every earlier run let through: the locked benches clear the flag
by a STATUS write before each core reset (the freq and lock_loss runs),
and the lock_loss run's core reset case reads only lock_lost from STATUS.
The flag reaches the ports only through cfg_rdata in a STATUS read, so a
read after a core reset that finds the flag set shows the mutant. On a
copy of the RTL with that line removed the run fails on both design lists
at both grades: after each of the two resets STATUS reads 0x02 against
the reference's 0x00, in the run's own check and in the cfg_rdata
comparison. With the bench script's random start of the registers
(Verilator, seed 1), and in the four-state simulator, where it reads X,
the flag also shows at power-up; with a start of zeros only the two
resets show it. The run passes on the RTL of both design lists at both
grades, in both simulators, and on both routed netlists of run r27. At a
release only the main bench counts for mutants, and the main bench is
locked, so this mutant still survives the main bench alone if a release
draw picks it. The function groups of sign-off on commit 36d2744, which
adds the run, caught the same counts as in run r27 in all four
configurations, with the same survivors. Their draw holds line 322 only
with its reset value inverted, which the main bench's single run catches,
and not the removed reset.

The other survivors are those of the earlier sections: the reset value of
``sym3_q`` (section 2) in both control draws and ``prior_sum[3]`` stuck at
0 (section 2) in the derivative's draw. The release run's bars, which
count the main bench alone, were 28 of 30 and 17 of 20 on the eight-SRAM
configurations and 26 of 30 and 17 of 20 on the derivative's; the store
bench, tap_range and the gate bench catch the rest.
