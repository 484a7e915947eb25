// Carrier NCO of a lane and its cosine and sine.
// The 32-bit phase starts at the context's phase field and adds the plan
// frequency and the acquired Doppler every sample. Its top 10 bits pick one of
// 1024 bins. A table of the first octant, taken at the bin centres and mirrored
// into the rest of the turn, gives cosine and sine four cycles later, in step
// with the interpolator. The rotation takes the cosine with sin - cos and cos + sin.
module qsic_carrier_nco (
  input  logic               clk,
  input  logic               datapath_clk,
  input  logic               rst_n,

  input  logic               burst_start,
  input  logic signed [19:0] pending_freq,
  input  logic signed [15:0] pending_doppler,
  input  logic [11:0]        pending_phase,
  input  logic               playing,
  input  logic               last,

  output logic [11:0]        final_phase,
  output logic signed [10:0] cosine,
  output logic signed [11:0] sine_minus_cosine,
  output logic signed [11:0] cosine_plus_sine
);

  // The frequency enters shifted by 12, the Doppler by 8 and the start
  // phase by 20, so bits 7:0 of the increment and the phase are always 0 and
  // only bits 31:8 are held.
  logic [31:8]        increment;
  logic [31:8]        carrier_phase;
  logic [31:8]        phase_next;

  logic [9:0]         index_1;
  logic [9:0]         index_2;
  logic [1:0]         quadrant_3;
  logic [9:0]         table_cosine_3;
  logic [9:0]         table_sine_3;
  logic [10:0]        table_cosine;
  logic [10:0]        table_sine;
  logic [6:0]         octant_index;
  logic signed [10:0] cosine_next;
  logic signed [10:0] sine_next;

  assign phase_next = carrier_phase + increment;

  // phase accumulator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      increment <= '0;
      carrier_phase <= '0;
      final_phase <= '0;
    end else begin
      if (burst_start) begin
        increment <= (24'(pending_freq) <<< 4) + 24'(pending_doppler);
        carrier_phase <= {pending_phase, 12'd0};
      end else if (playing) begin
        carrier_phase <= phase_next;
      end
      if (last) begin
        final_phase <= phase_next[31:20];
      end
    end
  end

  assign octant_index = index_2[7] ? ~index_2[6:0] : index_2[6:0];

  qsic_sincos_table u_table (
    .index  (octant_index),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  // quadrant
  always_comb begin
    case (quadrant_3)
      2'd0: begin
        cosine_next = signed'({1'b0, table_cosine_3});
        sine_next = signed'({1'b0, table_sine_3});
      end
      2'd1: begin
        cosine_next = -signed'({1'b0, table_sine_3});
        sine_next = signed'({1'b0, table_cosine_3});
      end
      2'd2: begin
        cosine_next = -signed'({1'b0, table_cosine_3});
        sine_next = -signed'({1'b0, table_sine_3});
      end
      default: begin
        cosine_next = signed'({1'b0, table_sine_3});
        sine_next = -signed'({1'b0, table_cosine_3});
      end
    endcase
  end

  // index, table, then cosine with the sums for the rotation's three products
  // The table's amplitude is 1023, so its bit 10 is always 0 and is not held.
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      index_1 <= '0;
      index_2 <= '0;
      quadrant_3 <= '0;
      table_cosine_3 <= '0;
      table_sine_3 <= '0;
      cosine <= '0;
      sine_minus_cosine <= '0;
      cosine_plus_sine <= '0;
    end else begin
      index_1 <= carrier_phase[31:22];
      index_2 <= index_1;
      quadrant_3 <= index_2[9:8];
      table_cosine_3 <= index_2[7] ? table_sine[9:0] : table_cosine[9:0];
      table_sine_3 <= index_2[7] ? table_cosine[9:0] : table_sine[9:0];
      cosine <= cosine_next;
      sine_minus_cosine <= 12'(sine_next) - 12'(cosine_next);
      cosine_plus_sine <= 12'(cosine_next) + 12'(sine_next);
    end
  end

endmodule
