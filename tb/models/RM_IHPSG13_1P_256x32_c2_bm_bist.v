// SRAM macro model for the benches: the kit's behavioral core with a check
// of the BIST mode switch
//
// The macro allows no memory operation in the cycle before and the cycle
// after A_BIST_EN changes, and a BIST engine keeps every enable low at the
// two rising edges on either side of its own switch. A reset stops the
// engine at once instead, just after a clock edge, and takes every BIST
// input to 0 in that time step. Such a switch is not checked against the
// edges before it, since BIST writes every word again before it reads it.
// The inputs are judged at the falling edge after the switch, when the time
// step has settled. The edges after every switch are checked. The check
// starts once the macro has been quiet (A_BIST_EN and every enable low) at
// two edges in a row with every BIST input at its reset value, so that a run
// from a random start state is judged only after reset has acted. The core
// reset takes five clock edges to assert, and a random state can leave the
// macro quiet for two of them.
//
// A testbench can also open a quiet window, in which no macro may take a
// functional access (A_MEN high outside BIST mode) at a rising edge. The
// macros count the edges that they judge in it and name those that take one.
// And it can count the functional reads that the symbol banks of the lanes
// (the macros inside a u_lane instance) take at the rising edge at read_at.
package qsic_sram_watch;
  realtime quiet_from = 0.0;
  realtime quiet_to = -1.0;
  int      quiet_edges = 0;
  int      quiet_hits = 0;
  string   quiet_names = "";
  realtime read_at = -1.0;
  int      lane_reads = 0;
endpackage

`define QSIC_SRAM_WATCH

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM
);

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (8)
  ) u_core (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  // +sram_start=H: every word holds H at time 0
  reg [31:0] start_word;
  integer word;

  initial begin
    if ($value$plusargs("sram_start=%h", start_word))
      for (word = 0; word < 256; word = word + 1)
        u_core.memory[word] = start_word;
  end

  // enables at the last two rising edges, newest in bit 0
  reg [1:0] busy = 2'b00;
  reg [1:0] quiet = 2'b00;
  reg armed = 1'b0;
  reg [1:0] checks_after = 2'd0;

  // a switch waiting for its inputs to settle before the edges ahead of it
  // are judged
  reg switched = 1'b0;
  reg switched_to;
  reg [1:0] busy_before;

  wire bist_cleared = A_BIST_MEN === 1'b0 && A_BIST_WEN === 1'b0 && A_BIST_REN === 1'b0
                      && A_BIST_ADDR === 8'd0 && A_BIST_DIN === 32'd0;

  always @(A_BIST_EN) begin
    if (armed && (A_BIST_EN === 1'b0 || A_BIST_EN === 1'b1)) begin
      switched = 1'b1;
      switched_to = A_BIST_EN;
      busy_before = busy;
      checks_after = 2'd2;
    end
  end

  always @(negedge A_CLK) begin
    if (switched) begin
      switched = 1'b0;
      if (busy_before != 2'b00 && !(switched_to === 1'b0 && A_BIST_EN === 1'b0 && bist_cleared))
        $error("%m: A_BIST_EN changed to %b with a memory enable high at the edges before (%b)", switched_to,
               busy_before);
    end
  end

  // whether this macro is a symbol bank of a lane
  bit in_lane = 1'b0;
  initial begin : find_lane
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 7 <= path.len(); i++)
      if (path.substr(i, i + 6) == "u_lane.")
        in_lane = 1'b1;
  end

  always @(posedge A_CLK) begin
    if (in_lane && A_BIST_EN !== 1'b1 && A_MEN === 1'b1 && A_REN === 1'b1
        && $realtime > qsic_sram_watch::read_at - 0.001 && $realtime < qsic_sram_watch::read_at + 0.001)
      qsic_sram_watch::lane_reads++;
    if ($realtime > qsic_sram_watch::quiet_from && $realtime <= qsic_sram_watch::quiet_to) begin
      qsic_sram_watch::quiet_edges++;
      if (A_BIST_EN !== 1'b1 && A_MEN !== 1'b0) begin
        qsic_sram_watch::quiet_hits++;
        if (qsic_sram_watch::quiet_hits <= 8)
          qsic_sram_watch::quiet_names = {qsic_sram_watch::quiet_names, " ", $sformatf("%m")};
      end
    end
    busy = {busy[0], (A_MEN !== 1'b0) || (A_BIST_MEN !== 1'b0)};
    quiet = {quiet[0], !busy[0] && A_BIST_EN === 1'b0 && bist_cleared};
    armed = armed || quiet == 2'b11;
    if (checks_after != 2'd0) begin
      if (busy[0])
        $error("%m: memory enable high %0d edges after A_BIST_EN changed", 3 - checks_after);
      checks_after = checks_after - 2'd1;
    end
  end

endmodule
