// Field statistics. Each result goes through a three-stage update (flags and
// magnitudes, motion bin, then one increment per histogram), so the bins
// share two incrementers. The working copy swaps into the host copy once the
// record store reports the field's end and the update stages are empty.
module field_statistics (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        field_start,
    input  logic        field_abort,
    input  logic [15:0] field_count,

    input  logic        stat_valid,
    input  logic [1:0]  stat_verdict,
    input  logic [3:0]  stat_bin,
    input  logic        stat_flat,
    input  logic [6:0]  stat_vx,
    input  logic [3:0]  stat_vy,
    input  logic        stat_video,
    input  logic        stat_film,
    input  logic        field_end,

    input  logic [4:0]  hist_addr,
    input  logic        hist_load,
    output logic [11:0] hist_data,
    output logic [11:0] last_same,
    output logic [11:0] last_new,
    output logic [11:0] last_video,
    output logic [11:0] last_film,
    output logic [15:0] hist_field,
    output logic        hist_valid,
    output logic        swap_done
);

    // Working copy
    logic [11:0] ratio [16];
    logic [11:0] motion [16];
    logic [11:0] same_count;
    logic [11:0] new_count;
    logic [11:0] video_count;
    logic [11:0] film_count;

    // Host copy
    logic [11:0] host_ratio [16];
    logic [11:0] host_motion [16];

    // Update stages
    logic       sample_valid;
    logic       sample_ratio;
    logic [3:0] sample_bin;
    logic       sample_same;
    logic       sample_new;
    logic [6:0] sample_x;
    logic [3:0] sample_y;
    logic       update_valid;
    logic       update_ratio;
    logic [3:0] update_bin;
    logic       update_same;
    logic       update_new;
    logic [3:0] update_motion;

    logic swap_pending;
    logic swap;

    logic [6:0] motion_half;

    assign motion_half = 7'(({1'b0, sample_x} + {4'd0, sample_y}) >> 1);
    assign swap = (swap_pending || field_end) && !sample_valid && !update_valid && !field_abort;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
            update_valid <= 1'b0;
        end else if (field_abort) begin
            sample_valid <= 1'b0;
            update_valid <= 1'b0;
        end else begin
            sample_valid <= stat_valid;
            update_valid <= sample_valid;
        end
    end

    // Flags and magnitudes
    always_ff @(posedge clk) begin
        sample_ratio <= (stat_verdict != 2'd0) && !stat_flat;
        sample_bin <= stat_bin;
        sample_same <= (stat_verdict == 2'd1);
        sample_new <= (stat_verdict == 2'd2);
        sample_x <= stat_vx[6] ? 7'd0 - stat_vx : stat_vx;
        sample_y <= stat_vy[3] ? 4'd0 - stat_vy : stat_vy;

        update_ratio <= sample_ratio;
        update_bin <= sample_bin;
        update_same <= sample_same;
        update_new <= sample_new;
        update_motion <= (motion_half > 7'd15) ? 4'd15 : motion_half[3:0];
    end

    // Working counts, cleared for every new field
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int bin = 0; bin < 16; bin++) begin
                ratio[bin] <= '0;
                motion[bin] <= '0;
            end
            same_count <= '0;
            new_count <= '0;
            video_count <= '0;
            film_count <= '0;
        end else if (field_start) begin
            for (int bin = 0; bin < 16; bin++) begin
                ratio[bin] <= '0;
                motion[bin] <= '0;
            end
            same_count <= '0;
            new_count <= '0;
            video_count <= '0;
            film_count <= '0;
        end else if (!field_abort) begin
            if (update_valid) begin
                motion[update_motion] <= motion[update_motion] + 12'd1;
                if (update_ratio) begin
                    ratio[update_bin] <= ratio[update_bin] + 12'd1;
                end
                if (update_same) begin
                    same_count <= same_count + 12'd1;
                end
                if (update_new) begin
                    new_count <= new_count + 12'd1;
                end
            end
            if (stat_video) begin
                video_count <= video_count + 12'd1;
            end
            if (stat_film) begin
                film_count <= film_count + 12'd1;
            end
        end
    end

    // Swap into the host copy
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int bin = 0; bin < 16; bin++) begin
                host_ratio[bin] <= '0;
                host_motion[bin] <= '0;
            end
            last_same <= '0;
            last_new <= '0;
            last_video <= '0;
            last_film <= '0;
            hist_field <= '0;
            hist_valid <= 1'b0;
            swap_pending <= 1'b0;
            swap_done <= 1'b0;
        end else begin
            swap_done <= swap;
            if (field_abort) begin
                swap_pending <= 1'b0;
            end else if (swap) begin
                swap_pending <= 1'b0;
            end else if (field_end) begin
                swap_pending <= 1'b1;
            end

            if (swap) begin
                for (int bin = 0; bin < 16; bin++) begin
                    host_ratio[bin] <= ratio[bin];
                    host_motion[bin] <= motion[bin];
                end
                last_same <= same_count;
                last_new <= new_count;
                last_video <= video_count;
                last_film <= film_count;
                hist_field <= field_count;
                hist_valid <= 1'b1;
            end
        end
    end

    // Host read port
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hist_data <= '0;
        end else if (hist_load) begin
            if (hist_addr[4]) begin
                hist_data <= host_motion[hist_addr[3:0]];
            end else begin
                hist_data <= host_ratio[hist_addr[3:0]];
            end
        end
    end

endmodule
