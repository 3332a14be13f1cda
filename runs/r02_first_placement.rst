.. ==========================================================================
.. r02_first_placement.rst : first placement on the designed floorplan
.. ==========================================================================

==============================================
Run r02: first placement at the mission clock
==============================================

The full design at EQ_TAPS 12 was synthesized, floorplanned at 54% on the
outline computed from its area, given its power grid, scan flops and SRAM
blocks, and placed globally with timing-driven placement, all at 909 ps on
clk_core. Timing was read at SS with ideal clocks, the 5% derates, 27 ps of
setup uncertainty and wire estimates from placement (``make place``).

The main figures are given in the following table.

===========================  ====================
Figure                       Value
===========================  ====================
Cells after placement        17,883 (2,661 um2)
Core                         149.742 x 99.360 um
Utilization after placement  55.6%
SLVT share                   13.7%
WNS / TNS at SS              +26.2 ps / 0
Run time, synthesis to DEF   45 s on 8 threads
===========================  ====================

The worst endpoint of each unit is given in the following table, as slack
at SS in ps.

=============  ============================================  ======
Unit           Worst endpoint                                Slack
=============  ============================================  ======
u_read_a       interpolator product register, lane 0 tap 3   26.2
u_joint        joint sum z, lane 0                           27.4
u_read_b       interpolator product register, lane 1 tap 0   30.7
u_loop         skew of reader B                              32.8
u_detector     Mueller-Muller term of reader A               73.8
u_regcore      core read data from the store                 124.5
u_clocks       root gate enables                             177.6
=============  ============================================  ======

The stages are balanced within about 50 ps. The interpolator products are
the longest paths: the window select and the coefficient lookup both come
from the NCO phase in the cycle before, so the 6x8 products start late in
their cycle. The equalizer products and partial sums, which synthesis had
expected to be the worst, have 40 ps or more to spare after placement.

Placed timing is within about 5% of the period (WNS no worse than about -45 ps),
so no RTL change was made. Not checked in this run: the clock tree and its
skew, hold, routing and the fast corner.
