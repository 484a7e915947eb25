// Unit testbench of axi_rst_n pulses shorter than the AXI reset's minimum, at a waiting response or a write's hand-over
`timescale 1ns / 1ps

module tb_pulse_reset_split;
  `include "reset_split.svh"

  localparam logic [7:0]  SLOT = 8'h5A;
  localparam logic [7:0]  NEXT_SLOT = 8'h5B;
  localparam logic [15:0] ID_ADDR = 16'h0000;
  localparam logic [15:0] COUNTER_ADDR = 16'h0010;
  localparam logic [31:0] ID_VALUE = 32'h5153_4943;
  localparam logic [31:0] HOST_LO = 32'h9ABC_DEF0;
  localparam logic [31:0] HOST_HI = 32'h1234_5678;
  localparam int ANSWER_CYCLES = 16;
  localparam int SILENT = -1;

  // what the pulse meets
  localparam int READ_WAITING = 0;
  localparam int WRITE_WAITING = 1;
  localparam int COUNTER_HANDED = 2;
  localparam int PLAN_HANDED = 3;

  string kind_name [4] = '{
    "ID read, response waiting",
    "PLAN_LO write, response waiting",
    "counter clear, before its hand-over",
    "PLAN_HI write, before its hand-over"
  };

  // +bad=1 lets the slave read the pins' registers in place of its own
  // readies and valids, and +bad=2 clears the request with the port reset
  int bad;
  int step_ps;
  int width_step_ps;
  int width_max_ps;

  // -------------------------------------------------------------------------
  // design

  logic rst_n;
  logic axi_rst_n;
  logic core_rst_n;
  logic clear_n;
  logic rst_level_n;
  logic rst_early_n;
  logic core_early_n;

  // .* ties the ports that older releases lack, as in tb_axi_reset_split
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
  // checks

  localparam int AFTER_WAIT = 0;
  localparam int AFTER_HAND_OVER = 1;

  string check_name [2] = '{
    "port answers after a pulse on a waiting response",
    "port answers after a pulse before a write's hand-over"
  };
  int     check_runs [2];
  int     check_fails [2];
  int     point_fails [2];
  int     points;
  bit     failed;
  bit     list_points;
  bit     only_point;
  int     only_phase;
  int     kind;
  longint phase_ps;
  longint width_ps;

  task automatic verdict(input int index, input bit ok, input string detail);
    check_runs[index]++;
    if (!ok) begin
      check_fails[index]++;
      if (check_fails[index] <= 4) begin
        $display("FAIL %s: %s, pulse of %0d ps at %0d ps after the edge: %s", check_name[index],
                 kind_name[kind], width_ps, phase_ps, detail);
      end
    end
  endtask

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
      $display("point %s, pulse %0d ps at %0d ps:%s", kind_name[kind], width_ps, phase_ps, names);
    end
  endtask

  // -------------------------------------------------------------------------
  // handshakes from the lead-in to the end of a point

  bit watching;
  bit old_open;
  bit old_read;
  bit old_answered;
  bit took_unseen;
  bit dropped_unseen;
  bit sampled;

  // The slave's take terms come from its own registers, so they can differ
  // from what the pins show while the port reset holds the pins low.
  always @(posedge axi_clk) begin
    if (watching) begin
      if ((u_slave.aw_take && !(s_axi_awvalid && s_axi_awready))
          || (u_slave.w_take && !(s_axi_wvalid && s_axi_wready))
          || (u_slave.ar_take && !(s_axi_arvalid && s_axi_arready))) begin
        took_unseen = 1'b1;
      end
      if ((u_slave.b_take && !(s_axi_bvalid && s_axi_bready))
          || (u_slave.r_take && !(s_axi_rvalid && s_axi_rready))) begin
        dropped_unseen = 1'b1;
      end
      if (old_open) begin
        if (old_read ? s_axi_rvalid && s_axi_rready : s_axi_bvalid && s_axi_bready) begin
          old_answered = 1'b1;
          old_open = 1'b0;
        end else if (old_read ? u_slave.ar_take : u_slave.aw_take || u_slave.w_take) begin
          old_open = 1'b0;
        end
      end
    end
  end

  always @(negedge u_slave.axi_reset_n) begin
    if (watching) begin
      sampled = 1'b1;
    end
  end

  // -------------------------------------------------------------------------
  // AXI master

  // the master's side of the interface is reset with the slave
  always @(negedge axi_rst_n) begin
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

  function automatic logic [15:0] plan_addr(input logic [7:0] slot, input bit upper);
    return 16'h1000 + 16'(8 * slot) + (upper ? 16'h0004 : 16'h0000);
  endfunction

  // Both tasks start at once, so they are called just after an axi_clk edge.
  // A response counts only after the master has seen its own handshakes.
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
      if (aw_done && w_done && s_axi_bvalid && s_axi_bready) begin
        result = int'(s_axi_bresp);
        #1;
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
                          output logic [31:0] data, output int cycles);
    bit ar_done;

    ar_done = 0;
    result = SILENT;
    data = '0;
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    for (cycles = 1; cycles <= limit; cycles++) begin
      @(posedge axi_clk);
      if (ar_done && s_axi_rvalid && s_axi_rready) begin
        result = int'(s_axi_rresp);
        data = s_axi_rdata;
        #1;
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

  initial begin
    if ($value$plusargs("bad=%d", bad) && bad == 1) begin
