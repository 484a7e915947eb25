// Control and status registers on the core clock
//
// The AXI slave hands over one decoded access at a time with a four-phase
// request and acknowledge, which is safe for either phase of the core clock
// against the AXI clock because each side only acts on a level that the
// other holds. Status and counter reads and counter clears are answered
// here, and plan and tracked-state accesses go through the context bank
// arbiter.
module qsic_regs
  import qsic_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // access from the AXI slave
  input  logic                  req,
  input  logic                  req_write,
  input  logic [15:2]           req_addr,
  input  logic                  req_both,
  input  logic [31:0]           req_wdata_lo,
  input  logic [31:0]           req_wdata_hi,
  output logic                  ack,
  output logic [31:0]           ack_data,

  // context banks
  output logic                  bank_req,
  output logic                  bank_write,
  output logic                  bank_track,
  output logic                  bank_upper,
  output logic                  bank_both,
  output logic [7:0]            bank_slot,
  output logic [31:0]           bank_wdata_lo,
  output logic [31:0]           bank_wdata_hi,
  input  logic                  bank_done,
  input  logic [31:0]           bank_rdata,

  // status
  input  logic                  region_ready,
  input  logic                  core_hold,
  input  logic [NUM_LANES-1:0]  lane_busy,

  // counter events
  input  logic [4:0]            event_cancelled,
  input  logic                  event_window,
  input  logic                  event_disabled,
  input  logic                  event_plan,
  input  logic [4:0]            event_region,
  input  logic [1:0]            event_overbook,
  input  logic [4:0]            event_late,
  input  logic                  event_symbol
);

  localparam logic [31:0] ID_VALUE = 32'h5153_4943;

  // counters

  typedef enum logic [1:0] {
    IDLE,
    BANK,
    ACKED
  } state_t;

  state_t      state;
  logic [15:0] counter [8];
  logic [4:0]  increment [8];
  logic [13:0] word;
  logic        is_bank;
  logic        clear_access;
  logic [7:0]  clear;

  assign increment[0] = event_cancelled;
  assign increment[1] = 5'(event_window);
  assign increment[2] = 5'(event_disabled);
  assign increment[3] = 5'(event_plan);
  assign increment[4] = event_region;
  assign increment[5] = 5'(event_overbook);
  assign increment[6] = event_late;
  assign increment[7] = 5'(event_symbol);

  // A write clears its counter in the cycle that a read would sample it,
  // and keeps that cycle's events, so that no event is lost.
  assign clear_access = state == IDLE && req && !ack && req_write && !is_bank;

  for (genvar c = 0; c < 8; c++) begin : g_clear
    assign clear[c] = clear_access && word == 14'(4 + c);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < 8; c++) begin
        counter[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 8; c++) begin
        logic [16:0] sum;

        sum = {1'b0, counter[c]} + 17'(increment[c]);
        if (clear[c]) begin
          counter[c] <= 16'(increment[c]);
        end else begin
          counter[c] <= sum[16] ? 16'hFFFF : sum[15:0];
        end
      end
    end
  end

  // register reads

  logic [NUM_LANES-1:0] busy_shown;
  logic [7:0]           busy_field;
  logic [31:0]          status;
  logic [31:0]          register_data;
  logic [2:0]           counter_index;

  // switched lanes read 0 while the region is off
  for (genvar l = 0; l < NUM_LANES; l++) begin : g_busy
    assign busy_shown[l] = lane_busy[l] && (l < LANES_PER_GROUP || region_ready);
  end

  assign busy_field = 8'(busy_shown);
  assign status = {16'd0, busy_field, 6'd0, core_hold, region_ready};

  assign word = req_addr[15:2];
  assign counter_index = word[2:0] - 3'd4;

  always_comb begin
    register_data = '0;
    if (word == 14'd0) begin
      register_data = ID_VALUE;
    end else if (word == 14'd1) begin
      register_data = status;
    end else if (word >= 14'd4 && word <= 14'd11) begin
      register_data = {16'd0, counter[counter_index]};
    end
  end

  assign is_bank = req_addr[13] || req_addr[12];

  // access sequencing
  // Every register here takes the core reset at a clock edge, as data, so
  // the AXI slave on axi_clk never sees ack or ack_data change between
  // edges.

  logic dropped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      dropped <= 1'b0;
      ack <= 1'b0;
      ack_data <= '0;
      bank_req <= 1'b0;
      bank_write <= 1'b0;
      bank_track <= 1'b0;
      bank_upper <= 1'b0;
      bank_both <= 1'b0;
      bank_slot <= '0;
      bank_wdata_lo <= '0;
      bank_wdata_hi <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (req && !ack) begin
            if (is_bank) begin
              bank_req <= 1'b1;
              bank_write <= req_write;
              bank_track <= req_addr[13];
              bank_upper <= req_addr[2];
              bank_both <= req_both;
              bank_slot <= req_addr[10:3];
              bank_wdata_lo <= req_wdata_lo;
              bank_wdata_hi <= req_wdata_hi;
              dropped <= 1'b0;
              state <= BANK;
            end else begin
              ack <= 1'b1;
              ack_data <= register_data;
              state <= ACKED;
            end
          end
        end

        // An AXI reset in the middle of a bank access drops the request.
        // The access still finishes, and no acknowledge is given for it.
        BANK: begin
          if (!req) begin
            dropped <= 1'b1;
          end
          if (bank_done) begin
            bank_req <= 1'b0;
            if (req && !dropped) begin
              ack <= 1'b1;
              ack_data <= bank_rdata;
              state <= ACKED;
            end else begin
              state <= IDLE;
            end
          end
        end

        default: begin
          if (!req) begin
            ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
