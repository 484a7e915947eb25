Quitman-SIC integration notes
=============================

Quitman-SIC is a single synchronous block on the 155 MHz core clock, with an
AXI4-Lite slave on the half-rate clock and a test access port on its own
clock. It contains two copies of the hardened partition ``qsic_lane_group``.
The upper one (``u_lanes_sw``) sits on the switched rail ``VDD_SW``, and every
one of its outputs passes a clamp in always-on logic before it reaches the
rest of the block. This page gives what the chip needs to clock, reset,
power, test and connect the block. The ports are listed in the interface
page, and the behaviour in the specification.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Clock
     - Frequency
     - Notes
   * - ``clk``
     - 155 MHz
     - Core clock. Every core port is registered on it.
   * - ``axi_clk``
     - 77.5 MHz
     - ``clk`` divided by two, with rising edges aligned at the block's
       boundary. Paths between the two are timed as synchronous.
   * - ``tck``
     - up to 25 MHz
     - Asynchronous to both. The test access port is the only logic on
       it, and its two crossings into and out of the core are two-flop
       synchronizers (``u_bist_ctrl.u_sync_bist_req`` and
       ``u_tap.u_sync_bist_done``).

``tdo`` is launched by a register on the falling edge of ``tck``, as
IEEE 1149.1 asks, so the tester samples it on the next rising edge. Its
output delay is therefore taken against half a ``tck`` period. The
instruction register and the BIST request are update registers and also
change on the falling edge. The TAP registers are not on the scan chains,
because the tester reaches memory BIST through the TAP in its own ``tck``
domain, and several of them work on the falling edge, which a chain of
rising-edge flops would need lockup latches to take.

In scan shift the tester drives ``clk``, ``axi_clk`` and ``tck`` at 25 MHz
with the same waveform, holds ``scan_en`` and ``test_mode`` high and
``iso_en`` low.

Resets
------

Every reset is asserted asynchronously. ``rst_n`` is released through
``u_core_rst_sync``, so the core leaves reset two ``clk`` edges after
``rst_n`` rises. The cycle after that release is cycle 0 of the core time
base, and the first valid residual leaves in cycle 1032.

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 54

   * - Reset
     - Domain
     - Minimum length
     - Notes
   * - ``rst_n``
     - ``clk``
     - 8 ``clk`` cycles
     - Core and both groups. The context banks keep their contents.
   * - ``axi_rst_n``
     - ``axi_clk``
     - 4 ``axi_clk`` cycles
     - The AXI slave alone.
   * - ``trst_n``
     - ``tck``
     - 2 ``tck`` cycles
     - The test access port. A BIST request falls, and the hold ends at
       the third rising edge of ``clk`` after it (two in the synchronizer,
       one in the BIST controller). If the engines are still running, the
       hold lasts until they have left BIST mode, about 12 ``clk`` cycles
       in all.

The switched region has a reset of its own, made in always-on logic from
``rst_n`` and the registered copy of ``iso_en``. It goes through ``u_region_rst_sync``,
whose output is both the reset of ``u_lanes_sw`` and the status
``region_ready``. In test mode both synchronizers pass their input straight
through, so ``rst_n`` controls every flop during scan.

Power sequence of the switched region
-------------------------------------

The chip turns ``VDD_SW`` off when the carrier plan needs at most
``LANES_PER_GROUP`` concurrent bursts. The sequence is:

#. Raise ``iso_en``. It is registered at its pin, and one cycle later the
   clamps act, the region reset is asserted and ``region_ready`` falls.
#. Turn ``VDD_SW`` off, and later on again.
#. Once the rail is stable, lower ``iso_en``. One cycle later the clamps
   open and the region reset is released, ``region_ready`` rises two cycles
   after that through ``u_region_rst_sync``, and switched lanes take slots
   announced from then on.

``iso_en`` must stay high for at least 8 ``clk`` cycles. It is registered
twice at its pin. ``iso_en_q`` is cleared by the core reset and feeds the
reset input of ``u_region_rst_sync``, which is ``rst_n & ~iso_en_q``.
``clamp_q`` is set by the core reset and drives the clamps, so they stay
closed through a core reset even when the region is off. Both are forced
inactive in test mode so that the scan chains can shift through the clamps.
Only the registers at the pin see the port's budget of 3.2 ns, and the
clamps and the reset get a whole cycle from them.

Clamps
------

``u_iso_clamp`` holds one kit gate (``sg13g2_nor2b_1``, output
``data & ~clamp_q``) for each output bit of ``u_lanes_sw``. Every output of
the region is data, a strobe or a status and is inactive at 0, so every
clamp holds 0. The region has no active-low output. The gates must be kept
through synthesis, also on save bits that the context manager does not
read. The placement stage puts each one just outside the region's pin that
it reads and marks that net untouchable, so no always-on buffer is ever
placed on a net that floats while the region is off.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Output of ``u_lanes_sw``
     - Bits
     - Clamped to
   * - ``sum_i``, ``sum_q``
     - 2 x 16
     - 0, no contribution to the residual
   * - ``save_valid``
     - 1
     - 0, no save
   * - ``save_lane``, ``save_data``
     - 1 + 64
     - 0
   * - ``bist_done``, ``bist_fail``
     - 2
     - 0. The BIST controller counts the group as passed while
       ``region_ready`` is low.
   * - ``scan_out``
     - 8
     - 0, driven on ``scan_sw_out``
   * - total
     - 108
     -

Memory BIST
-----------

Memory BIST is run from the test access port. The instruction register is 4
bits long, and Test-Logic-Reset selects IDCODE. There is no boundary
register, because the block has no pads of its own.

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 64

   * - Instruction
     - Code
     - Length
     - Data register
   * - ``IDCODE``
     - 0x1
     - 32
     - 0x00001001 (version 0, part 1, manufacturer field 0).
   * - ``BIST_CTRL``
     - 0x8
     - 1
     - The BIST request level. Capture reads the current level, and
       Update-DR sets it on the falling edge of ``tck``. Test-Logic-Reset
       and ``trst_n`` clear it.
   * - ``BIST_STATUS``
     - 0x9
     - 4
     - ``{done, fail_top, fail_aon, fail_sw}``, bit 0 shifted out first is
       ``fail_sw``. Capture only. The fail bits read 0 until ``done`` is 1.
   * - ``BYPASS``
     - 0xF and every other code
     - 1
     - Captures 0.

A run goes as follows:

#. Scan ``BIST_CTRL`` and write 1. The request passes
   ``u_bist_ctrl.u_sync_bist_req``, and the core is held: the delay line,
   context manager, router, correlator and lanes stop, ``sym_ready`` and
   ``res_valid`` fall and no functional memory access is made.
#. Eight cycles later the three engines start together (the top engine over
   the four context and four delay-line banks, and one in each group over
   its eight symbol banks). Each keeps the memory enables low for two
   cycles on either side of every change of ``A_BIST_EN``, runs March C-
   with solid backgrounds and returns its macros to functional mode before
   it reports done. A run takes about 2,600 ``clk`` cycles (17 us).
#. Scan ``BIST_STATUS`` until ``done`` reads 1. The status is held in
   ``clk`` registers and sampled only after the done flag has passed
   ``u_tap.u_sync_bist_done``, so it is stable when it is read. The
   switched group reports pass while its region is off.
#. Scan ``BIST_CTRL`` and write 0. The macros are already back in
   functional mode, so the hold ends at the third rising edge of ``clk``
   after the falling edge of ``tck`` in Update-DR. A request that falls
   while the engines run (a new write of 0, Test-Logic-Reset or
   ``trst_n``) stops them, and the hold falls once they have left BIST
   mode with the same guards.
#. BIST overwrites every memory, the context banks and delay line
   included. Assert ``rst_n`` for at least 8 cycles and reload the carrier
   plan over AXI before traffic starts again.

Scan
----

Every flop outside the test access port is a scan flop. In the RTL the scan
outputs are tied to 0 and the chains are stitched after synthesis.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Ports
     - Chains
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - Sixteen chains of the top and ``u_lanes_aon``. Chains 0 to 7 run
       through the always-on group's eight chains, and chains 8 to 15 hold
       top flops only.
   * - ``scan_sw_in[7:0]``, ``scan_sw_out[7:0]``
     - The eight chains of ``u_lanes_sw``. The outputs pass the clamps, so
       ``iso_en`` must be low during shift.
   * - ``scan_en``
     - Shift enable, to every scan flop and to the clock gates.
   * - ``test_mode``
     - Static. Clock gates pass the clock and the reset synchronizers pass
       ``rst_n`` straight through.
