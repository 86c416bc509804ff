// Residual unit. We take each block from the engine into a rotating pixel
// register and walk it one pixel a cycle, first against field n-1 at zero
// displacement (R0), then at half the vector (R1). For every block line the
// two field n-1 lines are fetched as 16-pixel groups, line a into a local
// register and line b left in the band's capture register, and the pair is
// fetched again whenever the clamped column leaves the group. A four-step
// restoring divider then gives the ratio bin and the verdict.
module residual_unit (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         field_start,
    input  logic         field_abort,
    input  logic [8:0]   field_lines,
    input  logic [4:0]   field_columns,
    input  logic         field_parity,
    input  logic         field_no_data,
    input  logic [15:0]  field_flat_limit,

    input  logic [8:0]   prev_lines_done,
    output logic         prev_rd_en,
    output logic [8:0]   prev_rd_addr,
    input  logic [127:0] prev_rd_data,
    output logic [8:0]   prev_release,

    input  logic         blk_valid,
    output logic         blk_ready,
    input  logic [6:0]   blk_row,
    input  logic [4:0]   blk_col,
    input  logic         blk_last,
    input  logic [6:0]   blk_vx,
    input  logic [3:0]   blk_vy,
    input  logic [13:0]  blk_sad,
    input  logic [511:0] blk_pixels,

    output logic         res_valid,
    input  logic         res_ready,
    output logic [6:0]   res_row,
    output logic [4:0]   res_col,
    output logic         res_last,
    output logic [6:0]   res_vx,
    output logic [3:0]   res_vy,
    output logic [13:0]  res_sad,
    output logic [13:0]  res_r0,
    output logic [13:0]  res_r1,
    output logic [3:0]   res_bin,
    output logic         res_flat,
    output logic [1:0]   res_verdict
);

    typedef enum logic [3:0] {
        IDLE,
        LINES,
        SETUP,
        PIXELS,
        FETCH,
        DRAIN,
        SUM,
        DIVIDE,
        RESULT
    } state_t;

    state_t state;
    logic [1:0]  step;

    // Block in work
    logic [6:0]   row;
    logic [4:0]   column;
    logic         last;
    logic [6:0]   vector_x;
    logic [3:0]   vector_y;
    logic [13:0]  sad;
    logic [511:0] pixels;

    // Walk position: pass 0 gives R0, pass 1 gives R1
    logic         pass;
    logic [1:0]   line;
    logic [3:0]   pixel;

    // Line setup
    logic [8:0]          last_line;
    logic [8:0]          block_line;
    logic signed [10:0]  lower_line;
    logic [3:0]          slot_a;
    logic [3:0]          slot_b;
    logic signed [10:0]  position;

    // Loaded group pair
    logic         group_loaded;
    logic [4:0]   group;
    logic [127:0] line_a;

    // Pixel pipeline
    logic         issue_valid;
    logic         issue_pass;
    logic [7:0]   issue_a;
    logic [7:0]   issue_b;
    logic [7:0]   issue_n;
    logic         mean_valid;
    logic         mean_pass;
    logic [7:0]   mean;
    logic [7:0]   mean_n;
    logic         diff_valid;
    logic         diff_pass;
    logic [7:0]   diff;
    logic [13:0]  residual_zero;
    logic [13:0]  residual_half;

    // Ratio
    logic [14:0]  total;
    logic [14:0]  remainder;
    logic [3:0]   quotient;
    logic         flat;

    // Half vector and geometry
    logic signed [6:0]  half_x;
    logic signed [3:0]  half_y;
    logic [8:0]         row_line;
    logic [8:0]         row_need;
    logic               lines_ready;
    logic [4:0]         last_group;
    logic signed [10:0] last_column;

    // Half vector, rounded half away from zero. Rounding down would make a
    // pan to the left class differently from its mirror image.
    assign half_x = vector_x[6] ? $signed(vector_x) >>> 1 : $signed(vector_x + 7'd1) >>> 1;
    assign half_y = vector_y[3] ? $signed(vector_y) >>> 1 : $signed(vector_y + 4'd1) >>> 1;
    assign row_line = {row, 2'b00};
    assign row_need = row_line + 9'd7;
    assign lines_ready = (prev_lines_done >= row_need) || (prev_lines_done >= field_lines);
    assign last_column = $signed({2'b00, last_group, 4'hf});

    // Clamped column of the pixel at the walk position
    logic [8:0] column_clamped;
    logic       group_hit;
    logic [3:0] pixel_index;

    always_comb begin
        if (position < 0) begin
            column_clamped = '0;
        end else if (position > last_column) begin
            column_clamped = last_column[8:0];
        end else begin
            column_clamped = position[8:0];
        end
    end

    assign pixel_index = column_clamped[3:0];
    assign group_hit = group_loaded && (group == column_clamped[8:4]);

    logic walk_step;
    logic walk_line_end;
    logic walk_end;

    assign walk_step = (state == PIXELS) && group_hit;
    assign walk_line_end = walk_step && (pixel == 4'd15);
    assign walk_end = walk_line_end && pass && (line == 2'd3);

    // Line a and line b of the walk line, before the clamp to the field
    logic signed [10:0] vertical_shift;
    logic signed [10:0] upper_raw;
    logic signed [10:0] lower_raw;

    assign vertical_shift = pass ? 11'(half_y) : 11'sd0;
    assign lower_raw = $signed({2'b00, block_line}) + vertical_shift + $signed({10'd0, field_parity});
    assign upper_raw = lower_line - 11'sd1;

    function automatic logic [3:0] clamp_slot(input logic signed [10:0] value, input logic [8:0] top);
        if (value < 0) begin
            return 4'd0;
        end else if (value > $signed({2'b00, top})) begin
            return top[3:0];
        end else begin
            return value[3:0];
        end
    endfunction

    // Ratio step
    logic [15:0] remainder_doubled;
    logic        remainder_fits;
    logic [14:0] remainder_reduced;

    assign remainder_doubled = {remainder, 1'b0};
    assign remainder_fits = (remainder_doubled >= {1'b0, total});
    assign remainder_reduced = remainder_doubled[14:0] - total;

    // Verdict
    logic [1:0] verdict;

    always_comb begin
        if (field_no_data) begin
            verdict = 2'd0;
        end else if (flat) begin
            verdict = 2'd3;
        end else if (quotient <= 4'd5) begin
            verdict = 2'd1;
        end else if (quotient >= 4'd10) begin
            verdict = 2'd2;
        end else begin
            verdict = 2'd3;
        end
    end

    logic result_load;

    assign result_load = (state == RESULT) && (!res_valid || res_ready);
    assign blk_ready = (state == IDLE);

    // Sequencer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            step <= '0;
            pass <= 1'b0;
            line <= '0;
            pixel <= '0;
            group_loaded <= 1'b0;
            group <= '0;
            prev_rd_en <= 1'b0;
            prev_rd_addr <= '0;
            prev_release <= '0;
            row <= '0;
            column <= '0;
            last <= 1'b0;
            vector_x <= '0;
            vector_y <= '0;
            sad <= '0;
        end else if (field_abort) begin
            state <= IDLE;
            prev_rd_en <= 1'b0;
            prev_release <= '0;
        end else begin
            if (field_start) begin
                prev_release <= '0;
            end

            case (state)
                IDLE: begin
                    if (blk_valid) begin
                        row <= blk_row;
                        column <= blk_col;
                        last <= blk_last;
                        vector_x <= blk_vx;
                        vector_y <= blk_vy;
                        sad <= blk_sad;
                        prev_release <= (blk_row == '0) ? 9'd0 : {blk_row, 2'b00} - 9'd3;
                        state <= LINES;
                    end
                end

                LINES: begin
                    pass <= 1'b0;
                    line <= '0;
                    pixel <= '0;
                    step <= '0;
                    if (lines_ready) begin
                        state <= SETUP;
                    end
                end

                SETUP: begin
                    step <= step + 2'd1;
                    group_loaded <= 1'b0;
                    if (step == 2'd2) begin
                        step <= '0;
                        state <= PIXELS;
                    end
                end

                PIXELS: begin
                    if (walk_step) begin
                        pixel <= pixel + 4'd1;
                        if (walk_end) begin
                            state <= DRAIN;
                        end else if (walk_line_end) begin
                            {pass, line} <= {pass, line} + 3'd1;
                            state <= SETUP;
                        end
                    end else begin
                        group <= column_clamped[8:4];
                        prev_rd_en <= 1'b1;
                        prev_rd_addr <= {slot_a, column_clamped[8:4]};
                        state <= FETCH;
                    end
                end

                // Line a is read first and copied, line b stays in the capture register
                FETCH: begin
                    step <= step + 2'd1;
                    if (step == 2'd0) begin
                        prev_rd_addr <= {slot_b, group};
                    end
                    if (step == 2'd1) begin
                        prev_rd_en <= 1'b0;
                    end
                    if (step == 2'd3) begin
                        group_loaded <= 1'b1;
                        state <= PIXELS;
                    end
                end

                DRAIN: begin
                    step <= '0;
                    if (!issue_valid && !mean_valid && !diff_valid) begin
                        state <= SUM;
                    end
                end

                SUM: begin
                    state <= DIVIDE;
                end

                DIVIDE: begin
                    step <= step + 2'd1;
                    if (step == 2'd3) begin
                        state <= RESULT;
                    end
                end

                default: begin
                    if (result_load) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // Pixels rotate by one at every walk step, so pixel (j, i) is at the bottom.
    // The register follows blk_pixels all through IDLE, so blk_valid stays off
    // the load enable of its 512 flops.
    always_ff @(posedge clk) begin
        if (state == IDLE) begin
            pixels <= blk_pixels;
        end else if (walk_step) begin
            pixels <= {pixels[7:0], pixels[511:8]};
        end
    end

    // Line setup over three steps
    always_ff @(posedge clk) begin
        last_line <= field_lines - 9'd1;
        last_group <= field_columns - 5'd1;

        if (state == SETUP) begin
            case (step)
                2'd0: begin
                    block_line <= ({row, line} > last_line) ? last_line : {row, line};
                    position <= $signed({2'b00, column, 4'h0}) + (pass ? 11'(half_x) : 11'sd0);
                end
                2'd1: begin
                    lower_line <= lower_raw;
                end
                default: begin
                    slot_a <= clamp_slot(upper_raw, last_line);
                    slot_b <= clamp_slot(lower_line, last_line);
                end
            endcase
        end else if (walk_step) begin
            position <= position + 11'sd1;
        end

        if ((state == FETCH) && (step == 2'd2)) begin
            line_a <= prev_rd_data;
        end
    end

    // Pixel pipeline valids
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
            mean_valid <= 1'b0;
            diff_valid <= 1'b0;
        end else if (field_abort) begin
            issue_valid <= 1'b0;
            mean_valid <= 1'b0;
            diff_valid <= 1'b0;
        end else begin
            issue_valid <= walk_step;
            mean_valid <= issue_valid;
            diff_valid <= mean_valid;
        end
    end

    // Interpolation and absolute difference
    logic [7:0] pair_mean;

    assign pair_mean = 8'(({1'b0, issue_a} + {1'b0, issue_b} + 9'd1) >> 1);

    always_ff @(posedge clk) begin
        issue_pass <= pass;
        issue_a <= line_a[8 * pixel_index +: 8];
        issue_b <= prev_rd_data[8 * pixel_index +: 8];
        issue_n <= pixels[7:0];

        mean_pass <= issue_pass;
        mean <= pair_mean;
        mean_n <= issue_n;

        diff_pass <= mean_pass;
        diff <= (mean_n >= mean) ? mean_n - mean : mean - mean_n;
    end

    // Residual sums and ratio bin
    always_ff @(posedge clk) begin
        if (state == IDLE) begin
            residual_zero <= '0;
            residual_half <= '0;
        end else if (diff_valid) begin
            if (diff_pass) begin
                residual_half <= residual_half + 14'(diff);
            end else begin
                residual_zero <= residual_zero + 14'(diff);
            end
        end

        if (state == SUM) begin
            total <= {1'b0, residual_zero} + {1'b0, residual_half};
            remainder <= {1'b0, residual_zero};
            quotient <= '0;
        end else if (state == DIVIDE) begin
            quotient <= {quotient[2:0], remainder_fits};
            if (remainder_fits) begin
                remainder <= remainder_reduced;
            end else begin
                remainder <= remainder_doubled[14:0];
            end
        end

        if ((state == DIVIDE) && (step == 2'd0)) begin
            flat <= ({1'b0, total} < field_flat_limit) || (total == '0);
        end
    end

    // Result register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_valid <= 1'b0;
            res_row <= '0;
            res_col <= '0;
            res_last <= 1'b0;
            res_vx <= '0;
            res_vy <= '0;
            res_sad <= '0;
            res_r0 <= '0;
            res_r1 <= '0;
            res_bin <= '0;
            res_flat <= 1'b0;
            res_verdict <= '0;
        end else if (field_abort) begin
            res_valid <= 1'b0;
        end else if (result_load) begin
            res_valid <= 1'b1;
            res_row <= row;
            res_col <= column;
            res_last <= last;
            res_vx <= vector_x;
            res_vy <= vector_y;
            res_sad <= sad;
            res_r0 <= residual_zero;
            res_r1 <= residual_half;
            res_bin <= flat ? 4'd0 : quotient;
            res_flat <= flat;
            res_verdict <= verdict;
        end else if (res_ready) begin
            res_valid <= 1'b0;
        end
    end

endmodule
