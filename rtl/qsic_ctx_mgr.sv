// Context manager: announcements, in-flight records, lane loads and saves
//
// Each accepted announcement takes the in-flight record of its lane and
// symbol bank, which holds the plan copy, the start index, the acquired state
// and the burst's progress. A shared read port serves the records in turn to
// load a lane, to arm a correlator channel and to work out the burst span,
// and every record leaves by a lane start or by one of the late, overbook and
// region drops. Saves from the lanes go back to the tracked-state banks unless
// a newer burst of the same slot was accepted in the meantime.
module qsic_ctx_mgr
  import qsic_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        core_hold,
  input  logic                        region_ready,
  input  logic [INDEX_BITS-1:0]       now_index,

  // slot announcements
  input  logic                        slot_start,
  input  logic [7:0]                  slot_id,
  input  logic [9:0]                  slot_time,

  // correlator
  output logic                        arm_valid,
  output logic [LANE_BITS-1:0]        arm_lane,
  output logic [LANE_BITS:0]          arm_tag,
  output logic [INDEX_BITS-1:0]       arm_start,
  output logic [PLAN_STEP_BITS-1:0]   arm_step,
  output logic [PLAN_FREQ_BITS-1:0]   arm_freq,
  input  logic [NUM_LANES-1:0]        chan_busy,
  output logic [NUM_LANES-1:0]        chan_cancel,
  input  logic                        res_valid,
  input  logic [LANE_BITS-1:0]        res_lane,
  input  logic [LANE_BITS:0]          res_tag,
  input  logic [62:0]                 res_data,
  output logic                        res_ready,

  // lane groups
  output logic [1:0]                  ctx_valid,
  output logic [GROUP_LANE_BITS-1:0]  ctx_lane,
  output logic [127:0]                ctx_data,
  output logic [NUM_LANES-1:0]        lane_start,
  input  logic [1:0]                  save_valid,
  input  logic [GROUP_LANE_BITS-1:0]  save_lane_aon,
  input  logic [GROUP_LANE_BITS-1:0]  save_lane_sw,
  input  logic [63:0]                 save_data_aon,
  input  logic [63:0]                 save_data_sw,

  // symbol router
  output logic [2*NUM_LANES-1:0]      rec_valid,
  output logic [7:0]                  rec_slot [2*NUM_LANES],
  output logic [10:0]                 rec_age [2*NUM_LANES],
  output logic [PLAN_LENGTH_BITS-1:0] rec_length [2*NUM_LANES],
  input  logic [2*NUM_LANES-1:0]      sym_done,
  input  logic [2*NUM_LANES-1:0]      sym_failed,

  // register access to the banks
  input  logic                        bank_req,
  input  logic                        bank_write,
  input  logic                        bank_track,
  input  logic                        bank_upper,
  input  logic                        bank_both,
  input  logic [7:0]                  bank_slot,
  input  logic [31:0]                 bank_wdata_lo,
  input  logic [31:0]                 bank_wdata_hi,
  output logic                        bank_done,
  output logic [31:0]                 bank_rdata,

  // status and counter events
  output logic [NUM_LANES-1:0]        lane_busy,
  output logic [4:0]                  event_cancelled,
  output logic                        event_window,
  output logic                        event_disabled,
  output logic                        event_plan,
  output logic [4:0]                  event_region,
  output logic [1:0]                  event_overbook,
  output logic [4:0]                  event_late,

  // memory BIST
  input  logic                        bist_en,
  input  logic                        bist_men,
  input  logic                        bist_wen,
  input  logic                        bist_ren,
  input  logic [7:0]                  bist_addr,
  input  logic [31:0]                 bist_din,
  output logic [31:0]                 bist_rdata0,
  output logic [31:0]                 bist_rdata1,
  output logic [31:0]                 bist_rdata2,
  output logic [31:0]                 bist_rdata3
);

  // Lane and record numbers inside the unit take only the bits that the
  // lane count needs. With a lane count that is a power of two, every array
  // read by them then stays in range. The ports keep the widths of the plan's
  // lane field.
  localparam int RECORDS = 2 * NUM_LANES;
  localparam int LANE_ID_BITS = $clog2(NUM_LANES);
  localparam int REC_BITS = LANE_ID_BITS + 1;
  localparam int TAG_BITS = LANE_BITS + 1;
  localparam int AGE_BITS = 11;
  localparam int START_AGE = LATENCY - COMB_PIPE - LANE_PIPE;
  localparam logic [AGE_BITS-1:0] LATE_AGE = AGE_BITS'(LOAD_DEADLINE);
  localparam logic [AGE_BITS-1:0] LAUNCH_AGE = AGE_BITS'(START_AGE - 1);
  localparam logic [INDEX_BITS-1:0] SPACING = INDEX_BITS'(LANE_SPACING);

  localparam logic [2:0] DROP_NONE = 3'd0;
  localparam logic [2:0] DROP_WINDOW = 3'd1;
  localparam logic [2:0] DROP_DISABLED = 3'd2;
  localparam logic [2:0] DROP_PLAN = 3'd3;
  localparam logic [2:0] DROP_REGION = 3'd4;

  localparam logic [1:0] OP_LOAD = 2'd0;
  localparam logic [1:0] OP_ARM = 2'd1;
  localparam logic [1:0] OP_SPAN = 2'd2;

  // records

  logic [INDEX_BITS-1:0]  rec_end [RECORDS];
  logic [59:0]            rec_plan [RECORDS];
  logic [RECORDS-1:0]     rec_span_started;
  logic [RECORDS-1:0]     rec_span_done;
  logic [RECORDS-1:0]     rec_superseded;
  logic [RECORDS-1:0]     rec_armed;
  logic [RECORDS-1:0]     rec_acq_done;
  logic [RECORDS-1:0]     rec_loading;
  logic [RECORDS-1:0]     rec_loaded;

  // lanes
  logic [INDEX_BITS-1:0]  last_start [NUM_LANES];
  logic [NUM_LANES-1:0]   recent;
  logic [NUM_LANES-1:0]   next_bank;
  logic [INDEX_BITS-1:0]  bank_end [RECORDS];
  logic [RECORDS-1:0]     bank_recent;
  logic [NUM_LANES-1:0]   last_bank;
  logic [NUM_LANES-1:0]   playing;
  logic [NUM_LANES-1:0]   lane_loaded;
  logic [NUM_LANES-1:0][49:0] lane_track;

  // started bursts awaiting their save, oldest first
  logic [7:0]             started_slot [NUM_LANES][2];
  logic [1:0]             started_superseded [NUM_LANES];
  logic [1:0]             started_valid [NUM_LANES];

  // banks

  logic        copy_req;
  logic [7:0]  copy_slot;
  logic [63:0] plan_word;
  logic        save_live;
  logic [7:0]  save_slot;
  logic [63:0] save_word;
  logic        corr_valid;
  logic [7:0]  corr_slot;
  logic [63:0] corr_word;
  logic        corr_grant;

  qsic_ctx_banks u_banks (
    .clk          (clk),
    .rst_n        (rst_n),
    .hold         (core_hold),
    .copy_req     (copy_req),
    .copy_slot    (copy_slot),
    .plan_word    (plan_word),
    .save_req     (save_live),
    .save_slot    (save_slot),
    .save_word    (save_word),
    .corr_req     (corr_valid),
    .corr_slot    (corr_slot),
    .corr_word    (corr_word),
    .corr_grant   (corr_grant),
    .axi_req      (bank_req),
    .axi_write    (bank_write),
    .axi_track    (bank_track),
    .axi_upper    (bank_upper),
    .axi_both     (bank_both),
    .axi_slot     (bank_slot),
    .axi_wdata_lo (bank_wdata_lo),
    .axi_wdata_hi (bank_wdata_hi),
    .axi_done     (bank_done),
    .axi_rdata    (bank_rdata),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_din     (bist_din),
    .bist_rdata0  (bist_rdata0),
    .bist_rdata1  (bist_rdata1),
    .bist_rdata2  (bist_rdata2),
    .bist_rdata3  (bist_rdata3)
  );

  // announcement front

  logic                       checked_valid;
  logic [2:0]                 checked_drop;
  logic [7:0]                 checked_slot;
  logic [INDEX_BITS-1:0]      checked_start;
  logic [9:0]                 checked_lead;
  logic [LANE_BITS-1:0]       checked_lane;
  logic [63:0]                checked_plan;

  qsic_ctx_announce u_announce (
    .clk           (clk),
    .rst_n         (rst_n),
    .hold          (core_hold),
    .region_ready  (region_ready),
    .now_index     (now_index),
    .slot_start    (slot_start),
    .slot_id       (slot_id),
    .slot_time     (slot_time),
    .copy_req      (copy_req),
    .copy_slot     (copy_slot),
    .plan_word     (plan_word),
    .checked_valid (checked_valid),
    .checked_drop  (checked_drop),
    .checked_slot  (checked_slot),
    .checked_start (checked_start),
    .checked_lead  (checked_lead),
    .checked_lane  (checked_lane),
    .checked_plan  (checked_plan)
  );

  // lane, spacing and record checks

  logic [LANE_ID_BITS-1:0] new_lane;
  logic                    new_bank;
  logic [REC_BITS-1:0]   new_rec;
  logic                  new_switched;
  logic                  record_busy;
  logic [INDEX_BITS-1:0] since_last;
  logic [INDEX_BITS-1:0] since_bank_end [2];
  logic                  spacing_bad;
  logic [1:0]            bank_late;
  logic                  bank_bad;
  logic                  region_off_bad;
  logic                  lane_ok;
  logic                  accept;
  logic [RECORDS-1:0]    mark_record;
  logic [1:0]            mark_started [NUM_LANES];

  // A lane field past the last lane is dropped as DROP_PLAN, which comes
  // first, so the checks below take the field's low bits alone.
  assign new_lane = checked_lane[LANE_ID_BITS-1:0];
  assign new_bank = next_bank[new_lane];
  assign new_rec = {new_lane, new_bank};
  assign new_switched = {1'b0, checked_lane} >= (LANE_BITS+1)'(LANES_PER_GROUP);
  assign record_busy = rec_valid[new_rec];

  // Differences are taken modulo 2^20 and read as signed numbers. The flags
  // recent and bank_recent fall well before a stored index could wrap.
  assign since_last = checked_start - last_start[new_lane];
  assign spacing_bad = recent[new_lane] && (since_last[INDEX_BITS-1] || since_last < SPACING);

  for (genvar b = 0; b < 2; b++) begin : g_bank_check
    assign since_bank_end[b] = checked_start - bank_end[{new_lane, 1'(b)}];
    assign bank_late[b] = bank_recent[{new_lane, 1'(b)}]
                       && (since_bank_end[b][INDEX_BITS-1] || since_bank_end[b] < SPACING);
  end

  assign bank_bad = new_bank ? bank_late[1] : bank_late[0];
  assign region_off_bad = new_switched && !region_ready;
  assign lane_ok = !record_busy && !spacing_bad && !bank_bad;
  assign accept = checked_valid && checked_drop == DROP_NONE && !region_off_bad && lane_ok && !core_hold;

  // a newer accepted burst of the slot makes older saves stale
  for (genvar r = 0; r < RECORDS; r++) begin : g_mark_record
    assign mark_record[r] = accept && rec_valid[r] && rec_slot[r] == checked_slot;
  end

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_mark_started
    for (genvar e = 0; e < 2; e++) begin : g_entry
      assign mark_started[l][e] = accept && started_valid[l][e] && started_slot[l][e] == checked_slot;
    end
  end

  // record events

  logic [RECORDS-1:0] switched_rec;
  logic [RECORDS-1:0] ready;
  logic [RECORDS-1:0] region_kill;
  logic [RECORDS-1:0] late_kill;
  logic [RECORDS-1:0] launch;
  logic [RECORDS-1:0] load_kill;
  logic [RECORDS-1:0] free;
  logic [RECORDS-1:0] cancel_channel;

  for (genvar r = 0; r < RECORDS; r++) begin : g_events
    assign switched_rec[r] = (r / 2) >= LANES_PER_GROUP;
    assign ready[r] = rec_acq_done[r] && sym_done[r] && !sym_failed[r];
    assign region_kill[r] = rec_valid[r] && switched_rec[r] && !region_ready;
    assign late_kill[r] = rec_valid[r] && !region_kill[r]
                       && (sym_failed[r]
                        || (rec_age[r] == LATE_AGE && !ready[r])
                        || (rec_age[r] == LAUNCH_AGE && !rec_loaded[r]));
    assign launch[r] = rec_valid[r] && !region_kill[r] && rec_age[r] == LAUNCH_AGE && rec_loaded[r];
    assign free[r] = region_kill[r] || late_kill[r] || load_kill[r] || launch[r];
    assign cancel_channel[r] = late_kill[r] && rec_armed[r] && !rec_acq_done[r];
  end

  // shared read port: load, then arm, then span

  logic [RECORDS-1:0]   loadable;
  logic [RECORDS-1:0]   spannable;
  logic [NUM_LANES-1:0] armable;
  logic [REC_BITS-1:0]  arm_candidate [NUM_LANES];
  logic                 pick_valid;
  logic [1:0]           pick_op;
  logic [REC_BITS-1:0]  pick_rec;

  logic                 read_valid;
  logic [1:0]           read_op;
  logic [REC_BITS-1:0]  read_rec;
  logic                 read_live;
  logic [AGE_BITS-1:0]  read_age;
  logic [INDEX_BITS-1:0] read_start;
  logic [59:0]          read_plan;
  logic [49:0]          read_track;
  logic [LANE_ID_BITS-1:0] read_lane;
  logic [INDEX_BITS-1:0] read_play_end;
  logic [INDEX_BITS-1:0] read_overlap;
  logic                 read_overbook;
  logic                 load_go;

  logic                 divider_busy;
  logic                 divider_done;
  logic [TAG_BITS-1:0]  divider_tag;
  logic [INDEX_BITS-1:0] divider_end;

  // The lane holds one pending context, so the newer record of a lane waits
  // for the older one to start or drop.
  for (genvar r = 0; r < RECORDS; r++) begin : g_candidates
    logic waits;

    assign waits = rec_valid[r ^ 1] && (r % 2 != 0) != next_bank[r / 2];
    assign loadable[r] = rec_valid[r] && ready[r] && !rec_loading[r] && !rec_loaded[r] && !waits;
    assign spannable[r] = rec_valid[r] && !rec_span_started[r];
  end

  // The older record of a lane is armed first, and the newer one only after
  // the older one's result has been taken and the channel has gone idle.
  for (genvar l = 0; l < NUM_LANES; l++) begin : g_arm
    logic older_bank;
    logic both;
    logic [REC_BITS-1:0] older;
    logic [REC_BITS-1:0] newer;
    logic pending;

    assign both = rec_valid[2*l] && rec_valid[2*l+1];
    assign older_bank = both ? next_bank[l] : rec_valid[2*l+1];
    assign older = REC_BITS'(2*l) | REC_BITS'(older_bank);
    assign newer = REC_BITS'(2*l) | REC_BITS'(!older_bank);
    assign arm_candidate[l] = (both && rec_armed[older]) ? newer : older;
    assign pending = (rec_valid[2*l] && rec_armed[2*l] && !rec_acq_done[2*l])
                  || (rec_valid[2*l+1] && rec_armed[2*l+1] && !rec_acq_done[2*l+1]);
    assign armable[l] = rec_valid[arm_candidate[l]] && !rec_armed[arm_candidate[l]]
                     && !pending && !chan_busy[l];
  end

  always_comb begin
    pick_valid = 1'b0;
    pick_op = OP_LOAD;
    pick_rec = '0;
    for (int r = RECORDS - 1; r >= 0; r--) begin
      if (spannable[r] && !divider_busy && !(read_valid && read_op == OP_SPAN)) begin
        pick_valid = 1'b1;
        pick_op = OP_SPAN;
        pick_rec = REC_BITS'(r);
      end
    end
    for (int l = NUM_LANES - 1; l >= 0; l--) begin
      if (armable[l]) begin
        pick_valid = 1'b1;
        pick_op = OP_ARM;
        pick_rec = arm_candidate[l];
      end
    end
    for (int r = RECORDS - 1; r >= 0; r--) begin
      if (loadable[r]) begin
        pick_valid = 1'b1;
        pick_op = OP_LOAD;
        pick_rec = REC_BITS'(r);
      end
    end
    if (core_hold) begin
      pick_valid = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_op <= OP_LOAD;
      read_rec <= '0;
    end else if (!core_hold) begin
      read_valid <= pick_valid;
      read_op <= pick_op;
      read_rec <= pick_rec;
    end
  end

  // the age is now - S exactly, so S needs no register of its own
  assign read_age = rec_age[read_rec];
  assign read_start = now_index - {{(INDEX_BITS-AGE_BITS){read_age[AGE_BITS-1]}}, read_age};
  assign read_plan = rec_plan[read_rec];
  assign read_track = lane_track[read_lane];
  assign read_lane = read_rec[REC_BITS-1:1];
  assign read_live = read_valid && rec_valid[read_rec] && !region_kill[read_rec] && !late_kill[read_rec];

  // a load is refused while the lane's previous burst still plays at S
  assign read_play_end = bank_end[{read_lane, last_bank[read_lane]}];
  assign read_overlap = read_play_end - read_start;
  assign read_overbook = playing[read_lane] && !read_overlap[INDEX_BITS-1] && read_overlap != '0;
  assign load_go = read_live && read_op == OP_LOAD && !read_overbook && !core_hold;

  // A refused load frees its record one cycle later, which keeps the
  // overlap subtract out of the record update paths.
  logic [RECORDS-1:0] refused;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused <= '0;
    end else if (!core_hold) begin
      for (int r = 0; r < RECORDS; r++) begin
        refused[r] <= read_live && read_op == OP_LOAD && read_overbook && read_rec == REC_BITS'(r);
      end
    end
  end

  for (genvar r = 0; r < RECORDS; r++) begin : g_load_kill
    assign load_kill[r] = refused[r] && rec_valid[r] && !region_kill[r] && !late_kill[r] && !core_hold;
  end

  qsic_span_divider u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .hold        (core_hold),
    .start       (read_live && read_op == OP_SPAN),
    .length      (read_plan[PLAN_LENGTH_LSB +: PLAN_LENGTH_BITS]),
    .step        (read_plan[PLAN_STEP_LSB +: PLAN_STEP_BITS]),
    .burst_start (read_start),
    .tag_in      (TAG_BITS'(read_rec)),
    .busy        (divider_busy),
    .done        (divider_done),
    .tag         (divider_tag),
    .burst_end   (divider_end)
  );

  // correlator results

  logic                 result_take;
  logic                 result_ok;

  // A lane keeps one acquired state, since the newer record's result comes
  // after the older record has been loaded. A result that would overwrite a
  // state still waiting for its load is dropped, and its burst ends late.
  logic                 track_held;
  logic                 res_known;
  logic [REC_BITS-1:0]  res_rec;
  logic [REC_BITS-1:0]  other_rec;

  // a tag past the last record names no record in use
  assign res_known = {1'b0, res_tag} < (TAG_BITS+1)'(RECORDS);
  assign res_rec = res_tag[REC_BITS-1:0];
  assign other_rec = res_rec ^ REC_BITS'(1);
  assign track_held = rec_valid[other_rec] && rec_acq_done[other_rec]
                   && !rec_loading[other_rec] && !rec_loaded[other_rec];
  assign res_ready = !core_hold && (!corr_valid || corr_grant);
  assign result_take = res_valid && res_ready;
  assign result_ok = result_take && res_known && rec_valid[res_rec] && rec_armed[res_rec]
                  && !rec_acq_done[res_rec] && res_tag[TAG_BITS-1:1] == res_lane && !free[res_rec]
                  && !track_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < NUM_LANES; l++) begin
        lane_track[l] <= '0;
      end
    end else if (result_ok) begin
      lane_track[res_rec[REC_BITS-1:1]] <= {res_data[TRK_DELAY_LSB +: TRK_DELAY_BITS], res_data[39:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_valid <= 1'b0;
      corr_slot <= '0;
      corr_word <= '0;
    end else if (!core_hold) begin
      if (result_ok) begin
        corr_valid <= 1'b1;
        corr_slot <= rec_slot[res_rec];
        corr_word <= {1'b0, 1'b1, res_data[TRK_DELAY_LSB +: TRK_DELAY_BITS], 12'd0, res_data[39:0]};
      end else if (corr_grant) begin
        corr_valid <= 1'b0;
      end
    end
  end

  // record registers

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= '0;
      rec_span_started <= '0;
      rec_span_done <= '0;
      rec_superseded <= '0;
      rec_armed <= '0;
      rec_acq_done <= '0;
      rec_loading <= '0;
      rec_loaded <= '0;
      for (int r = 0; r < RECORDS; r++) begin
        rec_slot[r] <= '0;
        rec_end[r] <= '0;
        rec_age[r] <= '0;
        rec_plan[r] <= '0;
      end
    end else if (!core_hold) begin
      for (int r = 0; r < RECORDS; r++) begin
        rec_age[r] <= rec_age[r] + AGE_BITS'(1);

        if (accept && new_rec == REC_BITS'(r)) begin
          rec_valid[r] <= 1'b1;
          rec_slot[r] <= checked_slot;
          rec_end[r] <= {checked_start[INDEX_BITS-1:16] + 4'd1, checked_start[15:0]};
          rec_age[r] <= AGE_BITS'(5) - AGE_BITS'(checked_lead);
          rec_plan[r] <= {checked_plan[PLAN_MOD_BIT], checked_plan[58:0]};
          rec_span_started[r] <= 1'b0;
          rec_span_done[r] <= 1'b0;
          rec_superseded[r] <= 1'b0;
          rec_armed[r] <= 1'b0;
          rec_acq_done[r] <= 1'b0;
          rec_loading[r] <= 1'b0;
          rec_loaded[r] <= 1'b0;
        end else if (free[r]) begin
          rec_valid[r] <= 1'b0;
        end else begin
          if (mark_record[r]) begin
            rec_superseded[r] <= 1'b1;
          end
          if (pick_valid && pick_rec == REC_BITS'(r)) begin
            case (pick_op)
              OP_LOAD: rec_loading[r] <= 1'b1;
              OP_ARM: rec_armed[r] <= 1'b1;
              default: rec_span_started[r] <= 1'b1;
            endcase
          end
          if (load_go && read_rec == REC_BITS'(r)) begin
            rec_loaded[r] <= 1'b1;
          end
          if (result_ok && res_rec == REC_BITS'(r)) begin
            rec_acq_done[r] <= 1'b1;
          end
          if (divider_done && divider_tag == TAG_BITS'(r) && rec_span_started[r] && !rec_span_done[r]) begin
            rec_span_done[r] <= 1'b1;
            rec_end[r] <= divider_end;
          end
        end
      end
    end
  end

  for (genvar r = 0; r < RECORDS; r++) begin : g_length
    assign rec_length[r] = rec_plan[r][PLAN_LENGTH_LSB +: PLAN_LENGTH_BITS];
  end

  // lane state

  logic [LANE_BITS+1:0]  sweep;
  logic [LANE_ID_BITS-1:0] sweep_lane;
  logic                  sweep_used;
  logic [9:0]            sweep_value;
  logic [9:0]            sweep_age;
  logic                  sweep_expired;

  // One stored index is checked a cycle, on its upper ten bits, so a flag
  // falls between 1,024 and about 2,100 cycles after its index. No rule can
  // fail for a legal announcement by then, and no index is old enough to
  // wrap. The sweep keeps the period of eight lanes, and with fewer lanes
  // its later steps are idle.
  assign sweep_lane = sweep[LANE_ID_BITS+1:2];
  assign sweep_used = {1'b0, sweep[LANE_BITS+1:2]} < (LANE_BITS+1)'(NUM_LANES);

  always_comb begin
    case (sweep[1:0])
      2'd0: sweep_value = last_start[sweep_lane][INDEX_BITS-1:10];
      2'd1: sweep_value = bank_end[{sweep_lane, 1'b0}][INDEX_BITS-1:10];
      2'd2: sweep_value = bank_end[{sweep_lane, 1'b1}][INDEX_BITS-1:10];
      default: sweep_value = bank_end[{sweep_lane, last_bank[sweep_lane]}][INDEX_BITS-1:10];
    endcase
  end

  assign sweep_age = now_index[INDEX_BITS-1:10] - sweep_value;
  assign sweep_expired = !sweep_age[9] && sweep_age[8:1] != '0;

  logic [NUM_LANES-1:0]  save_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent <= '0;
      next_bank <= '0;
      bank_recent <= '0;
      last_bank <= '0;
      playing <= '0;
      lane_loaded <= '0;
      sweep <= '0;
      for (int l = 0; l < NUM_LANES; l++) begin
        last_start[l] <= '0;
      end
      for (int r = 0; r < RECORDS; r++) begin
        bank_end[r] <= '0;
      end
    end else if (!core_hold) begin
      sweep <= sweep + (LANE_BITS+2)'(1);

      if (sweep_expired && sweep_used) begin
        case (sweep[1:0])
          2'd0: recent[sweep_lane] <= 1'b0;
          2'd1: bank_recent[{sweep_lane, 1'b0}] <= 1'b0;
          2'd2: bank_recent[{sweep_lane, 1'b1}] <= 1'b0;
          default: playing[sweep_lane] <= 1'b0;
        endcase
      end

      if (accept) begin
        last_start[new_lane] <= checked_start;
        recent[new_lane] <= 1'b1;
        next_bank[new_lane] <= !new_bank;
      end

      if (load_go) begin
        lane_loaded[read_lane] <= 1'b1;
      end

      for (int r = 0; r < RECORDS; r++) begin
        if (launch[r]) begin
          bank_end[r] <= rec_end[r];
          bank_recent[r] <= 1'b1;
          last_bank[r/2] <= r[0];
          playing[r/2] <= 1'b1;
          lane_loaded[r/2] <= 1'b0;
        end
      end

      // a switched lane starts afresh when the region comes back
      if (!region_ready) begin
        for (int l = LANES_PER_GROUP; l < NUM_LANES; l++) begin
          recent[l] <= 1'b0;
          next_bank[l] <= 1'b0;
          bank_recent[2*l] <= 1'b0;
          bank_recent[2*l+1] <= 1'b0;
          playing[l] <= 1'b0;
          lane_loaded[l] <= 1'b0;
        end
      end
    end
  end

  // saves

  logic [1:0]                 save_in_valid;
  logic [LANE_ID_BITS-1:0]    save_in_lane [2];
  logic [63:0]                save_in_data [2];
  logic [1:0]                 save_push;
  logic [7:0]                 save_push_slot [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      save_in_valid <= '0;
      save_in_lane[0] <= '0;
      save_in_lane[1] <= '0;
      save_in_data[0] <= '0;
      save_in_data[1] <= '0;
    end else begin
      save_in_valid <= core_hold ? 2'b00 : save_valid;
      save_in_lane[0] <= LANE_ID_BITS'(save_lane_aon);
      save_in_lane[1] <= LANE_ID_BITS'(save_lane_sw) + LANE_ID_BITS'(LANES_PER_GROUP);
      save_in_data[0] <= save_data_aon;
      save_in_data[1] <= save_data_sw;
    end
  end

  // each save belongs to the oldest started burst of its lane
  always_comb begin
    save_taken = '0;
    for (int g = 0; g < 2; g++) begin
      save_taken[save_in_lane[g]] = save_taken[save_in_lane[g]] || (save_in_valid[g] && !core_hold);
      save_push_slot[g] = started_slot[save_in_lane[g]][0];
      save_push[g] = save_in_valid[g] && started_valid[save_in_lane[g]][0]
                  && !started_superseded[save_in_lane[g]][0]
                  && !(g == 1 && !region_ready) && !core_hold;
    end
  end

  logic [1:0]  queue_valid;
  logic [7:0]  queue_slot [2];
  logic [63:0] queue_word [2];
  logic [1:0]  queue_pop;

  // the always-on group's queue drains first
  assign queue_pop[0] = queue_valid[0];
  assign queue_pop[1] = queue_valid[1] && !queue_valid[0];
  assign save_live = queue_valid[0] || queue_valid[1];
  assign save_slot = queue_valid[0] ? queue_slot[0] : queue_slot[1];
  assign save_word = queue_valid[0] ? queue_word[0] : queue_word[1];

  for (genvar g = 0; g < 2; g++) begin : g_save_queue
    qsic_save_queue #(
      .DEPTH    (LANES_PER_GROUP),
      .SWITCHED (g == 1)
    ) u_save_queue (
      .clk          (clk),
      .rst_n        (rst_n),
      .hold         (core_hold),
      .region_ready (region_ready),
      .push         (save_push[g]),
      .push_slot    (save_push_slot[g]),
      .push_word    (save_in_data[g]),
      .pop          (queue_pop[g]),
      .head_valid   (queue_valid[g]),
      .head_slot    (queue_slot[g]),
      .head_word    (queue_word[g])
    );
  end

  // started bursts: pop on a save, push on a launch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < NUM_LANES; l++) begin
        started_valid[l] <= '0;
        started_superseded[l] <= '0;
        started_slot[l][0] <= '0;
        started_slot[l][1] <= '0;
      end
    end else if (!core_hold) begin
      for (int l = 0; l < NUM_LANES; l++) begin
        logic [1:0] valid_next;
        logic [1:0] stale_next;
        logic [7:0] slot_next [2];
        logic       push_now;
        logic [7:0] push_slot;
        logic       push_stale;

        valid_next = started_valid[l];
        stale_next = started_superseded[l] | mark_started[l];
        slot_next[0] = started_slot[l][0];
        slot_next[1] = started_slot[l][1];

        if (save_taken[l]) begin
          valid_next = {1'b0, valid_next[1]};
          stale_next = {1'b0, stale_next[1]};
          slot_next[0] = slot_next[1];
        end

        push_now = launch[2*l] || launch[2*l+1];
        push_slot = launch[2*l+1] ? rec_slot[2*l+1] : rec_slot[2*l];
        push_stale = launch[2*l+1] ? (rec_superseded[2*l+1] || mark_record[2*l+1])
                                   : (rec_superseded[2*l] || mark_record[2*l]);

        if (push_now) begin
          if (!valid_next[0]) begin
            valid_next[0] = 1'b1;
            stale_next[0] = push_stale;
            slot_next[0] = push_slot;
          end else if (!valid_next[1]) begin
            valid_next[1] = 1'b1;
            stale_next[1] = push_stale;
            slot_next[1] = push_slot;
          end else begin
            stale_next[0] = stale_next[1];
            slot_next[0] = slot_next[1];
            stale_next[1] = push_stale;
            slot_next[1] = push_slot;
          end
        end

        if (l >= LANES_PER_GROUP && !region_ready) begin
          valid_next = '0;
        end

        started_valid[l] <= valid_next;
        started_superseded[l] <= stale_next;
        started_slot[l][0] <= slot_next[0];
        started_slot[l][1] <= slot_next[1];
      end
    end
  end

  // outputs to the groups and the correlator

  logic [127:0] load_context;
  logic         read_bank;

  assign read_bank = read_rec[0];
  assign load_context = {read_bank, 1'b1, read_track[49:40], 12'd0, read_track[39:0],
                         1'b1, read_plan[59], LANE_BITS'(read_lane), read_plan[58:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_valid <= '0;
      ctx_lane <= '0;
      ctx_data <= '0;
      lane_start <= '0;
      arm_valid <= 1'b0;
      arm_lane <= '0;
      arm_tag <= '0;
      arm_start <= '0;
      arm_step <= '0;
      arm_freq <= '0;
      chan_cancel <= '0;
    end else begin
      ctx_valid <= '0;
      lane_start <= '0;
      arm_valid <= 1'b0;
      chan_cancel <= '0;

      if (!core_hold) begin
        if (load_go) begin
          ctx_valid[{1'b0, read_lane} >= (LANE_ID_BITS+1)'(LANES_PER_GROUP)] <= 1'b1;
          ctx_lane <= GROUP_LANE_BITS'(({1'b0, read_lane} >= (LANE_ID_BITS+1)'(LANES_PER_GROUP))
                                      ? read_lane - LANE_ID_BITS'(LANES_PER_GROUP) : read_lane);
          ctx_data <= load_context;
        end

        if (read_live && read_op == OP_ARM) begin
          arm_valid <= 1'b1;
          arm_lane <= LANE_BITS'(read_lane);
          arm_tag <= TAG_BITS'(read_rec);
          arm_start <= read_start;
          arm_step <= read_plan[PLAN_STEP_LSB +: PLAN_STEP_BITS];
          arm_freq <= read_plan[PLAN_FREQ_LSB +: PLAN_FREQ_BITS];
        end

        for (int r = 0; r < RECORDS; r++) begin
          if (launch[r]) begin
            lane_start[r/2] <= 1'b1;
          end
          if (cancel_channel[r]) begin
            chan_cancel[r/2] <= 1'b1;
          end
        end
      end

      if (!region_ready) begin
        for (int l = LANES_PER_GROUP; l < NUM_LANES; l++) begin
          chan_cancel[l] <= 1'b1;
        end
      end
    end
  end

  // status and counter events

  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      lane_busy[l] = lane_loaded[l] || started_valid[l][0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_cancelled <= '0;
      event_window <= 1'b0;
      event_disabled <= 1'b0;
      event_plan <= 1'b0;
      event_region <= '0;
      event_overbook <= '0;
      event_late <= '0;
    end else begin
      logic [4:0] started;
      logic [4:0] region_count;
      logic [4:0] late_count;
      logic       checked_now;

      started = '0;
      region_count = '0;
      late_count = '0;
      checked_now = checked_valid && !core_hold;
      for (int r = 0; r < RECORDS; r++) begin
        started = started + 5'(launch[r]);
        region_count = region_count + 5'(region_kill[r]);
        late_count = late_count + 5'(late_kill[r]);
      end
      if (core_hold) begin
        started = '0;
        region_count = '0;
        late_count = '0;
      end

      event_cancelled <= started;
      event_window <= checked_now && checked_drop == DROP_WINDOW;
      event_disabled <= checked_now && checked_drop == DROP_DISABLED;
      event_plan <= checked_now && checked_drop == DROP_PLAN;
      event_region <= region_count
                    + 5'(checked_now && (checked_drop == DROP_REGION
                                      || (checked_drop == DROP_NONE && region_off_bad)));
      event_overbook <= 2'(checked_now && checked_drop == DROP_NONE && !region_off_bad && !lane_ok)
                      + 2'(|load_kill);
      event_late <= late_count;
    end
  end

endmodule
