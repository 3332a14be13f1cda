.. ==========================================================================
.. r16_release_2_1.rst : sign-off of release 2.1 in both grades
.. ==========================================================================

==================================================
Run r16: sign-off of release 2.1 in both grades
==================================================

Run r16 signs the layout of run r14 with the control mix of run r15 off in
both grades, from clean checkouts at 8 threads. It has two parts: a
recording run on commit d991902, which wrote the figures of both
configurations into ``runs/signoff.csv``, and the release run on the
release commit, which compares them.

1 Recording runs
================

A first recording run, on commit f468614 with the plan's control mix, took
26.1 minutes and passed both configurations and every own check. The trial
of run r15 then changed the control mix, so the layout was built again and
recorded again. ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout
of d991902 took 27.6 minutes and gave:

::

    SIGNOFF PASS recanati_tr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS recanati_tr_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every own check of both grades passed, 12 steps each: the clock report,
path report, final figures, spare report, four-state checks on the RTL and
the netlist with their bad case, scan shift through all eight chains with
the netlist's scan flop coverage and its two bad cases, power with its
three figures, and the abstract check's bad case. The sign-off command
needed no entry for the spare cells. The final DEF is that of the working
build (SHA-256 77295d16...).

2 Figures
=========

The figures of the recording run are given in the following table, with
those of release 2.0 (run r13).

=======================================  ==================  ==================  ==================  ==================
Figure                                   r13, 1.1 GHz        r13, 1.2 GHz        r16, 1.1 GHz        r16, 1.2 GHz
=======================================  ==================  ==================  ==================  ==================
setup slack at SS                        +81.6 ps            +5.6 ps             +90.2 ps            +14.2 ps
hold slack at FF                         +11.2 ps            +11.2 ps            +11.8 ps            +11.8 ps
static IR drop, worst rail               0.82%, 5.7 mV       0.89%, 6.2 mV       0.85%, 5.9 mV       0.93%, 6.5 mV
clock skew at SS                         21.2 ps             21.2 ps             20.5 ps             20.5 ps
clk_core insertion at SS, TT, FF         245, 179, 142 ps    same                244, 178, 141 ps    same
synthesized and placed cells             18,152 and 19,979   same                18,152 and 20,571   same
cell area                                2,881 um2           same                2,942 um2           same
utilization after routing (own check)    57.0%               same                57.4%               same
SLVT share (own check)                   20.8%               same                20.9%               same
standard-cell power, full load, TT       8.432 mW            9.198 mW            8.411 mW            9.175 mW
single / full, idle / full               59.2%, 4.4%         59.1%, 4.3%         59.4%, 4.1%         59.3%, 4.0%
coverage, lines and branches             100.0%, 100.0%      same                100.0%, 100.0%      same
mutants, main bench alone                29 of 30, 17 of 20  29 of 30, 16 of 20  29 of 30, 17 of 20  29 of 30, 17 of 20
DRC, LVS, routing violations             0                   0                   0                   0
=======================================  ==================  ==================  ==================  ==================

The 674 spare cells draw 0.61 uW of leakage at TT and 6.1 uW at SS (``make
spare_report``). The worst setup path of both grades is the ADC input of
reader B (``adc_b_data[2]`` to ``u_read_b.adc_q[2]``), with 8.6 ps more than
in release 2.0 at either period, and the worst hold path a scan link inside
reader A (``u_read_a.tap_q[2][7]`` to ``u_read_a.line_q[5][1]``); the ADC
inputs keep +16.8 ps of hold at FF. Idle power fell from 0.372 to 0.344 mW
at 909 ps, with a smaller idle clock tree (0.159 against 0.187 mW).

The worst setup slack at SS of each path class at 833 ps is given in the
following table, from the sign-off runs' timing facts
(``scripts/path_classes.py``). The r13 column is run r12's table of the
release 2.0 layout.

===========================  ==============  ==============  ================================================
Class                        r13             r16             Worst endpoint in r16
===========================  ==============  ==============  ================================================
register to register         +15.7           +22.5           ``u_joint.z1[0]``
input to register            +5.6            +14.2           ``u_read_b.adc_q[2]`` from ``adc_b_data[2]``
register to output           +70.1           +89.9           ``afe_a_offset[3]``
into SRAM                    +112.8          +104.0          ``u_store.u_sram_t5.u_macro/ce_in``
out of SRAM                  +101.2          +142.7          ``u_loop.skew_low_q[13]``
clock crossing               +194.5          +158.7          ``u_regcore.core_rdata[6]``
clock gate enable            +169.9          +184.5          ``u_detector.u_gate_skew_history.u_icg/ENA``
===========================  ==============  ==============  ================================================

The loop-control endpoint groups at 833 ps are given in the following
table, read by endpoint name from the same timing facts.

=======================================  ==============  ==============
Endpoint group                           r13             r16
=======================================  ==============  ==============
skew integrator B (``u_loop.skew_b``)    +35.6           +26.9
skew integrator A (``u_loop.skew_a``)    +42.9           +38.7
lock window compare (``u_loop.lock``)    +35.7           +43.2
loop integrator and NCO                  +29.0           +35.9
ADC input registers                      +5.6            +14.2
=======================================  ==============  ==============

Skew integrator B lost 8.7 ps and is now the tightest loop-control group,
with +26.9 ps on ``u_detector.te_b[0]`` into ``u_loop.skew_b[3]``. A
metal-only change on that cone would need a register stage (run r15).

3 Release run
=============

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of the release
commit 5136c42 took 23.1 minutes and gave:

::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS recanati_tr: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS recanati_tr_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every own check of both grades passed again, 12 steps each. Both sign-off
runs had the release bars, so the record of each was compared and the
mutants counted by the main bench alone (29 of 30 and 17 of 20 in both
grades). The final DEF is the same file as in the recording run (SHA-256
77295d16...), and the views' manifest names run r16 and commit 5136c42.
The documents were read against the recording run's reports after the
release commit, and the figures and wording that they got wrong were
corrected in later commits, which change no input of the layout.

4 Not checked
=============

DRC ran on 36 of the die's 176 windows, LVS traced metal and vias to the
cells' pins without device extraction, and the SRAMs are black boxes with
typical-only timing and estimated power, as in release 2.0. The layout was
built with one seed. Hold is measured on the block alone. The spare cells
are checked at global placement by the floorplan check and in the final
layout by the sign-off checks and the spare report; the reach figures are
those of global placement.
