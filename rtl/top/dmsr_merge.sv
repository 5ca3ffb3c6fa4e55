module dmsr_merge (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         clear,

  input  logic [7:0]   block_valid,
  input  logic [119:0] block_data [8],
  input  logic [7:0]   block_last,
  input  logic [7:0]   block_first,

  output logic         m_rgb_tvalid,
  input  logic         m_rgb_tready,
  output logic [127:0] m_rgb_tdata,
  output logic [2:0]   m_rgb_tid,
  output logic         m_rgb_tlast,
  output logic         m_rgb_tuser,

  output logic [3:0]   drop_add
);

  // block word: valid, tid, last, first, data
  localparam int VALID = 125;

  logic [125:0] tile_block [8];
  logic [125:0] chain [8];
  logic [125:0] chosen;
  logic         final_valid;
  logic [124:0] final_word;
  logic         out_valid;
  logic [124:0] out_word;
  logic         clear_q;
  logic [7:0]   chain_drop;
  logic [1:0]   final_drop;
  logic         out_drop;
  logic [3:0]   drop_sum;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_q <= 1'b1;
    end else begin
      clear_q <= clear;
    end
  end

  // Input stage beside each tile's east pins: the clamped block is registered
  // before any selection, so that the clamp enable and the merge select do not
  // share a cycle. The tile gives zero data with valid low, so the word needs
  // neither enable nor reset.
  for (genvar tile = 0; tile < 8; tile++) begin : gen_tile_block
    logic         valid;
    logic [121:0] word;

    always_ff @(posedge clk) begin
      if (!reset_n || clear_q) begin
        valid <= 1'b0;
      end else begin
        valid <= block_valid[tile];
      end
    end

    always_ff @(posedge clk) begin
      word <= {block_last[tile], block_first[tile], block_data[tile]};
    end

    assign tile_block[tile] = {valid, 3'(tile), word};
  end

  // Chain stages for columns 0 to 2 of each row. A stage keeps its own tile's
  // block over the upstream one, since that tile stands nearer the output.
  for (genvar tile = 0; tile < 8; tile++) begin : gen_chain
    if (tile % 4 == 3) begin : gen_none
      assign chain[tile]      = '0;
      assign chain_drop[tile] = 1'b0;
    end else begin : gen_stage
      logic [125:0] upstream;
      logic [125:0] next;
      logic         valid;
      logic [124:0] word;
      logic         drop;

      if (tile % 4 == 0) begin : gen_first
        assign upstream = '0;
      end else begin : gen_follow
        assign upstream = chain[tile-1];
      end

      assign next = tile_block[tile][VALID] ? tile_block[tile] : upstream;

      always_ff @(posedge clk) begin
        if (!reset_n || clear_q) begin
          valid <= 1'b0;
          drop  <= 1'b0;
        end else begin
          valid <= next[VALID];
          drop  <= tile_block[tile][VALID] & upstream[VALID];
        end
      end

      always_ff @(posedge clk) begin
        word <= next[124:0];
      end

      assign chain[tile]      = {valid, word};
      assign chain_drop[tile] = drop;
    end
  end

  // final stage: tiles 3 and 7, then the north and south chains
  always_comb begin
    if (tile_block[3][VALID]) begin
      chosen = tile_block[3];
    end else if (tile_block[7][VALID]) begin
      chosen = tile_block[7];
    end else if (chain[2][VALID]) begin
      chosen = chain[2];
    end else begin
      chosen = chain[6];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || clear_q) begin
      final_valid <= 1'b0;
      final_drop  <= 2'd0;
    end else begin
      final_valid <= chosen[VALID];
      final_drop  <= 2'(tile_block[3][VALID]) + 2'(tile_block[7][VALID]) + 2'(chain[2][VALID])
                   + 2'(chain[6][VALID]) - 2'(chosen[VALID]);
    end
  end

  always_ff @(posedge clk) begin
    final_word <= chosen[124:0];
  end

  // Output register, held until taken. A stream clear keeps a presented block,
  // which only the core reset may withdraw, and takes no new one.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_word  <= '0;
      out_drop  <= 1'b0;
    end else begin
      out_drop <= final_valid & ~clear_q & out_valid & ~m_rgb_tready;
      if (!out_valid || m_rgb_tready) begin
        out_valid <= final_valid & ~clear_q;
        out_word  <= final_word;
      end
    end
  end

  // valid falls at once with the reset copy, which asserts asynchronously
  assign m_rgb_tvalid = out_valid & reset_n;
  assign m_rgb_tid    = out_word[124:122];
  assign m_rgb_tlast  = out_word[121];
  assign m_rgb_tuser  = out_word[120];
  assign m_rgb_tdata  = {8'd0, out_word[119:0]};

  // drops of one cycle, summed for the counter
  always_comb begin
    drop_sum = 4'(final_drop) + 4'(out_drop);
    for (int tile = 0; tile < 8; tile++) begin
      drop_sum = drop_sum + 4'(chain_drop[tile]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drop_add <= 4'd0;
    end else begin
      drop_add <= drop_sum;
    end
  end

endmodule
