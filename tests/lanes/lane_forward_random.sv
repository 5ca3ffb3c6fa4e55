module lane_forward_random;
  localparam int FRAMES = 40;
  localparam int CYCLES = 200000;

  logic         clk = 1'b0;
  logic         reset_n = 1'b0;
  logic         run = 1'b0;
  logic [7:0]   tvalid = '0;
  logic [7:0]   tready;
  logic [127:0] tdata = '0;
  logic [7:0]   tuser = '0;
  logic [7:0]   lane_valid;
  logic [15:0]  lane_data [8];
  logic [7:0]   lane_last;
  logic [7:0]   lane_user;
  logic [7:0]   commit_record = '0;
  logic         commit_armed;
  logic         beat_error;

  dmsr_lane_forward dut (
    .clk           (clk),
    .reset_n       (reset_n),
    .port_reset_n  (reset_n),
    .run           (run),
    .clear         (1'b0),
    .s_raw_tvalid  (tvalid),
    .s_raw_tready  (tready),
    .s_raw_tdata   (tdata),
    .s_raw_tlast   (8'h00),
    .s_raw_tuser   (tuser),
    .tile_credit   (8'hff),
    .lane_valid    (lane_valid),
    .lane_data     (lane_data),
    .lane_last     (lane_last),
    .lane_user     (lane_user),
    .commit_record (commit_record),
    .commit_armed  (commit_armed),
    .beat_error    (beat_error)
  );

  always #1 clk = ~clk;

  int frame_length [FRAMES];
  int position [8];
  int frame [8];
  int begun [8];
  int hold [8];
  int marks [8][$];
  int errors = 0;
  int cycle = 0;
  int seed;
  int stalling_lane;
  bit slow_lane0;

  function automatic int pick(input int count);
    return $urandom_range(count - 1, 0);
  endfunction

  // Lane 0 is slow in half of the seeds, so that rounds without it let the other lanes lead, and one
  // lane now and then stalls for up to 3,500 cycles, so that it lags. A beat is shown at a random
  // time, in its lane's own cycle too.
  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int index = 0; index < FRAMES; index++)
      frame_length[index] = 2 + pick(12);
    stalling_lane = pick(8);
    slow_lane0 = pick(2) != 0;
    repeat (5) @(posedge clk);
    reset_n = 1'b1;
    repeat (3) @(posedge clk);
    run = 1'b1;

    repeat (CYCLES) begin
      @(negedge clk);
      cycle++;
      commit_record = pick(3000) == 0 ? 8'hff : 8'h00;
      for (int lane = 0; lane < 8; lane++) begin
        if (tvalid[lane] || frame[lane] == FRAMES)
          continue;
        if (hold[lane] > 0) begin
          hold[lane]--;
        end else begin
          tvalid[lane] = 1'b1;
          tuser[lane] = position[lane] == 0;
          tdata[16*lane +: 16] = 16'(frame[lane] * 256 + position[lane]);
        end
      end
    end
    $finish;
  end

  // transfers
  always @(posedge clk) begin
    if (reset_n) begin
      if ($countones(tvalid & tready) > 1) begin
        $display("ERROR cycle %0d: lanes %b transferred together", cycle, tvalid & tready);
        errors++;
      end
      for (int lane = 0; lane < 8; lane++) begin
        if (tvalid[lane] && tready[lane]) begin
          if (tuser[lane])
            begun[lane]++;
          position[lane]++;
          if (position[lane] == frame_length[frame[lane]]) begin
            position[lane] = 0;
            frame[lane]++;
          end
          hold[lane] = lane == 0 && slow_lane0 ? pick(140) : pick(70);
          if (lane == stalling_lane && pick(40) == 0)
            hold[lane] = 500 + pick(3000);
          tvalid[lane] <= 1'b0;
        end
      end
      for (int lane = 1; lane < 8; lane++) begin
        if (begun[lane] > begun[0] + 1 || begun[0] > begun[lane] + 2) begin
          $display("ERROR cycle %0d: lane %0d has begun %0d frames and lane 0 %0d", cycle, lane, begun[lane], begun[0]);
          errors++;
        end
      end
    end
  end

  // commit marks at the lane outputs, by frame
  always @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++)
      if (reset_n && lane_valid[lane] && lane_user[lane] && lane_last[lane])
        marks[lane].push_back(int'(lane_data[lane][15:8]));
  end

  final begin
    for (int lane = 0; lane < 8; lane++) begin
      if (marks[lane].size() != marks[0].size()) begin
        $display("ERROR lane %0d has %0d marks and lane 0 %0d", lane, marks[lane].size(), marks[0].size());
        errors++;
      end
      for (int index = 0; index < marks[lane].size() && index < marks[0].size(); index++) begin
        if (marks[lane][index] != marks[0][index]) begin
          $display("ERROR lane %0d took mark %0d at frame %0d, lane 0 at frame %0d", lane, index, marks[lane][index], marks[0][index]);
          errors++;
        end
      end
      if (frame[lane] != FRAMES) begin
        $display("ERROR lane %0d sent %0d of %0d frames", lane, frame[lane], FRAMES);
        errors++;
      end
    end
    if (marks[0].size() == 0) begin
      $display("ERROR no commit mark");
      errors++;
    end
    if (errors != 0)
      $display("LANES FAIL seed %0d: %0d errors", seed, errors);
    else
      $display("LANES PASS seed %0d: %0d marks, lane 0 slow %0d, lane %0d stalls", seed, marks[0].size(), slow_lane0, stalling_lane);
  end
endmodule
