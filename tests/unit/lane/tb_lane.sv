// Lane testbench: applies one stimulus line a cycle and records the outputs
`timescale 1ns/1ps
module tb_lane;

  logic               clk = 1'b0;
  logic               rst_n;
  logic               hold;
  logic               ctx_valid;
  logic [127:0]       ctx_data;
  logic               start;
  logic               sym_wr_valid;
  logic               sym_wr_bank;
  logic [7:0]         sym_wr_addr;
  logic [31:0]        sym_wr_data;
  logic signed [11:0] fb_i;
  logic signed [11:0] fb_q;
  logic signed [13:0] sample_i;
  logic signed [13:0] sample_q;
  logic               save_valid;
  logic [63:0]        save_data;
  logic               save_ack;
  logic [31:0]        bist_rdata0;
  logic [31:0]        bist_rdata1;

  always #3.2255 clk = ~clk;

  qsic_lane dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hold         (hold),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .ctx_valid    (ctx_valid),
    .ctx_data     (ctx_data),
    .start        (start),
    .sym_wr_valid (sym_wr_valid),
    .sym_wr_bank  (sym_wr_bank),
    .sym_wr_addr  (sym_wr_addr),
    .sym_wr_data  (sym_wr_data),
    .fb_i         (fb_i),
    .fb_q         (fb_q),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .save_valid   (save_valid),
    .save_data    (save_data),
    .save_ack     (save_ack),
    .bist_en      (1'b0),
    .bist_men     (1'b0),
    .bist_wen     (1'b0),
    .bist_ren     (1'b0),
    .bist_addr    (8'd0),
    .bist_din     (32'd0),
    .bist_rdata0  (bist_rdata0),
    .bist_rdata1  (bist_rdata1)
  );

  string stim_name;
  string out_name;
  int    stim_file;
  int    out_file;
  int    fields;
  int    line;

  initial begin
    if (!$value$plusargs("stim=%s", stim_name) || !$value$plusargs("out=%s", out_name)) begin
      $fatal(1, "usage: +stim=FILE +out=FILE");
    end
    stim_file = $fopen(stim_name, "r");
    out_file = $fopen(out_name, "w");
    if (stim_file == 0 || out_file == 0) begin
      $fatal(1, "cannot open the stimulus or output file");
    end
    rst_n = 1'b0;
    hold = 1'b0;
    ctx_valid = 1'b0;
    ctx_data = '0;
    start = 1'b0;
    sym_wr_valid = 1'b0;
    sym_wr_bank = 1'b0;
    sym_wr_addr = '0;
    sym_wr_data = '0;
    fb_i = '0;
    fb_q = '0;
    save_ack = 1'b0;
    line = 0;
    while (!$feof(stim_file)) begin
      @(posedge clk);
      #1;
      fields = $fscanf(stim_file, "%h %h %h %h %h %h %h %h %h %h %h %h\n", rst_n, hold, ctx_valid, ctx_data, start,
                       sym_wr_valid, sym_wr_bank, sym_wr_addr, sym_wr_data, fb_i, fb_q, save_ack);
      if (fields != 12) begin
        $fatal(1, "stimulus line %0d: %0d fields", line, fields);
      end
      @(negedge clk);
      $fdisplay(out_file, "%h %h %h %h", sample_i, sample_q, save_valid, save_data);
      line++;
    end
    $fclose(out_file);
    $display("tb_lane: %0d lines", line);
    $finish;
  end

endmodule
