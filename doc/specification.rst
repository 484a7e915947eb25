Quitman-SIC specification
=========================

Quitman-SIC is the burst canceller of the hub demodulator. The MF-TDMA return
band arrives as one complex stream of 12-bit I and Q samples, one sample in
every cycle of the 155 MHz core clock. The stream waits in a delay line while
the lanes rebuild the bursts that the decoder has already recovered, and the
combiner subtracts the sum of the lanes from the delayed sample and sends the
residual to the channelizer. Each lane adds one reconstructed sample per
cycle, so the number of lanes sets how many bursts can be cancelled at once.

The lanes sit in two copies of the hardened partition ``qsic_lane_group``.
``u_lanes_aon`` is on ``VDD``, and ``u_lanes_sw`` is on the switched rail
``VDD_SW``, which the chip turns off when the carrier plan needs fewer
concurrent bursts. Release 1.2 has two lanes a group (``LANES_PER_GROUP`` = 2
in ``qsic_pkg``, chosen from the first synthesis as the run records explain).
The eight-lane derivative ``qsic8`` is built from the same RTL with four lanes
a group, set by the define ``QSIC_LANES_PER_GROUP=4``, which only ``qsic_pkg``
reads. Modules, instances, clocks, modes, supplies and top-level ports are the
same in both configurations. A lane number ``L`` from the plan's lane
field is split into the group and the lane in the group as the table gives.

.. list-table:: Lanes
   :header-rows: 1
   :widths: 28 36 36

   * -
     - Release 1.2 (LANES_PER_GROUP = 2)
     - qsic8 (LANES_PER_GROUP = 4)
   * - Lanes
     - 4
     - 8
   * - Lane field values accepted
     - 0 to 3. Values 4 to 7 are dropped in ``DROP_PLAN``.
     - 0 to 7
   * - Lanes in ``u_lanes_aon``
     - 0 and 1, lane in the group ``L``
     - 0 to 3, lane in the group ``L``
   * - Lanes in ``u_lanes_sw``
     - 2 and 3, lane in the group ``L - 2``
     - 4 to 7, lane in the group ``L - 4``
   * - Bits of ``L``
     - Bit 1 selects ``u_lanes_sw`` and bit 0 is the lane in the group.
     - Bit 2 selects ``u_lanes_sw`` and bits 1:0 are the lane in the
       group.

Ports and registers are specified in the interface page. This page gives the
behaviour, the timing rules and the numbers that verification needs.

Time base
---------

All core timing is counted in composite samples. Cycle 0 is the first ``clk``
cycle after the core reset is released: with ``rst_n`` high at rising edge
``R``, the reset synchronizer releases the core after edge ``R + 2``, and
cycle 0 ends at edge ``R + 3``. The composite sample on ``cmp_i`` and
``cmp_q`` at the rising edge that ends cycle ``n`` has index ``n``. The core
counts the index in 20 bits and every comparison of indices is made modulo
2\ :sup:`20`.

The residual of sample ``n`` is on ``res_i`` and ``res_q`` in cycle
``n + 1032``, with ``res_valid`` high. The latency of 1,032 cycles is the
same for every sample and in both configurations, since the lane count adds
no register stage (group pipeline below). ``res_valid`` is low from reset
until cycle 1032, and low again while the core is held for memory BIST.

.. math::

   res(n) = sat_{12}\big(cmp(n) - \sum_{lanes} lane(n)\big)

where ``lane(n)`` is the lane's 14-bit sample for index ``n`` and the sum is
exact. Saturation limits I and Q separately to -2048 and 2047.

Slot announcements
------------------

The scheduler announces each slot with ``slot_start``, ``slot_id`` and
``slot_time``. An announcement in cycle ``a`` names the start index

.. math::

   S = a + ((slot\_time - a) \bmod 1024)

An announcement is accepted when ``S - a`` lies between 32 and 960. Slots that
start in the same cycle are announced in consecutive cycles, at most one a
cycle, and every one of them is accepted if it keeps the rules. The context
manager queues accepted announcements and processes at least one per cycle on
average, so no announcement that keeps the rules is lost.

