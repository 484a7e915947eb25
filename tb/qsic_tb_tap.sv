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
  // A caller can stretch one low phase, as IEEE 1149.1 lets tck stop low,
  // which moves every later edge by low_extra. next_fall is the time of the
  // falling edge that ends the high phase in progress, or of the last one.
  realtime low_extra = 0.0;
  realtime next_fall = 0.0;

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
      next_fall = $realtime + HALF_PERIOD;
      #(HALF_PERIOD);
      tck = 1'b0;
      #(HALF_PERIOD);
      if (low_extra > 0.0) begin
        #(low_extra);
        low_extra = 0.0;
      end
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

  // A scan whose Update-DR falls at time `at`. The scan's first step takes
  // the next falling edge and the update falls 4 + length tck periods after
  // it, so the task waits until that leaves less than one period to spare and
  // stretches the low phase in progress, or the next one, by the rest.
  task automatic scan_dr_at(input realtime at, input int length, input logic [31:0] data_in,
                            output logic [31:0] data_out);
    realtime period;
    realtime first_fall;
    realtime natural;
    period = 2.0 * HALF_PERIOD;
    if (at - (5 + length) * period <= $realtime) begin
      fail($sformatf("scan_dr_at: an update at %0t is too close to %0t", at, $realtime));
      scan_dr(length, data_in, data_out);
      return;
    end
    #(at - (5 + length) * period - $realtime);
    first_fall = (tck === 1'b1) ? next_fall : next_fall + period;
    natural = first_fall + (4 + length) * period;
    low_extra = at - natural;
    scan_dr(length, data_in, data_out);
    if (update_time < at - 0.001 || update_time > at + 0.001)
      fail($sformatf("scan_dr_at: Update-DR at %0t, not at %0t", update_time, at));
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
