`timescale 1ns/1ps

// Top-level testbench of qsic
module qsic_tb;

  import qsic_tb_pkg::*;

  localparam int LATENCY = 1032;
  localparam int READY_CYCLE = 2;
  localparam int AXI_TIMEOUT_LINES = 800;
  localparam int WATCHDOG_MARGIN_LINES = 4000;
  localparam int RESP_FREE = 'hF;
  localparam int LEAVE_EDGES = 4;
  localparam int CORE_RELEASE_LINES = 3;
  localparam int CORE_ASSERT_LINES = 5;
  localparam int CORE_UNKNOWN_LINES = 4;

  // lane count of the configuration
`ifdef QSIC_LANES_PER_GROUP
  localparam int BENCH_LANES = 2 * `QSIC_LANES_PER_GROUP;
`else
  localparam int BENCH_LANES = 4;
`endif

  typedef struct packed {
    logic rst_n;
    logic axi_rst_n;
    logic iso_en;
    logic [11:0] cmp_i;
    logic [11:0] cmp_q;
    logic slot_start;
    logic [7:0] slot_id;
    logic [9:0] slot_time;
    logic sym_valid;
    logic [7:0] sym_slot;
    logic sym_last;
    logic [31:0] sym_data;
  } stim_t;

  // care bits: res_valid, res_i, res_q, sym_ready
  typedef struct packed {
    logic [3:0] care;
    logic res_valid;
    logic [11:0] res_i;
    logic [11:0] res_q;
    logic sym_ready;
  } expect_t;

  typedef struct {
    int start;
    bit write;
    logic [15:0] addr;
    logic [31:0] wdata;
    int resp;
    logic [31:0] rdata;
    logic [31:0] mask;
    logic [3:0] strobe;
    int group;
    int member;
    int ready;
    int file_line;
  } access_t;

  // clocks and ports
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  wire tck;
  wire trst_n;
  wire tms;
  wire tdi;
  wire tdo;

  logic rst_n;
  logic axi_rst_n;
  logic [11:0] cmp_i;
  logic [11:0] cmp_q;
  wire [11:0] res_i;
  wire [11:0] res_q;
  wire res_valid;
  logic [31:0] sym_data;
  logic [7:0] sym_slot;
  logic sym_last;
  logic sym_valid;
  wire sym_ready;
  logic slot_start;
  logic [7:0] slot_id;
  logic [9:0] slot_time;
  logic [15:0] s_axi_awaddr;
  logic s_axi_awvalid;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic s_axi_arvalid;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready;
  logic iso_en;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  wire [15:0] scan_out;
  logic [7:0] scan_sw_in;
  wire [7:0] scan_sw_out;

  qsic dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .tck(tck),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .trst_n(trst_n),
    .cmp_i(cmp_i),
    .cmp_q(cmp_q),
    .res_i(res_i),
    .res_q(res_q),
    .res_valid(res_valid),
    .sym_data(sym_data),
    .sym_slot(sym_slot),
    .sym_last(sym_last),
    .sym_valid(sym_valid),
    .sym_ready(sym_ready),
    .slot_start(slot_start),
    .slot_id(slot_id),
    .slot_time(slot_time),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .iso_en(iso_en),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_sw_in(scan_sw_in),
    .scan_sw_out(scan_sw_out)
  );

  // tck runs at 25 MHz with a phase that shares no edge with clk
  qsic_tb_tap #(.HALF_PERIOD(20.0), .PHASE(13.7)) tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo)
  );

  // run settings
  string test = "";
  string cases = "tests/cases";
  string case_dir;
  real period_ns = 6.451;
  real drive_delay = 0.0;

  // vectors
  stim_t stim[$];
  expect_t expected[$];
  access_t accesses[$];
  string info_lines[$];

  // read groups of axi.txt, each with exactly one read that holds the event
  int group_members[int];
  int group_answered[int];
  int group_raised[int];
  int group_raised_member[int];

  // per-line observations
  int line = -1;
  bit seen_valid[];
  bit seen_ready[];
  realtime line_time[$];

  // Resets as their synchronizers see them. running counts the lines since
  // the core left reset (cycle 0 is 1), 0 while it is in reset. axi_sampled
  // holds axi_rst_n at the last three edges of axi_clk, and axi_edges how
  // many of them there have been.
  bit core_reset_known = 1'b0;
  int running = 0;
  bit core_in_reset[];
  bit axi_sampled[3] = '{1'b1, 1'b1, 1'b1};
  int axi_edges = 0;
  int epochs[$];
  bit outputs_armed = 1'b0;
  bit axi_armed = 1'b0;
  int compared = 0;

  // lines that expect.txt does not decide, and lines that differed from it
  bit skipped[];
  bit differed[];

  // BIST hold, as the bench requested it through the TAP
  bit hold_expected = 1'b0;
  bit hold_since_reset = 1'b0;
  realtime request_fell = 0.0;
  bit tap_done = 1'b1;
  int start_updates = -1;
  int start_line = -1;

  // clocks

  // axi_clk toggles in the same step as the rising edge of clk, so both
  // domains see their edges together and no delta race between them.
  initial begin
    wait (drive_delay > 0.0);
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // vector files

  function automatic int open_case(string name);
    string path;
    int fd;
    path = {case_dir, "/", name};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      $finish;
    end
    return fd;
  endfunction

  function automatic bit space(byte c);
    return c == 8'd32 || c == 8'd9 || c == 8'd10 || c == 8'd13;
  endfunction

  function automatic bit blank(string text);
    for (int i = 0; i < text.len(); i++) begin
      byte c;
      c = text.getc(i);
      if (c == "#")
        return 1'b1;
      if (!space(c))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit is_hex(string token);
    if (token.len() == 0)
      return 1'b0;
    for (int i = 0; i < token.len(); i++) begin
      byte c;
      c = token.getc(i);
      if (!((c >= "0" && c <= "9") || (c >= "a" && c <= "f") || (c >= "A" && c <= "F")))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void bad_line(string name, int number, string text);
    fail($sformatf("%s line %0d does not parse: %s", name, number, text));
    $finish;
  endfunction

  function automatic void read_stim();
    int fd;
    int number;
    string text;
    int v[12];
    stim_t s;
    fd = open_case("stim.txt");
    number = 0;
    while ($fgets(text, fd) > 0) begin
      number++;
      if (blank(text))
        continue;
      if ($sscanf(text, "%h %h %h %h %h %h %h %h %h %h %h %h",
                  v[0], v[1], v[2], v[3], v[4], v[5], v[6], v[7], v[8], v[9], v[10], v[11]) != 12)
        bad_line("stim.txt", number, text);
      if (v[0] > 1 || v[1] > 1 || v[2] > 1 || v[3] > 'hFFF || v[4] > 'hFFF || v[5] > 1
          || v[6] > 'hFF || v[7] > 'h3FF || v[8] > 1 || v[9] > 'hFF || v[10] > 1)
        bad_line("stim.txt", number, text);
      s.rst_n = v[0][0];
      s.axi_rst_n = v[1][0];
      s.iso_en = v[2][0];
      s.cmp_i = v[3][11:0];
      s.cmp_q = v[4][11:0];
      s.slot_start = v[5][0];
      s.slot_id = v[6][7:0];
      s.slot_time = v[7][9:0];
      s.sym_valid = v[8][0];
      s.sym_slot = v[9][7:0];
      s.sym_last = v[10][0];
      s.sym_data = v[11];
      stim.push_back(s);
    end
    $fclose(fd);
  endfunction

  // a field of x or - is not compared
  function automatic void read_expect();
    int fd;
    int number;
    string text;
    string token[4];
    int value[4];
    expect_t e;
    fd = open_case("expect.txt");
    number = 0;
    while ($fgets(text, fd) > 0) begin
      number++;
      if (blank(text))
        continue;
      if ($sscanf(text, "%s %s %s %s", token[0], token[1], token[2], token[3]) != 4)
        bad_line("expect.txt", number, text);
      for (int i = 0; i < 4; i++) begin
        if (token[i] == "x" || token[i] == "X" || token[i] == "-") begin
          e.care[3 - i] = 1'b0;
          value[i] = 0;
        end else if (is_hex(token[i])) begin
          e.care[3 - i] = 1'b1;
          value[i] = token[i].atohex();
        end else begin
          bad_line("expect.txt", number, text);
        end
      end
      if (value[0] > 1 || value[1] > 'hFFF || value[2] > 'hFFF || value[3] > 1)
        bad_line("expect.txt", number, text);
      e.res_valid = value[0][0];
      e.res_i = value[1][11:0];
      e.res_q = value[2][11:0];
      e.sym_ready = value[3][0];
      expected.push_back(e);
    end
    $fclose(fd);
  endfunction

  function automatic bit is_decimal(string token);
    if (token.len() == 0)
      return 1'b0;
    for (int i = 0; i < token.len(); i++)
      if (token.getc(i) < "0" || token.getc(i) > "9")
        return 1'b0;
    return 1'b1;
  endfunction

  // optional fields after the seven columns: strb=H on a write, one=N on
  // the reads of a group and on the writes between them, ready=N on an
  // access whose bready or rready waits N lines from its start
  function automatic void read_options(string text, int number, ref access_t a);
    string words[$];
    string value;
    split(text, words);
    a.strobe = 4'hF;
    a.group = -1;
    a.member = 0;
    a.ready = 0;
    for (int j = 7; j < words.size(); j++) begin
      if (words[j].len() == 6 && words[j].substr(0, 4) == "strb=" && is_hex(words[j].substr(5, 5)) && a.write) begin
        a.strobe = 4'(words[j].substr(5, 5).atohex());
      end else if (words[j].len() > 6 && words[j].substr(0, 5) == "ready=") begin
        value = words[j].substr(6, words[j].len() - 1);
        if (!is_decimal(value))
          bad_line("axi.txt", number, text);
        a.ready = value.atoi();
      end else if (words[j].len() > 4 && words[j].substr(0, 3) == "one=" && a.resp == 0 && (a.write || a.mask != 0)) begin
        value = words[j].substr(4, words[j].len() - 1);
        if (!is_decimal(value))
          bad_line("axi.txt", number, text);
        a.group = value.atoi();
      end else begin
        bad_line("axi.txt", number, text);
      end
    end
    if (a.group >= 0 && !group_members.exists(a.group)) begin
      group_members[a.group] = 0;
      group_answered[a.group] = 0;
      group_raised[a.group] = 0;
      group_raised_member[a.group] = -1;
    end
    if (a.group >= 0 && !a.write) begin
      a.member = group_members[a.group];
      group_members[a.group]++;
    end
  endfunction

  function automatic void read_axi();
    int fd;
    int number;
    string text;
    int v[7];
    access_t a;
    fd = open_case("axi.txt");
    number = 0;
    while ($fgets(text, fd) > 0) begin
      number++;
      if (blank(text))
        continue;
      if ($sscanf(text, "%h %h %h %h %h %h %h", v[0], v[1], v[2], v[3], v[4], v[5], v[6]) != 7)
        bad_line("axi.txt", number, text);
      if (v[0] < 0 || v[0][0] || v[1] > 1 || v[2] > 'hFFFF || (v[4] > 3 && v[4] != RESP_FREE))
        bad_line("axi.txt", number, text);
      if (accesses.size() > 0 && v[0] < accesses[$].start)
        bad_line("axi.txt", number, text);
      a.start = v[0];
      a.write = v[1] == 0;
      a.addr = v[2][15:0];
      a.wdata = v[3];
      a.resp = v[4];
      a.rdata = v[5];
      a.mask = v[6];
      a.file_line = number;
      read_options(text, number, a);
      accesses.push_back(a);
    end
    $fclose(fd);
  endfunction

  function automatic void read_info();
    int fd;
    string text;
    string key;
    fd = open_case("info.txt");
    while ($fgets(text, fd) > 0) begin
      if (blank(text))
        continue;
      if ($sscanf(text, "%s", key) != 1)
        bad_line("info.txt", info_lines.size() + 1, text);
      info_lines.push_back(text);
    end
    $fclose(fd);
  endfunction

  function automatic void split(string text, ref string words[$]);
    string word;
    word = "";
    words.delete();
    for (int i = 0; i < text.len(); i++) begin
      byte c;
      c = text.getc(i);
      if (space(c)) begin
        if (word.len() > 0)
          words.push_back(word);
        word = "";
      end else begin
        word = {word, string'(c)};
      end
    end
    if (word.len() > 0)
      words.push_back(word);
  endfunction

  // decimal values given for a key, none when the key is absent
  function automatic void info_list(string key, ref int values[$]);
    string words[$];
    values.delete();
    foreach (info_lines[i]) begin
      split(info_lines[i], words);
      if (words.size() > 0 && words[0] == key) begin
        for (int j = 1; j < words.size(); j++)
          values.push_back(words[j].atoi());
        return;
      end
    end
  endfunction

  function automatic int info_value(string key);
    int values[$];
    info_list(key, values);
    if (values.size() == 0) begin
      fail($sformatf("info.txt gives no %s", key));
      return -1;
    end
    return values[0];
  endfunction

  // drive

  task automatic apply(int k);
    stim_t s;
    s = stim[k];
    rst_n = s.rst_n;
    axi_rst_n = s.axi_rst_n;
    iso_en = s.iso_en;
    cmp_i = s.cmp_i;
    cmp_q = s.cmp_q;
    slot_start = s.slot_start;
    slot_id = s.slot_id;
    slot_time = s.slot_time;
    sym_valid = s.sym_valid;
    sym_slot = s.sym_slot;
    sym_last = s.sym_last;
    sym_data = s.sym_data;
  endtask

  // AXI4-Lite master

  // Outputs of the slave are sampled at the falling edge of clk before each
  // rising edge of axi_clk, so the handshake seen here is the one at that edge.
  int next_access = 0;
  int current = -1;
  int access_line = 0;
  bit aw_open;
  bit w_open;
  bit b_open;
  bit ar_open;
  bit r_open;
  bit response_seen;
  int ready_wait;
  bit sample_awready;
  bit sample_wready;
  bit sample_arready;
  bit sample_bvalid;
  bit sample_rvalid;
  logic [1:0] sample_bresp;
  logic [1:0] sample_rresp;
  logic [31:0] sample_rdata;
  bit sample_bready;
  bit sample_rready;
  bit sample_axi_rst_n = 1'b0;
  bit held_b;
  bit held_r;
  int refused_line;
  logic [1:0] held_bresp;
  logic [1:0] held_rresp;
  logic [31:0] held_rdata;

  function automatic string access_text(int number);
    access_t a;
    string kind;
    a = accesses[number];
    kind = "read";
    if (a.write)
      kind = "write";
    return $sformatf("AXI %s %h (axi.txt line %0d, start line %0d, issued line %0d)", kind, a.addr, a.file_line,
                     a.start, access_line);
  endfunction

  task automatic axi_idle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  task automatic axi_close();
    current = -1;
    refused_line = -1;
    aw_open = 1'b0;
    w_open = 1'b0;
    b_open = 1'b0;
    ar_open = 1'b0;
    r_open = 1'b0;
    response_seen = 1'b0;
    axi_idle();
  endtask

  // A read of a group returns rdata, or rdata + 1 if it holds the group's
  // event, under the mask.
  task automatic group_response(access_t a, logic [31:0] data);
    group_answered[a.group]++;
    if ($isunknown(data & a.mask)) begin
      fail($sformatf("%s: rdata %h is unknown in compared bits", access_text(current), data));
    end else if (((data ^ (a.rdata + 32'd1)) & a.mask) == 0) begin
      group_raised[a.group]++;
      group_raised_member[a.group] = a.member;
    end else if (((data ^ a.rdata) & a.mask) != 0) begin
      fail($sformatf("%s: rdata expected %h or %h got %h (mask %h, group %0d)", access_text(current),
                     a.rdata & a.mask, (a.rdata + 32'd1) & a.mask, data & a.mask, a.mask, a.group));
    end
  endtask

  task automatic axi_response(logic [1:0] resp, logic [31:0] data);
    access_t a;
    a = accesses[current];
    if (a.resp != RESP_FREE && resp !== 2'(a.resp))
      fail($sformatf("%s: response expected %0d got %0d", access_text(current), a.resp, resp));
    if (refused_line >= 0 && resp !== 2'b10)
      fail($sformatf("%s: taken at the axi_clk edge of line %0d, which saw the core reset, and answered %0d",
                     access_text(current), refused_line, resp));
    else if (refused_line >= 0)
      $display("%s: taken at the axi_clk edge of line %0d, which saw the core reset, and answered SLVERR",
               access_text(current), refused_line);
    if (a.group >= 0 && !a.write) begin
      group_response(a, data);
      return;
    end
    if (!a.write && a.resp != RESP_FREE && $isunknown(data & a.mask))
      fail($sformatf("%s: rdata %h is unknown in compared bits", access_text(current), data));
    else if (!a.write && a.resp != RESP_FREE && ((data ^ a.rdata) & a.mask) != 0)
      fail($sformatf("%s: rdata expected %h got %h (mask %h)", access_text(current), a.rdata & a.mask,
                     data & a.mask, a.mask));
  endtask

  task automatic axi_drive(int k);
    access_t a;
    if (k % 2 != 0)
      return;

    // access lost to the AXI reset
    if (!axi_rst_n) begin
      if (current >= 0 && accesses[current].resp != RESP_FREE)
        fail($sformatf("%s: lost to axi_rst_n although a response is expected", access_text(current)));
      if (current >= 0 && accesses[current].ready > 0 && !response_seen)
        fail($sformatf("%s: no response up when axi_rst_n fell, the run needs one held", access_text(current)));
      else if (current >= 0 && accesses[current].ready > 0)
        $display("%s: response up and not taken when axi_rst_n fell on line %0d", access_text(current), k);
      axi_close();
      return;
    end

    // handshakes at this edge
    if (current >= 0) begin
      if (core_reset_seen(k) && ((aw_open && sample_awready) || (w_open && sample_wready) || (ar_open && sample_arready)))
        refused_line = k;
      if (aw_open && sample_awready)
        aw_open = 1'b0;
      if (w_open && sample_wready)
        w_open = 1'b0;
      if (ar_open && sample_arready)
        ar_open = 1'b0;
      if ((b_open && sample_bvalid) || (r_open && sample_rvalid))
        response_seen = 1'b1;
      if (b_open && sample_bvalid && sample_bready) begin
        axi_response(sample_bresp, 32'h0);
        axi_close();
      end else if (r_open && sample_rvalid && sample_rready) begin
        axi_response(sample_rresp, sample_rdata);
        axi_close();
      end
    end

    if (current >= 0) begin
      if (k - access_line > AXI_TIMEOUT_LINES) begin
        fail($sformatf("%s: no response after %0d lines", access_text(current), AXI_TIMEOUT_LINES));
        axi_close();
        return;
      end
      s_axi_awvalid = aw_open;
      s_axi_wvalid = w_open;
      s_axi_arvalid = ar_open;
      if (ready_wait > 0 && ((b_open && sample_bvalid) || (r_open && sample_rvalid)))
        ready_wait--;
      s_axi_bready = b_open && ready_wait == 0 && k >= accesses[current].start + accesses[current].ready;
      s_axi_rready = r_open && ready_wait == 0 && k >= accesses[current].start + accesses[current].ready;
      return;
    end

    // next access
    if (next_access >= accesses.size() || accesses[next_access].start > k)
      return;
    current = next_access;
    next_access++;
    access_line = k;
    a = accesses[current];

    // every other access keeps its ready low for one cycle of valid, which
    // exercises the hold rules, unless the next access is due soon
    ready_wait = 0;
    if (current % 2 == 1 && (next_access >= accesses.size() || accesses[next_access].start > k + 32))
      ready_wait = 1;

    // a group compares accesses by their distance from an event, so each
    // must be raised on its own line
    if (a.group >= 0 && k != a.start)
      fail($sformatf("%s: raised %0d lines after its start", access_text(current), k - a.start));
    if (a.write) begin
      s_axi_awaddr = a.addr;
      s_axi_wdata = a.wdata;
      s_axi_wstrb = a.strobe;
      aw_open = 1'b1;
      w_open = 1'b1;
      b_open = 1'b1;
    end else begin
      s_axi_araddr = a.addr;
      ar_open = 1'b1;
      r_open = 1'b1;
    end
    s_axi_awvalid = aw_open;
    s_axi_wvalid = w_open;
    s_axi_arvalid = ar_open;
    s_axi_bready = b_open && ready_wait == 0 && a.ready == 0;
    s_axi_rready = r_open && ready_wait == 0 && a.ready == 0;
  endtask

  // protocol rules on the slave side, checked once per axi_clk cycle
  task automatic axi_sample(int k);
    if (k % 2 != 1)
      return;
    if (axi_armed && !$isunknown({s_axi_bvalid, s_axi_rvalid}) && sample_axi_rst_n && axi_rst_n) begin
      if (held_b && !(s_axi_bvalid && s_axi_bresp === held_bresp))
        fail($sformatf("line %0d: bvalid or bresp changed before bready", k));
      if (held_r && !(s_axi_rvalid && s_axi_rresp === held_rresp && s_axi_rdata === held_rdata))
        fail($sformatf("line %0d: rvalid, rresp or rdata changed before rready", k));
      if (s_axi_bvalid && !(b_open && !aw_open && !w_open))
        fail($sformatf("line %0d: bvalid without an accepted write", k));
      if (s_axi_rvalid && !(r_open && !ar_open))
        fail($sformatf("line %0d: rvalid without an accepted read", k));
    end
    sample_awready = s_axi_awready;
    sample_wready = s_axi_wready;
    sample_arready = s_axi_arready;
    sample_bvalid = s_axi_bvalid;
    sample_rvalid = s_axi_rvalid;
    sample_bresp = s_axi_bresp;
    sample_rresp = s_axi_rresp;
    sample_rdata = s_axi_rdata;
    sample_bready = s_axi_bready;
    sample_rready = s_axi_rready;
    sample_axi_rst_n = axi_rst_n;
    held_b = s_axi_bvalid && !s_axi_bready;
    held_r = s_axi_rvalid && !s_axi_rready;
    held_bresp = s_axi_bresp;
    held_rresp = s_axi_rresp;
    held_rdata = s_axi_rdata;
  endtask

  // checks

  function automatic string cycle_text(int k);
    if (epochs.size() > 0 && running > 0)
      return $sformatf("line %0d (cycle %0d)", k, running - 1);
    return $sformatf("line %0d (in reset)", k);
  endfunction

  function automatic void mismatch(int k, string message);
    differed[k] = 1'b1;
    fail({cycle_text(k), ": ", message});
  endfunction

  task automatic check_expect(int k);
    expect_t e;
    int sample;
    if (start_updates >= 0 && tap.updates != start_updates && k < start_line)
      skipped[k] = 1'b1;
    if (skipped[k])
      return;
    e = expected[k];
    sample = running - 1 - LATENCY;
    compared++;
    if (e.care[3] && res_valid !== e.res_valid)
      mismatch(k, $sformatf("res_valid expected %0d got %0d", e.res_valid, res_valid));
    if (e.care[0] && sym_ready !== e.sym_ready)
      mismatch(k, $sformatf("sym_ready expected %0d got %0d", e.sym_ready, sym_ready));
    if (e.care[3] && e.res_valid && e.care[2] && res_i !== e.res_i)
      mismatch(k, $sformatf("res_i expected %h got %h (sample %0d)", e.res_i, res_i, sample));
    if (e.care[3] && e.res_valid && e.care[1] && res_q !== e.res_q)
      mismatch(k, $sformatf("res_q expected %h got %h (sample %0d)", e.res_q, res_q, sample));
  endtask

  // The core is in reset on line k when rst_n was low on lines k - 5 to
  // k - 3, that is from the fifth rising edge of clk after rst_n falls to
  // the third after it rises. Before the first edge rst_n holds its value
  // of line 0.
  function automatic bit core_reset_at(int k);
    for (int back = CORE_RELEASE_LINES; back <= CORE_ASSERT_LINES; back++)
      if (stim[k < back ? 0 : k - back].rst_n)
        return 1'b0;
    return 1'b1;
  endfunction

  // The slave's outputs at rising edge e of axi_clk, as they stand just
  // before it. Every valid and ready is low while axi_rst_n is low, and no
  // ready is high while the core is in reset.
  task automatic check_axi_edge(int e);
    if (axi_rst_n !== 1'b1 && {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
      fail($sformatf("line %0d: AXI output not low at the axi_clk edge with axi_rst_n low (awready %b wready %b arready %b bvalid %b rvalid %b)",
                     e, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
    if (e >= CORE_UNKNOWN_LINES && core_reset_at(e) && {s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b0)
      fail($sformatf("line %0d: ready not low at the axi_clk edge in core reset (awready %b wready %b arready %b)",
                     e, s_axi_awready, s_axi_wready, s_axi_arready));
  endtask

  // The slave's output registers are cleared from the fall of axi_rst_n
  // and released at the second axi_clk edge after it rises, so they are
  // low after edge e when axi_rst_n was low at either of the two axi_clk
  // edges before it.
  function automatic bit axi_reset_seen();
    return (axi_edges >= 2 && !axi_sampled[1]) || (axi_edges >= 3 && !axi_sampled[2]);
  endfunction

  // The slave retimes the core reset in one register on axi_clk, which
  // the core reset clears at once and which is set again at an axi_clk
  // edge. At edge e it is therefore low when the core was in reset on any
  // of the three lines before e. The ready outputs follow it at edge e, and
  // a transfer taken there gets SLVERR.
  function automatic bit core_reset_seen(int e);
    for (int k = e - 3; k < e; k++)
      if (k >= 0 && core_in_reset[k])
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic check_rules(int k);
    bit core_reset;
    int cycle;
    int edge_line;

    core_reset = running == 0;
    cycle = running - 1;
    edge_line = k - k % 2;

    // Unknown outputs once every reset has acted. Data is held to this only
    // while it is valid, because memories start unknown in four states.
    if (!outputs_armed && rst_n && axi_rst_n && trst_n && running > 0)
      outputs_armed = 1'b1;
    if (outputs_armed) begin
      if ($isunknown({res_valid, sym_ready}) || (res_valid === 1'b1 && $isunknown({res_i, res_q})))
        fail($sformatf("%s: unknown core output (res_valid %b sym_ready %b res_i %h res_q %h)", cycle_text(k),
                       res_valid, sym_ready, res_i, res_q));
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
                      s_axi_rresp}))
        fail($sformatf("%s: unknown AXI control output (awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b)",
                       cycle_text(k), s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready,
                       s_axi_rvalid, s_axi_rresp));
      if ($isunknown({scan_out, scan_sw_out}))
        fail($sformatf("%s: unknown scan output (scan_out %h scan_sw_out %h)", cycle_text(k), scan_out, scan_sw_out));
    end
    if (!axi_armed && axi_rst_n && rst_n)
      axi_armed = 1'b1;

    // No transfer while the logic behind a port is in reset. The lines
    // before the core reset's flop has sampled the pin are not judged.
    if (core_reset_known && core_reset && sym_ready !== 1'b0)
      fail($sformatf("%s: sym_ready high during core reset", cycle_text(k)));
    if (core_reset_known && core_reset && res_valid !== 1'b0)
      fail($sformatf("%s: res_valid high during core reset", cycle_text(k)));
    if (axi_reset_seen() && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0))
      fail($sformatf("%s: awready, wready or arready high in the AXI slave's reset", cycle_text(k)));
    if (axi_reset_seen() && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0))
      fail($sformatf("%s: bvalid or rvalid high in the AXI slave's reset", cycle_text(k)));
    if (core_reset_seen(edge_line) && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0))
      fail($sformatf("%s: awready, wready or arready high after the axi_clk edge of line %0d, which saw the core reset",
                     cycle_text(k), edge_line));

    // A running core keeps its outputs up on the four lines after rst_n falls.
    if (core_reset_known && !core_reset && cycle < LATENCY && res_valid !== 1'b0)
      fail($sformatf("%s: res_valid high before the latency has passed", cycle_text(k)));
    if (core_reset_known && !core_reset && cycle >= LATENCY && !hold_since_reset && res_valid !== 1'b1)
      fail($sformatf("%s: res_valid low in a running core", cycle_text(k)));
    if (core_reset_known && !core_reset && cycle >= READY_CYCLE && !hold_since_reset && sym_ready !== 1'b1)
      fail($sformatf("%s: sym_ready low in a running core", cycle_text(k)));

    // BIST hold
    if (hold_expected && (sym_ready !== 1'b0 || res_valid !== 1'b0))
      fail($sformatf("%s: sym_ready or res_valid high during BIST hold", cycle_text(k)));

  endtask

  task automatic observe(int k);
    seen_valid[k] = res_valid === 1'b1;
    seen_ready[k] = sym_ready === 1'b1;
  endtask

  // figures

  task automatic workload_figures();
    int first_valid;
    int steady_first;
    int steady_last;
    int valid_lines;
    first_valid = -1;
    if (epochs.size() == 0) begin
      fail("workload: the core never left reset");
      return;
    end
    for (int k = epochs[0]; k < stim.size() && first_valid < 0; k++)
      if (seen_valid[k])
        first_valid = k;
    if (first_valid < 0) begin
      fail("workload: res_valid never rose");
      return;
    end
    $display("FIGURE latency_cycles %0d", first_valid - epochs[0]);
    if (first_valid - epochs[0] != info_value("latency"))
      fail($sformatf("latency %0d differs from the model's %0d", first_valid - epochs[0],
                     info_value("latency")));

    // residual rate over the steady window of the run
    steady_first = info_value("steady_first_line");
    steady_last = info_value("steady_last_line");
    if (steady_first < epochs[0] || steady_last >= stim.size() || steady_last <= steady_first) begin
      fail($sformatf("workload: steady window %0d to %0d lies outside the run", steady_first, steady_last));
      return;
    end
    valid_lines = 0;
    for (int k = steady_first; k <= steady_last; k++)
      valid_lines += seen_valid[k];
    $display("FIGURE residual_per_kcycle %0d", (valid_lines * 1000) / (steady_last - steady_first + 1));
  endtask

  // A lane's samples can be seen at the ports only where they are nonzero,
  // so the gap is measured at the boundaries where the model marks both the
  // last sample of one burst and the first of the next as active. Both
  // bursts must match expect.txt on every line. A lane that stopped early or
  // started late would change the residual at those nonzero samples, so an
  // exact residual there shows that the design played them on those lines.
  task automatic turnaround_figure();
    int lane[$];
    int first[$];
    int last[$];
    int first_active[$];
    int last_active[$];
    int values[$];
    int largest;
    int boundaries;
    largest = -1;
    boundaries = 0;
    for (int n = 0; ; n++) begin
      info_list($sformatf("burst%0d_lane", n), values);
      if (values.size() == 0)
        break;
      lane.push_back(values[0]);
      first.push_back(info_value($sformatf("burst%0d_first_line", n)));
      last.push_back(info_value($sformatf("burst%0d_last_line", n)));
      first_active.push_back(info_value($sformatf("burst%0d_first_active_line", n)));
      last_active.push_back(info_value($sformatf("burst%0d_last_active_line", n)));
    end
    foreach (lane[i]) begin
      int next;
      next = -1;
      foreach (lane[j])
        if (lane[j] == lane[i] && first[j] > last[i] && (next < 0 || first[j] < first[next]))
          next = j;
      if (next < 0 || last_active[i] != last[i] || first_active[next] != first[next])
        continue;
      if (first[i] < 0 || last[next] >= stim.size()) begin
        fail($sformatf("turnaround: burst lines %0d to %0d lie outside the run", first[i], last[next]));
        continue;
      end
      for (int k = first[i]; k <= last[next]; k++)
        if (skipped[k] || differed[k] || !seen_valid[k]) begin
          fail($sformatf("turnaround: lane %0d residual not exact at line %0d", lane[i], k));
          return;
        end
      boundaries++;
      if (first[next] - last[i] > largest)
        largest = first[next] - last[i];
    end
    if (boundaries == 0) begin
      fail("turnaround: info.txt gives no boundary with both edges active");
      return;
    end
    if (boundaries != info_value("observable_boundaries"))
      fail($sformatf("turnaround: %0d boundaries measured, the model has %0d", boundaries,
                     info_value("observable_boundaries")));
    $display("turnaround measured at %0d boundaries", boundaries);
    $display("FIGURE turnaround_cycles %0d", largest);
  endtask

  // Every group must have all its reads answered and exactly one of them
  // holding the event. Over the run the event must fall on the first read
  // of some groups and on a later read of others, so a sweep that never
  // crosses the point at which the access acts fails.
  task automatic check_groups();
    int first_read;
    int later_read;
    int previous;
    first_read = 0;
    later_read = 0;
    previous = 0;
    foreach (group_members[g]) begin
      if (group_members[g] < 2) begin
        fail($sformatf("axi.txt group %0d has %0d reads, it needs two or more", g, group_members[g]));
      end else if (group_answered[g] != group_members[g]) begin
        fail($sformatf("group %0d: %0d of its %0d reads answered", g, group_answered[g], group_members[g]));
      end else if (group_raised[g] != 1) begin
        fail($sformatf("group %0d: %0d of its %0d reads hold the event, exactly one must", g, group_raised[g],
                       group_members[g]));
      end else begin
        if (group_raised_member[g] == 0)
          first_read++;
        else
          later_read++;
        if (group_raised_member[g] != previous)
          $display("group %0d: the event moves to read %0d", g, group_raised_member[g]);
        previous = group_raised_member[g];
      end
    end
    if (group_members.num() == 0)
      return;
    $display("%0d groups: the event on the first read in %0d, on a later read in %0d", group_members.num(),
             first_read, later_read);
    if (first_read == 0 || later_read == 0)
      fail("the groups never cross the point at which the access acts");
  endtask

  // sequences on the test access port

  // line k runs from the rising edge of clk at (k + 0.5) periods
  function automatic int line_at(realtime t);
    return int'($floor(t / period_ns - 0.5));
  endfunction

  // a line from which no core or AXI reset is near
  function automatic int quiet_line(int from);
    for (int k = from; k + 200 < stim.size(); k++) begin
      bit quiet;
      quiet = 1'b1;
      for (int j = k - 200; j < k + 200 && quiet; j++)
        if (j >= 0 && (!stim[j].rst_n || !stim[j].axi_rst_n))
          quiet = 1'b0;
      if (quiet)
        return k;
    end
    return -1;
  endfunction

  task automatic tap_start();
    wait (trst_n === 1'b1);
    tap.idle(1);
    tap.check_idcode("after power-up", 1'b0);
    tap.check_bypass();
    tap.check_idcode("loaded", 1'b1);
  endtask

  // trst_n in mid-traffic, then an access in the first tck cycle after it
  task automatic tap_reset_at(int k, int cycles, string when, int limit);
    wait (line >= k);
    #(drive_delay);
    tap.reset_pulse(cycles);
    if (line > limit)
      fail($sformatf("trst_n %s ended on line %0d, after line %0d", when, line, limit));
    tap.idle(1);
    tap.check_idcode($sformatf("in the first cycle after trst_n %s (line %0d)", when, k), 1'b0);
    tap.check_idcode($sformatf("after trst_n %s", when), 1'b1);
  endtask

  task automatic tap_resets();
    int window[$];
    tap_start();
    info_list("trst_window_lines", window);
    if (window.size() != 2) begin
      fail("info.txt gives no trst_window_lines");
      return;
    end
    tap_reset_at(window[0] + 10, 3, "alone", window[1]);
  endtask

  task automatic tap_reset_min();
    int lines[$];
    int alone;
    tap_start();
    info_list("minimum_reset_lines", lines);
    if (lines.size() != 3) begin
      fail("info.txt gives no minimum_reset_lines");
      return;
    end
    alone = quiet_line(lines[0] - 400);
    if (alone < 0 || alone > lines[0]) begin
      fail("no quiet stretch for trst_n alone");
      return;
    end
    tap_reset_at(alone, 2, "alone", alone + 40);
    tap_reset_at(lines[2], 2, "with rst_n and axi_rst_n", lines[2] + 40);
  endtask

  // The core must run again by the LEAVE_EDGES-th rising edge of clk after
  // its request fell, and stay running until the next request.
  task automatic check_leave(string what);
    int fell;
    int last_held;
    fell = line_at(request_fell);
    last_held = -1;
    for (int k = fell; k < line; k++)
      if (!seen_ready[k])
        last_held = k;
    if (last_held < 0)
      $display("%s: core running on line %0d", what, fell);
    else
      $display("%s: core held until line %0d, %0d rising edges of clk after the request fell", what, last_held,
               last_held + 1 - fell);
    if (last_held + 1 - fell > LEAVE_EDGES)
      fail($sformatf("%s: core still held on line %0d, %0d rising edges of clk after its request fell", what,
                     last_held, last_held + 1 - fell));
  endtask

  // BIST started in traffic, run to the end, then the hold dropped by the
  // register and by trst_n in each clk cycle that the request spends crossing
  task automatic tap_bist();
    int hold_first;
    int hold_last;
    int update_line;
    int sweep_line;
    int window[$];
    int fetches[$];
    int early[$];
    int lanes[$];
    int met;
    logic [3:0] status;
    logic [31:0] unused;

    hold_first = info_value("bist_first_line");
    hold_last = info_value("bist_last_line");
    tap_start();
    tap.scan_ir(IR_BIST_CTRL);

    // The request crosses into clk through a synchronizer, so the line at
    // which the hold begins is not exact. The start is placed 8 to 40 lines
    // ahead of the model's hold, and the lines in between are not compared.
    wait (line >= hold_first - 60);
    hold_since_reset = 1'b1;
    start_line = hold_first;
    start_updates = tap.updates;
    tap.scan_dr(1, 32'h1, unused);
    update_line = line_at(tap.update_time);
    $display("BIST requested on line %0d", update_line);
    if (update_line > hold_first - 8 || update_line < hold_first - 40) begin
      fail($sformatf("BIST start landed on line %0d, the hold begins at %0d", update_line, hold_first));
      return;
    end
    watch_quiet(line_time[update_line] + 4.5 * (line_time[update_line] - line_time[update_line - 1]), 1.0e15);
    wait (line >= update_line + 8);
    hold_expected = 1'b1;

    // run to the end
    tap.scan_ir(IR_BIST_STATUS);
    status = '0;
    while (!status[3] && line < hold_last - 1400)
      tap.bist_status(status);
    if (!status[3]) begin
      fail($sformatf("BIST not done by line %0d", line));
      return;
    end
    if (status[2:0] != 3'b000)
      fail($sformatf("BIST reports fail_top %b fail_aon %b fail_sw %b", status[2], status[1], status[0]));
    $display("BIST done by line %0d, %0d lines after the start", line, line - update_line);

    // The region went off in mid-run, and its engine ran again once it was back.
    info_list("bist_region_off_lines", window);
    if (window.size() != 2) begin
      fail("info.txt gives no bist_region_off_lines");
    end else begin
      $display("region off on lines %0d to %0d, %0d lines after the start", window[0], window[1],
               window[0] - update_line);
      if (window[0] < update_line + 100 || window[0] > update_line + 2100 || line <= window[1])
        fail($sformatf("the region went off on lines %0d to %0d, not in mid-run of BIST (start %0d, done by %0d)",
                       window[0], window[1], update_line, line));
    end

    // the hold ends, and the core must leave it within four cycles
    sweep_line = line;
    hold_expected = 1'b0;
    for (int k = sweep_line; k <= hold_last; k++)
      skipped[k] = 1'b1;
    tap.scan_ir(IR_BIST_CTRL);
    tap.scan_dr(1, 32'h0, unused);
    request_fell = tap.update_time;
    watch_until(request_fell);
    tap.idle(8);
    check_quiet("BIST in traffic");
    check_leave("BIST_CTRL cleared");
    for (int offset = 0; offset < 6; offset++) begin
      tap.scan_dr(1, 32'h1, unused);
      #((offset + 0.3) * period_ns);
      request_fell = $realtime;
      tap.reset_pulse(2);
      tap.idle(1);
      tap.scan_ir(IR_BIST_CTRL);
      check_leave($sformatf("trst_n %0.1f cycles after the request", offset + 0.3));
    end
    if (line >= hold_last - 40)
      fail($sformatf("the BIST sequence ran to line %0d, past the hold window", line));

    // Requests in traffic after the core reset, each withdrawn before the
    // engines start, and each followed by a core reset. Each hold meets the
    // word reads of some lanes, and together they meet every lane.
    info_list("withdrawn_lines", window);
    info_list("withdrawn_fetch_lines", fetches);
    info_list("withdrawn_early_reads", early);
    info_list("withdrawn_fetch_lanes", lanes);
    if (fetches.size() == 0 || window.size() != 2 * fetches.size() || early.size() != fetches.size()
        || lanes.size() != fetches.size()) begin
      fail("info.txt gives no withdrawn requests, or their windows, fetch lines, lanes and reads do not match");
      return;
    end
    met = 0;
    foreach (lanes[r])
      met |= lanes[r];
    if (met != (1 << BENCH_LANES) - 1)
      fail($sformatf("the withdrawn requests meet the word reads of lanes %b, not of all %0d", met, BENCH_LANES));
    for (int r = 0; r < fetches.size(); r++)
      tap_withdrawn(r, window[2 * r], window[2 * r + 1], fetches[r], early[r]);
  endtask

  // The clock's half period is rounded to the time precision, so over a
  // long run line_at() drifts by a few lines. This takes the line from the
  // edges themselves.
  function automatic int line_of(realtime t);
    for (int k = line_time.size() - 1; k >= 0; k--)
      if (line_time[k] <= t)
        return k;
    return -1;
  endfunction

  // Memory edges at which no functional access may be taken while the core
  // is held: the hold reaches the units at the third clk edge after
  // Update-DR and the lane groups, which register it, at the fourth, so from
  // the fifth edge on until the hold falls no memory enable is high. The
  // memory model judges its edges in the window and names any that takes an
  // access. A model without that watch leaves the check not run, and says so.
  task automatic watch_quiet(realtime from, realtime to);
`ifdef QSIC_SRAM_WATCH
    qsic_sram_watch::quiet_from = from;
    qsic_sram_watch::quiet_to = to;
    qsic_sram_watch::quiet_edges = 0;
    qsic_sram_watch::quiet_hits = 0;
    qsic_sram_watch::quiet_names = "";
