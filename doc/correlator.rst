Correlator
==========

The correlator acquires delay, Doppler and complex gain from the unique word
at the start of every burst. It has one channel for each lane and one
estimator that the channels share. The context manager arms a lane's channel
for the lane's next burst, the channel mixes the 8-bit composite copy down
to the burst's carrier, filters it to about the burst's band and correlates
it while the burst's first 32 symbols pass, and the estimator turns the
channel's sums into a tracked-state word (the specification, section
Contexts). The bit-exact model is ``model/qsic_model/correlator.py``, and its
``acquire`` function gives the 63-bit result of a burst from the composite and
the burst's carrier plan.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 26 6 68

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``
     - in
     - Core clock and the synchronized core reset.
   * - ``hold``
     - in
     - Core hold. No arm is taken, no channel is granted to the estimator
       and ``res_valid`` is low. Channels keep correlating, and results
       already in flight wait in the result queue.
   * - ``cmp_i8[7:0]``, ``cmp_q8[7:0]``
     - in
     - Bits 11:4 of the composite sample, one a cycle.
   * - ``cmp_index[19:0]``
     - in
     - Index of that sample.
   * - ``arm_valid``, ``arm_lane[2:0]``, ``arm_tag[3:0]``
     - in
     - Arm the lane's channel. The tag is returned with the result.
   * - ``arm_start[19:0]``, ``arm_step[22:0]``, ``arm_freq[19:0]``
     - in
     - Start index ``S``, timing step and carrier frequency of the burst,
       encoded as in the carrier plan.
   * - ``chan_busy[7:0]``
     - out
     - The channel is armed, correlating, waiting for the estimator or
       being estimated.
   * - ``chan_cancel[7:0]``
     - in
     - Drop the channel's burst.
   * - ``res_valid``, ``res_ready``
     - out, in
     - Result handshake. A result transfers in a cycle in which both are
       high.
   * - ``res_lane[2:0]``, ``res_tag[3:0]``
     - out
     - Lane and tag of the armed burst.
   * - ``res_data[62:0]``
     - out
     - Tracked state, context bits 126:64.

An arm is taken when ``arm_valid`` is high, ``hold`` is low, the lane's
channel is idle (``chan_busy`` low) and the start has not passed, that is when
bit 19 of ``arm_start - cmp_index`` is 0. An arm in the cycle whose
``cmp_index`` equals ``S`` is in time. Any other arm is ignored and gives no
result. The step must lie in the plan's range (4 to 24 samples per symbol),
which the context manager already checks, because the channel relies on
symbol centres at least four samples apart.

Unique word
-----------

The unique word is the first 32 symbols of every burst. It is a fixed QPSK
sequence of 8PSK indices (point ``exp(j * 2 * pi * i / 8)``), chosen for a
low aperiodic autocorrelation. Its largest sidelobe is 3.6 against a peak of
32, and those of its halves are 4.1 and 3.2 against 16.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Symbols
     - Indices
   * - 0 to 15
     - 3 3 5 5 1 3 7 5 3 3 3 1 1 7 1 1
   * - 16 to 31
     - 3 7 3 5 3 1 5 3 3 7 1 1 3 5 3 5

Every index is odd, so a symbol is ``exp(j * pi / 4) * j ** q`` with
``q = (i - 1) / 2``. The channel multiplies by ``(-j) ** q``, which is a swap
and sign change, and the estimator removes the common ``exp(-j * pi / 4)``
from the phase at the end.

Channel
-------

