Lane datapath
=============

A lane rebuilds one burst at a time as the composite would carry it. It reads
the burst's symbols from its own bank, steps through them with a timing
accumulator, shapes them with an 8-tap root-raised-cosine interpolator of 64
phases, rotates the result by its carrier NCO and scales it by the complex
gain. The residual that the combiner feeds back moves the gain by LMS while
the burst plays, and the final gain and carrier phase are saved when it ends.
The lane makes one 14-bit complex sample in every cycle. Outside a burst the
sample is 0.

This page gives the arithmetic exactly, so that the lane can be rebuilt bit
for bit. The Python reference model (class ``Lane`` of the ``qsic_model``
package) follows it line by line, and the unit testbench compares every
sample of the RTL with it. In the formulas ``floor`` rounds down, ``>>`` is
an arithmetic shift right (a floor division by a power of two), and all
products are exact.

Context, load and start
-----------------------

The lane keeps two copies of the context. ``ctx_valid`` writes the pending
copy from ``ctx_data``, in the layout of the specification's context table
with bit 127 naming the symbol bank. ``start`` hands the pending copy to the
front end and clears it. A start without a pending copy is ignored.

In the load cycle the lane reads word 0 of the named bank, and over the three
cycles after the load it builds the timing accumulator's start value, below.
Both are ready in the fourth cycle after the load, so ``ctx_valid`` must come
at least four cycles before ``start``. If the bank's port is busy in the load
cycle with a symbol write or a read of the burst in play, the read is retried
in the next cycle. Neither happens in normal operation, because the router has
filled the bank before the load and the burst in play uses the other bank.

The first sample of the burst (index ``S``) leaves the lane ``LANE_INTERNAL``
= 9 cycles after ``start`` is seen at the lane's port, and sample ``j`` of the
burst leaves it in cycle ``start + 9 + j``. With the group's input register
and its two sum stages, ``LANE_PIPE`` = 1 + 9 + 2 = 12. For index ``n`` at
the lane's sample output in cycle ``n + 1026``, the lane's ``start`` must be
high in cycle ``S + 1017``.

.. list-table:: Values taken from the context
   :header-rows: 1
   :widths: 22 78

   * - Name
     - Value
   * - ``N``, ``step``
     - Burst length and timing step of the carrier plan.
   * - ``mu``
     - LMS step code, 0 to 15.
   * - ``g_i``, ``g_q``
     - Gain I and Q, 12-bit signed.
   * - ``f``, ``dopp``
     - Carrier frequency (20-bit signed) and Doppler (16-bit signed).
   * - ``ph``, ``d``
     - Carrier phase (12 bits) and delay (10-bit signed, 1/64 sample).

Timing and play window
----------------------

The timing accumulator counts in 2\ :sup:`-24` symbol. Sample ``j`` of the
burst (index ``S + j``) sits at

.. math::

   T(j) = T_0 + j \cdot step, \qquad
   T_0 = (64 \cdot (2^{17} - 4 \cdot 2^{24}) - d \cdot step) >> 6

so the lane computes the pulse sum at symbol position
``m(j) = T(j) >> 24`` and phase ``p(j) = (T(j) >> 18) mod 64``. The start
lies four symbols before the first symbol's centre, moved by the delay
(``d * step / 64`` rounded up), and the term 2\ :sup:`17` rounds the position
to the nearest of the 64 phases. The RTL builds the product from a 23 by 4
bit multiplier over the three cycles after the load, four bits of the delay
first and then two groups of three.

For example, at 4 samples per symbol (step 2\ :sup:`22`) and zero delay,
``T(0)`` gives ``m = -4`` and ``T(16)`` gives ``m = 0`` and ``p = 0``, so the
peak of symbol 0 falls on sample 16, which is ``4 * sps``. A delay of +64
(one sample) moves it to sample 17.

The play window does not depend on the delay. Sample ``j`` is played when
``(j * step) >> 24`` is below ``N + 8``, which gives the span of the
specification. A second accumulator without the delay tracks this.

Interpolator
------------

