// March C- engine over eight macros, with an optional faulty one
module tb_mbist #(
  parameter int FAULTY_MEM = -1,
  parameter bit STUCK_VALUE = 1'b1
);

  localparam int NUM_MEMS = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic run = 1'b0;

  always #3.2255 clk = ~clk;

  logic                      done;
  logic                      fail;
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
    .rst_n     (rst_n),
    .run       (run),
    .done      (done),
    .fail      (fail),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .rdata     (rdata)
  );

  for (genvar m = 0; m < NUM_MEMS; m++) begin : g_mem
    if (m == FAULTY_MEM) begin : g_faulty
      faulty_sram_256x32 #(
        .STUCK_VALUE (STUCK_VALUE)
      ) u_sram (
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
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
      );
    end
  end

  // Record the strobes of every cycle and check that no access lies within
  // two cycles of a change of bist_en.
  int errors = 0;
  int cycle = 0;
  int reads = 0;
  int writes = 0;
  logic enable_history [4];
  logic access_history [4];

  always @(negedge clk) begin
    for (int k = 3; k > 0; k--) begin
      enable_history[k] = enable_history[k-1];
      access_history[k] = access_history[k-1];
    end
    enable_history[0] = bist_en;
    access_history[0] = bist_men;
    if (cycle >= 4 && enable_history[1] != enable_history[2]) begin
      if (access_history[0] || access_history[1] || access_history[2] || access_history[3]) begin
        errors++;
        $display("cycle %0d: access within two cycles of a change of bist_en", cycle);
      end
    end
    if (bist_men && !bist_en) begin
      errors++;
      $display("cycle %0d: access outside BIST mode", cycle);
    end
    if (bist_men && bist_ren) begin
      reads++;
    end
    if (bist_men && bist_wen) begin
      writes++;
    end
    cycle++;
  end

  int start_cycle;
  int expect_fail;

  initial begin
    expect_fail = (FAULTY_MEM >= 0);
    if ($test$plusargs("expect_pass")) begin
      expect_fail = 0;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    run = 1'b1;
    start_cycle = cycle;
    fork
      begin
        wait (done);
      end
      begin
        repeat (4000) @(negedge clk);
        $fatal(1, "FAIL: no done within 4000 cycles");
      end
    join_any
    disable fork;
    $display("done after %0d cycles, %0d reads, %0d writes, fail %b", cycle - start_cycle, reads, writes, fail);

    if (reads != 5 * 256 || writes != 5 * 256) begin
      errors++;
      $display("March C- needs 1280 reads and 1280 writes");
    end

    // the result is held while run stays high, with the macros back in
    // functional mode
    if (bist_en) begin
      errors++;
      $display("done raised before the macros left BIST mode");
    end
    repeat (20) @(negedge clk);
    if (!done || bist_en) begin
      errors++;
      $display("done fell or bist_en rose while run is high");
    end
    if (fail !== 1'(expect_fail)) begin
      errors++;
      $display("fail is %b, expected %0d", fail, expect_fail);
    end

    // the result clears when run falls
    run = 1'b0;
    repeat (2) @(negedge clk);
    if (done || fail || bist_en) begin
      errors++;
      $display("result still shown 2 cycles after run fell");
    end

    // a run cut short in mid-march leaves BIST mode with the same guards
    repeat (4) @(negedge clk);
    run = 1'b1;
    repeat (700) @(negedge clk);
    run = 1'b0;
    repeat (8) @(negedge clk);
    if (done || fail || bist_en) begin
      errors++;
      $display("engine still in BIST mode 8 cycles after an aborted run");
    end

    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
