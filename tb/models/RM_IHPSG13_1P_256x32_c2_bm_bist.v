// SRAM macro model for the benches: the kit's behavioral core with a check
// of the BIST mode switch
//
// The macro allows no memory operation in the cycle before and the cycle
// after A_BIST_EN changes, and the BIST controller keeps every enable low at
// the two rising edges on either side of the switch. A switch that follows a
// rising edge in the same time step comes from a register, and is checked.
// One at any other time comes from an asynchronous reset, which stops every
// engine at once, and is not. The check starts once the macro has been
// quiet (A_BIST_EN and every enable low) at two edges in a row, so that a
// run from a random start state is judged only after reset has acted.
module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM
);

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (8)
  ) u_core (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  // enables at the last two rising edges, newest in bit 0
  reg [1:0] busy = 2'b00;
  reg [1:0] quiet = 2'b00;
  reg armed = 1'b0;
  reg [1:0] checks_after = 2'd0;
  time edge_time = 0;

  always @(posedge A_CLK) begin
    busy = {busy[0], (A_MEN !== 1'b0) || (A_BIST_MEN !== 1'b0)};
    quiet = {quiet[0], !busy[0] && A_BIST_EN === 1'b0};
    armed = armed || quiet == 2'b11;
    edge_time = $time;
    if (checks_after != 2'd0) begin
      if (busy[0])
        $error("%m: memory enable high %0d edges after A_BIST_EN changed", 3 - checks_after);
      checks_after = checks_after - 2'd1;
    end
  end

  always @(A_BIST_EN) begin
    if (armed && $time == edge_time && (A_BIST_EN === 1'b0 || A_BIST_EN === 1'b1)) begin
      if (busy != 2'b00)
        $error("%m: A_BIST_EN changed to %b with a memory enable high at the edges before (%b)", A_BIST_EN, busy);
      checks_after = 2'd2;
    end
  end

endmodule