`endif
  endtask

  task automatic watch_until(realtime to);
`ifdef QSIC_SRAM_WATCH
    qsic_sram_watch::quiet_to = to;
`endif
  endtask

  // Word reads of the lanes' symbol banks at one clk edge, to show that the
  // model's fetch lines are word reads of the RTL: the lanes that the hold
  // meets play at 4 samples a symbol, so they read a word one word period
  // earlier too, and the model gives how many lanes read then. A symbol
  // bank's other reads (a context's first word) can add to the count.
  localparam int WORD_LINES = 40;

  task automatic count_lane_reads(realtime at);
`ifdef QSIC_SRAM_WATCH
    qsic_sram_watch::read_at = at;
    qsic_sram_watch::lane_reads = 0;
`endif
  endtask

  task automatic check_lane_reads(string what, int read_line, int expected);
`ifdef QSIC_SRAM_WATCH
    if (qsic_sram_watch::lane_reads < expected)
      fail($sformatf("%s: %0d lanes read a word at the edge of line %0d, one word ahead of the fetch line, the model gives %0d",
                     what, qsic_sram_watch::lane_reads, read_line, expected));
    else
      $display("%s: %0d lanes read a word at the edge of line %0d, one word ahead of the fetch line (the model gives %0d)",
               what, qsic_sram_watch::lane_reads, read_line, expected);
    qsic_sram_watch::read_at = -1.0;
