// Correlator channel: the unique-word correlation of one lane's bursts.
// Once armed, the channel mixes the 8-bit composite down with its own NCO from
// the start index on and low-pass filters it with a boxcar of about one symbol
// and a two-sample sum. Each filtered symbol-centre sample, turned by the
// unique word's symbol, goes into the accumulator of each of nine timing
// hypotheses. The timing accumulator starts late by the filter's delay, so a
// centre is known just before its earliest hypothesis sample leaves the
// filter. The sums wait for the estimator until the channel is released.
module qsic_corr_channel
  import qsic_corr_tables_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic signed [7:0]       sample_i,
  input  logic signed [7:0]       sample_q,
  input  logic [19:0]             sample_index,

  input  logic                    arm,
  input  logic [19:0]             arm_start,
  input  logic [22:0]             arm_step,
  input  logic [19:0]             arm_freq,
  input  logic [5:0]              arm_rate,
  input  logic [3:0]              arm_tag,
  input  logic                    cancel,
  input  logic                    grant,
  input  logic                    release_channel,

  output logic                    busy,
  output logic                    done,
  output logic                    dropped,
  output logic [8:0][13:0]        total_i,
  output logic [8:0][13:0]        total_q,
  output logic [8:0][12:0]        first_i,
  output logic [8:0][12:0]        first_q,
  output logic [22:0]             step,
  output logic [19:0]             residue_sum,
  output logic [5:0]              rate,
  output logic [3:0]              tag
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    RUN,
    DONE,
    ESTIMATE
  } state_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] quarter;
    logic       first;
    logic       second;
    logic       last;
  } flag_t;

  state_t state;
  logic [19:0] start;
  logic [19:0] freq;
  logic [19:0] phase;
  logic [23:0] timing;
  logic [5:0]  count;
  flag_t       flag;
  logic [3:0]  settle;

  logic        take;
  logic        advance;
  logic [24:0] timing_sum;
  logic [5:0]  count_next;
  logic [5:0]  symbol;
  flag_t       flag_next;

  // sample intake
  assign take = (state == RUN) || ((state == WAIT) && (sample_index == start));
  assign advance = take && (settle == '0);

  // timing, four samples ahead of the mixer input once settled
  assign timing_sum = {1'b0, timing} + {2'b00, step};
  assign count_next = count + {5'd0, timing_sum[24]};
  assign symbol = count_next - 6'd4;

  always_comb begin
    flag_next = '0;
    if (timing_sum[24] && (count_next >= 6'd4) && (count_next <= 6'd35)) begin
      flag_next.valid = 1'b1;
      flag_next.quarter = UW_QUARTER[symbol[4:0]];
      flag_next.first = (symbol[3:0] == 4'd0);
      flag_next.second = symbol[4];
      flag_next.last = (symbol[4:0] == 5'd31);
    end
  end

  // control
  logic final_update;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      dropped <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (arm) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (cancel) begin
            state <= IDLE;
          end else if (take) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (cancel) begin
            state <= IDLE;
          end else if (final_update) begin
            state <= DONE;
          end
        end
        DONE: begin
          if (grant) begin
            state <= ESTIMATE;
            dropped <= cancel;
          end else if (cancel) begin
            state <= IDLE;
          end
        end
        ESTIMATE: begin
          if (release_channel) begin
            state <= IDLE;
            dropped <= 1'b0;
          end else if (cancel) begin
            dropped <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = (state != IDLE);
  assign done = (state == DONE);

  // filter length N = rate / 2, its delay (N + 1) / 2 and the normalizing
  // shift ceil(log2(N)) + 1, one-hot from 3 to 6
  logic [4:0] arm_length;
  logic [4:0] length;
  logic [3:0] arm_shift;
  logic [3:0] shift;

  assign arm_length = arm_rate[5:1];
  assign length = rate[5:1];

  always_comb begin
    if (arm_length <= 5'd4) begin
      arm_shift = 4'b0001;
    end else if (arm_length <= 5'd8) begin
      arm_shift = 4'b0010;
    end else if (arm_length <= 5'd16) begin
      arm_shift = 4'b0100;
    end else begin
      arm_shift = 4'b1000;
    end
  end

  // burst parameters, NCO and timing
  // The timing accumulator waits for the filter's delay plus its two
  // registers, so the flags meet the filtered sample that ends each window.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= '0;
      step <= '0;
      freq <= '0;
      rate <= '0;
      shift <= '0;
      tag <= '0;
      phase <= '0;
      timing <= '0;
      count <= '0;
      flag <= '0;
      settle <= '0;
      residue_sum <= '0;
    end else if (arm && (state == IDLE)) begin
      start <= arm_start;
      step <= arm_step;
      freq <= arm_freq;
      rate <= arm_rate;
      shift <= arm_shift;
      tag <= arm_tag;
      phase <= '0;
      timing <= {arm_step[21:0], 2'b00};
      count <= {5'd0, arm_step[22]};
      flag <= '0;
      settle <= 4'((arm_length + 5'd1) >> 1) + 4'd2;
      residue_sum <= '0;
    end else if (take) begin
      phase <= phase + freq;
      flag <= '0;
      if (!advance) begin
        settle <= settle - 4'd1;
      end else begin
        timing <= timing_sum[23:0];
        count <= count_next;
        flag <= flag_next;
        if (flag_next.valid) begin
          residue_sum <= residue_sum + {5'd0, timing_sum[22:8]};
        end
      end
    end
  end

  // mixer input stage
  logic signed [7:0] a_i;
  logic signed [7:0] a_q;
  logic [6:0]        a_point;
  flag_t             a_flag;
  logic              a_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_i <= '0;
      a_q <= '0;
      a_point <= '0;
      a_flag <= '0;
      a_first <= 1'b0;
    end else begin
      a_i <= sample_i;
      a_q <= sample_q;
      a_point <= phase[19:13];
      a_flag <= take ? flag : '0;
      a_first <= take && (state == WAIT);
    end
  end

  // mixer
  logic signed [8:0] mixed_i;
  logic signed [8:0] mixed_q;
  flag_t             mixed_flag;

  qsic_corr_mixer u_mixer (
    .clk       (clk),
    .rst_n     (rst_n),
    .sample_i  (a_i),
    .sample_q  (a_q),
    .point     (a_point),
    .mixed_i   (mixed_i),
    .mixed_q   (mixed_q)
  );

  flag_t b_flag;
  logic  b_first;
  logic  mixed_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_flag <= '0;
      b_first <= 1'b0;
      mixed_flag <= '0;
      mixed_first <= 1'b0;
    end else begin
      b_flag <= a_flag;
      b_first <= a_first;
      mixed_flag <= b_flag;
      mixed_first <= b_first;
    end
  end

  // boxcar over the last N mixed samples
  // The sum restarts with the burst's first sample, and samples from before
  // it are not subtracted, so a re-arm right after a cancel is exact.
  localparam int LINE = 24;

  logic signed [8:0]  line_i [LINE];
  logic signed [8:0]  line_q [LINE];
  logic signed [8:0]  oldest_i;
  logic signed [8:0]  oldest_q;
  logic [4:0]         fill;
  logic               full;
  logic signed [13:0] box_i;
  logic signed [13:0] box_q;
  logic signed [13:0] box_base_i;
  logic signed [13:0] box_base_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < LINE; e++) begin
        line_i[e] <= '0;
        line_q[e] <= '0;
      end
    end else begin
      line_i[0] <= mixed_i;
      line_q[0] <= mixed_q;
      for (int e = 1; e < LINE; e++) begin
        line_i[e] <= line_i[e - 1];
        line_q[e] <= line_q[e - 1];
      end
    end
  end

  always_comb begin
    oldest_i = line_i[LINE - 1];
    oldest_q = line_q[LINE - 1];
    for (int e = 3; e < LINE - 1; e++) begin
      if (length == 5'(e + 1)) begin
        oldest_i = line_i[e];
        oldest_q = line_q[e];
      end
    end
  end

  assign full = (fill == length);
  assign box_base_i = mixed_first ? '0 : box_i;
  assign box_base_q = mixed_first ? '0 : box_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
      box_i <= '0;
      box_q <= '0;
    end else begin
      if (mixed_first) begin
        fill <= 5'd1;
      end else if (!full) begin
        fill <= fill + 5'd1;
      end
      box_i <= box_base_i + 14'(mixed_i) - ((full && !mixed_first) ? 14'(oldest_i) : 14'sd0);
      box_q <= box_base_q + 14'(mixed_q) - ((full && !mixed_first) ? 14'(oldest_q) : 14'sd0);
    end
  end

  // two-sample sum, rounded back to 9 bits
  logic signed [13:0] last_box_i;
  logic signed [13:0] last_box_q;
  logic signed [15:0] pair_i;
  logic signed [15:0] pair_q;
  logic signed [15:0] rounding;
  logic signed [8:0]  filtered_i;
  logic signed [8:0]  filtered_q;
  logic signed [8:0]  scaled_i;
  logic signed [8:0]  scaled_q;

  assign rounding = {10'd0, shift, 2'b00};
  assign pair_i = 16'(box_i) + 16'(last_box_i) + rounding;
  assign pair_q = 16'(box_q) + 16'(last_box_q) + rounding;

  always_comb begin
    if (shift[0]) begin
      scaled_i = 9'(pair_i >>> 3);
      scaled_q = 9'(pair_q >>> 3);
    end else if (shift[1]) begin
      scaled_i = 9'(pair_i >>> 4);
      scaled_q = 9'(pair_q >>> 4);
    end else if (shift[2]) begin
      scaled_i = 9'(pair_i >>> 5);
      scaled_q = 9'(pair_q >>> 5);
    end else begin
      scaled_i = 9'(pair_i >>> 6);
      scaled_q = 9'(pair_q >>> 6);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_box_i <= '0;
      last_box_q <= '0;
      filtered_i <= '0;
      filtered_q <= '0;
    end else begin
      last_box_i <= box_i;
      last_box_q <= box_q;
      filtered_i <= scaled_i;
      filtered_q <= scaled_q;
    end
  end

  // hypothesis taps: position p (h = p - 4) uses the flag delayed by p samples
  // and meets the filtered sample whose window is centred on the symbol
  // centre plus h, or half a sample later for an odd N
  flag_t tap [9];
  flag_t flag_delay [8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 8; p++) begin
        flag_delay[p] <= '0;
      end
    end else begin
      flag_delay[0] <= mixed_flag;
      for (int p = 1; p < 8; p++) begin
        flag_delay[p] <= flag_delay[p - 1];
      end
    end
  end

  always_comb begin
    tap[0] = mixed_flag;
    for (int p = 1; p < 9; p++) begin
      tap[p] = flag_delay[p - 1];
    end
  end

  assign final_update = tap[8].valid && tap[8].last && (state == RUN);

  // accumulators, three groups with one adder each
  // Centres are at least four samples apart, so within positions 0-3 and
  // within positions 5-8 at most one hypothesis is active in any cycle.
  logic signed [13:0] acc_i [9];
  logic signed [13:0] acc_q [9];
  logic signed [12:0] hold_i [9];
  logic signed [12:0] hold_q [9];

  localparam int GROUPS = 3;
  localparam int GROUP_LOW [GROUPS] = '{0, 4, 5};
  localparam int GROUP_HIGH [GROUPS] = '{3, 4, 8};

  logic signed [13:0] group_sum_i [GROUPS];
  logic signed [13:0] group_sum_q [GROUPS];
  flag_t              group_flag [GROUPS];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic signed [13:0] read_i;
      logic signed [13:0] read_q;
      logic signed [8:0]  term_i;
      logic signed [8:0]  term_q;
      group_flag[g] = '0;
      read_i = '0;
      read_q = '0;
      for (int p = GROUP_LOW[g]; p <= GROUP_HIGH[g]; p++) begin
        if (tap[p].valid) begin
          group_flag[g] = group_flag[g] | tap[p];
          read_i = read_i | acc_i[p];
          read_q = read_q | acc_q[p];
        end
      end
      case (group_flag[g].quarter)
        2'd0: begin
          term_i = filtered_i;
          term_q = filtered_q;
        end
        2'd1: begin
          term_i = filtered_q;
          term_q = -filtered_i;
        end
        2'd2: begin
          term_i = -filtered_i;
          term_q = -filtered_q;
        end
        default: begin
          term_i = -filtered_q;
          term_q = filtered_i;
        end
      endcase
      if (group_flag[g].first && !group_flag[g].second) begin
        read_i = '0;
        read_q = '0;
      end
      group_sum_i[g] = read_i + 14'(term_i);
      group_sum_q[g] = read_q + 14'(term_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 9; p++) begin
        acc_i[p] <= '0;
        acc_q[p] <= '0;
        hold_i[p] <= '0;
        hold_q[p] <= '0;
      end
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        for (int p = GROUP_LOW[g]; p <= GROUP_HIGH[g]; p++) begin
          if (tap[p].valid && (state == RUN)) begin
            acc_i[p] <= group_sum_i[g];
            acc_q[p] <= group_sum_q[g];
            if (tap[p].first && tap[p].second) begin
              hold_i[p] <= acc_i[p][12:0];
              hold_q[p] <= acc_q[p][12:0];
            end
          end
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 9; p++) begin
      total_i[p] = acc_i[p];
      total_q[p] = acc_q[p];
      first_i[p] = hold_i[p];
      first_q[p] = hold_q[p];
    end
  end

endmodule
