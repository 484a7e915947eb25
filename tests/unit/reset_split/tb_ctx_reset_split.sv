// Unit testbench of the core reset alone, its clear split across the edges at which the context banks take writes
`timescale 1ns / 1ps

module tb_ctx_reset_split;
  import qsic_pkg::*;

  `include "reset_split.svh"

  localparam int RECORDS = 2 * NUM_LANES;
  localparam int LANE_ID_BITS = $clog2(NUM_LANES);
  localparam int SAVE_SLOT = 8'h31;
  localparam int CORR_SLOT = 8'h32;
  localparam int PLAN_SLOT = 8'h33;
  localparam logic [15:0] PLAN_LO_ADDR = 16'h1000 + 16'(8 * PLAN_SLOT);
  localparam logic [15:0] PLAN_HI_ADDR = 16'h1004 + 16'(8 * PLAN_SLOT);
  localparam logic [63:0] SAVE_WORD = {2'b00, 10'h3FF, 12'h5A5, 16'h7777, 12'h2C2, 12'h1B1};
  localparam int GIVE_UP_CYCLES = 200;

  // cycles of now_index at which the traffic is given
  localparam int ANNOUNCE_SAVE = 4;
  localparam int ANSWER_SAVE = 40;
  localparam int STAGE_PLAN = 200;
  localparam int ANNOUNCE_CORR = 1000;
  localparam int REFERENCE = 1080;
  localparam int SAVE_AT = 1088;
  localparam int ANSWER_CORR = 1089;
  localparam int PLAN_HI_AT = 1084;
  localparam int SNAPSHOT_AT = 1076;
  localparam int SETTLE = 40;

  // +bad=1 turns the slot of the plan write, +bad=2 half of the correlator
  // word just before its write, each to see one check fail
  int bad;
  int step_ps;
  int rounds;

  // -------------------------------------------------------------------------
  // clocks and resets

  logic rst_n;
  logic axi_rst_n;
  logic core_rst_n;
  logic clear_n;
  logic rst_level_n;
  logic rst_early_n;
  logic core_early_n;

  // .* ties the ports that older releases lack to the bench's signals:
  // clear_n and rst_level_n, which the synchronizer has since release 1.2,
  // and rst_early_n and the slave's core_early_n, which came with the
  // lagging synchronizer. The same bench then builds with each release of
  // the RTL. Without delays rst_level_n equals core_rst_n.
  assign clear_n = 1'b1;
  assign core_early_n = rst_early_n;

  `CORE_RST_SYNC u_core_rst_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (core_rst_n),
    .*
  );

  logic [INDEX_BITS-1:0] now_index;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      now_index <= '0;
    end else begin
      now_index <= now_index + 1'b1;
    end
  end

  // -------------------------------------------------------------------------
  // design

  logic        slot_start;
  logic [7:0]  slot_id;
  logic [9:0]  slot_time;

  logic                       arm_valid;
  logic [LANE_BITS-1:0]       arm_lane;
  logic [LANE_BITS:0]         arm_tag;
  logic [INDEX_BITS-1:0]      arm_start;
  logic [PLAN_STEP_BITS-1:0]  arm_step;
  logic [PLAN_FREQ_BITS-1:0]  arm_freq;
  logic [NUM_LANES-1:0]       chan_busy;
  logic [NUM_LANES-1:0]       chan_cancel;
  logic                       res_valid;
  logic [LANE_BITS-1:0]       res_lane;
  logic [LANE_BITS:0]         res_tag;
  logic [62:0]                res_data;
  logic                       res_ready;

  logic [1:0]                 save_valid;
  logic [GROUP_LANE_BITS-1:0] save_lane_aon;
  logic [63:0]                save_data_aon;

  logic [1:0]                 ctx_valid;
  logic [GROUP_LANE_BITS-1:0] ctx_lane;
  logic [127:0]               ctx_data;
  logic [NUM_LANES-1:0]       lane_start;

  logic [RECORDS-1:0]          rec_valid;
  logic [7:0]                  rec_slot [RECORDS];
  logic [10:0]                 rec_age [RECORDS];
  logic [PLAN_LENGTH_BITS-1:0] rec_length [RECORDS];

  logic        bank_req;
  logic        bank_write;
  logic        bank_track;
  logic        bank_upper;
  logic        bank_both;
  logic [7:0]  bank_slot;
  logic [31:0] bank_wdata_lo;
  logic [31:0] bank_wdata_hi;
  logic        bank_done;
  logic [31:0] bank_rdata;

  logic [NUM_LANES-1:0] lane_busy;
  logic [4:0]  event_cancelled;
  logic        event_window;
  logic        event_disabled;
  logic        event_plan;
  logic [4:0]  event_region;
  logic [1:0]  event_overbook;
  logic [4:0]  event_late;

  logic        req;
  logic        req_write;
  logic [15:2] req_addr;
  logic        req_both;
  logic [31:0] req_wdata_lo;
  logic [31:0] req_wdata_hi;
  logic        ack;
  logic [31:0] ack_data;

  logic [15:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;

  logic [31:0] bist_rdata [4];

  qsic_ctx_mgr u_ctx_mgr (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .core_hold       (1'b0),
    .region_ready    (1'b1),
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
    .res_valid       (res_valid),
    .res_lane        (res_lane),
    .res_tag         (res_tag),
    .res_data        (res_data),
    .res_ready       (res_ready),
    .ctx_valid       (ctx_valid),
    .ctx_lane        (ctx_lane),
    .ctx_data        (ctx_data),
    .lane_start      (lane_start),
    .save_valid      (save_valid),
    .save_lane_aon   (save_lane_aon),
    .save_lane_sw    ('0),
    .save_data_aon   (save_data_aon),
    .save_data_sw    (64'd0),
    .rec_valid       (rec_valid),
    .rec_slot        (rec_slot),
    .rec_age         (rec_age),
    .rec_length      (rec_length),
    .sym_done        ('1),
    .sym_failed      ('0),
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
    .bist_en         (1'b0),
    .bist_men        (1'b0),
    .bist_wen        (1'b0),
    .bist_ren        (1'b0),
    .bist_addr       (8'd0),
    .bist_din        (32'd0),
    .bist_rdata0     (bist_rdata[0]),
    .bist_rdata1     (bist_rdata[1]),
    .bist_rdata2     (bist_rdata[2]),
    .bist_rdata3     (bist_rdata[3])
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
    .region_ready    (1'b1),
    .core_hold       (1'b0),
    .lane_busy       (lane_busy),
    .event_cancelled (event_cancelled),
    .event_window    (event_window),
    .event_disabled  (event_disabled),
    .event_plan      (event_plan),
    .event_region    (event_region),
    .event_overbook  (event_overbook),
    .event_late      (event_late),
    .event_symbol    (1'b0)
  );

  qsic_axi_slave u_slave (
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .test_mode     (1'b0),
    .core_rst_n    (core_rst_n),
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
    .ack_data      (ack_data),
    .*
  );

  // -------------------------------------------------------------------------
  // correlator stand-in: a channel answers at the index that the sequence sets

  int                 answer_at [NUM_LANES];
  logic [LANE_BITS:0] answer_tag [NUM_LANES];
  logic [NUM_LANES-1:0] armed;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      chan_busy <= '0;
      armed <= '0;
      res_valid <= 1'b0;
      res_lane <= '0;
      res_tag <= '0;
      res_data <= '0;
      for (int l = 0; l < NUM_LANES; l++) begin
        answer_tag[l] <= '0;
      end
    end else begin
      if (res_valid && res_ready) begin
        res_valid <= 1'b0;
        chan_busy[res_lane[LANE_ID_BITS-1:0]] <= 1'b0;
      end
      for (int l = 0; l < NUM_LANES; l++) begin
        if (chan_cancel[l]) begin
          chan_busy[l] <= 1'b0;
          armed[l] <= 1'b0;
        end else if (armed[l] && int'(now_index) >= answer_at[l] && !(res_valid && !res_ready)) begin
          res_valid <= 1'b1;
          res_lane <= LANE_BITS'(l);
          res_tag <= answer_tag[l];
          res_data <= {1'b1, 10'(l + 3), 12'd0, 16'(16'h0100 + l), 12'(12'h200 + l), 12'(12'h300 + l)};
          armed[l] <= 1'b0;
        end
      end
      if (arm_valid) begin
        chan_busy[arm_lane[LANE_ID_BITS-1:0]] <= 1'b1;
        armed[arm_lane[LANE_ID_BITS-1:0]] <= 1'b1;
        answer_tag[arm_lane[LANE_ID_BITS-1:0]] <= arm_tag;
      end
    end
  end

  // -------------------------------------------------------------------------
  // split clear of the registers that drive the macros

  bit held_now [26];

  `SPLIT_CLEAR(core_rst_n, u_regs.bank_req, 0, 0)
  `SPLIT_CLEAR(core_rst_n, u_regs.bank_write, 1, 1)
  `SPLIT_CLEAR(core_rst_n, u_regs.bank_track, 2, 2)
  `SPLIT_CLEAR(core_rst_n, u_regs.bank_upper, 3, 3)
  `SPLIT_CLEAR(core_rst_n, u_regs.bank_both, 4, 4)
  `SPLIT_CLEAR(core_rst_n, u_regs.bank_slot, 5, 5)
  `SPLIT_CLEAR(core_rst_n, u_regs.bank_wdata_lo, 6, 6)
  `SPLIT_CLEAR(core_rst_n, u_regs.bank_wdata_hi, 7, 7)
  `SPLIT_CLEAR(core_rst_n, u_ctx_mgr.u_banks.axi_pending, 8, 8)
  `SPLIT_CLEAR(core_rst_n, u_ctx_mgr.corr_valid, 9, 9)
  `SPLIT_CLEAR(core_rst_n, u_ctx_mgr.corr_slot, 10, 10)
  `SPLIT_CLEAR(core_rst_n, u_ctx_mgr.corr_word, 11, 11)
  `SPLIT_CLEAR(core_rst_n, u_ctx_mgr.u_announce.port_valid, 12, 12)
  `SPLIT_CLEAR(core_rst_n, u_ctx_mgr.u_announce.port_slot, 13, 13)
  `SPLIT_CLEAR(core_rst_n, u_ctx_mgr.g_save_queue[0].u_save_queue.fill, 14, 14)
  `SPLIT_CLEAR(core_rst_n, u_ctx_mgr.g_save_queue[0].u_save_queue.read_ptr, 15, 15)
  `SPLIT_CLEAR(core_rst_n, u_ctx_mgr.g_save_queue[0].u_save_queue.slot[0], 16, 16)
  `SPLIT_CLEAR(core_rst_n, u_ctx_mgr.g_save_queue[0].u_save_queue.slot[1], 17, 17)
  `SPLIT_CLEAR(core_rst_n, u_ctx_mgr.g_save_queue[0].u_save_queue.fields[0], 18, 18)
  `SPLIT_CLEAR(core_rst_n, u_ctx_mgr.g_save_queue[0].u_save_queue.fields[1], 19, 19)
  `SPLIT_CLEAR(core_rst_n, u_ctx_mgr.g_save_queue[1].u_save_queue.fill, 20, 20)
  `SPLIT_CLEAR(core_rst_n, u_ctx_mgr.g_save_queue[1].u_save_queue.read_ptr, 21, 21)
  `SPLIT_CLEAR(core_rst_n, u_ctx_mgr.g_save_queue[1].u_save_queue.slot[0], 22, 22)
  `SPLIT_CLEAR(core_rst_n, u_ctx_mgr.g_save_queue[1].u_save_queue.slot[1], 23, 23)
  `SPLIT_CLEAR(core_rst_n, u_ctx_mgr.g_save_queue[1].u_save_queue.fields[0], 24, 24)
  `SPLIT_CLEAR(core_rst_n, u_ctx_mgr.g_save_queue[1].u_save_queue.fields[1], 25, 25)

  // -------------------------------------------------------------------------
  // the four context banks

  function automatic logic [31:0] bank_word(input int bank, input int addr);
    case (bank)
      0: return u_ctx_mgr.u_banks.g_bank[0].u_sram.u_macro.u_core.memory[addr];
      1: return u_ctx_mgr.u_banks.g_bank[1].u_sram.u_macro.u_core.memory[addr];
      2: return u_ctx_mgr.u_banks.g_bank[2].u_sram.u_macro.u_core.memory[addr];
      default: return u_ctx_mgr.u_banks.g_bank[3].u_sram.u_macro.u_core.memory[addr];
    endcase
  endfunction

  task automatic set_bank_word(input int bank, input int addr, input logic [31:0] value);
    case (bank)
      0: u_ctx_mgr.u_banks.g_bank[0].u_sram.u_macro.u_core.memory[addr] = value;
      1: u_ctx_mgr.u_banks.g_bank[1].u_sram.u_macro.u_core.memory[addr] = value;
      2: u_ctx_mgr.u_banks.g_bank[2].u_sram.u_macro.u_core.memory[addr] = value;
      default: u_ctx_mgr.u_banks.g_bank[3].u_sram.u_macro.u_core.memory[addr] = value;
    endcase
  endtask

  function automatic logic [63:0] plan(input int lane);
    logic [63:0] word;

    word = '0;
    word[19:0] = 20'h0_1234 + 20'(lane);
    word[31:20] = 12'd20;
    word[54:32] = 23'd4194304;
    word[58:55] = 4'd3;
    word[61:59] = 3'(lane);
    word[62] = 1'b1;
    word[63] = 1'b1;
    return word;
  endfunction

  task automatic fill_banks();
    for (int a = 0; a < 256; a++) begin
      for (int b = 0; b < 4; b++) begin
        set_bank_word(b, a, {4'hC, 4'(b), 8'(a), 8'(~a), 8'h3D});
      end
    end
    set_bank_word(0, SAVE_SLOT, plan(0)[31:0]);
    set_bank_word(1, SAVE_SLOT, plan(0)[63:32]);
    set_bank_word(0, CORR_SLOT, plan(1)[31:0]);
    set_bank_word(1, CORR_SLOT, plan(1)[63:32]);
  endtask

  // Every write at a macro's pins. A write group is the words written at one
  // edge.
  typedef struct {
    longint      time_ps;
    int          bank;
    int          addr;
    logic [31:0] din;
    logic [31:0] bm;
  } write_t;

  write_t writes [$];

  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (u_ctx_mgr.u_banks.men[b] && u_ctx_mgr.u_banks.wen[b]) begin
        write_t entry;

        entry.time_ps = now_ps();
        entry.bank = b;
        entry.addr = b < 2 ? int'(u_ctx_mgr.u_banks.plan_addr) : int'(u_ctx_mgr.u_banks.track_addr);
        entry.din = u_ctx_mgr.u_banks.din[b];
        entry.bm = u_ctx_mgr.u_banks.bm[b];
        writes.push_back(entry);
      end
    end
  end

  // -------------------------------------------------------------------------
  // checks

  localparam int UNTOUCHED = 0;
  localparam int WHOLE = 1;

  string check_name [2] = '{
    "words that no write aims at keep their value",
    "each write in flight lands whole or not at all"
  };
  int    check_runs [2];
  int    check_fails [2];
  int    bad_target [3] = '{-1, UNTOUCHED, WHOLE};
  longint point_offset;
  longint reference_ps;
  longint aimed_reference_ps;
  int     groups_new;
  int     groups_old;

  // +list prints every point with a failed check
  int point_fails [2];
  bit list_points;
  bit only_point;
  int only_offset;

  task automatic note_point();
    string names;

    names = "";
    foreach (check_fails[c]) begin
      if (check_fails[c] != point_fails[c]) begin
        names = {names, " [", check_name[c], "]"};
      end
      point_fails[c] = check_fails[c];
    end
    if (list_points && names != "") begin
      $display("point %0d ps, skew %0d ps:%s", point_offset, split_skew_ps, names);
    end
  endtask

  task automatic verdict(input int index, input bit ok, input string detail);
    check_runs[index]++;
    if (!ok) begin
      check_fails[index]++;
      if (check_fails[index] <= 4) begin
        $display("FAIL %s: core reset at %0d ps from the first write, skew %0d ps: %s",
                 check_name[index], point_offset, split_skew_ps, detail);
      end
    end
  endtask

  // the writes that the traffic makes when no reset meets it
  write_t      aimed [$];
  logic [31:0] snapshot [4][256];

  function automatic bit is_aimed(input int bank, input int addr, output int index);
    foreach (aimed[w]) begin
      if (aimed[w].bank == bank && aimed[w].addr == addr) begin
        index = w;
        return 1;
      end
    end
    index = -1;
    return 0;
  endfunction

  logic [31:0] outcome [4][256];

  task automatic take_snapshot();
    for (int b = 0; b < 4; b++) begin
      for (int a = 0; a < 256; a++) begin
        snapshot[b][a] = bank_word(b, a);
      end
    end
  endtask

  // The banks are judged just after the core reset, before an access that
  // the master held through it can reach them.
  task automatic take_outcome();
    for (int b = 0; b < 4; b++) begin
      for (int a = 0; a < 256; a++) begin
        outcome[b][a] = bank_word(b, a);
      end
    end
  endtask

  // a write group: the words of one bank pair written at one edge
  function automatic longint group_of(input int w);
    return 2 * aimed[w].time_ps + longint'(aimed[w].bank / 2);
  endfunction

  function automatic logic [31:0] written(input int w);
    return (snapshot[aimed[w].bank][aimed[w].addr] & ~aimed[w].bm) | (aimed[w].din & aimed[w].bm);
  endfunction

  function automatic string write_log();
    string text;

    text = " writes:";
    foreach (writes[w]) begin
      text = {text, $sformatf(" [%0d ps bank %0d word %h %h]", writes[w].time_ps - reference_ps, writes[w].bank,
                              writes[w].addr, writes[w].din)};
    end
    return text;
  endfunction

  task automatic compare_banks();
    int    changed;
    int    index;
    string note;
    int    group_new [longint];
    int    group_old [longint];
    int    group_mixed;

    changed = 0;
    note = "";
    for (int b = 0; b < 4; b++) begin
      for (int a = 0; a < 256; a++) begin
        if (!is_aimed(b, a, index) && outcome[b][a] != snapshot[b][a]) begin
          changed++;
          if (changed <= 3) begin
            note = {note, $sformatf(" bank %0d word %h: %h to %h;", b, a, snapshot[b][a], outcome[b][a])};
          end
        end
      end
    end
    verdict(UNTOUCHED, changed == 0, $sformatf("%0d words changed:%s%s", changed, note, write_log()));

    // a write group lands whole when all its words are new or all old
    note = "";
    group_mixed = 0;
    foreach (aimed[w]) begin
      logic [31:0] now_word;

      now_word = outcome[aimed[w].bank][aimed[w].addr];
      if (written(w) == snapshot[aimed[w].bank][aimed[w].addr] && now_word == written(w)) begin
        continue;
      end
      if (now_word == written(w)) begin
        group_new[group_of(w)]++;
      end else if (now_word == snapshot[aimed[w].bank][aimed[w].addr]) begin
        group_old[group_of(w)]++;
      end else begin
        group_mixed++;
        note = {note, $sformatf(" bank %0d word %h: %h, old %h, new %h;", aimed[w].bank, aimed[w].addr,
                                now_word, snapshot[aimed[w].bank][aimed[w].addr], written(w))};
      end
    end
    foreach (group_new[g]) begin
      if (group_old.exists(g)) begin
        group_mixed++;
        note = {note, $sformatf(" banks %0d and %0d at %0d ps: %0d words new and %0d old;", 2 * (g % 2),
                                2 * (g % 2) + 1, g / 2 - aimed_reference_ps, group_new[g], group_old[g])};
      end
    end
    verdict(WHOLE, group_mixed == 0, {note, write_log()});
    foreach (group_new[g]) begin
      if (!group_old.exists(g)) begin
        groups_new++;
      end
    end
    foreach (group_old[g]) begin
      if (!group_new.exists(g)) begin
        groups_old++;
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // AXI master

  task automatic master_idle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_araddr = '0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
  endtask

  // starts at once, so it is called just after an axi_clk edge
  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, output int result);
    bit aw_done;
    bit w_done;

    aw_done = 0;
    w_done = 0;
    result = -1;
    s_axi_awaddr = addr;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    for (int c = 0; c < GIVE_UP_CYCLES; c++) begin
      @(posedge axi_clk);
      if (aw_done && w_done && s_axi_bvalid) begin
        result = int'(s_axi_bresp);
        return;
      end
      aw_done |= s_axi_awvalid && s_axi_awready;
      w_done |= s_axi_wvalid && s_axi_wready;
      #1;
      if (aw_done) begin
        s_axi_awvalid = 1'b0;
      end
      if (w_done) begin
        s_axi_wvalid = 1'b0;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
  endtask

  // -------------------------------------------------------------------------
  // bad inputs

  logic [7:0]  wrong_slot;
  logic [63:0] wrong_word;

  always @(posedge u_regs.bank_req) begin
    if (bad == 1 && split_point > 0) begin
      wrong_slot = u_regs.bank_slot ^ 8'h40;
      force u_regs.bank_slot = wrong_slot;
    end
  end

  always @(posedge u_ctx_mgr.corr_valid) begin
    if (bad == 2 && split_point > 0) begin
      wrong_word = u_ctx_mgr.corr_word ^ 64'h0000_0000_FFFF_0000;
      force u_ctx_mgr.corr_word = wrong_word;
    end
  end

  task automatic clear_bad();
    release u_regs.bank_slot;
    release u_ctx_mgr.corr_word;
  endtask

  // -------------------------------------------------------------------------
  // sequence

  bit pin_fell;

  task automatic at_index(input int index);
    wait (int'(now_index) == index);
    #1;
  endtask

  // as at_index, but gives up once the core reset pin has fallen
  task automatic until_index(input int index, output bit reached);
    while (int'(now_index) != index && !pin_fell) begin
      @(posedge clk);
      #1;
    end
    reached = !pin_fell;
  endtask

  task automatic announce(input int slot, input int lead);
    slot_start = 1'b1;
    slot_id = 8'(slot);
    slot_time = 10'(now_index + INDEX_BITS'(lead));
    @(posedge clk);
    #1;
    slot_start = 1'b0;
  endtask

  // The traffic of one point, with the core reset pin falling pin_offset
  // after the reference edge when pin_offset is given.
  task automatic traffic(input bit with_reset, input longint pin_offset);
    int result;
    bit reached;

    split_on = 1'b0;
    pin_fell = 1'b0;
    fill_banks();
    master_idle();
    slot_start = 1'b0;
    slot_id = '0;
    slot_time = '0;
    save_valid = '0;
    save_lane_aon = '0;
    save_data_aon = '0;
    answer_at[0] = ANSWER_SAVE;
    answer_at[1] = ANSWER_CORR;
    answer_at[2] = 1 << 30;
    answer_at[3] = 1 << 30;
    @(posedge axi_clk);
    #1;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (10) @(posedge clk);
    #1;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;

    at_index(ANNOUNCE_SAVE);
    announce(SAVE_SLOT, 40);
    at_index(STAGE_PLAN);
    @(posedge axi_clk);
    #1;
    axi_write(PLAN_LO_ADDR, 32'h600D_0033, result);
    at_index(ANNOUNCE_CORR);
    announce(CORR_SLOT, 100);
    at_index(SNAPSHOT_AT);
    take_snapshot();
    writes.delete();
    wait (int'(now_index) == REFERENCE);
    @(posedge axi_clk);
    reference_ps = now_ps();
    #1;

    fork
      begin
        until_index(PLAN_HI_AT, reached);
        if (reached) begin
          @(posedge axi_clk);
          #1;
          axi_write(PLAN_HI_ADDR, 32'h600D_1033, result);
        end
      end
      begin
        until_index(SAVE_AT, reached);
        if (reached) begin
          save_valid = 2'b01;
          save_lane_aon = '0;
          save_data_aon = SAVE_WORD;
          @(posedge clk);
          #1;
          save_valid = '0;
        end
      end
      begin
        longint pin;

        if (with_reset) begin
          pin = reference_ps + pin_offset;
          if (clk_rises_at(pin)) begin
            pin++;
          end
          if (pin < now_ps()) begin
            $fatal(1, "FAIL pin time %0d ps lies in the past", pin);
          end
          #(real'(pin - now_ps()) / 1000.0);
          split_on = 1'b1;
          pin_fell = 1'b1;
          rst_n = 1'b0;
          repeat (10) @(posedge clk);
          #1;
          rst_n = 1'b1;
          repeat (2) @(posedge clk);
          #1;
          take_outcome();
        end
      end
    join
    repeat (SETTLE) @(posedge clk);
    #1;
    split_on = 1'b0;
  endtask

  int     points;
  bit     failed;
  longint first_write;
  longint last_write;

  initial begin
    if (!$value$plusargs("seed=%d", split_seed)) begin
      split_seed = 1;
    end
    if (!$value$plusargs("step=%d", step_ps)) begin
      step_ps = 20;
    end
    if (!$value$plusargs("rounds=%d", rounds)) begin
      rounds = 1;
    end
    if (!$value$plusargs("skew_min=%d", skew_min_ps)) begin
      skew_min_ps = 100;
    end
    if (!$value$plusargs("skew_max=%d", skew_max_ps)) begin
      skew_max_ps = 400;
    end
    if (!$value$plusargs("bad=%d", bad)) begin
      bad = 0;
    end
    failed = 0;
    points = 0;
    split_point = 0;
    list_points = $test$plusargs("list");
    only_point = $value$plusargs("only=%d", only_offset);

    // the writes of the traffic, from a run that no reset meets
    traffic(0, 0);
    aimed = writes;
    aimed_reference_ps = reference_ps;
    first_write = 0;
    last_write = 0;
    foreach (aimed[w]) begin
      if (w == 0 || aimed[w].time_ps < first_write) begin
        first_write = aimed[w].time_ps;
      end
      if (aimed[w].time_ps > last_write) begin
        last_write = aimed[w].time_ps;
      end
      $display("write at %0d ps from the reference edge: bank %0d word %h, data %h, mask %h",
               aimed[w].time_ps - reference_ps, aimed[w].bank, aimed[w].addr, aimed[w].din, aimed[w].bm);
    end
    begin
      int banks_hit [4];
      int mismatches;

      mismatches = 0;
      foreach (aimed[w]) begin
        banks_hit[aimed[w].bank]++;
        if (bank_word(aimed[w].bank, aimed[w].addr) != written(w)) begin
          mismatches++;
        end
      end
      if (aimed.size() != 6 || banks_hit[0] != 1 || banks_hit[1] != 1 || banks_hit[2] != 2
          || banks_hit[3] != 2 || mismatches != 0) begin
        $display("FAIL calibration: %0d writes, %0d words not as written", aimed.size(), mismatches);
        failed = 1;
      end
    end
    first_write -= reference_ps;
    last_write -= reference_ps;

    // The pin sweeps from two axi_clk periods and LAG_PS before the first
    // write to one period after the last, so that the core reset of either
    // synchronizer meets every write.
    for (int r = 0; r < rounds; r++) begin
      for (longint offset = first_write - 2 * AXI_PS - LAG_PS; offset < last_write + AXI_PS; offset += step_ps) begin
        if (only_point && offset - first_write != only_offset) begin
          continue;
        end
        split_point++;
        point_offset = offset - first_write;
        split_skew_ps = skew_min_ps + point_draw(0) % (skew_max_ps - skew_min_ps + 1);
        traffic(1, offset);
        compare_banks();
        clear_bad();
        points++;
        note_point();
      end
    end

    $display("%0d points, seed %0d, %0d rounds, step %0d ps, skew %0d to %0d ps", points, split_seed, rounds,
             step_ps, skew_min_ps, skew_max_ps);
    $display("writes in flight landed whole %0d times and not at all %0d times", groups_new, groups_old);
    foreach (check_name[c]) begin
      $display("%s: %0d of %0d points fail", check_name[c], check_fails[c], check_runs[c]);
      if (check_fails[c] != 0 || check_runs[c] == 0) begin
        failed = 1;
      end
    end
    if (bad > 0) begin
      $display("bad input %0d: %s fails at %0d points", bad, check_name[bad_target[bad]],
               check_fails[bad_target[bad]]);
    end
    if (failed) begin
      $fatal(1, "TEST FAIL");
    end
    $display("TEST PASS");
    $finish;
  end

  initial begin
    #5s;
    $fatal(1, "FAIL watchdog");
  end

endmodule
