// Memory BIST sequencing in the core clock domain
//
// A BIST request from the test access port first holds the core. After the
// quiet time every memory enable has been low for more than two cycles, and we
// start the three engines together. Their result is held in registers and
// handed back through a done flag, which the test access port synchronizes
// before it samples the fail bits. An engine reports done only after it has
// left BIST mode, so a request that falls after done, or before the engines
// start, releases the hold in the next cycle. A request that falls while the
// engines run waits until they have left BIST mode. BIST overwrites every
// memory, the contexts included, so a core reset and a reload of the carrier
// plan must follow it.
module qsic_bist_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic bist_req,
  input  logic region_ready,
  output logic core_hold,
  output logic bist_run,
  input  logic top_done,
  input  logic top_fail,
  input  logic aon_done,
  input  logic aon_fail,
  input  logic sw_done,
  input  logic sw_fail,
  output logic bist_done,
  output logic [2:0] bist_fail
);

  // Cycles from core_hold to bist_run. The groups register hold once and the
  // units stop their memories one or two cycles later, so eight cycles leave
  // every enable low for at least two cycles before the engines start.
  localparam logic [3:0] QUIET_CYCLES = 4'd8;

  // Cycles from bist_run falling in mid-run to core_hold falling. The group
  // input register adds one cycle to the five the engine needs to leave.
  localparam logic [3:0] LEAVE_CYCLES = 4'd8;

  typedef enum logic [2:0] {
    IDLE,
    QUIET,
    RUNNING,
    FINISHED,
    LEAVING
  } bist_state_t;

  // request from the tck domain
  logic request;

  qsic_sync2 u_sync_bist_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_req),
    .q     (request)
  );

  // The switched group counts as passed while its region is off.
  logic all_done;
  logic sw_counts_done;

  assign sw_counts_done = sw_done | ~region_ready;
  assign all_done = top_done & aon_done & sw_counts_done;

  bist_state_t state;
  logic [3:0]  wait_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      core_hold <= 1'b0;
      bist_run <= 1'b0;
      bist_done <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request) begin
            state <= QUIET;
            wait_count <= QUIET_CYCLES;
            core_hold <= 1'b1;
          end
        end

        QUIET: begin
          if (!request) begin
            state <= IDLE;
            core_hold <= 1'b0;
          end else if (wait_count == 4'd0) begin
            state <= RUNNING;
            bist_run <= 1'b1;
          end else begin
            wait_count <= wait_count - 1'b1;
          end
        end

        RUNNING: begin
          if (!request) begin
            state <= LEAVING;
            wait_count <= LEAVE_CYCLES;
            bist_run <= 1'b0;
          end else if (all_done) begin
            state <= FINISHED;
          end
        end

        FINISHED: begin
          bist_done <= 1'b1;
          if (!request) begin
            state <= IDLE;
            core_hold <= 1'b0;
            bist_run <= 1'b0;
            bist_done <= 1'b0;
          end
        end

        LEAVING: begin
          if (wait_count == 4'd0) begin
            state <= IDLE;
            core_hold <= 1'b0;
          end else begin
            wait_count <= wait_count - 1'b1;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // The fail bits keep their value through a core reset, so the test access
  // port never samples them while a reset clears them. It shows them only
  // while its synchronized done flag is high, and the reset clears that.
  // The core reset also gates their update as data, since the state that
  // selects it settles late behind the reset's buffer tree.
  always_ff @(posedge clk) begin
    if (rst_n && state == IDLE && request) begin
      bist_fail <= '0;
    end else if (rst_n && state == RUNNING && request && all_done) begin
      bist_fail <= {top_fail, aon_fail, sw_fail & region_ready};
    end
  end

endmodule
