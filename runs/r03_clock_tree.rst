.. ==========================================================================
.. r03_clock_tree.rst : SRAM clocks on the first clock tree
.. ==========================================================================

============================================
Run r03: SRAM clocks on the first clock tree
============================================

The placed design of run r02 was stitched into eight scan chains after global
placement, legalized, and given a clock tree with the SRAM clock pins taken
off before the tree was built. After the tree the pins were put back on the
output of the store root gate (``u_clocks.u_gate_store``), which drives only
the eight SRAMs, and timing was repaired against the constraints read again.

Setup at SS failed by more than a clock period, as the repair step reported.

.. code-block:: text

   The worst path runs from u_store.u_sram_p0.u_macro/clk to
   u_loop.skew_high_q\[9\]$_SDFF_PP1_/D, with slack -1158.491.
   It needs a period of 2067.491 of clk_core.

The path report showed 1,660 ps of clock latency and 2,272 ps of slew at the
SRAM clock pin, against 226 ps at the capturing register. The store gate, an
ICGx1 placed as a sink of the tree, drove the eight clock pins of both SRAM
blocks over about 100 um of wire. The SRAM read path itself (240 ps clock to
output and about 340 ps of logic) was not at fault.

The fix gives the store gate a subtree of its own. The gate is sized up to
ICGx4, and each SRAM block gets a BUFx12f at the middle of its four clock
pins. The gate is then moved up the register tree, one level at a time,
until the SRAM clocks arrive at least 10 ps ahead of the mean register
arrival, so that the SRAMs need no extra hold buffers on their inputs, or
until it hangs on the root buffer. In the first repeat the gate climbed past
the root buffer onto the clock port net, so the climb now ends at the root
buffer, which it reached after six levels.

The figures before and after the fix are given in the following table, at
SS from placement estimates in the tree step.

=================================  ==========  =========
Figure                             Before      After
=================================  ==========  =========
SRAM clock arrival                 1,660 ps    240 ps
Mean register arrival              226 ps      222 ps
Worst setup slack after repair     -1,161 ps   +18.5 ps
Worst hold slack after repair      +2 ps       +15.0 ps
=================================  ==========  =========

The estimate reads the long wire from the root buffer to the gate slow.
After extraction the SRAM clocks arrive 10 to 33 ps ahead of the mean at SS
and 0 to 22 ps ahead at FF (``clock_report`` on the final layout of run
r05). No SRAM path fails at either corner.
