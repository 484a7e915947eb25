release-1.3: the AXI port around its resets, and the derivative's channel
===========================================================================

Release 1.2 had two faults at the AXI port, and the derivative's top had
lost its setup slack in the new layout.

* The core reset could assert just after the ``clk`` edge midway between
  two ``axi_clk`` edges. The slave had registered its readies high at the
  ``axi_clk`` edge before, so a valid that rose after that edge transferred
  at the next one, one ``clk`` cycle into the core reset, and got SLVERR.
* ``s_axi_bvalid`` and ``s_axi_rvalid`` stayed high for two ``axi_clk``
  edges after ``axi_rst_n`` fell, since every slave register took only the
  sampled reset. AXI4 wants them low during reset.
* ``qsic8-top-12`` missed setup in sign-off by 0.047 ns at
  ``u_correlator.g_channel[6].u_channel.acc_i[4][12]``.

RTL
---

The core, always-on group and region synchronizers keep their two sampling
flops and stretch the reset by two edges: a flop takes the OR of the
sampled pin and its last two values, so the reset asserts at the fifth
``clk`` edge after ``rst_n`` falls and is released at the third after it
rises. The slave registers its readies from the sampled pin as well, which
falls three ``clk`` edges ahead of the reset, so the readies are low at
every ``axi_clk`` edge of the core reset in either phase. Keeping the
release at the second edge would have needed the first sampling flop to
feed a second flop, which the crossing rules forbid, or a gate on the
reset net that a short pulse could glitch.

The slave's ready and valid outputs are cleared at once from the fall of
``axi_rst_n`` by a second synchronizer with asynchronous assertion, released
at the second ``axi_clk`` edge. Every other register keeps the sampled
reset, and the request to the core registers is still cleared at an edge.

The change was reviewed by a reviewer with no part in it (rows P1 to P4 of
the review table). The first version had the slave read the very output
registers that the pin clears, and a gate on ``req`` from that clear. Its
sweep of ``axi_rst_n`` pulses of 0.5 to 14 ns at 13 phases hung the port at
156 of 364 points (a response that never came back, a write handed on with
no request), and the gate took the pin into a data input. The pins are now
twins of registers that the sampled reset clears and the slave reads, and
the gate is gone. On the final RTL the same sweep hung at none.

Tests, release 1.2 and 1.3
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Check (failing points or lines)
     - Release 1.2 (``ee6fd7d``)
     - Release 1.3
   * - Top bench: readies and valids low at every ``axi_clk`` edge with
       ``axi_rst_n`` low (``reset_min``, ``resets``, ``axi``)
     - 30, 4 and 4 lines (four-state), 28, 2 and 2 (Verilator)
     - 0
   * - Top bench: no ready high at an ``axi_clk`` edge of the core reset
     - passes, since its reset asserts earlier; fails 23 lines of
       ``reset_min`` on the new RTL with the early sample taken out
     - 0
   * - ``reset_min``'s ``core_wait_trials`` (eight accesses, OKAY after the
       release)
     - passes; all eight fail on the new RTL without the early sample
     - 8 of 8 pass
   * - ``make unit-reset-split``: no ready high at an edge of the core
       reset
     - 23,224 of 33,548
     - 0
   * - ``make unit-reset-split``: readies and valids low while
       ``axi_rst_n`` is low
     - 10,322 of 10,322
     - 0
   * - ``make unit-reset-split``: no hang after a pulse too short to be
       sampled
     - 0 of 1,456
     - 0 of 1,456 (with the slave reading its output pins, as the first
       version did: 650 and 325 of 1,456)
   * - ``make reset-sim NETLIST_SOURCE=rtl``
     - async and func fail (AXI outputs unknown while ``axi_rst_n`` is low)
     - four modes pass

Every run of the top bench passes on the new RTL in both configurations,
in Verilator and in the four-state simulator, with the vectors written
again by the model for the new timing. The unit tests pass, and with
``--bad`` the split-reset benches find all 16 planted faults.

