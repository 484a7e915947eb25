// Test access port: IDCODE, BYPASS, BIST request and status
module tb_tap;

  localparam logic [31:0] IDCODE_VALUE = 32'h0000_1001;

  logic tck = 1'b0;
  logic trst_n = 1'b1;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic bist_req;
  logic bist_done = 1'b0;
  logic [2:0] bist_fail = 3'b000;

  qsic_tap u_tap (
    .tck       (tck),
    .trst_n    (trst_n),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .bist_req  (bist_req),
    .bist_done (bist_done),
    .bist_fail (bist_fail)
  );

  int errors = 0;

  task automatic check(string what, logic [31:0] value, logic [31:0] expected);
    if (value !== expected) begin
      errors++;
      $display("%s: read %h, expected %h", what, value, expected);
    end else begin
      $display("%s: %h", what, value);
    end
  endtask

  // One tck period of 40 ns. Inputs change after the falling edge and tdo is
  // sampled just before the rising edge, as a tester does.
  task automatic clock(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tck = 1'b0;
    #2;
    tms = tms_value;
    tdi = tdi_value;
    #17;
    tdo_value = tdo;
    #1;
    tck = 1'b1;
    #20;
  endtask

  task automatic idle(int cycles);
    logic unused;
    repeat (cycles) begin
      clock(1'b0, 1'b0, unused);
    end
  endtask

  // From Run-Test/Idle through a scan of length bits and back to Run-Test/Idle
  task automatic scan(input bit instruction, input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    logic bit_out;
    clock(1'b1, 1'b0, bit_out);
    if (instruction) begin
      clock(1'b1, 1'b0, bit_out);
    end
    clock(1'b0, 1'b0, bit_out);
    clock(1'b0, 1'b0, bit_out);
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      clock(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    clock(1'b1, 1'b0, bit_out);
    clock(1'b0, 1'b0, bit_out);
  endtask

  task automatic load_ir(input logic [3:0] code, output logic [3:0] captured);
    logic [31:0] out;
    scan(1'b1, 4, {28'd0, code}, out);
    captured = out[3:0];
  endtask

  logic [31:0] data;
  logic [3:0]  captured;
  logic [31:0] expected_idcode;
  logic        tdo_at_fall;

  // tdo may only move on the falling edge
  always @(posedge tck) begin
    tdo_at_fall = tdo;
    #5;
    if (tdo !== tdo_at_fall) begin
      errors++;
      $display("tdo changed after a rising edge of tck");
    end
  end

  initial begin
    expected_idcode = IDCODE_VALUE;
    if ($test$plusargs("wrong_idcode")) begin
      expected_idcode = IDCODE_VALUE ^ 32'h1000;
    end

    // a real falling edge, since tck does not run during the reset
    #5;
    trst_n = 1'b0;
    #95;
    trst_n = 1'b1;
    idle(2);

    // IDCODE is selected after reset
    scan(1'b0, 32, 32'hFFFF_FFFF, data);
    check("IDCODE after trst_n", data, expected_idcode);

    // instruction capture pattern
    load_ir(4'hF, captured);
    check("IR capture", {28'd0, captured}, 32'h1);

    // BYPASS is one bit long and captures 0
    scan(1'b0, 9, 32'h0000_00B5, data);
    check("BYPASS", data & 32'h1FF, {23'd0, 8'hB5, 1'b0});

    // an unused code selects BYPASS as well
    load_ir(4'h3, captured);
    scan(1'b0, 9, 32'h0000_014A, data);
    check("unused code 0x3", data & 32'h1FF, {23'd0, 8'h4A, 1'b0});

    // IDCODE again by instruction
    load_ir(4'h1, captured);
    scan(1'b0, 32, 32'd0, data);
    check("IDCODE by instruction", data, expected_idcode);

    // BIST request set and read back
    load_ir(4'h8, captured);
    scan(1'b0, 1, 32'd1, data);
    check("BIST request level", {31'd0, bist_req}, 32'd1);
    scan(1'b0, 1, 32'd1, data);
    check("BIST_CTRL capture", data & 32'h1, 32'd1);

    // status reads 0 until the synchronized done flag is high
    bist_fail = 3'b101;
    load_ir(4'h9, captured);
    scan(1'b0, 4, 32'd0, data);
    check("BIST_STATUS before done", data & 32'hF, 32'h0);
    bist_done = 1'b1;
    idle(3);
    scan(1'b0, 4, 32'd0, data);
    check("BIST_STATUS after done", data & 32'hF, 32'hD);

    // Test-Logic-Reset by tms drops the request and selects IDCODE
    repeat (5) begin
      logic unused;
      clock(1'b1, 1'b0, unused);
    end
    idle(1);
    check("BIST request after Test-Logic-Reset", {31'd0, bist_req}, 32'd0);
    scan(1'b0, 32, 32'd0, data);
    check("IDCODE after Test-Logic-Reset", data, expected_idcode);

    // trst_n drops the request at once
    load_ir(4'h8, captured);
    scan(1'b0, 1, 32'd1, data);
    trst_n = 1'b0;
    #1;
    check("BIST request during trst_n", {31'd0, bist_req}, 32'd0);

    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
