.. ==========================================================================
.. r22_release_3_0.rst : sign-off of release 3.0 in both grades
.. ==========================================================================

==================================================
Run r22: sign-off of release 3.0 in both grades
==================================================

Run r22 signs the revision's layout off in both grades. The layout is that
of commit fb80178 (the carry-save reader, the clock tree, threshold
recovery and loop-control path-limit steps, and the spare plan of run r21);
the commits after it change documents, run records and the trial change
set only, so the flow builds the same final DEF at every one of them. Run
r22 has three parts: a recording run on a clean checkout, which wrote the
figures of both configurations into ``runs/signoff.csv``; the power, trial
and layout reports on the recording run's build; and the release run on
the release commit, which compares them.

1 Recording run
===============

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean checkout of
commit 7fc3d4b, into an empty build folder, took 26.0 minutes and gave:

::

    SIGNOFF PASS recanati_tr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS recanati_tr_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every own check of both grades passed, 14 steps each: the whole sign-off
run, the clock report, path report, final figures, spare report, the
four-state checks on the RTL and on the netlist with their bad case, scan
shift through all eight chains with its bad cases, power with its three
figures, the abstract check's bad case, and the pin check with its moved-pin
case. The final DEF is SHA-256 bcb3ce7d..., equal to that of the build of
commit fb80178 in run r21. ``runs/r22_release_3_0.digest`` holds the DEF
digest and the GDS digest with the GDS dates set to zero, as the base of
later metal-only changes, and ``make metal`` now checks the rebuilt base
against it.

The sign-off goal on the 1.2 GHz grade's cell power (``power_mw`` less
``macro_power_mw``) is at most 8.226 mW: the 1.1 GHz grade's figure of
release 2.2 in the same check, 33.2576 less 25.0312 mW in run r18's
record. Run r22 gave 7.6525 mW (35.0837 less 27.4312 mW).

2 Figures against the targets
=============================

The figures of the recording run against the targets of release 3.0 are
given in the following table, one column for each grade. The layout is one
for both grades, so a figure that does not depend on the clock is the same
in both columns.

==============================================  ==================  ==================  ==================
Figure                                          Limit               1.1 GHz grade       1.2 GHz grade
==============================================  ==================  ==================  ==================
Sign-off, both modes, SS, TT and FF             SIGNOFF PASS        SIGNOFF PASS        SIGNOFF PASS
Full load, standard cells, TT, power check      8.416 mW (833 ps)   7.176 mW            7.827 mW
Full load with the layout's delays, TT          9.342 mW (833 ps)   8.258 mW            9.007 mW
Sign-off cell power (goal, 1.2 GHz)             8.226 mW            -                   7.652 mW
Setup slack, SS                                 +10 ps              +93.9 ps            +17.9 ps
Hold slack, FF                                  +10 ps              +14.7 ps            +14.7 ps
Loop-control groups, SS (section 4)             r18 less 4 ps       met                 met
Changed reader stages, SS                       +10 ps              +97.5 ps or more    +21.5 ps or more
Static IR drop, worst rail                      3%                  0.60% (3 mW SRAM)   0.66% (3.3 mW)
DRC, LVS, routing                               clean               clean               clean
SLVT share                                      32%                 14.6%               14.6%
Idle power / full load, standard cells, TT      15%                 4.8%                4.7%
Single reader / full load, standard cells, TT   62%                 60.3%               60.2%
Samples per cycle, loop latency                 2.0, 16 cycles      2.0, 15             2.0, 15
Die area                                        16,000 to 16,002    16,001 um2          16,001 um2
Cells, synthesized and placed                   36,000              17,672 and 20,269   17,672 and 20,269
Line and branch coverage                        90%                 100.0% and 100.0%   100.0% and 100.0%
Mutants, all and control, main bench            26 of 30, 14 of 20  29 of 30, 17 of 20  29 of 30, 17 of 20
==============================================  ==================  ==================  ==================

The full-load limit of 8.416 mW and the limit with delays (the reference's
figure at 909 ps, 9.342 mW) are the 1.2 GHz grade's targets at 833 ps; at
909 ps the target is a figure below 8.416 mW, and 7.176 mW is. The power
figures come from the project's power check (``make power`` in sign-off,
``make power_timed`` on the same build) at TT over the bench's windows;
SRAM power stays out of them. The mutant figures by the main bench alone
are those that bind at a release; with the reader mode bench beside it the
recording run caught 30 of 30 and 19 of 20. The survivor of the control
set (mutant 95) inverts bit 0 of the reset value of ``u_read_a.sym3_q``,
a register that every read loads before it is used.