Samples are counted from the start, so sample ``m`` has index ``S + m``. The
carrier NCO holds bits 31:12 of the 32-bit phase. It is 0 at ``m = 0`` and
adds ``arm_freq`` every sample. Bits 19:13 of it (the phase's bits 31:25) name
one of 128 points, and the mixer rotates the sample by minus the middle of
that point's range. The point's upper two bits turn the sample by a quarter
(``(-j) ** quarter``, to 9 bits), and the lower five select ``c = C[f]`` and
``s = C[31 - f]`` from the table below. The mixed sample is

.. math::

   y_i = (x_i c + x_q s + 64) \gg 7, \qquad y_q = (x_q c - x_i s + 64) \gg 7

with arithmetic shifts. It is 9 bits signed, at 127/128 of the 8-bit scale.

.. list-table:: Mixer table, ``C[f] = round(127 * cos((f + 0.5) * pi / 64))``
   :header-rows: 1
   :widths: 20 80

   * - ``f``
     - ``C[f]``
   * - 0 to 15
     - 127 127 126 125 124 122 121 118 116 113 111 107 104 100 96 92
   * - 16 to 31
     - 88 83 78 73 68 63 57 51 46 40 34 28 22 16 9 3

The mixed samples then pass a low-pass pre-filter, so that other bursts on
air at other carriers add little to the correlation. Without it, every
carrier on the composite reaches the sums at full power, and a second burst
100 MHz away at 4 samples per symbol leaves about 5 dB of cancellation. The
filter is a boxcar of about one symbol, followed by the sum of two
neighbouring boxcar outputs. The boxcar's nulls fall on multiples of the
symbol rate, and the two-sample sum adds a null at half the sample rate,
where the nearest alias of a distant carrier falls at low rates.

The filter's length follows from the step through the rate code ``r``,
which is ``floor(2 * sps + 1/2)`` limited to 8 to 48:

.. math::

   r = 8 + \#\{\, n \in 9 \ldots 48 : step \le \lfloor 2^{26} / (2n - 1) \rfloor \,\}

The boxcar has ``N = r >> 1`` taps, which is ``floor(sps + 1/4)``, and
the result is brought back to 9 bits by ``shift = ceil(log2 N) + 1``. With
``y(m)`` the mixed sample ``m`` and ``y(m) = 0`` for ``m < 0``, the filter
gives

.. math::

   b(m) = \sum_{i = m - N + 1}^{m} y(i), \qquad
   z(m) = (b(m) + b(m - 1) + 2^{shift - 1}) \gg shift

with an arithmetic shift. Its weights are 1, 2, ..., 2, 1 over ``N + 1``
samples, so the window of ``z(m)`` is centred on ``m - N/2``. The table
gives the codes of the common rates.

.. list-table:: Pre-filter by rate
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Samples per symbol
     - 4
     - 5
     - 9.5
     - 17.3
     - 24
   * - ``r``
     - 8
     - 10
     - 19
     - 35
     - 48
   * - ``N``
     - 4
     - 5
     - 9
     - 17
     - 24
   * - ``shift``
     - 3
     - 4
     - 5
     - 6
     - 6

The boxcar is a running sum over a delay line of 24 mixed samples, with the
tap at ``N``. It restarts at ``m = 0`` and subtracts nothing for its first
``N`` samples, so samples from before the start never reach it, even when a
channel is armed again right after a cancel. Because ``|y| <= 254``, ``b``
fits 14 bits and ``z`` stays within 9 bits like the mixed sample, and the
sums below keep their widths.

The nominal centre of symbol ``k`` is the first sample at or after
``4 + k`` symbol times, which is

.. math::

   c_k = \lceil (4 + k) \cdot 2^{24} / step \rceil, \qquad
   T_k = c_k \cdot step - (4 + k) \cdot 2^{24}

where ``T_k`` is the timing accumulator's value there (``acc(S) = 0``, plus
``step`` a sample).

Hypothesis ``h`` (-4 to +4) adds ``z(c_k + h + lag)`` of every symbol, with
``lag = (N + 1) >> 1``, turned by ``(-j) ** q_k``, into its accumulator. Its
window is centred on ``c_k + h`` for an even ``N`` and on ``c_k + h + 1/2``
for an odd one, which the estimator takes back. In the hardware the timing
accumulator starts at ``4 * step`` but only ``lag + 2`` samples after the
start, which covers the filter's delay and its two registers, so a centre
is known before the first filtered sample that uses it. Each accumulator
keeps two sums:

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Sum
     - Width
     - Content
   * - ``A[h]``
     - 13 bits
     - Symbols 0 to 15. It is the accumulator's value copied when symbol 16
       is added.
   * - ``S[h]``
     - 14 bits
     - Symbols 0 to 31.
   * - ``R``
     - 20 bits
     - Sum of ``T_k >> 8`` over the 32 symbols.

Centres are at least four samples apart, so among the hypotheses -4 to -1,
and among +1 to +4, at most one is active in a cycle. The nine accumulators
therefore share three adders. The channel is done after hypothesis +4 of
symbol 31, whose window ends at sample ``c_31 + 4 + lag``, and it keeps its
sums until its result leaves the estimator.

