.. ==========================================================================
.. r10_release.rst : release 1.0 sign-off run
.. ==========================================================================

=====================================
Run r10: release 1.0 sign-off
=====================================

Run r10 signs off release 1.0 at commit b339958. It is ``make signoff`` on a
clean checkout of that commit, into an empty build folder, with the sign-off
run's ``--record`` and ``RUN=r10`` so that the views' manifest names the run.
The commit holds the layout of run r09 unchanged; its later changes are in
the power bench's record of file names and in the documents. The routed DEF
came out identical to run r09's byte for byte.

1 Verdict
=========

The last lines of the sign-off run and the summary of the own checks are
given below.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 495 s
   PASS  rtl          7 of 7 items passed, 574 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       4 of 4 items passed, 12 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS recanati_tr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   ==== summary
   signoff-full pass 595 s
   clock_report pass 5 s
   path_report pass 1 s
   final_figures pass 1 s
   xcheck pass 3 s
   xcheck_netlist pass 4 s
   xcheck_case pass 3 s
   scan_shift pass 5 s
   scan_case pass 4 s
   power pass 1 s
   abstract_case pass 1 s

The whole run took 13.4 minutes on 8 threads. ``signoff run
signoff/recanati_tr.toml --release`` then ran on the same build, with its
own output folder, and compared every figure with the ones just written:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 515 s
   PASS  rtl          7 of 7 items passed, 532 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       4 of 4 items passed, 12 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS recanati_tr: 30 passed; not applicable: frozen, antenna, rebuilt, levels

At the release only the main bench counts for mutants: 29 of 30 caught
over all modules and 17 of 20 in control logic, against bars of 85% and
70%. Line and branch coverage are 99.3% and 99.4%.

The views folder holds the 28 files that its manifest lists, each with its
corner, run r10 and the make target that builds it. The manifest script
stops on a file that is no known view and on a view that is missing, so
``make`` built every view in the list.

2 Figures
=========

The main figures of run r10 are given in the following table.

====================================  ===================================
Figure                                Run r10
====================================  ===================================
Setup slack, func, SS                 +20.5 ps
Hold slack, func and shift, FF        +9.1 ps
Register arrival spread, SS           17.8 ps
clk_core insertion, SS / TT / FF      252 / 184 / 146 ps
Static IR drop, worst rail            0.80% (5.6 mV), SRAMs at 3 mW
DRC, LVS, routing                     0 violations, 0 shorts, 0 opens
Die area                              16,001 um2
Cells, synthesized and placed         17,139 and 18,577
SLVT share                            12.6%
Power, TT, full / single / idle       8.177 / 4.965 / 0.322 mW
Single reader / full load             60.7%
Idle / full load                      3.9%
Line and branch coverage              99.3% and 99.4%
====================================  ===================================

3 DRC draws
===========

The DRC check runs its deck on a draw of 36 of the die's 176 windows. Four
more draws (``signoff run signoff/recanati_tr.toml --only drc --seed N`` for
N from 1 to 4, each into its own output folder) ran on the release layout
and passed, with 20,014 to 20,786 markers in 15 or 16 of the rules that
stock blocks break too, which are not judged. The draws overlap: by the
position of each window's shapes, the five draws together cover about 80
of the 176 windows.

4 Reproduction
==============

The build machine was replaced before this run. ``make signoff`` on a clean
checkout of commit 0c1571a, which holds run r08's layout, first rebuilt it
on the new machine and gave SIGNOFF PASS with the same slacks to the
fs (+21.669 ps setup, +7.557 ps hold) and the record check passing on all
24 figures. After this record and the figures that the run wrote were
committed, ``make signoff`` on a clean checkout of that commit, c55a4a9,
gave SIGNOFF PASS again (30 passed, the record check comparing all 24
figures) with every own check passing.

5 Not checked
=============

What this run leaves out is listed in the Recanati-TR release note,
section 4: the DRC windows that no draw reached, LVS without device
extraction, the partial equivalence proof of the routed netlist, timing
simulation, test patterns, power outside TT and electromigration. The
single-reader power margin stays open.
