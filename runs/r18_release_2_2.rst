.. ==========================================================================
.. r18_release_2_2.rst : sign-off of release 2.2 in both grades
.. ==========================================================================

==================================================
Run r18: sign-off of release 2.2 in both grades
==================================================

Run r18 signs the acquisition change of run r17 off in both grades, with
the base of release 2.1 beside it. It has three parts: recording runs of the
two change configurations on the working build, which wrote their figures
into ``runs/signoff.csv``; seeded DRC draws until every window that holds a
touched net had been checked; and the release run, ``make signoff`` with the
release bars on a clean checkout of the release commit, which the README
names.

1 Recording runs
================

``make metal-signoff ECO=acquisition SIGNOFF_FLAGS=--record THREADS=8`` on
the working build of commit 3e5fdbf (final DEF b456e04f...) ran the whole
sign-off of both change configurations, wrote their figures into
``runs/signoff.csv`` and ran every own check on the changed layout:

::

    SIGNOFF PASS recanati_tr_acquisition: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS recanati_tr_1200_acquisition: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen check kept the base layers, ports, pins, pin order and outline
of the release 2.1 DEF, and the goals held at 0 cells added, removed,
moved and resized (94 nets rerouted, as sign-off counts a net whose wire
changed at all). Equivalence proved the changed layout's netlist equal to
the synthesis of the patched RTL, the gate bench passed on both netlists
from three random starts and from all ones, and the rtl check matched the
netlist to the patched RTL. Every own check of the change passed at both
grades, 9 steps each: the whole sign-off run, the clock report, the path
report, the final figures, the four-state checks on the patched RTL and on
the netlist, the scan shift through all eight chains, power with its three
figures and the change's timing (section 3).

An earlier recording of the first layout of run r17, which routed every
touched net again whole, passed the same way (+92.9 and +16.9 ps of setup),
and its record was replaced by this one.

2 Figures
=========

The figures of the change are given in the following table, with those of
release 2.1 (run r16).

=======================================  ==================  ==================  ==================  ==================
Figure                                   r16, 1.1 GHz        r16, 1.2 GHz        r18, 1.1 GHz        r18, 1.2 GHz
=======================================  ==================  ==================  ==================  ==================
setup slack at SS                        +90.2 ps            +14.2 ps            +90.4 ps            +14.4 ps
hold slack at FF                         +11.8 ps            +11.8 ps            +11.8 ps            +11.8 ps
static IR drop, worst rail               0.85%, 5.9 mV       0.93%, 6.5 mV       0.85%, 5.9 mV       0.93%, 6.5 mV
clock skew at SS                         20.5 ps             20.5 ps             20.5 ps             20.5 ps
clk_core insertion at SS, TT, FF         244, 178, 141 ps    same                244, 178, 141 ps    same
synthesized and placed cells             18,152 and 20,571   same                18,300 and 20,571   same
cell area                                2,942 um2           same                2,942 um2           same
utilization after routing (own check)    57.4%               same                57.4%               same
SLVT share (own check)                   20.9%               same                20.9%               same
standard-cell power, full load, TT       8.411 mW            9.175 mW            8.416 mW            9.180 mW
single / full, idle / full               59.4%, 4.1%         59.3%, 4.0%         59.4%, 4.1%         59.4%, 4.0%
coverage, lines and branches             100.0%, 100.0%      same                100.0%, 100.0%      same
mutants, main bench alone                29 of 30, 17 of 20  29 of 30, 17 of 20  29 of 30, 17 of 20  29 of 30, 17 of 20
DRC, LVS, routing violations             0                   0                   0                   0
=======================================  ==================  ==================  ==================  ==================

The synthesized cells are those of the patched RTL's synthesis, which the
layout is proved against. The placed cells and cell area are release
2.1's, because every new cell is a spare. The worst setup path of both
grades is still the ADC input of reader B (``adc_b_data[2]`` to
``u_read_b.adc_q[2]``), 0.2 ps better than in release 2.1. The worst hold
path is the same scan link inside reader A. At FF the worst port hold
(``cfg_addr[2]``) is +12.1 ps against +12.2 ps, and the ADC inputs keep
+17.0 ps against +16.8 ps; both are read against the register clock pin
nearest the mean arrival, which the new sinks moved by a fraction of a ps.

