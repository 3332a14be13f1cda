.. ==========================================================================
.. r23_derivative_trials.rst : SRAM arrangements of the four-SRAM derivative
.. ==========================================================================

=================================================================
Run r23: SRAM arrangements of the four-SRAM derivative
=================================================================

The derivative of release 3.1 places four 16.72 x 84 um macros
(fakeram_256x128) in release 3.0's core of 150.012 x 99.360 um, with
release 3.0's pins. The macros no longer fit two blocks one above the
other, so they form one row of two facing pairs, and the horizontal channel
that held the detector and the ``sd_*`` output registers in release 3.0 is
gone. Run r23 placed two arrangements of that row at the trial stage, kept
one, and routed it twice. Every figure below comes from the commit that
adds this record, in build folders of their own: release 3.0 in
``build/recanati_tr`` (its final DEF and GDS equal the digests of run r22),
the trials in ``build/recanati_tr_sram128/trial_a`` and ``trial_b`` and
the routed derivative in ``build/recanati_tr_sram128``.

1 Arrangements
==============

Both arrangements put the row against the north core edge, with the prior
and short-tap macros (YA, YB) as the west pair and the long-tap macros
(XA, XB) as the east pair, MY beside R0 with 8 um pin channels. In R0 and
MY the read data pins take the lowest 37 um of each macro's pin edge, so a
row on the north edge brings them nearest the logic below it, while a row
on the south edge would put them at the dead end of the channels.

* (a) The row is flush with the east core edge. A strip of 14.3 um of rows
  lies below it, and the detector and output registers are west of the
  macros or in the strip. The ``sd_*`` pins keep their places in the middle
  of the east edge and are reached over the macros on M5 to M7.
* (b) The row is set back 10.8 um from the east core edge, so that a column
  of 9.7 um of rows beside the ``sd_*`` pins can take the output registers.

2 Trial figures
===============

The figures at the trial stage (clock tree and global routing, SS, 833 ps,
functional mode, OCV and uncertainty in) are given in the following
table, in ps unless marked, from ``make trial_report`` and ``make
power_grt`` (VARIANT=sram128 for the trials). Release 3.0 is its own
layout, rebuilt, at the same stage.

===========================  ===========  ===========  ===========
Figure                       Release 3.0  (a)          (b)
===========================  ===========  ===========  ===========
skew integrator B            +25.8        +19.3        +19.6
skew integrator A            +30.9        +18.4        +32.3
lock window compare          +78.8        +47.8        +57.1
loop integrator and NCO      +43.2        +39.5        +15.6
interpolator products        +10.1        +43.3        +29.7
interpolator sums            +20.3        +21.2        +20.1
equalizer products           +12.2        +12.9        +7.3
equalizer sums               +20.1        +18.9        +19.6
ADC input registers          -15.6        +0.8         +4.5
store                        +187.2       +88.8        +27.1
register port core side      +128.7       +113.2       +171.3
register to register         +10.1        +12.9        +7.3
register to output           +61.7        +27.4        +25.0
into SRAM                    +133.9       +102.5       +70.9
out of SRAM                  +115.1       +44.4        +55.8
clock crossing               +145.5       +88.8        +104.3
clock gate enable            +117.4       +110.2       +74.0
cells                        20,369       24,467       24,407
SLVT share                   14.5%        14.0%        15.0%
global route overflow        2            11           10
die above 100% of capacity   0.4%         1.4%         2.2%
wire length                  195,132 um   249,342 um   247,788 um
full load, TT (mW)           7.564        7.570        7.635
single / full                60.2%        60.7%        60.1%
idle / full                  4.3%         4.7%         4.9%
===========================  ===========  ===========  ===========

The derivative's netlist holds 20,433 cells after synthesis against
17,672, and 569 more registers, nearly all in the write buffer (556
registers in ``u_store.entry_*``), so it places at 59.2% where release 3.0
places at 56.0%. The store group of release 3.0 holds only the front-end
output registers, so it is not comparable.

Arrangement (b) gave nothing for its column. The placer left the column
nearly empty: the output registers stay beside the detector, whose inputs
come from the joint sum west of the macros, and only some spare islands
and a few cells went there. The column took 10.8 um from the logic west
of the row instead, and the figures that depend on that region fell: the
loop integrator and NCO by 24 ps, the equalizer products by 6 ps, the
paths into the SRAMs by 32 ps and the clock gate enables by 36 ps against
(a). Its congestion and power were also higher. Arrangement (a) is kept.
Its figures lie within the trial stage's noise of release 3.0's (run r20
measured spreads of 20 to 40 ps over synthesis seeds), and its power equals
release 3.0's within 0.1%. The tightest global-route area of (a) lies in
the strip, below the mouth of the west pin channel (111% of what detailed
routing can fill), and detailed routing completed without violations.

The pictures of the two trials are ``doc/images/trial_r23_a.png`` and
``doc/images/trial_r23_b.png`` (Recanati-TR floorplan notes, section 6).

3 Closure of arrangement (a)
============================

The first routed layout (a1) read +9.6 ps of setup at SS at 833 ps and
+12.7 ps of hold at FF in sign-off's slack check, with two endpoint groups
under their floors: skew integrator A at +28.6 ps against +34.7 ps, and the
ADC input registers at +9.6 ps against +10.4 ps.

