.. ==========================================================================
.. spec.rst : Recanati-TR specification
.. ==========================================================================

===============================
Recanati-TR specification
===============================

1 Design
========

Recanati-TR is the read-side timing recovery of a two-reader (TDMR) hard
disk read channel. It sits between the analog front end and the sequence
detector. Each reader's ADC delivers two 6-bit samples per clk_core cycle
(2.2 GS/s at 1.1 GHz, 2.4 GS/s at 1.2 GHz). Each reader has a 4-tap, 32-phase interpolator that
resamples its stream at the position given by a shared NCO, a shared window
position and that reader's skew. A joint 2-D equalizer combines the two
interpolated streams into one stream of two 8-bit samples per cycle. A
Mueller-Muller detector slices the equalized samples to the five levels of
the 1+2D+D^2 target and drives a shared second-order loop, whose NCO closes
back to both interpolators and steps by half a sample when a read settles
away from the symbol instants. Two first-order skew loops align each reader
to the shared decisions. A store of eight 256x64 SRAMs holds equalizer taps and
loop and front-end priors for 512 head-zone sets, written by firmware through
a register port on its own clock.

The block is one flat macro, ``recanati_tr``, on ASAP7. It is closed at
1.2 GHz (833 ps) at SS, 0.63 V, 100 C and held at FF, and that one layout is
signed off in two grades, at 1.1 GHz and at 1.2 GHz (section 13). The ports, registers and the
outcome of every meeting of two requests are given in the Recanati-TR
interface specification. This document gives the function, the number
formats, the pipeline and the physical plan.

The parameter ``EQ_TAPS`` (T below) sets the equalizer taps per reader. Its
legal range is 6 to 12. The value chosen for the block is given in section 9.

2 Number formats
================

All values are two's complement unless stated. Rounding half up adds half an
output LSB and shifts right arithmetically (``>>>``). sat8(v) limits v to
-128..127, satn likewise to n bits. floor and mod are mathematical (mod is
never negative).

The following table lists every named quantity.

================  =======  ============================================================
Quantity          Bits     Definition
================  =======  ============================================================
x                 6        ADC sample
C[p][i]           8        interpolator coefficient, phase p 0..31, tap i 0..3
v_j               16       sum of C[p][i] * h(n_j - 1 + i), products 14 bits
y                 8        interpolated sample, sat8((v + 8) >>> 4)
g_r[i]            8        equalizer tap i of reader r
P_r(n)            20       sum over i < T of g_r[i] * y_r(n - i), products 16 bits
z(n)              8        sat8((P_A(n) + b * P_B(n) + 32) >>> 6), b = 0 in single mode
p_r(n)            8        sat8((P_r(n) + 32) >>> 6), reader partial output
d(n)              3        decision, -2..2
e_X(n)            11       Mueller-Muller term of z, p_A or p_B
TE_J, TE_A, TE_B  12       sum of a cycle's e_J, e_A, e_B
SE                8        sum of a cycle's abs(z(n) - 32 d(n))
Pterm             21       (TE_J * 256) >>> kp, or a half-sample step (section 6.3)
I                 24       integrator, saturating
f                 16       I >>> 8, frequency in 2^-20 sample per symbol
phi               20       NCO phase, unsigned fraction of a sample
W                 2        shared window position, -1..1
sk_A, sk_B        18       skew, units of 2^-15 sample, -65536..65535
================  =======  ============================================================

3 Pipeline
==========

3.1 Stages
----------

Both samples of a cycle are handled in parallel, as lane 0 (earlier) and
lane 1 (later). A register stage k holds its values during cycle k, counted
from the cycle in which the sample pair is in the ADC input register. The
stages are given in the following table.

=====  ==========================  ============================================
Stage  Registers                   Logic in the cycle before
=====  ==========================  ============================================
0      ADC input, read gate        port to flop
1      window, coefficients        position, window select, table lookup
2      interpolator vectors        partial products of the 4 taps of a lane,
                                   reduced in carry-save form to 4 vectors
3      interpolator sums y         sum of the vectors, round, saturate
4      equalizer vectors           partial products of the T taps of a lane,
                                   reduced in carry-save form to 4 vectors
5      reader partial sums P_r     sum of the vectors
6      joint z, partials p_r       sum, round, saturate, isolation of reader B
7      outputs, detector terms     slicer, Mueller-Muller products, sd_* ports
8      timing errors TE, SE        sums over the cycle's valid symbols
9      Pterm, I, sk_A, sk_B, lock  loop filter, skew loops, lock window
10     phi, W, one                 NCO update
11     window, coefficients        the stage-1 registers of a later pair
=====  ==========================  ============================================

The products of stages 2 and 4 are not registered as products. Each lane's
radix-4 Booth rows (the samples recoded in the interpolator, the taps in the
equalizer) are reduced by full adders to four vectors, with no
carry-propagate adder before the register, and the next stage adds the
vectors once. Only the columns that a vector can reach are stored. The tap
registers hold each tap as its four Booth digit codes, recoded when a set
loads, so the stage-4 rows need no recoding in the cycle. The store keeps
the taps as written.

The outputs of the pair that was in the ADC input register in cycle c are at
the ``sd_*`` ports during cycle c + 7. The loop latency is the number of
cycles from a sample's cycle in the ADC input register to the first cycle in
which the interpolator vector registers hold partial products made with a
coefficient set that depends on it. It is 12 cycles plus the window's
look-back (section 4.3), at most 3 cycles, so the worst case is 15 against
the limit of 16. The acquisition step (section 6.3) reaches the NCO one
cycle later than Pterm, because its window decision is registered before
Pterm takes the step, so its path is 13 cycles plus the look-back, at most
16.

3.2 Read cycles
---------------

The read gate register rg captures ``fmt_read_gate`` at every clock edge,
together with the ADC samples and ``fmt_single`` (register single_q). A cycle
with rg = 1 is a read cycle, and its sample pair belongs to the read. The
cycle c0 in which rg is 1 and was 0 in the cycle before is the read start
cycle. At the edge that ends c0 the following are set, each taking priority
over its normal update:

