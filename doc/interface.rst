Quitman-SIC interface
=====================

This page specifies what is seen at the ports and in the registers of ``qsic``
and of its hardened partition ``qsic_lane_group``. The numbers and rules used
here are defined once, in the tables below or in the specification.

Top-level ports
---------------

All ports are synchronous to ``clk`` unless the table says otherwise. Every
port is active high unless its name ends in ``_n``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - Core clock, 155 MHz (6.451 ns).
   * - ``axi_clk``
     - in
     -
     - AXI clock, ``clk`` divided by two, rising edges aligned with ``clk``.
   * - ``tck``
     - in
     -
     - Test access port clock, up to 25 MHz, asynchronous to ``clk``.
   * - ``rst_n``
     - in
     - async
     - Core reset, sampled on ``clk`` by two-flop synchronizers
       (specification, resets).
   * - ``axi_rst_n``
     - in
     - async
     - AXI slave reset, sampled on ``axi_clk`` by a two-flop synchronizer
       (specification, resets).
   * - ``trst_n``
     - in
     - async
     - Test access port reset.
   * - ``cmp_i[11:0]``, ``cmp_q[11:0]``
     - in
     - ``clk``
     - Composite sample, two's complement, one sample in every cycle.
   * - ``res_i[11:0]``, ``res_q[11:0]``
     - out
     - ``clk``
     - Residual sample, two's complement, saturated.
   * - ``res_valid``
     - out
     - ``clk``
     - Residual valid.
   * - ``sym_data[31:0]``
     - in
     - ``clk``
     - Symbol word: ten 3-bit symbol indices in bits 29:0, first symbol in
       bits 2:0. Bits 31:30 are ignored.
   * - ``sym_slot[7:0]``
     - in
     - ``clk``
     - Slot that the word belongs to.
   * - ``sym_last``
     - in
     - ``clk``
     - Last word of the slot's burst.
   * - ``sym_valid``, ``sym_ready``
     - in, out
     - ``clk``
     - Symbol stream handshake. A word transfers in a cycle in which both
       are high.
   * - ``slot_start``
     - in
     - ``clk``
     - Slot announcement strobe, one slot per cycle.
   * - ``slot_id[7:0]``
     - in
     - ``clk``
     - Announced slot.
   * - ``slot_time[9:0]``
     - in
     - ``clk``
     - Composite sample index, modulo 1024, at which the announced slot
       begins.
   * - ``s_axi_awaddr[15:0]``, ``s_axi_awvalid``, ``s_axi_awready``
     - in, in, out
     - ``axi_clk``
     - AXI4-Lite write address channel.
   * - ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_wvalid``,
       ``s_axi_wready``
     - in, in, in, out
     - ``axi_clk``
     - AXI4-Lite write data channel.
   * - ``s_axi_bresp[1:0]``, ``s_axi_bvalid``, ``s_axi_bready``
     - out, out, in
     - ``axi_clk``
     - AXI4-Lite write response channel.
   * - ``s_axi_araddr[15:0]``, ``s_axi_arvalid``, ``s_axi_arready``
     - in, in, out
     - ``axi_clk``
     - AXI4-Lite read address channel.
   * - ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``, ``s_axi_rvalid``,
       ``s_axi_rready``
     - out, out, out, in
     - ``axi_clk``
     - AXI4-Lite read data channel.
   * - ``iso_en``
     - in
     - ``clk``
     - Isolation enable of the switched region. One cycle after it rises
       the outputs of ``u_lanes_sw`` are clamped and the region is held in
       reset (specification, region power).
   * - ``tms``, ``tdi``, ``tdo``
     - in, in, out
     - ``tck``
     - Test access port.
   * - ``scan_en``
     - in
     - all
     - Scan shift enable.
   * - ``test_mode``
     - in
     - static
     - Test mode. Clock gates pass the clock, and every reset synchronizer
       passes its reset pin to the flops through one multiplexer cell,
       which keeps the pin off the reset net in functional mode.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - all
     - Scan chains of the top and ``u_lanes_aon``.
   * - ``scan_sw_in[7:0]``, ``scan_sw_out[7:0]``
     - in, out
     - all
     - Scan chains of ``u_lanes_sw``. The outputs are clamped like every
       other output of the region.

Scan chains
~~~~~~~~~~~

