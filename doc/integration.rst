.. ==========================================================================
.. integration.rst : what the SoC must provide and may assume
.. ==========================================================================

==================================
Recanati-TR integration notes
==================================

1 Block
=======

Recanati-TR is one hard macro, ``recanati_tr``, with its supplies VDD and
VSS on the M9 straps of its mesh. Signals use M2 to M7 inside the block, and
the pins are on M4 (west and east edges) and M5 (south edge), placed by
interface as given in the Recanati-TR floorplan notes. The block has no pads
and no level shifters, and runs from one supply at the ASAP7 core voltage.

2 Clocks and resets
===================

clk_core (1.1 GHz) and clk_cfg (200 MHz) are asynchronous to each other. The
block's port budgets count from the mean clock arrival at its registers, so
the SoC balances clk_core to the block's sinks with the block's insertion
delay, as for any clock that the SoC balances to its sinks.

The block's clock insertion delays, from the clock port to the mean register
arrival on the routed layout (run r07), are given in the following table.

=========  =======  =======  =======
Clock      SS (ps)  TT (ps)  FF (ps)
=========  =======  =======  =======
clk_core   258      188      150
clk_cfg    117      86       68
=========  =======  =======  =======

core_rst_n and cfg_rst_n are active low and may be asserted at any time. Each
is synchronized inside the block and released on its own clock. At power-up
both must be held until each clock has run at least four cycles. Either
reset alone leaves the other domain running, and the register port then
waits for the domain in reset, as the Recanati-TR interface specification,
section 4, describes.

3 Formatter and AFE
===================

The following rules bind the SoC's formatter and analog front end.

* Read gate must stay low for at least 12 clk_core cycles between two reads.
* ``fmt_single`` must be valid with ``fmt_select`` and with the rising edge of
  ``fmt_read_gate``, and must match the read that follows a set load.
* The AFE's sample clock must run at or above the symbol rate. A symbol rate
  above the sample rate sets the overrun status bit and drops ``sd_lock``.
* The first valid output of a read appears EQ_TAPS + 13 = 25 cycles after the
  first sample pair taken with read gate high, and each pair's outputs appear
  7 cycles after it is registered.

4 Firmware
==========

Firmware writes every set that the formatter may select before its first
load, because the SRAMs are not cleared. A store word is written as the
staging register (STAGE, 0x808) for the high half and a store write for the
low half. A set that two sets share in one word (T2, T5, P0, P1) is changed by
reading the word first, which copies its high half into the staging register.
A core reset returns the control registers to their reset values, so firmware
writes them again after one.

5 Test
======

Scan is full scan on the ports ``scan_en``, ``scan_in[7:0]`` and
``scan_out[7:0]``. Chains 0 to 6 shift on clk_core and chain 7 on clk_cfg,
both at 100 MHz in shift mode with ``scan_en`` high. The reset synchronizers
are not on the chains. ``scan_en`` must be low in functional mode.

6 Power
=======

Static IR drop is held to 3% of the supply on each rail inside the block,
with each SRAM taken at 3 mW, which is an estimate. The SoC's grid must
deliver the supply to the block's M9 straps with its own drop on top of the
block's.
