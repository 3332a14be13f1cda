.. ==========================================================================
.. r06_first_signoff.rst : first whole sign-off of the routed block
.. ==========================================================================

==========================================
Run r06: first whole sign-off of the block
==========================================

The routed layout of run r05 (commit dc71f20) was run through the whole
sign-off command in both modes at SS, TT and FF, with ``--record``, and
through the project's own checks. The command gave SIGNOFF PASS. One own
check misses: single-reader power.

1 Sign-off command
==================

The first whole run failed gate-level simulation and could not run power
and drop. The bench compared ``scan_out`` with zero, and in the routed netlist
each ``scan_out`` carries the last register of its chain.

.. code-block:: text

   FAIL  gatesim      11 of 22 items passed, 618 s
         fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL workload:
         4654 mismatches, 0 other failures, first: scan_out at cycle 7

``scan_out`` has no function in functional mode, so the interface
specification now says so and the bench no longer compares it. The same run
left two mutants alive that a test can reach: a product bit of a high
equalizer tap, which the channel taps (zero beyond the fifth tap) never
exercised. The idle run now loads a set that uses all twelve taps at an
amplitude that never saturates, and the mutant is caught.

The second run's verdict lines are given below.

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 603 s
   PASS  power        4 of 4 items passed, 528 s
   PASS  ir           2 of 2 items passed, 602 s
   PASS  drc          3 of 3 items passed, 789 s
   PASS  mutants      2 of 2 items passed, 848 s
   PASS  rtl          7 of 7 items passed, 1115 s
   SIGNOFF PASS recanati_tr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures are given in the following table.

=================================  ==================
Figure                             Value
=================================  ==================
Setup slack, func, SS              +28.2 ps
Hold slack, func and shift, FF     +13.2 ps
Clock skew at registers            15.1 ps
clk_core insertion delay, SS       212 ps
Port register offset from mean     10.9 ps
Static IR drop, worst rail         0.72% (5.0 mV)
Standard-cell power, workload      7.9 mW
Router and DRC violations          0 and 0
Line and branch coverage           99.3% and 99.4%
Mutants caught                     96.7% and 95.0%
=================================  ==================

2 Own checks
============

The own checks gave the results in the following table.

===========================  =============================================  ======
Check                        Result                                         State
===========================  =============================================  ======
Four-state, RTL and netlist  no control output unknown after reset          pass
Scan shift, routed netlist   393 shifts through 8 chains                    pass
Scan shift, swapped map      383 mismatches, as it must                     pass
SLVT share                   12.6% of 18,550 cells (limit 32%)              pass
Idle power / full load       5.1% (0.41 of 8.08 mW, limit 15%)              pass
Single power / full load     70.3% (5.68 of 8.08 mW, limit 62%)             miss
===========================  =============================================  ======

Single-reader power misses by a wide margin. A breakdown by instance shows
that gating reader B saves 2.4 mW of 8.1 mW, and that reader A's activity
rises by about 15% with single-trained taps, which are twice as large. The
rest is logic that runs in both modes: the clock trunk, the detector and
loop, and the distribution of the shared NCO state into both readers'
lookups, which keeps reader B's lookup switching in single mode. The miss
stands in the pending list with its figure.

3 Not checked
=============

The SRAM paths rest on the typical-only SRAM view with a 10% derate, and the
SRAM power is the specification's estimate of 3 mW a macro, so those figures
are estimates. ASAP7 has no antenna rules and no LVS deck beyond the
tracing that the sign-off command does.
