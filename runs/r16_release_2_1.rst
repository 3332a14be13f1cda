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
at 909 ps, with a smaller idle clock tree (0.159 against 0.187 mW). The path
classes and loop-control groups against release 2.0 are given in run r14.