3 Before and after
==================

3.1 Power by unit and class
---------------------------

The standard-cell power of the full-load window by unit is given in the
following tables for run r18 (release 2.2), run r19 (the reference: the
folded RTL unchanged) and run r22, in mW, at both grades, with zero delays
and with the layout's delays at TT. All twelve columns come from the
power check of this revision (``make power`` and ``make power_timed``) on
each run's own DEF and TT parasitics; run r18's were run again with it, and
its full-load figures equal those of its record. The row other holds
u_read_ctrl, u_store, u_regcore, u_regport, the logic that reaches only
output ports and the spare cells.

=============  ======  ======  ======  ======  ======  ======
833 ps         r18     r19     r22     r18     r19     r22
               zero    zero    zero    delays  delays  delays
=============  ======  ======  ======  ======  ======  ======
u_read_b       3.477   3.476   2.659   3.750   3.762   2.972
u_read_a       3.171   3.135   2.531   3.492   3.428   2.792
u_detector     0.863   0.856   0.876   1.091   1.072   1.097
u_loop         0.699   0.701   0.796   0.949   0.920   1.061
u_joint        0.275   0.277   0.365   0.381   0.384   0.484
u_clocks       0.353   0.296   0.310   0.353   0.296   0.310
clock root     0.153   0.138   0.159   0.153   0.138   0.159
other          0.189   0.188   0.131   0.189   0.188   0.131
total          9.180   9.066   7.827   10.358  10.188  9.007
=============  ======  ======  ======  ======  ======  ======

=============  ======  ======  ======  ======  ======  ======
909 ps         r18     r19     r22     r18     r19     r22
               zero    zero    zero    delays  delays  delays
=============  ======  ======  ======  ======  ======  ======
u_read_b       3.184   3.184   2.435   3.434   3.446   2.721
u_read_a       2.911   2.877   2.325   3.206   3.148   2.565
u_detector     0.792   0.785   0.803   1.000   0.983   1.005
u_loop         0.639   0.642   0.728   0.870   0.843   0.973
u_joint        0.252   0.254   0.334   0.349   0.351   0.443
u_clocks       0.323   0.271   0.284   0.323   0.271   0.284
clock root     0.141   0.128   0.146   0.141   0.128   0.146
other          0.172   0.172   0.122   0.173   0.172   0.122
total          8.416   8.312   7.176   9.497   9.342   8.258
=============  ======  ======  ======  ======  ======  ======

The same windows by class are given in the following table, in mW.

=============  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
Class          833 ps zero delay       833 ps with delays      909 ps zero delay       909 ps with delays
-------------  ----------------------  ----------------------  ----------------------  ----------------------
\              r18     r19     r22     r18     r19     r22     r18     r19     r22     r18     r19     r22
=============  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
clock tree     2.035   1.968   1.477   2.035   1.968   1.477   1.865   1.805   1.354   1.865   1.805   1.354
reg clock      2.889   2.886   1.983   2.886   2.884   1.982   2.647   2.644   1.817   2.645   2.642   1.816
reg data       1.050   1.019   0.980   1.171   1.133   1.071   0.962   0.934   0.899   1.074   1.038   0.982
logic          3.207   3.193   3.386   4.266   4.203   4.476   2.941   2.929   3.106   3.913   3.856   4.106
total          9.180   9.066   7.827   10.358  10.188  9.007   8.416   8.312   7.176   9.497   9.342   8.258
=============  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======

Against the reference at 833 ps, full load fell by 1.239 mW with zero
delays (13.7%) and by 1.181 mW with delays; against run r18 by 1.353 mW
(14.7%) and 1.351 mW. The levers of run r19 were expected to give 1.7 mW
with zero delays and 1.35 mW with delays. The two readers gave 1.421 mW
(2.659 and 2.531 against 3.476 and 3.135): register clock pins 0.900 mW
and the clock tree below their gates 0.529 mW, while their logic stayed
within 0.07 mW. Logic elsewhere rose: u_joint by 0.088 mW, which now
holds the equalizer's final additions (its sums end the carry-save
reduction), and u_loop by 0.095 mW, of which 0.022 mW is the loop-control
path limit of commit fb80178 (run r21: 0.774 mW before it) and the rest the
loop's cones kept at their threshold voltage while threshold recovery
worked elsewhere. The glitch term, the rise from zero delay to delays, is
1.180 mW against the reference's 1.122 mW, so the carry-save cut let
0.058 mW more glitch power through, less than run r19 allowed for.

