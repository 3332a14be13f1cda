.. ==========================================================================
.. r12_layout_833.rst : the folded RTL placed and routed at 833 ps
.. ==========================================================================

======================================================
Run r12: the folded RTL placed and routed at 833 ps
======================================================

Run r12 is the baseline of release 2.0. The RTL of release 1.1, with the
lock-loss change folded in, went through the release flow with only the
constraints changed to the 1.2 GHz grade (clk_core at 833 ps, ``sd_*`` and
``fmt_*`` at 376 ps, ``adc_*`` and ``afe_*`` at 590 ps). It closed at 833 ps
after two flow fixes, which this record gives, and no RTL change for timing
was needed. The runs were made at 8 threads in the working tree that became
commits 71f1017 to 443bd38.

1 Synthesis and placement
=========================

Synthesis at 833 ps gave 18,152 cells and 2,455 registers. By its own
estimate of the layout it missed the clock by 9 ps (1.1%), on the
``afe_*`` output paths of the store. Global placement then stopped in the
scan stitch:

::

    [ERROR FLW-0023] scan: SE of u_read_b.eq_product_q\[1\]\[10\]\[3\]$_DFF_P_ is not driven by scan_en

Timing-driven placement had built a tree of six inverters from ``scan_en``
(``rebuffer187`` to ``rebuffer289``), and the stitch accepted only 0, 2 or 4
inversions. It now accepts any even number. The placed design, with ideal
clocks and before repair, then gave the figures in the following table,
read from the placed timing report.

=====================  ==========
Figure                 Placed
=====================  ==========
cells                  19,126
utilization            56.3%
SLVT share             26.1%
WNS at SS              -19.9 ps
TNS at SS              -40.9 ps
=====================  ==========

The placed WNS is 2.4% of the period, inside the 5% allowed before detailed
routing. The worst setup slack of each endpoint group of the placed design
is given in the following table, from the report's endpoint groups
(``groups.txt`` of ``make place``, added after this run and read on the
same placed database).

=============================  ==========  ==============================================
Endpoint group                 Placed      Worst endpoint
=============================  ==========  ==============================================
skew integrator B              +27.9 ps    ``u_loop.skew_b[17]``
skew integrator A              +42.6 ps    ``u_loop.skew_a[13]``
lock window compare            +73.3 ps    ``u_loop.lock``
loop integrator and NCO        +72.5 ps    ``u_loop.nco_w_b[1]``
interpolator products          +4.7 ps     ``u_read_b.interp_product_q[0][3][12]``
equalizer products             +14.2 ps    ``u_read_b.eq_product_q[1][5][8]``
equalizer sums                 -19.9 ps    ``u_read_b.psum1[18]``
ADC input registers            +139.8 ps   ``u_read_b.adc_q[2]``
core read data (crossing)      +126.6 ps   ``u_regcore.core_rdata[17]``
=============================  ==========  ==============================================

The ADC inputs have no hold buffers yet at this stage. The buffers that hold
repair adds after the clock tree take most of their margin (section 3).

2 Slew on the scan_en tree
==========================

The first routed layout met setup and hold at both grades, but the
electrical check failed at SS in both modes:

::

    fail slew/func/SS: 11 pins over; worst rebuffer201/A 0.329 ns (at most 0.32)

The pins are inputs of the ``scan_en`` inverter tree, where ``rebuffer191``
(INVx1) drives eleven inverters. Both modes hold ``scan_en`` constant by case
analysis, so the flow's design repair passes over that net, while sign-off
limits its slew. Two trials followed.

* A design repair in the clock tree hook, with the case lifted, found one
  violation and fixed it, and the routed layout still had 9 pins over
  (worst 0.332 ns): timing repair after global routing rebuilt the tree
  (``rebuffer226``, INVx1, driving eight inverters).
* The same repair with a 20% slew margin, after the hook's timing repair,
  found nothing to fix for the same reason.

The repair now runs in a hook after global routing (flow/global_route_post.tcl),
once every repair of the flow is done, with the case lifted and a 20% slew
margin, because the routed slew came out 4% above the estimate. It found
one net and buffered it, and the electrical check passed.

Each routed layout of these trials was read at both grades with the slack
and electrical checks. Their figures are given in the following table.

==========================================  ===========  ===========  ===========  ==============
Routed layout                               Setup SS,    Setup SS,    Hold FF      Slew pins over
                                            833 ps       909 ps                    at SS
==========================================  ===========  ===========  ===========  ==============
first route, no slew repair                 +5.6 ps      +81.6 ps     +11.2 ps     11
repair in the tree hook, no margin          +16.0 ps     +92.0 ps     +6.4 ps      9
repair in the tree hook, 20% margin         +5.7 ps      +81.7 ps     +9.0 ps      11
repair after global routing (released)      +5.6 ps      not read     +11.2 ps     0
==========================================  ===========  ===========  ===========  ==============

