// Memory BIST through the test access port: hold, three engines, status, release
module tb_bist_flow #(
  parameter bit FAULTY_SW = 1'b0
);

  localparam logic [3:0] IR_BIST_CTRL = 4'h8;
  localparam logic [3:0] IR_BIST_STATUS = 4'h9;

  logic clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic region_ready = 1'b1;

  always #3.2255 clk = ~clk;

  initial begin
    #7.3;
    forever begin
      #20 tck = ~tck;
    end
  end

  // core side
  logic core_rst_n;

  qsic_reset_sync #(
    .ASSERT_LAG (2)
  ) u_core_rst_sync (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear_n     (1'b1),
    .test_mode   (1'b0),
    .rst_sync_n  (core_rst_n),
    .rst_level_n (),
    .rst_early_n ()
  );

  logic       tdo;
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

  // the top engine over eight macros, each group as an engine behind its
  // input and output registers
  logic [2:0] engine_en;
  logic [2:0] run_at_engine;
  logic [2:0] done_at_engine;
  logic [2:0] fail_at_engine;
  logic [2:0] done_out;
  logic [2:0] fail_out;
  logic [2:0] engine_rst_n;

  assign engine_rst_n[0] = core_rst_n;
  assign engine_rst_n[1] = core_rst_n;
  assign engine_rst_n[2] = core_rst_n & region_ready;

  for (genvar e = 0; e < 3; e++) begin : g_engine
    logic                 bist_men;
    logic                 bist_wen;
    logic                 bist_ren;
    logic [7:0]           bist_addr;
    logic [31:0]          bist_din;
    logic [7:0][31:0]     rdata;
    logic                 run_q;
    logic                 done_q;
    logic                 fail_q;

    if (e == 0) begin : g_top
      assign run_q = bist_run;
      assign done_out[e] = done_at_engine[e];
      assign fail_out[e] = fail_at_engine[e];
    end else begin : g_group
      always_ff @(posedge clk or negedge engine_rst_n[e]) begin
        if (!engine_rst_n[e]) begin
          run_q <= 1'b0;
          done_q <= 1'b0;
          fail_q <= 1'b0;
        end else begin
          run_q <= bist_run;
          done_q <= done_at_engine[e];
          fail_q <= fail_at_engine[e];
        end
      end
      // the clamps hold the region's outputs at 0 while it is off
      assign done_out[e] = done_q & (e == 1 || region_ready);
      assign fail_out[e] = fail_q & (e == 1 || region_ready);
    end

    assign run_at_engine[e] = run_q;

    qsic_mbist u_mbist (
      .clk       (clk),
      .rst_n     (engine_rst_n[e]),
      .run       (run_q),
      .done      (done_at_engine[e]),
      .fail      (fail_at_engine[e]),
      .bist_en   (engine_en[e]),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din),
      .rdata     (rdata)
    );

    for (genvar m = 0; m < 8; m++) begin : g_mem
      if (FAULTY_SW && e == 2 && m == 5) begin : g_faulty
        faulty_sram_256x32 u_sram (
          .clk       (clk),
          .men       (1'b0),
          .wen       (1'b0),
          .ren       (1'b0),
          .addr      (8'd0),
          .din       (32'd0),
          .bm        (32'd0),
          .rdata     (rdata[m]),
          .bist_en   (engine_en[e]),
          .bist_men  (bist_men),
          .bist_wen  (bist_wen),
          .bist_ren  (bist_ren),
          .bist_addr (bist_addr),
          .bist_din  (bist_din)
        );
      end else begin : g_good
        qsic_sram_256x32 u_sram (
          .clk       (clk),
          .men       (1'b0),
          .wen       (1'b0),
          .ren       (1'b0),
          .addr      (8'd0),
          .din       (32'd0),
          .bm        (32'd0),
          .rdata     (rdata[m]),
          .bist_en   (engine_en[e]),
          .bist_men  (bist_men),
          .bist_wen  (bist_wen),
          .bist_ren  (bist_ren),
          .bist_addr (bist_addr),
          .bist_din  (bist_din)
        );
      end
    end
  end

  assign top_done = done_out[0];
  assign top_fail = fail_out[0];
  assign aon_done = done_out[1];
  assign aon_fail = fail_out[1];
  assign sw_done = done_out[2];
  assign sw_fail = fail_out[2];

  // BIST mode only under core hold, entered at least eight cycles after it
  int errors = 0;
  int hold_cycles = 0;
  int hold_rise_count = 0;

  always @(negedge clk) begin
    if (core_hold) begin
      hold_cycles++;
    end else begin
      hold_cycles = 0;
    end
    if (!core_hold && (bist_run || engine_en != 3'b000)) begin
      errors++;
      $display("%0t: BIST mode without core hold", $time);
    end
    if (engine_en != 3'b000 && hold_cycles < 8) begin
      errors++;
      $display("%0t: BIST mode %0d cycles after core hold", $time, hold_cycles);
    end
  end

  // request fall to hold fall, in clk cycles
  realtime request_fall = 0.0;
  realtime hold_fall = 0.0;

  always @(negedge bist_req) begin
    request_fall = $realtime;
  end

  always @(negedge core_hold) begin
    hold_fall = $realtime;
  end

  // tester side: inputs after the falling edge, tdo before the rising one
  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    #19;
    tdo_value = tdo;
    @(posedge tck);
  endtask

  task automatic scan(input bit instruction, input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    logic bit_out;
    step(1'b1, 1'b0, bit_out);
    if (instruction) begin
      step(1'b1, 1'b0, bit_out);
    end
    step(1'b0, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    step(1'b1, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
  endtask

  task automatic run_bist(input logic [3:0] expected, input string what);
    logic [31:0] data;
    int polls;
    scan(1'b1, 4, {28'd0, IR_BIST_CTRL}, data);
    scan(1'b0, 1, 32'd1, data);
    scan(1'b1, 4, {28'd0, IR_BIST_STATUS}, data);
    polls = 0;
    do begin
      repeat (50) begin
        step(1'b0, 1'b0, data[0]);
      end
      scan(1'b0, 4, 32'd0, data);
      polls++;
    end while (!data[3] && polls < 100);
    if (data[3:0] !== expected) begin
      errors++;
      $display("%s: status %b, expected %b", what, data[3:0], expected);
    end else begin
      $display("%s: status %b after %0d polls", what, data[3:0], polls);
    end
    scan(1'b1, 4, {28'd0, IR_BIST_CTRL}, data);
    scan(1'b0, 1, 32'd0, data);
    wait (!core_hold);
    repeat (20) @(negedge clk);
    if (engine_en != 3'b000 || bist_done) begin
      errors++;
      $display("%s: engines still in BIST mode after release", what);
    end
    check_release(what, 4.0);
  endtask

  // The hold must end within the given number of clk periods of the request.
  task automatic check_release(input string what, input real limit);
    real cycles;
    cycles = (hold_fall - request_fall) / 6.451;
    $display("%s: core hold fell %0.1f clk cycles after the request", what, cycles);
    if (cycles > limit || cycles < 0.0) begin
      errors++;
      $display("%s: more than %0.1f cycles", what, limit);
    end
  endtask

  // A request that falls in mid-run waits for the engines to leave BIST mode.
  task automatic abort_bist(input int run_cycles, input string what);
    logic [31:0] data;
    scan(1'b1, 4, {28'd0, IR_BIST_CTRL}, data);
    scan(1'b0, 1, 32'd1, data);
    repeat (run_cycles) @(negedge clk);
    trst_n = 1'b0;
    #30;
    trst_n = 1'b1;
    step(1'b0, 1'b0, data[0]);
    wait (!core_hold);
    repeat (20) @(negedge clk);
    if (engine_en != 3'b000 || bist_done) begin
      errors++;
      $display("%s: engines still in BIST mode after release", what);
    end
    check_release(what, 16.0);
  endtask

  logic tdo_unused;

  // into Run-Test/Idle, where every scan starts
  initial begin
    #50;
    trst_n = 1'b1;
    step(1'b0, 1'b0, tdo_unused);
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge clk);

    abort_bist(3, "trst_n before the engines start");
    abort_bist(400, "trst_n in mid-run");

    if (FAULTY_SW) begin
      run_bist(4'b1001, "faulty switched group");
      region_ready = 1'b0;
      run_bist(4'b1000, "faulty switched group, region off");
    end else begin
      run_bist(4'b1000, "all memories good");
      region_ready = 1'b0;
      run_bist(4'b1000, "region off");
    end

    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
