// Unit testbench of the core reset alone, its clear split across the axi_clk edges at which the slave starts and ends an access
`timescale 1ns / 1ps

module tb_core_reset_split;
  `include "reset_split.svh"

  localparam logic [15:0] FIRST_ADDR = 16'h1004 + 16'(8 * 8'h21);
  localparam logic [31:0] FIRST_DATA = 32'hCAFE_0001;
  localparam logic [15:0] NEXT_ADDR = 16'h1004 + 16'(8 * 8'h22);
  localparam logic [31:0] NEXT_DATA = 32'hCAFE_0002;
  localparam logic [31:0] ID_VALUE = 32'h5153_4943;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;
  localparam int ANSWER_CYCLES = 10;
  localparam int GIVE_UP_CYCLES = 2000;
  localparam int SILENT = -2;
  localparam int WRITES = 0;
  localparam int READS = 1;

  // +bad=N, 1 to 8, puts in a fault for one check to find (bad inputs below)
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
  // and rst_early_n and the slaves' core_early_n, which came with the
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
  // shadow slave

  // A second slave gets the same inputs and so holds the same state until a
  // clear lands within the capture window of an axi_clk edge. There the
  // shadow takes the new value and the slave the old one, and after the edge
  // each register of the slave keeps its own result or takes the shadow's.
  wire         shadow_ack;
  wire  [31:0] shadow_ack_data;
  logic        shadow_awready;
  logic        shadow_wready;
  logic        shadow_arready;
  logic [1:0]  shadow_bresp;
  logic        shadow_bvalid;
  logic [31:0] shadow_rdata;
  logic [1:0]  shadow_rresp;
  logic        shadow_rvalid;
  logic        shadow_req;
  logic        shadow_req_write;
  logic [15:2] shadow_req_addr;
  logic        shadow_req_both;
  logic [31:0] shadow_req_wdata_lo;
  logic [31:0] shadow_req_wdata_hi;

  assign shadow_ack = ack;
  assign shadow_ack_data = ack_data;

  qsic_axi_slave u_shadow (
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .test_mode     (1'b0),
    .core_rst_n    (core_rst_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (shadow_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (shadow_wready),
    .s_axi_bresp   (shadow_bresp),
    .s_axi_bvalid  (shadow_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (shadow_arready),
    .s_axi_rdata   (shadow_rdata),
    .s_axi_rresp   (shadow_rresp),
    .s_axi_rvalid  (shadow_rvalid),
    .s_axi_rready  (s_axi_rready),
    .req           (shadow_req),
    .req_write     (shadow_req_write),
    .req_addr      (shadow_req_addr),
    .req_both      (shadow_req_both),
    .req_wdata_lo  (shadow_req_wdata_lo),
    .req_wdata_hi  (shadow_req_wdata_hi),
    .ack           (shadow_ack),
    .ack_data      (shadow_ack_data),
    .*
  );

  // -------------------------------------------------------------------------
  // split clear of the core reset

  bit     held_now [9];
  longint window_edge_ps;
  longint copy_ps;
  int     windows;
  event   window_open;

  // the ready outputs, which the core reset cleared in release 1.1
  `SPLIT_CLEAR(core_rst_n, u_slave.s_axi_awready, 0, 0)
  `SPLIT_CLEAR(core_rst_n, u_slave.s_axi_wready, 1, 1)
  `SPLIT_CLEAR(core_rst_n, u_slave.s_axi_arready, 2, 2)
  `SPLIT_CLEAR(core_rst_n, u_shadow.s_axi_awready, 3, 0)
  `SPLIT_CLEAR(core_rst_n, u_shadow.s_axi_wready, 4, 1)
  `SPLIT_CLEAR(core_rst_n, u_shadow.s_axi_arready, 5, 2)

  // REG is what the slave takes and VIEW what the shadow takes. A flop whose
  // clear lands within window_ps before an axi_clk edge reaches VIEW at its
  // time and REG 1 ps after that edge.
  `define SPLIT_INTO_SLAVE(REG, VIEW, ID) \
    always @(negedge core_rst_n) begin : split_``ID \
      logic [63:0] held; \
      logic [63:0] cleared; \
      logic [63:0] changed; \
      logic [63:0] landed; \
      logic [63:0] seen; \
      longint      fall; \
      longint      arrival [64]; \
      longint      late [64]; \
      longint      next; \
      longint      edge_ps; \
      if (split_on) begin \
        fall = now_ps(); \
        held = 64'(REG); \
        #0.001; \
        cleared = 64'(REG); \
        changed = held ^ cleared; \
        if (changed != '0) begin \
          held_now[ID] = 1'b1; \
          for (int b = 0; b < 64; b++) begin \
            arrival[b] = clear_arrival(fall, ID, b); \
            late[b] = arrival[b]; \
            edge_ps = axi_rise_after(arrival[b]); \
            if (changed[b] && edge_ps - arrival[b] <= longint'(window_ps)) begin \
              late[b] = edge_ps + 1; \
              if (window_edge_ps != edge_ps) begin \
                window_edge_ps = edge_ps; \
                -> window_open; \
              end \
            end \
          end \
          landed = '0; \
          seen = '0; \
          next = fall + 1; \
          forever begin \
            for (int b = 0; b < 64; b++) begin \
              landed[b] = changed[b] && late[b] <= next; \
              seen[b] = changed[b] && arrival[b] <= next; \
            end \
            force REG = $bits(REG)'((held & ~landed) | (cleared & landed)); \
            force VIEW = $bits(VIEW)'((held & ~seen) | (cleared & seen)); \
            if (landed == changed && seen == changed) begin \
              break; \
            end \
            next = fall + 1000000; \
            for (int b = 0; b < 64; b++) begin \
              if (changed[b] && !landed[b] && late[b] < next) begin \
                next = late[b]; \
              end \
              if (changed[b] && !seen[b] && arrival[b] < next) begin \
                next = arrival[b]; \
              end \
            end \
            #(real'(next - now_ps()) / 1000.0); \
          end \
          release REG; \
          release VIEW; \
          held_now[ID] = 1'b0; \
        end \
      end \
    end

  `SPLIT_INTO_SLAVE(u_slave.core_ready, u_shadow.core_ready, 6)
  `SPLIT_INTO_SLAVE(u_regs.ack, shadow_ack, 7)
  `SPLIT_INTO_SLAVE(u_regs.ack_data, shadow_ack_data, 8)

  // Each register of the slave takes the shadow's value with even odds.
  // The change is made 1 ps after the edge and stands for one at the edge.
  // The cast is there for state, whose enum type each instance declares for
  // itself. type() of a hierarchical name goes beyond the standard, and the
  // four-state simulator warns about it but takes it.
  `define TAKE_FROM_SHADOW(NAME, K) \
    if (point_draw(100 + K) % 2 == 1 && !(K < 3 && held_now[K % 3])) begin \
      force u_slave.NAME = type(u_slave.NAME)'(u_shadow.NAME); \
      release u_slave.NAME; \
    end

  always @(window_open) begin
    #(real'(window_edge_ps + 1 - now_ps()) / 1000.0);
    windows++;
    copy_ps = now_ps();
    `TAKE_FROM_SHADOW(s_axi_awready, 0)
    `TAKE_FROM_SHADOW(s_axi_wready, 1)
    `TAKE_FROM_SHADOW(s_axi_arready, 2)
    `TAKE_FROM_SHADOW(aw_held, 3)
    `TAKE_FROM_SHADOW(aw_addr, 4)
    `TAKE_FROM_SHADOW(w_held, 5)
    `TAKE_FROM_SHADOW(w_data, 6)
    `TAKE_FROM_SHADOW(w_strb, 7)
    `TAKE_FROM_SHADOW(ar_held, 8)
    `TAKE_FROM_SHADOW(ar_addr, 9)
    `TAKE_FROM_SHADOW(state, 10)
    `TAKE_FROM_SHADOW(write_failed, 11)
    `TAKE_FROM_SHADOW(read_failed, 12)
    `TAKE_FROM_SHADOW(last_write, 13)
    `TAKE_FROM_SHADOW(stage_valid, 14)
    `TAKE_FROM_SHADOW(stage_slot, 15)
    `TAKE_FROM_SHADOW(stage_data, 16)
    `TAKE_FROM_SHADOW(req, 17)
    `TAKE_FROM_SHADOW(req_write, 18)
    `TAKE_FROM_SHADOW(req_addr, 19)
    `TAKE_FROM_SHADOW(req_both, 20)
    `TAKE_FROM_SHADOW(req_wdata_lo, 21)
    `TAKE_FROM_SHADOW(req_wdata_hi, 22)
    `TAKE_FROM_SHADOW(s_axi_bvalid, 23)
    `TAKE_FROM_SHADOW(s_axi_bresp, 24)
    `TAKE_FROM_SHADOW(s_axi_rvalid, 25)
    `TAKE_FROM_SHADOW(s_axi_rresp, 26)
    `TAKE_FROM_SHADOW(s_axi_rdata, 27)
  end

  function automatic bit shadow_in_step();
    return u_slave.core_ready == u_shadow.core_ready
        && u_slave.s_axi_awready == u_shadow.s_axi_awready
        && u_slave.s_axi_wready == u_shadow.s_axi_wready
        && u_slave.s_axi_arready == u_shadow.s_axi_arready
        && u_slave.aw_held == u_shadow.aw_held
        && u_slave.aw_addr == u_shadow.aw_addr
        && u_slave.w_held == u_shadow.w_held
        && u_slave.w_data == u_shadow.w_data
        && u_slave.w_strb == u_shadow.w_strb
        && u_slave.ar_held == u_shadow.ar_held
        && u_slave.ar_addr == u_shadow.ar_addr
        && u_slave.state == u_shadow.state
        && u_slave.write_failed == u_shadow.write_failed
        && u_slave.read_failed == u_shadow.read_failed
        && u_slave.last_write == u_shadow.last_write
        && u_slave.stage_valid == u_shadow.stage_valid
        && u_slave.stage_slot == u_shadow.stage_slot
        && u_slave.stage_data == u_shadow.stage_data
        && u_slave.req == u_shadow.req
        && u_slave.req_write == u_shadow.req_write
        && u_slave.req_addr == u_shadow.req_addr
        && u_slave.req_both == u_shadow.req_both
        && u_slave.req_wdata_lo == u_shadow.req_wdata_lo
        && u_slave.req_wdata_hi == u_shadow.req_wdata_hi
        && u_slave.s_axi_bvalid == u_shadow.s_axi_bvalid
        && u_slave.s_axi_bresp == u_shadow.s_axi_bresp
        && u_slave.s_axi_rvalid == u_shadow.s_axi_rvalid
        && u_slave.s_axi_rresp == u_shadow.s_axi_rresp
        && u_slave.s_axi_rdata == u_shadow.s_axi_rdata;
  endfunction

  // -------------------------------------------------------------------------
  // checks

  localparam int ONE_RESPONSE = 0;
  localparam int MET_SLVERR = 1;
  localparam int NO_LATE_WRITE = 2;
  localparam int ANSWERED = 3;
  localparam int ON_EDGES = 4;
  localparam int READ_DATA = 5;
  localparam int IN_STEP = 6;
  localparam int READY_IN_CORE_RESET = 7;

  string check_name [8] = '{
    "one response per access",
    "SLVERR for an access that the core reset meets",
    "no plan write after its access's SLVERR",
    "next access answered",
    "s_axi outputs change at axi_clk rising edges only",
    "read data matches the response",
    "shadow slave in step at the reset",
    "no ready output high at an axi_clk edge of the core reset"
  };
  int    check_runs [8];
  int    check_fails [8];
  int    bad_target [9] = '{-1, ONE_RESPONSE, MET_SLVERR, NO_LATE_WRITE, ANSWERED, ON_EDGES, READ_DATA, IN_STEP,
                            READY_IN_CORE_RESET};
  string sweep_name;
  longint point_offset;
  int    points;
  bit    failed;
  int    first_okay [2];
  int    first_slverr [2];

  // +list prints every point with a failed check
  int point_fails [8];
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
      $display("%s point %0d ps, skew %0d ps:%s", sweep_name, point_offset, split_skew_ps, names);
    end
  endtask

  task automatic verdict(input int index, input bit ok, input string detail);
    check_runs[index]++;
    if (!ok) begin
      check_fails[index]++;
      if (check_fails[index] <= 4) begin
        $display("FAIL %s: %s, core reset at %0d ps from the start edge, skew %0d ps: %s",
                 check_name[index], sweep_name, point_offset, split_skew_ps, detail);
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // monitors

  longint core_fall_ps;
  longint b_raised_ps;
  longint r_raised_ps;
  longint write_taken_ps;
  longint read_taken_ps;
  logic [15:0] write_addr;
  bit     write_open;
  bit     read_open;
  int     aw_count;
  int     w_count;
  int     ar_count;
  int     b_count;
  int     r_count;
  int     extra_responses;
  int     met_okay;
  int     read_wrong;
  int     off_edge;
  longint off_edge_ps;
  longint slverr_ps [256];
  string  response_note;

  always @(negedge core_rst_n) begin
    if (split_on) begin
      core_fall_ps = now_ps();
      verdict(IN_STEP, shadow_in_step(), "registers differ");
    end
  end

  always @(posedge s_axi_bvalid) begin
    b_raised_ps = now_ps();
  end

  always @(posedge s_axi_rvalid) begin
    r_raised_ps = now_ps();
  end

  function automatic bit reset_met(input longint taken, input longint raised);
    return core_fall_ps >= 0 && taken <= core_fall_ps && raised > core_fall_ps;
  endfunction

  always @(posedge axi_clk) begin
    bit aw_take;
    bit w_take;

    aw_take = s_axi_awvalid && s_axi_awready;
    w_take = s_axi_wvalid && s_axi_wready;
    if ((aw_take || w_take) && !write_open) begin
      write_open = 1'b1;
      write_taken_ps = now_ps();
    end
    if (aw_take) begin
      aw_count++;
      write_addr = s_axi_awaddr;
    end
    if (w_take) begin
      w_count++;
    end
    if (s_axi_arvalid && s_axi_arready) begin
      ar_count++;
      read_open = 1'b1;
      read_taken_ps = now_ps();
    end

    if (s_axi_bvalid && s_axi_bready) begin
      if (b_count >= (aw_count < w_count ? aw_count : w_count)) begin
        extra_responses++;
        response_note = {response_note, $sformatf(" extra B at %0d;", now_ps())};
      end else begin
        b_count++;
        write_open = 1'b0;
        if (reset_met(write_taken_ps, b_raised_ps) && s_axi_bresp != SLVERR) begin
          met_okay++;
          response_note = {response_note, $sformatf(" B %0d raised %0d ps after the reset;", s_axi_bresp,
                                                    b_raised_ps - core_fall_ps)};
        end
        if (s_axi_bresp == SLVERR) begin
          slverr_ps[write_addr[10:3]] = b_raised_ps;
        end
      end
    end

    if (s_axi_rvalid && s_axi_rready) begin
      if (r_count >= ar_count) begin
        extra_responses++;
        response_note = {response_note, $sformatf(" extra R at %0d;", now_ps())};
      end else begin
        r_count++;
        read_open = 1'b0;
        if (reset_met(read_taken_ps, r_raised_ps) && s_axi_rresp != SLVERR) begin
          met_okay++;
          response_note = {response_note, $sformatf(" R %0d raised %0d ps after the reset;", s_axi_rresp,
                                                    r_raised_ps - core_fall_ps)};
        end
        if (!(s_axi_rresp == OKAY && s_axi_rdata == ID_VALUE) && !(s_axi_rresp == SLVERR && s_axi_rdata == 0)) begin
          read_wrong++;
          response_note = {response_note, $sformatf(" R %0d with %h;", s_axi_rresp, s_axi_rdata)};
        end
      end
    end
  end

  function automatic bit axi_rises_at(input longint t);
    return clk_rises_at(t) && (t / CLK_PS) % 2 == 1;
  endfunction

  always @(s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_bresp, s_axi_rvalid,
           s_axi_rresp, s_axi_rdata) begin
    if (axi_rst_n && now_ps() > 0 && !axi_rises_at(now_ps()) && now_ps() != copy_ps) begin
      if (off_edge == 0) begin
        off_edge_ps = now_ps();
      end
      off_edge++;
    end
  end

  `PORT_RESET_MONITOR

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

  // Starts at once, so it is called just after an axi_clk edge. The result
  // is the response or SILENT, and cycles counts the edges up to it.
  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input int limit,
                           output int result, output int cycles);
    bit aw_done;
    bit w_done;

    aw_done = 0;
    w_done = 0;
    result = SILENT;
    s_axi_awaddr = addr;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    for (cycles = 1; cycles <= limit; cycles++) begin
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

  task automatic axi_read(input logic [15:0] addr, input int limit, output int result, output int cycles);
    bit ar_done;

    ar_done = 0;
    result = SILENT;
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    for (cycles = 1; cycles <= limit; cycles++) begin
      @(posedge axi_clk);
      if (ar_done && s_axi_rvalid) begin
        result = int'(s_axi_rresp);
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

  bit in_next;

  // 1: B held for one more cycle, from just before the edge that takes it
  always @(posedge s_axi_bvalid) begin
    if (bad == 1 && split_point > 0 && !in_next) begin
      #(real'(AXI_PS - 1) / 1000.0);
      force u_slave.s_axi_bvalid = 1'b1;
      #(real'(AXI_PS) / 1000.0);
      release u_slave.s_axi_bvalid;
    end
  end

  // 2: the slave blind to the core reset
  // core_up is forced, since it takes the core reset directly as well as
  // through core_ready.
  always @(negedge rst_n) begin
    if (bad == 2 && split_on) begin
      force u_slave.core_up = 1'b1;
    end
  end

  // 3: the request raised again after a SLVERR, as in a split start
  always @(posedge s_axi_bvalid) begin
    if (bad == 3 && split_point > 0 && s_axi_bresp == SLVERR && u_slave.req_write) begin
      #1;
      force u_slave.req = 1'b1;
    end
  end

  // 4: no acknowledge for the next access
  always @(posedge in_next) begin
    if (bad == 4 && split_point > 0) begin
      force u_regs.ack = 1'b0;
    end
  end

  // 5: rresp changed between edges
  always @(negedge core_rst_n) begin
    if (bad == 5 && split_on) begin
      #1;
      force u_slave.s_axi_rresp = 2'b11;
    end
  end

  // 6: acknowledge data turned
  always @(posedge ack) begin
    if (bad == 6 && split_point > 0) begin
      force u_regs.ack_data = ID_VALUE ^ 32'h1;
    end
  end

  // 7: one register of the shadow moved
  always @(posedge rst_n) begin
    if (bad == 7 && split_point > 0) begin
      force u_shadow.stage_data = 32'h0BAD_0BAD;
    end
  end

  // 8: the slave blind to the sampled pin, so that its readies stay up
  // until the core reset, as in release 1.2
  always @(negedge rst_n) begin
    if (bad == 8 && split_on) begin
      force core_early_n = 1'b1;
    end
  end

  task automatic clear_bad();
    release core_early_n;
    release u_slave.core_up;
    release u_slave.s_axi_bvalid;
    release u_slave.req;
    release u_regs.ack;
    release u_slave.s_axi_rresp;
    release u_regs.ack_data;
    release u_shadow.stage_data;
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
    u_banks.fill();
    repeat (6) @(posedge axi_clk);
    #1;
    core_fall_ps = -1;
    window_edge_ps = -1;
    copy_ps = -1;
    aw_count = 0;
    w_count = 0;
    ar_count = 0;
    b_count = 0;
    r_count = 0;
    write_open = 0;
    read_open = 0;
    extra_responses = 0;
    met_okay = 0;
    read_wrong = 0;
    off_edge = 0;
    response_note = "";
    in_next = 0;
    foreach (slverr_ps[s]) begin
      slverr_ps[s] = -1;
    end
  endtask

  longint start_ps;

  // The first access starts two axi_clk periods after a reference edge, and
  // the core reset pin falls pin_offset after that edge (never with a
  // negative offset). The pin stays low for 10 clk cycles.
  task automatic first_access(input int sweep, input longint pin_offset, output int result);
    int cycles;

    @(posedge axi_clk);
    start_ps = now_ps();
    #1;
    fork
      begin
        repeat (2) @(posedge axi_clk);
        #1;
        if (sweep == WRITES) begin
          axi_write(FIRST_ADDR, FIRST_DATA, GIVE_UP_CYCLES, result, cycles);
        end else begin
          axi_read(16'h0000, GIVE_UP_CYCLES, result, cycles);
        end
      end
      begin
        longint pin;

        if (pin_offset >= 0) begin
          pin = start_ps + pin_offset;
          if (clk_rises_at(pin)) begin
            pin++;
          end
          if (pin < now_ps()) begin
            $fatal(1, "FAIL pin time %0d ps lies in the past", pin);
          end
          #(real'(pin - now_ps()) / 1000.0);
          split_on = 1'b1;
          rst_n = 1'b0;
          repeat (10) @(posedge clk);
          #1;
          rst_n = 1'b1;
        end
      end
    join
  endtask

  task automatic point_checks(input int next_result, input int next_cycles);
    int    late_writes;
    string late_note;

    repeat (8) @(posedge axi_clk);
    #1;
    verdict(ONE_RESPONSE, extra_responses == 0 && b_count == (aw_count < w_count ? aw_count : w_count)
                          && r_count == ar_count,
            $sformatf("AW %0d W %0d B %0d AR %0d R %0d:%s", aw_count, w_count, b_count, ar_count, r_count,
                      response_note));
    verdict(MET_SLVERR, met_okay == 0, response_note);

    late_writes = 0;
    late_note = "";
    foreach (u_banks.writes[w]) begin
      if (slverr_ps[u_banks.writes[w].slot] >= 0
          && u_banks.writes[w].time_ps > slverr_ps[u_banks.writes[w].slot]) begin
        late_writes++;
        late_note = {late_note, $sformatf(" slot %h %0d ps after its SLVERR;", u_banks.writes[w].slot,
                                          u_banks.writes[w].time_ps - slverr_ps[u_banks.writes[w].slot])};
      end
    end
    verdict(NO_LATE_WRITE, late_writes == 0, late_note);

    verdict(ANSWERED, next_result == int'(OKAY) && next_cycles <= ANSWER_CYCLES
                      && u_banks.word[1][NEXT_ADDR[10:3]] == NEXT_DATA,
            next_result == SILENT ? $sformatf("no response in %0d cycles", GIVE_UP_CYCLES)
                                  : $sformatf("response %0d after %0d cycles", next_result, next_cycles));
    verdict(ON_EDGES, off_edge == 0, $sformatf("%0d changes, the first %0d ps after the core reset",
                                               off_edge, off_edge_ps - core_fall_ps));
    if (sweep_name == "reads") begin
      verdict(READ_DATA, read_wrong == 0, response_note);
    end
    verdict(READY_IN_CORE_RESET, ready_in_core_reset == 0, port_note);
  endtask

  task automatic sweep(input int kind);
    int     result;
    int     next_result;
    int     next_cycles;
    longint start_edge;

    sweep_name = kind == WRITES ? "writes" : "reads";

    // the start edge, from an access that no reset meets
    split_point = 0;
    bring_up();
    req_rise_ps = 0;
    first_access(kind, -1, result);
    start_edge = req_rise_ps - start_ps;
    if (result != int'(OKAY) || start_edge <= 0) begin
      $display("FAIL calibration of the %s: response %0d, start edge %0d ps", sweep_name, result, start_edge);
      check_fails[ONE_RESPONSE]++;
    end
    $display("%s: the slave starts the access %0d ps after the reference edge", sweep_name, start_edge);

    // The pin sweeps from two axi_clk periods and LAG_PS before the start
    // edge to three periods after it, past the edge that raises the
    // response of a write. The core reset asserts two clk edges after the
    // pin in release 1.2 and five in the lagging synchronizer, so it meets
    // the access before the slave starts it in either, and the sampled pin
    // that closes the readies falls across the whole access.
    for (int r = 0; r < rounds; r++) begin
      for (longint offset = -2 * AXI_PS - LAG_PS; offset < 3 * AXI_PS; offset += step_ps) begin
        if (only_point && offset != only_offset) begin
          continue;
        end
        split_point = 1 + 1000000 * kind + 100000 * r + int'((offset + 2 * AXI_PS + LAG_PS) / step_ps);
        point_offset = offset;
        split_skew_ps = skew_min_ps + point_draw(0) % (skew_max_ps - skew_min_ps + 1);
        bring_up();
        first_access(kind, start_edge + offset, result);
        if (result == int'(OKAY)) begin
          first_okay[kind]++;
        end
        if (result == int'(SLVERR)) begin
          first_slverr[kind]++;
        end
        repeat (8) @(posedge axi_clk);
        #1;
        in_next = 1;
        axi_write(NEXT_ADDR, NEXT_DATA, GIVE_UP_CYCLES, next_result, next_cycles);
        point_checks(next_result, next_cycles);
        clear_bad();
        points++;
        note_point();
      end
    end
  endtask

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
    if (!$value$plusargs("window=%d", window_ps)) begin
      window_ps = 100;
    end
    if (!$value$plusargs("bad=%d", bad)) begin
      bad = 0;
    end
    failed = 0;
    points = 0;
    windows = 0;
    list_points = $test$plusargs("list");
    only_point = $value$plusargs("only=%d", only_offset);

    sweep(WRITES);
    sweep(READS);

    $display("%0d points, seed %0d, %0d rounds, step %0d ps, skew %0d to %0d ps, window %0d ps, %0d window edges",
             points, split_seed, rounds, step_ps, skew_min_ps, skew_max_ps, window_ps, windows);
    $display("first write OKAY at %0d points and SLVERR at %0d, first read OKAY at %0d and SLVERR at %0d",
             first_okay[WRITES], first_slverr[WRITES], first_okay[READS], first_slverr[READS]);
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
    #2s;
    $fatal(1, "FAIL watchdog");
  end

endmodule