3.2 Ratios, registers and cells
-------------------------------

The other power and size figures are given in the following table.

==========================================  ==========  ==========  ==========
Figure                                      r18         r19         r22
==========================================  ==========  ==========  ==========
single / full, 833 ps, zero delay           59.4%       59.3%       60.2%
single / full, 909 ps, zero delay           59.4%       59.3%       60.3%
single / full, 833 ps, with delays          57.4%       57.5%       58.7%
idle / full, 833 ps and 909 ps              4.0%, 4.1%  3.9%, 3.9%  4.7%, 4.8%
registers, layout netlist (spare flops)     2,542 (87)  2,542 (87)  2,055 (93)
cells synthesized                           18,300      18,308      17,672
cells placed (final figures)                20,571      20,648      20,269
cell area (final figures)                   2,942 um2   2,952 um2   2,837 um2
SLVT share                                  20.9%       19.9%       14.6%
static IR drop, 1.2 GHz grade               0.93%       n/r         0.66%
static IR drop, 1.1 GHz grade               0.85%       n/r         0.60%
==========================================  ==========  ==========  ==========

n/r: not run on that layout. Synthesized cells are sign-off's count, and
for run r19, which had no sign-off, the synthesis log's (run r22's log
gives 17,680 where sign-off counts 17,672). Run r18's synthesized cells
are those of the patched RTL that its layout is proved against; its
placed cells are release 2.1's. The single-reader ratio rose by 0.8 points, as run r19
foresaw, because the saving lies in the readers, of which the
single-reader window clocks one.

3.3 Setup and hold by path class and endpoint group
---------------------------------------------------

The worst setup slack at SS at 833 ps and the worst hold slack at FF of
each path class and endpoint group are given in the following table, in
ps, from the sign-off timing of each run (``scripts/path_classes.py``).
The floor of a group whose logic the revision does not change is run r18's
setup slack less 4 ps; the changed reader stages have a floor of +10 ps.

===========================  =========  =========  =========  =========  =========  =========  ==========
Class or endpoint group      r18 setup  r19 setup  r22 setup  r18 hold   r19 hold   r22 hold   floor
===========================  =========  =========  =========  =========  =========  =========  ==========
register to register         +22.6      +24.1      +21.5      +11.8      +13.8      +14.7      +18.6
input to register            +14.4      +22.2      +17.9      +12.1      +8.4       +14.9      +10.4
register to output           +89.7      +81.4      +77.8      +44.9      +48.4      +39.7      none
into SRAM                    +87.4      +146.3     +148.7     +65.6      +57.8      +71.8      +83.4
out of SRAM                  +142.7     +105.0     none       none       none       none       none
clock crossing               +141.2     +199.2     +166.3     none       none       none       +137.2
clock gate enable            +176.3     +142.0     +149.6     +76.1      +74.7      +71.0      none
skew integrator B            +27.0      +33.4      +34.6      +18.6      +20.8      +19.7      +23.0
skew integrator A            +38.7      +31.8      +39.2      +17.3      +20.9      +24.7      +34.7
lock window compare          +46.3      +36.7      +82.0      +15.4      +16.9      +19.9      +42.3
loop integrator and NCO      +35.8      +45.4      +62.0      +15.4      +14.6      +19.9      +31.8
interpolator products        +31.7      +29.7      +21.5      +14.1      +16.0      +15.1      +10
interpolator sums            +30.9      +32.0      +26.4      +14.6      +15.4      +15.6      +10
equalizer products           +29.7      +24.1      +26.2      +11.9      +14.5      +15.1      +10
equalizer sums               +22.6      +26.6      +26.0      +15.2      +15.5      +14.8      +10
ADC input registers          +14.4      +22.2      +17.9      +17.0      +14.8      +15.4      +10.4
register port core side      +80.6      +199.2     +140.4     +14.8      +13.8      +19.0      +76.6
===========================  =========  =========  =========  =========  =========  =========  ==========

