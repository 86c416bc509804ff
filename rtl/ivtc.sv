// IVTC analyzer top level: resets, the three field ingests and their line
// bands, the block pipeline, the decision link and the register port. The
// glue here forms the common field start and the field abort.
module ivtc #(
  parameter int SAD_COLUMNS = 33
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  input  logic [31:0] cur_tdata,
  input  logic        cur_tvalid,
  output logic        cur_tready,
  input  logic        cur_tuser,
  input  logic        cur_tlast,

  input  logic [31:0] prev_tdata,
  input  logic        prev_tvalid,
  output logic        prev_tready,
  input  logic        prev_tuser,
  input  logic        prev_tlast,

  input  logic [31:0] ref_tdata,
  input  logic        ref_tvalid,
  output logic        ref_tready,
  input  logic        ref_tuser,
  input  logic        ref_tlast,

  output logic [31:0] rec_tdata,
  output logic        rec_tvalid,
  input  logic        rec_tready,
  output logic        rec_tuser,
  output logic        rec_tlast,

  output logic [31:0] dec_data,
  output logic        dec_valid,
  input  logic        dec_ready,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // The scan ports are connected when the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  assign scan_out = '0;

  // Resets
  logic core_rst_n;
  logic reg_domain_rst_n;

  reset_sync u_rst_core (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_rst_n)
  );

  reset_sync u_rst_reg (
    .clk         (reg_clk),
    .reset_in_n  (reg_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (reg_domain_rst_n)
  );

  // Field context
  logic        field_start;
  logic        field_abort;
  logic [8:0]  field_lines;
  logic [4:0]  field_columns;
  logic        field_parity;
  logic [15:0] field_count;
  logic        field_no_data;
  logic        field_new_size;
  logic [15:0] field_flat_limit;
  logic [11:0] field_class_min;
  logic [3:0]  field_lock_fields;

  // Ingest status
  logic       cur_waiting;
  logic       prev_waiting;
  logic       ref_waiting;
  logic       cur_framing_error;
  logic       prev_framing_error;
  logic       ref_framing_error;
  logic       cur_missing_tuser;
  logic       prev_missing_tuser;
  logic       ref_missing_tuser;
  logic       cur_field_skipped;
  logic [8:0] cur_lines_done;
  logic [8:0] prev_lines_done;
  logic [8:0] ref_lines_done;
  logic [8:0] cur_release;
  logic [8:0] prev_release;
  logic [8:0] ref_release;

  // Field barrier. field_start is registered because it reaches every unit.
  // The waiting flags hold until the start, since a waiting stream keeps its
  // tuser beat at the head and no other stream can be in DONE then.
  logic field_active;
  logic field_done;
  logic field_start_next;
  logic stream_abort;

  assign field_start_next = cur_waiting && prev_waiting && ref_waiting && !field_active && !field_start;

  assign stream_abort = (cur_framing_error || prev_framing_error || ref_framing_error) && field_active;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      field_start <= 1'b0;
    end else begin
      field_start <= field_start_next;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      field_active <= 1'b0;
    end else if (field_start) begin
      field_active <= 1'b1;
    end else if (stream_abort || field_done) begin
      field_active <= 1'b0;
    end
  end

  // The ingests see the abort at once, and the far units one cycle later
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      field_abort <= 1'b0;
    end else begin
      field_abort <= stream_abort;
    end
  end

  // Status flags for the register file
  logic cur_error_flag;
  logic prev_error_flag;
  logic ref_error_flag;
  logic cur_skip_flag;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cur_error_flag <= 1'b0;
      prev_error_flag <= 1'b0;
      ref_error_flag <= 1'b0;
      cur_skip_flag <= 1'b0;
    end else begin
      cur_error_flag <= cur_framing_error || cur_missing_tuser;
      prev_error_flag <= prev_framing_error || prev_missing_tuser;
      ref_error_flag <= ref_framing_error || ref_missing_tuser;
      cur_skip_flag <= cur_field_skipped;
    end
  end

  // Field n
  logic        cur_wr_en;
  logic [0:0]  cur_wr_bank;
  logic [8:0]  cur_wr_addr;
  logic [31:0] cur_wr_data;
  logic        cur_rd_en;
  logic [8:0]  cur_rd_addr;
  logic [63:0] cur_rd_data;

  field_ingest #(
    .SLOT_BITS (3),
    .BANK_BITS (1)
  ) u_cur_ingest (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .s_tdata       (cur_tdata),
    .s_tvalid      (cur_tvalid),
    .s_tready      (cur_tready),
    .s_tuser       (cur_tuser),
    .s_tlast       (cur_tlast),
    .field_start_next (field_start_next),
    .field_start   (field_start),
    .field_abort   (stream_abort),
    .field_lines   (field_lines),
    .field_columns (field_columns),
    .skip_field    (prev_missing_tuser || ref_missing_tuser),
    .release_line  (cur_release),
    .waiting       (cur_waiting),
    .framing_error (cur_framing_error),
    .missing_tuser (cur_missing_tuser),
    .field_skipped (cur_field_skipped),
    .lines_done    (cur_lines_done),
    .wr_en         (cur_wr_en),
    .wr_bank       (cur_wr_bank),
    .wr_addr       (cur_wr_addr),
    .wr_data       (cur_wr_data)
  );

  band_memory #(
    .BANKS (2)
  ) u_cur_band (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (cur_wr_en),
    .wr_bank   (cur_wr_bank),
    .wr_addr   (cur_wr_addr),
    .wr_data   (cur_wr_data),
    .rd_en     (cur_rd_en),
    .rd_addr   (cur_rd_addr),
    .rd_data   (cur_rd_data)
  );

  // Field n-1. Its skipped-field pulse is not needed, because parity
  // follows the cur stream.
  logic         prev_wr_en;
  logic [1:0]   prev_wr_bank;
  logic [8:0]   prev_wr_addr;
  logic [31:0]  prev_wr_data;
  logic         prev_rd_en;
  logic [8:0]   prev_rd_addr;
  logic [127:0] prev_rd_data;

  /* verilator lint_off PINCONNECTEMPTY */
  field_ingest #(
    .SLOT_BITS (4),
    .BANK_BITS (2)
  ) u_prev_ingest (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .s_tdata       (prev_tdata),
    .s_tvalid      (prev_tvalid),
    .s_tready      (prev_tready),
    .s_tuser       (prev_tuser),
    .s_tlast       (prev_tlast),
    .field_start_next (field_start_next),
    .field_start   (field_start),
    .field_abort   (stream_abort),
    .field_lines   (field_lines),
    .field_columns (field_columns),
    .skip_field    (cur_missing_tuser || ref_missing_tuser),
    .release_line  (prev_release),
    .waiting       (prev_waiting),
    .framing_error (prev_framing_error),
    .missing_tuser (prev_missing_tuser),
    .field_skipped (),
    .lines_done    (prev_lines_done),
    .wr_en         (prev_wr_en),
    .wr_bank       (prev_wr_bank),
    .wr_addr       (prev_wr_addr),
    .wr_data       (prev_wr_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  band_memory #(
    .BANKS (4)
  ) u_prev_band (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (prev_wr_en),
    .wr_bank   (prev_wr_bank),
    .wr_addr   (prev_wr_addr),
    .wr_data   (prev_wr_data),
    .rd_en     (prev_rd_en),
    .rd_addr   (prev_rd_addr),
    .rd_data   (prev_rd_data)
  );

  // Field n-2
  logic         ref_wr_en;
  logic [1:0]   ref_wr_bank;
  logic [8:0]   ref_wr_addr;
  logic [31:0]  ref_wr_data;
  logic         ref_rd_en;
  logic [8:0]   ref_rd_addr;
  logic [127:0] ref_rd_data;

  /* verilator lint_off PINCONNECTEMPTY */
  field_ingest #(
    .SLOT_BITS (4),
    .BANK_BITS (2)
  ) u_ref_ingest (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .s_tdata       (ref_tdata),
    .s_tvalid      (ref_tvalid),
    .s_tready      (ref_tready),
    .s_tuser       (ref_tuser),
    .s_tlast       (ref_tlast),
    .field_start_next (field_start_next),
    .field_start   (field_start),
    .field_abort   (stream_abort),
    .field_lines   (field_lines),
    .field_columns (field_columns),
    .skip_field    (cur_missing_tuser || prev_missing_tuser),
    .release_line  (ref_release),
    .waiting       (ref_waiting),
    .framing_error (ref_framing_error),
    .missing_tuser (ref_missing_tuser),
    .field_skipped (),
    .lines_done    (ref_lines_done),
    .wr_en         (ref_wr_en),
    .wr_bank       (ref_wr_bank),
    .wr_addr       (ref_wr_addr),
    .wr_data       (ref_wr_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  band_memory #(
    .BANKS (4)
  ) u_ref_band (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (ref_wr_en),
    .wr_bank   (ref_wr_bank),
    .wr_addr   (ref_wr_addr),
    .wr_data   (ref_wr_data),
    .rd_en     (ref_rd_en),
    .rd_addr   (ref_rd_addr),
    .rd_data   (ref_rd_data)
  );

  // Search engine
  logic         colo_req;
  logic [10:0]  colo_block;
  logic         colo_ack;
  logic [6:0]   colo_vx;
  logic [3:0]   colo_vy;
  logic         blk_valid;
  logic         blk_ready;
  logic [6:0]   blk_row;
  logic [4:0]   blk_col;
  logic         blk_last;
  logic [6:0]   blk_vx;
  logic [3:0]   blk_vy;
  logic [13:0]  blk_sad;
  logic [511:0] blk_pixels;
  logic         engine_busy;

  search_engine #(
    .SAD_COLUMNS (SAD_COLUMNS)
  ) u_search_engine (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .field_start    (field_start),
    .field_abort    (field_abort),
    .field_lines    (field_lines),
    .field_columns  (field_columns),
    .ref_lines_done (ref_lines_done),
    .cur_lines_done (cur_lines_done),
    .ref_rd_en      (ref_rd_en),
    .ref_rd_addr    (ref_rd_addr),
    .ref_rd_data    (ref_rd_data),
    .cur_rd_en      (cur_rd_en),
    .cur_rd_addr    (cur_rd_addr),
    .cur_rd_data    (cur_rd_data),
    .ref_release    (ref_release),
    .cur_release    (cur_release),
    .colo_req       (colo_req),
    .colo_block     (colo_block),
    .colo_ack       (colo_ack),
    .colo_vx        (colo_vx),
    .colo_vy        (colo_vy),
    .blk_valid      (blk_valid),
    .blk_ready      (blk_ready),
    .blk_row        (blk_row),
    .blk_col        (blk_col),
    .blk_last       (blk_last),
    .blk_vx         (blk_vx),
    .blk_vy         (blk_vy),
    .blk_sad        (blk_sad),
    .blk_pixels     (blk_pixels),
    .busy           (engine_busy)
  );

  // Every unit is idle again before the next field starts
  always @(posedge clk) begin
    if (field_start) begin
      assert (!engine_busy);
    end
  end

  // Residual unit
  logic        res_valid;
  logic        res_ready;
  logic [4:0]  res_col;
  logic        res_last;
  logic [6:0]  res_vx;
  logic [3:0]  res_vy;
  logic [13:0] res_sad;
  logic [3:0]  res_bin;
  logic        res_flat;
  logic [1:0]  res_verdict;

  // Row and residuals are not stored in a record
  /* verilator lint_off PINCONNECTEMPTY */
  residual_unit u_residual_unit (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .field_start      (field_start),
    .field_abort      (field_abort),
    .field_lines      (field_lines),
    .field_columns    (field_columns),
    .field_parity     (field_parity),
    .field_no_data    (field_no_data),
    .field_flat_limit (field_flat_limit),
    .prev_lines_done  (prev_lines_done),
    .prev_rd_en       (prev_rd_en),
    .prev_rd_addr     (prev_rd_addr),
    .prev_rd_data     (prev_rd_data),
    .prev_release     (prev_release),
    .blk_valid        (blk_valid),
    .blk_ready        (blk_ready),
    .blk_row          (blk_row),
    .blk_col          (blk_col),
    .blk_last         (blk_last),
    .blk_vx           (blk_vx),
    .blk_vy           (blk_vy),
    .blk_sad          (blk_sad),
    .blk_pixels       (blk_pixels),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_row          (),
    .res_col          (res_col),
    .res_last         (res_last),
    .res_vx           (res_vx),
    .res_vy           (res_vy),
    .res_sad          (res_sad),
    .res_r0           (),
    .res_r1           (),
    .res_bin          (res_bin),
    .res_flat         (res_flat),
    .res_verdict      (res_verdict)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Record store
  logic field_end;
  logic video_block;
  logic film_block;

  record_store u_record_store (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .field_start    (field_start),
    .field_abort    (field_abort),
    .field_columns  (field_columns),
    .field_new_size (field_new_size),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_col        (res_col),
    .res_last       (res_last),
    .res_vx         (res_vx),
    .res_vy         (res_vy),
    .res_sad        (res_sad),
    .res_verdict    (res_verdict),
    .colo_req       (colo_req),
    .colo_block     (colo_block),
    .colo_ack       (colo_ack),
    .colo_vx        (colo_vx),
    .colo_vy        (colo_vy),
    .rec_tdata      (rec_tdata),
    .rec_tvalid     (rec_tvalid),
    .rec_tready     (rec_tready),
    .rec_tuser      (rec_tuser),
    .rec_tlast      (rec_tlast),
    .video_block    (video_block),
    .film_block     (film_block),
    .field_end      (field_end)
  );

  // Statistics
  logic [4:0]  hist_addr;
  logic        hist_load;
  logic [11:0] hist_data;
  logic [11:0] last_same;
  logic [11:0] last_new;
  logic [11:0] last_video;
  logic [11:0] last_film;
  logic [15:0] hist_field;
  logic        hist_valid;
  logic        swap_done;

  field_statistics u_field_statistics (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .field_start  (field_start),
    .field_abort  (field_abort),
    .field_count  (field_count),
    .stat_valid   (res_valid && res_ready),
    .stat_verdict (res_verdict),
    .stat_bin     (res_bin),
    .stat_flat    (res_flat),
    .stat_vx      (res_vx),
    .stat_vy      (res_vy),
    .stat_video   (video_block),
    .stat_film    (film_block),
    .field_end    (field_end),
    .hist_addr    (hist_addr),
    .hist_load    (hist_load),
    .hist_data    (hist_data),
    .last_same    (last_same),
    .last_new     (last_new),
    .last_video   (last_video),
    .last_film    (last_film),
    .hist_field   (hist_field),
    .hist_valid   (hist_valid),
    .swap_done    (swap_done)
  );

  // Cadence and decision link
  logic        dec_empty;
  logic        dec_load;
  logic [31:0] dec_word;
  logic        lock;
  logic [2:0]  phase;
  logic [1:0]  cadence;
  logic        cadence_break;

  cadence_detector u_cadence_detector (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .field_abort       (field_abort),
    .swap_done         (swap_done),
    .last_same         (last_same),
    .last_new          (last_new),
    .last_video        (last_video),
    .last_film         (last_film),
    .field_class_min   (field_class_min),
    .field_lock_fields (field_lock_fields),
    .field_parity      (field_parity),
    .field_count       (field_count),
    .dec_empty         (dec_empty),
    .dec_load          (dec_load),
    .dec_word          (dec_word),
    .field_done        (field_done),
    .lock              (lock),
    .phase             (phase),
    .cadence           (cadence),
    .cadence_break     (cadence_break)
  );

  decision_out u_decision_out (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .dec_load  (dec_load),
    .dec_word  (dec_word),
    .dec_ready (dec_ready),
    .dec_data  (dec_data),
    .dec_valid (dec_valid),
    .dec_empty (dec_empty)
  );

  // Registers
  logic        req_level;
  logic        req_we;
  logic [7:0]  req_addr;
  logic [20:0] req_wdata;
  logic        ack_level;
  logic [31:0] rdata;

  register_file u_register_file (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .req_level          (req_level),
    .req_we             (req_we),
    .req_addr           (req_addr),
    .req_wdata          (req_wdata),
    .ack_level          (ack_level),
    .rdata              (rdata),
    .field_start_next   (field_start_next),
    .field_abort        (field_abort),
    .busy               (field_active),
    .cur_framing_error  (cur_error_flag),
    .prev_framing_error (prev_error_flag),
    .ref_framing_error  (ref_error_flag),
    .cur_field_skipped  (cur_skip_flag),
    .lock               (lock),
    .phase              (phase),
    .cadence            (cadence),
    .cadence_break      (cadence_break),
    .hist_addr          (hist_addr),
    .hist_load          (hist_load),
    .hist_data          (hist_data),
    .last_same          (last_same),
    .last_new           (last_new),
    .hist_field         (hist_field),
    .hist_valid         (hist_valid),
    .field_lines        (field_lines),
    .field_columns      (field_columns),
    .field_parity       (field_parity),
    .field_count        (field_count),
    .field_no_data      (field_no_data),
    .field_new_size     (field_new_size),
    .field_flat_limit   (field_flat_limit),
    .field_class_min    (field_class_min),
    .field_lock_fields  (field_lock_fields)
  );

  register_bridge u_register_bridge (
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_domain_rst_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .ack_level     (ack_level),
    .rdata         (rdata),
    .core_in_reset (!core_rst_n),
    .req_level     (req_level),
    .req_we        (req_we),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata)
  );

endmodule
