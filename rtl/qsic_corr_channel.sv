// Correlator channel: the unique-word correlation of one lane's bursts.
// Once armed, the channel mixes the 8-bit composite down with its own NCO from
// the start index on and adds each symbol-centre sample, turned by the unique
// word's symbol, into the accumulator of each of nine timing hypotheses. The
// timing accumulator runs four samples ahead, so a centre is known before its
// earliest hypothesis sample arrives. The sums wait for the estimator until
// the channel is released.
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

  logic        take;
  logic [24:0] timing_sum;
  logic [5:0]  count_next;
  logic [5:0]  symbol;
  flag_t       flag_next;

  // sample intake
  assign take = (state == RUN) || ((state == WAIT) && (sample_index == start));

  // timing, four samples ahead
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

  // burst parameters, NCO and timing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= '0;
      step <= '0;
      freq <= '0;
      tag <= '0;
      phase <= '0;
      timing <= '0;
      count <= '0;
      flag <= '0;
      residue_sum <= '0;
    end else if (arm && (state == IDLE)) begin
      start <= arm_start;
      step <= arm_step;
      freq <= arm_freq;
      tag <= arm_tag;
      phase <= '0;
      timing <= {arm_step[21:0], 2'b00};
      count <= {5'd0, arm_step[22]};
      flag <= '0;
      residue_sum <= '0;
    end else if (take) begin
      phase <= phase + freq;
      timing <= timing_sum[23:0];
      count <= count_next;
      flag <= flag_next;
      if (flag_next.valid) begin
        residue_sum <= residue_sum + {5'd0, timing_sum[22:8]};
      end
    end
  end

  // mixer input stage
  logic signed [7:0] a_i;
  logic signed [7:0] a_q;
  logic [6:0]        a_point;
  flag_t             a_flag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_i <= '0;
      a_q <= '0;
      a_point <= '0;
      a_flag <= '0;
    end else begin
      a_i <= sample_i;
      a_q <= sample_q;
      a_point <= phase[19:13];
      a_flag <= take ? flag : '0;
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_flag <= '0;
      mixed_flag <= '0;
    end else begin
      b_flag <= a_flag;
      mixed_flag <= b_flag;
    end
  end

  // hypothesis taps: position p (h = p - 4) uses the flag delayed by p samples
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
          term_i = mixed_i;
          term_q = mixed_q;
        end
        2'd1: begin
          term_i = mixed_q;
          term_q = -mixed_i;
        end
        2'd2: begin
          term_i = -mixed_i;
          term_q = -mixed_q;
        end
        default: begin
          term_i = -mixed_q;
          term_q = mixed_i;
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
