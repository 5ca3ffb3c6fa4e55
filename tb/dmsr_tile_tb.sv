module dmsr_tile_tb;

  localparam int latency = 64;
  localparam int credit_delay = 41;
  localparam int credit_lead = 4;
  localparam int columns = 246;
  localparam int phase_words = 9;
  localparam int beat_max = 8192;
  localparam int block_max = 4096;
  localparam int write_max = 1024;

  localparam logic [11:0] address_enable = 12'h000;
  localparam logic [11:0] address_mosaic = 12'h001;
  localparam logic [11:0] address_clear = 12'h0fe;
  localparam logic [11:0] address_commit = 12'h0ff;
  localparam logic [11:0] address_weight = 12'h800;
  localparam logic [3:0] target_all = 4'hf;

  real period_ns = 1.0;
  string test = "";
  string case_name = "";
  int lane = 0;
  int cycle_limit = 0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic s_raw_tvalid = 1'b0;
  logic s_raw_tready;
  logic [15:0] s_raw_tdata = '0;
  logic s_raw_tlast = 1'b0;
  logic s_raw_tuser = 1'b0;
  logic m_blk_valid;
  logic [119:0] m_blk_data;
  logic m_blk_last;
  logic m_blk_first;
  logic cfg_valid = 1'b0;
  logic cfg_ready;
  logic [11:0] cfg_addr = '0;
  logic [63:0] cfg_wdata = '0;
  logic [3:0] cfg_err;
  logic [1:0] scan_out;

  dmsr_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_raw_tvalid(s_raw_tvalid),
    .s_raw_tready(s_raw_tready),
    .s_raw_tdata(s_raw_tdata),
    .s_raw_tlast(s_raw_tlast),
    .s_raw_tuser(s_raw_tuser),
    .m_blk_valid(m_blk_valid),
    .m_blk_data(m_blk_data),
    .m_blk_last(m_blk_last),
    .m_blk_first(m_blk_first),
    .cfg_valid(cfg_valid),
    .cfg_ready(cfg_ready),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_err(cfg_err),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(2'b00),
    .scan_out(scan_out)
  );

  // test case
  logic [31:0] meta [0:15];
  logic [79:0] writes [0:write_max-1];
  logic [79:0] writes_b [0:write_max-1];
  logic [159:0] beats [0:beat_max-1];
  logic [127:0] blocks [0:block_max-1];
  int write_count = 0;
  int write_b_count = 0;
  int beat_count = 0;
  int block_count = 0;
  int second_frame = 0;
  int second_block = 0;
  int weight_line = -1;

  // sequence controls, written on the falling edge
  int stream_on = 0;
  int stream_last = 0;
  int pace = 0;
  int mark_tuser = 1;
  int check_credit = 1;
  int strip_tlast_slot = -1;
  int extra_tlast_slot = -1;
  int inject_at = -1;
  logic [3:0] error_allowed = '0;

  // bench state, written on the rising edge (slot and block_next also by the sequence while idle)
  int cycle = 0;
  int errors = 0;
  logic finished = 1'b0;
  int slot = 0;
  int block_next = 0;
  int release_at = 0;
  int credit_run = 0;
  int credit_low_until = -1;
  int credit_rise_at = -1;
  int blocks_seen = 0;
  int latency_max = 0;
  int write_took = 0;
  int write_tries = 0;
  int write_cycle = -1;
  logic [3:0] error_reported = '0;
  int first_cycle_credit = 0;
  int reset_age = 0;
  logic reset_seen = 1'b0;
  logic reset_low_before = 1'b0;

  // rst_n was low at the previous edge, so registered outputs are cleared
  always @(posedge clk)
    reset_low_before <= !rst_n;

  // outputs are judged only once a reset edge has set every register
  logic reset_acted = 1'b0;
  always @(posedge clk)
    if (!rst_n)
      reset_acted <= 1'b1;
  logic staged_enable = 1'b0;
  logic active_enable = 1'b0;
  int take_time [0:beat_max-1];
  int expect_time [$];
  logic [127:0] expect_word [$];

  task automatic fail(input string message);
    if (finished)
      return;
    errors = errors + 1;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 10)
      finish();
  endtask

  task automatic finish();
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0 && expect_time.size() != 0) begin
      errors = errors + 1;
      $display("ERROR cycle %0d: %0d blocks still expected", cycle, expect_time.size());
    end
    if (blocks_seen != 0)
      $display("FIGURE latency_cycles %0d", latency_max);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test=%s", errors, test);
    $finish;
  endtask

  // clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns * 0.5 * 1ns);
      clk = ~clk;
    end
  end

  // beat driver
  always @(negedge clk) begin
    logic [19:0] fields;
    s_raw_tvalid = 1'b0;
    s_raw_tdata = '0;
    s_raw_tuser = 1'b0;
    s_raw_tlast = 1'b0;
    if (cycle == inject_at) begin
      s_raw_tvalid = 1'b1;
      s_raw_tdata = 16'ha5c3;
    end else if (stream_on != 0 && slot <= stream_last && credit_run >= credit_lead && cycle >= release_at) begin
      fields = beats[slot][20 * lane +: 20];
      s_raw_tvalid = 1'b1;
      s_raw_tdata = fields[15:0];
      s_raw_tuser = fields[16];
      s_raw_tlast = fields[17];
      if (fields[16] && mark_tuser != 0)
        s_raw_tlast = 1'b1;
      if (slot == strip_tlast_slot)
        s_raw_tlast = 1'b0;
      if (slot == extra_tlast_slot)
        s_raw_tlast = 1'b1;
    end
  end

  // monitor
  always @(posedge clk) begin
    logic [19:0] fields;
    logic [127:0] word;
    logic frame_end;

    if (cycle_limit != 0 && cycle >= cycle_limit)
      fail("watchdog");
    write_took = 0;

    // reset
    if (!rst_n) begin
      if (reset_seen) begin
        if (reset_low_before && s_raw_tready)
          fail("s_raw_tready high in reset");
        if (cfg_ready)
          fail("cfg_ready high in reset");
        // registered outputs are cleared by the first edge with rst_n low
        if (reset_low_before && m_blk_valid)
          fail("m_blk_valid high in reset");
        if (reset_low_before && m_blk_data != '0)
          fail("m_blk_data not zero in reset");
        if (reset_low_before && cfg_err != 0)
          fail("cfg_err not zero in reset");
      end
      reset_seen = 1'b1;
      reset_age = 0;
      first_cycle_credit = 0;
      expect_time.delete();
      expect_word.delete();
      staged_enable = 1'b0;
      active_enable = 1'b0;
      credit_low_until = -1;
      credit_rise_at = -1;
    end else if (reset_seen) begin
      if (reset_age > 0 && cfg_ready !== 1'b1)
        fail("cfg_ready low out of reset");
      if ((cfg_err & ~error_allowed) != 0 && cfg_err != error_reported)
        fail($sformatf("unexpected cfg_err %b", cfg_err));
      error_reported = (cfg_err & ~error_allowed) != 0 ? cfg_err : 4'b0000;

      // credit
      if (cycle <= credit_low_until && s_raw_tready)
        fail("credit back early");
      if (cycle == credit_rise_at && !s_raw_tready)
        fail($sformatf("credit not back %0d cycles after the beat", credit_delay));
      if (reset_age > 0 && !active_enable && !s_raw_tready)
        fail("disabled tile without credit");
      // the credit register leaves reset at the first edge with rst_n high
      if (reset_age == 0 && s_raw_tready)
        fail("s_raw_tready high in the first cycle after reset");
      if (reset_age == 1)
        first_cycle_credit = s_raw_tready ? 1 : -1;
      reset_age = reset_age + 1;

      // beat
      if (s_raw_tvalid) begin
        if (credit_run >= credit_lead) begin
          if (!s_raw_tready)
            fail("credit fell before a beat was taken");
          fields = beats[slot][20 * lane +: 20];
          if (s_raw_tuser && s_raw_tlast)
            active_enable = staged_enable;
          take_time[slot] = cycle;
          if (fields[18] && active_enable) begin
            if (block_next >= block_count)
              fail("more blocks than the case holds");
            expect_time.push_back(cycle + latency);
            expect_word.push_back(blocks[block_next]);
            block_next = block_next + 1;
          end
          frame_end = (slot == beat_count - 1) || (second_frame != 0 && slot == second_frame - 1);
          if (active_enable && check_credit != 0) begin
            if (frame_end) begin
              credit_low_until = cycle + latency - 1;
              credit_rise_at = -1;
            end else begin
              credit_low_until = cycle + credit_delay - 1;
              credit_rise_at = cycle + credit_delay;
            end
          end
          slot = slot + 1;
          release_at = cycle + pace;
        end else if (s_raw_tready) begin
          fail("bench drove a beat inside the credit lead");
        end
      end

      // configuration
      if (cfg_valid && cfg_ready) begin
        write_took = 1;
        write_cycle = cycle;
        if (cfg_addr == address_enable)
          staged_enable = cfg_wdata[0];
      end
    end

    // blocks
    if (reset_acted && m_blk_valid) begin
      word = {6'b0, m_blk_last, m_blk_first, m_blk_data};
      if (expect_time.size() == 0 || expect_time[0] != cycle) begin
        if (expect_time.size() != 0)
          fail($sformatf("block at %0d cycles from the beat, expected %0d", cycle - (expect_time[0] - latency), latency));
        else
          fail("block without a beat");
      end else begin
        if (word !== expect_word[0])
          fail($sformatf("block %0d is %h, expected %h", block_next - expect_time.size(), word, expect_word[0]));
        blocks_seen = blocks_seen + 1;
        if (latency > latency_max)
          latency_max = latency;
        void'(expect_time.pop_front());
        void'(expect_word.pop_front());
      end
    end else if (reset_acted) begin
      if (m_blk_data != 0 || m_blk_last || m_blk_first)
        fail("block outputs not zero without m_blk_valid");
      if (expect_time.size() != 0 && expect_time[0] <= cycle) begin
        fail($sformatf("block %0d missing", block_next - expect_time.size()));
        void'(expect_time.pop_front());
        void'(expect_word.pop_front());
      end
    end

    // a taken beat uses up the credit, so the lead is counted again from the next cycle
    if (!rst_n || !s_raw_tready || (s_raw_tvalid && credit_run >= credit_lead))
      credit_run = 0;
    else
      credit_run = credit_run + 1;
    cycle = cycle + 1;
  end

  // case files
  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    $readmemh({folder, "meta.hex"}, meta);
    write_count = meta[0];
    beat_count = meta[1];
    block_count = meta[2 + lane];
    write_b_count = meta[11];
    second_frame = meta[12];
    if (write_count > write_max || beat_count > beat_max || block_count > block_max)
      fail("case larger than the bench arrays");
    $readmemh({folder, "cfg.hex"}, writes);
    $readmemh({folder, "beats.hex"}, beats);
    $readmemh($sformatf("%sblocks_%0d.hex", folder, lane), blocks);
    if (write_b_count != 0)
      $readmemh({folder, "cfg_b.hex"}, writes_b);
    second_block = 0;
    for (int i = 0; i < second_frame; i++)
      if (beats[i][20 * lane + 18])
        second_block = second_block + 1;
    $display("case %s: lane %0d, %0d beats, %0d blocks, height %0d", name, lane, beat_count, block_count, meta[10]);
  endtask

  // configuration port
  task automatic write(input logic [11:0] address, input logic [63:0] data);
    int tries;
    cfg_valid = 1'b1;
    cfg_addr = address;
    cfg_wdata = data;
    tries = 0;
    do begin
      @(negedge clk);
      tries = tries + 1;
    end while (write_took == 0 && tries < 100);
    write_tries = tries;
    if (write_took == 0)
      fail($sformatf("write to %h not taken", address));
    cfg_valid = 1'b0;
  endtask

  function automatic logic for_tile(input logic [79:0] line);
    return line[79:76] == target_all || line[79:76] == 4'(lane);
  endfunction

  task automatic load(input bit weights, input bit registers);
    for (int i = 0; i < write_count; i++) begin
      if (!for_tile(writes[i]) || writes[i][75:64] == address_commit)
        continue;
      if (writes[i][75] ? weights : registers)
        write(writes[i][75:64], writes[i][63:0]);
    end
  endtask

  // Both offsets of a Quad-Bayer case move by two and every layer 1 phase block moves with them,
  // which leaves each block unchanged.
  task automatic load_shifted();
    logic [11:0] address;
    logic [63:0] data;
    int word;
    int phase;
    for (int i = 0; i < write_count; i++) begin
      if (!for_tile(writes[i]) || writes[i][75:64] == address_commit)
        continue;
      address = writes[i][75:64];
      data = writes[i][63:0];
      word = int'(address[7:0]);
      if (address[11] && word < 16 * phase_words) begin
        phase = word / phase_words;
        phase = ((phase / 4 + 2) % 4) * 4 + (phase % 4 + 2) % 4;
        address[7:0] = 8'(phase * phase_words + word % phase_words);
      end
      if (address == address_mosaic) begin
        data[5:4] = data[5:4] + 2'd2;
        data[9:8] = data[9:8] + 2'd2;
      end
      write(address, data);
    end
  endtask

  task automatic load_b();
    for (int i = 0; i < write_b_count; i++)
      if (for_tile(writes_b[i]) && writes_b[i][75:64] != address_commit)
        write(writes_b[i][75:64], writes_b[i][63:0]);
  endtask

  // streaming
  task automatic start(input int first, input int last, input int block_first, input int period);
    while (stream_on != 0)
      @(negedge clk);
    slot = first;
    stream_last = last;
    block_next = block_first;
    pace = period;
    release_at = 0;
    stream_on = 1;
  endtask

  task automatic finish_stream();
    while (slot <= stream_last)
      @(negedge clk);
    stream_on = 0;
  endtask

  task automatic stream(input int first, input int last, input int block_first, input int period);
    start(first, last, block_first, period);
    finish_stream();
  endtask

  // the write is taken in the cycle before the marked tuser beat and takes part in its commit
  task automatic stream_after_write(input logic [11:0] address, input logic [63:0] data);
    while (stream_on != 0 || credit_run < credit_lead)
      @(negedge clk);
    slot = 0;
    stream_last = beat_count - 1;
    block_next = 0;
    pace = 0;
    release_at = cycle + 1;
    stream_on = 1;
    write(address, data);
    finish_stream();
  endtask

  task automatic wait_slot(input int n);
    while (slot < n)
      @(negedge clk);
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic drain();
    while (expect_time.size() != 0)
      @(negedge clk);
    wait_cycles(latency + 8);
  endtask

  task automatic expect_error(input logic [3:0] value);
    wait_cycles(8);
    if (cfg_err !== value)
      fail($sformatf("cfg_err %b, expected %b", cfg_err, value));
  endtask

  task automatic reset_tile(input int cycles);
    rst_n = 1'b0;
    wait_cycles(cycles);
    rst_n = 1'b1;
  endtask

  task automatic beat_without_credit();
    inject_at = cycle + 1;
    @(negedge clk);
  endtask

  task automatic bring_up();
    reset_tile(8);
    load(1, 1);
  endtask

  // runs
  task automatic run_frame(input string name, input int lane_index, input int period);
    lane = lane_index;
    load_case(name);
    cycle_limit = beat_count * (period > 45 ? period : 45) + 20000;
    bring_up();
    if (period != 0)
      $display("FIGURE stream_start_ns %0d", $rtoi(cycle * period_ns));
    stream(0, beat_count - 1, 0, period);
    drain();
    if (period != 0)
      $display("FIGURE stream_end_ns %0d", $rtoi(cycle * period_ns));
    if (block_next != block_count)
      fail($sformatf("%0d of %0d blocks", block_next, block_count));
  endtask

  task automatic run_peak();
    real mean;
    run_frame("short", 1, 0);
    mean = real'(take_time[2 * columns - 1] - take_time[columns]) / real'(columns - 1);
    if (mean > 60.0)
      fail("peak rate above the pixel period");
    $display("FIGURE pixel_cycles %0.2f", mean);
  endtask

  task automatic run_quad();
    run_frame("quad_noise", 5, 0);
    cycle_limit = cycle + beat_count * 45 + 20000;
    reset_tile(3);
    load_shifted();
    stream(0, beat_count - 1, 0, 0);
    drain();
    if (block_next != block_count)
      fail("blocks missing with the offsets moved");
  endtask

  task automatic run_commit();
    lane = 2;
    load_case("two_frames");
    cycle_limit = 3 * beat_count * 45 + 30000;
    bring_up();

    // register set b staged in mid-frame
    start(0, second_frame - 1, 0, 0);
    wait_slot(columns + 40);
    load_b();
    finish_stream();
    stream(second_frame, beat_count - 1, second_block, 0);

    // without the mark the staged set stays staged
    mark_tuser = 0;
    start(second_frame, beat_count - 1, second_block, 0);
    wait_slot(second_frame + columns);
    load(0, 1);
    finish_stream();
    mark_tuser = 1;
    stream(0, second_frame - 1, 0, 0);
    drain();
    if (block_next != second_block)
      fail("blocks of the last frame missing");
  endtask

  task automatic run_reset();
    int taken;
    lane = 3;
    load_case("short");
    cycle_limit = 5 * beat_count * 45 + 30000;
    bring_up();

    // reset with blocks in flight
    start(0, beat_count - 1, 0, 0);
    wait_slot(6 * columns + 14);
    error_allowed = 4'b1000;
    write(12'h0fd, 64'h0);
    expect_error(4'b1000);
    wait_cycles(20);
    stream_on = 0;
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(3);

    // access in the first cycle
    rst_n = 1'b1;
    write(12'h0fd, 64'h0);
    if (write_tries != 1)
      fail("write in the first cycle after reset not taken");
    wait_cycles(1);
    if (first_cycle_credit != 1)
      fail("no credit in the second cycle after reset");
    expect_error(4'b1000);
    write(address_clear, 64'h0);
    expect_error(4'b0000);
    error_allowed = 4'b0000;

    // staging was reset, so the mark leaves the tile disabled
    stream(0, 20, 0, 0);
    wait_cycles(latency + 8);
    if (active_enable)
      fail("bench model enabled after reset");

    // registers only, so the weights survived the reset
    load(0, 1);
    stream(0, beat_count - 1, 0, 0);
    drain();
    if (block_next != block_count)
      fail("blocks missing after reset");

    // one reset cycle in mid-frame, nine cycles after a taken beat
    start(0, beat_count - 1, 0, 0);
    wait_slot(6 * columns + 14);
    taken = take_time[slot - 1];
    stream_on = 0;
    while (cycle < taken + 9)
      @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    write(address_clear, 64'h0);
    if (write_tries != 1)
      fail("write in the first cycle after a one-cycle reset not taken");
    wait_cycles(1);
    if (first_cycle_credit != 1)
      fail("no credit in the second cycle after a one-cycle reset");
    load(0, 1);
    stream(0, beat_count - 1, 0, 0);
    drain();
    if (block_next != block_count)
      fail("blocks missing after a one-cycle reset");
  endtask

  task automatic run_errors();
    lane = 4;
    load_case("short");
    cycle_limit = 3 * beat_count * 45 + 30000;
    bring_up();

    // frame a with errors that leave its blocks intact
    start(0, beat_count - 1, 0, 0);
    strip_tlast_slot = 2 * columns - 1;
    wait_slot(11);
    error_allowed = 4'b0001;
    beat_without_credit();
    expect_error(4'b0001);
    wait_slot(31);
    error_allowed = 4'b0101;
    write(address_weight, 64'h5a5a_5a5a_5a5a_5a5a);
    expect_error(4'b0101);
    error_allowed = 4'b1101;
    write(12'h004, 64'h5a5a_5a5a_5a5a_5a5a);
    write(12'h018, 64'h5a5a_5a5a_5a5a_5a5a);
    write(12'h02c, 64'h5a5a_5a5a_5a5a_5a5a);
    write(12'h0ff, 64'h5a5a_5a5a_5a5a_5a5a);
    write(12'h100, 64'h5a5a_5a5a_5a5a_5a5a);
    write(12'h7ff, 64'h5a5a_5a5a_5a5a_5a5a);
    write(12'hb00, 64'h5a5a_5a5a_5a5a_5a5a);
    expect_error(4'b1101);
    write(address_clear, 64'h0);
    expect_error(4'b0000);

    // clear and a new error in one cycle
    wait_slot(60);
    wait_cycles(2);
    inject_at = cycle + 1;
    @(negedge clk);
    write(address_clear, 64'h0);
    expect_error(4'b0001);
    write(address_clear, 64'h0);
    expect_error(4'b0000);

    // no tlast on column 245 of row 1
    error_allowed = 4'b0010;
    wait_slot(2 * columns + 2);
    expect_error(4'b0010);
    finish_stream();
    strip_tlast_slot = -1;
    drain();
    if (block_next != block_count)
      fail("blocks of frame a missing");
    write(address_clear, 64'h0);
    expect_error(4'b0000);

    // a beat after the last row
    check_credit = 0;
    stream(3 * columns, 3 * columns, 0, 0);
    expect_error(4'b0010);
    write(address_clear, 64'h0);
    expect_error(4'b0000);

    // frame b: tlast on column 54, then a tuser before its end
    extra_tlast_slot = columns + 54;
    stream(0, 3 * columns, 0, 0);
    expect_error(4'b0010);
    extra_tlast_slot = -1;
    write(address_clear, 64'h0);
    expect_error(4'b0000);
    check_credit = 1;
    stream(0, beat_count - 1, 0, 0);
    drain();
    if (block_next != block_count)
      fail("blocks of frame c missing");
    expect_error(4'b0010);
  endtask

  task automatic run_disabled();
    lane = 6;
    load_case("short");
    cycle_limit = 3 * beat_count * 45 + 30000;
    bring_up();

    // no commit yet: credit held, beats dropped without a flag
    mark_tuser = 0;
    stream(0, 40, 0, 0);
    wait_cycles(latency + 8);
    mark_tuser = 1;
    for (int i = 0; i < write_count; i++)
      if (for_tile(writes[i]) && writes[i][75] && i % 50 == 0)
        write(writes[i][75:64], writes[i][63:0]);
    expect_error(4'b0000);

    // enabled frame, disable staged in mid-frame
    start(0, beat_count - 1, 0, 0);
    wait_slot(columns + 10);
    write(address_enable, 64'h0);
    finish_stream();
    drain();
    if (block_next != block_count)
      fail("blocks of the enabled frame missing");

    // disabled frame, enable staged in mid-frame
    start(0, beat_count - 1, 0, 0);
    wait_slot(columns + 10);
    write(address_enable, 64'h1);
    finish_stream();
    wait_cycles(latency + 8);
    if (blocks_seen != block_count)
      fail("blocks from a disabled tile");
    expect_error(4'b0000);

    // disable and enable in the cycle before the mark
    stream_after_write(address_enable, 64'h0);
    wait_cycles(latency + 8);
    if (blocks_seen != block_count)
      fail("blocks from a tile disabled in the cycle before the mark");
    stream_after_write(address_enable, 64'h1);
    drain();
    if (blocks_seen != 2 * block_count)
      fail("blocks missing from a tile enabled in the cycle before the mark");
  endtask


  // The marked tuser beat of slot 0 is taken in cycle c and a write in cycle c + delay. The beat
  // starts a stream that ends at slot last.
  task automatic commit_and_write(input int delay, input logic [11:0] address, input logic [63:0] data,
                                  input int last);
    while (stream_on != 0 || credit_run < credit_lead)
      @(negedge clk);
    slot = 0;
    stream_last = last;
    block_next = 0;
    pace = 0;
    release_at = cycle + 1;
    stream_on = 1;
    repeat (1 + delay) @(negedge clk);
    write(address, data);
    if (slot == 0 || write_cycle != take_time[0] + delay)
      fail($sformatf("bench took the commit beat in cycle %0d and the write in cycle %0d", take_time[0], write_cycle));
  endtask

  // One weight word is written around a commit that changes ENABLE. From the cycle after the commit
  // beat the committed ENABLE decides, and in its cycle the ENABLE before it. The values are chosen
  // so that the word is right afterwards only if the write had the expected outcome, which a whole
  // frame then shows.
  task automatic weight_at_commit(input bit enabling, input int delay);
    logic [63:0] right;
    logic [63:0] spoilt;
    bit taken;
    right = writes[weight_line][63:0];
    spoilt = ~right;
    taken = enabling ? delay == 0 : delay != 0;
    reset_tile(8);
    write(address_weight, taken ? spoilt : right);
    load(0, 1);
    if (enabling) begin
      error_allowed = taken ? 4'b0000 : 4'b0100;
      commit_and_write(delay, address_weight, taken ? right : spoilt, beat_count - 1);
      expect_error(error_allowed);
      finish_stream();
    end else begin
      // enabled by a lone tuser beat, then ENABLE = 0 staged for the next mark
      stream(0, 0, 0, 0);
      write(address_enable, 64'h0);
      error_allowed = taken ? 4'b0010 : 4'b0110;
      commit_and_write(delay, address_weight, taken ? right : spoilt, 0);
      finish_stream();
      wait_cycles(8);
      if (cfg_err[2] == taken)
        fail($sformatf("cfg_err[2] %b after a weight write %0d cycles after a commit that disabled the tile", cfg_err[2], delay));
      write(address_clear, 64'h0);
      write(address_enable, 64'h1);
      wait_cycles(4);
      error_allowed = 4'b0010;
      stream(0, beat_count - 1, 0, 0);
    end
    drain();
    if (block_next != block_count)
      fail($sformatf("%0d of %0d blocks after a weight write %0d cycles after the commit", block_next, block_count, delay));
    write(address_clear, 64'h0);
    wait_cycles(4);
    error_allowed = 4'b0000;
  endtask

  task automatic run_commit_weight();
    logic [7:0] chosen;
    lane = 7;
    load_case("short");
    cycle_limit = 8 * beat_count * 45 + 100000;
    weight_line = -1;
    for (int i = 0; i < write_count; i++)
      if (weight_line < 0 && for_tile(writes[i]) && writes[i][75:64] == address_weight)
        weight_line = i;
    if (weight_line < 0)
      fail("case writes no weight word 0");
    bring_up();
    chosen = 8'h3f;
    void'($value$plusargs("weight_cases=%h", chosen));
    for (int i = 0; i < 6; i++)
      if (chosen[i])
        weight_at_commit(i < 3, i % 3 == 2 ? 0 : i % 3 + 1);
  endtask

  initial begin
    for (int i = 0; i < beat_max; i++)
      take_time[i] = 0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    $display("test=%s", test);
    @(negedge clk);
    if (test == "workload")
      run_frame("bayer_noise", 0, 60);
    else if (test == "peak")
      run_peak();
    else if (test == "quad")
      run_quad();
    else if (test == "commit")
      run_commit();
    else if (test == "reset")
      run_reset();
    else if (test == "errors")
      run_errors();
    else if (test == "disabled")
      run_disabled();
    else if (test == "commit_weight")
      run_commit_weight();
    else
      fail({"unknown test ", test});
    finish();
  end

endmodule
