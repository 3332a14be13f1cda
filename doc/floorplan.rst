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

5 Spare cells
=============

The layout carries islands of spare cells, so that a change asked for after
the base layers are fixed costs metal masks only. The islands are placed by
a hook of global placement (flow/spare_cells.tcl), after the scan stitch and
before legalization, on free sites of two adjacent rows. The cells are LVT,
named ``spare_<island>_<cell>``, and placed FIRM. Every input is tied and
every output is open, so no spare cell can toggle. Spare gates and ties are
dont_touch. Spare flops are left free, because the tree builder stops on a
dont_touch flop.

5.1 Mix
-------

The two kinds of island are given in the following table. The flops are the
scan flop of the chains (SDFHx1).

==============================  =========  =========  ==========
Cell                            Control    Other      Input tie
==============================  =========  =========  ==========
INVx2                           3          2          tie-high
BUFx4                           1          1          tie-high
NAND2xp5                        6          2          tie-high
NOR2xp33                        7          2          tie-low
AOI22xp5                        1          1          tie-high
OAI22xp5                        2          1          tie-low
XOR2xp5                         1          1          tie-high
SDFHx1 (CLK, D, SE, SI)         3          2          tie-low
TIELOx1, TIEHIx1                1, 1       1, 1
Cells                           26         14
Width of each of the two rows   4.9 um     3.0 um
==============================  =========  =========  ==========

A control island's tie-low drives 34 inputs and its tie-high 22. The
spare flops' clock is tied low like their data and scan pins, so the
project's steps that look at every flop (the stitch, the placed checks and
the scan coverage) pass over a spare flop whose four inputs are on its
island's tie-low and whose output is open.

5.2 Grid
--------

The hook finds by query the rows, the fixed cells and blockages, the SRAM
blocks with their halos and the pin channels between facing SRAMs. The
control region is the spread of the registers of the loop, detector and
register port after global placement. Islands are placed on three sets of
points:

* control islands on a grid of at most 14 um over the control region, at
  the points that have one of those registers within 10 um;
* other islands on a grid of at most 20 um over the core, outside the
  control region and the SRAM blocks;
* two other islands in each of the four SRAM pin channels (5.84 um of rows,
  42 um deep), at a quarter and three quarters of the depth.

Each island takes the nearest place within 10 um where both rows are free.
Where a row site is still farther than 19 um from every island, one more
island is placed there.

Where a register of the loop, detector or register port still lies
farther than 12 um from every control island, one more control island is
placed at the register farthest from them, until none is; the check allows
14 um, and the rest is left for the registers that legalization moves. This
rule was added in release 3.0, whose placement spreads those registers
wider than the grid's points near them.

The islands of release 3.0 (run r22) are given in the following table,
with their centres in um. The layout picture of the README marks them
white.

=======  ======  ======  =======  ======  ======  =======  ======  ======
Island   x       y       Island   x       y       Island   x       y
=======  ======  ======  =======  ======  ======  =======  ======  ======
c01      46.7    9.4     c02      59.4    9.4     c03      34.0    23.2
c04      46.7    37.3    c05      59.4    37.3    c06      59.4    51.0
c07      72.1    51.0    c08      84.8    51.0    c09      97.4    51.0
c10      110.1   51.0    c11      122.8   51.0    c12      135.5   51.0
c13      88.2    18.1    c14      88.2    71.8    c15      88.2    35.4
o01      11.5    12.2    o02      30.3    12.2    o03      11.5    31.9
o04      49.0    31.9    o05      11.5    51.8    o06      30.3    51.8
o07      49.0    51.8    o08      11.5    71.8    o09      30.3    71.8
o10      49.0    71.8    o11      11.5    91.5    o12      30.3    91.5
o13      49.0    91.5    o14      64.4    81.5    o15      150.5   58.0
o16      62.1    101.2   p01      87.8    12.7    p02      131.4   12.7
p03      87.8    33.8    p04      131.4   33.8    p05      87.8    69.9
p06      131.4   69.9    p07      87.8    91.0    p08      131.4   91.0
=======  ======  ======  =======  ======  ======  =======  ======  ======

