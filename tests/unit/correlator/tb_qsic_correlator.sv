// Correlator unit testbench: plays stim.txt, one line a cycle, and logs every result
module tb_qsic_correlator
  import qsic_pkg::*;
;

  logic        clk;
  logic        rst_n;
  logic        hold;
  logic [7:0]  cmp_i8;
  logic [7:0]  cmp_q8;
  logic [19:0] cmp_index;
  logic        arm_valid;
  logic [2:0]  arm_lane;
  logic [3:0]  arm_tag;
  logic [19:0] arm_start;
  logic [22:0] arm_step;
  logic [19:0] arm_freq;
  logic [NUM_LANES-1:0] chan_busy;
  logic [NUM_LANES-1:0] chan_cancel;
  logic        res_valid;
  logic [2:0]  res_lane;
  logic [3:0]  res_tag;
  logic [62:0] res_data;
  logic        res_ready;

  qsic_correlator dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .hold        (hold),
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
    .res_valid   (res_valid),
    .res_lane    (res_lane),
    .res_tag     (res_tag),
    .res_data    (res_data),
    .res_ready   (res_ready)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  integer stim;
  integer log;
  integer fields;
  integer line;
  integer rst_value;
  integer hold_value;
  integer i8;
  integer q8;
  integer index;
  integer arm_value;
  integer lane_value;
  integer tag_value;
  integer start_value;
  integer step_value;
  integer freq_value;
  integer cancel_value;
  integer ready_value;

  initial begin
    stim = $fopen("stim.txt", "r");
    log = $fopen("results.txt", "w");
    if (stim == 0 || log == 0) begin
      $display("FAIL cannot open stim.txt or results.txt");
      $fatal(1);
    end
    rst_n = 1'b0;
    hold = 1'b0;
    cmp_i8 = '0;
    cmp_q8 = '0;
    cmp_index = '0;
    arm_valid = 1'b0;
    arm_lane = '0;
    arm_tag = '0;
    arm_start = '0;
    arm_step = '0;
    arm_freq = '0;
    chan_cancel = '0;
    res_ready = 1'b0;
    line = 0;
    while (!$feof(stim)) begin
      @(posedge clk);
      #1;
      fields = $fscanf(stim, "%h %h %h %h %h %h %h %h %h %h %h %h %h\n", rst_value, hold_value, i8, q8, index,
                       arm_value, lane_value, tag_value, start_value, step_value, freq_value, cancel_value,
                       ready_value);
      if (fields != 13) begin
        $display("FAIL stim.txt line %0d has %0d fields", line, fields);
        $fatal(1);
      end
      rst_n = rst_value[0];
      hold = hold_value[0];
      cmp_i8 = i8[7:0];
      cmp_q8 = q8[7:0];
      cmp_index = index[19:0];
      arm_valid = arm_value[0];
      arm_lane = lane_value[2:0];
      arm_tag = tag_value[3:0];
      arm_start = start_value[19:0];
      arm_step = step_value[22:0];
      arm_freq = freq_value[19:0];
      chan_cancel = cancel_value[NUM_LANES-1:0];
      res_ready = ready_value[0];
      line = line + 1;
    end
    @(posedge clk);
    $fwrite(log, "end %0d\n", line);
    $fclose(log);
    $finish;
  end

  // results are logged at the edge that takes them, with the line then applied
  always @(posedge clk) begin
    if (res_valid && res_ready) begin
      $fwrite(log, "result %0d %0d %0d %016h\n", line - 1, res_lane, res_tag, res_data);
    end
  end

endmodule