* the NCO: W = 0, phi = 0, one = 0;
* the held reader mode: held_single = single_q;
* the fill count: fill = 1;
* the detector history (section 5.2), the lock state (section 7) and the
  acquisition step state (section 6.3): cleared.

The fill count is incremented at every edge that ends a read cycle other
than c0, and saturates at T + 6. A sample pair in stage 0 during cycle c
carries symbols only if c is a read cycle other than c0. It gives valid
symbols only if, in addition, fill(c) >= T + 6. The first valid pair of a
read is therefore the one in stage 0 in cycle c0 + T + 6. This fill time
flushes the sample history and the equalizer delay line, so that no valid
output depends on a sample from before the read.

held_single is 0 (dual) after core reset and keeps its value after read gate
falls, until the next read start. Read gate must stay low for at least 12
cycles between two reads, so that the pairs of one read have left the loop
filter before the next read starts and changes the mode. What the block does
after a shorter gap is given in the Recanati-TR interface specification,
section 2.1. Outside read cycles and their drain (section 10.2), the ADC
input register, the sample history and the pipeline data registers hold. The
fill time keeps this from every valid output.

3.3 Lane validity
-----------------

In a pair that carries symbols, lane 1 always carries one. Lane 0 carries one
unless the NCO's flag one was 1 in that cycle (section 4.2), in which case
lane 0 is empty. A lane is valid when it carries a symbol and the pair gives
valid symbols. The lane valid bits travel with the data to stage 7, where
they drive ``sd_valid``.

4 Interpolators and NCO
=======================

4.1 Interpolation
-----------------

The sample history of reader r holds its registered samples, newest first.
h(0) is the later sample of the pair in the ADC input register (bits 11:6),
h(1) the earlier one (bits 5:0), h(2) the later sample of the pair before,
and so on up to h(10).

During cycle c, with the NCO state (W, phi) and the skew sk_r of that cycle,
the position of reader r in phase steps of 1/32 sample is::

    pos_r = floor((W * 2^20 + phi + 32 * sk_r) / 2^15)      range -96..127
    o_r   = floor(pos_r / 32)                               range -3..3
    p_r   = pos_r mod 32

Lane j (0 or 1) of reader r interpolates between delays n_j and n_j + 1,
with n_j = 5 - j + o_r, from the four samples h(n_j - 1) to h(n_j + 2)::

    v_j = C[p][0] * h(n_j - 1) + C[p][1] * h(n_j) + C[p][2] * h(n_j + 1) + C[p][3] * h(n_j + 2)
    y_j = sat8((v_j + 8) >>> 4)

A larger pos_r is a larger delay, that is an earlier sampling instant. The
window and the coefficients so selected are the stage-1 registers of the
cycle after c.

4.2 Coefficient table
---------------------

C[p][i] is the cubic Lagrange interpolator through relative delays -1, 0, 1
and 2, evaluated at mu = p / 32 and scaled by 64::

    L0(mu) = -mu (mu - 1) (mu - 2) / 6
    L1(mu) = (mu + 1) (mu - 1) (mu - 2) / 2
    L2(mu) = -(mu + 1) mu (mu - 2) / 2
    L3(mu) = (mu + 1) mu (mu - 1) / 6
    C[p][i] = floor(64 * Li(p / 32) + 1/2)

The values are computed in exact rational arithmetic. The table is fixed in
the RTL and the model, both generated by the project's table script. Row 0 is
(0, 64, 0, 0), so phase 0 passes h(n_j) unchanged at a gain of four.

4.3 NCO update and window position
----------------------------------

The NCO state is phi, W and the flag one. During a read cycle the state is
updated at the edge that ends the cycle (except at c0, section 3.2). Outside
read cycles it holds. With pf = W * 2^20 + phi, f = I >>> 8 and Pterm from
stage 9::

    raw2 = pf - 2 f - Pterm
    w2   = floor(raw2 / 2^20)                   range -2..2

    w2 in -1..1 :  W = w2,  phi = raw2 mod 2^20,  one = 0
    w2 = -2     :  raw1 = pf - f - Pterm + 2^20
                   W = floor(raw1 / 2^20), phi = raw1 mod 2^20, one = 1
    w2 = 2      :  W = 1, phi = 2^20 - 1, one = 0, overrun

Since -2^15 <= f < 2^15 and abs(Pterm) <= 2^19, raw1 lies between -2^20
and 2^15, so W is then -1 or 0.

The NCO state is held in two copies, one for each reader's window position,
loaded with the same value at the same edges. Reader B's copy is gated with
reader B's dual-mode condition and is also set at every read start, so the
copies are equal whenever held_single is 0. The PHASE and STATUS registers
show reader A's copy.

The delay of the interpolation point falls by 2f per cycle when the symbol
period exceeds the sample period (f > 0). When the shared position would
pass its lower edge (w2 = -2), samples outnumber symbols, and the next cycle
carries one symbol, in lane 1. Its position is one sample later in delay,
less one symbol's frequency step, so no symbol is dropped or repeated. The
AFE's sample clock must run at or above the symbol rate. If the symbol rate
is higher, the position reaches its upper edge (w2 = 2). The position is then
held at the edge, symbols are lost, the overrun status bit is set and lock
drops.

The look-back of reader r is the age in cycles of the newest sample its
window uses, floor((n_1 - 1) / 2) with n_1 = 4 + o_r, from 0 (o_r <= -2) to
3 (o_r = 3).

5 Equalizer and detector
========================

5.1 Joint equalizer
-------------------

The symbols of reader r form one sequence y_r(n), in the order lane 0 then
lane 1 within a cycle, leaving out empty lanes. The equalizer computes for
each symbol n::

    P_r(n) = sum over i = 0 .. T-1 of g_r[i] * y_r(n - i)
    z(n)   = sat8((P_A(n) + b * P_B(n) + 32) >>> 6)
    p_r(n) = sat8((P_r(n) + 32) >>> 6)

