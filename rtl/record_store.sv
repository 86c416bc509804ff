// Record store. Two single-port record memories take turns as the current
// field, which is only written, and the previous field, which is only read
// for the engine's co-located vectors and for each record's verdict history.
// Co-located reads win the read port, so they are answered in four cycles
// and a history read waits at most a cycle. Records leave through a two-entry
// output queue, and the roles swap once the field's last record has been
// taken on rec_*.
module record_store (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        field_start,
    input  logic        field_abort,
    input  logic [4:0]  field_columns,
    input  logic        field_new_size,

    input  logic        res_valid,
    output logic        res_ready,
    input  logic [4:0]  res_col,
    input  logic        res_last,
    input  logic [6:0]  res_vx,
    input  logic [3:0]  res_vy,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [13:0] res_sad,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [1:0]  res_verdict,

    input  logic        colo_req,
    input  logic [10:0] colo_block,
    output logic        colo_ack,
    output logic [6:0]  colo_vx,
    output logic [3:0]  colo_vy,

    output logic [31:0] rec_tdata,
    output logic        rec_tvalid,
    input  logic        rec_tready,
    output logic        rec_tuser,
    output logic        rec_tlast,

    output logic        video_block,
    output logic        film_block,
    output logic        field_end
);

    typedef enum logic [1:0] {
        TAKE,
        READ,
        WAIT,
        WRITE
    } state_t;

    state_t state;

    // Memory roles
    logic current_bank;
    logic previous_valid;
    logic history_valid;

    assign history_valid = previous_valid && !field_new_size;

    // Record in work
    logic [10:0] block_count;
    logic [10:0] block;
    logic        first;
    logic        row_end;
    logic        field_last;
    logic [6:0]  vector_x;
    logic [3:0]  vector_y;
    logic [10:0] sad_eighth;
    logic [1:0]  verdict;
    logic [7:0]  history;

    // Memory requests
    logic        read_enable;
    logic [9:0]  read_address;
    logic        read_colocated;
    logic        read_odd;
    logic        write_enable;
    logic [9:0]  write_address;
    logic        write_odd;
    logic [31:0] write_record;

    // Read returns
    logic        access_valid;
    logic        access_colocated;
    logic        access_odd;
    logic        return_valid;
    logic        return_colocated;
    logic        return_odd;

    // Captured words, only the vector and verdict fields of each half
    logic [37:0] captured [2];
    logic [18:0] returned;

    // Output queue
    logic        queue_full;
    logic        push;
    logic        pop;
    logic [31:0] spare_data;
    logic        spare_first;
    logic        spare_row_end;
    logic        spare_field_last;
    logic        head_field_last;

    // Memories
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        logic        selected;
        /* verilator lint_off UNUSEDSIGNAL */
        logic [63:0] read_data;
        /* verilator lint_on UNUSEDSIGNAL */
        logic [37:0] capture;

        assign selected = (current_bank == 1'(bank));

        sram_1p_1024x64 u_sram (
            .clk          (clk),
            .enable       (selected ? write_enable : read_enable),
            .write_enable (selected && write_enable),
            .address      (selected ? write_address : read_address),
            .write_mask   (write_odd ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}}),
            .write_data   ({write_record, write_record}),
            .read_data    (read_data)
        );

        always_ff @(posedge clk) begin
            capture <= {read_data[61:54], read_data[42:32], read_data[29:22], read_data[10:0]};
        end

        assign captured[bank] = capture;
    end

    assign returned = return_odd ? captured[!current_bank][37:19] : captured[!current_bank][18:0];

    assign res_ready = (state == TAKE);
    assign push = (state == WRITE) && !queue_full;
    assign pop = rec_tvalid && rec_tready;

    // Read port, co-located requests first
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_enable <= 1'b0;
            read_address <= '0;
            read_colocated <= 1'b0;
            read_odd <= 1'b0;
            access_valid <= 1'b0;
            access_colocated <= 1'b0;
            access_odd <= 1'b0;
            return_valid <= 1'b0;
            return_colocated <= 1'b0;
            return_odd <= 1'b0;
        end else if (field_abort) begin
            read_enable <= 1'b0;
            access_valid <= 1'b0;
            return_valid <= 1'b0;
        end else begin
            read_enable <= colo_req || (state == READ);
            read_colocated <= colo_req;
            if (colo_req) begin
                read_address <= colo_block[10:1];
                read_odd <= colo_block[0];
            end else begin
                read_address <= block[10:1];
                read_odd <= block[0];
            end

            access_valid <= read_enable;
            access_colocated <= read_colocated;
            access_odd <= read_odd;

            return_valid <= access_valid;
            return_colocated <= access_colocated;
            return_odd <= access_odd;
        end
    end

    // Co-located answer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            colo_ack <= 1'b0;
            colo_vx <= '0;
            colo_vy <= '0;
        end else begin
            colo_ack <= return_valid && return_colocated && !field_abort;
            if (return_valid && return_colocated) begin
                colo_vx <= history_valid ? returned[6:0] : 7'd0;
                colo_vy <= history_valid ? returned[10:7] : 4'd0;
            end
        end
    end

    // Record sequence
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= TAKE;
            block_count <= '0;
            block <= '0;
            first <= 1'b0;
            row_end <= 1'b0;
            field_last <= 1'b0;
            vector_x <= '0;
            vector_y <= '0;
            sad_eighth <= '0;
            verdict <= '0;
            history <= '0;
            video_block <= 1'b0;
            film_block <= 1'b0;
        end else if (field_abort) begin
            state <= TAKE;
            video_block <= 1'b0;
            film_block <= 1'b0;
        end else begin
            video_block <= 1'b0;
            film_block <= 1'b0;
            if (field_start) begin
                block_count <= '0;
            end

            case (state)
                TAKE: begin
                    if (res_valid) begin
                        block <= block_count;
                        block_count <= block_count + 11'd1;
                        first <= (block_count == '0);
                        row_end <= (res_col == field_columns - 5'd1);
                        field_last <= res_last;
                        vector_x <= res_vx;
                        vector_y <= res_vy;
                        sad_eighth <= res_sad[13:3];
                        verdict <= res_verdict;
                        state <= READ;
                    end
                end

                READ: begin
                    if (!colo_req) begin
                        state <= WAIT;
                    end
                end

                WAIT: begin
                    if (return_valid && !return_colocated) begin
                        history <= history_valid ? returned[18:11] : 8'd0;
                        video_block <= history_valid && (verdict == 2'd2) && (returned[14:11] == 4'b1010);
                        film_block <= (verdict == 2'd1) || (history_valid && ((returned[12:11] == 2'd1) || (returned[14:13] == 2'd1)));
                        state <= WRITE;
                    end
                end

                default: begin
                    if (!queue_full) begin
                        state <= TAKE;
                    end
                end
            endcase
        end
    end

    // Current-field write
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable <= 1'b0;
            write_address <= '0;
            write_odd <= 1'b0;
            write_record <= '0;
        end else begin
            write_enable <= push && !field_abort;
            if (push) begin
                write_address <= block[10:1];
                write_odd <= block[0];
                write_record <= {history, verdict, sad_eighth, vector_y, vector_x};
            end
        end
    end

    // Output queue. The head is the rec_* register, and a record already
    // offered stays until taken even when the field is abandoned, because
    // rec_tvalid must not fall without a transfer.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rec_tvalid <= 1'b0;
            rec_tdata <= '0;
            rec_tuser <= 1'b0;
            rec_tlast <= 1'b0;
            head_field_last <= 1'b0;
            queue_full <= 1'b0;
            spare_data <= '0;
            spare_first <= 1'b0;
            spare_row_end <= 1'b0;
            spare_field_last <= 1'b0;
        end else if (field_abort) begin
            queue_full <= 1'b0;
            head_field_last <= 1'b0;
            if (pop) begin
                rec_tvalid <= 1'b0;
            end
        end else begin
            if (pop && queue_full) begin
                rec_tdata <= spare_data;
                rec_tuser <= spare_first;
                rec_tlast <= spare_row_end;
                head_field_last <= spare_field_last;
                queue_full <= 1'b0;
            end else if (push && (pop || !rec_tvalid)) begin
                rec_tvalid <= 1'b1;
                rec_tdata <= {history, verdict, sad_eighth, vector_y, vector_x};
                rec_tuser <= first;
                rec_tlast <= row_end;
                head_field_last <= field_last;
            end else if (push) begin
                spare_data <= {history, verdict, sad_eighth, vector_y, vector_x};
                spare_first <= first;
                spare_row_end <= row_end;
                spare_field_last <= field_last;
                queue_full <= 1'b1;
            end else if (pop) begin
                rec_tvalid <= 1'b0;
            end
        end
    end

    // Field end and swap
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_bank <= 1'b0;
            previous_valid <= 1'b0;
            field_end <= 1'b0;
        end else if (field_abort) begin
            previous_valid <= 1'b0;
            field_end <= 1'b0;
        end else begin
            field_end <= pop && head_field_last;
            if (pop && head_field_last) begin
                current_bank <= !current_bank;
                previous_valid <= 1'b1;
            end
        end
    end

endmodule
