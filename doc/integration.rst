.. ==========================================================================
.. integration.rst : what the SoC must provide and may assume
.. ==========================================================================

==================================
Recanati-TR integration notes
==================================

1 Block
=======

Release 3.0 is one layout, closed at 833 ps, and sold in two grades: the
1.1 GHz grade (clk_core at 909 ps) and the 1.2 GHz grade (clk_core at
833 ps). Both are signed off on that layout. It is an all-layer revision of
release 2.2 that lowers the standard-cell power (section 11): every mask
is new, while the function, ports, pins, pin order, outline, supplies and
firmware view are those of release 2.2, whose LEF it keeps byte for byte.
The figures of this document come from run r22, the sign-off of both
grades of release 3.0: its recording run made them, and its release run
compared them again on the release commit, which the README names.

Recanati-TR is one hard macro, ``recanati_tr``, of 154.332 x 103.680 um. It
runs from one supply at the ASAP7 core voltage (VDD and VSS, 0.7 V at TT and
0.63 V at SS) and has no pads and no level shifters. Signals route inside the
block on M2 to M7, and M8 and M9 carry its power grid, whose M9 straps are
the supply pins.

The hand-off views of release 3.0 are built by ``make`` at its release
commit into ``build/recanati_tr/views/``; at a later commit ``make`` builds
the views of that commit, which are released only when the README names
it. Release 2.2's views are built at its own commit, 7028d10, into
``build/recanati_tr_acquisition/views/``. The files of the layout are shared by both grades, and the
folders ``grade_1100/`` and ``grade_1200/`` hold each grade's timing models,
constraints and power reports. The views are listed in the following table.
The folder's ``manifest.txt`` is generated with them and gives each file
with its corner, the run and commit that made it, the make target that
builds it, its size and its SHA-256 digest.

==============================  =======  ================================================
File                            Corner   Contents
==============================  =======  ================================================
recanati_tr.gds                 all      layout, merged with the standard cells
recanati_tr.lef                 all      abstract: pins, obstructions, supply pins
GRADE/recanati_tr_SS.lib        SS       timing model of the grade, functional mode
GRADE/recanati_tr_TT.lib        TT       timing model of the grade, functional mode
GRADE/recanati_tr_FF.lib        FF       timing model of the grade, functional mode
recanati_tr.v                   all      routed netlist with taps, fill, decap and
                                         supply connections, for LVS
recanati_tr_sim.v               all      routed netlist without taps, fill and decap,
                                         for simulation
recanati_tr_SS.spef             SS       extracted parasitics
recanati_tr_TT.spef             TT       extracted parasitics
recanati_tr_FF.spef             FF       extracted parasitics
recanati_tr.def                 all      routed layout
GRADE/recanati_tr_func_SS.sdc   SS       functional mode constraints, resolved
GRADE/recanati_tr_func_TT.sdc   TT       functional mode constraints, resolved
GRADE/recanati_tr_func_FF.sdc   FF       functional mode constraints, resolved
GRADE/recanati_tr_shift_SS.sdc  SS       scan shift mode constraints, resolved
GRADE/recanati_tr_shift_TT.sdc  TT       scan shift mode constraints, resolved
GRADE/recanati_tr_shift_FF.sdc  FF       scan shift mode constraints, resolved
recanati_tr_chains.txt          all      scan chain map
GRADE/power/power.txt           TT       power of the three runs and their ratios
GRADE/power/RUN/power.rpt       TT       power report of one run
GRADE/power/RUN/activity.vcd    all      activity of the run's window
GRADE/power/RUN/bench_run.txt   all      testbench run, plusargs, constraints and window
==============================  =======  ================================================

GRADE is ``grade_1100`` or ``grade_1200``, and RUN is ``workload`` (full
load), ``single`` (single reader) or ``idle``. The Liberty library of a
grade is named ``recanati_tr_GRADE_CORNER`` (``recanati_tr_1200_SS``), and
its cell is ``recanati_tr`` in both grades, so the SoC reads the models of
one grade only. Each
timing model was written in a session with only its own corner loaded, so
that no corner takes another's clock-to-output, and from the functional
constraints without driving cells.

