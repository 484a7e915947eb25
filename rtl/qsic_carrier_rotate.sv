// Rotation of the interpolated sample by the carrier, the lane's unit-gain reference.
// The complex product takes three multipliers: cos * (I + Q), I * (sin - cos)
// and Q * (cos + sin), so the real part is the first less the third and the
// imaginary part the first plus the second.
module qsic_carrier_rotate (
  input  logic               datapath_clk,
  input  logic               rst_n,

  input  logic               first,
  input  logic               last,
  input  logic signed [10:0] sample_i,
  input  logic signed [10:0] sample_q,
  input  logic signed [11:0] sample_sum,
  input  logic signed [10:0] cosine,
  input  logic signed [11:0] sine_minus_cosine,
  input  logic signed [11:0] cosine_plus_sine,

  output logic               first_product,
  output logic               first_out,
  output logic               last_out,
  output logic signed [10:0] reference_i,
  output logic signed [10:0] reference_q,
  output logic signed [11:0] reference_sum
);

  logic signed [22:0] cosine_sum;
  logic signed [22:0] i_difference;
  logic signed [22:0] q_sum;
  logic               last_product;
  logic signed [23:0] total_i;
  logic signed [23:0] total_q;
  logic signed [10:0] rounded_i;
  logic signed [10:0] rounded_q;

  assign total_i = 24'(cosine_sum) - 24'(q_sum) + 24'sd512;
  assign total_q = 24'(cosine_sum) + 24'(i_difference) + 24'sd512;
  assign rounded_i = 11'(total_i >>> 10);
  assign rounded_q = 11'(total_q >>> 10);

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine_sum <= '0;
      i_difference <= '0;
      q_sum <= '0;
      first_product <= 1'b0;
      last_product <= 1'b0;
      reference_i <= '0;
      reference_q <= '0;
      reference_sum <= '0;
      first_out <= 1'b0;
      last_out <= 1'b0;
    end else begin
      // products
      cosine_sum <= cosine * sample_sum;
      i_difference <= sample_i * sine_minus_cosine;
      q_sum <= sample_q * cosine_plus_sine;
      first_product <= first;
      last_product <= last;

      // sums and rounding, 512 per unit, with I + Q for the gain stage
      reference_i <= rounded_i;
      reference_q <= rounded_q;
      reference_sum <= 12'(rounded_i) + 12'(rounded_q);
      first_out <= first_product;
      last_out <= last_product;
    end
  end

endmodule
