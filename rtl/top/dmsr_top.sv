module dmsr_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic [7:0]   s_raw_tvalid,
  output logic [7:0]   s_raw_tready,
  input  logic [127:0] s_raw_tdata,
  input  logic [7:0]   s_raw_tlast,
  input  logic [7:0]   s_raw_tuser,

  output logic         m_rgb_tvalid,
  input  logic         m_rgb_tready,
  output logic [127:0] m_rgb_tdata,
  output logic [2:0]   m_rgb_tid,
  output logic         m_rgb_tlast,
  output logic         m_rgb_tuser,

  input  logic         ring_in_valid,
  input  logic         ring_in_first,
  input  logic [31:0]  ring_in_data,
  output logic         ring_in_ready,
  output logic         ring_out_valid,
  output logic         ring_out_first,
  output logic [31:0]  ring_out_data,

  output logic         tile_pwr_req,
  input  logic         tile_pwr_ok,
  output logic         irq,

  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out
);

  /* verilator lint_off SYNCASYNCNET */
  logic         reset_n;
  /* verilator lint_on SYNCASYNCNET */
  logic         ring_reset_n;
  logic         lane_reset_n;
  logic         merge_reset_n;
  logic         station_reset_n;

  logic         power_on;
  logic         tile_reset_command;
  logic         clock_enable;
  logic         tile_clk;
  logic [7:0]   tile_clamp_open;
  logic [7:0]   tile_rst_n;
  logic [2:0]   power_state;
  logic         rail_good;
  logic         rail_loss;
  logic         rail_fall;
  logic         stream_run;
  logic         stream_clear;

  logic [130:0] tile_out [8];
  logic [130:0] clamped [8];
  logic [7:0]   lane_valid;
  logic [15:0]  lane_data [8];
  logic [7:0]   lane_last;
  logic [7:0]   lane_user;
  logic [7:0]   tile_credit;
  logic [7:0]   block_valid;
  logic [119:0] block_data [8];
  logic [7:0]   block_last;
  logic [7:0]   block_first;
  logic [7:0]   cfg_ready;
  logic [7:0]   cfg_valid;
  logic [11:0]  cfg_addr [8];
  logic [63:0]  cfg_wdata [8];
  logic [31:0]  tile_error;

  logic         commit_armed;
  logic         beat_error;
  logic [3:0]   drop_add;
  logic [7:0]   commit_record;
  logic [7:0]   commit_record_q [2];
  logic [7:0]   write_dropped;
  logic         write_dropped_north;
  logic         write_dropped_south;
  logic         write_dropped_any;

  logic [9:0]   flit_valid;
  logic [9:0]   flit_first;
  logic [31:0]  flit_data [10];
  logic [8:0]   overflow;
  logic [8:0]   loader_active;
  logic         ring_ready;
  logic         loader_overflow;
  logic [50:0]  readback;
  logic         reg_write_valid;
  logic [1:0]   reg_write_address;
  logic [4:0]   reg_write_data;

  // resets
  dmsr_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .reset_n   (reset_n)
  );

  dmsr_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .scan_mode (scan_mode),
    .reset_n   (ring_reset_n)
  );

  // Local copies of the core reset for the lanes, the merge and the stations.
  // They assert with the synchronised reset, without a clock edge, because
  // m_rgb_tvalid is gated with the merge copy from the first cycle of a reset.
  (* keep *)
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      lane_reset_n    <= 1'b0;
      merge_reset_n   <= 1'b0;
      station_reset_n <= 1'b0;
    end else begin
      lane_reset_n    <= 1'b1;
      merge_reset_n   <= 1'b1;
      station_reset_n <= 1'b1;
    end
  end

  // power sequence and tile clock
  dmsr_power_ctrl u_power_ctrl (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_mode          (scan_mode),
    .power_on           (power_on),
    .tile_reset_command (tile_reset_command),
    .tile_pwr_ok        (tile_pwr_ok),
    .tile_pwr_req       (tile_pwr_req),
    .rail_fall          (rail_fall),
    .clock_enable       (clock_enable),
    .tile_clamp_open    (tile_clamp_open),
    .tile_rst_n         (tile_rst_n),
    .state              (power_state),
    .rail_good          (rail_good),
    .rail_loss          (rail_loss),
    .stream_run         (stream_run),
    .stream_clear       (stream_clear)
  );

  dmsr_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_mode (scan_mode),
    .gated_clk (tile_clk)
  );

  // isolation
  dmsr_isolation u_isolation (
    .scan_mode   (scan_mode),
    .tile_pwr_ok (tile_pwr_ok),
    .rail_fall   (rail_fall),
    .clamp_open  (tile_clamp_open),
    .tile_out    (tile_out),
    .clamped     (clamped)
  );

  for (genvar tile = 0; tile < 8; tile++) begin : gen_unpack
    assign tile_credit[tile] = clamped[tile][0];
    assign block_valid[tile] = clamped[tile][1];
    assign block_data[tile]  = clamped[tile][121:2];
    assign block_last[tile]  = clamped[tile][122];
    assign block_first[tile] = clamped[tile][123];
    assign cfg_ready[tile]   = clamped[tile][124];
    assign scan_out[2*tile +: 2] = clamped[tile][130:129];
  end

  // the top's own chains are stitched in the flow
  assign scan_out[19:16] = 4'd0;

  // tile error copies beside each tile
  always_ff @(posedge clk) begin
    if (!station_reset_n) begin
      tile_error <= 32'd0;
    end else begin
      for (int tile = 0; tile < 8; tile++) begin
        tile_error[4*tile +: 4] <= clamped[tile][128:125];
      end
    end
  end

  // raw lanes
  dmsr_lane_forward u_lane_forward (
    .clk           (clk),
    .reset_n       (lane_reset_n),
    .port_reset_n  (reset_n),
    .run           (stream_run),
    .clear         (stream_clear),
    .s_raw_tvalid  (s_raw_tvalid),
    .s_raw_tready  (s_raw_tready),
    .s_raw_tdata   (s_raw_tdata),
    .s_raw_tlast   (s_raw_tlast),
    .s_raw_tuser   (s_raw_tuser),
    .tile_credit   (tile_credit),
    .lane_valid    (lane_valid),
    .lane_data     (lane_data),
    .lane_last     (lane_last),
    .lane_user     (lane_user),
    .commit_record (commit_record_q[1]),
    .commit_armed  (commit_armed),
    .beat_error    (beat_error)
  );

  // blocks
  dmsr_merge u_merge (
    .clk          (clk),
    .reset_n      (merge_reset_n),
    .clear        (stream_clear),
    .block_valid  (block_valid),
    .block_data   (block_data),
    .block_last   (block_last),
    .block_first  (block_first),
    .m_rgb_tvalid (m_rgb_tvalid),
    .m_rgb_tready (m_rgb_tready),
    .m_rgb_tdata  (m_rgb_tdata),
    .m_rgb_tid    (m_rgb_tid),
    .m_rgb_tlast  (m_rgb_tlast),
    .m_rgb_tuser  (m_rgb_tuser),
    .drop_add     (drop_add)
  );

  // registers
  dmsr_top_regs u_top_regs (
    .scan_mode          (scan_mode),
    .clk                (clk),
    .reset_n            (reset_n),
    .write_valid        (reg_write_valid),
    .write_address      (reg_write_address),
    .write_data         (reg_write_data),
    .drop_add           (drop_add),
    .rail_loss          (rail_loss),
    .write_dropped      (write_dropped_any),
    .loader_overflow    (loader_overflow),
    .beat_error         (beat_error),
    .tile_error_in      (tile_error),
    .power_state        (power_state),
    .rail_good          (rail_good),
    .commit_armed       (commit_armed),
    .power_on           (power_on),
    .tile_reset_command (tile_reset_command),
    .irq                (irq),
    .ring_clk           (ring_clk),
    .ring_reset_n       (ring_reset_n),
    .readback           (readback)
  );

  // station events towards the west and the registers
  always_ff @(posedge clk) begin
    if (!station_reset_n || stream_clear) begin
      commit_record_q[0] <= 8'd0;
      commit_record_q[1] <= 8'd0;
    end else begin
      commit_record_q[0] <= commit_record;
      commit_record_q[1] <= commit_record_q[0];
    end
  end

  // Dropped writes are collected in each margin (stations 0 to 3 north, 4 to
  // 7 south) and then once more near the registers, so that no hop crosses
  // more than half the die.
  always_ff @(posedge clk) begin
    if (!station_reset_n) begin
      write_dropped_north <= 1'b0;
      write_dropped_south <= 1'b0;
      write_dropped_any   <= 1'b0;
    end else begin
      write_dropped_north <= |write_dropped[3:0];
      write_dropped_south <= |write_dropped[7:4];
      write_dropped_any   <= write_dropped_north | write_dropped_south;
    end
  end

  // configuration ring: top station, then tiles 0 to 7
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_ready <= 1'b0;
    end else begin
      ring_ready <= &loader_active;
    end
  end

  // ready falls at once with the ring reset, which asserts asynchronously
  assign ring_in_ready = ring_ready & ring_reset_n;

  assign flit_valid[0] = ring_in_valid & ring_in_ready;
  assign flit_first[0] = ring_in_first;
  assign flit_data[0]  = ring_in_data;

  dmsr_ring_station u_ring_station (
    .scan_mode         (scan_mode),
    .ring_clk          (ring_clk),
    .ring_reset_n      (ring_reset_n),
    .flit_in_valid     (flit_valid[0]),
    .flit_in_first     (flit_first[0]),
    .flit_in_data      (flit_data[0]),
    .flit_out_valid    (flit_valid[1]),
    .flit_out_first    (flit_first[1]),
    .flit_out_data     (flit_data[1]),
    .readback          (readback),
    .overflow          (overflow[8]),
    .loader_active     (loader_active[8]),
    .clk               (clk),
    .reset_n           (station_reset_n),
    .reg_write_valid   (reg_write_valid),
    .reg_write_address (reg_write_address),
    .reg_write_data    (reg_write_data)
  );

  dmsr_tile_station #(
    .INDEX (4'd0)
  ) u_station_0 (
    .scan_mode      (scan_mode),
    .ring_clk       (ring_clk),
    .ring_reset_n   (ring_reset_n),
    .flit_in_valid  (flit_valid[1]),
    .flit_in_first  (flit_first[1]),
    .flit_in_data   (flit_data[1]),
    .flit_out_valid (flit_valid[2]),
    .flit_out_first (flit_first[2]),
    .flit_out_data  (flit_data[2]),
    .overflow       (overflow[0]),
    .loader_active  (loader_active[0]),
    .clk            (clk),
    .reset_n        (station_reset_n),
    .tile_on        (tile_rst_n[0]),
    .cfg_valid      (cfg_valid[0]),
    .cfg_addr       (cfg_addr[0]),
    .cfg_wdata      (cfg_wdata[0]),
    .cfg_ready      (cfg_ready[0]),
    .commit_record  (commit_record[0]),
    .write_dropped  (write_dropped[0])
  );

  dmsr_tile_station #(
    .INDEX (4'd1)
  ) u_station_1 (
    .scan_mode      (scan_mode),
    .ring_clk       (ring_clk),
    .ring_reset_n   (ring_reset_n),
    .flit_in_valid  (flit_valid[2]),
    .flit_in_first  (flit_first[2]),
    .flit_in_data   (flit_data[2]),
    .flit_out_valid (flit_valid[3]),
    .flit_out_first (flit_first[3]),
    .flit_out_data  (flit_data[3]),
    .overflow       (overflow[1]),
    .loader_active  (loader_active[1]),
    .clk            (clk),
    .reset_n        (station_reset_n),
    .tile_on        (tile_rst_n[1]),
    .cfg_valid      (cfg_valid[1]),
    .cfg_addr       (cfg_addr[1]),
    .cfg_wdata      (cfg_wdata[1]),
    .cfg_ready      (cfg_ready[1]),
    .commit_record  (commit_record[1]),
    .write_dropped  (write_dropped[1])
  );

  dmsr_tile_station #(
    .INDEX (4'd2)
  ) u_station_2 (
    .scan_mode      (scan_mode),
    .ring_clk       (ring_clk),
    .ring_reset_n   (ring_reset_n),
    .flit_in_valid  (flit_valid[3]),
    .flit_in_first  (flit_first[3]),
    .flit_in_data   (flit_data[3]),
    .flit_out_valid (flit_valid[4]),
    .flit_out_first (flit_first[4]),
    .flit_out_data  (flit_data[4]),
    .overflow       (overflow[2]),
    .loader_active  (loader_active[2]),
    .clk            (clk),
    .reset_n        (station_reset_n),
    .tile_on        (tile_rst_n[2]),
    .cfg_valid      (cfg_valid[2]),
    .cfg_addr       (cfg_addr[2]),
    .cfg_wdata      (cfg_wdata[2]),
    .cfg_ready      (cfg_ready[2]),
    .commit_record  (commit_record[2]),
    .write_dropped  (write_dropped[2])
  );

  dmsr_tile_station #(
    .INDEX (4'd3)
  ) u_station_3 (
    .scan_mode      (scan_mode),
    .ring_clk       (ring_clk),
    .ring_reset_n   (ring_reset_n),
    .flit_in_valid  (flit_valid[4]),
    .flit_in_first  (flit_first[4]),
    .flit_in_data   (flit_data[4]),
    .flit_out_valid (flit_valid[5]),
    .flit_out_first (flit_first[5]),
    .flit_out_data  (flit_data[5]),
    .overflow       (overflow[3]),
    .loader_active  (loader_active[3]),
    .clk            (clk),
    .reset_n        (station_reset_n),
    .tile_on        (tile_rst_n[3]),
    .cfg_valid      (cfg_valid[3]),
    .cfg_addr       (cfg_addr[3]),
    .cfg_wdata      (cfg_wdata[3]),
    .cfg_ready      (cfg_ready[3]),
    .commit_record  (commit_record[3]),
    .write_dropped  (write_dropped[3])
  );

  dmsr_tile_station #(
    .INDEX (4'd4)
  ) u_station_4 (
    .scan_mode      (scan_mode),
    .ring_clk       (ring_clk),
    .ring_reset_n   (ring_reset_n),
    .flit_in_valid  (flit_valid[5]),
    .flit_in_first  (flit_first[5]),
    .flit_in_data   (flit_data[5]),
    .flit_out_valid (flit_valid[6]),
    .flit_out_first (flit_first[6]),
    .flit_out_data  (flit_data[6]),
    .overflow       (overflow[4]),
    .loader_active  (loader_active[4]),
    .clk            (clk),
    .reset_n        (station_reset_n),
    .tile_on        (tile_rst_n[4]),
    .cfg_valid      (cfg_valid[4]),
    .cfg_addr       (cfg_addr[4]),
    .cfg_wdata      (cfg_wdata[4]),
    .cfg_ready      (cfg_ready[4]),
    .commit_record  (commit_record[4]),
    .write_dropped  (write_dropped[4])
  );

  dmsr_tile_station #(
    .INDEX (4'd5)
  ) u_station_5 (
    .scan_mode      (scan_mode),
    .ring_clk       (ring_clk),
    .ring_reset_n   (ring_reset_n),
    .flit_in_valid  (flit_valid[6]),
    .flit_in_first  (flit_first[6]),
    .flit_in_data   (flit_data[6]),
    .flit_out_valid (flit_valid[7]),
    .flit_out_first (flit_first[7]),
    .flit_out_data  (flit_data[7]),
    .overflow       (overflow[5]),
    .loader_active  (loader_active[5]),
    .clk            (clk),
    .reset_n        (station_reset_n),
    .tile_on        (tile_rst_n[5]),
    .cfg_valid      (cfg_valid[5]),
    .cfg_addr       (cfg_addr[5]),
    .cfg_wdata      (cfg_wdata[5]),
    .cfg_ready      (cfg_ready[5]),
    .commit_record  (commit_record[5]),
    .write_dropped  (write_dropped[5])
  );

  dmsr_tile_station #(
    .INDEX (4'd6)
  ) u_station_6 (
    .scan_mode      (scan_mode),
    .ring_clk       (ring_clk),
    .ring_reset_n   (ring_reset_n),
    .flit_in_valid  (flit_valid[7]),
    .flit_in_first  (flit_first[7]),
    .flit_in_data   (flit_data[7]),
    .flit_out_valid (flit_valid[8]),
    .flit_out_first (flit_first[8]),
    .flit_out_data  (flit_data[8]),
    .overflow       (overflow[6]),
    .loader_active  (loader_active[6]),
    .clk            (clk),
    .reset_n        (station_reset_n),
    .tile_on        (tile_rst_n[6]),
    .cfg_valid      (cfg_valid[6]),
    .cfg_addr       (cfg_addr[6]),
    .cfg_wdata      (cfg_wdata[6]),
    .cfg_ready      (cfg_ready[6]),
    .commit_record  (commit_record[6]),
    .write_dropped  (write_dropped[6])
  );

  dmsr_tile_station #(
    .INDEX (4'd7)
  ) u_station_7 (
    .scan_mode      (scan_mode),
    .ring_clk       (ring_clk),
    .ring_reset_n   (ring_reset_n),
    .flit_in_valid  (flit_valid[8]),
    .flit_in_first  (flit_first[8]),
    .flit_in_data   (flit_data[8]),
    .flit_out_valid (flit_valid[9]),
    .flit_out_first (flit_first[9]),
    .flit_out_data  (flit_data[9]),
    .overflow       (overflow[7]),
    .loader_active  (loader_active[7]),
    .clk            (clk),
    .reset_n        (station_reset_n),
    .tile_on        (tile_rst_n[7]),
    .cfg_valid      (cfg_valid[7]),
    .cfg_addr       (cfg_addr[7]),
    .cfg_wdata      (cfg_wdata[7]),
    .cfg_ready      (cfg_ready[7]),
    .commit_record  (commit_record[7]),
    .write_dropped  (write_dropped[7])
  );

  // valid falls at once with the ring reset, which asserts asynchronously
  assign ring_out_valid = flit_valid[9] & ring_reset_n;
  assign ring_out_first = flit_first[9];
  assign ring_out_data  = flit_data[9];

  dmsr_event_sync u_overflow_sync (
    .scan_mode   (scan_mode),
    .src_clk     (ring_clk),
    .src_reset_n (ring_reset_n),
    .src_event   (|overflow),
    .dst_clk     (clk),
    .dst_reset_n (reset_n),
    .dst_event   (loader_overflow)
  );

  // tiles

  dmsr_tile u_tile_0 (
    .clk          (tile_clk),
    .rst_n        (tile_rst_n[0]),
    .s_raw_tvalid (lane_valid[0]),
    .s_raw_tready (tile_out[0][0]),
    .s_raw_tdata  (lane_data[0]),
    .s_raw_tlast  (lane_last[0]),
    .s_raw_tuser  (lane_user[0]),
    .m_blk_valid  (tile_out[0][1]),
    .m_blk_data   (tile_out[0][121:2]),
    .m_blk_last   (tile_out[0][122]),
    .m_blk_first  (tile_out[0][123]),
    .cfg_valid    (cfg_valid[0]),
    .cfg_ready    (tile_out[0][124]),
    .cfg_addr     (cfg_addr[0]),
    .cfg_wdata    (cfg_wdata[0]),
    .cfg_err      (tile_out[0][128:125]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[1:0]),
    .scan_out     (tile_out[0][130:129])
  );

  dmsr_tile u_tile_1 (
    .clk          (tile_clk),
    .rst_n        (tile_rst_n[1]),
    .s_raw_tvalid (lane_valid[1]),
    .s_raw_tready (tile_out[1][0]),
    .s_raw_tdata  (lane_data[1]),
    .s_raw_tlast  (lane_last[1]),
    .s_raw_tuser  (lane_user[1]),
    .m_blk_valid  (tile_out[1][1]),
    .m_blk_data   (tile_out[1][121:2]),
    .m_blk_last   (tile_out[1][122]),
    .m_blk_first  (tile_out[1][123]),
    .cfg_valid    (cfg_valid[1]),
    .cfg_ready    (tile_out[1][124]),
    .cfg_addr     (cfg_addr[1]),
    .cfg_wdata    (cfg_wdata[1]),
    .cfg_err      (tile_out[1][128:125]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[3:2]),
    .scan_out     (tile_out[1][130:129])
  );

  dmsr_tile u_tile_2 (
    .clk          (tile_clk),
    .rst_n        (tile_rst_n[2]),
    .s_raw_tvalid (lane_valid[2]),
    .s_raw_tready (tile_out[2][0]),
    .s_raw_tdata  (lane_data[2]),
    .s_raw_tlast  (lane_last[2]),
    .s_raw_tuser  (lane_user[2]),
    .m_blk_valid  (tile_out[2][1]),
    .m_blk_data   (tile_out[2][121:2]),
    .m_blk_last   (tile_out[2][122]),
    .m_blk_first  (tile_out[2][123]),
    .cfg_valid    (cfg_valid[2]),
    .cfg_ready    (tile_out[2][124]),
    .cfg_addr     (cfg_addr[2]),
    .cfg_wdata    (cfg_wdata[2]),
    .cfg_err      (tile_out[2][128:125]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[5:4]),
    .scan_out     (tile_out[2][130:129])
  );

  dmsr_tile u_tile_3 (
    .clk          (tile_clk),
    .rst_n        (tile_rst_n[3]),
    .s_raw_tvalid (lane_valid[3]),
    .s_raw_tready (tile_out[3][0]),
    .s_raw_tdata  (lane_data[3]),
    .s_raw_tlast  (lane_last[3]),
    .s_raw_tuser  (lane_user[3]),
    .m_blk_valid  (tile_out[3][1]),
    .m_blk_data   (tile_out[3][121:2]),
    .m_blk_last   (tile_out[3][122]),
    .m_blk_first  (tile_out[3][123]),
    .cfg_valid    (cfg_valid[3]),
    .cfg_ready    (tile_out[3][124]),
    .cfg_addr     (cfg_addr[3]),
    .cfg_wdata    (cfg_wdata[3]),
    .cfg_err      (tile_out[3][128:125]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[7:6]),
    .scan_out     (tile_out[3][130:129])
  );

  dmsr_tile u_tile_4 (
    .clk          (tile_clk),
    .rst_n        (tile_rst_n[4]),
    .s_raw_tvalid (lane_valid[4]),
    .s_raw_tready (tile_out[4][0]),
    .s_raw_tdata  (lane_data[4]),
    .s_raw_tlast  (lane_last[4]),
    .s_raw_tuser  (lane_user[4]),
    .m_blk_valid  (tile_out[4][1]),
    .m_blk_data   (tile_out[4][121:2]),
    .m_blk_last   (tile_out[4][122]),
    .m_blk_first  (tile_out[4][123]),
    .cfg_valid    (cfg_valid[4]),
    .cfg_ready    (tile_out[4][124]),
    .cfg_addr     (cfg_addr[4]),
    .cfg_wdata    (cfg_wdata[4]),
    .cfg_err      (tile_out[4][128:125]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[9:8]),
    .scan_out     (tile_out[4][130:129])
  );

  dmsr_tile u_tile_5 (
    .clk          (tile_clk),
    .rst_n        (tile_rst_n[5]),
    .s_raw_tvalid (lane_valid[5]),
    .s_raw_tready (tile_out[5][0]),
    .s_raw_tdata  (lane_data[5]),
    .s_raw_tlast  (lane_last[5]),
    .s_raw_tuser  (lane_user[5]),
    .m_blk_valid  (tile_out[5][1]),
    .m_blk_data   (tile_out[5][121:2]),
    .m_blk_last   (tile_out[5][122]),
    .m_blk_first  (tile_out[5][123]),
    .cfg_valid    (cfg_valid[5]),
    .cfg_ready    (tile_out[5][124]),
    .cfg_addr     (cfg_addr[5]),
    .cfg_wdata    (cfg_wdata[5]),
    .cfg_err      (tile_out[5][128:125]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[11:10]),
    .scan_out     (tile_out[5][130:129])
  );

  dmsr_tile u_tile_6 (
    .clk          (tile_clk),
    .rst_n        (tile_rst_n[6]),
    .s_raw_tvalid (lane_valid[6]),
    .s_raw_tready (tile_out[6][0]),
    .s_raw_tdata  (lane_data[6]),
    .s_raw_tlast  (lane_last[6]),
    .s_raw_tuser  (lane_user[6]),
    .m_blk_valid  (tile_out[6][1]),
    .m_blk_data   (tile_out[6][121:2]),
    .m_blk_last   (tile_out[6][122]),
    .m_blk_first  (tile_out[6][123]),
    .cfg_valid    (cfg_valid[6]),
    .cfg_ready    (tile_out[6][124]),
    .cfg_addr     (cfg_addr[6]),
    .cfg_wdata    (cfg_wdata[6]),
    .cfg_err      (tile_out[6][128:125]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[13:12]),
    .scan_out     (tile_out[6][130:129])
  );

  dmsr_tile u_tile_7 (
    .clk          (tile_clk),
    .rst_n        (tile_rst_n[7]),
    .s_raw_tvalid (lane_valid[7]),
    .s_raw_tready (tile_out[7][0]),
    .s_raw_tdata  (lane_data[7]),
    .s_raw_tlast  (lane_last[7]),
    .s_raw_tuser  (lane_user[7]),
    .m_blk_valid  (tile_out[7][1]),
    .m_blk_data   (tile_out[7][121:2]),
    .m_blk_last   (tile_out[7][122]),
    .m_blk_first  (tile_out[7][123]),
    .cfg_valid    (cfg_valid[7]),
    .cfg_ready    (tile_out[7][124]),
    .cfg_addr     (cfg_addr[7]),
    .cfg_wdata    (cfg_wdata[7]),
    .cfg_err      (tile_out[7][128:125]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[15:14]),
    .scan_out     (tile_out[7][130:129])
  );

endmodule
