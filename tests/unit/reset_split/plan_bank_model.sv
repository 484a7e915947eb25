// Context bank side of the registers, with a log of every plan write
//
// It takes a request in the first cycle that bank_req is high, as the
// arbiter does with no plan copy waiting. A write lands in the banks at
// that edge and is done one cycle later, and read data comes two cycles
// after the request. The words keep their contents through the core reset.
`timescale 1ns / 1ps

module plan_bank_model (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bank_req,
  input  logic        bank_write,
  input  logic        bank_track,
  input  logic        bank_upper,
  input  logic        bank_both,
  input  logic [7:0]  bank_slot,
  input  logic [31:0] bank_wdata_lo,
  input  logic [31:0] bank_wdata_hi,
  output logic        bank_done,
  output logic [31:0] bank_rdata
);

  typedef struct {
    longint      time_ps;
    logic [7:0]  slot;
    bit          both;
    logic [31:0] lo;
    logic [31:0] hi;
  } write_t;

  logic [31:0] word [2][256];
  write_t      writes [$];

  logic        pending;
  logic        write_done;
  logic [1:0]  read_delay;
  logic [31:0] read_word;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      write_done <= 1'b0;
      read_delay <= '0;
      read_word <= '0;
    end else begin
      write_done <= 1'b0;
      read_delay <= {read_delay[0], 1'b0};
      if (bank_req && !pending) begin
        pending <= 1'b1;
        if (bank_write) begin
          write_t entry;

          entry.time_ps = longint'($realtime * 1000.0);
          entry.slot = bank_slot;
          entry.both = bank_both;
          entry.lo = bank_wdata_lo;
          entry.hi = bank_wdata_hi;
          writes.push_back(entry);
          word[1][bank_slot] <= bank_wdata_hi;
          if (bank_both) begin
            word[0][bank_slot] <= bank_wdata_lo;
          end
          write_done <= 1'b1;
        end else begin
          read_word <= bank_track ? {bank_slot, 24'h7A7A7A} : word[bank_upper][bank_slot];
          read_delay <= 2'b01;
        end
      end else if (bank_done) begin
        pending <= 1'b0;
      end
    end
  end

  assign bank_done = write_done || read_delay[1];
  assign bank_rdata = read_delay[1] ? read_word : '0;

  // distinct words that no access of the benches writes
  function automatic logic [31:0] initial_word(input int index, input int slot);
    return {4'hA, 4'(index), 8'(slot), 8'(~slot), 8'h5C};
  endfunction

  task automatic fill();
    for (int s = 0; s < 256; s++) begin
      word[0][s] = initial_word(0, s);
      word[1][s] = initial_word(1, s);
    end
    writes.delete();
  endtask

endmodule
