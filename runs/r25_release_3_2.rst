.. ==========================================================================
.. r25_release_3_2.rst : revised derivative and DRC window campaign
.. ==========================================================================

=============================================================
Run r25: revised derivative and DRC window campaign
=============================================================

Run r25 revises the derivative with four 256x128 SRAMs for release 3.2:
its write buffer registers get a clock branch of their own, its write
decodes stay in the netlist for metal-only changes, and a threshold
recovery fault found on the way is fixed. It rebuilds release 3.0
unchanged, and it starts the DRC window campaign of both layouts. The
figures of sections 1 to 5 come from commit d95b13a and its build, with
the recording runs of both derivative configurations (``make
VARIANT=sram128 signoff-grade SIGNOFF_FLAGS=--record`` at each grade) and
the runs of release 3.0's configurations on the same checkout.

1 Release 3.0 unchanged
=======================

Every derivative change is switched on by the derivative's settings:
``SYNTH_KEEP_NETS`` and ``SPARE_LEAF_COST`` of ``VARIANT=sram128`` and
``STORE_BUFFER_GATE`` and ``FLOORS_HELD`` of its flow settings. The RTL
shared with release 3.0 changes in two places. The register port names
the write decodes of LOCK_CTRL and STATUS, and the top passes the access
wait to the store, which release 3.0's store leaves unread. Release 3.0's
synthesized netlist is byte for byte that of run r22, and its layout,
rebuilt after each flow change of this run (the clock branch, the move of
a clock pin as one procedure, and the threshold recovery), equals run r22's
digests each time:

::

    base_digest: def equal: built bcb3ce7d29031c33..., released bcb3ce7d29031c33...
    base_digest: gds equal: built ef2d3f8493d08017..., released ef2d3f8493d08017...

``make equiv_units`` passed 15 of 15 proofs. Both of release 3.0's
configurations gave SIGNOFF PASS with the record check (30 passed each),
and every own check of each grade passed.

2 Derivative clock branch
=========================

In run r24 the write buffer's 56 control and forwarding registers hung on
the store root gate's output with the four SRAM clock pins. The flow moves
that gate up the tree until the SRAMs are clocked ahead of the registers,
so these registers arrived as early as the SRAMs, and the register skew
at SS was 121.8 ps against release 3.0's 36.9 ps. They now have a gate of
their own in the store, ``u_gate_buffer``, whose enable has the store root
gate's terms (set load or access, access wait, drain) and whose test
enable is scan_en. The flow holds its registers back from the tree and
hangs them on four leaves trimmed to the mean register arrival, as it does
for the always-on and loop registers, and moves the gate's clock pin up
the tree while the latest leaf is late:

::

    Clock tree: 56 register clock pins held back for the store_buffer branch
    Clock branch store_buffer: gate clock on clknet_2_2_0_clk_core, latest leaf 296.9 ps against 316.0 ps
    Clock branch store_buffer: 56 registers on 4 leaves, 1 chain stages, 8 trim buffers, leaves 314.5 to 315.9 ps against 316.0 ps

The clock of the final layout at SS, from ``make clock_report`` at 1.2 GHz:

::

    clock       sinks  earliest    latest      mean      skew
    clk_core     2414     258.9     299.3     283.8      40.3
    clk_cfg       117     173.1     182.1     179.1       9.0
    clk_core       89      18.6      41.7       met  u_store.set_q[4]$_DFF_P_/CLK
    u_store.u_sram_xa.u_macro/clk                223.1     -60.7
    u_store.u_sram_ya.u_macro/clk                246.6     -37.2

The register skew at SS is 40.3 ps (target 46.9 ps), the SRAM clock pins
lie 37 to 61 ps ahead of the mean, and the port registers stay within 18.6
ps of it (limit 41.7 ps). Into the write buffer's registers, hold at FF at
833 ps is at least +20.3 ps (``forward_q``), +21.9 ps (``entry_word``),
+22.5 ps (``entry_half``), +23.9 ps (``entry_valid``) and +25.9 ps
(``back_read_q``), against the floor of +10 ps. The store's assertions,
enable terms and benches are unchanged, and both store benches and the
main bench pass on the RTL and on both routed netlists.

