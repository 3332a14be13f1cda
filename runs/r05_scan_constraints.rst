.. ==========================================================================
.. r05_scan_constraints.rst : scan pins in functional mode
.. ==========================================================================

=====================================
Run r05: scan pins in functional mode
=====================================

1 Constraints
=============

Once the chains are stitched, each ``scan_out`` is driven by a functional
register and each ``scan_in`` reaches one. The early sign-off of the placed
DEF then judges them in functional mode, where the constraints had nothing
on them. Three versions of the functional constraints were tried on the same
layout flow.

Without constraints on the scan pins, the early check failed.

.. code-block:: text

   FAIL  constrained  17 of 19 items passed
         fail input_delay/func: 8 inputs have no set_input_delay: scan_in[0], ...
         fail output_delay/func: 8 outputs have no set_output_delay: scan_out[0], ...

With the wires bounded by ``set_max_delay`` and no hold relation, as for the
resets, the early check passed, but the flow then saw no hold check from
``scan_in``, and the layout sign-off failed hold in shift mode.

.. code-block:: text

   FAIL  slack        39 of 42 items passed
         fail hold/shift/FF: -0.023815 ns (at least 0), scan_in[4] to
         u_read_b.tap_q[10][6]$_SDFF_PP0_/SI; 8 of 4945 endpoints miss

The flow repairs timing in functional mode only. The fix gives the scan pins
the formatter budget of the south edge in functional mode (410 ps in and
out, with a minimum of 0), on clk_core for chains 0 to 6 and on clk_cfg for
chain 7, and states that budget for the scan pins in the sign-off
configuration. The hold check from ``scan_in`` in functional mode is the
same as in shift mode, so the flow repairs it.

The results of the three versions are given in the following table.

==============================  ===========  ===========  ===========
Check                           None         Bound only   Budget
==============================  ===========  ===========  ===========
Early sign-off, constrained     fail         pass         pass
Early sign-off, sdc             pass         pass         pass
Layout sign-off, hold in shift  not run      -23.8 ps     +13.2 ps
==============================  ===========  ===========  ===========

Two smaller faults were mended in the same run. The port buffers of the
scan pins and the SRAM clock buffers had loose supply pins in the placed
database, which the placed checks of CI reported, so both hooks now end
with ``global_connect``. The store gate had climbed past the root buffer
onto the clock port net (run r03), so the climb now stops at the root
buffer.

2 Final layout
==============

The figures of the final layout are given in the following table, from the
layout sign-off (slack, electrical, clocks, placement and routing all
passed) and from ``clock_report``.

==================================  ==================
Figure                              Value
==================================  ==================
Setup WNS / TNS at SS, func         +28.2 ps / 0
Hold at FF, func and shift          +13.2 ps
Global route overflow               0
Router violations                   0
Placed cells                        18,560
Cell area                           2,750 um2
Utilization                         56.7%
Clock skew at registers, SS / FF    15.4 ps / 14.2 ps
Insertion delay of clk_core, SS/FF  213 ps / 123 ps
Largest port register offset        10.0 ps (limit 45.5)
Clock slew at registers, TT         27.5 ps
==================================  ==================

The sign-off checks drc, lvs, antenna, grid, ir and power were not run on
this layout, nor the scan shift simulation on the routed netlist.