Estimator
---------

The estimator takes a done channel in every second cycle, lowest lane first.
It works on the sums of one channel as follows. All shifts are arithmetic,
and angles are in 2\ :sup:`-16` turns, wrapped to 16 bits signed.

#. The metric of hypothesis ``h`` is ``M[h] = |Re S[h]| + |Im S[h]|``. The
   peak ``p`` is the hypothesis with the largest metric, the lowest on a tie.
#. The parabola uses hypotheses ``d`` apart, with ``d = 1`` for a step of
   2,796,203 and up (below 6 samples per symbol), ``d = 2`` for 1,677,722 and
   up (below 10) and ``d = 4`` otherwise. Its centre is ``p`` limited to
   ``-4 + d`` to ``4 - d``. With ``l``, ``n`` and ``r`` the metrics at
   ``centre - d``, ``centre`` and ``centre + d``, the spread is
   ``e = 2n - l - r`` and the rise ``u = |r - l|``. The quotient ``w`` is 0
   when ``u = 0``, 64 when ``e <= 0`` or ``u >= 2e``, and otherwise
   ``div(64u + e, 2e)``. The fraction is ``d * w``, negative when
   ``r < l``.
#. The centre offset is ``o = div(4R + s, 2s)`` with ``s = step >> 8``. It is
   the mean of ``T_k / step`` in 1/64 sample, because the nominal centres lie
   up to one sample after the true symbol times.
#. The delay is ``64 * centre + fraction + o``, plus 32 for an odd ``N``,
   limited to -256 to 256.
#. ``B = S[p] - A[p]``. CORDIC vectoring gives angle and magnitude of
   ``A[p]`` and of ``B``, and the half step is ``D = angle_B - angle_A``.
#. The Doppler is ``sat16((D * (step >> 7) + 4096) >> 13)``. One half covers
   ``16 * 2^24 / step`` samples, so this is ``D * step / 2^20`` in the
   Doppler field's 2\ :sup:`-24` turns a sample.
#. The gain magnitude is ``g = ((mag_A + mag_B) * G[min(|D| >> 8, 63)] + 2048) >> 12``,
   then ``g' = min((g * F[r] + 512) >> 10, 16383)``.
#. The gain phase is
   ``angle_A - 8192 - ((23 * D) >> 5) - ((doppler * (2p + odd)) >> 9)``,
   with ``odd`` 1 for an odd ``N``. The first half is centred 11.5 symbol
   times after ``S``, which is ``23/32`` of a half step, its windows are
   centred ``p`` (or ``p + 1/2``) samples off the nominal centres, and 8,192
   removes the unique word's eighth of a turn.
#. CORDIC rotation of ``(g', 0)`` by that phase gives ``(x, y)``, and the gain
   is ``sat12((x + 2) >> 2)`` and ``sat12((y + 2) >> 2)``.

``div(a, b)`` is a restoring division with a 7-bit quotient, most significant
bit first, whose operands always keep the quotient within 7 bits.

Both CORDICs use 16-bit ``x`` and ``y`` and ten iterations with the table
below (``round(atan(2^-i) * 2^16 / (2 * pi))``). The vectoring input is the
sum shifted left by 2. When ``x < 0`` the vector is first turned by a
quarter (to ``(y, -x)`` with angle 16,384 for ``y >= 0``, else to ``(-y, x)``
with angle -16,384). Iteration ``i`` moves towards ``y = 0``:
``x += y >> i`` and ``y -= x >> i``, both from ``x`` and ``y`` before the
iteration, and angle ``+= atan_i`` for ``y >= 0``, and the opposite
otherwise. The rotation first takes out the quarter
``((phase + 8192) >> 14) & 3`` by starting from ``(g, 0)`` turned by
``j ** quarter``. Iteration ``i`` then moves the remaining angle towards 0:
``x -= y >> i`` and ``y += x >> i``, both from ``x`` and ``y`` before the
iteration, and angle ``-= atan_i`` for an angle of 0 or more, and the
opposite otherwise. The CORDIC gain ``K = 1.64676`` is folded into ``G``.

.. list-table:: CORDIC angles
   :header-rows: 1
   :widths: 20 80

   * - ``i``
     - ``atan_i``
   * - 0 to 9
     - 8192 4836 2555 1297 651 326 163 81 41 20

Gain correction
---------------

