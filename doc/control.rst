Quitman-SIC control units
=========================

The control units decide which announced slots are cancelled and keep every
accepted burst in step with the composite index. ``qsic_ctx_mgr`` owns the
four context banks, the announcement checks and the in-flight records, loads
and starts the lanes and writes their saves back. ``qsic_sym_router`` puts
the symbol stream into the lanes' banks. ``qsic_regs`` and
``qsic_axi_slave`` give AXI access to the plan, the tracked state, the status
and the counters. The rules below are the ones the specification and the
interface page leave to these units, and a test can rely on each of them.

All indices are composite indices (the cycle number, see the specification,
time base) in 20 bits. A difference of two indices is taken modulo 2\ :sup:`20`
and read as a signed number. ``START`` below stands for
``LATENCY - COMB_PIPE - LANE_PIPE`` of ``qsic_pkg`` (1,016 with
``LANE_PIPE`` = 12).

In-flight records
-----------------

There are two records for each lane, eight with four lanes and 16 with
eight. Record ``2 * L + b`` belongs to lane ``L`` and symbol bank ``b``, so
the record number gives the lane and the bank of its burst, and the
correlator tag is the record number. A record holds the slot, its age (from
which the start index ``S`` follows), the plan copy, the burst's end
``S + span`` and the progress flags.

Inside the context manager, lane and record numbers have only the bits that
the lane count needs (two and three with four lanes), so every array that
they index has an entry for each value. The arm's lane and tag keep the
widths of the plan's lane field (three and four bits), with the upper bits 0.

A record lives from its announcement until its lane start or its drop. Under
the spacing rules a lane never needs more than two records: the burst after
next is announced no earlier than ``S + 1088``, and by then the lane has
started or dropped the first one, at ``S + START`` or earlier.

Each record keeps an age, ``now - S``, which counts up every cycle that the
core is not held. The events of a record are tied to its age.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Index
     - Event
   * - ``a``
     - Announcement on the ports.
   * - ``a + 1``
     - Plan words read from banks 0 and 1.
   * - ``a + 4``
     - Decision. An accepted announcement's record is valid from
       ``a + 5``.
   * - ``S + 32`` to ``S + 960``
     - Symbol window.
   * - by ``S + 940``
     - Acquisition result from the correlator.
   * - ``S + 970``
     - Load deadline. A record whose symbols are incomplete or whose result
       has not been taken is dropped (``DROP_LATE``).
   * - ``S + START - 4`` or earlier
     - Context on the lane bus (``ctx_valid``).
   * - ``S + START``
     - ``lane_start`` at the group pin. The record is freed.

A burst whose ``sym_last`` comes on the wrong word is dropped as soon as the
router reports it, and is counted in ``DROP_LATE`` then. A record that has
not been loaded when its start is due is also dropped as late, which does not
happen while at most 16 loads wait together, because each load takes a cycle
and the deadline leaves ``START - 4 - 970`` cycles (42). Sixteen loads and
the two cycles of the read port need 18, so ``LANE_PIPE`` must stay at 36 or
below.

Announcement checks
-------------------

The start index and the window are worked out from the ports, and the plan
fields are checked as the specification's table gives. The lane checks follow
in the decision cycle, on the lane state as it stands after the previous
cycle. So an announcement in cycle ``a + 1`` already sees the effect of an
accepted announcement in cycle ``a``, and slots that start together, announced
in consecutive cycles, are checked exactly as if they came far apart.

Each lane keeps the start of its last accepted burst, the bank that its next
burst will take, and for each of its two banks the end of the burst that last
started from it. The next bank starts at 0 after a core reset and after the
region comes back, and it flips with each accepted burst. In the decision
cycle, with ``b`` the lane's next bank, the announcement is dropped as
``DROP_OVERBOOK`` when

* ``S - last_start`` is below 1,024 (negative included),
* ``S - end(b)`` is below 1,024 (negative included), or
* record ``2 * L + b`` is still in use.

A lane field that names no lane is dropped as ``DROP_PLAN`` first, so these
checks then look at the lane of the field's low bits and their result is not
used.

A stored index counts only while it is recent. A sweep looks at one stored
index a cycle, four for each lane over 32 cycles, and its steps past the last
lane are idle when there are fewer than eight lanes. It lets an index go once
the upper ten bits of ``now`` are at least two ahead of its own, which is
between 1,024 and about 2,100 cycles after the index. By then the rules
above can no longer fail for any legal announcement, and no stored index is
old enough to wrap into a false drop. The lane's playing end is let go the
same way.

A switched lane is refused (``DROP_REGION``) when ``region_ready`` was low in
the announcement cycle or is low in the decision cycle. Every dropped
announcement is counted once, in the first matching row of the
specification's table.

An accepted announcement marks every in-flight record and every started but
unsaved burst of the same slot as superseded, so that their saves are not
written.

Loads, arming and spans
-----------------------

One read port serves the records, one record a cycle. A load goes first, then
the arming of a correlator channel, then the span division. Among loads, and
among span divisions, the lowest record number goes first, and among arms
the lowest lane.

A record is ready for its load when its symbols are complete and its result
has been taken, and the lane's older record, if there is one, has started or
been dropped. The load puts the record's context on the bus in the layout
of the specification, with the carrier phase 0, the valid bit 1 and bit 127
the record's bank. A load is refused and the record dropped as
``DROP_OVERBOOK`` when the burst last started on the lane is still playing at
``S``, that is when its end lies after ``S``.

A lane's channel is armed for the older of the lane's records first. The
newer record is armed once the older one's result has been taken, and only
while ``chan_busy`` of the lane is low. The arm carries the record's start,
timing step and carrier frequency.

