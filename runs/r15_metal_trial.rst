.. ==========================================================================
.. r15_metal_trial.rst : trial metal-only change on the spare cells
.. ==========================================================================

======================================================
Run r15: trial metal-only change on the spare cells
======================================================

Run r15 makes one small control change on the spare cells of the routed
layout, with the metal-only change flow of the Recanati-TR specification,
section 14, before the base layers are fixed. The change set is
``tests/cases/metal_trial``. It is a trial and is not released, and ``make
signoff`` does not run it. The trial was built with ``make metal
ECO=metal_trial`` and judged with ``make metal-check ECO=metal_trial`` on
three layouts in turn:

* the first spare layout (10 control islands, the plan's mix), built at 4
  threads from commit 06d1a7e (final DEF d889909b...); sections 1 to 7
  describe this first trial and the faults it found in the stage;
* the layout with 13 control islands and the plan's mix (commit f468614,
  final DEF 206c17b2...), with the stage of commit 740a9da;
* the release layout of commit d991902, with the control mix that the first
  trial called for (section 8).

1 Trial change
==============

The change counts how often lock is gained, so that firmware can tell a read
that locked twice from one that locked once. It needs new registers in the
loop and gates of several types, and it is given in the following table.

==================  ==========================================================
Item                Trial change
==================  ==========================================================
count               2 bits, rises of ``sd_lock``, stops at 3
read                STATUS (0x803) bits 8:7, which read 0 before
clear               write STATUS with bit 7 set; a clear wins over a rise
new registers       ``u_loop.lock_q``, ``u_loop.gain_held[1:0]``
rise                ``lock & ~lock_q``, one edge after lock is set
==================  ==========================================================

The rise is taken from the lock register and its copy, not from the lock
compare, so no new gate hangs on the compare cone. The model and bench are
unchanged and know nothing of the count, so the bench was not run on the
trial, and no test reads bits 8:7.

2 Trials and fixes
==================

The stage was written and tried on a scratch layout with islands of its own
before the release layout had its spares. Three faults were found there or
in the first sign-off run and fixed before the run below.

* The netlist comparison rebuilt each changed register input from its whole
  cone. The synthesis with spare masters maps the read multiplexer unlike
  the released netlist, so few of its nets match, and the two read data bits
  that gain a field cost 41 and 19 cells. The change came to 83 cells over
  eight islands, and a read path through it missed 833 ps by 65 ps at SS.
  A changed input is now joined to its released net by one gate and a term
  of the new cone, when the solver proves the form and it costs fewer
  cells. Both bits then cost 3 cells (an XOR2 and a
  two-gate term), and the change 32 cells.
* The stage's loop-control verdict read the slack of every path through a
  released pin that the change loads, its own new paths included, and so
  flagged a cone that only the new read path failed. A loaded pin is now
  judged on its released paths into loop and detector registers.
* The first sign-off run gave the spare-only netlist to the equivalence
  check, which left 123 of 2,459 registers undecided after 779 s, the
  detector's product registers (``u_detector.term_a_q``) first among them.
  That netlist maps the arithmetic into NAND, NOR and XOR trees, unlike the
  layout. The patched copy is now also
  synthesized as the release is, and sign-off proves the layout against
  that netlist in 268 s.

3 Result
========

The netlist comparison and the change stage report the following.

.. code-block:: text

   eco_diff: _34436_ patched as xor of the released input and _09977_, 3 cells against 41
   eco_diff: _34452_ patched as xor of the released input and _34444_, 3 cells against 19
   eco_diff: 12 of 12 matches proved
   eco_diff: 32 new cells (3 registers), 2 changed register pins
   eco_diff: DFFHQN 3, INV 6, NAND2 9, NOR2 11, OAI22 1, XOR2 2
   ECO: 3 flops joined chain 4 after position 285 (u_loop.pterm_q\[9\]$_SDFF_PP0_), 7.7 um more scan wire
   ECO: 60 nets to route
   ECO: 32 spares used, largest distance 20.2 um
   ECO: register stage on a loop-control cone: not needed (15 cones)
   ECO: 32 spares used, 60 nets rerouted, no cell added, moved or resized

