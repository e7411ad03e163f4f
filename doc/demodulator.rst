..
   ===========================================================================
   demodulator.rst  Protection demodulator arithmetic and pipeline
   ===========================================================================

Rubythroat-BSC Demodulator Specification
########################################

1. Design
*********

The protection demodulator ``protection_demod`` turns the protection
converter's samples into soft symbols on ``clk_pb``. It holds the front end
(``front_end``), the elastic buffer (``elastic_buffer``), the equalizer
(``equalizer``), carrier recovery (``carrier_recovery``) and the seed loader
(``seed_loader``). Samples enter at two per symbol. The front end applies the
AGC gain, interpolates with a cubic Farrow filter steered by a Gardner timing
loop, and gives two interpolants per symbol, a midpoint and an on-time
interpolant. The equalizer is a T/2-spaced complex FIR filter of ``EQ_TAPS``
taps with a delayed LMS update on every symbol. Carrier recovery removes the
carrier phase with a second-order decision-directed loop and gives the soft
symbol, the slicer's error for the equalizer, and the carrier lock flag. The
loop acquires on the outer points of the constellation before it turns to
decision-directed tracking.

The signal is carried at half the soft-symbol scale from the AGC output to
the equalizer output, and the derotator doubles it. Ahead of the derotator
the constellation stands at the carrier phase, and a square constellation
turned by 45 degrees puts its corner points on an axis at the square root of
two times the outer point. That is 2,534 at 64-QAM and 2,715 at 256-QAM on
the soft-symbol scale, beyond the 12-bit range, and 1,267 and 1,358 at half
scale, which leaves room for the overshoot of the pulse between symbols.

The ports of ``protection_demod`` are listed below. Every input is registered
before it is used and every output comes from a register.

=====================  ===  =====  ==================================================
Port                   Dir  Width  Function
=====================  ===  =====  ==================================================
``clk``                in   1      clk_pb after its clock controller
``rst_n``              in   1      clk_pb domain reset, released synchronously
``scan_en``            in   1      test enable of the clock gates
``core_in_reset``      in   1      clk_core in reset, as clk_pb sees it
``sample_data``        in   24     protection sample, I in 23:12, Q in 11:0
``sample_valid``       in   1      sample valid
``settings_valid``     in   1      the settings have arrived since the reset
``pb_enable``          in   1      CONTROL.PB_ENABLE
``mod_order``          in   2      CONTROL.MOD_ORDER
``track_en``           in   1      CONTROL.TRACK_EN
``loop_gains``         in   24     LOOP_GAINS[23:0]
``agc_target``         in   12     AGC_TARGET[11:0]
``seed_word``          in   34     head of the seed FIFO
``seed_valid``         in   1      the seed FIFO is not empty
``seed_read``          out  1      pops the head of the seed FIFO
``symbol_word``        out  28     protection symbol FIFO word
``symbol_valid``       out  1      one symbol, no back-pressure
``carrier_lock``       out  1      carrier lock flag
``seeded``             out  1      a seed is loaded and may be reported (section 4.1)
``seed_tag``           out  2      tag of the last seed loaded
``agc_gain``           out  16     AGC gain (loop word 3)
``carrier_freq``       out  32     carrier frequency (loop word 2)
``timing_freq``        out  32     timing frequency (loop word 0)
=====================  ===  =====  ==================================================

The demodulator runs while ``settings_valid`` and ``pb_enable`` are both
high. While either is low, samples are ignored, no symbol is given, the work
in flight is discarded and every loop holds its state. An update of ``a``,
of ``P`` and ``F``, or of the taps that is already registered when the hold
begins still takes effect at the first edge of the hold. ``track_en`` low
stops the adaptation: the LMS update, the AGC and both loop filters take a
zero error, while the timing and carrier NCOs keep running at their current
frequencies. Each loop reads ``track_en`` at its own stage (section 6), so
a change reaches the loops in different cycles.

2. Arithmetic
*************

All numbers are two's complement unless marked unsigned. ``>>>`` is an
arithmetic right shift (rounding towards minus infinity), ``sat_n`` clamps
to the range of an n-bit signed number, and ``b = MOD_ORDER + 1`` is the
number of bits per axis. The arithmetic below is exact, so a model that
follows it matches the design bit for bit, apart from the timing of the
loops, which section 6 gives.