b is 0 when held_single is 1 in the cycle in which P_A(n) and P_B(n) are in
stage 5, and 1 otherwise. In single-reader mode reader B's partial sum is
forced to zero at the joint adder. The p_A and p_B registers hold in
single-reader mode, because only the skew loops read them. Taps g_r[i] with
i >= T do not exist in the block.

5.2 Slicer and timing errors
----------------------------

The slicer maps z to d::

    d = -2 if z < -48,  -1 if z < -16,  0 if z < 16,  1 if z < 48,  else 2

The detector history holds the last valid symbol's z, d, p_A and p_B (zp,
dp, pAp, pBp), and is cleared to zero at each read start. For each valid
symbol n, in order::

    e_J(n) = z(n) * dp - zp * d(n)
    e_A(n) = p_A(n) * dp - pAp * d(n)
    e_B(n) = p_B(n) * dp - pBp * d(n)

and the history then takes symbol n. A cycle's TE_J, TE_A and TE_B are the
sums of its valid symbols' terms, and its SE is the sum of abs(z - 32 d)
over them. All four are zero in a cycle without a valid symbol. In
single-reader mode e_A, e_B, pAp, pBp, TE_A and TE_B hold, since both skew
loops hold (section 6.2). A read start still clears pAp and pBp.

The terms are formed from the stage-6 registers and registered in stage 7,
and summed into stage 8. The history is a stage-7 register. It takes the last
valid symbol of a pair at the edge at which that pair enters stage 7, and the
next pair's terms read it in the following cycle. A read start clears it at
the edge that ends c0, with priority over that update.

5.3 Outputs
-----------

In stage 7, lane j drives ``sd_sample[8j+7:8j]`` with z, ``sd_decision[3j+2:3j]``
with d and ``sd_valid[j]`` with 1 when the lane is valid, and all three with
zero otherwise. ``sd_lock`` is the lock register of section 7 itself, so it
equals STATUS bit 0 in every cycle.

6 Loops
=======

6.1 Shared loop
---------------

The loop filter is updated at every clock edge. When the stage-8 cycle holds
at least one valid symbol::

    Pterm = (TE_J * 256) >>> kp
    I     = sat24(I + ((TE_J * 256) >>> ki))

and otherwise Pterm = 0 and I holds. kp and ki are the shifts of the loop
control register. A negative TE_J means late sampling, which the loop
answers with a larger delay. A set load writes I (section 8.2) and takes
priority. An acquisition step (section 6.3) takes the place of Pterm for
one edge.

6.2 Skew loops
--------------

In dual mode (held_single = 0), at every edge that ends a stage-8 cycle with
at least one valid symbol, one scaled difference u moves the two skews in
opposite directions::

    u0 = ((TE_B - TE_A) * 16) >>> ks
    lo = max(-65536 - sk_A, sk_B - 65535)
    hi = min( 65535 - sk_A, sk_B + 65536)
    u  = min(max(u0, lo), hi)
    sk_A = sk_A + u
    sk_B = sk_B - u

The sum sk_A + sk_B therefore stays exactly at its value after the last set
load or reset, and both skews saturate together. Since the sum is constant,
the clamp can also be computed as a clamp of sk_A + u0 into a fixed range
found from the sum. In single-reader mode both skews hold. A set load writes
both skews and takes priority.

From release 2.2 both skews also hold at every edge that ends a cycle in
which skew_hold (LOOP_CTRL bit 12) is 1 and the lock register is 0, so that
the skew loops do not act on the unreliable decisions of acquisition::

    hold = skew_hold and not lock

A set load and a core reset take priority over the hold. The hold acts
through the enable of the skew registers' clock gate and not in their data
path, because the update of sk_B is the tightest loop-control path of
release 2.1. The register view and the edges are given in the Recanati-TR
interface specification, section 3.4.

6.3 Acquisition step
--------------------

The ADC clock runs free, so a read can start at any phase of the symbols
against the samples. Besides its zero at the symbol instants, the timing
error of the five-level slicer has a second stable zero about half a sample
away, where the decisions are often wrong and the window sums of the lock
detector stay high. From release 3.2 the loop leaves that point by a step of
the NCO position by half a sample toward the centre of the window range.

The step has a window of its own, apart from the lock detector's
(section 7): a count m (6 bits) and a sum t (14 bits) of the slicer errors
SE. At every edge that ends a stage-8 cycle with at least one valid
symbol::

    t' = t + SE
    if m = 63 :  step window end;  t = 0, m = 0
    else      :  t = t', m = m + 1