`ifdef SLAVE_HAS_TWINS
      force u_slave.awready = u_slave.s_axi_awready;
      force u_slave.wready = u_slave.s_axi_wready;
      force u_slave.arready = u_slave.s_axi_arready;
      force u_slave.bvalid = u_slave.s_axi_bvalid;
      force u_slave.rvalid = u_slave.s_axi_rvalid;
`else
      $display("note: this slave reads its pins already");
`endif
    end
  end

  // +bad=2: the request on the port reset, which holds its clear until the
  // second axi_clk edge after the pin rises. The request keeps the cleared
  // value after the release, as the flop would.
  always @(negedge axi_rst_n) begin
    if (bad == 2 && watching) begin
      force u_slave.req = 1'b0;
      @(posedge axi_rst_n);
      repeat (2) @(posedge axi_clk);
      release u_slave.req;
    end
  end

  // -------------------------------------------------------------------------
  // sequence

  task automatic bring_up();
    watching = 1'b0;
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
  endtask

  // Pin changes that would land on a clk edge move 1 ps later, where the
  // zero-delay order of the edge cannot decide them.
  task automatic apply_pulse(input longint fall, input longint width);
    longint rise;

    if (clk_rises_at(fall)) begin
      fall++;
    end
    rise = fall + width;
    if (clk_rises_at(rise)) begin
      rise++;
    end
    if (fall < now_ps()) begin
      $fatal(1, "FAIL pin time %0d ps lies in the past", fall);
    end
    #(real'(fall - now_ps()) / 1000.0);
    axi_rst_n = 1'b0;
    #(real'(rise - now_ps()) / 1000.0);
    axi_rst_n = 1'b1;
  endtask

  // Brings the access of the kind to the edge that the phase counts from,
  // and returns at that edge: where the response is first seen waiting, or
  // where the write's address and data transfer.
  task automatic lead_in(input int which, output longint edge_ps);
    int          result;
    int          cycles;

    case (which)
      READ_WAITING: begin
        s_axi_rready = 1'b0;
        s_axi_araddr = ID_ADDR;
        s_axi_arvalid = 1'b1;
        do begin
          @(posedge axi_clk);
        end while (!(s_axi_arvalid && s_axi_arready));
        #1;
        s_axi_arvalid = 1'b0;
        do begin
          @(posedge axi_clk);
        end while (!s_axi_rvalid);
      end
      WRITE_WAITING: begin
        s_axi_bready = 1'b0;
        s_axi_awaddr = plan_addr(SLOT, 0);
        s_axi_awvalid = 1'b1;
        s_axi_wdata = HOST_LO;
        s_axi_wstrb = 4'hF;
        s_axi_wvalid = 1'b1;
        do begin
          @(posedge axi_clk);
        end while (!(s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready));
        #1;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        do begin
          @(posedge axi_clk);
        end while (!s_axi_bvalid);
      end
      default: begin
        if (which == PLAN_HANDED) begin
          axi_write(plan_addr(SLOT, 0), HOST_LO, ANSWER_CYCLES, result, cycles);
          @(posedge axi_clk);
          #1;
        end
        s_axi_awaddr = which == PLAN_HANDED ? plan_addr(SLOT, 1) : COUNTER_ADDR;
        s_axi_awvalid = 1'b1;
        s_axi_wdata = which == PLAN_HANDED ? HOST_HI : 32'h0;
        s_axi_wstrb = 4'hF;
        s_axi_wvalid = 1'b1;
        do begin
          @(posedge axi_clk);
        end while (!(s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready));
      end
    endcase
    edge_ps = now_ps();
  endtask

  longint req_rise_ps;

  always @(posedge req) begin
    req_rise_ps = now_ps();
  end

  // One point: the lead-in, the pulse, then a PLAN_LO write and an ID read
  // raised together at the first axi_clk edge after the pin rises.
  int          write_result;
  int          write_cycles;
  int          read_result;
  int          read_cycles;
  logic [31:0] read_data;

  task automatic run_point(input bit pulse);
    longint edge_ps;

    bring_up();
    lead_in(kind, edge_ps);

    // the monitor has judged the lead-in edge
    #0.001;
    old_read = kind == READ_WAITING;
    old_open = 1'b1;
    old_answered = 1'b0;
    took_unseen = 1'b0;
    dropped_unseen = 1'b0;
    sampled = 1'b0;
    watching = 1'b1;
    if (pulse) begin
      fork
        apply_pulse(edge_ps + phase_ps, width_ps);
        begin
          #0.999;
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
        end
      join
    end else begin
      #0.999;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
    end
    @(posedge axi_clk);
    #1;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    fork
      axi_write(plan_addr(NEXT_SLOT, 0), HOST_LO, ANSWER_CYCLES, write_result, write_cycles);
      axi_read(ID_ADDR, ANSWER_CYCLES, read_result, read_data, read_cycles);
    join
    repeat (2) @(posedge axi_clk);
    watching = 1'b0;
  endtask

  int      answered_old [4];
  int      lost_old [4];
  int      sampled_points;
  int      unseen_take_points;
  int      unseen_drop_points;
  int      slowest;
  longint  calibration_edge;

  initial begin
    if (!$value$plusargs("step=%d", step_ps)) begin
      step_ps = 500;
    end
    if (!$value$plusargs("width_step=%d", width_step_ps)) begin
      width_step_ps = 500;
    end
    if (!$value$plusargs("width_max=%d", width_max_ps)) begin
      width_max_ps = 14000;
    end
    if (!$value$plusargs("bad=%d", bad)) begin
      bad = 0;
    end
    failed = 0;
    points = 0;
    slowest = 0;
    list_points = $test$plusargs("list");
    only_point = $value$plusargs("only=%d", only_phase);

    // Without a pulse each access is answered, and a write that goes to the
    // core registers is handed over one axi_clk period after its transfer.
    for (kind = 0; kind < 4; kind++) begin
      req_rise_ps = 0;
      run_point(0);
      $display("%s without a pulse: answers after %0d and %0d axi_clk cycles", kind_name[kind], write_cycles,
               read_cycles);
      if (write_result != 0 || read_result != 0 || read_data != ID_VALUE || !old_answered) begin
        $display("FAIL calibration of %s: old response %0d, write %0d, read %0d %h", kind_name[kind],
                 old_answered, write_result, read_result, read_data);
        failed = 1;
      end
    end
    for (kind = COUNTER_HANDED; kind <= PLAN_HANDED; kind++) begin
      bring_up();
      req_rise_ps = 0;
      lead_in(kind, calibration_edge);
      #1;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      repeat (3) @(posedge axi_clk);
      $display("%s: request raised %0d ps after the transfer edge", kind_name[kind], req_rise_ps - calibration_edge);
      if (req_rise_ps - calibration_edge != AXI_PS) begin
        $display("FAIL calibration of %s", kind_name[kind]);
        failed = 1;
      end
    end

    for (kind = 0; kind < 4; kind++) begin
      for (width_ps = 500; width_ps <= width_max_ps; width_ps += width_step_ps) begin
        for (phase_ps = step_ps / 2; phase_ps < AXI_PS; phase_ps += step_ps) begin
          if (only_point && phase_ps != only_phase) begin
            continue;
          end
          run_point(1);
          verdict(kind <= WRITE_WAITING ? AFTER_WAIT : AFTER_HAND_OVER,
                  write_result == 0 && read_result == 0 && read_data == ID_VALUE,
                  $sformatf("write %0d, read %0d %h, state %0d, readies %b, valids %b", write_result,
                            read_result, read_data, u_slave.state,
                            {s_axi_awready, s_axi_wready, s_axi_arready}, {s_axi_bvalid, s_axi_rvalid}));
          if (old_answered) begin
            answered_old[kind]++;
          end else begin
            lost_old[kind]++;
          end
          sampled_points += sampled;
          unseen_take_points += took_unseen;
          unseen_drop_points += dropped_unseen;
          if (write_result == 0 && write_cycles > slowest) begin
            slowest = write_cycles;
          end
          if (read_result == 0 && read_cycles > slowest) begin
            slowest = read_cycles;
          end
          points++;
          note_point();
        end
      end
    end

    $display("%0d points, pulses of 500 to %0d ps in steps of %0d ps, phase step %0d ps", points, width_max_ps,
             width_step_ps, step_ps);
    foreach (kind_name[k]) begin
      $display("%s: answered at %0d points, lost at %0d", kind_name[k], answered_old[k], lost_old[k]);
    end
    $display("sampled AXI reset asserted at %0d points", sampled_points);
    $display("handshakes that the pins did not show: takes at %0d points, responses at %0d", unseen_take_points,
             unseen_drop_points);
    $display("slowest answer %0d axi_clk cycles after the pulse (limit %0d)", slowest, ANSWER_CYCLES);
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