2.1 Input and AGC
=================

The sample is taken as ``sI = sample_data[23:12]`` and
``sQ = sample_data[11:0]``, 12 bits each. The AGC output is

``x = sat_12((s * g + 2^12) >>> 13)``

for each axis, where ``g`` is the AGC gain word, unsigned 16 bits. The output
is at half the soft-symbol scale (section 1), so 0x1000 gives unity gain from
the converter to the soft symbol. The gain is the top half of a 32-bit
unsigned accumulator ``G``. Once for every on-time interpolant ``v``
(section 2.2),

| ``level = |vI| + |vQ|``
| ``G = clamp(G + ((AGC_TARGET - level) * 2^16) >>> AGC_MU, 0, 2^32 - 1)``

where the difference is 14 bits. The AGC therefore holds the mean absolute
value of each axis of the on-time interpolants at AGC_TARGET on the
soft-symbol scale. The soft-symbol format puts the mean absolute value of
each axis at 1024 for every modulation order, so the reset target (0x400)
puts a unity channel on the format's points. Another target scales the
constellation by AGC_TARGET/1024 ahead of the equalizer, whose
decision-directed update then pulls it back onto the points.

``G`` holds while the carrier loop acquires (section 2.5), and the seed's
gain stands until the decisions are right. The level is taken ahead of the
derotator, where it depends on the carrier phase. At 256-QAM a turn of 45
degrees lowers it by 6 percent. An AGC that follows this while the
decisions are still wrong moves the outer 256-QAM points across their
decision boundaries, and the equalizer's decision-directed update cannot
bring them back. In the reference model, with the AGC running while
acquiring, 1 of 60 seeded 256-QAM acquisitions failed at a seed frequency
error of 1.5e-4 cycles per symbol and 19 of 60 at 3e-4, against none and 6
of 60 with the hold (section 4.2).

2.2 Interpolator and timing loop
================================

The interpolator keeps a window of the last four AGC outputs, ``p0`` (oldest)
to ``p3``, and interpolates between ``p1`` and ``p2`` at a fraction ``mu``.
It is the cubic convolution interpolator (Catmull-Rom) in Farrow form, with
coefficients scaled by two:

| ``c0 = 2*p1``
| ``c1 = p2 - p0``
| ``c2 = 2*p0 - 5*p1 + 4*p2 - p3``
| ``c3 = -p0 + 3*p1 - 3*p2 + p3``

``M`` is ``mu`` truncated to 12 bits (unsigned, ``mu[31:20]``). The filter is
evaluated by Horner's rule in 17-bit registers:

| ``h2 = ((c3 * M) >>> 12) + c2``
| ``h1 = ((h2 * M) >>> 12) + c1``
| ``h0 = ((h1 * M) >>> 12) + c0``
| ``v = sat_12((h0 + 1) >>> 1)``

The timing NCO holds ``a``, the position of the next interpolant measured in
samples from ``p1``, as a signed number with 32 fraction bits. ``W`` is the
timing frequency word (unsigned, 30 fraction bits) and ``w = 4*W`` the same
step with 32 fraction bits. In every cycle, with ``t`` the pending timing
correction (zero when none is ready), the NCO does the following. ``a``
has six whole bits and wraps outside -32 to 32 samples. Only gains far from
their reset values reach that range, such as TIMING_KP = 0 with ``W`` at
its floor.

* With no new sample it sets ``a = a + t``.
* With a new sample it forms ``a0 = a + t - 1``. If ``a0 < 1`` an interpolant
  is made at ``mu = max(a0, 0)`` and ``a1 = a0 + w`` is formed. If also
  ``a1 < 1`` a second interpolant is made in the same cycle at
  ``mu = max(a1, 0)`` and ``a = a1 + w``. Otherwise ``a`` takes the last value
  formed.

The interpolants are labelled in turn from the restart, the first being a
midpoint and the second on-time, and the interpolants that a hold discards
are counted too. A hold keeps the window, ``a`` and the equalizer line, so
the first interpolants after a hold use the samples from before it.

At each on-time interpolant ``v[n]``, with the previous on-time interpolant
``v[n-1]`` and the midpoint ``u`` between them, the Gardner detector gives

| ``eg = (v[n-1].I - v[n].I) * u.I + (v[n-1].Q - v[n].Q) * u.Q``
| ``et = sat_16(eg >>> 8)``