The control region of run r22 spans 27.7 to 141.9 um in x and 2.5 to
71.8 um in y, from 612 registers: the loop and detector lie west of the
SRAM blocks and in the channel between them. The grid gave 12 control
islands (c01 to c12), and the rule above added c13, c14 and c15, which
stand in the pin channel between the prior and tap SRAMs, where loop
registers were placed. The 15 control, 16 other and 8 channel islands hold
726 cells. After
global placement the farthest standard cell lies 17.5 um (Manhattan, from
its centre to the island's box) from an island, and the farthest register
of the loop, detector and register port 11.0 um from a control island.

Release 2.1 and 2.2 held 37 islands (13 control, 16 other and 8 channel,
674 cells and 71.7 um2, 0.48% of the core area), placed by the grid alone
(run r14): the control region spanned 42.1 to 74.2 um in x and 2.4 to
84.4 um in y, the farthest standard cell lay 17.3 um and the farthest
control register 10.5 um from an island, and the utilization after routing
rose from 57.0% in release 2.0 to 57.4% inside the outline fixed at RTL
freeze.

5.3 Sizing
----------

The spare budget follows the one functional change that the block has had:
the lock-loss change of release 1.1 added 128 cells, ten of them registers,
all in the loop and register port. Mapped onto the spare types by the
metal-only change flow's own synthesis and netlist comparison (run r15), it
needs 172 gates and 10 flops when changed register inputs are patched, as
the change stage does, and 183 gates when every changed cone is rebuilt
whole. The plan's control mix (4 NAND2, 4 NOR2, 2
AOI22, 2 XOR2 and 4 flops) left the islands within 20 um of the loop,
detector and register port 58 NOR2 against the 64 it needs, so the control
mix was changed after the trial, before the base layers are fixed. The
spares of the release 2.1 layout against that change are given in the
following table (``make spare_inventory``, distances from the island's
centre to the nearest register of the loop, detector or register port).

===============================  =======  ===  ===  ====  ===  ===  ===  ===  =====
Set                              Islands  INV  BUF  NAND  NOR  AOI  OAI  XOR  Flops
===============================  =======  ===  ===  ====  ===  ===  ===  ===  =====
control islands                  13       39   13   78    91   13   26   13   39
within 20 um of that logic       16       45   16   84    97   16   29   16   45
all islands                      37       87   37   126   139  37   50   37   87
release 1.1 change, patched      -        22   0    53    64   11   17   5    10
release 1.1 change, rebuilt      -        24   0    55    67   13   19   5    10
===============================  =======  ===  ===  ====  ===  ===  ===  ===  =====

The control islands alone carry the release 1.1 change type by type in both
forms. Scaled by its type counts, the islands within 20 um carry about 1.45
times a change of its kind in the patched form and 1.23 times in the
rebuilt form, bound by the AOI22 in both, and the control islands alone
about 1.2 and 1.0 times. These factors are estimates.

On the release 3.0 layout (run r22, section 4) the 15 control islands hold
45 INV, 15 BUF, 90 NAND2, 105 NOR2, 15 AOI22, 30 OAI22, 15 XOR2 and 45
flops, and the 25 islands within 20 um of that logic 65, 25, 110, 125, 25,
40, 25 and 65. Scaled the same way, the islands within 20 um carry about
1.95 times the release 1.1 change in the patched form and 1.87 times in
the rebuilt form, bound by the NOR2, and the control islands alone about
1.36 and 1.15 times, bound by the AOI22. These factors are estimates.

6 Derivative with four 256x128 SRAMs
====================================

The derivative of release 3.1 keeps release 3.0's outline, pins, pin order
and power grid, and holds the store in four fakeram_256x128 macros of
16.72 x 84 um in place of the eight 256x64 macros. The SRAM area (5,618
um2) is the same. Its flow settings (flow/config_sram128.mk) include those
of release 3.0 and change the SRAM row, the SRAM master and one closure
setting. The scripts that place the macros, pins, grid and spare islands
are those of release 3.0, and find the macros, channels and control
registers by query.

