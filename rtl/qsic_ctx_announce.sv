// Front of the announcement pipeline: start index, window and plan checks
//
// An announcement is registered from the ports, its start index and window
// are worked out while the plan banks are read, and the plan fields are
// checked when the words leave the read register two cycles later. One announcement enters
// every cycle, so slots that start together never wait here. The lane,
// spacing and record checks follow in the context manager.
module qsic_ctx_announce
  import qsic_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        hold,
  input  logic                        region_ready,
  input  logic [INDEX_BITS-1:0]       now_index,
  input  logic                        slot_start,
  input  logic [7:0]                  slot_id,
  input  logic [9:0]                  slot_time,

  // plan bank read
  output logic                        copy_req,
  output logic [7:0]                  copy_slot,
  input  logic [63:0]                 plan_word,

  // checked announcement
  output logic                        checked_valid,
  output logic [2:0]                  checked_drop,
  output logic [7:0]                  checked_slot,
  output logic [INDEX_BITS-1:0]       checked_start,
  output logic [9:0]                  checked_lead,
  output logic [LANE_BITS-1:0]        checked_lane,
  output logic [63:0]                 checked_plan
);

  localparam logic [2:0] DROP_NONE = 3'd0;
  localparam logic [2:0] DROP_WINDOW = 3'd1;
  localparam logic [2:0] DROP_DISABLED = 3'd2;
  localparam logic [2:0] DROP_PLAN = 3'd3;
  localparam logic [2:0] DROP_REGION = 3'd4;

  localparam logic [PLAN_STEP_BITS-1:0] STEP_MIN = PLAN_STEP_BITS'(699051);
  localparam logic [PLAN_STEP_BITS-1:0] STEP_MAX = PLAN_STEP_BITS'(4194304);

  // port stage
  logic                  port_valid;
  logic [7:0]            port_slot;
  logic [9:0]            port_time;
  logic [INDEX_BITS-1:0] port_index;
  logic                  port_region;

  // start stage
  logic [9:0]            lead;
  logic                  start_valid;
  logic [7:0]            start_slot;
  logic [9:0]            start_low;
  logic                  start_carry;
  logic [INDEX_BITS-11:0] start_high;
  logic [9:0]            start_lead;
  logic                  start_region;

  // wait stage, while the plan words come out of the read register
  // The start index is added in two halves over the start and wait stages.
  logic                  wait_valid;
  logic [7:0]            wait_slot;
  logic [INDEX_BITS-1:0] wait_index;
  logic [9:0]            wait_lead;
  logic                  wait_window;
  logic                  wait_region;

  // plan stage
  logic [PLAN_LENGTH_BITS-1:0] length;
  logic [PLAN_STEP_BITS-1:0]   step;
  logic [LANE_BITS-1:0]        lane;
  logic                        plan_bad;
  logic                        region_bad;
  logic [2:0]                  drop;

  // An announcement in flight when the core hold rises is dropped without a
  // count. Only the valid bits see the hold, because BIST ends in a reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_slot <= '0;
      port_time <= '0;
      port_index <= '0;
      port_region <= 1'b0;
    end else begin
      port_valid <= slot_start && !hold;
      port_slot <= slot_id;
      port_time <= slot_time;
      port_index <= now_index;
      port_region <= region_ready;
    end
  end

  // plan read, issued from the port stage
  assign copy_req = port_valid;
  assign copy_slot = port_slot;

  assign lead = port_time - port_index[9:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_valid <= 1'b0;
      start_slot <= '0;
      start_low <= '0;
      start_carry <= 1'b0;
      start_high <= '0;
      start_lead <= '0;
      start_region <= 1'b0;
    end else begin
      start_valid <= port_valid && !hold;
      start_slot <= port_slot;
      {start_carry, start_low} <= {1'b0, port_index[9:0]} + {1'b0, lead};
      start_high <= port_index[INDEX_BITS-1:10];
      start_lead <= lead;
      start_region <= port_region;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid <= 1'b0;
      wait_slot <= '0;
      wait_index <= '0;
      wait_lead <= '0;
      wait_window <= 1'b0;
      wait_region <= 1'b0;
    end else begin
      wait_valid <= start_valid && !hold;
      wait_slot <= start_slot;
      wait_index <= {start_high + (INDEX_BITS-10)'(start_carry), start_low};
      wait_lead <= start_lead;
      wait_window <= start_lead >= 10'(ANNOUNCE_MIN) && start_lead <= 10'(ANNOUNCE_MAX);
      wait_region <= start_region;
    end
  end

  // plan checks on the words read
  assign length = plan_word[PLAN_LENGTH_LSB +: PLAN_LENGTH_BITS];
  assign step = plan_word[PLAN_STEP_LSB +: PLAN_STEP_BITS];
  assign lane = plan_word[PLAN_LANE_LSB +: LANE_BITS];
  assign plan_bad = length == '0
                 || length > PLAN_LENGTH_BITS'(MAX_SYMBOLS)
                 || step < STEP_MIN
                 || step > STEP_MAX
                 || {1'b0, lane} >= (LANE_BITS+1)'(NUM_LANES);
  assign region_bad = {1'b0, lane} >= (LANE_BITS+1)'(LANES_PER_GROUP) && !wait_region;

  always_comb begin
    if (!wait_window) begin
      drop = DROP_WINDOW;
    end else if (!plan_word[PLAN_ENABLE_BIT]) begin
      drop = DROP_DISABLED;
    end else if (plan_bad) begin
      drop = DROP_PLAN;
    end else if (region_bad) begin
      drop = DROP_REGION;
    end else begin
      drop = DROP_NONE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checked_valid <= 1'b0;
      checked_drop <= DROP_NONE;
      checked_slot <= '0;
      checked_start <= '0;
      checked_lead <= '0;
      checked_lane <= '0;
      checked_plan <= '0;
    end else begin
      checked_valid <= wait_valid && !hold;
      checked_drop <= drop;
      checked_slot <= wait_slot;
      checked_start <= wait_index;
      checked_lead <= wait_lead;
      checked_lane <= lane;
      checked_plan <= plan_word;
    end
  end

endmodule
