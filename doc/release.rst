.. ==========================================================================
.. release.rst : releases of the block
.. ==========================================================================

==================================
Recanati-TR releases
==================================

1 Release 3.2
=============

Release 3.2 mends the acquisition of the loop and the end of a lock window
in both layouts, revises the derivative with four 256x128 SRAMs before its
masks are made, and checks every DRC window of both layouts. The loop
change lays out both configurations again (run r27), so release 3.0's
layout of run r22 is replaced by run r27's layout with eight 256x64 SRAMs.
Release 3.2 is not yet signed off: the DRC window tables of run r27's
layouts are being drawn (section 1.7).

1.1 Change
----------

* Acquisition step, both layouts. A read that started 0.35 to 0.5 sample
  from the symbol instants settled at the second stable zero of the
  decision-directed timing error and never locked. Until a read's first
  window of 64 valid cycles with an error sum below 384, every second such
  window above 768 now steps the NCO by half a sample, at most eight
  times a read (Recanati-TR specification, section 6.3). The windows are
  the step's own, so LOCK_CTRL and LOCK_THR act on the lock flag alone.
  The step takes the place of one Pterm, within the loop latency of 16
  cycles.
* Window end, both layouts. A window ends when cnt + 1 >= 2^w, so a
  LOCK_CTRL write that lowers w during a read no longer stops the lock
  detector until its count wraps (specification, section 7).
* Derivative clock. Run r24's register skew at SS of 121.8 ps came from
  the write buffer's 56 control and forwarding registers, which shared the
  store root gate's output with the SRAM clock pins, and the flow moves
  that gate up the tree so that the SRAMs are clocked ahead. Those
  registers now have a gate of their own in the store (``u_gate_buffer``,
  the store root gate's enable terms, scan test enable), and the flow
  hangs them on four leaves trimmed to the mean register arrival. The
  store root gate clocks the SRAMs alone (specification, sections 10.4 and
  15.3). The top passes the access wait to the store, which the eight-SRAM
  store leaves unread.
* Derivative spares. The derivative's synthesis keeps the write decode of
  each register word as a net of its own, the metal-only comparison draws
  words that set each kept decode, and a used spare flop's clock leaf is
  priced also by the hold margin that it takes (Recanati-TR floorplan
  notes, section 6.6).
* Derivative closure. The threshold recovery after global routing
  compared the timer's cell names with the database's, so no register of
  a bus was kept (run r25, section 3). After detailed routing the flow
  times the derivative's endpoint groups again with each input path
  referred to the mean clock arrival of each corner, as sign-off does, and
  gives back hold buffer delay on a group under its floor (run r26,
  section 4).
* Input hold, both layouts. The port budgets count from one register clock
  pin, which moves away from the mean arrival as the tree is finished. The
  hold margin step at the inputs after global routing now reads hold and
  setup room against each corner's mean arrival (run r27, section 4).
* DRC windows. The draws of sign-off's DRC run several at once on a
  read-only copy of each layout, into a committed table of every window
  and the passing draw that checked it, and ``make signoff`` checks the
  table (section 1.4). The four-state check also runs on each layout's
  routed netlist, and each endpoint group's worst setup at 833 ps is held
  to its floor by an own check (``make group_floors``), which sign-off
  does not judge.
* Verification. The acquisition bench (Recanati-TR verification notes,
  section 10) sweeps start phases in both reader modes, reads from the
  second zero at lock settings other than the reset ones, lowers
  LOCK_CTRL during reads, measures the step's path, and reads STATUS
  after core resets that find the overrun flag set. It runs on the RTL at both grades and at EQ_TAPS 6 and on each routed
  netlist. The unit proofs compare the derivative's units with release
  3.0's except the store, its SRAM wrapper, the top and now the loop.

1.2 Figures
-----------

The main figures of release 3.2's layouts (run r27, the recording runs on
commit cd48bbb with the layouts of that commit) against those of release
3.1's records (run r22's layout with eight SRAMs and run r25's revised
derivative) are given in the following table. Power is the project's power
check at TT; the other figures are sign-off's.

==========================================  ===============  ===============  ===============  ===============  ===============
Figure                                      Limit            Eight SRAMs,     Eight SRAMs,     Derivative,      Derivative,
                                                             run r22          run r27          run r25          run r27
==========================================  ===============  ===============  ===============  ===============  ===============
setup at SS, 833 ps / 909 ps (ps)           at least +10     +17.9 / +93.9    +23.7 / +99.7    +19.9 / +95.9    +22.4 / +98.4
hold at FF (ps)                             at least +10     +14.7            +14.2            +14.3            +12.8
register skew at SS, clk_core (ps)          46.9 derivative  36.9             32.8             40.3             43.1
full load, TT, 833 / 909 ps (mW)            8.416            7.827 / 7.176    7.857 / 7.205    7.991 / 7.328    8.028 / 7.363
the same with the layout's delays, 833 ps   9.342            9.007            8.973            9.085            9.115
cell power in sign-off, 1.2 GHz (mW)        8.226 (goal)     7.652            7.686            7.823            7.856
idle / full, 833 and 909 ps                 15%              4.7%, 4.8%       4.9%, 5.0%       6.8%, 6.9%       5.5%, 5.7%
single / full, 833 and 909 ps               62%              60.2%, 60.3%     60.1%, 60.1%     60.3%, 60.3%     61.3%, 61.4%
SLVT share                                  32%              14.6%            17.3%            15.7%            15.3%
static IR drop, 1.2 / 1.1 GHz               3%               0.66% / 0.60%    0.75% / 0.68%    0.65% / 0.59%    0.75% / 0.68%
cells synthesized / placed                  36,000           17,672 / 20,269  17,856 / 20,679  20,513 / 24,743  20,945 / 25,161
die area (um2)                              16,000-16,002    16,001           16,001           16,001           16,001
==========================================  ===============  ===============  ===============  ===============  ===============