The sign-off command's gate simulation then stopped every run from seed 2
at power-up: ``memory enable high 2 edges after A_BIST_EN changed`` in a
delay-line macro at 29 ns. The core reset now needs five edges to assert,
and from a random start state the bench's SRAM model had seen the macro
quiet for two edges and armed its check of the BIST switch before the
reset had acted. It now arms only with every BIST input at its reset value,
and the gate simulation passed 24 of 24.

Derivative's setup
------------------

On ``qsic8-top-12`` the layout timer read the failing path within 2 ps of
sign-off once both used the same parasitics, so the miss was not the
timers'. The ECO stage's final report had used the platform's extraction
rules without the corner scaling and read the path 0.08 ns fast; the final
stage now reports on the scaled kit rules as the ECO stage and sign-off do.
The cause was placement. East of the notch corner the channel left a band
of 80 um free above the pin edge's thinned strip, and the placer filled it
with 5,081 cells, among them 311 registers of correlator channel 6, strung
out from x = 2,682 to 4,113 um. Channel 6 read -1.41 ns at placement
(others -0.19 to +0.41 ns), and the ECO stage's repair could not close its
path: a second repair at margin 0 took back every step.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Layout
     - Change
     - Result
   * - ``qsic8-top-13``
     - release 1.2's RTL, the band closed (open strip 80 um)
     - placement -0.82 ns, channel 6 +0.11 ns; sign-off slack +0.143 /
       +0.082 ns
   * - ``qsic8-top-14``
     - release 1.3's RTL, the same settings
     - global route 164 gcell edges over the real tracks at the notch's
       inner corner, all correlator wires; stopped before detailed routing
   * - ``qsic8-top-15``
     - the channel open at full height for 500 um east of the corner
     - placement -0.11 ns, routed with no edge over; sign-off setup
       -0.080 ns at 16 read registers of context bank 2
   * - ``qsic8-top-16``
     - clock tree buffers buf_4 and stronger
     - sign-off slack 66 of 66, setup +0.260 ns, hold +0.077 ns

In ``qsic8-top-15`` the tree had given context bank 2's clock a branch of a
``sg13g2_buf_1`` (0.495 ns, slew 0.37 ns) and a ``sg13g2_buf_4``
(0.405 ns), so the macro's clock came 0.45 ns after its read registers'::

   0.4951    1.8077 ^ clkbuf_10_2_0_clk/X (sg13g2_buf_1)
   0.4052    2.2129 ^ clkbuf_11_4_0_clk/X (sg13g2_buf_4)
   ...
   5.4473    8.7160 ^ u_ctx_mgr.u_banks.g_bank[2].u_sram.u_macro/A_DOUT[3]
  -0.0800   slack (VIOLATED)

The derivative's tree now takes buf_4, buf_8 and buf_16 alone. The release
sets no list and keeps its tree.

Layouts
-------

.. list-table::
   :header-rows: 1
   :widths: 22 30 28 20

   * - Layout
     - ``final.def``, ``final.v``
     - Routed WNS, hold (layout timer, kit rules)
     - Overflow, router DRC
   * - ``top-38``
     - ``cea08dd82f1a132d``, ``a41151d2d20a9784``
     - +0.28, +0.09 ns
     - 0 / 0, 0
   * - ``qsic8-top-16``
     - ``348c3341fa0c4ace``, ``94bd4fd27bbdecf3``
     - +0.27, +0.08 ns
     - 0 / 0, 0

Both groups rebuilt to the hashes of ``group-11`` (``b31e3bad72d81518``)
and ``qsic8-group-06`` (``0e5d7a0e119b2d90``), since their RTL did not
change.

Whole sign-off runs
-------------------

