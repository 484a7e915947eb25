`timescale 1ns/1ps

// Failure reporting and TAP codes shared by the testbench modules
package qsic_tb_pkg;

  localparam int SHOWN_FAILURES = 8;

  // test access port
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_BIST_CTRL = 4'h8;
  localparam logic [3:0] IR_BIST_STATUS = 4'h9;
  localparam logic [3:0] IR_BYPASS = 4'hF;
  localparam logic [31:0] IDCODE = 32'h0000_1001;

  int failures = 0;

  // The run stops after a few failures, so a broken design does not spend the
  // time budget of the other runs. +failures=N raises the limit for debugging.
  function automatic void fail(string message);
    int limit;
    limit = SHOWN_FAILURES;
    void'($value$plusargs("failures=%d", limit));
    failures++;
    if (failures > limit)
      return;
    $display("BENCH FAIL %s", message);
    if (failures == limit) begin
      $display("BENCH FAIL stopped after %0d failures at %0t", failures, $time);
      $finish;
    end
  endfunction

endpackage
