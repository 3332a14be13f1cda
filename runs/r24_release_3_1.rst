.. ==========================================================================
.. r24_release_3_1.rst : sign-off of release 3.1, four configurations
.. ==========================================================================

=============================================================
Run r24: sign-off of release 3.1 in four configurations
=============================================================

Run r24 signs off release 3.1: release 3.0's layout with eight 256x64
SRAMs, rebuilt unchanged, and the derivative with four 256x128 SRAMs, each
at 1.1 GHz and 1.2 GHz. It has four parts: the derivative's final layout,
a recording run on a clean checkout that wrote the figures of all four
configurations into ``runs/signoff.csv``, the reports and the metal-only
trial on the recording run's layouts, and the release run on the release
commit.

1 The derivative's final layout
===============================

The first recording run (commit aba3de2) gave SIGNOFF PASS for both of
release 3.0's configurations, and SIGNOFF FAIL for the derivative at 1.1
GHz on one check:

::

    ERROR rtl          0 of 1 items passed, 111 s
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

Sign-off's RTL check read the write buffer's data array, an unpacked array
whose eight halves are written by eight leaf-gated clocks, as one memory,
and could not map it to registers. The same read of the store's arrays left
no memory once each half had a register of its own inside its generate
block and the control and forwarding arrays were packed (commit 06be8b3).
The function is unchanged: the main bench passed 12 of 12 runs and the
store bench 6 of 6 on the new RTL.

