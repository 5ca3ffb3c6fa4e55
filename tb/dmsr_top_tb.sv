module dmsr_top_tb;

  localparam int tiles = 8;
  localparam int latency = 71;
  localparam int round_cycles = 53;
  localparam int catch_up_wait = 9;
  localparam int beat_spacing = 45;
  localparam int ring_latency = 9;
  localparam int columns = 246;
  localparam int beat_max = 8192;
  localparam int block_max = 2048;
  localparam int write_max = 1024;

  // the rail follows tile_pwr_req after this many clk cycles. The slow fall keeps the rail up long
  // after a core reset or a power-down, to show that the controller waits for it.
  localparam int rail_rise = 200;
  localparam int rail_fall = 2000;

  // both reset ports release through a two-flop synchroniser
  localparam int release_edges = 2;

  localparam logic [11:0] register_power = 12'h000;
  localparam logic [11:0] register_tile_reset = 12'h001;
  localparam logic [11:0] register_status = 12'h002;
  localparam logic [11:0] register_error = 12'h003;
  localparam logic [11:0] register_drop_count = 12'h004;
  localparam logic [11:0] register_tile_error = 12'h005;
  localparam logic [11:0] register_scratch = 12'h006;
  localparam logic [11:0] address_enable = 12'h000;
  localparam logic [11:0] address_unmapped = 12'h0fd;
  localparam logic [11:0] address_bias = 12'h010;
  localparam logic [11:0] address_clear = 12'h0fe;
  localparam logic [11:0] address_commit = 12'h0ff;
  localparam logic [11:0] address_weight_a = 12'h896;
  localparam logic [11:0] address_weight_b = 12'h9a0;
  localparam logic [11:0] address_weight_c = 12'haaa;
  localparam logic [3:0] target_top = 4'h8;
  localparam logic [3:0] target_all = 4'hf;
  localparam logic [3:0] opcode_write = 4'h1;
  localparam logic [3:0] opcode_read = 4'h2;

  localparam int state_off = 0;
  localparam int state_on = 2;
  localparam int state_wait_off = 5;

  real period_ns = 1.0;
  string test = "";
  int cycle_limit = 0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic [7:0] s_raw_tvalid = '0;
  logic [7:0] s_raw_tready;
  logic [127:0] s_raw_tdata = '0;
  logic [7:0] s_raw_tlast = '0;
  logic [7:0] s_raw_tuser = '0;
  logic m_rgb_tvalid;
  logic m_rgb_tready = 1'b1;
  logic [127:0] m_rgb_tdata;
  logic [2:0] m_rgb_tid;
  logic m_rgb_tlast;
  logic m_rgb_tuser;
  logic ring_in_valid = 1'b0;
  logic ring_in_first = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic ring_in_ready;
  logic ring_out_valid;
  logic ring_out_first;
  logic [31:0] ring_out_data;
  logic tile_pwr_req;
  logic tile_pwr_ok = 1'b0;
  logic irq;
  logic [19:0] scan_out;

  dmsr_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .s_raw_tvalid(s_raw_tvalid),
    .s_raw_tready(s_raw_tready),
    .s_raw_tdata(s_raw_tdata),
    .s_raw_tlast(s_raw_tlast),
    .s_raw_tuser(s_raw_tuser),
    .m_rgb_tvalid(m_rgb_tvalid),
    .m_rgb_tready(m_rgb_tready),
    .m_rgb_tdata(m_rgb_tdata),
    .m_rgb_tid(m_rgb_tid),
    .m_rgb_tlast(m_rgb_tlast),
    .m_rgb_tuser(m_rgb_tuser),
    .ring_in_valid(ring_in_valid),
    .ring_in_first(ring_in_first),
    .ring_in_data(ring_in_data),
    .ring_in_ready(ring_in_ready),
    .ring_out_valid(ring_out_valid),
    .ring_out_first(ring_out_first),
    .ring_out_data(ring_out_data),
    .tile_pwr_req(tile_pwr_req),
    .tile_pwr_ok(tile_pwr_ok),
    .irq(irq),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(20'h0),
    .scan_out(scan_out)
  );

  // test case
  logic [31:0] meta [0:15];
  logic [79:0] writes [0:write_max-1];
  logic [79:0] writes_b [0:write_max-1];
  logic [159:0] beats [0:beat_max-1];
  logic [127:0] blocks [0:tiles*block_max-1];
  logic [159:0] case_beats [0:beat_max-1];
  logic [127:0] case_blocks [0:tiles*block_max-1];
  int write_count = 0;
  int write_b_count = 0;
  int beat_count = 0;
  int second_frame = 0;
  int block_count [tiles];
  int second_block [tiles];

  // sequence controls, written on the falling edge
  int stream_on = 0;
  int stream_last = 0;
  int stream_id = 0;
  int pace = 0;
  int blocks_optional = 0;
  int check_first_cycle = 0;
  int steady = 0;
  int front_end_mark = 0;
  int irq_allowed = 0;
  int ring_ignore_ready = 0;
  logic rail_drop = 1'b0;
  logic clk_stop = 1'b0;
  logic [7:0] lane_mask = '1;
  logic [7:0] block_mask = '1;
  logic [7:0] paced_lanes = '0;
  logic [7:0] eager_lanes = '0;
  logic [7:0] restart_lanes = '0;
  int wait_bound = 0;
  int late_lane = -1;
  int late_slot = -1;
  int late_rise = 0;
  int lane_resume [tiles];
  int lane_stop [tiles];
  int exact_rounds = 0;

  // bench state, written on the rising edge (lane_slot, block_next and frames_begun also by the sequence
  // while idle)
  int cycle = 0;
  int errors = 0;
  logic finished = 1'b0;
  int lane_slot [tiles];
  int block_next [tiles];
  int valid_since [tiles];
  int lane_last_time [tiles];
  logic [7:0] lane_waiting = '0;
  int lane_age [tiles];
  localparam int plain_bound = 62;
  localparam int catch_up_bound = 86;
  logic [7:0] age_reported = '0;
  logic catch_up_reported = 1'b0;
  int handshakes = 0;
  int slot_release [0:beat_max-1];
  int release_id [0:beat_max-1];
  int lane0_time [0:beat_max-1];
  int round_start = -1000;
  int blocks_seen = 0;
  int blocks_dropped = 0;
  int latency_max = 0;
  int optional_now = 0;
  logic held = 1'b0;
  logic [132:0] held_word = '0;
  logic [7:0] ready_previous = '0;
  int ready0_run = 0;
  logic [7:0] held_last = '0;
  logic [7:1] catch_up_last = '0;
  logic [7:1] catch_up_before = '0;
  logic ready0_history [16];
  logic kept_history [16];
  logic [7:1] catch_up_history [16];
  int frames_begun [tiles];
  logic round_without_lane0 = 1'b0;
  logic round_known = 1'b0;
  logic round_ends_frame = 1'b0;
  logic round_before_ended_frame = 1'b0;
  logic request_previous = 1'b0;
  logic rail_low_seen = 1'b0;
  logic rail_ok_previous = 1'b0;
  logic irq_reported = 1'b0;
  int rail_fall_cycle = -1;
  int reset_cycles = 0;
  int core_quiet = 0;
  logic core_reset_seen = 1'b0;
  logic [127:0] expect_word [int];
  logic [2:0] expect_tile [int];
  bit expect_optional [int];

  // ring state, written on the rising edge of ring_clk
  int ring_cycle = 0;
  logic [32:0] ring_queue [$];
  int ring_time [$];
  logic [32:0] ring_flit [$];
  int ring_read_state = 0;
  logic [31:0] read_low = '0;
  int read_count = 0;
  logic [63:0] read_value = '0;
  int headers_sent = 0;
  int header_cycle = 0;
  int ring_reset_seen = 0;
  int ring_ready_cycle = -1;
  int ring_first_flit_cycle = -1;
  int ring_quiet = 0;
  int ring_reset_cycles = 0;

  // rail model
  int rail_count = 0;
  logic rail_level = 1'b0;

  task automatic fail(input string message);
    if (finished)
      return;
    errors = errors + 1;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 10)
      finish();
  endtask

  task automatic finish();
    int pending;
    if (finished)
      return;
    finished = 1'b1;
    pending = 0;
    foreach (expect_word[time_key])
      if (!expect_optional[time_key])
        pending = pending + 1;
    if (errors == 0 && pending != 0) begin
      errors = errors + 1;
      $display("ERROR cycle %0d: %0d blocks still expected", cycle, pending);
    end
    if (blocks_seen != 0)
      $display("FIGURE latency_cycles %0d", latency_max);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test=%s", errors, test);
    $finish;
  endtask

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns * 0.5 * 1ns);
      if (clk || !clk_stop)
        clk = ~clk;
    end
  end

  // the ring clock is asynchronous to clk, so its edges are offset from every clk edge
  initial begin
    #(2.3ns);
    forever begin
      #(5ns);
      ring_clk = ~ring_clk;
    end
  end

  // rail
  always @(posedge clk) begin
    if (tile_pwr_req !== rail_level) begin
      rail_count = rail_count + 1;
      if (rail_count >= (rail_level ? rail_fall : rail_rise)) begin
        rail_level = tile_pwr_req;
        rail_count = 0;
      end
    end else begin
      rail_count = 0;
    end
  end

  // a rail loss acts at once, also while clk is stopped
  always @(negedge clk or rail_drop)
    tile_pwr_ok = rail_level && !rail_drop;

  // A fall between two clk edges counts from the next edge, so that a pulse that no edge sees
  // still bounds the blocks that may leave a tile.
  always @(negedge tile_pwr_ok)
    if (tile_pwr_req)
      rail_fall_cycle = cycle;

  // lane driver
  always @(negedge clk) begin
    for (int k = 0; k < tiles; k++) begin
      logic [19:0] fields;
      logic present;
      int index;
      index = lane_slot[k];
      present = stream_on != 0 && index <= stream_last && index <= lane_stop[k] && lane_mask[k] && cycle >= lane_resume[k];
      if (present && pace != 0 && !eager_lanes[k])
        present = release_id[index] == stream_id && cycle >= slot_release[index] + k;
      fields = present ? beats[index][20 * k +: 20] : 20'h0;
      s_raw_tvalid[k] = present;
      s_raw_tdata[16 * k +: 16] = fields[15:0];
      s_raw_tuser[k] = fields[16];
      s_raw_tlast[k] = fields[17] || (fields[16] && front_end_mark != 0);
    end
  end

  // Rounds follow each other by 53 cycles, or by 62 for a round without lane 0, unless the earlier
  // round carried the last beat of a frame. That case is bounded only through the lane waits.
  task automatic open_round(input int start, input logic with_lane0);
    int gap;
    gap = start - round_start;
    if (exact_rounds != 0 && round_known && !round_ends_frame && gap != (with_lane0 ? round_cycles : round_cycles + catch_up_wait))
      fail($sformatf("round %s lane 0 started %0d cycles after the last one", with_lane0 ? "with" : "without", gap));
    round_known = exact_rounds != 0;
    round_before_ended_frame = round_ends_frame;
    round_ends_frame = 1'b0;
    round_start = start;
    round_without_lane0 = !with_lane0;
  endtask

  // A round without lane 0 that starts while s_raw_tready[0] is low shows only in the readies of the
  // other lanes, so it is checked when the first of them rises. Its credits cannot be seen, so only a
  // lower bound on its start holds: the tile spacing of 45 cycles and the 9-cycle wait.
  task automatic learn_round(input int start);
    if (steady != 0) begin
      if (!kept_history[start % 16])
        fail($sformatf("round without lane 0 in cycle %0d while s_raw_tready[0] was low and lane 0 was not held", start));
      if (catch_up_history[(start - 1) % 16] == 0)
        fail($sformatf("round without lane 0 in cycle %0d with no beat for it held in the cycle before", start));
      if (start - round_start < beat_spacing + catch_up_wait)
        fail($sformatf("round without lane 0 started %0d cycles after the last one", start - round_start));
    end
    open_round(start, 1'b0);
  endtask

  // lead and lag of lane k on lane 0, in frames begun
  function automatic int lead(input int k);
    return frames_begun[k] - frames_begun[0];
  endfunction

  function automatic int lane_lagging();
    for (int k = 1; k < tiles; k++)
      if (lead(k) < 0)
        return k;
    return 0;
  endfunction

  function automatic int lane_two_behind();
    for (int k = 1; k < tiles; k++)
      if (lead(k) <= -2)
        return k;
    return 0;
  endfunction

  // monitor
  always @(posedge clk) begin
    logic [19:0] fields;
    logic transfer;
    logic excused;
    logic kept;
    int index;
    int lagging;
    int two_behind;

    if (cycle_limit != 0 && cycle >= cycle_limit)
      fail("watchdog");

    if (!rst_n)
      reset_cycles = reset_cycles + 1;
    else
      reset_cycles = 0;
    if (reset_cycles == 2)
      core_reset_seen = 1'b1;

    // no transfer from the first cycle of a reset until its release has passed the synchroniser
    if (!rst_n)
      core_quiet = release_edges + 1;
    if (core_quiet > 0) begin
      if (m_rgb_tvalid)
        fail($sformatf("m_rgb_tvalid high in cycle %0d of reset", reset_cycles));
      if (s_raw_tready != 0)
        fail($sformatf("s_raw_tready high in cycle %0d of reset", reset_cycles));
      core_quiet = core_quiet - 1;
    end

    // Every event that cuts the rounds leaves the lanes level, and the run marks each one unsteady.
    if (!rst_n || !tile_pwr_req || steady == 0)
      for (int k = 0; k < tiles; k++)
        frames_begun[k] = 0;
    lagging = lane_lagging();
    two_behind = lane_two_behind();

    // Lane 0 is kept from a round while it holds a tuser beat and a lane lags, and while a lane lags
    // by two frames unless it held a beat without tuser in the previous cycle.
    kept = (held_last[0] && s_raw_tuser[0] && lagging != 0)
           || (two_behind != 0 && !(held_last[0] && !s_raw_tuser[0]));

    // A fall of s_raw_tready[0] without a transfer on lane 0 ends a round that started without lane 0
    // in the previous cycle T. It needs s_raw_tready[0] high from T - 9 on and, in T - 1, a beat held
    // on another lane that such a round takes. Once both hold, the round must start.
    if (ready_previous[0] && rst_n) begin
      if (!s_raw_tready[0]) begin
        if (ready0_run >= catch_up_wait + 1 && catch_up_before != 0)
          open_round(cycle - 1, 1'b0);
        else if (core_reset_seen && steady != 0)
          fail("s_raw_tready[0] fell without a round");
      end else if (ready0_run >= catch_up_wait + 1 && catch_up_before != 0 && core_reset_seen && steady != 0
                   && !catch_up_reported) begin
        fail($sformatf("no round without lane 0 in cycle %0d, after 10 cycles of s_raw_tready[0] and a beat held for it", cycle - 1));
        catch_up_reported = 1'b1;
      end
    end

    if (core_reset_seen && rst_n) begin
      for (int k = 1; k < tiles; k++) begin
        if (s_raw_tready[k] && cycle != round_start + k) begin
          if (cycle - k > round_start + tiles - 1 && !ready0_history[(cycle - k) % 16])
            learn_round(cycle - k);
          break;
        end
      end
    end

    if (core_reset_seen) begin
      if (!tile_pwr_req && s_raw_tready != 0)
        fail("s_raw_tready high with the rail off");
      for (int k = 1; k < tiles; k++)
        if (s_raw_tready[k] && cycle != round_start + k)
          fail($sformatf("s_raw_tready[%0d] high outside its round cycle", k));
    end

    if ($countones(s_raw_tvalid & s_raw_tready) > 1)
      fail($sformatf("lanes %b transferred in one cycle", s_raw_tvalid & s_raw_tready));
    if (m_rgb_tvalid && m_rgb_tready)
      handshakes = handshakes + 1;

    // A presented beat stays valid until it is transferred, which must happen within wait_bound
    // cycles. A beat without tuser on lanes 1 to 7 must transfer within plain_bound cycles, or
    // catch_up_bound when the round before its own carried the last beat of a frame. A tuser beat
    // waits without bound while its lane leads, and while lane 0 is held for a lagging lane.
    for (int k = 0; k < tiles; k++) begin
      if (s_raw_tvalid[k] && s_raw_tready[k] && wait_bound != 0 && k > 0 && !s_raw_tuser[k]
          && lane_age[k] > (round_before_ended_frame ? catch_up_bound : plain_bound))
        fail($sformatf("lane %0d beat %0d transferred %0d cycles after it was first valid", k, lane_slot[k], lane_age[k]));
      excused = s_raw_tuser[k] && (k == 0 ? lagging != 0 : lead(k) > 0 || kept);
      if (!s_raw_tvalid[k] || s_raw_tready[k] || wait_bound == 0 || excused) begin
        lane_age[k] = 0;
        age_reported[k] = 1'b0;
      end else begin
        lane_age[k] = lane_age[k] + 1;
        if (lane_age[k] > ((k > 0 && !s_raw_tuser[k]) ? catch_up_bound : wait_bound) && !age_reported[k]) begin
          fail($sformatf("lane %0d beat %0d valid for %0d cycles without a transfer", k, lane_slot[k], lane_age[k]));
          age_reported[k] = 1'b1;
        end
      end
    end

    for (int k = 0; k < tiles; k++) begin
      index = lane_slot[k];
      if (s_raw_tvalid[k] && !lane_waiting[k]) begin
        lane_waiting[k] = 1'b1;
        valid_since[k] = cycle;
      end
      transfer = s_raw_tvalid[k] && s_raw_tready[k];
      if (!transfer)
        continue;
      fields = beats[index][20 * k +: 20];
      lane_waiting[k] = 1'b0;
      if (paced_lanes[k] && cycle - lane_last_time[k] < 45)
        fail($sformatf("lane %0d transferred %0d cycles after its last beat", k, cycle - lane_last_time[k]));
      lane_last_time[k] = cycle;
      if (k == 0) begin
        open_round(cycle, 1'b1);
        lane0_time[index] = cycle;
        if (index + 1 < beat_max) begin
          slot_release[index + 1] = cycle + pace;
          release_id[index + 1] = stream_id;
        end
      end else if (cycle != round_start + k) begin
        fail($sformatf("lane %0d transferred %0d cycles after lane 0", k, cycle - round_start));
      end

      // lead and lag rules
      if (steady != 0 && core_reset_seen) begin
        if (k == 0 && s_raw_tuser[0] && held_last[0] && lagging != 0)
          fail($sformatf("lane 0 transferred a tuser beat that it held while lane %0d lagged", lagging));
        if (k == 0 && two_behind != 0 && (s_raw_tuser[0] || !held_last[0]))
          fail($sformatf("lane 0 transferred a %s while lane %0d lagged by two frames",
                         s_raw_tuser[0] ? "tuser beat" : "beat that it had not held", two_behind));
        if (k > 0 && !round_without_lane0 && lead(k) > 0 && (s_raw_tuser[k] || !held_last[k]))
          fail($sformatf("lane %0d transferred a %s in a round of lane 0 while it led", k,
                         s_raw_tuser[k] ? "tuser beat" : "beat that it had not held"));
        if (k > 0 && round_without_lane0 && !held_last[k])
          fail($sformatf("lane %0d transferred a beat that it had not held in a round without lane 0", k));
        if (k > 0 && round_without_lane0 && s_raw_tuser[k] && lead(k) >= 0)
          fail($sformatf("lane %0d transferred a tuser beat in a round without lane 0 while it did not lag", k));
      end
      if (s_raw_tuser[k]) begin
        frames_begun[k] = frames_begun[k] + 1;
        if (steady != 0 && core_reset_seen) begin
          for (int j = 1; j < tiles; j++)
            if (lead(j) < -2)
              fail($sformatf("lane %0d lags lane 0 by %0d frames", j, -lead(j)));
          if (k > 0 && lead(k) > 1)
            fail($sformatf("lane %0d leads lane 0 by %0d frames", k, lead(k)));
        end
        lagging = lane_lagging();
        two_behind = lane_two_behind();
      end
      if (check_first_cycle != 0 && valid_since[k] != cycle && !fields[16])
        fail($sformatf("lane %0d slot %0d waited %0d cycles", k, index, cycle - valid_since[k]));
      if (k == late_lane && index == late_slot)
        lane_resume[k] = round_start + round_cycles + late_rise;
      if (index + 1 >= beat_count || beats[index + 1][20 * k + 16])
        round_ends_frame = 1'b1;
      // a beat held through a rail loss reaches a tile that waits for its tuser, and gives no block
      if (restart_lanes[k]) begin
        restart_lanes[k] = 1'b0;
        lane_slot[k] = 0;
        block_next[k] = 0;
        continue;
      end
      if (fields[18] && block_mask[k]) begin
        if (block_next[k] >= block_count[k])
          fail($sformatf("more blocks on lane %0d than the case holds", k));
        if (expect_word.exists(cycle + latency))
          fail("bench expects two blocks in one cycle");
        expect_word[cycle + latency] = blocks[k * block_max + block_next[k]];
        expect_tile[cycle + latency] = 3'(k);
        expect_optional[cycle + latency] = blocks_optional != 0;
        block_next[k] = block_next[k] + 1;
      end
      lane_slot[k] = index + 1;
    end
    ready_previous = s_raw_tready & ~(s_raw_tvalid & s_raw_tready);
    ready0_run = s_raw_tready[0] ? ready0_run + 1 : 0;
    held_last = s_raw_tvalid & ~(s_raw_tvalid & s_raw_tready);

    // beats that a round without lane 0 takes: no tuser, or the tuser beat of a lagging lane
    catch_up_before = catch_up_last;
    for (int k = 1; k < tiles; k++)
      catch_up_last[k] = held_last[k] && (!s_raw_tuser[k] || lead(k) < 0);
    ready0_history[cycle % 16] = s_raw_tready[0];
    kept_history[cycle % 16] = kept;
    catch_up_history[cycle % 16] = catch_up_last;

    check_blocks_now();
    check_rail_now();
    cycle = cycle + 1;
  end

  // block monitor
  task automatic check_blocks_now();
    logic [132:0] word;
    logic known;

    if (blocks_optional != 0 && optional_now == 0)
      foreach (expect_word[time_key])
        expect_optional[time_key] = 1'b1;
    optional_now = blocks_optional;

    word = {m_rgb_tid, m_rgb_tlast, m_rgb_tuser, m_rgb_tdata};
    known = expect_word.exists(cycle);
    if (!core_reset_seen) begin
      held = 1'b0;
      return;
    end
    if (held) begin
      if (!m_rgb_tvalid || word !== held_word)
        fail("held block changed before m_rgb_tready");
      if (known) begin
        blocks_dropped = blocks_dropped + 1;
        expect_word.delete(cycle);
      end
    end else if (m_rgb_tvalid) begin
      if (!known) begin
        fail($sformatf("block from tile %0d without a beat", m_rgb_tid));
      end else begin
        if (word !== {expect_tile[cycle], expect_word[cycle][121:120], 8'h0, expect_word[cycle][119:0]})
          fail($sformatf("block from tile %0d is %h, expected tile %0d %h", m_rgb_tid, m_rgb_tdata,
                         expect_tile[cycle], expect_word[cycle]));
        // the block left its tile 6 - j cycles ago (input stage, chain j to 3, final, output)
        if (rail_fall_cycle >= 0 && cycle - 6 + int'(m_rgb_tid % 4) >= rail_fall_cycle)
          fail($sformatf("block of tile %0d passed its clamp after the rail fell", m_rgb_tid));
        blocks_seen = blocks_seen + 1;
        if (latency > latency_max)
          latency_max = latency;
        expect_word.delete(cycle);
      end
    end else if (known) begin
      if (!expect_optional[cycle])
        fail($sformatf("block of tile %0d missing", expect_tile[cycle]));
      expect_word.delete(cycle);
    end
    held = m_rgb_tvalid && !m_rgb_tready;
    held_word = word;
  endtask

  // rail request and irq
  task automatic check_rail_now();
    if (!rst_n)
      rail_low_seen = 1'b0;
    if (core_reset_seen && tile_pwr_req && !request_previous && !rail_low_seen)
      fail("rail requested before tile_pwr_ok was seen low");
    if (!tile_pwr_req && request_previous)
      rail_low_seen = 1'b0;
    if (!tile_pwr_ok)
      rail_low_seen = 1'b1;
    if (!tile_pwr_ok && rail_ok_previous && tile_pwr_req)
      rail_fall_cycle = cycle;
    if (tile_pwr_req && !request_previous)
      rail_fall_cycle = -1;
    rail_ok_previous = tile_pwr_ok;
    request_previous = tile_pwr_req;
    if (core_reset_seen && irq && irq_allowed == 0 && !irq_reported) begin
      fail("irq without an error");
      irq_reported = 1'b1;
    end
    if (!irq)
      irq_reported = 1'b0;
  endtask

  // ring driver
  always @(negedge ring_clk) begin
    if (ring_queue.size() != 0 && (ring_in_ready || ring_ignore_ready != 0)) begin
      {ring_in_first, ring_in_data} = ring_queue.pop_front();
      ring_in_valid = 1'b1;
    end else begin
      ring_in_valid = 1'b0;
      ring_in_first = 1'b0;
      ring_in_data = '0;
    end
  end

  // ring monitor
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_quiet = release_edges + 1;
      ring_reset_cycles = ring_reset_cycles + 1;
    end else begin
      ring_reset_cycles = 0;
    end
    if (ring_quiet > 0) begin
      if (ring_in_ready)
        fail($sformatf("ring_in_ready high in ring_clk cycle %0d of ring reset", ring_reset_cycles));
      if (ring_out_valid)
        fail($sformatf("ring_out_valid high in ring_clk cycle %0d of ring reset", ring_reset_cycles));
      ring_quiet = ring_quiet - 1;
    end

    if (!ring_rst_n) begin
      ring_reset_seen = 1;
      ring_time.delete();
      ring_flit.delete();
      ring_read_state = 0;
      ring_ready_cycle = -1;
      ring_first_flit_cycle = -1;
    end else if (ring_reset_seen != 0) begin
      if (ring_in_ready && ring_ready_cycle < 0)
        ring_ready_cycle = ring_cycle;
      if (ring_in_valid && ring_in_ready) begin
        if (ring_first_flit_cycle < 0)
          ring_first_flit_cycle = ring_cycle;
        ring_time.push_back(ring_cycle + ring_latency);
        ring_flit.push_back({ring_in_first, ring_in_data});
        if (ring_in_first) begin
          headers_sent = headers_sent + 1;
          header_cycle = cycle;
        end
      end
      if (ring_time.size() != 0 && ring_time[0] < ring_cycle) begin
        fail("ring flit did not come back");
        void'(ring_time.pop_front());
        void'(ring_flit.pop_front());
      end
      if (ring_out_valid) begin
        if (ring_time.size() == 0 || ring_time[0] != ring_cycle) begin
          fail("ring flit out of turn");
        end else begin
          if (ring_out_first !== ring_flit[0][32])
            fail("ring first-flit bit changed");
          if (ring_read_state == 1) begin
            read_low = ring_out_data;
            ring_read_state = 2;
          end else if (ring_read_state == 2) begin
            read_value = {ring_out_data, read_low};
            read_count = read_count + 1;
            ring_read_state = 0;
          end else if (ring_out_data !== ring_flit[0][31:0]) begin
            fail($sformatf("ring flit %h came back as %h", ring_flit[0][31:0], ring_out_data));
          end
          if (ring_out_first)
            ring_read_state = (ring_out_data[31:24] == {opcode_read, target_top}) ? 1 : 0;
          void'(ring_time.pop_front());
          void'(ring_flit.pop_front());
        end
      end
    end
    ring_cycle = ring_cycle + 1;
  end

  // case files
  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    $readmemh({folder, "meta.hex"}, meta);
    write_count = meta[0];
    beat_count = meta[1];
    write_b_count = meta[11];
    second_frame = meta[12];
    if (write_count > write_max || write_b_count > write_max || beat_count > beat_max)
      fail("case larger than the bench arrays");
    $readmemh({folder, "cfg.hex"}, writes);
    $readmemh({folder, "beats.hex"}, beats);
    if (write_b_count != 0)
      $readmemh({folder, "cfg_b.hex"}, writes_b);
    for (int k = 0; k < tiles; k++) begin
      block_count[k] = meta[2 + k];
      if (block_count[k] > block_max)
        fail("case larger than the bench arrays");
      $readmemh($sformatf("%sblocks_%0d.hex", folder, k), blocks, k * block_max);
      second_block[k] = 0;
      for (int i = 0; i < second_frame; i++)
        if (beats[i][20 * k + 18])
          second_block[k] = second_block[k] + 1;
    end
    $display("case %s: %0d beats a lane, %0d blocks a tile, height %0d", name, beat_count, block_count[0], meta[10]);
  endtask

  // Each letter of order is one frame of the run, a for the first frame of the case and b for its
  // second. Both must be equally long.
  task automatic arrange_frames(input string order);
    int frame_beats;
    int source;
    frame_beats = second_frame;
    if (frame_beats == 0 || beat_count != 2 * frame_beats || order.len() * frame_beats > beat_max)
      fail("case cannot be arranged in frames");
    for (int k = 0; k < tiles; k++)
      if (block_count[k] != 2 * second_block[k] || order.len() * second_block[k] > block_max)
        fail("case cannot be arranged in frames");
    for (int i = 0; i < beat_count; i++)
      case_beats[i] = beats[i];
    for (int i = 0; i < tiles * block_max; i++)
      case_blocks[i] = blocks[i];

    for (int f = 0; f < order.len(); f++) begin
      source = order[f] == "a" ? 0 : 1;
      for (int i = 0; i < frame_beats; i++)
        beats[f * frame_beats + i] = case_beats[source * frame_beats + i];
      for (int k = 0; k < tiles; k++)
        for (int i = 0; i < second_block[k]; i++)
          blocks[k * block_max + f * second_block[k] + i] = case_blocks[k * block_max + source * second_block[k] + i];
    end
    beat_count = order.len() * frame_beats;
    for (int k = 0; k < tiles; k++)
      block_count[k] = order.len() * second_block[k];
  endtask

  // the first frame once more after the last, for a run that needs a third frame
  task automatic repeat_first_frame();
    if (beat_count + second_frame > beat_max)
      fail("case larger than the bench arrays");
    for (int i = 0; i < second_frame; i++)
      beats[beat_count + i] = beats[i];
    for (int k = 0; k < tiles; k++) begin
      for (int i = 0; i < second_block[k]; i++)
        blocks[k * block_max + block_count[k] + i] = blocks[k * block_max + i];
      block_count[k] = block_count[k] + second_block[k];
    end
    beat_count = beat_count + second_frame;
  endtask

  // ring access
  task automatic ring_packet(input logic [3:0] opcode, input logic [3:0] target, input logic [11:0] address,
                             input logic [63:0] data);
    ring_queue.push_back({1'b1, opcode, target, 12'h0, address});
    ring_queue.push_back({1'b0, data[31:0]});
    ring_queue.push_back({1'b0, data[63:32]});
  endtask

  task automatic ring_write(input logic [3:0] target, input logic [11:0] address, input logic [63:0] data);
    ring_packet(opcode_write, target, address, data);
  endtask

  task automatic ring_idle();
    while (ring_queue.size() != 0)
      @(negedge clk);
    repeat (2) @(posedge ring_clk);
    @(negedge clk);
  endtask

  // waits on ring_clk alone, so it also works while clk is stopped
  task automatic ring_drain();
    while (ring_queue.size() != 0)
      @(posedge ring_clk);
    repeat (ring_latency + 3) @(posedge ring_clk);
  endtask

  // clk stays low from the next falling edge while the ring runs on
  task automatic stop_clk();
    @(negedge clk);
    clk_stop = 1'b1;
  endtask

  task automatic stop_clk_at(input int when);
    while (cycle < when)
      @(negedge clk);
    clk_stop = 1'b1;
  endtask

  // the cycle in which the next block of a tile is at its east pins: 5 - j cycles before the port
  function automatic int next_block_pins(input int tile, input int after);
    int found;
    found = -1;
    foreach (expect_word[time_key])
      if (found < 0 && expect_tile[time_key] == 3'(tile) && time_key - 5 + tile % 4 > after)
        found = time_key - 5 + tile % 4;
    return found;
  endfunction

  task automatic start_clk();
    clk_stop = 1'b0;
    @(negedge clk);
  endtask

  task automatic ring_read(input logic [11:0] address, output logic [63:0] value);
    int count;
    int tries;
    ring_idle();
    count = read_count;
    ring_packet(opcode_read, target_top, address, 64'h0bad_f00d_dead_beef);
    tries = 0;
    while (read_count == count && tries < 2000) begin
      @(negedge clk);
      tries = tries + 1;
    end
    if (read_count == count)
      fail($sformatf("read of top register %0d did not return", address));
    value = read_value;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [63:0] value, input logic [63:0] mask);
    logic [63:0] read;
    ring_read(address, read);
    if ((read & mask) !== (value & mask))
      fail($sformatf("top register %0d reads %h, expected %h", address, read & mask, value & mask));
  endtask

  task automatic wait_state(input int state, input int tries);
    logic [63:0] read;
    int count;
    count = 0;
    do begin
      ring_read(register_status, read);
      count = count + 1;
    end while (read[2:0] != 3'(state) && count < tries);
    if (read[2:0] != 3'(state))
      fail($sformatf("power state %0d, expected %0d", read[2:0], state));
  endtask

  task automatic wait_armed();
    logic [63:0] read;
    int count;
    count = 0;
    do begin
      ring_read(register_status, read);
      count = count + 1;
    end while (!read[4] && count < 40);
    if (!read[4])
      fail("commit not armed");
  endtask

  task automatic load(input bit weights, input bit registers, input bit commit);
    for (int i = 0; i < write_count; i++) begin
      if (writes[i][75:64] == address_commit ? commit : writes[i][75] ? weights : registers)
        ring_write(writes[i][79:76], writes[i][75:64], writes[i][63:0]);
    end
  endtask

  function automatic logic [63:0] case_data(input logic [11:0] address);
    for (int i = 0; i < write_count; i++)
      if (writes[i][75:64] == address)
        return writes[i][63:0];
    return '0;
  endfunction

  task automatic load_b(input bit commit);
    for (int i = 0; i < write_b_count; i++)
      if (writes_b[i][75:64] != address_commit || commit)
        ring_write(writes_b[i][79:76], writes_b[i][75:64], writes_b[i][63:0]);
  endtask

  // resets and power
  task automatic wait_cycles(input int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic reset_all();
    #(0.3ns);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_cycles(60);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_cycles(10);
  endtask

  task automatic wait_request(input logic level);
    int count;
    count = 0;
    while (tile_pwr_req !== level && count < 5000) begin
      @(negedge clk);
      count = count + 1;
    end
    if (tile_pwr_req !== level)
      fail($sformatf("tile_pwr_req not %0d", level));
  endtask

  task automatic power_up();
    ring_write(target_top, register_power, 64'h1);
    wait_state(state_on, 40);
  endtask

  task automatic bring_up(input string name);
    load_case(name);
    reset_all();
    power_up();
    load(1, 1, 1);
    wait_armed();
    steady = 1;
  endtask

  // streaming
  task automatic start(input int first, input int last, input int period, input bit frame_two);
    while (stream_on != 0)
      @(negedge clk);
    for (int k = 0; k < tiles; k++) begin
      lane_slot[k] = first;
      block_next[k] = frame_two ? second_block[k] : 0;
    end
    lane_waiting = '0;
    stream_last = last;
    stream_id = stream_id + 1;
    slot_release[first] = cycle + 1;
    release_id[first] = stream_id;
    pace = period;
    stream_on = 1;
  endtask

  task automatic finish_stream();
    for (int k = 0; k < tiles; k++)
      while (lane_mask[k] && lane_slot[k] <= stream_last)
        @(negedge clk);
    stream_on = 0;
  endtask

  task automatic stream(input int first, input int last, input int period, input bit frame_two);
    start(first, last, period, frame_two);
    finish_stream();
  endtask

  // a round cut by a reset or a rail loss can leave the lanes one beat apart, and only lane 0 opens a round,
  // so a disturbed frame is abandoned after a few more rounds
  task automatic abandon_stream(input int rounds);
    int target;
    target = lane_slot[0] + rounds;
    if (target > stream_last + 1)
      target = stream_last + 1;
    while (lane_slot[0] < target)
      @(negedge clk);
    wait_cycles(100);
    stream_on = 0;
  endtask

  task automatic stop_stream();
    stream_on = 0;
    @(negedge clk);
  endtask

  task automatic wait_slot(input int n);
    while (lane_slot[0] < n)
      @(negedge clk);
  endtask

  task automatic drain();
    int pending;
    do begin
      @(negedge clk);
      pending = 0;
      foreach (expect_word[time_key])
        if (!expect_optional[time_key])
          pending = pending + 1;
    end while (pending != 0);
    wait_cycles(latency + 8);
  endtask

  task automatic check_blocks(input bit frame_two);
    for (int k = 0; k < tiles; k++)
      if (block_next[k] != (frame_two ? block_count[k] : (second_frame != 0 ? second_block[k] : block_count[k])))
        fail($sformatf("tile %0d gave %0d blocks", k, block_next[k]));
  endtask

  task automatic check_clean();
    expect_register(register_error, 64'h0, 64'h1f);
    expect_register(register_drop_count, 64'h0, 64'hff);
    expect_register(register_tile_error, 64'h0, 64'hffff_ffff);
    if (irq)
      fail("irq high at the end");
  endtask

  // runs
  task automatic run_workload();
    bring_up("bayer_noise");
    check_first_cycle = 1;
    $display("FIGURE stream_start_ns %0d", $rtoi(cycle * period_ns));
    stream(0, beat_count - 1, 60, 0);
    drain();
    $display("FIGURE stream_end_ns %0d", $rtoi(cycle * period_ns));
    check_blocks(0);
    check_clean();
  endtask

  // Each tile alone paces the rounds, with every lane held valid. No tile is slower than with all
  // of them enabled, where every round takes 53 cycles. Row 0 gives no block.
  task automatic single_tiles();
    logic [7:0] idle;
    int gap;
    idle = 8'h7e;
    void'($value$plusargs("idle_lanes=%h", idle));
    block_mask = '0;
    for (int k = 0; k < tiles; k++) begin
      ring_write(target_all, address_enable, 64'h0);
      ring_write(4'(k), address_enable, 64'h1);
      ring_write(target_all, address_commit, 64'h0);
      wait_armed();
      paced_lanes = 8'(1 << k);
      stream(0, 5, 0, 0);
      for (int i = 1; i <= 5; i++) begin
        gap = lane0_time[i] - lane0_time[i - 1];
        if (gap < 45 || gap > round_cycles)
          fail($sformatf("round of slot %0d took %0d cycles with tile %0d alone", i, gap, k));
      end
    end

    // tile 7 alone at the pixel period, lanes 1 to 6 idle unless +idle_lanes says otherwise
    wait_cycles(60);
    lane_mask = ~idle;
    check_first_cycle = 1;
    stream(6, 15, 60, 0);
    wait_cycles(100);
    lane_mask = '1;
    block_mask = '1;
    check_first_cycle = 0;
    paced_lanes = '0;
  endtask

  // The ENABLE write of tile 3 is sent after the COMMIT and its marked tuser beat follows the header
  // by a given delay. Whether the write comes in time depends on the loader, but the credit and the
  // weight port of the tile must agree on the outcome.
  task automatic enable_race(input int delay, output bit enabled);
    int count;
    int gap;
    logic [63:0] read;

    // every tile disabled at a frame start, then the commit armed again
    ring_write(target_all, address_enable, 64'h0);
    ring_write(target_all, address_commit, 64'h0);
    wait_armed();
    stream(0, 0, 0, 0);
    ring_write(target_all, address_commit, 64'h0);
    wait_armed();

    // the write and the marked beat
    count = headers_sent;
    ring_write(4'h3, address_enable, 64'h1);
    while (headers_sent == count)
      @(negedge clk);
    start(0, 3, 1, 0);
    slot_release[0] = header_cycle + delay;
    finish_stream();
    gap = lane0_time[2] - lane0_time[1];

    // a weight write is refused only by an enabled tile
    ring_write(4'h3, address_weight_a, 64'h0);
    ring_idle();
    wait_cycles(100);
    ring_read(register_tile_error, read);
    enabled = read[14];
    if (read[31:0] != (enabled ? 32'h4000 : 32'h0))
      fail($sformatf("TILE_ERROR %h after the ENABLE write %0d cycles from the header", read[31:0], delay));
    if ((gap >= 45) != enabled)
      fail($sformatf("tile 3 paces rounds of %0d cycles but its weight port says ENABLE = %0d", gap, enabled));
    ring_write(4'h3, address_clear, 64'h0);
    ring_idle();
  endtask

  // a search for the delay at which the write is taken in the cycle before the marked beat
  task automatic enable_races();
    int early;
    int late;
    int middle;
    bit enabled;
    early = 0;
    late = 200;
    irq_allowed = 1;
    enable_race(early, enabled);
    if (enabled)
      fail("ENABLE write taken before a beat that left with its header");
    enable_race(late, enabled);
    if (!enabled)
      fail("ENABLE write not taken 200 cycles after its header");
    while (late - early > 1) begin
      middle = (early + late) / 2;
      enable_race(middle, enabled);
      if (enabled)
        late = middle;
      else
        early = middle;
    end
    wait_cycles(50);
    irq_allowed = 0;
  endtask

  task automatic run_peak();
    real mean;
    bring_up("short");
    stream(0, beat_count - 1, 0, 0);
    drain();
    check_blocks(0);
    for (int i = 1; i < beat_count; i++)
      if (lane0_time[i] - lane0_time[i - 1] != round_cycles)
        fail($sformatf("round of slot %0d took %0d cycles", i, lane0_time[i] - lane0_time[i - 1]));
    mean = real'(lane0_time[2 * columns - 1] - lane0_time[columns]) / real'(columns - 1);
    if (mean > 60.0)
      fail("peak rate above the pixel period");
    $display("FIGURE pixel_cycles %0.2f", mean);
    single_tiles();
    enable_races();
    check_clean();
  endtask

  task automatic run_stagger();
    bring_up("short");

    // tile reset with blocks in flight and every lane held valid
    start(0, beat_count - 1, 0, 0);
    wait_slot(6 * columns + 20);
    steady = 0;
    blocks_optional = 1;
    ring_write(target_top, register_tile_reset, 64'h1);
    ring_idle();
    wait_cycles(200);
    steady = 1;
    abandon_stream(beat_count);
    wait_cycles(latency + 8);
    check_clean();
  endtask

  task automatic run_commit();
    logic [63:0] read;
    bring_up("two_frames");

    // set b with its commit in mid-frame
    start(0, second_frame - 1, 0, 0);
    wait_slot(columns + 40);
    load_b(1);
    finish_stream();
    drain();
    check_blocks(0);

    // set a with its commit just after the next frame starts
    start(second_frame, beat_count - 1, 0, 1);
    wait_slot(second_frame + 1);
    load(0, 1, 1);
    finish_stream();
    drain();
    check_blocks(1);
    ring_read(register_status, read);
    if (!read[4])
      fail("commit of set a was not kept for the next frame");
    check_clean();
  endtask

  task automatic run_core_reset();
    logic [63:0] read;
    bring_up("short");

    // every lane stays valid through the reset
    start(0, beat_count - 1, 0, 0);
    wait_slot(300);
    steady = 0;
    blocks_optional = 1;
    @(negedge clk);
    #(0.3ns);
    rst_n = 1'b0;
    wait_cycles(10);
    rst_n = 1'b1;

    // a ring write of POWER in the first cycle, while the rail is still up
    ring_write(target_top, register_power, 64'h1);
    wait_cycles(20);
    if (tile_pwr_req)
      fail("rail still requested after the core reset");
    ring_read(register_status, read);
    if (read[2:0] != 3'(state_wait_off) || !read[3])
      fail($sformatf("status %h after the core reset, expected WAIT_OFF with the rail up", read[4:0]));
    expect_register(register_power, 64'h1, 64'h1);
    wait_state(state_on, 60);
    abandon_stream(10);
    check_clean();
  endtask

  task automatic run_ring_reset();
    logic [63:0] read;
    bring_up("short");
    start(0, beat_count - 1, 0, 0);
    wait_slot(2 * columns);

    // cut a SCRATCH write after its first data flit
    ring_idle();
    ring_ignore_ready = 1;
    ring_write(target_top, register_scratch, 64'hbad0_bad0_bad0_bad0);
    while (ring_queue.size() > 1)
      @(negedge ring_clk);
    #(3ns);
    ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    ring_ignore_ready = 0;
    ring_queue.delete();
    ring_write(target_top, register_scratch, 64'h0123_4567_89ab_cdef);
    #(1.7ns);
    ring_rst_n = 1'b1;
    ring_idle();
    if (ring_first_flit_cycle != ring_ready_cycle)
      fail("first packet after the ring reset not sent in the first ready cycle");
    expect_register(register_scratch, 64'h0123_4567_89ab_cdef, '1);

    // the tile loaders work after it
    irq_allowed = 1;
    ring_write(4'h2, address_unmapped, 64'h0);
    ring_idle();
    wait_cycles(100);
    expect_register(register_tile_error, 64'h0000_0800, 64'hffff_ffff);
    ring_write(4'h2, address_clear, 64'h0);
    ring_idle();
    wait_cycles(100);
    expect_register(register_tile_error, 64'h0, 64'hffff_ffff);
    irq_allowed = 0;

    finish_stream();
    drain();
    check_blocks(0);
    check_clean();
  endtask

  task automatic run_pulses();
    logic [63:0] read;
    int resume;
    int count;
    load_case("short");
    reset_all();
    power_up();

    // one clk cycle of rst_n in mid-load
    count = headers_sent;
    load(1, 0, 0);
    while (headers_sent < count + 100)
      @(negedge clk);
    steady = 0;
    irq_allowed = 1;
    #(0.3ns);
    rst_n = 1'b0;
    #(period_ns * 1ns);
    rst_n = 1'b1;
    start(1, 6, 0, 0);
    while (headers_sent < count + 120 || ring_queue.size() % 3 != 0)
      @(negedge clk);
    ring_queue.delete();
    ring_write(target_top, register_power, 64'h1);
    ring_idle();
    wait_state(state_on, 80);
    finish_stream();
    expect_register(register_error, 64'h4, 64'h1f);
    ring_write(target_top, register_error, 64'h1f);
    ring_idle();
    wait_cycles(50);
    expect_register(register_error, 64'h0, 64'h1f);
    irq_allowed = 0;

    // one ring_clk cycle of ring_rst_n in mid-load
    count = headers_sent;
    load(1, 0, 0);
    while (headers_sent < count + 300)
      @(negedge clk);
    @(negedge ring_clk);
    #(3ns);
    ring_rst_n = 1'b0;
    @(negedge ring_clk);
    #(3ns);
    ring_rst_n = 1'b1;
    ring_queue.delete();
    count = headers_sent - count;
    resume = 0;
    for (int i = 0; i < write_count; i++) begin
      if (!writes[i][75])
        continue;
      if (resume >= count - 16)
        ring_write(writes[i][79:76], writes[i][75:64], writes[i][63:0]);
      resume = resume + 1;
    end
    ring_idle();
    if (ring_first_flit_cycle != ring_ready_cycle)
      fail("first packet after the ring reset not sent in the first ready cycle");
    load(0, 1, 1);
    wait_armed();
    steady = 1;
    stream(0, beat_count - 1, 0, 0);
    drain();
    check_blocks(0);

    // a lone ring reset pulse must not replay the commit
    @(negedge ring_clk);
    #(3ns);
    ring_rst_n = 1'b0;
    @(negedge ring_clk);
    #(3ns);
    ring_rst_n = 1'b1;
    wait_cycles(100);
    ring_read(register_status, read);
    if (read[4])
      fail("commit armed again after a ring reset pulse");
    check_clean();
  endtask

  task automatic run_power();
    int count;
    bring_up("short");

    // power-down while streaming, power-up at once
    start(0, beat_count - 1, 0, 0);
    wait_slot(400);
    steady = 0;
    blocks_optional = 1;
    ring_write(target_top, register_power, 64'h0);
    ring_write(target_top, register_power, 64'h1);
    ring_idle();
    wait_cycles(100);
    if (tile_pwr_req)
      fail("rail still requested after power-down");
    expect_register(register_status, 64'h8 | 64'(state_wait_off), 64'hf);
    wait_state(state_on, 80);
    abandon_stream(10);
    blocks_optional = 0;

    // power-down while loading
    irq_allowed = 1;
    load(1, 0, 0);
    count = headers_sent;
    while (headers_sent < count + 150 || ring_queue.size() % 3 != 0)
      @(negedge clk);
    ring_queue.delete();
    ring_write(target_top, register_power, 64'h0);
    for (int i = 0; i < 20; i++)
      ring_write(writes[i][79:76], writes[i][75:64], writes[i][63:0]);
    ring_write(target_top, register_power, 64'h1);
    ring_idle();
    wait_state(state_on, 80);
    expect_register(register_error, 64'h4, 64'h1f);
    ring_write(target_top, register_error, 64'h4);
    ring_idle();
    wait_cycles(50);
    irq_allowed = 0;

    // full reload
    load(1, 1, 1);
    wait_armed();
    steady = 1;
    stream(0, beat_count - 1, 0, 0);
    drain();
    check_blocks(0);
    check_clean();
  endtask

  // after a rail loss: ERROR reads 0x2 alone, POWER is cleared and irq is high until ERROR is cleared
  task automatic loss_flagged(input string loss);
    expect_register(register_error, 64'h2, 64'h1f);
    expect_register(register_power, 64'h0, 64'h1);
    if (!irq)
      fail($sformatf("no irq after %s", loss));
    ring_write(target_top, register_error, 64'h2);
    ring_idle();
    wait_cycles(50);
    if (irq)
      fail("irq high with the tiles off and ERROR cleared");
  endtask

  // tile_pwr_ok low for 50 cycles from now, with the rail requested and the controller in the state
  // named: the request falls within four cycles and the loss is flagged
  task automatic rail_loss_in(input string state);
    rail_drop = 1'b1;
    wait_cycles(4);
    if (tile_pwr_req)
      fail($sformatf("rail still requested 4 cycles after its loss in %s", state));
    wait_cycles(46);
    rail_drop = 1'b0;
    loss_flagged($sformatf("the rail loss in %s", state));
  endtask

  task automatic run_rail_loss();
    logic [63:0] read;
    int pins;
    int count;
    bring_up("short");
    start(0, beat_count - 1, 0, 0);
    wait_slot(6 * columns + 4);

    // a flag in every tile shows while the clamps are open
    irq_allowed = 1;
    ring_write(target_all, address_unmapped, 64'h0);
    ring_idle();
    wait_cycles(100);
    expect_register(register_tile_error, 64'h8888_8888, 64'hffff_ffff);

    // The rail falls while clk is stopped, just before a block of tile 3 reaches its clamp, and while
    // a write waits in the loader of tile 0. The closed clamps pass neither the block nor a handshake,
    // so the write is dropped with ERROR[2] once the tiles are off.
    steady = 0;
    blocks_optional = 1;
    pins = next_block_pins(3, cycle + 2);
    if (pins < 0)
      fail("no block of tile 3 in flight");
    stop_clk_at(pins);
    ring_write(4'h0, address_clear, 64'h0);
    ring_drain();
    rail_drop = 1'b1;
    start_clk();
    wait_cycles(50);
    rail_drop = 1'b0;

    // the rail is back but the clamps stay closed
    wait_cycles(600);
    if (tile_pwr_req)
      fail("rail still requested after its loss");
    expect_register(register_error, 64'h6, 64'h1f);
    expect_register(register_power, 64'h0, 64'h1);
    ring_read(register_status, read);
    if (read[2:0] != 3'(state_off) && read[2:0] != 3'(state_wait_off))
      fail($sformatf("power state %0d after the rail loss", read[2:0]));
    if (!irq)
      fail("no irq after the rail loss");
    expect_register(register_tile_error, 64'h0, 64'hffff_ffff);
    ring_write(target_top, register_error, 64'h6);
    ring_idle();
    wait_cycles(50);
    if (irq)
      fail("irq high with the tiles off and ERROR cleared");
    wait_cycles(600);

    // a loss in POWER_UP once the rail was seen, with the clamps still closed
    ring_write(target_top, register_power, 64'h1);
    wait_request(1'b1);
    while (!tile_pwr_ok)
      @(negedge clk);
    wait_cycles(8);
    rail_loss_in("POWER_UP");

    // recovery by a new power-up
    power_up();
    irq_allowed = 0;
    abandon_stream(10);

    // A loss in the tile reset command. With no lane valid, s_raw_tready[0] stays high until the
    // command stops the rounds, which takes it low two cycles into the command's 16, so the rail
    // falls at once when it does.
    wait_cycles(20);
    if (s_raw_tvalid != 0 || !s_raw_tready[0])
      fail($sformatf("lanes %b valid and s_raw_tready[0] %b before the tile reset command", s_raw_tvalid, s_raw_tready[0]));
    irq_allowed = 1;
    ring_write(target_top, register_tile_reset, 64'h1);
    count = 0;
    while (s_raw_tready[0] && count < 1000) begin
      @(negedge clk);
      count = count + 1;
    end
    if (s_raw_tready[0])
      fail("s_raw_tready[0] still high 1000 cycles after the tile reset command was sent");
    rail_loss_in("TILE_RESET");

    // recovery by a new power-up
    power_up();
    irq_allowed = 0;
    check_clean();
  endtask

  // tile_pwr_ok low for a time from just after a falling clk edge
  task automatic rail_pulse(input real low_ns);
    #(period_ns * 0.1 * 1ns);
    rail_drop = 1'b1;
    #(low_ns * 1ns);
    rail_drop = 1'b0;
  endtask

  // The rail is back after the pulse and stays up until the dropped request has reached the PMIC,
  // so TILE_ERROR, read through the clamps, shows whether they are still closed. The wait lets the
  // read-back of ERROR pass the loss.
  task automatic after_glitch(input string name);
    wait_cycles(100);
    if (tile_pwr_req)
      fail($sformatf("rail still requested after a %s low pulse of tile_pwr_ok", name));
    if (!tile_pwr_ok)
      fail("rail fell before the checks of the closed clamps");
    expect_register(register_tile_error, 64'h0, 64'hffff_ffff);
    loss_flagged($sformatf("a %s low pulse of tile_pwr_ok", name));
  endtask

  task automatic flag_every_tile();
    ring_write(target_all, address_unmapped, 64'h0);
    ring_idle();
    wait_cycles(100);
    expect_register(register_tile_error, 64'h8888_8888, 64'hffff_ffff);
  endtask

  // While streaming, the pulse ends one or two cycles before a block of tile 3 reaches its clamp,
  // inside the cycles in which a clamp register fed by the synchronised rail would still be open.
  task automatic glitch(input real low_cycles, input string name, input bit streaming);
    int pins;
    if (streaming) begin
      load(1, 1, 1);
      wait_armed();
      steady = 1;
      blocks_optional = 0;
      start(0, beat_count - 1, 0, 0);
      flag_every_tile();
      wait_slot(6 * columns + 12);
      steady = 0;
      blocks_optional = 1;
      pins = next_block_pins(3, cycle + 4);
      if (pins < 0)
        fail("no block of tile 3 in flight");
      while (cycle < pins - 2)
        @(negedge clk);
    end else begin
      flag_every_tile();
      @(negedge clk);
    end
    rail_pulse(low_cycles * period_ns);
    after_glitch(name);
    if (streaming)
      stop_stream();
    power_up();
  endtask

  // rail_glitch streams through the short and one-cycle pulses only, to stay within the bench time
  task automatic run_rail_glitch(input string width);
    load_case("short");
    reset_all();
    power_up();
    irq_allowed = 1;
    if (width == "short" || width == "") begin
      glitch(0.3, "short", 1);
      glitch(0.3, "short", 0);
    end
    if (width == "one" || width == "") begin
      glitch(1.0, "one-cycle", 1);
      glitch(1.0, "one-cycle", 0);
    end
    if (width == "five")
      glitch(5.0, "five-cycle", 1);
    if (width == "five" || width == "")
      glitch(5.0, "five-cycle", 0);

    // the clamps open again after the new power-up
    flag_every_tile();
    ring_write(target_all, address_clear, 64'h0);
    ring_idle();
    wait_cycles(100);
    irq_allowed = 0;
    check_clean();
  endtask

  task automatic run_tile_reset();
    logic [63:0] read;
    logic [63:0] weight_a;
    logic [63:0] weight_b;
    logic [63:0] weight_c;
    bring_up("short");
    start(0, beat_count - 1, 0, 0);
    wait_slot(300);
    steady = 0;
    blocks_optional = 1;

    // the tile reset forgets a commit recorded by one station
    ring_write(4'h0, address_commit, 64'h0);
    ring_write(target_top, register_tile_reset, 64'h1);
    ring_idle();
    wait_cycles(200);

    // registers only, then commits tile by tile
    load(0, 1, 0);
    for (int k = 1; k < tiles; k++)
      ring_write(4'(k), address_commit, 64'h0);
    ring_idle();
    wait_cycles(200);
    ring_read(register_status, read);
    if (read[4])
      fail("commit armed with one station's record lost in the tile reset");
    ring_write(4'h0, address_commit, 64'h0);
    wait_armed();
    abandon_stream(10);
    wait_cycles(latency + 8);
    blocks_optional = 0;
    steady = 1;

    // With clk stopped every tile loader keeps four writes and drops the fifth with ERROR[3]. The
    // tiles are still disabled, so three layer 2 weight words are spoilt first and the kept writes
    // restore them in order. The frame then shows a write that was lost, reordered or added.
    weight_a = case_data(address_weight_a);
    weight_b = case_data(address_weight_b);
    weight_c = case_data(address_weight_c);
    ring_write(target_all, address_weight_a, ~weight_a);
    ring_write(target_all, address_weight_b, ~weight_b);
    ring_write(target_all, address_weight_c, ~weight_c);
    ring_drain();
    wait_cycles(20);
    irq_allowed = 1;
    stop_clk();
    ring_write(target_all, address_weight_a, weight_a);
    ring_write(target_all, address_weight_b, weight_b);
    ring_write(target_all, address_weight_c, weight_c ^ 64'h00ff_00ff_00ff_00ff);
    ring_write(target_all, address_weight_c, weight_c);
    ring_write(target_all, address_weight_a, ~weight_a);
    ring_drain();
    start_clk();
    wait_cycles(50);
    expect_register(register_error, 64'h8, 64'h1f);
    ring_write(target_top, register_error, 64'h8);
    ring_idle();
    wait_cycles(50);
    irq_allowed = 0;

    stream(0, beat_count - 1, 0, 0);
    drain();
    check_blocks(0);
    check_clean();
  endtask

  // DROP_COUNT equals the blocks dropped, up to its saturation at 255, with ERROR[0] alone, and both
  // clear with ERROR[0]
  task automatic drops_counted(input int dropped);
    logic [63:0] read;
    ring_read(register_drop_count, read);
    if (read[7:0] != 8'(dropped > 255 ? 255 : dropped))
      fail($sformatf("DROP_COUNT %0d after %0d blocks dropped", read[7:0], dropped));
    expect_register(register_error, 64'h1, 64'h1f);
    ring_write(target_top, register_error, 64'h1);
    ring_idle();
    wait_cycles(50);
    expect_register(register_error, 64'h0, 64'h1f);
    expect_register(register_drop_count, 64'h0, 64'hff);
  endtask

  task automatic run_errors();
    logic [63:0] read;
    int gap;
    int due;
    int dropped;
    load_case("short");
    reset_all();

    // every top register after reset
    expect_register(register_power, 64'h0, 64'h1);
    expect_register(register_status, 64'(state_off), 64'h1f);
    expect_register(register_error, 64'h0, 64'h1f);
    expect_register(register_drop_count, 64'h0, 64'hff);
    expect_register(register_tile_error, 64'h0, 64'hffff_ffff);
    expect_register(register_scratch, 64'h0, '1);

    // SCRATCH reads back at once
    ring_write(target_top, register_scratch, 64'h1111_2222_3333_4444);
    ring_read(register_scratch, read);
    if (read !== 64'h1111_2222_3333_4444)
      fail("SCRATCH did not return the last write");

    // headers without data flits
    ring_queue.push_back({1'b1, opcode_write, target_top, 12'h0, register_scratch});
    ring_idle();
    ring_queue.push_back({1'b1, opcode_write, target_top, 12'h0, register_scratch});
    ring_queue.push_back({1'b0, 32'h5555_5555});
    ring_write(target_top, register_scratch, 64'h6666_7777_8888_9999);
    ring_idle();
    expect_register(register_scratch, 64'h6666_7777_8888_9999, '1);

    // an unknown opcode is ignored
    ring_packet(4'h3, target_top, register_scratch, 64'h0);
    ring_idle();
    expect_register(register_scratch, 64'h6666_7777_8888_9999, '1);

    // a write to tiles that are off
    irq_allowed = 1;
    ring_write(target_all, address_bias, 64'h0);
    ring_idle();
    wait_cycles(100);
    expect_register(register_error, 64'h4, 64'h1f);

    // With clk stopped the top loader keeps four writes and drops the fifth with ERROR[3]. The
    // fourth clears ERROR[2] and the fifth would request the rail.
    stop_clk();
    ring_write(target_top, register_power, 64'h0);
    ring_write(target_top, register_tile_reset, 64'h0);
    ring_write(target_top, register_error, 64'h0);
    ring_write(target_top, register_error, 64'h4);
    ring_write(target_top, register_power, 64'h1);
    ring_drain();
    start_clk();
    wait_cycles(50);
    if (tile_pwr_req)
      fail("rail requested by a write that the full top loader should have dropped");
    expect_register(register_error, 64'h8, 64'h1f);
    expect_register(register_power, 64'h0, 64'h1);
    ring_write(target_top, register_error, 64'h8);
    ring_idle();
    wait_cycles(50);
    expect_register(register_error, 64'h0, 64'h1f);
    if (irq)
      fail("irq high after ERROR was cleared");
    irq_allowed = 0;

    // POWER = 0 in POWER_UP before the rail is seen
    ring_write(target_top, register_power, 64'h1);
    wait_request(1'b1);
    ring_write(target_top, register_power, 64'h0);
    ring_idle();
    wait_cycles(20);
    if (tile_pwr_req || tile_pwr_ok)
      fail("rail requested after POWER = 0 in POWER_UP");
    expect_register(register_status, 64'(state_off), 64'h1f);

    // POWER written and read back at once may be old or new, later it is new
    ring_write(target_top, register_power, 64'h1);
    ring_read(register_power, read);
    repeat (10) @(posedge ring_clk);
    expect_register(register_power, 64'h1, 64'h1);
    wait_state(state_on, 40);
    expect_register(register_status, 64'h8 | 64'(state_on), 64'h1f);
    load(1, 1, 1);
    wait_armed();
    steady = 1;

    // m_rgb_tready low for four cycles from a block of tile 0, which is held while the blocks of
    // the next tiles are dropped
    irq_allowed = 1;
    start(0, beat_count - 1, 0, 0);
    wait_slot(6 * columns + 8);
    due = -1;
    foreach (expect_word[time_key])
      if (due < 0 && expect_tile[time_key] == 3'd0 && time_key > cycle + 2)
        due = time_key;
    while (cycle < due)
      @(negedge clk);
    m_rgb_tready = 1'b0;
    wait_cycles(4);
    m_rgb_tready = 1'b1;
    wait_cycles(20);
    dropped = blocks_dropped;
    if (dropped == 0)
      fail("no block dropped while m_rgb_tready was low for four cycles");
    drops_counted(dropped);

    // m_rgb_tready low for a while: held block and dropped blocks
    wait_slot(6 * columns + 20);
    @(negedge clk);
    m_rgb_tready = 1'b0;
    wait_cycles(2000);
    m_rgb_tready = 1'b1;
    finish_stream();
    drain();
    check_blocks(0);
    dropped = blocks_dropped - dropped;
    if (dropped <= 255)
      fail($sformatf("%0d blocks dropped while m_rgb_tready was low, too few to saturate", dropped));
    drops_counted(dropped);

    // a tile error shows in TILE_ERROR
    ring_write(4'h3, address_unmapped, 64'h0);
    ring_idle();
    wait_cycles(100);
    expect_register(register_tile_error, 64'h0000_8000, 64'hffff_ffff);
    ring_write(4'h3, address_clear, 64'h0);
    ring_idle();
    wait_cycles(100);
    expect_register(register_tile_error, 64'h0, 64'hffff_ffff);

    // a front-end tuser with tlast is flagged and is not a commit mark
    ring_write(target_all, address_enable, 64'h0);
    ring_idle();
    wait_cycles(200);
    front_end_mark = 1;
    stream(0, 3, 0, 0);
    front_end_mark = 0;
    gap = lane0_time[3] - lane0_time[2];
    if (gap < 45)
      fail($sformatf("rounds %0d cycles apart after tuser with tlast, tiles were disabled", gap));
    wait_cycles(100);
    expect_register(register_error, 64'h10, 64'h1f);
    ring_write(target_top, register_error, 64'h10);
    ring_idle();
    wait_cycles(50);
    irq_allowed = 0;
    check_clean();
  endtask


  // the frame ends within a bound, so that a beat left behind shows as an error and not as a hang
  task automatic finish_stream_within(input int limit);
    int deadline;
    int count;
    deadline = cycle + limit;
    do begin
      @(negedge clk);
      count = 0;
      for (int k = 0; k < tiles; k++)
        if (lane_mask[k] && lane_slot[k] <= stream_last)
          count = count + 1;
    end while (count != 0 && cycle < deadline);
    for (int k = 0; k < tiles; k++)
      if (lane_mask[k] && lane_slot[k] <= stream_last)
        fail($sformatf("lane %0d stopped at beat %0d of %0d", k, lane_slot[k], stream_last + 1));
    stream_on = 0;
  endtask

  // Lane 3 drops its valid after its transfer in a round of the block rows and raises it two cycles
  // after its slot in the next round. It must catch up with the other lanes.
  task automatic run_lane_late();
    bring_up("short");
    wait_bound = 200;
    late_lane = 3;
    late_slot = 6 * columns + 100;
    late_rise = 5;
    start(0, beat_count - 1, 0, 0);
    finish_stream_within(beat_count * round_cycles + 2000);
    wait_bound = 0;
    late_lane = -1;
    if (lane_resume[3] == 0)
      fail("lane 3 never lowered its valid");
    drain();
    check_blocks(0);
    check_clean();
  endtask

  // Lane 0 lowers its valid after its transfer in round 601 and raises it 64 cycles after it, so
  // lanes 1 to 7 take their next beats in a round without lane 0 and stay one beat ahead to the end.
  // They begin the second frame in the round of lane 0's last beat of the first, and set b with its
  // COMMIT, armed long before, must still reach every tile at the first beat of that frame.
  task automatic run_lane_ahead();
    int stall;
    bring_up("two_short");
    wait_bound = 200;
    exact_rounds = 1;
    late_lane = 0;
    late_slot = 600;
    late_rise = 11;
    start(0, beat_count - 1, 0, 0);
    wait_slot(late_slot + 1);
    stall = lane0_time[late_slot];

    // the third flit of the COMMIT enters about 6,700 cycles after the stall
    while (cycle < stall + 5980)
      @(negedge clk);
    load_b(1);
    wait_armed();
    if (lane_slot[0] >= second_frame)
      fail("commit of set b armed only after the first frame");

    finish_stream_within(beat_count * round_cycles + 2000);
    wait_bound = 0;
    exact_rounds = 0;
    late_lane = -1;
    if (lane_resume[0] != stall + round_cycles + late_rise)
      fail("lane 0 never lowered its valid");
    drain();
    check_blocks(1);
    check_clean();
  endtask

  // Lane 0 is paced at the pixel period and the other lanes wait valid ahead of their slots. The
  // rail falls in a round of the block rows, lanes 1 to 7 keep the beats that they hold, and the next
  // frame follows them on every lane once the tiles are back.
  task automatic run_lane_held();
    int fall;
    bring_up("short");
    wait_bound = 200;
    eager_lanes = 8'hfe;
    start(0, beat_count - 1, 60, 0);
    wait_slot(6 * columns + 101);
    fall = round_start + 20;
    while (cycle < fall)
      @(negedge clk);
    steady = 0;
    blocks_optional = 1;
    irq_allowed = 1;
    wait_bound = 0;
    lane_mask[0] = 1'b0;
    restart_lanes = 8'hfe;
    rail_drop = 1'b1;
    wait_cycles(50);
    rail_drop = 1'b0;
    if ((s_raw_tvalid & 8'hfe) != 8'hfe)
      fail($sformatf("bench lanes %b not held valid through the rail loss", s_raw_tvalid));
    if (restart_lanes != 8'hfe)
      fail($sformatf("held beats on lanes %b transferred with the rail off", ~restart_lanes & 8'hfe));
    wait_request(1'b0);
    while (tile_pwr_ok)
      @(negedge clk);
    expect_register(register_error, 64'h2, 64'h1f);
    expect_register(register_drop_count, 64'h0, 64'hff);
    ring_write(target_top, register_error, 64'h2);
    ring_idle();
    wait_cycles(50);
    irq_allowed = 0;
    power_up();
    load(1, 1, 1);
    wait_armed();

    // the next frame, behind the held beats
    blocks_optional = 0;
    steady = 1;
    wait_bound = 200;
    lane_slot[0] = 0;
    block_next[0] = 0;
    stream_id = stream_id + 1;
    slot_release[0] = cycle + 1;
    release_id[0] = stream_id;
    lane_mask[0] = 1'b1;
    finish_stream_within(beat_count * 60 + 2000);
    wait_bound = 0;
    eager_lanes = '0;
    if (restart_lanes != 0)
      fail($sformatf("held beats on lanes %b never transferred", restart_lanes));
    drain();
    check_blocks(0);
    check_clean();
  endtask

  // The rail falls while lanes 1 to 7, one beat ahead, hold the tuser beats of the second frame and
  // lane 0 holds its last beat of the first. The held beats go in the first round after the power-up,
  // before the COMMIT is sent, so no tile computes the second frame and the COMMIT applies to the
  // third. Lanes 0 and 7 wait at the first beat of the third frame, so that lane 7 takes its commit
  // mark after lane 0.
  task automatic run_cut_tuser();
    int fall;
    int third;
    int count;
    bring_up("two_short");
    repeat_first_frame();
    third = 2 * second_frame;
    wait_bound = 200;
    exact_rounds = 1;
    late_lane = 0;
    late_slot = second_frame - 40;
    late_rise = 11;
    start(0, beat_count - 1, 0, 0);

    // the cut, between the rounds of lane 0's last two beats of the first frame
    wait_slot(second_frame - 1);
    fall = round_start + 20;
    while (cycle < fall)
      @(negedge clk);
    if (s_raw_tvalid != 8'hff || s_raw_tuser != 8'hfe || lane_slot[0] != second_frame - 1)
      fail($sformatf("lanes %b valid with tuser %b at the cut, lane 0 at beat %0d", s_raw_tvalid, s_raw_tuser,
                     lane_slot[0]));
    for (int k = 1; k < tiles; k++)
      if (lane_slot[k] != second_frame)
        fail($sformatf("lane %0d holds beat %0d at the cut", k, lane_slot[k]));
    steady = 0;
    blocks_optional = 1;
    irq_allowed = 1;
    wait_bound = 0;
    exact_rounds = 0;
    late_lane = -1;
    block_mask = '0;
    lane_stop[0] = second_frame - 1;
    for (int k = 1; k < tiles; k++)
      lane_stop[k] = second_frame;
    rail_drop = 1'b1;
    wait_cycles(50);
    rail_drop = 1'b0;
    wait_request(1'b0);
    while (tile_pwr_ok)
      @(negedge clk);
    expect_register(register_error, 64'h2, 64'h1f);
    expect_register(register_drop_count, 64'h0, 64'hff);
    ring_write(target_top, register_error, 64'h2);
    ring_idle();
    wait_cycles(50);
    irq_allowed = 0;
    if (s_raw_tvalid != 8'hff || lane_slot[0] != second_frame - 1 || lane_slot[7] != second_frame)
      fail($sformatf("lanes %b valid after the rail loss, lane 0 at beat %0d", s_raw_tvalid, lane_slot[0]));

    // the held beats, in the first round after the power-up
    power_up();
    count = 0;
    while (lane_slot[tiles - 1] == second_frame && count < 2000) begin
      @(negedge clk);
      count = count + 1;
    end
    wait_cycles(10);
    if (lane_slot[0] != second_frame)
      fail($sformatf("lane 0 at beat %0d after the first round", lane_slot[0]));
    for (int k = 1; k < tiles; k++) begin
      if (lane_slot[k] == second_frame)
        fail($sformatf("held tuser beat of lane %0d not transferred in the round of lane 0's held beat", k));
      else if (lane_slot[k] != second_frame + 1 || lane_last_time[k] != lane_last_time[0] + k)
        fail($sformatf("lane %0d at beat %0d, last transfer %0d cycles after lane 0's held beat", k, lane_slot[k],
                       lane_last_time[k] - lane_last_time[0]));
    end
    steady = 1;

    // the held beats began the second frame on lanes 1 to 7, which now lead
    for (int k = 1; k < tiles; k++)
      frames_begun[k] = 1;

    // weights, registers and COMMIT while lanes 1 to 7 lead, armed at once for the third frame
    load(1, 1, 1);
    wait_armed();

    // Lane 0 begins the second frame, which no tile computes. No block of the second frame is
    // expected, so any block that leaves fails.
    blocks_optional = 0;
    wait_bound = 200;
    lane_stop[0] = third - 1;
    for (int k = 1; k < tiles - 1; k++)
      lane_stop[k] = third;
    lane_stop[tiles - 1] = third - 1;
    wait_slot(second_frame + 1);
    expect_commit_armed(1'b1, "while lane 0 is in its second frame");

    // lanes 1 to 6 begin the third frame, lanes 0 and 7 wait at its first beat
    wait_slot(third);

    // a read may return STATUS as it was eight ring_clk cycles before its header
    wait_cycles(200);
    for (int k = 0; k < tiles; k++)
      if (lane_slot[k] != ((k == 0 || k == tiles - 1) ? third : third + 1))
        fail($sformatf("lane %0d at beat %0d as lane 0 ends its second frame", k, lane_slot[k]));
    expect_commit_armed(1'b1, "while lanes 0 and 7 have yet to take their commit marks");

    lane_stop[0] = third;
    wait_slot(third + 1);
    wait_cycles(200);
    expect_commit_armed(1'b1, "while lane 7 has yet to take its commit mark");

    // lane 7 begins the third frame in a round without lane 0
    lane_stop[tiles - 1] = third;
    count = 0;
    while (lane_slot[tiles - 1] == third && count < 2000) begin
      @(negedge clk);
      count = count + 1;
    end
    if (lane_slot[tiles - 1] != third + 1)
      fail($sformatf("lane 7 at beat %0d while lane 0 waits in its third frame", lane_slot[tiles - 1]));
    wait_cycles(200);
    expect_commit_armed(1'b0, "after every lane has taken its commit mark");

    // the third frame, with every block
    for (int k = 0; k < tiles; k++) begin
      block_next[k] = block_count[k] - second_block[k];
      lane_stop[k] = beat_max;
    end
    block_mask = '1;
    exact_rounds = 1;
    finish_stream_within(2 * second_frame * round_cycles + 2000);
    wait_bound = 0;
    exact_rounds = 0;
    drain();
    check_blocks(1);
    check_clean();
  endtask

  // The downstream lowers m_rgb_tready as the last block of a frame is presented, and an event
  // follows three cycles later: 0 a POWER write of 0, 1 the tile reset command, 2 a rail loss.
  // The block must stay presented and unchanged until m_rgb_tready rises, and leave once.
  task automatic hold_last_block(input int event_kind);
    int last;
    int count;
    start(0, beat_count - 1, 0, 0);
    finish_stream_within(beat_count * round_cycles + 2000);
    last = lane_last_time[7] + latency;
    if (!expect_word.exists(last) || expect_tile[last] != 3'd7)
      fail("no block of tile 7 expected after the last beat");
    while (cycle < last)
      @(negedge clk);
    m_rgb_tready = 1'b0;
    count = handshakes;
    while (cycle < last + 3)
      @(negedge clk);
    steady = 0;
    irq_allowed = event_kind == 2;
    if (event_kind == 0)
      ring_write(target_top, register_power, 64'h0);
    else if (event_kind == 1)
      ring_write(target_top, register_tile_reset, 64'h1);
    else
      rail_drop = 1'b1;
    while (cycle < last + 53)
      @(negedge clk);
    rail_drop = 1'b0;
    while (cycle < last + 300)
      @(negedge clk);
    if (!m_rgb_tvalid)
      fail($sformatf("last block not presented when m_rgb_tready rises, event %0d", event_kind));
    m_rgb_tready = 1'b1;
    wait_cycles(20);
    if (handshakes != count + 1)
      fail($sformatf("last block transferred %0d times after event %0d", handshakes - count, event_kind));
    if (event_kind == 0)
      wait_request(1'b0);
    if (event_kind == 2) begin
      wait_request(1'b0);
      expect_register(register_error, 64'h2, 64'h1f);
      ring_write(target_top, register_error, 64'h2);
      ring_idle();
      wait_cycles(50);
      irq_allowed = 0;
    end
    expect_register(register_error, 64'h0, 64'h1f);
    expect_register(register_drop_count, 64'h0, 64'hff);
    if (event_kind != 1)
      power_up();
    load(event_kind != 1, 1, 1);
    wait_armed();
    steady = 1;
    check_blocks(0);
  endtask

  task automatic run_out_hold();
    bring_up("short");
    for (int i = 0; i < 3; i++)
      hold_last_block(i);
    check_clean();
  endtask

  // rst_n with clk stopped three cycles later, while the host writes through the running ring
  task automatic run_reset_clk_stop();
    logic [63:0] read;
    bring_up("short");
    start(0, beat_count - 1, 0, 0);
    finish_stream_within(beat_count * round_cycles + 2000);
    drain();
    check_blocks(0);
    steady = 0;
    @(negedge clk);
    #(0.3ns);
    rst_n = 1'b0;
    stop_clk_at(cycle + 3);
    ring_write(target_top, register_scratch, 64'h0f1e_2d3c_4b5a_6978);
    for (int i = 0; i < 7; i++)
      ring_write(4'h2, address_bias, 64'(i));
    ring_write(4'h5, address_bias, 64'h7);
    ring_write(target_top, register_power, 64'h1);
    ring_write(target_top, register_error, 64'h1f);
    ring_drain();
    start_clk();
    wait_cycles(30);
    rst_n = 1'b1;
    wait_cycles(200);
    expect_register(register_error, 64'h0, 64'h1f);
    expect_register(register_scratch, 64'h0f1e_2d3c_4b5a_6978, '1);
    expect_register(register_power, 64'h0, 64'h1);
    check_clean();
  endtask

  task automatic expect_commit_armed(input logic armed, input string when);
    logic [63:0] read;
    ring_read(register_status, read);
    if (read[4] !== armed)
      fail($sformatf("STATUS[4] reads %0d %s", read[4], when));
  endtask

  // Lane 0 sends each beat of its first frame 130 cycles after its last transfer, so that two rounds
  // without lane 0 come between two of its rounds. Lanes 1 to 7 begin the second frame while lane 0
  // is in its first and reach the third before lane 0 ends it. Set b and its COMMIT follow once they
  // lead. The commit must arm while they lead and apply to the third frame on every lane, the first
  // that no lane has begun.
  task automatic run_commit_lead();
    int frame_beats;
    int ahead;
    bring_up("two_short");
    arrange_frames("aab");
    frame_beats = second_frame;
    cycle_limit = cycle + 600000;
    wait_bound = 200;
    eager_lanes = 8'hfe;
    start(0, beat_count - 1, 130, 0);

    // set b once every other lane leads by a frame
    do begin
      @(negedge clk);
      ahead = 0;
      for (int k = 1; k < tiles; k++)
        if (lead(k) > 0)
          ahead = ahead + 1;
    end while (ahead != tiles - 1 && lane_slot[0] < frame_beats);
    if (ahead != tiles - 1)
      fail("lanes 1 to 7 never led lane 0 by a frame");
    load_b(1);
    wait_armed();
    if (lane_slot[0] >= frame_beats)
      fail("commit of set b armed only after lane 0 ended its first frame");

    // lane 0 at full rate from its second frame on
    wait_slot(frame_beats - 1);
    pace = 1;
    for (int k = 1; k < tiles; k++)
      if (lane_slot[k] != 2 * frame_beats)
        fail($sformatf("lane %0d at beat %0d as lane 0 ends its first frame", k, lane_slot[k]));
    wait_slot(frame_beats + 200);
    expect_commit_armed(1'b1, "while lane 0 has yet to take its commit mark");
    wait_slot(2 * frame_beats + 1);
    wait_cycles(200);
    expect_commit_armed(1'b0, "after every lane has taken its commit mark");

    finish_stream_within(frame_beats * round_cycles + 2000);
    wait_bound = 0;
    eager_lanes = '0;
    drain();
    check_blocks(1);
    check_clean();
  endtask

  // Lane 3 stops after its transfer in round 100 of the first frame, and set b and its COMMIT are
  // sent early in that frame. Lane 0 must then stop at the first beat of its third frame until
  // lane 3 has begun its second, and that frame must carry the commit on lane 3 as on every other.
  // The run ends with lane 3's second frame, so lane 3 sends no third.
  task automatic run_commit_lag();
    int frame_beats;
    int deadline;
    int count;
    bring_up("two_short");
    arrange_frames("abb");
    frame_beats = second_frame;
    cycle_limit = cycle + 600000;
    wait_bound = 200;
    late_lane = 3;
    late_slot = 99;
    late_rise = 100000000;
    start(0, beat_count - 1, 0, 0);
    wait_slot(20);
    load_b(1);
    wait_armed();
    if (lane_slot[0] >= frame_beats)
      fail("commit of set b armed only after the first frame");

    // lane 0 begins its third frame, or waits at its first beat
    while (lane_slot[0] <= 2 * frame_beats
           && !(lane_slot[0] == 2 * frame_beats && lane_waiting[0] && cycle - valid_since[0] > 500))
      @(negedge clk);
    if (lane_slot[0] != 2 * frame_beats)
      fail($sformatf("lane 0 began its third frame while lane 3 was at beat %0d of its first", lane_slot[3]));
    if (lane_slot[3] != late_slot + 1)
      fail($sformatf("lane 3 at beat %0d, expected %0d", lane_slot[3], late_slot + 1));
    expect_commit_armed(1'b1, "while lane 3 has yet to take its commit mark");

    // lane 3 again, to the end of its second frame
    late_slot = 2 * frame_beats - 1;
    lane_resume[3] = cycle + 1;
    while (lane_slot[3] <= frame_beats)
      @(negedge clk);
    wait_cycles(200);
    expect_commit_armed(1'b0, "after every lane has taken its commit mark");

    deadline = cycle + 4 * frame_beats * round_cycles;
    do begin
      @(negedge clk);
      count = 0;
      for (int k = 0; k < tiles; k++)
        if (lane_slot[k] != (k == 3 ? 2 * frame_beats : beat_count))
          count = count + 1;
    end while (count != 0 && cycle < deadline);
    for (int k = 0; k < tiles; k++)
      if (lane_slot[k] != (k == 3 ? 2 * frame_beats : beat_count))
        fail($sformatf("lane %0d stopped at beat %0d", k, lane_slot[k]));
    stream_on = 0;
    wait_bound = 0;
    late_lane = -1;
    drain();
    for (int k = 0; k < tiles; k++)
      if (block_next[k] != (k == 3 ? 2 * second_block[k] : block_count[k]))
        fail($sformatf("tile %0d gave %0d blocks", k, block_next[k]));
    check_clean();
  endtask

  // bench state back to its start, for the next run of a list
  task automatic clear_bench();
    stream_on = 0;
    pace = 0;
    blocks_optional = 0;
    check_first_cycle = 0;
    steady = 0;
    front_end_mark = 0;
    irq_allowed = 0;
    ring_ignore_ready = 0;
    rail_drop = 1'b0;
    clk_stop = 1'b0;
    lane_mask = '1;
    block_mask = '1;
    paced_lanes = '0;
    eager_lanes = '0;
    restart_lanes = '0;
    wait_bound = 0;
    late_lane = -1;
    exact_rounds = 0;
    catch_up_reported = 1'b0;
    m_rgb_tready = 1'b1;
    @(negedge clk);
    for (int k = 0; k < tiles; k++) begin
      lane_resume[k] = 0;
      lane_stop[k] = beat_max;
    end
    expect_word.delete();
    expect_tile.delete();
    expect_optional.delete();
    optional_now = 0;
  endtask

  task automatic run_one(input string name);
    cycle_limit = cycle + 400000;
    if (name == "workload")
      run_workload();
    else if (name == "peak")
      run_peak();
    else if (name == "stagger")
      run_stagger();
    else if (name == "commit")
      run_commit();
    else if (name == "rst_n")
      run_core_reset();
    else if (name == "ring_reset")
      run_ring_reset();
    else if (name == "pulses")
      run_pulses();
    else if (name == "power")
      run_power();
    else if (name == "rail_loss")
      run_rail_loss();
    else if (name == "rail_glitch")
      run_rail_glitch("");
    else if (name == "rail_glitch_short")
      run_rail_glitch("short");
    else if (name == "rail_glitch_one")
      run_rail_glitch("one");
    else if (name == "rail_glitch_five")
      run_rail_glitch("five");
    else if (name == "tile_reset")
      run_tile_reset();
    else if (name == "errors")
      run_errors();
    else if (name == "lane_late")
      run_lane_late();
    else if (name == "lane_ahead")
      run_lane_ahead();
    else if (name == "lane_held")
      run_lane_held();
    else if (name == "cut_tuser")
      run_cut_tuser();
    else if (name == "out_hold")
      run_out_hold();
    else if (name == "reset_clk_stop")
      run_reset_clk_stop();
    else if (name == "commit_lead")
      run_commit_lead();
    else if (name == "commit_lag")
      run_commit_lag();
    else
      fail({"unknown test ", name});
  endtask

  initial begin
    for (int i = 0; i < 16; i++) begin
      ready0_history[i] = 1'b0;
      kept_history[i] = 1'b0;
      catch_up_history[i] = '0;
    end
    for (int i = 0; i < beat_max; i++) begin
      slot_release[i] = 0;
      release_id[i] = 0;
      lane0_time[i] = 0;
    end
    for (int k = 0; k < tiles; k++) begin
      lane_slot[k] = 0;
      block_next[k] = 0;
      valid_since[k] = 0;
      lane_last_time[k] = -1000;
      lane_resume[k] = 0;
      lane_stop[k] = beat_max;
      lane_age[k] = 0;
      frames_begun[k] = 0;
      block_count[k] = 0;
      second_block[k] = 0;
    end
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    $display("test=%s", test);
    @(negedge clk);
    // a comma-separated list runs its tests one after the other
    begin
      string name;
      name = "";
      for (int i = 0; i <= test.len(); i++) begin
        if (i == test.len() || test[i] == ",") begin
          if (name != test)
            $display("run %s", name);
          run_one(name);
          if (i != test.len())
            clear_bench();
          name = "";
        end else begin
          name = {name, string'(test[i])};
        end
      end
    end
    finish();
  end

endmodule