and the loop filter updates

| ``t = clamp((et * 2^21) >>> TIMING_KP, -2^32, 2^32)``
| ``W = clamp(W + (et * 2^17) >>> TIMING_KI, 0x20000000, 0xFFFFFFFF)``

The detector needs a previous on-time interpolant, so the first on-time
interpolant after a restart or a hold gives no update. A late sampling phase
gives a negative ``et``, which moves the next interpolant earlier. For a
signal whose samples change linearly between symbol points, one transition
of one axis between the points -A and +A of the soft-symbol scale at a timing
offset of ``tau`` samples gives ``et = A^2 * tau / 512``, and at A = 1024 the
correction per transition is ``tau * 2^-TIMING_KP`` samples.

2.3 Equalizer filter
====================

The equalizer keeps a line of interpolants ``r[0]`` (newest) onwards. Every
symbol it takes enters as a pair: ``r[0]`` becomes the on-time interpolant,
``r[1]`` the midpoint before it, and every other entry moves two places.
With ``N = EQ_TAPS`` taps ``w[k]`` (tap 0 multiplies ``r[0]``), a tap is 16
bits with 1.0 at 0x4000, and the product takes its top 12 bits,
``v[k] = w[k] >>> 4`` (1.0 at 0x400). The output of each symbol is

| ``yI = sat_12((sum(v[k].I * r[k].I - v[k].Q * r[k].Q) + 2^9) >>> 10)``
| ``yQ = sat_12((sum(v[k].I * r[k].Q + v[k].Q * r[k].I) + 2^9) >>> 10)``

over k = 0 to N-1, at half the soft-symbol scale like its input. The
truncated bits add noise about 56 dB below the signal at 16 taps, well clear
of what 256-QAM needs, and they save a quarter of the multiplier array. The update keeps all 16 bits and more (section
2.4), so small steps still accumulate. The unity filter has
``w[N/2] = 0x4000`` and every other tap zero, and then ``y`` is the on-time
interpolant ``N/4`` symbols back. The line is cleared at a restart.

One tap's sum reaches +2^23 when ``vI``, ``vQ``, ``rI`` and ``rQ`` are all
-2,048. The design therefore holds the sum of two taps in 26 bits, the sum
of four such pairs in 30 bits and the total in 32 bits, so no sum wraps at
any tap value.

2.4 Equalizer update
====================

The slicer error of symbol ``n`` (section 2.5) is scaled, rotated back by the
phasor that derotated that symbol, and quantized:

| ``e8 = sat_8((d - z + 2^(4-b)) >>> (5-b))``, for each axis
| ``erI = (e8I * C - e8Q * S + 2^11) >>> 12``
| ``erQ = (e8Q * C + e8I * S + 2^11) >>> 12``
| ``q = 0`` where ``|er| < 2``, else ``sign(er) * 2^min(3, floor(log2 |er|) - 1)``

so that a decision boundary lies at ``|e8| = 32`` for every order, and each
axis of ``q`` is 0, 1, 2, 4 or 8 with a sign. The update is applied when the
equalizer takes symbol ``n + D``, with the fixed delay ``D = 12`` symbols
(section 3). It uses the line as it stood when symbol ``n`` was filtered,
with each entry scaled as ``s = (r * 2^8) >>> LMS_MU``. Every tap is the top
16 bits of a 24-bit accumulator, and

| ``accI[k] = sat_24(accI[k] + qI * s[k].I + qQ * s[k].Q)``
| ``accQ[k] = sat_24(accQ[k] + qQ * s[k].I - qI * s[k].Q)``

which is ``w += mu * e * conj(r)`` with a quantized error. Because ``q`` is a
signed power of two, these products are shifts. The two products of each
tap are summed and registered in the cycle in which the equalizer takes
symbol ``n + D``, and added into the accumulators in the next cycle. Symbol
``m`` is therefore filtered with the taps that hold the errors of symbols up
to ``m - D - 1``. No update is made while
``track_en`` is low or LMS_MU is 15, nor for the first ``D`` symbols after a
restart or a hold. An entry is scaled as it enters the update section of the
line, so a change of LMS_MU is exact from the ``D + N/2``-th symbol after it.