Doppler rotates the symbols within each half as well as between them. The
mean of 16 unit phasors that advance by ``D / 16`` each has the magnitude

.. math::

   L(D) = \frac{\sin(D/2)}{16 \sin(D/32)}

so each half-word sum is ``L`` times its zero-Doppler value. The estimator
adds the magnitudes of the halves, which is the same as rotating ``B`` back by
``D`` before adding, and then divides by ``L`` through the table ``G``. Entry
``i`` covers ``|D|`` from ``256 i`` to ``256 i + 255`` and is taken at the
middle of that range:

.. math::

   G[i] = round\Big(\frac{2^{12}}{2 K^2 (127/128) L\big((i + 0.5) \cdot 256 \cdot 2^{-16} \text{ turn}\big)}\Big)

The table runs from 761 at ``i = 0`` to 844 at ``i = 63``. The scale folds in
the two CORDIC gains, the mixer's 127/128 and the factor 16 between the 8-bit
copy and the composite, so the gain comes out in composite LSBs for a symbol
of unit magnitude, on the same phase reference as the lane's NCO (phase 0 at
index ``S``). Half steps above a quarter turn use entry 63.

The pre-filter scales every term by its response to the pulse, about
``1.7 N``, and by ``2^-shift``. The table ``F`` takes both back. It is
indexed by the rate code and holds

.. math::

   F[r] = round\Big(\frac{2^{10 + shift}}{P(r)}\Big)

where ``P(r)`` is the mean of ``(|A| + |B|) / 32`` for the noise-free
unique word, filtered and taken at the window centre, in units of one symbol
of unit magnitude. The mean runs over the rate code's range of samples per
symbol (``r/2 - 1/4`` to ``r/2 + 1/4``, within 4 to 24) and over window
centres up to half a sample either side of the pulse peak, both on an
8-point midpoint grid, for the root-raised-cosine pulse of roll-off 0.25
normalized to 1 at its peak. Through the unique word's sidelobes it includes
the filter's spill from neighbouring symbols. Codes below 8 and above 48
repeat the ends.

.. list-table:: Pre-filter gain ``F[r]``
   :header-rows: 1
   :widths: 20 80

   * - ``r``
     - ``F[r]``
   * - 8 to 17
     - 1209 1179 1938 1884 1607 1570 1374 1346 1200 1179
   * - 18 to 27
     - 2130 2096 1915 1888 1740 1717 1594 1575 1471 1455
   * - 28 to 37
     - 1365 1351 1274 1262 1194 1183 2247 2228 2122 2105
   * - 38 to 48
     - 2010 1995 1909 1896 1818 1806 1735 1724 1660 1649 1593

As an example, take 24 samples per symbol (step 699,051) and 100 kHz of
Doppler. One half lasts 384 samples, so ``D`` is 0.2477 turn (89.2 degrees,
16,236 in 2\ :sup:`-16` turns) and the Doppler field is 10,824. Adding the
halves without the rotation would lose ``cos(D/2) = 0.712``, and with the
in-half loss ``L = 0.902`` the gain would start at 0.64 of the true value.
With the magnitudes added, only ``L`` is left, and entry 63 (844, against 761
at zero Doppler) divides it out. In the unit test, bursts of this kind give a
gain of 1.006 of the true magnitude on average, against 0.676 from the
plain sum ``S[p]``.

Timing
------

The estimator is a fixed pipeline of 23 stages that never stalls. Its results
go into a four-entry queue, and a channel is granted only while fewer than
four results are in the pipeline or the queue, so a result is never lost
while ``res_ready`` is low. A result waits in the queue as long as
``res_ready`` stays low.

The last sample a channel uses is ``c_31 + 4 + lag``. When that sample is at
the ports in cycle ``t`` (``cmp_index = S + c_31 + 4 + lag``), the channel is
done in cycle ``t + 7``, the grant falls in ``t + 7`` or ``t + 8``, and
``res_valid`` rises in cycle ``t + 32`` or ``t + 33``.

.. list-table:: Result deadline with a free estimator
   :header-rows: 1
   :widths: 30 20 25 25

   * - Rate
     - ``c_31``
     - Last sample
     - Result
   * - 4 samples per symbol
     - 140
     - ``S + 146``
     - ``S + 179`` at most
   * - 24 samples per symbol
     - 840
     - ``S + 856``
     - ``S + 889`` at most

