`timescale 1ns/10ps

// Four-state reset of the routed netlist: no unknown output after the resets
module qsic_reset_tb;

  localparam real PERIOD = 6.451;
  localparam real TCK_HALF_PERIOD = 20.0;
  localparam real TCK_PHASE = 13.7;
  localparam int RST_CYCLES = 8;
  localparam int AXI_RST_CYCLES = 4;
  localparam int TRST_CYCLES = 2;
  localparam int SHOWN_FAILURES = 12;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic tck = 1'b0;

  logic rst_n = 1'b1;
  logic axi_rst_n = 1'b1;
  logic trst_n = 1'b1;
  logic [11:0] cmp_i = '0;
  logic [11:0] cmp_q = '0;
  wire [11:0] res_i;
  wire [11:0] res_q;
  wire res_valid;
  logic [31:0] sym_data = '0;
  logic [7:0] sym_slot = '0;
  logic sym_last = 1'b0;
  logic sym_valid = 1'b0;
  wire sym_ready;
  logic slot_start = 1'b0;
  logic [7:0] slot_id = '0;
  logic [9:0] slot_time = '0;
  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [15:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic iso_en = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire tdo;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  logic [7:0] scan_sw_in = '0;
  wire [7:0] scan_sw_out;

  qsic dut (.*);

  // clocks: axi_clk rises on every second rising edge of clk, tck runs apart
  bit clocks_stopped = $test$plusargs("clocks_stopped");
  bit clocks_running = !clocks_stopped;

  initial begin
    wait (clocks_running);
    #(PERIOD / 2.0);
    forever begin
      clk = ~clk;
      if (clk)
        axi_clk = ~axi_clk;
      #(PERIOD / 2.0);
    end
  end

  initial begin
    #(TCK_PHASE);
    while (!clocks_stopped) begin
      tck = 1'b1;
      #(TCK_HALF_PERIOD);
      tck = 1'b0;
      #(TCK_HALF_PERIOD);
    end
  end

  // unknown outputs
  int failures = 0;
  int samples = 0;
  int unknown_samples[string];
  realtime first_unknown[string];
  realtime last_unknown[string];
  logic [31:0] unknown_bits[string];

  task automatic check(string name, logic [31:0] value, int width);
    logic [31:0] mask;
    logic [31:0] bits;
    mask = 32'((64'd1 << width) - 1);
    if (!$isunknown(value & mask))
      return;
    for (int bit_index = 0; bit_index < width; bit_index++)
      bits[bit_index] = $isunknown(value[bit_index]);
    if (!unknown_samples.exists(name)) begin
      unknown_samples[name] = 0;
      first_unknown[name] = $realtime;
      unknown_bits[name] = '0;
    end
    unknown_samples[name]++;
    last_unknown[name] = $realtime;
    unknown_bits[name] |= bits & mask;
    failures++;
    if (failures <= SHOWN_FAILURES)
      $display("RESET FAIL %s is %0d'b%0b at %0.3f ns", name, width, value & mask, $realtime);
  endtask

  // Control outputs always, data outputs while their valid is high (the
  // specification leaves them open otherwise).
  task automatic check_core();
    samples++;
    check("sym_ready", sym_ready, 1);
    check("res_valid", res_valid, 1);
    check("scan_out", scan_out, 16);
    check("scan_sw_out", scan_sw_out, 8);
    if (res_valid === 1'b1) begin
      check("res_i", res_i, 12);
      check("res_q", res_q, 12);
    end
  endtask

  task automatic check_axi();
    check("s_axi_awready", s_axi_awready, 1);
    check("s_axi_wready", s_axi_wready, 1);
    check("s_axi_arready", s_axi_arready, 1);
    check("s_axi_bvalid", s_axi_bvalid, 1);
    check("s_axi_rvalid", s_axi_rvalid, 1);
    if (s_axi_bvalid === 1'b1)
      check("s_axi_bresp", s_axi_bresp, 2);
    if (s_axi_rvalid === 1'b1) begin
      check("s_axi_rresp", s_axi_rresp, 2);
      check("s_axi_rdata", s_axi_rdata, 32);
    end
  endtask

  // Each output is watched from its own reset's release: core outputs at
  // every falling edge of clk, AXI outputs likewise, and tdo, launched on the
  // falling edge of tck, at every rising one.
  bit core_armed = 1'b0;
  bit axi_armed = 1'b0;
  bit tap_armed = 1'b0;
  bit checking = 1'b1;

  always @(negedge clk) begin
    if (checking && core_armed)
      check_core();
    if (checking && axi_armed)
      check_axi();
  end

  always @(posedge tck)
    if (checking && tap_armed)
      check("tdo", tdo, 1);

  // first residual, in rising edges of clk after rst_n rose
  int core_edges = 0;
  int first_valid_edge = -1;

  always @(posedge clk) begin
    if (core_armed) begin
      core_edges++;
      if (first_valid_edge < 0 && res_valid === 1'b1)
        first_valid_edge = core_edges;
    end
  end

  // The core reset asserts at the fifth rising edge of clk after rst_n
  // falls and is released at the third after it rises, and in between
  // every core output must hold its reset value. The ready outputs are low
  // by then, as they fall ahead of the core reset. The AXI outputs are
  // cleared as axi_rst_n falls and stay low while it is low.
  localparam int CORE_ASSERT_EDGES = 5;
  localparam int CORE_RELEASE_EDGES = 3;

  int core_low_edges = 0;
  int core_high_edges = 0;
  int axi_low_edges = 0;
  int low_samples = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
      if (core_high_edges >= CORE_RELEASE_EDGES)
        core_low_edges = 0;
    end
  end

  always @(posedge axi_clk)
    axi_low_edges = axi_rst_n === 1'b0 ? axi_low_edges + 1 : 0;

  task automatic check_low(string name, logic value);
    if (value === 1'b0)
      return;
    failures++;
    if (failures <= SHOWN_FAILURES)
      $display("RESET FAIL %s is %b at %0.3f ns, in reset", name, value, $realtime);
  endtask

  task automatic check_axi_low();
    check_low("s_axi_awready", s_axi_awready);
    check_low("s_axi_wready", s_axi_wready);
    check_low("s_axi_arready", s_axi_arready);
    check_low("s_axi_bvalid", s_axi_bvalid);
    check_low("s_axi_rvalid", s_axi_rvalid);
  endtask

  always @(negedge clk) begin
    if (checking && core_low_edges >= CORE_ASSERT_EDGES) begin
      low_samples++;
      check_low("sym_ready", sym_ready);
      check_low("res_valid", res_valid);
      check_low("s_axi_awready", s_axi_awready);
      check_low("s_axi_wready", s_axi_wready);
      check_low("s_axi_arready", s_axi_arready);
    end
    if (checking && axi_rst_n === 1'b0)
      check_axi_low();
  end

  // data outputs outside their valid, for the record only
  int open_samples[string];

  always @(negedge clk) begin
    if (checking && core_armed) begin
      if ($isunknown({res_i, res_q}) && res_valid !== 1'b1)
        open_samples["res_i/res_q"]++;
      if ($isunknown(s_axi_bresp) && s_axi_bvalid !== 1'b1)
        open_samples["s_axi_bresp"]++;
      if ($isunknown({s_axi_rdata, s_axi_rresp}) && s_axi_rvalid !== 1'b1)
        open_samples["s_axi_rdata/s_axi_rresp"]++;
    end
  end

  // The region's outputs float while VDD_SW is off, so +region_power=off
  // drives them unknown. Only the clamps may then keep them from the ports.
  task automatic region_power_off();
    force dut.u_lanes_sw.sum_i = 'x;
    force dut.u_lanes_sw.sum_q = 'x;
    force dut.u_lanes_sw.save_valid = 'x;
    force dut.u_lanes_sw.save_lane = 'x;
    force dut.u_lanes_sw.save_data = 'x;
    force dut.u_lanes_sw.bist_done = 'x;
    force dut.u_lanes_sw.bist_fail = 'x;
    force dut.u_lanes_sw.scan_out = 'x;
  endtask

  task automatic finish_run();
    foreach (open_samples[name])
      $display("RESET NOTE %s unknown outside its valid in %0d samples", name, open_samples[name]);
    foreach (unknown_samples[name])
      $display("RESET FAIL %s unknown in %0d samples from %0.3f to %0.3f ns, bits %0b", name,
               unknown_samples[name], first_unknown[name], last_unknown[name], unknown_bits[name]);
    if (failures > 0)
      $fatal(1, "RESET FAIL %0d unknown output samples", failures);
    $display("RESET PASS no unknown output");
    $finish;
  endtask

  initial begin : run
    int window;
    string region_power;
    realtime asserted;

    window = 1100;
    void'($value$plusargs("window=%d", window));
    iso_en = 1'b0;
    void'($value$plusargs("iso_en=%b", iso_en));
    region_power = "on";
    void'($value$plusargs("region_power=%s", region_power));
    if (region_power != "on" && region_power != "off")
      $fatal(1, "RESET FAIL +region_power=%s, expected on or off", region_power);
    if (region_power == "off" && iso_en !== 1'b1)
      $fatal(1, "RESET FAIL the region can only be off with +iso_en=1");
    $display("RESET mode: iso_en %b, region power %s, clocks %s", iso_en, region_power,
             clocks_stopped ? "stopped" : "running");
    if (region_power == "off")
      region_power_off();

    // With the clocks stopped the TAP and AXI resets alone must take tdo
    // and the AXI outputs out of X. The core reset needs five edges of clk,
    // so the core outputs are judged from the fifth rising edge after the
    // clocks start, with the resets still low. A flop without reset behind
    // an output then still holds what it took from the unknown state at
    // that edge.
    if (clocks_stopped) begin
      #(4.0 * PERIOD);
      rst_n = 1'b0;
      axi_rst_n = 1'b0;
      trst_n = 1'b0;
      #(PERIOD / 2.0);
      for (int sample = 0; sample < 8; sample++) begin
        check("tdo", tdo, 1);
        check_axi();
        check_axi_low();
        #(PERIOD);
      end
      $display("RESET tdo and AXI outputs sampled 8 times with the resets low and no clock edge");
      clocks_running = 1'b1;
      repeat (CORE_ASSERT_EDGES) @(posedge clk);
      for (int sample = 0; sample < 8; sample++) begin
        @(negedge clk);
        check_core();
        check_axi();
      end
      #(PERIOD / 4.0);
      $display("RESET %0d samples from rising edge %0d of clk, %0d in reset", samples, CORE_ASSERT_EDGES,
               low_samples);
      if (low_samples != 8 || axi_low_edges < 2)
        $fatal(1, "RESET FAIL the resets were not seen at their edges");
      finish_run();
    end

    // A few cycles from the all-X start with the resets high, then all three
    // resets together, each for its minimum length.
    $display("RESET resets low for rst_n %0.3f, axi_rst_n %0.3f, trst_n %0.3f ns, window %0d clk cycles",
             RST_CYCLES * PERIOD, AXI_RST_CYCLES * 2.0 * PERIOD, TRST_CYCLES * 2.0 * TCK_HALF_PERIOD,
             window);
    repeat (4) @(posedge clk);
    #(PERIOD / 5.0);
    asserted = $realtime;
    $display("RESET resets low at %0.3f ns", asserted);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    trst_n = 1'b0;
    fork
      begin
        #(RST_CYCLES * PERIOD);
        rst_n = 1'b1;
        core_armed = 1'b1;
      end
      begin
        #(AXI_RST_CYCLES * 2.0 * PERIOD);
        axi_rst_n = 1'b1;
        axi_armed = 1'b1;
      end
      begin
        #(TRST_CYCLES * 2.0 * TCK_HALF_PERIOD);
        trst_n = 1'b1;
        tap_armed = 1'b1;
      end
    join
    $display("RESET all resets released at %0.3f ns", $realtime);

    repeat (window) @(posedge clk);
    @(negedge clk);
    checking = 1'b0;
    $display("RESET %0d samples of the core outputs, the last %0d clk cycles after the last release",
             samples, window);
    $display("RESET %0d samples in core reset, from rising edge %0d of clk after rst_n fell", low_samples,
             CORE_ASSERT_EDGES);
    if (low_samples < RST_CYCLES - CORE_ASSERT_EDGES + CORE_RELEASE_EDGES)
      $fatal(1, "RESET FAIL only %0d samples in core reset", low_samples);
    if (first_valid_edge >= 0)
      $display("RESET res_valid first high after rising edge %0d of clk with rst_n high", first_valid_edge);
    else
      $display("RESET res_valid stayed low in the window");
    finish_run();
  end

endmodule
