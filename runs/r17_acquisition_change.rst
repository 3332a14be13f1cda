.. ==========================================================================
.. r17_acquisition_change.rst : acquisition change on the spare cells
.. ==========================================================================

=====================================================
Run r17: acquisition change on the spare cells
=====================================================

Run r17 builds the first released metal-only change, the change set
``eco/acquisition``, on the release 2.1 layout with the stage of the
Recanati-TR specification, section 14. It adds STATUS bit 7
(``unlocked_read``) and LOOP_CTRL bit 12 (``skew_hold``) of the interface
specification, section 3.4. The run was made with ``make metal
ECO=acquisition THREADS=8`` and judged with ``make metal-check
ECO=acquisition`` and the sign-off of run r18. The first layout was built
on a checkout of the stage's own commits and again on commit 9ba37d7 of
main, with the same final DEF (SHA-256 f5118837...). The stage was then
changed to keep the wires of nets that only gain pins (section 2), and the
released layout was built on commit 3e5fdbf (final DEF b456e04f...). The
rebuilt base matched the release 2.1 digests each time (DEF 77295d16...,
GDS with dates zeroed 65d2d429...).

1 Change
========

The change is given in the following table. The two loop flops sit on the
loop root clock, beside ``lost_held``, and ``skew_hold`` under the leaf gate
of LOOP_CTRL, beside kp, ki and ks.

=========================  ======================================================
Item                       Change
=========================  ======================================================
new registers              ``u_loop.unlocked_end_q``, ``u_loop.unlocked_read``,
                           ``u_regcore.skew_hold``
changed register inputs    ``u_regcore.core_rdata[7]`` (STATUS bit 7),
                           ``u_regcore.core_rdata[12]`` (LOOP_CTRL bit 12)
changed clock gate enable  ``u_loop.u_gate_skew.u_icg`` ENA
new cells                  42: 3 flops, 13 NAND2, 16 NOR2, 6 INV, 2 OAI22,
                           1 AOI22, 1 XOR2
touched nets               94: 57 routed again whole, 36 keep their wires
                           and gain branches, and the enable's old net lost
                           its wire
=========================  ======================================================

The change list names the enable as ``eco_enable {u_loop.u_gate_skew.u_icg}
ENA``, built from 2 NOR2 and 2 NAND2 behind ``lock`` and ``skew_hold``. The
two read data bits are joined to their released nets by one gate each (an
OR for bit 12 and an XOR for bit 7), which the solver proves.

2 Faults found and fixed
========================

The stage of release 2.1 compared register inputs only and took a clock
gate's output as a fixed leaf, so the first comparison listed the three
registers and the two read bits and nothing at the skew gate (design review
R19). The comparison now holds clock gate inputs to their released nets as
it holds register inputs, and stops on a changed gate clock or test enable.
The stage rewires a changed enable, and its timing reads the gate's
clock-gating check.

The first layout of the change placed the NAND2 that loads
``u_read_ctrl.held_single`` in island c10, 21.6 um from the register, at
the mean place of the cells that it joins. The extra pin and wire took the
path from ``held_single`` to ``u_joint.z1[0]`` from +31.6 ps to +12.7 ps at
833 ps and SS, below the worst path of release 2.1 (+14.2 ps). A new cell
that loads a released pin with less than 50 ps of setup slack is now drawn
to that pin's cell alone, and the NAND2 lies 2.6 um from ``held_single``.
The worst path of the 1.2 GHz grade is then the ADC input class again
(+16.9 ps in the sign-off check of ``make metal-check``).

The trial's used flops hung on the loop branch leaf with room, 30 to 45 um
from its buffer. Each used flop now takes a leaf of its own clock domain,
priced by its arrival against its partners and its wire to the spare
(section 4).