All four configurations gave SIGNOFF PASS in their recording runs (29
passed each), and every own check of each grade passed, 18 steps each.
Every endpoint group keeps its floor at 833 ps, the closest being skew
integrator B on the eight-SRAM layout (+23.7 against +23.0 ps) and the ADC
input registers on the derivative (+22.4 against +10.4 ps). Coverage
reaches 100% of lines and branches, and the recording runs caught 29 of
30 and 18 of 20 mutants with the extra benches. The derivative's register
skew (43.1 ps) and single-reader ratio (61.4% at 909 ps) are its closest
margins. The release run on a clean checkout of commit 6dd0a5b (``make
signoff SIGNOFF_FLAGS=--release``, with the layouts of cd48bbb's digests)
gave SIGNOFF PASS in all four configurations, 30 passed each, with the
figures of the table, every own check of each grade (18 of 18 each) and
the unit proofs. Of the layout checks it failed only ``drc_check`` and
``drc_check_case`` on both layouts, since neither table covers every
window yet (section 1.4). Its mutant bars count the main bench alone: 28
of 30 and 17 of 20 on the eight-SRAM configurations and 26 of 30 and 17 of
20 on the derivative's, at both grades.
The acquisition times are given in the Recanati-TR specification, section
6.3, and the change, its trials and its layouts in run r27. The figures of
run r26's layouts are in run r26, section 5, and of run r25's derivative
in run r25, section 5.

1.3 Metal-only readiness of the derivative
------------------------------------------

On run r25's derivative the trial change of run r22, unchanged, took 22
spares (3 flops), joined the released STATUS write decode, and passed
``make VARIANT=sram128 metal-check ECO=metal_trial`` at both grades: +153.2
ps at 833 ps from the held address to the new count, where run r24's
decode rebuilt from spares missed by 18.7 ps, and hold at FF of +43.1 ps or
more into the new flops. The islands within 20 um of the control logic
carry about 2.50 times a change of the release 1.1 kind in the patched
form and 2.31 times in the rebuilt form (estimates; Recanati-TR floorplan
notes, sections 6.6 and 6.7). On run r27's layouts the same trial change
took 30 spares (3 flops) on the eight-SRAM layout and 22 (3 flops) on the
derivative and passed ``make metal-check ECO=metal_trial`` at both grades
on each: the new cells keep +106.2 and +80.9 ps of setup at 833 ps, hold at
FF into the new flops is +21.4 and +18.1 ps, and sign-off's partial runs of
the changed layouts give +23.7 and +20.5 ps of setup at 833 ps and +13.9
and +12.8 ps of hold (run r27, section 6). Their islands follow
the new placement: the derivative's 20 islands within 20 um of the
control logic carry about 1.64 and 1.54 times a change of the release 1.1
kind, and the eight-SRAM layout's 29 islands 2.23 and 2.13 times
(estimates; floorplan notes, section 6.8).

1.4 DRC window campaign
-----------------------

Sign-off's deck runs on 36 of the die's 176 windows for each seed, drawn
by signal wires, so a window over the SRAMs or at an edge comes up in
about 1% of draws. Each layout keeps a table of every window, written by
``make drc_draws`` after every draw, and ``make signoff`` fails while a
table misses a window, differs from its layout's digests or holds a failed
draw. Measured on release 3.0's layout, one draw alone runs at 14.4, 26.5
and 36.0 draws an hour with 4, 8 and 12 threads, and three at once at 45.4,
60.2 and 63.2; two or three draws of three threads at once on each layout
gave the machine's 31 to 33 draws an hour. A model of the draw weighting
gives a median of 278 draws to check every window of run r22's layout and
352 for run r25's derivative, with 90th percentiles of 393 and 484; the
campaign stops at run r24's 390 and 470 (run r25, section 6).

The tables of the earlier layouts hold 56 draws of run r22's layout
covering 142 of 176 windows (``runs/drc_windows_r22.txt``) and 54 of run
r25's derivative covering 144 (``runs/drc_windows_r25.txt``), every draw
passing. Run r26's layouts replaced both, and their tables
(``runs/drc_windows_r26.txt`` and ``runs/drc_windows_r26_sram128.txt``)
held 39 and 56 draws covering 136 and 142 windows, every draw passing.
Run r27's layouts replace those in turn. The eight-SRAM layout's table
(``runs/drc_windows_r27.txt``) holds 131 draws at this commit, covering
171 of 176 windows, every draw passing; no draw of the derivative has been
made, so its table (``runs/drc_windows_r27_sram128.txt``) is not yet
written. Each draw of run r27 still checks 36 windows drawn by signal
wires, so the tool limit of the pending rows stands.

1.5 Estimates
-------------

The SRAM paths and SRAM power rest on typical-only SRAM models, and the
SRAMs are taken at the powers of release 3.1 (section 2.5). The spare
capacity factors and the DRC draw model are estimates. The acquisition
times are a measurement on one channel and 60 noise seeds, not a bound.

1.6 Not checked
---------------

* DRC windows that no passing draw has reached on run r27's layouts
  (section 1.4). The router's check of every routed shape of each whole
  die passes on both layouts; it knows the routing rules only.
* The acquisition step's windows at every setting of LOCK_CTRL and
  LOCK_THR: the bench reads from the second zero at the reset settings,
  at thr_off of 1,100 and 65,535 and at w = 1 to 3 with the thresholds
  scaled, at EQ_TAPS 6 to 12, and not at every other setting.
* The write buffer gate and its branch rest on the benches, the RTL
  assertions, the four-state check and the netlist benches, as the rest of
  the new store does; the unit proofs cover only the units that the
  derivative does not change, and the loop rests on the benches.
* LVS without device extraction, one seed for each layout, and hold
  measured on the block alone, as in release 3.0 (section 3.7).

1.7 Open items
--------------

* DRC windows of both layouts: the tables of run r27's layouts are to be
  drawn until every window is checked or the draws reach 390 and 470.
* Two mutants of the loop survive every bench (Recanati-TR verification
  notes, section 10): the hold-off constant of the acquisition step, which
  the step's own 64-cycle window makes unobservable, and, in the
  eight-SRAM draw, the core reset term of the lock detector's gate enable,
  whose proof did not finish in sign-off's time.

2 Release 3.1
=============

2.1 Change
----------

Release 3.1 adds a drop-in derivative of release 3.0 with four 256x128
SRAMs, for an SoC whose memory set has that instance and no 256x64.
Release 3.0 stays the main product: the head builds its layout unchanged,
with the final DEF and GDS of run r22, and signs it off as before. The
derivative has the function, ports, pins, pin order, outline, supplies,
registers and firmware view of release 3.0, and its port timing differs in
one case (Recanati-TR interface specification, section 6).

* RTL. The derivative's design lists replace the store and the SRAM
  wrapper (Recanati-TR specification, section 15). Each 128-bit SRAM word
  holds two store words of release 3.0, and a store write goes into a
  write buffer of one entry an SRAM, which free cycles write back. The
  store root gate gains a drain term, a valid entry or a core reset, and
  the register port holds back a store write to an SRAM whose entry holds
  another word. Release 3.0's store drives both new terms low, and its
  synthesized netlist is byte for byte that of run r22.
* Layout. The four 16.72 x 84 um macros form one row of two facing pairs
  against the north core edge, with a strip of logic below it (Recanati-TR
  floorplan notes, section 6; run r23). The pins keep release 3.0's places,
  and the pin tables generated from the derivative's abstract equal the
  committed ones. Every endpoint floor is held through the repair after
  global routing, a setting of the derivative alone.
* Scripts. The layout, report and power scripts find the SRAMs by query,
  and ``VARIANT=base`` or ``VARIANT=sram128`` selects the configuration,
  its build folder, design lists and sign-off configurations. Release
  3.0's layout rebuilt from them equals run r22's.
* Checks. A store bench, a four-state store case, the gating, reader mode
  and store benches on the routed netlists of both layouts, unit proofs
  against release 3.0, the router's whole-die check and further DRC draws
  join ``make signoff``, which signs off all four configurations.

The release commit of 3.1 is 88a9cb7, signed off in run r24. The
derivative's DEF and GDS digests are in
``runs/r24_release_3_1_sram128.digest``, and ``make metal VARIANT=sram128``
checks a rebuilt derivative against them.

2.2 Figures
-----------

The results of run r24 against the targets are given in the following
table, one column for each configuration. Release 3.0's layout is that of
run r22, and its figures are r22's.

==============================================  ==================  ==================  ==================  ==================  ==================
Figure                                          Limit               3.0, 1.1 GHz        3.0, 1.2 GHz        3.1 der., 1.1 GHz   3.1 der., 1.2 GHz
==============================================  ==================  ==================  ==================  ==================  ==================
Sign-off, both modes, SS, TT and FF             SIGNOFF PASS        SIGNOFF PASS        SIGNOFF PASS        SIGNOFF PASS        SIGNOFF PASS
Full load, standard cells, TT                   8.416 mW at 833 ps  7.176 mW            7.827 mW            7.177 mW            7.826 mW
Full load with the layout's delays, TT          9.342 mW at 833 ps  8.258 mW            9.007 mW            8.257 mW            9.003 mW
Cell power in sign-off (1.2 GHz goal)           8.226 mW            -                   7.652 mW            -                   7.661 mW
Setup slack, SS                                 +10 ps              +93.9 ps            +17.9 ps            +93.7 ps            +17.7 ps
Hold slack, FF                                  +10 ps              +14.7 ps            +14.7 ps            +13.4 ps            +13.4 ps
Endpoint groups, setup at SS                    r18 less 4 ps       met                 met                 met                 met
Store and register-port core groups             +10 ps              -                   -                   +40.3, +118.9 ps    +40.3, +118.9 ps
Static IR drop, worst rail                      3%                  0.60%               0.66%               0.77%               0.84%
DRC, LVS, routing                               clean               clean               clean               clean               clean
SLVT share                                      32%                 14.6%               14.6%               16.3%               16.3%
Idle power / full load, standard cells, TT      15%                 4.8%                4.7%                6.8%                6.7%
Single reader / full load, standard cells, TT   62%                 60.3%               60.2%               60.9%               60.8%
Samples per cycle, loop latency                 2.0, 16 cycles      2.0, 15             2.0, 15             2.0, 15             2.0, 15
Die area                                        16,000 to 16,002    16,001 um2          16,001 um2          16,001 um2          16,001 um2
Cells, synthesized and placed                   36,000              17,672, 20,269      17,672, 20,269      20,739, 24,272      20,739, 24,272
Line and branch coverage                        90%                 100.0%, 100.0%      100.0%, 100.0%      100.0%, 100.0%      100.0%, 100.0%
Mutants, all and control, main bench            26 of 30, 14 of 20  29 of 30, 17 of 20  29 of 30, 17 of 20  27 of 30, 18 of 20  27 of 30, 18 of 20
==============================================  ==================  ==================  ==================  ==================  ==================

The drop analysis takes each 256x64 SRAM at 3 mW and 3.3 mW and each
256x128 at 6 mW and 6.6 mW. The derivative's worst setup path at 833 ps
ends on a detector term register (+17.7 ps), and its endpoint groups each
keep at least 8 ps over release 3.0's floors (the ADC input registers,
+18.5 against +10.4 ps; run r24, section 3.3).

