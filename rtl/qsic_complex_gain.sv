// Complex gain of the lane's reference, giving the 14-bit lane sample.
// Three multipliers as in the rotation: g_i * (I + Q), I * (g_q - g_i) and
// Q * (g_i + g_q), with the gain sums prepared by the LMS.
module qsic_complex_gain (
  input  logic               datapath_clk,
  input  logic               rst_n,

  input  logic signed [10:0] reference_i,
  input  logic signed [10:0] reference_q,
  input  logic signed [11:0] reference_sum,
  input  logic signed [11:0] gain_i,
  input  logic signed [12:0] gain_difference,
  input  logic signed [12:0] gain_sum,

  output logic signed [13:0] sample_i,
  output logic signed [13:0] sample_q
);

  logic signed [23:0] gain_reference_sum;
  logic signed [23:0] i_difference;
  logic signed [23:0] q_sum;
  logic signed [24:0] total_i;
  logic signed [24:0] total_q;

  assign total_i = 25'(gain_reference_sum) - 25'(q_sum) + 25'sd256;
  assign total_q = 25'(gain_reference_sum) + 25'(i_difference) + 25'sd256;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_reference_sum <= '0;
      i_difference <= '0;
      q_sum <= '0;
      sample_i <= '0;
      sample_q <= '0;
    end else begin
      // products
      gain_reference_sum <= gain_i * reference_sum;
      i_difference <= reference_i * gain_difference;
      q_sum <= reference_q * gain_sum;

      // sums and rounding, 512 per unit
      // The table keeps the reference within 843, so the sample stays within 6,745 and needs no saturation.
      sample_i <= total_i[22:9];
      sample_q <= total_q[22:9];
    end
  end

endmodule