The block's source constraints compute each port budget against the mean
register clock arrival when they are read on the routed layout. The mode
constraints of the views are written out by the timer after that step, one
file for each mode and corner, in ps and fF. Each gives its port delays with
``-reference_pin`` on the register clock pin that lies nearest the mean
arrival at that corner, so they need no procedure of the block's flow. The
build reads each file back in a session of its own and stops unless it gives
the same worst setup and hold slack as the source constraints, for the block
and for the paths through every port.

The eight SRAM cells (``fakeram_256x64``) are empty in the GDS, because the
ASAP7 platform holds no layout for them, so the SoC merges the memory layout
in their place.

2 Pins
======

Every signal pin lies on the die edge, on M4 on the west and east edges and
on M5 on the south edge. No pin is on the north edge. The pins are placed by
interface, reader A's AFE pins above ``clk_core`` and reader B's below it, so
that the analog island can reach each reader from the west.

.. include:: pin_table.rst

The position of every pin is given in the following table.

.. include:: pin_positions.rst

The tables are regenerated from the built LEF by ``make pin_table``. The
pins, their order and the supply straps are kept from release to release,
so every sign-off run checks the tables generated from its LEF against the
committed ones (``make pin_check``), and a bus pin moved by one track fails
that check (``make pin_check_case``).

3 Supply and routing over the block
===================================

3.1 Supply straps
-----------------

The block's grid rises from the M1 and M2 rails through M5, M6 and M7 to a
mesh of M8 and M9 straps at a 21.6 um pitch. Each M9 VSS strap lies 2.6 um
west of a VDD strap, with a gap of 1.0 um between them.

.. include:: supply_pins.rst

The SoC's grid must land on every M9 strap, and on both rails. Its M9
straps continue the block's at the same x positions, or it contacts them
from above, with several connection points along each strap. The block's
drop figure in section 8.2 assumes each rail fed over the whole length of its
seven straps, so fewer feed points raise it.

3.2 Routing over the block
--------------------------

The SoC may route nothing over the block on M1 to M7, which the LEF closes
over the whole block. On M8 it may use the room between the block's ten
straps, which the LEF gives as obstructions of their own shape, and on M9 the
room between the fourteen supply pins. The LEF also marks the threshold
voltage implant layers as occupied over the whole block, which no router
uses.

4 Clocks and resets
===================

4.1 Clocks
----------

clk_core (909 ps in the 1.1 GHz grade, 833 ps in the 1.2 GHz grade) and
clk_cfg (200 MHz) are asynchronous to each other. The
block's port budgets count from the mean clock arrival at its registers, so
the SoC balances clk_core to the block's sinks with the block's insertion
delay, as for any clock that the SoC balances to its sinks. The timing models
carry the same delay from the clock port, with no source latency.

The block's clock insertion delays, from the clock port to the mean register
arrival on the routed layout of run r22, are given in the following table.
They are the same in both grades. They are 29 to 12 ps (clk_core) and 24
to 12 ps (clk_cfg) longer than release 2.2's (244, 178 and 141 ps; 112, 82
and 65 ps), so the SoC balances the clocks to the new figures.

=========  =======  =======  =======
Clock      SS (ps)  TT (ps)  FF (ps)
=========  =======  =======  =======
clk_core   273      197      153
clk_cfg    136      98       77
=========  =======  =======  =======

4.2 Resets
----------

core_rst_n and cfg_rst_n are active low and may be asserted at any time. Each
is synchronized inside the block and released on its own clock. At power-up
both must be held until each clock has run at least four cycles. Either
reset alone leaves the other domain running, and the register port then
waits for the domain in reset, as the Recanati-TR interface specification,
section 4, describes.

5 Boundary timing
=================

5.1 Port budgets
----------------

Every budget counts from the clock edge as it arrives at the block's
registers, that is, at the clock port plus the insertion delay of section
4.1. An input must reach its pin no later than the input budget after that
edge and no earlier than the edge. An output leaves the block early enough
that the SoC has the output budget, its own setup included, from the pin to
its capturing register, and the SoC's hold requirement at the pin must not
exceed zero.

