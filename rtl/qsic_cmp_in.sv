// Composite input register at the west edge and the core time base
module qsic_cmp_in
  import qsic_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [CMP_BITS-1:0]   cmp_i,
  input  logic [CMP_BITS-1:0]   cmp_q,
  output logic [CMP_BITS-1:0]   cmp_i_r,
  output logic [CMP_BITS-1:0]   cmp_q_r,
  output logic [7:0]            cmp_i8,
  output logic [7:0]            cmp_q8,
  output logic [INDEX_BITS-1:0] cmp_index,
  output logic [INDEX_BITS-1:0] now_index
);

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmp_i_r <= '0;
      cmp_q_r <= '0;
    end else begin
      cmp_i_r <= cmp_i;
      cmp_q_r <= cmp_q;
    end
  end

  assign cmp_i8 = cmp_i_r[CMP_BITS-1:CMP_BITS-8];
  assign cmp_q8 = cmp_q_r[CMP_BITS-1:CMP_BITS-8];

  // cycle count since the core reset, and the index of the registered sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now_index <= '0;
      cmp_index <= '1;
    end else begin
      now_index <= now_index + 1'b1;
      cmp_index <= now_index;
    end
  end

endmodule
