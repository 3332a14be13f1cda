.. ==========================================================================
.. r27_release_3_2_step_window.rst : step window of its own, both layouts
.. ==========================================================================

===========================================================
Run r27: the acquisition step on a window of its own
===========================================================

Run r27 mends a defect of release 3.2's acquisition step in the RTL, the
reference model and the specification, and lays out both configurations
again. The step took its window end, its sum and the read's first lock from
the lock detector, so LOCK_CTRL and LOCK_THR decided whether a read that
started near the second zero of the timing error acquired. The layout
figures come from commit 8703533 and its layouts (digests in
``runs/r27_release_3_2.digest`` and ``runs/r27_release_3_2_sram128.digest``).

1 Defect
========

Release 3.2's first step (commit 6ba6024) counted window ends of the lock
detector above thr_off and stopped at the read's first lock. On the
measurement channel of the Recanati-TR specification, section 6.3, the
window sum at the second zero is about 1,050. With thr_off = 1,100 or
65,535 no window there was above thr_off and no step was taken. With
windows of 2 to 8 valid cycles and the reset thresholds scaled to them, a
single window at the second zero could fall below thr_on, lock rose once,
the steps ended for the read, and the next windows cleared lock again.
Both kinds of read never settled, ended about half a sample from -tau and
decided about a third of their symbols wrongly.

Four new runs of the acquisition bench (Recanati-TR verification notes,
section 10) read from the seven start phases about the second zero in
both reader modes. On 6ba6024's RTL and model, with the eight-SRAM and the
derivative's design lists alike:

::

    test=off_high_single,reps=1   BENCH FAIL off_high_single: 46 failures, first: off_high_single w 6 thr_on 384 thr_off 1100 tau -0.500: no lock within 3000 cycles of the read start
    test=off_high_dual,reps=1     BENCH FAIL off_high_dual: 40 failures, first: off_high_dual w 6 thr_on 384 thr_off 1100 tau -0.500: no lock within 3000 cycles of the read start
    test=short_single,reps=10     BENCH FAIL short_single: 18 failures, first: short_single w 1 thr_on 12 thr_off 24 tau -0.450: ...
    test=short_dual,reps=10       BENCH FAIL short_dual: 21 failures, first: short_dual w 1 thr_on 12 thr_off 24 tau -0.450: ...

The short runs fail 6 of 70 reads at w = 1 in each mode and 1 of 70
dual-reader reads at w = 2; those reads hold lock in at most 138 of the
2,999 cycles of their second half and are not aligned to the written
symbols.

2 Change
========

The step now has a window of its own: 64 valid cycles, a 14-bit sum of
the slicer errors (64 x 255 = 16,320 needs no saturation), high above 768
and acquired below 384, cleared at the read start (specification, section
6.3). These are the reset values of the lock detector, so at the reset
settings the step window ends and decides at the same edges as the lock
detector's window and the step acts as before. LOCK_CTRL and LOCK_THR act
on the lock flag alone. The step keeps its form: every second high window
before the first acquired one, at most eight a read, 15 edges of
hold-off, and one Pterm of +-2^19 at the edge after the window end. The
change adds 20 registers (the 6-bit count and the 14-bit sum) to the loop
of each layout; the high bit takes the place of the old one.

