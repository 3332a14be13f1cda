.. ==========================================================================
.. r21_first_signoff.rst : first sign-off of the revision's layout
.. ==========================================================================

=====================================================================
Run r21: first sign-off of the revision's layout, metal-only trial
=====================================================================

Run r21 takes the head of the revision (commit 5fd7088: the carry-save
reader, the clock tree and threshold recovery steps of run r20, the spare
islands that follow the control registers, the slew limit on the
hand-built clock leaves and the hold margin at the inputs) through the
whole sign-off of both grades, and runs the trial metal-only change on its
layout. The sign-off was ``make signoff SIGNOFF_FLAGS=--record THREADS=8``
on a clean checkout into an empty build folder, 22.6 minutes. It is a
recording run, not a release run.

1 Sign-off
==========

Both configurations gave SIGNOFF PASS (29 checks passed; frozen, antenna,
rebuilt and levels have nothing to judge, and the record was written), and
every own check passed at both grades (14 steps each: clock and path
reports, final figures, spare report, the four-state checks and their case,
scan shift and its case, power, the abstract case, and the pin check and
its case). The run before it, on commit a9f57b2, failed one item at both
grades: the floorplan fault's clean run, because the spare islands missed
the control registers (run r20, and the commit that followed it).

The figures of the run are given in the following table beside run r18
(release 2.2) and run r19 (the reference).

=========================================  ==========  ==========  ==========
Figure                                     r18         r19         r21
=========================================  ==========  ==========  ==========
full load at TT, 833 ps (mW)               9.180       9.066       7.806
full load at TT, 909 ps (mW)               8.416       8.312       7.157
full load with delays, 833 ps (mW)         n/r         10.188      8.941
full load with delays, 909 ps (mW)         n/r         9.342       8.199
single / full, 833 ps and 909 ps           59.4%       59.3%       60.3%, 60.4%
idle / full, 833 ps and 909 ps             4.0%        3.9%        4.7%, 4.8%
sign-off cell power, 1.2 GHz (mW)          n/r         n/r         7.634
setup at SS, 833 ps and 909 ps (ps)        +14.4       +22.2       +17.9, +93.9
hold at FF (ps)                            +11.8       +8.4        +11.9
SLVT share                                 20.9%       19.9%       15.1%
cells, placed layout                       20,571      20,648      20,172
registers, layout netlist                  2,542       2,542       2,055
clock buffers                              240         211         239
clock skew at SS (ps)                      20.5        18.4        37.4
spare islands (cells)                      37 (674)    36 (648)    39 (726)
=========================================  ==========  ==========  ==========

n/r: not run on that layout. The sign-off goal on cell power (power_mw less
macro_power_mw at most 8.226 mW, the 1.1 GHz grade's figure of release 2.2
in the same check) passed with 7.634 mW. The full load with delays at 833
ps, 8.941 mW, is under the reference's figure at 909 ps. The clock tree
holds more buffers than the reference's because the slew limit on the
hand-built leaves puts a BUFx2 ahead of several BUFx6f leaves, but it draws
1.479 mW against 1.968.

2 Endpoint groups against their floors
======================================

The worst setup slack at SS at 833 ps of each endpoint group whose logic the
revision does not change is given in the following table against its floor,
run r18's slack less 4 ps, in ps.

============================  ==========  ==========  ==========  ==========
Group                         r18         floor       r19         r21
============================  ==========  ==========  ==========  ==========
skew integrator B             +27.0       +23.0       +33.4       +34.8
skew integrator A             +38.7       +34.7       +31.8       +30.0
lock window compare           +46.3       +42.3       +36.7       +38.0
loop integrator and NCO       +35.8       +31.8       +45.4       +43.0
register port core side       +80.6       +76.6       +199.2      +135.1
ADC input registers           +14.4       +10.4       +22.2       +17.9
============================  ==========  ==========  ==========  ==========

Skew integrator A and the lock window compare miss their floors by 4.7 and
4.3 ps. The reference, with no change of logic at all, missed both by
about as much, so the loss comes from a new placement and tree, not from
the reader. The changed reader stages keep +26.0 ps (equalizer vectors),
+26.2 ps (interpolator vectors) and +27.0 ps (interpolator sums), above
their floor of +10 ps.

One attempt was made in this run, on the globally routed database: a setup
repair with extra setup uncertainty on the clock pins of the groups under
their floor. It took skew integrator A from +20.0 to +32.3 ps and the lock
window compare from +30.2 to +32.9 ps on the global-route estimate, but the
repair resized 15,457 cells over the whole design and took SLVT from 15.0%
to 38.1%, so it was not kept. In the flow's hook after global routing the
same uncertainty changed nothing, because it did not make the paths fail.
The step kept (commit fb80178) gives each group under its floor less 5 ps
on the global-route estimate a path limit of the period less that floor
for one setup repair, and takes it off again before threshold recovery.
The routed layout's groups are given in the following table, from
sign-off's slack, electrical and clock checks, which passed; the whole
sign-off was not run again on it.

============================  ==========  ==========  ==========
Group                         floor       5fd7088     fb80178
============================  ==========  ==========  ==========
skew integrator B             +23.0       +34.8       +34.6
skew integrator A             +34.7       +30.0       +39.2
lock window compare           +42.3       +38.0       +82.0
loop integrator and NCO       +31.8       +43.0       +62.0
register port core side       +76.6       +135.1      +140.4
ADC input registers           +10.4       +17.9       +17.9
============================  ==========  ==========  ==========

The layout of fb80178 reads setup +17.9 ps at SS and hold +14.7 ps at FF,
7.827 mW full load at 833 ps and SLVT 14.6%.

3 Metal-only trial on the new base
==================================

The trial change (a two-bit count of lock acquisitions in STATUS bits 9 and
8, cleared by a STATUS write with bit 8 set) was written again on the
folded RTL and made on the spares of this layout with ``make metal
ECO=metal_trial``, against the digests of this run's base (DEF 187859d4,
GDS f586c7aa). It took 21 spares (3 flops), touched 46 nets, and added,
removed, moved or resized no cell; the comparison of the changed layout
with the target found no change left. The spares left free after it are
given in the following table.

=========  ========  =====  =====  =====  =====  =====  =====  =====  =====
Islands    count     INV    BUF    NAND   NOR    AOI    OAI    XOR    DFF
=========  ========  =====  =====  =====  =====  =====  =====  =====  =====
control    15        41     15     86     100    12     30     15     42
other      16        32     16     32     32     16     16     16     32
channel    8         16     8      15     16     7      8      8      16
all        39        89     39     133    148    35     54     39     90
=========  ========  =====  =====  =====  =====  =====  =====  =====  =====

The changed layout passed the judging checks of both grades (``make
metal-check``: frozen, equivalence, routing, DRC, slack and electrical) and
the scan shift through every chain. So did the same trial on the layout of
the commit before the island change, which held 33 islands.

4 Not checked
=============

This was a recording run, not a release run, and
the DRC of sign-off samples windows. SRAM power and the SRAM paths rest on the
typical-only SRAM model and are estimates.
