// Correlator estimator, shared by the channels and taking one every second cycle.
// It finds the peak of |re| + |im| over the nine full-word sums and fits a
// parabola for the fractional delay, then reads the peak's half-word sums back
// and takes the Doppler from the CORDIC angle step between them. The gain is
// the sum of the half-word magnitudes, corrected for the Doppler loss within
// a half and for the channel's pre-filter, rotated to the carrier phase at
// the start index. Results queue in a four-entry FIFO, and a channel is
// granted only while the FIFO has room for every result in flight, so the
// pipeline never stalls.
module qsic_corr_estimator
  import qsic_pkg::*;
  import qsic_corr_tables_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      hold,

  input  logic [NUM_LANES-1:0]      chan_done,
  input  logic [NUM_LANES-1:0]      chan_dropped,
  input  logic [NUM_LANES-1:0][8:0][13:0] total_i,
  input  logic [NUM_LANES-1:0][8:0][13:0] total_q,
  input  logic [NUM_LANES-1:0][8:0][12:0] first_i,
  input  logic [NUM_LANES-1:0][8:0][12:0] first_q,
  input  logic [NUM_LANES-1:0][22:0] chan_step,
  input  logic [NUM_LANES-1:0][19:0] chan_residue,
  input  logic [NUM_LANES-1:0][5:0] chan_rate,
  input  logic [NUM_LANES-1:0][3:0] chan_tag,
  output logic [NUM_LANES-1:0]      grant,
  output logic [NUM_LANES-1:0]      release_channel,

  output logic                      res_valid,
  output logic [LANE_BITS-1:0]      res_lane,
  output logic [3:0]                res_tag,
  output logic [62:0]               res_data,
  input  logic                      res_ready
);

  // Lane numbers take only the bits that the lane count needs, so that with a
  // lane count that is a power of two every read by lane stays in range.
  // res_lane keeps the port width.
  localparam int LANE_ID_BITS = $clog2(NUM_LANES);
  localparam int FIFO_DEPTH = 4;
  localparam int PIPE = 24;
  localparam logic [22:0] SPACING_ONE_STEP = 23'd2796203;
  localparam logic [22:0] SPACING_TWO_STEP = 23'd1677722;

  // every stage register shifts in every cycle
  // One-bit flags, lanes and the FIFO rows are packed, because readers of
  // the RTL number the elements of an unpacked array in opposite orders and
  // then pair the wrong registers.
  logic [PIPE:0]                   valid;
  logic [PIPE:0][LANE_ID_BITS-1:0] lane;

  // grant, in odd cycles
  logic       slot;
  logic [2:0] outstanding;
  logic       pop;
  logic       push;
  logic       drop;
  logic       grant_valid;
  logic [LANE_ID_BITS-1:0] grant_lane;

  always_comb begin
    grant_valid = 1'b0;
    grant_lane = '0;
    for (int c = NUM_LANES - 1; c >= 0; c--) begin
      if (chan_done[c]) begin
        grant_valid = 1'b1;
        grant_lane = LANE_ID_BITS'(c);
      end
    end
    grant_valid = grant_valid && slot && !hold && (outstanding < 3'(FIFO_DEPTH));
  end

  always_comb begin
    grant = '0;
    if (grant_valid) begin
      grant[grant_lane] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 1'b0;
      outstanding <= '0;
      valid[0] <= 1'b0;
      lane[0] <= '0;
    end else begin
      slot <= !slot;
      outstanding <= outstanding + 3'(grant_valid) - 3'(pop) - 3'(drop);
      valid[0] <= grant_valid;
      lane[0] <= grant_lane;
    end
  end

  for (genvar s = 0; s < PIPE; s++) begin : g_carry
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid[s + 1] <= 1'b0;
        lane[s + 1] <= '0;
      end else begin
        valid[s + 1] <= valid[s];
        lane[s + 1] <= lane[s];
      end
    end
  end

  // channel read: the grant in even cycles, the peak read-back in odd ones
  logic [LANE_ID_BITS-1:0] read_lane;
  logic [8:0][13:0]     read_total_i;
  logic [8:0][13:0]     read_total_q;
  logic [8:0][12:0]     read_first_i;
  logic [8:0][12:0]     read_first_q;

  assign read_lane = slot ? lane[3] : lane[0];
  assign read_total_i = total_i[read_lane];
  assign read_total_q = total_q[read_lane];
  assign read_first_i = first_i[read_lane];
  assign read_first_q = first_q[read_lane];

  // stage 1: metrics
  logic [13:0] metric1 [9];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 9; p++) begin
        metric1[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 9; p++) begin
        logic signed [13:0] re;
        logic signed [13:0] im;
        logic [13:0]        abs_re;
        logic [13:0]        abs_im;
        re = read_total_i[p];
        im = read_total_q[p];
        abs_re = re[13] ? 14'(-re) : 14'(re);
        abs_im = im[13] ? 14'(-im) : 14'(im);
        metric1[p] <= abs_re + abs_im;
      end
    end
  end

  // stage 2: best of each group of three, lowest position on a tie
  logic [13:0] metric2 [9];
  logic [13:0] best2 [3];
  logic [1:0]  where2 [3];     // position within the group

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 9; p++) begin
        metric2[p] <= '0;
      end
      for (int g = 0; g < 3; g++) begin
        best2[g] <= '0;
        where2[g] <= '0;
      end
    end else begin
      for (int p = 0; p < 9; p++) begin
        metric2[p] <= metric1[p];
      end
      for (int g = 0; g < 3; g++) begin
        if (metric1[3 * g] >= metric1[3 * g + 1] && metric1[3 * g] >= metric1[3 * g + 2]) begin
          best2[g] <= metric1[3 * g];
          where2[g] <= 2'd0;
        end else if (metric1[3 * g + 1] >= metric1[3 * g + 2]) begin
          best2[g] <= metric1[3 * g + 1];
          where2[g] <= 2'd1;
        end else begin
          best2[g] <= metric1[3 * g + 2];
          where2[g] <= 2'd2;
        end
      end
    end
  end

  // stage 3: peak
  logic [13:0] metric3 [9];
  logic [3:0]  peak3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 9; p++) begin
        metric3[p] <= '0;
      end
      peak3 <= '0;
    end else begin
      for (int p = 0; p < 9; p++) begin
        metric3[p] <= metric2[p];
      end
      if (best2[0] >= best2[1] && best2[0] >= best2[2]) begin
        peak3 <= 4'(where2[0]);
      end else if (best2[1] >= best2[2]) begin
        peak3 <= 4'd3 + 4'(where2[1]);
      end else begin
        peak3 <= 4'd6 + 4'(where2[2]);
      end
    end
  end

  // stage 4: parabola points and the peak's sums
  // Positions are 0 to 8 by construction. The selects give position 8 for 9
  // to 15, so that the netlist has no undefined read.
  function automatic logic [13:0] pick_metric(input logic [13:0] metric [9], input logic [3:0] position);
    logic [13:0] value;
    value = metric[8];
    for (int p = 0; p < 8; p++) begin
      if (position == 4'(p)) begin
        value = metric[p];
      end
    end
    return value;
  endfunction

  function automatic logic [13:0] pick_total(input logic [8:0][13:0] sums, input logic [3:0] position);
    logic [13:0] value;
    value = sums[8];
    for (int p = 0; p < 8; p++) begin
      if (position == 4'(p)) begin
        value = sums[p];
      end
    end
    return value;
  endfunction

  function automatic logic [12:0] pick_first(input logic [8:0][12:0] sums, input logic [3:0] position);
    logic [12:0] value;
    value = sums[8];
    for (int p = 0; p < 8; p++) begin
      if (position == 4'(p)) begin
        value = sums[p];
      end
    end
    return value;
  endfunction

  logic [2:0]         spacing3;
  logic [3:0]         centre3;
  logic [22:0]        read_step;

  assign read_step = chan_step[read_lane];

  always_comb begin
    if (read_step >= SPACING_ONE_STEP) begin
      spacing3 = 3'd1;
    end else if (read_step >= SPACING_TWO_STEP) begin
      spacing3 = 3'd2;
    end else begin
      spacing3 = 3'd4;
    end
    if (peak3 < 4'(spacing3)) begin
      centre3 = 4'(spacing3);
    end else if (peak3 > 4'd8 - 4'(spacing3)) begin
      centre3 = 4'd8 - 4'(spacing3);
    end else begin
      centre3 = peak3;
    end
  end

  logic [13:0]        left4;
  logic [13:0]        middle4;
  logic [13:0]        right4;
  logic [2:0]         spacing4;
  logic [2:0]         centre4;          // 1 to 7, so bit 3 is not held
  logic [3:0]         peak4;
  logic signed [12:0] first4_i;
  logic signed [12:0] first4_q;
  logic signed [13:0] total4_i;
  logic signed [13:0] total4_q;
  logic [22:0]        step4;
  logic [19:0]        residue4;
  logic [5:0]         rate4;
  logic [3:0]         tag [PIPE + 1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left4 <= '0;
      middle4 <= '0;
      right4 <= '0;
      spacing4 <= '0;
      centre4 <= '0;
      peak4 <= '0;
      first4_i <= '0;
      first4_q <= '0;
      total4_i <= '0;
      total4_q <= '0;
      step4 <= '0;
      residue4 <= '0;
      rate4 <= '0;
      tag[4] <= '0;
    end else begin
      left4 <= pick_metric(metric3, centre3 - 4'(spacing3));
      middle4 <= pick_metric(metric3, centre3);
      right4 <= pick_metric(metric3, centre3 + 4'(spacing3));
      spacing4 <= spacing3;
      centre4 <= centre3[2:0];
      peak4 <= peak3;
      first4_i <= pick_first(read_first_i, peak3);
      first4_q <= pick_first(read_first_q, peak3);
      total4_i <= pick_total(read_total_i, peak3);
      total4_q <= pick_total(read_total_q, peak3);
      step4 <= read_step;
      residue4 <= chan_residue[read_lane];
      rate4 <= chan_rate[read_lane];
      tag[4] <= chan_tag[read_lane];
    end
  end

  for (genvar s = 4; s < PIPE; s++) begin : g_tag
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tag[s + 1] <= '0;
      end else begin
        tag[s + 1] <= tag[s];
      end
    end
  end

  // stage 5: second half, parabola spread, offset divider operands
  logic signed [13:0] second5_i;
  logic signed [13:0] second5_q;
  logic signed [16:0] spread5;
  logic [13:0]        rise5;
  logic               rising5;
  logic [22:0]        offset_numerator5;
  logic [15:1]        offset_denominator5;
  logic [2:0]         spacing5;
  logic [2:0]         centre5;
  logic [3:0]         peak5;
  logic [22:0]        step5;
  logic signed [13:0] first5_i;
  logic signed [13:0] first5_q;
  logic [5:0]         rate5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second5_i <= '0;
      second5_q <= '0;
      spread5 <= '0;
      rise5 <= '0;
      rising5 <= 1'b0;
      offset_numerator5 <= '0;
      offset_denominator5 <= '0;
      spacing5 <= '0;
      centre5 <= '0;
      peak5 <= '0;
      step5 <= '0;
      first5_i <= '0;
      first5_q <= '0;
      rate5 <= '0;
    end else begin
      second5_i <= total4_i - 14'(first4_i);
      second5_q <= total4_q - 14'(first4_q);
      first5_i <= 14'(first4_i);
      first5_q <= 14'(first4_q);
      spread5 <= 17'({middle4, 1'b0}) - 17'(left4) - 17'(right4);
      rise5 <= (right4 >= left4) ? (right4 - left4) : (left4 - right4);
      rising5 <= (right4 >= left4);
      offset_numerator5 <= {residue4, 2'b00} + 23'(step4[22:8]);
      offset_denominator5 <= step4[22:8];
      spacing5 <= spacing4;
      centre5 <= centre4;
      peak5 <= peak4;
      step5 <= step4;
      rate5 <= rate4;
    end
  end

  // stage 6: parabola divider operands
  logic [22:0] fraction_numerator6;
  logic [15:1] fraction_denominator6;
  logic        fraction_zero6;
  logic        fraction_full6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fraction_numerator6 <= '0;
      fraction_denominator6 <= '0;
      fraction_zero6 <= 1'b0;
      fraction_full6 <= 1'b0;
    end else begin
      fraction_numerator6 <= {3'b000, rise5, 6'd0} + 23'(spread5);
      fraction_denominator6 <= 15'(spread5);
      fraction_zero6 <= (rise5 == '0);
      fraction_full6 <= (spread5 <= 0) || ($signed({4'b0000, rise5}) >= $signed({spread5, 1'b0}));
    end
  end

  // one divider, the offset operands from stage 5 and the parabola's from stage 6
  // Channels enter every second cycle, so stages 5 and 6 never hold valid
  // operands at once. The offset quotient leaves with stage 12 and the
  // parabola quotient with stage 13.
  logic [22:0] divider_numerator;
  logic [15:0] divider_denominator;
  logic [6:0]  quotient;

  assign divider_numerator = valid[5] ? offset_numerator5 : fraction_numerator6;
  // both denominators are even, so bit 0 is not held
  assign divider_denominator = {valid[5] ? offset_denominator5 : fraction_denominator6, 1'b0};

  qsic_corr_divider #(
    .NUMERATOR_BITS   (23),
    .DENOMINATOR_BITS (16),
    .QUOTIENT_BITS    (7)
  ) u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .numerator   (divider_numerator),
    .denominator (divider_denominator),
    .quotient    (quotient)
  );

  // half-word angles and magnitudes, one CORDIC for both halves
  // The first half enters from stage 5 and the second from stage 6, so the
  // first half's result leaves with stage 11 and the second's with stage 12.
  logic signed [13:0] second6_i;
  logic signed [13:0] second6_q;
  logic signed [13:0] vector_x;
  logic signed [13:0] vector_y;
  logic signed [15:0] angle;
  logic [14:0]        magnitude;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second6_i <= '0;
      second6_q <= '0;
    end else begin
      second6_i <= second5_i;
      second6_q <= second5_q;
    end
  end

  assign vector_x = valid[5] ? first5_i : second6_i;
  assign vector_y = valid[5] ? first5_q : second6_q;

  qsic_corr_vector u_vector (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_x      (vector_x),
    .in_y      (vector_y),
    .angle     (angle),
    .magnitude (magnitude)
  );

  // side fields waiting for the CORDIC and the dividers
  logic [2:0]  spacing [PIPE + 1];
  logic [2:0]  centre [PIPE + 1];
  logic [3:0]  peak [PIPE + 1];
  logic [PIPE:0] rising;
  logic [PIPE:0] fraction_zero;
  logic [PIPE:0] fraction_full;
  logic [15:0] scaled_step [PIPE + 1];
  logic [5:0]  rate [PIPE + 1];

  always_comb begin
    spacing[5] = spacing5;
    centre[5] = centre5;
    peak[5] = peak5;
    rising[5] = rising5;
    scaled_step[5] = step5[22:7];
    rate[5] = rate5;
    fraction_zero[6] = fraction_zero6;
    fraction_full[6] = fraction_full6;
  end

  for (genvar s = 5; s < 14; s++) begin : g_side
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        spacing[s + 1] <= '0;
        centre[s + 1] <= '0;
        peak[s + 1] <= '0;
        rising[s + 1] <= 1'b0;
        scaled_step[s + 1] <= '0;
        rate[s + 1] <= '0;
      end else begin
        spacing[s + 1] <= spacing[s];
        centre[s + 1] <= centre[s];
        peak[s + 1] <= peak[s];
        rising[s + 1] <= rising[s];
        scaled_step[s + 1] <= scaled_step[s];
        rate[s + 1] <= rate[s];
      end
    end
  end

  for (genvar s = 6; s < 14; s++) begin : g_flags
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fraction_zero[s + 1] <= 1'b0;
        fraction_full[s + 1] <= 1'b0;
      end else begin
        fraction_zero[s + 1] <= fraction_zero[s];
        fraction_full[s + 1] <= fraction_full[s];
      end
    end
  end

  // stage 12: first half's angle and magnitude
  logic signed [15:0] angle_a12;
  logic [14:0]        magnitude_a12;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      angle_a12 <= '0;
      magnitude_a12 <= '0;
    end else begin
      angle_a12 <= angle;
      magnitude_a12 <= magnitude;
    end
  end

  // stage 13: half step and magnitude sum
  logic signed [15:0] step13;
  logic [15:0]        magnitude_sum13;
  logic [5:0]         index13;
  logic signed [15:0] angle13;
  logic [6:0]         offset13;
  logic signed [15:0] half_step;
  logic [15:0]        step_abs;

  assign half_step = angle - angle_a12;
  assign step_abs = half_step[15] ? 16'(-half_step) : 16'(half_step);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step13 <= '0;
      magnitude_sum13 <= '0;
      index13 <= '0;
      angle13 <= '0;
      offset13 <= '0;
    end else begin
      step13 <= half_step;
      magnitude_sum13 <= 16'(magnitude_a12) + 16'(magnitude);
      index13 <= (step_abs[15:8] > 8'd63) ? 6'd63 : step_abs[13:8];
      angle13 <= angle_a12 - 16'sd8192;
      offset13 <= quotient;
    end
  end

  // stage 14: Doppler partial products, gain product, phase terms
  logic signed [24:0] doppler_low14;
  logic signed [24:0] doppler_high14;
  logic [25:0]        gain_product14;
  logic signed [15:0] phase14;
  logic [6:0]         offset14;
  logic [6:0]         fraction_quotient14;
  logic signed [20:0] step_times_23;

  assign step_times_23 = 21'(step13) * 21'sd23;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      doppler_low14 <= '0;
      doppler_high14 <= '0;
      gain_product14 <= '0;
      phase14 <= '0;
      offset14 <= '0;
      fraction_quotient14 <= '0;
    end else begin
      doppler_low14 <= step13 * $signed({1'b0, scaled_step[13][7:0]});
      doppler_high14 <= step13 * $signed({1'b0, scaled_step[13][15:8]});
      gain_product14 <= magnitude_sum13 * GAIN_CORRECTION[index13];
      phase14 <= angle13 - 16'(step_times_23 >>> 5);
      offset14 <= offset13;
      fraction_quotient14 <= quotient;
    end
  end

  // stage 15: Doppler, gain magnitude, delay fraction
  logic signed [15:0] doppler15;
  logic [13:0]        magnitude15;
  logic signed [15:0] phase15;
  logic signed [9:0]  fraction15;
  logic [6:0]         offset15;
  logic [11:0]        filter_gain15;
  logic signed [33:0] doppler_sum;
  logic signed [20:0] doppler_shifted;
  logic [6:0]         fraction_magnitude;
  logic signed [9:0]  fraction_scaled;

  assign doppler_sum = (34'(doppler_high14) <<< 8) + 34'(doppler_low14) + 34'sd4096;
  assign doppler_shifted = 21'(doppler_sum >>> 13);

  always_comb begin
    if (fraction_zero[14]) begin
      fraction_magnitude = '0;
    end else if (fraction_full[14]) begin
      fraction_magnitude = 7'd64;
    end else begin
      fraction_magnitude = fraction_quotient14;
    end
    fraction_scaled = 10'(fraction_magnitude) << (spacing[14] == 3'd4 ? 2 : (spacing[14] == 3'd2 ? 1 : 0));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      doppler15 <= '0;
      magnitude15 <= '0;
      phase15 <= '0;
      fraction15 <= '0;
      offset15 <= '0;
      filter_gain15 <= '0;
    end else begin
      if (doppler_shifted > 21'sd32767) begin
        doppler15 <= 16'sd32767;
      end else if (doppler_shifted < -21'sd32768) begin
        doppler15 <= -16'sd32768;
      end else begin
        doppler15 <= 16'(doppler_shifted);
      end
      magnitude15 <= 14'((gain_product14 + 26'd2048) >> 12);
      phase15 <= phase14;
      fraction15 <= rising[14] ? fraction_scaled : -fraction_scaled;
      offset15 <= offset14;
      filter_gain15 <= FILTER_GAIN[rate[14]];
    end
  end

  // stage 16: Doppler phase over the window offset, delay, filter gain
  // An odd filter length centres every window half a sample after its
  // hypothesis sample, which the delay and the Doppler phase take back.
  logic signed [19:0] doppler_phase16;
  logic signed [9:0]  delay16;
  logic signed [15:0] phase16;
  logic [15:0]        magnitude16;
  logic signed [15:0] doppler16;
  logic               odd15;
  logic signed [4:0]  window15;
  logic signed [11:0] delay_sum;
  logic [25:0]        filter_product;

  assign odd15 = rate[15][1];
  assign window15 = 5'($signed({1'b0, peak[15], odd15}) - 6'sd8);
  assign delay_sum = (12'($signed({1'b0, centre[15]})) - 12'sd4) * 12'sd64 + 12'(fraction15)
                     + 12'($signed({1'b0, offset15})) + (odd15 ? 12'sd32 : 12'sd0);
  assign filter_product = magnitude15 * filter_gain15 + 26'd512;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      doppler_phase16 <= '0;
      delay16 <= '0;
      phase16 <= '0;
      magnitude16 <= '0;
      doppler16 <= '0;
    end else begin
      doppler_phase16 <= doppler15 * window15;
      if (delay_sum > 12'sd256) begin
        delay16 <= 10'sd256;
      end else if (delay_sum < -12'sd256) begin
        delay16 <= -10'sd256;
      end else begin
        delay16 <= 10'(delay_sum);
      end
      phase16 <= phase15;
      magnitude16 <= filter_product[25:10];
      doppler16 <= doppler15;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak[15] <= '0;
      centre[15] <= '0;
      rate[15] <= '0;
    end else begin
      peak[15] <= peak[14];
      centre[15] <= centre[14];
      rate[15] <= rate[14];
    end
  end

  // stage 17: carrier phase at the start index, magnitude limited to 14 bits
  logic signed [15:0] phase17;
  logic [13:0]        magnitude17;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase17 <= '0;
      magnitude17 <= '0;
    end else begin
      phase17 <= phase16 - 16'(doppler_phase16 >>> 9);
      magnitude17 <= (magnitude16 > 16'd16383) ? 14'd16383 : magnitude16[13:0];
    end
  end

  // stages 18 to 23: complex gain
  logic signed [15:0] gain_x;
  logic signed [15:0] gain_y;

  qsic_corr_rotate u_rotate (
    .clk       (clk),
    .rst_n     (rst_n),
    .magnitude (magnitude17),
    .angle     (phase17),
    .out_x     (gain_x),
    .out_y     (gain_y)
  );

  // Doppler and delay wait for the rotation
  logic signed [15:0] doppler_wait [PIPE + 1];
  logic signed [9:0]  delay_wait [PIPE + 1];

  always_comb begin
    doppler_wait[16] = doppler16;
    delay_wait[16] = delay16;
  end

  for (genvar s = 16; s < 23; s++) begin : g_wait
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        doppler_wait[s + 1] <= '0;
        delay_wait[s + 1] <= '0;
      end else begin
        doppler_wait[s + 1] <= doppler_wait[s];
        delay_wait[s + 1] <= delay_wait[s];
      end
    end
  end

  // result
  logic signed [16:0] rounded_x;
  logic signed [16:0] rounded_y;
  logic signed [11:0] gain_i;
  logic signed [11:0] gain_q;
  logic [62:0]        result;

  assign rounded_x = (17'(gain_x) + 17'sd2) >>> 2;
  assign rounded_y = (17'(gain_y) + 17'sd2) >>> 2;

  always_comb begin
    if (rounded_x > 17'sd2047) begin
      gain_i = 12'sd2047;
    end else if (rounded_x < -17'sd2048) begin
      gain_i = -12'sd2048;
    end else begin
      gain_i = 12'(rounded_x);
    end
    if (rounded_y > 17'sd2047) begin
      gain_q = 12'sd2047;
    end else if (rounded_y < -17'sd2048) begin
      gain_q = -12'sd2048;
    end else begin
      gain_q = 12'(rounded_y);
    end
  end

  assign result = {1'b1, delay_wait[23], 12'd0, doppler_wait[23], gain_q, gain_i};

  // exit: queue the result unless the channel was cancelled meanwhile
  logic exit_valid;

  assign exit_valid = valid[23];
  assign drop = exit_valid && chan_dropped[lane[23]];
  assign push = exit_valid && !chan_dropped[lane[23]];

  always_comb begin
    release_channel = '0;
    if (exit_valid) begin
      release_channel[lane[23]] = 1'b1;
    end
  end

  // result FIFO
  logic [FIFO_DEPTH-1:0][62:0]             fifo_data;
  logic [FIFO_DEPTH-1:0][LANE_ID_BITS-1:0] fifo_lane;
  logic [FIFO_DEPTH-1:0][3:0]              fifo_tag;
  logic [1:0]           write_pointer;
  logic [1:0]           read_pointer;
  logic [2:0]           fifo_count;

  assign res_valid = (fifo_count != '0) && !hold;
  assign pop = res_valid && res_ready;
  assign res_data = fifo_data[read_pointer];
  assign res_lane = LANE_BITS'(fifo_lane[read_pointer]);
  assign res_tag = fifo_tag[read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
      for (int e = 0; e < FIFO_DEPTH; e++) begin
        fifo_data[e] <= '0;
        fifo_lane[e] <= '0;
        fifo_tag[e] <= '0;
      end
    end else begin
      if (push) begin
        fifo_data[write_pointer] <= result;
        fifo_lane[write_pointer] <= lane[23];
        fifo_tag[write_pointer] <= tag[23];
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      fifo_count <= fifo_count + 3'(push) - 3'(pop);
    end
  end

endmodule
