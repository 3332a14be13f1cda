.. ==========================================================================
.. interface.rst : Recanati-TR ports, registers and request ordering
.. ==========================================================================

=========================================
Recanati-TR interface specification
=========================================

1 Ports
=======

Every signal port carries its interface prefix. Input and output delays count
from the mean clock arrival at the block's registers. The ports are listed in
the following table.

=====================  =====  ===  =========  ==================================================
Port                   Width  Dir  Clock      Function
=====================  =====  ===  =========  ==================================================
clk_core               1      in              core clock, 1.1 GHz or 1.2 GHz by grade
clk_cfg                1      in              register port clock, 200 MHz
core_rst_n             1      in   async      core reset, active low
cfg_rst_n              1      in   async      register port reset, active low
adc_a_data             12     in   clk_core   reader A samples, earlier in 5:0
adc_b_data             12     in   clk_core   reader B samples, earlier in 5:0
afe_a_gain             6      out  clk_core   reader A front-end gain code
afe_a_offset           6      out  clk_core   reader A front-end offset code
afe_b_gain             6      out  clk_core   reader B front-end gain code
afe_b_offset           6      out  clk_core   reader B front-end offset code
sd_sample              16     out  clk_core   equalized samples, lane 0 in 7:0
sd_decision            6      out  clk_core   decisions -2..2, 3 bits a lane, lane 0 in 2:0
sd_valid               2      out  clk_core   lane valid, lane 0 in bit 0
sd_lock                1      out  clk_core   loop lock
fmt_read_gate          1      in   clk_core   read gate
fmt_select             1      in   clk_core   set load pulse
fmt_head               4      in   clk_core   head, set address bits 8:5
fmt_zone               5      in   clk_core   zone, set address bits 4:0
fmt_single             1      in   clk_core   single-reader mode
cfg_req                1      in   clk_cfg    request
cfg_write              1      in   clk_cfg    1 for a write
cfg_addr               12     in   clk_cfg    address
cfg_wdata              32     in   clk_cfg    write data
cfg_ack                1      out  clk_cfg    acknowledge
cfg_rdata              32     out  clk_cfg    read data, zero while cfg_ack is low
scan_en                1      in              scan shift enable, 0 in functional mode
scan_in                8      in              scan chain inputs, chain 7 on clk_cfg
scan_out               8      out             scan chain outputs, no function in functional mode
=====================  =====  ===  =========  ==================================================

The block is sold in two grades from one layout, which differ only in the
clk_core period and the budgets that scale with it. The analog front end has
fixed timing, so ``adc_*`` and ``afe_*`` keep 590 ps in both grades. The
sequence detector and formatter are digital neighbours that run on clk_core,
so ``sd_*`` and ``fmt_*`` keep their share of the cycle. The port timing
budgets of each grade are given in the following table.

=========================  ========================  ========================  ===================
Ports                      1.1 GHz grade (909 ps)    1.2 GHz grade (833 ps)    Load
=========================  ========================  ========================  ===================
adc_*                      input delay 590 ps        input delay 590 ps        driven by BUFx4
afe_*                      output delay 590 ps       output delay 590 ps       8 fF
sd_*                       output delay 410 ps       output delay 376 ps       4 fF
fmt_*                      input delay 410 ps        input delay 376 ps        driven by BUFx4
cfg_*                      2.25 ns, in and out       2.25 ns, in and out       4 fF
=========================  ========================  ========================  ===================

ADC samples arrive at 2.2 GS/s in the 1.1 GHz grade and at 2.4 GS/s in the
1.2 GHz grade, two a reader a cycle in both. Every other property of this
document holds for both grades, cycle for cycle.

Every output is driven straight from a register. Every input except the
clocks, resets and scan pins reaches logic of its own clock domain only, and
its first flop is in that domain. ``cfg_req`` is sampled by the clk_cfg state
machine at the edge that accepts it.

2 Formatter and data ports
==========================

A sample pair presented with ``fmt_read_gate`` high belongs to the read. The
first valid output of a read appears EQ_TAPS + 13 cycles after the pair that
first sees read gate high, and the outputs of a pair appear 7 cycles after the
cycle in which it is held in the ADC input register. ``sd_valid`` marks each lane that carries a valid
symbol. At the nominal symbol rate both lanes are valid in every cycle of a
read after the fill time. When the symbol rate is below the sample rate, a
cycle can carry one symbol, in lane 1, with lane 0 empty. The function is
given in the Recanati-TR specification, sections 3 to 7.