::

    skew integrator A                28.6     67.1  u_loop.skew_a[15]$_SDFF_PP0_/D
    ADC input registers               9.6     50.8  u_read_a.adc_q[7]$_DFF_P_/D

Skew integrator A met its estimate floor (+29.7 ps) when the floor step
after global routing started, but the lock window compare and the loop
integrator did not, and the one setup repair that raised them resized 4,535
cells with a margin of zero, which let it take skew integrator A's cone
down to +18.4 ps in the estimate. The ADC input path of (a1) carries three
BUFx4 hold buffers (120 ps at SS), 15 ps more than release 3.0's, which
cost the group its margin.

The derivative's flow settings therefore set ``FLOORS_HELD``: during that
repair every loop-control group keeps its path limit, not only those under
their floors, and the ADC input registers join the groups with an estimate
floor of +5.4 ps (their sign-off floor less 5 ps, as for the others).
Release 3.0's layout is built without the setting, so its final DEF and
GDS keep run r22's digests. The second layout (a2) gave the following
figures in sign-off's slack check (``build/signoff/h1-a2``).

===========================  ==========  ==========  ==========
Group or class               (a1)        (a2)        floor
===========================  ==========  ==========  ==========
setup at SS, 833 ps          +9.6        +10.8       +10
hold at FF                   +12.7       +12.9       +10
skew integrator B            +29.9       +30.2       +23.0
skew integrator A            +28.6       +38.9       +34.7
lock window compare          +69.6       +85.6       +42.3
loop integrator and NCO      +53.6       +69.7       +31.8
interpolator products        +57.9       +40.1       +10
interpolator sums            +29.4       +28.9       +10
equalizer products           +28.1       +21.9       +10
equalizer sums               +29.7       +31.4       +10
ADC input registers          +9.6        +10.8       +10.4
store                        +87.2       +69.4       +10
register port core side      +115.8      +107.9      +10
register to register         +28.1       +21.9       +18.6
into SRAM                    +107.8      +114.3      +83.4
===========================  ==========  ==========  ==========

The worst crossing path outside the store keeps +141.6 ps (release 3.0's
floor +137.2 ps, on ``u_regcore.core_rdata``), and the crossings into the
write buffer (+81.3 ps, ``u_store.entry_valid``) fall in the store group,
whose floor is +10 ps. At 909 ps the same layout reads +86.8 ps of setup
and +12.9 ps of hold (``build/signoff/h1-a2-1100``).

4 Other figures of (a2)
=======================

The other figures of layout (a2) against the targets are given in the
following table. Power comes from the project's power check at TT over
the bench's windows (``make power`` and ``make power_timed`` with
VARIANT=sram128), SRAM power left out; the layout figures come from
sign-off's checks of the 1.2 GHz configuration (``build/signoff/h1-a2-layout``)
and of the 1.1 GHz one for the drop at 6.0 mW.

==========================================  ====================  ==============  ==============
Figure                                      Limit                 (a2)            Release 3.0
==========================================  ====================  ==============  ==============
Full load, standard cells, TT, 833 ps       8.416 mW              7.824 mW        7.827 mW
Full load, standard cells, TT, 909 ps       below 8.416 mW        7.175 mW        7.176 mW
Full load with the layout's delays, 833 ps  9.342 mW              8.931 mW        9.007 mW
Sign-off cell power, 1.2 GHz (goal)         8.226 mW              7.661 mW        7.652 mW
Idle / full, 833 ps and 909 ps              15%                   5.5%, 5.7%      4.7%, 4.8%
Single reader / full, 833 ps and 909 ps     62%                   60.9%, 60.9%    60.2%, 60.3%
SLVT share                                  32%                   14.9%           14.6%
Static IR drop, 6.6 mW and 6.0 mW a macro   3%                    1.09%, 1.00%    0.66%, 0.60%
Cells, synthesized and placed               36,000                20,429, 24,424  17,672, 20,269
Die area                                    16,000 to 16,002 um2  16,001 um2      16,001 um2
Clock skew and mean insertion, SS           none                  48.2, 258.3 ps  36.9, 272.6 ps
==========================================  ====================  ==============  ==============

Sign-off's placement, macros, grid, routing, DRC, LVS, clocks, parasitics,
corners, power, SDC, constrained and exceptions checks passed on (a2); its
goals failed only on the bench figures, which that run did not measure.
The floorplan check passed with the derivative's rows and the spare rule
by channel depth, and its bad case (``tests/cases/floorplan_bad_sram128``)
failed with 20 misses. The pin tables generated from the derivative's
abstract equal the committed ones. The idle window draws 0.434 mW
against release 3.0's 0.369 mW at 833 ps, most of the difference in the
clock tree that stays on in idle (0.199 against 0.171 mW), so the idle
ratio rises by 0.8 points.

5 Not checked
=============

The trials were placed with one synthesis and one flow seed each, and the
trial stage is noisy (run r20), so a difference of a few ps between the
arrangements does not decide. The DRC of sign-off checked 36 of the die's
176 windows. SRAM timing is typical-only and derated, and SRAM power is
an estimate. The bench, coverage, mutants, equivalence and gate-level
checks of the derivative are not part of this run. A third arrangement,
with the row on the south edge, was not placed, because its read data
pins would lie at the dead ends of the channels.
