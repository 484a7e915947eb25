// Quitman-SIC burst canceller top
//
// The composite enters at the west edge, waits in the delay line and meets
// the sum of the two lane groups in the combiner. The context manager,
// symbol router and correlator prepare the bursts that the lanes play. The
// switched group is reset from its own synchronizer and every one of its
// outputs passes a clamp before it reaches the top logic.
module qsic
  import qsic_pkg::*;
(
  input  logic                clk,
  input  logic                axi_clk,
  input  logic                tck,
  input  logic                rst_n,
  input  logic                axi_rst_n,
  input  logic                trst_n,

  input  logic [CMP_BITS-1:0] cmp_i,
  input  logic [CMP_BITS-1:0] cmp_q,
  output logic [CMP_BITS-1:0] res_i,
  output logic [CMP_BITS-1:0] res_q,
  output logic                res_valid,

  input  logic [31:0]         sym_data,
  input  logic [7:0]          sym_slot,
  input  logic                sym_last,
  input  logic                sym_valid,
  output logic                sym_ready,

  input  logic                slot_start,
  input  logic [7:0]          slot_id,
  input  logic [9:0]          slot_time,

  input  logic [15:0]         s_axi_awaddr,
  input  logic                s_axi_awvalid,
  output logic                s_axi_awready,
  input  logic [31:0]         s_axi_wdata,
  input  logic [3:0]          s_axi_wstrb,
  input  logic                s_axi_wvalid,
  output logic                s_axi_wready,
  output logic [1:0]          s_axi_bresp,
  output logic                s_axi_bvalid,
  input  logic                s_axi_bready,
  input  logic [15:0]         s_axi_araddr,
  input  logic                s_axi_arvalid,
  output logic                s_axi_arready,
  output logic [31:0]         s_axi_rdata,
  output logic [1:0]          s_axi_rresp,
  output logic                s_axi_rvalid,
  input  logic                s_axi_rready,

  input  logic                iso_en,

  input  logic                tms,
  input  logic                tdi,
  output logic                tdo,

  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [15:0]         scan_in,
  output logic [15:0]         scan_out,
  input  logic [7:0]          scan_sw_in,
  output logic [7:0]          scan_sw_out
);

  localparam int LANES = LANES_PER_GROUP;
  localparam int CLAMP_BITS = 2 * GROUP_SUM_BITS + 1 + GROUP_LANE_BITS + 64 + 2 + 8;

  // resets
  // The core reset asserts three edges after its sampled pin, which the AXI
  // slave takes, so the slave's ready outputs are low before the core goes
  // into reset. The group and region synchronizers lag alike, so that every
  // part of the core enters and leaves reset on the same edge.
  logic core_rst_n;
  logic core_level_n;
  logic core_early_n;
  logic region_clear_n;
  logic region_ready;

  qsic_reset_sync #(
    .ASSERT_LAG (2)
  ) u_core_rst_sync (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear_n     (1'b1),
    .test_mode   (test_mode),
    .rst_sync_n  (core_rst_n),
    .rst_level_n (core_level_n),
    .rst_early_n (core_early_n)
  );

  // iso_en is registered at its pin, and the clamps and the region reset both
  // take the registered copy. The port then keeps its whole budget, and the
  // wide clamp fan-out gets a full cycle. Clamps and reset act one cycle
  // after iso_en rises, and region_ready rises four cycles after it falls.
  logic iso_en_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      iso_en_q <= 1'b0;
    end else begin
      iso_en_q <= iso_en;
    end
  end

  // The region's synchronizer samples rst_n beside the core's, so that the
  // region leaves reset in the same cycle as the core and a switched lane can
  // take a slot announced in cycle 0. iso_en_q clears it at once.
  // In test mode iso_en_q is a scan flop like any other, so it is kept away
  // from the clamps and the region reset while the chains shift.
  logic iso_active;

  assign iso_active = iso_en_q & ~test_mode;
  assign region_clear_n = ~iso_active;

  // The clamps take their own copy of iso_en, which is set in reset, so
  // they stay closed while the core is in reset and a region that is off
  // then never drives always-on logic. The copy for the region reset is
  // clear in reset, so that the region leaves reset with the core.
  logic clamp_q;
  logic clamp_en;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clamp_q <= 1'b1;
    end else begin
      clamp_q <= iso_en;
    end
  end

  assign clamp_en = clamp_q & ~test_mode;

  qsic_reset_sync #(
    .ASSERT_LAG (2)
  ) u_region_rst_sync (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear_n     (region_clear_n),
    .test_mode   (test_mode),
    .rst_sync_n  (region_ready),
    .rst_level_n (),
    .rst_early_n ()
  );

  // composite input
  logic [CMP_BITS-1:0]   cmp_i_r;
  logic [CMP_BITS-1:0]   cmp_q_r;
  logic [7:0]            cmp_i8;
  logic [7:0]            cmp_q8;
  logic [INDEX_BITS-1:0] cmp_index;
  logic [INDEX_BITS-1:0] now_index;

  qsic_cmp_in u_cmp_in (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .cmp_i     (cmp_i),
    .cmp_q     (cmp_q),
    .cmp_i_r   (cmp_i_r),
    .cmp_q_r   (cmp_q_r),
    .cmp_i8    (cmp_i8),
    .cmp_q8    (cmp_q8),
    .cmp_index (cmp_index),
    .now_index (now_index)
  );

  // memory BIST control
  logic       bist_req;
  logic       bist_done;
  logic [2:0] bist_fail;
  logic       core_hold;
  logic       bist_run;
  logic       top_done;
  logic       top_fail;
  logic       aon_done;
  logic       aon_fail;
  logic       sw_done;
  logic       sw_fail;

  qsic_tap u_tap (
    .tck       (tck),
    .trst_n    (trst_n),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .bist_req  (bist_req),
    .bist_done (bist_done),
    .bist_fail (bist_fail)
  );

  qsic_bist_ctrl u_bist_ctrl (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .bist_req     (bist_req),
    .region_ready (region_ready),
    .core_hold    (core_hold),
    .bist_run     (bist_run),
    .top_done     (top_done),
    .top_fail     (top_fail),
    .aon_done     (aon_done),
    .aon_fail     (aon_fail),
    .sw_done      (sw_done),
    .sw_fail      (sw_fail),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  // top engine over the context banks (0 to 3) and delay-line banks (4 to 7)
  logic            bist_en;
  logic            bist_men;
  logic            bist_wen;
  logic            bist_ren;
  logic [7:0]      bist_addr;
  logic [31:0]     bist_din;
  logic [7:0][31:0] bist_rdata;

  qsic_mbist #(
    .NUM_MEMS (8)
  ) u_mbist (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .run       (bist_run),
    .done      (top_done),
    .fail      (top_fail),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .rdata     (bist_rdata)
  );

  // delay line
  logic [CMP_BITS-1:0] delayed_i;
  logic [CMP_BITS-1:0] delayed_q;
  logic                delayed_valid;

  qsic_delay_line u_delay_line (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .hold          (core_hold),
    .cmp_i_r       (cmp_i_r),
    .cmp_q_r       (cmp_q_r),
    .cmp_index     (cmp_index[9:0]),
    .delayed_i     (delayed_i),
    .delayed_q     (delayed_q),
    .delayed_valid (delayed_valid),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din      (bist_din),
    .bist_rdata0   (bist_rdata[4]),
    .bist_rdata1   (bist_rdata[5]),
    .bist_rdata2   (bist_rdata[6]),
    .bist_rdata3   (bist_rdata[7])
  );

  // correlator
  logic                      arm_valid;
  logic [LANE_BITS-1:0]      arm_lane;
  logic [LANE_BITS:0]        arm_tag;
  logic [INDEX_BITS-1:0]     arm_start;
  logic [PLAN_STEP_BITS-1:0] arm_step;
  logic [PLAN_FREQ_BITS-1:0] arm_freq;
  logic [NUM_LANES-1:0]      chan_busy;
  logic [NUM_LANES-1:0]      chan_cancel;
  logic                      acq_valid;
  logic [LANE_BITS-1:0]      acq_lane;
  logic [LANE_BITS:0]        acq_tag;
  logic [62:0]               acq_data;
  logic                      acq_ready;

  qsic_correlator u_correlator (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .hold        (core_hold),
    .cmp_i8      (cmp_i8),
    .cmp_q8      (cmp_q8),
    .cmp_index   (cmp_index),
    .arm_valid   (arm_valid),
    .arm_lane    (arm_lane),
    .arm_tag     (arm_tag),
    .arm_start   (arm_start),
    .arm_step    (arm_step),
    .arm_freq    (arm_freq),
    .chan_busy   (chan_busy),
    .chan_cancel (chan_cancel),
    .res_valid   (acq_valid),
    .res_lane    (acq_lane),
    .res_tag     (acq_tag),
    .res_data    (acq_data),
    .res_ready   (acq_ready)
  );

  // context manager
  logic [1:0]                 ctx_valid;
  logic [GROUP_LANE_BITS-1:0] ctx_lane;
  logic [127:0]               ctx_data;
  logic [NUM_LANES-1:0]       lane_start;
  logic [1:0]                 save_valid;
  logic [GROUP_LANE_BITS-1:0] save_lane_aon;
  logic [GROUP_LANE_BITS-1:0] save_lane_sw;
  logic [63:0]                save_data_aon;
  logic [63:0]                save_data_sw;
  logic                       group_save_valid;
  logic [GROUP_LANE_BITS-1:0] group_save_lane;
  logic [63:0]                group_save_data;
  logic                       region_save_valid_clamped;
  logic [GROUP_LANE_BITS-1:0] region_save_lane_clamped;
  logic [63:0]                region_save_data_clamped;
  logic [2*NUM_LANES-1:0]     rec_valid;
  logic [7:0]                 rec_slot [2*NUM_LANES];
  logic [10:0]                rec_age [2*NUM_LANES];
  logic [PLAN_LENGTH_BITS-1:0] rec_length [2*NUM_LANES];
  logic [2*NUM_LANES-1:0]     sym_done;
  logic [2*NUM_LANES-1:0]     sym_failed;
  logic                       bank_req;
  logic                       bank_write;
  logic                       bank_track;
  logic                       bank_upper;
  logic                       bank_both;
  logic [7:0]                 bank_slot;
  logic [31:0]                bank_wdata_lo;
  logic [31:0]                bank_wdata_hi;
  logic                       bank_done;
  logic [31:0]                bank_rdata;
  logic [NUM_LANES-1:0]       lane_busy;
  logic [4:0]                 event_cancelled;
  logic                       event_window;
  logic                       event_disabled;
  logic                       event_plan;
  logic [4:0]                 event_region;
  logic [1:0]                 event_overbook;
  logic [4:0]                 event_late;
  logic                       event_symbol;

  qsic_ctx_mgr u_ctx_mgr (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .core_hold       (core_hold),
    .region_ready    (region_ready),
    .now_index       (now_index),
    .slot_start      (slot_start),
    .slot_id         (slot_id),
    .slot_time       (slot_time),
    .arm_valid       (arm_valid),
    .arm_lane        (arm_lane),
    .arm_tag         (arm_tag),
    .arm_start       (arm_start),
    .arm_step        (arm_step),
    .arm_freq        (arm_freq),
    .chan_busy       (chan_busy),
    .chan_cancel     (chan_cancel),
    .res_valid       (acq_valid),
    .res_lane        (acq_lane),
    .res_tag         (acq_tag),
    .res_data        (acq_data),
    .res_ready       (acq_ready),
    .ctx_valid       (ctx_valid),
    .ctx_lane        (ctx_lane),
    .ctx_data        (ctx_data),
    .lane_start      (lane_start),
    .save_valid      (save_valid),
    .save_lane_aon   (save_lane_aon),
    .save_lane_sw    (save_lane_sw),
    .save_data_aon   (save_data_aon),
    .save_data_sw    (save_data_sw),
    .rec_valid       (rec_valid),
    .rec_slot        (rec_slot),
    .rec_age         (rec_age),
    .rec_length      (rec_length),
    .sym_done        (sym_done),
    .sym_failed      (sym_failed),
    .bank_req        (bank_req),
    .bank_write      (bank_write),
    .bank_track      (bank_track),
    .bank_upper      (bank_upper),
    .bank_both       (bank_both),
    .bank_slot       (bank_slot),
    .bank_wdata_lo   (bank_wdata_lo),
    .bank_wdata_hi   (bank_wdata_hi),
    .bank_done       (bank_done),
    .bank_rdata      (bank_rdata),
    .lane_busy       (lane_busy),
    .event_cancelled (event_cancelled),
    .event_window    (event_window),
    .event_disabled  (event_disabled),
    .event_plan      (event_plan),
    .event_region    (event_region),
    .event_overbook  (event_overbook),
    .event_late      (event_late),
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_din        (bist_din),
    .bist_rdata0     (bist_rdata[0]),
    .bist_rdata1     (bist_rdata[1]),
    .bist_rdata2     (bist_rdata[2]),
    .bist_rdata3     (bist_rdata[3])
  );

  // symbol router
  logic [1:0]                      sym_wr_valid;
  logic [1:0][GROUP_LANE_BITS-1:0] sym_wr_lane;
  logic [1:0]                      sym_wr_bank;
  logic [1:0][7:0]                 sym_wr_addr;
  logic [1:0][31:0]                sym_wr_data;

  qsic_sym_router u_sym_router (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .core_hold    (core_hold),
    .sym_valid    (sym_valid),
    .sym_ready    (sym_ready),
    .sym_slot     (sym_slot),
    .sym_last     (sym_last),
    .sym_data     (sym_data),
    .rec_valid    (rec_valid),
    .rec_slot     (rec_slot),
    .rec_age      (rec_age),
    .rec_length   (rec_length),
    .sym_done     (sym_done),
    .sym_failed   (sym_failed),
    .sym_wr_valid (sym_wr_valid),
    .sym_wr_lane  (sym_wr_lane),
    .sym_wr_bank  (sym_wr_bank),
    .sym_wr_addr  (sym_wr_addr),
    .sym_wr_data  (sym_wr_data),
    .event_symbol (event_symbol)
  );

  // registers and the AXI slave
  logic        req;
  logic        req_write;
  logic [15:2] req_addr;
  logic        req_both;
  logic [31:0] req_wdata_lo;
  logic [31:0] req_wdata_hi;
  logic        ack;
  logic [31:0] ack_data;

  qsic_axi_slave u_axi_slave (
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .test_mode     (test_mode),
    .core_rst_n    (core_level_n),
    .core_early_n  (core_early_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .req           (req),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_both      (req_both),
    .req_wdata_lo  (req_wdata_lo),
    .req_wdata_hi  (req_wdata_hi),
    .ack           (ack),
    .ack_data      (ack_data)
  );

  qsic_regs u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .req             (req),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_both        (req_both),
    .req_wdata_lo    (req_wdata_lo),
    .req_wdata_hi    (req_wdata_hi),
    .ack             (ack),
    .ack_data        (ack_data),
    .bank_req        (bank_req),
    .bank_write      (bank_write),
    .bank_track      (bank_track),
    .bank_upper      (bank_upper),
    .bank_both       (bank_both),
    .bank_slot       (bank_slot),
    .bank_wdata_lo   (bank_wdata_lo),
    .bank_wdata_hi   (bank_wdata_hi),
    .bank_done       (bank_done),
    .bank_rdata      (bank_rdata),
    .region_ready    (region_ready),
    .core_hold       (core_hold),
    .lane_busy       (lane_busy),
    .event_cancelled (event_cancelled),
    .event_window    (event_window),
    .event_disabled  (event_disabled),
    .event_plan      (event_plan),
    .event_region    (event_region),
    .event_overbook  (event_overbook),
    .event_late      (event_late),
    .event_symbol    (event_symbol)
  );

  // lane groups
  logic signed [CMP_BITS-1:0]       fb_i;
  logic signed [CMP_BITS-1:0]       fb_q;
  logic signed [GROUP_SUM_BITS-1:0] sum_aon_i;
  logic signed [GROUP_SUM_BITS-1:0] sum_aon_q;
  logic [7:0]                       scan_aon_out;

  // The always-on group has its own reset synchronizer, placed at its pins,
  // because the core's lies a die's width away. Both sample rst_n with two
  // flops, so they act on the same edge, or one edge apart when rst_n
  // changes right at an edge.
  logic group_rst_n;
  logic group_level_n;

  qsic_reset_sync #(
    .ASSERT_LAG (2)
  ) u_group_rst_sync (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear_n     (1'b1),
    .test_mode   (test_mode),
    .rst_sync_n  (group_rst_n),
    .rst_level_n (group_level_n),
    .rst_early_n ()
  );

  qsic_lane_group u_lanes_aon (
    .clk          (clk),
    .rst_n        (group_rst_n),
    .hold         (core_hold),
    .bist_run     (bist_run),
    .bist_done    (aon_done),
    .bist_fail    (aon_fail),
    .ctx_valid    (ctx_valid[0]),
    .ctx_lane     (ctx_lane),
    .ctx_data     (ctx_data),
    .lane_start   (lane_start[LANES-1:0]),
    .sym_wr_valid (sym_wr_valid[0]),
    .sym_wr_lane  (sym_wr_lane[0]),
    .sym_wr_bank  (sym_wr_bank[0]),
    .sym_wr_addr  (sym_wr_addr[0]),
    .sym_wr_data  (sym_wr_data[0]),
    .fb_i         (fb_i),
    .fb_q         (fb_q),
    .sum_i        (sum_aon_i),
    .sum_q        (sum_aon_q),
    .save_valid   (group_save_valid),
    .save_lane    (group_save_lane),
    .save_data    (group_save_data),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[7:0]),
    .scan_out     (scan_aon_out)
  );

  // outputs of the switched region before their clamps
  logic signed [GROUP_SUM_BITS-1:0] region_sum_i;
  logic signed [GROUP_SUM_BITS-1:0] region_sum_q;
  logic                             region_save_valid;
  logic [GROUP_LANE_BITS-1:0]       region_save_lane;
  logic [63:0]                      region_save_data;
  logic                             region_bist_done;
  logic                             region_bist_fail;
  logic [7:0]                       region_scan_out;

  qsic_lane_group u_lanes_sw (
    .clk          (clk),
    .rst_n        (region_ready),
    .hold         (core_hold),
    .bist_run     (bist_run),
    .bist_done    (region_bist_done),
    .bist_fail    (region_bist_fail),
    .ctx_valid    (ctx_valid[1]),
    .ctx_lane     (ctx_lane),
    .ctx_data     (ctx_data),
    .lane_start   (lane_start[NUM_LANES-1:LANES]),
    .sym_wr_valid (sym_wr_valid[1]),
    .sym_wr_lane  (sym_wr_lane[1]),
    .sym_wr_bank  (sym_wr_bank[1]),
    .sym_wr_addr  (sym_wr_addr[1]),
    .sym_wr_data  (sym_wr_data[1]),
    .fb_i         (fb_i),
    .fb_q         (fb_q),
    .sum_i        (region_sum_i),
    .sum_q        (region_sum_q),
    .save_valid   (region_save_valid),
    .save_lane    (region_save_lane),
    .save_data    (region_save_data),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_sw_in),
    .scan_out     (region_scan_out)
  );

  // isolation clamps
  logic signed [GROUP_SUM_BITS-1:0] sum_sw_i;
  logic signed [GROUP_SUM_BITS-1:0] sum_sw_q;

  qsic_iso_clamp #(
    .WIDTH (CLAMP_BITS)
  ) u_iso_clamp (
    .iso_en     (clamp_en),
    .region_out ({region_scan_out, region_bist_fail, region_bist_done, region_save_data,
                  region_save_lane, region_save_valid, region_sum_q, region_sum_i}),
    .clamped    ({scan_sw_out, sw_fail, sw_done, region_save_data_clamped,
                  region_save_lane_clamped, region_save_valid_clamped, sum_sw_q, sum_sw_i})
  );

  // save buses registered in the channel, since they cross the die to the
  // context manager
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      save_valid <= '0;
      save_lane_aon <= '0;
      save_lane_sw <= '0;
      save_data_aon <= '0;
      save_data_sw <= '0;
    end else begin
      save_valid <= {region_save_valid_clamped, group_save_valid};
      save_lane_aon <= group_save_lane;
      save_lane_sw <= region_save_lane_clamped;
      save_data_aon <= group_save_data;
      save_data_sw <= region_save_data_clamped;
    end
  end

  // combiner
  logic combiner_valid;

  qsic_combiner u_combiner (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .hold          (core_hold),
    .delayed_i     (delayed_i),
    .delayed_q     (delayed_q),
    .delayed_valid (delayed_valid),
    .sum_aon_i     (sum_aon_i),
    .sum_aon_q     (sum_aon_q),
    .sum_sw_i      (sum_sw_i),
    .sum_sw_q      (sum_sw_q),
    .res_i         (res_i),
    .res_q         (res_q),
    .res_valid     (combiner_valid),
    .fb_i          (fb_i),
    .fb_q          (fb_q)
  );

  // The core reset's tree reaches the combiner's output register too late
  // for the port's budget, so the synchronizer at the always-on group, which
  // stands beside the combiner and acts on the same edge, gates res_valid
  // as data. The residual is taken with res_valid.
  assign res_valid = combiner_valid && group_level_n;

  // Scan chains are stitched after synthesis. Chains 0 to 7 pass the
  // always-on group, chains 8 to 15 hold top flops only.
  assign scan_out = {8'd0, scan_aon_out};

endmodule
