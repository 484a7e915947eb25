Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. A second pass over the plan added the
cases D1 to D6. Each row gives the failing case, its severity, the fix and the
test or run that covers it. The bench runs named here pass on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Eight carriers start slots in one cycle. With one announcement a cycle
       and the start implied by the announcement, the eighth slot is told
       seven cycles late and falls outside the correlator's window.
     - high
     - Announcements carry ``slot_time``, the start index modulo 1024,
       32 to 960 cycles ahead, and the context manager queues them.
     - bench run ``slots``
   * - R2
     - The bus between the groups and the top logic crossed a 70 um neck,
       with about 430 wires for some 330 tracks.
     - high
     - The top logic fills the west of the lower strip and the band under
       ``u_lanes_sw``, so it meets the region's pin edge along 1.44 mm.
     - top placement with global routing and its congestion map (run
       top-23): no overflow behind the clock tree, 6 tracks before it, none
       at the groups' pin edges
   * - R3
     - An AXI write to a slot in flight took effect in mid-burst, and a load
       between the two plan words mixed old and new fields.
     - high
     - Plan writes go through a 64-bit staging register committed by the
       upper word. Each burst reads the copy of its plan made at its
       announcement.
     - bench run ``plan``
   * - R4
     - Short back-to-back bursts put five bursts of one lane in flight
       against a bank pair of two, and the router stalled the shared symbol
       stream for over 600 cycles.
     - high
     - Bursts on a lane start at least 1,024 samples apart. A burst that
       breaks a rule or arrives incomplete is dropped whole and counted,
       and the router never stalls.
     - bench run ``overbook``
   * - R5
     - The region came back in the middle of a symbol stream and wrote the
       second half of a slot's words as the first rows of a bank. Lanes 4
       to 7 were named for any group size.
     - high
     - The switched lanes follow ``LANES_PER_GROUP``. Whether a switched
       lane takes a slot is decided at the announcement, and every record of
       a switched lane is cancelled when ``region_ready`` falls (D3).
     - bench run ``region``; ``make iso-sim``, the four-state run of the
       routed netlists on the vector set ``isolation`` with the region's
       outputs unknown, which passes on run top-28
   * - R6
     - BIST started from the TAP in mid-traffic switched ``A_BIST_EN`` while
       the delay line accessed every bank, which the macro forbids, and
       March C- erased the contexts.
     - high
     - A BIST start holds the core first, memory enables stay low for two
       cycles either side of the switch, and a core reset and plan reload
       follow.
     - bench run ``bist``, with the SRAM model's check of the mode switch;
       ``make bist-sim`` on the routed netlists, which passes on all 16
       memories of run top-28 and fails with a stuck cell in a top, an
       always-on and a switched memory
   * - R7
     - A group grid of Metal5 straps alone joins a Metal1 rail only where a
       strap lies over it, so most rails were cut off.
     - high
     - Metal4 straps over the cell area joined to the rails, crossed by
       Metal5 straps that also take the memories' supply pins.
     - the sign-off command's grid and IR checks, which pass on the routed
       group (run group-06, drop 0.084% on VDD against its 0.25%)
   * - R8
     - An ``s_axi_*`` output launched by a ``clk`` register had 1 ps of
       budget, and ready outputs gated by a ``clk`` reset missed by 0.6 ns.
     - medium
     - Every ``s_axi_*`` port is registered on ``axi_clk``, and the core
       reset is retimed onto ``axi_clk`` before it gates the ready outputs.
     - routed timing in ``func`` with the AXI budgets (run top-23, no
       AXI path among the misses)
   * - R9
     - The outline was sized for 100,000 cells against an estimate of
       114,000, and the hold buffers at the SRAM inputs were left out.
     - medium
     - The first outline is sized from the estimate with the hold buffers,
       and the outline is fixed from measured area at RTL freeze.
     - cell count at first synthesis (run records, lane count); the
       floorplan check of the L's utilization, which passes
   * - R10
     - The gain from the sum of the two half-word correlations falls as
       cos(step/2), to 0.64 at 24 samples per symbol and 100 kHz.
     - medium
     - The second half is rotated back by the measured step before the
       halves are added, and the sum is corrected from a table indexed by
       the step.
     - bench run ``doppler``; correlator unit test
   * - R11
     - At natural widths the plan needs 77 bits and the tracked state 84,
       against 64 each.
     - medium
     - The field table fixes 64 bits each (specification, Contexts).
     - bench run ``axi``
   * - D1
     - Symbols sent right after their announcement find both banks of the
       lane still taken, and the burst is dropped although every rule was
       kept.
     - high
     - Each slot has a symbol window from index S + 32 to S + 960, by
       which time the burst two before has finished playing.
     - bench run ``overbook`` with words in the first and last cycle of
       the window
   * - D2
     - A slot number that repeats soon has its new acquisition overwritten
       by the save of the burst still playing.
     - high
     - The lane loads from the in-flight record, and a save is suppressed
       once a newer burst of the same slot has been announced.
     - bench run ``window``
   * - D3
     - Bursts accepted before the region goes off survive in the always-on
       records and later play unknown bank contents.
     - high
     - When ``region_ready`` falls, every record, load and save of a
       switched lane is cancelled and counted.
     - bench run ``region``
   * - D4
     - At 1,024-sample spacing a burst's pulse tails overlap the next burst,
       and the start rule after a context switch was left open.
     - medium
     - Playback starts by composite index. The span with tails is
       specified, and a burst is dropped if its lane is still playing at
       its start.
     - bench runs ``window`` and ``turnaround``
   * - D5
     - A length field of 4,095 allows bursts that overrun a 2,560-symbol
       bank.
     - medium
     - Lengths above 2,560 are dropped and counted at the announcement.
     - bench run ``overbook`` with 2,560 and 2,561 symbols
   * - D6
     - Writing only a plan's upper word commits another slot's staged lower
       word.
     - medium
     - The staged lower word carries its slot and a valid flag, and a
       mismatched upper write commits the upper word alone.
     - bench run ``axi``