At an accepted announcement the slot's carrier plan is copied into an
in-flight record. The correlator, the symbol router and the lane load read
that copy, so a plan change takes effect at the next announcement of the slot
and no burst is built from two plans. The announcement is dropped and counted
when any of these holds:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Counter
     - Condition
   * - ``DROP_WINDOW``
     - ``S - a`` is below 32 or above 960.
   * - ``DROP_DISABLED``
     - The plan's enable bit is 0.
   * - ``DROP_PLAN``
     - The burst length is 0 or above 2,560 symbols (one bank holds 256
       words of ten symbols), the timing step lies outside 699,051 to
       4,194,304 (24 to 4 samples per symbol), or the lane field names no
       lane.
   * - ``DROP_REGION``
     - The plan names a switched lane and ``region_ready`` is low.
   * - ``DROP_OVERBOOK``
     - The lane's previous accepted burst starts less than 1,024 samples
       before ``S``, the burst last started from the symbol bank that this
       burst would take ends after index ``S - 1024``, or no in-flight
       record is free. A burst that passes this test is also dropped and
       counted here, at its load, if the burst last started on the lane is
       still playing at index ``S``. A burst ends at index ``S + span``,
       one past its last sample.

An announcement that meets more than one condition is counted once, in the
first of them in the table. Every counter is 16 bits wide and stops at
0xFFFF. The core reset clears all of them, and an AXI write to a counter
clears that counter alone and keeps the events of the clear's cycle, as the
interface page gives under counter clear.

Contexts
--------

Each of the 256 slots has a 128-bit context, held as word ``s`` of the four
context banks. Words 0 and 1 are the carrier plan that AXI writes. Words 2 and
3 are the tracked state that the correlator and the lane saves write. A
context on the lane bus has the same layout, with bit 127 naming the symbol
bank of the burst. All signed fields are two's complement.

.. list-table:: Carrier plan, context bits 63:0
   :header-rows: 1
   :widths: 14 22 64

   * - Bits
     - Field
     - Encoding
   * - 19:0
     - carrier frequency
     - Signed. The carrier NCO's 32-bit increment is the field shifted left
       by 12, so one step is 155 MHz / 2\ :sup:`20` = 147.8 Hz.
   * - 31:20
     - burst length
     - Symbols, 1 to 2,560.
   * - 54:32
     - timing step
     - Unsigned. The 24-bit timing accumulator adds it every sample, so
       samples per symbol are 2\ :sup:`24` / step (4,194,304 for 4,
       699,051 for 24).
   * - 58:55
     - LMS step
     - 0 turns gain tracking off. Otherwise the step size is given in the
       lane datapath page.
   * - 61:59
     - lane
     - Lane that cancels the slot, with the values and split of the lanes
       table.
   * - 62
     - modulation
     - 0 for QPSK, 1 for 8PSK. For QPSK the lane forces bit 0 of every
       symbol index to 1.
   * - 63
     - enable
     - Announcements of a slot whose enable is 0 are dropped.

.. list-table:: Tracked state, context bits 127:64
   :header-rows: 1
   :widths: 14 22 64

   * - Bits
     - Field
     - Encoding
   * - 75:64
     - gain I
     - Signed, in composite LSBs for a symbol of unit magnitude.
   * - 87:76
     - gain Q
     - Signed, as gain I.
   * - 103:88
     - Doppler
     - Signed. Added to the NCO increment shifted left by 8, so one step is
       9.24 Hz and the range is about 303 kHz either way.
   * - 115:104
     - carrier phase
     - Bits 31:20 of the carrier NCO's phase. The correlator writes 0, since
       its complex gain holds the phase at the burst's start. A lane save
       writes the NCO phase after the burst's last sample.
   * - 125:116
     - delay
     - Signed, in 1/64 sample (bits 9:6 the whole sample, bits 5:0 the
       fraction). The correlator gives -4 to +4 samples.
   * - 126
     - valid
     - Set by every correlator write and lane save.
   * - 127
     - (bank)
     - No field in the context banks, and ``TRACK_HI`` reads it as 0. On
       the lane bus, the symbol bank of the burst.

Burst waveform
--------------

A burst of ``N`` symbols with start ``S`` and ``sps`` samples per symbol has
its first symbol's pulse centred ``4 * sps`` samples after ``S``, shifted by
the acquired delay. The lane plays it from index ``S`` over

.. math::

   span = \lceil (N + 8) \cdot 2^{24} / step \rceil

samples, which is ``(N + 8) * sps`` when ``sps`` is a whole number and covers
the four-symbol tails of the 8-tap pulse on both sides. The acquired delay
moves the pulses inside this window, never the window itself. Samples per symbol run from 4 (38.75 MBd) to 24. The exact arithmetic
of the lane is given in the lane datapath page.