3 First layout and threshold recovery
=====================================

The first layout of this run (commit 0800566) met the skew target (40.4
ps) and signed off at both grades, but skew integrator A read +30.8 ps
against its floor of +34.7 ps at 833 ps:

::

    30.803 u_loop.skew_a[5]$_SDFF_PP0_/D  u_detector.te_b[2]$_DFF_P_/QN
    31.680 u_loop.skew_a[2]$_SDFF_PP0_/D  u_detector.te_b[2]$_DFF_P_/QN

Sign-off does not judge the endpoint groups, so the record runs passed.
The group's slack at the global-route estimate was traced through the
repair stage: 21.6 ps before the floor repair, 42.0 ps after it, and 24.5
ps after the threshold recovery. The recovery had taken
``u_detector.te_b[2]``, the launching register of the worst paths, from
SLVT to LVT, 16 ps later at its output, although the recovery keeps the
fan-in of the loop registers. The kept list holds the timer's names, in
which a bus register has no escapes, and the database names it with them,
so no register of a bus matched. With the derivative's ``FLOORS_HELD`` the
names are now compared without escapes, the group keeps 42.0 ps through
the recovery (4,685 of 8,582 SLVT cells go to LVT, against 4,706), and the
derivative was routed again (commit d95b13a). Release 3.0 keeps the old
comparison and its layout. The first layout's recording runs, metal-only
trials and ten DRC draws are superseded; its draws stand in section 6.

4 Metal-only trial on the revised derivative
============================================

The derivative's synthesis keeps the write decodes of LOOP_CTRL,
LOCK_CTRL, LOCK_THR and STATUS and the LOCK_LOSS clear as nets of their
own. A full decode is true in none of the comparison's random words, so
the first trial on the first layout still rebuilt the STATUS decode from
the held address bits (29 spares). Given the kept names, the comparison
now draws words around one input that sets each decode, found by the
solver:

::

    eco_diff: decode u_regcore.write_status: a family of words around one input that sets it, 54 leaves
    eco_diff: 7 of 7 matches proved
    eco_diff: 22 new cells (3 registers), 2 changed register pins, 0 changed clock gate enables
    eco_cell {_44626_} INVx2_ASAP7_75t_L {A {old {_41246_} Y} Y {new {_10516_}}}

The clear is then one NOR2 and one INV on the released decode net. On the
final layout the trial takes 22 spares, routes 40 nets again and adds,
moves or resizes no cell, and ``make VARIANT=sram128 metal-check
ECO=metal_trial`` passed the frozen, equivalence, routing, DRC, slack and
electrical checks at both grades and the scan shift through every chain:

::

    figures: wire_length_um=2.1639e+05 period_ns=0.833 setup_slack_ns=0.019893 hold_slack_ns=0.014343
    figures: wire_length_um=2.1639e+05 period_ns=0.909 setup_slack_ns=0.095893 hold_slack_ns=0.014343

The held address reaches the count's flops with +153.2 ps at 833 ps (run
r24: -18.7 ps), their worst setup path (+134.7 ps) starts at the store's
buffered word compare, and hold at FF into the new flops is at least
+43.1 ps. The three flops took ``clk_loop_leaf_1``, 3 to 11 ps after their
partners' mean at SS. The comparison of both ways on the first layout and
the spare capacity of this layout are in the Recanati-TR floorplan notes,
sections 6.6 and 6.7.

5 Revised derivative against run r24
====================================

5.1 Power by unit and class
---------------------------

The standard-cell power of the full-load window by unit is given in the
following table, in mW, at TT with zero delays and with the layout's
delays, from ``make power`` and ``make power_timed`` on each layout's DEF
and TT parasitics. The row other holds u_read_ctrl, u_store, u_regcore,
u_regport, the logic that reaches only output ports and the spare cells.