Eight-lane derivative
---------------------

The plan of the derivative ``qsic8`` was reviewed in the same way, by
working its cases through it. This review numbers its rows D1 to D5 on its
own, so they are not the rows D1 to D6 above. The covering runs are those of
the derivative's own layouts and benches.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - All eight lanes are on at 1.25 times the peak workload. The top's
       VSS carries about 1.6 times release 1.1's current over 1.7 times the
       area, and ``VDD_SW`` twice the current. With release 1.1's strap
       widths and trunks of fixed width the top reaches about 1.45% on VSS
       and 1.4% on ``VDD_SW``, over its 1.35% in release 1.1's split.
     - high
     - The power estimate is corrected to about 1.7 times release 1.1's.
       The tap counts are fixed, so straps and trunks are sized from the
       derivative's currents and checked to fit on TopMetal1 over the
       region. The drop is read on the first placed derivative. The split
       gives the top 1.45% and the group 0.15%.
     - the sign-off drop per rail of the routed top (run record
       ``qsic8-routed``), recorded with the tap currents. The drop of the
       placed top could not be read, since the sign-off analysis needs
       routed nets.
   * - D2
     - The plan's CI took the derivative only through placement, and its
       ``make signoff`` signed off release 1.1 alone.
     - high
     - CI routes every level of both configurations, with the early checks
       and the equivalence. ``make signoff`` rebuilds and signs off both
       configurations side by side, with the thread count pinned. CI's
       time is recorded.
     - the CI record ``ci-f6ee2f9`` with both configurations routed, and
       the release run ``release-1.3-signoff``, one ``make signoff`` of both
       configurations from a clean clone
   * - D3
     - The group macro is mirrored top to bottom, so east stays east.
       Partial-sum and residual pins near the group's east end are about
       0.7 mm from the combiner in ``u_lanes_sw`` and 2 mm in
       ``u_lanes_aon``. Different register counts on the two routes would
       put one group's four lanes a sample late, with their LMS reference
       a sample off.
     - medium
     - The pins sit where both instances reach the combiner with the same
       stage count, and the top gives both groups equal stage counts.
     - the derivative's bench run ``workload`` with all eight lanes busy (residual bit-exact
       against the model, LMS tracking on every lane), and the stage counts
       in the specification (group pipeline)
   * - D4
     - The cell limits (120,000 for the group, 180,000 for the top) admit a
       group that cannot be placed in its die, and a top above the 150,000
       cells a level that the sign-off command fits.
     - low
     - Not taken. The limit is a ceiling at twice the measured estimate.
       The outline at 62% and its die-area goal hold the fit.
     - the sign-off size check, and the die-area goal at the derivative's
       freeze (not yet set)
   * - D5
     - The plan said that SRAM inputs need 0.9 ns of hold at the fast
       corner. The macro's Liberty gives about 0.85 ns at the slow corner
       and 0.3 ns at the fast one.
     - low
     - The wording is corrected. One delay cell a pin covers both.
     - hold at the slow and fast corners in sign-off

Reset scheme of release 1.2
---------------------------

Release 1.2 changed how each reset asserts (the synchronizers sample their
pins, and the handover, the AXI slave and the context memories take the
core reset at clock edges), so the change was reviewed in the same way by
a reviewer with no part in it, who worked reset phases, corners and power-up
through the RTL and timed the paths in OpenSTA on the routed top. Its rows
are S1 to S6.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The core reset asserts just after the ``clk`` edge midway between
       ``axi_clk`` edges. The ready outputs were registered high at the
       ``axi_clk`` edge before, so with the valids high a write transfers
       at the next ``axi_clk`` edge, while the core is already in reset.
       It gets SLVERR, but the port has taken a transfer while the logic
       behind it is in reset.
     - medium
     - Taken in release 1.3. The core reset asserts three ``clk`` edges
       after the sampled pin, which the slave takes, so the readies are
       low at every ``axi_clk`` edge of the core reset.
     - the top bench's check of the ready outputs at every ``axi_clk``
       edge of the core reset and ``reset_min``'s ``core_wait_trials``;
       ``make unit-reset-split``
   * - S2
     - At power-up with ``clk`` not yet running, ``rst_n`` low and
       ``iso_en`` high, the clamps are undefined, since the core reset that
       closes them needs two ``clk`` edges (five from release 1.3).
       Release 1.1 closed them from the pin at once.
     - medium
     - The integration notes require ``clk`` to run for five cycles with
       ``rst_n`` low before ``VDD_SW`` is first turned off. Closing the
       clamps from the pin at once was not taken, since a clamp that
       closes between edges would let a mixed save reach the context
       banks before the core reset asserts.
     - not covered by a run; open
   * - S3
     - The three synchronizers of ``rst_n`` sample the pin each on its own,
       at 2.44 ns and 2.80 ns after the clock at the slow corner, so a pin
       that rises within about 0.2 ns of an edge releases the core and the
       region one edge apart. An announcement in cycle 0 for a switched
       lane is then dropped.
     - low
     - The pages and the RTL comment give the one-edge uncertainty.
       Sharing the first stage was not taken.
     - not covered by a run; open
   * - S4
     - The slave runs on for two ``axi_clk`` edges after ``axi_rst_n``
       falls, so a response valid can rise while ARESETn is low, which
       AXI4 asks not to happen.
     - low
     - Taken in release 1.3. The ready and valid outputs are cleared from
       the fall of ``axi_rst_n``.
     - the top bench's check of the outputs at every ``axi_clk`` edge with
       ``axi_rst_n`` low, ``reset_min``'s ``response_drop_trials`` and
       ``make reset-sim``
   * - S5
     - The interface page's example said that an acknowledge one ``clk``
       cycle before the core reset gets OKAY. The slave sees it only at
       the next ``axi_clk`` edge, where the core already counts as down.
     - low
     - The example now gives two ``clk`` cycles.
     - the interface page
   * - S6
     - The project's timing check of reset clears left out the output
       ports, the BIST fail bits and the hold of the last context access.
       With the fail bits added it showed -1.19 ns at their update: the
       state that selects it settles late behind the core reset's tree.
     - low
     - The core reset gates the fail bits' update as data. The check times
       the output ports (the residual through ``res_valid``), the fail
       bits' and ``sym_ready``'s gates and the context pins' hold. The
       region's synchronizer is not a source, since its outputs pass the
       clamps, which close at the same edge.
     - ``make flat-timing``, func and func_off at the slow and fast
       corners

Port closure of release 1.3
---------------------------

Release 1.3 changed when the core reset asserts and how the AXI outputs
take ``axi_rst_n``, so the change was reviewed in the same way by a
reviewer with no part in it, who swept the phase and length of both pins
through the RTL in simulation. The findings concern the first version of
the change, in which the slave read the output registers that the pin
clears. Its rows are P1 to P4.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - An ``axi_rst_n`` pulse that no ``axi_clk`` edge samples cleared the
       ready and valid outputs while the slave's state stayed. A response
       waiting behind ``bready`` never came back, and a write handed on
       after the pulse got no request, so the port hung (156 of 364 points
       of a sweep of 0.5 to 14 ns pulses at 13 phases). The pulse is below
       the minimum length, but release 1.2 passed over it.
     - medium
     - The pins are twins of registers that the AXI reset clears and the
       slave reads. The pin clears only the twins, which take the slave's
       next state again after their release, so such a pulse blanks the
       outputs for two edges at most.
     - ``make unit-reset-split`` (short pulses, no hang)
   * - P2
     - The request to the core clock registers was gated by the output
       clear, so the pin reached a data input. Falling within the capture
       window of the edge that raises ``req``, it could leave ``req``
       metastable, and the core clock registers could take the request in
       part.
     - medium
     - The gate is removed, and the pin's clear reaches no data input. A
       request raised at the first two edges after the fall is carried
       out whole, as the interface page gives.
     - the crossing check of the sign-off command and the structure of
       ``u_port_rst_sync``'s fan-out in ``make flat-timing``
   * - P3
     - The cleared outputs fed the handshake terms, so the clear reached
       the slave's held address, data and state between edges, where the
       AXI reset clears them at an edge.
     - low
     - The twins of P1 feed the handshake terms.
     - as P2
   * - P4
     - The pages said that the core reset starts two edges after the
       sampled pin (it is three), named no exception to resets changing
       only after an edge, and left rows S1, S2 and S4 as they were.
     - low
     - Corrected.
     - the pages