A window of 64 valid cycles sums to at most 64 x 255 = 16,320, so t needs
no saturation. The step's decision is held in five more registers: H, which
is 1 in the cycle after a counted step window end with t' above 768, A (a
step window end with t' below 384 has been seen in this read), C (one high
window counted), N (steps taken, 4 bits) and R (edges left in which window
ends are not counted, 4 bits). A core reset clears m, t and the five
registers, and so does a read start at the edge that ends c0. At every
other edge::

    high = H and not A
    step = C and high and N < 8
    H    = step window end and t' > 768 and R = 0
    A    = A or (step window end and t' < 384)
    C    = C xor high
    N    = N + step
    R    = 15 if step, else R - 1 if R > 0, else 0

At an edge at which step is 1, and which does not end c0, Pterm takes the
value::

    Pterm = -2^19  if W = -1
    Pterm = +2^19  otherwise

in place of the loop filter's, with W the register value of the cycle that
the edge ends. The NCO update at the next edge then moves the position by
half a sample, down from W = 0 or 1 and up from W = -1. Since the NCO moves
once more at the edge that loads the step, the step can move the position
away from 0 when that update takes W across 0. After a step raw2 lies
between -2^20 - 2^17 and 2^20 + 2^17, so the step never causes an overrun,
a wrap (w2 = -2, possible only with kp = 0) is taken as in section 4.3, and
W stays in -1..1.

Every second counted high window end before the read's first step window
below 384 therefore moves the NCO, and none after it, so a loss of lock
later in the read is not answered by a step. The window ends of the 15
edges after a step hold symbols from before it and are not counted. A read
takes at most eight steps and then keeps a steady loop, for example on a
channel whose step windows never fall below 384.

The window length and the bounds are those of the lock detector at the
reset values of LOCK_CTRL and LOCK_THR (w = 6, thr_on = 384, thr_off =
768). At those settings the step windows end at the lock detector's window
ends, H follows its window ends above thr_off, and A rises at the edge at
which lock first rises. LOCK_CTRL and LOCK_THR act on the lock flag alone
(section 7), and through it on the skew hold of section 6.2; the step does
not depend on them.

At the reset settings of the loop register a read that starts at the second
zero has two step windows above 768, and the NCO moves at the second edge
after the second window end. The acquisition time, from c0 to the first
cycle with lock = 1, was measured (``make acquisition_survey``) with the
acquisition bench on the channel of the
Recanati-TR verification notes, section 10 (target 1+2D+D^2, raised-cosine
pulse with roll-off 0.5, 6 ADC codes per target unit, Gaussian noise of 0.3
code, symbol rate equal to the sample rate), with single-reader taps g_A[0]
= 43 and dual-reader taps g_A[0] = g_B[0] = 21, at 101 start phases across
one symbol in each mode, with the bench's noise generator at seeds 1 to 60
and clk_core at 909 ps. The results are given in the following table, in
cycles.

====================  ======  ======  ======  ===============  =======
Mode                  Reads   Mean    Median  99th percentile  Longest
====================  ======  ======  ======  ===============  =======
single reader         6,060   202     154     474              794
dual reader           6,060   249     154     1,050            3,482
====================  ======  ======  ======  ===============  =======

Every read locked, and every decision after lock was right. The figures are
a measurement on this channel and these seeds, not a bound for every noise
sequence. The dual-reader reads that take longest start near half a sample
from the symbol instants. The step brings them to the right phase within
about 300 cycles, and lock then waits for a window below thr_on, because
the taps of this set give a window sum close to thr_on at that phase. Three
of the 6,060 dual-reader reads locked after 3,000 cycles.

7 Lock detector
===============

The lock state has a window count cnt (16 bits), an error sum acc (16 bits,
saturating at 65535) and the lock bit. At every edge that ends a stage-8
cycle with at least one valid symbol::

    s   = min(acc + SE, 65535)
    if cnt + 1 >= 2^w :  lock = 1 if s < thr_on, 0 if s > thr_off, else unchanged
                         acc = 0, cnt = 0
    else              :  acc = s, cnt = cnt + 1

This edge is a window end. cnt + 1 exceeds 2^w only after a LOCK_CTRL write
has lowered w below the window in progress, which then ends at its next
cycle with a valid symbol.

w, thr_on and thr_off are fields of the lock registers. They do not act on
the acquisition step, which has its own window (section 6.3). An overrun at the
NCO clears the lock bit at the same edge, and a read start clears lock, acc
and cnt. Both take priority over the window update. Lock is therefore never
carried from one read into the next. An overrun changes only the lock bit,
and acc and cnt take the window update as usual.

From release 1.1 the block also records losses of lock (Recanati-TR interface
specification, section 3.3). A loss is an edge at which lock is 1, rg is 1 in
the cycle that the edge ends, neither a read start nor a core reset is in
progress, and the lock bit falls, either by an overrun or by a window end with
s > thr_off and not s < thr_on::

    loss = lock and rg and not start and not reset and (overrun or (window end and s > thr_off and not s < thr_on))

At a loss the flag lock_lost is set and the 8-bit loss count is incremented,
saturating at 255. A STATUS write with bit 6 set clears the flag, and any
write to LOCK_LOSS clears the count, at the edge that ends the write's cycle.
A loss at the same edge takes priority over the flag's clear and follows the
count's clear, which then reads 1. Both registers are reset by a core reset
only.

The loss term follows the lock compare, which sets the slowest path of the
loop, so no register takes it. A register takes the qualifiers (lock, rg, no
read start, no core reset) at every edge, and a loss is seen in the next
cycle as that register set and lock clear. The flag and count registers take
it at that next edge, and the values on the register port add it at once, so
they change at the edge of the loss as stated above.

From release 2.2 the block also flags a read that ends without lock, in
unlocked_read (STATUS bit 7). A register U takes the end term at every edge,
and the flag is set at the edge that ends the read's first cycle with
rg = 0, one edge after the read ends::

    U   = rg and (not lock or start) and not reset
    set = U and not rg and not reset

start is 1 in c0 only, where lock still shows the previous read, so a read of
one cycle after a locked read is flagged. Both terms are taken from
registers, because ``fmt_read_gate`` and the lock compare arrive late in the
cycle and the change is built from LVT spare cells. A set takes priority over
a clear by a STATUS write at the same edge. The flag is reset by a core reset
only. Its edges are given in the Recanati-TR interface specification,
section 3.4.

8 Store
=======

8.1 Layout
----------

A set address s is {fmt_head, fmt_zone}, 9 bits. Each reader's data sits in
four SRAMs, so that a set is read in one cycle. The SRAM map is given in the
following table.

=====  =====  ====================================  ================================================================
Index  SRAM   Contents                              Word, bits
=====  =====  ====================================  ================================================================
0, 1   T0,T1  reader A taps 0..7                    word s[7:0] in T(s[8]); tap i in 8i+7:8i
2      T2     reader A taps 8..11, two sets a word  word s[8:1]; half s[0] (0: 31:0); tap 8+i in 8i+7:8i of the half
3, 4   T3,T4  reader B taps 0..7                    as T0, T1
5      T5     reader B taps 8..11                   as T2
6      P0     reader A priors, two sets a word      word s[8:1]; half s[0]
7      P1     reader B priors                       as P0
=====  =====  ====================================  ================================================================

A 32-bit prior holds gain in bits 5:0, offset in 11:6, skew in 19:12 (signed,
phase steps of 1/32 sample) and frequency in 31:20 (signed, 16 x 2^-20
sample per symbol).

8.2 Set load
------------

The registers sel_q and set_q capture ``fmt_select`` and
{``fmt_head``, ``fmt_zone``} at every edge. In a cycle c with sel_q = 1 (and
core not in reset), all eight SRAMs are read at the set's words. At the edge
that ends c + 1 the following are loaded, each taking priority over its
normal update:

* taps g_A[i] and g_B[i], i < T;
* ``afe_a_gain``, ``afe_a_offset``, ``afe_b_gain``, ``afe_b_offset`` from the priors;
* sk_A = clamp(skew_A * 1024) and sk_B = clamp(skew_B * 1024), clamp to -65536..65535;
* I = freq_A * 4096 when the load is single, else (freq_A + freq_B) * 2048.

The load is single when rg(c) = 1 and held_single(c) = 1, or when rg(c) = 0
and single_q(c) = 1. Thus ``fmt_single`` is sampled with ``fmt_select`` while
read gate is low, and the held mode is used while it is high. The formatter
must drive ``fmt_single`` with ``fmt_select`` to match the read that follows.
A set holds the taps for the mode in which the formatter reads that head and
zone, and firmware rewrites it before a read in the other mode.

Every load updates both readers, whatever the reader mode and whether or not
read gate is high. A load during a read changes the taps and loop state from
cycle c + 2 on. Pulses on consecutive cycles give consecutive loads.

9 Sizing
========

EQ_TAPS is chosen from the cell count of the first synthesis of the full
design, to come nearest 50,000 cells within 6 to 12. The counts are given in
the following table (run r01 of the Recanati-TR run records).

=======  ======  =========
EQ_TAPS  Cells   Registers
=======  ======  =========
6        12,695  1,850
8        14,021  2,042
12       16,952  2,427
=======  ======  =========

EQ_TAPS is 12, the largest legal value, and the design then holds about a
third of the 50,000 cells first estimated. The planned size is therefore
corrected to about 18,000 cells, with 36,000 as the ceiling of the limits,
and no logic is added to reach the first estimate. The value in force is the
default of the parameter in the top module.

The RTL is frozen at commit 7f2a87c, with 17,139 cells after synthesis. The
outline that it gave is fixed in the floorplan (Recanati-TR floorplan notes,
section 1), and a later RTL change needs a reason from a report, a review or
a failing test.

Release 1.0 is the layout of that RTL. Release 1.1 adds the lock-loss status
(section 7) as an engineering change on the release 1.0 layout (section 12),
and the release 1.0 RTL and scripts stay as they were.

10 Clocks, resets and gating
============================

10.1 Clocks and resets
----------------------

clk_core clocks the data path, the loops, the SRAMs and the core side of the
register port. clk_cfg clocks only the register port's own side. The two are
asynchronous. Each reset is asserted asynchronously into a two-flop reset
synchronizer of its own domain, which releases it on its clock, and then
passes through two further flops, so that every synchronous reset and every
gate enable sees a reset that both starts and ends on a clock edge. The core
logic uses synchronous reset, because the ASAP7 scan flops have no
asynchronous reset.

10.2 Clock gating
-----------------

Gating is fine-grained and in two levels, in ASAP7 ICG cells behind a wrapper,
with ``scan_en`` on the test enable. Enables are registered and replicated
for each subtree, so that they reach their gates early in the cycle.

The root gates and their enables are given in the following table.
``active`` is rg or a drain count of 10 cycles after rg falls, which covers
the stages up to the loop filter. ``pending`` is the cycle after sel_q, or a
register access waiting at the core (synchronized request high, core
acknowledge low).

===========  ============================================================
Root         Enable
===========  ============================================================
reader A     active or core reset or pending
reader B     (active and held_single = 0) or core reset or pending
loop         active or core reset or pending
store        a set load or a store access, and in the four-SRAM
             derivative also a valid write buffer entry or a core reset
             (section 15.3)
===========  ============================================================

The four-SRAM derivative's write buffer gate (section 15.3) has the store
root's enable and sits on clk_core beside the root gates; it clocks the write
buffer's control and forwarding registers.

Leaf gates cover register groups with their own enables: tap and prior
registers on a load, history and pipeline registers on read cycles, the
register port on an access. In single-reader mode reader B's interpolator,
equalizer half, NCO copy and skew loop are gated, as are p_A, p_B, the
reader terms of the detector and TE_A and TE_B, and reader B's partial sum
is forced to zero at the joint adder. Apart from the skew hold of release
2.2, gating never changes what the ports show.

The lock-loss flag and count of release 1.1 (section 7) sit beside the lock
bit under the loop root gate, with no leaf gate of their own. The loop root is
open in every cycle in which they can change: a loss needs rg = 1 and so an
active cycle, a clear is a register write and so a pending cycle, and a core
reset opens the loop root. In idle the root is closed unless an access waits
or a set is loaded, and both registers hold. A leaf gate is not used, because
its enable would be the late loss term.

The unlocked-read flag of release 2.2 and its end term sit under the loop
root gate in the same way. The set edge ends cycle cN+1, in which the drain
keeps the root open, and a clear is a register write. skew_hold is written
under the leaf gate of LOOP_CTRL, as kp, ki and ks are. It acts through the
enable of the skew integrators' leaf gate, which becomes (a valid timing
error in dual-reader mode and not (skew_hold and lock = 0)) or a set load or
a core reset. This is the one gate whose enable changes what the ports show,
because holding the skews is its purpose. The hold is made in the enable and
not in the skews' data cone, because that cone is the tightest loop-control
path of the block and the change is built from spare cells.