=============  ========  ========  ========  ========  ========  ========  ========  ========
Unit           833 ps zero delay   833 ps with delays  909 ps zero delay   909 ps with delays
-------------  ------------------  ------------------  ------------------  ------------------
\              r24       r25       r24       r25       r24       r25       r24       r25
=============  ========  ========  ========  ========  ========  ========  ========  ========
u_read_b       2.646     2.809     2.941     3.074     2.423     2.573     2.694     2.814
u_read_a       2.514     2.529     2.794     2.797     2.309     2.323     2.568     2.570
u_detector     0.891     0.853     1.094     1.073     0.816     0.782     1.003     0.984
u_loop         0.773     0.741     1.044     0.981     0.707     0.678     0.957     0.899
u_joint        0.294     0.277     0.419     0.377     0.269     0.253     0.383     0.345
u_clocks       0.266     0.278     0.266     0.278     0.244     0.255     0.244     0.255
clock root     0.271     0.291     0.271     0.291     0.250     0.268     0.250     0.268
other          0.172     0.213     0.172     0.213     0.158     0.194     0.159     0.194
total          7.826     7.991     9.003     9.085     7.177     7.328     8.257     8.331
=============  ========  ========  ========  ========  ========  ========  ========  ========

The same windows by class are given in the following table, in mW.

=============  ======  ======  ======  ======  ======  ======  ======  ======
Class          833 ps zero     833 ps delays   909 ps zero     909 ps delays
-------------  --------------  --------------  --------------  --------------
\              r24     r25     r24     r25     r24     r25     r24     r25
=============  ======  ======  ======  ======  ======  ======  ======  ======
clock tree     1.493   1.565   1.493   1.565   1.369   1.435   1.369   1.435
reg clock      1.982   1.986   1.981   1.985   1.816   1.820   1.815   1.819
reg data       0.947   0.973   1.036   1.060   0.868   0.892   0.950   0.971
logic          3.404   3.467   4.493   4.475   3.124   3.181   4.123   4.105
total          7.826   7.991   9.003   9.085   7.177   7.328   8.257   8.331
=============  ======  ======  ======  ======  ======  ======  ======  ======

Full load is 7.991 against 7.826 mW at 833 ps and 7.328 against 7.177 mW
at 909 ps, and 9.085 against 9.003 mW with delays, within the limits of
8.416 and 9.342 mW. Most of the rise is reader B's, 0.163 mW at 833 ps:
0.048 mW in its gated clock subtrees, 0.029 mW in register data and 0.086
mW in logic, with its register clock pins unchanged, so the difference is
in its wires, which the new placement made longer. The clock root draws
0.020 mW more, and u_store, which now holds the write buffer gate, draws
0.036 against 0.044 mW.

5.2 Ratios, registers and cells
-------------------------------

The other power and size figures are given in the following table.

==========================================  ==============  ==============
Figure                                      r24             r25
==========================================  ==============  ==============
single / full, 833 ps and 909 ps            60.8%, 60.9%    60.3%, 60.3%
idle / full, 833 ps and 909 ps              6.7%, 6.8%      6.8%, 6.9%
cell power in sign-off, 1.2 GHz             7.661 mW        7.823 mW
registers, layout netlist (spare flops)     2,617 (86)      2,635 (104)
clock gates                                 42              43
cells synthesized (sign-off)                20,739          20,513
cells placed (final figures)                24,272          24,743
cell area (final figures)                   3,379 um2       3,423 um2
wire length (sign-off)                      197,900 um      216,190 um
SLVT share                                  16.3%           15.7%
static IR drop, 1.2 GHz / 1.1 GHz           0.84% / 0.77%   0.65% / 0.59%
==========================================  ==============  ==============

The design registers are the same 2,531; the layout holds 18 more spare
flops and one more clock gate. The new netlist places differently (the
synthesized cells differ by 226 across the design, and the spare grid
over the control registers gave 20 control islands against 12), and the
wire length rose by 9%.

5.3 Setup and hold by path class and endpoint group
---------------------------------------------------

The worst setup slack at SS at 833 ps and the worst hold slack at FF of
each path class and endpoint group are given in the following table, in
ps, from sign-off's timing (``make path_report``). The floors are those of
run r24.

