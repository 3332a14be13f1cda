.. ==========================================================================
.. r19_reference.rst : reference layout and power breakdown for release 3.0
.. ==========================================================================

===================================================================
Run r19: reference layout and power breakdown of the folded RTL
===================================================================

Release 3.0 must bring the 1.2 GHz grade's full-load standard-cell power
at TT down to the 1.1 GHz grade's figure of release 2.2 (8.416 mW in run
r18, against 9.180 mW). Run r19 takes the RTL of commit d1d686a, which is
release 2.2's RTL with the acquisition change folded in and nothing else
changed, through the release flow to a routed layout at 833 ps. That layout
is the reference of the revision: every trial is judged against it at the
same stage, and its breakdown gives each lever its expected saving before
any RTL is changed. The flow took 1.5 minutes to GDS on 8 threads.

The breakdown and the trial-stage and delay-annotated figures come from the
power check of commit 8dbec4b on the reference's DEF and parasitics. Timing
comes from ``signoff run --only slack,electrical,clocks`` of each grade on
the same layout (all three checks passed), read by ``scripts/path_classes.py``,
and from ``make trial_report`` on the globally routed database.

1 Power of the reference
========================

The standard-cell power of the three bench windows at TT is given in the
following table for both grades, in mW. The trial stage is the database
after the clock tree and global routing with placement-estimate
parasitics; the routed figures use the extracted TT parasitics. The
delay-annotated run simulates the routed netlist with the SDF at TT (late
values), so glitches that outlast a gate's delay are counted.

==========================  ==========  ==========  ==========  ==========
Figure                      r18, 833    r19, 833    r18, 909    r19, 909
==========================  ==========  ==========  ==========  ==========
full load, routed           9.180       9.066       8.416       8.312
single reader, routed       5.450       5.379       n/r         4.933
idle, routed                0.368       0.349       n/r         0.328
single / full               59.4%       59.3%       59.4%       59.3%
idle / full                 4.0%        3.9%        4.1%        3.9%
full load, trial stage      n/r         8.725       n/r         8.000
full load, with delays      n/r         10.188      n/r         9.342
single / full, with delays  n/r         57.5%       n/r         57.5%
==========================  ==========  ==========  ==========  ==========

n/r: not run on that layout. The reference lies 0.114 mW (833 ps) and
0.104 mW (909 ps) below run r18. Most of the offset is in the clock tree
(2.035 against 1.968 mW at 833 ps): the rebuilt layout has 211 clock
buffers against 240, because run r18's tree is that of release 2.1 with
the spare flops' leaves added. The trial stage reads 3.8% low (the clock
tree reads 18% low on placement estimates), and the delay-annotated run
reads 12.4% high, almost all in combinational logic (3.193 against 4.203
mW), at both grades.

The saving needed is therefore 0.650 mW at 833 ps from the reference, on
the zero-delay figure (0.764 mW from run r18), and 0.846 mW on the
delay-annotated figure, whose target is the reference's own figure at
909 ps (9.342 mW).

2 Breakdown by unit and class
=============================

The full-load power at 833 ps by unit and class is given in the following
table, in mW. A clock buffer is charged to the unit of the clock gate above
it, a register's clock-pin power is its power with only the clock toggling,
and each combinational cell is charged to the units that its fan-out
reaches, split equally.

================  ==========  ==========  ==========  ==========  ==========  ==========
Unit              clock tree  reg clock   reg data    logic       total       r18 total
================  ==========  ==========  ==========  ==========  ==========  ==========
u_read_b          0.675       1.123       0.445       1.234       3.476       3.477
u_read_a          0.613       1.136       0.346       1.039       3.135       3.171
u_detector        0.103       0.233       0.122       0.399       0.856       0.863
u_loop            0.112       0.241       0.052       0.296       0.701       0.699
u_clocks          0.284       0.012       0.000       0.000       0.296       0.353
u_joint           0.023       0.067       0.054       0.132       0.277       0.275
clock root        0.138       0.000       0.000       0.000       0.138       0.153
other             0.018       0.075       0.000       0.093       0.188       0.189
total             1.968       2.886       1.019       3.193       9.066       9.180
================  ==========  ==========  ==========  ==========  ==========  ==========

The row other holds u_read_ctrl, u_store, u_regcore, u_regport, the
logic that reaches only output ports, and the spare cells. The two readers
draw 6.61 mW, 73% of full load. Their register groups are
given in the following table, both readers together, zero delay at 833 ps.

==================  =========  ==========  ==========  ==========
Registers           count      total mW    clock pins  data
==================  =========  ==========  ==========  ==========
eq_product_q        768        1.321       1.144       0.177
line_q              176        0.447       0.248       0.199
interp_product_q    224        0.386       0.331       0.055
older_q             108        0.272       0.149       0.123
window_q            60         0.166       0.083       0.082
psum0, psum1        160        0.206       0.112       0.095
coef_q              64         0.098       0.095       0.003
y_q                 32         0.079       0.045       0.034
adc_q               24         0.056       0.033       0.023
tap_q               192        0.001       0.001       0.000
==================  =========  ==========  ==========  ==========

A register clocked in every cycle draws about 1.49 uW at its clock pin.
The clock tree below the equalizer gates draws 0.614 mW for 848 sinks
(the products and psum), and below the interpolator gates 0.228 mW for
256 sinks (the products and y_q).

3 Expected saving of each lever
===============================

