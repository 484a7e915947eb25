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
     - Core reset, asserted asynchronously, released through a synchronizer.
   * - ``axi_rst_n``
     - in
     - async
     - AXI slave reset.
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
     - Isolation enable of the switched region. While it is high the
       outputs of ``u_lanes_sw`` are clamped and the region is held in reset.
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
     - Test mode. Clock gates pass the clock and asynchronous resets come
       straight from ``rst_n``.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - all
     - Scan chains of the top and ``u_lanes_aon``.
   * - ``scan_sw_in[7:0]``, ``scan_sw_out[7:0]``
     - in, out
     - all
     - Scan chains of ``u_lanes_sw``. The outputs are clamped like every
       other output of the region.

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
     - Group reset, already synchronized (core reset for ``u_lanes_aon``,
       region reset for ``u_lanes_sw``).
   * - ``hold``
     - in
     - Core hold during memory BIST. Lanes stop and issue no memory access.
   * - ``bist_run``
     - in
     - Runs the group's memory BIST engine.
   * - ``bist_done``, ``bist_fail``
     - out
     - BIST result of the group's eight symbol banks, held while
       ``bist_run`` is high.
   * - ``ctx_valid``
     - in
     - Context load strobe for the lane named by ``ctx_lane``.
   * - ``ctx_lane[1:0]``
     - in
     - Lane of the group that takes the context.
   * - ``ctx_data[127:0]``
     - in
     - Burst context, in the layout of the context table.
   * - ``lane_start[3:0]``
     - in
     - Start of the loaded burst, one bit a lane.
   * - ``sym_wr_valid``
     - in
     - Symbol bank write strobe.
   * - ``sym_wr_lane[1:0]``, ``sym_wr_bank``, ``sym_wr_addr[7:0]``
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
   * - ``save_lane[1:0]``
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
     - The group's eight scan chains.
