.. ==========================================================================
.. r14_spare_cells.rst : spare cell islands and closure at both grades
.. ==========================================================================

==================================================
Run r14: spare cell islands and closure
==================================================

Run r14 adds the spare cell islands to the release 2.0 flow and closes the
layout again at both grades. The RTL, the constraints and every flow setting
are those of release 2.0; only the hook after global placement is new
(Recanati-TR floorplan notes, section 5). The flow ran at 8 threads in the
working tree of commits 152ea0e to f468614, and each layout was timed with
``signoff run --only timing`` of both configurations.

1 First islands
===============

The first hook took the control region as the spread of the loop, detector
and register port registers without the outer 5% on each side (47.1 to
70.6 um in x, 15.2 to 77.7 um in y). It placed 10 control, 18 other and 8
channel islands, 604 cells, and no lattice point lacked room. The first
build left every spare flop's clock pin open, because the hook tied only
pins of signal type and the clock pin has its own type; the hook now ties
every input. The global placement before the hook is that of release 2.0,
so the placed timing report is unchanged (WNS -19.9 ps, TNS -40.9 ps at SS).

A whole sign-off run of both configurations on that layout (clean checkout
of 19761d4, 6 threads, the same final DEF as at 8 threads) passed every check
but the record of release 2.0's figures, which the new cell area failed as
expected:

::

    fail cell_area_um2: 2961.7, recorded as 2881.4 (within 57.6)
    SIGNOFF FAIL recanati_tr (not signed off): 29 passed; failed: record
    SIGNOFF FAIL recanati_tr_1200 (not signed off): 29 passed; failed: record

The structure, clocks, equivalence, crossings and power checks needed no
entry for the spare cells, and every own check of both grades passed.

2 Control islands over every control register
=============================================

The review of the changes (Recanati-TR design review record, section 6,
finding G1) measured the registers against the control islands: 127 of the
592 control registers lay outside the trimmed region at global placement,
and in the routed layout ``u_regport.held_wdata[3]`` lay 21.9 um from the
nearest control island. The register port's south registers sit near the
register port pins on the south edge, outside the trimmed spread. The
region is now the whole spread (42.1 to 74.2 um in x, 2.4 to 84.4 um in y),
and a grid point takes a control island only where one of those registers
lies within 10 um, so no island lands in an empty corner of the region. The
layout has 13 control, 16 other and 8 channel islands (648 cells), the
farthest control register is 10.2 um from a control island, and the
farthest standard cell 17.3 um from any island, at global placement.

3 Timing
========

The slack of both layouts against release 2.0 is given in the following
table, from the sign-off timing of both configurations.

=============================  ==============  ==============  ==============
Figure                         r13, release    r14, 10         r14, 13
                               2.0             control         control
                                               islands         islands
=============================  ==============  ==============  ==============
setup at SS, 1.2 GHz           +5.6 ps         +12.8 ps        +15.2 ps
setup at SS, 1.1 GHz           +81.6 ps        +88.8 ps        +91.2 ps
hold at FF                     +11.2 ps        +12.8 ps        +8.5 ps
placed cells (sign-off)        19,979          20,705          20,619
cell area (sign-off)           2,881 um2       2,962 um2       2,959 um2
SLVT share, final layout       20.8%           21.4%           19.4%
utilization after placement    56.3%           not read        56.8%
utilization after routing      57.0%           57.5%           57.5%
=============================  ==============  ==============  ==============

The worst setup slack at SS of each path class at 833 ps is given in the
following table (``scripts/path_classes.py`` on the timing facts).

===========================  ==============  ==============  ================================================
Class                        r13             r14, 13         Worst endpoint in r14
                                             islands
