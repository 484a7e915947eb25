// Hardened lane group: LANES_PER_GROUP lanes, their sum, save arbiter and memory BIST
//
// Every input passes one register at the boundary and every output leaves from
// a register, so the paths into and out of the partition are register to
// register. The lane samples are added in pairs and then in one final add at
// the output, two registers in all. Saves from the lanes are granted round
// robin, one a cycle, with no backpressure toward the top.
module qsic_lane_group
  import qsic_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  hold,
  input  logic                                  bist_run,
  output logic                                  bist_done,
  output logic                                  bist_fail,
  input  logic                                  ctx_valid,
  input  logic [GROUP_LANE_BITS-1:0]            ctx_lane,
  input  logic [127:0]                          ctx_data,
  input  logic [LANES_PER_GROUP-1:0]            lane_start,
  input  logic                                  sym_wr_valid,
  input  logic [GROUP_LANE_BITS-1:0]            sym_wr_lane,
  input  logic                                  sym_wr_bank,
  input  logic [7:0]                            sym_wr_addr,
  input  logic [31:0]                           sym_wr_data,
  input  logic signed [CMP_BITS-1:0]            fb_i,
  input  logic signed [CMP_BITS-1:0]            fb_q,
  output logic signed [GROUP_SUM_BITS-1:0]      sum_i,
  output logic signed [GROUP_SUM_BITS-1:0]      sum_q,
  output logic                                  save_valid,
  output logic [GROUP_LANE_BITS-1:0]            save_lane,
  output logic [63:0]                           save_data,
  input  logic                                  scan_en,
  input  logic                                  test_mode,
  input  logic [7:0]                            scan_in,
  output logic [7:0]                            scan_out
);

  localparam int LANES = LANES_PER_GROUP;
  localparam int PAIRS = (LANES + 1) / 2;
  localparam int PAIR_BITS = LANE_SAMPLE_BITS + 1;
  localparam int NUM_MEMS = 2 * LANES;

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // input registers
  logic                         hold_q;
  logic                         bist_run_q;
  logic                         ctx_valid_q;
  logic [GROUP_LANE_BITS-1:0]   ctx_lane_q;
  logic [127:0]                 ctx_data_q;
  logic [LANES-1:0]             lane_start_q;
  logic                         sym_wr_valid_q;
  logic [GROUP_LANE_BITS-1:0]   sym_wr_lane_q;
  logic                         sym_wr_bank_q;
  logic [7:0]                   sym_wr_addr_q;
  logic [31:0]                  sym_wr_data_q;
  logic signed [CMP_BITS-1:0]   fb_i_q;
  logic signed [CMP_BITS-1:0]   fb_q_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_q <= 1'b0;
      bist_run_q <= 1'b0;
      ctx_valid_q <= 1'b0;
      ctx_lane_q <= '0;
      ctx_data_q <= '0;
      lane_start_q <= '0;
      sym_wr_valid_q <= 1'b0;
      sym_wr_lane_q <= '0;
      sym_wr_bank_q <= 1'b0;
      sym_wr_addr_q <= '0;
      sym_wr_data_q <= '0;
      fb_i_q <= '0;
      fb_q_q <= '0;
    end else begin
      hold_q <= hold;
      bist_run_q <= bist_run;
      ctx_valid_q <= ctx_valid;
      ctx_lane_q <= ctx_lane;
      ctx_data_q <= ctx_data;
      lane_start_q <= lane_start;
      sym_wr_valid_q <= sym_wr_valid;
      sym_wr_lane_q <= sym_wr_lane;
      sym_wr_bank_q <= sym_wr_bank;
      sym_wr_addr_q <= sym_wr_addr;
      sym_wr_data_q <= sym_wr_data;
      fb_i_q <= fb_i;
      fb_q_q <= fb_q;
    end
  end

  // BIST bus of the symbol banks
  logic                      bist_en;
  logic                      bist_men;
  logic                      bist_wen;
  logic                      bist_ren;
  logic [7:0]                bist_addr;
  logic [31:0]               bist_din;
  logic [NUM_MEMS-1:0][31:0] bist_rdata;

  // lanes
  logic signed [LANE_SAMPLE_BITS-1:0] sample_i [LANES];
  logic signed [LANE_SAMPLE_BITS-1:0] sample_q [LANES];
  logic [LANES-1:0]                   lane_save_valid;
  logic [63:0]                        lane_save_data [LANES];
  logic [LANES-1:0]                   save_ack;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic lane_ctx_valid;
    logic lane_sym_wr_valid;

    assign lane_ctx_valid = ctx_valid_q & (ctx_lane_q == GROUP_LANE_BITS'(k));
    assign lane_sym_wr_valid = sym_wr_valid_q & (sym_wr_lane_q == GROUP_LANE_BITS'(k));

    qsic_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .hold         (hold_q),
      .scan_en      (scan_en),
      .test_mode    (test_mode),
      .ctx_valid    (lane_ctx_valid),
      .ctx_data     (ctx_data_q),
      .start        (lane_start_q[k]),
      .sym_wr_valid (lane_sym_wr_valid),
      .sym_wr_bank  (sym_wr_bank_q),
      .sym_wr_addr  (sym_wr_addr_q),
      .sym_wr_data  (sym_wr_data_q),
      .fb_i         (fb_i_q),
      .fb_q         (fb_q_q),
      .sample_i     (sample_i[k]),
      .sample_q     (sample_q[k]),
      .save_valid   (lane_save_valid[k]),
      .save_data    (lane_save_data[k]),
      .save_ack     (save_ack[k]),
      .bist_en      (bist_en),
      .bist_men     (bist_men),
      .bist_wen     (bist_wen),
      .bist_ren     (bist_ren),
      .bist_addr    (bist_addr),
      .bist_din     (bist_din),
      .bist_rdata0  (bist_rdata[2*k]),
      .bist_rdata1  (bist_rdata[2*k+1])
    );
  end

  // pair adds
  logic signed [PAIR_BITS-1:0] pair_i [PAIRS];
  logic signed [PAIR_BITS-1:0] pair_q [PAIRS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < PAIRS; p++) begin
        pair_i[p] <= '0;
        pair_q[p] <= '0;
      end
    end else begin
      for (int p = 0; p < PAIRS; p++) begin
        if (2 * p + 1 < LANES) begin
          pair_i[p] <= PAIR_BITS'(sample_i[2*p]) + PAIR_BITS'(sample_i[2*p+1]);
          pair_q[p] <= PAIR_BITS'(sample_q[2*p]) + PAIR_BITS'(sample_q[2*p+1]);
        end else begin
          pair_i[p] <= PAIR_BITS'(sample_i[2*p]);
          pair_q[p] <= PAIR_BITS'(sample_q[2*p]);
        end
      end
    end
  end

  // final add into the output register
  logic signed [GROUP_SUM_BITS-1:0] total_i;
  logic signed [GROUP_SUM_BITS-1:0] total_q;

  always_comb begin
    total_i = '0;
    total_q = '0;
    for (int p = 0; p < PAIRS; p++) begin
      total_i = total_i + GROUP_SUM_BITS'(pair_i[p]);
      total_q = total_q + GROUP_SUM_BITS'(pair_q[p]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else begin
      sum_i <= total_i;
      sum_q <= total_q;
    end
  end

  // Round-robin save arbiter. A lane holds its save until the cycle of its
  // ack, and the granted save is registered at the output.
  logic [GROUP_LANE_BITS-1:0] last_grant;
  logic [GROUP_LANE_BITS-1:0] grant_lane;
  logic                       grant_valid;

  always_comb begin
    grant_valid = 1'b0;
    grant_lane = '0;
    for (int offset = LANES; offset >= 1; offset--) begin
      int candidate;
      candidate = (int'(last_grant) + offset) % LANES;
      if (lane_save_valid[candidate] && !hold_q) begin
        grant_valid = 1'b1;
        grant_lane = GROUP_LANE_BITS'(candidate);
      end
    end
  end

  always_comb begin
    save_ack = '0;
    if (grant_valid) begin
      save_ack[grant_lane] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant <= GROUP_LANE_BITS'(LANES - 1);
      save_valid <= 1'b0;
      save_lane <= '0;
      save_data <= '0;
    end else begin
      save_valid <= grant_valid;
      if (grant_valid) begin
        last_grant <= grant_lane;
        save_lane <= grant_lane;
        save_data <= lane_save_data[grant_lane];
      end
    end
  end

  // memory BIST of the symbol banks
  logic engine_done;
  logic engine_fail;

  qsic_mbist #(
    .NUM_MEMS (NUM_MEMS)
  ) u_mbist (
    .clk       (clk),
    .rst_n     (rst_n),
    .run       (bist_run_q),
    .done      (engine_done),
    .fail      (engine_fail),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .rdata     (bist_rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_done <= engine_done;
      bist_fail <= engine_fail;
    end
  end

endmodule