6.1 Arrangement
---------------

An 84 um macro fills 85% of the 99.36 um core height, so the four macros
form one row of two facing pairs, MY beside R0, with the pin edges of each
pair facing an 8 um channel and the pairs 2.16 um apart. The row is
4 x 16.72 + 2 x 8 + 2.16 = 85.04 um wide (85.104 um once the columns are
snapped to the site grid). Two arrangements were placed at the trial
stage and compared with release 3.0 at the same stage (run r23).

* (a) The row is flush with the north and east core edges. A strip of
  14.28 um of rows (52 rows) lies below it, and the logic west of the row
  is 63.8 um wide.
* (b) The row is set back 10.8 um from the east core edge, leaving a
  column of 9.7 um of rows beside the ``sd_*`` pins for the output
  registers.

The main figures at the trial stage (SS, 833 ps, after the clock tree and
global routing) are given in the following table, from run r23.

============================  ===========  ===========  ===========
Figure                        Release 3.0  (a)          (b)
============================  ===========  ===========  ===========
worst setup slack             -15.6 ps     +0.8 ps      +4.5 ps
loop integrator and NCO       +43.2 ps     +39.5 ps     +15.6 ps
equalizer products            +12.2 ps     +12.9 ps     +7.3 ps
into SRAM                     +133.9 ps    +102.5 ps    +70.9 ps
die above routing capacity    0.4%         1.4%         2.2%
full load, TT                 7.564 mW     7.570 mW     7.635 mW
============================  ===========  ===========  ===========

The placer left the column of (b) nearly empty, because the output
registers follow the detector, whose inputs come from the joint sum west
of the macros. The column only narrowed the logic region, and the loop,
the equalizer and the paths into the SRAMs lost slack against (a).
Arrangement (a) is used. It matches release 3.0 at the trial stage within
the stage's noise and draws the same power.

The row is placed on the north edge because in R0 and MY the read data
pins take the lowest 37 um of each pin edge, which then lie nearest the
strip and the logic west of the row. On the south edge they would sit at
the dead end of the channels, and flipping the macros would put their pins
half an M4 pitch off the tracks. The prior and short-tap macros (YA and YB)
form the west pair, nearest the loop, the skew registers and the front-end
output registers that a set load writes, and the long-tap macros (XA and
XB) form the east pair.

The picture of each trial is given below (spare islands white).

.. image:: images/trial_r23_a.png

.. image:: images/trial_r23_b.png

6.2 Channels and pin access
---------------------------

Each pin channel keeps the 8 um of release 3.0 (5.84 um of rows between
the halos). A 256x128 edge carries 267 pins on 84 um, against 150 on 42 um
for a 256x64, so a channel serves about as many pins per um of its length,
and the two channels hold the same row area as release 3.0's four
(2 x 5.84 x 84 = 981 um2) for the hold buffers on the SRAM inputs. The
macros obstruct M1 to M4 only, so signals leave a channel through its
south end or on M5 to M7 over the macros. The M5 straps of the SRAM grid
(2.16 um pitch) leave most M5 tracks over the macros free, and M6 and M7
carry only the core grid's straps there.

The pins keep the spans of release 3.0, which were derived from its two
SRAM blocks. The flow settings give that frame (PIN_FRAME: macro width and
height, channel and halo of release 3.0), so that the pin script places
every pin where release 3.0 has it, and the pin tables generated from the
derivative's abstract equal the committed ones. The ``sd_*`` pins (46.3 to
57.4 um on the east edge, on M4) now lie in front of XB. Their wires enter
through the 2.16 um die margin and the halo and cross XB on M5 to M7 to
the output registers.

6.3 Tap registers and the macro outputs
---------------------------------------

