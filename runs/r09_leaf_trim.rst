.. ==========================================================================
.. r09_leaf_trim.rst : clock leaves trimmed to the mean arrival
.. ==========================================================================

====================================================
Run r09: clock leaves trimmed to the mean arrival
====================================================

Run r08 hung the always-on registers and the loop root gate's own registers
on hand-built clock branches, matched to the mean register arrival as a
whole. The leaves of each branch then landed where their wires and loads put
them, and the two branches set both ends of the 30 ps spread of the clk_core
registers at SS. The arrivals of the r08 layout, listed by leaf net from the
extracted parasitics (midway between early and late, as the port budgets
count them), are given in the following table in ps.

==========================  =====  ==============================  ==============================
Sinks                       Regs   SS mean (range)                 FF mean (range)
==========================  =====  ==============================  ==============================
loop branch, 6 leaves       83     243.5 (235.1 to 247.7)          135.8 (131.1 to 138.3)
always-on branch, 3 leaves  43     259.6 (256.6 to 263.5)          145.6 (144.0 to 148.2)
tree builder's leaves       2,202  252.2 (247.9 to 265.4)          146.9 (143.8 to 152.6)
all registers               2,328  252.0, spread 30.3              146.5, spread 21.5
==========================  =====  ==============================  ==============================

1 Fix
=====

flow/cts_post.tcl now builds each branch in two steps. The chain from the
source is lengthened against the branch's latest leaf, not its mean. Each
leaf is then trimmed alone. Every leaf buffer size from BUFx2 to BUFx6f is
tried with no buffer, one or two BUFx2, or one or two BUFx4 ahead of the
leaf, and the combination whose registers' mean lies nearest the target
stays. A buffer ahead moves a leaf by more than most of the gaps, so the
leaf size sets the last few ps. The tree stage's log gives each choice:

.. code-block:: text

   Clock leaf clk_always_on_leaf_buffer_0: BUFx6f_ASAP7_75t_L with 1 BUFx4_ASAP7_75t_L ahead, 281.0 ps against 279.4 ps
   Clock leaf clk_loop_leaf_buffer_0: BUFx2_ASAP7_75t_L with 0 buffers ahead, 283.3 ps against 281.6 ps
   Clock branch always_on: 43 registers on 3 leaves, 7 chain stages, 3 trim buffers, leaves 279.5 to 281.0 ps against 279.4 ps
   Clock branch loop: 83 registers on 6 leaves, 1 chain stages, 4 trim buffers, leaves 280.0 to 283.3 ps against 281.6 ps

The always-on chain lost one stage and the two branches gained seven trim
buffers. The RTL, the constraints and every other stage are unchanged.

2 Result
========

``make signoff`` ran on a clean checkout of commit 4c34349 and gave SIGNOFF
PASS (30 passed, the record check within 2% of run r08's figures on all 24)
with every own check passing. The arrivals of the new layout are given in
the following table in ps, listed as before.

==========================  =====  ==============================  ==============================
Sinks                       Regs   SS mean (range)                 FF mean (range)
==========================  =====  ==============================  ==============================
loop branch, 6 leaves       83     249.5 (248.2 to 250.9)          138.7 (138.0 to 139.8)
always-on branch, 3 leaves  43     254.1 (253.2 to 255.4)          142.6 (140.7 to 143.9)
tree builder's leaves       2,202  251.8 (247.6 to 265.4)          146.6 (143.9 to 152.2)
all registers               2,328  251.7, spread 17.8              146.2, spread 14.2
==========================  =====  ==============================  ==============================

The branches now lie within 2.4 ps of the mean at SS, and the spread that is
left lies in the tree builder's own leaves, where the small gated domains,
each clocked by one buffer after its gate, arrive up to 14 ps after the
mean.
The branches are matched at SS. Their chains of small buffers speed up more
from SS to FF than the tree builder's gates and large buffers, so at FF they
arrive 4 to 8 ps before the mean.

The main figures before and after are given in the following table.

==================================  ==================  ==================
Figure                              r08                 r09
==================================  ==================  ==================
Register arrival spread, SS / FF    30.3 / 21.5 ps      17.8 / 14.2 ps
Port registers off the mean, SS     13.5 ps             3.4 ps
Port registers off the mean, FF     13.6 ps             8.1 ps
Setup slack, func, SS               +21.7 ps            +20.5 ps
Hold slack, func and shift, FF      +7.6 ps             +9.1 ps
Hold, register to register, FF      +12.8 ps            +13.6 ps
clk_core insertion, SS / TT / FF    252 / 184 / 147 ps  252 / 184 / 146 ps
Cells placed                        18,570              18,577
SLVT share                          12.8%               12.6%
Static IR drop, worst rail          0.80%               0.80%
Full load, standard cells, TT       8.171 mW            8.177 mW
Single reader / full load           60.7%               60.7%
Idle / full load                    3.9%                3.9%
==================================  ==================  ==================

3 Worst paths
=============

The worst setup path changed, but not through the clocks. Timing repair
after the tree started from a slightly different tree and took other
threshold-voltage choices, fewer SLVT cells among them. The path from the
skew error register ``u_detector.te_b[0]`` into ``u_loop.skew_b[13]`` has
the same clocks within 1 ps in both runs, but three of its 30 cells came
out one flavour slower (two SLVT as LVT, one LVT as RVT), and its slack fell
from +52.0 to +20.5 ps. The r08 worst path, from ``window_q`` into the
interpolator product, rose from +21.7 to +33.3 ps the same way.

The worst hold path is the same as in r08:

.. code-block:: text

   Startpoint: fmt_head[3] (input port clocked by clk_core)
   Endpoint: u_store.set_q[8]$_DFF_P_
      0.1332 ^ u_read_a.interp_product_q[0][3][0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      0.1764 v u_store.set_q[8]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
      0.1513 ^ u_store.set_q[8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      0.0091   slack (MET)

Its margin is not set by the branch. At FF the mid arrivals of the reference
register (146.6 ps) and of ``set_q`` (143.2 ps) are 3 ps apart, but the
check takes the reference register's early arrival, 13 ps below its mid
arrival after two clock gates, against the capture register's late one, 8
ps above. Run r08's record put this margin down to the always-on branch
arriving 6 ps after the FF mean; that compared the late arrival with a mean
of mid arrivals, and the mid arrival of ``set_q`` was 2.3 ps before the
mean.
More margin here would come from a longer hold delay on the formatter
inputs in the flow's repair, not from the clock.

The path classes whose worst slack moved by more than 10 ps are given in the
following table, in ps.

=========================  ==========  ==========  ==================================
Class                      r08         r09         Worst endpoint in r09
=========================  ==========  ==========  ==================================
out of SRAM, setup, SS     144.6       95.5        ``u_loop.integ[20]`` from SRAM p0
clock crossing, setup, SS  131.5       210.7       ``u_regcore.core_rdata[19]``
clock gate enable, SS      176.3       247.2       ``u_read_a.u_gate_taps``
=========================  ==========  ==========  ==================================

The SRAM path to ``u_loop.integ[20]`` lost 25 ps, 21 of them in one cell
that timing repair left in its RVT flavour where run r08 had the LVT one.

4 Not checked
=============

The branches are matched with the placement estimate of the clock wires,
and the extracted arrivals are read only after routing. The arrival listing
by leaf net above was made by hand from the routed databases of both runs,
with the functional constraints and the extracted parasitics of each
corner; ``make clock_report`` gives the spread and the port registers but
not the listing. The single-reader power margin is unchanged and stays
open.