At LMS_MU 0 an entry of -2,048 is scaled to -2^19, and with ``qI = qQ = -8``
the step ``qI * sI + qQ * sQ`` is +2^23. The step is therefore held in 25
bits and its sum with the accumulator in 26 bits ahead of ``sat_24``.

2.5 Carrier recovery
====================

The NCO phase ``P`` is 32 bits in units of ``2^-32`` turn. The sine table has
256 entries over a quarter turn,

``T[i] = floor(4095 * sin((2i + 1) * pi / 1024) + 0.5)``, for i = 0 to 255,

and ``P`` is read with ``i = P[29:22]`` and the quadrant ``P[31:30]``. The
phasor ``(C, S)`` is the cosine and sine at the centre of the bin, as listed
below.

========  =============  =============
P[31:30]  C              S
========  =============  =============
0         T[255-i]       T[i]
1         -T[i]          T[255-i]
2         -T[255-i]      -T[i]
3         T[i]           -T[255-i]
========  =============  =============

The derotator multiplies by ``exp(-j*phi)`` and by two, which returns the
signal to the soft-symbol scale:

| ``zI = sat_12((yI * C + yQ * S + 2^10) >>> 11)``
| ``zQ = sat_12((yQ * C - yI * S + 2^10) >>> 11)``

The slicer takes the top ``b`` bits of each axis, ``t = z >>> (12-b)``, and
gives the decision ``d = t * 2^(12-b) + 2^(11-b)``, the nearest point of the
soft-symbol format, and its odd index ``m = 2t + 1``. The phase detector
and the symbol error metric are

| ``ep = sat_16((zQ * mI - zI * mQ) >>> (b-1))``
| ``err = min(127, (|dI - zI| + |dQ - zQ|) >>> (5-b))``

The shift by ``b - 1`` keeps the detector gain near the figures below, in
units of ``ep`` per radian of phase error, averaged over the constellation.

=========  ==============
MOD_ORDER  Detector gain
=========  ==============
0          2048
1          2560
2          2688
3          2720
=========  ==============

Once for every symbol at the phase detector (``ep`` taken as zero while
``track_en`` is low), the loop filter and the NCO update together:

| ``F = sat_32(F + (ep * 2^16) >>> CARRIER_KI)``
| ``P = P + F + (ep * 2^16) >>> CARRIER_KP``, modulo 2^32

where the phase update uses ``F`` from before the same update. At the reset
gains (4 and 10) and 16-QAM, the proportional gain is 0.0153 and the
integral gain 2.4e-4 per symbol, which gives a natural frequency of 0.0155
rad per symbol (138 kHz at 56 MBd) and a damping factor of 0.49.

The loop acquires while the lock average ``A`` (section 4.2) is at or above
24 x 64, the level at which ``carrier_lock`` falls. A decision-directed
detector has false lock points from 16-QAM up, because a constellation
turned by more than a few degrees puts many points into wrong decision
cells. The mean of that detector first changes sign 19, 11 and 5 degrees
away from lock at 16-, 64- and 256-QAM, against the 45 degrees that an
arbitrary carrier phase needs. While acquiring, the detector therefore
takes the QPSK decision of each axis, ``m = +1`` for ``z >= 0`` and
``m = -1`` otherwise, and counts only the outer points:

| ``ea = zQ * mI - zI * mQ`` for an outer point, and 0 for any other point
| ``ep = sat_16(ea * 2^(b-1))``
| ``F = sat_32(F + (sat_9(ea) * 2^16) >>> CARRIER_KI)``, from 16-QAM up

while at QPSK ``F`` holds its value. ``ea`` is zero while ``track_en`` is
low. The slicer of a symbol uses the acquisition flag as the lock detector
left it after the symbols that the equalizer took three cycles or more
before it, and the same flag chooses the input of ``F`` for that symbol.
A symbol is an outer point when ``uI^2 + uQ^2 >= L``, where ``u`` is bits
10:4 of ``y`` for each axis, inverted when ``y`` is negative, and ``L`` is
listed below. The radius is taken from ``y``, ahead of the derotator,
because there it does not depend on the carrier phase and half scale keeps
``y`` clear of saturation.

=========  ====================================  =====
MOD_ORDER  Outer points                          ``L``
=========  ====================================  =====
0          every point                           0
1          the corners                           3510
2          the corners and the (7, 5) ring       4200
3          the (15, 15), (15, 13), (15, 11) and  5148
           (13, 13) rings
