.. ==========================================================================
.. r20_power_trials.rst : reader forms and flow steps for release 3.0
.. ==========================================================================

============================================================
Run r20: reader forms and flow steps for release 3.0's power
============================================================

Run r19 gave the reference and its breakdown: 9.066 mW full load at 833 ps,
0.650 mW above the target, with 1.32 mW in the equalizer's 768 product
registers and 0.61 mW in the clock tree below the equalizer gates. Run r20
tried six forms of the reader at the trial stage (after the clock tree and
global routing, SS, OCV and uncertainty in) and three steps of the flow on
routed layouts, and kept one form and two steps. Each layout was built
from the commits of this run in a build folder of its own.

1 Reader forms
==============

Each form replaces the registered products of stages 2 and 4 by the
partial-product rows of a lane, reduced by full adders with no
carry-propagate adder before the register, and adds the vectors once in the
next stage (Recanati-TR specification, section 3.1). The forms differ in
the rows (radix-4 Booth, or Baugh-Wooley) and in the number of vectors at
the cut. The worst setup slack of the endpoint groups at the trial stage at
833 ps is given in the following table, in ps, with the reference of run
r19 in the first column.

===========================  =======  =======  =======  =======  =======  =======  =======
Group                        r19      F1       F2       F3       F4       F5       F6
===========================  =======  =======  =======  =======  =======  =======  =======
skew integrator B            +27.4    -14.3    +18.3    +13.5    +19.8    +30.6    +24.9
skew integrator A            +25.4    -5.5     +17.5    +12.3    +17.9    +22.4    +24.5
lock window compare          +30.2    +5.7     +53.5    +11.7    +25.5    +36.6    +42.1
loop integrator and NCO      +36.2    +7.7     +36.8    +12.9    +47.8    +26.1    +29.7
interpolator products        +20.2    +1.2     +14.7    +19.3    +19.3    +24.2    +9.9
equalizer products           +14.9    -9.6     +9.9     +13.2    +14.5    +12.1    +13.5
equalizer sums               +9.8     +8.7     +19.9    +22.5    +16.7    +31.2    +21.5
ADC input registers          +20.0    -16.6    +19.4    +18.8    +30.6    +14.6    +7.2
SLVT share                   19.8%    51.0%    51.7%    36.6%    39.2%    32.2%    32.6%
registers after synthesis    2,458    1,706    1,746    1,818    1,866    1,962    1,914
trial-stage full load (mW)   8.725    7.921    7.062    7.781    7.750    7.975    n/r
single / full                59.8%    61.3%    66.3%    59.6%    61.7%    60.5%    n/r
===========================  =======  =======  =======  =======  =======  =======  =======

The forms are as follows. F1: Booth rows, two vectors in both stages. F2:
Baugh-Wooley rows in the interpolator at two vectors, equalizer at three.
F3: interpolator at three vectors, equalizer at four. F4: as F3 with the
equalizer at three vectors and the taps held as Booth digit codes. F5: both
at four vectors, taps held as Booth digit codes. F6: as F5 with the
interpolator at three vectors.

A two-vector cut does not fit the cycle in either stage (F1). F2 closed
the product groups, but its tree toggles far less in the workload than in
the single-reader run, so its single-reader ratio of 66.3% breaks the
limit of 62%. A three-vector interpolator gave +19.3, +19.3 and +9.9 ps in
three layouts, too close to the floor of +10 ps. F5 is kept: the four-vector
cut in both stages, the Booth-coded taps, which take the recoding out of
stage 4, and 400 vector registers (with 96 more tap bits) in place of 992
product registers. Its remaining critical path starts at ``one3_q``, which
selects the symbols of lane 1 for 88 loads. Products added in pairs before
the cut were not tried, because the wider cut was enough.

