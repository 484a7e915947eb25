// Unit testbench of the AXI reset alone, its clear split across the edge at which the registers take a plan write
`timescale 1ns / 1ps

module tb_axi_reset_split;
  `include "reset_split.svh"

  localparam logic [7:0]  SLOT = 8'h5A;
  localparam logic [15:0] PLAN_LO_ADDR = 16'h1000 + 16'(8 * SLOT);
  localparam logic [15:0] PLAN_HI_ADDR = 16'h1004 + 16'(8 * SLOT);
  localparam logic [31:0] HOST_LO = 32'h9ABC_DEF0;
  localparam logic [31:0] HOST_HI = 32'h1234_5678;
  localparam logic [31:0] ID_VALUE = 32'h5153_4943;
  localparam int ANSWER_CYCLES = 10;
  localparam int LOST = -1;
  localparam int SILENT = -2;

  // +bad=1 turns the slot of the request, +bad=2 its upper word, +bad=3
  // holds rvalid low and +bad=4 holds arready high at the fall of
  // axi_rst_n, each to see one check fail
  int bad;
  int step_ps;
  int rounds;

  // -------------------------------------------------------------------------
  // design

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

  logic        req;
  logic        req_write;
  logic [15:2] req_addr;
  logic        req_both;
  logic [31:0] req_wdata_lo;
  logic [31:0] req_wdata_hi;
  logic        ack;
  logic [31:0] ack_data;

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
    .lane_busy       ('0),
    .event_cancelled (5'd0),
    .event_window    (1'b0),
    .event_disabled  (1'b0),
    .event_plan      (1'b0),
    .event_region    (5'd0),
    .event_overbook  (2'd0),
    .event_late      (5'd0),
    .event_symbol    (1'b0)
  );

  plan_bank_model u_banks (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .bank_req      (bank_req),
    .bank_write    (bank_write),
    .bank_track    (bank_track),
    .bank_upper    (bank_upper),
    .bank_both     (bank_both),
    .bank_slot     (bank_slot),
    .bank_wdata_lo (bank_wdata_lo),
    .bank_wdata_hi (bank_wdata_hi),
    .bank_done     (bank_done),
    .bank_rdata    (bank_rdata)
  );

  // -------------------------------------------------------------------------
  // split clear of the request, which the registers take on clk

  bit held_now [6];

  `SPLIT_CLEAR(u_slave.axi_reset_n, u_slave.req, 0, 0)
  `SPLIT_CLEAR(u_slave.axi_reset_n, u_slave.req_write, 1, 1)
  `SPLIT_CLEAR(u_slave.axi_reset_n, u_slave.req_addr, 2, 2)
  `SPLIT_CLEAR(u_slave.axi_reset_n, u_slave.req_both, 3, 3)
  `SPLIT_CLEAR(u_slave.axi_reset_n, u_slave.req_wdata_lo, 4, 4)
  `SPLIT_CLEAR(u_slave.axi_reset_n, u_slave.req_wdata_hi, 5, 5)

  // -------------------------------------------------------------------------
  // checks

  localparam int OTHER_SLOTS = 0;
  localparam int OWN_SLOT = 1;
  localparam int ANSWERED = 2;
  localparam int OUTPUT_IN_AXI_RESET = 3;

  string check_name [4] = '{
    "other slots unchanged",
    "slot 0x5A keeps its words or takes both host words",
    "next access answered",
    "no ready or valid output high at an axi_clk edge of the AXI reset"
  };
  int    check_runs [4];
  int    check_fails [4];
  longint point_offset;
  int    points;
  int    slot_written;
  int    slot_kept;
  bit    failed;
  bit    list_points;
  bit    only_point;
  int    only_offset;

  // +list prints every point with a failed check
  int point_fails [4];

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
        $display("FAIL %s: reset at %0d ps from the request edge, skew %0d ps: %s",
                 check_name[index], point_offset, split_skew_ps, detail);
      end
    end
  endtask

  function automatic string write_log();
    string text;

    text = "";
    foreach (u_banks.writes[w]) begin
      text = {text, $sformatf(" [slot %h both %0d lo %h hi %h]", u_banks.writes[w].slot,
                              u_banks.writes[w].both, u_banks.writes[w].lo, u_banks.writes[w].hi)};
    end
    return text;
  endfunction

  task automatic check_slots();
    int          others;
    logic [31:0] own [2];

    others = 0;
    for (int s = 0; s < 256; s++) begin
      if (s != SLOT && (u_banks.word[0][s] != u_banks.initial_word(0, s)
                        || u_banks.word[1][s] != u_banks.initial_word(1, s))) begin
        others++;
      end
    end
    verdict(OTHER_SLOTS, others == 0, $sformatf("%0d slots changed, writes:%s", others, write_log()));

    own[0] = u_banks.word[0][SLOT];
    own[1] = u_banks.word[1][SLOT];
    if (own[0] == HOST_LO && own[1] == HOST_HI) begin
      slot_written++;
    end
    if (own[0] == u_banks.initial_word(0, SLOT) && own[1] == u_banks.initial_word(1, SLOT)) begin
      slot_kept++;
    end
    verdict(OWN_SLOT, (own[0] == u_banks.initial_word(0, SLOT) && own[1] == u_banks.initial_word(1, SLOT))
                      || (own[0] == HOST_LO && own[1] == HOST_HI),
            $sformatf("words %h %h, writes:%s", own[0], own[1], write_log()));
  endtask

  `PORT_RESET_MONITOR

  // -------------------------------------------------------------------------
  // AXI master

  bit reset_seen;

  // the master's side of the interface is reset with the slave
  always @(negedge axi_rst_n) begin
    reset_seen <= 1'b1;
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_arvalid <= 1'b0;
  end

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

  // Starts at once, so it is called just after an axi_clk edge. The result
  // is the response, LOST after an AXI reset or SILENT.
  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input int limit,
                           output int result);
    bit aw_done;
    bit w_done;

    aw_done = 0;
    w_done = 0;
    result = LOST;
    if (reset_seen) begin
      return;
    end
    result = SILENT;
    s_axi_awaddr = addr;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    for (int c = 0; c < limit; c++) begin
      @(posedge axi_clk);
      if (reset_seen) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        result = LOST;
        return;
      end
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

  task automatic axi_read(input logic [15:0] addr, input int limit, output int result,
                          output logic [31:0] data);
    bit ar_done;

    ar_done = 0;
    result = LOST;
    data = '0;
    if (reset_seen) begin
      return;
    end
    result = SILENT;
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    for (int c = 0; c < limit; c++) begin
      @(posedge axi_clk);
      if (reset_seen) begin
        s_axi_arvalid = 1'b0;
        result = LOST;
        return;
      end
      if (ar_done && s_axi_rvalid) begin
        result = int'(s_axi_rresp);
        data = s_axi_rdata;
        return;
      end
      ar_done |= s_axi_arvalid && s_axi_arready;
      #1;
      if (ar_done) begin
        s_axi_arvalid = 1'b0;
      end
    end
    s_axi_arvalid = 1'b0;
  endtask

  // -------------------------------------------------------------------------
  // bad inputs

  logic [15:2] wrong_addr;
  logic [31:0] wrong_data;

  always @(posedge req) begin
    if (bad == 1 && split_point > 0) begin
      wrong_addr = u_slave.req_addr;
      wrong_addr[3] = !wrong_addr[3];
      force u_slave.req_addr = wrong_addr;
    end
    if (bad == 2 && split_point > 0) begin
      wrong_data = u_slave.req_wdata_hi ^ 32'h0000_0100;
      force u_slave.req_wdata_hi = wrong_data;
    end
  end

  always @(posedge axi_clk) begin
    if (bad == 3 && split_point > 0 && s_axi_arvalid) begin
      force u_slave.s_axi_rvalid = 1'b0;
    end
  end

  always @(negedge axi_rst_n) begin
    if (bad == 4 && split_on) begin
      force u_slave.s_axi_arready = 1'b1;
      @(posedge axi_clk);
      #1;
      release u_slave.s_axi_arready;
    end
  end

  task automatic clear_bad();
    release u_slave.req_addr;
    release u_slave.req_wdata_hi;
    release u_slave.s_axi_rvalid;
  endtask

  // -------------------------------------------------------------------------
  // sequence

  longint req_rise_ps;

  always @(posedge req) begin
    req_rise_ps = now_ps();
  end

  task automatic bring_up();
    split_on = 1'b0;
    clear_port_counts();
    master_idle();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (10) @(posedge clk);
    #1;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    reset_seen = 1'b0;
    u_banks.fill();
    repeat (6) @(posedge axi_clk);
    #1;
  endtask

  // PLAN_LO staged, then PLAN_HI from just after an axi_clk edge, with the
  // AXI reset at pin_offset from that edge when pin_offset >= 0
  longint hi_start_ps;

  // PLAN_LO staged, then PLAN_HI three axi_clk periods after a reference
  // edge, with the AXI reset pin falling pin_offset after that edge when
  // pin_offset is not negative
  task automatic plan_write(input longint pin_offset, output int lo_result, output int hi_result);
    axi_write(PLAN_LO_ADDR, HOST_LO, ANSWER_CYCLES, lo_result);
    @(posedge axi_clk);
    hi_start_ps = now_ps();
    #1;
    fork
      begin
        repeat (3) @(posedge axi_clk);
        #1;
        axi_write(PLAN_HI_ADDR, HOST_HI, ANSWER_CYCLES, hi_result);
      end
      begin
        longint pin;

        if (pin_offset >= 0) begin
          pin = hi_start_ps + pin_offset;
          if (clk_rises_at(pin)) begin
            pin++;
          end
          if (pin < now_ps()) begin
            $fatal(1, "FAIL pin time %0d ps lies in the past", pin);
          end
          #(real'(pin - now_ps()) / 1000.0);
          split_on = 1'b1;
          axi_rst_n = 1'b0;
          repeat (6) @(posedge axi_clk);
          #1;
          axi_rst_n = 1'b1;
        end
      end
    join
  endtask

  int          lo_result;
  int          hi_result;
  int          read_result;
  logic [31:0] read_data;
  longint      request_edge;

  initial begin
    if (!$value$plusargs("seed=%d", split_seed)) begin
      split_seed = 1;
    end
    if (!$value$plusargs("step=%d", step_ps)) begin
      step_ps = 10;
    end
    if (!$value$plusargs("rounds=%d", rounds)) begin
      rounds = 2;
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
    split_point = 0;
    failed = 0;
    slot_written = 0;
    slot_kept = 0;
    list_points = $test$plusargs("list");
    only_point = $value$plusargs("only=%d", only_offset);

    // the request edge, from a write that no reset meets
    bring_up();
    plan_write(-1, lo_result, hi_result);
    request_edge = req_rise_ps - hi_start_ps;
    if (lo_result != 0 || hi_result != 0 || u_banks.word[1][SLOT] != HOST_HI || request_edge <= 0) begin
      $display("FAIL calibration: PLAN_LO %0d, PLAN_HI %0d, slot upper word %h", lo_result, hi_result,
               u_banks.word[1][SLOT]);
      failed = 1;
    end
    $display("request raised %0d ps after the reference edge", request_edge);

    // The pin sweeps from three axi_clk periods before the request edge to
    // one after it, so that the repaired synchronizer, which acts two edges
    // after its pin, also clears the request before the registers take it.
    points = 0;
    for (int r = 0; r < rounds; r++) begin
      for (longint offset = -3 * AXI_PS; offset < AXI_PS; offset += step_ps) begin
        if (only_point && offset != only_offset) begin
          continue;
        end
        split_point++;
        point_offset = offset;
        split_skew_ps = skew_min_ps + point_draw(0) % (skew_max_ps - skew_min_ps + 1);
        bring_up();
        plan_write(request_edge + offset, lo_result, hi_result);
        wait (axi_rst_n);
        repeat (20) @(posedge clk);
        reset_seen = 1'b0;
        @(posedge axi_clk);
        #1;
        axi_read(16'h0000, ANSWER_CYCLES, read_result, read_data);
        verdict(ANSWERED, read_result == 0 && read_data == ID_VALUE,
                $sformatf("ID read result %0d, data %h", read_result, read_data));
        repeat (4) @(posedge clk);
        check_slots();
        verdict(OUTPUT_IN_AXI_RESET, output_in_axi_reset == 0, port_note);
        clear_bad();
        points++;
        note_point();
      end
    end

    $display("%0d points, seed %0d, %0d rounds, step %0d ps, skew %0d to %0d ps", points, split_seed, rounds,
             step_ps, skew_min_ps, skew_max_ps);
    $display("slot 0x5A took both host words at %0d points and kept its own at %0d", slot_written, slot_kept);
    foreach (check_name[c]) begin
      $display("%s: %0d of %0d points fail", check_name[c], check_fails[c], check_runs[c]);
      if (check_fails[c] != 0 || check_runs[c] == 0) begin
        failed = 1;
      end
    end
    if (bad > 0) begin
      $display("bad input %0d: %s fails at %0d points", bad, check_name[bad - 1], check_fails[bad - 1]);
    end
    if (failed) begin
      $fatal(1, "TEST FAIL");
    end
    $display("TEST PASS");
    $finish;
  end

  initial begin
    #2s;
    $fatal(1, "FAIL watchdog");
  end

endmodule