=========  ====================================  =====

The mean of this detector has the sign of the phase error over the whole
range of plus and minus 45 degrees at every order, with the AGC's change of
level with the carrier phase included. At 16-QAM only the corners may count,
since the (3, 1) ring turns the mean negative near 20 degrees. The factor
``2^(b-1)`` makes up for the smaller share of points that count.

The frequency integrator runs while acquiring because the seed's carrier
frequency can be in error. With ``F`` held, the acquiring loop is of first
order, and a seed error of ``df`` cycles per symbol leaves a static phase
error of ``2 pi df / K``, where ``K`` is the loop gain per symbol at the
reset CARRIER_KP. The figures for a seed error of 1.5e-4 cycles per symbol
are listed below, with the shift of the corner point against half the
decision spacing.

=========  ========  ============  =============  ============
MOD_ORDER  ``K``     Phase error   Corner moved   Half spacing
=========  ========  ============  =============  ============
0          0.0123    4.4 degrees   111            1024
1          0.0092    5.9 degrees   222            512
2          0.0146    3.7 degrees   164            256
3          0.0157    3.4 degrees   163            128
=========  ========  ============  =============  ============

At 256-QAM the corner points then fall into the next decision cells, ``A``
stays near its level without lock, and the loop does not leave
acquisition. At 16- and 64-QAM a seed error of 3e-4 keeps ``A`` up in the
same way. With ``F`` held, 51 of 60 seeded 256-QAM acquisitions locked in
the reference model at 1.5e-4 cycles per symbol, and 29 and 19 of 60 at
16- and 64-QAM at 3e-4, against the figures of section 4.2.
``F`` takes ``ea`` without the factor ``2^(b-1)`` and limited to 9 bits,
because single outer points give large steps of ``ep`` and the pull-in
from up to 45 degrees gives large values of one sign, and either would walk
``F`` away from the seed. The phase error that a seed error of 1.5e-4 leaves
gives values of ``ea`` within the limit of 255, which is 3.8 degrees at the
256-QAM corner. At QPSK ``F`` still holds, since the static error there is
far inside the decision cells and the first-order loop locks sooner.

The soft symbol is ``z``, with I in bits 23:12 and Q in 11:0. The format
carries no further scaling, since the AGC and the equalizer set the level.

2.6 Loop gains
==============

Each LOOP_GAINS field is a right shift. The value 15 turns its term off. The
fields are applied as listed below.

===========  ==================================  =====
Field        Term                                Reset
===========  ==================================  =====
TIMING_KP    timing correction ``t``             6
TIMING_KI    timing frequency ``W``              12
CARRIER_KP   carrier phase ``P``                 4
CARRIER_KI   carrier frequency ``F``             10
LMS_MU       tap update                          10
AGC_MU       AGC accumulator ``G``               8
===========  ==================================  =====

3. Rate and the elastic buffer
******************************

The front end takes one sample a cycle and gives at most two interpolants a
cycle. At the nominal timing frequency (1.0) it gives one interpolant per
sample. When clk_pb is 50 ppm slow against the symbol rate it gives
1.00005 per sample, so now and then two in one cycle.

The elastic buffer joins each midpoint with the on-time interpolant after
it, and stores such symbol pairs in four entries, eight interpolants in
all. An on-time interpolant without its midpoint (after a restart or a
hold) is dropped.

The equalizer takes a pair in a cycle when the buffer holds one and it took
none in the cycle before, or when the buffer holds more than two pairs
(above half full). At the nominal rate symbols are therefore two cycles
apart, which keeps the carrier loop's delay at three symbols. When the
interpolants come faster, the buffer fills past half and the equalizer takes
a symbol in each cycle until it has caught up. The equalizer can take a
symbol every cycle indefinitely, twice the nominal rate. Carrier recovery
and the protection symbol FIFO accept symbols on consecutive cycles.

The buffer never holds more than three pairs, whatever the pattern of
clk_pb edges and ``sample_valid``, because a cycle completes at most one
pair and a buffer of three pairs gives one in the same cycle. A pair is
therefore never lost, the count of stored pairs is two bits wide, and the
buffer keeps no overflow count. The register map keeps the address of the
former count reserved (interface specification, section 3).