The release top's first whole run (``top-38``, 20:25 to 22:05 UTC) passed
27 checks and failed three::

   FAIL  drc   fail rule/metal1_pin_Offgrid: 4096 of '3.1 metal1_pin_Offgrid: ...'
               at (1477.04, 1872.86) in qsic, (1477.04, 1873.46) in qsic ...
   FAIL  lvs
   FAIL  levels  fail qsic_lane_group: no run of its own has judged this GDS

The group's final stage had run again for a report change and streamed its
GDS with new time stamps. Sign-off takes a hardened block's GDS on the
strength of the block's own whole run on that very file, so it checked
inside the group, down to the kit's SRAM cells nested there, whose pin
shapes sit 1 nm off the 5 nm grid (a check of ours found 1,540 such shapes
on Metal1's pin layer in the group's GDS, all in ``RM_IHPSG13_1P_BLDRV``).
The GDS streaming now writes no time stamps, and a GDS streamed twice comes
out the same. A whole run of the derivative's top, started at 21:59, was
stopped at 22:06 for the same reason, and its DRC processes, which outlived
it, were stopped at 23:29. Then, one at a time on the working build:

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - Level, layout
     - Run
     - Verdict and main figures
   * - ``qsic_lane_group``, ``group-11``
     - 22:10 to 22:25 UTC
     - SIGNOFF PASS, 29 checks. Setup +0.375 ns, hold +0.096 ns, IR 0.055%,
       44.9 mW, coverage 100% and 100%, mutants 27 of 30 and 18 of 20.
   * - ``qsic``, ``top-38``
     - 22:27 to 23:26 UTC
     - SIGNOFF PASS, 30 checks. Setup +0.282 ns, hold +0.084 ns, IR VDD
       0.93%, VSS 0.62%, VDD_SW 0.51%, 215.8 mW, DRC clean in 3,488 s, LVS
       clean, coverage 97.6% and 95.6%, mutants 26 of 30 and 20 of 20.
   * - ``qsic8_lane_group``, ``qsic8-group-06``
     - 23:28 to 00:07 UTC
     - SIGNOFF PASS, 28 checks. Setup +0.333 ns, hold +0.093 ns, IR VDD
       0.07% and VSS 0.11%, 88.2 mW, coverage 100% and 100%, mutants 27 of
       30 and 19 of 20.
   * - ``qsic8``, ``qsic8-top-16``
     - not run whole
     - ``--only slack,routing``: 66 of 66 and 6 of 6, setup +0.260 ns, hold
       +0.077 ns.

The top's VDD drop rose from 0.59% to 0.93%, at a register of the
correlator's estimator in the band under ``u_lanes_sw``, which this
placement put further from the VDD taps. The top's mutants fell from 27 to
26 of 30, at the bar: the new survivor takes the clear off the region
synchronizer's shift register. The ``region`` run now announces
switched-lane slots in the two cycles before ``region_ready`` rises and in
the cycle in which it does (commit ``872af57``), and a copy of the RTL
whose register keeps its ones through the clear fails it. The command's
mutant still survives (bench, coverage and mutants on ``872af57``: 17 of 17
runs, 97.6% and 95.6%, 26 of 30 and 20 of 20): without its clear the
register goes on shifting the cleared sample and holds zeros after two
cycles, so by our reading, which is not proved, it differs only for an
``iso_en`` pulse shorter than two cycles, against the minimum of eight.

Own checks on ``top-38``: scan shift through 24 chains, the reset bench in
four modes, the four-state isolation run (7,299 cycles, and the open-clamp
copy caught), BIST of 16 memories, and flat timing in every mode and corner
(worst setup +0.277 ns, hold +0.084 ns). On ``qsic8-top-16``: the same
benches, BIST of 24 memories, and flat timing (setup +0.220 ns, hold
+0.077 ns, clears +1.193 ns, gates +0.559 ns).

The hand-off set of release 1.3 (``make handoff``, ``make handoff-check``)
read back 23 of 23 rules, its flat timing of every mode and corner within
0.001 ns of sign-off. The isolation check found 108 clamps, no buffer
before them and no always-on cell in the region.

