Spikenard-DEMOD specification
=============================

Spikenard-DEMOD demodulates four 16-APSK or 32-APSK carriers at two samples
per symbol. Each carrier has its own hardened partition (``carrier``, instances
``u_carrier0`` to ``u_carrier3``) with an overlap-save equalizer, a
decision-directed carrier loop, a frame synchronizer, an error generator and a
max-log LLR demapper. The top (``demod``) holds what the carriers share: the
LMS adaptation engine, ten SRAMs, the clock dividers and gates, the resets and
the register port.

This document is the reference for the RTL, the reference model and the
testbench. Every number format, rounding rule and latency that a bit-exact
model needs is given here once. Port and register details for users of the
block are in the interface guide (Spikenard-DEMOD interface), and layout
figures in the floorplan section below.

Design parameter
----------------

``EQ_TAPS`` in ``demod_pkg`` sets the number of complex equalizer taps at
half-symbol spacing. It takes 4, 8 or 12. The sub-filter count is
``P = EQ_TAPS / 4``. It is never overridden at an instance. Budgets in this
document are checked at ``EQ_TAPS = 12``. Releases 1.0 to 2.1 set 4, and
release 3.0 sets 8.

Number formats
--------------

All arithmetic is two's complement. ``>>>`` is an arithmetic shift right,
which rounds toward minus infinity. ``sat_n(v)`` clips ``v`` to the range of an
``n``-bit signed number, except where a symmetric range is stated. No step
rounds to nearest.

============================  ===========  ===============================
Quantity                      Width        Scale
============================  ===========  ===============================
input sample I, Q             8 signed     full scale 128
FFT bin ``X`` I, Q            12 signed    sum of 8 samples
spectrum bin ``H`` I, Q       12 signed    tap 1.0 gives 512
equalizer output ``z`` I, Q   12 signed    unit gain gives 4 x input
rotated symbol ``r`` I, Q     12 signed    as ``z``
NCO phase accumulator         32 unsigned  2^32 is one turn
sine and cosine               9 signed     255 is 1.0
ring radius register          8 unsigned   units of 4 LSB of ``r``
error I, Q                    7 signed     ``r`` units / 4
tap accumulator I, Q          24 signed    tap 1.0 gives 2^21
tap I, Q (seed, readback)     16 signed    tap 1.0 gives 8192
LLR                           5 signed     range -15 to 15
============================  ===========  ===============================

Frame structure
---------------

A frame is ``F`` symbols long (register ``FRAME``, 64 to 4095). Its first 32
symbols are the pilot field, a fixed unique word on the inner ring. The rest
are data symbols. Pilot symbol ``i`` (0 to 31, in order of arrival) lies at
``45 + 90 * a_i`` degrees, where ``a_i`` is its quadrant code:

==========  =========================================
``a_i``     sign of I and Q
==========  =========================================
0           I positive, Q positive
1           I negative, Q positive
2           I negative, Q negative
3           I positive, Q negative
==========  =========================================

The unique word is given by two 32-bit constants. Bit ``31 - i`` of
``UW_I = 0x1ACFFC1D`` is 1 when pilot ``i`` has negative I, and bit ``31 - i``
of ``UW_Q = 0x5B7A3C4E`` is 1 when it has negative Q.

Constellation
-------------

Both modulations are symmetric under a turn of 90 degrees and under mirroring
at either axis, which the slicer and the demapper use. Each quadrant holds a
template of points, listed here for the first quadrant with the unit vector
that the design uses (``round(255 cos)``, ``round(255 sin)``):

=====  ======  =========  ===========  =============  =============
Point  Ring    Angle      Unit vector  32-APSK label  16-APSK label
=====  ======  =========  ===========  =============  =============
0      1       45         180, 180     000            00
1      2       15         246, 66      001            01
2      2       45         180, 180     011            11
3      2       75         66, 246      010            10
4      3       11.25      250, 50      101            (none)
5      3       33.75      212, 142     111            (none)
6      3       56.25      142, 212     110            (none)
7      3       78.75      50, 250      100            (none)
=====  ======  =========  ===========  =============  =============

A symbol carries five bits ``b4 b3 b2 b1 b0`` in 32-APSK and four bits
``b4 b3 b2 b1`` in 16-APSK. ``b4`` is 1 for negative I and ``b3`` for negative
Q. The low bits are the label of the point in the template, mirrored into the
symbol's quadrant. Ring ``n`` has radius ``4 * Rn`` in ``r`` units, where
``Rn`` is the radius register.

Carrier partition
-----------------

Samples and blocks
~~~~~~~~~~~~~~~~~~

``smp_data[15:8]`` is I and ``smp_data[7:0]`` is Q. Each cycle with
``smp_valid`` high adds one sample to the block being filled. ``smp_valid`` low
only pauses the fill. Four valid samples make block ``b`` with new samples
``x(4b)`` to ``x(4b+3)``. Block ``b`` is transformed as the 8-sample frame
``f = [x(4b-4) .. x(4b+3)]``, four old samples then four new ones. After
``rst_smp`` the old half is zero and the next valid sample is ``x(0)``.

Each sample arrives with ``smp_index``, the sample-history word that holds it.
The site writes samples ``x(2w)`` and ``x(2w+1)`` into one word, and after
each ``clk_smp`` reset it starts at an even word, as the partition starts a
new block, so ``x(4b)`` and ``x(4b+2)`` always start a word.

Forward FFT (``ose_fft``)
~~~~~~~~~~~~~~~~~~~~~~~~~

The 8-point FFT is computed from two 4-point DFTs, of the even frame positions
``(f0, f2, f4, f6)`` and the odd ones ``(f1, f3, f5, f7)``. For a 4-point input
``(a, b, c, d)``:

* ``D0 = a + b + c + d``
* ``D1 = (a - c) - j(b - d)``
* ``D2 = a - b + c - d``
* ``D3 = (a - c) + j(b - d)``

With ``E`` the even and ``O`` the odd result, and ``R(v) = (181 * v) >>> 8``:

* ``T0 = O0``
* ``T1 = R(O1.I + O1.Q) + j R(O1.Q - O1.I)``
* ``T2 = O2.Q - j O2.I``
* ``T3 = R(O3.Q - O3.I) + j R(-O3.I - O3.Q)``
* ``X(k) = E(k) + T(k)`` and ``X(k+4) = E(k) - T(k)`` for ``k = 0 .. 3``

All sums are exact. ``X`` fits 12 bits. One block is transformed every four
valid samples, and the bins go to the filter bank two a cycle, bins 0 and 1
first, then 2 and 3, 4 and 5, 6 and 7.