The budgets that the SoC applies in each mode and grade are given in the
following table.

==========================================  ========  ===========  ===========  ==========  ===========
Ports                                       Clock     Func at      Func at      Shift (ps)  Load or
                                                      1.1 GHz      1.2 GHz                  driver
                                                      (ps)         (ps)
==========================================  ========  ===========  ===========  ==========  ===========
adc_a_data, adc_b_data                      clk_core  in 590       in 590       in 2000     BUFx4
afe_*                                       clk_core  out 590      out 590      out 2000    8 fF
fmt_*                                       clk_core  in 410       in 376       in 2000     BUFx4
sd_*                                        clk_core  out 410      out 376      out 2000    4 fF
scan_in[6:0]                                clk_core  in 410       in 376       in 2000     BUFx4
scan_out[6:0]                               clk_core  out 410      out 376      out 2000    4 fF
cfg_req, cfg_write, cfg_addr, cfg_wdata     clk_cfg   in 2250      in 2250      in 2000     BUFx4
cfg_ack, cfg_rdata                          clk_cfg   out 2250     out 2250     out 2000    4 fF
scan_in[7]                                  clk_cfg   in 410       in 376       in 2000     BUFx4
scan_out[7]                                 clk_cfg   out 410      out 376      out 2000    4 fF
==========================================  ========  ===========  ===========  ==========  ===========

The scan chains end on functional registers, so the scan pins toggle in
functional mode too and keep the formatter budget there. The timing models
are written without driving cells, so the SoC's own drivers and loads apply
at the pins. The models cover functional mode only, and shift mode is timed
from the netlist and SPEF with the shift constraints.

The block's worst hold slack in run r22 is 14.7 ps at FF, in both modes
and both grades, on ``u_loop.skew_a[9]`` inside the loop. The worst hold
slack at a port is 14.9 ps at FF, from ``fmt_read_gate`` into the read
control's read gate register, and the ADC inputs keep 15.4 ps, each with
the input arriving at the earliest edge that the budget allows. They are
measured on the block alone, so the SoC's own timing of those inputs must
confirm them. The worst setup slack at SS is +17.9 ps in the
1.2 GHz grade and +93.9 ps in the 1.1 GHz grade, on the ADC input path from
``adc_a_data[4]``.

5.2 Crossings and modes
-----------------------

No path between two pins crosses from one clock to the other, because every
input reaches logic of its own clock domain only. Inside the block every
crossing passes a two-flop synchronizer and is bounded to one clk_core
cycle of the grade (909 or 833 ps), without clock latency. The SoC declares the two clocks
asynchronous at the block.

The reset pins are asynchronous. The block bounds the wire from each reset
pin to its synchronizer to one cycle of that reset's clock (909 or 833 ps
for core_rst_n, 5 ns for cfg_rst_n), and has no hold check at the pins, so the
SoC times no path into them.

``scan_en`` selects the mode. It must be low in functional mode, which the
functional constraints hold by case analysis, and high in shift mode, in
which both clocks run at 100 MHz.

6 Formatter, AFE and firmware
=============================

The following rules bind the SoC's formatter and analog front end.

* Read gate must stay low for at least 12 clk_core cycles between two reads.
* ``fmt_single`` must be valid with ``fmt_select`` and with the rising edge of
  ``fmt_read_gate``, and must match the read that follows a set load. A set
  load whose ``fmt_select`` comes with the first cycle of read gate takes the
  previous read's mode, or dual mode when no read has started since a core
  reset (Recanati-TR specification, section 8.2).
* The AFE's sample clock must run at or above the symbol rate. A symbol rate
  above the sample rate sets the overrun status bit and drops ``sd_lock``.
* The first valid output of a read appears EQ_TAPS + 13 = 25 cycles after the
  first sample pair taken with read gate high, and each pair's outputs appear
  7 cycles after it is registered.

