release-1.2: reset crossings mended, and both configurations laid out again
===========================================================================

Release 1.1 had three faults of one kind. A reset of one domain alone
cleared, between clock edges, registers that another domain took as data
in one edge, several bits at a time. An ``axi_rst_n`` whose clear reached
some request bits before a ``clk`` edge and ``req`` after it made the core
registers write ``PLAN_HI`` of slot 0 with cleared fields. An ``rst_n``
whose clear of the slave's ``core_ready`` met an ``axi_clk`` edge left a
stale request that the core served after its SLVERR, and later accesses
hung. And the core reset cleared the registers in front of the context
macros, so a write edge inside the clear could write a mixed word. Zero-delay
simulation clears every flop at one instant, so the benches passed. Two
smaller faults came with them: ``TRACK_HI`` bit 31 read the macro's
power-up content, and the bench SRAM model took the region reset's stop of
a BIST run for an engine's own switch.

The repair, in the order that the runs led to it
------------------------------------------------

1. Every reset synchronizer samples its pin with two flops, so each internal
   reset asserts just after an edge of its own clock. On the first layout
   with only this change the new flat timing check (below) timed the clear
   through the buffer tree of the core reset and the logic behind the
   cleared registers: -2.73 ns from the core reset to the AXI slave's
   ``stage_valid`` and -1.51 ns from the AXI reset to the core registers'
   ``bank_wdata_hi``, at the slow corner. The core reset's tree alone took
   3.5 ns. A clear that lands just after an edge therefore still reaches a
   receiver across the next edge.
2. So where a register of another domain takes what a reset clears, the
   reset is taken as data at a clock edge: ``qsic_regs`` is reset
   synchronously, the AXI slave has no register cleared by the core reset
   and samples the synchronizer's flop (``rst_level_n``, ahead of the tree),
   the slave's request and its fields are cleared synchronously by the AXI
   reset, and the core reset gates the context macros' memory enables.
3. The crossing check of the sign-off command then failed:
   ``fail reset/rst_n: rst_n reaches u_lanes_sw.rst_n, which is no
   flip-flop`` and 1,801 more items. Synthesis had built the region
   synchronizer's test bypass as ``nor2b`` and ``a21oi`` gates with a
   consensus term through which ``rst_n`` still reached ``region_ready``
   with ``test_mode`` held at 0. The bypass is now one kit multiplexer in
   the wrapper; the check passed 10 of 10 after it.

``TRACK_HI`` bit 31 is masked in the context banks' AXI read. The BIST fail
bits keep their value through a core reset, so the test access port never
samples them while a reset clears them. The bench SRAM model now exempts a
switch of ``A_BIST_EN`` at which every BIST input takes its reset value,
which is what either reset does, and still checks the two edges after every
switch.

Tests, old and new RTL
----------------------

``make unit-reset-split`` applies each reset alone, sweeping the pin across
two ``axi_clk`` periods in 10 ps steps (20 ps for the context run), with
each crossing register's clear arriving 100 to 400 ps after the internal
reset net falls (seed 1). Release 1.1 is the RTL of commit ``7dc7e84`` with
the counter-clear patch; release 1.2 is commit ``112da8f``'s.

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Check (points that fail)
     - Release 1.1
     - Release 1.2
   * - AXI reset: other slots unchanged
     - 4 of 10,322
     - 0
   * - AXI reset: slot 0x5A keeps its words or takes both host words
     - 6 of 10,322
     - 0
   * - core reset: one response per access
     - 48 of 25,804
     - 0
   * - core reset: SLVERR for an access that the reset meets
     - 54 of 25,804
     - 0
   * - core reset: no plan write after its access's SLVERR
     - 2 of 25,804
     - 0
   * - core reset: next access answered
     - 29 of 25,804
     - 0
   * - core reset: ``s_axi_*`` outputs change only at ``axi_clk`` edges
     - 15,484 of 25,804
     - 0
   * - core reset: read data matches the response
     - 15 of 12,902
     - 0
   * - core reset during context writes: other words unchanged
     - 5 of 2,258
     - 0
   * - core reset during context writes: a write lands whole or not at all
     - 4 of 2,258
     - 0

With ``--bad`` each of the twelve checks failed on its planted fault.
Without the split model release 1.1 passes the AXI-reset and context runs
and fails only on the ready outputs, as the fault report said of the
ordinary benches.

The top bench's ``axi`` run reads ``TRACK_HI`` of all 256 slots with every
macro word preset to 0x80000000: release 1.1 failed all 256 reads, release
1.2 passes. The ``bist`` run switches the region off for 19 cycles in
mid-run: with the old SRAM model it stopped with ``A_BIST_EN changed to 0
with a memory enable high at the edges before (11)`` in both
configurations, with the new one BIST reads done with no fail. A unit bench
(``tb_bist_guard``) shows that a forced switch and a forced enable after a
switch still stop the run.

Clear paths on the routed tops
------------------------------

``make flat-timing`` now also times, with the flops' clear arcs enabled,
the paths from the core reset's synchronizer flop to the registers of the
AXI slave, the BIST fail bits and the output ports (scan outputs left out,
the residual through ``res_valid``), and from the AXI reset's to every
register that it does not clear, scan inputs left out, with the hold of
the last context access. Where a reset gates a receiver as data (the
context enables, ``sym_ready`` and the fail bits' update by the core reset,
``res_valid`` by the always-on group's synchronizer) it times the gate path
without the clear arcs instead. Worst figures in ns, func and func_off
alike:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Path, setup / hold at the slow corner (hold at the fast)
     - ``top-37``
     - ``qsic8-top-12``
   * - core reset's gates
     - +0.475 / +0.866 (+0.267)
     - +0.394 / +1.583 (+0.481)
   * - always-on group's gate of ``res_valid``
     - +1.000 / +2.143 (+0.706)
     - +1.122 / +2.101 (+0.662)
   * - core reset through clears to the slave and fail bits
     - +1.371 / +2.251 (+0.936)
     - +0.568 / +2.266 (+0.807)
   * - AXI reset through clears to other registers
     - +1.439 / +1.349 (+0.516)
     - +0.895 / +1.005 (+0.360)

The check was built up on these layouts. Its first version, with the
context macros' pins as receivers of the clear, read -3.38 ns at their data
pins, which the enable gate masks, so the enables are timed by their gate.
With scan inputs it failed on the derivative at -0.935 ns and -1.291 ns,
both at scan inputs, which take nothing while ``scan_en`` is low. With the
output ports and the fail bits added it found the two real misses that led
to the gates of ``res_valid`` (-3.33 ns) and of the fail bits' update
(-1.19 ns), and it reads ``sym_ready``'s clear path at -1.96 ns, which its
gate masks.

Layouts
-------

The groups' RTL did not change, and both groups rebuilt to the hashes of
``group-11`` (``final.def`` ``b31e3bad72d81518``) and ``qsic8-group-06``
(``0e5d7a0e119b2d90``). The tops were laid out anew:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Layout
     - ``final.def``, ``final.v``
     - Routed WNS, TNS, hold (layout timer)
     - Overflow, router DRC
   * - ``top-37``
     - ``1bbc6e500f1fcd03``, ``c1666ba326cefa73``
     - +0.27, 0, +0.09 ns
     - 0 / 0, 0
   * - ``qsic8-top-12``
     - ``61e524cf30191992``, ``f5cddcecfbfd2185``
     - +0.13, 0, +0.09 ns
     - 6 within the held-back tracks / 0, 0

Derivative tops on intermediate states of the repair stopped before
detailed routing twice, with gcell edges over the real tracks. The first
had three upright wires over the halved gcell at the notch's inner corner
(capacity 11, usage 14), from correlator gates that the placer had put
right under the corner, fed from the correlator north of it. The corner
keep-out now also reaches 50 um below the corner. The second had one track
over at the south-east corner of ``u_lanes_sw``, which later netlists did
not repeat.

On the final RTL the derivative's top routed with the layout timer's
setup at +0.01 ns, and sign-off read -0.166 ns at 22 endpoints, all
accumulators of correlator channel 6 behind the wide fan-out of its
filtered sample. The ECO stage had stopped its setup repair at its 0.3 ns
margin with room left. At 0.45 ns one endpoint stayed short (-0.047 ns), at
0.6 ns 37 did (-0.134 ns), so the margin is 0.45 ns and the miss stands in
``signoff/pending``. The earlier derivative top of this session, on the RTL
before the last two gates, read +0.230 ns in sign-off, so the miss comes
from placement and repair, not from the repair's logic.

The floorplan and scan check then failed on ``top-37``: ``15 of 16 chains
traced: {8 broken after 37 flops at u_mbist.bist_din[28]}``. Placement had
put a hold delay cell (``sg13g2_dlygate4sd3_1``) between that flop and the
next one's scan input, and the check followed buffers and inverters only.
It now takes a delay cell as a buffer, and both tops pass; the scan shift
run had passed through all 24 chains.

A clean clone of commit ``1f3501c`` with an empty build folder rebuilt
all four layouts at 8 threads to the same ``final.def`` and ``final.v``
hashes (16:29 to 16:42 UTC).

Whole sign-off runs
-------------------

One at a time on the working build: ``group-11`` SIGNOFF PASS (30 checks,
13:32 to 13:48 UTC), ``qsic8-group-06`` SIGNOFF PASS (29 checks, 14:22 to
14:55), ``top-37`` SIGNOFF PASS (31 checks, 14:55 to 15:53; record 18 of
18, DRC clean in 3,387 s). During the top's DRC a floorplan check started
at 4 threads rebuilt the group and the top in the build folder (the stage
stamps hold the thread count); they were rebuilt at 8 threads to the same
DEF and netlist hashes by 15:51, before the run's last checks, and its DRC
read its own copy of the GDS. The hand-off read-back of release 1.2 passed
23 of 23 rules, its flat timing within 0.001 ns of sign-off.

``qsic8-top-12``'s whole run from 15:56 passed 21 checks with ``slack``
open, and was then stopped at 16:18 by the machine's memory limit (the
kernel's out-of-memory killer took the command's own process, 13 GB),
while the unit tests and a clone's layout ran beside it; ``drc``, ``lvs``,
``mutants``, ``rtl``, ``ir``, ``routing`` and the project checks had not
reported. A second whole run started at 16:43.

Not run or not done
-------------------

* The split tests emulate the reset tree's skew in a zero-delay simulator;
  the bound in silicon is the static timing of the paths above.
* The context run checks writes only; plan copies and reads change no word.
* The region reset, ``trst_n`` and test mode were not swept.