2.3 Derivative against release 3.0
----------------------------------

Full load at TT is 7.826 mW against 7.827 mW at 833 ps and 7.177 against
7.176 mW at 909 ps. The write buffer adds 556 registers, which are clocked
only while a store access waits, an entry is valid or a set is loaded, so
the store draws 0.044 mW in the full-load window. The idle ratio rises by
2.0 points at both grades, in the clock tree that stays on in idle, and
the single-reader ratio by 0.6 points. The derivative holds 4,003 more
placed cells and fills 60.4% of the core against release 3.0's 56.7%. The
write buffer's control registers share the store root gate's net with the
SRAMs, which the tree clocks ahead of the registers, so the register skew
at SS is 121.8 ps against 36.9 ps, and the port registers stay within
13.8 ps of the mean arrival. The insertion delays are in the Recanati-TR
integration notes, section 12. The tables by unit, class, path class,
endpoint group, clock tree and spares are in run r24, section 3.

2.4 Checks of release 3.0's layout
----------------------------------

Release 3.0 ran its extra benches on RTL only and sign-off's DRC on 36 of
its 176 windows. In release 3.1 the gating, reader mode and store benches
run on release 3.0's routed netlist at both periods, 17 runs each, and all
pass, as they do on the derivative's. Further seeded draws of sign-off's
deck passed on every draw but cover 99 of release 3.0's 176 windows and 96
of the derivative's (run r24, section 5.2). The draw favours windows with
signal wires, so
a window over the SRAMs or at the edge is drawn in about 1.4% of draws,
and covering every window needs about 260 and 320 draws (about 25 and 30
hours at four threads). Both stand open, with the router's check of every
routed shape of each whole die in their place (no marker).

2.5 Estimates
-------------

The SRAM paths and SRAM power rest on typical-only SRAM models. The drop
analysis takes each 256x128 at 6.0 and 6.6 mW, the mission's 3 mW for a
256x64 scaled with the word width at the same power per bit, and each
256x64 at 3.0 and 3.3 mW. The figures with the layout's delays and the
spare capacity factors are estimates as in release 3.0 (section 3.6).

2.6 Not checked
---------------

* The new store, the top's two new nets and the new terms of the store root
  gate and the register port rest on the benches, the RTL assertions and
  the four-state check. The unit proofs cover only the units that the
  derivative does not change.
* DRC windows beyond the draws of section 2.4. The router's check knows the
  routing rules only, not the deck's cell and well rules.
* LVS without device extraction, one seed for each layout, hold measured on
  the block alone, as in release 3.0 (section 3.7).
* The trial stage was judged with one synthesis and one flow seed for each
  arrangement (run r23).

2.7 Open items
--------------

* DRC windows of both layouts, as in section 2.4. The rows stand in the
  pending list.
* The metal-only trial change on the derivative's base passes its checks
  at 1.1 GHz but misses setup at SS at 1.2 GHz by 18.7 ps on two
  endpoints, a crossing path from the register port's held address to the
  new count (run r24, section 4). On release 3.0's base the change stage
  took the STATUS write decode from the released layout; on the
  derivative's it found no released net for it and built the decode again
  from ten spare gates spread over several islands. Release 3.0's base took
  the same change at both grades. A change of that kind on the derivative
  needs a register stage on the clear or a stage that reuses a released
  decode term.
* The main bench alone catches 27 of 30 drawn mutants and 18 of 20 in
  control logic in the derivative's configurations. Its control survivor is
  release 3.0's, the reset value of ``sym3_q``. In an earlier draw of the
  derivative's RTL the reset value of an entry's half-valid bits survived
  the main bench, and the store bench's reset_drain run catches it.

3 Release 3.0
=============

3.1 Change
----------

Release 3.0 is an all-layer revision. It brings the 1.2 GHz grade's
full-load standard-cell power down to the 1.1 GHz grade's figure of release
2.2, so that the next drive generation can run the ADCs at 2.4 GS/s within
the power that the current one draws, and it folds the acquisition change of
release 2.2 into the RTL. The function, ports, pins, pin order, outline,
supplies, SRAM count, registers and firmware view are those of release 2.2;
every mask is new.

* RTL. ``rtl/``, ``model/`` and ``tb/`` hold the acquisition change of
  release 2.2 exactly, and its change set has left the head. Each reader
  now keeps its products in carry-save form: each lane's partial products
  are radix-4 Booth rows, reduced to four vectors in the product stage and
  added once in the stage after it, in the equalizer and in the
  interpolator, and the taps are held as Booth digit codes (Recanati-TR
  specification, section 3.1). 400 vector registers and 96 tap bits take
  the place of 992 product registers, with the same cycle count, so the
  loop latency and the bench's timing are unchanged. No other unit's RTL
  changed (run r20).
* Clock tree. The clock gates stand at the centre of their registers, and
  the tree below them is built of BUFx4 to BUFx8 with a 55 ps slew aim at
  SS; the hand-built leaves have a slew limit of 75 ps at SS (run r20).
