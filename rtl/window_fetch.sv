// Window lines of the search engine. Ref band lines are read as 16-pixel
// groups into a staging buffer per lane while the line register of that lane
// shifts the previous line past the columns. The first line of a block comes
// from the prefetch buffer, which holds it for every center the predictor can
// give. Groups left or right of the field are filled with the edge pixel, so
// a plain shift by the window start then gives the clamped line.
module window_fetch #(
  parameter  int SAD_COLUMNS  = 33,
  localparam int LANES        = (SAD_COLUMNS == 66) ? 2 : 1,
  localparam int LANE_COLUMNS = SAD_COLUMNS / LANES,
  localparam int WIDTH        = LANE_COLUMNS + 15,
  localparam int GROUPS       = (WIDTH + 16) / 16,
  localparam int PASSES       = (SAD_COLUMNS == 17) ? 10 : (SAD_COLUMNS == 33) ? 5 : 3
) (
  input  logic                     clk,
  input  logic                     array_clk,
  input  logic                     line_clk,
  input  logic                     rst_n,
  input  logic                     clear,
  input  logic [8:0]               last_line,
  input  logic [4:0]               last_group,
  input  logic [6:0]               block_row,
  input  logic [4:0]               block_col,
  input  logic signed [5:0]        center_x,
  input  logic signed [2:0]        center_y,
  input  logic [4:0]               center_shift,
  input  logic [1:0]               center_slot,
  input  logic [6:0]               next_row,
  input  logic [4:0]               next_col,
  input  logic                     range_left,
  input  logic signed [2:0]        range_low_y,
  input  logic [1:0]               range_count,
  input  logic                     block_start,
  input  logic                     prefetch_enable,
  output logic                     prefetch_done,
  input  logic [3:0]               feed_pass,
  input  logic                     align,
  input  logic                     load,
  input  logic                     line_start,
  output logic                     line_ready,
  output logic                     capture,
  output logic                     ref_rd_en,
  output logic [8:0]               ref_rd_addr,
  input  logic [127:0]             ref_rd_data,
  output logic [SAD_COLUMNS*8-1:0] window
);

  // Pass layout
  function automatic logic [2:0] row_index(input logic [3:0] pass, input logic lane);
    if (SAD_COLUMNS == 17)
      return pass[3:1];
    else if (SAD_COLUMNS == 66)
      return {pass[1:0], lane};
    else
      return pass[2:0];
  endfunction

  function automatic logic signed [3:0] row_offset(input logic [2:0] row);
    case (row)
      3'd0:    return -4'sd2;
      3'd1:    return 4'sd2;
      3'd2:    return -4'sd1;
      3'd3:    return 4'sd1;
      default: return 4'sd0;
    endcase
  endfunction

  function automatic logic signed [5:0] offset_base(input logic upper);
    if (SAD_COLUMNS == 17 && upper)
      return 6'sd1;
    else
      return -6'sd16;
  endfunction

  function automatic logic lane_used(input logic [3:0] pass, input int lane);
    if (lane == 0)
      return 1'b1;
    else
      return pass != 4'(PASSES - 1);
  endfunction

  localparam int LINE_BITS = WIDTH * 8;

  localparam logic [1:0] EMPTY    = 2'd0;
  localparam logic [1:0] FILLING  = 2'd1;
  localparam logic [1:0] READY    = 2'd2;
  localparam logic [1:0] ALIGNING = 2'd3;

  localparam logic [1:0] EDGE_NONE  = 2'd0;
  localparam logic [1:0] EDGE_LEFT  = 2'd1;
  localparam logic [1:0] EDGE_RIGHT = 2'd2;

  // Line order of a block
  logic [3:0]  fetch_pass;
  logic [1:0]  fetch_line;
  logic        fetch_lane;
  logic        fetch_done;
  logic [1:0]  staging_state [LANES];

  logic [1:0]  prefetch_slot;
  logic        prefetch_lane;
  logic        prefetch_issued;

  logic        staging_wanted;
  logic        prefetch_wanted;
  logic        prefetch_last;
  logic        fetch_lane_more;

  assign staging_wanted = !fetch_done && staging_state[fetch_lane] == EMPTY;
  assign prefetch_wanted = prefetch_enable && !prefetch_issued;
  assign fetch_lane_more = LANES == 2 && !fetch_lane && lane_used(fetch_pass, 1);
  assign prefetch_last = prefetch_slot == range_count - 2'd1 && (LANES == 1 || prefetch_lane);

  // Job line and first group
  logic [8:0]        block_line;
  logic [8:0]        next_line;
  logic signed [4:0] staging_dy;
  logic signed [4:0] prefetch_dy;
  logic [8:0]        job_base;
  logic signed [4:0] job_dy;
  logic signed [10:0] job_line_raw;
  logic [3:0]        job_line_slot;
  logic signed [6:0] window_start;
  logic signed [6:0] staging_group;
  logic signed [6:0] prefetch_group;

  always_comb begin
    if ({block_row, fetch_line} > last_line)
      block_line = last_line;
    else
      block_line = {block_row, fetch_line};

    if ({next_row, 2'd0} > last_line)
      next_line = last_line;
    else
      next_line = {next_row, 2'd0};

    staging_dy = 5'(center_y) + 5'(row_offset(row_index(fetch_pass, fetch_lane)));
    prefetch_dy = 5'(range_low_y) + $signed({3'd0, prefetch_slot}) + (prefetch_lane ? 5'sd2 : -5'sd2);

    job_base = staging_wanted ? block_line : next_line;
    job_dy = staging_wanted ? staging_dy : prefetch_dy;
    job_line_raw = $signed({2'd0, job_base}) + 11'(job_dy);

    if (job_line_raw < 0)
      job_line_slot = '0;
    else if (job_line_raw > $signed({2'd0, last_line}))
      job_line_slot = last_line[3:0];
    else
      job_line_slot = job_line_raw[3:0];

    window_start = 7'(center_x) + 7'(offset_base(fetch_pass[0]));
    staging_group = $signed({2'd0, block_col}) + (window_start >>> 4);
    // The center span lies on one side of zero, so four groups from here
    // cover the first line for every center in it
    prefetch_group = $signed({2'd0, next_col}) - 7'sd1 - (range_left ? 7'sd1 : 7'sd0);
  end

  // Read job: GROUPS consecutive group reads of one line
  logic              job_active;
  logic [1:0]        job_read;
  logic [3:0]        job_slot;
  logic signed [6:0] job_group;
  logic              job_prefetch;
  logic              job_lane;
  logic [1:0]        job_prefetch_slot;
  logic              job_final;
  logic              job_take;
  logic              job_last_read;

  assign job_last_read = job_active && job_read == 2'(GROUPS - 1);
  assign job_take = (!job_active || job_last_read) && (staging_wanted || prefetch_wanted);

  logic [4:0] read_group;
  logic [1:0] read_edge;

  always_comb begin
    if (job_group < 0) begin
      read_group = '0;
      read_edge = EDGE_LEFT;
    end else if (job_group > $signed({2'd0, last_group})) begin
      read_group = last_group;
      read_edge = EDGE_RIGHT;
    end else begin
      read_group = 5'(job_group);
      read_edge = EDGE_NONE;
    end
  end

  // Read data tags, in step with the band's two-cycle read
  logic       tag_valid     [3];
  logic       tag_prefetch  [3];
  logic       tag_lane      [3];
  logic [1:0] tag_slot      [3];
  logic [1:0] tag_read      [3];
  logic [1:0] tag_edge      [3];
  logic       tag_final     [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_active <= 1'b0;
      job_read <= '0;
      job_slot <= '0;
      job_group <= '0;
      job_prefetch <= 1'b0;
      job_lane <= 1'b0;
      job_prefetch_slot <= '0;
      job_final <= 1'b0;
      ref_rd_en <= 1'b0;
      ref_rd_addr <= '0;
      for (int stage = 0; stage < 3; stage++)
        tag_valid[stage] <= 1'b0;
    end else if (clear) begin
      job_active <= 1'b0;
      ref_rd_en <= 1'b0;
      for (int stage = 0; stage < 3; stage++)
        tag_valid[stage] <= 1'b0;
    end else begin
      ref_rd_en <= job_active;
      tag_valid[0] <= job_active;
      tag_valid[1] <= tag_valid[0];
      tag_valid[2] <= tag_valid[1];

      if (job_active) begin
        ref_rd_addr <= {job_slot, read_group};
        job_read <= job_read + 2'd1;
        job_group <= job_group + 7'sd1;
        if (job_last_read)
          job_active <= 1'b0;
      end

      if (job_take) begin
        job_active <= 1'b1;
        job_read <= '0;
        job_slot <= job_line_slot;
        job_group <= staging_wanted ? staging_group : prefetch_group;
        job_prefetch <= !staging_wanted;
        job_lane <= staging_wanted ? fetch_lane : prefetch_lane;
        job_prefetch_slot <= prefetch_slot;
        job_final <= !staging_wanted && prefetch_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_prefetch[0] <= job_prefetch;
    tag_lane[0] <= job_lane;
    tag_slot[0] <= job_prefetch_slot;
    tag_read[0] <= job_read;
    tag_edge[0] <= read_edge;
    tag_final[0] <= job_final;
    for (int stage = 1; stage < 3; stage++) begin
      tag_prefetch[stage] <= tag_prefetch[stage-1];
      tag_lane[stage] <= tag_lane[stage-1];
      tag_slot[stage] <= tag_slot[stage-1];
      tag_read[stage] <= tag_read[stage-1];
      tag_edge[stage] <= tag_edge[stage-1];
      tag_final[stage] <= tag_final[stage-1];
    end
  end

  // Staging shift of each lane, taken with its job
  logic [3:0] staging_shift [LANES];
  logic       aligning;

  always_ff @(posedge clk) begin
    if (job_take && staging_wanted)
      staging_shift[fetch_lane] <= window_start[3:0];
  end

  always_comb begin
    aligning = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (staging_state[lane] == ALIGNING)
        aligning = 1'b1;
    end
  end

  assign capture = tag_valid[2] || aligning;

  // Line order and buffer states
  logic capture_last;

  assign capture_last = tag_valid[2] && tag_read[2] == 2'(GROUPS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_pass <= '0;
      fetch_line <= '0;
      fetch_lane <= 1'b0;
      fetch_done <= 1'b1;
      prefetch_slot <= '0;
      prefetch_lane <= 1'b0;
      prefetch_issued <= 1'b0;
      prefetch_done <= 1'b0;
      for (int lane = 0; lane < LANES; lane++)
        staging_state[lane] <= EMPTY;
    end else if (clear) begin
      fetch_done <= 1'b1;
      prefetch_slot <= '0;
      prefetch_lane <= 1'b0;
      prefetch_issued <= 1'b0;
      prefetch_done <= 1'b0;
      for (int lane = 0; lane < LANES; lane++)
        staging_state[lane] <= EMPTY;
    end else begin
      if (job_take && staging_wanted) begin
        staging_state[fetch_lane] <= FILLING;
        fetch_lane <= fetch_lane_more;
        if (!fetch_lane_more) begin
          fetch_line <= fetch_line + 2'd1;
          if (fetch_line == 2'd3) begin
            fetch_pass <= fetch_pass + 4'd1;
            if (fetch_pass == 4'(PASSES - 1))
              fetch_done <= 1'b1;
          end
        end
      end

      if (job_take && !staging_wanted) begin
        if (prefetch_last) begin
          prefetch_issued <= 1'b1;
        end else if (LANES == 2 && !prefetch_lane) begin
          prefetch_lane <= 1'b1;
        end else begin
          prefetch_lane <= 1'b0;
          prefetch_slot <= prefetch_slot + 2'd1;
        end
      end

      for (int lane = 0; lane < LANES; lane++) begin
        if (staging_state[lane] == ALIGNING)
          staging_state[lane] <= READY;
      end

      if (capture_last && !tag_prefetch[2])
        staging_state[tag_lane[2]] <= ALIGNING;

      if (capture_last && tag_final[2])
        prefetch_done <= 1'b1;

      if (load) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (lane_used(feed_pass, lane))
            staging_state[lane] <= EMPTY;
        end
      end

      if (block_start) begin
        fetch_pass <= '0;
        fetch_line <= 2'd1;
        fetch_lane <= 1'b0;
        fetch_done <= 1'b0;
        prefetch_slot <= '0;
        prefetch_lane <= 1'b0;
        prefetch_issued <= 1'b0;
        prefetch_done <= 1'b0;
      end
    end
  end

  always_comb begin
    line_ready = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_used(feed_pass, lane) && staging_state[lane] != READY)
        line_ready = 1'b0;
    end
  end

  // Group capture with edge fill
  logic [127:0] group_pixels;

  always_comb begin
    case (tag_edge[2])
      EDGE_LEFT:  group_pixels = {16{ref_rd_data[7:0]}};
      EDGE_RIGHT: group_pixels = {16{ref_rd_data[127:120]}};
      default:    group_pixels = ref_rd_data;
    endcase
  end

  logic [GROUPS*128-1:0] staging  [LANES];
  logic [GROUPS*128-1:0] prefetch [3][LANES];
  logic [LINE_BITS-1:0]  line     [LANES];

  // A complete staging line is shifted into place in the cycle after its last
  // group lands, so the line load is a plain copy. Shifting at load time put
  // the fanout trees of the shift selects on the line register path.
  //
  // The group is decoded rather than used as a part-select index, as in the
  // block fetch, so that the netlist from Yosys simulates the write.
  always_ff @(posedge array_clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      if (tag_valid[2] && tag_read[2] == 2'(group)) begin
        if (tag_prefetch[2])
          prefetch[tag_slot[2]][tag_lane[2]][group*128 +: 128] <= group_pixels;
        else
          staging[tag_lane[2]][group*128 +: 128] <= group_pixels;
      end
    end

    for (int lane = 0; lane < LANES; lane++) begin
      if (staging_state[lane] == ALIGNING)
        staging[lane] <= staging[lane] >> {staging_shift[lane], 3'd0};
    end
  end

  // Line registers. The first line of a block is aligned from the prefetch
  // buffer on a cycle of its own, so its slot select and shift come straight
  // from the center registers, and later lines are copied from staging.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [GROUPS*128-1:0] first_source;
    logic [LINE_BITS-1:0]  first_aligned;

    assign first_source = prefetch[center_slot][lane];
    assign first_aligned = LINE_BITS'(first_source >> {center_shift, 3'd0});

    always_ff @(posedge line_clk) begin
      if (align)
        line[lane] <= first_aligned;
      else if (line_start)
        line[lane] <= staging[lane][LINE_BITS-1:0];
      else
        line[lane] <= {line[lane][LINE_BITS-1 -: 8], line[lane][LINE_BITS-1:8]};
    end

    assign window[lane*LANE_COLUMNS*8 +: LANE_COLUMNS*8] = line[lane][LANE_COLUMNS*8-1:0];
  end

endmodule