`else
    $display("%s: word reads of the lanes not counted, the memory model keeps no watch", what);
`endif
  endtask

  task automatic check_quiet(string what);
`ifdef QSIC_SRAM_WATCH
    if (qsic_sram_watch::quiet_edges == 0)
      fail($sformatf("%s: no memory edge was judged in the hold", what));
    else if (qsic_sram_watch::quiet_hits != 0)
      fail($sformatf("%s: %0d functional memory accesses in the hold, at%s", what, qsic_sram_watch::quiet_hits,
                     qsic_sram_watch::quiet_names));
    else
      $display("%s: no functional memory access at %0d memory edges in the hold", what,
               qsic_sram_watch::quiet_edges);
    qsic_sram_watch::quiet_to = -1.0;
`else
    $display("%s: memory accesses in the hold not checked, the memory model keeps no watch", what);
`endif
  endtask

  // A BIST request in traffic, cut by trst_n in the quiet state before the
  // engines start. The core is held for a few cycles and then runs on
  // without a reset. Every lane plays a burst, and the model gives a line
  // whose rising clk edge takes a word read in every lane's symbol bank.
  // Update-DR falls midway between the edges four and five lines ahead of
  // it, so the lane groups see the hold in the cycle in which the lanes ask
  // for that read, and the read must not be made.
  task automatic tap_withdrawn(int number, int first, int last, int fetch_line, int early_reads);
    int update_line;
    int fell;
    int held_first;
    int held_last;
    string what;
    realtime period;
    realtime at;
    realtime cut;
    logic [31:0] unused;

    what = $sformatf("withdrawn request %0d", number);
    if (fetch_line < first + 12 || fetch_line > last - 8) begin
      fail($sformatf("%s: fetch line %0d is not inside the window %0d to %0d", what, fetch_line, first, last));
      return;
    end
    tap.scan_ir(IR_BIST_CTRL);
    wait (line >= fetch_line - 100);
    period = line_time[line] - line_time[line - 1];
    at = line_time[line] + (fetch_line - 5 - line + 0.5) * period;
    count_lane_reads(line_time[line] + (fetch_line - WORD_LINES - line) * period);
    hold_since_reset = 1'b1;
    tap.scan_dr_at(at, 1, 32'h1, unused);
    update_line = line_of(tap.update_time);
    $display("%s: BIST requested in traffic on line %0d, 4.5 clk cycles ahead of the fetch edge of line %0d",
             what, update_line, fetch_line);
    if (update_line != fetch_line - 5) begin
      fail($sformatf("BIST start landed on line %0d, the fetch edge is on line %0d", update_line, fetch_line));
      return;
    end

    // The hold rises at the third clk edge after Update-DR and the engines
    // start nine cycles after that. The scan returns half a tck period (3.1
    // clk cycles) after the update, so a cut 3.3 cycles later lands in the
    // quiet state with about three cycles to spare. The hold falls at the
    // third edge after the cut at the earliest.
    cut = $realtime + 3.3 * period_ns;
    watch_quiet(at + 4.0 * period, cut + 2.5 * period);
    #(cut - $realtime);
    fell = line_of($realtime);
    tap.reset_pulse(2);
    tap.idle(1);
    check_quiet(what);
    check_lane_reads(what, fetch_line - WORD_LINES, early_reads);

    // the core must have been held, and run again as after the other cuts
    held_first = -1;
    held_last = -1;
    for (int k = update_line; k < line; k++)
      if (!seen_ready[k]) begin
        if (held_first < 0)
          held_first = k;
        held_last = k;
      end
    if (held_first < 0) begin
      fail($sformatf("no core hold seen after the BIST request on line %0d", update_line));
    end else begin
      $display("trst_n on line %0d: core held on lines %0d to %0d, %0d rising edges of clk after it", fell,
               held_first, held_last, held_last + 1 - fell);
      if (held_last + 1 - fell > LEAVE_EDGES)
        fail($sformatf("core still held on line %0d, %0d rising edges of clk after trst_n", held_last,
                       held_last + 1 - fell));
    end
    if (line > last)
      fail($sformatf("the withdrawn request ran to line %0d, past the window", line));
    tap.check_idcode("after the withdrawn request", 1'b1);
  endtask

  // run control

  initial begin : run
    int watchdog_lines;
    int model_epochs[$];
    int start_bit[$];
    logic [31:0] memory_start;

    void'($value$plusargs("period_ns=%f", period_ns));
    drive_delay = period_ns / 5.0;
    if (!$value$plusargs("test=%s", test)) begin
      fail("no +test= given");
      $finish;
    end
    void'($value$plusargs("cases=%s", cases));
    case_dir = {cases, "/", test};
    read_stim();
    read_expect();
    read_axi();
    read_info();

    // A run that needs the memories to start with a bit set in every word
    // names it. The memory model presets them from +sram_start.
    info_list("memory_start_bit", start_bit);
    if (start_bit.size() > 0) begin
      if (!$value$plusargs("sram_start=%h", memory_start))
        fail($sformatf("%s needs +sram_start with bit %0d set, and none is given", test, start_bit[0]));
      else if (start_bit[0] > 31 || memory_start[start_bit[0]] !== 1'b1)
        fail($sformatf("%s needs +sram_start with bit %0d set, not %h", test, start_bit[0], memory_start));
      else
        $display("memories start at %h, the run needs bit %0d set", memory_start, start_bit[0]);
    end

    if (stim.size() == 0 || stim.size() != expected.size()) begin
      fail($sformatf("stim.txt has %0d lines and expect.txt %0d", stim.size(), expected.size()));
      $finish;
    end
    seen_valid = new[stim.size()];
    seen_ready = new[stim.size()];
    core_in_reset = new[stim.size()];
    skipped = new[stim.size()];
    differed = new[stim.size()];
    $display("test %s: %0d lines, %0d AXI accesses, clk period %0.3f ns", test, stim.size(), accesses.size(),
             period_ns);

    watchdog_lines = stim.size() + WATCHDOG_MARGIN_LINES;
    fork
      begin
        #(period_ns * watchdog_lines);
        fail($sformatf("watchdog: %0d lines of clk have passed", watchdog_lines));
        $finish;
      end
    join_none

    // static inputs and the state before line 0
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    scan_sw_in = '0;

    // resets start as line 0 has them, so no pulse below the minimum length
    rst_n = stim[0].rst_n;
    axi_rst_n = stim[0].axi_rst_n;
    iso_en = 1'b0;
    cmp_i = '0;
    cmp_q = '0;
    slot_start = 1'b0;
    slot_id = '0;
    slot_time = '0;
    sym_valid = 1'b0;
    sym_slot = '0;
    sym_last = 1'b0;
    sym_data = '0;
    s_axi_awaddr = '0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_araddr = '0;
    axi_close();
    sample_axi_rst_n = 1'b0;
    held_b = 1'b0;
    held_r = 1'b0;

    if (test == "resets" || test == "reset_min" || test == "bist") begin
      tap_done = 1'b0;
      fork
        begin
          case (test)
            "resets": tap_resets();
            "reset_min": tap_reset_min();
            default: tap_bist();
          endcase
          tap_done = 1'b1;
        end
      join_none
    end

    // first edge of axi_clk, with the resets as line 0 has them
    #(period_ns / 4.0);
    check_axi_edge(0);

    for (int k = 0; k < stim.size(); k++) begin
      @(posedge clk);
      line = k;
      line_time.push_back($realtime);

      core_reset_known = k >= CORE_UNKNOWN_LINES;
      if (core_reset_known && !core_reset_at(k)) begin
        running++;
        if (running == 1) begin
          epochs.push_back(k);
          hold_since_reset = 1'b0;
        end
      end else begin
        running = 0;
      end
      core_in_reset[k] = core_reset_known && running == 0;
      if (k % 2 == 0) begin
        axi_sampled[2] = axi_sampled[1];
        axi_sampled[1] = axi_sampled[0];
        axi_sampled[0] = axi_rst_n;
        axi_edges++;
      end

      #(drive_delay);
      apply(k);
      axi_drive(k);

      @(negedge clk);
      check_rules(k);
      check_expect(k);
      observe(k);
      if (k % 2 == 1)
        check_axi_edge(k + 1);
      axi_sample(k);
    end

    if (current >= 0 || next_access < accesses.size())
      fail($sformatf("%0d AXI accesses not completed by the end of the vectors",
                     accesses.size() - next_access + (current >= 0 ? 1 : 0)));
    if (!tap_done)
      fail("the TAP sequence did not finish within the vectors");
    check_groups();

    // the model and the bench must agree on where cycle 0 lies
    info_list("epochs", model_epochs);
    if (model_epochs.size() != epochs.size())
      fail($sformatf("%0d core releases, the model has %0d", epochs.size(), model_epochs.size()));
    foreach (epochs[i])
      if (i < model_epochs.size() && epochs[i] != model_epochs[i])
        fail($sformatf("core release %0d at line %0d, the model has %0d", i, epochs[i], model_epochs[i]));

    if (test == "workload")
      workload_figures();
    if (test == "turnaround")
      turnaround_figure();

    $display("test %s: %0d lines compared, %0d AXI accesses, %0d core releases", test, compared, next_access,
             epochs.size());
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule
