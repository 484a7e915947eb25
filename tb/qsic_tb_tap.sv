`timescale 1ns/1ps

// Test access port driver
module qsic_tb_tap #(
  parameter real HALF_PERIOD = 20.0,
  parameter real PHASE = 13.7
) (
  output logic tck,
  output logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  import qsic_tb_pkg::*;

  // time of the last Update-DR, for checks on the clk side
  realtime update_time = 0.0;
  int updates = 0;
  bit shifting = 1'b0;

  initial begin
    tck = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
  end

  // free-running clock, its phase unrelated to clk
  initial begin
    #(PHASE);
    repeat (3) begin
      tck = 1'b1;
      #(HALF_PERIOD);
      tck = 1'b0;
      #(HALF_PERIOD);
    end
    trst_n = 1'b1;
    forever begin
      tck = 1'b1;
      #(HALF_PERIOD);
      tck = 1'b0;
      #(HALF_PERIOD);
    end
  end

  // tms and tdi change on the falling edge, tdo is sampled just before the rising one
  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    #(HALF_PERIOD - 1.0);
    if (shifting && $isunknown(tdo))
      fail($sformatf("tdo is unknown while shifting at %0t", $time));
    tdo_value = tdo;
    @(posedge tck);
  endtask

  task automatic idle(input int cycles);
    logic unused;
    for (int i = 0; i < cycles; i++)
      step(1'b0, 1'b0, unused);
  endtask

  // trst_n is asynchronous, so the pulse starts wherever the caller stands
  task automatic reset_pulse(input int cycles);
    tms = 1'b1;
    trst_n = 1'b0;
    #(2.0 * HALF_PERIOD * cycles);
    trst_n = 1'b1;
  endtask

  // both scans start and end in Run-Test/Idle
  task automatic scan_ir(input logic [3:0] code);
    logic unused;
    step(1'b1, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    shifting = 1'b1;
    for (int i = 0; i < 4; i++)
      step(i == 3, code[i], unused);
    shifting = 1'b0;
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  task automatic scan_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    logic bit_out;
    data_out = '0;
    step(1'b1, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
    shifting = 1'b1;
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    shifting = 1'b0;
    step(1'b1, 1'b0, bit_out);
    @(negedge tck);
    update_time = $realtime;
    updates++;
    tms = 1'b0;
    @(posedge tck);
  endtask

  // register checks
  task automatic check_idcode(input string when, input bit load_ir);
    logic [31:0] value;
    if (load_ir)
      scan_ir(IR_IDCODE);
    scan_dr(32, 32'h0, value);
    if (value !== IDCODE)
      fail($sformatf("IDCODE %s: expected %h got %h", when, IDCODE, value));
  endtask

  task automatic check_bypass();
    logic [31:0] value;
    scan_ir(IR_BYPASS);
    scan_dr(8, 32'h0000_00B5, value);
    if (value[7:0] !== 8'h6A)
      fail($sformatf("BYPASS: expected %h got %h", 8'h6A, value[7:0]));
  endtask

  task automatic bist_status(output logic [3:0] status);
    logic [31:0] value;
    scan_dr(4, 32'h0, value);
    status = value[3:0];
  endtask

endmodule
