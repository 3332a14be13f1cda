.. ==========================================================================
.. r11_eco_lock_loss.rst : lock-loss change on the release 1.0 layout
.. ==========================================================================

==========================================================
Run r11: lock-loss change on the release 1.0 layout
==========================================================

Run r11 makes the lock-loss change of release 1.1 (STATUS bit 6 and
LOCK_LOSS, Recanati-TR interface specification, section 3.3) on the routed
database of release 1.0 (run r10), as the engineering change of the
Recanati-TR specification, section 12. The released RTL, model, bench,
constraints and flow scripts are unchanged; the change is the patch set in
``eco/lock_loss/``.

1 Estimate
==========

The goals of the change's sign-off configuration were written before its
first sign-off run, from trial runs of the change stage in a scratch folder.
Those trials gave 113 new cells and 200 touched nets. The estimate allowed
15% more cells for repair buffers and half as many nets again for wires that
the router moves next to the touched ones:

==============  ========  ================================================
Figure          Estimate  Basis
==============  ========  ================================================
cells_added     130       113 cells of the netlist comparison, +15%
nets_rerouted   300       200 touched nets, +50%
==============  ========  ================================================

The final comparison, with every match proved, gives 128 cells and touches
272 nets, and the router then changes the wires of 47 more. The cell goal
holds. The net goal was missed at 319, and it is set once more at 360, from
the 272 touched nets and a third more for their neighbours. The miss is kept
here and in the configuration's comment.

2 Trials and fixes
==================

The change stage was written and tried on a scratch copy before it ran in
the build. Four trials decided its form.

* The loss term first read the lock register's input. The lock compare sets
  the slowest path of the loop, and the stage's own timing after routing
  showed the count registers 59 ps short at SS (the compare arrives at
  1106 ps, the count register requires 1130 ps, and three gates follow).
  Forcing the compare's result into a kept net did not help. The registers
  now take a loss one edge late, from a registered copy of the qualifiers and
  the lock register, and the register port adds the last edge's loss, so the
  port shows the same values at the same edges. The worst setup slack into
  the new registers is then +259 ps.
* A first comparison matched nets by structure. Synthesis maps unchanged
  logic afresh (AND2 for NOR2, inverter pairs, swapped pins), so it found
  10,000 changed cells. Matching by simulation on shared random words found
  113.
* Simulation alone matched rare nets wrongly: the decodes of 0x803 and
  0x809, and the SRAM outputs, which the Liberty reader first took for
  undriven. The sign-off equivalence check then failed on 7 and later 8
  registers (``u_regcore.core_rdata[0]`` to ``[7]``, ``u_loop.lost_held``,
  ``u_loop.count_held``). Every match that the change rests on is now proved
  by an SMT solver before it is used. Of 135 matches, 134 are proved, and the
  one that is not is built from the new netlist. The equivalence check
  passes.
* The first chain map was traced through the netlist and lost chains 2, 5
  and 6, because repair had moved scan inputs to nets of the same value. The
  map is now the start map with the new flops in place, and the new flops
  join a link whose two flops hang on the loop branch. A link into a register
  of the register port had left 4.5 ps of shift hold.
* The first release run failed the change's faults on the floorplan and
  placed-constraint checks: make passes the variables of its command line
  to recipes in the environment, so the faults' make in the copy used the
  change's build folder. The sign-off run now starts without them, and the
  release run was made again on commit 44d0d5c.

3 Result
========

The netlist comparison and the change stage report the following.

.. code-block:: text

   eco_diff: 134 of 135 matches proved, 1 taken from the new netlist
   eco_diff: 128 new cells (10 registers), 8 changed register pins
   ECO: 10 flops joined chain 4 after position 39 (u_loop.pterm_q[16]), 20.0 um more scan wire
   ECO: repair: 0 gates made faster, 0 hold buffers
   ECO: 128 cells added, 272 nets rerouted

