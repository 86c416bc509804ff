// Field stream slave: checks the framing of one field stream and writes its
// lines into the line band. Each beat is looked at while tready is low and
// taken in the next cycle, so tready is a register and a stream moves at
// most one beat every two cycles. A field starts on all three streams
// together, so a tuser beat waits at the head until the barrier opens.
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

  input  logic                 field_start_next,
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
  logic       start_error;
  logic       take_write;
  logic       accepted;

  // Position of the beat at the head
  logic       line_end;
  logic [8:0] line_next;
  logic       field_end;

  assign line_end = (beat[1:0] == 2'b11) && (beat[6:2] == field_columns - 5'd1);
  assign line_next = line + 9'd1;
  assign field_end = line_end && (line_next == field_lines);

  // A beat is judged while tready is low. The source must hold it, so the
  // verdict taken now applies to the beat that transfers in the next cycle.
  logic head;
  logic head_plain;
  logic head_tuser;

  assign head = s_tvalid && !s_tready;
  assign head_plain = head && !s_tuser;
  assign head_tuser = head && s_tuser;

  // Checks on the head beat
  logic short_line;
  logic long_line;
  logic early_tuser;
  logic write_head;

  assign short_line = (state == ACTIVE) && head_plain && line_fits && s_tlast && !line_end;
  assign long_line = (state == ACTIVE) && head_plain && line_fits && !s_tlast && line_end;
  assign early_tuser = (state == ACTIVE) && head_tuser;
  assign write_head = (state == ACTIVE) && head_plain && line_fits && !short_line && !long_line;

  assign framing_error = short_line || long_line || early_tuser || start_error;

  // Skipped and missing fields
  logic skip_head;
  logic done_plain;

  assign skip_head = head_tuser && skip_pending && (state != ACTIVE);
  assign done_plain = (state == DONE) && head_plain;

  // A stream that was already skipping this field gives no new skip to the
  // others, because they are skipping the same field.
  assign missing_tuser = done_plain && !skip_pending;
  assign field_skipped = skip_head || done_plain;

  assign waiting = (state == WAIT) && head_tuser && !skip_pending;

  // Ready for one cycle after each beat that may be taken
  logic take_next;

  assign take_next = !field_abort && (write_head || skip_head || ((state == DISCARD) && head_plain) || field_start_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_tready <= 1'b0;
    end else begin
      s_tready <= take_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_write <= 1'b0;
    end else begin
      take_write <= write_head && !field_abort;
    end
  end

  assign accepted = s_tvalid && s_tready;

  // State
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= DISCARD;
    end else if (field_abort) begin
      state <= DISCARD;
    end else begin
      case (state)
        DISCARD: begin
          if (head_tuser && !skip_pending) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (field_start) begin
            state <= ACTIVE;
          end else if (skip_head) begin
            state <= DISCARD;
          end
        end
        ACTIVE: begin
          if (framing_error) begin
            state <= DISCARD;
          end else if (take_write && line_end && field_end) begin
            state <= DONE;
          end
        end
        DONE: begin
          if (done_plain || skip_head) begin
            state <= DISCARD;
          end else if (head_tuser) begin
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
    end else if (skip_head || done_plain) begin
      skip_pending <= 1'b0;
    end else if (skip_field) begin
      skip_pending <= 1'b1;
    end
  end

  // The tuser beat is pixels 0 to 3 of line 0, and the field is one beat
  // wide at least, so the field's first beat never ends a line.
  logic start_short;

  assign start_short = field_start && s_tlast;

  // Beat and line counters
  logic beat_write;
  logic line_advance;

  assign beat_write = take_write && accepted && !field_abort;
  assign line_advance = beat_write && line_end;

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

  // A start beat that carries tlast is a short line, reported in the next
  // cycle through the same abort path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_error <= 1'b0;
    end else begin
      start_error <= start_short;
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

  assign release_limit = {1'b0, release_line} + 10'(DEPTH);

  assign line_fits = {1'b0, line} < release_limit;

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

  // The barrier raises field_start only while every stream waits, and a
  // scheduled beat always transfers, since the source holds a valid beat.
  always @(posedge clk) begin
    if (field_start) begin
      assert (state == WAIT && !skip_pending);
    end
    if (s_tready) begin
      assert (s_tvalid);
    end
  end

endmodule
