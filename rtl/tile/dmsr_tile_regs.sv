module dmsr_tile_regs #(
  parameter int MACROS = 3
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cfg_valid,
  input  logic [11:0]  cfg_addr,
  input  logic [63:0]  cfg_wdata,
  output logic [3:0]   flags,

  input  logic         commit,
  input  logic         error_credit,
  input  logic         error_frame,

  output logic         weight_write,
  output logic [2:0]   weight_macro,
  output logic [7:0]   weight_word,
  output logic [63:0]  write_data,

  output logic         commit_enable,
  output logic         period,
  output logic [1:0]   row_offset,
  output logic [1:0]   column_offset,
  output logic [11:0]  last_row,
  output logic [3:0]   shift1,
  output logic [3:0]   shift2,
  output logic [127:0] bias1,
  output logic [191:0] bias2
);

  localparam logic [10:0] HEIGHT_RESET = 11'd1080;

  logic         write_now;
  logic         weight_address;
  logic         weight_mapped;

  logic         write_q;
  logic [11:0]  address_q;
  logic         weight_mapped_q;
  logic         weight_refused_q;

  logic         register_mapped;
  logic         error_clear;

  logic         staging_period;
  logic [1:0]   staging_row_offset;
  logic [1:0]   staging_column_offset;
  logic [10:0]  staging_height;
  logic [3:0]   staging_shift1;
  logic [3:0]   staging_shift2;
  logic [127:0] staging_bias1;
  logic [191:0] staging_bias2;
  logic [10:0]  height;
  logic         enable;
  logic         staging_enable;
  logic         current_enable;

  // The active registers load at the end of the commit cycle, so a write in
  // that cycle is judged by the staged ENABLE that the commit is loading.
  assign current_enable = commit ? staging_enable : enable;

  // weight writes go to the macros from the pins cycle
  assign write_now = cfg_valid & rst_n;
  assign weight_address = cfg_addr[11];
  assign weight_mapped = weight_address & (32'(cfg_addr[10:8]) < MACROS);
  assign weight_write = write_now & weight_mapped & ~current_enable;
  assign weight_macro = cfg_addr[10:8];
  assign weight_word = cfg_addr[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      weight_refused_q <= 1'b0;
    end else begin
      write_q <= write_now;
      weight_refused_q <= write_now & weight_mapped & current_enable;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= cfg_addr;
    write_data <= cfg_wdata;
    weight_mapped_q <= weight_mapped;
  end

  // register decode
  always_comb begin
    register_mapped = 1'b0;
    if (address_q <= 12'h003) begin
      register_mapped = 1'b1;
    end
    if (address_q[11:3] == 9'h002) begin
      register_mapped = 1'b1;
    end
    if ((address_q[11:4] == 8'h02) & (address_q[3:0] <= 4'hb)) begin
      register_mapped = 1'b1;
    end
    if (address_q == 12'h0fe) begin
      register_mapped = 1'b1;
    end
  end

  assign error_clear = write_q & (address_q == 12'h0fe);

  // a write of the cycle before a commit beat must reach the credit logic in time
  assign commit_enable = (write_q & (address_q == 12'h000)) ? write_data[0] : staging_enable;

  // staging registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging_enable <= 1'b0;
      staging_period <= 1'b0;
      staging_row_offset <= '0;
      staging_column_offset <= '0;
      staging_height <= HEIGHT_RESET;
      staging_shift1 <= '0;
      staging_shift2 <= '0;
      staging_bias1 <= '0;
      staging_bias2 <= '0;
    end else if (write_q) begin
      if (address_q == 12'h000) begin
        staging_enable <= write_data[0];
      end
      if (address_q == 12'h001) begin
        staging_period <= write_data[0];
        staging_row_offset <= write_data[5:4];
        staging_column_offset <= write_data[9:8];
      end
      if (address_q == 12'h002) begin
        staging_height <= write_data[10:0];
      end
      if (address_q == 12'h003) begin
        staging_shift1 <= write_data[3:0];
        staging_shift2 <= write_data[11:8];
      end
      for (int channel = 0; channel < 8; channel++) begin
        if (address_q == 12'h010 + 12'(channel)) begin
          staging_bias1[16*channel +: 16] <= write_data[15:0];
        end
      end
      for (int channel = 0; channel < 12; channel++) begin
        if (address_q == 12'h020 + 12'(channel)) begin
          staging_bias2[16*channel +: 16] <= write_data[15:0];
        end
      end
    end
  end

  // active registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      period <= 1'b0;
      row_offset <= '0;
      column_offset <= '0;
      height <= HEIGHT_RESET;
      shift1 <= '0;
      shift2 <= '0;
      bias1 <= '0;
      bias2 <= '0;
    end else if (commit) begin
      enable <= staging_enable;
      period <= staging_period;
      row_offset <= staging_row_offset;
      column_offset <= staging_column_offset;
      height <= staging_height;
      shift1 <= staging_shift1;
      shift2 <= staging_shift2;
      bias1 <= staging_bias1;
      bias2 <= staging_bias2;
    end
  end

  assign last_row = {1'b0, height} + 12'd5;

  // error flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags <= '0;
    end else begin
      flags[0] <= (flags[0] & ~error_clear) | error_credit;
      flags[1] <= (flags[1] & ~error_clear) | error_frame;
      flags[2] <= (flags[2] & ~error_clear) | weight_refused_q;
      flags[3] <= (flags[3] & ~error_clear) | (write_q & ~register_mapped & ~weight_mapped_q);
    end
  end

endmodule
