// Queue of one group's lane saves waiting for the tracked-state banks
//
// A group delivers one save a cycle at most, and at most one for each of its
// lanes before the queue has had time to drain, so four entries suffice. The
// queue of the switched group is emptied while the region is off.
module qsic_save_queue #(
  parameter int DEPTH = 4,
  parameter bit SWITCHED = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic        region_ready,
  input  logic        push,
  input  logic [7:0]  push_slot,
  input  logic [63:0] push_word,
  input  logic        pop,
  output logic        head_valid,
  output logic [7:0]  head_slot,
  output logic [63:0] head_word
);

  localparam int PTR_BITS = $clog2(DEPTH);

  logic [7:0]          slot [DEPTH];
  logic [35:0]         fields [DEPTH];
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS:0]   fill;
  logic                flush;
  logic                take;
  logic                give;

  assign flush = SWITCHED && !region_ready;
  assign take = push && !hold && !flush && fill != (PTR_BITS+1)'(DEPTH);
  assign give = pop && head_valid && !hold;

  assign head_valid = fill != '0;
  assign head_slot = slot[read_ptr];
  assign head_word = {1'b0, 1'b1, 10'd0, fields[read_ptr][35:24], 16'd0, fields[read_ptr][23:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr <= '0;
      write_ptr <= '0;
      fill <= '0;
      for (int e = 0; e < DEPTH; e++) begin
        slot[e] <= '0;
        fields[e] <= '0;
      end
    end else if (flush) begin
      read_ptr <= '0;
      write_ptr <= '0;
      fill <= '0;
    end else begin
      if (take) begin
        slot[write_ptr] <= push_slot;
        fields[write_ptr] <= {push_word[51:40], push_word[23:0]};
        write_ptr <= write_ptr + PTR_BITS'(1);
      end
      if (give) begin
        read_ptr <= read_ptr + PTR_BITS'(1);
      end
      fill <= fill + (PTR_BITS+1)'(take) - (PTR_BITS+1)'(give);
    end
  end

endmodule
