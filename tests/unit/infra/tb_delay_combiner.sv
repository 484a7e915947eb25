// Delay line and combiner: latency, bit-exact residual, feedback and hold
module tb_delay_combiner;

  import qsic_pkg::*;

  localparam int CYCLES = 6000;
  localparam int HOLD_START = 3000;
  localparam int HOLD_END = 3100;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic hold = 1'b0;
  logic [11:0] cmp_i = '0;
  logic [11:0] cmp_q = '0;
  logic signed [15:0] sum_aon_i = '0;
  logic signed [15:0] sum_aon_q = '0;
  logic signed [15:0] sum_sw_i = '0;
  logic signed [15:0] sum_sw_q = '0;

  always #3.2255 clk = ~clk;

  // units under test, wired as at the top
  logic        core_rst_n;
  logic [11:0] cmp_i_r;
  logic [11:0] cmp_q_r;
  logic [7:0]  cmp_i8;
  logic [7:0]  cmp_q8;
  logic [19:0] cmp_index;
  logic [19:0] now_index;
  logic [11:0] delayed_i;
  logic [11:0] delayed_q;
  logic        delayed_valid;
  logic signed [11:0] res_i;
  logic signed [11:0] res_q;
  logic        res_valid;
  logic signed [11:0] fb_i;
  logic signed [11:0] fb_q;
  logic [31:0] bist_rdata [4];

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

  qsic_cmp_in u_cmp_in (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .cmp_i     (cmp_i),
    .cmp_q     (cmp_q),
    .cmp_i_r   (cmp_i_r),
    .cmp_q_r   (cmp_q_r),
    .cmp_i8    (cmp_i8),
    .cmp_q8    (cmp_q8),
    .cmp_index (cmp_index),
    .now_index (now_index)
  );

  qsic_delay_line u_delay_line (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .hold          (hold),
    .cmp_i_r       (cmp_i_r),
    .cmp_q_r       (cmp_q_r),
    .cmp_index     (cmp_index[9:0]),
    .delayed_i     (delayed_i),
    .delayed_q     (delayed_q),
    .delayed_valid (delayed_valid),
    .bist_en       (1'b0),
    .bist_men      (1'b0),
    .bist_wen      (1'b0),
    .bist_ren      (1'b0),
    .bist_addr     (8'd0),
    .bist_din      (32'd0),
    .bist_rdata0   (bist_rdata[0]),
    .bist_rdata1   (bist_rdata[1]),
    .bist_rdata2   (bist_rdata[2]),
    .bist_rdata3   (bist_rdata[3])
  );

  qsic_combiner u_combiner (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .hold          (hold),
    .delayed_i     (delayed_i),
    .delayed_q     (delayed_q),
    .delayed_valid (delayed_valid),
    .sum_aon_i     (sum_aon_i),
    .sum_aon_q     (sum_aon_q),
    .sum_sw_i      (sum_sw_i),
    .sum_sw_q      (sum_sw_q),
    .res_i         (res_i),
    .res_q         (res_q),
    .res_valid     (res_valid),
    .fb_i          (fb_i),
    .fb_q          (fb_q)
  );

  // stimulus history by index
  int cmp_i_hist [CYCLES];
  int cmp_q_hist [CYCLES];
  int aon_i_hist [CYCLES];
  int aon_q_hist [CYCLES];
  int sw_i_hist [CYCLES];
  int sw_q_hist [CYCLES];

  function automatic int sat12(int value);
    if (value > 2047) begin
      return 2047;
    end
    if (value < -2048) begin
      return -2048;
    end
    return value;
  endfunction

  // Mostly sums near the composite range, sometimes far out to reach saturation.
  function automatic int random_sum();
    int pick;
    pick = $urandom_range(0, 15);
    if (pick == 0) begin
      return $urandom_range(0, 65535) - 32768;
    end
    return $urandom_range(0, 2047) - 1024;
  endfunction

  function automatic int expected_res(int index, bit quadrature);
    if (quadrature) begin
      return sat12(cmp_q_hist[index] - aon_q_hist[index] - sw_q_hist[index]);
    end
    return sat12(cmp_i_hist[index] - aon_i_hist[index] - sw_i_hist[index]);
  endfunction

  // Cycle 0 is the first cycle after the synchronizer releases the core,
  // which it does at the third clk edge after rst_n rises.
  int cycle = -3;
  int latency = LATENCY;

  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
    end
  end

  // Inputs change shortly after the edge that starts each cycle.
  always @(posedge clk) begin
    #1;
    if (cycle >= 0 && cycle < CYCLES) begin
      cmp_i_hist[cycle] = $urandom_range(0, 4095) - 2048;
      cmp_q_hist[cycle] = $urandom_range(0, 4095) - 2048;
      aon_i_hist[cycle] = random_sum();
      aon_q_hist[cycle] = random_sum();
      sw_i_hist[cycle] = random_sum();
      sw_q_hist[cycle] = random_sum();
      cmp_i <= 12'(cmp_i_hist[cycle]);
      cmp_q <= 12'(cmp_q_hist[cycle]);
    end
    if (cycle >= 1028 && cycle - 1028 < CYCLES) begin
      sum_aon_i <= 16'(aon_i_hist[cycle - 1028]);
      sum_aon_q <= 16'(aon_q_hist[cycle - 1028]);
      sum_sw_i <= 16'(sw_i_hist[cycle - 1028]);
      sum_sw_q <= 16'(sw_q_hist[cycle - 1028]);
    end else begin
      sum_aon_i <= 16'($urandom);
      sum_aon_q <= 16'($urandom);
      sum_sw_i <= 16'($urandom);
      sum_sw_q <= 16'($urandom);
    end
    hold <= (cycle >= HOLD_START && cycle < HOLD_END);
  end

  // checks in the middle of each cycle
  int checked = 0;
  int errors = 0;
  int saturated = 0;
  int first_valid = -1;
  bit valid_expected;
  int previous_res_i = 0;
  int previous_res_q = 0;
  bit previous_valid = 1'b0;

  always @(negedge clk) begin
    if (cycle >= 0 && cycle < CYCLES) begin
      valid_expected = (cycle >= latency) && !(cycle > HOLD_START && cycle < HOLD_END + latency - 1);
      if (res_valid && first_valid < 0) begin
        first_valid = cycle;
      end
      if (res_valid !== valid_expected) begin
        errors++;
        if (errors < 10) begin
          $display("cycle %0d: res_valid %b, expected %b", cycle, res_valid, valid_expected);
        end
      end else if (valid_expected) begin
        checked++;
        if (int'(res_i) !== expected_res(cycle - latency, 1'b0) || int'(res_q) !== expected_res(cycle - latency, 1'b1)) begin
          errors++;
          if (errors < 10) begin
            $display("cycle %0d: residual (%0d, %0d), expected (%0d, %0d)", cycle, res_i, res_q,
                     expected_res(cycle - latency, 1'b0), expected_res(cycle - latency, 1'b1));
          end
        end
        if (res_i == 12'sd2047 || res_i == -12'sd2048) begin
          saturated++;
        end
      end else if (res_i !== 12'sd0 || res_q !== 12'sd0) begin
        errors++;
        if (errors < 10) begin
          $display("cycle %0d: residual (%0d, %0d) while not valid", cycle, res_i, res_q);
        end
      end

      // feedback is the residual one cycle later, 0 while not valid
      if (int'(fb_i) != (previous_valid ? previous_res_i : 0) || int'(fb_q) != (previous_valid ? previous_res_q : 0)) begin
        errors++;
        if (errors < 10) begin
          $display("cycle %0d: feedback (%0d, %0d), expected (%0d, %0d)", cycle, fb_i, fb_q, previous_res_i, previous_res_q);
        end
      end
      previous_valid = res_valid;
      previous_res_i = int'(res_i);
      previous_res_q = int'(res_q);

      if (now_index != 20'(cycle)) begin
        errors++;
        if (errors < 10) begin
          $display("cycle %0d: now_index %0d", cycle, now_index);
        end
      end
    end
  end

  initial begin
    if ($value$plusargs("latency=%d", latency)) begin
      $display("expected latency set to %0d", latency);
    end
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    wait (cycle == CYCLES);
    $display("first valid residual in cycle %0d, %0d residuals checked, %0d saturated, %0d errors",
             first_valid, checked, saturated, errors);
    if (errors != 0 || checked < CYCLES / 2 || saturated == 0 || first_valid != LATENCY) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
