// LMS tracking of a lane's complex gain.
// The unit-gain reference, rounded to 5 bits, waits in a delay line for the
// residual of the same index. The gain then moves by the residual times the
// conjugate reference, shifted right by mu - 1 with rounding. A coarse
// reference sets the speed of the loop but not the gain it settles at. The gain
// carries 9 fraction bits and saturates at the 12-bit range. Until the update
// from the burst's first residual lands, the gain stage uses the context's gain.
module qsic_lms (
  input  logic               clk,
  input  logic               datapath_clk,
  input  logic               rst_n,

  input  logic               first_product,
  input  logic               first,
  input  logic               last,
  input  logic signed [10:0] reference_i,
  input  logic signed [10:0] reference_q,
  input  logic signed [11:0] fb_i,
  input  logic signed [11:0] fb_q,

  input  logic signed [11:0] context_gain_i,
  input  logic signed [11:0] context_gain_q,
  input  logic [3:0]         context_mu,

  output logic signed [11:0] gain_i,
  output logic signed [12:0] gain_difference,
  output logic signed [12:0] gain_sum,
  output logic               first_update,
  output logic               last_update,
  output logic signed [11:0] final_gain_i,
  output logic signed [11:0] final_gain_q
);

  localparam int DELAY = 11;

  logic signed [4:0]  reference_i_delay [DELAY];
  logic signed [4:0]  reference_q_delay [DELAY];
  logic [DELAY-1:0]   first_delay;
  logic [DELAY-1:0]   last_delay;

  logic signed [11:0] error_i;
  logic signed [11:0] error_q;
  logic signed [4:0]  conj_i;
  logic signed [4:0]  conj_q;
  logic signed [10:0] rounded_i;
  logic signed [10:0] rounded_q;

  logic signed [15:0] ei_ri;
  logic signed [15:0] eq_rq;
  logic signed [15:0] eq_ri;
  logic signed [15:0] ei_rq;
  logic               first_product_1;
  logic               last_product_1;

  logic [3:0]         mu;
  logic [3:0]         shift;
  logic signed [16:0] rounding;
  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;
  logic signed [16:0] step_i;
  logic signed [16:0] step_q;

  logic               use_context;
  logic               use_context_next;
  logic signed [20:0] tracked_i;
  logic signed [20:0] tracked_q;
  logic signed [20:0] base_i;
  logic signed [20:0] base_q;
  logic signed [21:0] next_i;
  logic signed [21:0] next_q;
  logic signed [20:0] limited_i;
  logic signed [20:0] limited_q;
  logic signed [11:0] applied_i;
  logic signed [11:0] applied_q;

  // reference delay, lined up with the residual
  // 843 is the largest reference, so the rounded value stays within 13.
  assign rounded_i = reference_i + 11'sd32;
  assign rounded_q = reference_q + 11'sd32;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_i_delay <= '{default: '0};
      reference_q_delay <= '{default: '0};
      first_delay <= '0;
      last_delay <= '0;
      error_i <= '0;
      error_q <= '0;
    end else begin
      reference_i_delay[0] <= 5'(rounded_i >>> 6);
      reference_q_delay[0] <= 5'(rounded_q >>> 6);
      for (int stage = 1; stage < DELAY; stage++) begin
        reference_i_delay[stage] <= reference_i_delay[stage - 1];
        reference_q_delay[stage] <= reference_q_delay[stage - 1];
      end
      first_delay <= {first_delay[DELAY-2:0], first};
      last_delay <= {last_delay[DELAY-2:0], last};
      error_i <= fb_i;
      error_q <= fb_q;
    end
  end

  assign conj_i = reference_i_delay[DELAY - 1];
  assign conj_q = reference_q_delay[DELAY - 1];

  // step size of the burst, taken as its first residual arrives
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mu <= '0;
    end else if (first_delay[DELAY - 1]) begin
      mu <= context_mu;
    end
  end

  assign shift = mu - 4'd1;
  assign rounding = (mu > 4'd1) ? (17'sd1 <<< (shift - 4'd1)) : 17'sd0;
  assign sum_i = 17'(ei_ri) + 17'(eq_rq) + rounding;
  assign sum_q = 17'(eq_ri) - 17'(ei_rq) + rounding;

  // products, then shift
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      ei_ri <= '0;
      eq_rq <= '0;
      eq_ri <= '0;
      ei_rq <= '0;
      first_product_1 <= 1'b0;
      last_product_1 <= 1'b0;
      step_i <= '0;
      step_q <= '0;
      first_update <= 1'b0;
      last_update <= 1'b0;
    end else begin
      ei_ri <= error_i * conj_i;
      eq_rq <= error_q * conj_q;
      eq_ri <= error_q * conj_i;
      ei_rq <= error_i * conj_q;
      first_product_1 <= first_delay[DELAY - 1];
      last_product_1 <= last_delay[DELAY - 1];

      step_i <= (mu == 4'd0) ? 17'sd0 : (sum_i >>> shift);
      step_q <= (mu == 4'd0) ? 17'sd0 : (sum_q >>> shift);
      first_update <= first_product_1;
      last_update <= last_product_1;
    end
  end

  // tracked gain, restarted from the context by the burst's first update
  assign base_i = first_update ? {context_gain_i, 9'd0} : tracked_i;
  assign base_q = first_update ? {context_gain_q, 9'd0} : tracked_q;
  assign next_i = 22'(base_i) + 22'(step_i);
  assign next_q = 22'(base_q) + 22'(step_q);

  function automatic logic signed [20:0] limit(input logic signed [21:0] value);
    if (value > 22'sh0FFFFF) begin
      return 21'sh0FFFFF;
    end
    if (value < -22'sh100000) begin
      return -21'sh100000;
    end
    return value[20:0];
  endfunction

  assign limited_i = limit(next_i);
  assign limited_q = limit(next_q);
  assign final_gain_i = limited_i[20:9];
  assign final_gain_q = limited_q[20:9];
  assign use_context_next = ~first_update & (first_product | use_context);
  assign applied_i = use_context_next ? context_gain_i : final_gain_i;
  assign applied_q = use_context_next ? context_gain_q : final_gain_q;

  // the gain for the next sample is chosen here, so that the gain stage starts from a register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracked_i <= '0;
      tracked_q <= '0;
      use_context <= 1'b0;
      gain_i <= '0;
      gain_difference <= '0;
      gain_sum <= '0;
    end else begin
      tracked_i <= limited_i;
      tracked_q <= limited_q;
      use_context <= use_context_next;
      gain_i <= applied_i;
      gain_difference <= 13'(applied_q) - 13'(applied_i);
      gain_sum <= 13'(applied_i) + 13'(applied_q);
    end
  end

endmodule