``fmt_select`` is a pulse that loads the set {``fmt_head``, ``fmt_zone``}
(Recanati-TR specification, section 8.2). ``fmt_single`` must be valid with
``fmt_select`` and with the rising edge of ``fmt_read_gate``. The reader mode
is sampled when read gate rises and held until the next read starts. It
changes at the edge that ends the read start cycle c0 (section 3.4), and
held_single (STATUS bit 4) shows it from cycle c1 on. A change of
``fmt_single`` during a read has no effect. Read gate must stay low for at
least 12 cycles between two reads, and firmware must keep this gap in every
case, with or without a change of the reader mode.

2.1 Reads closer than 12 cycles
-------------------------------

The block does not check the gap between reads. This section gives what it
does with a shorter gap, so that such a fault of the formatter can be
recognized at the ports. It is not a mode of operation. Here g is the number
of cycles with rg = 0 between two reads, cN is the last cycle of the first
read and c0 = cN + g + 1 is the start cycle of the second.

The second read runs in its own mode from the edge that ends its c0, and its
valid outputs, from EQ_TAPS + 13 cycles after its first pair on, are those of
a read in that mode. The mode changes at that edge for every stage at once,
so the pairs of the first read that are still in the pipeline are carried on
in the mode of the second read. Every valid symbol of the first read still
reaches the ports 7 cycles after its pair, with ``sd_valid`` set. The joint
sum of the last 4 - g pairs of the first read and the skew update of its last
7 - g pairs are made in the new mode, with the results given in the following
table. All earlier pairs are handled in the mode of the first read.

=====================  ================================  ===========================================
Pairs of the first     Dual read, then single-reader     Single-reader read, then dual read
read                   read
=====================  ================================  ===========================================
last 4 - g, for g of   Summed without reader B (b = 0).  Summed with reader B. Reader B's pipeline
1 to 3 (outputs from                                     takes its last step at the edge that ends
c0 + 3 to cN + 7)                                        c0 of the first read and its next at the
                                                         edge that ends c1 of the second. Its
                                                         partial sums for these pairs therefore come
                                                         from its samples up to the first pair of
                                                         the first read, and not from the rest of
                                                         that read. These samples and decisions are
                                                         those of neither mode.
last 7 - g, for g of   sk_A and sk_B hold, as in         sk_A and sk_B move by reader timing errors
1 to 6                 single-reader mode.               that are not defined, because the detector
                                                         holds its reader terms in single-reader
                                                         mode. Their sum is kept.
=====================  ================================  ===========================================

State of the first read also reaches the second, whatever the two modes are.
The read start clears lock, the window count and the error sum at the edge
that ends c0, but the valid cycles of the last 7 - g pairs of the first read
are then counted, with their error sums, in the first lock window of the
second read. The proportional term of the last 8 - g pairs moves the NCO of
the second read at the edges that end c1 to c(8 - g). The integrator takes
every pair of the first read, as with any gap, since a read start does not
reset it. The read start also clears the acquisition step's window and
state, but the first step window of the second read counts the valid cycles
of those pairs too, with their error sums, and is judged as any other.

With a gap of 8 cycles or more nothing of the first read reaches the second,
and the two reads behave as with the gap of 12 cycles. After a short gap
before a dual read, a set load sets sk_A, sk_B and the integrator from the
priors again, and the next read start clears the NCO, the lock state and the
detector history.

3 Register port
===============

3.1 Handshake
-------------

The register port uses a four-phase handshake on clk_cfg. ``cfg_req`` rises
with ``cfg_addr``, ``cfg_write`` and ``cfg_wdata`` valid, and they are held
until ``cfg_ack`` rises. ``cfg_ack`` rises when the access is done, and
``cfg_rdata`` is valid while it is high. ``cfg_req`` then falls, and
``cfg_ack`` and ``cfg_rdata`` fall at the next clk_cfg edge. A new request
may rise once ``cfg_ack`` is low.

The clk_cfg side holds the request, address, direction and data, and the
staging register. It passes a request level to clk_core through a two-flop
synchronizer and takes the core's acknowledge back through another. The core
carries out the access in one of its cycles and raises its acknowledge. The
clk_cfg side then captures the result once, raises ``cfg_ack``, drops its
request level, and holds ``cfg_ack`` until ``cfg_req`` falls. It accepts the
next request only when the synchronized core acknowledge is low. Every access
is carried out on the core side, including those of the staging register, so
that no transfer is accepted while either side is in reset.

