.. ==========================================================================
.. r08_clock_power_and_closure.rst : always-on clock power and closure
.. ==========================================================================

=====================================================
Run r08: always-on clock branches and closure record
=====================================================

Run r07 met the single-reader power limit with 0.3 points to spare (61.7%
of full load against 62%). An instance breakdown of its routed layout by
clock subtree showed that 0.27 mW of the clock tree ran in every mode, ahead
of the root gates: 63 buffers for 43 ungated registers and nine clock gates.
Nearly all of them were padding. The gated branches reach their registers
after two gates and up to ten levels, so the tree builder matched every
ungated register group and every small gate with a buffer chain of its own,
one chain for each place where such sinks lay. The same happened below the
loop root gate, whose 83 registers were padded to the depth of its twelve
leaf gates (20 buffers, 0.155 mW), and that domain runs in single mode too.

1 Attempts
==========

Each attempt was judged by the bench-window power of the routed layout at
TT (``make power``), with the workload, windows and bench unchanged. The
attempts and two side experiments are given in the following table.

=====  ==========================================================  ==========  ===========  ===========
Step   Change                                                      Trunk (mW)  Single/full  Idle/full
=====  ==========================================================  ==========  ===========  ===========
r07    none                                                        0.271       61.7%        5.6%
1      ungated sinks gathered behind one buffer, tree builder      0.198       61.2%        4.7%
       balancing below it
2      ungated registers taken off before the tree and hung on a   0.131       61.0%        4.0%
       hand-built branch: leaves of at most 16, and a chain of
       BUFx2 lengthened to the mean register arrival
3      as 2, and the loop root gate's own registers on a second    0.129       60.6%        3.6%
       branch from the gate's output
final  as 3, with one BUFx4 at least at the head of each branch    0.132       60.7%        3.9%
side   BUFx2 added to the tree's cells (on step 1)                 0.221       61.3%        5.0%
side   BUFx8 in place of BUFx16f at the root of every gated tree   0.099       61.5%        3.6%
       (on step 2)
=====  ==========================================================  ==========  ===========  ===========

Step 3 hung six leaf buffers and their wires straight on the loop gate's
output. That slowed the gate's whole domain by about 70 ps and spread the
register arrivals over 84 ps at SS, so the final script puts one BUFx4 at
the head of each branch. The spread is then 30 ps at SS (14 ps in run r07).
A power recovery pass after the clock tree resized no cell, because the
worst paths have less slack than the margin that it keeps.

The breakdown of the clock tree before and after is given in the following
table, in mW at TT.

=============================  ==========  ==========  ==========  ==========  ==========  ==========
Clock power                    r07 full    r07 single  r07 idle    r08 full    r08 single  r08 idle
=============================  ==========  ==========  ==========  ==========  ==========  ==========
whole tree                     2.001       1.190       0.292       1.805       0.998       0.152
trunk ahead of the root gates  0.271       0.271       0.271       0.132       0.132       0.132
below the loop root gate       0.155       0.155       0.003       0.106       0.106       0.002
=============================  ==========  ==========  ==========  ==========  ==========  ==========

2 What limits the ratio
=======================

The aim of 60% or less is missed by 0.7 points, and no change of the clock
tree can reach it. Without the clock tree the ratio of the remaining power
is 62.2% (3.921 mW against 6.302 mW), and that of the combinational logic
alone is 67.7% (1.805 mW against 2.665 mW). The clock tree lowers the ratio,
so a leaner tree in every domain raises it, as the side experiment with
smaller gated-tree roots shows (61.5% at 0.5 mW less). Even a trunk of no
power at all would give 60.0%.

The cause is the activity of reader A. Its logic draws 1.223 mW in the
single run against 0.909 mW at full load, because the single run gives
reader A the whole channel gain and a frequency offset of 1000 ppm, so that
its phase and coefficients move every few cycles, while the workload runs at
zero offset. These are the bench's definitions of the two windows and stay
as they are. The miss stands as an open item of the project.

3 Sign-off
==========

``make signoff`` ran on a clean checkout of commit db89c41 with ``--record``.
It rebuilt the design from the RTL to the views, ran the whole sign-off in
both modes at SS, TT and FF, and ran every own check. An earlier run of the
same layout, on commit 979df3d, failed only the faults check: a clean
checkout built no placed DEF, which the floorplan fault reads, so make
signoff now builds it. The verdict lines of the final run are given below.

.. code-block:: text

   PASS  power        4 of 4 items passed, 567 s
   PASS  ir           2 of 2 items passed, 658 s
   PASS  mutants      2 of 2 items passed, 702 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       4 of 4 items passed, 19 s
   SIGNOFF PASS recanati_tr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   ==== summary
   signoff-full pass 735 s
   clock_report pass 6 s
   path_report pass 1 s
   final_figures pass 1 s
   xcheck pass 5 s
   xcheck_netlist pass 6 s
   xcheck_case pass 4 s
   scan_shift pass 7 s
   scan_case pass 7 s
   power pass 0 s
   abstract_case pass 1 s

