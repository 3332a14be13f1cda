.. ==========================================================================
.. r04_first_route.rst : first routed GDS and layout sign-off
.. ==========================================================================

==============================================
Run r04: first routed GDS and layout sign-off
==============================================

The design was taken from global placement to a routed GDS with the SRAM
clock subtree of run r03: scan stitch, placement repair, clock tree, global
and detailed route on M2 to M7, filler cells, final database, DEF and GDS,
then the hand-off views (``make -f Makefile -f make/backend.mk views``). The
sign-off command then ran its slack, electrical, clocks, placement and
routing checks on the routed DEF and GDS (``signoff-layout``). The whole
back end takes under two minutes on 8 threads.

1 Scan chains
=============

All 2,419 scan flops were stitched by location, as given in the following
table. Chain 6 covers the easternmost strip, which spans the SRAM channels
and the detector between the blocks, so its wire is the longest.

=====  ========  =========  ===========
Chain  Clock     Registers  Length (um)
=====  ========  =========  ===========
0      clk_core  329        841
1      clk_core  329        770
2      clk_core  330        591
3      clk_core  329        575
4      clk_core  330        553
5      clk_core  329        980
6      clk_core  330        2,616
7      clk_cfg   113        563
=====  ========  =========  ===========

Placement had already given ``scan_en`` a tree of 60 buffers and inverters,
so the port drives two pins. Placed WNS at SS fell from +26.2 ps (run r02)
to +14.0 ps, because the chains load the functional outputs of the flops.

2 Global route
==============

With the platform reserve of 25% on every layer, global route ended with 6
gcell edges over their derated capacity, none short of real tracks.

.. code-block:: text

   [INFO GRT-9010] 6 gcell edges exceed the adjusted capacity by 6 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (85.5, 41.0) (87.8, 43.3) um: 105% of what detailed routing can fill

That area is the north mouth of the channel between P1 and T3, where the
SRAM pins of reader B's block meet the logic. M4 to M7 carry no cell pins, so
their reserve was lowered to 15%, with 25% kept on M2 and M3. One edge
stayed one track over its derated capacity, again with free tracks, and
detailed routing finished with no violation in both runs.

3 Results
=========

The figures of the first routed run (reserve 25% on every layer) and of the
run with the lower reserve on M4 to M7 are given in the following table.
Slack comes from the sign-off command, on extracted wires with 5% derates.

==================================  ===========  ===========
Figure                              25% on all   15% on M4-7
==================================  ===========  ===========
Setup WNS at SS, func               +22.3 ps     +31.2 ps
Setup TNS at SS                     0            0
Hold at FF, func and shift          +9.3 ps      +5.6 ps
Global route overflow (edges)       6            1
Router violations                   0            0
Placed cells                        18,436       18,429
Cell area                           2,739 um2    2,739 um2
Utilization                         56.6%        56.6%
Clock skew at registers             12.0 ps      12.5 ps
Insertion delay of clk_core at SS   242 ps       242 ps
Largest port register offset        6.7 ps       6.6 ps
==================================  ===========  ===========

The worst hold path is ``cfg_addr[0]`` into ``u_regport.held_addr[0]`` at
FF. The flow repaired hold with a 15 ps margin, and sign-off reads about
10 ps less on that path, so the margin is not to be lowered.

4 Not checked
=============

The sign-off checks drc, lvs, antenna, grid, ir and power were not run on
this layout, nor the scan shift simulation on the routed netlist. The SRAM
paths rest on the typical-only SRAM view with a 10% derate, so their slack
is an estimate.
