.. ==========================================================================
.. floorplan.rst : outline, SRAM blocks, pins and power grid
.. ==========================================================================

================================
Recanati-TR floorplan notes
================================

1 Outline
=========

The outline was computed by the floorplan script from the synthesized
netlist, at 54% starting utilization and an aspect ratio of 1.5, and is fixed
since RTL freeze (commit 7f2a87c). Core corners lie on a 2.16 um grid, the
least common multiple of the row height (0.27 um), the site width (0.054 um)
and the M4 track pitch (0.048 um), so that macros placed flush with the top
and bottom core edges land on the M4 tracks. The die adds a 2.16 um margin on
each side.

The figures at RTL freeze are given in the following table.

=============================  ================================
Quantity                       Value
=============================  ================================
Standard cells (synthesis)     17,139, 2,432 um2
SRAM macros                    8 x 16.72 x 42 um, 5,618 um2
Core                           150.012 x 99.360 um
Die                            154.332 x 103.680 um, 16,001 um2
Aspect ratio                   1.51
Starting utilization           54.0%
=============================  ================================

The standard-cell area is less than the plan's first estimate of 4,500 um2,
because the design has about 17,000 cells where 50,000 were first estimated
(run r01). The planned size is corrected to about 18,000 cells. The die area
is held between 16,000 and 16,002 um2 by a goal of the limits. Later netlists are placed in this outline, and the floorplan script
prints the outline that their area alone would give, beside it.

2 SRAM blocks
=============

Each reader's four SRAMs form one block of two facing pairs. The SRAM pins
are all on the left edge on M4, so the west macro of each pair is mirrored
(MY) and the east one is not (R0), and the two pin edges face an 8 um channel.
The pairs are 2.16 um apart (two halos). The block is therefore
4 x 16.72 + 2 x 8 + 2.16 = 85.04 um wide and 42 um high. The east macro is
flush with the core edge, and the others are snapped down to the site grid.

Reader A's block (P0, T0, T1, T2 from west to east) is flush with the north
core edge, and reader B's (P1, T3, T4, T5) with the south edge. The space
between the blocks is 99.36 - 2 x 42 = 15.36 um high and holds the joint
sum, the detector and the ``sd_*`` output registers. Every macro carries a
1.08 um halo, as a placement blockage and as cut rows, so that no row shorter
than the tap rule allows is left beside a macro.

3 Pins
======

Pins are placed by interface, as given in the following table.

==================================  =============================  =====
Ports                               Edge                           Layer
==================================  =============================  =====
adc_a_data, afe_a_*                 west, upper half               M4
adc_b_data, afe_b_*                 west, lower half               M4
clk_core                            west, middle                   M4
sd_*                                east, between the SRAM blocks  M4
fmt_*                               south, west part               M5
cfg_*, clk_cfg, resets, scan_*      south, middle part             M5
==================================  =============================  =====

4 Power grid
============

The grid runs from the M1 and M2 rails through M5 and M6 straps at a 5.4 um
pitch and M7 straps at 10.8 um to an M8 and M9 mesh at 21.6 um, where the
block's supply pins are. M5 straps at a 2.16 um pitch cross every SRAM, to
reach its M4 supply bars. Vias between M6 and M7 and between M8 and M9 are
spread to the cut pitches that the ASAP7 rules need. Signals route on M2 to
M7.
