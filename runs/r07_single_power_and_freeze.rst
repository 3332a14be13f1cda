.. ==========================================================================
.. r07_single_power_and_freeze.rst : single-reader power and RTL freeze
.. ==========================================================================

=========================================================
Run r07: single-reader power met, RTL frozen, signed off
=========================================================

Run r06 left one miss: single-reader standard-cell power at 70.3% of full
load, against 62%. A breakdown of the routed layout by instance, with each
combinational cell charged to the units of the registers that it feeds,
showed that the skew-loop work kept running in single mode, although both
skew loops hold there: the p_A and p_B registers of the joint sum, the
reader terms, history and TE_A and TE_B of the detector, and the skew update
of the loop. Reader B's lookup also followed the shared NCO registers.

The fix holds those registers behind leaf gates that close in single mode,
isolates reader A's operand to p_A, and gives each reader its own copy of
the NCO state, reader B's gated with its dual-mode condition and set at
every read start. No port changes in any cycle, so the bench and the model
pass unchanged. The RTL was then frozen (commit 7f2a87c), and the outline of
150.012 x 99.360 um that 54% of its area gave is fixed in the floorplan
(commit 0cd676d).

The power figures before and after are given in the following table, as
standard-cell power at TT on the routed layout (``make power``).

==========================  ============  ============
Figure                      r06 (mW)      r07 (mW)
==========================  ============  ============
Workload, full load         8.076         8.384
Single reader               5.680         5.169
Idle                        0.412         0.466
Single / full (limit 62%)   70.3%         61.7%
Idle / full (limit 15%)     5.1%          5.6%
==========================  ============  ============

The clock tree of the new layout draws 0.31 mW more at full load than the
one of run r06 (63 trunk buffers against 41), which raises the full-load
figure. Against run r06's full load the single-reader figure would be 64.0%,
so the margin of 0.3 points rests partly on that tree.

``make signoff`` then rebuilt the layout and ran the whole sign-off with
``--record`` and every own check.

.. code-block:: text

   PASS  power        4 of 4 items passed, 508 s
   PASS  ir           2 of 2 items passed, 555 s
   PASS  mutants      2 of 2 items passed, 602 s
   PASS  rtl          7 of 7 items passed, 838 s
   SIGNOFF PASS recanati_tr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   ==== summary
   signoff-full pass 846 s
   clock_report pass 5 s
   final_figures pass 1 s
   xcheck pass 3 s
   xcheck_netlist pass 6 s
   xcheck_case pass 4 s
   scan_shift pass 6 s
   scan_case pass 10 s
   power pass 119 s

The main figures of the signed-off layout are given in the following table.

=================================  ==================
Figure                             Value
=================================  ==================
Setup slack, func, SS              +23.8 ps
Hold slack, func and shift, FF     +12.5 ps
Clock skew at registers            14.2 ps
clk_core insertion delay, SS       258 ps
Port register offset from mean     10.0 ps
Static IR drop, worst rail         0.83% (5.8 mV)
Cells, synthesized and placed      17,139 and 18,786
SLVT share                         13.7%
Router and DRC violations          0 and 0
Line and branch coverage           99.3% and 99.4%
Mutants caught                     96.7% and 85.0%
=================================  ==================

Not checked: the SRAM paths and SRAM power rest on the typical-only SRAM
model and the specification's 3 mW estimate. ASAP7 has no antenna rules.
