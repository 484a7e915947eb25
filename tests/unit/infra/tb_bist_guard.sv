// Guard check of the bench SRAM model against BIST runs stopped by a reset
module tb_bist_guard;

  localparam int NUM_MEMS = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic iso_en = 1'b0;
  logic run = 1'b0;

  always #3.2255 clk = ~clk;

  // The engine's reset comes through a synchronizer as the region's does:
  // it asserts at the fifth edge after rst_n falls and is released at the
  // third after it rises, and a registered iso_en clears it at once.
  logic iso_en_q;
  logic engine_rst_n;

  always_ff @(posedge clk) begin
    iso_en_q <= iso_en;
  end

  qsic_reset_sync #(
    .ASSERT_LAG (2)
  ) u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear_n     (!iso_en_q),
    .test_mode   (1'b0),
    .rst_sync_n  (engine_rst_n),
    .rst_level_n (),
    .rst_early_n ()
  );

  logic                      done;
  logic                      fail;
  logic                      engine_en;
  logic                      engine_men;
  logic                      bist_en;
  logic                      bist_men;
  logic                      bist_wen;
  logic                      bist_ren;
  logic [7:0]                bist_addr;
  logic [31:0]               bist_din;
  logic [NUM_MEMS-1:0][31:0] rdata;

  qsic_mbist #(
    .NUM_MEMS (NUM_MEMS)
  ) u_mbist (
    .clk       (clk),
    .rst_n     (engine_rst_n),
    .run       (run),
    .done      (done),
    .fail      (fail),
    .bist_en   (engine_en),
    .bist_men  (engine_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .rdata     (rdata)
  );

  // Faults come through registers, so they switch the macro's pins just
  // after an edge as a faulty engine would.
  logic drop_enable = 1'b0;
  logic raise_enable = 1'b0;
  logic drop_enable_q = 1'b0;
  logic raise_enable_q = 1'b0;

  always_ff @(posedge clk) begin
    drop_enable_q <= drop_enable;
    raise_enable_q <= raise_enable;
  end

  assign bist_en = engine_en && !drop_enable_q;
  assign bist_men = engine_men || raise_enable_q;

  for (genvar m = 0; m < NUM_MEMS; m++) begin : g_mem
    qsic_sram_256x32 u_sram (
      .clk       (clk),
      .men       (1'b0),
      .wen       (1'b0),
      .ren       (1'b0),
      .addr      (8'd0),
      .din       (32'd0),
      .bm        (32'd0),
      .rdata     (rdata[m]),
      .bist_en   (bist_en),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din)
    );
  end

  int cycle = 0;

  always @(posedge clk)
    cycle++;

  // one run to done, optionally stopped by a reset or by iso_en in mid-run
  task automatic bist_run(string stop, int stop_cycle, int stop_length);
    int start;
    start = cycle;
    run = 1'b1;
    if (stop != "none") begin
      repeat (stop_cycle) @(negedge clk);
      if (!bist_en)
        $fatal(1, "FAIL: the engine is not in BIST mode at the %s in mid-run", stop);
      if (stop == "rst_n")
        rst_n = 1'b0;
      else
        iso_en = 1'b1;
      repeat (stop_length) @(negedge clk);
      rst_n = 1'b1;
      iso_en = 1'b0;
      $display("%s for %0d cycles from cycle %0d of the run", stop, stop_length, stop_cycle);
    end
    fork
      wait (done);
      begin
        repeat (6000) @(negedge clk);
        $fatal(1, "FAIL: no done within 6000 cycles");
      end
    join_any
    disable fork;
    $display("done after %0d cycles, fail %b", cycle - start, fail);
    if (fail)
      $fatal(1, "FAIL: the engine reports a fault");
    run = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  // +force=switch drops A_BIST_EN just after an edge while the engine reads
  // and writes, and +force=enable raises A_BIST_MEN at the second edge after
  // the engine's own switch. The model must stop both runs.
  string forced = "none";

  initial begin
    void'($value$plusargs("force=%s", forced));
    if (!(forced inside {"none", "switch", "enable"}))
      $fatal(1, "FAIL: +force=%s, expected switch or enable", forced);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    if (forced == "switch") begin
      run = 1'b1;
      repeat (300) @(negedge clk);
      drop_enable = 1'b1;
      repeat (8) @(negedge clk);
      $display("FAIL: A_BIST_EN dropped in mid-run was not caught");
      $finish;
    end
    if (forced == "enable") begin
      run = 1'b1;
      @(posedge engine_en);
      @(negedge clk);
      raise_enable = 1'b1;
      repeat (4) @(negedge clk);
      $display("FAIL: an enable raised after A_BIST_EN rose was not caught");
      $finish;
    end

    bist_run("none", 0, 0);
    bist_run("rst_n", 600, 8);
    bist_run("iso_en", 900, 19);
    bist_run("rst_n", 2100, 8);
    bist_run("iso_en", 100, 8);
    $display("PASS");
    $finish;
  end

endmodule