A run of the sign-off command with ``--release`` on the same build also gave
SIGNOFF PASS (30 passed), with the record check comparing every figure to
the ones just written.

The main figures are given in the following table, beside those of run r07.

=================================  ==================  ==================
Figure                             r07                 r08
=================================  ==================  ==================
Setup slack, func, SS              +23.8 ps            +21.7 ps
Hold slack, func and shift, FF     +12.5 ps            +7.6 ps
Register arrival spread, SS        14.2 ps             30.3 ps
clk_core insertion delay, SS       258 ps              250 ps
Port register offset from mean     10.0 ps             13.6 ps
Static IR drop, worst rail         0.83% (5.8 mV)      0.80% (5.6 mV)
Die area                           16,001 um2          16,001 um2
Cells, synthesized and placed      17,139 and 18,786   17,139 and 18,570
SLVT share                         13.7%               12.8%
Router and DRC violations          0 and 0             0 and 0
Line and branch coverage           99.3% and 99.4%     99.3% and 99.4%
Mutants caught, all and control    96.7% and 85.0%     96.7% and 95.0%
Single-reader power / full load    61.7%               60.7%
Idle power / full load             5.6%                3.9%
=================================  ==================  ==================

The spread of the register arrivals doubled, because the two hand-built
branches are matched to the mean arrival as groups, not register by register,
and the loop branch ends about 10 ps early. Setup lost 2 ps and hold 5 ps
with it, and both keep positive slack at every corner.

4 Worst paths
=============

The worst slack of each path class, read from the sign-off run's timing by
``make path_report``, is given in the following table in ps. Crossings and
the reset release have no hold check, because their bounds are max delays.

===========================  ==========  ========  ==========  ========
Class                        Setup, SS   Hold, SS  Setup, FF   Hold, FF
===========================  ==========  ========  ==========  ========
register to register         21.7        36.4      399.6       12.8
input to register            67.5        22.3      183.6       7.6
register to output           154.7       88.2      224.0       44.9
into SRAM                    192.3       205.2     508.0       72.8
out of SRAM                  144.6       112.0     342.2       140.5
clock crossing               131.5       none      513.2       none
clock gate enable            176.3       140.2     543.3       72.4
reset recovery and removal   901.9       none      904.3       none
===========================  ==========  ========  ==========  ========

The figures are those of functional mode. In shift mode every setup slack
is above 7.6 ns, and the hold slacks are the same as in functional mode.

The worst setup path (func, SS) runs from a sample window register of
reader A into an interpolator product register, through the product's
carry chain of full adders. Its launch clock passes one gate more (the
front gate and two buffers) than its capture clock, and arrives 47 ps later.

.. code-block:: text

   Startpoint: u_read_a.window_q[1][1]$_DFF_P_
   Endpoint: u_read_a.interp_product_q[1][1][12]$_DFF_P_
      0.2722 ^ u_read_a.window_q[1][1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.6484 ^ _33150_/CON (FAx1_ASAP7_75t_R)
      1.0717 ^ u_read_a.interp_product_q[1][1][12]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
      1.1343 ^ u_read_a.interp_product_q[1][1][12]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      0.0217   slack (MET)

The next step on this path would be to clock the interpolator product
registers about 20 ps later than the window registers (skew on purpose at
the interpolator gate's leaves), since the product registers feed the
equalizer delay line, whose paths have more slack. The RTL's ripple carry
is fixed by the frozen RTL.

The worst hold path (FF, the same in func and shift) is an input of the
formatter interface: ``fmt_head[3]`` into ``u_store.set_q[8]``, one of the
always-on registers, through the input buffer and one hold buffer. The
port's budget counts from the register nearest the mean arrival at every
corner, which at FF is clocked at 133 ps, and the always-on branch reaches
``set_q`` at 152 ps, 6 ps after the FF mean.

.. code-block:: text

   Startpoint: fmt_head[3] (input port clocked by clk_core)
   Endpoint: u_store.set_q[8]$_DFF_P_
      0.1333 ^ u_read_b.eq_product_q[1][11][15]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      0.1759 v u_store.set_q[8]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
      0.1524 ^ u_store.set_q[8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      0.0076   slack (MET)

The next step here would be to match the always-on branch at the fast
corner as well as the slow one, for example with its last chain stages in
the cell that tracks the tree's buffers across corners, or one more hold
buffer on the formatter inputs in the flow's repair. The worst hold inside
the core is 12.8 ps (FF, a scan input of the equalizer delay line).

5 Not checked
=============

The SRAM paths and SRAM power rest on the typical-only SRAM model and the
specification's 3 mW estimate. ASAP7 has no antenna rules. The bench's two
gate checks run only on the RTL, as an extra bench, and do not count at a
release.