All three whole runs and the own checks ran on commit ``a3f232f``'s
sources; the ``region`` vectors of ``872af57`` came after them, and bench,
coverage and mutants of the release top were run again on them (above).

The derivative's top, run for bench, coverage and mutants on ``872af57``
(``--only``): 17 of 17 runs and coverage pass, mutants 25 of 30, one below
the bar, and 18 of 20 in control. Its survivors are the three that the
release's top leaves, the region synchronizer's shift register without its
clear, and ``'~hold' stuck at 1`` in ``u_lanes_aon.g_lane[3].u_lane.bank_fetch``
(``rtl/qsic_lane.sv`` line 124). The miss was listed in ``signoff/pending``
until the bench's check of memory accesses in the hold caught it (below).

After the release: memory accesses in the hold and the derivative's top
--------------------------------------------------------------------------

The derivative's mutant ``'~hold' stuck at 1`` in the fetch of lane 3 of
``u_lanes_aon`` lets a lane take its word read in the first cycle of the
hold. Nothing at the ports changes: the burst is stopped there, and the
read's word is taken only into a burst that no longer plays. The lane page
and the interface page say that no memory access is made in the hold, so
the bench now checks that in the SRAM model, and the ``bist`` vectors hold
four requests withdrawn in traffic, each placed so that its hold meets some
lanes in the cycle of their word read, together every lane (commit
``24b2471``; the top-level testbench page, under memory accesses in the
hold). A copy of the RTL whose lanes read regardless of the hold fails at
all four requests in both configurations, naming every lane's symbol bank.

.. list-table:: Runs on commit ``24b2471``'s bench, ``--only``
   :header-rows: 1
   :widths: 30 70

   * - Level
     - Result
   * - ``qsic``, ``top-38``
     - bench 17 of 17, coverage 97.6% and 95.6%, mutants 26 of 30 and 20
       of 20, gate simulation 24 of 24
   * - ``qsic8``, ``qsic8-top-16``
     - bench 17 of 17, coverage 97.6% and 95.6%, mutants 26 of 30 (the
       survivor now caught by ``bist``) and 18 of 20; the pending row goes

Whole runs of the derivative's top ``qsic8-top-16``, on commit
``24b2471``'s sources with the group's run ``qsic8-group-06`` in place:

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Run
     - Time (UTC)
     - Verdict and figures
   * - first
     - 01:56 to 03:42
     - SIGNOFF FAIL: 30 checks pass, ``record`` fails, since
       ``runs/signoff.csv`` still held ``qsic8-top-12``'s figures (setup
       -0.047 ns, 278 excepted endpoints, 10.40 m of wire). Setup +0.260 ns,
       hold +0.077 ns, IR VDD 0.71%, VSS 0.81%, VDD_SW 0.89% (limit 1.45%),
       384.2 mW, DRC clean in 6,334 s, LVS clean (393,628 instances),
       coverage 97.6% and 95.6%, mutants 26 of 30 and 18 of 20, gate
       simulation 24 of 24, levels pass on the group's PASS.
   * - second, ``--record``
     - 04:24 to 06:14
     - SIGNOFF PASS, 30 checks (``record`` not applicable: the run wrote
       the 16 figures of ``runs/signoff.csv``). The same figures as the
       first run; DRC clean in 6,567 s.

Not run
-------

* ``make signoff`` or a clean clone of release 1.3. Both ran later, on
  commit ``784be3d`` (``runs/release-1.3-signoff.rst``).
* CI from a clean clone with an empty build folder; ``make ci`` ran whole
  on the working build (``runs/ci-24b2471.rst``). It ran later from a
  clean clone of commit ``d05e71a`` (``runs/ci-d05e71a.rst``).
* The split tests emulate the reset tree's skew in a zero-delay simulator,
  and the short-pulse bench judges only that the port does not hang.
