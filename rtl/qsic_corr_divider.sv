// Pipelined restoring divider, one quotient bit a stage, most significant bit first
module qsic_corr_divider #(
  parameter int NUMERATOR_BITS = 23,
  parameter int DENOMINATOR_BITS = 16,
  parameter int QUOTIENT_BITS = 7
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [NUMERATOR_BITS-1:0]   numerator,
  input  logic [DENOMINATOR_BITS-1:0] denominator,
  output logic [QUOTIENT_BITS-1:0]    quotient
);

  localparam int WIDTH = NUMERATOR_BITS + 1;

  logic [QUOTIENT_BITS:0][NUMERATOR_BITS-1:0]   remainder;
  logic [QUOTIENT_BITS:0][DENOMINATOR_BITS-1:0] divisor;
  logic [QUOTIENT_BITS:0][QUOTIENT_BITS-1:0]    bits;

  assign remainder[0] = numerator;
  assign divisor[0] = denominator;
  assign bits[0] = '0;

  for (genvar s = 0; s < QUOTIENT_BITS; s++) begin : g_stage
    localparam int SHIFT = QUOTIENT_BITS - 1 - s;
    logic [WIDTH-1:0] trial;

    assign trial = {1'b0, remainder[s]} - (WIDTH'(divisor[s]) << SHIFT);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        remainder[s + 1] <= '0;
        divisor[s + 1] <= '0;
        bits[s + 1] <= '0;
      end else begin
        divisor[s + 1] <= divisor[s];
        if (trial[WIDTH-1]) begin
          remainder[s + 1] <= remainder[s];
          bits[s + 1] <= bits[s];
        end else begin
          remainder[s + 1] <= trial[NUMERATOR_BITS-1:0];
          bits[s + 1] <= bits[s] | (QUOTIENT_BITS'(1) << SHIFT);
        end
      end
    end
  end

  assign quotient = bits[QUOTIENT_BITS];

endmodule