* Threshold recovery. After global routing a step swaps SLVT cells with
  20 ps of setup margin to LVT, outside the loop-control, register-port,
  SRAM, output and clock-gate enable cones. Before it, the loop-control
  endpoint groups that lie under their floor get a path limit of the
  period less the floor for one setup repair (runs r20 and r21).
* Spares. The islands are placed again by the plan of release 2.1, with
  one rule added for control registers that the grid leaves more than
  12 um from a control island: 39 islands of the plan's mix, 726 cells
  (Recanati-TR floorplan notes, section 5).

The release commit of 3.0 is 2c28c66, signed off in run r22. Its DEF and
GDS digests (``runs/r22_release_3_0.digest``) are the base of later
metal-only changes, and ``make metal`` checks the rebuilt base against
them. Release 2.2 is rebuilt from its own commit, 7028d10 (section 4.1).

3.2 Figures
-----------

The results of run r22 against the targets of each grade are given in the
following table. Run r22's recording run made them on commit 7fc3d4b, and
its release run compared them on the release commit.

==============================================  ==================  ==================  ==================
Figure                                          Limit               1.1 GHz grade       1.2 GHz grade
==============================================  ==================  ==================  ==================
Sign-off, both modes, SS, TT and FF             SIGNOFF PASS        SIGNOFF PASS        SIGNOFF PASS
Full load, standard cells, TT                   8.416 mW at 833 ps  7.176 mW            7.827 mW
Full load with the layout's delays, TT          9.342 mW at 833 ps  8.258 mW            9.007 mW
Cell power in sign-off (1.2 GHz goal)           8.226 mW            -                   7.652 mW
Setup slack, SS                                 +10 ps              +93.9 ps            +17.9 ps
Hold slack, FF                                  +10 ps              +14.7 ps            +14.7 ps
Loop-control groups, setup at SS                run r18 less 4 ps   met                 met
Changed reader stages, setup at SS              +10 ps              +97.5 ps            +21.5 ps
Static IR drop, worst rail                      3%                  0.60% (3 mW SRAM)   0.66% (3.3 mW)
DRC, LVS, routing                               clean               clean               clean
SLVT share                                      32%                 14.6%               14.6%
Idle power / full load, standard cells, TT      15%                 4.8%                4.7%
Single reader / full load, standard cells, TT   62%                 60.3%               60.2%
Samples per cycle, loop latency                 2.0, 16 cycles      2.0, 15             2.0, 15
Die area                                        16,000 to 16,002    16,001 um2          16,001 um2
Cells, synthesized and placed                   36,000              17,672 and 20,269   17,672 and 20,269
Line and branch coverage                        90%                 100.0% and 100.0%   100.0% and 100.0%
Mutants, all and control, main bench            26 of 30, 14 of 20  29 of 30, 17 of 20  29 of 30, 17 of 20
==============================================  ==================  ==================  ==================

The power limits are those of the 1.2 GHz grade at 833 ps: at most release
2.2's 1.1 GHz figure (8.416 mW), and with the layout's delays at most the
reference's figure at 909 ps (9.342 mW). At 909 ps full load is 7.176 mW,
below 8.416 mW. The sign-off goal on cell power is the 1.1 GHz grade's
``power_mw`` less ``macro_power_mw`` of release 2.2 in the same check,
33.2576 less 25.0312 mW. The worst setup path of both grades is the ADC
input ``adc_a_data[4]`` into ``u_read_a.adc_q[4]``; the worst hold path is
``u_loop.skew_a[9]`` at FF, and the worst port hold is +14.9 ps from
``fmt_read_gate``.

3.3 Power against release 2.2
-----------------------------

The standard-cell power of the three bench windows at TT is given in the
following table beside release 2.2 (run r18) and the reference (run r19,
the folded RTL routed without change), in mW, from the project's power
check of this revision on each layout.

==========================================  ==========  ==========  ==========
Figure                                      r18         r19         r22
==========================================  ==========  ==========  ==========
full load, 833 ps                           9.180       9.066       7.827
full load, 909 ps                           8.416       8.312       7.176
full load with delays, 833 ps               10.358      10.188      9.007
full load with delays, 909 ps               9.497       9.342       8.258
single reader, 833 ps                       5.450       5.379       4.714
idle, 833 ps                                0.368       0.349       0.369
clock tree, 833 ps                          2.035       1.968       1.477
register clock pins, 833 ps                 2.889       2.886       1.983
register data, 833 ps                       1.050       1.019       0.980
combinational logic, 833 ps                 3.207       3.193       3.386
==========================================  ==========  ==========  ==========

Full load at 833 ps fell by 14.7% against release 2.2 (1.353 mW), and by
13.0% with the layout's delays. The readers' register clock pins and the
clock tree below their gates give almost all of it; the logic of the
joint unit, which now ends the equalizer's reduction, and of the loop rose
by 0.19 mW together (run r22, section 3.1). The single-reader ratio rose
from 59.4% to 60.2%, because the saving lies in the readers.

3.4 Reads closer than the 12-cycle gap
--------------------------------------

Read gate must stay low for at least 12 cycles between reads. Where the
formatter breaks that rule and the reader mode changes between the two
reads, release 2.2's RTL and its reference model differ: after a
single-reader read followed by a dual read with a gap of 1 to 3 cycles the
samples part, and with a gap of 4 or 5 the skews part; dual followed by
single-reader reads agree at every gap. Release 3.0 keeps release 2.2's
RTL behaviour, which the Recanati-TR interface specification, section 2.1,
now states, and the reader mode bench judges it (Recanati-TR verification
notes, section 8). The reference model is locked and keeps its own
behaviour there, so the bench compares those cycles with its own values,
as the verification notes give.

3.5 Spare capacity
------------------

The spares of the release layout and after the trial change are given in
run r22, section 4. The islands within 20 um of the loop, detector and
register port (25 of 39) carry about 1.95 times a change of the release
1.1 kind in the patched form and 1.87 times in the rebuilt form, against
1.45 and 1.23 in release 2.1, and the control islands alone about 1.36 and
1.15 times. These factors are estimates. The trial change took 21 spares
on this layout and passed every check that judges a metal-only change at
both grades.

3.6 Estimates
-------------

The SRAM paths and SRAM power rest on the typical-only SRAM model, and the
drop analysis takes each SRAM at 3 mW and 3.3 mW, as in release 2.2. The
figures with the layout's delays come from the team simulator with late
delays at TT, every register started at 0 and pulses shorter than a path's
delay filtered, so glitch power is an estimate too (run r19, section 6).
The spare capacity factors are scaled estimates.

3.7 Not checked
---------------

* The reader's equivalence with release 2.2's reader was not proven: a
  miter was undecided by one prover and timed out in another (run r20).
  The reader rests on the benches; every other unit's RTL is that of
  release 2.2.
* The DRC of sign-off ran on 36 of the die's 176 windows. No further draw
  was made on this layout, whose metal is new everywhere.
* The reader mode bench runs on RTL only in sign-off; it was run by hand
  in the team simulator on a synthesized netlist before the layout, not on
  the routed one.
* Mutant row 24 of the release draw (a negate code bit of reader B's tap
  6) survives the main bench, which is locked, and is caught by the reader
  mode bench's tap_range run. The control survivor, the reset value of
  ``sym3_q``, survives every bench (Recanati-TR verification notes,
  sections 2 and 8).
* LVS traced metal and vias to the cells' pins without device extraction.
  The layout was built with one seed, and hold is measured on the block
  alone.
