// Register map on the core clock. An access is performed once when the
// synchronized request rises, and the acknowledge stays up until the
// request falls. The read data and the acknowledge have no reset, so a core
// reset after the answer does not disturb a transfer in flight. The field
// context is latched one cycle ahead of field_start, so every unit sees the
// new field's values in the field_start cycle itself.
module register_file (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req_level,
  input  logic        req_we,
  input  logic [7:0]  req_addr,
  input  logic [20:0] req_wdata,
  output logic        ack_level,
  output logic [31:0] rdata,

  input  logic        field_start_next,
  input  logic        field_abort,
  input  logic        busy,
  input  logic        cur_framing_error,
  input  logic        prev_framing_error,
  input  logic        ref_framing_error,
  input  logic        cur_field_skipped,
  input  logic        lock,
  input  logic [2:0]  phase,
  input  logic [1:0]  cadence,
  // Revision B sets STATUS bit 15 from this pulse
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        cadence_break,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [4:0]  hist_addr,
  output logic        hist_load,
  input  logic [11:0] hist_data,
  input  logic [11:0] last_same,
  input  logic [11:0] last_new,
  input  logic [15:0] hist_field,
  input  logic        hist_valid,

  output logic [8:0]  field_lines,
  output logic [4:0]  field_columns,
  output logic        field_parity,
  output logic [15:0] field_count,
  output logic        field_no_data,
  output logic        field_new_size,
  output logic [15:0] field_flat_limit,
  output logic [11:0] field_class_min,
  output logic [3:0]  field_lock_fields
);

  // Request synchronizer
  logic request_sync;

  sync_cell u_request_sync (
    .clk      (clk),
    .data_in  (req_level),
    .data_out (request_sync)
  );

  // Access strobes
  logic access;
  logic write_strobe;
  logic status_read;

  // The access waits one cycle after the request is seen, so that the
  // histogram word is fetched under an enable from the synchronizer.
  logic request_seen;

  always_ff @(posedge clk) begin
    request_seen <= request_sync && !ack_level;
  end

  assign hist_load = request_sync && !ack_level;
  assign access = request_sync && request_seen && !ack_level && rst_n;
  assign write_strobe = access && req_we;
  assign status_read = access && !req_we && (req_addr == 8'h02);

  always_ff @(posedge clk) begin
    ack_level <= request_sync && (ack_level || access);
  end

  // Host registers
  logic        start_parity;
  logic [8:0]  size_lines;
  logic [4:0]  size_columns;
  logic [15:0] flat_limit;
  logic [11:0] class_min;
  logic [3:0]  lock_fields;
  logic        control_write;

  assign control_write = write_strobe && (req_addr == 8'h01);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_parity <= 1'b0;
    end else if (control_write) begin
      start_parity <= req_wdata[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      size_lines <= 9'd270;
      size_columns <= 5'd30;
    end else if (write_strobe && (req_addr == 8'h03)) begin
      size_lines <= req_wdata[8:0];
      size_columns <= req_wdata[20:16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flat_limit <= 16'h0100;
    end else if (write_strobe && (req_addr == 8'h04)) begin
      flat_limit <= req_wdata[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      class_min <= 12'h020;
      lock_fields <= 4'hA;
    end else if (write_strobe && (req_addr == 8'h05)) begin
      class_min <= req_wdata[11:0];
      lock_fields <= req_wdata[19:16];
    end
  end

  // Clear-on-read status, a set in the cycle of the read wins
  logic [2:0] framing_flags;
  logic       abandon_flag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing_flags <= '0;
      abandon_flag <= 1'b0;
    end else begin
      framing_flags <= {ref_framing_error, prev_framing_error, cur_framing_error} | (framing_flags & {3{!status_read}});
      abandon_flag <= field_abort || (abandon_flag && !status_read);
    end
  end

  // Field count and the early fields after reset. The start strobe arrives
  // late, so we count each start one cycle later from a registered copy and
  // keep the strobe out of the carry chain. Starts are never back to back,
  // so the count has always caught up by the next start.
  logic [15:0] count;
  logic        count_step;
  logic [1:0]  fields_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_step <= 1'b0;
      count <= '0;
    end else begin
      count_step <= field_start_next;
      if (count_step) begin
        count <= count + 16'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fields_seen <= '0;
    end else if (field_start_next) begin
      if (fields_seen != 2'd2) begin
        fields_seen <= fields_seen + 2'd1;
      end
    end
  end

  // Parity. CONTROL is loaded at the first start after a reset or a write,
  // and every later start or skipped field toggles. A write in the cycle of
  // a start still uses the old value and is loaded at the next start.
  logic parity_reload;
  logic parity_next;
  logic parity_now;

  assign parity_now = parity_reload ? start_parity : parity_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_reload <= 1'b1;
    end else if (control_write) begin
      parity_reload <= 1'b1;
    end else if (field_start_next) begin
      parity_reload <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_next <= 1'b0;
    end else if (field_start_next) begin
      parity_next <= !parity_now;
    end else if (cur_field_skipped) begin
      parity_next <= !parity_next;
    end
  end

  // Clamped size and limits
  logic [8:0] lines_clamped;
  logic [4:0] columns_clamped;
  logic [3:0] lock_clamped;

  always_comb begin
    if (size_lines < 9'd8) begin
      lines_clamped = 9'd8;
    end else if (size_lines > 9'd270) begin
      lines_clamped = 9'd270;
    end else begin
      lines_clamped = size_lines;
    end
  end

  always_comb begin
    if (size_columns < 5'd2) begin
      columns_clamped = 5'd2;
    end else if (size_columns > 5'd30) begin
      columns_clamped = 5'd30;
    end else begin
      columns_clamped = size_columns;
    end
  end

  assign lock_clamped = (lock_fields == 4'd0) ? 4'd1 : lock_fields;

  // Field context
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_lines <= 9'd270;
      field_columns <= 5'd30;
      field_parity <= 1'b0;
      field_count <= '0;
      field_no_data <= 1'b1;
      field_new_size <= 1'b0;
      field_flat_limit <= 16'h0100;
      field_class_min <= 12'h020;
      field_lock_fields <= 4'hA;
    end else if (field_start_next) begin
      field_lines <= lines_clamped;
      field_columns <= columns_clamped;
      field_parity <= parity_now;
      field_count <= count;
      field_no_data <= (fields_seen != 2'd2);
      field_new_size <= (lines_clamped != field_lines) || (columns_clamped != field_columns);
      field_flat_limit <= flat_limit;
      field_class_min <= class_min;
      field_lock_fields <= lock_clamped;
    end
  end

  // Read data
  logic [31:0] status;
  logic [31:0] read_value;

  assign status = {16'd0, 1'b0, 3'd0, abandon_flag, framing_flags, busy, field_parity, lock, cadence, phase};
  assign hist_addr = {req_addr[5], req_addr[3:0]};

  always_comb begin
    read_value = '0;
    case (req_addr)
      8'h00: read_value = 32'h4956_5443;
      8'h01: read_value = {31'd0, start_parity};
      8'h02: read_value = status;
      8'h03: read_value = {11'd0, size_columns, 7'd0, size_lines};
      8'h04: read_value = {16'd0, flat_limit};
      8'h05: read_value = {12'd0, lock_fields, 4'd0, class_min};
      8'h06: read_value = {16'd0, count};
      8'h07: read_value = {4'd0, last_new, 4'd0, last_same};
      8'h08: read_value = {15'd0, hist_valid, hist_field};
      default: begin
        if ((req_addr[7:4] == 4'h1) || (req_addr[7:4] == 4'h2)) begin
          read_value = {20'd0, hist_data};
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (access) begin
      rdata <= read_value;
    end
  end

endmodule