The edges are as follows. A synchronized signal is the output of the
second flop of its synchronizer.

* The clk_cfg side accepts a request at the first clk_cfg edge at which
  ``cfg_req`` is high, it is idle and the synchronized core acknowledge is
  low. At that edge it captures address, direction and data (with the staging
  register as the high half of a store write) and raises its request level.
* The core carries out the access in the first cycle in which its
  synchronized request is high, its acknowledge is low, it is not in reset, no
  access of its own is in progress and sel_q is 0. A store read uses that
  cycle and the next, and the core captures the SRAM word and raises its
  acknowledge at the edge that ends the second. Every other access takes one
  cycle, and the acknowledge rises at the edge that ends it.
* The core acknowledge falls at the first clk_core edge at which the
  synchronized request is low. It is not reset by a core reset. A store read
  whose synchronized request falls before its end, which only a configuration
  reset causes, raises no acknowledge.
* The synchronizers are not reset.
* At the first clk_cfg edge at which the synchronized acknowledge is high, the
  clk_cfg side captures the result, raises ``cfg_ack``, updates the staging
  register where the access does so, and drops its request level.
* At the first clk_cfg edge at which ``cfg_ack`` is high and ``cfg_req`` is
  low, ``cfg_ack`` and ``cfg_rdata`` return to zero and the side is idle.

3.2 Address map
---------------

Address bit 11 clear selects the store. Bits 10:8 then give the SRAM index
of the Recanati-TR specification, section 8.1, and bits 7:0 the word. A store
word is 64 bits and the SRAM has no write mask, so the high half is staged.
A store write writes the staging register as bits 63:32 and ``cfg_wdata`` as
bits 31:0 in one word. A store read returns bits 31:0 on ``cfg_rdata`` and
copies bits 63:32 into the staging register. To change one set of a word that
two sets share, firmware reads the word first.

Address bit 11 set selects the registers of the following table. Any other
address reads zero and ignores writes, and is acknowledged. Bits outside the
listed fields read zero and ignore writes, and a write returns zero on
``cfg_rdata``. From release 2.2 firmware must write every bit outside the
listed fields as 0. LOOP_CTRL bit 12 was reserved up to release 2.1, where a
write of 1 was ignored, and is now skew_hold. STATUS bit 0 is read-only, and
writing 1 to bit 1, bit 6 or bit 7 clears that bit. LOCK_LOSS (type WC) is
read-only, and a write of any value clears it.

=======  ==========  ====  ===========  ==============================================================
Address  Name        Type  Reset        Fields
=======  ==========  ====  ===========  ==============================================================
0x800    LOOP_CTRL   RW    0x0000_0331  3:0 kp, 7:4 ki, 11:8 ks, 12 skew_hold
0x801    LOCK_CTRL   RW    0x0000_0006  3:0 w, lock window 2^w cycles with a valid symbol
0x802    LOCK_THR    RW    0x0300_0180  15:0 thr_on, 31:16 thr_off
0x803    STATUS      RW1C  0x0000_0000  0 lock, 1 overrun (write 1 clears), 3:2 W, 4 held_single, 5 rg,
                                        6 lock_lost (write 1 clears), 7 unlocked_read (write 1 clears)
0x804    FREQ        RO    0            23:0 integrator I, sign-extended
0x805    SKEW_A      RO    0            17:0 sk_A, sign-extended
0x806    SKEW_B      RO    0            17:0 sk_B, sign-extended
0x807    PHASE       RO    0            19:0 phi, 21:20 W, 22 one
0x808    STAGE       RW    none         staging register, bits 63:32 of a store word
0x809    LOCK_LOSS   WC    0x0000_0000  7:0 count of lock losses, saturating at 255 (any write clears)
=======  ==========  ====  ===========  ==============================================================

The read-only registers and STATUS are sampled in the cycle in which the core
carries out the read. A register write takes effect at the edge that ends
that cycle. An overrun in the same cycle as a write that clears it leaves the
bit set. A LOCK_CTRL write may come during a read. When it makes the window
length 2^w no longer than the number of valid cycles already counted in the
window in progress, that window ends at its next cycle with a valid symbol (Recanati-TR
specification, section 7), and the following windows have the new length.