The worst setup slack at SS of each path class at 833 ps is given in the
following table (``scripts/path_classes.py``).

===========================  ==============  ==============  ================================================
Class                        r16             r18             Worst endpoint in r18
===========================  ==============  ==============  ================================================
register to register         +22.5           +22.6           ``u_joint.z1[0]``
input to register            +14.2           +14.4           ``u_read_b.adc_q[2]`` from ``adc_b_data[2]``
register to output           +89.9           +89.7           ``afe_a_offset[3]``
into SRAM                    +104.0          +87.4           ``u_store.u_sram_t5.u_macro/ce_in``
out of SRAM                  +142.7          +142.7          ``u_loop.skew_low_q[13]``
clock crossing               +158.7          +141.2          ``u_regcore.core_rdata[12]``
clock gate enable            +184.5          +176.3          ``u_detector.u_gate_skew_history.u_icg/ENA``
===========================  ==============  ==============  ================================================

The path into SRAM lost 16.6 ps. It runs from ``u_regcore.core_ack``
through the register port's access term to the store's chip enable, and the
clear decode of unlocked_read loads that term with one more spare input:
the net ``_20982_`` went from 1.3 to 2.8 fF, which cost 10.4 ps in its
inverter and 6.7 ps in the AND4 behind it (a path report of the base and of
the first layout in OpenROAD gave +102.7 and +85.0 ps). The stage draws a
new cell to a released pin only below 50 ps of slack, and this pin had
104 ps. The clock crossing class now ends on the patched read data bit 12,
141.2 ps within its one-cycle bound. The clock gate enable class lost 8.2 ps
on a gate of the detector that the change does not touch, because the end
term of unlocked_read loads the read-start net ``_21204_`` on its path
(fanout 7 to 8).

The loop-control endpoint groups at 833 ps are given in the following
table, read by endpoint name from the same timing facts.

=======================================  ==============  ==============
Endpoint group                           r16             r18
=======================================  ==============  ==============
skew integrator B (``u_loop.skew_b``)    +26.9           +27.0
skew integrator A (``u_loop.skew_a``)    +38.7           +38.7
lock window compare (``u_loop.lock``)    +43.2           +46.3
loop integrator and NCO                  +35.9           +35.8
ADC input registers                      +14.2           +14.4
skew gate enable (new cone)              -               +310.0
unlocked_read flops (new)                -               +208.0
skew_hold flop (new)                     -               +553.6
=======================================  ==============  ==============

The change put no gate into a loop-control data cone, so the groups moved
by 0.2 ps at most, except the lock compare, which gained 3.1 ps. The skew
gate's enable, rebuilt from four spare gates behind ``lock`` and
``skew_hold``, keeps +310.0 ps at 833 ps and SS.

3 Change timing and scan
========================

The change's own timing step (``make metal-metal_timing``) gave the slacks
of run r17, section 5: the change's paths keep +66.2 ps of setup at 833 ps
and +19.0 ps of hold at FF, and the skew gate's enable +286.6 ps of setup
and +88.7 ps of hold as a clock-gating check. The scan shift passed through
all eight chains, 337 flops on chain 4 with the three used spare flops. The
four-state checks found no control output unknown after reset on the
patched RTL or on the change's netlist.

4 DRC windows of the changed metal
==================================

The DRC of sign-off runs on 36 of the die's 176 windows, drawn by seed. The
changed metal of the touched nets, every wire and via segment of the 94
nets that the release 2.1 DEF does not hold on the same net or that it lost
(1,755 segments), lies in 16 windows. ``make drc_windows ECO=acquisition``
on the working build drew seeds 1 to 10, two at a time, after the first
draw (seed 0) of the 1.1 GHz configuration's whole run, and took 52
minutes. The deck passed in every draw. The windows and the draws that
checked each are given in the following table (``scripts/drc_windows.py``).