The window holds the eight symbols ``k = m - 3 + t`` for taps ``t = 0`` to
7. Symbol ``k`` is the 3-bit index ``x_k`` in bits ``3 (k mod 10)`` up of word
``k div 10`` of the bank, for ``0 <= k < N``, with bit 0 forced to 1 for QPSK.
Any other ``k`` has no symbol and adds nothing.

At the start the window is loaded from the first word. With a step of
699,051 to 4,194,304 and any delay, ``m(0)`` lies between -6 and -2, so taps
0 to 4 hold no symbol then and are loaded with 0. Tap 5 holds symbol 0 only
when ``m(0) = -2``, which takes ``d`` of -510 to -512 (about -8 samples) and
a step of 4,177,920 or more.
The correlator's delays of -4 to +4 samples give ``m(0)`` from -5 to -3, so
in the block only taps 6 and 7 start with a symbol.

The coefficient of tap ``t`` at phase ``p`` is

.. math::

   C[p][t] = \lfloor 512 \cdot h(3 - t + p/64) / h(0) + 0.5 \rfloor

where ``h`` is the root-raised-cosine pulse of roll-off 0.25 in symbol time,

.. math::

   h(\tau) = \frac{\sin(\pi\tau(1-\beta)) + 4\beta\tau\cos(\pi\tau(1+\beta))}
                  {\pi\tau\,(1 - (4\beta\tau)^2)}

with its limits at ``tau = 0`` and ``|tau| = 1/(4 beta)``. So an isolated
symbol peaks at 512. The table is written by ``scripts/gen_rrc_table.py``
into a case table of the RTL and into the model. The largest sum of
magnitudes over one phase is 840.

Points on the axes (indices 0, 2, 4, 6) add their coefficient to one axis sum,
and diagonal points (odd indices) to both diagonal sums. The diagonal sums are
scaled by 181/256 for 1/sqrt(2):

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Index
     - ``A_i``
     - ``A_q``
     - ``D_i``
     - ``D_q``
   * - 0, 4
     - +C, -C
     -
     -
     -
   * - 2, 6
     -
     - +C, -C
     -
     -
   * - 1, 3, 5, 7
     -
     -
     - +C, -C, -C, +C
     - +C, +C, -C, -C

.. math::

   y_i = A_i + ((181 \cdot D_i + 128) >> 8), \qquad
   y_q = A_q + ((181 \cdot D_q + 128) >> 8)

Both parts of ``y`` stay within 841, so they are held in 11 bits. Outside the
play window the window is cleared and ``y`` is 0.

Carrier
-------

The carrier NCO adds ``inc = (f * 2^12 + dopp * 2^8) mod 2^32`` every sample,
from ``phi(0) = ph * 2^20``, so ``phi(j) = (ph * 2^20 + j * inc) mod 2^32``.
Bits 7:0 of ``inc`` and ``phi`` are always 0, so the RTL holds bits 31:8 only.
Its top 10 bits pick one of 1024 bins of the turn, ``idx = phi >> 22``, with
quadrant ``q = idx >> 8`` and ``u = idx mod 256``. The carrier is taken at the
centre of the bin, from the table

.. math::

   Ct[u] = \lfloor 1023 \cos(2\pi (u + 0.5) / 1024) + 0.5 \rfloor

and ``St[u]``, the same with sine. Since ``Ct[255 - u] = St[u]``, the RTL holds
only the first 128 entries and mirrors them. The table comes from
``scripts/gen_sincos_table.py``.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - ``q``
     - cos
     - sin
   * - 0
     - ``Ct[u]``
     - ``St[u]``
   * - 1
     - ``-St[u]``
     - ``Ct[u]``
   * - 2
     - ``-Ct[u]``
     - ``-St[u]``
   * - 3
     - ``St[u]``
     - ``-Ct[u]``

The unit-gain reference is the rotated sample, 512 per unit symbol:

.. math::

   r_i = (y_i \cos - y_q \sin + 512) >> 10, \qquad
   r_q = (y_i \sin + y_q \cos + 512) >> 10

The RTL forms each complex product from three multipliers, ``cos (y_i +
y_q)``, ``y_i (sin - cos)`` and ``y_q (cos + sin)``, which gives the same
sums exactly.