10.3 Scan
---------

Scan is full scan, one chain set per clock: chains 0 to 6 on clk_core and
chain 7 on clk_cfg. Flops are swapped to scan flops after the floorplan and
stitched by location after global placement. Reset synchronizers are not on
the chains, and no chain ends on a synchronizer's first stage.

10.4 Clock tree
---------------

clk_core enters at the middle of the west edge. The tree builder places a
root buffer near the middle of the core and builds the tree from it to the
root gates, from each root gate to its leaf gates and registers, and from
each leaf gate to its registers, with gated branches balanced against the
rest. Its skew limit is 25 ps and its slew aim 40 ps at the registers.

Three groups of sinks (four in the four-SRAM derivative) are clocked from
branches that the flow builds itself
after the tree, because the tree builder would pad each of them with buffer
chains of its own. These branches are given in the following table. Each
groups its registers by place, at most 16 to a leaf buffer, and hangs the
leaves on a chain of small buffers whose length brings the latest leaf to the
mean register arrival. Each leaf is then trimmed to that mean by its own
buffer size and by up to two buffers ahead of it.

===============================  =====================================  ================================
Branch                           Sinks                                  Source
===============================  =====================================  ================================
always-on                        the registers on clk_core without a    root buffer output
                                 gate (read control, gate enables,
                                 set select, reset synchronizers,
                                 register port core side)