The equalizer finishes a symbol in every cycle because no multiplier is
shared. The filter has 4N real 12 x 12 products (64 at 16 taps), each split
over two pipeline stages as three 12 x 4 products that the next stage adds.
The update multiplies by a signed power of two, so its 4N products are
shifts, and its two stages accept a new error in every cycle. A structure
that shared each multiplier between two taps would give exactly one symbol
in two cycles and no margin for the 100 ppm that the rate needs.

The update delay ``D`` is counted in symbols, not cycles. The error of each
symbol enters an error FIFO of ``D`` entries when carrier recovery has
formed it, and the equalizer pops one error each time it takes a symbol,
from symbol ``D`` onwards, counting the first symbol after a restart or a
hold as symbol 0. Errors are popped and dropped while no update is made,
and an error that reaches the FIFO in the first cycle of a hold is lost.
The error of symbol ``n`` can be used 12 cycles after the equalizer took it
(section 6), and symbol ``n + D`` is taken at least ``D`` cycles after
symbol ``n``, so the error is always there when it is needed. The line
keeps ``2(D - 1) + N`` entries so that the vector of symbol ``n`` is still
held when it is used.

4. Seeding and lock
*******************

4.1 Seed
========

The seed loader reads the seed FIFO one word every two cycles. It expects a
header (kind 0), ``EQ_TAPS`` tap words (kind 1, tap 0 first), loop words 0
to 2 (kind 2, in order) and loop word 3 (kind 3, last). The header's seed
tag (bits 4:3) is kept, and its channel is not used. The actions are listed
below.

=======================================  ===========================================
Event                                    Action
=======================================  ===========================================
header, in any state                     ``seeded`` and ``carrier_lock`` low, the
                                         lock detector restarts, a new seed begins
``core_in_reset`` high                   ``seeded`` low, the seed in progress is
                                         dropped, and words are ignored
tap and loop words in the expected       stored in the seed buffer; the running
order                                    demodulator is not changed
last word that ends a complete seed      restart, ``seeded`` high, ``seed_tag``
                                         takes the header's tag
a word of another kind or count          the seed is dropped, and words are ignored
                                         until the next header
=======================================  ===========================================

A clk_core reset clears the seed tag in the shadow state manager, so a tag
loaded before it would match a later seed that has not arrived
(specification, section 3.5). ``seeded`` is therefore low from the first
cycle in which ``core_in_reset`` is high until the next complete seed is
loaded, and that seed begins with a header because the seed FIFO's reader
discards the words in flight. The running demodulator and its loops are not
changed, and a seed that completes in the first cycle of the reset still
restarts them but is not reported.

Because ``A`` restarts at a header, the carrier loop acquires from the
header on, until the lock detector finds ``A`` below 24 x 64 again. This
also holds after a header whose seed is then dropped.

At the restart the taps take the seed's tap words, ``W`` takes loop word 0
(raised to 0x20000000 if it is below), ``a`` takes ``4 + mu`` with ``mu``
from loop word 1, ``F`` takes loop word 2,
``G`` takes loop word 3 bits 15:0 as its top half, and ``P`` is zero. The
interpolator window, the equalizer line, the elastic buffer, the error FIFO,
the detector history and every pipeline are cleared. The first interpolant
after the restart is a midpoint.

The first sample counted after the restart is the first one taken at a
rising edge after ``seeded`` has risen, and it is sample 0. With ``mu = 0``
and ``W = 1.0`` the interpolants fall on samples 1, 2, 3 and so on, and the
on-time interpolants on the even samples from 2. A source with exact timing
therefore places symbol points on the even samples, counted from sample 0.

4.2 Carrier lock
================

The lock detector averages the symbol error metric ``err`` of section 2.5 in
a 13-bit register, ``A = A + err - (A >>> 6)``, so that ``A/64`` is the mean
over about 64 symbols. ``A`` starts at 127 x 64 after a reset, a header and a
restart. The thresholds are listed below.

=====================================  ==============================
Condition                              Result
=====================================  ==============================
``A < 16 x 64`` for 256 symbols        ``carrier_lock`` rises
in a row
``A >= 24 x 64``                       ``carrier_lock`` falls
=====================================  ==============================

The lock bit of a symbol's ``symbol_word`` is ``carrier_lock`` after the
symbols taken two cycles or more before it, not after the symbol itself.

