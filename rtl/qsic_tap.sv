// Test access port for memory BIST
//
// A plain IEEE 1149.1 controller with a 4-bit instruction register and four
// data registers (IDCODE, BIST_CTRL, BIST_STATUS and BYPASS for every other
// code). There is no boundary register, since the block has no pads. The BIST
// request leaves as a level held in a tck register, and the done flag comes
// back through a synchronizer that qualifies the held fail bits.
module qsic_tap (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,
  output logic       bist_req,
  input  logic       bist_done,
  input  logic [2:0] bist_fail
);

  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_BIST_CTRL = 4'h8;
  localparam logic [3:0] IR_BIST_STATUS = 4'h9;
  localparam logic [31:0] IDCODE_VALUE = 32'h0000_1001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t state;
  tap_state_t state_next;

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  logic [3:0] ir_shift;
  logic [3:0] ir;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= '0;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // Update registers take their value on the falling edge of tck, as the
  // standard asks, so the BIST request reaches the core half a tck period
  // earlier than from the next rising edge.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      ir <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  logic select_idcode;
  logic select_ctrl;
  logic select_status;

  assign select_idcode = (ir == IR_IDCODE);
  assign select_ctrl = (ir == IR_BIST_CTRL);
  assign select_status = (ir == IR_BIST_STATUS);

  // done flag from the core clock
  logic done_sync;

  qsic_sync2 u_sync_bist_done (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (bist_done),
    .q     (done_sync)
  );

  // data registers, BYPASS for 0xF and every unused code
  logic [31:0] idcode_shift;
  logic        ctrl_shift;
  logic [3:0]  status_shift;
  logic        bypass_shift;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      idcode_shift <= '0;
      ctrl_shift <= 1'b0;
      status_shift <= '0;
      bypass_shift <= 1'b0;
    end else if (state == CAPTURE_DR) begin
      idcode_shift <= IDCODE_VALUE;
      ctrl_shift <= bist_req;
      status_shift <= {done_sync, bist_fail & {3{done_sync}}};
      bypass_shift <= 1'b0;
    end else if (state == SHIFT_DR) begin
      if (select_idcode) begin
        idcode_shift <= {tdi, idcode_shift[31:1]};
      end
      if (select_ctrl) begin
        ctrl_shift <= tdi;
      end
      if (select_status) begin
        status_shift <= {tdi, status_shift[3:1]};
      end
      bypass_shift <= tdi;
    end
  end

  // BIST request level
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_req <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      bist_req <= 1'b0;
    end else if (state == UPDATE_DR && select_ctrl) begin
      bist_req <= ctrl_shift;
    end
  end

  // Test data out changes on the falling edge of tck, as the standard asks.
  logic tdo_next;

  always_comb begin
    tdo_next = 1'b0;
    if (state == SHIFT_IR) begin
      tdo_next = ir_shift[0];
    end else if (state == SHIFT_DR) begin
      if (select_idcode) begin
        tdo_next = idcode_shift[0];
      end else if (select_ctrl) begin
        tdo_next = ctrl_shift;
      end else if (select_status) begin
        tdo_next = status_shift[0];
      end else begin
        tdo_next = bypass_shift;
      end
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else begin
      tdo <= tdo_next;
    end
  end

endmodule
