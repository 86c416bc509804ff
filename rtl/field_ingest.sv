// Field stream slave: checks the framing of one field stream and writes its
// lines into the line band. A field starts on all three streams together,
// so a tuser beat waits at the head until the top level raises field_start.
// A line is written only once the reader has released the slot it lands in.
module field_ingest #(
  parameter int SLOT_BITS = 4,
  parameter int BANK_BITS = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [31:0]          s_tdata,
  input  logic                 s_tvalid,
  output logic                 s_tready,
  input  logic                 s_tuser,
  input  logic                 s_tlast,

  input  logic                 field_start,
  input  logic                 field_abort,
  input  logic [8:0]           field_lines,
  input  logic [4:0]           field_columns,
  input  logic                 skip_field,
  input  logic [8:0]           release_line,

  output logic                 waiting,
  output logic                 framing_error,
  output logic                 missing_tuser,
  output logic                 field_skipped,
  output logic [8:0]           lines_done,

  output logic                 wr_en,
  output logic [BANK_BITS-1:0] wr_bank,
  output logic [8:0]           wr_addr,
  output logic [31:0]          wr_data
);

  localparam int DEPTH = 1 << SLOT_BITS;
  localparam int GROUP_BITS = 9 - SLOT_BITS;

  typedef enum logic [1:0] {
    DISCARD,
    WAIT,
    ACTIVE,
    DONE
  } state_t;

  state_t     state;
  logic [6:0] beat;
  logic [8:0] line;
  logic       skip_pending;
  logic       line_fits;
  logic       first_beat_short;

  // Position in the field
  logic       line_end;
  logic [8:0] line_next;
  logic       field_end;

  assign line_end = (beat[1:0] == 2'b11) && (beat[6:2] == field_columns - 5'd1);
  assign line_next = line + 9'd1;
  assign field_end = line_end && (line_next == field_lines);

  // Handshake
  logic plain_open;
  logic tuser_open;
  logic accepted;

  assign plain_open = (state == DISCARD) || (state == DONE) || ((state == ACTIVE) && line_fits);
  assign tuser_open = ((state != ACTIVE) && skip_pending) || ((state == WAIT) && field_start);
  assign s_tready = rst_n && (s_tuser ? tuser_open : plain_open);
  assign accepted = s_tvalid && s_tready;

  // Beat checks
  logic beat_taken;
  logic short_line;
  logic long_line;
  logic early_tuser;
  logic beat_write;
  logic line_advance;

  assign beat_taken = (state == ACTIVE) && accepted && !s_tuser;
  assign short_line = beat_taken && s_tlast && !line_end;
  assign long_line = beat_taken && !s_tlast && line_end;
  assign early_tuser = (state == ACTIVE) && s_tvalid && s_tuser;
  assign beat_write = beat_taken && !short_line && !long_line;
  assign line_advance = beat_write && line_end;

  assign framing_error = short_line || long_line || early_tuser || first_beat_short;

  // Skipped fields
  logic skip_taken;
  logic done_plain;

  assign skip_taken = accepted && s_tuser && skip_pending && (state != ACTIVE);
  assign done_plain = (state == DONE) && accepted && !s_tuser;

  // A stream that was already skipping this field gives no new skip to the
  // others, because they are skipping the same field.
  assign missing_tuser = done_plain && !skip_pending;
  assign field_skipped = skip_taken || done_plain;

  assign waiting = (state == WAIT) && !skip_pending;

  // State
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= DISCARD;
    end else if (field_abort) begin
      state <= DISCARD;
    end else begin
      case (state)
        DISCARD: begin
          if (s_tvalid && s_tuser && !skip_pending) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (field_start) begin
            state <= ACTIVE;
          end else if (skip_taken) begin
            state <= DISCARD;
          end
        end
        ACTIVE: begin
          if (framing_error) begin
            state <= DISCARD;
          end else if (line_advance && field_end) begin
            state <= DONE;
          end
        end
        DONE: begin
          if (done_plain || skip_taken) begin
            state <= DISCARD;
          end else if (s_tvalid && s_tuser) begin
            state <= WAIT;
          end
        end
        default: begin
          state <= DISCARD;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_pending <= 1'b0;
    end else if (skip_taken || done_plain) begin
      skip_pending <= 1'b0;
    end else if (skip_field) begin
      skip_pending <= 1'b1;
    end
  end

  // The tuser beat is never the last of a line, so tlast on it is a short
  // line. It is reported in the next cycle, once the field has started.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_beat_short <= 1'b0;
    end else begin
      first_beat_short <= field_start && s_tlast;
    end
  end

  // Beat and line counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= '0;
      line <= '0;
    end else if (field_start) begin
      beat <= 7'd1;
      line <= '0;
    end else if (field_abort) begin
      beat <= '0;
      line <= '0;
    end else if (line_advance) begin
      beat <= '0;
      line <= line_next;
    end else if (beat_write) begin
      beat <= beat + 7'd1;
    end
  end

  // lines_done trails line by one cycle, in step with the band write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lines_done <= '0;
    end else if (field_start || field_abort) begin
      lines_done <= '0;
    end else begin
      lines_done <= line;
    end
  end

  // Band space
  logic [9:0] release_limit;
  logic       fits_same;
  logic       fits_next;

  assign release_limit = {1'b0, release_line} + 10'(DEPTH);
  assign fits_same = {1'b0, line} < release_limit;
  assign fits_next = {1'b0, line_next} < release_limit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_fits <= 1'b0;
    end else if (field_start) begin
      line_fits <= 1'b1;
    end else if (line_advance) begin
      line_fits <= fits_next;
    end else begin
      line_fits <= fits_same;
    end
  end

  // Band write
  logic [6:0]           write_beat;
  logic [SLOT_BITS-1:0] write_slot;

  assign write_beat = field_start ? 7'd0 : beat;
  assign write_slot = field_start ? '0 : line[SLOT_BITS-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= field_start || beat_write;
    end
  end

  always_ff @(posedge clk) begin
    wr_bank <= write_beat[BANK_BITS-1:0];
    wr_addr <= {write_slot, write_beat[BANK_BITS +: GROUP_BITS]};
    wr_data <= s_tdata;
  end

  // The barrier raises field_start only while every stream waits
  always @(posedge clk) begin
    if (field_start) begin
      assert (state == WAIT && !skip_pending);
    end
  end

endmodule