Gain and lane sample
--------------------

.. math::

   s_i = (g_i r_i - g_q r_q + 256) >> 9, \qquad
   s_q = (g_i r_q + g_q r_i + 256) >> 9

The gain is in composite LSBs for a unit symbol. Since ``|r|`` stays below
843, the sample stays within 6,745 for any 12-bit gain and the 14-bit output
needs no saturation.

LMS tracking
------------

The tracked gain ``G`` carries 9 fraction bits (21-bit signed for each part).
For the residual ``e`` of sample ``j``, fed back on ``fb_i`` and ``fb_q``, and
the reference of the same sample rounded to 5 bits, ``rho = (r + 32) >> 6``
(at most 13):

.. math::

   P_i = e_i \rho_i + e_q \rho_q, \qquad P_q = e_q \rho_i - e_i \rho_q

   \Delta = (P + \lfloor 2^{\mu - 1} / 2 \rfloor) >> (\mu - 1), \qquad
   G \leftarrow \min(\max(G + \Delta, -2^{20}), 2^{20} - 1)

The update is made for every sample of the play window in order, with ``G``
starting from ``g * 2^9``. With ``mu = 0`` there is no update. The gain used
for sample ``j`` is the context's gain for ``j < 14`` and ``G >> 9`` after
the updates from samples 0 to ``j - 14`` otherwise, so ``LANE_LMS_DELAY`` =
14: the residual of index ``n`` is at ``fb_i`` and ``fb_q`` in cycle
``n + 1034`` and first counts in the sample of index ``n + 14``.

The coarse reference only scales the step. The loop settles where the
residual is uncorrelated with ``rho``, which is where the gain is right, and
the rounding keeps ``rho`` free of an offset that a DC offset in the
composite would otherwise turn into a drift of the gain.

A step code ``mu`` moves the gain by ``2^-(mu + 5)`` of the error for each
sample, so the time constant is about ``2^(mu + 5) / 0.88`` samples at unit
symbol power (0.88 is the mean square of the pulse).

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - ``mu``
     - Shift
     - Time constant (samples)
   * - 0
     -
     - Tracking off
   * - 1
     - 0
     - 73
   * - 3
     - 2
     - 290
   * - 5
     - 4
     - 1,170
   * - 8
     - 7
     - 9,350
   * - 15
     - 14
     - 1,200,000

With the loop delay of 14 samples, delayed LMS stays stable for a step below
about 0.05 of the error, so code 1 (1/64) keeps a margin.

Save
----

The save is presented in cycle ``S + span - 1 + 1038``, the cycle after the
update from the last sample. ``save_valid`` stays high until ``save_ack`` is
seen with it, and ``save_data`` holds the tracked-state layout:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Value
   * - 11:0, 23:12
     - ``G >> 9`` of I and Q after the last update.
   * - 39:24
     - Doppler of the context.
   * - 51:40
     - Bits 31:20 of ``phi(span)``, the NCO phase after the last sample.
   * - 61:52
     - Delay of the context.
   * - 62
     - 1 (valid).
   * - 63
     - 0.

Pipeline
--------

The front end (accumulators, symbol window, carrier phase) runs on ``clk``
and holds sample ``j`` in cycle ``c + 1 + j`` after a start in cycle ``c``.
The stages after it run on a gated clock. Every multiplier has its own stage.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Cycle
     - Register contents
   * - ``c + 2 + j``
     - Half sums of four taps for the four sums, straight from the table and
       the window, and the carrier bin.
   * - ``c + 3 + j``
     - ``A_i``, ``A_q``, ``D_i``, ``D_q``.
   * - ``c + 4 + j``
     - ``181 D + 128``, carrier table entries and quadrant.
   * - ``c + 5 + j``
     - ``y`` and ``y_i + y_q``, cosine with ``sin - cos`` and ``cos + sin``.
   * - ``c + 6 + j``
     - Rotation products.
   * - ``c + 7 + j``
     - Reference ``r`` and ``r_i + r_q``.
   * - ``c + 8 + j``
     - Gain products.
   * - ``c + 9 + j``
     - Lane sample on ``sample_i`` and ``sample_q``.
   * - ``c + 8 + j`` to ``c + 18 + j``
     - ``rho`` on its way to meet the residual.
   * - ``c + 18 + j``
     - Residual register (``fb_i``, ``fb_q`` of cycle ``c + 17 + j``).
   * - ``c + 19 + j``
     - LMS products.
   * - ``c + 20 + j``
     - ``Delta``.
   * - ``c + 21 + j``
     - ``G``, the applied gain and its sums for the gain stage.

