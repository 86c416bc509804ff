// Bit-exact reference model of the ivtc analyzer
package ivtc_model_pkg;

  localparam int CLASS_U = 0;
  localparam int CLASS_S = 1;
  localparam int CLASS_N = 2;
  localparam int CLASS_V = 3;

  localparam int VERDICT_NO_DATA = 0;
  localparam int VERDICT_SAME = 1;
  localparam int VERDICT_NEW = 2;
  localparam int VERDICT_FLAT = 3;

  localparam bit [31:0] ID_VALUE = 32'h4956_5443;
  localparam bit [31:0] FIELD_SIZE_RESET = 32'h001E_010E;
  localparam bit [31:0] FLAT_LIMIT_RESET = 32'h0000_0100;
  localparam bit [31:0] CADENCE_CONFIG_RESET = 32'h000A_0020;

  localparam int ADDR_ID = 8'h00;
  localparam int ADDR_CONTROL = 8'h01;
  localparam int ADDR_STATUS = 8'h02;
  localparam int ADDR_FIELD_SIZE = 8'h03;
  localparam int ADDR_FLAT_LIMIT = 8'h04;
  localparam int ADDR_CADENCE_CONFIG = 8'h05;
  localparam int ADDR_FIELD_COUNT = 8'h06;
  localparam int ADDR_VERDICT_COUNT = 8'h07;
  localparam int ADDR_HIST_FIELD = 8'h08;
  localparam int ADDR_RATIO_HIST = 8'h10;
  localparam int ADDR_MOTION_HIST = 8'h20;

  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int median3(int a, int b, int c);
    int low;
    int high;
    low = (a < b) ? a : b;
    high = (a < b) ? b : a;
    if (c < low) return low;
    if (c > high) return high;
    return c;
  endfunction

  // One field of luma, line-major
  class field_image;
    int lines;
    int width;
    byte unsigned pixel[];

    function new(int lines, int width);
      this.lines = lines;
      this.width = width;
      pixel = new[lines * width];
    endfunction

    function int at(int y, int x);
      return pixel[clamp(y, 0, lines - 1) * width + clamp(x, 0, width - 1)];
    endfunction

    function void put(int y, int x, int value);
      pixel[y * width + x] = value[7:0];
    endfunction
  endclass

  // Per-block detail kept for mismatch reports
  typedef struct {
    int center_x;
    int center_y;
    int vector_x;
    int vector_y;
    int sad;
    int r0;
    int r1;
    bit flat;
    int bin;
    int verdict;
  } block_detail_t;

  class ivtc_model;

    // Register values as written
    bit [31:0] control;
    bit [31:0] field_size;
    bit [31:0] flat_limit_reg;
    bit [31:0] cadence_config;

    // Field context latched at the start
    int lines;
    int columns;
    int width;
    int rows;
    int blocks;
    int flat_limit;
    int class_min;
    int lock_fields;
    bit parity;
    bit parity_load;
    int field_count;
    int this_count;
    int starts_since_reset;
    bit no_data;
    bit colo_valid;

    // Record memories
    bit [31:0] records[];
    block_detail_t detail[];
    bit [31:0] previous[];
    bit previous_valid;
    int previous_lines;
    int previous_columns;

    // Statistics of the field in progress and the host copy
    int ratio_hist[16];
    int motion_hist[16];
    int n_same;
    int n_new;
    int n_video;
    int n_film;
    int host_ratio[16];
    int host_motion[16];
    int host_same;
    int host_new;
    int host_field;
    bit host_valid;

    // Cadence
    int history[5];
    bit locked;
    int cadence;
    int phase;
    int run32;
    int run22;
    bit matched32;
    bit matched22;
    int phase32;
    int phase22;
    bit break_pending;
    int field_class;
    bit cadence_break;
    bit [31:0] decision;

    // STATUS follows the last decision word loaded
    int status_phase;
    int status_cadence;
    bit status_lock;

    function new();
      reset();
    endfunction

    // Core reset

    function void reset();
      control = 0;
      field_size = FIELD_SIZE_RESET;
      flat_limit_reg = FLAT_LIMIT_RESET;
      cadence_config = CADENCE_CONFIG_RESET;
      parity = 0;
      parity_load = 1;
      field_count = 0;
      starts_since_reset = 0;
      previous_valid = 0;
      previous_lines = 0;
      previous_columns = 0;
      clear_statistics();
      foreach (host_ratio[k]) host_ratio[k] = 0;
      foreach (host_motion[k]) host_motion[k] = 0;
      host_same = 0;
      host_new = 0;
      host_field = 0;
      host_valid = 0;
      foreach (history[k]) history[k] = CLASS_U;
      locked = 0;
      cadence = 0;
      phase = 0;
      run32 = 0;
      run22 = 0;
      matched32 = 0;
      matched22 = 0;
      phase32 = 0;
      phase22 = 0;
      break_pending = 0;
      field_class = CLASS_U;
      cadence_break = 0;
      decision = 0;
      status_phase = 0;
      status_cadence = 0;
      status_lock = 0;
    endfunction

    function void clear_statistics();
      foreach (ratio_hist[k]) ratio_hist[k] = 0;
      foreach (motion_hist[k]) motion_hist[k] = 0;
      n_same = 0;
      n_new = 0;
      n_video = 0;
      n_film = 0;
    endfunction

    // Register writes and reads

    function void write_register(int address, bit [31:0] data);
      case (address)
        ADDR_CONTROL: begin
          control = data;
          parity_load = 1;
        end
        ADDR_FIELD_SIZE: field_size = data;
        ADDR_FLAT_LIMIT: flat_limit_reg = data;
        ADDR_CADENCE_CONFIG: cadence_config = data;
        default: ;
      endcase
    endfunction

    // STATUS bits 7 to 11 depend on timing and are left to the caller
    function bit [31:0] read_register(int address);
      bit [31:0] value;
      value = 0;
      if (address == ADDR_ID) value = ID_VALUE;
      else if (address == ADDR_CONTROL) value = control;
      else if (address == ADDR_STATUS) begin
        value[2:0] = status_phase[2:0];
        value[4:3] = status_cadence[1:0];
        value[5] = status_lock;
        value[6] = parity;
      end
      else if (address == ADDR_FIELD_SIZE) value = field_size;
      else if (address == ADDR_FLAT_LIMIT) value = flat_limit_reg;
      else if (address == ADDR_CADENCE_CONFIG) value = cadence_config;
      else if (address == ADDR_FIELD_COUNT) value = {16'h0, field_count[15:0]};
      else if (address == ADDR_VERDICT_COUNT) value = {4'h0, host_new[11:0], 4'h0, host_same[11:0]};
      else if (address == ADDR_HIST_FIELD) value = {15'h0, host_valid, host_field[15:0]};
      else if (address >= ADDR_RATIO_HIST && address < ADDR_RATIO_HIST + 16)
        value = {20'h0, host_ratio[address - ADDR_RATIO_HIST][11:0]};
      else if (address >= ADDR_MOTION_HIST && address < ADDR_MOTION_HIST + 16)
        value = {20'h0, host_motion[address - ADDR_MOTION_HIST][11:0]};
      return value;
    endfunction

    // A field of the source skipped for a missing tuser still counts for parity
    function void skip_field();
      parity = ~parity;
    endfunction

    // Field start

    function void start_field(field_image cur, field_image prev, field_image reference);
      lines = clamp(field_size[8:0], 8, 270);
      columns = clamp(field_size[20:16], 2, 30);
      width = 16 * columns;
      rows = (lines + 3) / 4;
      blocks = rows * columns;
      flat_limit = flat_limit_reg[15:0];
      class_min = cadence_config[11:0];
      lock_fields = clamp(cadence_config[19:16], 1, 15);

      if (parity_load) parity = control[0];
      else parity = ~parity;
      parity_load = 0;

      this_count = field_count;
      field_count = (field_count + 1) & 16'hffff;
      no_data = (starts_since_reset < 2);
      if (starts_since_reset < 2) starts_since_reset++;

      colo_valid = previous_valid && previous_lines == lines && previous_columns == columns;

      if (cur.lines != lines || cur.width != width || prev.lines != lines || prev.width != width
          || reference.lines != lines || reference.width != width)
        $display("model: field images do not match the field size %0d x %0d", lines, width);

      clear_statistics();
      records = new[blocks];
      detail = new[blocks];
      for (int b = 0; b < blocks; b++) process_block(b, cur, prev, reference);
    endfunction

    // Search, residuals, verdict and record of one block

    function void process_block(int b, field_image cur, field_image prev, field_image reference);
      int r;
      int c;
      int x0;
      int line_of[4];
      int block_pixel[4][16];
      int left_x;
      int left_y;
      int colo_x;
      int colo_y;
      bit [31:0] colo_record;
      int center_x;
      int center_y;
      int row_offset[5];
      int best_sad;
      int best_column;
      int best_row;
      int vector_x;
      int vector_y;
      int half_x;
      int half_y;
      int r0;
      int r1;
      int total;
      bit flat;
      int bin;
      int verdict;
      int motion;
      bit [31:0] record;

      r = b / columns;
      c = b % columns;
      x0 = 16 * c;
      for (int j = 0; j < 4; j++) line_of[j] = (4 * r + j < lines - 1) ? 4 * r + j : lines - 1;
      for (int j = 0; j < 4; j++)
        for (int i = 0; i < 16; i++) block_pixel[j][i] = cur.pixel[line_of[j] * width + x0 + i];

      // Predictor
      if (c == 0) begin
        left_x = 0;
        left_y = 0;
      end else begin
        left_x = detail[b - 1].vector_x;
        left_y = detail[b - 1].vector_y;
      end
      colo_record = colo_valid ? previous[b] : 32'h0;
      colo_x = $signed(colo_record[6:0]);
      colo_y = $signed(colo_record[10:7]);
      center_x = clamp(median3(left_x, colo_x, 0), -16, 16);
      center_y = clamp(median3(left_y, colo_y, 0), -2, 2);

      // Full search, first minimum in scan order
      row_offset = '{-2, 2, -1, 1, 0};
      best_sad = 1 << 30;
      best_column = 0;
      best_row = 0;
      for (int row = 0; row < 5; row++) begin
        int ref_line[4];
        for (int j = 0; j < 4; j++)
          ref_line[j] = clamp(line_of[j] + center_y + row_offset[row], 0, lines - 1) * width;
        for (int column = 0; column < 33; column++) begin
          int dx;
          int sad;
          dx = center_x + column - 16;
          sad = 0;
          for (int i = 0; i < 16; i++) begin
            int x;
            x = x0 + i + dx;
            if (x < 0) x = 0;
            if (x > width - 1) x = width - 1;
            for (int j = 0; j < 4; j++) begin
              int difference;
              difference = block_pixel[j][i] - reference.pixel[ref_line[j] + x];
              if (difference < 0) difference = -difference;
              sad = sad + difference;
            end
          end
          if (sad < best_sad) begin
            best_sad = sad;
            best_column = column;
            best_row = row;
          end
        end
      end
      vector_x = center_x + best_column - 16;
      vector_y = center_y + row_offset[best_row];

      // Residuals against the interpolated field n-1
      // Half vector, rounded half away from zero
      half_x = (vector_x > 0) ? (vector_x + 1) >>> 1 : vector_x >>> 1;
      half_y = (vector_y > 0) ? (vector_y + 1) >>> 1 : vector_y >>> 1;
      // Accumulate through temporaries: Verilator 5.046 drops one of two
      // accumulations of inlined function results in one loop body.
      r0 = 0;
      r1 = 0;
      for (int j = 0; j < 4; j++)
        for (int i = 0; i < 16; i++) begin
          int still;
          int moved;
          still = block_pixel[j][i] - interpolate(prev, line_of[j], x0 + i);
          moved = block_pixel[j][i] - interpolate(prev, line_of[j] + half_y, x0 + i + half_x);
          if (still < 0) still = -still;
          if (moved < 0) moved = -moved;
          r0 = r0 + still;
          r1 = r1 + moved;
        end

      // Ratio bin and verdict
      total = r0 + r1;
      flat = (total < flat_limit) || (total == 0);
      bin = 0;
      if (!flat) bin = ((16 * r0) / total > 15) ? 15 : (16 * r0) / total;
      if (no_data) verdict = VERDICT_NO_DATA;
      else if (flat) verdict = VERDICT_FLAT;
      else if (bin <= 5) verdict = VERDICT_SAME;
      else if (bin >= 10) verdict = VERDICT_NEW;
      else verdict = VERDICT_FLAT;

      // Statistics
      if (verdict != VERDICT_NO_DATA && !flat) ratio_hist[bin]++;
      motion = vector_x < 0 ? -vector_x : vector_x;
      motion = motion + (vector_y < 0 ? -vector_y : vector_y);
      motion = motion >> 1;
      motion_hist[(motion > 15) ? 15 : motion]++;
      if (verdict == VERDICT_SAME) n_same++;
      if (verdict == VERDICT_NEW) n_new++;

      // Record with the shifted co-located history
      record[6:0] = vector_x[6:0];
      record[10:7] = vector_y[3:0];
      record[21:11] = best_sad[13:3];
      record[23:22] = verdict[1:0];
      record[31:24] = colo_record[29:22];
      records[b] = record;

      // New instant in each of the last three fields: video. Film pairs a
      // moving block with field n-1 at least once in any three fields.
      if (record[27:22] == 6'b10_10_10) n_video++;
      if (record[23:22] == 2'b01 || record[25:24] == 2'b01 || record[27:26] == 2'b01) n_film++;

      detail[b].center_x = center_x;
      detail[b].center_y = center_y;
      detail[b].vector_x = vector_x;
      detail[b].vector_y = vector_y;
      detail[b].sad = best_sad;
      detail[b].r0 = r0;
      detail[b].r1 = r1;
      detail[b].flat = flat;
      detail[b].bin = bin;
      detail[b].verdict = verdict;
    endfunction

    function int interpolate(field_image prev, int y, int x);
      return (prev.at(y - 1 + parity, x) + prev.at(y + parity, x) + 1) >> 1;
    endfunction

    // End of a complete field

    function void finish_field();
      previous = records;
      previous_valid = 1;
      previous_lines = lines;
      previous_columns = columns;

      host_ratio = ratio_hist;
      host_motion = motion_hist;
      host_same = n_same;
      host_new = n_new;
      host_field = this_count;
      host_valid = 1;

      update_cadence();
    endfunction

    // A framing error abandons the field. The lock drops at once, in STATUS
    // too, and the next decision reports a lock dropped here.
    function void abandon_field();
      previous_valid = 0;
      if (locked) break_pending = 1;
      locked = 0;
      cadence = 0;
      phase = 0;
      status_lock = 0;
      status_cadence = 0;
      status_phase = 0;
      run32 = 0;
      run22 = 0;
      matched32 = 0;
      matched22 = 0;
      foreach (history[k]) history[k] = CLASS_U;
    endfunction

    // Cadence unit

    function int pattern32(int index);
      int p[5];
      p = '{CLASS_N, CLASS_S, CLASS_N, CLASS_S, CLASS_S};
      return p[index];
    endfunction

    function int pattern22(int index);
      return (index == 0) ? CLASS_N : CLASS_S;
    endfunction

    function void update_cadence();
      int n_moved;
      bit now32;
      bit now22;
      int q32;
      int q22;

      // Video when video blocks outnumber film blocks, and otherwise the class
      // of the blocks not marked as video
      n_moved = n_new - n_video;
      if (n_video >= class_min && n_video > n_film) field_class = CLASS_V;
      else if (n_same + n_moved < class_min) field_class = CLASS_U;
      else if (n_same > 3 * n_moved) field_class = CLASS_S;
      else if (n_moved > 3 * n_same) field_class = CLASS_N;
      else field_class = CLASS_U;

      for (int i = 4; i > 0; i--) history[i] = history[i - 1];
      history[0] = field_class;

      // Matches against every phase
      now32 = 0;
      q32 = 0;
      for (int q = 0; q < 5; q++) begin
        bit hit;
        hit = 1;
        for (int i = 0; i < 5; i++)
          if (history[i] != pattern32((q - i + 10) % 5) && !((q - i + 10) % 5 == 4 && history[i] == CLASS_U)) hit = 0;
        if (hit) begin
          now32 = 1;
          q32 = q;
        end
      end
      now22 = 0;
      q22 = 0;
      for (int q = 0; q < 2; q++) begin
        bit hit;
        hit = 1;
        for (int i = 0; i < 4; i++)
          if (history[i] != pattern22((q - i + 4) % 2)) hit = 0;
        if (hit) begin
          now22 = 1;
          q22 = q;
        end
      end

      cadence_break = break_pending;
      break_pending = 0;

      if (locked) begin
        int expected;
        phase = (phase + 1) % ((cadence == 1) ? 5 : 2);
        expected = (cadence == 1) ? pattern32(phase) : pattern22(phase);
        if (field_class != CLASS_U && field_class != expected) begin
          locked = 0;
          cadence = 0;
          phase = 0;
          run32 = 0;
          run22 = 0;
          cadence_break = 1;
        end
      end else begin
        if (!now32) run32 = 0;
        else if (matched32 && q32 == (phase32 + 1) % 5) run32 = (run32 < 15) ? run32 + 1 : 15;
        else run32 = 1;
        if (!now22) run22 = 0;
        else if (matched22 && q22 == (phase22 + 1) % 2) run22 = (run22 < 15) ? run22 + 1 : 15;
        else run22 = 1;

        if (run32 >= ((lock_fields < 2) ? 2 : lock_fields)) begin
          locked = 1;
          cadence = 1;
          phase = q32;
        end else if (run22 >= ((lock_fields < 3) ? 3 : lock_fields)) begin
          locked = 1;
          cadence = 2;
          phase = q22;
        end
      end
      matched32 = now32;
      phase32 = q32;
      matched22 = now22;
      phase22 = q22;

      decision = 0;
      if (locked) begin
        int expected;
        expected = (cadence == 1) ? pattern32(phase) : pattern22(phase);
        decision[1:0] = (expected == CLASS_S) ? 2'd1 : 2'd2;
        decision[3:2] = cadence[1:0];
        decision[6:4] = phase[2:0];
        decision[7] = 1;
      end
      decision[8] = parity;
      decision[10:9] = field_class[1:0];
      decision[11] = cadence_break;
      decision[31:16] = this_count[15:0];
      status_phase = decision[6:4];
      status_cadence = decision[3:2];
      status_lock = decision[7];
    endfunction

  endclass

endpackage