The first layout routed every touched net again whole, as the trial had.
A released net that gains one spare input was then laid anew along its
whole length: ``_03107_``, which gains the input of an inverter in c04,
runs 77 um north to y = 100 um, and 50 of its 59 wire and via segments
differed from release 2.1. The changed metal of the 94 nets was 3,475
segments in 29 of the die's 176 DRC windows, far into the SRAM block, and
13 seeded DRC draws of sign-off left three of those windows unchecked. The
stage now keeps the wire of a net that only gains pins (36 nets) and lets
the router add the new branches. Nets that lose a pin (tie nets, scan
links, the old nets of changed inputs) are still routed again whole,
because their old wire reaches that pin. The changed metal fell to 1,755
segments in 16 windows, all over the control logic, the router reported no
violation, and the routing, LVS, frozen and equivalence checks of sign-off
passed on the new layout. Setup at SS fell by 2.5 ps against the first
layout at both grades (to +90.4 and +14.4 ps), still above release 2.1.

3 Spares used
=============

The 42 cells use spares of six control islands, as listed in the following
table. The distance is from the spare to the mean place of the released
cells that it joins. The largest is 17.9 um.

======  ====  ========================================================
Island  Used  Types
======  ====  ========================================================
c02     2     INV 1, NOR2 1
c03     7     NAND2 4, NOR2 3
c04     19    AOI22 1, INV 3, NAND2 6, NOR2 7, OAI22 1, flop 1
c06     10    INV 2, NAND2 2, NOR2 3, OAI22 1, flop 1, XOR2 1
c08     3     NOR2 2, flop 1
c10     1     NAND2 1
======  ====  ========================================================

4 Clock of the used flops
=========================

The clock leaf of each used flop is given in the following table, with the
arrivals of the final layout at SS. Leaf ``clk_loop_leaf_5`` was not
offered, because its sinks see 89.5 ps of slew at SS, above the stage's
limit of 60 ps.

==================  ======  ================  ===========  ==========  ================
Flop                Island  Leaf net          To driver    Arrival     Partners' mean
==================  ======  ================  ===========  ==========  ================
unlocked_end_q      c04     clk_loop_leaf_2   14.5 um      265.5 ps    270.7 ps (4)
unlocked_read       c06     clk_loop_leaf_2   3.7 um       263.8 ps    271.3 ps (8)
skew_hold           c08     clknet_0__02978_  10.1 um      259.1 ps    251.3 ps (3)
==================  ======  ================  ===========  ==========  ================

``clknet_0__02978_`` is the output net of the LOOP_CTRL gate
(``u_regcore.u_gate_loop_ctrl``). The trial change, built again with this
stage, lies 3.7 to 5.3 um from its leaf.

5 Timing of the change
======================

The stage's timing (``eco/spare_timing.tcl``, a session a run, on the final
database and its parasitics) gives the following slacks of the change's own
paths and of the skew gate's enable, read as a clock-gating check.

=============  ==============  ==============  ==============  ==============
Run            Change setup    Change hold     Enable setup    Enable hold
=============  ==============  ==============  ==============  ==============
1.1 GHz, SS    +142.2 ps       +45.9 ps        +362.6 ps       +176.9 ps
1.1 GHz, FF    +508.0 ps       +19.0 ps        +636.3 ps       +88.7 ps
1.2 GHz, SS    +66.2 ps        +45.9 ps        +286.6 ps       +176.9 ps
1.2 GHz, FF    +432.0 ps       +19.0 ps        +560.3 ps       +88.7 ps
=============  ==============  ==============  ==============  ==============

The shift mode keeps more than 9 ns of setup on the same paths, with the
hold of the functional mode.

The worst change path is the patch of ``core_rdata[12]``. No hold repair was
needed. The loop-control cones of the change (the two loop flops, the
enable and the released pins that it loads) keep 47.6 ps or more at 833 ps
in the stage's estimate. The stage's estimate is optimistic: it read
+47.6 ps on the ``held_single`` load where the final timing of the first
layout gave +12.7 ps.

6 Checks
========

The following checks were run on the changed layout.