The detailed route of the touched nets ended with no violation after four
iterations (107, 21, 2 and 0 violations). It did not stop on pins of untouched nets, the trap of a detailed
route on a routed block that the sign-off command's notes describe, so no
further wires had to be taken out. The changed register pins are the inputs
of ``u_regcore.core_rdata[0]`` to ``[7]``. The new registers hang on leaves 2, 3 and 5 of the loop branch, at
most four on a leaf. The stage needed no repair at its margins (0 ps setup,
15 ps hold, the flow's). The figures before and after are given in the
following table, from the sign-off runs of the two configurations.

====================================  =============  =============
Figure                                Run r10        Run r11
====================================  =============  =============
Cells (placed database)               18,577         18,705
Cell area                             2,757.4 um2    2,773.5 um2
cells_added, removed, resized, moved  none           128, 0, 0, 0
nets_rerouted                         none           319
Setup slack, func, SS                 +20.5 ps       +20.5 ps
Hold slack, func and shift, FF        +9.1 ps        +6.7 ps
clk_core sinks, register spread, SS   2,328, 17.8    2,338, 17.8
SLVT share                            12.6%          12.5%
Power, full / single / idle, TT       8.177 / 4.965  8.204 / 4.996
                                      / 0.322 mW     / 0.323 mW
Single / full, idle / full            60.7%, 3.9%    60.9%, 3.9%
====================================  =============  =============

The worst hold path is now ``fmt_zone[0]`` into ``u_store.set_q[0]``
(+6.7 ps, it was +9.6 ps). The change touches neither, but the router moved
the wire from the port buffer to the hold buffer on that path, whose load
fell from 3.4 to 2.7 fF. The path of release 1.0's worst hold, ``fmt_head[3]``
into ``set_q[8]``, has +9.4 ps (it was +9.1 ps).

The worst path through the new logic is a register read of the clk_cfg
request into the read data register, timed by the crossing's bound:

.. code-block:: text

   Startpoint: u_regport.held_addr[8]$_DFF_P_ (clk_cfg)
   Endpoint: u_regcore.core_rdata[5]$_DFF_P_ (clk_core)
    155.1  155.1 ^ u_regport.held_addr[8]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    ...
     43.3  808.8 ^ eco_lock_loss_90/Y (AO221x1_ASAP7_75t_R)
      0.3  809.1 ^ u_regcore.core_rdata[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
    909.0  909.0   max_delay
           61.2   slack (MET)

4 Release run
=============

Run r11 signs off release 1.1 at commit 44d0d5c: ``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout into an empty build folder. It
rebuilds and signs off release 1.0 first, with every figure equal to run
r10's record, and then the change. The last lines of the change's sign-off
run and the summary of its own checks are given below.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 618 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       4 of 4 items passed, 20 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS recanati_tr_lock_loss: 30 passed; not applicable: antenna, rebuilt, levels, record
   ==== summary
   signoff-full pass 646 s
   clock_report pass 6 s
   path_report pass 0 s
   final_figures pass 1 s
   xcheck pass 3 s
   xcheck_netlist pass 5 s
   scan_shift pass 6 s
   power pass 1 s

The release 1.0 configuration gave SIGNOFF PASS (29 passed) with its eleven
own checks passing, and the whole run took 24.6 minutes on 8 threads.
``signoff run signoff/recanati_tr_lock_loss.toml --release`` then ran on the
same build, with its own output folder, and compared every figure with the
ones just written:

.. code-block:: text

   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       4 of 4 items passed, 15 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS recanati_tr_lock_loss: 31 passed; not applicable: antenna, rebuilt, levels

At the release only the main bench counts for mutants: 29 of 30 over all
modules and 17 of 20 in control logic, with the survivors of release 1.0's
release run. Line and branch coverage are 100.0% and 100.0%. The change's
views folder holds the 28 files of its manifest, which names run r11.

Commit 993051f, which adds these records, was checked out clean and signed
off again with a plain ``make signoff``: SIGNOFF PASS for release 1.0 (30
passed) and for the change (31 passed), each with the record compared, and
every own check of both, in 26.1 minutes. The DRC deck of the change's
configuration was also run with seeds 1, 2 and 3 on that build, each on 36
other windows drawn, and passed each time. Which windows hold the new cells
was not worked out, so what the Recanati-TR release note, section 6.4, says
of the sampled DRC holds for the change too.

5 What the stage does not do
============================

* It does not prove that a register whose input word is unchanged is
  unchanged: a change seen only on rare inputs would be missed there, and
  the sign-off equivalence check, which proves the whole netlist, is what
  rules that out.
* It routes the touched nets again in whole, and the router may move wires
  of other nets to make way. No setting holds other wires in place, so
  nets_rerouted counts those too.
* It places fill anew over the whole die, which the frozen checks do not
  count as moved cells.
* It leaves in place the released gates whose outputs the change no longer
  reads, because a removed start cell breaks the frozen placement. These are
  six OR5 gates, the last stage of the released read mux of six of the eight
  changed read-data bits. They switch with the read mux and draw little.
