// Reset synchronizer: sampled reset, released at the second rising clock edge
//
// The reset input is sampled, not used as a clear, so the reset that we hand
// on changes only just after a clock edge. Registers of another domain on a
// synchronous clock then never see it switch inside their capture window.
// With ASSERT_LAG = 0 the reset asserts at the second edge after the pin
// falls and is released at the second after it rises. With ASSERT_LAG = 2 it
// asserts at the fifth edge and is released at the third, and rst_early_n,
// the sampled pin, falls three edges before the reset asserts, so that a
// slower clock domain can close its port first. clear_n acts at once and
// must come from a register on the same clock. rst_level_n is the reset's
// flop itself, ahead of its buffer tree, for logic that takes the reset as
// data. In test mode the raw reset drives the flops' resets directly.
module qsic_reset_sync #(
  parameter int ASSERT_LAG = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic clear_n,
  input  logic test_mode,
  output logic rst_sync_n,
  output logic rst_level_n,
  output logic rst_early_n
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

  assign rst_early_n = released;

  // assertion lag
  // The reset flop falls once the sampled pin has been low for ASSERT_LAG + 1
  // edges and rises with the first high sample. It is a flop, not a gate, so
  // a short pulse on the pin never makes a runt on the reset net.
  if (ASSERT_LAG > 0) begin : g_lag
    logic [ASSERT_LAG-1:0] history;
    logic                  stretched;

    always_ff @(posedge clk or negedge clear_n) begin
      if (!clear_n) begin
        history <= '0;
        stretched <= 1'b0;
      end else begin
        history[0] <= released;
        for (int stage = 1; stage < ASSERT_LAG; stage++) begin
          history[stage] <= history[stage-1];
        end
        stretched <= released || (|history);
      end
    end

    assign rst_level_n = stretched;
  end else begin : g_direct
    assign rst_level_n = released;
  end

  // The test bypass is one kit multiplexer, whose select cuts the reset pin
  // off in functional mode. Synthesis would build it from gates through
  // which the pin still reaches the reset net.
  sg13g2_mux2_1 u_bypass (
    .A0 (rst_level_n),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (rst_sync_n)
  );

endmodule