The released layout has the same slacks as the first route, and its 1.1 GHz
figures come from run r13.

3 Figures
=========

A sign-off run of the 1.2 GHz configuration on that layout passed every
check but three: the design list still named the constraints file of
release 1.1 in its flow entry, the floorplan fault found no placed DEF
(``make gds`` does not write one; ``make signoff`` does), and the 1.2 GHz
configuration had no row in ``runs/signoff.csv`` yet. The first two are
fixed; the third is run r13's ``--record``. The figures of the layout are
given in the following table, with those of release 1.1 (run r11, 909 ps).

=============================  ==============  =========================
Figure                         r11 at 909 ps   r12 at 833 ps
=============================  ==============  =========================
setup at SS                    +20.5 ps        +5.6 ps
setup at SS, 1.1 GHz limits    +20.5 ps        +81.6 ps
hold at FF                     +6.7 ps         +11.2 ps
placed cells                   18,715          19,979
cell area                      2,774 um2       2,881 um2
SLVT share, final layout       12.5%           20.8%
idle / full power              3.9%            4.3% (4.4% at 909 ps)
single / full power            60.9%           59.1% (59.2% at 909 ps)
full-load cell power at TT     8.204 mW        9.198 mW (8.432 at 909 ps)
static IR drop                 0.80% (3 mW)    0.89% (3.3 mW)
clock skew at SS               18.1 ps         21.2 ps
=============================  ==============  =========================

The worst setup slack at SS of each path class at both periods is given in
the following table, from the sign-off runs' timing facts
(``scripts/path_classes.py``).

===========================  ==============  ==============  ================================================
Class                        r11 at 909 ps   r12 at 833 ps   Worst endpoint at 833 ps
===========================  ==============  ==============  ================================================
register to register         +20.5           +15.7           ``u_read_a.interp_product_q[0][0][12]``
input to register            +70.2           +5.6            ``u_read_b.adc_q[3]`` from ``adc_b_data[3]``
register to output           +151.0          +70.1           ``afe_b_offset[1]``
into SRAM                    +196.0          +112.8          ``u_store.u_sram_t5.u_macro/we_in``
out of SRAM                  +90.0           +101.2          ``u_loop.skew_low_q[15]``
clock crossing               +53.9           +194.5          ``u_regcore.core_rdata[4]``
clock gate enable            +202.4          +169.9          ``u_detector.u_gate_history.u_icg/ENA``
===========================  ==============  ==============  ================================================

The loop-control endpoint groups, which the plan expected to fail first, are
given in the following table with their worst path at SS. In its two
rounds, after the clock tree and after global routing, timing repair made
8,670 threshold-voltage swaps and 1,988 size changes, and the skew loops
gained margin although the period fell by 76 ps.

=======================================  ==============  ==============  ====================================================
Endpoint group                           r11 at 909 ps   r12 at 833 ps   Worst path at 833 ps
=======================================  ==============  ==============  ====================================================
skew integrator B (``u_loop.skew_b``)    +20.5           +35.6           ``u_detector.te_a[1]`` to ``u_loop.skew_b[17]``
skew integrator A (``u_loop.skew_a``)    +28.1           +42.9           ``u_detector.te_a[1]`` to ``u_loop.skew_a[1]``
lock window compare (``u_loop.lock``)    +50.3           +35.7           ``u_loop.error_sum_q[0]`` to ``u_loop.lock``
loop integrator and NCO                  +48.5           +29.0           ``u_regcore.ki[1]`` to ``u_loop.integ[17]``
interpolator products                    +30.9           +15.7           ``u_read_a.window_q[1][1]`` to ``interp_product_q``
equalizer products                       +28.5           +24.9           ``u_read_a.tap_q[2][0]`` to ``eq_product_q[0][2][15]``
equalizer sums                           +24.0           +15.8           ``interp_product_q[0][1][1]`` to ``u_read_b.y_q[0][5]``
ADC input registers                      +70.2           +5.6            ``adc_b_data[3]`` to ``u_read_b.adc_q[3]``
=======================================  ==============  ==============  ====================================================

The ADC input class is now the worst, as the review of the plan foresaw
(+5.6 ps against its estimate of -8.5 ps). The input registers stayed where
the release flow put them, and the levers of the plan (loop-control
arithmetic, multiplier arrays, ADC registers on a branch of their own,
threshold voltage by cone) are not used.

4 Not checked
=============

The routed layout was not rerun with another thread count or seed, so the
5.6 ps margin is known for this flow at 8 threads only.