The changed register pins are the inputs of ``u_regcore.core_rdata[7]`` and
``[8]``. The detailed route of the touched nets ended with no violation
(9, then 0), and it did not stop on pins of untouched nets. The three used
spare flops hang on leaf 0 of the loop branch, 12.7, 21.0 and 20.7 um from
its buffer, and join chain 4 after ``u_loop.pterm_q[9]``, which grows
from 334 to 337 registers. The stage took 5 s, the whole
``make metal`` about a minute.

The spares used are given in the following table, with the cell of the
spare-only netlist that each stands for and the Manhattan distance from the
spare to the mean place of the released cells that the cell joins (for a
cell that joins only new cells, the mean place of its neighbours' spares).

=================  =======  ===================================  ========
Spare              Type     New cell                             Distance
=================  =======  ===================================  ========
spare_c03_dff2     SDFHx1   ``u_loop.gain_held[0]``              7.3 um
spare_c04_dff2     SDFHx1   ``u_loop.lock_q``                    2.6 um
spare_c04_dff3     SDFHx1   ``u_loop.gain_held[1]``              1.3 um
spare_c01_nand0    NAND2    clear decode                         19.9 um
spare_c01_nand1    NAND2    clear decode                         4.6 um
spare_c01_nand2    NAND2    clear decode                         10.2 um
spare_c01_nand3    NAND2    clear decode                         1.2 um
spare_c01_nor2     NOR2     clear decode                         20.2 um
spare_c01_nor3     NOR2     clear decode                         6.3 um
spare_c01_inv2     INV      clear decode                         3.5 um
spare_c02_nand0    NAND2    clear decode                         8.6 um
spare_c02_nand1    NAND2    clear decode                         10.2 um
spare_c02_nor0     NOR2     clear decode                         11.7 um
spare_c02_nor1     NOR2     clear decode                         8.5 um
spare_c03_nand2    NAND2    clear decode                         2.9 um
spare_c03_inv1     INV      clear decode                         6.7 um
spare_c03_nor2     NOR2     count bit 0                          8.2 um
spare_c03_nor0     NOR2     count bit 1                          6.8 um
spare_c03_nor3     NOR2     count bit 1                          5.2 um
spare_c04_oai0     OAI22    count                                4.6 um
spare_c04_nand0    NAND2    rise                                 6.0 um
spare_c04_nand2    NAND2    count                                5.0 um
spare_c04_nor1     NOR2     count                                3.6 um
spare_c04_inv0     INV      count                                5.4 um
spare_c04_inv1     INV      count                                0.2 um
spare_c04_inv2     INV      count                                2.3 um
spare_c04_nor0     NOR2     lock copy input                      5.2 um
spare_c03_inv2     INV      read term                            4.8 um
spare_c04_nor2     NOR2     read term, bit 7                     6.6 um
spare_c04_nor3     NOR2     read term, bit 8                     6.4 um
spare_c04_xor1     XOR2     patch of ``core_rdata[7]``           3.0 um
spare_c02_xor1     XOR2     patch of ``core_rdata[8]``           5.5 um
=================  =======  ===================================  ========

Four control islands serve the whole change, and the farthest spare is
20.2 um from its place. Island c01 gave up all four of its NAND2, and c04
all four of its NOR2 and all three inverters, so the change spilled into
c02 and c03 for want of those types, not of room. No AOI22, buffer or tie
cell was needed, and no constant.

4 Timing
========

The worst slack through the used spares, from the final database with the
parasitics of the final stage, a session for each grade, mode and corner,
is given in the following table.

=====================  ==============  ==============
Mode, corner, check    1.1 GHz grade   1.2 GHz grade
=====================  ==============  ==============
func, SS, setup        +197.1 ps       +121.1 ps
func, SS, hold         +43.5 ps        +43.5 ps
func, FF, setup        +514.8 ps       +438.8 ps
func, FF, hold         +16.6 ps        +16.6 ps
shift, SS, setup       +9,288.1 ps     +9,288.1 ps
shift, FF, hold        +16.6 ps        +16.6 ps
=====================  ==============  ==============

The worst setup path through the change runs from the core reset
(``u_clocks.u_core_reset.align_q[1]``) into ``core_rdata[8]`` through the
patch XOR2. The clk_cfg request into the same register keeps +138.5 ps at
833 ps by the crossing's bound. The worst hold runs from the lock copy
(``spare_c04_dff2``) into the next used spare flop. Of the loop-control
cones, the worst is a load on the core reset (+150.6 ps at SS and 833 ps,
by the stage's estimate), and the new count registers keep +225.8 ps.

No register stage was needed, because the change reads the lock register
and not the compare. To see what a change on the compare cone costs, the
stage was also run once on a scratch copy of the set in which the rise is
taken from the compare in the same edge (``window_end & (error_window <
thr_on) & ~lock``). The count registers then missed by 229 ps and 173 ps
at 833 ps by the stage's estimate, and by 84.7 ps at 909 ps and 160.7 ps at
833 ps with the final parasitics. The added loads also left a released path
into the loop registers at +2.5 ps. On the compare cone, the LVT spares
therefore need a register stage at both grades, which the trial's RTL
provides. The scratch copy was not kept and had no sign-off run.

5 Sign-off
==========

The checks that judge a metal-only change were run for each grade, with
its own out folder (``build/signoff/metal_trial_1100`` and ``_1200``), and
gave the following.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 58 s
   PASS  routing      6 of 6 items passed, 187 s
   PASS  electrical   13 of 13 items passed, 243 s
   PASS  slack        42 of 42 items passed, 243 s
   PASS  equiv        6 of 6 items passed, 268 s
   PASS  drc          3 of 3 items passed, 484 s
   SIGNOFF PARTIAL recanati_tr_metal_trial (not signed off): 6 passed; not run: ...

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 61 s
   PASS  routing      6 of 6 items passed, 175 s
   PASS  equiv        6 of 6 items passed, 273 s
   PASS  electrical   13 of 13 items passed, 297 s
   PASS  slack        42 of 42 items passed, 297 s
   PASS  drc          3 of 3 items passed, 552 s
   SIGNOFF PARTIAL recanati_tr_1200_metal_trial (not signed off): 6 passed; not run: ...

The scan shift ran on the trial's netlist and new chain map:

.. code-block:: text

   scan_shift: 2450 scan flops, all on chains; 89 unused spare flops passed over
   scan_shift: chains 0:333 1:333 2:334 3:333 4:337 5:333 6:334 7:113
   SCAN PASS 400 shifts through 8 chains

Beyond that set, placement, structure, crossings, LVS and clocks were run
on both grades, each with its own out folder
(``build/signoff/metal_trial_more_1100`` and ``_1200``), and all five
passed in both. LVS traced the GDS's metal and vias to the cells' pins, as
for the release, without device extraction.

The frozen check found the base layers, ports, pins, pin order and outline
unchanged, with 0 cells added, removed, moved or resized and 60 nets
rerouted, the 60 that the stage touched, so the router moved no other wire.
The slack of the first spare layout was read with ``--only slack`` in both
grades for the comparison in the following table.

=====================================  ============  ============  ============  ============
Figure                                 1.1 GHz,      1.1 GHz,      1.2 GHz,      1.2 GHz,
                                       first spare   trial         first spare   trial
                                       layout                      layout
=====================================  ============  ============  ============  ============
setup slack at SS                      +88.8 ps      +86.9 ps      +12.8 ps      +10.9 ps
hold slack at FF, func and shift       +12.75 ps     +12.72 ps     +12.75 ps     +12.72 ps
placed cells, cell area (um2)          20,705,       20,705,       20,705,       20,705,
                                       2,961.7       2,961.7       2,961.7       2,961.7
nets rerouted, router violations, DRC  none          60, 0, 0      none          60, 0, 0
=====================================  ============  ============  ============  ============

The worst setup path is ``adc_b_data[0]`` into ``u_read_b.adc_q[0]`` before
and after, and the change touches neither. It lost 1.9 ps in both grades
because its input delay counts from the register that sign-off takes for
the mean clock arrival, which the three new clock sinks moved from
``u_joint.z0[6]`` (257.1 ps late arrival at SS) to
``u_read_b.line_q[3][1]`` (259.0 ps). The project's own clock report gives the same mean before and after
(237.5 ps at SS), with a skew of 19.9 and 19.8 ps. The worst hold path,
``cfg_addr[1]`` into ``u_regport.held_addr[1]``, moved by 0.04 ps.

6 Spare capacity
================

``make spare_inventory`` counts the free spares of the release layout by
island, with each island's distance to the nearest register of the loop,
the detector and the register port. The lock-loss change of release 1.1 was
mapped onto the spare types by the flow's own steps: the RTL before it (the
current RTL with the change's patch of commit 44d0d5c reversed, equal to the
RTL of that commit) and the current RTL were both synthesized with the spare
masters alone, and compared with patches allowed. Both the supply and the
demand in the following table are computed, not estimated.

==============================  =======  ===  ===  ====  ===  ===  ===  ===  =====
Set                             Islands  INV  BUF  NAND  NOR  AOI  OAI  XOR  Flops
==============================  =======  ===  ===  ====  ===  ===  ===  ===  =====
control islands                 10       30   10   40    40   20   20   20   40
within 20 um of loop, detector  15       40   15   50    50   25   25   25   50
or register port
all islands                     36       82   36   92    92   46   46   46   92
lock-loss change, spare types   -        22   0    53    64   11   17   5    10
trial change                    -        6    0    9     11   0    1    2    3
==============================  =======  ===  ===  ====  ===  ===  ===  ===  =====

The lock-loss change, 128 cells in the full library, becomes 172 gates and
10 flops in spare types. The islands within 20 um hold 230 gates and 50
flops, so they would carry its size, but not its mix: it needs 53 NAND2
and 64 NOR2 against 50 of each, while 42 of their 75 AOI22, OAI22 and
XOR2 and every buffer stay unused. Scaled by its NOR2 share, the largest
change of that kind that the islands within 20 um carry is about 50/64 of
it, 134 gates and 10 flops, and the rest would spill to islands farther
than 20 um. This scaling is an estimate. The control islands alone carry about
40/64 of it, 107 gates.

7 Mix, grid and ties
====================

The grid served the trial: four neighbouring control islands held it, no
spare lay more than 20.2 um from its place, and timing kept more than
120 ps at 833 ps. The tie scheme served too: each island's tie nets gave up
pins without a fault, the frozen check found the base layers unchanged, and
no constant was needed. The used spare flops found free clock leaves and a
chain link on the loop branch.

The mix does not serve as it stands. NAND2 and NOR2 are 69% of the trial's
gates and 68% of the lock-loss change's, AOI22 and XOR2 together under 10%
of either, and BUFx4 none, and the trial emptied the NAND2 of one island
and the NOR2 of another. Before the base layers are fixed, each control
island should trade one AOI22, one XOR2 and one of its four flops for two
NAND2 and three NOR2: three INVx2, one BUFx4, six NAND2, seven NOR2, one
AOI22, two OAI22, one XOR2 and three flops. That takes 179 sites against
199 today and, with the other islands as they are, puts 70 NAND2, 80 NOR2,
15 AOI22, 25 OAI22 and 40 flops within 20 um, enough for the lock-loss
change by type. The other islands can keep their mix. This mix was taken
before release (commit d991902), on the grid of 13 control islands, and on
the release layout the islands within 20 um hold 84 NAND2 and 97 NOR2
against the 53 and 64 that the lock-loss change needs (Recanati-TR
floorplan notes, section 5.3).

A used spare flop moves the port budgets' reference, as section 5 shows,
and the ADC input class has 10.9 ps at 833 ps after the trial. A change
with more flops can move it further, so the ADC inputs are read first
after any metal-only change.

8 Trials on the later layouts
=============================

After the first trial the control grid was spread over every register of the
loop, detector and register port (run r14), and then the control mix was
changed as section 7 proposed (6 NAND2, 7 NOR2, 1 AOI22, 2 OAI22, 1 XOR2, 3
INVx2, 1 BUFx4 and 3 flops an island). The same change set ran on both
later layouts without a change to the stage. The results are given in the
following table, with the first trial's.

=========================================  ==============  ==============  ==============
Figure                                     First layout    13 control      Release layout
                                                           islands, plan   (new mix)
                                                           mix
=========================================  ==============  ==============  ==============
spares used (flops), nets rerouted         32 (3), 60      32 (3), 61      32 (3), 59
islands used                               c01 to c04      c02, c04, c05,  c02, c04, c05,
                                                           c06             c06
largest distance of a spare                20.2 um         15.3 um         14.1 um
used flops' distance from the leaf buffer  12.7 to 21.0    4.0 to 8.6 um   29.9 to 44.8
                                           um                              um
register stage on a loop-control cone      not needed      not needed      not needed
slack through the spares, SS setup,        +121.1 ps       +50.0 ps        +113.0 ps
833 ps
slack through the spares, FF hold          +16.6 ps        +11.2 ps        +18.0 ps
whole design after the change, setup SS,   +10.9 ps        +15.2 ps        +14.4 ps
833 ps
whole design after the change, hold FF     +12.72 ps       +8.45 ps        +11.77 ps
frozen, equiv, routing, DRC, slack and     pass, both      pass, both      pass, both
electrical                                 grades          grades          grades
scan shift through every chain             pass            pass            pass
=========================================  ==============  ==============  ==============

On the release layout the change sits in four control islands. Island c04
gave up all six NAND2 and its XOR2, and c06 its three inverters and its
XOR2, so the next cells of those types came from c02 and c05, within
14.1 um. The three used flops hang on leaf
0 of the loop branch, 29.9 to 44.8 um from its buffer, because the nearer
leaves already hold 16 registers; the change's hold at FF still has
+18.0 ps, but a change with more flops on that branch should be read for
clock skew first. The spares used on the release layout are given in the
following table, with the netlist name of the cell that each stands for,
its distance from the mean place of the released cells it joins, and the
stage's own slack estimate at 833 ps.

=================  =========  ========================  ========  =========  ========
Spare              Type       New cell                  Distance  Setup SS   Hold FF
=================  =========  ========================  ========  =========  ========
spare_c04_dff2     SDFHx1     ``u_loop.gain_held[0]``   9.3 um    491.8      27.7
spare_c04_nor6     NOR2xp33   ``_43600_``               5.9 um    266.3      45.9
spare_c04_nand3    NAND2xp5   ``_41612_``               5.9 um    220.2      45.9
spare_c02_nand1    NAND2xp5   ``_41611_``               10.0 um   220.2      112.7
spare_c04_inv1     INVx2      ``_37205_``               5.3 um    220.2      112.7
spare_c04_nand1    NAND2xp5   ``_37204_``               11.6 um   220.2      112.7
spare_c04_inv2     INVx2      ``_36836_``               0.4 um    220.2      112.7
spare_c04_nand2    NAND2xp5   ``_36835_``               4.4 um    220.2      112.7
spare_c04_nor0     NOR2xp33   ``_36833_``               2.7 um    401.2      -
spare_c04_nand0    NAND2xp5   ``_36830_``               8.1 um    401.2      -
spare_c02_nor1     NOR2xp33   ``_36834_``               10.0 um   220.2      112.7
spare_c04_nand4    NAND2xp5   ``_35971_``               4.6 um    220.2      112.7
spare_c04_nor3     NOR2xp33   ``_35970_``               5.9 um    220.2      123.5
spare_c04_nand5    NAND2xp5   ``_35027_``               4.0 um    244.7      123.5
spare_c04_nor5     NOR2xp33   ``_35026_``               4.5 um    244.7      133.9
spare_c06_oai1     OAI22xp5   ``_43580_``               7.1 um    537.4      62.8
spare_c06_nand4    NAND2xp5   ``_43576_``               2.3 um    458.5      62.8
spare_c06_dff2     SDFHx1     ``u_loop.lock_q``         2.2 um    515.6      17.7
spare_c06_nor6     NOR2xp33   ``_66927_``               3.8 um    511.8      26.4
spare_c06_nand2    NAND2xp5   ``_43578_``               4.7 um    491.8      68.0
spare_c06_dff0     SDFHx1     ``u_loop.gain_held[1]``   8.6 um    490.6      32.0
spare_c04_nor4     NOR2xp33   ``_43609_``               4.1 um    220.2      61.3
spare_c06_nor1     NOR2xp33   ``_43608_``               4.9 um    458.5      87.0
spare_c06_inv0     INVx2      ``_43601_``               2.2 um    540.7      87.0
spare_c06_nor0     NOR2xp33   ``_43607_``               2.1 um    458.5      96.4
spare_c06_inv1     INVx2      ``_43577_``               6.9 um    491.8      68.8
spare_c06_inv2     INVx2      ``_43579_``               0.6 um    537.4      65.0
spare_c06_nor2     NOR2xp33   ``_41992_``               5.6 um    244.4      58.4
spare_c05_inv1     INVx2      ``_41991_``               14.1 um   203.7      150.1
spare_c06_xor0     XOR2xp5    ``patch_0``               7.7 um    172.5      58.4
spare_c06_nor4     NOR2xp33   ``_66459_``               4.9 um    203.7      71.7
spare_c04_xor0     XOR2xp5    ``patch_1``               10.4 um   96.7       71.7
=================  =========  ========================  ========  =========  ========

9 Not checked
=============

* The bench, gate-level simulation, coverage, mutants and the rtl check were
  not run, because the model and bench are unchanged and do not know the
  count. Nothing tests that STATUS bits 8:7 count rises or clear.
* Grid, power, drop, antennas, corners, parasitics, the constraint checks
  and the faults were not run, nor the own checks of power ratios, SLVT
  share and the four-state reset. The change adds no cell and no supply
  pin, and its leakage is that of the released spares.
* DRC samples windows. Each grade's run checked the same 36 of the die's
  176 windows, and three more draws of the 1.2 GHz configuration
  (``--seed 2``, ``3`` and ``4``, each with its own out folder) passed too.
  Together they cover about half of the box that holds the change's nets
  (47.7 to 99.0 um by 2.4 to 55.9 um): all of island c03, three quarters of
  c04, 60% of c02 and 40% of c01. The rest of the change was not checked by
  the deck, only by the router's own rules and the routing check.
* The capacity figures rest on one synthesis of each RTL with the spare
  masters. A change with many constants was not tried, so the tie cells'
  fanout was not loaded.
* On the two later layouts only the six checks of ``make metal-check`` and
  the scan shift ran: placement, structure, crossings, LVS and clocks were
  not run there, and DRC ran on its default 36 windows alone, without the
  extra draws of the first trial.
* The capacity figures on the release layout (Recanati-TR floorplan notes,
  section 5.3) take the release 1.1 change as mapped on the first layout's
  run; its cells do not depend on the layout.
