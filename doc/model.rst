Reference model
===============

The reference model in ``model/qsic_model`` predicts, line by line of the
testbench's vectors, what ``qsic`` shows at its ports: ``res_valid``,
``res_i``, ``res_q`` and ``sym_ready`` in every ``clk`` cycle, and the response
and read data of every AXI access. It is written from the specification and
the interface page, and it is bit-exact wherever the specification fixes a
value. Its cases generator writes the testbench's runs into ``tests/cases``.

Structure
---------

The model is plain Python on integers, with NumPy used only to synthesize
stimulus. It takes ``LANES_PER_GROUP`` from the environment variable
``QSIC_LANES_PER_GROUP`` when that is set, and from the RTL package
otherwise, and the runs place their bursts on the lanes that it gives.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Contents
   * - ``block.py``
     - The top, one vector line at a time: the core reset and its
       synchronizer, the time base, ``region_ready``, the clamps, the
       residual pipeline with the lanes' feedback, BIST hold, a BIST
       request withdrawn before the engines start, and the AXI accesses as
       they reach the registers. In the hold, status and counter accesses
       are served and those that reach the context banks wait.
   * - ``control.py``
     - The context manager and the symbol router by core index:
       announcements and their drop counters, in-flight records, symbol
       windows and word rules, the load deadline, lane spacing and span,
       saves with their suppression, and cancellation when the region goes
       off. It also holds the four context banks.
   * - ``axi.py``
     - The register map, the plan staging register, the SLVERR rules, the
       counter clear and ``TRACK_HI`` bit 31, which reads 0.
   * - ``lane.py``
     - The lane datapath (documented in the lane datapath page).
   * - ``correlator.py``
     - The acquisition (documented in the correlator page).
   * - ``stimulus.py``
     - Seeded synthetic bursts, announcements, symbol words and AXI
       accesses for one run.

The residual is computed in the cycle in which the groups' sums of index
``n`` reach the clamps (``n + 1028``). For every index the model first asks
every lane for its sample, applies the clamp from ``iso_en`` in that cycle,
forms ``res(n)``, and then hands ``res(n)`` back to every lane before the next
index. This is the order that the lane datapath needs for its LMS update, so
the lanes and the residual run as one recursion. The value leaves on the
ports four cycles later, in cycle ``n + 1032``.

The control side acts on core indices, since every rule of the specification
is stated in them. An accepted announcement copies the plan into a record and
takes the lane's next symbol bank. The correlator result is taken at
``S + 940``, the symbol deadline is checked at ``S + 960`` and the load at
``S + 970``, where the overbook test against the lane's playing burst is made.
The lane start counts the burst in ``CANCELLED``, and from
then on the region going off only cuts it short. The burst plays from ``S``
over its span, and its save is handled once the lane has taken the residual
of its last sample.

Timing that the specification leaves free
-----------------------------------------

Several events only have a bound in the specification: when the correlator
writes the tracked state (before ``S + 940``), when a save is written, when
a counter moves after its cause, and how many cycles an AXI access takes. The
model logs each such event with the interval in which it may fall, and the
generator refuses a run in which an AXI read of a register overlaps an
interval that changes it, or a committing plan write comes within 64 cycles
of an announcement of the same slot. Each access is allowed 40 cycles.

A counter read returns the counter as it was before the events of its own
line, and a clear keeps exactly those events, which is the rule of the
interface page. A clear is kept away from the events of its counter in the
same way as a read. There are two exceptions in the ``axi`` run. The accesses
of a read group meet their event on purpose. The testbench judges a group as
a whole, and the generator only checks that the model's own outcome holds the
event exactly once. A steady access (``steady`` of ``Access``) lies inside a
stream of one event of its counter a cycle, so every cycle in which it may
act gives the same value.

A few outcomes cannot be fixed at all, and the vectors then leave them open:

- An AXI access during which a reset is asserted may complete, get SLVERR,
  or be lost to ``axi_rst_n``. Its expected response is written as ``f`` and
  its data mask as 0. Such writes only write the value that the register
  already holds. An access whose valid rises up to two lines after ``rst_n``
  falls is written as ``f`` as well, since the AXI slave can take it before
  its ready outputs close.
