// Polyphase root-raised-cosine interpolator of a lane.
// The phase picks eight taps from the table, one for each symbol of the
// window. Symbols on the axes add their tap to the I or Q sum, and diagonal
// symbols add it to both diagonal sums, which are scaled by 181/256 at the end.
// Negated taps are added inverted and the count of them is added back, so no
// tap needs its own negation.
module qsic_rrc_interp (
  input  logic               datapath_clk,
  input  logic               rst_n,

  input  logic               playing,
  input  logic               first,
  input  logic               last,
  input  logic [5:0]         phase,
  input  logic [31:0]        window,

  output logic               first_out,
  output logic               last_out,
  output logic signed [10:0] sample_i,
  output logic signed [10:0] sample_q,
  output logic signed [11:0] sample_sum
);

  localparam logic signed [10:0] DIAGONAL = 11'sd181;

  logic [87:0]        coeffs;
  logic [3:0]         first_stage;
  logic [3:0]         last_stage;

  logic [10:0]        coeff [8];
  logic               present [8];
  logic [2:0]         point [8];
  logic [10:0]        axis_i_term [8];
  logic [10:0]        axis_q_term [8];
  logic [10:0]        diagonal_i_term [8];
  logic [10:0]        diagonal_q_term [8];
  logic [7:0]         axis_i_negated;
  logic [7:0]         axis_q_negated;
  logic [7:0]         diagonal_i_negated;
  logic [7:0]         diagonal_q_negated;

  logic [10:0]        axis_i_half [2];
  logic [10:0]        axis_q_half [2];
  logic [10:0]        diagonal_i_half [2];
  logic [10:0]        diagonal_q_half [2];
  logic [10:0]        axis_i_part [2];
  logic [10:0]        axis_q_part [2];
  logic [10:0]        diagonal_i_part [2];
  logic [10:0]        diagonal_q_part [2];

  logic signed [10:0] axis_i_2;
  logic signed [10:0] axis_q_2;
  logic signed [10:0] diagonal_i_2;
  logic signed [10:0] diagonal_q_2;
  logic signed [10:0] axis_i_3;
  logic signed [10:0] axis_q_3;
  logic signed [18:0] diagonal_i_3;
  logic signed [18:0] diagonal_q_3;
  logic signed [10:0] scaled_i;
  logic signed [10:0] scaled_q;

  qsic_rrc_table u_table (
    .phase  (phase),
    .coeffs (coeffs)
  );

  // taps by symbol point
  always_comb begin
    for (int tap = 0; tap < 8; tap++) begin
      coeff[tap] = coeffs[11 * tap +: 11];
      present[tap] = playing & window[4 * tap + 3];
      point[tap] = window[4 * tap +: 3];
      axis_i_negated[tap] = present[tap] & (point[tap][1:0] == 2'b00) & point[tap][2];
      axis_q_negated[tap] = present[tap] & (point[tap][1:0] == 2'b10) & point[tap][2];
      diagonal_i_negated[tap] = present[tap] & point[tap][0] & (point[tap][2] ^ point[tap][1]);
      diagonal_q_negated[tap] = present[tap] & point[tap][0] & point[tap][2];
      axis_i_term[tap] = (present[tap] & (point[tap][1:0] == 2'b00)) ? (coeff[tap] ^ {11{point[tap][2]}}) : 11'd0;
      axis_q_term[tap] = (present[tap] & (point[tap][1:0] == 2'b10)) ? (coeff[tap] ^ {11{point[tap][2]}}) : 11'd0;
      diagonal_i_term[tap] = (present[tap] & point[tap][0]) ? (coeff[tap] ^ {11{point[tap][2] ^ point[tap][1]}}) : 11'd0;
      diagonal_q_term[tap] = (present[tap] & point[tap][0]) ? (coeff[tap] ^ {11{point[tap][2]}}) : 11'd0;
    end
  end

  // half sums, each inverted tap corrected by one
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      axis_i_half[half] = 11'd0;
      axis_q_half[half] = 11'd0;
      diagonal_i_half[half] = 11'd0;
      diagonal_q_half[half] = 11'd0;
      for (int tap = 4 * half; tap < 4 * half + 4; tap++) begin
        axis_i_half[half] = axis_i_half[half] + axis_i_term[tap] + 11'(axis_i_negated[tap]);
        axis_q_half[half] = axis_q_half[half] + axis_q_term[tap] + 11'(axis_q_negated[tap]);
        diagonal_i_half[half] = diagonal_i_half[half] + diagonal_i_term[tap] + 11'(diagonal_i_negated[tap]);
        diagonal_q_half[half] = diagonal_q_half[half] + diagonal_q_term[tap] + 11'(diagonal_q_negated[tap]);
      end
    end
  end

  assign scaled_i = 11'(diagonal_i_3 >>> 8);
  assign scaled_q = 11'(diagonal_q_3 >>> 8);

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      axis_i_part <= '{default: '0};
      axis_q_part <= '{default: '0};
      diagonal_i_part <= '{default: '0};
      diagonal_q_part <= '{default: '0};
      axis_i_2 <= '0;
      axis_q_2 <= '0;
      diagonal_i_2 <= '0;
      diagonal_q_2 <= '0;
      axis_i_3 <= '0;
      axis_q_3 <= '0;
      diagonal_i_3 <= '0;
      diagonal_q_3 <= '0;
      sample_i <= '0;
      sample_q <= '0;
      sample_sum <= '0;
      first_stage <= '0;
      last_stage <= '0;
    end else begin
      // half sums, nothing outside the play window
      axis_i_part <= axis_i_half;
      axis_q_part <= axis_q_half;
      diagonal_i_part <= diagonal_i_half;
      diagonal_q_part <= diagonal_q_half;

      // sums
      axis_i_2 <= signed'(axis_i_part[0] + axis_i_part[1]);
      axis_q_2 <= signed'(axis_q_part[0] + axis_q_part[1]);
      diagonal_i_2 <= signed'(diagonal_i_part[0] + diagonal_i_part[1]);
      diagonal_q_2 <= signed'(diagonal_q_part[0] + diagonal_q_part[1]);

      // diagonal scale
      axis_i_3 <= axis_i_2;
      axis_q_3 <= axis_q_2;
      diagonal_i_3 <= 19'(diagonal_i_2) * 19'(DIAGONAL) + 19'sd128;
      diagonal_q_3 <= 19'(diagonal_q_2) * 19'(DIAGONAL) + 19'sd128;

      // output, with I + Q for the rotation's three products
      sample_i <= axis_i_3 + scaled_i;
      sample_q <= axis_q_3 + scaled_q;
      sample_sum <= 12'(axis_i_3) + 12'(axis_q_3) + 12'(scaled_i) + 12'(scaled_q);

      first_stage <= {first_stage[2:0], first};
      last_stage <= {last_stage[2:0], last};
    end
  end

  assign first_out = first_stage[3];
  assign last_out = last_stage[3];

endmodule
