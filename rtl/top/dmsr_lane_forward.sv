module dmsr_lane_forward (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         port_reset_n,
  input  logic         run,
  input  logic         clear,

  input  logic [7:0]   s_raw_tvalid,
  output logic [7:0]   s_raw_tready,
  input  logic [127:0] s_raw_tdata,
  input  logic [7:0]   s_raw_tlast,
  input  logic [7:0]   s_raw_tuser,

  input  logic [7:0]   tile_credit,
  output logic [7:0]   lane_valid,
  output logic [15:0]  lane_data [8],
  output logic [7:0]   lane_last,
  output logic [7:0]   lane_user,

  input  logic [7:0]   commit_record,
  output logic         commit_armed,
  output logic         beat_error
);

  // Credit registers per lane. A credit seen here is c cycles old at the
  // tile, and a beat sent on it reaches a column j tile 2 + j cycles after it
  // is seen, so c + j >= 2 keeps every arrival at least 4 cycles after the
  // credit rose. Lane k's credit returns 43 + k + j + c cycles after a round
  // starts, so rounds of 53 cycles need k + j + c <= 10. Lane 7 therefore has
  // no register: its credit crosses three columns to the round logic in one
  // cycle. Every other lane has one register per column crossed, and column 0
  // has two for the 4-cycle rule.
  function automatic int credit_stages(input int lane);
    int stages;
    case (lane)
      0, 4:    stages = 2;
      1, 5:    stages = 1;
      2, 6:    stages = 2;
      3:       stages = 3;
      default: stages = 0;
    endcase
    return stages;
  endfunction

  logic       run_q;
  logic       clear_q;
  logic [7:0] ready;
  logic [7:0] transfer;
  logic [7:0] credit_seen;
  logic [7:0] credit_ok;
  logic [2:0] stale [8];
  logic [6:1] slot;
  logic       round_start;
  logic       catch_up;
  logic       lane0_round;
  logic [7:1] catch_up_ok;
  logic       lane0_allowed;
  logic [3:0] idle_count;
  logic       others_valid;
  logic [7:0] recorded;
  logic [7:1] ahead;
  logic [1:0] lag [1:7];
  logic [7:1] lagging;
  logic [7:1] far_behind;
  logic [7:0] frame_start;
  logic [7:0] pending;
  logic [1:0] skip [8];
  logic [7:0] mark_now;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      run_q   <= 1'b0;
      clear_q <= 1'b1;
    end else begin
      run_q   <= run;
      clear_q <= clear;
    end
  end

  // ready falls at once with the core reset, which asserts asynchronously
  assign s_raw_tready = {ready[7:1], ready[0] & lane0_allowed} & {8{port_reset_n}};
  assign transfer     = s_raw_tvalid & s_raw_tready;

  // credit return
  for (genvar lane = 0; lane < 8; lane++) begin : gen_credit
    localparam int STAGES = credit_stages(lane);
    localparam int MASK   = 1 + (lane % 4) + STAGES;

    if (STAGES == 0) begin : gen_direct
      assign credit_seen[lane] = tile_credit[lane];
    end else begin : gen_pipe
      logic [STAGES-1:0] pipe;

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          pipe <= '0;
        end else begin
          pipe[0] <= tile_credit[lane];
          for (int stage = 1; stage < STAGES; stage++) begin
            pipe[stage] <= pipe[stage-1];
          end
        end
      end

      assign credit_seen[lane] = pipe[STAGES-1];
    end

    // a credit that was high when the beat left stays visible here until
    // the fall comes back through the lane and credit registers
    always_ff @(posedge clk) begin
      if (!reset_n || !run_q) begin
        stale[lane] <= 3'd0;
      end else if (transfer[lane]) begin
        stale[lane] <= 3'(MASK);
      end else if (stale[lane] != 3'd0) begin
        stale[lane] <= stale[lane] - 3'd1;
      end
    end

    assign credit_ok[lane] = credit_seen[lane] & (stale[lane] == 3'd0);
  end

  // rounds
  // A round opens with a transfer on lane 0, or without lane 0 once ready[0]
  // has waited CATCH_UP_WAIT cycles while another lane holds a beat, so a
  // lane that missed its cycle still gets one when lane 0 has no beat. A beat
  // that a leading lane first shows in its own cycle waits for the next
  // round, at most CATCH_UP_WAIT + 53 cycles.
  localparam int CATCH_UP_WAIT = 9;  // over the 7 idle cycles before a 60-cycle lane 0 beat

  // A round without lane 0 takes beats without tuser, and the tuser beat of
  // a lane that has yet to begin a frame that lane 0 has begun. A beat stays
  // valid until it transfers, so last cycle's valid will do.
  for (genvar lane = 1; lane < 8; lane++) begin : gen_lag
    assign lagging[lane]    = lag[lane] != 2'd0;
    assign far_behind[lane] = lag[lane] == 2'd2;
  end

  assign catch_up_ok = s_raw_tvalid[7:1] & (~s_raw_tuser[7:1] | lagging);

  always_ff @(posedge clk) begin
    others_valid <= |catch_up_ok;
  end

  // Lane 0 does not take a tuser beat that it shows while another lane has
  // yet to begin lane 0's last frame. Two frames behind, it takes only a beat
  // without tuser shown a cycle early, so no lane falls further behind.
  always_ff @(posedge clk) begin
    if (|far_behind) begin
      lane0_allowed <= s_raw_tvalid[0] & ~s_raw_tuser[0];
    end else begin
      lane0_allowed <= ~(|lagging & s_raw_tvalid[0] & s_raw_tuser[0]);
    end
  end

  assign catch_up    = (idle_count == 4'(CATCH_UP_WAIT)) & others_valid;
  assign round_start = transfer[0] | (ready[0] & port_reset_n & catch_up);

  // a leading lane takes in a round of lane 0 only a beat without tuser that
  // it showed a cycle early, so it never begins a second frame ahead of lane 0
  always_ff @(posedge clk) begin
    if (!reset_n || !run_q) begin
      ready       <= 8'd0;
      slot        <= 6'd0;
      idle_count  <= 4'd0;
      lane0_round <= 1'b0;
    end else begin
      // a credit spent in this cycle still reads as back until its stale
      // count starts, so no round opens in a cycle with any transfer
      ready[0] <= (&credit_ok) & ~(|transfer) & ~(|slot[6:1]) & ~round_start;
      ready[1] <= round_start & credit_ok[1]
                & ((transfer[0] & (~ahead[1] | s_raw_tuser[0])) | catch_up_ok[1]);
      for (int lane = 2; lane < 8; lane++) begin
        ready[lane] <= slot[lane-1] & credit_ok[lane]
                     & ((lane0_round & ~ahead[lane]) | catch_up_ok[lane]);
      end
      slot <= {slot[5:1], round_start};

      if (round_start) begin
        lane0_round <= transfer[0];
      end

      if (!(ready[0] && port_reset_n) || round_start) begin
        idle_count <= 4'd0;
      end else if (idle_count != 4'(CATCH_UP_WAIT)) begin
        idle_count <= idle_count + 4'd1;
      end
    end
  end

  // frame begun by lane 0 or by lane k first, level again after every cut
  assign frame_start = transfer & s_raw_tuser;

  always_ff @(posedge clk) begin
    if (!reset_n || !run_q) begin
      ahead <= 7'd0;
      for (int lane = 1; lane < 8; lane++) begin
        lag[lane] <= 2'd0;
      end
    end else begin
      for (int lane = 1; lane < 8; lane++) begin
        if (frame_start[0]) begin
          if (ahead[lane]) begin
            ahead[lane] <= 1'b0;
          end else begin
            lag[lane] <= lag[lane] + 2'd1;
          end
        end else if (frame_start[lane]) begin
          if (lagging[lane]) begin
            lag[lane] <= lag[lane] - 2'd1;
          end else begin
            ahead[lane] <= 1'b1;
          end
        end
      end
    end
  end

  // commit
  // The commit applies to the first frame that no lane has begun when it
  // arms. Each lane counts the frames that it begins before that one, from
  // its lead on lane 0, and marks the first tuser beat of that frame, so
  // every tile loads its registers at the first beat of the same frame. A
  // cut levels the lanes, so a commit that is still pending on any lane
  // then marks the next frame on every lane.
  assign commit_armed = |pending;

  for (genvar lane = 0; lane < 8; lane++) begin : gen_mark
    assign mark_now[lane] = pending[lane] & (skip[lane] == 2'd0);
  end

  always_ff @(posedge clk) begin
    if (!reset_n || clear_q) begin
      recorded <= 8'd0;
      pending  <= 8'd0;
      for (int lane = 0; lane < 8; lane++) begin
        skip[lane] <= 2'd0;
      end
    end else if (!run_q) begin
      if (&(recorded | commit_record) && !(|pending)) begin
        recorded <= 8'd0;
        pending  <= 8'hff;
      end else begin
        recorded <= recorded | commit_record;
        pending  <= {8{|pending}};
      end
      for (int lane = 0; lane < 8; lane++) begin
        skip[lane] <= 2'd0;
      end
    end else if (&(recorded | commit_record) && !(|pending) && !(|frame_start)) begin
      recorded   <= 8'd0;
      pending    <= 8'hff;
      skip[0]    <= {1'b0, |ahead};
      for (int lane = 1; lane < 8; lane++) begin
        skip[lane] <= {1'b0, |ahead} + lag[lane] - {1'b0, ahead[lane]};
      end
    end else begin
      recorded <= recorded | commit_record;
      for (int lane = 0; lane < 8; lane++) begin
        if (frame_start[lane]) begin
          if (skip[lane] == 2'd0) begin
            pending[lane] <= 1'b0;
          end else begin
            skip[lane] <= skip[lane] - 2'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_error <= 1'b0;
    end else begin
      beat_error <= |(transfer & s_raw_tuser & s_raw_tlast);
    end
  end

  // lane registers, 1 + j for a column j tile
  for (genvar lane = 0; lane < 8; lane++) begin : gen_lane
    localparam int STAGES = 1 + (lane % 4);

    logic [STAGES-1:0] valid;
    logic [STAGES-1:0] user;
    logic [STAGES-1:0] last;
    logic [15:0]       data [STAGES];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        valid <= '0;
      end else begin
        valid[0] <= transfer[lane];
        for (int stage = 1; stage < STAGES; stage++) begin
          valid[stage] <= valid[stage-1];
        end
      end
    end

    // the tlast of a tuser beat carries the commit mark
    always_ff @(posedge clk) begin
      data[0] <= s_raw_tdata[16*lane +: 16];
      user[0] <= s_raw_tuser[lane];
      last[0] <= s_raw_tuser[lane] ? mark_now[lane] : s_raw_tlast[lane];
      for (int stage = 1; stage < STAGES; stage++) begin
        data[stage] <= data[stage-1];
        user[stage] <= user[stage-1];
        last[stage] <= last[stage-1];
      end
    end

    assign lane_valid[lane] = valid[STAGES-1];
    assign lane_data[lane]  = data[STAGES-1];
    assign lane_user[lane]  = user[STAGES-1];
    assign lane_last[lane]  = last[STAGES-1];
  end

endmodule