* The reference and trial stages of the revision were judged with one
  synthesis each; three synthesis seeds of the reference moved endpoint
  groups by up to 40 ps at the trial stage (run r20), so the floors were
  judged on routed layouts only.

3.8 Open items
--------------

No item of the sign-off stands open, and there is no pending list. The
following differ from the plan and are kept:

* The layout holds 39 spare islands, not release 2.1's 37: the control
  registers spread wider on this placement, the grid gave 12 control
  islands, and the rule added in this release placed three more, so that
  no control register lies farther than 14 um from one (run r22, section
  3.5). Those three stand in an SRAM pin channel, where loop registers
  were placed.
* The plan asked for fewer and smaller buffers below the leaf gates. The
  tree holds 239 buffers, one fewer than release 2.2's 240 but more than
  the reference's 211; they are smaller (all BUFx2 to BUFx8 but two
  BUFx12f, where the reference had 96 BUFx12f and BUFx16f), and the tree draws
  0.491 mW less than the reference's (run r22, section 3.4).
* The clock tree's skew at SS rose from 20.5 to 36.9 ps and its insertion
  from 244 to 273 ps, the price of gates at the centre of their registers
  and smaller buffers. The port registers stay within 15.1 ps of the mean
  arrival, but the SoC balances clk_core to the new insertion delay
  (Recanati-TR integration notes, section 4.1).
* One of the flow's own power recovery steps stops with several timing
  scenes loaded, and the repair's power recovery changed no cell on this
  design, so threshold recovery is a step of the project's own.

4 Release 2.2
=============

4.1 Change
----------

Release 2.2 is the first metal-only change on the spare cells of release
2.1. It adds two bits for the acquisition of lock (Recanati-TR interface
specification, section 3.4). STATUS bit 7 (unlocked_read, write 1 to clear)
is set when a read ends with lock 0 in its last cycle, so that firmware that
reads back-to-back sectors learns of a read that never locked. LOOP_CTRL bit
12 (skew_hold, reset 0) holds both skew integrators at every edge at which
lock is 0, through the enable of their clock gate, so that the skews do not
walk toward their clamps while the shared loop acquires. From this release
firmware writes every reserved register bit as 0. Nothing at the ports
changes: the ports, pins, pin order, outline, supplies and base layers are
those of release 2.1, and only metal and via masks differ.

The change set ``eco/acquisition`` holds patches of the RTL, the reference
model and the bench, which make applies to a copy. ``rtl/``, ``model/``, the
flow and the layout of release 2.1 are unchanged, so ``make`` still builds
release 2.1 first (``build/recanati_tr``), checks its DEF and GDS against the
digests of the release 2.1 record (``runs/r16_release_2_1.digest``) and then
makes the change on it (``build/recanati_tr_acquisition``). The change takes
42 spare cells (3 flops, 13 NAND2, 16 NOR2, 6 INVx2, 2 OAI22, 1 AOI22 and 1
XOR2) in six control islands, none farther than 17.9 um from the logic that
it joins. It touches 94 nets: 57 are routed again whole, 36 keep their
released wires and gain a branch, and one lost its wire. No cell is added,
removed, moved or resized. The changed metal (1,755 wire and via segments)
lies in 16 of the die's 176 DRC windows, all over the control logic. The stage was extended for the change: it compares, rewires and
times a clock gate's enable, clocks each used flop from a leaf of its own
domain chosen by arrival, keeps the wires of nets that only gain pins, and
proves the changed layout against the target netlist (Recanati-TR
specification, section 14; run r17). The release
commit of 2.2 is 7028d10, signed off in run r18. Release 2.1 is the base
that ``make`` rebuilds; release 2.0 and earlier are rebuilt from their own
commits (section 5.1).

4.2 Figures
-----------

The results of the change's sign-off (run r18) against the targets of each
grade are given in the following table. The base configurations of both
grades are signed off in the same run with the figures of release 2.1.

==============================================  ==================  ==================  ==================
Figure                                          Limit               1.1 GHz grade       1.2 GHz grade
==============================================  ==================  ==================  ==================
Sign-off, both modes, SS, TT and FF             SIGNOFF PASS        SIGNOFF PASS        SIGNOFF PASS
Setup slack, SS                                 0 ps or more        +90.4 ps            +14.4 ps
Hold slack, FF and SS                           0 ps or more        +11.8 ps            +11.8 ps
Static IR drop, worst rail                      3%                  0.85% (3 mW SRAM)   0.93% (3.3 mW)
DRC, LVS, routing                               clean               clean               clean
Cells added, removed, moved, resized            0                   0, 0, 0, 0          0, 0, 0, 0
SLVT share                                      32%                 20.9%               20.9%
Idle power / full load, standard cells, TT      15%                 4.1%                4.0%
Single reader / full load, standard cells, TT   62%                 59.4%               59.4%
Samples per cycle, loop latency                 2.0, 16 cycles      2.0, 15             2.0, 15
Cells, synthesized and placed                   36,000              18,300 and 20,571   18,300 and 20,571
Line and branch coverage                        90%                 100.0% and 100.0%   100.0% and 100.0%
Mutants, all and control, main bench            26 of 30, 14 of 20  29 of 30, 17 of 20  29 of 30, 17 of 20
==============================================  ==================  ==================  ==================

Setup at SS rose by 0.2 ps at both grades (+14.2 to +14.4 ps at 833 ps),
still on the ADC input class, and hold at FF is that of release 2.1. The
change's own paths keep +66.2 ps of setup at 833 ps and +19.0 ps of hold at
FF, and the skew gate's enable keeps +310.0 ps of setup at 833 ps in
sign-off. The path class into the SRAMs lost 16.6 ps (+104.0 to +87.4 ps),
because the clear of unlocked_read loads the register port's access term
(run r18). Full-load standard-cell power is 8.416 and 9.180 mW against
8.411 and 9.175 mW. The synthesized netlist that the
layout is proved against is that of the patched RTL (18,300 cells against
18,152), while the placed cells are those of release 2.1, since every new
cell is a spare. A before-and-after table by path class and loop-control
group is in run r18.

4.3 Spare capacity left
-----------------------

The free spares after the change are given in the following table, from the
spare inventory of the changed layout (run r17). Islands c04 and c06 are
nearly empty, c02, c03, c08 and c10 gave up 1 to 7 cells each, and the other
islands keep their whole mix.

==============================  ====  ====  =====  ====  ====  ====  ====  =====
Islands                         INV   BUF   NAND2  NOR2  AOI   OAI   XOR   Flops
==============================  ====  ====  =====  ====  ====  ====  ====  =====
all 37                          81    37    113    123   36    48    36    84
within 20 um of control (16)    39    16    71     81    15    27    15    42
==============================  ====  ====  =====  ====  ====  ====  ====  =====

Scaled by the type counts of the release 1.1 change mapped onto the spare
types (Recanati-TR floorplan notes, section 5.3), the islands within 20 um
still carry about 1.27 times a change of that kind in the patched form,
bound by the NOR2, and 1.15 times in the rebuilt form, bound by the AOI22,
against 1.45 and 1.23 before this change. These factors are estimates.

4.4 Estimates
-------------

The estimates of release 2.1 (section 5.3) hold for release 2.2. The stage's
own timing of the change is an estimate that sign-off replaces: on the
first layout it read +47.6 ps on a path that sign-off timed at +12.7 ps
(run r17).

4.5 Not checked
---------------

Everything in sections 5.5, 5.4 and 7.4 holds for release 2.2, with the
following changes and additions:

