// Reset synchronizer: asserts with the pin, released at the second rising clock edge
//
// For registers that must take a reset from the moment the pin falls, such
// as port outputs that a protocol wants low during reset. In test mode the
// raw reset drives the flops' resets directly.
module qsic_async_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic meta;
  logic released;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      released <= 1'b0;
    end else begin
      meta <= 1'b1;
      released <= meta;
    end
  end

  // one kit multiplexer, as in qsic_reset_sync
  sg13g2_mux2_1 u_bypass (
    .A0 (released),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (rst_sync_n)
  );

endmodule
