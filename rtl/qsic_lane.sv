// One lane of the canceller: symbol bank pair, symbol fetch, timing NCO,
// polyphase interpolator, carrier NCO, complex gain and LMS.
// A start hands the pending context to the front end, which plays sample j of
// the burst in cycle start + 1 + j and has it at the sample outputs
// LANE_INTERNAL cycles after the start. The residual of each sample comes back
// eight cycles after it left, moves the gain, and the burst's last update is
// saved with the final carrier phase. The datapath registers run on a gated
// clock that stops once a burst has drained.
module qsic_lane
  import qsic_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               hold,
  input  logic               scan_en,
  input  logic               test_mode,

  input  logic               ctx_valid,
  input  logic [127:0]       ctx_data,
  input  logic               start,

  input  logic               sym_wr_valid,
  input  logic               sym_wr_bank,
  input  logic [7:0]         sym_wr_addr,
  input  logic [31:0]        sym_wr_data,

  input  logic signed [11:0] fb_i,
  input  logic signed [11:0] fb_q,
  output logic signed [13:0] sample_i,
  output logic signed [13:0] sample_q,

  output logic               save_valid,
  output logic [63:0]        save_data,
  input  logic               save_ack,

  input  logic               bist_en,
  input  logic               bist_men,
  input  logic               bist_wen,
  input  logic               bist_ren,
  input  logic [7:0]         bist_addr,
  input  logic [31:0]        bist_din,
  output logic [31:0]        bist_rdata0,
  output logic [31:0]        bist_rdata1
);

  // cycles from the last sample at the front end until the gated clock stops
  localparam logic [4:0] DRAIN_CYCLES = 5'd31;

  logic               datapath_clk;
  logic               datapath_enable;
  logic [4:0]         drain_count;

  logic               prefetch_request;
  logic               prefetch_bank;
  logic               prefetch_grant;
  logic               burst_start;
  logic signed [19:0] pending_freq;
  logic [11:0]        pending_length;
  logic [22:0]        pending_step;
  logic               pending_modulation;
  logic signed [15:0] pending_doppler;
  logic [11:0]        pending_phase;
  logic               pending_bank;
  logic signed [27:0] timing_start;
  logic [29:0]        first_word;
  logic signed [11:0] active_gain_i;
  logic signed [11:0] active_gain_q;
  logic [3:0]         active_mu;
  logic signed [15:0] active_doppler;
  logic signed [9:0]  active_delay;

  logic               fetch_request;
  logic [7:0]         fetch_address;
  logic               active_bank;
  logic               fetch_grant;
  logic               playing;
  logic               first;
  logic               last;
  logic [5:0]         phase;
  logic [31:0]        window;

  logic [11:0]        final_phase;
  logic signed [10:0] cosine;
  logic signed [11:0] sine_minus_cosine;
  logic signed [11:0] cosine_plus_sine;

  logic               interp_first;
  logic               interp_last;
  logic signed [10:0] interp_i;
  logic signed [10:0] interp_q;
  logic signed [11:0] interp_sum;

  logic               rotate_first_product;
  logic               reference_first;
  logic               reference_last;
  logic signed [10:0] reference_i;
  logic signed [10:0] reference_q;
  logic signed [11:0] reference_sum;

  logic signed [11:0] gain_i;
  logic signed [12:0] gain_difference;
  logic signed [12:0] gain_sum;
  logic               first_update;
  logic               last_update;
  logic signed [11:0] final_gain_i;
  logic signed [11:0] final_gain_q;

  logic [1:0]         bank_write;
  logic [1:0]         bank_fetch;
  logic [1:0]         bank_prefetch;
  logic [1:0]         bank_read;
  logic [7:0]         bank_address [2];
  logic [31:0]        rdata [2];

  logic signed [15:0] save_doppler;
  logic signed [9:0]  save_delay;

  // symbol banks
  // Writes take the port first. The router writes only the bank that is not
  // playing, so a read never loses to a write in normal operation.
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_write[bank] = ~hold & sym_wr_valid & (sym_wr_bank == 1'(bank));
      bank_fetch[bank] = ~hold & fetch_request & (active_bank == 1'(bank)) & ~bank_write[bank];
      bank_prefetch[bank] = ~hold & prefetch_request & (prefetch_bank == 1'(bank)) & ~bank_write[bank] & ~bank_fetch[bank];
      bank_read[bank] = bank_fetch[bank] | bank_prefetch[bank];
      if (bank_write[bank]) begin
        bank_address[bank] = sym_wr_addr;
      end else if (bank_fetch[bank]) begin
        bank_address[bank] = fetch_address;
      end else begin
        bank_address[bank] = 8'd0;
      end
    end
  end

  assign fetch_grant = |bank_fetch;
  assign prefetch_grant = |bank_prefetch;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    qsic_sram_256x32 u_sram (
      .clk       (clk),
      .men       (bank_write[bank] | bank_read[bank]),
      .wen       (bank_write[bank]),
      .ren       (bank_read[bank]),
      .addr      (bank_address[bank]),
      .din       (sym_wr_data),
      .bm        ({32{1'b1}}),
      .rdata     (rdata[bank]),
      .bist_en   (bist_en),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din)
    );
  end

  assign bist_rdata0 = rdata[0];
  assign bist_rdata1 = rdata[1];

  // datapath clock, on from the start until the last burst has drained
  // The gate is open during reset, so that the gated registers take their
  // reset from any power-up state. A reset that is already low when the
  // simulation starts gives them no edge otherwise.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count <= '0;
      datapath_enable <= 1'b1;
    end else begin
      if (burst_start || playing) begin
        drain_count <= DRAIN_CYCLES;
      end else if (drain_count != 5'd0) begin
        drain_count <= drain_count - 5'd1;
      end
      datapath_enable <= burst_start | playing | (drain_count != 5'd0);
    end
  end

  qsic_clk_gate u_clock_gate (
    .clk       (clk),
    .enable    (datapath_enable),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gclk      (datapath_clk)
  );

  qsic_lane_context u_context (
    .clk                (clk),
    .rst_n              (rst_n),
    .hold               (hold),
    .ctx_valid          (ctx_valid),
    .ctx_data           (ctx_data),
    .start              (start),
    .prefetch_request   (prefetch_request),
    .prefetch_bank      (prefetch_bank),
    .prefetch_grant     (prefetch_grant),
    .rdata0             (rdata[0]),
    .rdata1             (rdata[1]),
    .burst_start        (burst_start),
    .pending_freq       (pending_freq),
    .pending_length     (pending_length),
    .pending_step       (pending_step),
    .pending_modulation (pending_modulation),
    .pending_doppler    (pending_doppler),
    .pending_phase      (pending_phase),
    .pending_bank       (pending_bank),
    .timing_start       (timing_start),
    .first_word         (first_word),
    .active_gain_i      (active_gain_i),
    .active_gain_q      (active_gain_q),
    .active_mu          (active_mu),
    .active_doppler     (active_doppler),
    .active_delay       (active_delay)
  );

  qsic_symbol_fetch u_symbol_fetch (
    .clk                (clk),
    .rst_n              (rst_n),
    .hold               (hold),
    .burst_start        (burst_start),
    .pending_length     (pending_length),
    .pending_step       (pending_step),
    .pending_modulation (pending_modulation),
    .pending_bank       (pending_bank),
    .timing_start       (timing_start),
    .first_word         (first_word),
    .fetch_request      (fetch_request),
    .fetch_address      (fetch_address),
    .active_bank        (active_bank),
    .fetch_grant        (fetch_grant),
    .rdata0             (rdata[0]),
    .rdata1             (rdata[1]),
    .playing            (playing),
    .first              (first),
    .last               (last),
    .phase              (phase),
    .window             (window)
  );

  qsic_carrier_nco u_carrier_nco (
    .clk             (clk),
    .datapath_clk    (datapath_clk),
    .rst_n           (rst_n),
    .burst_start     (burst_start),
    .pending_freq    (pending_freq),
    .pending_doppler (pending_doppler),
    .pending_phase   (pending_phase),
    .playing         (playing),
    .last            (last),
    .final_phase     (final_phase),
    .cosine            (cosine),
    .sine_minus_cosine (sine_minus_cosine),
    .cosine_plus_sine  (cosine_plus_sine)
  );

  qsic_rrc_interp u_interp (
    .datapath_clk (datapath_clk),
    .rst_n        (rst_n),
    .playing      (playing),
    .first        (first),
    .last         (last),
    .phase        (phase),
    .window       (window),
    .first_out    (interp_first),
    .last_out     (interp_last),
    .sample_i     (interp_i),
    .sample_q     (interp_q),
    .sample_sum   (interp_sum)
  );

  qsic_carrier_rotate u_rotate (
    .datapath_clk  (datapath_clk),
    .rst_n         (rst_n),
    .first         (interp_first),
    .last          (interp_last),
    .sample_i      (interp_i),
    .sample_q          (interp_q),
    .sample_sum        (interp_sum),
    .cosine            (cosine),
    .sine_minus_cosine (sine_minus_cosine),
    .cosine_plus_sine  (cosine_plus_sine),
    .first_product (rotate_first_product),
    .first_out     (reference_first),
    .last_out      (reference_last),
    .reference_i   (reference_i),
    .reference_q   (reference_q),
    .reference_sum (reference_sum)
  );

  qsic_complex_gain u_gain (
    .datapath_clk (datapath_clk),
    .rst_n        (rst_n),
    .reference_i  (reference_i),
    .reference_q     (reference_q),
    .reference_sum   (reference_sum),
    .gain_i          (gain_i),
    .gain_difference (gain_difference),
    .gain_sum        (gain_sum),
    .sample_i     (sample_i),
    .sample_q     (sample_q)
  );

  qsic_lms u_lms (
    .clk            (clk),
    .datapath_clk   (datapath_clk),
    .rst_n          (rst_n),
    .first_product  (rotate_first_product),
    .first          (reference_first),
    .last           (reference_last),
    .reference_i    (reference_i),
    .reference_q    (reference_q),
    .fb_i           (fb_i),
    .fb_q           (fb_q),
    .context_gain_i (active_gain_i),
    .context_gain_q (active_gain_q),
    .context_mu     (active_mu),
    .gain_i          (gain_i),
    .gain_difference (gain_difference),
    .gain_sum        (gain_sum),
    .first_update   (first_update),
    .last_update    (last_update),
    .final_gain_i   (final_gain_i),
    .final_gain_q   (final_gain_q)
  );

  // save of the tracked state, held until the group takes it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      save_doppler <= '0;
      save_delay <= '0;
      save_valid <= 1'b0;
      save_data <= '0;
    end else begin
      if (first_update) begin
        save_doppler <= active_doppler;
        save_delay <= active_delay;
      end
      if (last_update) begin
        save_data[TRK_GAIN_I_LSB +: TRK_GAIN_BITS] <= final_gain_i;
        save_data[TRK_GAIN_Q_LSB +: TRK_GAIN_BITS] <= final_gain_q;
        save_data[TRK_DOPPLER_LSB +: TRK_DOPPLER_BITS] <= save_doppler;
        save_data[TRK_PHASE_LSB +: TRK_PHASE_BITS] <= final_phase;
        save_data[TRK_DELAY_LSB +: TRK_DELAY_BITS] <= save_delay;
        save_data[TRK_VALID_BIT] <= 1'b1;
        save_data[63] <= 1'b0;
      end
      if (hold) begin
        save_valid <= 1'b0;
      end else if (last_update) begin
        save_valid <= 1'b1;
      end else if (save_ack) begin
        save_valid <= 1'b0;
      end
    end
  end

endmodule
