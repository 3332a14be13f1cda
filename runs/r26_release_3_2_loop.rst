.. ==========================================================================
.. r26_release_3_2_loop.rst : acquisition step and window end, both layouts
.. ==========================================================================

=============================================================
Run r26: acquisition step and window end, both layouts
=============================================================

Run r26 mends two defects of the loop and lock detector that both layouts
carried, in the RTL, the reference model and the specification, and lays
out both configurations again. A read that started 0.35 to 0.5 sample from
the symbol instants never locked, and a LOCK_CTRL write that lowered w
below the count of the window in progress stopped the lock detector until
the 16-bit count wrapped. The layout figures come from commit 76ad42f and
its build, with the recording runs of all four configurations (``make
signoff-variant SIGNOFF_FLAGS=--record`` for each layout).

1 Defects
=========

The decision-directed Mueller-Muller error of the five-level slicer has a
second stable zero about half a sample from the symbol instants. On the
2T pattern the slicer gives 0, 2, 0, -2 there, and e_J is about -2A sin(eps)
for a phase eps away from it, so it pulls the phase back. The read start
sets phi = 0 and nothing moved the loop out of that point. The lock window
ended only at cnt + 1 = 2^w, so a window whose count had already passed a
lowered 2^w ran on to 65,535 and wrapped.

The acquisition bench (``tb/recanati_tr_acquire_tb.sv``; Recanati-TR
verification notes, section 10) was written from the specification and
fails on release 3.1's RTL and model, at EQ_TAPS 12 and 6 and on both
layouts:

::

    test=phase_single   BENCH FAIL phase_single: 21 failures, first: phase_single tau -0.500: no lock within 3000 cycles of the read start
    test=phase_dual     BENCH FAIL phase_dual: 18 failures, first: phase_dual tau -0.500: no lock within 3000 cycles of the read start
    test=window_lowered BENCH FAIL window_lowered: 2 failures, first: no lock within 2000 cycles of the lowered window taking effect in read cycle 307
    test=loss_lowered   BENCH FAIL loss_lowered: 3 failures, first: lock still 1 2000 cycles after the lowered window took effect in read cycle 186

In the sweeps 7 of 21 single-reader start phases (tau = -0.50 to -0.35 and
+0.40 to +0.50) and 6 of 21 dual-reader ones (abs(tau) of 0.40 to 0.50)
never lock, decide their symbols at no alignment and end about half a
sample from -tau (+0.084 for tau = +0.45). The phase_short and
step_latency runs, added later (section 2), fail there as well.

2 Change
========

The window now ends when cnt + 1 >= 2^w. The loop takes a half-sample step
of the NCO toward the centre before the read's first lock (Recanati-TR
specification, section 6.3). The step takes the place of one Pterm, which
grows to 21 bits, so the NCO update keeps its one subtraction. The form of
the step was settled in four steps, each judged with a copy of the main
bench that swept 101 start phases with twelve noise seeds:

===================================================  ============================================
Form                                                 Result
===================================================  ============================================
step after K window ends without lock, K = 2 to 8    dual-reader reads near abs(tau) = 0.45
                                                     were stepped back and forth, because their
                                                     window sums at the right phase sit between
                                                     thr_on and thr_off, so they did not lock and
                                                     kept counting: longest 3,802 to 5,402
                                                     cycles, and 1 to 5 of 606 reads unlocked or
                                                     with wrong decisions, for every K
step after K window ends above thr_off, K = 2 to 6   every read locked with right decisions; the
                                                     longest dual-reader time was 986 cycles at
                                                     K = 2 (4 seeds) and 1,818 to 2,586 at K = 3
                                                     to 6, so K = 2 was kept (730 single and
                                                     2,394 dual with 12 seeds)
the same, with no limit of steps                     the locked main bench's lock_loss run
                                                     failed: its read with one-cycle windows and
                                                     thr_on = thr_off = 0 took a step every two
                                                     cycles while the run measured the error
                                                     distribution (8 losses, at least 20 asked)
the same, at most eight steps a read (commit         every locked bench passed on all four design
1ee8b82)                                             lists
===================================================  ============================================

A review of that form against the requirements and the specification found
six faults (Recanati-TR design review record, section 11). The step reached
Pterm through a pending register, so its path was 14 cycles plus a
look-back of 3, against the limit of 16; Pterm now takes it at the edge
that decides it. With windows of a few cycles the window ends just after a
step still held symbols from before it, so the next step undid the first;
the window ends of the 15 edges after a step are no longer counted. Both
were turned into runs that fail on the first form and pass on the second
(commit 44a9872):

::

    first form   test=phase_short   BENCH FAIL phase_short: 12 failures, first: phase_short tau -0.500: 6014 decisions from read cycle 3000 match the written symbols at no offset
    first form   test=step_latency  BENCH FAIL step_latency: 1 failures, first: step path 14 cycles against 12 through Pterm, expected one more
    second form  step_latency: NCO moved 12 cycles after the pair through Pterm and 13 through the step