===========================  ==========  ==========  ==========  ==========  ============
Class or endpoint group      r24 setup   r25 setup   r24 hold    r25 hold    floor
===========================  ==========  ==========  ==========  ==========  ============
register to register         +17.7       +26.4       +13.9       +14.3       none
input to register            +18.5       +19.9       +13.4       +15.2       +10.4
register to output           +67.8       +51.4       +51.6       +50.5       none
into SRAM                    +72.6       +101.0      +20.1       +26.4       +10
out of SRAM                  +284.3      +49.7       +128.4      +150.0      none
clock crossing               +40.3       +70.9       none        none        +10 (store)
clock gate enable            +110.8      +114.8      +51.8       +71.0       none
skew integrator B            +40.7       +48.2       +14.6       +25.0       +23.0
skew integrator A            +47.9       +45.7       +19.1       +19.5       +34.7
lock window compare          +67.0       +105.0      +23.4       +20.5       +42.3
loop integrator and NCO      +43.2       +49.7       +17.3       +15.4       +31.8
interpolator products        +34.8       +32.1       +16.1       +15.3       +10
interpolator sums            +29.0       +27.4       +16.2       +18.0       +10
equalizer products           +29.1       +27.3       +14.0       +16.1       +10
equalizer sums               +18.1       +30.2       +13.9       +16.4       +10
ADC input registers          +18.5       +19.9       +13.4       +15.2       +10.4
store                        +40.3       +53.6       +14.9       +15.1       +10
register port core side      +118.9      +114.9      +15.7       +15.4       +10
===========================  ==========  ==========  ==========  ==========  ============

Every endpoint group meets its floor; the closest is the ADC input group,
+19.9 against +10.4 ps. The worst setup of the whole block is +19.9 ps at
833 ps and +95.9 ps at 909 ps, and the worst hold at FF +14.3 ps. The
out-of-SRAM class lost slack because the loop integrator's path from the
SRAM now ends on a register clocked at the mean, no longer on one as early
as the SRAMs; it stays above the loop group's floor.

5.4 Clock tree
--------------

The clock tree is given in the following table (buffers between the clock
ports and the register and SRAM clock pins, clock gates excluded, on the
routed netlist).

=============================  ==============  ==============
Figure                         r24             r25
=============================  ==============  ==============
clock buffers                  316             312
clock gates                    42              43
insertion, mean at SS (ps)     280.7           283.8
register skew at SS (ps)       121.8           40.3
SRAMs ahead of the mean (ps)   64 to 88        37 to 61
port registers off the mean    13.8 ps         18.6 ps
clock tree power, 833 ps (mW)  1.493           1.565
=============================  ==============  ==============

The mean insertion delays at SS, TT and FF are 283.8, 204.7 and 159.4 ps
for clk_core and 179.1, 130.0 and 101.9 ps for clk_cfg (Recanati-TR
integration notes, section 12).

5.5 Spares
----------

The layout holds 20 control, 14 other and 8 channel islands, 828 spare
cells (run r24: 12, 17 and 8, 662), with no row site farther than 18.7 um
from an island. Their leakage is 7.33 uW at SS (run r24: 5.98 uW). The
islands within 20 um of the control logic carry about 2.50 times a change
of the release 1.1 kind in the patched form and 2.31 times in the rebuilt
form (release 3.1: 1.69 and 1.46), and the trial change took 22 spares.

6 DRC window campaign
=====================

6.1 Draws per hour
------------------

One draw of sign-off's DRC takes about 4 minutes at four threads, most of
it in single-threaded steps. The first 12 draws of release 3.0's table
measured the machine (15 cores) at each setting, with nothing else
running; the table keeps each draw's threads, draws in flight and time
(``scripts/drc_rate.py``):

=======  ==========  =====  =======  =======
Threads  In flight   Draws  Mean s   Draws/h
=======  ==========  =====  =======  =======
4        1           1      250      14.4
4        3           3      238      45.4
8        1           1      136      26.5
8        3           3      179      60.2
12       1           1      100      36.0
12       3           3      171      63.2
=======  ==========  =====  =======  =======

Three draws at once of four to eight threads use the machine nearly as
well as three of twelve. Beside the layout and sign-off runs of this run,
two draws of four threads at once on release 3.0's layout took 421 s each
(17.1 an hour). With the machine left to the draws, two draws of three
threads on release 3.0's layout and three on the derivative's, 15 threads
in all, took 564 and 545 s (12.8 and 19.8 an hour, 32.6 in all), and the
derivative's alone, three draws of five threads, took 350 s (30.9 an
hour). A derivative draw takes about 1.5 times as long as one of release
3.0 at the same setting, and the machine gave about 31 to 33 draws an
hour in either split, half of the quiet measurement's 60; the cause was
not traced.

