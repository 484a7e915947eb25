// CORDIC rotation of a real magnitude by an angle (2**-16 turns), six stages
module qsic_corr_rotate
  import qsic_corr_tables_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [13:0]        magnitude,
  input  logic signed [15:0] angle,
  output logic signed [15:0] out_x,
  output logic signed [15:0] out_y
);

  localparam int STAGES = 5;

  logic signed [15:0] x [STAGES + 1];
  logic signed [15:0] y [STAGES + 1];
  logic signed [15:0] z [STAGES + 1];

  // quarter-turn pre-rotation leaves at most an eighth of a turn
  logic [1:0]         quarter;
  logic signed [15:0] start_x;
  logic [15:0]        rounded;

  assign rounded = angle + 16'd8192;
  assign quarter = rounded[15:14];
  assign start_x = 16'(magnitude);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x[0] <= '0;
      y[0] <= '0;
      z[0] <= '0;
    end else begin
      z[0] <= angle - {quarter, 14'd0};
      case (quarter)
        2'd0: begin
          x[0] <= start_x;
          y[0] <= '0;
        end
        2'd1: begin
          x[0] <= '0;
          y[0] <= start_x;
        end
        2'd2: begin
          x[0] <= -start_x;
          y[0] <= '0;
        end
        default: begin
          x[0] <= '0;
          y[0] <= -start_x;
        end
      endcase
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
      if (!z[s][15]) begin
        mid_x = x[s] - (y[s] >>> FIRST);
        mid_y = y[s] + (x[s] >>> FIRST);
        mid_z = z[s] - $signed(ATAN[FIRST]);
      end else begin
        mid_x = x[s] + (y[s] >>> FIRST);
        mid_y = y[s] - (x[s] >>> FIRST);
        mid_z = z[s] + $signed(ATAN[FIRST]);
      end
      if (!mid_z[15]) begin
        next_x = mid_x - (mid_y >>> SECOND);
        next_y = mid_y + (mid_x >>> SECOND);
        next_z = mid_z - $signed(ATAN[SECOND]);
      end else begin
        next_x = mid_x + (mid_y >>> SECOND);
        next_y = mid_y - (mid_x >>> SECOND);
        next_z = mid_z + $signed(ATAN[SECOND]);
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

  assign out_x = x[STAGES];
  assign out_y = y[STAGES];

endmodule