With short windows and the reset thresholds scaled to them, the copy of the
main bench gave right decisions in all 168 reads of each mode at w = 2 and
w = 3, but at w = 1 57 single-reader and 48 dual-reader reads locked at the
second zero, where one window of two cycles fell below thr_on, and then took
no step. The acquisition bench at w = 2 over ten seeds found 3 of 210
single-reader reads at EQ_TAPS 12 and 4 at EQ_TAPS 6 locked at the second
zero in the same way (the recording run's ``acquire_taps6`` of the
derivative at 909 ps failed so, at tau = -0.45). A copy that set A only when
lock held through a second window end cut that to one read in each, and none
of either form failed at w = 3 or 4. The specification therefore asks for
w >= 3, and phase_short runs at w = 3 (thr_on = 48, thr_off = 96), where the
first form still fails (tau = +0.50 ends at the second zero).

3 Acquisition times
===================

``make acquisition_survey`` runs both sweeps at 101 start phases with
seeds 1 to 60 (commit 44a9872, 0.909 ns):

::

    mode      reads   mean  median   99th  longest  late
    single     6060    202     154    474      794     0
    dual       6060    249     154   1050     3482     3

    late: reads that locked after the bench's bound of 3,000 cycles

Seeds 1 to 12 alone had given a longest dual-reader time of 2,778 cycles,
which the first text of the specification stated as the longest; the
review ran seeds 13 to 60 and found the reads past 3,000 cycles (seeds 34,
35 and 50 at abs(tau) = 0.43). The three late reads decide every symbol
after lock; the loop sits at the right phase and waits for a window below
thr_on.
4 Layouts
=========

Both configurations were laid out again from the new RTL with the flow of
release 3.2. The eight-SRAM layout closed at once. The derivative signed
off at +3.9 ps into the ADC input registers at 833 ps, under the group's
floor of +10.4 ps, where the estimate after global routing had read +8.9:

::

    ADC input registers              +3.9    +10.4  FAIL
    group_floors: FAIL: ADC input registers: +3.9 ps against +10.4 ps

The ADC inputs each carried three hold buffers from the clock tree stage,
two of them BUFx4. The port budgets count from the register clock pin
nearest the mean arrival. Sign-off picks it for each corner alone
(``u_detector.se[0]`` at SS, ``u_store.afe_a_gain[4]`` at FF), while the
flow sees both corners and keeps the pin that it picked after the clock
tree, ``u_read_b.older_q[5][4]``, which lies 8.6 ps before the slow
corner's mean and 4.5 ps after the fast corner's. Raising the ADC floor
after global routing to the sign-off floor made it worse (+1.9 ps),
because the repairs after it judge the paths against the same pin.

A hook after detailed routing (``flow/detail_route_post.tcl``, with the
derivative's FLOORS_HELD) now extracts the layout, moves the slack of each
path from an input port to the mean arrival of each corner, and gives back
hold buffer delay (BUFx4 to BUFx2) on the worst paths of a group under its
sign-off floor plus 5 ps, one buffer at a time, while the FF hold stays 5
ps over its floor. The touched nets are routed again:

::

    Route floors: reference u_read_b.older_q[5][4]$_DFF_P_/CLK, setup -8.6 ps, hold +4.5 ps to the mean arrival
    Route floors: hold3525 BUFx4_ASAP7_75t_R to BUFx2_ASAP7_75t_R, setup 2.6 to 14.8 ps, hold 22.2 ps
    Route floors: 16 hold buffers made smaller, 31 nets routed again

Sign-off then reads the ADC group at +15.7 ps, which the hook had
predicted at 14.8 to 15.0 ps, the hold at FF at +11.9 ps, and the router's
check no violation. Both layouts rebuild to the same DEF and GDS at 7 and
8 threads, recorded in ``runs/r26_release_3_2.digest`` (DEF 21ce0cd7) and
``runs/r26_release_3_2_sram128.digest`` (DEF 0b46741d).

5 Sign-off
==========

The recording runs of all four configurations on commit 76ad42f gave
SIGNOFF PASS with 29 checks passed each, coverage 100% of lines and
branches, and 29 of 30 and 19 of 20 mutants caught with the extra benches.
Every own check of each grade passed, once ``acquire_taps6`` of the 1.1 GHz
grades was run again with phase_short at w = 3 (section 2), and of the
layout checks only the DRC window tables failed (section 6). Every
endpoint group keeps its floor, the closest being skew integrator A on the
eight-SRAM layout (+36.9 against +34.7 ps) and the ADC inputs on the
derivative (+15.7 against +10.4 ps).

The figures against the layouts of release 3.1's records (run r22's layout
with eight SRAMs, run r25's derivative) are given in the following table.
Power is the project's power check at TT; the other figures are
sign-off's.

==========================================  ===============  ===============  ===============  ===============  ===============
Figure                                      Limit            Eight SRAMs,     Eight SRAMs,     Derivative,      Derivative,
                                                             run r22          run r26          run r25          run r26
==========================================  ===============  ===============  ===============  ===============  ===============
setup at SS, 833 ps / 909 ps (ps)           at least +10     +17.9 / +93.9    +18.2 / +94.2    +19.9 / +95.9    +15.7 / +91.7
hold at FF (ps)                             at least +10     +14.7            +13.3            +14.3            +11.9
register skew at SS, clk_core (ps)          46.9 derivative  36.9             28.9             40.3             37.3
full load, TT, 833 / 909 ps (mW)            8.416            7.827 / 7.176    7.870 / 7.217    7.991 / 7.328    8.029 / 7.362
the same with the layout's delays, 833 ps   9.342            9.007            8.979            9.085            9.225
cell power in sign-off, 1.2 GHz (mW)        8.226 (goal)     7.652            7.700            7.823            7.859
idle / full, 833 and 909 ps                 15%              4.7%, 4.8%       4.7%, 4.8%       6.8%, 6.9%       5.8%, 5.9%
single / full, 833 and 909 ps               62%              60.2%, 60.3%     60.9%, 61.0%     60.3%, 60.3%     60.7%, 60.8%
SLVT share                                  32%              14.6%            16.1%            15.7%            15.4%
static IR drop, 1.2 / 1.1 GHz               3%               0.66% / 0.60%    0.73% / 0.67%    0.65% / 0.59%    0.65% / 0.59%
cells synthesized / placed                  36,000           17,672 / 20,269  17,637 / 20,081  20,513 / 24,743  20,975 / 24,639
==========================================  ===============  ===============  ===============  ===============  ===============

The loop change adds 12 registers (the bit of Pterm and the step state)
and their logic to each layout. The eight-SRAM layout's clock tree came
out shorter than run r22's (mean register arrival at SS 242.6 ps against
273 ps), with less skew; its single-reader ratio rose by 0.7 points to
61.0% at 909 ps, still under the limit. The derivative's idle ratio fell
by one point.
6 Release run, open and not checked
===================================

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a clean checkout of
7686cdb took 48 minutes and gave SIGNOFF PASS of all four configurations:

::

    SIGNOFF PASS recanati_tr: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS recanati_tr_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS recanati_tr_sram128: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS recanati_tr_sram128_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    units equiv_units pass 54 s

Every own check of each grade passed (18 of 18), and of the layout checks
every one but ``drc_check`` and ``drc_check_case`` of each layout (7 of 9).
The record check compared the recorded figures again (24 of 24 and 25 of
25). At the release bars the main bench alone caught 28 of 30 and 18 of 20
mutants on the eight-SRAM layout and 26 of 30 and 18 of 20 on the
derivative. The survivors that the recording runs' extra benches caught
are ``tap_bits[49]`` of reader B (reader mode bench, tap_range),
``forward_q`` of the write buffer (store bench, load_after_write) and the
start term of reader B's NCO copy gate (gate bench, single); the two left
in every draw are those of the Recanati-TR verification notes, section 2
(``prior_sum[3]`` and the reset value of ``sym3_q``). The views' manifests
of that run name run r25, because the run table of 7686cdb had no row of
run r26 yet.

After the release run the trial metal-only change of run r22, unchanged,
was made on both layouts of commit 2aaffcb (``make metal ECO=metal_trial``,
then ``make metal-check``, each layout), and passed every check at both
grades and the scan shift through every chain:

::

    ECO: 25 spares used, 54 nets rerouted, no cell added, moved or resized      (eight SRAMs)
    ECO: 23 spares used, 49 nets rerouted, no cell added, moved or resized      (derivative)
    recanati_tr_1200_metal_trial checks pass                                    setup +18.3 ps, hold +13.4 ps
    recanati_tr_sram128_1200_metal_trial checks pass                            setup +15.1 ps, hold +11.8 ps

Not checked or open:

* The DRC window tables of run r26's layouts had no draws at the release
  run's commit, so ``drc_check`` and ``drc_check_case`` failed on both
  layouts (the case needs the check's own draws). The campaign began after
  it, on digest-checked copies (``runs/drc_windows_r26.txt`` and
  ``runs/drc_windows_r26_sram128.txt``, every draw passing so far). The
  tables of runs r22 and r25 are kept as the records of those layouts.
* The spare islands moved with the placement (42 islands with 780 cells
  on the eight-SRAM layout, 37 with 674 on the derivative, against 39 and
  42 before), and the derivative's islands near the control logic hold
  about two thirds of run r25's spares (floorplan notes, section 6.8).
* The acquisition times are a measurement on one channel and 60 noise
  seeds. The step with lock windows of fewer than 8 valid cycles is not
  relied on (section 2).
* The hook after detailed routing judges input paths with an offset to
  each corner's mean arrival taken from the flow's own clock arrivals; it
  matched sign-off on the ADC group to 1 ps on this layout, and on no
  other yet.