The worst case, at the largest build of eight lanes, is all eight channels
finishing together at 24 samples per symbol. Four are granted in the cycles
``t + 7`` to ``t + 14`` and give results by ``t + 39``. The others are
granted as the first results leave the queue, and the last result rises by
``t + 65``, that is by ``S + 921``, which meets the specification's
``S + 940`` with 19 cycles to spare while ``res_ready`` is high. The unit
test measures ``S + 920`` for this case in an eight-lane build and
``S + 894`` with four lanes.

Cancel and hold
---------------

A cancel of an armed or correlating channel, or of one that waits for the
estimator, makes it idle at once. A cancel while the channel is being
estimated marks it, and the estimator drops its result at the end of the
pipeline. ``chan_busy`` falls when the result is queued or dropped. A result
that is already queued is delivered, since the context manager knows the
burst by its lane and tag.

Accuracy
--------

The unit test feeds bursts of 150 to 300 LSB amplitude with noise of 8 LSB
rms in I and Q through the model, which is bit-exact with the RTL, and
compares the acquired values with the true ones (40 bursts a row, random
carrier, delay within 3.5 samples and phase). In the last two rows a second
burst of the same rate is on air at a carrier 60 MHz (24 samples per
symbol) or 100 MHz (4 samples per symbol) away, so that the two bands do not
overlap.

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 16 16 16

   * - Case
     - Delay rms (sample)
     - Doppler rms
     - Gain ratio
     - Phase rms
     - Plain sum ratio
   * - 24 sps, 90 to 100 kHz
     - 1.13
     - 1.1 kHz
     - 1.006
     - 1.4 degrees
     - 0.676
   * - 4 sps, 90 to 100 kHz
     - 0.07
     - 9.6 kHz
     - 0.995
     - 1.7 degrees
     - 0.984
   * - 24 sps, 0 to 10 kHz
     - 0.56
     - 1.2 kHz
     - 1.010
     - 1.2 degrees
     - 1.007
   * - 4 sps, 0 to 10 kHz
     - 0.06
     - 9.2 kHz
     - 0.992
     - 1.7 degrees
     - 0.991
   * - 24 sps, 0 to 10 kHz, two carriers
     - 0.62
     - 1.0 kHz
     - 1.008
     - 1.0 degrees
     - 1.005
   * - 4 sps, 0 to 10 kHz, two carriers
     - 0.10
     - 12.9 kHz
     - 0.996
     - 2.0 degrees
     - 0.994

At 24 samples per symbol the nine hypotheses cover only a third of a symbol,
where the filtered pulse is flat, so the delay rests on small metric
differences and the 8-bit copy's quantization shows in it. At 4 samples per
symbol a half word lasts only 64 samples, and the Doppler is resolved from a
half step of a few degrees. Both are limits of the unique word's length and
of the 8-bit copy, and the lane's gain tracking takes up the remaining phase
drift. Without the pre-filter, the second carrier raises the Doppler error
to 14 kHz at 24 and 82 kHz at 4 samples per symbol, and the phase error to
about 16 degrees in both.

At 4 samples per symbol the boxcar's sidelobes still pass the other carrier
at about -11 dB before the two-sample sum, so the second carrier costs some
Doppler accuracy there. Carriers whose bands overlap cannot be separated by
any filter of the channel. Four bursts at 4 samples per symbol 19 MHz apart
overlap in this way and leave little cancellation with or without it.

Size
----

A trial synthesis of the correlator alone, with four channels, for the slow
corner at 6.451 ns gives about 40,900 cells, 8,200 of them registers. This
is an estimate from synthesis alone. Each channel takes about 6,000 cells,
and the estimator with the rate code about 16,800. In a channel the nine
hypotheses' two sums are 486 registers, and their load enables and the three
shared adders take about as many cells again. The mixer's four 9 x 7 bit
products take about 1,200. The pre-filter adds about 1,500 cells to a
channel, 528 of them registers, most of which hold the delay line of 24
mixed samples. In the estimator the two CORDICs take 4,400, the read of a
channel's 486 bits of sums about 1,500 in the eight-lane build, and the
pipeline and queue registers 2,700. The plan budgets 19,000 cells for the correlator. It cannot be met
by trimming widths, because the sums of eight channels alone exceed a third
of it.