======  ========================  ====  ========================  ===========================
Window  Box (um)                  Nets  Draws (seeds)             First net
======  ========================  ====  ========================  ===========================
4,2     38.6 18.9 48.2 28.3       2     5                         ``spare_c03_hi``
4,6     38.6 56.6 48.2 66.0       1     0, 3, 5, 6, 9             ``spare_c10_hi``
5,0     48.2 0.0 57.9 9.4         2     10                        ``_00055_``
5,1     48.2 9.4 57.9 18.9        2     1, 6                      ``_00036_``
5,2     48.2 18.9 57.9 28.3       25    1, 5, 9                   ``_00036_``
5,3     48.2 28.3 57.9 37.7       14    0, 1, 6, 7, 8, 9          ``_00036_``
5,4     48.2 37.7 57.9 47.1       1     0, 2, 5, 6, 8, 10         ``metal_acquisition_net_39``
5,5     48.2 47.1 57.9 56.6       8     0, 3, 5, 9, 10            ``_00241_``
5,6     48.2 56.6 57.9 66.0       4     1, 2, 4, 5, 7, 8          ``_02427_``
6,0     57.9 0.0 67.5 9.4         6     2, 8                      ``_00055_``
6,1     57.9 9.4 67.5 18.9        2     8                         ``metal_acquisition_net_10``
6,2     57.9 18.9 67.5 28.3       43    1, 2, 4, 6, 7, 9          ``_00008_``
6,3     57.9 28.3 67.5 37.7       35    0, 1, 2, 3, 4, 9, 10      ``_00008_``
6,4     57.9 37.7 67.5 47.1       4     0, 1, 3, 4, 5, 6, 8, 10   ``_00156_``
6,5     57.9 47.1 67.5 56.6       8     2, 3, 5, 7, 8, 9          ``_00156_``
6,6     57.9 56.6 67.5 66.0       1     1, 2, 5, 7, 8, 9          ``metal_acquisition_net_41``
======  ========================  ====  ========================  ===========================

The working build's final DEF and GDS are those of the release run
(SHA-256 b456e04f... of the DEF and 8c6b8f49... of the GDS with its dates
zeroed, in both), so the draws hold for the released layout. The sparsest
window, 5,0 at the south edge under the register port's write data, was
drawn first by seed 10. On the first layout of run r17, which routed every
touched net again whole, the changed metal lay in 29 windows, and seeds 0
to 12 left three of them unchecked.

5 Release run
=============

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a clean checkout of
the release commit 7028d10, into an empty build folder, took 58.7 minutes.
It rebuilt release 2.1, found its DEF and GDS equal to the digests of the
release 2.1 record, made the change, and gave:

::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS recanati_tr: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS recanati_tr_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS recanati_tr_acquisition: 31 passed; not applicable: antenna, rebuilt, levels
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS recanati_tr_1200_acquisition: 31 passed; not applicable: antenna, rebuilt, levels

Every own check passed: 12 steps of each base grade, 9 of each change
grade, and the cases of the windows check (every routed net against the
first draw fails), the base check (a wrong digest stops make before the
change stage) and the enable check (a change list without the enable
fails the comparison on the changed layout). The four runs had the release
bars, so the record of each was compared and the mutants counted by the
main bench alone (29 of 30 and 17 of 20 in every configuration). The
change's final DEF is that of the recording run (b456e04f...), and the
views' manifests name run r16 and commit 7028d10 for the base and run r18
and commit 7028d10 for the change. ``runs/r18_release_2_2.digest`` holds
the change's DEF and GDS digests, for a later change on release 2.2.

6 Not checked
=============

LVS traced metal and vias to the cells' pins without device extraction,
and the SRAMs are black boxes with typical-only timing and estimated power,
as in release 2.1. The windows without changed metal were checked only as
far as the draws reached, and their metal is that of release 2.1. The
further DRC draws ran on the working build, not in the release run, whose
layout is the same file. The layout was built with one seed, and hold is
measured on the block alone. The stage has no hold-repair step, and none
was needed.