Sub-filter bank (``subfilter_bank``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bank keeps the bins of the last ``P`` blocks. For block ``b`` and bin
``k``:

``Y(k) = sum over p = 0 .. P-1 of H_p(k) * X_(b-p)(k)``

with exact complex products (``(hI xI - hQ xQ) + j(hI xQ + hQ xI)``) and an
exact sum. Blocks before the last ``rst_smp`` count as zero.

Two spectrum banks of ``P x 8`` bins each are held, a shadow bank and an
active bank. ``coef_we`` writes ``coef_data`` (I in ``[23:12]``, Q in
``[11:0]``) to bin ``coef_addr[2:0]`` of sub-filter ``coef_addr[4:3]`` of the
shadow bank. A ``coef_swap`` pulse copies the shadow bank into the active bank
between two blocks: at once when no block is in the multipliers, else after
the block's last bin pair. The request is registered first, so a bin written
in the cycle of the pulse is part of the swap, and ``coef_swapped`` pulses
once, at least two cycles after ``coef_swap``, when the copy is made. A second
``coef_swap`` before the first has taken effect is merged with it, and
``rst_smp`` drops a pending one. You must not write bins between
``coef_swap`` and ``coef_swapped``. The banks are not reset, so a carrier
reset keeps the spectra in use. A bank select that is never reset would stay
unknown in a four-state simulation, which the copy avoids.

Inverse FFT (``ose_ifft``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Only positions 4 and 6 of the 8-point IFFT are kept, since positions 0 to 3
are aliased and 5 and 7 are the half-symbol phase that is dropped. Without the
1/8:

* ``A4 = sum over k of (-1)^k Y(k)``
* ``A6 = Y0 - jY1 - Y2 + jY3 + Y4 - jY5 - Y6 + jY7``

The block gives two symbols, ``z(2b) = sat12(A4 >>> 10)`` and then
``z(2b+1) = sat12(A6 >>> 10)`` (I and Q alike). The equalizer output is
therefore ``z(n) = sum over j of h(j) x(2n - j)`` scaled as in the table
above. Symbol ``2b`` takes the ``smp_index`` of ``x(4b)`` and symbol ``2b+1``
that of ``x(4b+2)``.

Symbol handover (``sym_cdc``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``sym_cdc`` holds each symbol pair in ``clk_smp`` registers and hands one
symbol per ``clk_sym`` cycle to the carrier loop. The crossing is timed as a
synchronous path, since both clocks come from one leaf. The held pair is
offered for a window of two ``clk_smp`` cycles that opens one cycle after it
is loaded, so exactly one ``clk_sym`` edge takes it whatever the phase of
``clk_sym``. At ``P = 1`` the first symbol of a block reaches the loop 16
or 17 ``clk_smp`` cycles after the block's fourth sample is at the partition
input register, depending on that phase, and the second two cycles later. At
``P = 2`` and 3 the bank's sum stage adds one ``clk_smp`` cycle, so a pair
arriving with gapless samples is loaded on the other phase of ``clk_sym``.

Carrier loop (``carrier_loop``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The loop pipeline advances once per symbol, not once per cycle: every stage
register loads when a symbol enters the rotator. With symbols in every
``clk_sym`` cycle this is one stage per cycle. The six stages are:

====  =====================  ==============================================
Step  Name                   Function
====  =====================  ==============================================
1     rotate, multiply       products of ``z`` and the held cosine and sine
2     rotate, sum            ``r``
3     slice                  ring, point and quadrant of ``r``
4     phase detect           phase error ``pe``
5     loop filter            integrator and phase accumulator
6     NCO table              cosine and sine of the new phase
====  =====================  ==============================================

Symbol ``n`` is therefore rotated by the phase that holds the updates of
symbols 0 to ``n - 6``, and symbols 0 to 5 after ``rst_sym`` use phase 0.
Note that a symbol's error and LLRs leave only after later symbols have
entered the loop. The last symbols before a pause stay in the loop until
symbols resume, and a ``clk_sym`` reset drops them.

*Rotator.* With ``c`` and ``s`` the cosine and sine of phase ``theta``:
``rI = sat12((zI c + zQ s) >>> 8)`` and ``rQ = sat12((zQ c - zI s) >>> 8)``.

*NCO table.* ``theta = phi[31:22]``, ``q = theta[9:8]``, ``i = theta[7:0]``.
``S(i) = round(255 sin(pi i / 512))`` for ``i = 0 .. 256`` (``S(256) = 255``).

===  =============  =============
q    cosine         sine
===  =============  =============
0    S(256 - i)     S(i)
1    -S(i)          S(256 - i)
2    -S(256 - i)    -S(i)
3    S(i)           -S(256 - i)
===  =============  =============

*Slicer.* ``m = (rI^2 + rQ^2) >> 8``. In 32-APSK the ring is 1 if
``m < RING_EDGE1``, 2 if ``m < RING_EDGE2``, else 3. In 16-APSK it is 1 if
``m < RING_EDGE1``, else 2. With ``aI = |rI|`` and ``aQ = |rQ|`` (12 bits
unsigned), the template point is:

* ring 1: point 0
* ring 2: point 1 if ``256 aQ < 148 aI``, else point 2 if ``148 aQ < 256 aI``,
  else point 3
* ring 3: point 4 if ``256 aQ < 106 aI``, else point 5 if ``aQ < aI``, else
  point 6 if ``106 aQ < 256 aI``, else point 7

The decided point's unit vector ``(uI, uQ)`` is the template's, negated in I
when ``rI < 0`` and in Q when ``rQ < 0``.

*Phase detector.* ``v = (rQ uI - rI uQ) >>> 8`` and
``pe = sat12((v * w) >>> 2)``, where ``w`` is the 4-bit weight of the decided
ring (register ``PD_WEIGHT``). The weight lets you favour the rings whose
angle is most reliable.

*Loop filter.* ``kp`` and ``ki`` are 4-bit shifts (register ``LOOP_GAIN``).
For each symbol, with ``pe`` sign-extended to 32 bits and ``step`` from the
frame synchronizer:

* ``phi <= phi + integ + (pe << kp) + (step << 30)`` (modulo 2^32)
* ``integ <= sat32(integ + (pe << ki))``

Both start at zero after ``rst_sym``. The loop latency is 6 ``clk_sym`` cycles
from rotator input to the phase applied to a later symbol, within the limit
of 6.

Frame synchronizer (``frame_sync``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each rotated symbol ``r`` gets a quadrant code ``a(r)`` from the signs of
``rI`` and ``rQ`` as in the pilot table (a zero counts as positive). Over the
last 32 symbols, position ``i = 0`` the oldest, the term codes are
``t_i = (a(r_i) - a_i) mod 4``, and ``N_q`` counts the terms equal to ``q``.
When the received field is the unique word turned by ``q`` quarter turns, all
32 terms equal ``q``. ``Q`` is the ``q`` with the largest count (the lowest on
a tie), and ``T`` is the threshold (register ``SYNC``).

==========  ===================================================  =============
State       At a symbol it judges                                Next state
==========  ===================================================  =============
hunt        every symbol: if ``N_Q >= T``                        verify
verify      expected end of the pilot field: ``N_0 >= T``        locked
verify      there: else if ``N_Q >= T``                          verify
verify      there: else                                          hunt
locked      expected end of the pilot field: ``N_0 >= T``        locked, misses 0
locked      there: else if ``N_Q >= T``                          locked, misses 0
locked      there: else, misses + 1, and at 3 misses             hunt
==========  ===================================================  =============

Whenever a judged symbol has ``N_Q >= T`` with ``Q`` not 0, ``step = Q`` is
sent to the loop with that symbol's phase error, which turns the phase by
``Q`` quarter turns, and the frame position is set so that this symbol is
position 31. In every other symbol ``step`` is 0. The frame position then
counts symbols modulo ``F``. A ``FRAME`` write at or below the position reached
makes the next position 0. Position 31 is the expected end of the pilot
field. This resolves the 90-degree ambiguity that a decision-directed loop
cannot see, whatever the starting phase.

Only in the locked state are positions 0 to 31 flagged as pilots, is position
0 marked as start of frame (``llr_sof``) and are ``err_lock`` and
``stat_lock`` high. ``stat_sync`` is high in verify and locked. A symbol's
flags follow the state after that symbol is judged, so the symbol that
completes the move to locked is already flagged. Every judged hit, in
quadrant 0 too, sets the frame position to 31. The correlator window is
cleared to code 0 by ``rst_sym``.

The state table is that of release 1.1. In release 1.0 the locked state
returned to hunt at the fourth consecutive missed pilot field, so after the
pilot fields stopped matching one more frame was marked with ``llr_sof`` and
pilot flags. Release 1.1 made the change in the metal layers alone (run
record "Release 1.1 ECO"), and release 2.0 holds it in the RTL.

Error generator (``err_gen``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each symbol the reference ``d`` is the pilot point when the symbol is
flagged as a pilot, else the decided point. A point of ring ``n`` with unit
vector ``(u, v)`` in the first quadrant has the coordinates
``((Rn u) >>> 6, (Rn v) >>> 6)``, with the signs of its quadrant applied after
the shift. The error ``e = (d - r)`` is turned back by the symbol's own phase,
into the equalizer's output frame:

* ``err_I = sat7((eI c - eQ s) >>> 10)``
* ``err_Q = sat7((eQ c + eI s) >>> 10)``

``err_data`` is ``{err_I, err_Q}``, with the symbol's ``err_index``,
``err_pilot`` and ``err_lock``. One error leaves for every symbol.

LLR demapper (``llr_demap``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The demapper works on ``w = r >>> 2`` (I and Q) folded into the first
quadrant, ``aI = |wI|`` and ``aQ = |wQ|``. For each template point ``d`` with
unit vector ``(u, v)`` and radius register ``R`` of its ring:

* ``Xd = (aI u) >>> 8`` and ``Yd = (aQ v) >>> 8``
* ``Sd = Xd + Yd`` and ``Dd = Yd - Xd``
* ``M1d = R^2 - 2 R Sd`` (the point in the symbol's quadrant)
* ``M2d = R^2 - 2 R Dd`` (its mirror across the Q axis)
* ``M4d = R^2 + 2 R Dd`` (its mirror across the I axis)

These are squared distances less the common ``|w|^2``. The nearest point with
a given low-bit label is always in the symbol's own quadrant, so the max-log
LLRs are exact over the template. Points 0 to 7 take part in 32-APSK and 0 to
3 in 16-APSK. A positive LLR favours a 0 bit.

* ``L4 = min M2 - min M1``, negated when ``wI < 0``
* ``L3 = min M4 - min M1``, negated when ``wQ < 0``
* each low bit: ``min`` of ``M1`` over points labelled 1 less ``min`` over
  points labelled 0

Each LLR is ``L >>> LLR_SHIFT``, clipped to -15 to 15. ``llr_data`` is
``{L4, L3, L2, L1, L0}``, five bits each. In 16-APSK the bits are
``b4 b3 b2 b1`` and ``L0`` is 0. Every symbol gets LLRs, pilots included, so
the output has no gaps.

Top
---

Clocks
~~~~~~

``clk_smp`` enters at the west edge, with a period of 7.518 ns in release 1.1
and 6.666 ns in release 2.0 (section "Timing budgets"). ``clkgen`` runs a
2-bit phase counter on the ungated ``clk_smp``. ``sym_phase`` is high in the
cycle before each ``clk_sym`` rising edge and ``adp_phase`` in the cycle
before each ``clk_adp`` rising edge. The reset from ``rst_n`` clears the
counter, so the divided clocks, and with them ``llr_clk``, start in the same
phase to the end of every ``rst_n``. Both enables reach the five clock sites
through register pipelines of equal depth. At each site, clock-gate wrappers
cut the local ``clk_smp`` leaf:

===================  ====================================================
Gate                 Enable
===================  ====================================================
carrier ``clk_smp``  ``carrier_on or rst_global``
carrier ``clk_sym``  ``(sym_phase and carrier_on) or rst_global``
site ``clk_adp``     ``adp_phase or rst_global``
west ``clk_adp``     ``adp_phase or rst_global``
west ``clk_sym``     ``sym_phase or rst_global``
===================  ====================================================

``carrier_on`` is high while the carrier is enabled and also while its domain
resets run during an enable or disable sequence. ``rst_global`` is high only
from ``rst_n`` until the enables reach every site, so a single-domain reset
never runs a divided clock at full rate. The west ``clk_sym`` leaf is
forwarded on ``llr_clk``, and the decoders sample the LLR ports on it. In
scan shift, every gate is open and ``llr_clk`` carries ``clk_smp``.

The constraints define ``clk_sym`` and ``clk_adp`` as generated clocks of
exactly two and four ``clk_smp`` periods, so that the timer finds their edges
aligned with the master's. At 133 MHz these are 15.036 and 30.072 ns, a few
picoseconds shorter than the periods of 66.5 and 33.25 MHz, and at 150 MHz
they are 13.332 and 26.664 ns.

Resets
~~~~~~

``rst_n`` is asynchronous and active low. A two-flop synchronizer on the
ungated ``clk_smp`` makes ``rst_global_smp``, and one on ``clk_cfg`` makes
``rst_cfg``. ``rst_global`` stays high until the enable pipelines deliver
divided enables to every site, then ``rst_sym`` and ``rst_adp`` end two
``clk_adp`` periods and one cycle of their own clock later. Every reset is
synchronous and active high, and reaches its sites through pipelines of equal
depth. Each reset is registered once more in its destination domain before it
fans out, so that its fanout has a whole period of that clock.

A register write can also reset one domain alone, as a fixed pulse of 16
cycles of that domain's clock:

=====================  ==============================================  ==================================
Reset                  Clears                                          Other domains
=====================  ==============================================  ==================================
carrier ``clk_smp``    block fill, FFT, filter bank pipeline,          the carrier loop sees no symbols;
                       ``sym_cdc``, the site's sample epoch            errors stop; an update in flight
                                                                       is dropped
carrier ``clk_sym``    carrier loop, frame sync, error generator,      the equalizer keeps running; its
                       demapper, LLR port, site error write            symbols are discarded
engine ``clk_adp``     engine schedule, taps (to zero), pending        partitions keep their spectra;
                       swaps, seeded flags, training counts,           adaptation stops until reseeded
                       ``UPDATES`` and ``DROPS``, but not
                       ``TAP_SELECT``
=====================  ==============================================  ==================================

Settings at the sites, the register bus and the spectrum banks are reset by
``rst_n`` only, or not at all (spectra). While a domain is in reset its ports
accept nothing: samples are dropped, no coefficients are written and no
errors are stored.

Carrier enable
~~~~~~~~~~~~~~

Clearing a carrier's bit in ``CARRIER_EN`` asserts both its domain resets,
waits 16 ``clk_sym`` cycles and then closes its gates, so ``llr_valid`` rests
low. Setting the bit opens the gates under reset, and releases the resets 16
``clk_sym`` cycles later.

Sites
~~~~~

Site ``k`` holds carrier ``k``'s input registers, its two history SRAMs, its
settings, the coefficient relay and the partition's clock gates.

* Sample history: samples are written two to a word, ``{x(2w+1), x(2w)}`` at
  address ``w`` (each ``{I, Q}``, 16 bits, ``x(2w)`` in ``[15:0]``), on
  ``clk_smp``. The address advances once a word. ``rst_n`` sets it to 0. A
  carrier ``clk_smp`` reset keeps an even address and rounds an odd one up to
  the next even word, which starts the carrier's new epoch, so the first
  sample after the reset is written there. The address is kept rather than restarted because the symbols that
  the carrier loop holds over the reset still name words of the old epoch.
  The site counts the words written in the epoch, up to 256. An update's
  history reads are judged against the epoch in which the site reported its
  block, which the site keeps for them. On the history bus a sample word that
  this epoch has not written reads as zero, so every sample from before the
  reset counts as zero, as it does in the filter bank. A reset during the
  reads changes nothing for them, since the new epoch writes from the write
  address on, above the words that they read.
* Error history: ``{lock, pilot, err_I, err_Q}`` of each symbol at
  ``err_index``, on ``clk_sym`` (bit 15 lock, bit 14 pilot).
* Block report: when the error of an odd index is written, the block
  ``{index - 1, index}`` is complete. The site reports it to the engine in
  ``clk_adp`` with its index and whether both errors are pilots and locked,
  if the epoch has written sample word ``index``. The blocks of the symbols
  that the carrier loop held over a ``clk_smp`` reset leave after it with
  words of the old epoch and are not reported, so the engine never takes
  them.
* Coefficient relay: bins from the coefficient bus are held in ``clk_adp``
  registers and written to the partition by a ``clk_smp`` load register in
  the first ``clk_smp`` cycle of the ``clk_adp`` period.
* Update tracking (``clk_adp``): an update opens with its first history
  read, and a seed load with its first bin write. If
  the carrier's ``clk_smp`` reset is seen at any time after that, the swap is
  not passed on and the update is reported as dropped. Otherwise the swap goes
  to the partition, and the site reports swapped once ``coef_swapped`` has
  come back. The report is held until the engine takes it.
* Error power: a monitor in ``clk_sym`` measures the mean
  error power of the carrier over windows of 256 error words and gives it to
  the register ``ERROR_POWER`` (section "Error power monitor").

Error power monitor (``site_error_power``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each site holds one monitor. It takes every error word that the
site writes to its error history, which is every word that the partition
reports with ``err_valid`` while the carrier's ``clk_sym`` domain is out of
reset. For each word it forms the error power
``p = err_I^2 + err_Q^2`` (0 to 8,192, with ``err_I`` and ``err_Q`` 7 bits
signed) and adds it to a 22-bit sum. An 8-bit count closes a window at every
256th word. The word that closes a window is added, the result register takes
``(S + p) >> 6``, where ``S`` is the sum of the other 255 words, and the sum
and count start again from zero. The result is therefore the window's mean
power with two fraction bits, 0 to 32,768 (0x8000, when every error is -64 in
I and Q), rounded down.

==========================  =========  =====================================
Register                    Width      Cleared by
==========================  =========  =====================================
sum ``S``                   22         the carrier's ``clk_sym`` reset
count                       8          the carrier's ``clk_sym`` reset
result (``ERROR_POWER``)    16         the carrier's ``clk_sym`` reset
==========================  =========  =====================================

The carrier's ``clk_sym`` reset is asserted by ``rst_n``, by a ``clk_sym``
soft reset of the carrier and while the carrier is disabled, so the result
reads 0 from any of these until the first whole window after it ends. A
window never spans a reset.

Timing. The word that the partition gives with ``err_valid`` on a ``clk_sym``
edge is written to the history on the next edge, and the result register takes
a closed window on the edge after that. All 16 bits change together on one
``clk_sym`` edge. ``ERROR_POWER`` is read through the site's ``clk_adp`` read
multiplexer like ``STATUS``, so a read that meets a window's end returns
either the old or the new result, never a mix of both. With steady traffic, a
symbol every ``clk_sym`` cycle and a window every 256 cycles, the result is
renewed every 3.41 us at 150 MHz.

Adaptation engine (``adapt_engine``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine serves the carriers in turn, 0 to 3, on ``clk_adp``. A carrier
whose adaptation is off, whose taps were never seeded, or that is disabled
is passed over in one cycle. A seed command waits for the end of the running
turn and is served before the next.

One complex multiply-accumulate unit forms a tap every two cycles, the rate
at which bins leave, so the gradient, the update and the transform overlap.
Seed commands are held one per carrier and served lowest carrier first, and a
repeated command replaces the held profile. Adaptation mode 3 acts as mode 2.
A report that arrives with no swap pending, left from before an engine reset,
is taken and not counted. Taps are not rolled back when an update is dropped.

A turn for carrier ``k``:

1. Wait for a fresh block report, one that arrives during the turn. Reports
   that arrive between turns are not kept. In training, only a block whose
   two errors are both pilots counts. In decision mode, a block whose errors
   carry the lock flag. After ``F/2 + 16`` ``clk_adp`` cycles without one,
   the turn ends.
2. Read the block's two errors at addresses ``n0`` and ``n0 + 1`` and the
   sample words ``n0 - 6`` to ``n0 + 1``.
3. Form the gradient for every tap ``j``:
   ``g(j) = e(n0) conj(x(2 n0 - j)) + e(n0+1) conj(x(2 n0 + 2 - j))``,
   exact, with ``e conj(x) = (eI xI + eQ xQ) + j(eQ xI - eI xQ)``. Here
   ``x(2w)`` and ``x(2w+1)`` are the samples of history word ``w``, modulo
   256 words, and are zero in a word that the epoch of the block has not
   written, whatever reset comes during the reads (section "Sites").
4. Update every tap: ``h <= sat24(h - (h >>> LEAK) + (g << MU))``, where the
   leak term is left out for ``LEAK = 0``.
5. Transform each sub-filter: taps ``h(4p) .. h(4p+3)`` (``h >>> 8``, 16 bits)
   zero-padded to 8 go through the FFT above, and ``H_p(k) = sat12(F(k) >>> 4)``.
6. Send the ``8P`` bins over the coefficient bus, sub-filter 0 first, bins in
   order, one a cycle, then ask for a swap.
7. Wait for the site's report, swapped or dropped. Either ends the turn.

The carrier trains while fewer than ``TRAIN`` of its updates have been swapped
in training since its last seed, and is then in decision mode. Seed loads and
updates in decision mode do not count, so a ``TRAIN`` raised above the count
trains the carrier again. Adaptation mode 2 starts in decision
mode. A seed command loads ``h = seed << 8`` for taps ``0 .. EQ_TAPS-1`` from
word ``64 k + 16 profile + j`` of the active seed bank, clears the training
count, and sends the spectra as steps 5 to 7.

*Acquisition.* A turn in training waits at most one frame and 16 cycles. With
four carriers training at once on aligned frames, each carrier therefore gets
one update per four frames, and reaches decision mode after about
``4 F TRAIN`` symbols plus one update latency (about 1 ms for ``F`` = 512
and ``TRAIN`` = 32).

*Read distance.* The engine reads the sample history only at words that the
site wrote at least two ``clk_adp`` cycles before, and at most 200 words behind
the write address. A turn starts on a block report, so the newest word it
reads is about 20 words behind the write address. The first blocks after
``rst_n`` or a carrier ``clk_smp`` reset also read up to four words below the
epoch's start, which the epoch writes last, 252 words later. These reads
return zeros (section "Sites"). The SRAMs have no conflict handling, and no
read and write meet at one address.

Register port
~~~~~~~~~~~~~

Requests follow a four-phase handshake on ``clk_cfg``. You raise ``cfg_req``
with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable, the port raises
``cfg_ack`` (with ``cfg_rdata`` valid for a read), you drop ``cfg_req``, and
the port drops ``cfg_ack``. For a register in the ``clk_cfg`` domain the port
raises ``cfg_ack`` on the second ``clk_cfg`` edge after the edge at which you
raise ``cfg_req``. Others go over the register bus to ``clk_adp`` and answer
within 24 ``clk_cfg`` cycles, or 48 while the engine reset pulse runs, counted
from the same edge.

Latencies
~~~~~~~~~

======================================================  ===========  =========
Path                                                    Cycles       Limit
======================================================  ===========  =========
rotator input to phase applied                          6 clk_sym    6
last sample of a block to its update in use             see below    84 clk_adp
======================================================  ===========  =========

The update latency is met in the RTL with the schedule above: partition to
error 10, error write and read 2, read and gradient 12, tap update 6,
transform and transfer overlapped 36, swap and relay 4, margin 14 (all in
``clk_adp``). The RTL assertion in the engine measures every update. The
latency bench measures 34 ``clk_adp`` on every update at ``EQ_TAPS = 4`` and
42 at 8, where the transform and transfer of 16 bins take 8 cycles more. Both
limits are counted in cycles, so they are the same in both speed grades. Their
length in time is given in section "Timing budgets".

Clock gating
------------

Release 2.1 clocks each register group that loads seldom only in the cycles
that load it, which took the partition from 30.2 to 25.1 mW and the top's own
logic from 29.2 to 24.0 mW on the workload (section "Power" of the
integration notes). Function, register map, latencies and every port are
those of release 2.0 in every cycle. Each gate is a ``clock_gate`` wrapper
(``sg13g2_slgcp_1``) whose test enable is ``test_mode or scan_en``, so scan
shift and capture clock every flop. Where a group has a synchronous reset,
its gate's enable is the load strobe or that reset, since a gate on the
strobe alone would never clock the reset.

Partition groups, all without a reset:

====================================================  =====  =============================
Group                                                 Flops  Enable
====================================================  =====  =============================
``ose_fft`` ``ac_*``, ``bd_*``, ``block_index``       160    ``block_done``
``ose_fft`` ``even_*``, ``twiddled*``, ``scale_arg``  164    ``butterfly_valid``
``ose_fft`` ``hold_even_*``, ``hold_twiddled_*``      168    ``odd_valid``
``ose_fft`` ``bin_index``                             16     first bin pair of a block
``subfilter_bank`` ``filtered_index``                 16     last bin pair of a block
``ose_ifft`` ``pair_z``                               48     ``acc_done``
``ose_ifft`` ``pair_index``                           16     last filtered pair of a block
``sym_cdc`` ``held_z``, ``held_index``                64     ``pair_valid``
``sym_cdc`` ``second_z``, ``second_index``            32     ``offer`` (``clk_sym``)
``coef_data_q``                                       24     ``coef_we`` port
====================================================  =====  =============================

Top groups:

==============================================  =====  ===========================================
Group                                           Flops  Enable
==============================================  =====  ===========================================
Site settings registers (each site)             125    block write or ``rst_adp``
Site settings copies ``set_*`` (each site)      99     ``written`` or the site's ``clk_sym`` reset
Engine tap ring of carrier k (each of four)     192    tap write of carrier k or engine reset
Engine ``train_count``, ``updates``, ``drops``  192    seed start, report taken or engine reset
==============================================  =====  ===========================================

A gated register may hold an older value than release 2.0's register did
between loads, so each group is read only where that cannot show:

* A group whose enable is its release 2.0 load condition (the hold
  registers, the index registers, the site settings, the tap rings and the
  counters) holds exactly release 2.0's value in every cycle.
* ``pair_z`` loads on ``acc_done`` and is read by ``held_z`` on
  ``pair_valid`` one cycle later. ``coef_data_q`` loads on the ``coef_we``
  port and is read by the shadow bank's write on ``coef_we_q`` one cycle
  later. Each holds the word that its reader took in release 2.0.
* The butterfly stages load on ``block_done`` and are read only by the even,
  twiddle and scale stages on ``butterfly_valid`` one cycle later, which are
  read only by the hold registers on ``odd_valid`` one cycle after that.
* ``bin_index`` loads with the first bin pair, not with the hold registers,
  because the last pair of the previous block reads it in the cycle after
  ``odd_valid``.
* ``written`` is the block's write strobe registered once on ``clk_adp``, so
  the copies load in the ``clk_adp`` period after a write, when the settings
  register holds the new value, at the ``clk_sym`` edge where release 2.0's
  copies took it. The site's ``clk_sym`` stops and restarts only while its
  ``clk_sym`` reset is asserted, so a write made while the carrier is
  disabled reaches the copies at the first edge after the enable.

``rbus_rdata`` and ``tap_count`` stay ungated. The four sites OR their read
data onto one bus, so each must follow its address every cycle, and
``tap_count`` has only four flops. Groups of fewer than about eight flops are
left ungated throughout, since a gate costs about as much clock power as one
flop.

Size
----

The design's size is that of the synthesized netlists of release 3.0 at
``EQ_TAPS = 8`` (``build/carrier/synth.v`` and ``build/demod/synth.v``), from
which runs carrier-14 and demod-26 were built. The first plan estimated 18,000
cells a partition and 14,000 for the top's own logic at the nearest size, and
both came out larger, since every unit keeps the rate of its clock without
gaps and so has little to share between cycles. The table gives release 2.1
at 4 taps beside 3.0, and the estimate that release 3.0 was planned from.

==========  ===========  ================  ===========  =========  ===============
Level       2.1 (cells)  3.0 estimate      3.0 (cells)  Registers  Cell area (um2)
==========  ===========  ================  ===========  =========  ===============
partition   33,103       39,800            39,572       4,436      555,487
top         17,430       19,500            19,554       4,721      368,594
design      149,842      178,700           177,842      22,465     2,590,542
==========  ===========  ================  ===========  =========  ===============

Cells are standard cells, buffers and tie cells included, and the top's count
includes its 14 macro instances as the synthesis counts them. Area is the
cells' own area from the synthesis cell usage report, before any placement
growth. The top's figures leave out its four partitions and ten SRAMs. The
estimate was taken from run carrier-5, an eight-tap synthesis of an early RTL
(40,282 cells), and carrier-6, its four-tap twin (33,556 cells). The
partition's synthesized area grows by 1.235 from 2.1 (449,865 um2), and its
placed area by 1.243 (639,101 um2 against 514,352 um2), close to the
estimate's 1.253.

Only registers, clock gates and macros keep their hierarchical names in the
flat netlists. Every other cell is counted with the unit whose registers, clock
gates or macros it feeds. Where it feeds several, it goes to the unit that
drives it, and the few cells left are listed as shared. In the partition
35,015 of the 35,102 unnamed cells feed a single unit, and in the top 14,424
of 14,801. ``scripts/unit_cells`` prints both tables, and fails when it cannot
read a netlist or when its totals differ from the synthesis counts.

Partition by unit, 2.1 and 3.0:

=====================  ======  ======  =========  ==========  ==========================================
Unit                   2.1     3.0     Registers  Area (um2)  Rate and parallelism
=====================  ======  ======  =========  ==========  ==========================================
``u_subfilter_bank``   5,608   12,167  1,896      192,114     two bins a ``clk_smp`` cycle, with ``2P``
                                                              complex multipliers of 3 real products
                                                              each, the block delay line, the sum stage
                                                              and the shadow and active banks of ``8P``
                                                              bins
``u_llr_demap``        11,451  11,442  694        137,012     one symbol a ``clk_sym`` cycle, with 14
                                                              projections and 14 radius products in a
                                                              five-stage pipeline
``u_carrier_loop``     6,525   6,423   391        76,154      one symbol a ``clk_sym`` cycle through six
                                                              steps that no two symbols can share
``u_ose_fft``          3,149   3,144   694        58,301      one sample a ``clk_smp`` cycle, the
                                                              8-point transform every four samples
``u_err_gen``          2,962   2,932   179        35,607      one error a ``clk_sym`` cycle
``u_ose_ifft``         1,626   1,694   182        23,237      two bins a ``clk_smp`` cycle into the
                                                              accumulators, one bit wider at ``P = 2``
``u_frame_sync``       1,144   1,152   110        15,085      one symbol a ``clk_sym`` cycle
``u_sym_cdc``          263     258     133        7,837       the held symbol pair
``u_settings_gate``    137     135     0          1,863       settings clock enable
``u_coef_gate``        1       1       0          31          coefficient clock gate
partition's own        233     220     157        8,212       input and settings registers
shared                 4       4       0          33
total                  33,103  39,572  4,436      555,487
=====================  ======  ======  =========  ==========  ==========================================

The sub-filter bank takes the whole growth. Its registers grow from 811 to
1,896: the shadow and active banks double to 16 words of 24 bits (384 bits
each), and the 192-flop block delay line, the second product per bin and the
sum stage are new at ``P = 2``.

Top by unit, 2.1 and 3.0:

=====================  ======  ======  =========  ==========  ==========================================
Unit                   2.1     3.0     Registers  Area (um2)  Rate and parallelism
=====================  ======  ======  =========  ==========  ==========================================
``u_engine``           8,794   10,460  2,099      182,636     one carrier at a time on ``clk_adp``, with
                                                              the taps of all four carriers in registers
                                                              (1,536 bits at 8 taps, 768 at 4), on the
                                                              schedule under Latencies
``u_register_bridge``  1,056   1,515   73         17,653      register bus and the engine registers,
                                                              with the tap readback over 8 taps
``site_0`` to          1,423   1,422   489        32,067      one sample a ``clk_smp`` cycle and one
``site_3``, mean of                                           error a ``clk_sym`` cycle into the two
the four                                                      history SRAMs, the carrier's registers and
                                                              the coefficient relay
``u_rstgen``           828     826     289        18,997      soft reset pulses, enable sequences and
                                                              reset pipelines
``u_reg_port``         713     715     200        14,257      register port on ``clk_cfg``
``u_seed_port``        229     232     52         4,170       seed table writes
``u_clkgen``           51      51      42         2,190       phase counter and west clock gates
seed tables            41      42      0          342         ``u_seed0`` and ``u_seed1``, one SRAM each
top's own and shared   11      11      0          82
total                  17,416  19,540  4,711      368,594     besides 10 SRAMs and 4 partitions
=====================  ======  ======  =========  ==========  ==========================================

Floorplan and clocking
----------------------

Data enters at the north edge and leaves at the south edge, so each carrier is
a vertical slice of the die. From west to east you find the west region
(register port, clock root, engine and the two seed tables), then the four
partitions in a row. The north band runs along the north edge and holds each
carrier's sample and error history side by side over its own partition, pins
facing south. A logic strip runs under the band along the whole die and holds
the sites, each between its pair's pins and its partition's north pins. A
channel under the partitions holds the LLR output buffers.

==========================  ===================  ======================================
Item                        Size (um)            Derivation
==========================  ===================  ======================================
sample history (2P 256x32)  703 x 137            kit macro
error history (2P 256x16)   420 x 137            kit macro
seed table (1P 256x32)      417 x 119            kit macro
SRAM pair                   1,128 wide           703 + 4.8 gap + 420
partition core              1,262.40 x 873.18    2,630 sites x 231 rows, from
                                                 555,650 um2 synthesized x 1.15 / 0.58
                                                 at release 2.1's aspect
partition                   1,272.00 x 888.30    core + 4.8 and 7.56 margins
partition pitch             1,301.76             1,272 + 29.76 channel, on the 0.48 um
                                                 grid
pair over its partition     72 in from each      (1,272 - 1,128) / 2, on the grid
                            side
logic strip                 121 high             sites and band buses; 60 overflowed
west region                 550 wide             engine, register port, seed tables
die                         5,750.88 x 1,202.04  west region + row + margins, by
                                                 band + strip + partition + 30 + margins
==========================  ===================  ======================================

Releases 1.0 to 2.1 kept a partition of 1,147.68 x 797.58 um (2,371 sites by
207 rows) and a die of 5,253.60 x 1,111.32 um at 4 taps. At 8 taps that core
would place at about 72%, so release 3.0 sizes its core from its own
synthesis. The growth factor of 1.15 from synthesis to the placed design is
that of release 2.1 (514,352 um2 placed from 450,009 um2), and the first
eight-tap placement came to 58.0%. Keeping the die height would have made the
partition about 1,431 um wide and the die 5.75:1, so the partition grows in
both directions at 2.1's aspect, and the die stays at 4.8:1. The west region,
the band, the strip and the channel keep their sizes.

At a pitch of 1,301.76 um each 1,128 um pair fits over its own partition with
174 um between pairs, which stays free of cells, as does the band east of the
last pair. The sample history then lies over the partition's sample pins and
the error history over its error pins, so a site's write and read paths run
north and south through the strip. The sample ports of carrier K lie on the
north edge above pair K and reach the strip on TopMetal1 across the SRAMs.
The shared buses along the band (``hbus``, ``cbus`` and ``rbus``) run from the
engine in the west region to the farthest site, about 5,200 um, in the strip
and on Metal5 over the SRAMs. Site 3's partition starts at 4,464 um, 373 um
further east than at 4 taps. The band over the west region is open to
placement, but the west units are guided only up to the strip, since a guide
over the whole west region spread the engine and lengthened its wires. The
record "History pairs over their partitions" compares the two floorplans of
release 1.0.

Utilization is standard-cell area over core area on the placed, scanned and
repaired partition, and is held at 58% within one point. The tree and the
repairs after it bring the final partition to about 59.7%. Spare cells take
0.3% of it. Every floorplan, pin, grid and clock script takes the partition's
outline from the design, and only the core size, the LEF and pin references
and the floorplan check's outline targets name it.

Partitions route on Metal1 to Metal5 and offer Metal5 supply straps. The top
routes up to TopMetal1, with its grid on TopMetal2 (horizontal) over
TopMetal1 (vertical), and Metal5 stripes across the SRAMs' Metal4 supply pins.
East-west buses of the band run in the logic strip and on Metal5 over the
SRAMs. TopMetal1 over the SRAMs carries the sample inputs south.

Clock budgets at the slow corner, pin to sink, for all three synchronous
clocks, the same in both speed grades:

===========================  =========
Segment                      Budget
===========================  =========
top trunk to the site        3.0 ns
site clock gate              0.3 ns
partition tree               1.5 ns
margin                       0.3 ns
total, limit 5.1 ns          5.1 ns
===========================  =========

The partition's trees came to 1.64 ns, 0.14 ns over their share, which the
margin absorbs.

The flow places the trunk by script on Metal4 and Metal5, with repeaters
600 um apart, from the west pin to a split halfway between the west site and
site 3, and from there east and west to the five sites. Repeaters 400 um apart
would cost about 0.4 ns a path. Every divided clock is cut from the same leaf
as ``clk_smp`` at its site, so the skew between master and divided clock at a
crossing register is the mismatch of two gates and their short trees, well
within the 0.8 ns target. Release 3.0's longer band moves the split and the
far end of the trunk east, and its insertion is given in its release record.

The static IR-drop limit of 3% is shared out as 1.5% to the top and 1.5% to
each partition, since their drops add.

Releases 3.1 to 3.3
-------------------

Release 3.1 added the error power monitor (section "Error power monitor") as
an ECO in all layers on release 3.0's routed top, and kept 3.0's partition.
Its patches (eco/), change netlist (``scripts/eco_change``), layout stages
(flow/eco/), make targets (mk/eco.mk) and sign-off configuration
``demod_eco31`` stay in this tree outside the build, and run at commit
``bb60341`` (run record "Error power monitor ECO").

Release 3.2 holds the monitor in its RTL with the mends of the frame
synchronizer's miss count and of the sites' epochs, and builds both levels
from the sources on release 3.0's floorplan, outlines and pins, with the
configurations ``carrier_taps8`` and ``demod_taps8``. Release 3.3 is 3.2 with
every history read of an update judged against the epoch of the update's
block (section "Sites"), built the same way. Its partition RTL is that of 3.2.

Timing budgets
--------------

Speed grades
~~~~~~~~~~~~

Release 1.1 runs ``clk_smp`` at 133 MHz and is the mission's design. Release
2.0 is a 150 MHz grade of the same design, with the same function, register
map and ``ID``, the same outlines and the same pins, so that it can replace
1.1 in place. Its sign-off configurations are ``carrier150`` and ``demod150``.
Release 2.1 is the 150 MHz grade with its power recovered (section "Clock
gating"), on the same budgets, with the configurations ``carrier150lp`` and
``demod150lp``. Release 3.0 is release 2.1 at ``EQ_TAPS = 8``, on the same
clocks and budgets in larger outlines, with the configurations
``carrier_taps8`` and ``demod_taps8``. Its update is in use 42 ``clk_adp``
cycles (1.12 us) after the last sample of its block. Release 3.1 is release
3.0 with the error power monitor. Release 3.2 is 3.1 with two function
faults mended, and release 3.3 is 3.2 with one more, all on the same clocks
and budgets (section "Releases 3.1 to 3.3").

The clocks of the two grades, and the figures that follow from them, are:

========================================  ======================  ============================
Figure                                    133 MHz, release 1.1    150 MHz, releases 2.0 to 3.0
========================================  ======================  ============================
``clk_smp`` period                        7.518 ns                6.666 ns
``clk_sym`` period, 2 ``clk_smp``         15.036 ns               13.332 ns
``clk_adp`` period, 4 ``clk_smp``         30.072 ns               26.664 ns
setup uncertainty, 3% of each period      0.226, 0.452, 0.903 ns  0.200, 0.400, 0.800 ns
symbol rate per carrier                   66.5 Msymbol/s          75 Msymbol/s
LLR bits, four carriers at 32-APSK        1,330 Mb/s              1,500 Mb/s
carrier loop, 6 ``clk_sym``               90.2 ns                 80.0 ns
update in use, at most 84 ``clk_adp``     2.53 us                 2.24 us
========================================  ======================  ============================

Hold uncertainty is 50 ps on all clocks. ``clk_cfg`` runs at 50 ns with
1.5 ns of setup uncertainty, and the scan shift clock at 40 ns with 1.2 ns,
in both grades. The clock budgets, IR-drop shares and floorplan of section
"Floorplan and clocking" hold for both grades, and both are timed at the slow
and fast corners with 5% OCV. The testbench measures the LLR rate at the
grade's period, which sign-off passes to it as ``+period_ns``.

Synchronous crossings
~~~~~~~~~~~~~~~~~~~~~

The three synchronous clocks rise together on every fourth ``clk_smp`` edge,
and the timer checks each path against the nearest capture edge after its
launch. The window of a path is therefore set by its pair of clocks, not by
the slower one. The capture clock's setup uncertainty comes off the window,
and the rest must cover the path, the setup time and the skew between the
two registers.

======================================================  ===========  ================  ================
Launch to capture                                       Window       133 MHz (ns)      150 MHz (ns)
======================================================  ===========  ================  ================
``clk_smp``, ``clk_sym`` or ``clk_adp`` to ``clk_smp``  1 clk_smp    7.518 - 0.226     6.666 - 0.200
                                                                     = 7.292           = 6.466
``clk_smp`` to ``clk_sym``                              1 clk_smp    7.518 - 0.452     6.666 - 0.400
                                                                     = 7.066           = 6.266
``clk_smp`` to ``clk_adp``                              1 clk_smp    7.518 - 0.903     6.666 - 0.800
                                                                     = 6.615           = 5.866
symbol handover, ``sym_cdc`` pair to ``clk_sym``        2 clk_smp    15.036 - 0.452    13.332 - 0.400
                                                                     = 14.584          = 12.932
``clk_sym`` or ``clk_adp`` to ``clk_sym``               2 clk_smp    15.036 - 0.452    13.332 - 0.400
                                                                     = 14.584          = 12.932
``clk_sym`` to ``clk_adp``                              2 clk_smp    15.036 - 0.903    13.332 - 0.800
                                                                     = 14.133          = 12.532
``clk_adp`` to ``clk_adp``                              4 clk_smp    30.072 - 0.903    26.664 - 0.800
                                                                     = 29.169          = 25.864
scan hop from a lockup latch into a partition           1/2 clk_smp  3.759             3.333
======================================================  ===========  ================  ================

The crossing from ``clk_smp`` to ``clk_sym`` is one ``clk_smp`` period
because a ``clk_smp`` register can launch in the cycle just before a
``clk_sym`` edge. The symbol handover is the only exception among the
synchronous clocks. Its held pair is offered for two ``clk_smp`` cycles from
one cycle after it is loaded (section "Symbol handover"), so the partition's
constraints give these paths a multicycle path of two ``clk_smp`` cycles,
counted at the launch clock. The unit's assertion checks the offer window in
each simulation.

A lockup latch behind a partition's scan output is on ``clk_smp`` and opens
for its low phase. The scan flop after it captures on the next rising edge,
half a period after the latch opens. The hop is a timed path in the
functional mode, since the scan data input keeps its setup check with
``scan_en`` low. The capture clock's uncertainty comes off the half period as
above. In release 1.1 each partition chain started on a ``clk_sym`` flop,
whose scan input had a delay cell of about 1.4 ns for hold, and the latch sat
at the previous partition. In release 2.0 each partition chain starts on the
``clk_smp`` flop nearest its scan input, and the top puts each latch that
feeds a partition beside that partition's scan input, on its site's clock.
The half period of 3.333 ns then holds only a short wire and no delay cell.

Ports
~~~~~

The top's port budgets are absolute, since the front end's and decoders'
delays do not scale with the block's clock. They are the same in both grades,
so the share left inside the block shrinks with the period. Each share below
is the period less the budget outside and the setup uncertainty of the
capture clock.

==========================  ===========  ==========  =====================  =====================
Ports                       Clock        Outside     Inside, 133 MHz        Inside, 150 MHz
==========================  ===========  ==========  =====================  =====================
``smpK_*`` in               clk_smp      3.4 ns      7.518 - 3.4 - 0.226    6.666 - 3.4 - 0.200
                                                     = 3.892 ns             = 3.066 ns
``llrK_*`` out              clk_sym      6.0 ns      15.036 - 6.0 - 0.452   13.332 - 6.0 - 0.400
                                                     = 8.584 ns             = 6.932 ns
``cfg_*`` in and out        clk_cfg      25 ns       50 - 25 - 1.5          50 - 25 - 1.5
                                                     = 23.5 ns              = 23.5 ns
``scan_in``, ``scan_out``   clk_smp      1/2 period  3.759 - 0.226          3.333 - 0.200
                                                     = 3.533 ns             = 3.133 ns
==========================  ===========  ==========  =====================  =====================

The sample, register and scan budgets count from the mean arrival of their
clock at the block's registers. The LLR budget counts from ``llr_clk`` at its
pin, so the LLR share runs from that edge to the data at the pins. The scan
ports carry no traffic in the functional mode, but are timed all the same.
``rst_n`` must reach its synchronizers within one ``clk_smp`` period (7.518
or 6.666 ns, 40 ns in the shift mode), without a hold check. In the shift
mode every port has half the 40 ns period outside, in both grades.

Every partition port is registered on both sides of the boundary. The
partition's constraints give each port half its clock's period outside, for
the top's side, so these budgets shrink with the period:

======================  ==============  ====================  ====================
Partition ports         Half period     Inside, 133 MHz       Inside, 150 MHz
======================  ==============  ====================  ====================
on ``clk_smp``          3.759, 3.333    3.759 - 0.226         3.333 - 0.200
                                        = 3.533 ns            = 3.133 ns
on ``clk_sym``          7.518, 6.666    7.518 - 0.452         6.666 - 0.400
                                        = 7.066 ns            = 6.266 ns
======================  ==============  ====================  ====================

The top's path from or to a partition pin has the other half, less the same
uncertainty. In the shift mode each side has 20 ns.

Crossings with ``clk_cfg``
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every path between ``clk_cfg`` and a synchronous clock ends at a synchronizer
or at data that a synchronized handshake holds. The constraints bound each
such path, in both directions and without clock latency, by the period of the
synchronous clock, the shorter of the two, and leave out its hold check. The
bounds follow the grade:

==============================  ===============  ===============
Crossing                        133 MHz          150 MHz
==============================  ===============  ===============
``clk_cfg`` and ``clk_smp``     7.518 ns         6.666 ns
``clk_cfg`` and ``clk_sym``     15.036 ns        13.332 ns
``clk_cfg`` and ``clk_adp``     30.072 ns        26.664 ns
==============================  ===============  ===============

The register port crosses only with ``clk_smp`` and ``clk_adp``, so the bound
with ``clk_sym`` has no paths.