A clean signal locks about 400 symbols after the loop has settled. From an
arbitrary carrier phase, 64-QAM and 256-QAM lock 400 to 950 symbols after
the restart in the unit testbench, with an exact seed and with a seed
frequency error of 1.5e-4 cycles per symbol.

Seeded acquisition was also run in the reference model, 60 trials (random
seeds 1 to 60) for each order and seed frequency error, at 16 taps with
LOOP_GAINS and AGC_TARGET at reset. Each trial has raised-cosine pulses of
roll-off 0.5, its own carrier phase, a carrier frequency of up to 3e-4
cycles per symbol, clk_pb 10 ppm off, the symbols half a sample off the
seed's timing phase, and Gaussian noise of 37.5, 18.75, 10 and 5 units on
each axis from QPSK to 256-QAM. The seed holds unity taps, the carrier
frequency plus the seed error, and the AGC gain at which the loop settles.
The trials that locked and held lock, and the median symbol of lock after
the restart, are listed below.

=========  ==============  ==============  ==============
MOD_ORDER  Exact seed      Error 1.5e-4    Error 3e-4
=========  ==============  ==============  ==============
0          60, at 486      60, at 489      60, at 532
1          60, at 547      60, at 566      60, at 626
2          60, at 622      60, at 661      60, at 858
3          60, at 871      60, at 1082     54, at 1644
=========  ==============  ==============  ==============

The 256-QAM figures hold for these trials only and are not reached with
other pulses. With raised-cosine pulses of roll-off 0.3, about three trials
in four lock at a seed error of 1.5e-4 cycles per symbol, and the others
stay in acquisition. Other draws at roll-off 0.5 do not all lock either.

At 256-QAM the seed's AGC gain matters as much as its frequency. A gain 3.5
percent low, which is the interpolator's loss at a timing phase of half a
sample, left 56 and 53 of 60 trials locked with an exact seed and at 1.5e-4
cycles per symbol, because the equalizer cannot raise a gain once the outer
points have crossed their decision boundaries.

The metric is normalized to the decision spacing, so a decision cell is 128
units wide on each axis at every order. An unlocked signal spreads its
symbols evenly over the cells, which gives a mean ``err`` of 64 (32 on each
axis) at every order. Unlocked 16-, 64- and 256-QAM signals in the unit
testbench give a mean ``A`` of 58 x 64 to 65 x 64, never below 53 x 64, well
above the level at which lock falls. Gaussian noise of ``sigma`` units on
each axis gives a mean ``err`` of ``1.6 sigma``, so the lock level
corresponds to ``sigma`` = 10 units and the drop level to ``sigma`` = 15
units. At the same signal power the spacing halves with each step of the
order, so the SNR that the metric needs rises by 6 to 7 dB for each step.
The SNR at which lock rises and falls is listed below, as the mean symbol
power over the noise power at the slicer. The reference model locks 64-QAM
at 30 dB with ``A`` near 14.6 x 64, as the table predicts.

=========  ==============  ==============
MOD_ORDER  Lock at SNR     Drop at SNR
=========  ==============  ==============
0          16.1 dB         12.6 dB
1          23.1 dB         19.6 dB
2          29.3 dB         25.8 dB
3          35.4 dB         31.9 dB
=========  ==============  ==============

5. Loop words
*************

The four loop words follow the taps in a snapshot record and in a seed.
The status outputs give the running values of three of them.

====  ==================  ==============================================  ===========
Word  Name                Format                                          Reset
====  ==================  ==============================================  ===========
0     timing frequency    ``W``, interpolant step in samples, unsigned    0x40000000
                          with 30 fraction bits (1.0 gives two
                          interpolants per symbol at two samples per
                          symbol), held between 0.5 and 4.0
1     timing phase        ``mu`` of the first interpolant after the       0x00000000
                          restart, unsigned 32-bit fraction of a sample
2     carrier frequency   ``F``, phase step per symbol in units of        0x00000000
                          ``2^-32`` turn, signed
3     AGC gain            bits 15:0 ``g``, unsigned, 1.0 at 0x1000, and   0x00001000
                          bits 31:16 ignored
====  ==================  ==============================================  ===========

The tap word has I in bits 31:16 and Q in bits 15:0. The reset taps are the
unity filter. ``timing_freq`` gives ``W``, ``carrier_freq`` gives ``F`` and
``agc_gain`` gives ``g``.

