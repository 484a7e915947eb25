// March C- engine for a set of 256x32 macros, run in parallel through their BIST ports
//
// All macros get the same address, data and strobes, and each read word is
// compared two cycles later, after the wrapper's read register. The engine
// switches A_BIST_EN only with two idle cycles on either side. It leaves BIST
// mode before it raises done, so the core can run again as soon as run falls.
module qsic_mbist #(
  parameter int NUM_MEMS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      run,
  output logic                      done,
  output logic                      fail,
  output logic                      bist_en,
  output logic                      bist_men,
  output logic                      bist_wen,
  output logic                      bist_ren,
  output logic [7:0]                bist_addr,
  output logic [31:0]               bist_din,
  input  logic [NUM_MEMS-1:0][31:0] rdata
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [2:0] DRAIN_CYCLES = 3'd4;

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    OPEN,
    MARCH,
    DRAIN,
    CLOSE,
    LEAVE,
    FINISHED
  } mbist_state_t;

  mbist_state_t state;
  logic [2:0]   wait_count;
  logic [2:0]   element;
  logic [7:0]   address;
  logic         phase;
  logic         completed;

  // March C-: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0
  logic element_down;
  logic element_reads;
  logic element_writes;
  logic read_one;
  logic write_one;
  logic element_last_address;
  logic step_address;

  always_comb begin
    element_down = (element == 3'd3) || (element == 3'd4);
    element_reads = (element != 3'd0);
    element_writes = (element != LAST_ELEMENT);
    read_one = (element == 3'd2) || (element == 3'd4);
    write_one = element[0];
    element_last_address = element_down ? (address == 8'd0) : (address == 8'hFF);
    step_address = !(element_reads && element_writes) || phase;
  end

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      element <= '0;
      address <= '0;
      phase <= 1'b0;
      completed <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (run) begin
            state <= ENTER;
            wait_count <= 3'd1;
            completed <= 1'b0;
          end
        end

        ENTER: begin
          if (!run) begin
            state <= IDLE;
          end else if (wait_count == 3'd0) begin
            state <= OPEN;
            wait_count <= 3'd1;
          end else begin
            wait_count <= wait_count - 1'b1;
          end
        end

        OPEN: begin
          if (!run) begin
            state <= CLOSE;
            wait_count <= 3'd1;
          end else if (wait_count == 3'd0) begin
            state <= MARCH;
            element <= '0;
            address <= '0;
            phase <= 1'b0;
          end else begin
            wait_count <= wait_count - 1'b1;
          end
        end

        MARCH: begin
          if (!run) begin
            state <= CLOSE;
            wait_count <= 3'd1;
          end else if (step_address) begin
            phase <= 1'b0;
            if (element_last_address) begin
              if (element == LAST_ELEMENT) begin
                state <= DRAIN;
                wait_count <= DRAIN_CYCLES - 1'b1;
              end else begin
                element <= element + 1'b1;
                address <= (element == 3'd2 || element == 3'd3) ? 8'hFF : 8'h00;
              end
            end else if (element_down) begin
              address <= address - 1'b1;
            end else begin
              address <= address + 1'b1;
            end
          end else begin
            phase <= 1'b1;
          end
        end

        DRAIN: begin
          if (!run) begin
            state <= CLOSE;
            wait_count <= 3'd1;
          end else if (wait_count == 3'd0) begin
            state <= CLOSE;
            wait_count <= 3'd1;
            completed <= 1'b1;
          end else begin
            wait_count <= wait_count - 1'b1;
          end
        end

        CLOSE: begin
          if (wait_count == 3'd0) begin
            state <= LEAVE;
            wait_count <= 3'd1;
          end else begin
            wait_count <= wait_count - 1'b1;
          end
        end

        LEAVE: begin
          if (wait_count != 3'd0) begin
            wait_count <= wait_count - 1'b1;
          end else if (completed && run) begin
            state <= FINISHED;
          end else begin
            state <= IDLE;
          end
        end

        FINISHED: begin
          if (!run) begin
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // macro strobes, registered at the engine
  logic issue_read;
  logic issue_write;

  assign issue_read = (state == MARCH) && run && element_reads && !phase;
  assign issue_write = (state == MARCH) && run && element_writes && (phase || !element_reads);

  logic enable_next;

  assign enable_next = (state == OPEN) || (state == MARCH) || (state == DRAIN) || (state == CLOSE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      bist_din <= '0;
    end else begin
      bist_en <= enable_next;
      bist_men <= issue_read | issue_write;
      bist_wen <= issue_write;
      bist_ren <= issue_read;
      bist_addr <= address;
      bist_din <= {32{write_one}};
    end
  end

  // read check pipeline, aligned with the wrapper's read register
  logic [2:0] check_valid;
  logic [2:0] check_one;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= '0;
      check_one <= '0;
    end else begin
      check_valid <= {check_valid[1:0], issue_read};
      check_one <= {check_one[1:0], read_one};
    end
  end

  logic [NUM_MEMS-1:0] mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch <= '0;
    end else begin
      for (int m = 0; m < NUM_MEMS; m++) begin
        mismatch[m] <= check_valid[2] && (rdata[m] != {32{check_one[2]}});
      end
    end
  end

  // result, cleared at the start of a run and when run falls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else if (state == IDLE || !run) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      done <= (state == FINISHED);
      fail <= fail | (|mismatch);
    end
  end

endmodule