Until the first window of 64 valid cycles in a read whose error sum is
below 384, the NCO position takes a step of half a sample after every second
such window whose error sum is above 768, at most eight times a read
(Recanati-TR specification, section 6.3). The step moves the position down
when W is 0 or 1 and up when W is -1, W being the window position of the
cycle in which the step is loaded; the NCO's own update in that cycle can
still take the position across 0. These windows are the step's own: they
start at the read start and are not set by LOCK_CTRL or LOCK_THR, which act
on the lock flag alone. PHASE and STATUS bits 3:2 show the position after
the step. No register bit shows the step itself.

3.3 Lock loss
-------------

A lock loss is a clock edge at which the lock bit falls from 1 to 0 while the
read gate register rg is 1 in the cycle that the edge ends, either by the end
of a lock window whose error sum exceeds thr_off or by an overrun
(Recanati-TR specification, section 7). At that edge lock_lost (STATUS bit 6)
is set, and the LOCK_LOSS count is incremented unless it is 255. The
following do not count as a loss:

* the read start's clearing of lock in cycle c0;
* a core reset;
* lock falling while rg is 0, at a window end during the drain after read
  gate falls.

lock_lost and LOCK_LOSS keep their values between reads and in idle, and
behave the same in single-reader mode. They let firmware learn of a loss of
lock during a read without polling STATUS while the read is on.

The lock detector runs 8 cycles behind rg, so the windows that end in the
drain still hold symbols of the read. A fall at such a window end is not
recorded. Firmware that must know the lock state at the end of a read reads
lock (STATUS bit 0) after the read.

A clear that a configuration reset cuts short may already have been carried
out by the core, and a loss may have been counted since. Before it repeats
such a clear, firmware reads STATUS and LOCK_LOSS again.

3.4 Unlocked read and skew hold
-------------------------------

From release 2.2 the block flags a read that ends without lock, and can hold
the skew loops until lock. Both bits are registers of the clk_core side.

A read's cycles are c0 to cN, the cycles with rg = 1 (STATUS bit 5), where
c0 is the read start cycle, the only one with start = 1. The read ends in
cycle cN+1, its first cycle with rg = 0. The lock bit (STATUS bit 0) is
cleared at the edge that ends c0, so in c0 it still shows the previous read.

unlocked_read (STATUS bit 7) is set when a read ends with lock 0 in its last
cycle. It lets firmware that reads back-to-back sectors learn of a read that
never reached lock, without polling lock between them. The flag is taken from
registers only, through an internal end term U, because the formatter inputs
arrive late in the cycle. At every clk_core edge the following are updated
from the values of the cycle that the edge ends::

    U             = rg and (not lock or start) and not reset
    unlocked_read = 1 if U and not rg and not reset
                    0 if reset, or if a STATUS write with bit 7 = 1 is carried out
                    else unchanged

Here reset is 1 in a cycle in which the core reset is asserted. U is
therefore 1 in cN+1 exactly when lock was 0 in cN, or when cN is c0 (a read
of one cycle). unlocked_read is set at the edge that ends cN+1, one edge
after the read ends, and reads 1 from cycle cN+2 on. A window end in cN can
raise lock at the edge that ends cN, and the read is still flagged, because
the rule reads lock in cN. A set and a clear at the same edge leave the bit
set. A STATUS read carried out in cN+1 returns the value before the set.

A read that a core reset ends sets nothing. The reset forces rg to 0 and
clears U at every edge at which it is asserted, so this holds also for a
reset first asserted in cN. A reset asserted in cN+1 clears the bit at the
edge that would have set it. unlocked_read keeps its value between reads and
in idle, and behaves the same in single-reader mode.

skew_hold (LOOP_CTRL bit 12) is written from bit 12 of a LOOP_CTRL write at
the edge that ends the cycle in which the core carries out the write, as kp,
ki and ks are, and reads back at bit 12. While skew_hold is 1, sk_A and sk_B
keep their values at every clk_core edge that ends a cycle with lock = 0.
lock is the register value of that cycle, which in c0 still shows the
previous read. At the edge at which lock rises the skews still hold, and they
update from the next edge on. At an edge that ends a cycle with lock = 1 or
skew_hold = 0 the skew loops update as in release 2.1 (Recanati-TR
specification, section 6.2). A set load still loads sk_A and sk_B from its
priors, and a core reset still clears them, whatever skew_hold and lock are.

Before lock, the decisions that the skew loops compare against are
unreliable. Holding the skews keeps them from walking toward their clamps
while the shared loop acquires. The reset value 0 keeps the behaviour of
release 2.1. The hold acts on the skew integrators only. The shared loop,
the NCO, the lock detector and the calculation of the interpolator positions
are unchanged, and the interpolators follow the held skews. In single-reader
mode the skew loops hold already, so skew_hold has no effect there.

