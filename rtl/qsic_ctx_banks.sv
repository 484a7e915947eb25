// Four context banks and their arbiter
//
// Banks 0 and 1 hold the carrier plan and serve the plan copy of an
// announcement ahead of AXI. Banks 2 and 3 hold the tracked state and serve a
// lane save ahead of a correlator result ahead of AXI. Each pair takes one
// access a cycle at one slot address, and read data comes back two cycles
// after the access.
module qsic_ctx_banks (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,

  // plan copy
  input  logic        copy_req,
  input  logic [7:0]  copy_slot,
  output logic [63:0] plan_word,

  // lane save
  input  logic        save_req,
  input  logic [7:0]  save_slot,
  input  logic [63:0] save_word,

  // correlator result
  input  logic        corr_req,
  input  logic [7:0]  corr_slot,
  input  logic [63:0] corr_word,
  output logic        corr_grant,

  // AXI access
  input  logic        axi_req,
  input  logic        axi_write,
  input  logic        axi_track,
  input  logic        axi_upper,
  input  logic        axi_both,
  input  logic [7:0]  axi_slot,
  input  logic [31:0] axi_wdata_lo,
  input  logic [31:0] axi_wdata_hi,
  output logic        axi_done,
  output logic [31:0] axi_rdata,

  // memory BIST
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_din,
  output logic [31:0] bist_rdata0,
  output logic [31:0] bist_rdata1,
  output logic [31:0] bist_rdata2,
  output logic [31:0] bist_rdata3
);

  // A save writes gain I, gain Q, carrier phase and the valid flag, and keeps
  // the Doppler and delay that the correlator wrote.
  localparam logic [31:0] SAVE_MASK_LOW = 32'h00FF_FFFF;
  localparam logic [31:0] SAVE_MASK_HIGH = 32'h400F_FF00;

  logic [3:0]        men;
  logic [3:0]        wen;
  logic [3:0]        ren;
  logic [7:0]        plan_addr;
  logic [7:0]        track_addr;
  logic [3:0][31:0]  din;
  logic [3:0][31:0]  bm;
  logic [3:0][31:0]  rdata;

  logic axi_plan_grant;
  logic axi_track_grant;
  logic axi_pending;
  logic [1:0] read_delay;
  logic [1:0] read_bank;
  logic [1:0] read_bank_next;
  logic write_done;

  // grants
  assign corr_grant = corr_req && !save_req && !hold;
  assign axi_plan_grant = axi_req && !axi_pending && !axi_track && !copy_req && !hold;
  assign axi_track_grant = axi_req && !axi_pending && axi_track && !axi_write && !save_req && !corr_req && !hold;

  // plan pair
  always_comb begin
    plan_addr = copy_slot;
    men[0] = 1'b0;
    men[1] = 1'b0;
    wen[0] = 1'b0;
    wen[1] = 1'b0;
    ren[0] = 1'b0;
    ren[1] = 1'b0;
    din[0] = axi_wdata_lo;
    din[1] = axi_wdata_hi;
    bm[0] = '1;
    bm[1] = '1;
    if (copy_req && !hold) begin
      men[0] = 1'b1;
      men[1] = 1'b1;
      ren[0] = 1'b1;
      ren[1] = 1'b1;
    end else if (axi_plan_grant) begin
      plan_addr = axi_slot;
      if (axi_write) begin
        men[0] = axi_both;
        wen[0] = axi_both;
        men[1] = 1'b1;
        wen[1] = 1'b1;
      end else begin
        men[0] = !axi_upper;
        ren[0] = !axi_upper;
        men[1] = axi_upper;
        ren[1] = axi_upper;
      end
    end
  end

  // tracked pair
  always_comb begin
    track_addr = save_slot;
    men[2] = 1'b0;
    men[3] = 1'b0;
    wen[2] = 1'b0;
    wen[3] = 1'b0;
    ren[2] = 1'b0;
    ren[3] = 1'b0;
    din[2] = save_word[31:0];
    din[3] = save_word[63:32];
    bm[2] = SAVE_MASK_LOW;
    bm[3] = SAVE_MASK_HIGH;
    if (save_req && !hold) begin
      men[2] = 1'b1;
      men[3] = 1'b1;
      wen[2] = 1'b1;
      wen[3] = 1'b1;
    end else if (corr_grant) begin
      track_addr = corr_slot;
      men[2] = 1'b1;
      men[3] = 1'b1;
      wen[2] = 1'b1;
      wen[3] = 1'b1;
      din[2] = corr_word[31:0];
      din[3] = corr_word[63:32];
      bm[2] = '1;
      bm[3] = '1;
    end else if (axi_track_grant) begin
      track_addr = axi_slot;
      men[2] = !axi_upper;
      ren[2] = !axi_upper;
      men[3] = axi_upper;
      ren[3] = axi_upper;
    end
  end

  // macros
  // The requests above are cleared by the core reset through its tree, which
  // can take longer than a cycle to settle at every register, so the core
  // reset itself gates the memory enables. It is timed as data to the
  // macros, and the contexts then see either the last access before the
  // reset or none.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    qsic_sram_256x32 u_sram (
      .clk       (clk),
      .men       (men[b] && rst_n),
      .wen       (wen[b]),
      .ren       (ren[b]),
      .addr      (b < 2 ? plan_addr : track_addr),
      .din       (din[b]),
      .bm        (bm[b]),
      .rdata     (rdata[b]),
      .bist_en   (bist_en),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din)
    );
  end

  assign plan_word = {rdata[1], rdata[0]};
  assign bist_rdata0 = rdata[0];
  assign bist_rdata1 = rdata[1];
  assign bist_rdata2 = rdata[2];
  assign bist_rdata3 = rdata[3];

  // AXI completion
  // A write is done in the cycle after the macro took it, a read when the
  // wrapper's read register holds the word.
  assign read_bank_next = {axi_track, axi_upper};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_pending <= 1'b0;
      read_delay <= '0;
      read_bank <= '0;
      write_done <= 1'b0;
    end else begin
      write_done <= 1'b0;
      read_delay <= {read_delay[0], 1'b0};
      if (axi_plan_grant || axi_track_grant) begin
        axi_pending <= 1'b1;
        read_bank <= read_bank_next;
        if (axi_write) begin
          write_done <= 1'b1;
        end else begin
          read_delay <= 2'b01;
        end
      end else if (axi_done) begin
        axi_pending <= 1'b0;
      end
    end
  end

  // Context bit 127 holds no field, and a slot that was never written keeps
  // whatever the macro held at power-up there, so TRACK_HI bit 31 reads 0.
  logic [31:0] read_word;

  assign read_word = read_bank == 2'd3 ? {1'b0, rdata[3][30:0]} : rdata[read_bank];
  assign axi_done = write_done || read_delay[1];
  assign axi_rdata = axi_done && !write_done ? read_word : '0;

endmodule
