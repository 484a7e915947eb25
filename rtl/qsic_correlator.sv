// Correlator: acquisition of delay, Doppler and complex gain from each burst's
// unique word. One channel a lane mixes down, filters and correlates the
// 8-bit composite copy while the burst's first 32 symbols pass, and the
// shared estimator turns the channel's sums into a tracked-state word. An arm
// is taken only for an idle channel and a start index that has not yet
// passed. The arm's step also gives the rate code that sets the filter.
module qsic_correlator
  import qsic_pkg::*;
  import qsic_corr_tables_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  hold,

  input  logic [7:0]            cmp_i8,
  input  logic [7:0]            cmp_q8,
  input  logic [19:0]           cmp_index,

  input  logic                  arm_valid,
  input  logic [2:0]            arm_lane,
  input  logic [3:0]            arm_tag,
  input  logic [19:0]           arm_start,
  input  logic [22:0]           arm_step,
  input  logic [19:0]           arm_freq,

  output logic [NUM_LANES-1:0]  chan_busy,
  input  logic [NUM_LANES-1:0]  chan_cancel,

  output logic                  res_valid,
  output logic [2:0]            res_lane,
  output logic [3:0]            res_tag,
  output logic [62:0]           res_data,
  input  logic                  res_ready
);

  // composite copy
  logic signed [7:0] sample_i;
  logic signed [7:0] sample_q;
  logic [19:0]       sample_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_i <= '0;
      sample_q <= '0;
      sample_index <= '0;
    end else begin
      sample_i <= cmp_i8;
      sample_q <= cmp_q8;
      sample_index <= cmp_index;
    end
  end

  // arm decode
  logic [19:0]          lead;
  logic                 arm_accept;
  logic [NUM_LANES-1:0] arm;

  assign lead = arm_start - cmp_index;
  assign arm_accept = arm_valid && !hold && !lead[19];

  always_comb begin
    arm = '0;
    if (arm_accept) begin
      arm[arm_lane] = 1'b1;
    end
  end

  // rate code of the arm, floor(2 * samples per symbol + 1/2)
  // The thresholds fall with the code, so the last one passed gives the code.
  logic [5:0] arm_rate;

  always_comb begin
    arm_rate = 6'd8;
    for (int n = 0; n < 40; n++) begin
      if (arm_step <= RATE_THRESHOLD[n]) begin
        arm_rate = 6'(n + 9);
      end
    end
  end

  // channels
  logic [NUM_LANES-1:0]            chan_done;
  logic [NUM_LANES-1:0]            chan_dropped;
  logic [NUM_LANES-1:0]            grant;
  logic [NUM_LANES-1:0]            release_channel;
  logic [NUM_LANES-1:0][8:0][13:0] total_i;
  logic [NUM_LANES-1:0][8:0][13:0] total_q;
  logic [NUM_LANES-1:0][8:0][12:0] first_i;
  logic [NUM_LANES-1:0][8:0][12:0] first_q;
  logic [NUM_LANES-1:0][22:0]      chan_step;
  logic [NUM_LANES-1:0][19:0]      chan_residue;
  logic [NUM_LANES-1:0][5:0]       chan_rate;
  logic [NUM_LANES-1:0][3:0]       chan_tag;

  for (genvar c = 0; c < NUM_LANES; c++) begin : g_channel
    qsic_corr_channel u_channel (
      .clk             (clk),
      .rst_n           (rst_n),
      .sample_i        (sample_i),
      .sample_q        (sample_q),
      .sample_index    (sample_index),
      .arm             (arm[c]),
      .arm_start       (arm_start),
      .arm_step        (arm_step),
      .arm_freq        (arm_freq),
      .arm_rate        (arm_rate),
      .arm_tag         (arm_tag),
      .cancel          (chan_cancel[c]),
      .grant           (grant[c]),
      .release_channel (release_channel[c]),
      .busy            (chan_busy[c]),
      .done            (chan_done[c]),
      .dropped         (chan_dropped[c]),
      .total_i         (total_i[c]),
      .total_q         (total_q[c]),
      .first_i         (first_i[c]),
      .first_q         (first_q[c]),
      .step            (chan_step[c]),
      .residue_sum     (chan_residue[c]),
      .rate            (chan_rate[c]),
      .tag             (chan_tag[c])
    );
  end

  // shared estimator
  qsic_corr_estimator u_estimator (
    .clk             (clk),
    .rst_n           (rst_n),
    .hold            (hold),
    .chan_done       (chan_done),
    .chan_dropped    (chan_dropped),
    .total_i         (total_i),
    .total_q         (total_q),
    .first_i         (first_i),
    .first_q         (first_q),
    .chan_step       (chan_step),
    .chan_residue    (chan_residue),
    .chan_rate       (chan_rate),
    .chan_tag        (chan_tag),
    .grant           (grant),
    .release_channel (release_channel),
    .res_valid       (res_valid),
    .res_lane        (res_lane),
    .res_tag         (res_tag),
    .res_data        (res_data),
    .res_ready       (res_ready)
  );

endmodule
