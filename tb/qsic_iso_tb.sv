`timescale 1ns/1ps

// Top-level testbench with the switched region off and its state unknown
module qsic_iso_tb;

  import qsic_tb_pkg::*;

  qsic_tb bench ();

  int checked = 0;
  int first_checked = -1;
  bit iso_low = 1'b0;

  // Every output of u_lanes_sw reads X for the whole run. The bench never
  // resets the region, so behind these pins its flops and memories keep
  // whatever the simulator gives them.
  initial begin
    force bench.dut.u_lanes_sw.sum_i = 'x;
    force bench.dut.u_lanes_sw.sum_q = 'x;
    force bench.dut.u_lanes_sw.save_valid = 'x;
    force bench.dut.u_lanes_sw.save_lane = 'x;
    force bench.dut.u_lanes_sw.save_data = 'x;
    force bench.dut.u_lanes_sw.bist_done = 'x;
    force bench.dut.u_lanes_sw.bist_fail = 'x;
    force bench.dut.u_lanes_sw.scan_out = 'x;
  end

  // region off from the first line on
  always @(negedge bench.clk) begin
    if (bench.line >= 0 && bench.iso_en !== 1'b1 && !iso_low) begin
      iso_low = 1'b1;
      fail($sformatf("line %0d: iso_en is not high, the case does not keep the region off", bench.line));
    end
  end

  // every output port, data included, once every reset has acted
  always @(negedge bench.clk) begin
    if (bench.outputs_armed) begin
      if (first_checked < 0)
        first_checked = bench.line;
      checked++;
      if ($isunknown({bench.res_i, bench.res_q, bench.res_valid, bench.sym_ready}))
        fail($sformatf("line %0d: unknown core output (res_valid %b sym_ready %b res_i %h res_q %h)", bench.line,
                       bench.res_valid, bench.sym_ready, bench.res_i, bench.res_q));
      if ($isunknown({bench.s_axi_awready, bench.s_axi_wready, bench.s_axi_bvalid, bench.s_axi_bresp,
                      bench.s_axi_arready, bench.s_axi_rvalid, bench.s_axi_rresp, bench.s_axi_rdata}))
        fail($sformatf("line %0d: unknown AXI output (awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b rdata %h)",
                       bench.line, bench.s_axi_awready, bench.s_axi_wready, bench.s_axi_bvalid, bench.s_axi_bresp,
                       bench.s_axi_arready, bench.s_axi_rvalid, bench.s_axi_rresp, bench.s_axi_rdata));
      if ($isunknown({bench.tdo, bench.scan_out, bench.scan_sw_out}))
        fail($sformatf("line %0d: unknown test output (tdo %b scan_out %h scan_sw_out %h)", bench.line, bench.tdo,
                       bench.scan_out, bench.scan_sw_out));
    end
  end

  final begin
    $display("ISOLATION %0d cycles checked for unknown outputs, lines %0d to %0d", checked, first_checked,
             bench.line);
  end

endmodule