The flags of a burst's first and last sample travel with the data. They copy
``mu`` into the back end when the first residual arrives, switch the gain
stage to the context's gain for the first 14 samples, restart ``G`` from the
context at the first update and trigger the save at the last one. Doppler and
delay for the save are copied at the first update.

Back-to-back bursts
-------------------

The next burst may start on the sample after the last one of the previous
burst, so its start comes in the cycle in which the front end plays that last
sample. The front end then restarts at once. Word 0 of the new bank was read
at the load, so the new burst's window is complete for its first sample. The
previous burst's last samples stay in the later stages for another 20 cycles,
with their own flags, ``mu`` and save fields, and its save comes one cycle
before the new burst's first update.

Symbol banks
------------

Each bank is a ``qsic_sram_256x32``. A symbol write always takes its bank's
port. While a burst plays, its bank is read one word at a time, issued in the
cycle after the last symbol of the current word enters the window and only
if the next word holds symbols of the burst. The word is in place four cycles
later, which is the shortest time between two symbols at 4 samples per
symbol. A read loses to a write to the same bank in the same cycle, which the
router never makes because it writes only the bank that is not playing.

While ``hold`` is high no memory enable is raised, a burst in play stops
without a save, the pending copy is cleared and ``save_valid`` falls. The
front end's sample of the cycle in which ``hold`` rises is still played, and
the samples after it are 0. The
BIST ports of both banks are wired to ``bist_*`` and their read data to
``bist_rdata0`` and ``bist_rdata1``.

Idle and clock gating
---------------------

A ``qsic_clk_gate`` stops the datapath clock while the lane is idle. Its
enable register is set by a start and stays set while a burst plays and for 31
cycles after its last sample, long enough for the last update and for zeros to
fill every stage. The gated stages therefore hold 0 when the clock stops, and
the sample outputs stay 0 until the next burst.

Accuracy
--------

Against the ideal 8-tap pulse at the exact delay and carrier phase, the
model's lane samples are 40.4 dB below the signal, over six random 8PSK
bursts of 200 symbols at 4, 8.4 and 24 samples per symbol with a gain of
about 1,750. Nearly all of it comes from the 64 phases of the interpolator.
Measured against the pulse at the rounded phase, the rest (table, diagonal
scale, carrier bins and rounding) is 48.5 dB down.

Size and timing
---------------

A first synthesis of one lane at the slow corner, with the two macros as
black boxes, gives 13,715 cells, of which 1,500 are flip-flops, against the
plan's estimate of 10,000. The layout estimate of synthesis meets the
6.451 ns clock with 0.04 ns to spare. With the hierarchy kept the count is
14,124, shared as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Module
     - Cells
     - Flip-flops
   * - ``qsic_rrc_interp`` with its table
     - 3,455
     - 218
   * - ``qsic_lms``
     - 2,392
     - 342
   * - ``qsic_complex_gain``
     - 2,093
     - 97
   * - ``qsic_carrier_rotate``
     - 1,952
     - 101
   * - ``qsic_lane_context``
     - 1,335
     - 252
   * - ``qsic_symbol_fetch``
     - 1,316
     - 198
   * - ``qsic_carrier_nco`` with its table
     - 966
     - 136
   * - ``qsic_lane`` itself, bank wrappers and clock gate
     - 615
     - 160

Of the 187,000 um2 of cells outside the macros, the flip-flops take 73,500
um2 and the ten multipliers of the rotation, the gain and the LMS with the
timing start's product 41,100 um2. These figures rest on the SRAM's Liberty
model and an estimate of the wiring, so they are estimates.