Both configurations have the same 24 chains. Chains 0 to 7 of ``scan_in``
pass a chain of ``u_lanes_aon`` and then top flops, chains 8 to 15 hold top
flops only, and the eight chains of ``u_lanes_sw`` have ports of their own.
Only the lengths follow the lane count. The table gives the longest chain of
each kind in the scan stitching reports of ``top-36`` and ``group-11``
(release 1.0.1's layouts, which release 1.1 kept) and of the first placed
derivative, ``qsic8-top-01``.

.. list-table:: Longest scan chains, in flops
   :header-rows: 1
   :widths: 40 30 30

   * - Chains
     - Release 1.2 (LANES_PER_GROUP = 2)
     - qsic8 (LANES_PER_GROUP = 4)
   * - ``scan_in[15:0]`` to ``scan_out[15:0]``
     - 976
     - 1,607
   * - The ``u_lanes_aon`` chain in chains 0 to 7
     - 429
     - 811
   * - ``scan_sw_in[7:0]`` to ``scan_sw_out[7:0]``
     - 429
     - 811

Registers
---------

The AXI4-Lite slave decodes byte addresses of 32-bit registers on
``s_axi_awaddr`` and ``s_axi_araddr``. Every register is accessed whole. A
write with ``s_axi_wstrb`` other than 0xF, a write to a read-only or unlisted
address, and any access to an address that is not a multiple of 4 get a
SLVERR response and change nothing. A read of an unlisted address gets SLVERR
with data 0. Unused bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 20 18 8 54

   * - Address
     - Register
     - Access
     - Content
   * - 0x0000
     - ``ID``
     - RO
     - 0x51534943.
   * - 0x0004
     - ``STATUS``
     - RO
     - Bit 0 is ``region_ready`` and bit 1 is the core hold of memory BIST.
       Bit ``8 + L`` is high while lane ``L`` holds a burst that has been
       loaded and whose save has not yet come back. The bits of the
       switched lanes read 0 while ``region_ready`` is low. The busy bits
       are listed below.
   * - 0x0010
     - ``CANCELLED``
     - RW
     - Bursts started on a lane.
   * - 0x0014
     - ``DROP_WINDOW``
     - RW
     - Counters of the specification. Each is 16 bits wide, stops at
       0xFFFF and is cleared by the core reset and by a write to it.
   * - 0x0018
     - ``DROP_DISABLED``
     - RW
     -
   * - 0x001C
     - ``DROP_PLAN``
     - RW
     -
   * - 0x0020
     - ``DROP_REGION``
     - RW
     -
   * - 0x0024
     - ``DROP_OVERBOOK``
     - RW
     -
   * - 0x0028
     - ``DROP_LATE``
     - RW
     -
   * - 0x002C
     - ``DROP_SYMBOL``
     - RW
     -
   * - 0x1000 + 8 * ``s``
     - ``PLAN_LO``
     - RW
     - Context bits 31:0 of slot ``s`` (0 to 255), written through the
       staging register.
   * - 0x1004 + 8 * ``s``
     - ``PLAN_HI``
     - RW
     - Context bits 63:32 of slot ``s``.
   * - 0x2000 + 8 * ``s``
     - ``TRACK_LO``
     - RO
     - Context bits 95:64 of slot ``s``.
   * - 0x2004 + 8 * ``s``
     - ``TRACK_HI``
     - RO
     - Context bits 127:96 of slot ``s``. Bit 31 (context bit 127) reads 0.

.. list-table:: Busy bits of ``STATUS``
   :header-rows: 1
   :widths: 30 35 35

   * - Bits
     - Release 1.2 (LANES_PER_GROUP = 2)
     - qsic8 (LANES_PER_GROUP = 4)
   * - Lanes of ``u_lanes_aon``
     - 9:8
     - 11:8
   * - Lanes of ``u_lanes_sw``, 0 while ``region_ready`` is low
     - 11:10
     - 15:12
   * - Unused, read 0
     - 15:12
     - none

``STATUS`` is the only register with a bit a lane. ``CANCELLED`` counts a
burst when its lane start is given, and each drop counter counts an
announcement or a burst once, when it is dropped. A counter shows an event
two cycles after it.

Counter clear
~~~~~~~~~~~~~

A write to a counter's address with ``s_axi_wstrb`` = 0xF clears that
counter and gets OKAY. The written data is ignored, and the other counters
are not touched. A counter write with another strobe gets SLVERR and leaves
the counter as it was, and one that meets a reset ends as the AXI behaviour
below gives.

A clear acts in the ``clk`` cycle in which the core clock registers take the
write from the slave, which is the cycle in which they take the value of a
read. A counter write whose address and data transfer at one ``axi_clk`` edge
reaches that cycle together with a read whose address transfers at that
edge. Events of the counter in that cycle are kept, so after the clear the
counter holds exactly the events of that cycle (0 if there were none). An
event is therefore either in the value that a read at that point of an access
returns, or in the counter after a clear at that point, and never lost or
counted twice. A counter that has stopped at 0xFFFF is cleared in the same
way and counts again from the events of the clear's cycle. A read in the next
access returns the events after the clear, counted as usual. While the core
is held for memory BIST, counter writes are served like counter reads and
clear the counter. The core reset that follows BIST clears every counter
again.

For example, ``DROP_SYMBOL`` reads 0x0003, and a write of any data to 0x002C
lands in the cycle in which a fourth symbol word is dropped. The counter then
holds 1, and a read that follows returns 0x0001 if no further word was
dropped. The same write with ``s_axi_wstrb`` = 0x3 gets SLVERR, and the
counter goes on to 0x0004.

Plan staging
~~~~~~~~~~~~

A write to ``PLAN_LO`` goes to a staging register together with its slot
number and a valid flag, and the context bank is not changed. A write to
``PLAN_HI`` of slot ``s`` writes context word 1, and also word 0 from the
staging register if the flag is set and the staged slot is ``s``. The flag is
cleared by that commit and by either reset, so an upper word written alone
never carries another slot's lower word. A second ``PLAN_LO`` write replaces
the staged word, and an upper write of another slot leaves it in place.
Reads of ``PLAN_LO`` and ``PLAN_HI`` return the context bank, not the
staging register.

For example, software writes both words of slot 5 and then both words of
slot 9. A later write of ``PLAN_HI`` of slot 5 alone changes context word 1
of slot 5 and leaves word 0 of both slots as they were.

AXI behaviour
~~~~~~~~~~~~~

Every ``s_axi_*`` output comes straight from a register on ``axi_clk``, and
every input ends at registers on ``axi_clk`` after at most a few gates of
handshake logic. No ``s_axi_*`` port has a path to or from a ``clk``
register. The slave takes the address and
data of a write on their own channels in any order and holds them until the
response. It serves one access at a time. A write and a read that are both
held are served in turn, the one not served last going first, so neither
can starve.

A ``PLAN_LO`` write and every access that ends in SLVERR for its address or
strobes are answered by the slave alone. Every other access is handed to the
core clock domain with a four-phase request and acknowledge. Because
``axi_clk`` is ``clk`` divided by two with aligned rising edges, the handover
takes plain synchronous paths, and it does not depend on which ``clk`` edges
coincide with ``axi_clk`` edges. Plan and tracked-state accesses then pass
the context bank arbiter. The response of a ``PLAN_HI`` write is given after
the bank write, so an announcement made after ``s_axi_bvalid`` rises copies
the new plan.

Every ``s_axi_*`` output changes only at rising edges of ``axi_clk`` while
``axi_rst_n`` is high, also around a core reset. When ``axi_rst_n`` falls
the ready and valid outputs go to 0 at once, between edges, and stay 0
until the AXI reset is released.

No register of the slave is cleared by the core reset. The slave takes two
signals of the core's reset synchronizer as data at rising edges of
``axi_clk``: the sampled ``rst_n``, which falls at the second ``clk`` edge
after ``rst_n`` falls, and the core reset, which asserts three ``clk`` edges
later. The ready outputs ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready`` fall at the first ``axi_clk`` edge after the sampled
``rst_n`` falls, so they are low at every ``axi_clk`` edge from the one at
which the core reset asserts until after its release. An access whose valid
rises after the last ``axi_clk`` edge before the core reset asserts
therefore waits for the release.

The core reset asserts just after a ``clk`` edge, which is either an
``axi_clk`` edge or the ``clk`` edge midway between two. From the first
rising edge of ``axi_clk`` after it up to the first after the core reset is
released, the slave counts the core as down. At that first edge an access
that the slave has handed to the core clock registers ends with SLVERR
(with data 0 for a read) whether or not they have acknowledged it, and its
request is withdrawn. While the core is down the slave hands no access to
the core clock registers, clears the staging flag and answers every access
that it holds with SLVERR.

So a response raised at or before the last ``axi_clk`` edge before the core
reset asserts is the usual one, and every access whose address or data has
transferred and whose response comes later gets SLVERR. This includes a
write whose other half transfers only after the core reset. A
``PLAN_HI`` write that gets SLVERR is written whole if the context banks
took it by the ``clk`` edge at which the core reset asserts, and not at all
otherwise. After the core reset is released the ready outputs rise at the
second rising edge of ``axi_clk``, or later while a response waits to be
taken, so an access whose valid is already high transfers at the third.

For example, the core reset asserts just after a ``clk`` edge that lies
midway between ``axi_clk`` edges. A ``STATUS`` read that the core clock
registers acknowledged at that ``clk`` edge gets SLVERR at the next
``axi_clk`` edge, where the ready outputs fall, because the slave only sees
the acknowledge there. Had the registers acknowledged the read two ``clk``
cycles (one ``axi_clk`` cycle) earlier, it would have got OKAY at the
``axi_clk`` edge before the core reset asserts.

``axi_rst_n`` alone leaves the core running. When it falls the ready and
valid outputs go to 0 at once, so a response that was waiting is dropped,
and the access in progress is lost without a response. Behind the closed
port the slave runs on until its own reset asserts at the second rising
edge of ``axi_clk`` after ``axi_rst_n`` falls, so it can still hand an
access that it holds to the core clock registers at those two edges. Its
reset then sets the other ``s_axi_*`` outputs to their reset values (0,
which is OKAY for the responses) and clears the staging register. The
request to the core clock registers and its fields are cleared at the next
rising edge of ``axi_clk``, the third after ``axi_rst_n`` falls, and never
between edges, so the core clock registers take either the whole request or
none of it. A request that they
take is carried out with the host's own words, without a response, and no
other slot or counter is written. After the AXI reset is released, the
ready outputs rise at the next rising edge of ``axi_clk``, the third after
``axi_rst_n`` rises, unless the core is in reset.

While the core is held for memory BIST, status and counter accesses are
served and plan and tracked-state accesses wait, and every access behind a
waiting one waits with it. A waiting access is served when the hold falls,
or ends with SLVERR if a core reset comes first.

Shared resources
----------------

Requests that meet on one resource are resolved as the table gives. Where it
says that the order is free, either outcome can be seen and a test must
accept both.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests that meet
     - Outcome
   * - Plan copy of an announcement and AXI plan access (banks 0 and 1)
     - The plan copy goes first, and AXI waits for a cycle without one.
       Announcements arrive one a cycle at most, so AXI waits at most as
       long as announcements come in consecutive cycles.
   * - Lane save, correlator result and AXI tracked-state read (banks 2
       and 3)
     - The save goes first, then the correlator result, then AXI. Saves
       come at most once a burst and a result at most once a burst, so
       every client has a bounded wait.
   * - AXI plan write and an announcement of the same slot
     - An announcement made after the write's response copies the new plan.
       For an announcement made while the write waits for its response the
       order is free, but the copy holds either both old words or the
       words that the write leaves in the bank, never a mix.
   * - AXI tracked-state read and a save or correlator result of the same
       slot
     - The read returns the words before or after the write. The order is
       free.
   * - AXI counter clear and one or more events of that counter in the
       same cycle
     - The events are kept, and the counter holds exactly that cycle's
       events after the clear. A counter at 0xFFFF is cleared too. A read
       in the same cycle position returns the count without that cycle's
       events, so each event is seen by one of the two.
   * - Lane save and a newer accepted burst of the same slot
     - The save is not written when the newer burst was accepted before the
       save reached the context manager. When the two fall within a few
       cycles of each other the order is free.
   * - Two saves in one cycle (one from each group)
     - Each group has its own queue, and the always-on group's queue is
       written first when both hold a save. Saves of different lanes never
       change each other's slots.
   * - Announcements of slots that start in the same cycle
     - Announced in consecutive cycles, every one is accepted if it keeps
       the rules. Each takes its own lane and record.
   * - Symbol bank write and the lane's own read of its banks
     - The router writes only the bank of a burst that has not started, and
       the lane reads only the bank of the burst it plays, so the two never
       meet on one bank. The bank rule of the specification (symbols)
       guarantees it.
   * - Two bursts of one slot with open symbol windows
     - This needs two lanes for one slot. The word goes to one of them, and
       which one is free.
   * - Core reset during an AXI access
     - As in the AXI behaviour above.
   * - AXI reset during an AXI access
     - As in the AXI behaviour above.

``qsic_lane_group`` ports
-------------------------

Every input is registered inside the partition and every output comes from a
register inside it, so paths across the boundary are register to register.
``LANE`` below is a lane of the group, 0 to ``LANES_PER_GROUP`` - 1.

.. list-table::
   :header-rows: 1
   :widths: 28 6 66

   * - Port
     - Dir
     - Function
   * - ``clk``
     - in
     - Core clock.
   * - ``rst_n``
     - in
     - Group reset, already synchronized (for ``u_lanes_aon`` from its own
       synchronizer, which acts with the core's, and for ``u_lanes_sw`` the
       region reset).
   * - ``hold``
     - in
     - Core hold during memory BIST. Lanes stop and issue no memory access.
   * - ``bist_run``
     - in
     - Runs the group's memory BIST engine.
   * - ``bist_done``, ``bist_fail``
     - out
     - BIST result of all of the group's symbol banks, held while
       ``bist_run`` is high.
   * - ``ctx_valid``
     - in
     - Context load strobe for the lane named by ``ctx_lane``.
   * - ``ctx_lane``
     - in
     - Lane of the group that takes the context.
   * - ``ctx_data[127:0]``
     - in
     - Burst context, in the layout of the context table.
   * - ``lane_start``
     - in
     - Start of the loaded burst, one bit a lane.
   * - ``sym_wr_valid``
     - in
     - Symbol bank write strobe.
   * - ``sym_wr_lane``, ``sym_wr_bank``, ``sym_wr_addr[7:0]``
     - in
     - Lane, bank of the lane's pair and row of the write.
   * - ``sym_wr_data[31:0]``
     - in
     - Symbol word.
   * - ``fb_i[11:0]``, ``fb_q[11:0]``
     - in
     - Residual fed back to the lanes for the gain tracking.
   * - ``sum_i[15:0]``, ``sum_q[15:0]``
     - out
     - Sum of the group's lane samples.
   * - ``save_valid``
     - out
     - Lane save strobe, at most one a cycle.
   * - ``save_lane``
     - out
     - Lane that the save comes from.
   * - ``save_data[63:0]``
     - out
     - Tracked state at the end of the burst, in the layout of context
       words 2 and 3.
   * - ``scan_en``, ``test_mode``
     - in
     - As at the top.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - The group's eight scan chains, of the lengths given under scan
       chains above.

The widths of four ports follow the lane count. ``sum_i`` and ``sum_q``
keep 16 bits in both configurations, which hold the sum of four 14-bit lane
samples exactly.

.. list-table:: Port widths that follow the lane count
   :header-rows: 1
   :widths: 30 35 35

   * - Port
     - Release 1.2 (LANES_PER_GROUP = 2)
     - qsic8 (LANES_PER_GROUP = 4)
   * - ``ctx_lane``, ``sym_wr_lane``, ``save_lane``
     - ``[0:0]``
     - ``[1:0]``
   * - ``lane_start``
     - ``[1:0]``
     - ``[3:0]``

The rules below hold at the group's ports. An input is counted in the cycle
in which it is on the port, so it takes effect at the rising edge that ends
that cycle, and an output is counted in the cycle after the edge that
changed it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Rule at the ports
   * - Load and start
     - ``ctx_valid`` comes at least four cycles before the lane's bit of
       ``lane_start``, also when its read of word 0 is retried.
   * - Lane samples
     - Sample ``j`` of a burst started in cycle ``c`` is in ``sum_i`` and
       ``sum_q`` in cycle ``c + 12 + j``.
   * - Residual
     - The residual of the sum of cycle ``t`` is on ``fb_i`` and ``fb_q`` in
       cycle ``t + 5``.
   * - Save
     - A burst whose last sample is in the sum in cycle ``t`` puts its save
       on ``save_valid`` in cycle ``t + 11``. Saves that are due in the same
       cycle leave one a cycle in consecutive cycles, in any order. That is
       two at most in release 1.3 and four in ``qsic8``.
   * - ``hold`` high from cycle ``h`` to ``f``
     - The sum carries no sample of a burst in play from cycle ``h + 12`` on,
       and such a burst makes no save. ``save_valid`` is low from ``h + 2``
       to ``f + 2``, and a save that was due but had not left by ``h + 1`` is
       lost. Symbol writes and loads in cycles ``h`` to ``f`` are not made,
       and the pending copy is cleared, so a start after the hold needs a new
       load.
   * - Symbol banks
     - They keep their contents through ``rst_n``. BIST overwrites them.
   * - ``bist_run`` high from cycle ``r``
     - ``hold`` is high from cycle ``r - 9`` at the latest and as long as
       ``bist_run``. ``bist_done`` is low from cycle ``r + 4`` to ``r + 2560``
       and high from ``r + 2601`` while ``bist_run`` stays high, and
       ``bist_fail`` is valid while ``bist_done`` is high. Both are low from
       reset until the first run and from the third cycle after ``bist_run``
       falls. When ``bist_run`` falls before ``bist_done`` has risen, the
       engine needs some cycles to leave BIST mode, so ``hold`` stays high
       for nine cycles more.
