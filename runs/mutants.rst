Mutants of the top-level testbench
==================================

Mutants are drawn and judged by the sign-off command (check ``mutants``) on
the RTL of ``qsic``, with the twelve bench runs. The lane group is judged the
same way at its own level: the mutants are drawn in ``qsic_lane_group``, and
both copies of the mutated group run in the top-level testbench. All runs
were made on the four-lane build of the RTL.

.. list-table:: Top level
   :header-rows: 1
   :widths: 24 38 38

   * - Run
     - All modules (bar 85%)
     - Control logic (bar 70%)
   * - ``mutants-01``
     - 24 of 30 caught, 2 proved equivalent (80%)
     - passed
   * - ``mutants-02``, after the AXI row walk
     - 25 of 30 caught, 1 proved equivalent (83%)
     - passed
   * - ``mutants-03``, the bench of ``mutants-02`` on the RTL with the
       clamps closed through core reset
     - 25 of 30 caught, 1 proved equivalent (83%)
     - 17 of 20 caught, 1 proved equivalent (85%)
   * - ``mutants-04``, same RTL, with the SRAM enable guard and the new window
       and overbook stimulus
     - 26 of 30 caught, 1 proved equivalent (87%)
     - 19 of 20 caught, 1 proved equivalent (95%)
   * - ``mutants-05``, bench of ``mutants-04`` with the guard inside the
       macro model
     - 26 of 30 caught, 1 proved equivalent (87%)
     - 19 of 20 caught, 1 proved equivalent (95%)

.. list-table:: Group level
   :header-rows: 1
   :widths: 24 38 38

   * - Run
     - All modules (bar 85%)
     - Control logic (bar 70%)
   * - ``group-mutants-01``, bench of ``mutants-03``
     - 17 of 30 caught, 1 proved equivalent (57%)
     - 14 of 20 caught, 1 proved equivalent (70%)
   * - ``group-mutants-02``, bench of ``mutants-04``
     - 20 of 30 caught, 1 proved equivalent (67%)
     - 16 of 20 caught, 1 proved equivalent (80%)
   * - ``group-mutants-03``, bench of ``mutants-05``
     - 20 of 30 caught, 1 proved equivalent (67%)
     - 16 of 20 caught, 1 proved equivalent (80%)

``mutants-01`` left a context bank address bit stuck at 0 alive, because no
run wrote two slots that differ in one address bit. The ``axi`` run now writes
and reads back the plan of slots 0 and 1, 2, 4 to 128, and ``mutants-02``
catches that mutant.

The draw moved between ``mutants-02`` and ``mutants-03`` with the clamp
change of the top, so ``mutants-03`` was run again with the old bench as the
baseline for ``mutants-04``. The save bit 38 mutant of ``qsic_iso_clamp`` left
the draw, and ``clamp_q`` stuck at 0 came in.

Changes for ``mutants-04``
--------------------------

The drain state mutant of ``qsic_mbist`` drops ``A_BIST_EN`` in the cycle
after the last read of the march. The kit's model of the macro accepts that,
and nothing at the ports changes. The benches now simulate the macro with a
model of our own (``tb/models``, named under ``[[macro]]`` in both sign-off
configurations), which wraps the kit's behavioral core and checks the rule
of the Memory BIST section of the specification: ``A_MEN`` and
``A_BIST_MEN`` must be low at the two rising edges before a change of
``A_BIST_EN`` and at the two after it. A change in the same time step as a
rising edge comes from a register and is checked; one at any other time
comes from an asynchronous reset and is not. The check catches the drain
state mutant, a write strobe left on outside the march (``state == MARCH``
stuck at 1, at both levels) and a wait count that reads as 0 in the group's
engine. On a copy of the RTL with the drain state taken out of the enable,
the ``bist`` run stops with::

  %Error: RM_IHPSG13_1P_256x32_c2_bm_bist.v:71: Assertion failed in
  qsic_tb.dut.u_delay_line.g_bank[0].u_sram.u_macro: A_BIST_EN changed to 0
  with a memory enable high at the edges before (11)

The first version of this check was bound into the macro from the bench,
which the sign-off command's design check refuses as a bench that reaches
inside the design, and the figures of ``mutants-04`` and
``group-mutants-02`` come from that version.