loop                             the registers straight under the loop  loop root gate output
                                 root gate (detector, joint sum, loop
                                 filter terms)
SRAM                             the eight SRAM clock pins, one buffer  store root gate, moved up the
                                 for each block of four                 tree until the SRAMs are clocked
                                                                        ahead of the registers
write buffer (four-SRAM          the write buffer's control and         write buffer gate output; the
derivative, from release 3.2)    forwarding registers (56)              gate's clock pin moved up the
                                                                        tree until the latest leaf is
                                                                        no longer late
===============================  =====================================  ================================

The SRAMs are clocked ahead of the registers on purpose, so that their
inputs need less hold delay. The insertion delays of the routed layout are
given in the Recanati-TR integration notes.

11 Floorplan
============

The logic follows the data from west to east. Reader A occupies the upper
half and reader B the lower half. The ADC input registers, sample windows and
interpolators lie on the west side, with the NCO and loop filter between the
two interpolators. The equalizer halves with their tap registers fill the
middle. Each reader's four SRAMs form one block of two facing pairs (MY beside
R0, so that each channel serves two pin edges), reader A's in the north-east
corner and reader B's in the south-east corner, as mirror images about the
horizontal middle line. The joint sum runs along the middle line into the
channel between the two blocks, which holds the slicer, detector and output
registers.

Pins follow the interfaces: ``adc_a_*`` and ``afe_a_*`` on the upper half of
the west edge, reader B's on the lower half, ``clk_core`` at the middle of the
west edge, ``sd_*`` on the east edge between the SRAM blocks, the formatter
pins on the west part of the south edge and the register port, ``clk_cfg``,
resets and scan pins on its middle part. West and east pins are on M4, south
pins on M5. Signals route on M1 to M7, and M8 and M9 carry the power mesh.
The outline, sizes and margins are derived in the Recanati-TR floorplan
notes.

Since release 2.1 the layout carries islands of spare cells, 39 islands
(726 LVT cells) in release 3.0, so that a change after the base layers are
fixed costs metal masks only. Control islands of 21 gates and 3 scan flops
lie on a 14 um grid over the loop, detector and register port, with more
where those registers lie farther than 12 um from one, smaller islands of
10 gates and 2 flops on a 20 um grid elsewhere, and two in each SRAM pin
channel. Every
spare input is tied and every output open, so the spare cells add only
leakage, and no spare output reaches a port or a register of the function.
Their mix, grid and places are given in the Recanati-TR floorplan notes,
section 5, and the metal-only change flow that uses them in section 14.

12 Engineering change flow
==========================

A functional change on a released layout is kept as a change set of patches
of the RTL, the reference model, the bench and the design list. Release 1.1
added the lock-loss status so, and release 2.0 folds that change into the
sources. The flow below is the one release 1.1 ran, and it stays for later
changes.

The lock-loss change was kept as patches of the RTL, the reference model, the
bench and the design list. The build applies them to a copy of the released
files, and the released files stay as they are, so the release 1.0 layout is
rebuilt from the same checkout. The copy is synthesized with the released
synthesis script.

The change stage starts from the routed release 1.0 database. It finds the
changed logic by comparing the layout's netlist with the netlist of the
patched copy. Nets are matched by function, from simulation of both netlists
on the same random words at their registers and ports, because synthesis
numbers and maps the unchanged logic afresh. The new registers, the registers
whose inputs changed and the gates up to the matched nets form the change.
Every match that the change uses is proved by an SMT solver, and a net whose
match is not proved is built from the new netlist. That a register whose
simulated input is unchanged is unchanged is left to the sign-off
equivalence checks, which prove the changed layout against the patched
synthesis.

The stage then adds and connects the change and places the new cells in free
sites near their fan-in, with every cell of the start database locked. The new
registers are scan flops, hung on the nearest leaves of the loop root gate's
hand-built branch (section 10.4) with at most four new ones on a leaf, and
joined to the chain link of that branch that they lengthen least, with the
chain map written again from the start map. Only paths through the change are
repaired, at the flow's margins. Only the nets that the change touches are
routed again. Fill is placed anew, and the database is saved as a stage of its
own. The sign-off configuration of the change holds the ports, pins, pin
order, outline, placement and clock tree of the start database unchanged, but
for the new registers.

13 Grades
=========

13.1 Clocks and budgets
-----------------------

Release 2.0 closes the layout against the 1.2 GHz constraints and signs the
same layout off against the limits of both grades. A layout that closes at
833 ps closes at 909 ps as well, because every clk_core budget inside the
block is then larger and the hold budgets are the same. The grades are given in the
following table.

