.. ==========================================================================
.. r13_release_2_0.rst : sign-off of release 2.0 in both grades
.. ==========================================================================

==================================================
Run r13: sign-off of release 2.0 in both grades
==================================================

Run r13 signs the layout of run r12 off in both grades, from clean
checkouts, at 8 threads. It has two parts: a recording run on commit 443bd38,
which wrote the figures of both configurations into ``runs/signoff.csv``,
and the release run on the release commit, which compares them.

1 Recording run
===============

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of 443bd38 took
25.4 minutes and gave:

::

    SIGNOFF PASS recanati_tr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS recanati_tr_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every own check of both grades passed: the clock report, path report,
final figures, four-state checks on the RTL and the netlist with their bad
case, scan shift through all eight chains with its bad case, power with its
three figures, and the abstract check's bad case. The review of the changes
(Recanati-TR design review record, section 5) read this state. Its findings
F2, F4, F5 and F6 changed the gate bench's run list, two comments of the
grade constraints, the specification's text and the power figures' SRAM
line after this run. The comments do not reach the netlist, and the release
run below rebuilt the layout from the release commit.

2 Figures
=========

The figures of the recording run by grade are given in the following table.

=======================================  ==================  ==================
Figure                                   1.1 GHz grade       1.2 GHz grade
=======================================  ==================  ==================
setup slack at SS                        +81.6 ps            +5.6 ps
hold slack at FF                         +11.2 ps            +11.2 ps
static IR drop, worst rail               0.82%, 5.7 mV       0.89%, 6.2 mV
SRAM power in the drop analysis          3.0 mW a macro      3.3 mW a macro
clock skew at SS                         21.2 ps             21.2 ps
synthesized and placed cells             18,152 and 19,979   18,152 and 19,979
cell area                                2,881 um2           2,881 um2
SLVT share (own check)                   20.8%               20.8%
standard-cell power, full load, TT       8.432 mW            9.198 mW
single / full, idle / full               59.2%, 4.4%         59.1%, 4.3%
coverage, lines and branches             100.0%, 100.0%      100.0%, 100.0%
mutants, main bench alone                29 of 30, 17 of 20  29 of 30, 16 of 20
DRC, LVS, routing violations             0                   0
=======================================  ==================  ==================

In both grades the worst setup path runs from ``adc_b_data[3]`` to
``u_read_b.adc_q[3]``. The worst path of each class and of each
loop-control endpoint group at 833 ps is given in run r12, from the same
layout. The mutant of
``rtl/rtr_regport_core.sv`` line 90 survives the main bench at 833 ps only
(Recanati-TR verification notes, section 5).

3 Release run
=============

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of the release
commit a4d0586 took 25.2 minutes and gave:

::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS recanati_tr: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS recanati_tr_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every own check of both grades passed again, 22 steps in all. Both
sign-off runs had the release bars, so the record of each was compared and
the mutants counted by the main bench alone. The final DEF is the same file
as in the recording run and in the working build of run r12 (SHA-256
417dcaac...), and the views' manifest names run r13 and commit a4d0586.
The main bench's survivors at the release are those of the table above:
``prior_sum[3]`` and the reset value of ``sym3_q`` in both grades, the two
clock-gate mutants that only the gate bench sees, and at 833 ps the core
reset term of ``read_done``.

4 Margin probes
===============

The 1.2 GHz setup margin of 5.6 ps lies on the ADC inputs, whose paths
carry hold buffers for the flow's 15 ps hold margin at FF (review finding
F7). After the release run the layout was rebuilt from the head in scratch
checkouts, once at 4 threads and twice with the flow's hold margin changed,
and the 1.2 GHz configuration's slack was read for each. The results are
given in the following table.

=====================================  ==============  ==============  ==========================
Rebuild                                Setup at SS     Hold at FF      Final DEF
=====================================  ==============  ==============  ==========================
release, 8 threads, hold margin 15     +5.6 ps         +11.2 ps        417dcaac...
4 threads, hold margin 15              not read        not read        417dcaac..., the same
8 threads, hold margin 20              +5.8 ps         +13.5 ps        other
8 threads, hold margin 25              +10.2 ps        +14.5 ps        other
=====================================  ==============  ==============  ==========================

The thread count does not change the layout. A larger hold margin did not
cost setup, because timing repair balanced the ADC paths again, so the
feared loss of about 28 ps for one more hold buffer did not occur in these
two rebuilds. The release keeps the margin of 15 ps. The probes are no
sign-off: only slack was run on them.

5 Not checked
=============

DRC ran on 36 of the die's 176 windows, LVS traced metal and vias to the
cells' pins without device extraction, and the SRAMs are black boxes with
typical-only timing, as in release 1.0. Other seeds and other flow settings
than those of section 4 were not tried.