6. Pipeline and the carrier loop's stages
*****************************************

6.1 Pipeline
============

Every stage is one clk_pb cycle and is planned at 5.8 ns at the slow corner.
The stages from the sample pins to the symbol output are listed below, with
the cycle in which each register is loaded, counted from the edge that takes
the sample.

=====  ====================  ===================================================
Cycle  Stage                 Work
=====  ====================  ===================================================
0      input                 sample and valid registered
1      AGC product           ``s * g`` as two 12 x 8 half products
2      AGC output            sum, rounding and saturation
3      NCO                   window shift, ``a`` updated, ``mu`` of each interpolant
4      coefficients          ``c0`` to ``c3``
5, 6   Horner step 1         ``c3 * M`` half products, sum and ``+ c2``
7, 8   Horner step 2         ``h2 * M``, ``+ c1``
9, 10  Horner step 3         ``h1 * M``, ``+ c0``, rounding and saturation
11     pair                  midpoint held, pair written into the buffer
12     equalizer take        pair taken, line shifted, update products
13     filter product        ``v * r`` as three 12 x 4 part products; taps
                             updated
14     filter pair sums      the products of each pair of taps summed
15     filter group sums     pair sums added in groups of four
16     filter output         group sums added, rounded, saturated: ``y``
17     derotator product     half products of ``y * (C, S)``, squares of ``u``
18     derotator sum         sums, rounding, saturation: ``z``; outer point
19     slicer                decision, error, half products of the detector
20     phase detector        ``ep``, limited ``ea``, ``err`` and ``e8``;
                             ``symbol_word``
21     loop filter and NCO   ``F`` and ``P``; error rotation products; ``A``
                             and the acquisition flag
22     sine table            ``(C, S)``; rotated error quantized
23     error FIFO            error written
=====  ====================  ===================================================

The interpolant at a sample is made when the sample two places later has
been taken, because the window needs it. A symbol's ``symbol_word`` is
therefore loaded 22 cycles after its on-time sample was taken, plus the
``N/4`` symbols of the centre tap (8 cycles at 16 taps and the nominal
rate), plus any wait in the elastic buffer. The Gardner detector forms its
differences, products and ``et`` in cycles 11 to 13, and its correction and
``W`` in cycle 14, so the correction reaches the NCO five cycles after the
interpolant. The NCO's steps are registered from ``W``, so a ``W`` written
in cycle 14 is first used by the NCO in cycle 16, one cycle after the
correction. The AGC registers the level of an on-time interpolant and its
error in cycle 11 and updates ``G`` in cycle 12. The gain product of a
sample (cycle 1) uses ``G`` as it stands after the edge that takes the
sample, so the sample taken at the edge that writes ``G`` is the first to
use it. The interpolant gives no update when the acquisition flag, loaded in
cycle 21 of the symbols before it, is set in that cycle 11. The error of a
symbol taken in cycle 12 is in the FIFO for a take in cycle 24.

6.2 Carrier loop
================

The carrier loop runs from the derotator's input register back to the
derotator's phase input in six cycles, with one register in each stage as
listed below.

=====  ========================  ==========================================
Stage  Register                  Work in the stage
=====  ========================  ==========================================
1      derotator product         ``y * C`` and ``y * S`` as half products
2      derotator sum (``z``)     sums, rounding, saturation
3      slicer                    decision ``d``, index ``m`` or the QPSK
                                 decision, detector half products
4      phase detector (``ep``)   sum, shift by ``b - 1`` either way,
                                 saturation, outer points only while
                                 acquiring, and the 9-bit limit of ``ea``
                                 for ``F``
5      loop filter and NCO       shift by the gains, ``F`` and the
                                 three-input sum into ``P``
6      sine table (``C, S``)     table, quadrant and negation
=====  ========================  ==========================================

The gains are powers of two, so stage 5 is a shifter and a three-input adder
and updates ``F`` and ``P`` in one cycle. Stage 4 loads the input of ``F``
into a register of its own, ``ep`` while tracking and the limited ``ea``
while acquiring, so stage 5 does the same work in both modes. A symbol
entering the derotator is turned by the phasor of ``P`` as it stood at the
end of the cycle before. So the correction from a symbol reaches the symbols
that enter the derotator six cycles or more after it, which is three symbols
at the nominal rate. No register may be added to this loop.
