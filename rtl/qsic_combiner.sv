// Residual combiner: group sums in, saturated residual and feedback out
//
// Every input for index n arrives in cycle n + 1028. We register the inputs at
// the channel, add the two group sums, subtract the total from the delayed
// composite and saturate into the output register, so res(n) leaves in cycle
// n + 1032. The residual goes back to both groups one register later. The
// residual reads 0 while it is not valid, which keeps unwritten delay-line
// rows away from the lanes.
module qsic_combiner
  import qsic_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             hold,
  input  logic        [CMP_BITS-1:0]       delayed_i,
  input  logic        [CMP_BITS-1:0]       delayed_q,
  input  logic                             delayed_valid,
  input  logic signed [GROUP_SUM_BITS-1:0] sum_aon_i,
  input  logic signed [GROUP_SUM_BITS-1:0] sum_aon_q,
  input  logic signed [GROUP_SUM_BITS-1:0] sum_sw_i,
  input  logic signed [GROUP_SUM_BITS-1:0] sum_sw_q,
  output logic signed [CMP_BITS-1:0]       res_i,
  output logic signed [CMP_BITS-1:0]       res_q,
  output logic                             res_valid,
  output logic signed [CMP_BITS-1:0]       fb_i,
  output logic signed [CMP_BITS-1:0]       fb_q
);

  localparam int TOTAL_BITS = GROUP_SUM_BITS + 1;
  localparam int DIFF_BITS = GROUP_SUM_BITS + 2;
  localparam logic signed [DIFF_BITS-1:0] RES_MAX = DIFF_BITS'(2 ** (CMP_BITS - 1) - 1);
  localparam logic signed [DIFF_BITS-1:0] RES_MIN = -DIFF_BITS'(2 ** (CMP_BITS - 1));

  // channel registers
  logic signed [GROUP_SUM_BITS-1:0] chan_aon_i;
  logic signed [GROUP_SUM_BITS-1:0] chan_aon_q;
  logic signed [GROUP_SUM_BITS-1:0] chan_sw_i;
  logic signed [GROUP_SUM_BITS-1:0] chan_sw_q;
  logic signed [CMP_BITS-1:0]       chan_cmp_i;
  logic signed [CMP_BITS-1:0]       chan_cmp_q;
  logic                             chan_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_aon_i <= '0;
      chan_aon_q <= '0;
      chan_sw_i <= '0;
      chan_sw_q <= '0;
      chan_cmp_i <= '0;
      chan_cmp_q <= '0;
      chan_valid <= 1'b0;
    end else begin
      chan_aon_i <= sum_aon_i;
      chan_aon_q <= sum_aon_q;
      chan_sw_i <= sum_sw_i;
      chan_sw_q <= sum_sw_q;
      chan_cmp_i <= delayed_i;
      chan_cmp_q <= delayed_q;
      chan_valid <= delayed_valid;
    end
  end

  // sum of the groups
  logic signed [TOTAL_BITS-1:0] total_i;
  logic signed [TOTAL_BITS-1:0] total_q;
  logic signed [CMP_BITS-1:0]   total_cmp_i;
  logic signed [CMP_BITS-1:0]   total_cmp_q;
  logic                         total_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_i <= '0;
      total_q <= '0;
      total_cmp_i <= '0;
      total_cmp_q <= '0;
      total_valid <= 1'b0;
    end else begin
      total_i <= TOTAL_BITS'(chan_aon_i) + TOTAL_BITS'(chan_sw_i);
      total_q <= TOTAL_BITS'(chan_aon_q) + TOTAL_BITS'(chan_sw_q);
      total_cmp_i <= chan_cmp_i;
      total_cmp_q <= chan_cmp_q;
      total_valid <= chan_valid;
    end
  end

  // composite minus lanes
  logic signed [DIFF_BITS-1:0] diff_i;
  logic signed [DIFF_BITS-1:0] diff_q;
  logic                        diff_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diff_i <= '0;
      diff_q <= '0;
      diff_valid <= 1'b0;
    end else begin
      diff_i <= DIFF_BITS'(total_cmp_i) - DIFF_BITS'(total_i);
      diff_q <= DIFF_BITS'(total_cmp_q) - DIFF_BITS'(total_q);
      diff_valid <= total_valid;
    end
  end

  // saturate into the output register
  logic signed [CMP_BITS-1:0] sat_i;
  logic signed [CMP_BITS-1:0] sat_q;
  logic                       out_valid;

  assign out_valid = diff_valid & ~hold;

  always_comb begin
    if (diff_i > RES_MAX) begin
      sat_i = RES_MAX[CMP_BITS-1:0];
    end else if (diff_i < RES_MIN) begin
      sat_i = RES_MIN[CMP_BITS-1:0];
    end else begin
      sat_i = diff_i[CMP_BITS-1:0];
    end
    if (diff_q > RES_MAX) begin
      sat_q = RES_MAX[CMP_BITS-1:0];
    end else if (diff_q < RES_MIN) begin
      sat_q = RES_MIN[CMP_BITS-1:0];
    end else begin
      sat_q = diff_q[CMP_BITS-1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_i <= '0;
      res_q <= '0;
      res_valid <= 1'b0;
    end else begin
      res_i <= out_valid ? sat_i : '0;
      res_q <= out_valid ? sat_q : '0;
      res_valid <= out_valid;
    end
  end

  // feedback channel register toward both groups
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fb_i <= '0;
      fb_q <= '0;
    end else begin
      fb_i <= res_i;
      fb_q <= res_q;
    end
  end

endmodule