Firmware writes every set that the formatter may select before its first
load, because the SRAMs are not cleared. A store word is written as the
staging register (STAGE, 0x808) for the high half and a store write for the
low half. A set that two sets share in one word (T2, T5, P0, P1) is changed by
reading the word first, which copies its high half into the staging register.
A core reset returns the control registers to their reset values, so firmware
writes them again after one.

Release 2.2 added two bits that firmware sees, and release 3.0 keeps them
(Recanati-TR interface specification, section 3.4). STATUS bit 7 (unlocked_read) is set when a
read ends with lock 0 in its last cycle, and a write of 1 clears it, so
firmware that reads back-to-back sectors can check after them that each
read reached lock. LOOP_CTRL bit 12 (skew_hold, reset 0) holds both skew
loops until lock. Its reset value keeps the behaviour of release 2.1. Bit
12 was reserved up to release 2.1, where a write of 1 was ignored, so from
release 2.2 firmware must write every reserved bit of every register as 0.
Firmware that writes a constant with bit 12 set would otherwise hold the
skew loops until lock.

7 Test
======

Scan is full scan on the ports ``scan_en``, ``scan_in[7:0]`` and
``scan_out[7:0]``, with chain N from ``scan_in[N]`` to ``scan_out[N]``. The
reset synchronizers are not on the chains.

The chains of run r22 are given in the following table. Release 3.0 has
fewer registers than release 2.2 (whose chains 0 to 6 held 333 to 337), so
the chains are shorter; their ports are the same. Unused spare flops are
on no chain (section 10).

=======  ========  ==============================================
Chain    Clock     Registers
=======  ========  ==============================================
0 to 6   clk_core  263 each
7        clk_cfg   113
=======  ========  ==============================================

The scan flops have an inverting output, so about half the registers of a
chain hold the complement of the bit shifted in. The chain map of the views
lists every register in shift order, with its clock and whether it is
inverted.

8 Power
=======

8.1 Power by mode
-----------------

The power of each mode comes from a testbench run on the routed netlist at
the grade's clock period, with the activity of a window after the fill time
and the TT parasitics (0.7 V, 25 C). The SRAMs are taken at the estimate of
the grade's limits, 3 mW each at 1.1 GHz and 3.3 mW at 1.2 GHz, in every
mode.

The power by mode and grade of run r22 is given in the following table.

=====  ===================  ==========  ================  ================  ==========
Grade  Mode                 Window      Standard cells    SRAMs, estimate   Total
                            (ns)        (mW)              (mW)              (mW)
=====  ===================  ==========  ================  ================  ==========
1.1    Full load            545, 4182   7.176             24.0              31.2
1.1    Single reader        520, 3248   4.325             24.0              28.3
1.1    Idle, read gate low  908, 2454   0.344             24.0              24.3
1.2    Full load            545, 3877   7.827             26.4              34.2
1.2    Single reader        515, 3014   4.714             26.4              31.1
1.2    Idle, read gate low  908, 2379   0.369             26.4              26.8
=====  ===================  ==========  ================  ================  ==========

Single-reader standard-cell power is 60.3% of full load at 1.1 GHz and
60.2% at 1.2 GHz, and idle power 4.8% and 4.7%, against the specification's
limits of 62% and 15%. These figures come from a simulation without cell
delays. Simulated with the layout's delays at TT, so that glitches count,
full load is 8.258 mW at 1.1 GHz and 9.007 mW at 1.2 GHz (run r22); the
SoC's power budget should take those.

8.2 Static IR drop
------------------

The block's own static drop in run r22 is 0.66% (4.6 mV) on the worst rail
in the 1.2 GHz grade, with each SRAM at 3.3 mW, and 0.60% (4.2 mV) in the
1.1 GHz grade, with each SRAM at 3 mW, each rail fed over its M9 straps.
Because the drops of the two levels add, the SoC's grid may drop at most the
remaining 2.34% (16.4 mV at 0.7 V) from its supply to the block's M9 straps
in the 1.2 GHz grade.

9 Estimates
===========

The following figures rest on estimates and must be read as such:

* The SRAM has a typical view only. Its paths in the timing models and in
  sign-off use that view at every corner, with twice the cell derate (0.90
  early and 1.10 late).
* SRAM power is the limits' 3 mW a macro at 1.1 GHz and 3.3 mW at 1.2 GHz,
  in the power table of section 8.1 and in the drop of section 8.2. The SRAM Liberty's own figure
  (about 1 mW for all eight) is not used.

10 Spare cells
==============

The layout holds 726 LVT spare cells in 39 islands, for changes after the
base layers are fixed (Recanati-TR floorplan notes, section 5). None is
used in release 3.0. The inputs of the spares are tied inside the block
and their outputs are open, so they are invisible at the ports: no pin,
budget, chain or mode changes, and the timing models contain no spare path.
They draw leakage only, which the power figures of section 8 include. The
leakage of all 726 on the release 3.0 layout (run r22) is given in the
following table, from Liberty's leakage of each corner (``make
spare_report``).

=======  ==================  ============
Corner   Conditions          Leakage (uW)
=======  ==================  ============
SS       0.63 V, 100 C       6.5
TT       0.7 V, 25 C         0.66
FF       0.77 V, 0 C         0.35
=======  ==================  ============

A metal-only change on these cells keeps the base layers, ports, pins, pin
order and outline of release 3.0, and its sign-off holds them frozen against
that layout. The SoC then takes the change's GDS, netlists, SPEF, timing
models and chain map in place of release 3.0's, since routing and timing
change. The spares and their capacity are given in the Recanati-TR release
note, section 1.5.

11 Changes for the SoC from release 2.2
=======================================

Release 3.0 replaces release 2.2 as follows.

* Masks. Every mask is new: base layers, metal and vias. The GDS, DEF,
  both netlists and the SPEF of each corner replace release 2.2's.
* Timing and power views. The Liberty models of both grades at SS, TT and
  FF, the resolved mode constraints and the power reports replace release
  2.2's. The clock insertion delays are longer (section 4.1), so the SoC
  balances clk_core and clk_cfg to the new figures; the port budgets do
  not change (section 5.1).
* Power. Full-load standard-cell power falls from 9.180 to 7.827 mW at
  1.2 GHz and from 8.416 to 7.176 mW at 1.1 GHz (section 8.1), and the
  block's own drop from 0.93% to 0.66% (section 8.2).
* Scan. The chains have the same ports and clocks but fewer registers
  (section 7), so the chain map and the test patterns are new.
* Unchanged. The LEF (outline, pins, pin order, obstructions and supply
  straps) is byte for byte that of release 2.2, and the sign-off's pin
  check holds the pin, position and supply tables of section 2. The
  function, registers and firmware view are those of release 2.2, the
  SRAM count and model are the same, and the supply, clocks, resets and
  formatter rules of sections 3 to 6 are unchanged.

12 Derivative with four 256x128 SRAMs
=====================================

Release 3.1 adds a derivative of release 3.0 for an SoC whose memory set
has the 256x128 instance and no 256x64. It is a drop-in block: its name
(``recanati_tr``), outline, pins, pin order, supply straps, function,
registers, firmware view and port timing are those of release 3.0, and the
LEF pin tables generated from its abstract equal the tables of section 2.
Its store holds four ``fakeram_256x128`` macros (16.72 x 84 um) in place of
the eight ``fakeram_256x64``, with the same bits. Its hand-off views are
built by ``make VARIANT=sram128`` into ``build/recanati_tr_sram128/views/``,
each folder with a manifest naming its run and commit, and it is signed off
in both grades beside release 3.0 (run r24). Release 3.2 revises its clock
tree and layout (run r25) and lays it out again with the loop change of
section 13 (run r27): the pins and ports are unchanged, and the figures of
section 12.1 that differ are given with the runs.

12.1 Differences for the SoC
----------------------------

The derivative differs from release 3.0 at its boundary in the following
points only.