Every endpoint group meets its floor. The register to register class
(+21.5 ps) lies above its r18-less-4 figure too, and ends on the
interpolator's carry-save vectors, a changed stage. The classes are read
from the worst path at each endpoint, and at SS no endpoint's worst setup
path starts at an SRAM, so the out-of-SRAM class shows none there: every
SRAM read path has more slack than the worst path into the same register.
At FF the class reads +300.4 ps of setup. The register to output class (+77.8 ps) and the
clock gate enable class have no floor, as their logic is neither a loop
group nor changed. At 909 ps the worst setup slack is +93.9 ps, on the
same ADC input path (``adc_a_data[4]`` into ``u_read_a.adc_q[4]``).

The worst hold at FF is +14.7 ps on ``u_loop.skew_a[9]``; the worst at a
port is +14.9 ps from ``fmt_read_gate`` into ``u_read_ctrl.rg``, and the
formatter inputs into ``u_store.set_q`` that held +8.4 ps in the reference
keep at least the input class's +14.9 ps. The ADC inputs keep +15.4 ps.

3.4 Clock tree
--------------

The clock tree at SS is given in the following table. The buffers are
those between the clock ports and the register and SRAM clock pins, clock
gates excluded, counted on the power check's netlist.

=============================  =========  =========  =========
Figure                         r18        r19        r22
=============================  =========  =========  =========
clock buffers                  240        211        239
clock gates                    34         34         34
clk_core sinks                 2,341      2,341      1,845
insertion, mean at SS (ps)     243.9      224.1      272.6
skew at SS (ps)                20.5       18.4       36.9
clock tree power, 833 ps (mW)  2.035      1.968      1.477
=============================  =========  =========  =========

The tree draws 0.491 mW less than the reference's. It holds more buffers,
but smaller ones: 127 BUFx8, 63 BUFx6f, 30 BUFx4 and 15 BUFx2 against the
reference's 77 BUFx8, 61 BUFx12f and 35 BUFx16f, with the gates at the
centre of their registers. Insertion grew by 48.5 ps and skew to 36.9 ps.
Sign-off's clock check holds the port registers within 15.1 ps of the
mean arrival (limit 41.7 ps at 833 ps), so the port budgets are unchanged,
but the SoC balances clk_core to a later arrival (Recanati-TR integration
notes, section 4.1).

3.5 Spares
----------

=====================================================  ===============  ===============
Figure                                                 r14              r22
=====================================================  ===============  ===============
islands: control, other, channel                       13, 16, 8        15, 16, 8
spare cells                                            674              726
farthest standard cell from an island                  17.3 um          17.5 um
farthest loop, detector or register port register      10.5 um          11.0 um
from a control island
=====================================================  ===============  ===============

Run r14 placed the islands of release 2.1, which release 2.2 kept. The plan
of release 2.1 (Recanati-TR floorplan notes, section 5) was
applied again with one rule added: where a register of the loop, detector
or register port lies farther than 12 um from every control island after
the grid, one more control island is placed at it. The control registers
of this placement spread over 27.7 to 141.9 um in x, against 42.1 to
74.2 um in run r14, so the grid alone left some of them beyond the
floorplan check's 14 um, and the floorplan fault's clean run failed on the
first layout of the revision (run r21). The grid gave 12 control islands
on this placement and the rule added three (c13 to c15, in the pin channel
between the prior and tap SRAMs, where loop registers were placed), so the
layout holds 39 islands of the plan's mix, two more than release 2.1's 37.
The spare leakage is 6.50 uW at SS, 0.66 uW at TT and 0.35 uW at FF.

4 Metal-only trial on the release base
======================================

