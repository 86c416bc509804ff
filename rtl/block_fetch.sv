// Current block buffers: cur band fetch, block in search, hand-off copy
module block_fetch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         fetch_enable,
  input  logic [6:0]   next_row,
  input  logic [4:0]   next_col,
  input  logic [8:0]   last_line,
  output logic         cur_rd_en,
  output logic [8:0]   cur_rd_addr,
  input  logic [63:0]  cur_rd_data,
  output logic         next_ready,
  input  logic         launch,
  input  logic         handoff,
  input  logic         feed,
  input  logic [5:0]   feed_index,
  output logic [7:0]   cur_pixel,
  output logic [511:0] blk_pixels
);

  logic         fetching;
  logic [3:0]   read_count;
  logic [1:0]   capture_valid;
  logic [2:0]   capture_index [2];
  logic [511:0] next_block;
  logic [511:0] block;

  // Cur band reads, two 8-pixel groups per block line
  logic [2:0] line_slot;

  always_comb begin
    if ({next_row, read_count[2:1]} > last_line)
      line_slot = last_line[2:0];
    else
      line_slot = {next_row[0], read_count[2:1]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetching <= 1'b0;
      read_count <= '0;
      cur_rd_en <= 1'b0;
      cur_rd_addr <= '0;
      capture_valid <= '0;
      next_ready <= 1'b0;
    end else if (clear) begin
      fetching <= 1'b0;
      read_count <= '0;
      cur_rd_en <= 1'b0;
      capture_valid <= '0;
      next_ready <= 1'b0;
    end else begin
      cur_rd_en <= 1'b0;
      if (!fetching && !next_ready && !launch && fetch_enable) begin
        fetching <= 1'b1;
        read_count <= '0;
      end

      if (fetching && !read_count[3]) begin
        cur_rd_en <= 1'b1;
        cur_rd_addr <= {line_slot, next_col, read_count[0]};
        read_count <= read_count + 4'd1;
      end

      capture_valid <= {capture_valid[0], cur_rd_en};

      if (capture_valid[1] && capture_index[1] == 3'd7) begin
        fetching <= 1'b0;
        next_ready <= 1'b1;
      end

      if (launch)
        next_ready <= 1'b0;
    end
  end

  // Read data arrives two cycles after the enable
  always_ff @(posedge clk) begin
    capture_index[0] <= 3'(read_count - 4'd1);
    capture_index[1] <= capture_index[0];
  end

  // Decode the group rather than index the part-select. Yosys writes a
  // variable part-select as a select of the read data from a negative offset,
  // which Verilator reads as zero, so the netlist simulation loses the group.
  always_ff @(posedge clk) begin
    for (int group = 0; group < 8; group++) begin
      if (capture_valid[1] && capture_index[1] == 3'(group))
        next_block[group*64 +: 64] <= cur_rd_data;
    end
  end

  // Block in search and hand-off copy
  always_ff @(posedge clk) begin
    if (launch)
      block <= next_block;
    if (handoff)
      blk_pixels <= block;
    if (feed)
      cur_pixel <= block[feed_index*8 +: 8];
  end

endmodule
