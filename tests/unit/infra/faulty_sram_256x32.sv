// Stand-in for qsic_sram_256x32 with one bit cell stuck, for the memory BIST bench
module faulty_sram_256x32 #(
  parameter int STUCK_ADDR = 8'h5A,
  parameter int STUCK_BIT = 17,
  parameter bit STUCK_VALUE = 1'b1
) (
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [31:0] din,
  input  logic [31:0] bm,
  output logic [31:0] rdata,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_din
);

  logic [31:0] memory [256];
  logic [31:0] dout;

  // port select as in the macro
  logic        sel_men;
  logic        sel_wen;
  logic        sel_ren;
  logic [7:0]  sel_addr;
  logic [31:0] sel_din;
  logic [31:0] sel_bm;

  assign sel_men = bist_en ? bist_men : men;
  assign sel_wen = bist_en ? bist_wen : wen;
  assign sel_ren = bist_en ? bist_ren : ren;
  assign sel_addr = bist_en ? bist_addr : addr;
  assign sel_din = bist_en ? bist_din : din;
  assign sel_bm = bist_en ? 32'hFFFF_FFFF : bm;

  logic [31:0] written;

  always_comb begin
    written = (memory[sel_addr] & ~sel_bm) | (sel_din & sel_bm);
    if (sel_addr == 8'(STUCK_ADDR)) begin
      written[STUCK_BIT] = STUCK_VALUE;
    end
  end

  always_ff @(posedge clk) begin
    if (sel_men && sel_wen) begin
      memory[sel_addr] <= written;
    end
    if (sel_men && sel_ren) begin
      dout <= sel_wen ? written : memory[sel_addr];
    end
    rdata <= dout;
  end

endmodule
