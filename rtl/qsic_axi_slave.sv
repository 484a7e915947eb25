// AXI4-Lite slave on the AXI clock, with the plan staging register
//
// The slave takes one access at a time and decodes it here. Errors and lower
// plan words are answered at once, and every other access is handed to the
// registers on the core clock by a four-phase request and acknowledge. Every
// output comes straight from an AXI clock register, and the readies and
// valids are low from the fall of axi_rst_n. The ready outputs fall ahead of
// a core reset and stay low through it, and every access that the slave
// holds when it asserts ends with SLVERR.
module qsic_axi_slave (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        test_mode,
  input  logic        core_rst_n,
  input  logic        core_early_n,

  // AXI4-Lite
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // access to the core clock registers
  output logic        req,
  output logic        req_write,
  output logic [15:2] req_addr,
  output logic        req_both,
  output logic [31:0] req_wdata_lo,
  output logic [31:0] req_wdata_hi,
  input  logic        ack,
  input  logic [31:0] ack_data
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // resets

  logic axi_reset_n;
  logic port_rst_n;
  logic core_ready;
  logic core_up;
  logic core_open;

  qsic_reset_sync u_axi_rst_sync (
    .clk         (axi_clk),
    .rst_n       (axi_rst_n),
    .clear_n     (1'b1),
    .test_mode   (test_mode),
    .rst_sync_n  (axi_reset_n),
    .rst_level_n (),
    .rst_early_n ()
  );

  // The ready and valid outputs are cleared from the fall of axi_rst_n, as
  // AXI4 wants the valids low during reset. Each has a twin on the sampled
  // reset that the slave itself reads, so that this clear, which comes
  // between edges, reaches nothing but the pins.
  qsic_async_reset_sync u_port_rst_sync (
    .clk        (axi_clk),
    .rst_n      (axi_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (port_rst_n)
  );

  // core_rst_n is the core reset's synchronizer flop, which switches just
  // after a clk edge, and axi_clk is clk divided with aligned edges, so the
  // slave takes it as timed data, with no synchronizer. Nothing on this
  // clock is cleared by it, so the core reset never changes a register of
  // the slave between edges. The core counts as up from the second axi_clk
  // edge after the core reset is released, and as down from the first after
  // it asserts. core_early_n is the core synchronizer's sampled pin, which
  // falls three clk edges before the core reset asserts, so the ready
  // outputs registered from it are low at every axi_clk edge of the reset.
  always_ff @(posedge axi_clk) begin
    core_ready <= core_rst_n;
  end

  assign core_up = core_ready && core_rst_n;
  assign core_open = core_up && core_early_n && axi_reset_n;

  // address and data channels

  typedef enum logic [2:0] {
    IDLE,
    CORE,
    WRITE_RESP,
    READ_RESP
  } state_t;

  state_t      state;
  logic        aw_held;
  logic [15:0] aw_addr;
  logic        w_held;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        ar_held;
  logic [15:0] ar_addr;
  logic        write_failed;
  logic        read_failed;
  logic        last_write;

  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        write_go;
  logic        read_go;
  logic        write_served;
  logic        read_served;
  logic        b_take;
  logic        r_take;

  logic awready;
  logic wready;
  logic arready;
  logic bvalid;
  logic rvalid;

  assign aw_take = s_axi_awvalid && awready;
  assign w_take = s_axi_wvalid && wready;
  assign ar_take = s_axi_arvalid && arready;
  assign b_take = bvalid && s_axi_bready;
  assign r_take = rvalid && s_axi_rready;

  assign write_served = (state == CORE && req_write) || state == WRITE_RESP;
  assign read_served = (state == CORE && !req_write) || state == READ_RESP;

  // a write and a read that wait together are taken in turn
  assign write_go = state == IDLE && aw_held && w_held && !(ar_held && last_write) && !req && !ack;
  assign read_go = state == IDLE && ar_held && !write_go && !req && !ack;

  logic awready_next;
  logic wready_next;
  logic arready_next;

  assign awready_next = core_open && !(aw_held || aw_take) && state == IDLE;
  assign wready_next = core_open && !(w_held || w_take) && state == IDLE;
  assign arready_next = core_open && !(ar_held || ar_take) && state == IDLE;

  always_ff @(posedge axi_clk or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
    end else begin
      awready <= awready_next;
      wready <= wready_next;
      arready <= arready_next;
    end
  end

  // The sampled reset gates the readies as data, since the two reset
  // synchronizers can release one edge apart.
  always_ff @(posedge axi_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      s_axi_awready <= awready_next;
      s_axi_wready <= wready_next;
      s_axi_arready <= arready_next;
    end
  end

  always_ff @(posedge axi_clk or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      aw_held <= 1'b0;
      aw_addr <= '0;
      w_held <= 1'b0;
      w_data <= '0;
      w_strb <= '0;
      ar_held <= 1'b0;
      ar_addr <= '0;
    end else begin
      if (aw_take) begin
        aw_held <= 1'b1;
        aw_addr <= s_axi_awaddr;
      end
      if (w_take) begin
        w_held <= 1'b1;
        w_data <= s_axi_wdata;
        w_strb <= s_axi_wstrb;
      end
      if (ar_take) begin
        ar_held <= 1'b1;
        ar_addr <= s_axi_araddr;
      end
      if (b_take) begin
        aw_held <= 1'b0;
        w_held <= 1'b0;
      end
      if (r_take) begin
        ar_held <= 1'b0;
      end
    end
  end

  // decode

  logic       write_wstrb_ok;
  logic       write_plan_low;
  logic       write_plan_high;
  logic       write_counter;
  logic       read_mapped;
  logic [7:0] write_slot;
  logic [13:0] read_word;

  assign write_wstrb_ok = w_strb == 4'hF;
  assign write_plan_low = aw_addr[15:11] == 5'b00010 && aw_addr[2:0] == 3'b000;
  assign write_plan_high = aw_addr[15:11] == 5'b00010 && aw_addr[2:0] == 3'b100;
  assign write_counter = aw_addr[15:6] == 10'd0 && aw_addr[5] != aw_addr[4] && aw_addr[1:0] == 2'b00;
  assign write_slot = aw_addr[10:3];
  assign read_word = ar_addr[15:2];
  assign read_mapped = ar_addr[1:0] == 2'b00
                    && (read_word <= 14'd1
                    || (read_word >= 14'd4 && read_word <= 14'd11)
                    || ar_addr[15:11] == 5'b00010
                    || ar_addr[15:11] == 5'b00100);

  // staging register and sequencing

  logic        stage_valid;
  logic [7:0]  stage_slot;
  logic [31:0] stage_data;
  logic        write_ok;
  logic        read_ok;

  assign write_ok = !write_failed && core_up && write_wstrb_ok;
  assign read_ok = !read_failed && core_up;

  always_ff @(posedge axi_clk or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      state <= IDLE;
      write_failed <= 1'b0;
      read_failed <= 1'b0;
      last_write <= 1'b0;
      stage_valid <= 1'b0;
      stage_slot <= '0;
      stage_data <= '0;
    end else begin
      // an access taken before or during a core reset fails, unless it is
      // already being answered
      if (!core_up && (aw_held || w_held || aw_take || w_take) && !write_served) begin
        write_failed <= 1'b1;
      end
      if (!core_up && (ar_held || ar_take) && !read_served) begin
        read_failed <= 1'b1;
      end
      if (!core_up) begin
        stage_valid <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (write_go) begin
            last_write <= 1'b1;
            state <= WRITE_RESP;
            write_failed <= 1'b0;
            if (write_ok && write_plan_low) begin
              stage_valid <= 1'b1;
              stage_slot <= write_slot;
              stage_data <= w_data;
            end else if (write_ok && write_plan_high) begin
              if (stage_slot == write_slot) begin
                stage_valid <= 1'b0;
              end
              state <= CORE;
            end else if (write_ok && write_counter) begin
              state <= CORE;
            end
          end else if (read_go) begin
            last_write <= 1'b0;
            state <= READ_RESP;
            read_failed <= 1'b0;
            if (read_ok && read_mapped) begin
              state <= CORE;
            end
          end
        end

        CORE: begin
          if (!core_up || ack) begin
            state <= req_write ? WRITE_RESP : READ_RESP;
          end
          if (!core_up && req_write) begin
            write_failed <= 1'b0;
          end
          if (!core_up && !req_write) begin
            read_failed <= 1'b0;
          end
        end

        WRITE_RESP: begin
          if (b_take) begin
            state <= IDLE;
          end
        end

        default: begin
          if (r_take) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // responses
  // An access is answered at once when it fails, is unmapped or writes the
  // lower plan word, and otherwise when the core registers acknowledge it or
  // the core reset cuts it off.
  logic       write_answer;
  logic [1:0] write_code;
  logic       read_answer;
  logic [1:0] read_code;
  logic       core_done;

  assign core_done = state == CORE && (!core_up || ack);
  assign write_answer = (write_go && !(write_ok && (write_plan_high || write_counter)))
                     || (core_done && req_write);
  assign write_code = (write_go ? write_ok && write_plan_low : core_up) ? OKAY : SLVERR;
  assign read_answer = (read_go && !(read_ok && read_mapped))
                    || (core_done && !req_write);
  assign read_code = (state == CORE && core_up) ? OKAY : SLVERR;

  logic bvalid_next;
  logic rvalid_next;

  assign bvalid_next = write_answer || (bvalid && !b_take);
  assign rvalid_next = read_answer || (rvalid && !r_take);

  always_ff @(posedge axi_clk or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
      rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
      s_axi_rdata <= '0;
    end else begin
      bvalid <= bvalid_next;
      rvalid <= rvalid_next;
      if (write_answer) begin
        s_axi_bresp <= write_code;
      end
      if (read_answer) begin
        s_axi_rresp <= read_code;
        s_axi_rdata <= read_code == OKAY ? ack_data : '0;
      end
    end
  end

  always_ff @(posedge axi_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      s_axi_bvalid <= bvalid_next;
      s_axi_rvalid <= rvalid_next;
    end
  end

  // request to the core registers
  // The request and its fields are cleared by the AXI reset at a clock edge,
  // never between edges, so the core registers on clk take either the whole
  // request or none of it.
  logic issue_write;
  logic issue_counter;
  logic issue_read;

  assign issue_write = write_go && write_ok && write_plan_high;
  assign issue_counter = write_go && write_ok && !write_plan_low && !write_plan_high && write_counter;
  assign issue_read = read_go && read_ok && read_mapped;

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      req <= 1'b0;
      req_write <= 1'b0;
      req_addr <= '0;
      req_both <= 1'b0;
      req_wdata_lo <= '0;
      req_wdata_hi <= '0;
    end else if (issue_write) begin
      req <= 1'b1;
      req_write <= 1'b1;
      req_addr <= aw_addr[15:2];
      req_both <= stage_valid && stage_slot == write_slot;
      req_wdata_lo <= stage_data;
      req_wdata_hi <= w_data;
    end else if (issue_counter) begin
      req <= 1'b1;
      req_write <= 1'b1;
      req_addr <= aw_addr[15:2];
      req_both <= 1'b0;
    end else if (issue_read) begin
      req <= 1'b1;
      req_write <= 1'b0;
      req_addr <= ar_addr[15:2];
      req_both <= 1'b0;
    end else if (state == CORE && (!core_up || ack)) begin
      req <= 1'b0;
    end
  end

endmodule