The ``overbook`` run now reads ``DROP_LATE`` at index ``S + 1000`` of both
late bursts. A burst that is still incomplete at ``S + 970`` must be counted
by then, and a record that waits for its launch age (``S + 1016``) to be
dropped reads one less. This catches ``rec_age == LATE_AGE`` stuck at 0 in the
context manager.

The ``window`` run has two new burst sets, described with the symbol fetch
mutant below and with the group's survivors.

Survivors of ``mutants-04``
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Reading
   * - ``qsic_bist_ctrl``, ``wait_count`` bit 3 when the request falls in the
       quiet state
     - The count is loaded again before it is next read, so no output can
       change. Not proved by the tool, so it stays a survivor.
   * - ``qsic_symbol_fetch``, bit 3 of the start symbol's shift stuck at 1,
       tap 3 of lane 0
     - Tap 3 of the start window holds symbol ``start_symbol - 5``, and it is
       used only when that symbol is 0 to 2. The start symbol is ``T(0) >> 24``
       plus 5, and with a step of at most 4,194,304 and any 10-bit delay
       ``T(0) >> 24`` lies between -5 and -2 (-5 and -3 for the correlator's
       -4 to +4 samples). So only taps 6 and 7 ever hold a symbol of the first
       word, and taps 0 to 5 of the start window are dead logic. No input
       reaches this mutant.
   * - ``qsic``, ``clamp_q`` stuck at 0
     - The clamps never close. The region is held in reset while ``iso_en`` is
       high, and every output of the region is 0 in reset, so the open clamp
       passes the same 0. Only a bench that drives the region's outputs while
       it is off could see it, and the RTL does not model that.
   * - ``qsic_ctx_announce``, bit 0 of the lane stuck at 1 in the region test
     - Lanes 0 and 1 still compare below 2, and lanes 2 and 3 above, and
       lanes 4 to 7 are dropped as a bad plan first, so no output can change.
   * - ``qsic_lane`` (control), ``save_valid`` set instead of cleared by
       ``hold``, lane 2
     - The context manager ignores saves while ``core_hold`` is high, and
       after BIST a core reset clears the flag. Only a request withdrawn
       before the engines start, in traffic and with no reset after it, lets
       the stale save through, where it takes the started record of the
       burst that the hold stopped. Release 1.1's ``bist`` run now ends with
       such a request while every lane plays, and ``eco-hold-mutants``
       catches the mutant (number 104 of the ECO top's control draw) there:
       slot 162 on lane 2 reads the stale save in both tracked words
       instead of its acquired state (0x2510 gives ``e8fd1f82`` for
       ``e8fb3f5f``), and ``STATUS`` shows lane 2 idle (``0b01`` for
       ``0f01``).

The symbol fetch mutant cannot be caught, but its reachable neighbours could
not be caught either. Only lane 3 ever started with a first word other than
the unique word, and symbols 0 to 3 of the unique word (3, 3, 5, 5) read the
same through a shift with bit 3 stuck at 1. The ``window`` run now sends eight
bursts whose first word is random and whose symbols 10 to 31 are the unique
word, so the acquired delay follows the burst's. Each lane gets one at -1.2
samples (start symbol 1) and one at -4.3 samples, which the correlator gives
as -4 (start symbol 2, symbols 0 and 1 in taps 6 and 7). The case generator
stops if a lane misses either start symbol. The tap 3 mutant, moved by hand
into tap 6 and into tap 7 of lane 0 in the mutated netlist of ``mutants-03``,
passes all twelve runs with the old vectors and fails the new ``window`` run
at line 7160.

The bar over all modules is met at the top, with one mutant to spare, and the
row ``qsic:mutants`` of the open items has nothing left to fail under it.

Survivors at the group level
----------------------------

The group's ``mutants`` check still misses its bar by six mutants. Two burst
sets in the ``window`` run catch the two survivors that a sound test could
reach: two QPSK bursts at an amplitude of 2,600, above full scale, whose
tracked gain I sits at +2,047 and -2,048 for 351 and 1,239 samples, and the
second of them 600 symbols long, so that symbol counts past 512 matter. They
catch the limit value of the LMS gain and bit 9 of the length stuck at 0,
both in lane 1 of the group. The new ``window`` stimulus also catches a
``burst_start`` condition stuck at 1 in lane 1's symbol fetch (first failing
line 7554, while lane 1 plays slot 67), and the enable guard catches the two
``qsic_mbist`` mutants. The rest read as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Reading
   * - ``qsic_lane_context``, ``pending_bank`` stuck at 0 in the prefetch bank
     - Used only when the load's read of word 0 is retried, which needs a
       symbol write or a fetch on that bank in the load cycle. The router
       fills a bank by ``S + 960``, the load comes at ``S + 970``, the burst
       in play fetches from the other bank, and the next words for this bank
       come no earlier than ``S + 2,080``.
   * - ``qsic_lane``, ``~bank_write`` stuck at 1 in the prefetch (and, in
       control logic, ``hold`` stuck at 0 there)
     - The same collision never happens. A load issued in the cycle before
       ``core_hold`` rises reaches the lane together with the hold, so
       without ``~hold`` one read of word 0 goes out in the first hold cycle.
       The pending copy is cleared by the hold, and the read is more than two
       cycles from any change of ``A_BIST_EN``, so neither an output nor the
       guard sees it.
   * - ``qsic_carrier_nco``, bit 0 of the phase stuck at 1 in the sum
     - The increment is the frequency shifted by 12 plus the Doppler shifted
       by 8, and the start phase is shifted by 20, so bits 7:0 of the phase
       are always 0. The mutant adds 1 once, which never carries into the top
       ten bits or into the saved bits 31:20.
   * - ``qsic_clk_gate``, test enable stuck at 1
     - The datapath clock of the lane never stops. The stages then compute
       zeros from zeros, which is what they hold while stopped. Power only.
   * - ``qsic_lane_group``, ``hold_q`` stuck at 0 in the save arbiter
     - A save can be granted in the first hold cycle. The context manager
       drops it under ``core_hold``, and the lane has dropped it too, so only
       the round-robin pointer moves.
   * - ``qsic_carrier_rotate``, ``reference_q`` not reset; ``qsic_lms``,
       ``tracked_i`` not reset
     - The first keeps a stale value only until the first enabled clock of
       the datapath after a reset, where the gain stage multiplies it by a
       gain sum that is still 0, because the tracked gain is reset. The
       second reaches only the gain stage, whose references are 0 outside a
       burst, until the first update of the burst restarts it from the
       context. The first 14 samples use the context's gain.
   * - ``qsic_symbol_fetch``, ``fetch_issued_2`` stuck at 1
     - The word register reloads the active bank's read register in every
       cycle. That register holds the last word read from the bank, which is
       the word already in place (word 0 from the load's read at the start).
   * - ``qsic_symbol_fetch``, the modulation in tap 0 of the start window, and
       bit 1 of ``start_symbol - 8`` in tap 2
     - Dead taps of the start window, as for the top's symbol fetch mutant.
       Tap 2's index with bit 1 inverted still lies between -6 and -3.
   * - ``qsic_symbol_fetch`` (control), ``active_bank == bank`` stuck at 1 in
       the fetch
     - The other bank is read at the same address. A write still wins that
       port, the word register takes the active bank's data, and a prefetch
       that loses the cycle is retried in the next one, long before the
       start needs the word.
   * - ``qsic_lane_context`` (control), ``prefetch_issued_2`` inverted
     - The first word register follows the pending bank's read register in
       every cycle but the one in which the load's read arrives. From the
       next cycle that register holds word 0, three cycles after the load,
       and the start comes at least four cycles after it.
   * - ``qsic_lane`` (control), ``first_update`` stuck at 0 for the saved
       Doppler and delay
     - A save writes only gain, phase and the valid bit into the banks
       (write masks ``00FF_FFFF`` and ``400F_FF00``), so the Doppler and delay
       of a save are never stored.

These readings are our own. Apart from the symbol fetch taps, whose range
is derived above, none is proved by the tool, and the group's
``qsic_lane_group:mutants`` stays in the open items. The bar can only be met
with another draw or with proofs that close these mutants.

Second look at the group's survivors
------------------------------------

``mutants-05`` and ``group-mutants-03`` were run with the guard as it now
stands in the macro model, on the same bench and vectors. The survivors of
both are exactly those read in the two tables above. We looked for stimulus
that a correct design allows and that would reach the group's survivors, and
found none, so no vectors were changed.

The start value mutant looks as if a QPSK burst whose first word is not the
unique word would catch it, because it forces the QPSK bit into the start
window. But Yosys builds one inverter of ``pending_modulation`` for each tap
of the start window, and the drawn one feeds tap 0, whose start index is
``start_symbol - 8`` and never above -5. The bursts of the ``window`` run with
a random first word are all 8PSK, and they already put even symbols into the
live taps: slot 90 on lane 3 starts with symbols 6 and 1 in taps 6 and 7, and
slot 91 on lane 0 with 1 and 0. We made copies of the RTL with the QPSK bit
forced in one tap of every lane and ran them with the present vectors.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Copy
     - Result
   * - Tap 0 forced (the drawn mutant)
     - All twelve runs pass
   * - Tap 6 forced
     - ``window`` fails at line 6770, the first line of slot 90
   * - Tap 7 forced
     - ``window`` fails at line 7320, the first line of slot 91

The prefetch survivors (``pending_bank`` in the prefetch bank,
``~bank_write`` and ``active_bank == bank`` in the bank enables, and
``prefetch_issued_2`` and ``fetch_issued_2`` in the word registers) all need
a read of word 0 that meets a write or a fetch on the same bank. The router
sets ``sym_done`` on the edge that registers the last word's write, and the
load then takes two cycles more than the write to reach the lane. We tried
two bursts on lane 0 whose words start at ``S + 925``, so that the load
comes straight after the last word, and logged the lane's bank enables in a
copy of the RTL::

  write=01 addr=11 at 69936 ns
  prefetch bank=0 write=00 fetch=0 at 69949 ns

The load reaches the lane two cycles after the last write, and the 14
survivors of the group's draw all pass the ``window`` run with these bursts
added, so the bursts were not kept. A fetch never meets the prefetch either,
because a burst takes the bank that the lane's previous accepted burst did
not take, and the burst last played from that bank has ended by index
``S - 1024``.

The two hold survivors (``hold_q`` in the save arbiter and ``~hold`` in the
prefetch) change an output only if ``core_hold`` falls again without a core
reset, within a cycle or two of a save or a load. The bench places the BIST
start only to within 8 to 40 lines of the model's hold, stops comparing
residuals after a hold until the next core reset, and the model does not
cover traffic across a withdrawn hold. A test for them needs a request
withdrawn in the quiet state, timed to the cycle, and both the bench and the
model extended to follow the traffic after it.

Netlists
--------

The ``bist`` run was also made on the snapshot's routed netlists of the top
and the group, with the kit's cell models, in the simulator. From one random
start of the top it passes, with 32 changes of ``A_BIST_EN`` over 16 macros
and no guard failure, in 18 minutes. From unknown flip-flops the guard again
sees 32 changes and no failure in 5 s, but the run fails on 6,039 lines of
unknown ``scan_sw_out``, where a chain of the region ends at a flip-flop
without reset. That rule is not the guard's. The other starts of the
sign-off's gate-level check were not run.

The group's own testbench
-------------------------

The group now has a bench of its own (``qsic_lane_group_tb``, eight runs
from ``tests/cases/group_*``), and it is the main bench in the group's design
file. It drives the partition at its ports, so it can make the cases that
the top never produces: loads whose read of word 0 meets a write or a fetch,
loads of the bank in play, holds next to loads and saves and withdrawn
without a reset, and saves compared in all 64 bits. The figures come from
the sign-off command on the same draw as ``group-mutants-03``, with ``-j 4``
(about 150 s a run).

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Run
     - All modules (bar 85%)
     - Control logic (bar 70%)
   * - ``group-mutants-04``, first version of the group bench, with bursts
       of one length in ``workload``
     - 24 of 30 caught, 1 proved equivalent (80%)
     - 17 of 20 caught, 1 proved equivalent (85%)
   * - ``group-mutants-05``, the bench as it stands, with lengths of 248 to
       300 symbols in ``workload``
     - 24 of 30 caught, 1 proved equivalent (80%)
     - 18 of 20 caught, 1 proved equivalent (90%)

Of the survivors read above, these are now caught:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Caught by
   * - ``qsic_lane_context``, ``pending_bank`` stuck at 0 in the prefetch
       bank
     - ``prefetch``: loads of bank 1 at each line from two before to two
       after a fetch of the burst in play on bank 1.
   * - ``qsic_lane``, ``~bank_write`` stuck at 1 in the prefetch
     - ``prefetch``: a write to the named bank on the load's line.
   * - ``qsic_lane_group``, ``hold_q`` stuck at 0 in the save arbiter
     - ``hold``: both lanes save together, and the hold reaches the arbiter
       between the two saves, so only one may leave.
   * - ``qsic_symbol_fetch``, ``fetch_issued_2`` stuck at 1, and
       ``qsic_lane_context`` (control), ``prefetch_issued_2`` inverted
     - ``prefetch``: a load of the bank in play leaves word 0 in that bank's
       read register, and the fetches between the load and the start leave
       other words in it.
   * - ``qsic_lane`` (control), ``first_update`` stuck at 0 for the saved
       Doppler and delay
     - Every run with saves, since the bench compares all of ``save_data``.
   * - ``qsic_symbol_fetch`` (control), ``burst_start`` stuck at 1 in
       ``end_count``
     - ``workload``: each burst is loaded while the one before plays, with
       another length, and the burst in play then ends in the wrong place.
       It survived ``group-mutants-04``, whose bursts all had one length.

The remaining survivors read as before. Their places in the RTL were
checked in the mutated netlist of the draw.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Reading
   * - ``qsic_carrier_nco``, bit 0 of the phase stuck at 1 in the sum
     - Bits 7:0 of the phase are always 0, as read above.
   * - ``qsic_clk_gate``, test enable stuck at 1
     - The same as ``test_mode`` high, which the group's ports allow and
       which changes only power.
   * - ``qsic_carrier_rotate``, ``reference_q`` not reset; ``qsic_lms``,
       ``tracked_i`` not reset
     - As read above. The ``reset`` run resets both lanes in mid-burst and
       starts new bursts at once, and the mutant runs start every flop at a
       random value, with no change at the ports.
   * - ``qsic_symbol_fetch``, the modulation in tap 0 of the start window,
       and bit 1 of ``start_symbol - 8`` in tap 2
     - Dead taps, as read above. The ``rates`` run plays 8PSK bursts with
       even first symbols at every start symbol that a 10-bit delay gives at
       4 samples per symbol (delays -512, -510, -300, -100, 100 and 400 give
       3, 3, 2, 1, 0 and -1). At a delay of -510 or less the start symbol is
       3 and tap 5 holds symbol 0, so taps 5 to 7 are live, and taps 0 to 4
       stay dead.
   * - ``qsic_lane`` (control), ``~hold`` stuck at 0 in the prefetch
     - Only the memory guard could see the read in the first hold cycle.
       The engine changes ``A_BIST_EN`` five cycles after ``bist_run`` is on
       its port, so the guard sees that read only when ``bist_run`` rises two
       to five cycles before ``hold``. The interface page asks for ``hold``
       at least nine cycles ahead, as the BIST controller gives it.
   * - ``qsic_lane`` (control), ``active_bank == bank`` stuck at 1 in the
       fetch
     - The fetch also reads the other bank. A prefetch on that bank in the
       same cycle is retried, and the word it reads lands two cycles after
       it, before any later fetch can change that bank's read register. The
       retry costs one cycle, and a start four cycles after a load can only
       meet it if the load comes at a fetch of the burst in play, which ends
       at least ten symbols after its last fetch.

We also ran the bench on copies of the RTL with a change of our own. With
``save_valid`` set instead of cleared by ``hold`` in the lane (the survivor
of the top's ``mutants-04``), ``hold`` fails at line 805 and ``bist`` at
line 3611 (``save_valid expected 0 got 1``). With one bit of one
coefficient of the interpolator table changed (phase 9, tap 7, 8 to 9),
seven runs fail, ``workload`` first at line 5672 (``sum_q expected 0066 got
0067``), and only ``reset`` passes.

Six of the 30 drawn mutants cannot be reached from the ports, so the bar of
26 cannot be met on this draw. Three of them (the NCO's bit 0 and both start
window taps) sit in logic that is being taken out of the lane, and the draw
may move with it.

After the RTL findings
----------------------

The NCO's bits 7:0, taps 0 to 4 of the start window, the mixer's sign bits
and the estimator's constant bits were taken out of the RTL, and the lane
and record numbers of the context manager and the estimator were sized to
the lane count (commits ``30812dc`` and ``83d9d55``). The draw moved where
the expressions changed. Both levels were run with the sign-off command's
``mutants`` check on the new RTL, with ``-j 4``: the group in 116 s
(``group-mutants-06``) and the top in 463 s (``mutants-06``).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Run
     - All modules (bar 85%)
     - Control logic (bar 70%)
   * - ``group-mutants-05``, before
     - 24 of 30 caught, 1 proved equivalent (80%)
     - 18 of 20 caught, 1 proved equivalent (90%)
   * - ``group-mutants-06``, after
     - 27 of 30 caught, 1 proved equivalent (90%)
     - 18 of 20 caught, 1 proved equivalent (90%)
   * - ``mutants-05``, top, before
     - 26 of 30 caught, 1 proved equivalent (87%)
     - 19 of 20 caught, 1 proved equivalent (95%)
   * - ``mutants-06``, top, after
     - 27 of 30 caught, 1 proved equivalent (90%)
     - 19 of 20 caught, 1 proved equivalent (95%)

Both levels now meet both bars. The survivors are the ones read above:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Level
     - Survivors
   * - Group, all modules
     - ``qsic_clk_gate`` test enable stuck at 1 (lane 0), ``reference_q``
       of ``qsic_carrier_rotate`` and ``tracked_i`` of ``qsic_lms`` never
       reset (lane 1)
   * - Group, control
     - ``~hold`` stuck at 0 in the prefetch (lane 0), ``active_bank ==
       bank`` stuck at 1 in the fetch (lane 1)
   * - Top, all modules
     - ``wait_count`` bit 3 of ``qsic_bist_ctrl``, ``clamp_q`` stuck at 0,
       bit 0 of the lane stuck at 1 in the region test of
       ``qsic_ctx_announce``
   * - Top, control
     - ``save_valid`` set instead of cleared by ``hold`` in lane 0 of
       ``u_lanes_sw``

None of them is proved by the tool. Their readings are those of the tables
above, and no test was changed for this draw.

The eight-lane derivative
-------------------------

``qsic8`` is the same RTL with four lanes a group, so the sign-off command
draws its mutants again at both levels (``signoff/qsic8_lane_group.toml``
and ``signoff/qsic8.toml``). The group runs in ``tb/qsic_lane_group_tb.sv``
and the top in the patched bench of release 1.1, both on the vectors of
``tests/cases/qsic8``. All runs used ``-j 4``.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Run
     - All modules (bar 85%)
     - Control logic (bar 70%)
   * - ``qsic8-group-mutants-01``, eight group runs
     - 27 of 30 caught, 2 proved equivalent (90%)
     - 18 of 20 caught (90%)
   * - ``qsic8-group-mutants-02``, with the ``loads`` run
     - 27 of 30 caught, 2 proved equivalent (90%)
     - 19 of 20 caught (95%)
   * - ``qsic8-mutants-01``, top, first vectors
     - 25 of 30 caught, 1 proved equivalent (83%)
     - 17 of 20 caught, 1 proved equivalent (85%)
   * - ``qsic8-mutants-02``, top, new ``window`` and ``slots``
     - 26 of 30 caught, 1 proved equivalent (87%)
     - 18 of 20 caught, 1 proved equivalent (90%)

The draw did not move between the two runs of each level. The first top
run missed its bar by one mutant. Three survivors got a test:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Test
   * - Group (control), ``burst_start`` inverted as the enable of
       ``active_doppler``, lane 2
     - The active copy then follows every load, and the lane takes its saved
       Doppler from it at the first LMS update. No run loaded the next
       context that early. The new group run ``loads`` loads it 1 to 34
       lines after each start, and the run fails at line 1990 (``save from
       lane 2 data 72d20aff50fd528a, expected one of
       2:72d20afa66fd528a``).
   * - Top, bit 1 of record 8's age inverted in ``age <= WINDOW_LAST``
     - Record 8 is the first burst of lane 4, and only ages 960 and 962
       change. The copies on lanes 4 to 7 of ``window`` now send their last
       word at ``S + 960``, and the run fails at line 8040 (``res_i expected
       ffe got fff``).
   * - Top (control), ``ctx_valid`` stuck at 1 for ``pending_step``, lane 2
       of ``u_lanes_aon``
     - The pending step follows every load on the group's bus, and all
       bursts of a round of ``slots`` had one step. Lanes 4 to 7 now play
       at 4.5 samples per symbol, and the run fails at line 4174.

Before the ``window`` change, the same record mutant written by hand into
a copy of the RTL passed the old vectors and failed the new ones. A hand
copy with the pending step taken on every cycle in every lane did the same
for ``slots``. The survivors that are left read as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Reading
   * - Group, ``qsic_clk_gate`` test enable stuck at 1 (lane 0)
     - Power only, as read above.
   * - Group, bit 4 of the diagonal product stuck at 1 in
       ``qsic_rrc_interp`` (lane 3)
     - The bit adds 16 ahead of the rounding at bit 8, so ``scaled_i``
       changes by one only when bits 7:4 of the product are ``0110``. A
       copy of the RTL with the bit forced in every lane passes all nine
       group runs, including ``gain`` with its gains at the limits. We did
       not find which products the table allows. Not proved.
   * - Group, ``use_context`` of ``qsic_lms`` never reset (lane 3)
     - A stale 1 only picks the context gain instead of the tracked gain,
       both 0 after reset, until the first product of the next burst sets
       the flag anyway. No sample is played before that.
   * - Group (control), ``~hold`` stuck at 0 in the prefetch (lane 0)
     - As read above for the release's group.
   * - Top, ``~hold`` stuck at 1 in the fetch of lane 3 of ``u_lanes_aon``
     - Fetches go on in the hold. The lanes are stopped there, BIST starts
       only in a quiet stretch, and a withdrawn request changes no
       ``A_BIST_EN``, so neither an output nor the memory guard sees the
       reads. The residual after a hold is not compared until the next core
       reset.
   * - Top, ``wait_count`` bit 3 of ``qsic_bist_ctrl``; ``clamp_q`` stuck
       at 0
     - As read above.
   * - Top, bit 0 of the lane stuck at 1 in the region test of
       ``qsic_ctx_announce``
     - With four lanes a group the test is ``lane >= 4``, which bit 0 never
       changes.
   * - Top (control), ``last_product_1`` of ``qsic_lms`` never reset (lane
       2 of ``u_lanes_sw``)
     - The datapath gate is open through reset, so the flag takes the reset
       value of the delay line at the first edge of a reset.
   * - Top (control), ``drain_count`` bit 3 stuck at 1 (lane 3 of
       ``u_lanes_aon``)
     - The count never reaches 0, so the lane's datapath clock never stops.
       Power only, as for the clock gate's test enable.

None of these readings is proved by the tool.

Memory accesses in the hold
---------------------------

The lane page says that no memory enable is raised while ``hold`` is high,
and the interface page that a held core makes no memory access; the bench
did not check it, so the derivative's top survivor above (``~hold`` stuck
at 1 in the fetch of lane 3 of ``u_lanes_aon``) changed no port. The bench
now watches every macro from the fifth ``clk`` edge after the BIST
request's Update-DR until the hold ends, and the ``bist`` run has four
requests withdrawn in traffic whose holds meet the word reads of every lane
(the top-level testbench page, under memory accesses in the hold).

.. list-table:: Derivative's top, ``signoff run signoff/qsic8.toml --only mutants``
   :header-rows: 1
   :widths: 30 35 35

   * - Run
     - All modules (bar 85%)
     - Control logic (bar 70%)
   * - before, bench of commit ``15221b1``
     - 25 of 30 caught, 1 proved equivalent (83%)
     - 18 of 20 caught (90%)
   * - after, bench of commit ``24b2471``
     - 26 of 30 caught, 1 proved equivalent (87%)
     - 18 of 20 caught (90%)

The survivor is caught by the ``bist`` run. The other four survivors over
all modules and the two in control are those read in the table above. A
copy of the RTL whose lanes read regardless of the hold, run on the ``bist``
vectors in the simulator, fails at all four requests in both
configurations and names the symbol bank of every lane (four of four and
eight of eight).
