// Unit testbench of the context manager, symbol router, registers and AXI slave
`timescale 1ns / 1ps

module tb_control;
  import qsic_pkg::*;

  // +phase=1 shifts axi_clk by one clk period against the core
  int phase;
  // +bad=1 expects a wrong ID value, to see a check fail
  int bad;
  int errors;
  int checks;

  localparam int RECORDS = 2 * NUM_LANES;
  localparam int START_AGE = LATENCY - COMB_PIPE - LANE_PIPE;

  // -------------------------------------------------------------------------
  // clocks and resets

  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;
  logic core_rst_n;
  logic core_level_n;
  logic core_early_n;
  logic core_hold;
  logic region_ready;

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  initial begin
    if (!$value$plusargs("phase=%d", phase)) begin
      phase = 0;
    end
    if (!$value$plusargs("bad=%d", bad)) begin
      bad = 0;
    end
    axi_clk = 1'b0;
    #(10 * phase);
    forever begin
      axi_clk = 1'b1;
      #10;
      axi_clk = 1'b0;
      #10;
    end
  end

  qsic_reset_sync #(
    .ASSERT_LAG (2)
  ) u_core_rst_sync (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear_n     (1'b1),
    .test_mode   (1'b0),
    .rst_sync_n  (core_rst_n),
    .rst_level_n (core_level_n),
    .rst_early_n (core_early_n)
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
  logic        sym_valid;
  logic        sym_ready;
  logic [7:0]  sym_slot;
  logic        sym_last;
  logic [31:0] sym_data;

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

  logic [RECORDS-1:0] rec_valid;
  logic [7:0]         rec_slot [RECORDS];
  logic [10:0]        rec_age [RECORDS];
  logic [PLAN_LENGTH_BITS-1:0] rec_length [RECORDS];
  logic [RECORDS-1:0] sym_done;
  logic [RECORDS-1:0] sym_failed;

  logic [1:0]                      sym_wr_valid;
  logic [1:0][GROUP_LANE_BITS-1:0] sym_wr_lane;
  logic [1:0]                      sym_wr_bank;
  logic [1:0][7:0]                 sym_wr_addr;
  logic [1:0][31:0]                sym_wr_data;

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
  logic        event_symbol;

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
    .save_lane_sw    (2'd0),
    .save_data_aon   (save_data_aon),
    .save_data_sw    (64'd0),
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

  qsic_axi_slave u_axi_slave (
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .test_mode     (1'b0),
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

  // -------------------------------------------------------------------------
  // correlator stand-in: every armed channel answers 200 cycles later

  localparam int RESULT_DELAY = 200;

  int                    result_due [NUM_LANES];
  logic [LANE_BITS:0]    result_tag [NUM_LANES];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      chan_busy <= '0;
      res_valid <= 1'b0;
      res_lane <= '0;
      res_tag <= '0;
      res_data <= '0;
      for (int l = 0; l < NUM_LANES; l++) begin
        result_due[l] <= 0;
        result_tag[l] <= '0;
      end
    end else begin
      if (res_valid && res_ready) begin
        res_valid <= 1'b0;
        chan_busy[res_lane] <= 1'b0;
      end
      for (int l = 0; l < NUM_LANES; l++) begin
        if (chan_cancel[l]) begin
          chan_busy[l] <= 1'b0;
          result_due[l] <= 0;
        end else if (result_due[l] == 1 && !(res_valid && !res_ready)) begin
          res_valid <= 1'b1;
          res_lane <= LANE_BITS'(l);
          res_tag <= result_tag[l];
          res_data <= {1'b1, 10'(l + 3), 12'd0, 16'(16'h0100 + l), 12'(12'h200 + l), 12'(12'h300 + l)};
          result_due[l] <= 0;
        end else if (result_due[l] > 1) begin
          result_due[l] <= result_due[l] - 1;
        end
      end
      if (arm_valid) begin
        chan_busy[arm_lane] <= 1'b1;
        result_due[arm_lane] <= RESULT_DELAY;
        result_tag[arm_lane] <= arm_tag;
      end
    end
  end

  // -------------------------------------------------------------------------
  // checks

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] expected);
    checks++;
    if (got !== expected) begin
      errors++;
      $display("FAIL %s: got %h, expected %h", what, got, expected);
    end
  endtask

  function automatic logic [15:0] counter(input int index);
    return u_regs.counter[index];
  endfunction

  // -------------------------------------------------------------------------
  // AXI master

  task automatic axi_idle();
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

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp);
    bit aw_done;
    bit w_done;
    int wait_cycles;

    aw_done = 0;
    w_done = 0;
    wait_cycles = 0;
    @(posedge axi_clk);
    #1;
    s_axi_awaddr = addr;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strb;
    s_axi_wvalid = 1'b1;
    while (!(aw_done && w_done)) begin
      @(posedge axi_clk);
      if (s_axi_awready && s_axi_awvalid) begin
        aw_done = 1;
      end
      if (s_axi_wready && s_axi_wvalid) begin
        w_done = 1;
      end
      #1;
      if (aw_done) begin
        s_axi_awvalid = 1'b0;
      end
      if (w_done) begin
        s_axi_wvalid = 1'b0;
      end
      wait_cycles++;
      if (wait_cycles > 2000) begin
        $display("FAIL write %h: no address or data handshake", addr);
        errors++;
        return;
      end
    end
    forever begin
      @(posedge axi_clk);
      if (s_axi_bvalid) begin
        resp = s_axi_bresp;
        break;
      end
      wait_cycles++;
      if (wait_cycles > 2000) begin
        $display("FAIL write %h: no response", addr);
        errors++;
        resp = 2'bxx;
        return;
      end
    end
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [1:0] resp, output logic [31:0] data);
    int wait_cycles;

    wait_cycles = 0;
    @(posedge axi_clk);
    #1;
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    forever begin
      @(posedge axi_clk);
      if (s_axi_arready) begin
        #1;
        s_axi_arvalid = 1'b0;
        break;
      end
      wait_cycles++;
      if (wait_cycles > 2000) begin
        $display("FAIL read %h: no address handshake", addr);
        errors++;
        return;
      end
    end
    forever begin
      @(posedge axi_clk);
      if (s_axi_rvalid) begin
        resp = s_axi_rresp;
        data = s_axi_rdata;
        break;
      end
      wait_cycles++;
      if (wait_cycles > 2000) begin
        $display("FAIL read %h: no response", addr);
        errors++;
        resp = 2'bxx;
        data = 'x;
        return;
      end
    end
  endtask

  task automatic expect_write(input string what, input logic [15:0] addr, input logic [31:0] data,
                              input logic [3:0] strb, input logic [1:0] expected);
    logic [1:0] resp;

    axi_write(addr, data, strb, resp);
    check({what, " bresp"}, 32'(resp), 32'(expected));
  endtask

  task automatic expect_read(input string what, input logic [15:0] addr, input logic [1:0] expected_resp,
                             input logic [31:0] expected_data);
    logic [1:0]  resp;
    logic [31:0] data;

    axi_read(addr, resp, data);
    check({what, " rresp"}, 32'(resp), 32'(expected_resp));
    check({what, " rdata"}, data, expected_data);
  endtask

  // -------------------------------------------------------------------------
  // plans and announcements

  function automatic logic [63:0] plan(input int lane, input int length, input int step, input bit enable);
    logic [63:0] word;

    word = '0;
    word[19:0] = 20'h0_1234 + 20'(lane);
    word[31:20] = 12'(length);
    word[54:32] = 23'(step);
    word[58:55] = 4'd3;
    word[61:59] = 3'(lane);
    word[62] = 1'b1;
    word[63] = enable;
    return word;
  endfunction

  task automatic write_plan(input int slot, input logic [63:0] word);
    logic [1:0] resp;

    axi_write(16'h1000 + 16'(8 * slot), word[31:0], 4'hF, resp);
    check("plan lower bresp", 32'(resp), 32'd0);
    axi_write(16'h1004 + 16'(8 * slot), word[63:32], 4'hF, resp);
    check("plan upper bresp", 32'(resp), 32'd0);
  endtask

  // announces in the next cycle with a lead of S - a
  task automatic announce(input int slot, input int lead, output logic [INDEX_BITS-1:0] start);
    @(posedge clk);
    #1;
    slot_start = 1'b1;
    slot_id = 8'(slot);
    slot_time = 10'(now_index + INDEX_BITS'(lead));
    start = now_index + INDEX_BITS'(lead);
    @(posedge clk);
    #1;
    slot_start = 1'b0;
  endtask

  task automatic send_word(input int slot, input logic [31:0] word, input bit last);
    sym_valid = 1'b1;
    sym_slot = 8'(slot);
    sym_last = last;
    sym_data = word;
    @(posedge clk);
    #1;
    sym_valid = 1'b0;
    sym_last = 1'b0;
  endtask

  task automatic at_index(input logic [INDEX_BITS-1:0] index);
    wait (now_index == index);
    #1;
  endtask

  task automatic lane0_save(input logic [63:0] word);
    @(posedge clk);
    #1;
    save_valid = 2'b01;
    save_lane_aon = '0;
    save_data_aon = word;
    @(posedge clk);
    #1;
    save_valid = 2'b00;
  endtask

  task automatic clocks(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  function automatic logic [INDEX_BITS-1:0] start_of(input int r);
    return now_index - {{(INDEX_BITS-11){rec_age[r][10]}}, rec_age[r]};
  endfunction

  function automatic int record_of(input int slot);
    for (int r = 0; r < RECORDS; r++) begin
      if (rec_valid[r] && rec_slot[r] == 8'(slot)) begin
        return r;
      end
    end
    return -1;
  endfunction

  task automatic core_reset();
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    clocks(8);
    #1;
    rst_n = 1'b1;
  endtask

  // -------------------------------------------------------------------------
  // lane start timing monitor

  logic [INDEX_BITS-1:0] watched_start;
  int                    watched_lane;
  int                    load_cycle;
  int                    start_cycle;

  always @(posedge clk) begin
    if (watched_lane >= 0) begin
      if (ctx_valid != 0 && ctx_lane == GROUP_LANE_BITS'(watched_lane % LANES_PER_GROUP)) begin
        load_cycle = int'(now_index);
      end
      if (lane_start[watched_lane]) begin
        start_cycle = int'(now_index);
      end
    end
  end

  // -------------------------------------------------------------------------
  // sequence

  logic [1:0]            resp;
  logic [31:0]           data;
  logic [INDEX_BITS-1:0] start;
  logic [15:0]           region_before;
  int                    record;

  initial begin
    errors = 0;
    checks = 0;
    watched_lane = -1;
    load_cycle = -1;
    start_cycle = -1;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    core_hold = 1'b0;
    region_ready = 1'b1;
    slot_start = 1'b0;
    slot_id = '0;
    slot_time = '0;
    sym_valid = 1'b0;
    sym_slot = '0;
    sym_last = 1'b0;
    sym_data = '0;
    save_valid = '0;
    save_lane_aon = '0;
    save_data_aon = '0;
    axi_idle();

    // hold AR valid through both resets, so the read goes in the first
    // cycle that arready allows
    #3;
    s_axi_araddr = 16'h0000;
    s_axi_arvalid = 1'b1;
    clocks(10);
    #1;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    begin
      int first;

      first = -1;
      for (int c = 0; c < 40 && first < 0; c++) begin
        @(posedge axi_clk);
        if (s_axi_arready) begin
          first = c;
        end
      end
      #1;
      s_axi_arvalid = 1'b0;
      check("arready rises after both resets", 32'(first >= 0), 32'd1);
      forever begin
        @(posedge axi_clk);
        if (s_axi_rvalid) begin
          break;
        end
      end
      check("first read after reset", s_axi_rdata, bad != 0 ? 32'h0 : 32'h5153_4943);
      check("first read after reset rresp", 32'(s_axi_rresp), 32'd0);
    end

    // --- registers
    expect_read("ID", 16'h0000, 2'b00, 32'h5153_4943);
    expect_read("STATUS", 16'h0004, 2'b00, 32'h0000_0001);
    expect_read("CANCELLED", 16'h0010, 2'b00, 32'h0);
    expect_read("DROP_SYMBOL", 16'h002C, 2'b00, 32'h0);
    expect_read("unmapped 0x0008", 16'h0008, 2'b10, 32'h0);
    expect_read("unmapped 0x0030", 16'h0030, 2'b10, 32'h0);
    expect_read("unmapped 0x1800", 16'h1800, 2'b10, 32'h0);
    expect_read("unmapped 0x3000", 16'h3000, 2'b10, 32'h0);
    expect_write("ID is read-only", 16'h0000, 32'h1, 4'hF, 2'b10);
    expect_write("counter write clears it", 16'h0010, 32'h1, 4'hF, 2'b00);
    expect_write("counter write with strobe 0x7", 16'h0010, 32'h1, 4'h7, 2'b10);
    expect_write("TRACK is read-only", 16'h2000, 32'h1, 4'hF, 2'b10);
    expect_write("unmapped write", 16'h4000, 32'h1, 4'hF, 2'b10);
    expect_read("unaligned read", 16'h0002, 2'b10, 32'h0);
    expect_write("unaligned plan write", 16'h1029, 32'h1, 4'hF, 2'b10);

    // --- staging
    write_plan(5, 64'hA5A5_0005_1111_0005);
    write_plan(9, 64'hA5A5_0009_1111_0009);
    expect_read("slot 5 lower", 16'h1028, 2'b00, 32'h1111_0005);
    expect_read("slot 5 upper", 16'h102C, 2'b00, 32'hA5A5_0005);
    expect_read("slot 9 lower", 16'h1048, 2'b00, 32'h1111_0009);

    // upper word alone keeps the lower word of its own slot
    expect_write("slot 5 upper alone", 16'h102C, 32'h5A5A_0005, 4'hF, 2'b00);
    expect_read("slot 5 lower kept", 16'h1028, 2'b00, 32'h1111_0005);
    expect_read("slot 5 upper new", 16'h102C, 2'b00, 32'h5A5A_0005);
    expect_read("slot 9 untouched", 16'h1048, 2'b00, 32'h1111_0009);

    // staged lower word of slot 5 waits through an upper write of slot 9
    expect_write("slot 5 lower staged", 16'h1028, 32'h2222_0005, 4'hF, 2'b00);
    expect_read("lower not yet in the bank", 16'h1028, 2'b00, 32'h1111_0005);
    expect_write("slot 9 upper", 16'h104C, 32'h6666_0009, 4'hF, 2'b00);
    expect_read("slot 9 lower kept", 16'h1048, 2'b00, 32'h1111_0009);
    expect_write("slot 5 upper commits", 16'h102C, 32'h7777_0005, 4'hF, 2'b00);
    expect_read("slot 5 lower committed", 16'h1028, 2'b00, 32'h2222_0005);
    expect_read("slot 5 upper committed", 16'h102C, 2'b00, 32'h7777_0005);

    // staging cleared by the commit
    expect_write("slot 5 upper after commit", 16'h102C, 32'h8888_0005, 4'hF, 2'b00);
    expect_read("slot 5 lower after commit", 16'h1028, 2'b00, 32'h2222_0005);

    // partial strobes have no effect
    expect_write("partial strobe lower", 16'h1028, 32'h3333_0005, 4'h7, 2'b10);
    expect_write("partial strobe upper", 16'h102C, 32'h9999_0005, 4'h3, 2'b10);
    expect_read("strobe left lower", 16'h1028, 2'b00, 32'h2222_0005);
    expect_read("strobe left upper", 16'h102C, 2'b00, 32'h8888_0005);
    expect_write("upper after partial lower", 16'h102C, 32'hBBBB_0005, 4'hF, 2'b00);
    expect_read("lower after partial lower", 16'h1028, 2'b00, 32'h2222_0005);

    // AXI reset clears the staging register
    expect_write("lower before AXI reset", 16'h1028, 32'h4444_0005, 4'hF, 2'b00);
    @(posedge axi_clk);
    #1;
    axi_rst_n = 1'b0;
    repeat (4) @(posedge axi_clk);
    #1;
    axi_rst_n = 1'b1;
    expect_write("upper after AXI reset", 16'h102C, 32'hCCCC_0005, 4'hF, 2'b00);
    expect_read("lower after AXI reset", 16'h1028, 2'b00, 32'h2222_0005);

    // core reset clears it too
    expect_write("lower before core reset", 16'h1028, 32'h4444_0005, 4'hF, 2'b00);
    core_reset();
    clocks(4);
    expect_write("upper after core reset", 16'h102C, 32'hDDDD_0005, 4'hF, 2'b00);
    expect_read("lower after core reset", 16'h1028, 2'b00, 32'h2222_0005);

    // The sampled pin falls at the second clk edge after rst_n falls and the
    // core reset at the fifth. arready falls at the first axi_clk edge after
    // the sampled pin, ahead of the core reset. A read raised then is held
    // through the reset and goes in the first allowed cycle.
    @(posedge axi_clk);
    #1;
    rst_n = 1'b0;
    fork
      begin
        int edges;
        int early_edges;

        edges = 0;
        early_edges = -1;
        while (core_rst_n) begin
          @(posedge clk);
          edges++;
          #1;
          if (!core_early_n && early_edges < 0) begin
            early_edges = edges;
          end
        end
        check("sampled pin falls at the second clk edge after rst_n falls", 32'(early_edges), 32'd2);
        check("core reset acts at the fifth clk edge after rst_n falls", 32'(edges), 32'd5);
        check("arready low when the core reset acts", 32'(s_axi_arready), 32'd0);
      end
      begin
        @(negedge core_early_n);
        check("arready high until the sampled pin falls", 32'(s_axi_arready), 32'd1);
        @(posedge axi_clk);
        #1;
        check("arready low from the next axi_clk edge", 32'(s_axi_arready), 32'd0);
      end
    join
    s_axi_araddr = 16'h0004;
    s_axi_arvalid = 1'b1;
    clocks(6);
    #1;
    rst_n = 1'b1;
    forever begin
      @(posedge axi_clk);
      if (s_axi_arready) begin
        break;
      end
    end
    #1;
    s_axi_arvalid = 1'b0;
    forever begin
      @(posedge axi_clk);
      if (s_axi_rvalid) begin
        break;
      end
    end
    check("first read after core reset rresp", 32'(s_axi_rresp), 32'd0);
    check("first read after core reset rdata", s_axi_rdata, 32'h0000_0001);

    // --- resets in mid-access
    // core reset just after a read was taken: SLVERR with data 0
    // The pin falls as the read is raised. The read is taken at the next
    // axi_clk edge, the last before arready falls, and the core reset acts
    // before the bank answers it.
    fork
      axi_read(16'h1028, resp, data);
      begin
        @(posedge axi_clk);
        #2;
        rst_n = 1'b0;
        clocks(8);
        #1;
        rst_n = 1'b1;
      end
    join
    check("read hit by core reset rresp", 32'(resp), 32'd2);
    check("read hit by core reset rdata", data, 32'd0);

    // core reset while a write waits for its bank: SLVERR
    // The hold ends only once the core reset acts, five clk edges after the
    // pin, so that the write cannot reach its bank in between.
    core_hold = 1'b1;
    fork
      axi_write(16'h102C, 32'hEEEE_0005, 4'hF, resp);
      begin
        clocks(30);
        #2;
        rst_n = 1'b0;
        clocks(5);
        core_hold = 1'b0;
        clocks(3);
        #1;
        rst_n = 1'b1;
      end
    join
    check("write held by core hold and reset bresp", 32'(resp), 32'd2);
    expect_read("read after core reset", 16'h0000, 2'b00, 32'h5153_4943);

    // AXI reset in mid-access loses it, and the next access works at once
    core_hold = 1'b1;
    @(posedge axi_clk);
    #1;
    s_axi_araddr = 16'h1028;
    s_axi_arvalid = 1'b1;
    forever begin
      @(posedge axi_clk);
      if (s_axi_arready) begin
        break;
      end
    end
    #1;
    s_axi_arvalid = 1'b0;
    repeat (3) @(posedge axi_clk);
    #1;
    axi_rst_n = 1'b0;
    core_hold = 1'b0;
    repeat (4) @(posedge axi_clk);
    #1;
    axi_rst_n = 1'b1;
    check("no response after AXI reset", 32'(s_axi_rvalid), 32'd0);
    expect_read("first read after AXI reset", 16'h1028, 2'b00, 32'h2222_0005);
    expect_read("counter read after AXI reset", 16'h0014, 2'b00, 32'h0);

    // --- announcements
    for (int l = 0; l < NUM_LANES; l++) begin
      write_plan(16 + l, plan(l, 20, 4194304, 1'b1));
    end
    write_plan(40, plan(2, 2560, 699051, 1'b1));
    write_plan(41, plan(1, 2561, 699051, 1'b1));
    write_plan(42, plan(2, 20, 699050, 1'b1));
    write_plan(43, plan(3, 20, 4194305, 1'b1));
    write_plan(44, plan(4, 20, 4194304, 1'b0));
    write_plan(45, plan(5, 0, 4194304, 1'b1));
    core_reset();
    clocks(4);

    // window limits
    announce(16, 31, start);
    announce(17, 961, start);
    clocks(8);
    check("lead 31 and 961 dropped", 32'(counter(1)), 32'd2);
    check("no record for lead 31", 32'(record_of(16)), 32'hFFFF_FFFF);
    announce(16, 32, start);
    clocks(8);
    record = record_of(16);
    check("lead 32 accepted", 32'(record >= 0), 32'd1);
    if (record >= 0) begin
      check("lead 32 start", 32'(start_of(record)), 32'(start));
    end
    announce(17, 960, start);
    clocks(8);
    record = record_of(17);
    check("lead 960 accepted", 32'(record >= 0), 32'd1);
    check("window count unchanged", 32'(counter(1)), 32'd2);

    // plan checks
    announce(40, 500, start);
    announce(41, 500, start);
    announce(42, 500, start);
    announce(43, 500, start);
    announce(44, 500, start);
    announce(45, 500, start);
    clocks(8);
    check("length 2560 accepted", 32'(record_of(40) >= 0), 32'd1);
    check("length 2561, steps and length 0 dropped", 32'(counter(3)), 32'd4);
    check("enable 0 dropped", 32'(counter(2)), 32'd1);

    // let the records above run out
    clocks(2100);
    check("unfinished bursts counted late", 32'(counter(6)), 32'd3);
    check("no record left", 32'(rec_valid), 32'd0);

    // eight slots starting together, announced in eight consecutive cycles
    @(posedge clk);
    #1;
    begin
      logic [INDEX_BITS-1:0] together;

      together = now_index + INDEX_BITS'(600);
      for (int l = 0; l < NUM_LANES; l++) begin
        slot_start = 1'b1;
        slot_id = 8'(16 + l);
        slot_time = together[9:0];
        @(posedge clk);
        #1;
      end
      slot_start = 1'b0;
      clocks(8);
      for (int l = 0; l < NUM_LANES; l++) begin
        record = record_of(16 + l);
        check($sformatf("slot %0d of eight accepted", 16 + l), 32'(record >= 0), 32'd1);
        if (record >= 0) begin
          check($sformatf("slot %0d start", 16 + l), 32'(start_of(record)), 32'(together));
        end
      end
      check("no overbook among the eight", 32'(counter(5)), 32'd0);
    end

    // lane spacing: a second burst on lane 0 under 1,024 samples later
    announce(16, 900, start);
    clocks(8);
    check("spacing below 1,024 dropped", 32'(counter(5)), 32'd1);

    // full burst on lane 0: symbols, acquisition, load and start timing
    clocks(2100);
    watched_lane = 0;
    announce(16, 100, start);
    watched_start = start;
    wait (now_index == start + INDEX_BITS'(31));
    #1;
    sym_valid = 1'b1;
    sym_slot = 8'd16;
    sym_last = 1'b0;
    sym_data = 32'h0000_0031;
    @(posedge clk);
    #1;
    sym_data = 32'h0000_0032;
    @(posedge clk);
    #1;
    sym_data = 32'h0000_0033;
    sym_last = 1'b1;
    @(posedge clk);
    #1;
    sym_valid = 1'b0;
    sym_last = 1'b0;
    clocks(4);
    check("word at S + 31 dropped", 32'(counter(7)), 32'd1);
    record = record_of(16);
    check("two words in the window", record >= 0 ? 32'(u_sym_router.count[record]) : 32'hFFFF_FFFF, 32'd2);
    wait (now_index == start + INDEX_BITS'(START_AGE + 4));
    check("lane 0 started at S + START_AGE", 32'(start_cycle), 32'(int'(start) + START_AGE));
    check("load at least 4 cycles region_before start", 32'(load_cycle >= 0 && start_cycle - load_cycle >= 4), 32'd1);
    check("one burst cancelled", 32'(counter(0)), 32'd1);
    check("lane 0 plays 112 samples", 32'(u_ctx_mgr.bank_end[{3'd0, u_ctx_mgr.last_bank[0]}] - start), 32'd112);
    check("lane 0 busy", 32'(lane_busy[0]), 32'd1);

    // tracked state from the correlator is in banks 2 and 3 of slot 16
    expect_read("TRACK_LO of slot 16", 16'h2080, 2'b00, 32'h0020_0300);
    expect_read("TRACK_HI of slot 16", 16'h2084, 2'b00, 32'h4030_0001);

    // a save writes gains and phase and keeps Doppler and delay
    lane0_save({2'b00, 10'h3FF, 12'h555, 16'h7777, 12'h222, 12'h111});
    clocks(6);
    expect_read("TRACK_LO after save", 16'h2080, 2'b00, 32'h0022_2111);
    expect_read("TRACK_HI after save", 16'h2084, 2'b00, 32'h4035_5501);

    // a save is dropped once a newer burst of its slot was accepted
    announce(16, 300, start);
    clocks(8);
    check("second burst of slot 16 accepted", 32'(record_of(16) >= 0), 32'd1);
    at_index(start + INDEX_BITS'(40));
    send_word(16, 32'h0000_0041, 1'b0);
    send_word(16, 32'h0000_0042, 1'b1);
    at_index(start + INDEX_BITS'(START_AGE + 2));
    check("second burst started", 32'(counter(0)), 32'd2);
    expect_read("TRACK_LO from the second acquisition", 16'h2080, 2'b00, 32'h0020_0300);
    announce(16, 960, start);
    clocks(8);
    lane0_save({2'b00, 10'h3FF, 12'h666, 16'h7777, 12'h444, 12'h333});
    clocks(6);
    expect_read("TRACK_LO kept after superseded save", 16'h2080, 2'b00, 32'h0020_0300);
    expect_read("TRACK_HI kept after superseded save", 16'h2084, 2'b00, 32'h4030_0001);

    // symbol window end: S + 960 taken, S + 961 dropped
    region_before = counter(7);
    at_index(start + INDEX_BITS'(960));
    send_word(16, 32'h0000_0051, 1'b0);
    send_word(16, 32'h0000_0052, 1'b1);
    clocks(4);
    record = record_of(16);
    check("word at S + 960 taken", record >= 0 ? 32'(u_sym_router.count[record]) : 32'hFFFF_FFFF, 32'd1);
    check("word at S + 961 dropped", 32'(counter(7)), 32'(region_before + 1));
    region_before = counter(6);
    at_index(start + INDEX_BITS'(975));
    check("incomplete burst late", 32'(counter(6)), 32'(region_before + 1));

    // sym_last on the first of two words fails the burst at once
    announce(17, 200, start);
    clocks(8);
    check("burst on lane 1 accepted", 32'(record_of(17) >= 0), 32'd1);
    at_index(start + INDEX_BITS'(40));
    region_before = counter(6);
    send_word(17, 32'h0000_0061, 1'b1);
    clocks(8);
    check("early sym_last late", 32'(counter(6)), 32'(region_before + 1));
    check("early sym_last frees the record", 32'(record_of(17)), 32'hFFFF_FFFF);
    region_before = counter(7);
    send_word(17, 32'h0000_0062, 1'b1);
    clocks(8);
    check("word after a failed burst dropped", 32'(counter(7)), 32'(region_before + 1));

    // a long burst keeps its lane and bank: the next burst is refused at its
    // load, the one after at its announcement
    announce(40, 100, start);
    at_index(start + INDEX_BITS'(32));
    record = record_of(40);
    check("span of 2,560 symbols at step 699,051",
          record >= 0 ? 32'(u_ctx_mgr.rec_end[record] - start) : 32'hFFFF_FFFF, 32'd61632);
    for (int k = 0; k < 256; k++) begin
      send_word(40, 32'(k), k == 255);
    end
    region_before = counter(0);
    at_index(start + INDEX_BITS'(START_AGE + 2));
    check("long burst started", 32'(counter(0)), 32'(region_before + 1));
    announce(40, 200, start);
    clocks(8);
    check("burst after the long one accepted", 32'(record_of(40) >= 0), 32'd1);
    at_index(start + INDEX_BITS'(32));
    for (int k = 0; k < 256; k++) begin
      send_word(40, 32'(k), k == 255);
    end
    region_before = counter(5);
    at_index(start + INDEX_BITS'(975));
    check("load refused while the long burst plays", 32'(counter(5)), 32'(region_before + 1));
    check("refused burst's record freed", 32'(record_of(40)), 32'hFFFF_FFFF);
    announce(40, 150, start);
    clocks(8);
    check("bank still in use refused", 32'(counter(5)), 32'(region_before + 2));

    // region off cancels the switched lanes' records
    write_plan(50, plan(NUM_LANES - 1, 20, 4194304, 1'b1));
    clocks(2100);
    announce(50, 700, start);
    clocks(20);
    check("record on a switched lane", 32'(record_of(50) >= 0), 32'd1);
    region_before = counter(4);
    @(posedge clk);
    #1;
    region_ready = 1'b0;
    clocks(4);
    check("region off cancels", 32'(counter(4)), 32'(region_before + 1));
    check("no switched record", 32'(record_of(50)), 32'hFFFF_FFFF);
    check("switched channel cancelled", 32'(chan_cancel[NUM_LANES-1]), 32'd1);
    region_before = counter(7);
    at_index(start + INDEX_BITS'(40));
    send_word(50, 32'h0000_0071, 1'b0);
    clocks(8);
    check("word of a cancelled burst dropped", 32'(counter(7)), 32'(region_before + 1));
    region_before = counter(4);
    announce(50, 700, start);
    clocks(8);
    check("region off drops announcement", 32'(counter(4)), 32'(region_before + 1));
    #1;
    region_ready = 1'b1;
    announce(50, 700, start);
    clocks(8);
    check("region on accepts again", 32'(record_of(50) >= 0), 32'd1);

    clocks(20);
    $display("%0d checks, %0d errors (phase %0d)", checks, errors, phase);
    if (errors != 0) begin
      $fatal(1, "TEST FAIL");
    end
    $display("TEST PASS");
    $finish;
  end

  // watchdog
  initial begin
    #20ms;
    $fatal(1, "FAIL watchdog");
  end

endmodule