* ``make metal-check`` on the first layout: frozen (base layers, ports,
  pins, pin order, outline), equivalence, routing, DRC, slack and electrical
  rules pass at both grades, with setup at SS of +92.9 ps (1.1 GHz) and
  +16.9 ps (1.2 GHz) and hold at FF of +11.8 ps. On the released layout the
  whole sign-off of run r18 gives +90.4, +14.4 and +11.8 ps, against +90.2,
  +14.2 and +11.8 ps in release 2.1.
* Scan shift: 400 shifts through all 8 chains pass. Chain 4 grows from 334
  to 337 flops.
* The comparison on the changed layout: no change left, and the 9 inputs
  that the change list names are proved equal to the target.
* The enable case (``make metal-enable_case``): a change list without the
  enable line must fail the comparison on the changed layout, and fails
  with ``eco_diff: CHECK FAIL the changed layout misses 1 of the target's
  changes`` and ``enable u_loop.u_gate_skew.u_icg ENA``.
* The trial change ``tests/cases/metal_trial`` still builds with this stage.

7 Spare capacity left
=====================

The free spares of each control island after the change are given in the
following table, from ``eco/spare_inventory.tcl`` on the changed database,
with the distance from the island's centre to the nearest register of the
loop and of the register port. A control island holds 3 INVx2, 1 BUFx4, 6
NAND2, 7 NOR2, 1 AOI22, 2 OAI22, 1 XOR2 and 3 flops when whole. The 16 other
islands and the 8 channel islands were not used and keep their whole mix
(2, 1, 2, 2, 1, 1, 1 and 2 flops each).

======  ====  ====  =====  ====  ====  ====  ====  =====  ==================
Island  INV   BUF   NAND2  NOR2  AOI   OAI   XOR   Flops  To loop, regport
======  ====  ====  =====  ====  ====  ====  ====  =====  ==================
c01     3     1     6      7     1     2     1     3      15.3, 6.1 um
c02     2     1     6      6     1     2     1     3      9.6, 4.4 um
c03     3     1     2      4     1     2     1     3      1.6, 2.7 um
c04     0     1     0      0     0     1     1     2      3.3, 1.7 um
c05     3     1     6      7     1     2     1     3      4.1, 3.3 um
c06     1     1     4      4     1     1     0     2      0.7, 4.3 um
c07     3     1     6      7     1     2     1     3      7.5, 4.9 um
c08     3     1     6      5     1     2     1     2      0.8, 0.8 um
c09     3     1     6      7     1     2     1     3      8.5, 0.7 um
c10     3     1     5      7     1     2     1     3      16.0, 18.7 um
c11     3     1     6      7     1     2     1     3      8.3, 12.1 um
c12     3     1     6      7     1     2     1     3      29.5, 32.2 um
c13     3     1     6      7     1     2     1     3      21.8, 25.6 um
======  ====  ====  =====  ====  ====  ====  ====  =====  ==================

The sets of islands are summed in the following table. The 16 islands
within 20 um of the loop, detector and register port are the capacity for
the next change near the control logic.

===========================  ====  ====  =====  ====  ====  ====  ====  =====
Islands                      INV   BUF   NAND2  NOR2  AOI   OAI   XOR   Flops
===========================  ====  ====  =====  ====  ====  ====  ====  =====
all 37                       81    37    113    123   36    48    36    84
control (13)                 33    13    65     75    12    24    12    36
within 20 um (16)            39    16    71     81    15    27    15    42
===========================  ====  ====  =====  ====  ====  ====  ====  =====

8 Not checked here
==================

The whole sign-off of the change, its bench, gate bench, coverage, mutants,
power, IR drop and the DRC windows of the touched nets are in run r18. The
clock checks of sign-off ran here at 1.2 GHz only. The 60 ps leaf slew limit
and the price of 1 ps a um of clock wire are choices of the stage, not
derived. The stage's own timing estimates are optimistic (section 5).