- The core reset asserts at the fifth edge after ``rst_n`` falls, so the
  core runs on for four lines after the fall, and is released at the third
  edge after ``rst_n`` rises. Lines 0 to 3 follow edges at which the core
  reset's flop still holds its power-up state, so they are written as
  ``x``.
- The tracked state of a slot whose burst was dropped or cancelled before its
  acquisition was due, or was in flight at a core reset, is unknown. The
  model marks it so, and the generator fails if a run reads it.
- The residual and ``sym_ready`` during a BIST run depend on when the bench
  starts it through the TAP. The lines from ``bist_first_line`` to
  ``bist_last_line`` of the ``bist`` run are written as ``x``, and so are
  the held lines after them until the core reset acts, since the outputs
  are not specified after BIST until then.
- A withdrawn request (``withdrawn_hold`` of the scenario) holds the core
  for a few cycles somewhere in its window of 96 lines. The model stops every burst in
  play there without a save and keeps the memories, the counters and the
  busy lanes. The specification leaves the residual open from the hold to
  the next core reset, so those lines are written as ``x``, and the model
  refuses a run that gives the core any traffic in that stretch, a burst
  still waiting for its load, or a start or save within 64 cycles of the
  window.
- Each withdrawn request of the ``bist`` run has a fetch line, at whose
  rising ``clk`` edge some lanes read their next symbol word, and the bench
  places the request so that the hold reaches the lanes in the cycle in
  which they ask for that read. A word read that ``fetch_lines`` of the lane
  group model gives on line ``f`` of a burst meets its memory at the edge
  that opens line ``first_line - 15 + f``, ``first_line`` being the line of
  the burst's first residual; the offset is the one at which the RTL's
  memories took the reads in a simulation of this run, and the bench counts
  the reads one word period ahead of each fetch line. A lane's acquisition
  sets its timing to within a sample or so and one burst moves another's
  acquisition, so the lanes' reads do not line up. The generator picks for
  each request an edge 16 to 56 lines into its window so that the requests
  together meet every lane, and makes the run again with one more request
  while no choice does (at most six). Both configurations need four:
  release 1.3's requests meet one lane each, the derivative's 3, 1, 2 and 2.

Regenerating the cases
----------------------

The cases are generated, never edited. From the top of the checkout:

.. code-block:: sh

   python3 model/gen_cases.py

writes all thirteen runs into ``tests/cases`` (about 13 seconds on two
processes). ``--seed`` changes the seed of every run, ``--out`` the folder,
and run names on the command line select runs. The longest runs are
``axi``, with 178,944 lines because it goes on with the tests of the counter
clear, and ``bist``, with 37,410. An access carries a write strobe, 0xF
unless the run gives another, and a write with any other strobe gets
SLVERR.

The eight-lane derivative
-------------------------

The package reads the lane count of ``qsic8`` from the define
``QSIC_LANES_PER_GROUP``, which the model cannot see, so its regular
expression finds the 2 of release 1.3. Both generators therefore take
``--lanes-per-group 4``, which sets the environment variable before the
model is imported. Without the option they write the four-lane vectors
byte for byte. The derivative's runs are written into ``tests/cases/qsic8``:

.. code-block:: sh

   python3 model/gen_cases.py --lanes-per-group 4 --out tests/cases/qsic8 \
     workload turnaround resets reset_min slots plan overbook region doppler axi bist window isolation
   python3 model/gen_group_cases.py --lanes-per-group 4 --out tests/cases/qsic8

The runs are the same functions at eight lanes. Where a run loops over the
lanes it now covers all eight, and a switched lane is named by its place in
the switched group, so lane 3 of the four-lane runs becomes lane 5. Four runs
needed more than that:

- ``window`` repeats its eight bursts without the unique word on lanes 4
  to 7, 80 samples after the originals and at +25 MHz instead of -20 MHz.
  Under that overlap a delay of -4.3 samples was not always acquired at the
  correlator's limit of -4, so the copies use -5 samples. The copies send
  their last word at ``S + 960``, the last cycle of the symbol window.
- ``slots`` plays lanes 4 to 7 at 4.5 samples per symbol. The eight loads
  of a round then carry two steps, and a lane that took the step of a later
  load would play at the wrong rate.