The expected saving of each lever at 833 ps is given in the following
table, in mW, from the breakdown above. A carry-save vector pair is taken
as 20 bits per lane in the equalizer and 16 in the interpolator, its
registers at the clock-pin power of today's registers and at the data power
of psum and y_q, and the clock tree below a gate as scaling with its sinks.
The glitch term is a judgement: the reader's logic already gains 0.58 mW
with delays, and the cut lets the multipliers' glitches run on through the
reduction tree.

=================================================  ===========  ===========  ======================================
Lever                                              zero delay   with delays  Basis
=================================================  ===========  ===========  ======================================
equalizer: one carry-save tree a lane,             1.3          1.0          768 registers to 160 (0.89), tree below
stages 4 and 5                                                               u_gate_eq 848 sinks to 240 (0.44),
                                                                             logic even, about 0.3 more glitches
interpolator: the same, stages 2 and 3             0.15         0.10         224 registers to 128 (0.07), tree below
                                                                             u_gate_interp 256 sinks to 160 (0.085)
clock tree: fewer, smaller buffers below leaves    0.15         0.15         about a tenth of the 1.55 mW below the
                                                                             leaf gates, estimate
power recovery by sizing, outside loop control     0.10         0.10         about 3% of 3.19 mW of logic, estimate
and register port
total                                              1.7          1.35         needed: 0.650 (0.764 from r18), 0.846
                                                                             with delays
=================================================  ===========  ===========  ======================================

The equalizer lever alone covers the need with a margin, so it comes
first, and the others are kept as margin for the glitch term, which the
breakdown cannot give in advance. The levers take more from full load than
from the single-reader window, in which reader B is gated: with the
equalizer and interpolator levers alone the single-reader ratio rises from
59.3% to about 61%, against a limit of 62%, so it is measured on every
trial.

4 Timing of the reference
=========================

The worst setup slack at SS and hold at FF of the reference at 833 ps is
given in the following table beside run r18's, in ps, from the sign-off
timing of each. The endpoint groups are the floors of the revision: a group
whose logic the revision does not change keeps its r18 slack less 4 ps.

===========================  =========  =========  =========  =========  ==========
Class or endpoint group      r18 setup  r19 setup  r18 hold   r19 hold   r18 less 4
===========================  =========  =========  =========  =========  ==========
register to register         +22.6      +24.1      +11.8      +13.8      +18.6
input to register            +14.4      +22.2      +12.1      +8.4       +10.4
register to output           +89.7      +81.4      +44.9      +48.4      +85.7
into SRAM                    +87.4      +146.3     +65.6      +57.8      +83.4
out of SRAM                  +142.7     +105.0     none       none       +138.7
clock crossing               +141.2     +199.2     none       none       +137.2
clock gate enable            +176.3     +142.0     +76.1      +74.7      +172.3
skew integrator B            +27.0      +33.4      +18.6      +20.8      +23.0
skew integrator A            +38.7      +31.8      +17.3      +20.9      +34.7
lock window compare          +46.3      +36.7      +15.4      +16.9      +42.3
loop integrator and NCO      +35.8      +45.4      +15.4      +14.6      +31.8
interpolator products        +31.7      +29.7      +14.1      +16.0      changed
interpolator sums            +30.9      +32.0      +14.6      +15.4      changed
equalizer products           +29.7      +24.1      +11.9      +14.5      changed
equalizer sums               +22.6      +26.6      +15.2      +15.5      changed
ADC input registers          +14.4      +22.2      +17.0      +14.8      +10.4
register port core side      +80.6      +199.2     +14.8      +13.8      +76.6
===========================  =========  =========  =========  =========  ==========

The rebuilt layout already moves several groups by more than 4 ps either
way (skew integrator A -6.9, lock window compare -9.6, out of SRAM -37.7,
clock gate enable -34.3 ps), with no change of logic at all: a new
placement and tree shift paths by that much. A floor of r18 less 4 ps on
such a group is therefore a goal for the release layout, not a property
that the RTL change alone can keep, and it is read on the release layout
with the rest.

Hold at FF is +8.4 ps on the formatter input ``fmt_head[1]`` into
``u_store.set_q[6]``, and the zone and head inputs into ``set_q`` hold
+9.7 to +11.7 ps. That is below the revision's +10 ps floor (run r18 gave
+12.1 ps on the input class, at ``cfg_addr[2]``). No logic behind those
inputs changed, so the rebuilt placement alone took the margin, and the
release flow must keep more hold margin at the formatter inputs.
Setup at SS is +22.2 ps (r18 +14.4), at 909 ps +98.2 ps.

The trial-stage report at 833 ps gives WNS +9.8 ps, equalizer products
+14.9, interpolator products +20.2, equalizer sums +9.8 and ADC inputs
+20.0 ps; the routed layout reads 4 to 17 ps better. Trials are compared
with these figures.

5 Clock tree
============

The clock tree of the reference at SS is given in the following table,
beside run r18's.

=============================  =========  =========
Figure                         r18        r19
=============================  =========  =========
clock buffers                  240        211
clock gates                    34         34
clk_core sinks                 2,341      2,341
insertion, mean at SS (ps)     243.9      224.1
skew at SS (ps)                20.5       18.4
=============================  =========  =========

6 Not checked
=============

The reference was not taken through the whole sign-off: DRC, LVS, the
grid, IR drop and the function checks on its netlists were not run. The
delay-annotated runs start every register at 0, because the simulator
refuses its random start with an SDF (on the zero-delay workload of run r18
this moved the figure by 0.001 mW), use late delays only and filter pulses
shorter than a path's delay. The lever savings are estimates from the
breakdown, and the glitch term of the carry-save cut is a judgement until a
kept form is measured with delays. SRAM power is Liberty's and stays out of
every figure.
