// Reset synchronizer: assert and release at the second rising clock edge
//
// The reset input is sampled, not used as a clear, so the reset that we hand
// on changes only just after a clock edge. Registers of another domain on a
// synchronous clock then never see it switch inside their capture window.
// clear_n acts at once and must come from a register on the same clock.
// rst_level_n is the synchronizer's flop itself, ahead of the reset's buffer
// tree, for logic that takes the reset as data. In test mode the raw reset
// drives the flops' resets directly.
module qsic_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic clear_n,
  input  logic test_mode,
  output logic rst_sync_n,
  output logic rst_level_n
);

  logic meta;
  logic released;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      meta <= 1'b0;
      released <= 1'b0;
    end else begin
      meta <= rst_n;
      released <= meta;
    end
  end

  assign rst_level_n = released;

  // The test bypass is one kit multiplexer, whose select cuts the reset pin
  // off in functional mode. Synthesis would build it from gates through
  // which the pin still reaches the reset net.
  sg13g2_mux2_1 u_bypass (
    .A0 (released),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (rst_sync_n)
  );

endmodule