===========================  ==============  ==============  ================================================
register to register         +15.7           +15.2           ``u_read_b.y_q[0][4]``
input to register            +5.6            +18.5           ``u_read_b.adc_q[0]`` from ``adc_b_data[0]``
register to output           +70.1           +75.3           ``afe_a_offset[5]``
into SRAM                    +112.8          +181.7          ``u_store.u_sram_t1.u_macro/ce_in``
out of SRAM                  +101.2          +111.1          ``u_loop.skew_low_q[12]``
clock crossing               +194.5          +122.7          ``u_regcore.core_rdata[20]``
clock gate enable            +169.9          +183.4          ``u_detector.u_gate_skew_history.u_icg/ENA``
===========================  ==============  ==============  ================================================

The loop-control endpoint groups at 833 ps are given in the following table.
The groups of r14 are read by endpoint name from the timing facts, and the
r13 column is run r12's table of the same layout.

=======================================  ==============  ==============  ==============
Endpoint group                           r13             r14, 10         r14, 13
                                                         islands         islands
=======================================  ==============  ==============  ==============
skew integrator B (``u_loop.skew_b``)    +35.6           +37.6           +39.8
skew integrator A (``u_loop.skew_a``)    +42.9           +41.0           +37.1
lock window compare (``u_loop.lock``)    +35.7           +20.3           +32.9
loop integrator and NCO                  +29.0           +43.8           +28.2
ADC input registers                      +5.6            +12.8           +18.5
=======================================  ==============  ==============  ==============

The ADC input class, watched first, gained 12.9 ps, so its lever (the ADC
input registers' own clock branch) was not used. The islands take sites in
the west half, where the ADC registers and their hold buffers lie, and the
legalizer and timing repair placed those paths afresh. The lock window
compare lost 15.4 ps with the first islands, four of which sat among the
loop's registers, and came back to +32.9 ps with the second grid. Hold at FF
fell from +11.2 to +8.5 ps. The worst hold path is now ``scan_in[0]`` into
the scan input of chain 0's first register (``u_store.afe_b_gain[4]``), in
both modes, and the ADC inputs keep +14.8 ps of hold at FF. Both remain
above the 4 to 6 ps by which flat timing of a top has been seen to read hold
worse than a block alone. The setup margin of each grade is above release
2.0's.

4 Control mix after the trial
=============================

The trial metal-only change of run r15 and the release 1.1 change mapped
onto the spare types showed that NAND2 and NOR2 make two thirds of a
change's gates, and the control mix was changed before release (Recanati-TR
floorplan notes, section 5.3): 6 NAND2, 7 NOR2, 1 AOI22, 2 OAI22, 1 XOR2,
3 INVx2, 1 BUFx4 and 3 flops an island. The islands keep their places, and
the layout has 674 spare cells. It was placed and routed again and timed as
above (commit d991902), with the figures given in the following table.

=============================  ==============  ==============
Figure                         r14, 13         r14, 13
                               islands, plan   islands, new
                               mix             mix
=============================  ==============  ==============
setup at SS, 1.2 GHz           +15.2 ps        +14.2 ps
setup at SS, 1.1 GHz           +91.2 ps        +90.2 ps
hold at FF                     +8.5 ps         +11.8 ps
ADC input class at 833 ps      +18.5 ps        +14.2 ps
register to register at 833    +15.2 ps        +22.5 ps
loop-control groups, worst     +28.2 ps        +26.9 ps
                               (NCO)           (``skew_b``)
SLVT share, final layout       19.4%           20.9%
farthest control register      10.2 um         10.5 um
=============================  ==============  ==============

The worst setup path at 833 ps is again the ADC input (``adc_b_data[2]`` to
``u_read_b.adc_q[2]``), with +14.2 ps, and the worst hold path at FF a scan
link inside reader A (+11.8 ps). This layout is the one of release 2.1,
signed off in run r16.

5 Not checked
=============

The layouts were not rebuilt with another seed. The first layout's figures
of section 3 come from the timing checks alone, besides the whole sign-off
run of section 1. The second layout was also signed off whole (run r16's
first recording run, on commit f468614), and the final layout's power, drop
and the remaining checks are those of run r16.
