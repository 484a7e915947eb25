// Symbol router: from the shared stream into the lanes' symbol banks
//
// A word is matched to the in-flight record of its slot whose symbol window
// holds the word's index, and it is written to that record's lane and bank
// at the row of its word count. The router keeps each record's count and
// reports a burst complete when the word with sym_last comes exactly at the
// word count ceil(N / 10), or failed when it comes early or not at all. Words
// that fit no record are counted and dropped, and the stream never stalls.
// Each group has its own copy of the write bus, loaded only when that group
// is written, so each copy can sit at its group's pins.
module qsic_sym_router
  import qsic_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        core_hold,

  // symbol stream
  input  logic                        sym_valid,
  output logic                        sym_ready,
  input  logic [7:0]                  sym_slot,
  input  logic                        sym_last,
  input  logic [31:0]                 sym_data,

  // in-flight records
  input  logic [2*NUM_LANES-1:0]      rec_valid,
  input  logic [7:0]                  rec_slot [2*NUM_LANES],
  input  logic [10:0]                 rec_age [2*NUM_LANES],
  input  logic [PLAN_LENGTH_BITS-1:0] rec_length [2*NUM_LANES],
  output logic [2*NUM_LANES-1:0]      sym_done,
  output logic [2*NUM_LANES-1:0]      sym_failed,

  // symbol bank writes
  output logic [1:0]                       sym_wr_valid,
  output logic [1:0][GROUP_LANE_BITS-1:0]  sym_wr_lane,
  output logic [1:0]                       sym_wr_bank,
  output logic [1:0][7:0]                  sym_wr_addr,
  output logic [1:0][31:0]                 sym_wr_data,

  output logic                        event_symbol
);

  localparam int RECORDS = 2 * NUM_LANES;
  localparam int REC_BITS = LANE_BITS + 1;

  // The record ages are taken one cycle after the word, so the window of
  // indices S + 32 to S + 960 is ages 33 to 961 here.
  localparam logic signed [10:0] WINDOW_FIRST = 11'(SYMBOL_WINDOW_START + 1);
  localparam logic signed [10:0] WINDOW_LAST = 11'(SYMBOL_WINDOW_END + 1);

  // core reset and hold are both register outputs
  assign sym_ready = rst_n && !core_hold;

  // port stage
  logic        word_valid;
  logic [7:0]  word_slot;
  logic        word_last;
  logic [31:0] word_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_slot <= '0;
      word_last <= 1'b0;
      word_data <= '0;
    end else begin
      word_valid <= sym_valid && !core_hold;
      word_slot <= sym_slot;
      word_last <= sym_last;
      word_data <= sym_data;
    end
  end

  // match stage
  logic [RECORDS-1:0] match;
  logic [RECORDS-1:0] lowest_match;
  logic               match_valid;
  logic [RECORDS-1:0] match_sel;
  logic               match_last;
  logic [31:0]        match_data;

  for (genvar r = 0; r < RECORDS; r++) begin : g_match
    logic signed [10:0] age;

    assign age = rec_age[r];
    assign match[r] = rec_valid[r] && rec_slot[r] == word_slot && age >= WINDOW_FIRST && age <= WINDOW_LAST;
  end

  // Two bursts of one slot on different lanes can have open windows at the
  // same time. The lower record then takes the word.
  assign lowest_match = match & (~match + RECORDS'(1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
      match_sel <= '0;
      match_last <= 1'b0;
      match_data <= '0;
    end else begin
      match_valid <= word_valid && !core_hold;
      match_sel <= lowest_match;
      match_last <= word_last;
      match_data <= word_data;
    end
  end

  // count stage
  // Each record keeps its row and 10 times the next word number, so the last
  // word is found by one compare with the burst length.
  logic [8:0]          count [RECORDS];
  logic [PLAN_LENGTH_BITS:0] covered [RECORDS];
  logic [REC_BITS-1:0] target;
  logic                found;
  logic                target_live;
  logic [8:0]          target_count;
  logic [PLAN_LENGTH_BITS:0] target_covered;
  logic                last_expected;
  logic                write;

  always_comb begin
    target = '0;
    for (int r = 0; r < RECORDS; r++) begin
      if (match_sel[r]) begin
        target = REC_BITS'(r);
      end
    end
  end

  assign found = match_valid && match_sel != '0 && !core_hold;
  assign target_live = rec_valid[target] && !sym_done[target] && !sym_failed[target];
  assign target_count = count[target];
  assign target_covered = covered[target];
  assign last_expected = target_covered >= {1'b0, rec_length[target]};
  assign write = found && target_live && match_last == last_expected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_done <= '0;
      sym_failed <= '0;
      for (int r = 0; r < RECORDS; r++) begin
        count[r] <= '0;
        covered[r] <= (PLAN_LENGTH_BITS+1)'(10);
      end
    end else begin
      // a freed record starts again from its first word
      for (int r = 0; r < RECORDS; r++) begin
        if (!rec_valid[r]) begin
          count[r] <= '0;
          covered[r] <= (PLAN_LENGTH_BITS+1)'(10);
          sym_done[r] <= 1'b0;
          sym_failed[r] <= 1'b0;
        end
      end

      if (found && target_live) begin
        if (write) begin
          count[target] <= target_count + 9'd1;
          covered[target] <= target_covered + (PLAN_LENGTH_BITS+1)'(10);
          sym_done[target] <= match_last;
        end else begin
          sym_failed[target] <= 1'b1;
        end
      end
    end
  end

  // bank write and drop count
  logic                       target_upper;
  logic [GROUP_LANE_BITS-1:0] target_group_lane;

  assign target_upper = {1'b0, target[REC_BITS-1:1]} >= (LANE_BITS+1)'(LANES_PER_GROUP);
  assign target_group_lane = GROUP_LANE_BITS'(target_upper
                                              ? target[REC_BITS-1:1] - LANE_BITS'(LANES_PER_GROUP)
                                              : target[REC_BITS-1:1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_wr_valid <= '0;
      sym_wr_lane <= '0;
      sym_wr_bank <= '0;
      sym_wr_addr <= '0;
      sym_wr_data <= '0;
      event_symbol <= 1'b0;
    end else begin
      for (int group = 0; group < 2; group++) begin
        sym_wr_valid[group] <= write && (target_upper == group[0]);
        if (write && (target_upper == group[0])) begin
          sym_wr_lane[group] <= target_group_lane;
          sym_wr_bank[group] <= target[0];
          sym_wr_addr[group] <= target_count[7:0];
          sym_wr_data[group] <= match_data;
        end
      end
      event_symbol <= match_valid && !core_hold && (match_sel == '0 || !target_live);
    end
  end

endmodule