Two bursts on one lane must start at least 1,024 samples apart, and the later
one may start on the sample after the earlier one's last. Without contention
the lane therefore emits the first sample of a burst one cycle after the last
sample of the previous one, which is within the 22 cycles that the
requirements allow.

Symbols
-------

Symbol words of a slot arrive in order, tagged with ``sym_slot`` and ending
with ``sym_last``. Words of different slots may interleave. The first word
holds symbols 0 to 9. A QPSK burst uses the odd indices of the 8PSK table, so
one constellation table serves both. Symbol ``k`` of index ``i`` is the point
``exp(j * 2 * pi * i / 8)``.

Words of a slot with start ``S`` are accepted in its symbol window, which runs
from index ``S + 32`` to index ``S + 960``. A word outside the window, a word
for a slot with no in-flight record, a word beyond ``ceil(N / 10)`` words and
a word for a cancelled record are dropped and counted in ``DROP_SYMBOL``. The
router never stalls the shared stream for a full or missing lane. When two
bursts of one slot are in flight, a word belongs to the one whose window holds
its index.
``sym_ready`` is high in every cycle except during core reset and core hold.

A burst whose last word has not arrived by index ``S + 960``, or whose
``sym_last`` came early or late, is not cancelled and is counted in
``DROP_LATE``. The lane then plays nothing for that burst. ``DROP_SYMBOL``
counts words and ``DROP_LATE`` counts bursts, so a last word that arrives
after the window is counted in both. Once a burst has failed this way its
record is gone, and later words of the slot count as words with no record.

The window start keeps the bank pair safe. A burst takes the symbol bank
that the lane's previous accepted burst did not take, and the burst that last
played from that bank has ended by index ``S - 1024`` (``DROP_OVERBOOK``), so
the lane has read its last symbol from the bank before the first word of the
new burst arrives at ``S + 32``.

Acquisition
-----------

The first 32 symbols of every burst are the unique word, a fixed QPSK
sequence given in the correlator page. Each lane has a correlator channel,
armed for the lane's next burst. The channel correlates the composite against
the unique word for nine timing hypotheses one sample apart around the nominal
position, and the shared estimator delivers delay, Doppler and complex gain
before index ``S + 940`` at every rate from 4 to 24 samples per symbol. The
results are written into the slot's tracked state (context words 2 and 3)
and into the burst's in-flight record. The lane load reads the record.

Lane load, start and save
-------------------------

Each lane holds a pending context and an active one. The context manager loads
the pending context over the 128-bit context bus once the burst's symbols are
complete and its acquisition is done, and pulses the lane's start bit so that
sample ``S`` of the burst reaches the combiner in time for residual ``S``. A
burst that is not ready at index ``S + 970`` is not cancelled and is counted in
``DROP_LATE``.

When the last sample has been played, the lane saves its tracked gain and
carrier phase. The context manager writes the save into context words 2 and 3
of the slot, except when a newer burst of the same slot has been accepted.
The newer burst's acquisition is then kept.

Group pipeline
--------------

Each group adds its lane samples in two register stages, pair adds and one
final add into its output register. With four lanes a group the final add
takes two pairs instead of one, so the group's timing at its pins is the same
in both configurations. The top adds the same register stages to both groups,
because both are one netlist and the combiner takes both sums in the same
way. The clamps of ``u_lanes_sw`` are gates and add no stage.

.. list-table:: Register stages between each group and the combiner
   :header-rows: 1
   :widths: 40 30 30

   * - Path
     - Release 1.2 (LANES_PER_GROUP = 2)
     - qsic8 (LANES_PER_GROUP = 4)
   * - Group's ``sum_i`` and ``sum_q`` pins to ``res_i`` and ``res_q``
     - 4 (the combiner's input register, the add of the two groups, the
       difference and the saturated residual)
     - 4, the same stages
   * - ``res_i`` and ``res_q`` to the group's ``fb_i`` and ``fb_q`` pins
     - 1 (the feedback register, which drives both groups)
     - 1, the same stage

A register added on one group's route alone would put that group's lanes a
sample late against the composite, with their LMS reference a sample off.
In ``qsic8`` the group's partial-sum and feedback pins therefore sit at one
place, 1,640 um from the group's west end, from which both instances reach
the combiner over about the same length (floorplan page, section Eight-lane
derivative).

Region power
------------