The new netlist places differently, so the derivative was routed again
with the settings of run r23. Its worst setup at SS at 833 ps is +17.7 ps
(run r23's layout: +10.8 ps) and its hold at FF +13.4 ps. One further
attempt held the detector's term registers through the repair after global
routing at the register to register class's figure, because the worst
path of that class had moved to ``u_detector.term_b_q`` (+17.7 ps against
release 3.0's class figure of +18.6 ps). It moved the class's worst path to
the joint sum at +13.8 ps and lowered the skew integrator B group from
+40.7 to +31.8 ps, so it was not kept. The layout of the first setting is
the release layout: final DEF 31536fb3..., GDS 4cba18d8... with dates set
to zero (``runs/r24_release_3_1_sram128.digest``), and a rebuild gave the
same digests.

2 Recording run
===============

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean checkout of
aba3de2 recorded release 3.0's two configurations, and ``make
signoff-variant VARIANT=sram128 SIGNOFF_FLAGS=--record`` on the same
checkout brought to 06be8b3 recorded the derivative's two; no file that
release 3.0's layout or sign-off reads changed between the two commits.
Release 3.0's part took 67.4 minutes with the unit proofs (15 of 15 in
110 s), and the derivative's 37.5 minutes. The layout steps of that run
were the digest check, and on the derivative the router's whole-die check
with its case; the DRC draws were left to the release run.

::

    SIGNOFF PASS recanati_tr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS recanati_tr_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS recanati_tr_sram128: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS recanati_tr_sram128_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every own check of each configuration passed, 16 steps each: the whole
sign-off run, the clock, path, final-figure and spare reports, the
four-state checks on the RTL and on the netlist with their bad case, the
scan shift through all eight chains with its bad cases, power with its
three figures, the abstract check's bad case, the pin check with its
moved-pin case, and the gating, reader mode and store benches on the
routed netlist with their bad case. Release 3.0's rebuilt layout equals run
r22's digests, and the derivative's equals its own.

3 Derivative against release 3.0
================================

3.1 Power by unit and class
---------------------------

The standard-cell power of the full-load window by unit is given in the
following tables for release 3.0 (run r22's layout) and the derivative, in
mW, with zero delays and with the layout's delays at TT, from the power
check (``make power`` and ``make power_timed``) on each layout's DEF and
TT parasitics. Release 3.0's figures are those of run r22, whose layout
run r24 rebuilt unchanged. The row other holds u_read_ctrl, u_store,
u_regcore, u_regport, the logic that reaches only output ports and the
spare cells.

=============  ========  ========  ========  ========
Unit           833 ps zero delay   833 ps with delays
-------------  ------------------  ------------------
\              3.0       3.1 der.  3.0       3.1 der.
=============  ========  ========  ========  ========
u_read_b       2.659     2.646     2.972     2.941
u_read_a       2.531     2.514     2.792     2.794
u_detector     0.876     0.891     1.097     1.094
u_loop         0.796     0.773     1.061     1.044
u_joint        0.365     0.294     0.484     0.419
u_clocks       0.310     0.266     0.310     0.266
clock root     0.159     0.271     0.159     0.271
other          0.131     0.172     0.131     0.172
total          7.827     7.826     9.007     9.003
=============  ========  ========  ========  ========

=============  ========  ========  ========  ========
Unit           909 ps zero delay   909 ps with delays
-------------  ------------------  ------------------
\              3.0       3.1 der.  3.0       3.1 der.
=============  ========  ========  ========  ========
u_read_b       2.435     2.423     2.721     2.694
u_read_a       2.325     2.309     2.565     2.568
u_detector     0.803     0.816     1.005     1.003
u_loop         0.728     0.707     0.973     0.957
u_joint        0.334     0.269     0.443     0.383
u_clocks       0.284     0.244     0.284     0.244
clock root     0.146     0.250     0.146     0.250
other          0.122     0.158     0.122     0.159
total          7.176     7.177     8.258     8.257
=============  ========  ========  ========  ========

The same windows by class are given in the following table, in mW.

=============  ======  ======  ======  ======  ======  ======  ======  ======
Class          833 ps zero     833 ps delays   909 ps zero     909 ps delays
-------------  --------------  --------------  --------------  --------------
\              3.0     der.    3.0     der.    3.0     der.    3.0     der.
=============  ======  ======  ======  ======  ======  ======  ======  ======
clock tree     1.477   1.493   1.477   1.493   1.354   1.369   1.354   1.369
reg clock      1.983   1.982   1.982   1.981   1.817   1.816   1.816   1.815
reg data       0.980   0.947   1.071   1.036   0.899   0.868   0.982   0.950
logic          3.386   3.404   4.476   4.493   3.106   3.124   4.106   4.123
total          7.827   7.826   9.007   9.003   7.176   7.177   8.258   8.257
=============  ======  ======  ======  ======  ======  ======  ======  ======

Full load is 7.826 against 7.827 mW at 833 ps and 7.177 against 7.176 mW
at 909 ps, and 9.003 against 9.007 mW with delays. The write buffer's 556
registers sit under the store root gate and their own leaf gates, so in
the bench's windows the store draws 0.044 mW against release 3.0's 0.026
mW. The clock root's own buffers draw 0.112 mW more, in a tree of 316
buffers against 239, and the readers, the joint unit and the root gates
draw about as much less.

3.2 Ratios, registers and cells
-------------------------------

The other power and size figures are given in the following table.

==========================================  ==============  ==============
Figure                                      3.0 (r22)       3.1 derivative
==========================================  ==============  ==============
single / full, 833 ps, zero delay           60.2%           60.8%
single / full, 909 ps, zero delay           60.3%           60.9%
single / full, 833 ps, with delays          58.7%           59.2%
idle / full, 833 ps and 909 ps              4.7%, 4.8%      6.7%, 6.8%
registers, layout netlist (spare flops)     2,055 (93)      2,617 (86)
cells synthesized (sign-off)                17,672          20,739
cells placed (final figures)                20,269          24,272
cell area (final figures)                   2,837 um2       3,379 um2
SLVT share                                  14.6%           16.3%
static IR drop, 1.2 GHz configuration       0.66%           0.84%
static IR drop, 1.1 GHz configuration       0.60%           0.77%
==========================================  ==============  ==============

The idle window draws 0.522 against 0.369 mW at 833 ps, 0.116 mW of it in
the clock tree that stays on in idle, so the idle ratio rose by 2.0 points,
within the 15% limit. The
drop analysis takes each 256x128 macro at 6.0 and 6.6 mW and each 256x64
at 3.0 and 3.3 mW, so the SRAMs' share of the current is the same.

3.3 Setup and hold by path class and endpoint group
---------------------------------------------------

The worst setup slack at SS at 833 ps and the worst hold slack at FF of
each path class and endpoint group are given in the following table, in
ps, from sign-off's timing (``scripts/path_classes.py``). The floors are
those of release 3.0 (run r18 less 4 ps) for every group whose logic the
derivative does not change, and +10 ps for the store and the register
port's core side.

===========================  ==========  ==========  ==========  ==========  ============
Class or endpoint group      3.0 setup   der. setup  3.0 hold    der. hold   floor
===========================  ==========  ==========  ==========  ==========  ============
register to register         +21.5       +17.7       +14.7       +13.9       none
input to register            +17.9       +18.5       +14.9       +13.4       +10.4
register to output           +77.8       +67.8       +39.7       +51.6       none
into SRAM                    +148.7      +72.6       +71.8       +20.1       +10
out of SRAM                  none        +284.3      none        +128.4      none
clock crossing               +166.3      +40.3       none        none        +10 (store)
clock gate enable            +149.6      +110.8      +71.0       +51.8       none
skew integrator B            +34.6       +40.7       +19.7       +14.6       +23.0
skew integrator A            +39.2       +47.9       +24.7       +19.1       +34.7
lock window compare          +82.0       +67.0       +19.9       +23.4       +42.3
loop integrator and NCO      +62.0       +43.2       +19.9       +17.3       +31.8
interpolator products        +21.5       +34.8       +15.1       +16.1       +10
interpolator sums            +26.4       +29.0       +15.6       +16.2       +10
equalizer products           +26.2       +29.1       +15.1       +14.0       +10
equalizer sums               +26.0       +18.1       +14.8       +13.9       +10
ADC input registers          +17.9       +18.5       +15.4       +13.4       +10.4
store                        none        +40.3       none        +14.9       +10
register port core side      +140.4      +118.9      +19.0       +15.7       +10
===========================  ==========  ==========  ==========  ==========  ============

Every endpoint group meets its floor; the closest is the ADC input group,
+18.5 against +10.4 ps. The register to register class reads +17.7 ps on
``u_detector.term_b_q[0][10]``, 0.9 ps under release 3.0's class figure of
+18.6 ps. That class is not an endpoint group, its path is the detector's
(unchanged logic, moved by the new placement), and holding it at the repair
lowered other groups (section 1). The paths into the SRAMs are the new
store's address and write-back data multiplexers, and the crossing class's
worst path ends on the store's forwarding register, whose compare reads the
held address from clk_cfg; both are the store's new logic. The worst hold
at FF is +13.4 ps on ``u_read_b.adc_q[5]``. At 909 ps the worst setup is
+93.7 ps.

3.4 Clock tree
--------------

The clock tree is given in the following table. The buffers are those
between the clock ports and the register and SRAM clock pins, clock gates
excluded, counted on the routed netlist.

=============================  =========  ==============
Figure                         3.0 (r22)  3.1 derivative
=============================  =========  ==============
clock buffers                  239        316
clock gates                    34         42
clk_core register sinks        1,845      2,414
insertion, mean at SS (ps)     272.6      280.7
register skew at SS (ps)       36.9       121.8
SRAMs ahead of the mean (ps)   68 to 91   64 to 88
clock tree power, 833 ps (mW)  1.477      1.493
=============================  =========  ==============

The SRAMs are clocked ahead of the registers on purpose (Recanati-TR
specification, section 10.4), on this layout by 64 to 88 ps at SS. The
write buffer's control and forwarding registers are clocked by the store
root gate, the net that the flow moves up the tree for the SRAMs, so they
arrive as early as the SRAMs and set the register skew of 121.8 ps. Their
paths keep +40.3 ps of setup and +14.9 ps of hold, and the port registers stay within 13.8 ps of
the mean arrival (limit 41.7 ps), so the port budgets are unchanged. The
mean insertion delays at SS, TT and FF are 280.7, 201.6 and 156.8 ps for
clk_core and 170.3, 123.9 and 97.3 ps for clk_cfg (Recanati-TR integration
notes, section 12).

3.5 Spares
----------

The spare islands of both layouts are given in the following table.

=====================================================  ===============  ===============
Figure                                                 3.0 (r22)        3.1 derivative
=====================================================  ===============  ===============
islands: control, other, channel                       15, 16, 8        12, 17, 8
spare cells                                            726              662
farthest standard cell from an island                  17.5 um          17.5 um
=====================================================  ===============  ===============

The plan of release 2.1 was applied on the derivative's placement. Its two
pin channels are 84 um deep and take four islands each, by the rule of one
island for every 21 um of depth, and the grid over the control registers
gave 12 control islands, which left no control register farther than the
floorplan check's limit. The spare leakage is 5.98 uW at SS.

4 Metal-only trial on the derivative's base
===========================================

``make VARIANT=sram128 metal ECO=metal_trial`` compared the derivative's
rebuilt base with ``runs/r24_release_3_1_sram128.digest`` (DEF and GDS
equal) and made the trial change of run r22 on it, a two-bit count of lock
acquisitions in STATUS bits 9 and 8. The change took 32 spares (3 flops, 5
INVx2, 11 NAND2, 9 NOR2, 3 AOI22 and 1 OAI22) in islands c03, c04, c05,
c10, c12, p01 and p03, touched 91 nets, of which 22 kept their wires and
gained pins and 69 were routed again whole, and added, removed, moved or
resized no cell. The comparison proved all 8 changed inputs equal to the
target. ``make VARIANT=sram128 metal-check ECO=metal_trial`` passed the
frozen, equivalence, routing, DRC and electrical checks at both grades and
the scan shift through every chain, and the slack check at 909 ps (+57.3 ps
of setup, +13.5 ps of hold). At 833 ps the slack check failed:

::

    fail setup/func/SS: -0.018668 ns (at least 0), u_regport.held_addr[11]$_DFF_P_/QN
    to spare_c04_dff0/D; 2 of 5634 endpoints miss, by 0.03179 ns in all

The two endpoints are the new count's flops (``gain_held[0]`` and
``gain_held[1]``). Their clear is a write of STATUS with bit 8 set, so the
path starts at the held address on the clk_cfg side and is bounded by one
clk_core period, as every held request word is. On release 3.0's base the
netlist comparison found the STATUS write decode among the released nets
and took it from the layout, and the clear cost two spare gates. On the
derivative's netlist no released net matched the clear term, so the stage
built the decode again from the held address bits, ten spare gates deep,
spread between the pin channel of the west SRAM pair (p01, p03) and the
loop registers in the strip (c03 to c05). The spare flops also hang on a
loop leaf that arrives 81 ps after their partners' mean at SS. The stage's
own timing had flagged both cones with "register stage needed" (-74.1 ps at
SS at 833 ps, an estimate). The same change on the first derivative layout
of run r23 failed by 30.1 ps on the same path.

No fix was tried, because the trial change set is held equal to run r22's
so that the two bases can be compared. A change of this kind on the
derivative needs a register stage on the clear, which the plan allows for
a loop-control cone, or a stage that builds the clear from a released
decode term.

The capacity of the islands within 20 um of the control logic against a
change of the release 1.1 kind was estimated on run r23's layout at 1.69
times in the patched form and 1.46 times in the rebuilt form (release 3.0:
1.95 and 1.87; Recanati-TR floorplan notes, section 6.5); run r24's layout
has three control islands fewer. The trial's changed metal was checked by
the DRC draw of metal-check's 1.1 GHz run only; no further draws were made
on it.

5 Checks of both layouts
========================

5.1 Extra benches on the routed netlists
----------------------------------------

``make netlist_benches`` runs the gating bench (6 runs), the reader mode
bench (5 runs) and the store bench (6 runs) on a layout's routed netlist at
the grade's period, with the kit's cell models, and fails on any run
without BENCH PASS. In the recording run all 17 runs passed on release
3.0's netlist and on the derivative's, at 909 and at 833 ps, and the bad
input, a netlist whose reader B root gate is forced open, failed the
gating bench with ``reader B root gate passed an edge that it must hold``
on each layout at each grade. On release 3.0's layout the store bench runs
with ``+sram_width=64``, so that its second_write_waits run expects no wait.

5.2 DRC windows
---------------

Sign-off's DRC runs the flow's deck on 36 of the die's 176 windows of 10 um
for each seed and draws the windows by their signal wires, with a floor of
about 1% of the densest window. ``make drc_coverage`` runs the committed
seeds and further ones and records, from each draw's own cut files and
report, which windows a passing draw checked. Every draw passed. The
coverage reached by the draws made beside the recording and release runs,
whose covering seeds stand in ``runs/drc_seeds_r22.txt`` and
``runs/drc_seeds_r24.txt``, is given in the following table.

=====================  =====================  =======  =======================
Layout                 Seeds                  Draws    Windows checked, of 176
=====================  =====================  =======  =======================
release 3.0 (run r22)  1 to 14                14       99
derivative (run r24)   1 to 9                 9        96
=====================  =====================  =======  =======================

The windows left are those over the SRAMs and along the edges, with few or
no signal wires. A model of the draw's weighting on the wire counts of
release 3.0's DEF, checked against the first four draws (36, 54, 65 and 72
windows predicted, 36, 55, 66 and 74 drawn), gives a median of about 260
draws to check every window, 180 to 390 between the 10th and 90th
percentiles, and about 320 for the derivative's, at about 6 minutes a
draw with four threads. That is a limit of sign-off's sampling for this
purpose, so both rows stand in the pending list with their figures, and the
router's check of every routed shape of each whole die stands in for the
windows no draw reached: its report holds no marker and its metrics count
no violation on either layout (``make route_drc``), and a report with one
spacing marker fails it. The router checks the technology's routing rules
only, not the deck's cell, well and latch-up rules, which the kit's cells
and the taps set.

