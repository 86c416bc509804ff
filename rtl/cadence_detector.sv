// Cadence detector. After the statistics swap we classify the field from the
// verdict counts and the blocks' histories (video when video blocks outnumber
// film blocks, and video blocks left out of the new-frame count otherwise),
// match the five-field class history against every phase of
// the 3:2 and 2:2 patterns, and then update the run counts, lock and phase
// in the cycle the decision word is loaded, so STATUS and the word agree.
module cadence_detector (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        field_abort,
    input  logic        swap_done,
    input  logic [11:0] last_same,
    input  logic [11:0] last_new,
    input  logic [11:0] last_video,
    input  logic [11:0] last_film,
    input  logic [11:0] field_class_min,
    input  logic [3:0]  field_lock_fields,
    input  logic        field_parity,
    input  logic [15:0] field_count,

    input  logic        dec_empty,
    output logic        dec_load,
    output logic [31:0] dec_word,
    output logic        field_done,

    output logic        lock,
    output logic [2:0]  phase,
    output logic [1:0]  cadence,
    output logic        cadence_break
);

    localparam logic [1:0] CLASS_UNDECIDED = 2'd0;
    localparam logic [1:0] CLASS_SAME = 2'd1;
    localparam logic [1:0] CLASS_NEW = 2'd2;
    localparam logic [1:0] CLASS_VIDEO = 2'd3;

    localparam logic [1:0] CADENCE_NONE = 2'd0;
    localparam logic [1:0] CADENCE_32 = 2'd1;
    localparam logic [1:0] CADENCE_22 = 2'd2;

    // Patterns by phase: 3:2 is (N, S, N, S, S), 2:2 is (N, S)
    function automatic logic [1:0] pattern_32(input logic [2:0] index);
        return ((index == 3'd0) || (index == 3'd2)) ? CLASS_NEW : CLASS_SAME;
    endfunction

    function automatic logic [1:0] pattern_22(input logic index);
        return index ? CLASS_SAME : CLASS_NEW;
    endfunction

    typedef enum logic [1:0] {
        IDLE,
        MATCH,
        LOAD
    } state_t;

    state_t state;

    logic [1:0] field_class;
    logic [1:0] history [4];
    logic [3:0] run_32;
    logic [3:0] run_22;
    logic [2:0] run_phase_32;
    logic       run_phase_22;
    logic       match_32;
    logic [2:0] match_phase_32;
    logic       match_22;
    logic       match_phase_22;
    logic       break_pending;

    // Field class
    logic [11:0] film_new;
    logic [12:0] count_sum;
    logic [13:0] same_triple;
    logic [13:0] new_triple;
    logic [1:0]  class_now;

    assign film_new = last_new - last_video;
    assign count_sum = {1'b0, last_same} + {1'b0, film_new};
    assign same_triple = {1'b0, last_same, 1'b0} + {2'b00, last_same};
    assign new_triple = {1'b0, film_new, 1'b0} + {2'b00, film_new};

    always_comb begin
        if ((last_video >= field_class_min) && (last_video > last_film)) begin
            class_now = CLASS_VIDEO;
        end else if (count_sum < {1'b0, field_class_min}) begin
            class_now = CLASS_UNDECIDED;
        end else if ({2'b00, last_same} > new_triple) begin
            class_now = CLASS_SAME;
        end else if ({2'b00, film_new} > same_triple) begin
            class_now = CLASS_NEW;
        end else begin
            class_now = CLASS_UNDECIDED;
        end
    end

    // Phase matches over the history with this field's class in front
    logic [1:0] recent [5];
    logic [4:0] hits_32;
    logic [1:0] hits_22;

    always_comb begin
        recent[0] = field_class;
        for (int age = 1; age < 5; age++) begin
            recent[age] = history[age - 1];
        end

        // The third field of a three-field frame repeats the first, so its
        // vector is zero and its class is U. That place takes U as well as S.
        for (int candidate = 0; candidate < 5; candidate++) begin
            hits_32[candidate] = 1'b1;
            for (int age = 0; age < 5; age++) begin
                if (recent[age] != pattern_32(3'((candidate + 5 - age) % 5))) begin
                    if (((candidate + 5 - age) % 5 != 4) || (recent[age] != CLASS_UNDECIDED)) begin
                        hits_32[candidate] = 1'b0;
                    end
                end
            end
        end

        for (int candidate = 0; candidate < 2; candidate++) begin
            hits_22[candidate] = 1'b1;
            for (int age = 0; age < 4; age++) begin
                if (recent[age] != pattern_22(1'((candidate + 2 - age) % 2))) begin
                    hits_22[candidate] = 1'b0;
                end
            end
        end
    end

    logic [2:0] hit_phase_32;

    always_comb begin
        hit_phase_32 = 3'd0;
        for (int candidate = 1; candidate < 5; candidate++) begin
            if (hits_32[candidate]) begin
                hit_phase_32 = 3'(candidate);
            end
        end
    end

    // Next state, taken when the word is loaded
    logic [2:0] successor_32;
    logic [2:0] advanced_phase;
    logic [1:0] expected_class;
    logic       mismatch;
    logic [3:0] next_run_32;
    logic [3:0] next_run_22;
    logic [3:0] lock_runs_32;
    logic [3:0] lock_runs_22;
    logic       next_lock;
    logic [1:0] next_cadence;
    logic [2:0] next_phase;
    logic [1:0] pairing;

    assign successor_32 = (phase == 3'd4) ? 3'd0 : phase + 3'd1;
    assign advanced_phase = (cadence == CADENCE_32) ? successor_32 : {2'b00, !phase[0]};
    assign expected_class = (cadence == CADENCE_32) ? pattern_32(advanced_phase) : pattern_22(advanced_phase[0]);
    assign mismatch = lock && (field_class != CLASS_UNDECIDED) && (field_class != expected_class);

    // A 2:2 stream gives single 3:2 matches and a 3:2 stream gives two 2:2
    // matches in a row, so 3:2 locks on two matches at least and 2:2 on three.
    assign lock_runs_32 = (field_lock_fields < 4'd2) ? 4'd2 : field_lock_fields;
    assign lock_runs_22 = (field_lock_fields < 4'd3) ? 4'd3 : field_lock_fields;

    always_comb begin
        next_run_32 = '0;
        next_run_22 = '0;
        if (match_32) begin
            next_run_32 = 4'd1;
            if (match_phase_32 == ((run_phase_32 == 3'd4) ? 3'd0 : run_phase_32 + 3'd1)) begin
                next_run_32 = (run_32 == 4'd15) ? 4'd15 : run_32 + 4'd1;
            end
        end
        if (match_22) begin
            next_run_22 = 4'd1;
            if (match_phase_22 != run_phase_22) begin
                next_run_22 = (run_22 == 4'd15) ? 4'd15 : run_22 + 4'd1;
            end
        end

        if (lock) begin
            next_lock = !mismatch;
            next_cadence = mismatch ? CADENCE_NONE : cadence;
            next_phase = mismatch ? 3'd0 : advanced_phase;
        end else if (next_run_32 >= lock_runs_32) begin
            next_lock = 1'b1;
            next_cadence = CADENCE_32;
            next_phase = match_phase_32;
        end else if (next_run_22 >= lock_runs_22) begin
            next_lock = 1'b1;
            next_cadence = CADENCE_22;
            next_phase = {2'b00, match_phase_22};
        end else begin
            next_lock = 1'b0;
            next_cadence = CADENCE_NONE;
            next_phase = 3'd0;
        end

        if (!next_lock) begin
            pairing = 2'd0;
        end else if (next_cadence == CADENCE_32) begin
            pairing = (pattern_32(next_phase) == CLASS_SAME) ? 2'd1 : 2'd2;
        end else begin
            pairing = (pattern_22(next_phase[0]) == CLASS_SAME) ? 2'd1 : 2'd2;
        end
    end

    // A lock dropped by an abandoned field is reported in the next word, because
    // the abandoned field itself sends none.
    assign dec_word = {field_count, 4'd0, mismatch || break_pending, field_class, field_parity, next_lock, next_phase, next_cadence, pairing};
    assign dec_load = (state == LOAD) && dec_empty && !field_abort;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            field_class <= CLASS_UNDECIDED;
            for (int age = 0; age < 4; age++) begin
                history[age] <= CLASS_UNDECIDED;
            end
            run_32 <= '0;
            run_22 <= '0;
            run_phase_32 <= '0;
            run_phase_22 <= 1'b0;
            match_32 <= 1'b0;
            match_phase_32 <= '0;
            match_22 <= 1'b0;
            match_phase_22 <= 1'b0;
            break_pending <= 1'b0;
            lock <= 1'b0;
            phase <= '0;
            cadence <= CADENCE_NONE;
            field_done <= 1'b0;
            cadence_break <= 1'b0;
        end else if (field_abort) begin
            state <= IDLE;
            for (int age = 0; age < 4; age++) begin
                history[age] <= CLASS_UNDECIDED;
            end
            run_32 <= '0;
            run_22 <= '0;
            if (lock) begin
                break_pending <= 1'b1;
            end
            lock <= 1'b0;
            phase <= '0;
            cadence <= CADENCE_NONE;
            field_done <= 1'b0;
            cadence_break <= lock;
        end else begin
            field_done <= dec_load;
            cadence_break <= dec_load && mismatch;

            case (state)
                IDLE: begin
                    if (swap_done) begin
                        field_class <= class_now;
                        state <= MATCH;
                    end
                end

                MATCH: begin
                    match_32 <= |hits_32;
                    match_phase_32 <= hit_phase_32;
                    match_22 <= |hits_22;
                    match_phase_22 <= hits_22[1];
                    state <= LOAD;
                end

                default: begin
                    if (dec_load) begin
                        for (int age = 1; age < 4; age++) begin
                            history[age] <= history[age - 1];
                        end
                        history[0] <= field_class;

                        if (lock) begin
                            if (mismatch) begin
                                run_32 <= '0;
                                run_22 <= '0;
                            end
                        end else begin
                            run_32 <= next_run_32;
                            run_22 <= next_run_22;
                            if (match_32) begin
                                run_phase_32 <= match_phase_32;
                            end
                            if (match_22) begin
                                run_phase_22 <= match_phase_22;
                            end
                        end

                        break_pending <= 1'b0;
                        lock <= next_lock;
                        cadence <= next_cadence;
                        phase <= next_phase;
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

endmodule