4 Resets
========

The core is in reset from the second clk_core edge after core_rst_n falls to
the fourth edge after it rises, a pulse shorter than a cycle included, and
"in reset" and "asserted" in this document mean those cycles. The clk_cfg
side is in reset in the same way, from the second clk_cfg edge after
cfg_rst_n falls to the fourth clk_cfg edge after it rises.

A core reset returns every clk_core register with a reset value to it:
the loop and NCO state, the skews, the integrator, the taps (zero), the
``afe_*`` outputs (zero), the control registers, the lock state, the valid
bits and the ``sd_*`` outputs, the read gate and set load registers and the
core side of the register port, except its acknowledge and read-data
registers. lock_lost, LOCK_LOSS, unlocked_read with its end term U and
skew_hold return to zero. The SRAM contents are kept. The sample history and
the pipeline data registers are not reset, because the fill time (Recanati-TR
specification, section 3.2) keeps them from every valid output.

A configuration reset returns ``cfg_ack`` and ``cfg_rdata`` to zero, drops the
request level to the core and returns the clk_cfg side to idle. It keeps the
held address, direction and data and the staging register, which are
undefined after power-up until firmware writes them. It changes no clk_core
register, so lock_lost, LOCK_LOSS, unlocked_read and skew_hold are kept.

Each reset alone leaves the other domain running. No access is carried out
while either side is in reset, and no request is accepted while the clk_cfg
side is. An access that the core completed just before its reset is still
acknowledged, with its data. A reset lasts at least two cycles of its own
clock after its synchronizer. At power-up both resets must be held until each
clock has run at least four cycles, so that the synchronizers and the core
acknowledge settle.

5 Ordering of requests that meet
================================

Where two requests meet on one address or resource, the outcome is given in
the following table.

============================================  ============================================================
Case                                          Outcome
============================================  ============================================================
set load and firmware store access, same      The set load reads the SRAMs in its cycle. The firmware
cycle                                         access waits for the first cycle with sel_q = 0, so a
                                              write lands after the load has read the old word.
firmware store write, then set load of that   The load reads the new word if its cycle comes after the
word                                          write's cycle at the core.
two set loads on consecutive cycles           Both load, in order; the second one's values remain.
fmt_select while read gate is high            The load takes effect from cycle c + 2, mid-read.
fmt_select during a firmware access           The load goes first, and the access waits as above.
set load and loop update of I or a skew,      The load wins.
same edge
set load and core reset, same edge            The core reset wins.
read start and a lock window end, same edge   The read start wins; lock is cleared.
overrun and a STATUS write that clears it     The overrun bit stays set.
lock loss and a STATUS write of 1 to bit 6,   lock_lost stays set.
same edge
lock loss and a LOCK_LOSS write, same edge    The count is cleared and then counts the loss, so it
                                              reads 1.
lock loss with LOCK_LOSS at 255               The count stays at 255, and lock_lost is set.
read of STATUS or LOCK_LOSS in the cycle of   The read returns the value before the loss.
a lock loss
lock loss at the read start edge              None is counted, because the read start clears lock.
store read and staging register               The store read's high half replaces the staging register
                                              when cfg_ack rises.
store write and staging register              The word is the staging register at the time cfg_req was
                                              accepted, with cfg_wdata.
core reset before the core acknowledged       The access is carried out after the core reset ends, and
                                              cfg_ack rises after it. Accesses are idempotent, so an
                                              access that was cut short is simply repeated. This
                                              includes a reset in the second cycle of a store read.
core reset after the core acknowledged        The access is complete. Its read data register is kept,
                                              cfg_ack rises with the correct data, and the core does not
                                              repeat the access once the request level has fallen.
configuration reset during an access          The held address and data do not change, so the core
                                              carries out the access whole or not at all. cfg_ack stays
                                              low, and firmware repeats the request after the reset.
first access after either reset ends          Accepted normally.
fmt_select while core reset is asserted       Ignored.
unlocked_read set and a STATUS write of 1 to  unlocked_read stays set.
bit 7, same edge
read of STATUS in cycle cN+1 of a read that   The read returns the value before the set (0 if the bit was
sets unlocked_read                            clear).
read of one cycle after a locked read         lock is 1 in c0, but start is 1, so U is 1 in c1.
                                              unlocked_read is set at the edge that ends c1.
read of two cycles after a locked read        The read start clears lock at the edge that ends c0 and wins
                                              over a window end there, so lock is 0 in c1. unlocked_read
                                              is set at the edge that ends c2.