The trial stage is noisy. Three synthesis seeds of the unchanged reference
moved the loop integrator group from +36.2 to +11.5 ps, the ADC inputs to
-22.4 ps and the equalizer sums to -6.5 ps, and the reference itself fell
under +10 ps on the interpolator products in two seeds of three. F5's
groups lie inside the reference's spread over three seeds but for the
skew integrators (3.7 and 4.2 ps under the reference's lowest). A floor of
4 ps on a group at the trial stage is therefore below the flow's noise, and
the floors are judged on the release layout.

2 Function of the kept form
===========================

The locked bench, design and lock checks pass at both grades on F3 and F5.
Coverage with the main bench alone is 100% of lines and branches. The
mutants drawn over the new reader, at both grades, were caught 29 of 30
over all modules and 17 of 20 in control logic by the main bench alone (19
of 20 with the gate bench). The survivors are listed in the following
table.

=====  ================================================  ===========================================
Row    Mutant                                            Test that would catch it
=====  ================================================  ===========================================
95     rtr_reader.sv:102, constant bit 0 of the reset    none: the flag it resets is rewritten before
       term of ``sym3_q`` inverted                       any read uses it (verification notes)
24     bit 49 of reader B's ``tap_bits`` inverted, the   a dual-reader read after loading a set whose
       negate code of digit 1 of tap 6                   reader-B tap 6 has bits 3 to 1 not all
                                                         equal, with symbols that are not zero
=====  ================================================  ===========================================

The locked bench never loads such a tap at the simulator seed that
sign-off uses: its channel taps are zero past the fifth, its saturation
taps are 0x7f and 0x80, and its idle run draws taps from -6 to 6. The
reader mode bench, beside the locked ones, gained a run (tap_range) whose
sets give every Booth digit of every tap each of its codes, and random sets
over the full 8-bit range. It catches row 24 at both grades (779 and 811
failing cycles), so with the extra benches the draw is caught 30 of 30 and
19 of 20. At a release only the main bench counts, and there row 24 still
survives, with the bars (26 of 30, 14 of 20) met. A sweep that inverted
each of the 288 tap code bits in turn was caught by tap_range every time;
the main bench alone missed 32 of them (verification notes, section 8).

The four-state check passes on the RTL and on the synthesized netlist. The
reader was not proven equivalent to its release 2.2 form: a miter of both
readers with the product, vector and tap registers cut to logic was
undecided by one prover after 5.8 minutes and timed out in another after
25 minutes. A random comparison of both readers over 2 million cycles with
extreme taps and samples, and an exhaustive check of the Booth rows
against the products, found no difference; neither harness is in the
repository. The reader therefore rests on the bench alone. Every other
unit's RTL is byte for byte that of release 2.2.

3 Flow steps
============

The flow steps were judged on routed layouts at 833 ps, by the power check
at TT and by sign-off's slack, electrical and clock checks. The steps and
their figures are given in the following table, in mW and ps.

============================================  =========  ==========  ======  ======  ======  =======
Layout                                        full load  clock tree  SLVT    setup   hold    skew SS
============================================  =========  ==========  ======  ======  ======  =======
r19 reference                                 9.066      1.968       19.9%   +22.2   +8.4    18.4
reference, gates at the centre of sinks       9.059      1.972       n/r     n/r     n/r     n/r
reference, gates centred, small buffers       8.714      1.625       21.7%   +22.8   +11.7   32.9
F5, gates centred, small buffers              7.971      1.510       36.0%   n/r     n/r     n/r
F5, as above, threshold recovery              7.855      1.511       18.5%   +15.3   +12.8   n/r
============================================  =========  ==========  ======  ======  ======  =======

n/r: not run. Moving each clock gate to the centre of its sinks changed
nothing on its own. Below the gates the tree then took BUFx4, BUFx6f and
BUFx8, with BUFx8 at its roots in place of BUFx16f, and aimed at 55 ps on
register clock pins in place of 40 ps, against sign-off's 60 ps at TT. The
tree fell from 211 to 167 buffers and from 1.968 to 1.625 mW, and sign-off's
clock checks passed with the skew at 32.9 ps.

With F5 the SLVT share rose from 22.3% after synthesis to 29.4% after the
clock tree and 36.0% after global routing: timing repair swaps thresholds
on whole cones, also on paths that met (6,720 cells resized at global
routing). The flow's own power recovery stops at global routing with
several timing scenes loaded (STA-0103), and a repair for power recovery
alone changed no cell on this design (36.0% before and after). The
threshold recovery step of the global routing hook swaps each SLVT cell
whose worst path keeps 20 ps to the LVT cell of the same footprint. It
leaves the fan-in of the loop-control and register-port registers alone,
and the paths into and out of the SRAMs, to the outputs and to the clock
gate enables. 3,517 of 7,233 SLVT cells went to LVT. Timing repair had
also taken out the input buffer of ``core_rst_n``, and sign-off's
electrical check failed on it; the hook now gives such an input a buffer.

4 Power of the last layout
==========================

The power of the last layout (F5, gates centred, small buffers, threshold
recovery) at 833 ps is given in the following table beside the reference,
in mW at TT.

==========================  ==========  ==========
Figure                      r19         r20
==========================  ==========  ==========
full load, zero delay       9.066       7.855
single reader               5.379       4.704
idle                        0.349       0.372
single / full               59.3%       59.9%
idle / full                 3.9%        4.7%
full load, with delays      10.188      9.005
ratio with delays           1.124       1.146
==========================  ==========  ==========

The target of 8.416 mW holds with 0.561 mW to spare, and the figure with
delays (9.005 mW) lies 0.337 mW under the reference's figure at 909 ps
(9.342 mW). The cut lets more glitches through, as expected: the ratio of
the figure with delays to the zero-delay figure rose from 1.124 to 1.146.
The reader form, the clock tree and threshold recovery together gave 1.21
mW on the zero-delay figure (about 0.75, 0.35 and 0.12 mW), against the 1.7
mW that run r19 expected of all four levers.

5 Open after this run
=====================

The release layout has not been signed off, nor run at 909 ps. On the last
layout skew integrator A reads +32.4 ps against its floor of +34.7 ps (run
r18's +38.7 less 4 ps); the reference, with no change of logic, read +31.8
ps. Hold at FF is +12.8 ps, so the formatter inputs' +8.4 ps of run r19 is
gone, though the flow does nothing for it on purpose. The metal-only trial
on the new base is open.