The step_latency run now measures the step from the pair that ended the
second step window, in a read whose lock settings never change the lock
flag (the reference's step window gives the pair):

::

    step_latency: NCO moved 12 cycles after the pair through Pterm and 13 through the step (window sum 11 cycles after the pair, NCO 2 after the window end)

On a copy of this RTL and model whose high bit passes one more register
before the step, it fails (``step path 14 cycles against 12 through
Pterm, expected one more``).

Each read of the bench first had to hold sd_lock = 1 in its last cycle.
On a copy with EQ_TAPS 6 one dual-reader read at w = 2 from tau = -0.5
acquired, decided every symbol and ended at the right phase, but a window
of four valid cycles above thr_off had cleared lock just before the read
ended (lock 1 in 2,925 of 2,999 cycles of its second half). The check now
asks for lock in at least 90% of the read cycles of the second half from
the first lock on. Over every run at EQ_TAPS 6 to 12 on both design lists
(7,210 reads) the lowest share is 97.1%.

3 Bench results
===============

The new runs at the settings of the signed-off configurations, on
8703533's RTL and model:

::

    off_high_single w 6 thr_on 384 thr_off 1100: 8 of 8 reads locked and decided every symbol, longest first lock 282 cycles
    off_high_single w 6 thr_on 384 thr_off 65535: 8 of 8 reads locked and decided every symbol, longest first lock 474 cycles
    off_high_dual w 6 thr_on 384 thr_off 1100: 8 of 8 reads locked and decided every symbol, longest first lock 986 cycles
    off_high_dual w 6 thr_on 384 thr_off 65535: 8 of 8 reads locked and decided every symbol, longest first lock 922 cycles
    short_single w 1 thr_on 12 thr_off 24: 70 of 70 reads locked and decided every symbol, longest first lock 182 cycles
    short_single w 2 thr_on 24 thr_off 48: 70 of 70 reads locked and decided every symbol, longest first lock 254 cycles
    short_single w 3 thr_on 48 thr_off 96: 70 of 70 reads locked and decided every symbol, longest first lock 474 cycles
    short_dual w 1 thr_on 12 thr_off 24: 70 of 70 reads locked and decided every symbol, longest first lock 182 cycles
    short_dual w 2 thr_on 24 thr_off 48: 70 of 70 reads locked and decided every symbol, longest first lock 362 cycles
    short_dual w 3 thr_on 48 thr_off 96: 70 of 70 reads locked and decided every symbol, longest first lock 570 cycles

Every run of the bench passed on copies with EQ_TAPS of 6, 7, 8, 9, 10, 11
and 12, each on the eight-SRAM and the derivative's design lists, at 909
ps. ``make acquisition_survey GRADE=1100`` gave the table of the
specification, section 6.3, unchanged (seeds 1 to 60, 0.909 ns):

::

    mode      reads   mean  median   99th  longest  late
    single     6060    202     154    474      794     0
    dual       6060    249     154   1050     3482     3

4 Layouts
=========

Both configurations were laid out again from the new RTL with release
3.2's flow. The derivative closed at once. The eight-SRAM layout signed
off at 1.1 GHz with +3.6 ps of hold at FF, under the +10 ps target:

::

    hold/func/FF | 0.003565 ns (at least 0), fmt_zone[2] to u_store.set_q[2]$_DFF_P_/D

The flow's final report read the same path at +12.4 ps. The input delays
count from ``u_loop.skew_a[5]``, which the flow picked near the mean
arrival when it read the constraints after the clock tree, and which lay
9.6 ps after sign-off's fast-corner reference at the end. At global
routing it lay 29.3 ps after the slow corner's mean and 16.8 ps after the
fast corner's, so the hold margin step at the inputs, which gives a path
under 25 ps of hold a BUFx2 where setup has room, read the formatter
paths 16.8 ps too long and passed them by.

The change was made in three trials, each judged with sign-off's slack
check at 1.2 GHz and the endpoint groups from its timing:

=====================================================  ===================  ===================
Flow                                                   Eight SRAMs:         Derivative:
                                                       setup / hold (ps)    setup / hold (ps)
=====================================================  ===================  ===================
release 3.2's flow (1.1 GHz grade only)                - / +3.6             - / +13.2
input hold read against the fast corner's mean         +23.7 / +4.8 (ADC)   +19.9 / +13.0
constraints read after the hand-built clock branches   +18.2 / +9.2         +7.2 (ADC) / +13.0
hold and setup room against each corner's mean,        +23.7 / +14.2        +22.4 / +12.8
45 ps of setup room (kept)
=====================================================  ===================  ===================

With the hold alone corrected, the ADC inputs of the eight-SRAM layout kept
+4.8 ps: their setup room, read against the same late pin, was under the
step's 60 ps. Reading the constraints after the hand-built branches picked
another pin, which drifted as far by global routing (14.0 and -11.7 ps,
and -19.3 and +7.4 ps on the derivative), and it was dropped. The kept
form (``flow/reference_offset.tcl``, used by the hold margin step and by
the derivative's hook after detailed routing) adds each input port's
offsets to its hold and setup, and asks for 45 ps of setup room, since a
BUFx2 takes about 20 ps at SS. The step gave 81 input paths a buffer on
the eight-SRAM layout and 39 on the derivative:

::

    Reference offset: u_loop.skew_a[5]$_SDFF_PP0_/CLK of clk_core, setup +29.3 ps, hold -16.8 ps to the mean arrival
    Input hold margin: 81 input paths under 25 ps got a buffer

Both layouts rebuild to the same DEF and GDS at 7 and 8 threads, recorded
in ``runs/r27_release_3_2.digest`` (DEF 9d81ac6b) and
``runs/r27_release_3_2_sram128.digest`` (DEF 164d5e55).

5 Sign-off
==========

The recording runs of all four configurations on commit cd48bbb gave
SIGNOFF PASS with 29 checks passed each, coverage 100% of lines and
branches, and 29 of 30 and 18 of 20 mutants caught with the extra benches.
Every own check of each grade passed, 18 of 18, and of the layout checks
only the DRC window tables failed, which had no draws yet. Every endpoint
group keeps its floor, the closest being skew integrator B on the
eight-SRAM layout (+23.7 against +23.0 ps) and the ADC inputs on the
derivative (+22.4 against +10.4 ps). The figures against run r26's
layouts are given in the following table. Power is the project's power
check at TT; the other figures are sign-off's.

==========================================  ===============  ===============  ===============  ===============  ===============
Figure                                      Limit            Eight SRAMs,     Eight SRAMs,     Derivative,      Derivative,
                                                             run r26          run r27          run r26          run r27
==========================================  ===============  ===============  ===============  ===============  ===============
setup at SS, 833 ps / 909 ps (ps)           at least +10     +18.2 / +94.2    +23.7 / +99.7    +15.7 / +91.7    +22.4 / +98.4
hold at FF (ps)                             at least +10     +13.3            +14.2            +11.9            +12.8
register skew at SS, clk_core (ps)          46.9 derivative  28.9             32.8             37.3             43.1
full load, TT, 833 / 909 ps (mW)            8.416            7.870 / 7.217    7.857 / 7.205    8.029 / 7.362    8.028 / 7.363
the same with delays, 833 / 909 ps (mW)     9.342            8.979 / 8.234    8.973 / 8.228    9.225 / 8.460    9.115 / 8.362
cell power in sign-off, 1.2 GHz (mW)        8.226 (goal)     7.700            7.686            7.859            7.856
idle / full, 833 and 909 ps                 15%              4.7%, 4.8%       4.9%, 5.0%       5.8%, 5.9%       5.5%, 5.7%
single / full, 833 and 909 ps               62%              60.9%, 61.0%     60.1%, 60.1%     60.7%, 60.8%     61.3%, 61.4%
SLVT share                                  32%              16.1%            17.3%            15.4%            15.3%
static IR drop, 1.2 / 1.1 GHz               3%               0.73% / 0.67%    0.75% / 0.68%    0.65% / 0.59%    0.75% / 0.68%
cells synthesized / placed                  36,000           17,637 / 20,081  17,856 / 20,679  20,975 / 24,639  20,945 / 25,161
mean clk_core arrival, SS / TT / FF (ps)    -                243 / 175 / 136  264 / 190 / 148  283 / 202 / 157  248 / 178 / 138
==========================================  ===============  ===============  ===============  ===============  ===============

The eight-SRAM layout's synthesis has 219 cells more than run r26's, and
the derivative's 30 fewer. The derivative's register skew rose by 5.8 ps and its single-reader ratio
by 0.6 points; both stay within their limits, and they are its closest
margins.

6 Release run, metal-only trial and DRC tables
==============================================

The release run on a clean checkout of commit 6dd0a5b, ``make signoff
SIGNOFF_FLAGS=--release THREADS=8``, rebuilt both layouts to the digests
of section 4 and gave:

::

    SIGNOFF PASS recanati_tr: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS recanati_tr_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS recanati_tr_sram128: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS recanati_tr_sram128_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    recanati_tr_layout drc_check FAIL 4 s
    recanati_tr_layout drc_check_case FAIL 1 s
    recanati_tr_sram128_layout drc_check FAIL 8 s
    recanati_tr_sram128_layout drc_check_case FAIL 1 s
    units equiv_units pass 61 s

Every own check of each grade passed, 18 of 18, and every other layout
check, 7 of 9 on each layout. Setup and hold equal the recording runs'
(+99.7, +23.7 and +14.2 ps; +98.4, +22.4 and +12.8 ps). The mutant bars,
main bench alone, were 28 of 30 and 17 of 20 on the eight-SRAM
configurations and 26 of 30 and 17 of 20 on the derivative's. With the
extra benches, ``signoff run --only lock,design,bench,coverage,mutants``
at 909 ps caught 29 of 30 and 18 of 20 on each design list; the survivors
are listed in the verification notes, section 10.

The metal-only trial change of run r22 ran unchanged on both layouts
(``make metal ECO=metal_trial`` and ``make metal-check ECO=metal_trial``,
with ``VARIANT=sram128`` for the derivative, at two threads):

=============================================  ===============  ===============
Figure                                         Eight SRAMs      Derivative
=============================================  ===============  ===============
spares used (flops)                            30 (3)           22 (3)
setup at 833 ps on the new cells, SS (ps)      +106.2           +80.9
hold at FF into the new flops (ps)             +21.4            +18.1
sign-off partial, setup 909 / 833 ps (ps)      +99.7 / +23.7    +96.5 / +20.5
sign-off partial, hold at FF (ps)              +13.9            +12.8
result                                         pass             pass
=============================================  ===============  ===============

The DRC campaign drew 131 seeds on the eight-SRAM layout, every one
passing, covering 171 of 176 windows (``runs/drc_windows_r27.txt``). The
derivative's campaign had drawn no seed when it was stopped to land this
release, so its table is not yet committed. Both stay open in
``signoff/pending``.

``make acquire_taps_all GRADE=1100``, added with this record, ran on
commit 01a6a1b on both design lists: every run of the bench passed at each
EQ_TAPS from 6 to 12 (7 of 7 bench runs with 0 failures on each list).

7 Overrun flag across core resets
=================================

The acquisition bench's overrun_reset run (commit 36d2744; Recanati-TR
verification notes, section 10) reads STATUS after core resets that find
the overrun flag set. It answers the mutant at rtl/rtr_loop.sv line 322
that removes the flag's core reset, which every earlier bench run let
through. On a copy of 36d2744 with that line removed (``overrun <=
1'b0;`` replaced by ``;``), ``scripts/run_bench.sh --top
recanati_tr_acquire_tb overrun_reset`` failed on each of the four design
lists, with Verilator and with the four-state simulator (``--team``). The
eight-SRAM list at 909 ps gave:

::

    overrun_reset: STATUS after power-up: STATUS 00000002
    overrun_reset: reset after the read: first overrun in read cycle 594
    overrun_reset: overrun set before the reset after the read: STATUS 000000d6
    overrun_reset: STATUS after the reset after the read: STATUS 00000002
    overrun_reset: reset in mid-read: first overrun in read cycle 560
    overrun_reset: overrun set before the reset in mid-read: STATUS 00000076
    overrun_reset: STATUS after the reset in mid-read: STATUS 00000002
    BENCH FAIL overrun_reset: 6 failures, first: overrun_reset: STATUS after power-up: STATUS reads 00000002, expected 00000000 under mask 000000ff

The power-up read fails there because the bench script starts registers
at random values (seed 1); the four-state simulator reads X at power-up.
The same build with a start of zeros (``+verilator+rand+reset+0``) passes
the power-up read and fails both reads after the resets (4 failures: the
run's own check and the cfg_rdata comparison, each twice).

On 36d2744 itself the run passed on the RTL of each design list with both
simulators, and on both routed netlists of this run at both grades (the
acquisition bench cut to this run in a scratch copy of the sign-off
configuration, ``scripts/netlist_benches.sh``). ``make acquire_bench``
passed every run (11 of 11) on both design lists at both grades, and
``make acquire_taps6 GRADE=1100`` passed 11 of 11 on the eight-SRAM list. ``signoff run --only
lock,design,bench,coverage,mutants -j 3`` passed in all four
configurations with the counts of section 6: 29 of 30 and 18 of 20 with
the extra benches, 28 of 30 and 17 of 20 (eight SRAMs) and 26 of 30 and
17 of 20 (derivative) by the main bench alone, and the same survivors.