* Timing at the ports. A store write to an SRAM whose write buffer entry
  holds another word waits until that entry has been written back
  (Recanati-TR interface specification, section 6). Firmware that leaves
  about 30 cycles between accesses never sees the wait, and every other
  access keeps its release 3.0 cycle.
* Clock insertion delay. The SoC balances clk_core and clk_cfg to the
  derivative's own figures, which are given in the following table from
  run r27 (release 3.2's routed layout, mean register arrival).

  =========  =======  =======  =======
  Clock      SS (ps)  TT (ps)  FF (ps)
  =========  =======  =======  =======
  clk_core   248      178      138
  clk_cfg    177      128      101
  =========  =======  =======  =======

  Each tree is built for the derivative's own placement. Release 3.1's
  derivative (run r24) had 281, 202 and 157 ps and 170, 124 and 97 ps, and
  run r25's layout 284, 205 and 159 ps and 179, 130 and 102 ps. The port
  registers stay within 9.2 ps of the mean arrival at SS (limit 41.7 ps
  in the 1.2 GHz grade), so the port budgets of section 5.1 do not change.
  From release 3.2 the write buffer's registers are clocked with the rest
  of the registers, and the register skew at SS is 43.1 ps (release 3.1:
  121.8 ps).
* SRAM power. Each 256x128 macro is taken at 6.0 mW at 1.1 GHz and 6.6 mW
  at 1.2 GHz, the mission's 3 mW for a 256x64 scaled with the word width,
  an estimate like that of section 9. The four macros thus count as
  24.0 and 26.4 mW, as release 3.0's eight do, and the block's own static
  drop is 0.68% and 0.75% on the layout of run r27 (0.77% and 0.84% in
  release 3.1; section 8.2 gives release 3.0's).
* Views. The GDS, DEF, netlists, SPEF, Liberty models and power reports
  are the derivative's own. The macro name in the netlist and the GDS is
  ``fakeram_256x128``, which the SoC's memory set must provide with its
  own abstract and model.

Power, scan ports, test modes, resets, crossings and the formatter rules of
sections 4 to 7 are those of release 3.0. The derivative's own figures are
those of run r27 (release 3.2, not yet signed off): full-load standard-cell
power at TT of 7.363 mW at 909 ps and 8.028 mW at 833 ps, with idle and
single-reader ratios of 5.7% and 61.4% at 909 ps. Release 3.1's derivative
(run r24) had 7.177 and 7.826 mW.

13 Release 3.2
==============

Release 3.2 changes the loop of both layouts (Recanati-TR specification,
sections 6.3 and 7) and lays both out again (run r27). It is not yet
signed off. Pins, pin order, outline, supplies, ports, registers and port
budgets are those of release 3.0. For the SoC it differs in the following
points.

* Acquisition. A read locks from any phase of the symbols against the ADC
  samples: until a read's first window of 64 valid cycles with an error
  sum below 384, the NCO steps by half a sample after every second such
  window above 768, at most eight times. These windows are the step's own,
  so LOCK_CTRL and LOCK_THR decide the lock flag and not the acquisition.
  At the reset loop and lock settings half of the reads lock within about
  150 cycles of the read start and, on the measured channel, all within
  3,482 cycles (specification, section 6.3).
* LOCK_CTRL written during a read. A write that lowers w ends the window
  in progress at its next valid cycle (Recanati-TR interface
  specification, section 3.2).
* Clock insertion delay. The layout with eight SRAMs has its own tree,
  and the SoC balances the clocks to the figures of the following table
  (run r27, mean register arrival), in place of those of section 4.1. The
  derivative's are in section 12.1.

  =========  =======  =======  =======
  Clock      SS (ps)  TT (ps)  FF (ps)
  =========  =======  =======  =======
  clk_core   264      190      148
  clk_cfg    149      108      85
  =========  =======  =======  =======

* Timing and power. The worst hold slack at FF is +14.2 ps and the worst
  setup slack at SS +23.7 ps at 833 ps and +99.7 ps at 909 ps. Full-load
  standard-cell power at TT is 7.205 mW at 909 ps and 7.857 mW at 833 ps,
  and the block's own static drop is 0.68% and 0.75%.

