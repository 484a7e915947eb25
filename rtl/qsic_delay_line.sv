// Composite delay line: four interleaved banks, one write and one read a cycle
//
// Sample n goes to bank n mod 4 at row (n div 4) mod 256. In the same cycle we
// read sample n - 1022, which lies in bank (n + 2) mod 4, so the single-port
// banks never see a read and a write together. The read data passes a bank
// select and an output register, and the sample for index n leaves in cycle
// n + 1028, next to the group sums for the same index.
module qsic_delay_line
  import qsic_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                hold,
  input  logic [CMP_BITS-1:0] cmp_i_r,
  input  logic [CMP_BITS-1:0] cmp_q_r,
  input  logic [9:0]          cmp_index,
  output logic [CMP_BITS-1:0] delayed_i,
  output logic [CMP_BITS-1:0] delayed_q,
  output logic                delayed_valid,
  input  logic                bist_en,
  input  logic                bist_men,
  input  logic                bist_wen,
  input  logic                bist_ren,
  input  logic [7:0]          bist_addr,
  input  logic [31:0]         bist_din,
  output logic [31:0]         bist_rdata0,
  output logic [31:0]         bist_rdata1,
  output logic [31:0]         bist_rdata2,
  output logic [31:0]         bist_rdata3
);

  localparam int BANKS = 4;
  localparam int DELAY = 1022;

  // read position, two ahead of the write modulo 1024
  logic [9:0] read_position;
  logic [1:0] write_bank;
  logic [1:0] read_bank;

  assign read_position = cmp_index + 10'd2;
  assign write_bank = cmp_index[1:0];
  assign read_bank = read_position[1:0];

  // The register in front of the banks holds the reset value of the input
  // register in cycle 0, so the first cycle after reset is not written.
  logic primed;
  logic access;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primed <= 1'b0;
    end else begin
      primed <= 1'b1;
    end
  end

  assign access = primed & ~hold;

  // fill count: reads are valid once DELAY samples have been written
  logic [10:0] written;
  logic        filled;

  assign filled = (written == 11'(DELAY));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
    end else if (hold) begin
      written <= '0;
    end else if (access && !filled) begin
      written <= written + 1'b1;
    end
  end

  // bank input registers
  logic [BANKS-1:0] mem_men;
  logic [BANKS-1:0] mem_wen;
  logic [BANKS-1:0] mem_ren;
  logic [7:0]       mem_addr [BANKS];
  logic [31:0]      mem_din;
  logic [1:0]       bank_b;
  logic             valid_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_men <= '0;
      mem_wen <= '0;
      mem_ren <= '0;
      for (int b = 0; b < BANKS; b++) begin
        mem_addr[b] <= '0;
      end
      mem_din <= '0;
      bank_b <= '0;
      valid_b <= 1'b0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        mem_men[b] <= access & ((write_bank == 2'(b)) | (read_bank == 2'(b)));
        mem_wen[b] <= (write_bank == 2'(b));
        mem_ren[b] <= (read_bank == 2'(b));
        if (write_bank == 2'(b)) begin
          mem_addr[b] <= cmp_index[9:2];
        end else begin
          mem_addr[b] <= read_position[9:2];
        end
      end
      mem_din <= {8'd0, cmp_q_r, cmp_i_r};
      bank_b <= read_bank;
      valid_b <= access & filled;
    end
  end

  // banks
  logic [31:0] rdata [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    qsic_sram_256x32 u_sram (
      .clk       (clk),
      .men       (mem_men[b]),
      .wen       (mem_wen[b]),
      .ren       (mem_ren[b]),
      .addr      (mem_addr[b]),
      .din       (mem_din),
      .bm        ({32{1'b1}}),
      .rdata     (rdata[b]),
      .bist_en   (bist_en),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din)
    );
  end

  assign bist_rdata0 = rdata[0];
  assign bist_rdata1 = rdata[1];
  assign bist_rdata2 = rdata[2];
  assign bist_rdata3 = rdata[3];

  // bank of the read while the macro and its read register work
  logic [1:0] bank_c;
  logic [1:0] bank_d;
  logic       valid_c;
  logic       valid_d;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_c <= '0;
      bank_d <= '0;
      valid_c <= 1'b0;
      valid_d <= 1'b0;
    end else begin
      bank_c <= bank_b;
      bank_d <= bank_c;
      valid_c <= valid_b;
      valid_d <= valid_c;
    end
  end

  // bank select register, then the output register toward the combiner
  logic [2*CMP_BITS-1:0] selected;
  logic                  selected_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      selected <= '0;
      selected_valid <= 1'b0;
      delayed_i <= '0;
      delayed_q <= '0;
      delayed_valid <= 1'b0;
    end else begin
      selected <= rdata[bank_d][2*CMP_BITS-1:0];
      selected_valid <= valid_d & ~hold;
      delayed_i <= selected[CMP_BITS-1:0];
      delayed_q <= selected[2*CMP_BITS-1:CMP_BITS];
      delayed_valid <= selected_valid & ~hold;
    end
  end

endmodule