``make metal ECO=metal_trial`` on the recording run's build first compared
the rebuilt base with ``runs/r22_release_3_0.digest`` (DEF and GDS equal)
and made the trial change: a two-bit count of lock acquisitions in STATUS
bits 9 and 8. It took 21 spares (3 flops, in islands c05, c07, c08, c09 and
c15, the farthest 40.1 um from the logic it joins), touched 46 nets (13 of
them kept their wires and gained pins) and added, removed, moved or
resized no cell; the comparison of the changed layout with the target
proved all 8 changed inputs equal. The three flops took the loop leaf
``clk_loop_leaf_1`` (arrivals within 7.6 ps of their partners' mean at SS)
and joined chain 5. ``make metal-check ECO=metal_trial`` then passed the
frozen, equivalence, routing, DRC, slack and electrical checks at both
grades and the scan shift through every chain. Sign-off's slack check read
the changed layout at +17.9 ps of setup at SS at 833 ps (+93.9 ps at 909
ps), as the base, and +14.5 ps of hold at FF. The stage's own timing, an
estimate, gave the change's paths at least +54.2 ps of setup at 833 ps and
SS and +18.3 ps of hold at FF, and read the whole design at -4.1 ps at SS
at 833 ps, 22 ps below sign-off, as it did on run r21's base; sign-off's
figure is the one that judges the change.

The capacity of the spares is given in the following table, from the
spare inventory of the release layout (``make spare_inventory``) and of the
changed one, against the release 1.1 change mapped onto the spare types
(Recanati-TR floorplan notes, section 5.3).

===============================  =======  ===  ===  ====  ===  ===  ===  ===  =====
Set                              Islands  INV  BUF  NAND  NOR  AOI  OAI  XOR  Flops
===============================  =======  ===  ===  ====  ===  ===  ===  ===  =====
control islands                  15       45   15   90    105  15   30   15   45
within 20 um of that logic       25       65   25   110   125  25   40   25   65
all islands                      39       93   39   138   153  39   54   39   93
after the trial, within 20 um    25       61   25   105   120  21   40   25   62
release 1.1 change, patched      -        22   0    53    64   11   17   5    10
release 1.1 change, rebuilt      -        24   0    55    67   13   19   5    10
===============================  =======  ===  ===  ====  ===  ===  ===  ===  =====

Scaled by the type counts, the islands within 20 um carry about 1.95
times a change of the release 1.1 kind in the patched form (bound by the
NOR2) and 1.87 times in the rebuilt form (NOR2), against 1.45 and 1.23 in
release 2.1; the control islands alone about 1.36 and 1.15 times (AOI22).
After the trial the islands within 20 um still carry 1.88 and 1.62 times.
These factors are estimates.

5 Release run
=============

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a clean checkout of
the release commit 2c28c66, into an empty build folder, took 22.2 minutes
and gave:

::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS recanati_tr: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS recanati_tr_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every own check of both grades passed, the same 14 steps each as in the
recording run. With the release bars the mutants were counted by the main
bench alone, 29 of 30 and 17 of 20 at both grades, and line and branch
coverage were 100.0%. The final DEF (bcb3ce7d...) and the GDS with its
dates zeroed equal the digests of ``runs/r22_release_3_0.digest``, and the
views' manifest names run r22 and commit 2c28c66. The record of the
1.2 GHz grade has one item more than the 1.1 GHz grade's, its cell power.

The reader mode bench runs on the RTL only in sign-off. Its five runs were
also run once by hand, outside make, on the routed netlist of this layout
(the views' simulation netlist with the power check's cell and SRAM
models, zero delays, four states) in the team simulator, with seed 1 at
833 ps and at 909 ps: all ten passed, and tap_range gave 2,656 valid
lanes (166 a set) and a largest magnitude of z of 106 at 833 ps and 96 at
909 ps, the figures that the Recanati-TR verification notes, section 8,
give for the RTL. A
copy of the netlist in which the data input of one of reader B's
equalizer vector flops (``eq_product_vectors_q[0][12]``) was tied to the
flop's own output failed tap_range with 11,959 failures. This run is not
a make target and is not repeated by sign-off.

6 Not checked
=============

LVS traced metal and vias to the cells' pins without device extraction,
and the SRAMs are black boxes with typical-only timing and estimated power,
as in release 2.2. The DRC of sign-off ran on 36 of the die's 176 windows;
the other windows of this new layout were not checked by the deck. The
layout was built with one seed, and hold is measured on the block alone.
The delay-annotated power runs start every register at 0, use late delays
only, and filter pulses shorter than a path's delay (run r19, section 6).
The reader's equivalence with release 2.2's reader was not proven (run
r20), so the reader rests on the benches. The extra benches run on RTL
only in sign-off; the reader mode bench ran once by hand on the routed
netlist (section 5), the gating bench did not.