``iso_en`` is registered at its pin, and the registered copy drives the
clamps and holds the switched region in reset. The region reset comes from a
synchronizer in always-on logic, which samples ``rst_n`` beside the core's
and which the registered ``iso_en`` clears at once. Its output is
``region_ready``. The chip's power sequence is:

#. Raise ``iso_en``. One cycle later the region's outputs are clamped and
   ``region_ready`` falls.
#. Turn ``VDD_SW`` off, and later on again.
#. Lower ``iso_en`` no earlier than the rail is stable. The clamps open one
   cycle later, and ``region_ready`` rises four cycles later.

The clamps are also closed while the core is in reset and in the first
cycle after it, whatever ``iso_en`` holds, so a region that is off when the
chip leaves reset never drives always-on logic. The region reset is
released with the core's whatever ``iso_en`` held, and ``iso_en`` acts from
cycle 0, so with ``iso_en`` high in cycle 0 ``region_ready`` is high in that
cycle only.

``iso_en`` must stay high for at least 8 cycles. When ``region_ready`` falls,
the context manager cancels every in-flight record of a switched lane, with
its pending load and save. A symbol word of such a slot that transfers in
the cycle in which ``iso_en`` rises, or later, is dropped and counted in
``DROP_SYMBOL``. Such bursts are counted in ``DROP_REGION``. A burst whose lane start has been
given is no longer in flight. It was counted in ``CANCELLED`` at its start, so
the region going off only cuts its playback. A switched lane takes no slot
announced while ``region_ready`` is low. With the region off, status read from
the switched lanes is 0.

The group's sum of index ``n`` reaches the clamps in cycle ``n + 1028``, so
residual ``n`` takes no contribution from the switched lanes when ``iso_en``
was high in the cycle before. A burst cancelled in mid-play contributes nothing
after that point, since the region reset clears the group's pipeline before
``iso_en`` falls.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 52 20

   * - Reset
     - Domain
     - Behaviour
     - Minimum length
   * - ``rst_n``
     - ``clk``
     - The core reset asserts at the fifth rising edge of ``clk`` after
       ``rst_n`` falls and is released at the third after it rises. It
       clears the core, the counters and the in-flight records, and both
       groups through synchronizers of their own that act on the same
       edge, or one edge apart when ``rst_n`` changes right at an edge.
       Context memories keep their contents, and from the next ``clk``
       edge no context access is made.
     - 8 ``clk`` cycles
   * - ``axi_rst_n``
     - ``axi_clk``
     - The AXI ready and response valid outputs go to 0 when ``axi_rst_n``
       falls. The AXI reset asserts at the second rising edge of ``axi_clk`` after
       ``axi_rst_n`` falls and is released at the second after it rises.
       It clears the AXI slave alone, with its staging register. An access
       in progress is lost. The core keeps running.
     - 4 ``axi_clk`` cycles
   * - ``trst_n``
     - ``tck``
     - Clears the TAP and its data registers at once, the BIST request
       with them. The core leaves hold at the third rising edge of ``clk``
       after ``trst_n`` falls, or at the twelfth if the engines are running.
     - 2 ``tck`` cycles
   * - region
     - ``clk``
     - Clears ``u_lanes_sw``. It asserts with the core reset, and one cycle
       after ``iso_en`` rises (region power above).
     - 8 ``clk`` cycles of ``iso_en``

``rst_n`` and ``axi_rst_n`` are sampled by two-flop synchronizers, and the
logic behind each runs as usual until its internal reset asserts. The core
reset asserts once the sampled ``rst_n`` has been low at three ``clk``
edges, which leaves the AXI slave an ``axi_clk`` edge to close its port
first, and is released one edge after the sampled pin rises. The core, AXI
and region resets therefore change only just after a rising edge of their
own clock. The one clear that acts between edges is that of the AXI ready
and valid outputs, which reaches the pins alone. Most registers take them as an asynchronous clear, which
needs a good part of a ``clk`` cycle to reach every register through the
reset's buffer tree, and logic behind a cleared register settles later
still. Where a register or a macro takes data from another reset domain,
the reset is therefore taken at a clock edge:

* The core clock registers that answer the AXI slave take the core reset as
  data. They reach their reset values at the first ``clk`` edge after the
  core reset asserts, so ``ack`` and its read data change only at ``clk``
  edges.