two reads with one cycle of rg = 0 between    The first read's flag is set at the edge that ends that
them                                          cycle, which starts the second read's c0. The second read is
                                              judged on its own end. The flag follows its rule for any
                                              gap, although section 2 asks for 12 cycles between reads.
core reset during a read                      That read sets nothing, and unlocked_read and U are cleared.
core reset first asserted in a read's last    U is cleared at the edge that ends cN and rg is 0 in cN+1,
cycle cN                                      so nothing is set, and unlocked_read is cleared.
core reset first asserted in cN+1             The reset wins over the set, and unlocked_read is cleared.
read of STATUS or write of LOOP_CTRL in the   Carried out normally. STATUS bit 7 reads 0, and the write
first cycle after a core reset ends           sets skew_hold from its bit 12 at the edge that ends that
                                              cycle.
read of STATUS or write of LOOP_CTRL in the   Accepted and carried out normally. The reset does not
first cycle after a configuration reset ends  change unlocked_read or skew_hold. The read returns them,
                                              and the write takes effect at the edge that ends the cycle
                                              in which the core carries it out.
LOOP_CTRL write that changes skew_hold        The edge that ends the write's cycle still follows the old
during a read                                 value. The new value acts from the edge that ends the next
                                              cycle on.
set load with skew_hold = 1 and lock = 0,     The load wins, and sk_A and sk_B take their priors.
same edge
============================================  ============================================================

6 Derivative with four 256x128 SRAMs
====================================

The derivative of release 3.1 (Recanati-TR specification, section 15) has
the ports, pins, registers, address map and cycle timing of release 3.0,
with one difference. A store write to an SRAM whose write buffer entry holds
another word waits until that entry has been written back.

The SRAM of a store index is given in the following table. Two indexes share
each SRAM, each in one half of its 128-bit word.

=======  =====  ======
Index    SRAM   Half
=======  =====  ======
0, 1     XA     0, 1
2, 6     YA     0, 1
3, 4     XB     0, 1
5, 7     YB     0, 1
=======  =====  ======

A store write leaves its word in the entry of its SRAM. It merges into that
entry when the entry is empty or holds the same word (address bits 7:0), and
then it is carried out in the cycle of section 3.1. When the entry holds
another word, the write is carried out in the first cycle that meets the
conditions of section 3.1 and follows the write-back's write. A cycle is free
for an SRAM when sel_q is 0 or the core is in reset, and no store access to
that SRAM is carried out in it. The second cycle of a store read is free
unless a set load reads in it. The write-back reads in the first free cycle
after the store write's cycle and writes in the next cycle when that cycle is
free, or else in the next free cycle. An entry that holds both halves of its
word needs no read and is written in its first free cycle. A waiting write is
not carried out, so the cycles in which it waits are free. With sel_q low in
only one cycle at a time, the write thus waits for two such cycles, the
write-back's read and write, and is carried out in the third.

Store reads, register accesses and writes to other SRAMs never wait, and
reads of a buffered word return the buffered data. Firmware that leaves
about 30 cycles between accesses never sees the wait. A core reset writes
every entry back and clears the buffer, so an acknowledged write is kept.

7 Revisions
===========

The releases of this interface are listed in the following table.

=======  ==================================================================
Release  Change
=======  ==================================================================
1.0      First release.
1.1      STATUS bit 6 (lock_lost) and the LOCK_LOSS register at 0x809
         (section 3.3). No port, clock or other register changes.
2.0      The 1.2 GHz grade: clk_core at 833 ps, ``sd_*`` and ``fmt_*`` at
         376 ps (section 1). Function, registers and cycle timing at the
         ports are those of release 1.1.
2.2      STATUS bit 7 (unlocked_read) and LOOP_CTRL bit 12 (skew_hold),
         section 3.4. Firmware writes every bit outside the listed fields
         as 0 (section 3.2). No port, clock or other register changes.
3.0      Section 2.1 gives what the block does when read gate is low for
         fewer than 12 cycles between two reads. The function, ports,
         clocks and registers are those of release 2.2.
3.1      The derivative with four 256x128 SRAMs (section 6). Release 3.0
         itself is unchanged.
3.2      Both layouts: the acquisition step of the NCO, on windows of its
         own, and a LOCK_CTRL write that lowers w ends the window in
         progress (section 3.2).
         Ports, clocks and register fields are those of release 3.1.
=======  ==================================================================