* The DRC of sign-off samples windows. Further seeded draws (``make
  drc_windows ECO=acquisition``) ran on the released layout, and run r18
  lists the windows of changed metal and the draw that checked each.
  Seeds 0 to 10 checked all 16 windows of changed metal, and the deck
  passed in each. The further draws ran on the working build, whose DEF
  and GDS are those of the release run. Windows without changed metal were
  checked only as far as the draws reached, and their metal is that of
  release 2.1.
* ``make signoff`` does not run those further draws, because a sparse
  window can need dozens of them at about two minutes of the whole machine
  each. It runs the windows check's bad case on its first draw.
* The bench sees the skews cycle by cycle only through ``sd_sample``; the
  exact skews are compared at every register read. The reset priority rows
  of section 3.4 of the interface specification are judged only after the
  reset ends. No case shows that skew_hold has no effect in single-reader
  mode (Recanati-TR verification notes, section 7).
* The clock leaf of each used flop rests on two choices of the stage, a
  60 ps slew limit at SS and a price of 1 ps for each um of clock wire,
  which were not derived.
* The hold slack of 11.8 ps at FF is measured on the block alone.

4.6 Open items
--------------

No item of the sign-off stands open. Islands c04 and c06, over the loop and
register port, are nearly used up, so the next change near them takes
spares from the neighbouring islands.

5 Release 2.1
=============

5.1 Change
----------

Release 2.1 adds spare cells to the layout of release 2.0, so that a change
asked for after the base layers are fixed costs metal masks only, and closes
the layout again at both grades. The function is that of release 2.0: the
RTL and the reference model are unchanged, every port sees the same values
in the same cycles, and the ports, pins, pin order, outline and supplies are
those of release 2.0.

A hook of global placement places 37 islands of LVT spare cells (674 cells)
after the scan stitch and before legalization: 13 control islands of 21
gates and 3 scan flops on a 14 um grid over the loop, detector and register
port, 16 smaller islands on a 20 um grid elsewhere, and two in each SRAM pin
channel (Recanati-TR floorplan notes, section 5). Every spare input is tied
and every output open. The own checks that look at every flop pass over the
unused spare flops by name, and the floorplan check in CI holds the islands'
mix, ties, keep-outs and reach. A metal-only change stage (``make metal
ECO=NAME``, Recanati-TR specification, section 14) maps a change onto the
spares. Its trial change ran on three layouts before release (section 5.4). The bench
gains a core reset in the SRAM cycle of a store read, which kills the
``read_done`` mutant that survived at 833 ps, and its mismatch message now
prints ns. The release commit of 2.1 is 5136c42, signed off in run r16.
Release 2.0 is rebuilt
from its own commit, a4d0586: ``make`` on a checkout of that commit builds
its layout and the views of both grades.

5.2 Figures
-----------

The results of the release run (run r16) against the targets of each grade
are given in the following table.

==============================================  ==================  ==================  ==================
Figure                                          Limit               1.1 GHz grade       1.2 GHz grade
==============================================  ==================  ==================  ==================
Sign-off, both modes, SS, TT and FF             SIGNOFF PASS        SIGNOFF PASS        SIGNOFF PASS
Setup slack, SS                                 0 ps or more        +90.2 ps            +14.2 ps
Hold slack, FF and SS                           0 ps or more        +11.8 ps            +11.8 ps
Static IR drop, worst rail                      3%                  0.85% (3 mW SRAM)   0.93% (3.3 mW)
DRC, LVS, routing                               clean               clean               clean
SLVT share                                      32%                 20.9%               20.9%
Idle power / full load, standard cells, TT      15%                 4.1%                4.0%
Single reader / full load, standard cells, TT   62%                 59.4%               59.3%
Samples per cycle, loop latency                 2.0, 16 cycles      2.0, 15             2.0, 15
Cells, synthesized and placed                   36,000              18,152 and 20,571   18,152 and 20,571
Line and branch coverage                        90%                 100.0% and 100.0%   100.0% and 100.0%
Mutants, all and control, main bench            26 of 30, 14 of 20  29 of 30, 17 of 20  29 of 30, 17 of 20
==============================================  ==================  ==================  ==================

The setup margin rose by 8.6 ps at both grades (+5.6 to +14.2 ps at
833 ps), still on the ADC input class, whose lever (the ADC input
registers' own clock branch) was therefore not used. Hold at FF rose from
+11.2 to +11.8 ps. The spare cells take 71.7 um2, and the utilization after
routing rises from 57.0% to 57.4% inside the outline fixed at RTL freeze.
Full-load standard-cell power is 8.411 and 9.175 mW against 8.432 and
9.198 mW, and the spare cells draw 0.61 uW of leakage at TT and 6.1 uW at
SS. The path classes, the loop-control groups and the spare grid's three
layouts are compared in run r14.

5.3 Estimates
-------------

The estimates of release 2.0 (section 6.3) hold for release 2.1: SRAM
timing and power rest on the typical-only SRAM model, and the drop analysis
takes each SRAM at 3 mW and 3.3 mW. The spare cells' leakage is Liberty's,
with the state probabilities of the power tool.

5.4 Trial metal-only change
---------------------------

The trial change set ``tests/cases/metal_trial`` adds a two-bit count of
lock acquisitions in the loop, read at two unused bits of STATUS and
cleared by a write (three new registers). It ran through the metal-only
change stage on three layouts, last on the release layout (run r15). There
it took 32 spares in four control islands (3 flops, 9 NAND2, 11 NOR2, 6
INVx2, 2 XOR2 and 1 OAI22), none farther than 14.1 um from the logic it
joins, and rerouted 59 nets. No cell was added, removed, moved or resized.
The frozen check (base layers, ports, pins, pin order, outline), the
equivalence, routing, DRC, slack and electrical checks passed at both
grades, and the scan shift passed through every chain, with the three used
flops on chain 4. The paths through the spares keep +113.0 ps of setup at
833 ps and SS and +18.0 ps of hold at FF, so no loop-control cone needed a
register stage. A scratch variant on the lock compare's own cone missed
833 ps by 160.7 ps on the first layout, so a change there needs a register
stage.

The first trial showed that the plan's control mix ran short of NAND2 and
NOR2, which are two thirds of the gates of the trial and of the release 1.1
change mapped onto the spare types, and the mix was changed before release
(review finding T1). On the release layout the islands within 20 um of the
loop, detector and register port hold 84 NAND2, 97 NOR2 and 45 flops
against the 53, 64 and 10 of the release 1.1 change. The largest change of
its kind that they carry is about 1.45 times its size as the stage maps it,
and 1.23 times with every cone rebuilt, bound by the AOI22 in both (an
estimate, Recanati-TR floorplan notes, section 5.3). The grid and
the tie scheme served as planned. The trial needed no constant, so it did
not load the tie nets.

5.5 Not checked
---------------

Everything in sections 5.4 and 7.4 holds for release 2.1, with the
following changes and additions:

* The 1.2 GHz setup margin is now 14.2 ps, still on the ADC inputs, whose
  paths keep their hold buffers. The margin is 8.6 ps larger than release
  2.0's, and the ADC registers' own clock branch stays the lever. The
  ``read_done`` mutant is caught at both grades, which closes that item of
  release 2.0.
* The release layout was built at 8 threads, in the working tree and in
  the recording and release runs, with the same DEF each time, and at 4
  threads for the trial (run r15) with the same release DEF. The first
  spare layout gave the same DEF at 4, 6 and 8 threads. No other seed was
  tried.
* The spare cells' placement is checked at global placement (the floorplan
  check) and in the final layout only by the sign-off checks and the spare
  report. The reach figure (17.3 um) is measured at global placement.