- ``region`` adds a burst on lane 6 across each ``iso_en`` pulse, so that
  all four switched lanes meet the region going off.
- ``bist`` starts the lanes of the withdrawn requests 80 cycles apart
  instead of 150. With 150 the eighth lane would start 1,050 cycles after
  the first, and the hold could not find every first burst saved and every
  second one playing.

The workload spreads its eight carriers 19 MHz apart from -66.5 to
+66.5 MHz, with three slots on each lane and 128 bursts in all.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Run
     - Release 1.3
     - ``qsic8``
     - Change
   * - ``workload``
     - 21,020
     - 21,980
     - eight lanes
   * - ``slots``
     - 7,164
     - 8,124
     - eight lanes a round, lanes 4 to 7 at 4.5 samples per symbol
   * - ``region``
     - 9,328
     - 9,488
     - lane 6 added
   * - ``doppler``
     - 8,232
     - 8,552
     - eight lanes
   * - ``axi``
     - 178,944
     - 179,584
     - eight lanes of tracked state
   * - ``bist``
     - 37,410
     - 39,010
     - eight lanes across the withdrawn request
   * - ``window``
     - 13,504
     - 14,144
     - lanes 4 to 7 at start symbols 1 and 2, last word at ``S + 960``

Counts are in lines. ``turnaround``, ``resets``, ``reset_min``, ``plan``,
``overbook`` and ``isolation`` keep their length.

Each run checks its own intent while it is built: for example the
``overbook`` run fails to generate if the model's counters differ from the
drops that the run sets out to cause.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - Contents
   * - ``workload``
     - Peak load: every lane on, back-to-back 248-symbol 8PSK bursts at 4
       samples per symbol, a new slot for every burst.
   * - ``turnaround``
     - Two lanes with bursts back to back at the shortest spacing that the
       spec allows. ``info.txt`` gives every burst's first and last residual
       line and its first and last nonzero lane sample.
   * - ``resets``
     - ``axi_rst_n`` alone with a staged lower word lost, ``rst_n`` alone in
       mid-traffic with counters before and after, and accesses and an
       announcement in the first cycle after each reset.
   * - ``reset_min``
     - Each reset at its minimum length alone and together, then ``rst_n``
       and ``axi_rst_n`` falling in each cycle from two lines before an
       access's valid rises to eleven lines after it (offsets -2 to 11 in
       ``transfer_trials``). In ``core_wait_trials`` a status read, a
       counter clear, a plan write and a plan read each raise their valid
       just after the last ``axi_clk`` edge before the core reset asserts,
       once with the reset asserting midway between ``axi_clk`` edges and
       once at one, and must wait and get OKAY after the release. In
       ``response_drop_trials`` ``axi_rst_n`` falls while a read's and a
       write's response wait untaken (``ready=N``).
   * - ``slots``
     - Three rounds of one slot a lane, all starting in one cycle and
       announced in consecutive cycles, with leads near 900, down to 32, and
       up to 960.
   * - ``plan``
     - A plan rewritten between its two words and while its burst is in
       flight, an upper word written alone, and an upper word that disables
       the slot.
   * - ``overbook``
     - An overbooked lane, a late stream, symbols at and one cycle outside
       both ends of the window, a word right after its announcement, lengths
       2,560 and 2,561, announcements just outside their window, and
       ``DROP_LATE`` read at ``S + 1000`` of both late bursts.
   * - ``region``
     - ``iso_en`` raised while a switched lane plays, while another takes
       words and while a third waits for playback, an announcement and a
       stream across the falling edge, then a minimum pulse in mid-burst.
       After the first pulse, switched-lane slots are announced in the two
       cycles before ``region_ready`` rises, four cycles after ``iso_en``
       falls, and are dropped, and in the cycle of the rise, which plays in
       full (``ready_rise_line`` and ``announce_<line>`` in ``info.txt``).
   * - ``doppler``
     - One burst a lane at 24 samples per symbol with Doppler from 95 to
       100 kHz, whose tracked state is read back. ``info.txt`` gives the true
       and the acquired gain, Doppler and delay.
   * - ``axi``
     - Reads of ``TRACK_HI`` of all 256 slots before anything writes them,
       from a start state with bit 31 set in every memory word
       (``memory_start_bit`` in ``info.txt``, which the bench sets with
       ``+sram_start``). Then every register, SLVERR cases, plan layouts
       with each field at its limits, the staging rules, tracked-state
       layouts after acquisition and after the save, and the counter clear,
       as the top-level testbench page gives it under counter clear.
   * - ``bist``
     - Traffic and a quiet stretch for BIST, in which ``iso_en`` is high
       for 19 cycles in mid-run (``bist_region_off_lines``) and the hold
       sees counter reads, a clear and a write with a wrong strobe. Then a
       core reset, a plan reload and traffic again, and a request withdrawn
       while every lane plays, followed by reads of the stopped slots'
       tracked state, ``STATUS``, the counters and a plan word, and a core
       reset. Then further withdrawn requests, each with one burst a lane
       on its own slots, a ``STATUS`` read and a core reset, until the
       requests' fetch lines meet every lane.
   * - ``window``
     - One slot repeated 1,100 samples later, with words of the first burst
       after the second's announcement and the first burst's save
       suppressed, 1,056-sample bursts at 1,024 spacing, 1,024-sample
       bursts back to back, bursts whose first word is not the unique word
       at start symbols 1 and 2 on every lane, and two strong QPSK bursts
       that drive the LMS gain to its limits.
   * - ``isolation``
     - ``iso_en`` high from the start, three bursts on each always-on lane
       and three planned on each switched lane, which are dropped. Not a
       bench run of the sign-off command: ``make iso-sim`` plays it on the
       routed netlists with the region's outputs unknown.

