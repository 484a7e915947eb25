// Timing accumulator, play window and symbol window of a lane.
// The 24-bit timing accumulator adds the step every sample, and each carry
// shifts the next symbol into an eight-symbol window, whose oldest entry is
// symbol m - 3 of the current position m. A second accumulator without the
// delay counts the play window of (N + 8) symbol periods. Symbol words are read
// from the active bank one at a time, as the last symbol of a word enters.
module qsic_symbol_fetch (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               hold,

  input  logic               burst_start,
  input  logic [11:0]        pending_length,
  input  logic [22:0]        pending_step,
  input  logic               pending_modulation,
  input  logic               pending_bank,
  input  logic signed [27:0] timing_start,
  input  logic [29:0]        first_word,

  output logic               fetch_request,
  output logic [7:0]         fetch_address,
  output logic               active_bank,
  input  logic               fetch_grant,
  input  logic [31:0]        rdata0,
  input  logic [31:0]        rdata1,

  output logic               playing,
  output logic               first,
  output logic               last,
  output logic [5:0]         phase,
  output logic [31:0]        window
);

  // With a step of 699,051 to 4,194,304 and any 10-bit delay, T(0) >> 24 lies
  // between -6 and -2, so the start symbol is at most 3 and taps 0 to 4 of
  // the start window never hold a symbol of the first word. They load 0.
  // Tap 5 holds one only for a delay of -512 to -510 at a step of 4,177,920
  // or more. The correlator never gives such a delay, but a context from the
  // group's pins can, so tap 5 stays.
  localparam int FIRST_TAP = 5;

  logic [22:0]        step;
  logic [11:0]        length;
  logic [11:0]        end_count;
  logic               qpsk;

  logic [23:0]        timing_fraction;
  logic signed [12:0] symbol_next;
  logic [3:0]         slot;
  logic [29:0]        word;
  logic [23:0]        window_fraction;
  logic [11:0]        window_count;

  logic               fetch_issued_1;
  logic               fetch_issued_2;

  logic               timing_carry;
  logic [23:0]        timing_sum;
  logic               window_carry;
  logic [23:0]        window_sum;
  logic [11:0]        window_count_next;
  logic               symbol_in_range;
  logic [47:0]        word_padded;
  logic [2:0]         symbol_index;
  logic [3:0]         entering;
  logic               word_done;
  logic signed [3:0]  start_position;
  logic signed [12:0] start_symbol;
  logic signed [12:0] start_index [FIRST_TAP:7];
  logic [2:0]         start_value [FIRST_TAP:7];
  logic [31:0]        start_window;
  logic [7:0]         word_address;

  // accumulators
  assign {timing_carry, timing_sum} = {1'b0, timing_fraction} + {2'b0, step};
  assign {window_carry, window_sum} = {1'b0, window_fraction} + {2'b0, step};
  assign window_count_next = window_count + 12'(window_carry);
  assign last = playing & (window_count_next == end_count);

  // next symbol into the window
  assign symbol_in_range = ~symbol_next[12] & (symbol_next[11:0] < length);
  assign word_padded = {18'd0, word};
  assign symbol_index = word_padded[3 * slot +: 3] | {2'b00, qpsk};
  assign entering = symbol_in_range ? {1'b1, symbol_index} : 4'b0000;
  assign word_done = ~symbol_next[12] & (slot == 4'd9);

  // window at the start, symbols k0 - 8 to k0 - 1 from word 0
  assign start_position = timing_start[27:24];
  assign start_symbol = 13'(start_position) + 13'sd5;

  always_comb begin
    start_window = '0;
    for (int tap = FIRST_TAP; tap < 8; tap++) begin
      start_index[tap] = start_symbol - 13'sd8 + 13'(tap);
      start_value[tap] = first_word[3 * start_index[tap][1:0] +: 3] | {2'b00, ~pending_modulation};
      if (!start_index[tap][12] && start_index[tap] < 13'sd3 && start_index[tap][11:0] < pending_length) begin
        start_window[4 * tap +: 4] = {1'b1, start_value[tap]};
      end else begin
        start_window[4 * tap +: 4] = 4'b0000;
      end
    end
  end

  assign phase = timing_fraction[23:18];
  assign fetch_address = word_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      length <= '0;
      end_count <= '0;
      qpsk <= 1'b0;
      active_bank <= 1'b0;
      playing <= 1'b0;
      first <= 1'b0;
      timing_fraction <= '0;
      symbol_next <= '0;
      slot <= '0;
      word_address <= '0;
      word <= '0;
      window <= '0;
      window_fraction <= '0;
      window_count <= '0;
      fetch_request <= 1'b0;
    end else if (hold) begin
      playing <= 1'b0;
      first <= 1'b0;
      fetch_request <= 1'b0;
    end else if (burst_start) begin
      step <= pending_step;
      length <= pending_length;
      end_count <= pending_length + 12'd8;
      qpsk <= ~pending_modulation;
      active_bank <= pending_bank;
      playing <= 1'b1;
      first <= 1'b1;
      timing_fraction <= timing_start[23:0];
      symbol_next <= start_symbol;
      slot <= start_symbol[12] ? 4'd0 : start_symbol[3:0];
      word_address <= '0;
      word <= first_word;
      window <= start_window;
      window_fraction <= '0;
      window_count <= '0;
      fetch_request <= 1'b0;
    end else begin
      first <= 1'b0;
      fetch_request <= 1'b0;
      if (playing) begin
        timing_fraction <= timing_sum;
        window_fraction <= window_sum;
        window_count <= window_count_next;
        if (last) begin
          playing <= 1'b0;
        end
        if (timing_carry) begin
          window <= {entering, window[31:4]};
          symbol_next <= symbol_next + 13'sd1;
          if (!symbol_next[12]) begin
            slot <= word_done ? 4'd0 : slot + 4'd1;
          end
          if (word_done) begin
            word_address <= word_address + 8'd1;
            fetch_request <= (symbol_next[11:0] + 12'd1) < length;
          end
        end
      end
      if (fetch_issued_2) begin
        word <= active_bank ? rdata1[29:0] : rdata0[29:0];
      end
    end
  end

  // the read data is registered in the macro wrapper, so a word lands two cycles after its read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_issued_1 <= 1'b0;
      fetch_issued_2 <= 1'b0;
    end else begin
      fetch_issued_1 <= fetch_grant;
      fetch_issued_2 <= fetch_issued_1;
    end
  end

endmodule
