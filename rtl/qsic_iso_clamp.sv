// Isolation clamps on the outputs of the switched region
//
// Every bit passes one kit gate in always-on logic, placed in the channel next
// to the region's pin edge. A nor2b with the enable on A and the data on B_N
// gives data & ~iso_en, so every clamped output reads 0 while iso_en is high.
// The region has no active-low output, so no clamp to 1 is needed.
module qsic_iso_clamp #(
  parameter int WIDTH = 1
) (
  input  logic             iso_en,
  input  logic [WIDTH-1:0] region_out,
  output logic [WIDTH-1:0] clamped
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    sg13g2_nor2b_1 u_clamp (
      .A   (iso_en),
      .B_N (region_out[i]),
      .Y   (clamped[i])
    );
  end

endmodule
