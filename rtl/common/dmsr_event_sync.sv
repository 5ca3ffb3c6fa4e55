module dmsr_event_sync (
  input  logic scan_mode,
  input  logic src_clk,
  input  logic src_reset_n,
  input  logic src_event,
  input  logic dst_clk,
  input  logic dst_reset_n,
  output logic dst_event
);

  logic dst_reset_src_n;
  logic src_run;
  logic pending;
  logic request;
  logic request_sync;
  logic acknowledge;
  logic acknowledge_sync;

  // The source side is also held in reset while the destination is, so that
  // an event raised then is dropped and not merged into a request after it.
  dmsr_reset_sync u_dst_reset_sync (
    .clk       (src_clk),
    .rst_n     (dst_reset_n),
    .scan_mode (scan_mode),
    .reset_n   (dst_reset_src_n)
  );

  assign src_run = src_reset_n & dst_reset_src_n;

  // source side: one request at a time, later events merge into it
  always_ff @(posedge src_clk) begin
    if (!src_run) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else begin
      if (request || acknowledge_sync) begin
        pending <= pending | src_event;
      end else begin
        pending <= 1'b0;
      end
      if (acknowledge_sync) begin
        request <= 1'b0;
      end else if (pending || src_event) begin
        request <= 1'b1;
      end
    end
  end

  dmsr_sync u_request_sync (
    .clk      (dst_clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // the acknowledge leaves reset high so that a request still raised across a
  // destination reset gives no event after it
  always_ff @(posedge dst_clk) begin
    if (!dst_reset_n) begin
      acknowledge <= 1'b1;
      dst_event   <= 1'b0;
    end else begin
      acknowledge <= request_sync;
      dst_event   <= request_sync & ~acknowledge;
    end
  end

  dmsr_sync u_acknowledge_sync (
    .clk      (src_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

endmodule