6 Unit proofs against release 3.0
=================================

``make equiv_units`` synthesizes the derivative with every unit kept with
its own ports and proves each unit that the derivative does not change
equal to its form at 2c28c66, the release 3.0 commit. The register port's
core side and the clock control are proven equal with the new term held at
0, the head's release 3.0 design list equal to 2c28c66's RTL as a whole,
and the derivative's flat netlist equal to its own RTL. All 15 proofs
passed in the recording run (110 s). A copy with one operator of the joint sum changed
fails two of them, the joint unit and the release 3.0 top. The new store,
its SRAM wrapper, the top's two new nets and the new terms of the store
root gate and the register port's wait are changed units, and rest on the
benches, the RTL assertions and the four-state check.

7 Release run
=============

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a clean checkout of
the release commit 88a9cb7, into an empty build folder, took 87.0 minutes
and gave:

::

    SIGNOFF PASS recanati_tr: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS recanati_tr_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS recanati_tr_sram128: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS recanati_tr_sram128_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    recanati_tr_layout drc_coverage FAIL 870 s
    recanati_tr_sram128_layout drc_coverage FAIL 746 s
    units equiv_units pass 71 s

The record check compared 24 of 24 and 25 of 25 figures with the
recording run in each grade, and every own check of each configuration
passed, 16 steps each. Release 3.0's rebuilt layout equals run r22's
digests (final DEF bcb3ce7d...), and the derivative's equals its own
(31536fb3...). The router's whole-die check passed on both layouts, and
the unit proofs passed 15 of 15. The DRC coverage step ran the first three
committed seeds on each layout, which checked 66 and 70 of the 176
windows, and failed as it must while windows stay unchecked; its bad cases
passed. Both coverage rows stand in the pending list. The hand-off views
of both layouts, each with a manifest naming run r24 and commit 88a9cb7,
were built in ``build/recanati_tr/views`` and
``build/recanati_tr_sram128/views``.

The four-state check, both of its benches, was also run by hand on the
routed netlist of each layout (``scripts/xcheck.sh --netlist`` with the
layout's design list) and passed; the make target runs it on the
synthesized netlist.

8 Not checked
=============

* The derivative's new store, the top's two new nets and the new terms of
  the store root gate and the register port rest on the benches, the RTL
  assertions and the four-state check; the unit proofs cover the units
  that the derivative does not change.
* DRC windows that no draw reached (section 5.2). The router's check that
  stands in knows the routing rules only.
* LVS without device extraction, one seed for each layout, hold measured on
  the block alone, SRAMs typical-only with estimated power, as in release
  3.0.
* The trial change on the derivative's base was judged by metal-check and
  the scan shift only, and its changed metal by one DRC draw.
* The register to register class of the derivative lies 0.9 ps under
  release 3.0's class figure (section 3.3); one attempt to hold it was not
  kept.