=========================  ===================  ===================
Item                       1.1 GHz grade        1.2 GHz grade
=========================  ===================  ===================
clk_core period            909 ps               833 ps
ADC sample rate            2.2 GS/s             2.4 GS/s
adc_* and afe_* budget     590 ps               590 ps
sd_* and fmt_* budget      410 ps               376 ps (45%)
scan pins, functional      410 ps               376 ps
clk_cfg period             5 ns                 5 ns
cfg_* budget               2.25 ns              2.25 ns
crossing bounds            909 ps               833 ps
SRAM power for IR drop     3.0 mW a macro       3.3 mW a macro
=========================  ===================  ===================

The function, the pipeline of section 3, the loop latency (15 cycles
through Pterm, 16 through the acquisition step) and the throughput of two
samples a cycle are the same in both grades. Each
grade has its own functional constraints, which set the period, the digital
neighbours' budget and the crossing bounds and then read the common body,
and its own design list, which gives the bench's clock period. Scan shift is
timed at 100 MHz in both. The pins of scan chain 7 run on clk_cfg, whose
period is the same in both grades, but take the grade's formatter budget in
functional mode, so the 1.1 GHz grade is 34 ps tighter there than the
1.2 GHz grade. Both keep more than 4 ns of slack on them.

13.2 Crossing bounds
--------------------

The held address, direction and data leave clk_cfg on the edge that raises
the request, and the core reads them two clk_core edges after its first
synchronizer stage samples that request, so they have two periods at least.
The bound of one clk_core period leaves the second period to the tree skew
between the domains, which the bound does not count, and to the
synchronizer's settling. core_rdata is loaded on the edge that raises the
acknowledge and changes only during an access, and clk_cfg takes it two of
its own edges (10 ns) after its first synchronizer stage samples the
acknowledge. One clk_core period lies far inside that, so the bound is
sufficient with a wide margin, not tight. Both bounds follow the grade's
period.

13.3 Timing changes
-------------------

The RTL has no change for timing in release 2.0. The release flow, given the
833 ps constraints, closed the layout with two flow changes, which are given
in the following table.

=====================================  ==========================================================
Change                                 Reason
=====================================  ==========================================================
scan stitch accepts any even number    timing repair at 833 ps built a tree of six inverters from
of inversions from scan_en to SE       scan_en, which the stitch refused at more than four
scan_en tree repaired after global     both modes hold scan_en constant, so design repair passed
routing, with the case lifted and a    over that tree and left 11 of its pins up to 9 ps over the
20% slew margin                        320 ps slew limit at SS
=====================================  ==========================================================

The path classes at both periods and the margin of each are given in run
r12.


14 Metal-only change flow
=========================

A change asked for after the base layers are fixed is made on the spare
cells of the released layout (release 3.0's since that release, whose DEF
and GDS digests ``make`` checks first), so that only metal and via masks
change. It
is kept as a change set of the same form as in section 12 (patches and
settings), in ``eco/NAME``, or in ``tests/cases/NAME`` for a trial that is
never released, beside a sign-off configuration for each grade.

The patched copy is synthesized with the spare masters alone: INVx2, BUFx4,
NAND2xp5, NOR2xp33, AOI22xp5, OAI22xp5, XOR2xp5 and the tie cells, with
plain flops for new registers. The unchanged design keeps its clock gates,
SRAMs and reset synchronizer flops. The netlist comparison of section 12
then gives the changed cones in spare types only, and stops on any other
master. A changed input of a released register (a read multiplexer bit that
gains a field, for example) is joined to its released net by one gate and a
term of the new cone, when the solver proves that form and it needs fewer
cells than the rebuilt cone.

The comparison matches nets by their words on random inputs, and a full
write decode of a register word (the request, the write bit and twelve
address bits) is true in none of them. In the four-SRAM derivative, whose
synthesis keeps the write decode of each register word as a net of its own
(floorplan notes, section 6.6), the comparison adds for each kept decode a
family of words around one input that sets it, found by the solver, so
that a change that uses the decode takes the released net and builds no
decode from spares. Release 3.0's netlist keeps no decode, and its
comparison is unchanged.

The comparison holds the inputs of clock gates to their released nets as it
holds register inputs, so a changed enable is listed and rebuilt from spare
cells as well. A gate's clock and test enable may not change. After the
stage the comparison runs once more, between the changed layout's netlist
and the target netlist, and must find no change left. Every input that it
names as equal is proved by the solver.

Each new cell takes a free spare of its own master in the island whose
centre lies nearest the mean place of the released cells it joins. A cell
that joins only new cells follows the spares of its neighbours. A cell that
loads a released pin with less than 50 ps of setup slack at SS is drawn to
that pin's cell alone, because 20 um of wire and a spare input on a weak
output cost about 20 ps. The spare's inputs leave the island's tie nets for
the change's nets, and a constant comes from the tie net of the spare's own
island.

A new register takes a spare scan flop. Its clock domain is the released
gate or root that clocks it in the target netlist, and the domain's leaves
are the nets below that source, through buffers only, that clock flops. No
buffer can be added, so the flop joins a released leaf. Each leaf is priced
by the distance of its SS arrival from the mean arrival of the flop's
partners (the registers and clock gates that feed it or that it reaches)
plus its wire to the spare, at 1 ps for each um. In the four-SRAM
derivative the price also holds the time by which the leaf arrives after
the latest partner that launches into the flop or before the earliest
partner that captures from it, which would come off hold. A leaf whose
sinks see more than 60 ps of clock slew at SS takes no new flop, and a
leaf takes at most four. The used spare flops join the chain link that they lengthen least,
among links whose two flops hang in the same domain first, with scan enable
from the link's own scan_en net, and the chain map is written again. Unused
spare flops stay off the chains.