What the model leaves out
-------------------------

- Cycle timing inside the block. The model does not say in which cycle a
  counter moves, the correlator writes or a save lands, only that it falls
  in its bound.
- The number of in-flight records, which the specification does not give, so
  the model never finds all of them busy.
- The symbol banks. Words go straight to the lane as symbols, so a bank
  overwritten while it plays would not show.
- The TAP and the BIST engines. The bench drives and checks them itself.
- Scan, ``test_mode`` and the SRAMs' own timing.

The synthetic bursts are only meant to be realistic enough to exercise the
design. With many bursts on the air at once the acquisition is poor, because
the correlator takes one composite sample a symbol, so the other bursts act
as noise. The ``cancellation_db`` figure in ``info.txt`` is therefore small in
the crowded runs, and it is not a check.

Cancellation depth and the carrier plan
---------------------------------------

The workload run places its four carriers 19 MHz apart at 38.75 MBd, so every
carrier's band of 48.4 MHz (roll-off 0.25) overlaps its neighbours, and the
residual is only 4.6 dB below the composite. An ordinary MF-TDMA plan keeps its
carriers apart, but at 4 samples per symbol only three of them fit the 155 MHz
of the composite. We space those three by a third of the sample rate
(51.67 MHz), which leaves a guard of 3.2 MHz between every pair of bands,
including the pair across the band edge. Four carriers that do not overlap
need 8 samples per symbol at a spacing of a quarter of the sample rate.

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 20 26

   * - Carriers
     - Symbol rate
     - Spacing
     - Bands
     - Depth
   * - 4
     - 38.75 MBd
     - 19 MHz
     - overlap
     - 4.6 dB
   * - 4
     - 38.75 MBd
     - 38.75 MHz
     - roll-off overlaps
     - 9.8 dB
   * - 3
     - 38.75 MBd
     - 51.67 MHz
     - apart
     - 16.3 dB
   * - 4
     - 19.375 MBd
     - 38.75 MHz
     - apart
     - 17.7 dB
   * - 1
     - 38.75 MBd
     - none
     - alone
     - 22.8 dB

The difference comes from the acquisition. The correlator's pre-filter cannot
separate carriers whose bands overlap, so in the workload the other bursts
pull the acquired phase off by 13 degrees and the Doppler by 60 kHz (medians
over the bursts), against 2 degrees and 11 kHz with three separate carriers,
and the lane's gain tracking takes up only part of that. Every run uses the
workload's 248-symbol 8PSK bursts back to back on each lane. The figures come
from ``model/cancellation_depth.py`` with the workload run's seed. Over four
seeds they move by 0.5 dB in the workload and by up to 5 dB for the burst
alone, so the last two rows are not firmly ordered.
