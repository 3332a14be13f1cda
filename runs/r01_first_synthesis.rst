.. ==========================================================================
.. r01_first_synthesis.rst : cell count of the full design and EQ_TAPS
.. ==========================================================================

=====================================
Run r01: first synthesis and EQ_TAPS
=====================================

The full design (both readers, joint equalizer, detector, loops, store with
eight SRAMs, register port, clock gating) was synthesized at SS, 909 ps, with
LVT, RVT and SLVT cells, registers kept by name, for three values of
EQ_TAPS. The counts are standard cells without the SRAM macros, from the
synthesis run of ``make synth`` with the top parameter set to each value.

The results are given in the following table.

=======  ======  =========  ================  ================================
EQ_TAPS  Cells   Registers  Cell area (um2)   Estimated slack at 909 ps (ps)
=======  ======  =========  ================  ================================
6        12,695  1,850      1,649             24
8        14,021  2,042      1,859             11
12       16,952  2,427      2,301             2
=======  ======  =========  ================  ================================

Each extra tap per reader adds about 1,060 cells (four 8x8 products, their
registers and the wider partial sums). The plan asked for EQ_TAPS within 6 to
12, chosen to come nearest 50,000 cells. Even at 12 the design holds about a
third of that figure, so EQ_TAPS is set to 12, the largest legal value, and
nothing is added to reach the planned size. The plan's own estimate of 21,000
to 27,000 cells was already below 50,000. The equalizer holds more than half
of the cells, as planned.

The latest path at 12 taps runs from a tap register through the 8x8 product
into the equalizer product register, with about 2 ps to spare by the
synthesis estimate. That path and the T-term partial sum are the ones to
watch at placement.