No cell is added, removed, moved or resized, fill and taps included, and
the stage proves this against the start database. A touched net that lost a
pin (a tie net, a scan link, the old net of a changed input) is routed again
whole. A net that only gains pins keeps its wire, and the router adds the
new branches, so that the released metal stays on the masks. The touched
nets are listed with the box of their wires. The stage reports each spare used, with its
distance to the mean place of the released cells it joins and its slacks,
each used flop's leaf with its arrival against its partners, and the
clock-gating check of each changed enable at SS and FF. A register stage
cannot be added in metal, so a cone on a loop-control path that fails needs
a change of the RTL that takes its input one cycle later. A hold repair
would use free spare buffers or inverter pairs, or a longer route.

The start layout must be the released one. No routed database is
committed, so make rebuilds the base and compares the SHA-256 of its final
DEF, and of its GDS with the merge's dates set to zero, with the digests of
the release record, and stops before the stage when they differ.

The sign-off configuration of a metal-only change keeps the base layers,
ports, pins, pin order and outline frozen against the release layout, with
goals of no cell added, removed, moved or resized. A released change is
signed off in full at both grades, with every own check on the changed
layout. The DRC of sign-off samples the die's windows, so further seeded
draws run until every window that holds changed metal of a touched net (a
wire or via that the release layout does not hold on that net, or one that
it lost) has been checked. A
trial is judged by frozen, equivalence, routing, DRC, timing and electrical
rules at both grades, and the scan shift through every chain.

15 Derivative with four 256x128 SRAMs
=====================================

15.1 Store map
--------------

The derivative of release 3.1 has the function, ports, pins, outline,
supplies, registers and cycle behaviour of release 3.0, with four
``fakeram_256x128`` SRAMs (16.72 x 84 um) in place of the eight 256x64. The
SRAM bits and area are unchanged. It is selected by its own design list and
build settings, and the top module is ``recanati_tr`` in both. Only the store
(one SRAM wrapper for each SRAM type), the store root gate's enable, the
write buffer gate (from release 3.2) and the register port's wait for a full
store differ from release 3.0.

Each 128-bit word holds two 64-bit store words of section 8.1 side by side,
so that a firmware store word is one half of one SRAM word and a set load
reads every SRAM once, in one cycle. The map is given in the following table.

======  ===========  ============  =================
SRAM    Bits 63:0    Bits 127:64   Word at set load
======  ===========  ============  =================
XA      T0           T1            s[7:0]
YA      T2           P0            s[8:1]
XB      T3           T4            s[7:0]
YB      T5           P1            s[8:1]
======  ===========  ============  =================

The firmware address of section 8.1 is kept. Index 0 to 7 selects the SRAM
and half in the table, and bits 7:0 give the SRAM word.

15.2 Write buffer and write-back
--------------------------------

The SRAM has no write mask, so a store write of one half is a
read-modify-write. To keep every access at the ports in its release 3.0
cycle, a store write is carried out in its access cycle and acknowledged at
the same edge, and the written half goes into a write buffer. Each SRAM has
one entry, which holds the word address, a valid bit for each half, and the
data of both halves. A store write to the entry's own word merges into it. A
store write to an SRAM whose entry holds another word waits until that entry
has been written back (section 15.4). A store write does not use the SRAM.

A cycle is free for an SRAM when no set load reads in it and no store access
to that SRAM is carried out in it. The second cycle of a store read is free
unless a set load reads in it. The write-back of an entry reads the SRAM
at the entry's word in the first free cycle and writes the whole word in the
next cycle, taking each half from the entry where the entry holds it and
from the read where it does not. If the cycle after the read is not free, the
entry takes the read's halves at its end, and the word is written in the
next free cycle. An entry that holds both halves is written in its first
free cycle without a read. The entry is empty from the cycle after its
write. A store write in the write-back's write cycle therefore defers the
write by a cycle, so that the SRAM receives the merged entry.

Every read of a word that the buffer holds (a set load, a store read and the
write-back's own read) takes the buffered halves in place of the SRAM's. A
set load or store read thus sees a store write from the cycle after the
write's cycle, as in release 3.0.

15.3 Clocks and resets
----------------------

The SRAMs are clocked by the store root gate. Its enable is a set load, a
store access waiting at the core, a valid entry or a core reset, so that an
entry can always be written back. From release 3.2 the entries' control
registers and the forwarding registers are clocked by a gate of their own in
the store, the write buffer gate, whose enable has the same terms (the store
takes the access wait for it). The store root gate's output then clocks the
SRAMs alone, so that the tree clocks the SRAMs ahead of the registers and
these registers with the rest (section 10.4); in release 3.1 they shared the
store root gate's output and were clocked early with the SRAMs, which gave
the register skew at SS of 121.8 ps of run r24. Each half's data registers
have a leaf gate of their own, opened by a store write of that half, by a
fill and by the clear below.

A core reset lasts at least two cycles, and no set load or access uses the
SRAMs then. Every core reset therefore writes all four entries back in its
first two cycles (a read in the first and the write in the second, or the
write in the first for an entry that holds both halves) and clears every
entry at the edge that ends its second cycle. An acknowledged write is never
lost. After the first core reset ends, no SRAM enable and no buffer bit is
unknown. At power-up the drain drives an unknown enable, which writes nothing
in the SRAM model and only an undefined word into the undefined store in
silicon.

15.4 Timing at the ports
------------------------

Every port shows the cycles of release 3.0 except one case. A store write
to an SRAM whose entry holds another word is carried out in the first cycle
that meets the conditions of the interface specification (section 3.1) after
that entry is empty. Firmware accesses are about 30 cycles apart and a
write-back needs two free cycles, so the wait is only seen when set loads
fill every cycle but the access cycles. The Recanati-TR interface
specification, section 6, states it for firmware.

15.5 Floorplan
--------------

The SRAMs are 84 um tall in a core of 99.36 um, so the two SRAM blocks of
section 11 become one row of two facing pairs. The arrangement, channels
and pin access are derived in the Recanati-TR floorplan notes.

