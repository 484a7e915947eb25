// Burst span ceil((N + 8) * 2^24 / step), one quotient bit a cycle
//
// The dividend is (N + 8) shifted left by 24, and (N + 8) << 8 is below the
// smallest legal step, so the quotient fits 16 bits and the remainder starts
// as (N + 8) << 8. Sixteen restoring steps give the quotient, one more
// cycle rounds it up, and two more add the start index in halves to give the
// burst's end.
module qsic_span_divider
  import qsic_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    hold,
  input  logic                    start,
  input  logic [PLAN_LENGTH_BITS-1:0] length,
  input  logic [PLAN_STEP_BITS-1:0]   step,
  input  logic [INDEX_BITS-1:0]   burst_start,
  input  logic [LANE_BITS:0]      tag_in,
  output logic                    busy,
  output logic                    done,
  output logic [LANE_BITS:0]      tag,
  output logic [INDEX_BITS-1:0]   burst_end
);

  logic [PLAN_STEP_BITS:0]   remainder;
  logic [PLAN_STEP_BITS-1:0] divisor;
  logic [15:0]               quotient;
  logic [INDEX_BITS-1:0]     origin;
  logic [4:0]                count;
  logic                      rounding;
  logic [1:0]                adding;
  logic [16:0]               span_held;
  logic                      carry;

  logic [PLAN_STEP_BITS+1:0] trial;
  logic [PLAN_STEP_BITS:0]   shifted;
  logic [PLAN_LENGTH_BITS:0] symbols;
  logic [16:0]               span;

  assign symbols = {1'b0, length} + (PLAN_LENGTH_BITS+1)'(8);
  assign shifted = {remainder[PLAN_STEP_BITS-1:0], 1'b0};
  assign trial = {1'b0, shifted} - {2'b00, divisor};
  assign span = {1'b0, quotient} + 17'(remainder != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      divisor <= '0;
      quotient <= '0;
      origin <= '0;
      count <= '0;
      rounding <= 1'b0;
      adding <= '0;
      span_held <= '0;
      carry <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      tag <= '0;
      burst_end <= '0;
    end else if (!hold) begin
      done <= 1'b0;

      if (start && !busy) begin
        remainder <= {(PLAN_STEP_BITS+1-PLAN_LENGTH_BITS-9)'(0), symbols, 8'd0};
        divisor <= step;
        quotient <= '0;
        origin <= burst_start;
        tag <= tag_in;
        count <= 5'd16;
        rounding <= 1'b0;
        busy <= 1'b1;
      end else if (busy && count != 5'd0) begin
        count <= count - 5'd1;
        if (!trial[PLAN_STEP_BITS+1]) begin
          remainder <= trial[PLAN_STEP_BITS:0];
          quotient <= {quotient[14:0], 1'b1};
        end else begin
          remainder <= shifted;
          quotient <= {quotient[14:0], 1'b0};
        end
        rounding <= (count == 5'd1);
      end else if (busy && rounding) begin
        span_held <= span;
        rounding <= 1'b0;
        adding <= 2'b01;
      end else if (busy && adding[0]) begin
        {carry, burst_end[9:0]} <= {1'b0, origin[9:0]} + {1'b0, span_held[9:0]};
        adding <= 2'b10;
      end else if (busy && adding[1]) begin
        burst_end[INDEX_BITS-1:10] <= origin[INDEX_BITS-1:10] + (INDEX_BITS-10)'(span_held[16:10])
                                    + (INDEX_BITS-10)'(carry);
        done <= 1'b1;
        busy <= 1'b0;
        adding <= '0;
      end
    end
  end

endmodule
