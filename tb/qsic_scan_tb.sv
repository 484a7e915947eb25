`timescale 1ns/10ps

// Scan shift of every chain of the routed netlist
module qsic_scan_tb;

  localparam int TOP_CHAINS = 16;
  localparam int GROUP_CHAINS = 8;
  localparam int CHAINS = TOP_CHAINS + GROUP_CHAINS;
  localparam int FLUSH_BITS = 64;
  localparam int RANDOM_BITS = 256;
  localparam int MARGIN_BITS = 64;
  localparam real HALF_PERIOD = 20.0;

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
  logic tdi = 1'b1;
  wire tdo;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  logic [7:0] scan_sw_in = '0;
  wire [7:0] scan_sw_out;

  qsic dut (.*);

  // the tester's shift clock, one waveform on all three clock ports
  always #(HALF_PERIOD) begin
    clk = ~clk;
    axi_clk = ~axi_clk;
    tck = ~tck;
  end

  // chain table
  string chain_name[CHAINS];
  string chain_input[CHAINS];
  int expected_length[CHAINS];
  int measured_length[CHAINS];
  int mismatches[CHAINS];
  int group_length[GROUP_CHAINS];
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("SCAN FAIL %s", message);
  endfunction

  // group chain report, own_flops in the fifth column
  task automatic read_group_report(string path);
    int file;
    string text;
    int chain, group_flops, own_flops;
    string port_in, port_out, first, last;
    bit seen[GROUP_CHAINS];
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read group chain report %s", path));
      return;
    end
    while ($fgets(text, file)) begin
      if (text.len() <= 1 || text.substr(0, 5) == "chain ")
        continue;
      if ($sscanf(text, "%d %s %s %d %d %s %s", chain, port_in, port_out, group_flops, own_flops,
                  first, last) != 7 || chain < 0 || chain >= GROUP_CHAINS || seen[chain]) begin
        fail($sformatf("group chain report line not understood: %s", text));
        continue;
      end
      if (port_in != $sformatf("scan_in[%0d]", chain) || group_flops != 0 || own_flops <= 0) begin
        fail($sformatf("group chain report line not understood: %s", text));
        continue;
      end
      seen[chain] = 1'b1;
      group_length[chain] = own_flops;
    end
    $fclose(file);
    foreach (seen[chain])
      if (!seen[chain])
        fail($sformatf("group chain report has no chain %0d", chain));
  endtask

  // The top's report gives the stitcher's nominal group length (that of the
  // longest group chain) as group_flops, so the part inside u_lanes_aon and
  // u_lanes_sw is taken from the group's own report instead.
  task automatic read_top_report(string path);
    int file;
    string text;
    string word;
    int chain, group_flops, own_flops;
    string port_in, port_out, first, last;
    bit seen[CHAINS];
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read top chain report %s", path));
      return;
    end
    while ($fgets(text, file)) begin
      if (text.len() <= 1 || text.substr(0, 5) == "chain ")
        continue;
      if (text.substr(0, 6) == "region ") begin
        if ($sscanf(text, "%s %d %s %s %d %d %s %s", word, chain, port_in, port_out, group_flops,
                    own_flops, first, last) != 8 || chain < 0 || chain >= GROUP_CHAINS
            || seen[TOP_CHAINS + chain] || own_flops != 0
            || port_in != $sformatf("scan_sw_in[%0d]", chain)
            || port_out != $sformatf("scan_sw_out[%0d]", chain)) begin
          fail($sformatf("top chain report line not understood: %s", text));
          continue;
        end
        seen[TOP_CHAINS + chain] = 1'b1;
        chain_name[TOP_CHAINS + chain] = port_out;
        chain_input[TOP_CHAINS + chain] = port_in;
        expected_length[TOP_CHAINS + chain] = group_length[chain];
        if (group_flops != group_length[chain])
          $display("SCAN NOTE %s: top report gives %0d group flops, group report %0d",
                   port_out, group_flops, group_length[chain]);
        continue;
      end
      if ($sscanf(text, "%d %s %s %d %d %s %s", chain, port_in, port_out, group_flops, own_flops,
                  first, last) != 7 || chain < 0 || chain >= TOP_CHAINS || seen[chain]
          || port_in != $sformatf("scan_in[%0d]", chain)
          || port_out != $sformatf("scan_out[%0d]", chain)
          || (chain < GROUP_CHAINS) != (group_flops > 0)) begin
        fail($sformatf("top chain report line not understood: %s", text));
        continue;
      end
      seen[chain] = 1'b1;
      chain_name[chain] = port_out;
      chain_input[chain] = port_in;
      expected_length[chain] = own_flops + (chain < GROUP_CHAINS ? group_length[chain] : 0);
      if (chain < GROUP_CHAINS && group_flops != group_length[chain])
        $display("SCAN NOTE %s: top report gives %0d group flops, group report %0d",
                 port_out, group_flops, group_length[chain]);
    end
    $fclose(file);
    foreach (seen[chain])
      if (!seen[chain])
        fail($sformatf("top chain report has no chain %0d", chain));
  endtask

  // stimulus and observation, one bit a chain and a cycle
  logic [CHAINS-1:0] stimulus[];
  logic [CHAINS-1:0] observed[];

  // Lag at which the output of one chain repeats the input of another (or
  // its own) over the whole run. Every lag is tried, so a chain that is too
  // short or too long is seen as such; more than one lag that fits means the
  // pattern was too weak.
  function automatic int find_lag(int output_chain, int input_chain, int cycles, int longest,
                                  output int fits);
    int lag = -1;
    fits = 0;
    for (int candidate = 1; candidate <= longest; candidate++) begin
      bit same = 1'b1;
      for (int cycle = candidate - 1; cycle < cycles && same; cycle++)
        same = observed[cycle][output_chain] === stimulus[cycle + 1 - candidate][input_chain];
      if (same) begin
        fits++;
        if (lag < 0)
          lag = candidate;
      end
    end
    return lag;
  endfunction

  initial begin : run
    string top_report, group_report;
    int scan_flops;
    int longest_expected;
    int cycles, longest, fits, first_bad;
    int total_top, total_region, unmeasured;

    if (!$value$plusargs("top_chains=%s", top_report) || !$value$plusargs("group_chains=%s", group_report)
        || !$value$plusargs("scan_flops=%d", scan_flops))
      $fatal(1, "SCAN FAIL +top_chains=FILE, +group_chains=FILE and +scan_flops=N are required");
    read_group_report(group_report);
    read_top_report(top_report);
    if (failures > 0)
      $fatal(1, "SCAN FAIL %0d errors in the chain reports", failures);
    longest_expected = 0;
    foreach (expected_length[chain])
      longest_expected = expected_length[chain] > longest_expected ? expected_length[chain] : longest_expected;

    // stimulus: a 0011 flush, then random bits
    cycles = longest_expected + MARGIN_BITS + FLUSH_BITS + RANDOM_BITS;
    longest = cycles - RANDOM_BITS;
    stimulus = new[cycles];
    observed = new[cycles];
    for (int cycle = 0; cycle < cycles; cycle++)
      for (int chain = 0; chain < CHAINS; chain++)
        stimulus[cycle][chain] = cycle < FLUSH_BITS ? cycle[1] : 1'($urandom);

    // shift: inputs change and outputs are read at the falling edge
    {scan_sw_in, scan_in} = stimulus[0];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      observed[cycle] = {scan_sw_out, scan_out};
      if (cycle + 1 < cycles)
        {scan_sw_in, scan_in} = stimulus[cycle + 1];
    end

    // compare
    $display("SCAN chain         expected  measured  mismatches");
    total_top = 0;
    total_region = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured_length[chain] = find_lag(chain, chain, cycles, longest, fits);
      if (fits != 1)
        measured_length[chain] = -1;
      mismatches[chain] = 0;
      first_bad = -1;
      for (int cycle = expected_length[chain] - 1; cycle < cycles; cycle++)
        if (observed[cycle][chain] !== stimulus[cycle + 1 - expected_length[chain]][chain]) begin
          mismatches[chain]++;
          if (first_bad < 0)
            first_bad = cycle;
        end
      $display("SCAN %s%s %8d  %8s  %10d", chain_name[chain], {14 - chain_name[chain].len(){" "}},
               expected_length[chain], fits == 1 ? $sformatf("%0d", measured_length[chain]) : "-",
               mismatches[chain]);
      if (fits != 1)
        fail($sformatf("%s: %0d lags of 1 to %0d fit the output, expected exactly one", chain_name[chain],
                       fits, longest));
      else if (measured_length[chain] != expected_length[chain])
        fail($sformatf("%s: measured length %0d, report gives %0d", chain_name[chain],
                       measured_length[chain], expected_length[chain]));

      // a chain that was crossed with another
      if (fits == 0)
        for (int other = 0; other < CHAINS; other++) begin
          int lag, other_fits;
          if (other == chain)
            continue;
          lag = find_lag(chain, other, cycles, longest, other_fits);
          if (other_fits == 1)
            $display("SCAN NOTE %s repeats %s after %0d flops", chain_name[chain], chain_input[other], lag);
        end
      if (mismatches[chain] > 0)
        fail($sformatf("%s: %0d of %0d bits differ from the input %0d cycles earlier, first at shift cycle %0d",
                       chain_name[chain], mismatches[chain], cycles - expected_length[chain] + 1,
                       expected_length[chain], first_bad));
      if (fits == 1) begin
        if (chain < TOP_CHAINS)
          total_top += measured_length[chain];
        else
          total_region += measured_length[chain];
      end
    end

    // Every scan flop of the netlists must sit on one of the chains.
    unmeasured = 0;
    foreach (measured_length[chain])
      unmeasured += measured_length[chain] < 0;
    $display("SCAN flops on the chains %0d (scan_out %0d, scan_sw_out %0d)%s", total_top + total_region,
             total_top, total_region, unmeasured ? $sformatf(", %0d chains not measured", unmeasured) : "");
    $display("SCAN scan flops in the netlists %0d", scan_flops);
    if (unmeasured == 0 && scan_flops != total_top + total_region)
      fail($sformatf("%0d scan flops in the netlists, %0d on the chains", scan_flops, total_top + total_region));

    if (failures > 0)
      $fatal(1, "SCAN FAIL %0d errors", failures);
    $display("SCAN PASS %0d chains, %0d shift cycles", CHAINS, cycles);
    $finish;
  end

endmodule
