// Correlator mixer: rotates an 8-bit sample by minus a 7-bit carrier phase, two stages
module qsic_corr_mixer
  import qsic_corr_tables_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic signed [7:0] sample_i,
  input  logic signed [7:0] sample_q,
  input  logic [6:0]        point,
  output logic signed [8:0] mixed_i,
  output logic signed [8:0] mixed_q
);

  // quadrant and fine phase
  logic signed [8:0] turned_i;
  logic signed [8:0] turned_q;
  logic [4:0]        fine;

  assign fine = point[4:0];

  always_comb begin
    case (point[6:5])
      2'd0: begin
        turned_i = 9'(sample_i);
        turned_q = 9'(sample_q);
      end
      2'd1: begin
        turned_i = 9'(sample_q);
        turned_q = -9'(sample_i);
      end
      2'd2: begin
        turned_i = -9'(sample_i);
        turned_q = -9'(sample_q);
      end
      default: begin
        turned_i = -9'(sample_q);
        turned_q = 9'(sample_i);
      end
    endcase
  end

  logic signed [8:0] b_i;
  logic signed [8:0] b_q;
  logic [6:0]        b_cos;
  logic [6:0]        b_sin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_i <= '0;
      b_q <= '0;
      b_cos <= '0;
      b_sin <= '0;
    end else begin
      b_i <= turned_i;
      b_q <= turned_q;
      b_cos <= MIX_COSINE[fine];
      b_sin <= MIX_COSINE[~fine];
    end
  end

  // fine rotation, rounded to 9 bits, with the table's unsigned entries
  logic signed [17:0] sum_i;
  logic signed [17:0] sum_q;
  logic signed [7:0]  cos_value;
  logic signed [7:0]  sin_value;

  assign cos_value = {1'b0, b_cos};
  assign sin_value = {1'b0, b_sin};
  assign sum_i = b_i * cos_value + b_q * sin_value + 18'sd64;
  assign sum_q = b_q * cos_value - b_i * sin_value + 18'sd64;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mixed_i <= '0;
      mixed_q <= '0;
    end else begin
      mixed_i <= sum_i[15:7];
      mixed_q <= sum_q[15:7];
    end
  end

endmodule