* The trial change is judged by the checks of section 5.4 alone. The bench,
  gate-level runs, coverage, mutants, power, drop and the rtl check were
  not run on it, because the model and bench do not know the count. DRC
  sampled its default windows. The trial's patches are a test input and
  are not released.
* The release 1.1 change mapped onto the spare types rests on one
  synthesis of each RTL with the spare masters, and the capacity factors
  scale its type counts.
* The hold slack of 11.8 ps at FF is measured on the block alone.

5.6 Open items
--------------

No item of the sign-off stands open. Two weaknesses are listed for the next
release: a used spare flop takes the nearest clock leaf with room, and on
the release layout the trial's flops hang 30 to 45 um from their leaf
buffer, because the leaves near the loop's islands hold 16 registers; and
a change on the loop's compare cones needs a register stage, which only an
RTL change that takes the input a cycle later can give.

6 Release 2.0
=============

6.1 Change
----------

Release 2.0 closes the block at 833 ps and signs the one layout off in two
grades: the 1.1 GHz grade against the original limits (``recanati_tr``) and
the 1.2 GHz grade, for ADCs at 2.4 GS/s, against its own
(``recanati_tr_1200``). The function is that of release 1.1, whose lock-loss
change is now folded into the RTL, the reference model and the bench. Every
port sees the same values in the same cycles, and the loop latency stays 15
cycles.

The RTL has no change for timing. The release flow, given the 1.2 GHz
constraints, closed the layout after two flow fixes (Recanati-TR
specification, section 13.3): the scan stitch accepts any even number of
inversions from ``scan_en``, and a hook after global routing repairs the
slew of the ``scan_en`` tree. Each grade has its own constraints file and
design list, and ``make`` builds one layout and the views of both grades.
Release 1.1 is rebuilt from its own commit, 44d0d5c, and its change set
with it. The release commit of 2.0 is a4d0586, signed off in run r13.

6.2 Figures
-----------

The results of the release run (run r13) against the targets of each grade
are given in the following table.

==============================================  ==================  ==================  ==================
Figure                                          Limit               1.1 GHz grade       1.2 GHz grade
==============================================  ==================  ==================  ==================
Sign-off, both modes, SS, TT and FF             SIGNOFF PASS        SIGNOFF PASS        SIGNOFF PASS
Setup slack, SS                                 0 ps or more        +81.6 ps            +5.6 ps
Hold slack, FF and SS                           0 ps or more        +11.2 ps            +11.2 ps
Static IR drop, worst rail                      3%                  0.82% (3 mW SRAM)   0.89% (3.3 mW)
DRC, LVS, routing                               clean               clean               clean
SLVT share                                      32%                 20.8%               20.8%
Idle power / full load, standard cells, TT      15%                 4.4%                4.3%
Single reader / full load, standard cells, TT   62%                 59.2%               59.1%
Samples per cycle, loop latency                 2.0, 16 cycles      2.0, 15             2.0, 15
Cells, synthesized and placed                   36,000              18,152 and 19,979   18,152 and 19,979
Line and branch coverage                        90%                 100.0% and 100.0%   100.0% and 100.0%
Mutants, all and control, main bench            26 of 30, 14 of 20  29 of 30, 17 of 20  29 of 30, 16 of 20
==============================================  ==================  ==================  ==================

Full-load standard-cell power at TT is 8.432 mW at 909 ps and 9.198 mW at
833 ps, against 8.204 mW in release 1.1. The SLVT share rose from 12.5% to
20.8%, and the cell area from 2,774 to 2,881 um2, because in its two
rounds, after the clock tree and after global routing, timing repair made
8,670 threshold-voltage swaps and 1,988 size changes and inserted 636 hold
buffers to reach 833 ps. The single-reader ratio fell from 60.9% to 59.1%, so the
2-point margin of releases 1.0 and 1.1 is now met and its open item is
closed. The path classes at 909 and 833 ps are compared in run r12.

6.3 Estimates
-------------

The SRAM figures rest on the typical-only SRAM model, as in release 1.0
(section 8.3). The drop analysis takes each SRAM at 3 mW in the 1.1 GHz
grade and at 3.3 mW in the 1.2 GHz grade, the estimate scaled with the
clock.

6.4 Not checked
---------------

Everything in section 8.4 holds for release 2.0, with the following
additions:

* The 1.2 GHz setup margin of 5.6 ps, on the ADC input of reader B, rests on
  three hold buffers that the flow's 15 ps hold margin calls for. The layout
  rebuilds bit for bit at 8 and at 4 threads, and two probe rebuilds with a
  hold margin of 20 and 25 ps kept +5.8 and +10.2 ps of setup (run r13,
  section 4). No other seed or flow setting was tried, and the ADC
  registers' own clock branch is the lever kept for a layout that loses the
  margin.
* The change flow (``make eco ECO=NAME``) now gives each grade its own verify
  folder, views and sign-off configuration. The head holds no change set, so
  that flow has not run since release 1.1.
* One mutant in the core reset term of ``read_done`` survives the main bench
  at 833 ps, although the 1.1 GHz grade's runs catch it (Recanati-TR
  verification notes, section 5). The bench is fixed for this release.
* The equivalence of the routed netlist to the RTL is not a full proof in
  the rtl check: 925 of 8,048 compare points rest on 20,000 random cycles.
  Its equivalence to the synthesized netlist is proved.
* The hold slack of 11.2 ps at FF is measured on the block alone.

6.5 Open items
--------------

No item of the sign-off stands open. The weaknesses of section 6.4 are
listed for the next release: the setup margin on the ADC inputs and the
better test for the ``read_done`` mutant.

7 Release 1.1
=============

7.1 Change
----------

Release 1.1 adds the lock-loss status of the register port: STATUS bit 6
(lock_lost) and the LOCK_LOSS count at 0x809 (Recanati-TR interface
specification, sections 3.2, 3.3 and 5). Firmware learns of a loss of lock
during a read without polling STATUS while the read is on. No port, clock,
pin or other register changes, and the data path, the loops and their
latency are as in release 1.0.

The change is an engineering change on the routed database of release 1.0
(Recanati-TR specification, section 12). Its RTL, model, bench and design
list are patches in ``eco/lock_loss/``, which the build applies to a copy, so
release 1.0 still rebuilds from the same checkout. The change stage adds 128
cells, among them ten registers, places them in free sites without moving a
cell of release 1.0, hangs the registers on leaves of the loop root gate's
branch, joins them to scan chain 4, and routes the 272 nets that it touches.
The release commit is 44d0d5c, signed off in run r11. ``make`` on a
checkout of that commit builds the views of release 1.1 into
``build/recanati_tr_lock_loss/views/``, in the files of release 1.0.
Release 2.0 folds the change into the sources (section 5).

7.2 Figures
-----------

The results of run r11 against the specification's targets and the change's
own goals are given in the following table.

==============================================  =====================  ==========================
Figure                                          Limit                  Run r11
==============================================  =====================  ==========================
Sign-off, both modes, SS, TT and FF             SIGNOFF PASS           SIGNOFF PASS
Frozen against release 1.0                      unchanged              ports, pins, pin order,
                                                                       outline, placement and
                                                                       clock tree but for the
                                                                       new registers
