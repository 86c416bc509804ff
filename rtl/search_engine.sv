// Motion search of field n against field n-2, one 16 x 4 block at a time.
// Each pass feeds the block pixels in raster order to every SAD column while
// the window line of the pass shifts past them, and the argmin folds the pass
// into the running minimum. The best offset sets the next block's center,
// whose first window line is already in the prefetch buffer, so the loop from
// one block to the next stays out of the SRAM.
module search_engine #(
  parameter int SAD_COLUMNS = 33
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         field_start,
  input  logic         field_abort,
  input  logic [8:0]   field_lines,
  input  logic [4:0]   field_columns,
  input  logic [8:0]   ref_lines_done,
  input  logic [8:0]   cur_lines_done,
  output logic         ref_rd_en,
  output logic [8:0]   ref_rd_addr,
  input  logic [127:0] ref_rd_data,
  output logic         cur_rd_en,
  output logic [8:0]   cur_rd_addr,
  input  logic [63:0]  cur_rd_data,
  output logic [8:0]   ref_release,
  output logic [8:0]   cur_release,
  output logic         colo_req,
  output logic [10:0]  colo_block,
  input  logic         colo_ack,
  input  logic [6:0]   colo_vx,
  input  logic [3:0]   colo_vy,
  output logic         blk_valid,
  input  logic         blk_ready,
  output logic [6:0]   blk_row,
  output logic [4:0]   blk_col,
  output logic         blk_last,
  output logic [6:0]   blk_vx,
  output logic [3:0]   blk_vy,
  output logic [13:0]  blk_sad,
  output logic [511:0] blk_pixels,
  output logic         busy
);

  localparam int PASSES = (SAD_COLUMNS == 17) ? 10 : (SAD_COLUMNS == 33) ? 5 : 3;

  // Only 17, 33 and 66 tile the 33 offsets of a search row
  if (SAD_COLUMNS != 17 && SAD_COLUMNS != 33 && SAD_COLUMNS != 66) begin : g_bad_columns
    sad_columns_must_be_17_33_or_66 u_sad_columns_must_be_17_33_or_66 ();
  end

  function automatic logic [2:0] row_index(input logic [3:0] pass);
    if (SAD_COLUMNS == 17)
      return pass[3:1];
    else if (SAD_COLUMNS == 66)
      return {pass[1:0], 1'b0};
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

  // The unused column of an upper 17-column pass keeps its result, so that
  // the center's SAD stays in pass_result[16] at the end of the block.
  function automatic logic [SAD_COLUMNS-1:0] pass_columns(input logic [3:0] pass);
    logic [SAD_COLUMNS-1:0] columns;
    columns = '1;
    if (SAD_COLUMNS == 17 && pass[0])
      columns[SAD_COLUMNS-1] = 1'b0;
    if (SAD_COLUMNS == 66 && pass == 4'(PASSES - 1))
      columns = SAD_COLUMNS'({(SAD_COLUMNS / 2){1'b1}});
    return columns;
  endfunction

  logic clear;

  assign clear = field_start || field_abort;

  // Field geometry
  logic [8:0] line_count;
  logic [8:0] last_line;
  logic [4:0] last_group;
  logic [6:0] last_row;
  logic       active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_count <= 9'd270;
      last_line <= 9'd269;
      last_group <= 5'd29;
      last_row <= 7'd67;
    end else if (field_start) begin
      line_count <= field_lines;
      last_line <= field_lines - 9'd1;
      last_group <= field_columns - 5'd1;
      last_row <= 7'((field_lines - 9'd1) >> 2);
    end
  end

  // Block positions
  logic [6:0]  block_row;
  logic [4:0]  block_col;
  logic        have_block;
  logic [6:0]  next_row;
  logic [4:0]  next_col;
  logic [10:0] next_index;
  logic        next_exists;
  logic        next_ready;
  logic        prefetch_done;
  logic        vector_ready;
  logic        launch;

  // Band line checks for the row of the next block
  logic [8:0] ref_needed;
  logic [8:0] cur_needed;
  logic       cur_present;
  logic       row_present;

  always_comb begin
    if ({next_row, 2'd0} + 9'd8 > line_count)
      ref_needed = line_count;
    else
      ref_needed = {next_row, 2'd0} + 9'd8;

    if ({next_row, 2'd0} + 9'd4 > line_count)
      cur_needed = line_count;
    else
      cur_needed = {next_row, 2'd0} + 9'd4;
  end

  assign cur_present = cur_lines_done >= cur_needed;
  assign row_present = cur_present && ref_lines_done >= ref_needed;

  // Launch: hand off the block just searched and start the next one
  logic handoff_clear;
  logic next_clear;
  logic new_row;
  logic last_of_row;
  logic last_of_field;

  assign handoff_clear = !have_block || (vector_ready && !blk_valid);
  assign next_clear = !next_exists || (next_ready && prefetch_done && row_present);
  assign launch = active && (have_block || next_exists) && handoff_clear && next_clear;
  assign new_row = next_col == 5'd0;
  assign last_of_row = next_col == last_group;
  assign last_of_field = last_of_row && next_row == last_row;

  logic colo_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      block_row <= '0;
      block_col <= '0;
      have_block <= 1'b0;
      next_row <= '0;
      next_col <= '0;
      next_index <= '0;
      next_exists <= 1'b0;
      ref_release <= '0;
      cur_release <= '0;
      colo_req <= 1'b0;
      colo_block <= '0;
      colo_valid <= 1'b1;
    end else if (clear) begin
      active <= field_start && !field_abort;
      have_block <= 1'b0;
      next_row <= '0;
      next_col <= '0;
      next_index <= '0;
      next_exists <= 1'b1;
      ref_release <= '0;
      cur_release <= '0;
      colo_req <= 1'b0;
      colo_valid <= 1'b1;
    end else begin
      colo_req <= 1'b0;
      if (colo_ack)
        colo_valid <= 1'b1;

      if (launch) begin
        have_block <= next_exists;
        if (next_exists) begin
          block_row <= next_row;
          block_col <= next_col;
          next_index <= next_index + 11'd1;
          next_exists <= !last_of_field;
          if (last_of_row) begin
            next_row <= next_row + 7'd1;
            next_col <= '0;
          end else begin
            next_col <= next_col + 5'd1;
          end

          // The co-located vector is needed only inside a row
          if (!last_of_row && !last_of_field) begin
            colo_req <= 1'b1;
            colo_block <= next_index + 11'd1;
            colo_valid <= 1'b0;
          end

          if (new_row) begin
            ref_release <= (next_row == 7'd0) ? 9'd0 : {next_row - 7'd1, 2'd0};
            cur_release <= {next_row, 2'd0};
          end
        end
      end

      if (launch && !next_exists)
        active <= 1'b0;
    end
  end

  // Hand-off to the residual unit
  logic signed [6:0] vector_x;
  logic signed [3:0] vector_y;
  logic [13:0]       best_sad;
  logic [5:0]        best_column;
  logic [2:0]        best_row;
  logic              handoff;

  assign handoff = launch && have_block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blk_valid <= 1'b0;
      blk_last <= 1'b0;
      busy <= 1'b0;
    end else if (field_abort) begin
      blk_valid <= 1'b0;
      busy <= 1'b0;
    end else begin
      if (blk_valid && blk_ready) begin
        blk_valid <= 1'b0;
        if (blk_last)
          busy <= 1'b0;
      end
      if (handoff) begin
        blk_valid <= 1'b1;
        blk_last <= !next_exists;
      end
      if (field_start)
        busy <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (handoff) begin
      blk_row <= block_row;
      blk_col <= block_col;
      blk_vx <= vector_x;
      blk_vy <= vector_y;
      blk_sad <= best_sad;
    end
  end

  // Pixel feed: pass, block line and pixel of the next slot. The first line
  // of a block is aligned into the line register in the cycle after launch,
  // while the columns are idle, and the feed starts one cycle later.
  logic       align;
  logic       feeding;
  logic [3:0] feed_pass;
  logic [1:0] feed_line;
  logic [3:0] feed_pixel;
  logic       feed_first;
  logic       feed_go;
  logic       line_ready;
  logic       load;
  logic       last_pass_seen;

  assign feed_first = feed_pass == 4'd0 && feed_line == 2'd0;
  assign feed_go = feeding && (feed_pixel != 4'd0 || feed_first || line_ready);
  assign load = feed_go && feed_pixel == 4'd0 && !feed_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align <= 1'b0;
      feeding <= 1'b0;
      feed_pass <= '0;
      feed_line <= '0;
      feed_pixel <= '0;
      last_pass_seen <= 1'b0;
    end else if (clear) begin
      align <= 1'b0;
      feeding <= 1'b0;
      last_pass_seen <= 1'b0;
    end else begin
      align <= 1'b0;
      if (align)
        feeding <= 1'b1;

      if (feed_go) begin
        feed_pixel <= feed_pixel + 4'd1;
        if (feed_pixel == 4'd15) begin
          feed_line <= feed_line + 2'd1;
          if (feed_line == 2'd3) begin
            feed_pass <= feed_pass + 4'd1;
            if (feed_pass == 4'(PASSES - 1))
              feeding <= 1'b0;
          end
        end
        if (feed_pass == 4'(PASSES - 1))
          last_pass_seen <= 1'b1;
      end

      if (launch) begin
        last_pass_seen <= 1'b0;
        if (next_exists) begin
          align <= 1'b1;
          feed_pass <= '0;
          feed_line <= '0;
          feed_pixel <= '0;
        end
      end
    end
  end

  // Column pipeline: difference stage, then accumulation
  logic       difference_valid;
  logic       difference_first;
  logic       difference_last;
  logic [3:0] difference_pass;
  logic       accumulate;
  logic       accumulate_first;
  logic       accumulate_last;
  logic [3:0] accumulate_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
      difference_first <= 1'b0;
      difference_last <= 1'b0;
      difference_pass <= '0;
      accumulate <= 1'b0;
      accumulate_first <= 1'b0;
      accumulate_last <= 1'b0;
      accumulate_pass <= '0;
    end else if (clear) begin
      difference_valid <= 1'b0;
      accumulate <= 1'b0;
    end else begin
      difference_valid <= feed_go;
      difference_first <= feed_line == 2'd0 && feed_pixel == 4'd0;
      difference_last <= feed_line == 2'd3 && feed_pixel == 4'd15;
      difference_pass <= feed_pass;
      accumulate <= difference_valid;
      accumulate_first <= difference_first;
      accumulate_last <= difference_last;
      accumulate_pass <= difference_pass;
    end
  end

  // Pass end: argmin over two cycles, then the vector
  logic       pass_end;
  logic       evaluate;
  logic [3:0] evaluate_pass;
  logic       block_end_argmin;
  logic       block_end_merge;
  logic       block_end_vector;

  assign pass_end = accumulate && accumulate_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evaluate <= 1'b0;
      evaluate_pass <= '0;
      block_end_argmin <= 1'b0;
      block_end_merge <= 1'b0;
      block_end_vector <= 1'b0;
      vector_ready <= 1'b0;
    end else if (clear) begin
      evaluate <= 1'b0;
      block_end_argmin <= 1'b0;
      block_end_merge <= 1'b0;
      block_end_vector <= 1'b0;
      vector_ready <= 1'b0;
    end else begin
      evaluate <= pass_end;
      evaluate_pass <= accumulate_pass;
      block_end_argmin <= pass_end && accumulate_pass == 4'(PASSES - 1);
      block_end_merge <= block_end_argmin;
      block_end_vector <= block_end_merge;
      if (block_end_vector)
        vector_ready <= 1'b1;
      if (launch)
        vector_ready <= 1'b0;
    end
  end

  // Vector from the best offset and the center of the block. Keep this stage
  // to one small adder, because revision B puts its tie-break in front of it
  // and needs 3 ns of setup slack here.
  logic signed [5:0] center_x;
  logic signed [2:0] center_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vector_x <= '0;
      vector_y <= '0;
    end else if (block_end_vector) begin
      vector_x <= 7'(center_x) + $signed({1'b0, best_column}) - 7'sd16;
      vector_y <= 4'(center_y) + row_offset(best_row);
    end
  end

  // Predictor
  logic              range_left;
  logic signed [2:0] range_low_y;
  logic [1:0]        range_count;
  logic [4:0]        center_shift;
  logic [1:0]        center_slot;

  predictor u_predictor (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .colo_load    (colo_ack && !colo_valid),
    .colo_vx      (colo_vx),
    .colo_vy      (colo_vy),
    .launch       (launch && next_exists),
    .vector_x     (vector_x),
    .vector_y     (vector_y),
    .range_left   (range_left),
    .range_low_y  (range_low_y),
    .range_count  (range_count),
    .center_x     (center_x),
    .center_y     (center_y),
    .center_shift (center_shift),
    .center_slot  (center_slot)
  );

  // Array clock, on while lines load or the columns work
  logic array_clk;
  logic capture;
  logic array_enable;

  assign array_enable = feed_go || difference_valid || accumulate || capture;

  clock_gate u_array_gate (
    .clk       (clk),
    .enable    (array_enable),
    .test_mode (test_mode),
    .gated_clk (array_clk)
  );

  // Line clock, on to align a first line, load a later one or shift. The
  // line registers then need no hold path, and their selects come from
  // registers rather than from the feed decision.
  logic line_clk;
  logic line_enable;

  assign line_enable = align || (feed_go && !(feed_first && feed_pixel == 4'd0));

  clock_gate u_line_gate (
    .clk       (clk),
    .enable    (line_enable),
    .test_mode (test_mode),
    .gated_clk (line_clk)
  );

  // Window lines
  logic prefetch_enable;
  logic [SAD_COLUMNS*8-1:0] window;

  assign prefetch_enable = active && next_exists && colo_valid && (have_block ? last_pass_seen : row_present);

  window_fetch #(
    .SAD_COLUMNS (SAD_COLUMNS)
  ) u_window_fetch (
    .clk             (clk),
    .array_clk       (array_clk),
    .line_clk        (line_clk),
    .rst_n           (rst_n),
    .clear           (clear),
    .last_line       (last_line),
    .last_group      (last_group),
    .block_row       (block_row),
    .block_col       (block_col),
    .center_x        (center_x),
    .center_y        (center_y),
    .center_shift    (center_shift),
    .center_slot     (center_slot),
    .next_row        (next_row),
    .next_col        (next_col),
    .range_left      (range_left),
    .range_low_y     (range_low_y),
    .range_count     (range_count),
    .block_start     (launch && next_exists),
    .prefetch_enable (prefetch_enable),
    .prefetch_done   (prefetch_done),
    .feed_pass       (feed_pass),
    .align           (align),
    .load            (load),
    .line_start      (feed_pixel == 4'd0),
    .line_ready      (line_ready),
    .capture         (capture),
    .ref_rd_en       (ref_rd_en),
    .ref_rd_addr     (ref_rd_addr),
    .ref_rd_data     (ref_rd_data),
    .window          (window)
  );

  // Block pixels
  logic [7:0] cur_pixel;

  block_fetch u_block_fetch (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .fetch_enable (active && next_exists && cur_present),
    .next_row     (next_row),
    .next_col     (next_col),
    .last_line    (last_line),
    .cur_rd_en    (cur_rd_en),
    .cur_rd_addr  (cur_rd_addr),
    .cur_rd_data  (cur_rd_data),
    .next_ready   (next_ready),
    .launch       (launch),
    .handoff      (handoff),
    .feed         (feed_go),
    .feed_index   ({feed_line, feed_pixel}),
    .cur_pixel    (cur_pixel),
    .blk_pixels   (blk_pixels)
  );

  // SAD columns and argmin
  logic [SAD_COLUMNS*14-1:0] pass_result;

  sad_array #(
    .SAD_COLUMNS (SAD_COLUMNS)
  ) u_sad_array (
    .clk           (array_clk),
    .cur_pixel     (cur_pixel),
    .window        (window),
    .accumulate    (accumulate),
    .first         (accumulate_first),
    .latch         (pass_end),
    .column_enable (pass_columns(accumulate_pass)),
    .pass_result   (pass_result)
  );

  argmin #(
    .SAD_COLUMNS (SAD_COLUMNS)
  ) u_argmin (
    .clk           (clk),
    .rst_n         (rst_n),
    .pass_result   (pass_result),
    .evaluate      (evaluate),
    .pass_first    (evaluate_pass == 4'd0),
    .pass_row      (row_index(evaluate_pass)),
    .pass_upper    (SAD_COLUMNS == 17 && evaluate_pass[0]),
    .column_enable (pass_columns(evaluate_pass)),
    .best_sad      (best_sad),
    .best_column   (best_column),
    .best_row      (best_row)
  );

  // Loop check. The loop runs from the last accumulation of a block (cycle
  // 0) to the first window pixel of the next block at the columns, and must
  // take at most 8 cycles. A loop is not checked when, since the previous
  // block started, the engine has waited for band lines (the ref or cur lines
  // of the next block's row not yet written, which holds the launch and the
  // cur band fetch), for the co-located vector (the center-row pass reached
  // with the answer outstanding, which holds the prefetch) or for the hand-off
  // (the vector ready while the residual unit has not taken the last block).
  logic       loop_open;
  logic       loop_waited;
  logic [3:0] loop_cycles;
  logic       loop_wait;
  logic       block_first_pixel;

  assign loop_wait = (active && next_exists && !row_present) || (have_block && last_pass_seen && !colo_valid) || (have_block && vector_ready && blk_valid);
  assign block_first_pixel = difference_valid && difference_first && difference_pass == 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_open <= 1'b0;
      loop_waited <= 1'b0;
      loop_cycles <= '0;
    end else if (clear) begin
      loop_open <= 1'b0;
      loop_waited <= 1'b0;
    end else begin
      if (loop_cycles != 4'd15)
        loop_cycles <= loop_cycles + 4'd1;
      if (loop_wait)
        loop_waited <= 1'b1;
      if (block_end_argmin) begin
        loop_open <= 1'b1;
        loop_cycles <= 4'd2;
      end
      if (block_first_pixel) begin
        loop_open <= 1'b0;
        loop_waited <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (loop_open && !loop_waited && block_first_pixel)
      assert (loop_cycles <= 4'd8);
  end

endmodule
