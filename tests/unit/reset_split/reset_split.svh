// Clocks and split reset clear of the reset split benches

// clocks: clk at 155 MHz, axi_clk at half of it, first rising edges together
localparam int CLK_PS = 6451;
localparam int AXI_PS = 2 * CLK_PS;

logic clk;
logic axi_clk;

initial begin
  clk = 1'b0;
  #6.451;
  forever begin
    clk = 1'b1;
    #3.226;
    clk = 1'b0;
    #3.225;
  end
end

initial begin
  axi_clk = 1'b0;
  #6.451;
  forever begin
    axi_clk = 1'b1;
    #6.451;
    axi_clk = 1'b0;
    #6.451;
  end
end

function automatic longint now_ps();
  return longint'($realtime * 1000.0);
endfunction

function automatic bit clk_rises_at(input longint t);
  return t > 0 && t % CLK_PS == 0;
endfunction

// first rising edge of axi_clk after t
function automatic longint axi_rise_after(input longint t);
  longint k;

  k = t / CLK_PS + 1;
  if (k % 2 == 0) begin
    k++;
  end
  return k * CLK_PS;
endfunction

// core synchronizer as the top builds it
// The script defines SYNC_HAS_LAG for an RTL whose synchronizer has
// ASSERT_LAG, so that the benches still build with release 1.2 and before.
// The bench signal rst_early_n takes the sampled pin through .* where the
// port exists.
`ifdef SYNC_HAS_LAG
  `define CORE_RST_SYNC qsic_reset_sync #(.ASSERT_LAG (2))
`else
  `define CORE_RST_SYNC qsic_reset_sync
`endif

// Extra clk cycles from the pin to the core reset over the plain
// synchronizer. The sweeps start this much earlier for either RTL.
localparam int LAG_PS = 3 * CLK_PS;

// model settings

int unsigned split_seed;
int unsigned split_point;
int unsigned split_skew_ps;
int unsigned skew_min_ps;
int unsigned skew_max_ps;
int unsigned window_ps;
bit          split_on;

function automatic int unsigned split_hash(input int unsigned a, input int unsigned b);
  int unsigned h;

  h = a ^ (b * 32'h9E37_79B9) ^ 32'h7F4A_7C15;
  h = h ^ (h >> 16);
  h = h * 32'h85EB_CA6B;
  h = h ^ (h >> 13);
  h = h * 32'hC2B2_AE35;
  h = h ^ (h >> 16);
  return h;
endfunction

function automatic int unsigned point_draw(input int unsigned salt);
  return split_hash(split_hash(split_seed, split_point), salt);
endfunction

// At odd points every flop draws its own delay up to the skew. At even
// points the flops of a register go together: half of the registers take
// the clear in the first half of the skew and half in the second, each flop
// within a quarter of the skew of its register.
function automatic int unsigned clear_delay(input int unsigned id, input int bit_index);
  int unsigned draw;

  draw = point_draw(id);
  if (split_point % 2 == 1) begin
    return split_hash(draw, bit_index + 1) % (split_skew_ps + 1);
  end
  return (draw[31] ? split_skew_ps / 2 : 0)
       + draw[30:0] % (split_skew_ps / 4 + 1)
       + split_hash(draw, bit_index + 1) % (split_skew_ps / 4 + 1);
endfunction

// Arrival of the clear at each flop, in ps. A clear never lands in the time
// step of a rising clk edge, where the zero-delay order would decide.
function automatic longint clear_arrival(input longint fall, input int unsigned id, input int bit_index);
  longint t;

  t = fall + longint'(clear_delay(id, bit_index));
  if (t <= fall) begin
    t = fall + 1;
  end
  if (clk_rises_at(t)) begin
    t++;
  end
  return t;
endfunction

// Holds REG, flop by flop, at the value it had when NET fell, until the
// clear reaches that flop. The value that the clear gives is read 1 ps after
// the fall, so a register that NET does not clear is never forced. For that
// 1 ps the register shows the cleared value, which no clock edge samples.
// ID names the process and its flag in the bench's held_now, and DRAW the
// delays, which the same register of two instances shares.
`define SPLIT_CLEAR(NET, REG, ID, DRAW) \
  always @(negedge NET) begin : split_``ID \
    logic [63:0] held; \
    logic [63:0] cleared; \
    logic [63:0] changed; \
    logic [63:0] landed; \
    longint      fall; \
    longint      arrival [64]; \
    longint      next; \
    if (split_on) begin \
      fall = now_ps(); \
      held = 64'(REG); \
      #0.001; \
      cleared = 64'(REG); \
      changed = held ^ cleared; \
      if (changed != '0) begin \
        held_now[ID] = 1'b1; \
        landed = '0; \
        for (int b = 0; b < 64; b++) begin \
          arrival[b] = clear_arrival(fall, DRAW, b); \
          if (changed[b] && arrival[b] <= fall + 1) begin \
            landed[b] = 1'b1; \
          end \
        end \
        force REG = $bits(REG)'((held & ~landed) | (cleared & landed)); \
        while (landed != changed) begin \
          next = fall + 1000000; \
          for (int b = 0; b < 64; b++) begin \
            if (changed[b] && !landed[b] && arrival[b] < next) begin \
              next = arrival[b]; \
            end \
          end \
          #(real'(next - now_ps()) / 1000.0); \
          for (int b = 0; b < 64; b++) begin \
            if (changed[b] && arrival[b] <= next) begin \
              landed[b] = 1'b1; \
            end \
          end \
          force REG = $bits(REG)'((held & ~landed) | (cleared & landed)); \
        end \
        release REG; \
        held_now[ID] = 1'b0; \
      end \
    end \
  end

// Port outputs at every axi_clk edge from the fall of the swept pin. No
// ready output may be high at an edge at which the core reset is asserted,
// or at which it asserts, and no ready or valid output at an edge while
// axi_rst_n is low. The outputs and both resets are taken as they stand
// before the edge, and the core reset once more 1 ps after it. The resets
// of the bring-up are not judged.
int     ready_in_core_reset;
int     output_in_axi_reset;
string  port_note;

task automatic clear_port_counts();
  ready_in_core_reset = 0;
  output_in_axi_reset = 0;
  port_note = "";
endtask

`define PORT_RESET_MONITOR \
  always @(posedge axi_clk) begin : port_reset_monitor \
    logic [2:0] readies; \
    logic [1:0] valids; \
    logic       core_before; \
    logic       axi_before; \
    longint     edge_ps; \
    readies = {s_axi_awready, s_axi_wready, s_axi_arready}; \
    valids = {s_axi_bvalid, s_axi_rvalid}; \
    core_before = core_rst_n; \
    axi_before = axi_rst_n; \
    edge_ps = now_ps(); \
    #0.001; \
    if (split_on && readies != 3'b000 && !(core_before && core_rst_n)) begin \
      ready_in_core_reset++; \
      if (ready_in_core_reset <= 2) begin \
        port_note = {port_note, $sformatf(" readies %b at %0d ps in the core reset;", readies, edge_ps)}; \
      end \
    end \
    if (split_on && (readies != 3'b000 || valids != 2'b00) && !axi_before) begin \
      output_in_axi_reset++; \
      if (output_in_axi_reset <= 2) begin \
        port_note = {port_note, $sformatf(" readies %b, bvalid and rvalid %b at %0d ps in the AXI reset;", \
                                          readies, valids, edge_ps)}; \
      end \
    end \
  end
