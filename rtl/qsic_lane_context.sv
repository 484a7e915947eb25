// Pending and active burst context of a lane.
// A context load fills the pending copy, reads word 0 of the burst's bank and
// works out the timing accumulator's start from the delay and the step over the
// next three cycles. A start then hands the pending copy to the lane, and the
// fields that the back end needs until the save stay here as the active copy.
module qsic_lane_context
  import qsic_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               hold,

  input  logic               ctx_valid,
  input  logic [127:0]       ctx_data,
  input  logic               start,

  output logic               prefetch_request,
  output logic               prefetch_bank,
  input  logic               prefetch_grant,
  input  logic [31:0]        rdata0,
  input  logic [31:0]        rdata1,

  output logic               burst_start,
  output logic signed [19:0] pending_freq,
  output logic [11:0]        pending_length,
  output logic [22:0]        pending_step,
  output logic               pending_modulation,
  output logic signed [15:0] pending_doppler,
  output logic [11:0]        pending_phase,
  output logic               pending_bank,
  output logic signed [27:0] timing_start,
  output logic [29:0]        first_word,

  output logic signed [11:0] active_gain_i,
  output logic signed [11:0] active_gain_q,
  output logic [3:0]         active_mu,
  output logic signed [15:0] active_doppler,
  output logic signed [9:0]  active_delay
);

  logic               pending_valid;
  logic [3:0]         pending_mu;
  logic signed [11:0] pending_gain_i;
  logic signed [11:0] pending_gain_q;
  logic signed [9:0]  pending_delay;

  logic               prefetch_retry;
  logic               prefetch_issued_1;
  logic               prefetch_issued_2;
  logic               prefetch_bank_1;
  logic               prefetch_bank_2;

  localparam logic signed [34:0] TIMING_BASE = 35'sd131072 - 35'sd67108864;

  logic [1:0]         timing_round;
  logic signed [3:0]  delay_chunk;
  logic signed [27:0] chunk_product;
  logic signed [34:0] timing_next;
  logic signed [34:0] timing_acc;

  assign burst_start = start & pending_valid & ~hold;

  // pending copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_freq <= '0;
      pending_length <= '0;
      pending_step <= '0;
      pending_mu <= '0;
      pending_modulation <= 1'b0;
      pending_gain_i <= '0;
      pending_gain_q <= '0;
      pending_doppler <= '0;
      pending_phase <= '0;
      pending_delay <= '0;
      pending_bank <= 1'b0;
    end else begin
      if (ctx_valid) begin
        pending_freq <= ctx_data[PLAN_FREQ_LSB +: PLAN_FREQ_BITS];
        pending_length <= ctx_data[PLAN_LENGTH_LSB +: PLAN_LENGTH_BITS];
        pending_step <= ctx_data[PLAN_STEP_LSB +: PLAN_STEP_BITS];
        pending_mu <= ctx_data[PLAN_MU_LSB +: PLAN_MU_BITS];
        pending_modulation <= ctx_data[PLAN_MOD_BIT];
        pending_gain_i <= ctx_data[64 + TRK_GAIN_I_LSB +: TRK_GAIN_BITS];
        pending_gain_q <= ctx_data[64 + TRK_GAIN_Q_LSB +: TRK_GAIN_BITS];
        pending_doppler <= ctx_data[64 + TRK_DOPPLER_LSB +: TRK_DOPPLER_BITS];
        pending_phase <= ctx_data[64 + TRK_PHASE_LSB +: TRK_PHASE_BITS];
        pending_delay <= ctx_data[64 + TRK_DELAY_LSB +: TRK_DELAY_BITS];
        pending_bank <= ctx_data[CTX_BANK_BIT];
      end
      if (hold || burst_start) begin
        pending_valid <= 1'b0;
      end else if (ctx_valid) begin
        pending_valid <= 1'b1;
      end
    end
  end

  // word 0 of the pending bank
  // The first read goes out in the load cycle itself, from the bus, so that the
  // word is in place before the earliest start four cycles later.
  assign prefetch_request = ctx_valid | prefetch_retry;
  assign prefetch_bank = ctx_valid ? ctx_data[CTX_BANK_BIT] : pending_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_retry <= 1'b0;
      prefetch_issued_1 <= 1'b0;
      prefetch_issued_2 <= 1'b0;
      prefetch_bank_1 <= 1'b0;
      prefetch_bank_2 <= 1'b0;
      first_word <= '0;
    end else begin
      prefetch_retry <= prefetch_request & ~prefetch_grant & ~hold;
      prefetch_issued_1 <= prefetch_grant;
      prefetch_issued_2 <= prefetch_issued_1;
      prefetch_bank_1 <= prefetch_bank;
      prefetch_bank_2 <= prefetch_bank_1;
      if (prefetch_issued_2) begin
        first_word <= prefetch_bank_2 ? rdata1[29:0] : rdata0[29:0];
      end
    end
  end

  // timing start, (64 * (2^17 - 2^26) - delay * step) / 64 rounded down
  // The product is built over the three cycles after the load, four delay bits
  // and then two groups of three, most significant first. The first group comes
  // straight from the bus, so that every group starts from a register.
  assign chunk_product = signed'({1'b0, pending_step}) * delay_chunk;
  assign timing_next = ((timing_round == 2'd1) ? TIMING_BASE : (timing_acc <<< 3)) - 35'(chunk_product);
  assign timing_start = 28'(timing_acc >>> 6);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_round <= '0;
      timing_acc <= '0;
      delay_chunk <= '0;
    end else begin
      if (ctx_valid) begin
        timing_round <= 2'd1;
      end else if (timing_round != 2'd0) begin
        timing_round <= timing_round + 2'd1;
      end
      if (timing_round != 2'd0) begin
        timing_acc <= timing_next;
      end
      if (ctx_valid) begin
        delay_chunk <= ctx_data[64 + TRK_DELAY_LSB + 6 +: 4];
      end else if (timing_round == 2'd1) begin
        delay_chunk <= {1'b0, pending_delay[5:3]};
      end else begin
        delay_chunk <= {1'b0, pending_delay[2:0]};
      end
    end
  end

  // active copy for the back end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_gain_i <= '0;
      active_gain_q <= '0;
      active_mu <= '0;
      active_doppler <= '0;
      active_delay <= '0;
    end else if (burst_start) begin
      active_gain_i <= pending_gain_i;
      active_gain_q <= pending_gain_q;
      active_mu <= pending_mu;
      active_doppler <= pending_doppler;
      active_delay <= pending_delay;
    end
  end

endmodule