A set load reads all four macros in one cycle, and each 128-bit word
passes the write buffer's forwarding multiplexers on its way to the tap,
skew, integrator and front-end registers. On the routed layout of run r23
the tap registers of reader A (144) lie at 35 to 64 um in x and 33 to
64 um in y, those of reader B at 14 to 43 um and 9 to 35 um, and the
front-end output registers at 45 to 64 um in x, so every tap register is
west of the row and the longest read paths start at the east pair and
cross the west pair on M6. The write buffer's 556 registers lie in the
channels and the strip, between the register port and the macros, and the
detector and output registers lie in the strip. The paths out of the SRAMs
keep +70.3 ps at SS at 833 ps and the paths into them +114.3 ps.

6.4 Power grid
--------------

The grid script is that of release 3.0, and its SRAM grid takes the
macro masters that the netlist holds. M5 straps at a 2.16 um pitch cross
each macro to its M4 supply bars. With each macro at 6.6 mW the static IR
drop of run r23's layout is 1.09% (7.6 mV), within the 3% limit.

6.5 Spare cells
---------------

The islands follow the plan of section 5.2 on the derivative's placement.
A pin channel is 84 um deep, and takes one island for every 21 um of its
depth, so each channel holds four islands, at 1/8, 3/8, 5/8 and 7/8 of its
depth (release 3.0's 42 um channels take two by the same rule). The
layout of run r23 holds 14 control, 17 other and 8 channel islands, 714
cells. The release layout of run r24, placed again after the write
buffer's registers were renamed, holds 12 control, 17 other and 8 channel
islands, 662 cells, with no standard cell farther than 17.5 um from an
island; the figures below are run r23's. The farthest standard cell lies 17.4 um from an island and the
farthest register of the loop, detector and register port 9.4 um from a
control island. The 19 islands within 20 um of that logic hold 52 INV,
19 BUF, 94 NAND2, 108 NOR2, 19 AOI22, 33 OAI22, 19 XOR2 and 52 flops.
Scaled by the type counts of the release 1.1 change (section 5.3), they
carry about 1.69 times a change of that kind in the patched form (bound by
the NOR2) and 1.46 times in the rebuilt form (AOI22), and the control
islands alone about 1.27 and 1.08 times (AOI22). These factors are
estimates.

6.6 Write decodes and spare flop leaves (release 3.2)
-----------------------------------------------------

The metal-only trial change of run r22 clears its new two-bit count with a
write of STATUS with bit 8 set. On release 3.0's base the netlist
comparison took the STATUS write decode from the layout. On the
derivative's base of release 3.1 no released net held that decode, the
change stage built it again from the held address bits, ten spare gates
deep between the pin channel of the west SRAM pair and the loop strip, and
the path from the held address (clk_cfg) to the count's flops missed its
bound of one clk_core period, with the clock latency ignored, by 18.7 ps
at 833 ps (run r24, section 4). The clock leaf of the spare flops played no
part in that path.

Two ways close such a crossing on the derivative:

* keep a released net for each register word's write decode, so that a
  change joins the decode with one or two spare gates at its driver; or
* place the islands so that a decode rebuilt from spares meets the bound
  at 833 ps.

The first is used. Its delay does not depend on where the islands fall,
which moves with every placement of the derivative (run r24's layout had
12 control islands, run r25's has 20), and it costs no cell: the
derivative's synthesis keeps the write decodes of LOOP_CTRL, LOCK_CTRL,
LOCK_THR and STATUS and the LOCK_LOSS clear as nets of their own (the
setting ``SYNTH_KEEP_NETS`` of ``VARIANT=sram128`` in the Makefile), and
release 3.0's netlist, which does not take the setting, is unchanged.
Since a full decode is true in none of the comparison's random words, the
comparison draws a family of words around one input that sets each kept
decode (Recanati-TR specification, section 14).

Both ways were tried with the trial change of run r22, unchanged, on the
first layout of run r25, and the kept decode again on its final layout,
whose placement and islands are the same (run r25, section 4). ``make
VARIANT=sram128 metal-check ECO=metal_trial`` passed at both grades in
each case. The figures are given in the following table (SS at 833 ps and
FF, sign-off's timing of the metal-check run at 1.2 GHz).

=============================================  ===============  ===============  ===============
Figure                                         First layout,    First layout,    Final layout,
                                               decode rebuilt   decode kept      decode kept
=============================================  ===============  ===============  ===============
spare cells used (of them flops)               29 (3)           22 (3)           22 (3)
held address to the count flops, setup         +119.1 ps        +152.8 ps        +153.2 ps
worst setup into the count flops               +99.5 ps         +133.1 ps        +134.7 ps
worst hold into the new flops, FF              +45.8 ps         +43.3 ps         +43.1 ps
whole design, setup at 833 ps and hold         +19.7, +13.7 ps  +19.7, +13.8 ps  +19.9, +14.3 ps
=============================================  ===============  ===============  ===============

The rebuilt decode meets the bound on this layout too, because the
placement of run r25 has control islands beside the register port; the
kept decode does not rest on that. The worst setup path into the count's
flops starts at the store's buffered word compare, which enters the
register port's execute term through the access wait, and stays within
one clk_core cycle.

A used spare flop joins the clock leaf of its domain that costs least:
the distance of the leaf's arrival from its partners' mean, its wire, and
in the derivative the time by which the leaf arrives after the latest
partner that launches into the flop or before the earliest one that
captures from it, since that time comes off hold (``ECO_LEAF_COST=hold``,
set by ``SPARE_LEAF_COST`` of ``VARIANT=sram128``). In the trial the three
flops took ``clk_loop_leaf_1`` on the final layout, 3 to 11 ps after their
partners' mean at SS, with hold at FF of +43.1 ps or more into them.

6.7 Spare capacity of run r25's layout
--------------------------------------

The layout of run r25 holds 20 control, 14 other and 8 channel islands,
828 cells, with no row site farther than 18.7 um from an island. The 30
islands within 20 um of the loop, detector and register port hold 80 INV,
30 BUF, 140 NAND2, 160 NOR2, 30 AOI22, 50 OAI22, 30 XOR2 and 80 flops
(``make VARIANT=sram128 spare_inventory``), and the 20 control islands 60,
20, 120, 140, 20, 40, 20 and 60. Scaled by the type counts of the release
1.1 change (section 5.3), the islands within 20 um carry about 2.50 times
a change of that kind in the patched form (bound by the NOR2) and 2.31
times in the rebuilt form (AOI22), and the control islands alone about
1.82 and 1.54 times (AOI22). Release 3.1's factors, taken on run r23's
layout, were about 1.69 and 1.46 times. These factors are estimates.

6.8 Spare islands of run r27's layouts
--------------------------------------

The layouts of run r27, laid out again with the step window of release
3.2, place their islands on their own placement. The layout with eight
SRAMs holds 17 control, 18 other and 8 channel islands (720 cells), and
the derivative 13 control, 18 other and 8 channel islands (624 cells)
(``make spare_inventory``). The numbers of each type within 20 um of the
loop, detector and register port are given in the following table, with
the factors of the release 1.1 change of section 5.3 (patched and rebuilt
forms), which are estimates.

=========================  =======  ===  ===  ====  ===  ===  ===  ===  =====  ===================
Set                        Islands  INV  BUF  NAND  NOR  AOI  OAI  XOR  Flops  Factors
=========================  =======  ===  ===  ====  ===  ===  ===  ===  =====  ===================
eight SRAMs, within 20 um  29       75   29   126   143  29   46   29   75     2.23 / 2.13 (NOR2)
eight SRAMs, control       17       51   17   102   119  17   34   17   51     1.55 / 1.31 (AOI22)
derivative, within 20 um   20       53   20   92    105  20   33   20   53     1.64 (NOR2) / 1.54
                                                                                (AOI22)
derivative, control        13       39   13   78    91   13   26   13   39     1.18 / 1.00 (AOI22)
=========================  =======  ===  ===  ====  ===  ===  ===  ===  =====  ===================

Run r26's derivative held 19 islands within 20 um of that logic, for 1.61
and 1.46 times, and run r25's 30, for 2.50 and 2.31 times.