* No register of the AXI slave is cleared by the core reset. The slave
  samples it and the sampled ``rst_n`` at ``axi_clk`` edges (interface
  page, AXI behaviour).
* The slave's request to the core clock registers, with its address and
  data, is cleared by the AXI reset at the first ``axi_clk`` edge after that
  reset asserts, the third after ``axi_rst_n`` falls. The slave's other
  registers are cleared when the AXI reset asserts. Its ready and valid
  outputs are cleared from the fall of ``axi_rst_n`` by a second
  synchronizer that asserts at once and is released with the AXI reset.
  They drive the pins only, and the slave itself reads twins of them that
  the AXI reset clears.
* The core reset gates the memory enables of the context macros, timed as
  data, so the last context access is made at the ``clk`` edge at which the
  core reset asserts. From the next edge on none is made, and none is ever
  made in part.

A pin that is low for ``n`` cycles of its clock gives an AXI reset of at
least ``n - 1`` cycles and a core reset of at least ``n - 3``, since the
sampling edge at either end may miss it and the core reset starts three
edges after the sampled pin falls but ends one edge after it rises. The core
reset must last until the AXI slave has withdrawn a request to the core
clock registers, which it does at the first ``axi_clk`` edge after the core
reset asserts, two ``clk`` cycles later at most. The minimum lengths give
at least 5 ``clk`` cycles of core reset and 3 ``axi_clk`` cycles of AXI
reset.

No port accepts a transfer while the logic behind it is in reset.
``sym_ready`` and ``res_valid`` fall at the edge at which the core reset
asserts and stay low during it, and a slot announcement during core reset
is ignored. The AXI slave's ready outputs fall at the first ``axi_clk`` edge
after the sampled ``rst_n`` falls, which is the third or fourth ``clk`` edge
after ``rst_n`` falls, so they are low at the ``axi_clk`` edge at which the
core reset asserts, if there is one, and at every ``axi_clk`` edge until
after its release. They are also low from the fall of ``axi_rst_n`` until
the AXI reset is released. The interface page (AXI behaviour) gives which
access gets SLVERR around a core reset.

Memory BIST
-----------

Memory BIST runs March C- on every macro through its own BIST port, in three
engines that run in parallel. Each engine drives all of its macros together
and gathers their mismatches into one fail bit, so a run takes as long in
both configurations, and a fail bit names the engine and not the bank. BIST
is started and read back through the TAP. Its ``BIST_STATUS`` register holds
the done flag of all three engines in bit 3 and their fail bits below it, and
bit 0 is shifted out first. The switched group counts as passed while its
region is off.

.. list-table:: BIST engines
   :header-rows: 1
   :widths: 28 24 24 24

   * - Engine
     - Release 1.2 (LANES_PER_GROUP = 2)
     - qsic8 (LANES_PER_GROUP = 4)
     - ``BIST_STATUS`` bit
   * - Top, ``u_mbist``
     - 4 context and 4 delay-line banks
     - 4 context and 4 delay-line banks
     - 2, ``fail_top``
   * - ``u_lanes_aon``
     - 4 symbol banks, two a lane
     - 8 symbol banks, two a lane
     - 1, ``fail_aon``
   * - ``u_lanes_sw``
     - 4 symbol banks, two a lane
     - 8 symbol banks, two a lane
     - 0, ``fail_sw``
   * - All engines
     - 16 macros
     - 24 macros
     - 3, ``done``

A start first holds the core: the delay line, context manager and router
stop, ``sym_ready`` and ``res_valid`` fall, and every memory enable stays low
for two cycles on either side of the change of ``A_BIST_EN``. BIST overwrites every memory, so after it a core reset and a
reload of the carrier plan are required.

A request that falls before the engines start, for example when ``trst_n``
cuts it, holds the core for a few cycles only and leaves every memory as it
was. A burst in play when the hold rises is lost. It makes no save, so its
slot keeps the tracked state that the acquisition wrote, and its lane reads
busy in ``STATUS`` until the next core reset (or, for a switched lane, until
the region goes off). Words and announcements that arrive during the hold are
discarded without a count. Once the hold has fallen, plan and tracked-state
accesses are served again. The carrier plan and the counters keep their
values, and so does the tracked state of every slot with no burst in flight.
Until the next core reset nothing else is specified: not the residual, and not
the outcome of a burst announced before the hold fell that had not yet
started, or of any later burst, including its save. A host that withdraws a
request in traffic therefore makes a core reset before it relies on them.