The span ``ceil((N + 8) * 2^24 / step)`` is worked out by a divider that takes
20 cycles a burst. Sixteen records are served in under 400 cycles, well
before the earliest start at ``S + START``. Until its span is known a record
counts as ending 65,536 samples after its start.

Correlator results
------------------

A result is taken (``res_ready`` high) when the tracked-state banks can take
its write in the same cycle or its write buffer is free. It is kept only when
the tagged record is in use, armed, still waiting for a result and on the
result's lane. A tag past the last record names no record in use, so its
result is dropped. A lane holds one acquired state, because the newer
record's result always comes after the older record's load. A result that would
replace a state still waiting for its load is dropped, and its burst then
ends as late. The result goes into the record and, through a one-entry
buffer, into words 2 and 3 of the slot, with the carrier phase 0 and the
valid bit set.

A channel is cancelled (``chan_cancel`` high for one cycle) when its record
is dropped as late while armed and waiting. ``chan_cancel`` of every switched
lane is high in every cycle in which ``region_ready`` is low.

Lane start and saves
--------------------

At the start the record is freed, and the lane takes the record's slot, its
superseded flag and its end. The end becomes the lane's playing end and the
end of the record's bank. Up to two started bursts a lane wait for their
saves, oldest first, and a lane's ``STATUS`` bit is high from its load until
the save of its oldest started burst has come back.

Each save from a group belongs to the oldest started burst of its lane. It is
dropped when that burst is superseded or belongs to a switched lane while
``region_ready`` is low. Otherwise it joins its group's save queue of four
entries, one for each lane of the group, which is enough because a group
delivers a save a cycle at most and each lane saves once a burst. When both
queues hold a save, the always-on group's queue is written first.
A queued save writes gain I, gain Q and the carrier phase of the slot's
tracked state and sets its valid bit, and keeps the Doppler and the delay of
the acquisition (bit masks 0x00FFFFFF on bank 2 and 0x400FFF00 on bank 3).

Context bank arbiter
--------------------

Each pair of banks takes one access a cycle at one slot address. Read data
comes two cycles after the access.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Banks
     - Client, first to last
     - Access
   * - 0 and 1
     - plan copy
     - Read of both words of the announced slot, in the cycle after the
       announcement.
   * -
     - AXI
     - Read of one word, or write of word 1, or write of both words in one
       cycle.
   * - 2 and 3
     - lane save
     - Masked write of both words.
   * -
     - correlator result
     - Write of both words.
   * -
     - AXI
     - Read of one word.

Region off
----------

In every cycle in which ``region_ready`` is low, every record of a switched
lane is dropped and counted in ``DROP_REGION``, whatever its progress, and a
load or arm on its way for one is not given. The switched lanes lose their
started bursts, their lane state and their queued saves, and their channels
are cancelled. Since the router finds no record for their slots, later words
of those slots are counted in ``DROP_SYMBOL``. A switched record is started,
and counted in ``CANCELLED``, only when ``region_ready`` is high in cycle
``S + START - 1``. Otherwise it is dropped in ``DROP_REGION``. A burst
already started on a switched lane is not counted again, since
``CANCELLED`` took it at its start.

Core hold
---------

While ``core_hold`` is high the control units stop. Records do not age, no
memory is accessed, no load, start, arm or symbol write is given, and
``sym_ready`` is low. Words and announcements that reach the units during
hold are discarded without a count. When the hold falls the units go on
from where they stopped. After a BIST run a core reset follows, and after a
request withdrawn before the engines start the specification (memory BIST)
gives what holds until the next core reset.

Symbol router
-------------

A word taken at the edge that ends cycle ``c`` has index ``c``. The router
looks for a record of the word's slot whose window holds ``c``. Two records
of one lane never have open windows together, because their starts lie at
least 1,024 apart. The word is written to the record's lane and bank at row
``k``, its number within the burst, counted from 0 from the first word that
fell inside the window. The word with number ``ceil(N / 10) - 1`` must carry
``sym_last``, and no earlier one may. A word that breaks this is not written
and fails the burst, and every later word of the slot counts as a word with
no record.

``DROP_SYMBOL`` counts every word for which no record with an open window
exists, or whose record is already complete or failed. The bank write reaches
the group pins three cycles after the word was taken.

Internal interfaces
-------------------

The four units meet on the buses below, all on ``clk`` except the AXI
handover.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bus
     - Signals and rule
   * - records, context manager to router
     - ``rec_valid``, ``rec_slot``, ``rec_age`` and ``rec_length`` of every
       record. A record number that is not in use for one cycle resets the
       router's count.
   * - progress, router to context manager
     - ``sym_done`` and ``sym_failed`` of every record.
   * - bank access, registers to context manager
     - ``bank_req`` is held with its address and data until ``bank_done``,
       which comes with the read data.
   * - handover, AXI slave to registers
     - ``req`` with the decoded access, held until ``ack`` is seen, and ``ack``
       with the read data, held until ``req`` falls. ``req`` is raised only
       while ``ack`` is low. The handover registers of both sides change
       only at edges of their own clock, also in reset. The slave withdraws
       ``req`` at the first ``axi_clk`` edge after the core reset asserts
       and raises none until the core reset is released, and the AXI reset
       clears ``req`` and its fields at the third ``axi_clk`` edge after
       ``axi_rst_n`` falls. The registers take the core reset as data and
       clear ``ack`` at the first ``clk`` edge after it asserts.
   * - counter events, to the registers
     - The number of events of each counter in the cycle.