6.2 Windows against the model
-----------------------------

The model (``make drc_model``) weighs each window by the routed signal
segments that cross it, with a floor of 1% of the densest, and draws 1,000
campaigns of 36 windows a seed. Against the first draws of release 3.0's
table it predicts 36.0, 53.7, 64.0 and 70.9 windows after one to four
draws (drawn: 36, 55, 66 and 74) and 118.9 after 26 (drawn: 118). It gives
a median of 278 draws to check every window of release 3.0's layout, 211
to 393 between the 10th and 90th percentiles, and a median of 352 for the
derivative's final layout, 263 to 484. The campaign stops at run r24's
90th-percentile counts, 390 and 470.

At the commit that records them, release 3.0's table holds 56 draws (seeds up
to 56), covering 142 of 176 windows (model: 143.8, 138 to 149 between the 10th
and 90th percentiles), and the derivative's 54 draws (seeds up to 54),
covering 144 (model: 140.0, 134 to 146). Every draw passed, and every draw
read a GDS with its layout's release digest. In this run's first two hours
of draws, 28 draws of release 3.0 and 36 of the derivative finished, beside
the recording runs, metal-only trials and power runs. The draws go on, up
to 390 and 470, and the tables are committed as they grow.

6.3 The table check
-------------------

``make drc_check`` (a layout step of ``make signoff``) drew seeds 1, 23 and
40 of release 3.0's table again on the rebuilt layout, and seeds 1, 6 and
12 of the derivative's table (then 12 draws) on the derivative's build;
each gave the table's windows and verdict, and the check failed, as it
must, on the windows still unchecked (42 and 77). Its case failed on each bad input: a draw report
failed on one rule (``DRC failure of the layout: seed 1, rule/M2.S.1 at
90.801,45.468, window 9,4``), a table with other windows for a seed, a
table of one draw, and a GDS with one point moved, which the campaign
refused before drawing:

::

    drc_coverage: refused: .../case/gds/6_final.gds has digest 7afeb2c6..., runs/r22_release_3_0.digest names ef2d3f84...

7 Four-state check on the routed netlists, and CI
=================================================

``make xcheck_routed`` runs the four-state check on each layout's routed
netlist, and passed on both. Its case, the routed netlist with the lock
register's input tied to its own output, failed with ``power-up: sd_lock
is X``.

The test command of the README, run by CI on a clean clone of commit
28096a9 with an empty home folder, kept its 12 steps and passed in 555 s
(834 s on an earlier commit while both DRC campaigns ran).

8 Superseded and failed runs
============================

* The first derivative layout (commit 0800566): its first run at 1.2 GHz
  failed the record check against run r24's figures (cell power, excepted
  endpoints, wire length), and its recording runs then passed at both
  grades (29 passed each), with skew integrator A under its floor
  (section 3).
* The first trial on the first layout, decode rebuilt from spares: passed
  at both grades, 29 spares.
* Ten DRC draws on the first layout, all passing, 95 of 176 windows; the
  table was dropped with the layout.
* A first ``drc_check`` of release 3.0 ran while a sign-off run rebuilt
  the same layout stages and stopped in the clock tree stage; it was run
  again after the rebuild, whose layout equals run r22's digests.
* ``drc_check_case`` failed once on its failed-report case because the
  check reported a failed draw drawn again only as a difference from the
  table; the check now lists such a draw's rule, place and window.

9 Not checked
=============

* DRC windows that no passing draw has reached (section 6).
* The release run on a clean checkout.
* Sign-off does not judge the endpoint groups. From this run ``make
  group_floors``, a layout step of ``make signoff``, holds each group's
  worst setup at 833 ps to ``signoff/group_floors.txt``; it passed on both
  layouts and failed on its case (skew integrator A raised to +60 ps). The
  first layout's miss was found by reading the path classes by hand.