Cells added, goal                               130                    128
Nets rerouted, goal                             360 (first 300)        319
Setup slack, SS                                 0 ps or more           +20.5 ps
Hold slack, FF and SS                           0 ps or more           +6.7 ps
Static IR drop, worst rail                      3%                     0.80% (estimate)
DRC, LVS, routing                               clean                  clean
SLVT share                                      32%                    12.5%
Idle power / full load, standard cells, TT      15%                    3.9%
Single reader / full load, standard cells, TT   62%                    60.9%
Cells, synthesized and placed                   36,000                 17,183 and 18,705
Line and branch coverage                        90%                    100.0% and 100.0%
Mutants caught, all and control, main bench     26 of 30, 14 of 20     29 of 30, 17 of 20
==============================================  =====================  ==========================

Full-load power at TT is 8.204 mW in the standard cells, 4.996 mW for a
single reader and 0.323 mW idle. The 128 cells add 16.1 um2 of cell area.
The first estimate of the rerouted nets was missed, because the router also
moves wires next to the touched nets; run r11 keeps the miss and the goal set
again. The worst hold path is ``fmt_zone[0]`` into ``u_store.set_q[0]``,
whose margin fell from 9.6 to 6.7 ps when the router moved a wire on it.

7.3 Estimates
-------------

The estimates of release 1.0 (section 8.3) hold for release 1.1. The change
adds no SRAM path.

7.4 Not checked
---------------

Everything in section 8.4 holds for release 1.1, with the following
additions and changes:

* The equivalence of the changed routed netlist to the changed RTL is not a
  full proof: 903 of 8,048 compare points rest on 20,000 random cycles. Its
  equivalence to the changed synthesized netlist is proved.
* The change stage matches its nets by simulation and proves each match that
  it uses, but does not prove that a register with an unchanged input word is
  unchanged. The sign-off equivalence checks cover that.
* Six gates of release 1.0's read mux no longer drive anything and stay in
  place, because the frozen placement keeps every start cell.
* The hold slack of 6.7 ps at FF is measured on the block alone.

7.5 Open items
--------------

The open item of release 1.0 stays open, with the single-reader ratio at
60.9% (1.1 points of margin where 2 were aimed at). It stands in
signoff/pending.

8 Release 1.0
=============

8.1 Release
-----------

Release 1.0 is the signed-off hard macro ``recanati_tr``: the joint timing
recovery of a two-reader read channel, closed at 1.1 GHz at SS and held at
FF on ASAP7, with eight 256x64 SRAMs, fine-grained clock gating and full
scan. The release commit and the run that signed it off are named in the
README and in the run record of run r10. Every figure in this note comes
from run r10, a ``make signoff`` on a clean checkout of the release commit.

The release contains the following, all built by ``make`` from the
repository and the installed tools:

* the RTL (EQ_TAPS = 12), the cycle-accurate reference model, the main
  testbench and the gate bench;
* the constraints of functional and scan shift mode;
* synthesis, scan, floorplan, power grid, placement, clock tree, routing and
  report scripts, and the sign-off configuration with its limits;
* the hand-off views in ``build/recanati_tr/views/``: GDS, LEF abstract,
  Liberty at SS, TT and FF, the routed netlist with and without physical
  cells, SPEF at SS, TT and FF, DEF, the resolved constraints of each mode
  and corner, the scan chain map, and the power reports of the full-load,
  single-reader and idle runs with their activity files, window times and
  bench runs, listed in the folder's manifest.

The routed layout meets every check as built, so the release has no ECO
stage. The Recanati-TR integration notes give the pins, supply straps,
clocks, boundary constraints, scan chains, resets and power that the SoC
works from.

8.2 Figures
-----------

The results of run r10 against the specification's targets are given in
the following table.

==============================================  =====================  ==========================
Figure                                          Limit                  Run r10
==============================================  =====================  ==========================
Sign-off, both modes, SS, TT and FF             SIGNOFF PASS           SIGNOFF PASS
Setup slack, SS                                 0 ps or more           +20.5 ps
Hold slack, FF and SS                           0 ps or more           +9.1 ps
Static IR drop, worst rail                      3%                     0.80% (estimate)
DRC, LVS, routing                               clean                  clean
Equalized samples per cycle, read gate high     2.0                    2.00
Loop latency                                    16 cycles              15 cycles
SLVT share                                      32%                    12.6%
Idle power / full load, standard cells, TT      15%                    3.9%
Single reader / full load, standard cells, TT   62%                    60.7%
Die                                             16,000 to 16,002 um2   16,001 um2
Cells, synthesized and placed                   36,000                 17,139 and 18,577
Line and branch coverage                        90%                    99.3% and 99.4%
Mutants caught, all and control, main bench     26 of 30, 14 of 20     29 of 30, 17 of 20
==============================================  =====================  ==========================

Full-load power at TT is 8.177 mW in the standard cells, 4.965 mW for a
single reader and 0.322 mW idle. The clock insertion delay of clk_core from
its port to the mean register arrival is 252 ps at SS, 184 ps at TT and
146 ps at FF, and its registers are clocked within 17.8 ps of each other at
SS.

8.3 Estimates
-------------

The following figures rest on estimates:

* The SRAM macro has a typical view only. Its paths are timed with that view
  at every corner, with twice the cell derate (0.90 early, 1.10 late).
* SRAM power is the specification's 3 mW a macro in the power by mode and in
  the static IR drop.
* The eight SRAM cells are empty in the GDS, because the kit has no layout
  for them. DRC and LVS cover the block around them, not their inside.

8.4 Not checked
---------------

The following were not run, or were run only in part, for this release:

* The DRC deck runs on a sample of the die: 36 of its 176 windows in the
  release run. Four more draws passed too, and the five together cover
  about 80 windows (run r10). Markers of the rules that stock ASAP7 blocks
  also break are not judged. The kit has no antenna rules.
* The kit has no LVS deck. LVS traces the GDS's metal and vias to the cells'
  pins, without device extraction.
* The sign-off equivalence of the routed netlist to the RTL is not a full
  proof: 903 of 8,018 compare points rest on 20,000 random cycles. The
  placed netlist, before the clock tree and repair, is proven equal to the
  RTL by the equivalence checker in CI, with ``scan_en`` held at 0 and the
  SRAMs compared at their pins.
* Timing simulation. The netlists are simulated without delays, and timing
  rests on static timing with extracted parasitics.
* Test pattern generation and fault coverage. Scan is checked by shifting a
  pattern through every chain of the routed netlist, not by capture
  patterns.
* Power at SS and FF, and dynamic IR drop. Power is taken at TT from the
  bench windows, and the drop is static.
* Electromigration, because the kit's technology data has no current limits.
* Timing of the block inside the SoC. Its hold slack of 9.1 ps at FF is
  measured on the block alone.

8.5 Open items
--------------

The open item of this release is given in the following table.

=======================  ================================================================
Item                     State
=======================  ================================================================
Single-reader margin     60.7% of full load meets the 62% limit, with 1.3 points of
                         margin where 2 were aimed at. Three clock-tree attempts are
                         recorded in run r08, and reader A's own activity in the single
                         run sets the rest. It stands in signoff/pending.
=======================  ================================================================

The worst hold margin, 9.1 ps at FF on the formatter input ``fmt_head[3]``,
is set by the 5% clock derate between the register that the port budget
counts from and the capturing register, as run r09 shows. A longer hold
delay on the formatter inputs would raise it.
