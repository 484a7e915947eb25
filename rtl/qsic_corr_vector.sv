// CORDIC vectoring: angle (2**-16 turns) and scaled magnitude of a vector, six stages
module qsic_corr_vector
  import qsic_corr_tables_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [13:0] in_x,
  input  logic signed [13:0] in_y,
  output logic signed [15:0] angle,
  output logic [14:0]        magnitude
);

  localparam int STAGES = 5;

  typedef logic signed [15:0] word_t;
  word_t [STAGES:0] x;
  word_t [STAGES:0] y;
  word_t [STAGES:0] z;

  // pre-rotation into the right half plane
  logic signed [15:0] scaled_x;
  logic signed [15:0] scaled_y;

  assign scaled_x = 16'(in_x) <<< 2;
  assign scaled_y = 16'(in_y) <<< 2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x[0] <= '0;
      y[0] <= '0;
      z[0] <= '0;
    end else if (!scaled_x[15]) begin
      x[0] <= scaled_x;
      y[0] <= scaled_y;
      z[0] <= '0;
    end else if (!scaled_y[15]) begin
      x[0] <= scaled_y;
      y[0] <= -scaled_x;
      z[0] <= 16'sd16384;
    end else begin
      x[0] <= -scaled_y;
      y[0] <= scaled_x;
      z[0] <= -16'sd16384;
    end
  end

  // two iterations a stage
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int FIRST = 2 * s;
    localparam int SECOND = 2 * s + 1;
    logic signed [15:0] mid_x;
    logic signed [15:0] mid_y;
    logic signed [15:0] mid_z;
    logic signed [15:0] next_x;
    logic signed [15:0] next_y;
    logic signed [15:0] next_z;

    always_comb begin
      if (!y[s][15]) begin
        mid_x = x[s] + (y[s] >>> FIRST);
        mid_y = y[s] - (x[s] >>> FIRST);
        mid_z = z[s] + $signed(ATAN[FIRST]);
      end else begin
        mid_x = x[s] - (y[s] >>> FIRST);
        mid_y = y[s] + (x[s] >>> FIRST);
        mid_z = z[s] - $signed(ATAN[FIRST]);
      end
      if (!mid_y[15]) begin
        next_x = mid_x + (mid_y >>> SECOND);
        next_y = mid_y - (mid_x >>> SECOND);
        next_z = mid_z + $signed(ATAN[SECOND]);
      end else begin
        next_x = mid_x - (mid_y >>> SECOND);
        next_y = mid_y + (mid_x >>> SECOND);
        next_z = mid_z - $signed(ATAN[SECOND]);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        x[s + 1] <= '0;
        y[s + 1] <= '0;
        z[s + 1] <= '0;
      end else begin
        x[s + 1] <= next_x;
        y[s + 1] <= next_y;
        z[s + 1] <= next_z;
      end
    end
  end

  assign angle = z[STAGES];
  assign magnitude = x[STAGES][14:0];

endmodule
