`timescale 1ns/1ps

module ivtc_tb;

  import ivtc_model_pkg::*;
  import bench_pkg::*;

  typedef enum int {PLAN_COMPLETE, PLAN_ABANDON, PLAN_SKIP} plan_t;

  class field_set;
    int tag;
    plan_t plan;
    field_image cur;
    field_image prev;
    field_image reference;
    int fault_stream;
    fault_t fault;
    bit started;
    bit decided;
    longint abort_cycle;
    block_detail_t detail[];
    bit [31:0] records[];
    bit [31:0] decision;
    bit [31:0] received_decision;
  endclass

  class expected_field;
    field_set set;
    bit [31:0] records[];
    block_detail_t detail[];
    int columns;
    int received;
    int late;
    bit [31:0] decision;
    longint start_cycle;
    longint end_cycle;
    bit [31:0] host_words[32];
    bit [31:0] hist_field;
    bit [31:0] verdict_count;
  endclass

  // Clocks, resets and ports

  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n = 0;
  logic reg_rst_n = 0;

  logic [31:0] cur_tdata;
  logic cur_tvalid;
  logic cur_tready;
  logic cur_tuser;
  logic cur_tlast;
  logic [31:0] prev_tdata;
  logic prev_tvalid;
  logic prev_tready;
  logic prev_tuser;
  logic prev_tlast;
  logic [31:0] ref_tdata;
  logic ref_tvalid;
  logic ref_tready;
  logic ref_tuser;
  logic ref_tlast;
  logic [31:0] rec_tdata;
  logic rec_tvalid;
  logic rec_tready = 1;
  logic rec_tuser;
  logic rec_tlast;
  logic [31:0] dec_data;
  logic dec_valid;
  logic dec_ready = 1;
  logic reg_req;
  logic reg_we;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [8:0] scan_out;

  int cur_tag;
  int prev_tag;
  int ref_tag;
  bit cur_faulty;
  bit prev_faulty;
  bit ref_faulty;

  ivtc dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .cur_tdata   (cur_tdata),
    .cur_tvalid  (cur_tvalid),
    .cur_tready  (cur_tready),
    .cur_tuser   (cur_tuser),
    .cur_tlast   (cur_tlast),
    .prev_tdata  (prev_tdata),
    .prev_tvalid (prev_tvalid),
    .prev_tready (prev_tready),
    .prev_tuser  (prev_tuser),
    .prev_tlast  (prev_tlast),
    .ref_tdata   (ref_tdata),
    .ref_tvalid  (ref_tvalid),
    .ref_tready  (ref_tready),
    .ref_tuser   (ref_tuser),
    .ref_tlast   (ref_tlast),
    .rec_tdata   (rec_tdata),
    .rec_tvalid  (rec_tvalid),
    .rec_tready  (rec_tready),
    .rec_tuser   (rec_tuser),
    .rec_tlast   (rec_tlast),
    .dec_data    (dec_data),
    .dec_valid   (dec_valid),
    .dec_ready   (dec_ready),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (9'h000),
    .scan_out    (scan_out)
  );

  stream_source u_cur (
    .clk        (clk),
    .tdata      (cur_tdata),
    .tvalid     (cur_tvalid),
    .tuser      (cur_tuser),
    .tlast      (cur_tlast),
    .tready     (cur_tready),
    .tag        (cur_tag),
    .faulty     (cur_faulty)
  );

  stream_source u_prev (
    .clk        (clk),
    .tdata      (prev_tdata),
    .tvalid     (prev_tvalid),
    .tuser      (prev_tuser),
    .tlast      (prev_tlast),
    .tready     (prev_tready),
    .tag        (prev_tag),
    .faulty     (prev_faulty)
  );

  stream_source u_ref (
    .clk        (clk),
    .tdata      (ref_tdata),
    .tvalid     (ref_tvalid),
    .tuser      (ref_tuser),
    .tlast      (ref_tlast),
    .tready     (ref_tready),
    .tag        (ref_tag),
    .faulty     (ref_faulty)
  );

  register_host u_host (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  // Bench state

  string test_name;
  int unsigned seed;
  real clk_period;
  real reg_period;
  real reg_phase;
  prng random;
  prng sink_random;
  ivtc_model model;
  scene texture;
  grating_picture picture;

  field_set sets[$];
  expected_field expected_records[$];
  expected_field expected_decisions[$];
  expected_field current;
  expected_field last_complete;
  int last_started;
  bit reset_gap;
  // 3:2 matches and locks by phase, as the model made them
  bit match32_phase[5] = '{0, 0, 0, 0, 0};
  bit lock32_phase[5] = '{0, 0, 0, 0, 0};

  longint cycle = 0;
  longint reg_cycle = 0;
  longint last_activity = 0;
  longint cycle_limit;
  int errors = 0;
  int starts = 0;
  int records_received = 0;
  int decisions_received = 0;
  int rc_expected = 0;

  int rec_percent;
  int dec_percent;
  bit rec_block;
  bit dec_block;

  // Core reset tracking for the port checks
  int edges_in_reset = 0;
  int edges_after_release = 0;
  // Outputs are judged only once the power-up reset has acted, because the
  // gate-level runs start every flop at a random value
  bit live = 0;

  // Hold checks on the output links
  bit rec_holding = 0;
  bit [33:0] rec_held;
  bit dec_holding = 0;
  bit [31:0] dec_held;

  // Reporting

  function void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR: %s (cycle %0d)", message, cycle);
    if (errors == 20) finish_bench();
  endfunction

  function void finish_bench();
    int errors_total;
    errors_total = errors + u_host.errors;
    $display("cycles %0d reg_cycles %0d starts %0d records %0d decisions %0d register_accesses %0d",
             cycle, reg_cycle, starts, records_received, decisions_received, u_host.accesses);
    if (errors_total == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors", errors_total);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // Clocks

  initial begin
    clk_period = 9.259;
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0) clk = ~clk;
    end
  end

  initial begin
    #0;
    #(reg_phase);
    forever begin
      #(reg_period / 2.0) reg_clk = ~reg_clk;
    end
  end

  always @(posedge clk) cycle++;

  always @(posedge reg_clk) reg_cycle++;

  // Watchdogs

  always @(posedge clk) begin
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
      finish_bench();
    end
    if (reg_ack) last_activity = cycle;
    if (cycle - last_activity > 300000) begin
      fail("watchdog: no transfer on any port for 300000 cycles");
      finish_bench();
    end
  end

  // Sinks

  always @(negedge clk) begin
    rec_tready <= !rec_block && sink_random.chance(rec_percent);
    dec_ready <= !dec_block && sink_random.chance(dec_percent);
  end

  // Field starts and stream transfers

  function void start_field(int tag);
    field_set set;
    expected_field entry;
    if (tag < 0 || tag >= sets.size()) begin
      fail($sformatf("field start with unknown tag %0d", tag));
      return;
    end
    set = sets[tag];
    if (set.plan == PLAN_SKIP) fail($sformatf("field set %0d started but its field should have been skipped", tag));
    for (int t = last_started + 1; t < tag; t++) begin
      if (sets[t].plan == PLAN_SKIP) model.skip_field();
      else if (!reset_gap) fail($sformatf("field set %0d never started", t));
    end
    reset_gap = 0;
    last_started = tag;
    set.started = 1;
    starts++;

    model.start_field(set.cur, set.prev, set.reference);
    set.detail = model.detail;
    set.records = model.records;
    entry = new();
    entry.set = set;
    entry.records = model.records;
    entry.detail = model.detail;
    entry.columns = model.columns;
    entry.start_cycle = cycle;
    if (set.plan == PLAN_COMPLETE) begin
      bit locked_before;
      locked_before = model.locked;
      model.finish_field();
      if (!locked_before && model.matched32) match32_phase[model.phase32] = 1;
      if (!locked_before && model.locked && model.cadence == 1) lock32_phase[model.phase] = 1;
      set.decision = model.decision;
      entry.decision = model.decision;
      for (int k = 0; k < 32; k++) entry.host_words[k] = model.read_register(ADDR_RATIO_HIST + (k / 16) * 16 + k % 16);
      entry.hist_field = model.read_register(ADDR_HIST_FIELD);
      entry.verdict_count = model.read_register(ADDR_VERDICT_COUNT);
      expected_decisions.push_back(entry);
    end else begin
      model.abandon_field();
    end
    expected_records.push_back(entry);
  endfunction

  function void lone_tuser(string stream, int tag);
    if (tag < 0 || tag >= sets.size() || sets[tag].plan != PLAN_SKIP)
      fail($sformatf("%s took the tuser beat of field set %0d outside a common field start", stream, tag));
  endfunction

  function void note_abort(int tag);
    if (tag >= 0 && tag < sets.size() && sets[tag].abort_cycle == 0) sets[tag].abort_cycle = cycle;
  endfunction

  always @(posedge clk) begin
    bit cur_start;
    bit prev_start;
    bit ref_start;
    cur_start = live && cur_tvalid && cur_tready && cur_tuser;
    prev_start = live && prev_tvalid && prev_tready && prev_tuser;
    ref_start = live && ref_tvalid && ref_tready && ref_tuser;
    if ((cur_tvalid && cur_tready) || (prev_tvalid && prev_tready) || (ref_tvalid && ref_tready))
      last_activity = cycle;
    if (cur_start && prev_start && ref_start) begin
      if (cur_tag != prev_tag || cur_tag != ref_tag)
        fail($sformatf("field start on different field sets: cur %0d prev %0d ref %0d", cur_tag, prev_tag, ref_tag));
      start_field(cur_tag);
    end else begin
      if (cur_start) lone_tuser("cur", cur_tag);
      if (prev_start) lone_tuser("prev", prev_tag);
      if (ref_start) lone_tuser("ref", ref_tag);
    end
    if (cur_tvalid && cur_tready && cur_faulty) note_abort(cur_tag);
    if (prev_tvalid && prev_tready && prev_faulty) note_abort(prev_tag);
    if (ref_tvalid && ref_tready && ref_faulty) note_abort(ref_tag);
  end

  // Record checker

  function void check_record(bit [31:0] data, bit user, bit last);
    int index;
    if (user) begin
      if (current != null && current.set.plan == PLAN_COMPLETE && current.received != current.records.size())
        fail($sformatf("field set %0d ended after %0d of %0d records", current.set.tag, current.received,
                       current.records.size()));
      if (expected_records.size() == 0) begin
        fail($sformatf("record %08h with tuser but no field has started", data));
        current = null;
        return;
      end
      current = expected_records.pop_front();
      // An abandoned field that sent nothing is passed over once its successor has started
      while (current.set.plan == PLAN_ABANDON && expected_records.size() > 0) current = expected_records.pop_front();
    end
    if (current == null) begin
      fail($sformatf("record %08h outside any field", data));
      return;
    end
    index = current.received;
    if (index >= current.records.size()) begin
      fail($sformatf("field set %0d: extra record %08h", current.set.tag, data));
      return;
    end
    if (data !== current.records[index]) begin
      block_detail_t d;
      d = current.detail[index];
      fail($sformatf("field set %0d block %0d (row %0d column %0d): record %08h, expected %08h (center %0d,%0d vector %0d,%0d sad %0d r0 %0d r1 %0d bin %0d verdict %0d)",
                     current.set.tag, index, index / current.columns, index % current.columns, data,
                     current.records[index], d.center_x, d.center_y, d.vector_x, d.vector_y, d.sad, d.r0, d.r1,
                     d.bin, d.verdict));
    end
    if (user !== (index == 0))
      fail($sformatf("field set %0d block %0d: rec_tuser %0d", current.set.tag, index, user));
    if (last !== ((index + 1) % current.columns == 0))
      fail($sformatf("field set %0d block %0d: rec_tlast %0d", current.set.tag, index, last));
    if (current.set.plan == PLAN_ABANDON && current.set.abort_cycle != 0 && cycle > current.set.abort_cycle + 4) begin
      current.late++;
      if (current.late > 1)
        fail($sformatf("field set %0d: record %0d sent %0d cycles after the field was abandoned", current.set.tag,
                       index, cycle - current.set.abort_cycle));
    end
    current.received++;
    if (current.received == current.records.size()) begin
      current.end_cycle = cycle;
      if (current.set.plan == PLAN_COMPLETE) last_complete = current;
    end
    records_received++;
  endfunction

  always @(posedge clk) begin
    if (live && rec_tvalid && rec_tready) begin
      check_record(rec_tdata, rec_tuser, rec_tlast);
      last_activity = cycle;
    end
    if (rec_holding && edges_in_reset == 0 && (!rec_tvalid || {rec_tuser, rec_tlast, rec_tdata} !== rec_held))
      fail("rec_* changed while a record waited for rec_tready");
    rec_holding = live && rec_tvalid && !rec_tready && rst_n;
    rec_held = {rec_tuser, rec_tlast, rec_tdata};
  end

  // Decision checker

  always @(posedge clk) begin
    if (live && dec_valid && dec_ready) begin
      last_activity = cycle;
      decisions_received++;
      if (expected_decisions.size() == 0) fail($sformatf("unexpected decision word %08h", dec_data));
      else begin
        expected_field entry;
        entry = expected_decisions.pop_front();
        if (dec_data !== entry.decision)
          fail($sformatf("field set %0d: decision %08h, expected %08h", entry.set.tag, dec_data, entry.decision));
        entry.set.decided = 1;
        entry.set.received_decision = dec_data;
      end
    end
    if (dec_holding && edges_in_reset == 0 && (!dec_valid || dec_data !== dec_held))
      fail("dec_data changed while the decision waited for dec_ready");
    dec_holding = live && dec_valid && !dec_ready && rst_n;
    dec_held = dec_data;
  end

  // Ports held quiet while the core is in reset

  always @(posedge clk) begin
    if (!rst_n) begin
      edges_in_reset++;
      edges_after_release = 0;
    end else if (edges_in_reset > 0) begin
      edges_after_release++;
      if (edges_after_release >= 3) edges_in_reset = 0;
    end
    if ((!rst_n && edges_in_reset >= 4) || (rst_n && edges_in_reset >= 4 && edges_after_release <= 2)) begin
      if (cur_tready || prev_tready || ref_tready) fail("a stream tready is high during core reset");
      if (rec_tvalid) fail("rec_tvalid is high during core reset");
      if (dec_valid) fail("dec_valid is high during core reset");
    end
  end

  // Field sets

  function field_set new_set(field_image cur, field_image prev, field_image reference, plan_t plan = PLAN_COMPLETE);
    field_set set;
    set = new();
    set.tag = sets.size();
    set.plan = plan;
    set.cur = cur;
    set.prev = prev;
    set.reference = reference;
    set.fault_stream = -1;
    set.fault = FAULT_NONE;
    sets.push_back(set);
    return set;
  endfunction

  // Queue a field set on the three streams, with an optional fault on one
  function void send_set(field_image cur, field_image prev, field_image reference, int fault_stream = -1,
                         fault_t fault = FAULT_NONE, int fault_beat = 0);
    field_set set;
    field_job job;
    plan_t plan;
    plan = PLAN_COMPLETE;
    if (fault == FAULT_MISSING_TUSER) plan = PLAN_SKIP;
    else if (fault != FAULT_NONE) plan = PLAN_ABANDON;
    set = new_set(cur, prev, reference, plan);
    set.fault_stream = fault_stream;
    set.fault = fault;
    job = new(cur, set.tag, (fault_stream == 0) ? fault : FAULT_NONE, fault_beat);
    u_cur.push(job);
    job = new(prev, set.tag, (fault_stream == 1) ? fault : FAULT_NONE, fault_beat);
    u_prev.push(job);
    job = new(reference, set.tag, (fault_stream == 2) ? fault : FAULT_NONE, fault_beat);
    u_ref.push(job);
  endfunction

  function void gate_sources(int tag);
    u_cur.release_tag = tag;
    u_prev.release_tag = tag;
    u_ref.release_tag = tag;
  endfunction

  function void set_valid_percent(int percent);
    u_cur.valid_percent = percent;
    u_prev.valid_percent = percent;
    u_ref.valid_percent = percent;
  endfunction

  function bit sources_empty();
    return u_cur.pending() == 0 && u_prev.pending() == 0 && u_ref.pending() == 0;
  endfunction

  function bit all_decided();
    foreach (sets[t]) if (sets[t].plan == PLAN_COMPLETE && !sets[t].decided) return 0;
    return 1;
  endfunction

  // Wait until every queued set has been processed and its records are in
  task automatic wait_done(int settle = 40);
    while (!(sources_empty() && all_decided() && expected_decisions.size() == 0
             && (current == null || current.set.plan != PLAN_COMPLETE || current.received == current.records.size())
             && (expected_records.size() == 0 || only_abandoned_left())))
      @(posedge clk);
    repeat (settle) @(posedge clk);
  endtask

  function bit only_abandoned_left();
    foreach (expected_records[k]) if (expected_records[k].set.plan == PLAN_COMPLETE) return 0;
    return 1;
  endfunction

  // Register access with the model's shadow kept in step

  task automatic reg_write(bit [7:0] address, bit [31:0] data);
    u_host.write(address, data);
    model.write_register(address, data);
  endtask

  task automatic reg_read(bit [7:0] address, output bit [31:0] data);
    u_host.read(address, data);
  endtask

  task automatic reg_expect(bit [7:0] address, bit [31:0] expected, string what = "");
    bit [31:0] data;
    u_host.read(address, data);
    if (data !== expected) fail($sformatf("register 0x%02h %s: read %08h, expected %08h", address, what, data, expected));
  endtask

  // STATUS when idle: the model's cadence bits and parity, the RC bits the bench caused
  task automatic status_expect(string what);
    bit [31:0] expected;
    expected = model.read_register(ADDR_STATUS);
    expected[11:8] = rc_expected[3:0];
    reg_expect(ADDR_STATUS, expected, what);
    rc_expected = 0;
  endtask

  task automatic registers_expect(string what);
    status_expect(what);
    reg_expect(ADDR_FIELD_COUNT, model.read_register(ADDR_FIELD_COUNT), what);
    reg_expect(ADDR_VERDICT_COUNT, model.read_register(ADDR_VERDICT_COUNT), what);
    reg_expect(ADDR_HIST_FIELD, model.read_register(ADDR_HIST_FIELD), what);
  endtask

  task automatic histograms_expect(string what);
    for (int k = 0; k < 16; k++) reg_expect(ADDR_RATIO_HIST + k, model.read_register(ADDR_RATIO_HIST + k), what);
    for (int k = 0; k < 16; k++) reg_expect(ADDR_MOTION_HIST + k, model.read_register(ADDR_MOTION_HIST + k), what);
  endtask

  task automatic configure(int lines, int columns, int flat_limit = 256, int class_min = 32, int lock_fields = 10);
    reg_write(ADDR_FIELD_SIZE, (columns << 16) | lines);
    reg_write(ADDR_FLAT_LIMIT, flat_limit);
    reg_write(ADDR_CADENCE_CONFIG, (lock_fields << 16) | class_min);
  endtask

  // Resets

  task automatic power_up();
    rst_n = 0;
    reg_rst_n = 0;
    repeat (6) @(posedge reg_clk);
    live = 1;
    u_host.checking = 1;
    #(random.below(17) + 1.3);
    reg_rst_n = 1;
    #(random.below(23) + 0.7);
    rst_n = 1;
    repeat (4) @(posedge clk);
  endtask

  function void flush_expectations();
    expected_records.delete();
    expected_decisions.delete();
    current = null;
    reset_gap = 1;
    // The field in progress is lost with its decision
    foreach (sets[t]) if (sets[t].started) sets[t].decided = 1;
  endfunction

  // Core reset for a number of cycles, released off the clock edge
  task automatic core_reset(int length);
    #(random.below(7) + 0.4);
    rst_n = 0;
    repeat (length) @(posedge clk);
    #(clk_period * 0.37);
    flush_expectations();
    model.reset();
    rc_expected = 0;
    rst_n = 1;
  endtask

  // Scenes

  function int film_frame(int t);
    int base;
    base = t + 100;
    return 2 * (base / 5) + (((base % 5) < 2) ? 0 : 1);
  endfunction

  function field_image film_field(int t, int lines, int width, int parity);
    int frame;
    frame = film_frame(t);
    return texture.field(lines, width, parity, 7 * frame + (frame % 3) * 3, 2 * frame);
  endfunction

  function field_image video_field(int t, int lines, int width, int parity);
    return texture.field(lines, width, parity, 3 * t + (t % 4), 2 * t);
  endfunction

  // A set whose field n shows the same frame as field n-1, with field n-2 moved
  function void send_same(int lines, int columns, int parity, int variant);
    int width;
    int pan_x;
    int pan_y;
    width = 16 * columns;
    pan_x = 40 * variant;
    pan_y = 16 * variant;
    send_set(texture.field(lines, width, parity, pan_x, pan_y),
             texture.field(lines, width, 1 - parity, pan_x, pan_y),
             texture.field(lines, width, parity, pan_x - 6, pan_y - 4));
  endfunction

  // A set whose field n is a new instant, moved steadily since field n-2
  function void send_new(int lines, int columns, int parity, int variant, int fault_stream = -1,
                        fault_t fault = FAULT_NONE, int fault_beat = 0);
    int width;
    int pan_x;
    int pan_y;
    width = 16 * columns;
    pan_x = 40 * variant;
    pan_y = 16 * variant;
    send_set(texture.field(lines, width, parity, pan_x + 6, pan_y + 4),
             texture.field(lines, width, 1 - parity, pan_x + 3, pan_y + 2),
             texture.field(lines, width, parity, pan_x, pan_y), fault_stream, fault, fault_beat);
  endfunction

  function void send_flat(int lines, int columns);
    field_image image;
    image = texture.flat_field(lines, 16 * columns, 90);
    send_set(image, image, image);
  endfunction

  // Steady motion of (dx pixels, dy lines) from field n-2 to field n
  function void send_motion(int lines, int columns, int parity, int base_x, int base_y, int dx, int dy);
    int width;
    width = 16 * columns;
    send_set(texture.field(lines, width, parity, base_x, base_y),
             texture.field(lines, width, 1 - parity, base_x - dx / 2, base_y - dy),
             texture.field(lines, width, parity, base_x - dx, base_y - 2 * dy));
  endfunction

  function void send_film(int t, int lines, int columns, int parity_base = 0);
    int width;
    width = 16 * columns;
    send_set(film_field(t, lines, width, (t + parity_base) % 2), film_field(t - 1, lines, width, (t + 1 + parity_base) % 2),
             film_field(t - 2, lines, width, (t + parity_base) % 2));
  endfunction

  // Runs

  task automatic run_workload();
    int fields;
    int lines;
    int columns;
    fields = 4;
    void'($value$plusargs("fields=%d", fields));
    lines = 270;
    columns = 30;
    cycle_limit = 900000 * (fields + 1);
    for (int t = 0; t < fields; t++) send_film(t, lines, columns);
    wait_done();
    registers_expect("after the workload");
    histograms_expect("after the workload");
    if (last_complete != null) begin
      longint span;
      span = last_complete.end_cycle - last_complete.start_cycle;
      $display("last field: %0d blocks in %0d cycles from its start", last_complete.records.size(), span);
      $display("FIGURE cycles_per_block %0d", span / last_complete.records.size());
    end else fail("no field completed");
  endtask

  task automatic run_cadence();
    int lines;
    int columns;
    int parity;
    int variant;
    int pattern[5];
    bit saw_lock32;
    bit saw_break;
    bit saw_lock22;
    string sections[5];
    lines = 24;
    columns = 6;
    cycle_limit = 2000000;
    configure(lines, columns, 256, 4, 2);
    pattern = '{CLASS_N, CLASS_S, CLASS_N, CLASS_S, CLASS_S};
    parity = 0;
    variant = 0;

    // Two no-data fields, then 3:2 until lock
    for (int k = 0; k < 2; k++) begin
      send_new(lines, columns, parity, variant++);
      parity ^= 1;
    end
    for (int k = 0; k < 12; k++) begin
      if (k == 9) send_flat(lines, columns);
      else if (pattern[k % 5] == CLASS_S) send_same(lines, columns, parity, variant++);
      else send_new(lines, columns, parity, variant++);
      parity ^= 1;
    end
    wait_done();
    $display("3:2 section done, lock %0d cadence %0d phase %0d", model.locked, model.cadence, model.phase);
    saw_lock32 = model.locked && model.cadence == 1;
    registers_expect("locked to 3:2");

    // An edit: S where the pattern expects N
    send_same(lines, columns, parity, variant++);
    parity ^= 1;
    wait_done();
    saw_break = !model.locked && model.cadence_break;
    registers_expect("after the cadence break");

    // Video, every field a new instant
    for (int k = 0; k < 6; k++) begin
      send_new(lines, columns, parity, variant++);
      parity ^= 1;
    end
    wait_done();
    if (model.locked) fail("model locked on video");

    // 2:2 until lock
    for (int k = 0; k < 8; k++) begin
      if (k % 2 == 0) send_new(lines, columns, parity, variant++);
      else send_same(lines, columns, parity, variant++);
      parity ^= 1;
    end
    wait_done();
    saw_lock22 = model.locked && model.cadence == 2;
    registers_expect("locked to 2:2");

    // An abandoned field drops the lock, and the next decision reports the break
    send_new(lines, columns, parity, variant++, 0, FAULT_SHORT_LINE, 5 * 4 * columns + 3);
    parity ^= 1;
    wait_done(100);
    rc_expected = 4'b1001;
    status_expect("after a field abandoned while locked");
    send_same(lines, columns, parity, variant++);
    parity ^= 1;
    wait_done();
    if (!model.cadence_break) fail("model did not report the break after the abandoned field");
    if (!saw_lock32 || !saw_break || !saw_lock22)
      fail($sformatf("scenario not reached: 3:2 lock %0d, break %0d, 2:2 lock %0d", saw_lock32, saw_break, saw_lock22));
    $display("cadence: 3:2 lock %0d, break %0d, 2:2 lock %0d", saw_lock32, saw_break, saw_lock22);

    // 3:2 lock at every phase. An abandoned field clears the class history
    // and each section starts the pattern at another place: LOCK_FIELDS 2
    // locks at phase 1, LOCK_FIELDS 3 at phases 0, 2, 3 and 4.
    sections = '{"SNSSNS", "NSNSSN", "SNSSNSN", "NSSNSNS", "SSNSNSS"};
    foreach (sections[n]) begin
      int last_tag;
      configure(lines, columns, 256, 4, (n == 0) ? 2 : 3);
      send_new(lines, columns, parity, variant++, 0, FAULT_SHORT_LINE, 2 * 4 * columns + 3);
      parity ^= 1;
      for (int k = 0; k < sections[n].len(); k++) begin
        if (sections[n][k] == "S") send_same(lines, columns, parity, variant++);
        else send_new(lines, columns, parity, variant++);
        parity ^= 1;
      end
      last_tag = sets.size() - 1;
      // CADENCE_CONFIG and FLAT_LIMIT written while the locking field runs:
      // it keeps its own values, and the next field is U under the new ones
      if (n == 1) begin
        int extra_tag;
        while (current == null || current.set.tag != last_tag || current.received < 4) @(posedge clk);
        reg_write(ADDR_CADENCE_CONFIG, (15 << 16) | 4095);
        reg_write(ADDR_FLAT_LIMIT, 16'hffff);
        if (current.set.tag != last_tag || current.received == current.records.size())
          fail("the mid-field configuration writes ended after the field");
        send_new(lines, columns, parity, variant++);
        parity ^= 1;
        extra_tag = sets.size() - 1;
        wait_done(100);
        if (sets[last_tag].decision[10:9] == CLASS_U || !sets[last_tag].decision[7])
          fail($sformatf("model: field set %0d decision %08h, not a classified locking field", last_tag,
                         sets[last_tag].decision));
        if (sets[extra_tag].decision[10:9] != CLASS_U || !sets[extra_tag].decision[7])
          fail($sformatf("model: field set %0d decision %08h, not U under the new limits", extra_tag,
                         sets[extra_tag].decision));
      end
      wait_done(100);
      $display("3:2 section %s: lock %0d cadence %0d phase %0d", sections[n], model.locked, model.cadence,
               model.phase);
      rc_expected = 4'b1001;
      registers_expect($sformatf("after the 3:2 section %s", sections[n]));
    end
    foreach (lock32_phase[q])
      if (!match32_phase[q] || !lock32_phase[q])
        fail($sformatf("scenario not reached: 3:2 phase %0d matched %0d, locked %0d", q, match32_phase[q],
                       lock32_phase[q]));
  endtask

  // Lock at small LOCK_FIELDS

  int lock_variant;

  // Fields whose pictures reach the scene's flat patch would come out U, so
  // their variants are passed over
  function bit near_flat_patch(int variant, int lines, int columns);
    for (int x = 40 * variant - 8; x < 40 * variant + 16 * columns + 16; x += 4)
      for (int y = 16 * variant - 8; y < 16 * variant + 2 * lines + 16; y += 2)
        if (((x >>> 6) & 7) == 3 && ((y >>> 6) & 3) == 1) return 1;
    return 0;
  endfunction

  function int film_class(int cadence, int phase);
    if (cadence == 1) return (phase == 0 || phase == 2) ? CLASS_N : CLASS_S;
    return (phase == 0) ? CLASS_N : CLASS_S;
  endfunction

  // Clean film of one cadence (1 for 3:2, 2 for 2:2) after a core reset, on
  // fields of 8 lines. Fields 0 and 1 carry no data and field 2 is at
  // start_phase. Every decision word the core sends is checked against the
  // word expected of that cadence, and locking_word, when given, against the
  // locking field.
  task automatic lock_section(int cadence, int start_phase, int lock_fields, int columns,
                              bit [31:0] locking_word = 0);
    string name;
    int period;
    int match_field;
    int lock_field;
    int fields;
    int first_tag;
    int locked_at;
    int last_phase;
    string letters;
    string class_names;
    bit reported;
    bit [31:0] status;
    class_names = "USNV";
    period = (cadence == 1) ? 5 : 2;
    name = $sformatf("%s film from phase %0d, LOCK_FIELDS %0d, 8 x %0d", (cadence == 1) ? "3:2" : "2:2",
                     start_phase, lock_fields, columns);

    // The first 3:2 match needs fields 2 to 6, or fields 1 to 5 when field 1
    // falls on phase 4, whose place takes U. The first 2:2 match needs fields
    // 2 to 5. The run count then gains one a field until it reaches
    // LOCK_FIELDS, but at least 2 for 3:2 and at least 3 for 2:2.
    if (cadence == 1) match_field = (start_phase == 0) ? 5 : 6;
    else match_field = 5;
    if (cadence == 1) lock_field = match_field + ((lock_fields < 2) ? 2 : lock_fields) - 1;
    else lock_field = match_field + ((lock_fields < 3) ? 3 : lock_fields) - 1;
    fields = lock_field + 5;

    core_reset(8);
    configure(8, columns, 256, 2, lock_fields);
    first_tag = sets.size();
    for (int k = 0; k < fields; k++) begin
      while (near_flat_patch(lock_variant, 8, columns)) lock_variant++;
      if (k >= 2 && film_class(cadence, (start_phase + k - 2) % period) == CLASS_S)
        send_same(8, columns, k & 1, lock_variant++);
      else send_new(8, columns, k & 1, lock_variant++);
    end
    wait_done();

    // Decision words as sent by the core
    locked_at = -1;
    letters = "";
    reported = 0;
    for (int k = 0; k < fields; k++) begin
      bit [31:0] word;
      bit [31:0] expected;
      int sent_class;
      int phase;
      word = sets[first_tag + k].received_decision;
      letters = {letters, class_names.substr(word[10:9], word[10:9])};
      phase = (start_phase + k + 2 * period - 2) % period;
      sent_class = (k < 2) ? CLASS_U : film_class(cadence, phase);
      expected = 0;
      expected[31:16] = k;
      expected[10:9] = sent_class;
      expected[8] = k & 1;
      if (k >= lock_field) begin
        expected[7] = 1;
        expected[6:4] = phase;
        expected[3:2] = cadence;
        expected[1:0] = (sent_class == CLASS_S) ? 2'd1 : 2'd2;
      end
      if (word[7] && word[3:2] == cadence && locked_at < 0) locked_at = k;
      // Only the first wrong word of a section fails, so that every section shows
      if (word === expected || reported) continue;
      reported = 1;
      if (word[10:9] != sent_class)
        fail($sformatf("scenario not reached: %s, field %0d decision %08h, class %0d sent as %0d", name, k, word,
                       word[10:9], sent_class));
      else if (word[11])
        fail($sformatf("%s, field %0d decision %08h: cadence break on clean film", name, k, word));
      else if (word[7] && word[3:2] != cadence)
        fail($sformatf("%s, field %0d decision %08h: locked to the other cadence", name, k, word));
      else if (word[7] && k < lock_field)
        fail($sformatf("%s, field %0d decision %08h: locked before field %0d", name, k, word, lock_field));
      else if (!word[7] && k >= lock_field)
        fail($sformatf("%s, field %0d decision %08h: not locked from field %0d on", name, k, word, lock_field));
      else fail($sformatf("%s, field %0d decision %08h, expected %08h", name, k, word, expected));
    end
    $display("lock_short: %s, classes %s, lock at field %0d, expected at field %0d", name, letters, locked_at,
             lock_field);
    if (locking_word != 0 && sets[first_tag + lock_field].received_decision !== locking_word)
      fail($sformatf("%s, locking field %0d: decision %08h, expected %08h", name, lock_field,
                     sets[first_tag + lock_field].received_decision, locking_word));
    if (locked_at < 0)
      fail($sformatf("scenario not reached: %s never locked to %s", name, (cadence == 1) ? "3:2" : "2:2"));

    // STATUS after the last field
    last_phase = (start_phase + fields + 2 * period - 3) % period;
    reg_read(ADDR_STATUS, status);
    if (status[5:0] != {1'b1, 2'(cadence), 3'(last_phase)})
      fail($sformatf("%s: STATUS %08h, expected lock, cadence %0d and phase %0d", name, status, cadence, last_phase));
    status_expect(name);
  endtask

  // Three cases that locked to the other cadence when one match was enough
  // come first, on 8 x 4 fields, with their locking words worked out from the
  // rule. Field k has count k and parity k & 1 after the core reset.
  // 2:2 from field 2: fields 2 to 5 give the first 2:2 match, the count
  // reaches 3 at field 7, an S at phase 1 that pairs with the previous field,
  // so the word is 0x00070399 (class S, parity 1, lock, phase 1, 2:2,
  // previous). 3:2 from phase 4: fields 2 to 6 give the first 3:2 match, at
  // phase 3, and field 7 the second, at phase 4, so the count reaches 2 there
  // and the word is 0x000703C5 (class S, parity 1, lock, phase 4, 3:2,
  // previous) at LOCK_FIELDS 1 and 2 alike. Its 2:2 matches at fields 5 and 6
  // stay below 3.
  task automatic run_lock_short();
    int limits[4];
    cycle_limit = cycle + 4000000;
    lock_variant = 0;
    lock_section(2, 0, 1, 4, 32'h0007_0399);
    lock_section(1, 4, 1, 4, 32'h0007_03C5);
    lock_section(1, 4, 2, 4, 32'h0007_03C5);

    // Every start phase, on 8 x 2 fields to keep the run short
    limits = '{1, 2, 3, 4};
    foreach (limits[n]) begin
      for (int start = 0; start < 5; start++) lock_section(1, start, limits[n], 2);
      for (int start = 0; start < 2; start++) lock_section(2, start, limits[n], 2);
    end
  endtask

  task automatic run_framing();
    int lines;
    int columns;
    int beats_per_line;
    int parity;
    int t;
    string stream_names[3];
    fault_t faults[4];
    lines = 24;
    columns = 4;
    beats_per_line = 4 * columns;
    cycle_limit = 3000000;
    stream_names = '{"cur", "prev", "ref"};
    faults = '{FAULT_SHORT_LINE, FAULT_LONG_LINE, FAULT_EARLY_TUSER, FAULT_MISSING_TUSER};
    configure(lines, columns, 256, 4, 2);
    t = 0;
    send_film(t++, lines, columns);
    send_film(t++, lines, columns);
    wait_done();
    for (int s = 0; s < 3; s++)
      for (int f = 0; f < 4; f++) begin
        int line;
        int beat;
        line = 1 + random.below(lines - 2);
        case (faults[f])
          FAULT_SHORT_LINE: beat = line * beats_per_line + random.below(beats_per_line - 1);
          FAULT_LONG_LINE: begin
            // The ref stream's long line falls on the field's last beat, where the error must win
            if (s == 2) line = lines - 1;
            beat = line * beats_per_line + beats_per_line - 1;
          end
          FAULT_EARLY_TUSER: beat = line * beats_per_line + random.below(beats_per_line);
          default: beat = 0;
        endcase
        $display("fault: %s on %s at beat %0d", fault_name(faults[f]), stream_names[s], beat);
        send_film(t++, lines, columns);
        send_set(film_field(t, lines, 16 * columns, t % 2), film_field(t - 1, lines, 16 * columns, (t + 1) % 2),
                 film_field(t - 2, lines, 16 * columns, t % 2), s, faults[f], beat);
        t++;
        send_film(t++, lines, columns);
        send_film(t++, lines, columns);
        wait_done(100);
        rc_expected = (1 << s) | ((faults[f] != FAULT_MISSING_TUSER) ? 8 : 0);
        registers_expect($sformatf("after a %s on %s", fault_name(faults[f]), stream_names[s]));
        status_expect("on the second read");
      end
  endtask

  task automatic run_backpressure();
    int lines;
    int columns;
    int t;
    longint taken_before;
    lines = 24;
    columns = 6;
    cycle_limit = 3000000;
    configure(lines, columns, 256, 4, 2);
    set_valid_percent(70);
    rec_percent = 40;
    dec_percent = 30;
    t = 0;
    for (int k = 0; k < 4; k++) send_film(t++, lines, columns);
    wait_done();

    // Long stall on rec_tready in mid-field: the stall must reach every tready
    send_film(t++, lines, columns);
    send_film(t++, lines, columns);
    set_valid_percent(100);
    while (records_received < 4 * 36 + 3) @(posedge clk);
    rec_block = 1;
    repeat (3000) @(posedge clk);
    begin
      bit [31:0] data;
      reg_read(ADDR_STATUS, data);
      if (!data[7]) fail($sformatf("STATUS %08h does not show a field in progress during a stall", data));
    end
    taken_before = u_cur.beats_taken + u_prev.beats_taken + u_ref.beats_taken;
    repeat (5000) @(posedge clk);
    if (u_cur.beats_taken + u_prev.beats_taken + u_ref.beats_taken != taken_before)
      fail("streams still took beats 3000 cycles into a rec_tready stall");
    if (cur_tready || prev_tready || ref_tready) fail("a tready stayed high through a rec_tready stall");
    rec_block = 0;
    wait_done();

    // Long stalls at several points of noise fields, whose best SADs differ
    // from block to block, so a record must keep its own block's SAD while
    // the engine hands the next block on
    begin
      int first_tag;
      int differing;
      int stall_at[4];
      first_tag = sets.size();
      stall_at = '{2, 13, 23, 31};
      for (int k = 0; k < 2; k++)
        send_set(noise_field(lines, 16 * columns, 800 + 3 * k), noise_field(lines, 16 * columns, 801 + 3 * k),
                 noise_field(lines, 16 * columns, 802 + 3 * k));
      for (int k = 0; k < 4; k++) begin
        while (records_received < (k / 2 + first_tag) * 36 + stall_at[k]) @(posedge clk);
        repeat (random.below(330)) @(posedge clk);
        rec_block = 1;
        repeat (2000 + random.below(1500)) @(posedge clk);
        rec_block = 0;
      end
      wait_done();
      differing = 0;
      for (int k = 0; k < 2; k++)
        for (int b = 1; b < 36; b++)
          if (sets[first_tag + k].detail[b].sad / 8 != sets[first_tag + k].detail[b - 1].sad / 8) differing++;
      if (differing < 60) fail($sformatf("scenario not reached: %0d of 70 neighbouring SADs differ", differing));
    end

    // Decisions not taken: one in the link and one field in flight at most
    dec_block = 1;
    for (int k = 0; k < 4; k++) send_film(t++, lines, columns);
    repeat (60000) @(posedge clk);
    if (starts - decisions_received > 2)
      fail($sformatf("%0d fields started with only %0d decisions taken", starts, decisions_received));
    $display("decision stall: %0d starts, %0d decisions taken", starts, decisions_received);
    dec_block = 0;
    wait_done();

    // Random stalls everywhere
    set_valid_percent(55);
    rec_percent = 70;
    dec_percent = 10;
    for (int k = 0; k < 3; k++) send_film(t++, lines, columns);
    wait_done();
    registers_expect("after back-pressure");
  endtask

  task automatic run_registers();
    bit [31:0] data;
    bit [31:0] value;
    int addresses[$];
    cycle_limit = 2000000;

    // Reset values
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    for (int a = 1; a < 9; a++) reg_expect(a, model.read_register(a), "reset value");
    histograms_expect("reset value");

    // Read-back of the RW registers
    for (int k = 0; k < 6; k++) begin
      value = random.next();
      reg_write(ADDR_CONTROL, value & 32'h1);
      reg_write(ADDR_FIELD_SIZE, value & 32'h001f_01ff);
      reg_write(ADDR_FLAT_LIMIT, value & 32'h0000_ffff);
      reg_write(ADDR_CADENCE_CONFIG, random.next() & 32'h000f_0fff);
      for (int a = 1; a < 6; a++) if (a != ADDR_STATUS) reg_expect(a, model.read_register(a), "read-back");
    end

    // Unmapped addresses read 0
    addresses = '{8'h09, 8'h0a, 8'h0f, 8'h30, 8'h3f, 8'h40, 8'h7f, 8'h80, 8'hc3, 8'hff};
    foreach (addresses[k]) reg_expect(addresses[k], 0, "unmapped");

    // Writes to read-only and unmapped addresses are ignored
    configure(16, 4, 256, 4, 2);
    reg_write(ADDR_CONTROL, 0);
    addresses = '{ADDR_ID, ADDR_FIELD_COUNT, ADDR_VERDICT_COUNT, ADDR_HIST_FIELD, 8'h10, 8'h25, 8'h09, 8'h30, 8'hff};
    foreach (addresses[k]) u_host.write(addresses[k], 32'hffff_ffff);
    for (int a = 0; a < 9; a++) reg_expect(a, model.read_register(a), "after writes to read-only addresses");

    // A field, then the statistics
    for (int t = 0; t < 3; t++) send_film(t, 16, 4);
    wait_done();
    registers_expect("after three fields");
    histograms_expect("after three fields");

    // STATUS writes do not clear, reads do
    send_film(3, 16, 4);
    send_set(film_field(4, 16, 64, 0), film_field(3, 16, 64, 1), film_field(2, 16, 64, 0), 1, FAULT_SHORT_LINE, 70);
    send_film(5, 16, 4);
    wait_done(100);
    u_host.write(ADDR_STATUS, 32'hffff_ffff);
    rc_expected = 2 | 8;
    status_expect("after a STATUS write");
    status_expect("on the second read");

    // Clamped field size: LINES 5 and COLUMNS 1 run as 8 x 2 and read back as written
    reg_write(ADDR_FIELD_SIZE, 32'h0001_0005);
    reg_expect(ADDR_FIELD_SIZE, 32'h0001_0005, "clamped size");
    for (int t = 6; t < 9; t++) send_film(t, 8, 2);
    wait_done();
    registers_expect("after clamped fields");

    run_status_race();
  endtask

  // Framing errors arrive while the host keeps reading STATUS. Every error
  // must show in exactly one read, allowing for the set-wins rule.
  typedef struct {
    longint request;
    longint answer;
    bit flagged;
  } status_read_t;

  task automatic run_status_race();
    int lines;
    int first_tag;
    bit [31:0] data;
    status_read_t reads[$];
    longint events[$];
    int reported;
    lines = 8;
    configure(lines, 2, 256, 4, 2);
    first_tag = sets.size();
    for (int k = 0; k < 40; k++)
      send_set(film_field(k, lines, 32, k % 2), film_field(k - 1, lines, 32, (k + 1) % 2),
               film_field(k - 2, lines, 32, k % 2), 0, FAULT_SHORT_LINE, 8 * (1 + random.below(6)) + random.below(7));
    send_film(41, lines, 2);
    while (!sources_empty()) begin
      status_read_t entry;
      entry.request = cycle;
      u_host.read(ADDR_STATUS, data);
      entry.answer = cycle;
      entry.flagged = data[8];
      reads.push_back(entry);
      repeat (random.below(30)) @(posedge reg_clk);
    end
    wait_done(100);
    for (int k = 0; k < 2; k++) begin
      status_read_t entry;
      entry.request = cycle;
      u_host.read(ADDR_STATUS, data);
      entry.answer = cycle;
      entry.flagged = data[8];
      reads.push_back(entry);
    end
    for (int t = first_tag; t < sets.size(); t++) if (sets[t].abort_cycle != 0) events.push_back(sets[t].abort_cycle);
    if (events.size() != 40) fail($sformatf("%0d of 40 short lines seen", events.size()));
    reported = 0;
    foreach (reads[i]) begin
      longint window_start;
      int possible;
      int certain;
      window_start = (i == 0) ? 0 : reads[i - 1].request - 6;
      possible = 0;
      certain = 0;
      foreach (events[e]) begin
        if (events[e] > window_start && events[e] <= reads[i].answer) possible++;
        if (i > 0 && events[e] > reads[i - 1].answer + 6 && events[e] < reads[i].request - 6) certain++;
      end
      if (reads[i].flagged) reported++;
      if (reads[i].flagged && possible == 0)
        fail($sformatf("STATUS read %0d reported a cur framing error that no new error explains", i));
      if (!reads[i].flagged && certain > 0)
        fail($sformatf("STATUS read %0d lost %0d cur framing errors set before it was requested", i, certain));
    end
    $display("status race: %0d STATUS reads reported 40 framing errors in %0d reads", reported, reads.size());
  endtask

  task automatic run_edges();
    int lines;
    int columns;
    int parity;
    int moves[4][2];
    cycle_limit = 3000000;
    moves = '{'{32, 4}, '{-32, -4}, '{32, -4}, '{-32, 4}};
    // Wide enough that a +32 match lies far from the row start, where the
    // left vector of the predictor is zero
    lines = 16;
    columns = 10;
    configure(lines, columns, 256, 4, 2);
    parity = 0;
    // Each direction starts at half speed, so the co-located vectors reach 16,
    // the center can climb to its clamp and the vectors to their limits
    for (int m = 0; m < 4; m++)
      for (int k = 0; k < 5; k++) begin
        int dx;
        int dy;
        dx = (k == 0) ? moves[m][0] / 2 : moves[m][0];
        dy = (k == 0) ? moves[m][1] / 2 : moves[m][1];
        send_motion(lines, columns, parity, 30 * k + 100 * m, 8 * k, dx, dy);
        parity ^= 1;
      end
    wait_done();
    check_vector_extremes();

    // Half-height last row, and a one-line last row
    configure(22, 4, 256, 4, 2);
    for (int k = 0; k < 3; k++) begin
      send_motion(22, 4, parity, 17 * k, 4 * k, 20, 3);
      parity ^= 1;
    end
    wait_done();
    configure(9, 3, 256, 4, 2);
    for (int k = 0; k < 2; k++) begin
      send_motion(9, 3, parity, 5 * k, 2 * k, -12, 1);
      parity ^= 1;
    end
    wait_done();

    // Full height at two columns through the clamp of COLUMNS, and 30 columns at 8 lines
    reg_write(ADDR_FIELD_SIZE, 32'h0001_012c);
    for (int k = 0; k < 2; k++) begin
      send_motion(270, 2, parity, 9 * k, 2 * k, 10, 2);
      parity ^= 1;
    end
    wait_done();
    reg_write(ADDR_FIELD_SIZE, 32'h001f_0008);
    send_motion(8, 30, parity, 0, 0, -7, -1);
    parity ^= 1;
    wait_done();
    registers_expect("after the edge fields");

    run_block_motion();
    registers_expect("after the per-block motion");
  endtask

  // Noise fields in which every block has its own vector, so the predictor
  // meets left, co-located and zero in every order. Each pair of fields also
  // plants a left vector one or two below a negative co-located one (a
  // value with bit 1 clear), where the median is the co-located vector and
  // the block's match lies on the right edge of its window.
  task automatic run_block_motion();
    int lines;
    int columns;
    int blocks;
    int fields;
    int first_tag;
    // Per pair: row-major block, co-located vector, left vector
    int plants[3][3][3];
    int vx[7][18];
    int vy[7][18];
    bit order_seen[6];
    lines = 12;
    columns = 6;
    blocks = 18;
    fields = 7;
    plants = '{'{'{2, -3, -4}, '{9, -6, -8}, '{16, -2, -4}},
               '{'{4, -7, -8}, '{8, -11, -12}, '{15, -10, -12}},
               '{'{3, -14, -16}, '{10, -15, -16}, '{14, -3, -4}}};
    configure(lines, columns, 256, 4, 2);
    for (int f = 0; f < fields; f++)
      for (int b = 0; b < blocks; b++) begin
        vx[f][b] = random.below(17) - 8;
        vy[f][b] = random.below(3) - 1;
      end
    for (int p = 0; p < 3; p++)
      for (int k = 0; k < 3; k++) begin
        int b;
        b = plants[p][k][0];
        vx[2 * p][b - 1] = 0;
        vx[2 * p][b] = plants[p][k][1];
        vx[2 * p + 1][b - 1] = plants[p][k][2];
        vx[2 * p + 1][b] = plants[p][k][1] + 16;
        vy[2 * p][b - 1] = 0;
        vy[2 * p][b] = 0;
        vy[2 * p + 1][b - 1] = 0;
        vy[2 * p + 1][b] = 0;
      end
    first_tag = sets.size();
    for (int f = 0; f < fields; f++) begin
      field_image reference;
      int field_vx[];
      int field_vy[];
      field_vx = new[blocks];
      field_vy = new[blocks];
      foreach (field_vx[b]) begin
        field_vx[b] = vx[f][b];
        field_vy[b] = vy[f][b];
      end
      reference = noise_field(lines, 16 * columns, 7000 + 3 * f);
      send_set(moved_blocks(reference, field_vx, field_vy), noise_field(lines, 16 * columns, 7001 + 3 * f),
               reference);
    end
    wait_done();

    // The model must have found the planted vectors
    for (int p = 0; p < 3; p++)
      for (int k = 0; k < 3; k++) begin
        int b;
        b = plants[p][k][0];
        if (sets[first_tag + 2 * p].detail[b].vector_x != plants[p][k][1]
            || sets[first_tag + 2 * p + 1].detail[b - 1].vector_x != plants[p][k][2]
            || sets[first_tag + 2 * p + 1].detail[b].vector_x != plants[p][k][1] + 16
            || sets[first_tag + 2 * p + 1].detail[b].center_x != plants[p][k][1])
          fail($sformatf("scenario not reached: plant at block %0d of field pair %0d", b, p));
      end
    // Orders of (left, co-located, zero) in the horizontal median
    order_seen = '{0, 0, 0, 0, 0, 0};
    for (int f = 1; f < fields; f++)
      for (int b = 0; b < blocks; b++) begin
        int left;
        int colo;
        if (b % columns == 0) continue;
        left = sets[first_tag + f].detail[b - 1].vector_x;
        colo = sets[first_tag + f - 1].detail[b].vector_x;
        if (left < colo && colo < 0) order_seen[0] = 1;
        if (left < 0 && 0 < colo) order_seen[1] = 1;
        if (colo < left && left < 0) order_seen[2] = 1;
        if (colo < 0 && 0 < left) order_seen[3] = 1;
        if (0 < left && left < colo) order_seen[4] = 1;
        if (0 < colo && colo < left) order_seen[5] = 1;
      end
    foreach (order_seen[k]) if (!order_seen[k]) fail($sformatf("scenario not reached: median input order %0d", k));
  endtask

  bit seen_vector[4] = '{0, 0, 0, 0};

  function void check_vector_extremes();
    if (!seen_vector[0] || !seen_vector[1] || !seen_vector[2] || !seen_vector[3])
      fail($sformatf("vectors at the search limits not reached (+32 %0d, -32 %0d, +4 %0d, -4 %0d)", seen_vector[0],
                     seen_vector[1], seen_vector[2], seen_vector[3]));
  endfunction

  always @(posedge clk) begin
    if (live && rec_tvalid && rec_tready) begin
      if ($signed(rec_tdata[6:0]) == 32) seen_vector[0] = 1;
      if ($signed(rec_tdata[6:0]) == -32) seen_vector[1] = 1;
      if ($signed(rec_tdata[10:7]) == 4) seen_vector[2] = 1;
      if ($signed(rec_tdata[10:7]) == -4) seen_vector[3] = 1;
    end
  end

  task automatic run_parity();
    int lines;
    int columns;
    int t;
    cycle_limit = 2000000;
    lines = 16;
    columns = 4;
    configure(lines, columns, 256, 4, 2);
    reg_write(ADDR_CONTROL, 1);
    t = 0;
    for (int k = 0; k < 3; k++) begin
      send_film(t, lines, columns, 1);
      t++;
    end
    wait_done();
    status_expect("bottom field start");

    // A field lost to a missing tuser still counts
    send_set(film_field(t, lines, 64, (t + 1) % 2), film_field(t - 1, lines, 64, t % 2),
             film_field(t - 2, lines, 64, (t + 1) % 2), 0, FAULT_MISSING_TUSER, 0);
    t++;
    for (int k = 0; k < 2; k++) begin
      send_film(t, lines, columns, 1);
      t++;
    end
    wait_done(100);
    rc_expected = 1;
    registers_expect("after a skipped field");

    // A CONTROL write reloads the parity at the next start
    reg_write(ADDR_CONTROL, 0);
    for (int k = 0; k < 3; k++) begin
      send_film(t, lines, columns, 1 - t % 2);
      t++;
    end
    wait_done();
    reg_write(ADDR_CONTROL, 1);
    for (int k = 0; k < 2; k++) begin
      send_film(t, lines, columns, 1 - t % 2);
      t++;
    end
    wait_done();
    registers_expect("after parity reloads");

    // Writes during a field apply from the next start
    send_film(t, lines, columns, 1 - t % 2);
    t++;
    while (current == null || current.set.tag != sets.size() - 1 || current.received < 4) @(posedge clk);
    reg_write(ADDR_FLAT_LIMIT, 2000);
    reg_write(ADDR_FIELD_SIZE, (3 << 16) | 12);
    wait_done();
    for (int k = 0; k < 2; k++) begin
      send_film(t, 12, 3, 1 - t % 2);
      t++;
    end
    wait_done();
    registers_expect("after writes during a field");
  endtask

  task automatic run_histogram();
    int lines;
    int columns;
    int blocks;
    int swaps_seen;
    cycle_limit = 2000000;
    lines = 16;
    columns = 4;
    blocks = 16;
    configure(lines, columns, 256, 4, 2);
    for (int t = 0; t < 3; t++) send_film(t, lines, columns);
    wait_done();
    swaps_seen = 0;
    for (int k = 0; k < 10; k++) begin
      bit [31:0] field_before;
      bit [31:0] field_after;
      bit [31:0] words[32];
      expected_field old_field;
      expected_field new_field;
      int target;
      old_field = last_complete;
      send_film(3 + k, lines, columns);
      while (last_complete == old_field && !(current != null && current.set.tag == sets.size() - 1
                                             && current.received >= blocks - 1 - k / 2))
        @(posedge clk);
      repeat (random.below(200)) @(posedge clk);
      reg_read(ADDR_HIST_FIELD, field_before);
      for (int w = 0; w < 32; w++) reg_read(ADDR_RATIO_HIST + (w / 16) * 16 + w % 16, words[w]);
      reg_read(ADDR_HIST_FIELD, field_after);
      wait_done();
      new_field = last_complete;
      if (field_before != old_field.hist_field && field_before != new_field.hist_field)
        fail($sformatf("HIST_FIELD %08h before the reads matches neither field", field_before));
      if (field_after != old_field.hist_field && field_after != new_field.hist_field)
        fail($sformatf("HIST_FIELD %08h after the reads matches neither field", field_after));
      if (field_before != field_after) swaps_seen++;
      begin
        bit seen_new;
        seen_new = 0;
        for (int w = 0; w < 32; w++) begin
          bit is_old;
          bit is_new;
          is_old = words[w] == old_field.host_words[w];
          is_new = words[w] == new_field.host_words[w];
          if (!is_old && !is_new) fail($sformatf("histogram word %0d read %08h belongs to neither field", w, words[w]));
          if (field_before == field_after && field_before == old_field.hist_field && !is_old)
            fail($sformatf("histogram word %0d changed without a swap", w));
          if (field_before == field_after && field_before == new_field.hist_field && !is_new)
            fail($sformatf("histogram word %0d is stale after the swap", w));
          if (is_new && !is_old) seen_new = 1;
          if (seen_new && is_old && !is_new) fail($sformatf("histogram word %0d went back to the old field", w));
        end
      end
    end
    $display("histogram reads: %0d of 10 spanned a swap", swaps_seen);
    if (swaps_seen == 0) fail("no histogram read spanned a swap");
    histograms_expect("after the histogram fields");
  endtask

  // Random sizes, faults, stream gaps and sink stalls. A missing tuser is only
  // sent after a complete field, because a stream still discarding an
  // abandoned field cannot see it.
  task automatic run_stress();
    int t;
    bit after_complete;
    cycle_limit = 3000000;
    t = 0;
    after_complete = 0;
    for (int batch = 0; batch < 6; batch++) begin
      int lines;
      int columns;
      int beats_per_line;
      lines = 8 + random.below(20);
      columns = 2 + random.below(4);
      beats_per_line = 4 * columns;
      configure(lines, columns, 100 + random.below(600), 2 + random.below(6), 1 + random.below(3));
      set_valid_percent(40 + random.below(61));
      rec_percent = 30 + random.below(71);
      dec_percent = 20 + random.below(81);
      rc_expected = 0;
      for (int k = 0; k < 4; k++) begin
        int roll;
        int stream;
        int line;
        int beat;
        fault_t fault;
        roll = random.below(100);
        stream = random.below(3);
        line = random.below(lines);
        fault = FAULT_NONE;
        beat = 0;
        if (roll < 10) begin
          fault = FAULT_SHORT_LINE;
          beat = line * beats_per_line + random.below(beats_per_line - 1);
        end else if (roll < 18) begin
          fault = FAULT_LONG_LINE;
          beat = line * beats_per_line + beats_per_line - 1;
        end else if (roll < 25) begin
          fault = FAULT_EARLY_TUSER;
          beat = line * beats_per_line + random.below(beats_per_line);
          if (beat == 0) beat = 1;
        end else if (roll < 32 && after_complete) begin
          fault = FAULT_MISSING_TUSER;
        end
        if (fault != FAULT_NONE) begin
          $display("stress: %s on stream %0d at beat %0d of a %0d x %0d field", fault_name(fault), stream, beat, lines,
                   columns);
          rc_expected |= (1 << stream) | ((fault != FAULT_MISSING_TUSER) ? 8 : 0);
        end
        send_set(film_field(t, lines, 16 * columns, t % 2), film_field(t - 1, lines, 16 * columns, (t + 1) % 2),
                 film_field(t - 2, lines, 16 * columns, t % 2), (fault == FAULT_NONE) ? -1 : stream, fault, beat);
        t++;
        after_complete = (fault == FAULT_NONE);
      end
      send_film(t++, lines, columns);
      after_complete = 1;
      wait_done(100);
      registers_expect($sformatf("after stress batch %0d", batch));
    end
  endtask

  // Register access that a reset may meet at any phase
  task automatic run_resets();
    int lines;
    int columns;
    int t;
    bit [31:0] data;
    cycle_limit = 3000000;
    lines = 24;
    columns = 4;
    configure(lines, columns, 256, 4, 2);
    t = 0;
    for (int k = 0; k < 2; k++) send_film(t++, lines, columns);
    wait_done();

    // Core reset in mid-field, with beats waiting at every stream
    gate_sources(sets.size());
    send_film(t++, lines, columns);
    send_film(t++, lines, columns);
    while (records_received < 2 * 24 + 3) @(posedge clk);
    begin
      longint taken[3];
      int first_edge[3];
      int clock_edge;
      core_reset(8);
      taken = '{u_cur.beats_taken, u_prev.beats_taken, u_ref.beats_taken};
      first_edge = '{0, 0, 0};
      for (clock_edge = 1; clock_edge <= 6; clock_edge++) begin
        @(posedge clk);
        #0.1;
        if (first_edge[0] == 0 && u_cur.beats_taken != taken[0]) first_edge[0] = clock_edge;
        if (first_edge[1] == 0 && u_prev.beats_taken != taken[1]) first_edge[1] = clock_edge;
        if (first_edge[2] == 0 && u_ref.beats_taken != taken[2]) first_edge[2] = clock_edge;
      end
      $display("core reset: first beats after release on edges cur %0d prev %0d ref %0d", first_edge[0], first_edge[1],
               first_edge[2]);
      // The synchronizer releases on edge 2, the beat is judged in the next
      // cycle and taken on edge 4
      foreach (first_edge[s])
        if (first_edge[s] != 4) fail($sformatf("stream %0d: first beat after the core reset on edge %0d, not edge 4", s,
                                               first_edge[s]));
    end
    while (u_cur.pending() > 1 || u_prev.pending() > 1 || u_ref.pending() > 1) @(posedge clk);
    configure(lines, columns, 256, 4, 2);
    status_expect("after a core reset");
    gate_sources(1 << 30);
    send_film(t++, lines, columns);
    wait_done();

    // Core reset between fields, with the DMA streams already waiting at the
    // next field's tuser beat and the current-field stream still in blanking
    u_cur.release_tag = sets.size() - 1;
    send_film(t++, lines, columns);
    while (!(u_prev.tvalid && u_prev.tuser && u_ref.tvalid && u_ref.tuser)) @(posedge clk);
    repeat (30) @(posedge clk);
    if (u_prev.beats_taken == 0 || u_ref.beats_taken == 0) fail("DMA streams idle before the blanking reset");
    core_reset(8);
    configure(lines, columns, 256, 4, 2);
    u_cur.release_tag = 1 << 30;
    send_film(t++, lines, columns);
    wait_done();
    $display("core reset in blanking: streams met on one field set");

    // Register resets at every phase of an access, with fields running
    for (int k = 0; k < 3; k++) send_film(t++, lines, columns);
    for (int phase = 0; phase < 24; phase++) begin
      bit [31:0] answer;
      bit abandoned;
      fork
        u_host.access(0, ADDR_FLAT_LIMIT, 0, answer, abandoned);
        begin
          #(3.0 + phase * 7.3);
          reg_rst_n = 0;
          repeat (3 + phase % 4) @(posedge reg_clk);
          #(reg_period * 0.3);
          reg_rst_n = 1;
        end
      join
      if (!abandoned && answer != 256) fail($sformatf("phase %0d: FLAT_LIMIT read %08h", phase, answer));
      // Access at once: the first edge after the synchronizer releases
      reg_expect(ADDR_ID, ID_VALUE, $sformatf("first access after register reset at phase %0d", phase));
    end
    wait_done();
    registers_expect("after register resets");

    // Core resets at every phase of a write
    for (int phase = 0; phase < 24; phase++) begin
      bit [31:0] answer;
      bit abandoned;
      fork
        u_host.access(1, ADDR_FLAT_LIMIT, 32'h1234, answer, abandoned);
        begin
          #(2.0 + phase * 6.1);
          core_reset(4 + phase % 5);
        end
      join
      if (abandoned) fail("write abandoned by a core reset alone");
      reg_read(ADDR_FLAT_LIMIT, answer);
      if (answer != 32'h1234 && answer != 32'h100)
        fail($sformatf("phase %0d: FLAT_LIMIT %08h after a write met a core reset", phase, answer));
      model.write_register(ADDR_FLAT_LIMIT, answer);
    end

    // Core resets at every phase of a STATUS read with RC bits set
    for (int phase = 0; phase < 16; phase++) begin
      bit [31:0] answer;
      bit abandoned;
      configure(lines, columns, 256, 4, 2);
      send_set(film_field(t, lines, 64, 0), film_field(t - 1, lines, 64, 1), film_field(t - 2, lines, 64, 0), 2,
               FAULT_SHORT_LINE, 20);
      t++;
      send_film(t++, lines, columns);
      wait_done(60);
      fork
        u_host.access(0, ADDR_STATUS, 0, answer, abandoned);
        begin
          #(2.0 + phase * 9.7);
          core_reset(5);
        end
      join
      if (abandoned) fail("STATUS read abandoned by a core reset alone");
      if (answer[11:8] != 4'b1100 && answer[11:8] != 4'b0000)
        fail($sformatf("phase %0d: STATUS %08h from a read that met a core reset", phase, answer));
      status_expect($sformatf("after a STATUS read that met a core reset at phase %0d", phase));
    end

    // Register resets at every phase of a STATUS read with RC bits set
    configure(lines, columns, 256, 4, 2);
    for (int phase = 0; phase < 16; phase++) begin
      bit [31:0] answer;
      bit abandoned;
      send_set(film_field(t, lines, 64, 0), film_field(t - 1, lines, 64, 1), film_field(t - 2, lines, 64, 0), 1,
               FAULT_SHORT_LINE, 20);
      t++;
      send_film(t++, lines, columns);
      wait_done(60);
      fork
        u_host.access(0, ADDR_STATUS, 0, answer, abandoned);
        begin
          #(2.0 + phase * 9.7);
          reg_rst_n = 0;
          repeat (4) @(posedge reg_clk);
          #(reg_period * 0.6);
          reg_rst_n = 1;
        end
      join
      if (!abandoned && answer[11:8] != 4'b1010)
        fail($sformatf("phase %0d: STATUS %08h from a read completed before a register reset", phase, answer));
      reg_read(ADDR_STATUS, answer);
      if (!abandoned && answer[11:8] != 0)
        fail($sformatf("phase %0d: STATUS %08h, RC bits not cleared by the completed read", phase, answer));
      else if (abandoned && answer[11:8] != 4'b1010 && answer[11:8] != 4'b0000)
        fail($sformatf("phase %0d: STATUS %08h after a read lost to a register reset", phase, answer));
      rc_expected = 0;
      status_expect($sformatf("second read after a register reset at phase %0d", phase));
    end

    // Both resets together during a write: no access is performed
    for (int phase = 0; phase < 8; phase++) begin
      bit [31:0] answer;
      bit abandoned;
      fork
        u_host.access(1, ADDR_FLAT_LIMIT, 32'h4321, answer, abandoned);
        begin
          #(2.0 + phase * 11.3);
          rst_n = 0;
          reg_rst_n = 0;
          repeat (12) @(posedge reg_clk);
          #(reg_period * 0.45);
          flush_expectations();
          model.reset();
          reg_rst_n = 1;
          rst_n = 1;
        end
      join
      repeat (4) @(posedge reg_clk);
      reg_expect(ADDR_FLAT_LIMIT, 32'h100, $sformatf("after both resets at phase %0d", phase));
    end

    // Traffic after all of it
    configure(lines, columns, 256, 4, 2);
    for (int k = 0; k < 3; k++) send_film(t++, lines, columns);
    wait_done();
    registers_expect("after the reset sequence");
  endtask

  // Pans and their mirror images

  function int pan_frame(int k, int cadence);
    return (cadence == 2) ? (k + 100) / 2 : film_frame(k);
  endfunction

  function field_image pan_field(int k, int lines, int columns, int cadence, int step, bit mirror);
    field_image image;
    image = picture.field(lines, 16 * columns, (k + 1) & 1, step * pan_frame(k, cadence));
    return mirror ? mirrored(image) : image;
  endfunction

  // A section starts after an abandoned field, which clears the class history
  // and the co-located records. CONTROL is written first so that the parity
  // reloads and every section runs at the same parities, field k at (k + 1) & 1.
  task automatic send_pan_section(string name, int lines, int columns, int cadence, int step, bit mirror, int fields,
                                  output int first_tag);
    reg_write(ADDR_CONTROL, 0);
    send_set(pan_field(-1, lines, columns, cadence, step, mirror), pan_field(-2, lines, columns, cadence, step, mirror),
             pan_field(-3, lines, columns, cadence, step, mirror), 0, FAULT_SHORT_LINE, 2 * 4 * columns + 3);
    first_tag = sets.size();
    for (int k = 0; k < fields; k++)
      send_set(pan_field(k, lines, columns, cadence, step, mirror),
               pan_field(k - 1, lines, columns, cadence, step, mirror),
               pan_field(k - 2, lines, columns, cadence, step, mirror));
    wait_done(100);
    rc_expected = 4'b1001;
    registers_expect($sformatf("after the pan section %s", name));
  endtask

  function string class_letters(int first_tag, int fields);
    string letters;
    letters = "";
    for (int k = 0; k < fields; k++)
      case (sets[first_tag + k].decision[10:9])
        CLASS_S: letters = {letters, "S"};
        CLASS_N: letters = {letters, "N"};
        CLASS_V: letters = {letters, "V"};
        default: letters = {letters, "U"};
      endcase
    return letters;
  endfunction

  // The model must lock to the cadence sent and keep the lock. From the third
  // field on, every block must find the pan vector, or zero where field n-2
  // shows the same frame. The block column where the picture enters is left
  // out, since part of it has no match in field n-2.
  function void check_pan_section(string name, int first_tag, int fields, int columns, int cadence, int step,
                                  bit mirror);
    int locked_at;
    int entering;
    locked_at = -1;
    entering = mirror ? 0 : columns - 1;
    for (int k = 0; k < fields; k++) begin
      field_set set;
      int vector_x;
      int missed;
      set = sets[first_tag + k];
      if (set.decision[7] && locked_at < 0) locked_at = k;
      if (locked_at >= 0 && (!set.decision[7] || set.decision[3:2] != ((cadence == 3) ? 1 : 2)))
        fail($sformatf("scenario not reached: pan %s field %0d decision %08h after the lock at field %0d", name, k,
                       set.decision, locked_at));
      vector_x = (mirror ? -step : step) * (pan_frame(k, cadence) - pan_frame(k - 2, cadence));
      missed = 0;
      foreach (set.detail[b])
        if (b % columns != entering && (set.detail[b].vector_x != vector_x || set.detail[b].vector_y != 0)) missed++;
      if (k >= 2 && missed > 0)
        fail($sformatf("scenario not reached: pan %s field %0d, %0d blocks without the vector %0d,0", name, k, missed,
                       vector_x));
    end
    if (locked_at < 0) begin
      $display("pan %s: classes %s, no lock", name, class_letters(first_tag, fields));
      fail($sformatf("scenario not reached: pan %s never locked to %s", name, (cadence == 3) ? "3:2" : "2:2"));
    end else
      $display("pan %s: classes %s, lock at field %0d", name, class_letters(first_tag, fields), locked_at);
  endfunction

  // A section and its mirror image give the same decisions (field count and
  // cadence break aside), and each block the verdict of its mirror block with
  // the vector reversed
  function void check_mirror(string name, int left_tag, int right_tag, int fields, int columns);
    for (int k = 0; k < fields; k++) begin
      field_set left;
      field_set right;
      int differing;
      left = sets[left_tag + k];
      right = sets[right_tag + k];
      if (left.decision[10:0] != right.decision[10:0])
        fail($sformatf("pan %s field %0d: decision %08h, its mirror image %08h", name, k, left.decision,
                       right.decision));
      differing = 0;
      foreach (left.detail[b]) begin
        int m;
        m = b - b % columns + columns - 1 - b % columns;
        if (left.detail[b].verdict != right.detail[m].verdict || left.detail[b].vector_x != -right.detail[m].vector_x
            || left.detail[b].vector_y != right.detail[m].vector_y)
          differing++;
      end
      if (differing > 0)
        fail($sformatf("pan %s field %0d: %0d blocks differ from their mirror blocks", name, k, differing));
    end
  endfunction

  // 3:2 film panned left by 3 and 1 pixels a frame, then 2:2 film panned
  // right by 3 on 32 lines of 128 pixels, each followed by its mirror image.
  // FLAT_LIMIT is 64 because a block of these gratings moved by one pixel
  // gives R0 + R1 of only about 200, and the reset value would leave a third
  // of the blocks flat.
  task automatic run_pan();
    int tags[6];
    cycle_limit = 2000000;
    configure(16, 6, 64, 8, 3);

    // Two no-data fields, so that the first section sees verdicts as its mirror does
    for (int k = 0; k < 2; k++)
      send_set(pan_field(k - 11, 16, 6, 3, 3, 0), pan_field(k - 12, 16, 6, 3, 3, 0), pan_field(k - 13, 16, 6, 3, 3, 0));
    wait_done();

    send_pan_section("3:2 left 3", 16, 6, 3, 3, 0, 10, tags[0]);
    send_pan_section("3:2 right 3", 16, 6, 3, 3, 1, 10, tags[1]);
    send_pan_section("3:2 left 1", 16, 6, 3, 1, 0, 10, tags[2]);
    send_pan_section("3:2 right 1", 16, 6, 3, 1, 1, 10, tags[3]);
    configure(32, 8, 64, 2, 3);
    send_pan_section("2:2 right 3", 32, 8, 2, 3, 1, 8, tags[4]);
    send_pan_section("2:2 left 3", 32, 8, 2, 3, 0, 8, tags[5]);

    check_pan_section("3:2 left 3", tags[0], 10, 6, 3, 3, 0);
    check_pan_section("3:2 right 3", tags[1], 10, 6, 3, 3, 1);
    check_pan_section("3:2 left 1", tags[2], 10, 6, 3, 1, 0);
    check_pan_section("3:2 right 1", tags[3], 10, 6, 3, 1, 1);
    check_pan_section("2:2 right 3", tags[4], 8, 8, 2, 3, 1);
    check_pan_section("2:2 left 3", tags[5], 8, 8, 2, 3, 0);
    check_mirror("3:2 by 3", tags[0], tags[1], 10, 6);
    check_mirror("3:2 by 1", tags[2], tags[3], 10, 6);
    check_mirror("2:2 by 3", tags[5], tags[4], 8, 8);
  endtask

  // Video keyed over film

  // Film with a crawl from line 12, which a wipe moves up to line 8 at field 16
  function field_image overlay_field(int k, int lines, int columns);
    return with_crawl(picture.field(lines, 16 * columns, k & 1, -3 * film_frame(k)), (k < 16) ? 12 : 8, k & 1, 4 * k);
  endfunction

  // Video moving 2 pixels a field below a film inset in the two top block
  // rows. The parity reload before the section gives field k parity (k + 1) & 1.
  function field_image inset_field(int k, int lines, int columns);
    return with_crawl(picture.field(lines, 16 * columns, (k + 1) & 1, -3 * film_frame(k)), 8, (k + 1) & 1, 2 * k);
  endfunction

  // n_film counts a block with a same-frame verdict among its last three
  function void count_history(field_set set, output int same, output int fresh, output int video, output int film);
    same = 0;
    fresh = 0;
    video = 0;
    film = 0;
    foreach (set.records[b]) begin
      if (set.records[b][23:22] == VERDICT_SAME) same++;
      if (set.records[b][23:22] == VERDICT_NEW) fresh++;
      if (set.records[b][27:22] == 6'b10_10_10) video++;
      if (set.records[b][23:22] == VERDICT_SAME || set.records[b][25:24] == VERDICT_SAME
          || set.records[b][27:26] == VERDICT_SAME)
        film++;
    end
  endfunction

  function int class_of(int same, int moved, int video, int film, int class_min);
    if (video >= class_min && video > film) return CLASS_V;
    if (same + moved < class_min) return CLASS_U;
    if (same > 3 * moved) return CLASS_S;
    if (moved > 3 * same) return CLASS_N;
    return CLASS_U;
  endfunction

  // The model's class of each field must follow from the counts in its records
  function void check_class(field_set set);
    int same;
    int fresh;
    int video;
    int film;
    int expected;
    count_history(set, same, fresh, video, film);
    expected = class_of(same, fresh - video, video, film, 4);
    if (set.decision[10:9] != expected)
      fail($sformatf("model: field set %0d class %0d, but n_same %0d, n_new %0d, n_video %0d and n_film %0d give %0d",
                     set.tag, set.decision[10:9], same, fresh, video, film, expected));
  endfunction

  // 3:2 film panned right by 3 pixels a frame on 30 blocks, with a crawl over
  // the two bottom block rows that moves 4 pixels every field. Once locked, a
  // replay of the cadence that takes the class from n_same and n_new alone
  // must have given another decision at least once. A wipe then turns a third
  // block row into video, and the first V field must break the lock. Last,
  // video over three quarters of 48 blocks with a film inset must never lock.
  task automatic run_overlay();
    int columns;
    int fields;
    int first_tag;
    int inset_tag;
    int locked_at;
    int first_video;
    int differing;
    ivtc_model replay;
    cycle_limit = 2000000;
    columns = 6;
    fields = 24;
    configure(20, columns, 64, 4, 3);
    first_tag = sets.size();
    for (int k = 0; k < fields; k++)
      send_set(overlay_field(k, 20, columns), overlay_field(k - 1, 20, columns), overlay_field(k - 2, 20, columns));
    wait_done();
    registers_expect("after the overlay and the wipe");

    // Film inset, after an abandoned field
    configure(32, columns, 64, 4, 3);
    reg_write(ADDR_CONTROL, 0);
    send_set(inset_field(-1, 32, columns), inset_field(-2, 32, columns), inset_field(-3, 32, columns), 0,
             FAULT_SHORT_LINE, 2 * 4 * columns + 3);
    inset_tag = sets.size();
    for (int k = 0; k < 12; k++)
      send_set(inset_field(k, 32, columns), inset_field(k - 1, 32, columns), inset_field(k - 2, 32, columns));
    wait_done(100);
    rc_expected = 4'b1001;
    registers_expect("after the film inset");
    histograms_expect("after the film inset");

    // Crawl over film. The replay is a second model that processes no block,
    // so its n_video stays 0 and its own cadence unit classes each field on
    // n_same and n_new.
    replay = new();
    replay.class_min = 4;
    replay.lock_fields = 3;
    locked_at = -1;
    differing = 0;
    for (int k = 0; k < 16; k++) begin
      field_set set;
      int same;
      int fresh;
      int video;
      int film;
      set = sets[first_tag + k];
      check_class(set);
      count_history(set, same, fresh, video, film);
      replay.n_same = same;
      replay.n_new = fresh;
      replay.parity = set.decision[8];
      replay.this_count = set.decision[31:16];
      replay.update_cadence();
      if (replay.decision != set.decision) differing++;
      if (set.decision[7] && locked_at < 0) locked_at = k;
      if (locked_at >= 0 && set.decision[10:9] == CLASS_N && 3 * video <= fresh - video)
        fail($sformatf("scenario not reached: overlay field %0d, %0d video blocks of %0d moving", k, video, fresh));
      $display("overlay field %0d: n_same %0d n_new %0d n_video %0d n_film %0d, decision %08h, without n_video %08h",
               k, same, fresh, video, film, set.decision, replay.decision);
    end
    $display("overlay: %s, %0d of 16 decisions differ without n_video",
             (locked_at < 0) ? "no lock" : $sformatf("lock at field %0d", locked_at), differing);
    if (locked_at < 0 || sets[first_tag + 15].decision[3:2] != 1)
      fail("scenario not reached: the model did not lock to 3:2 on the overlay");
    if (differing == 0) fail("scenario not reached: every decision equals the one without n_video");

    // Wipe
    first_video = -1;
    for (int k = 16; k < fields; k++) begin
      field_set set;
      set = sets[first_tag + k];
      check_class(set);
      if (first_video < 0 && set.decision[10:9] == CLASS_V) begin
        first_video = k;
        if (set.decision[7] || !set.decision[11] || !sets[first_tag + k - 1].decision[7])
          fail($sformatf("wipe field %0d: the first V field did not break the lock (decision %08h)", k, set.decision));
      end else if (first_video < 0 && !set.decision[7])
        fail($sformatf("scenario not reached: the lock dropped at wipe field %0d before any V field", k));
      else if (first_video >= 0 && set.decision[7])
        fail($sformatf("wipe field %0d: video locked again (decision %08h)", k, set.decision));
    end
    $display("wipe: classes %s, first V field %0d", class_letters(first_tag + 16, fields - 16), first_video);
    if (first_video < 0) fail("scenario not reached: no V field after the wipe");

    // Film inset
    first_video = -1;
    for (int k = 0; k < 12; k++) begin
      field_set set;
      set = sets[inset_tag + k];
      check_class(set);
      if (first_video < 0 && set.decision[10:9] == CLASS_V) first_video = k;
      if (set.decision[7])
        fail($sformatf("inset field %0d: locked on the film inset (decision %08h)", k, set.decision));
    end
    $display("inset: classes %s, first V field %0d", class_letters(inset_tag, 12), first_video);
    if (first_video < 0) fail("scenario not reached: no V field on the film inset");
  endtask

  // Main

  initial begin
    int spread;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    // Clocks and stalls differ between runs even at one seed
    spread = 0;
    foreach (test_name[k]) spread = spread * 31 + test_name[k];
    random = new(seed ^ spread);
    sink_random = new(seed + 17);
    // Register clock within 0.4% of 20 ns, and a phase offset, both from the seed
    spread = random.below(9);
    reg_period = 20.0 * (1.0 + (spread - 4) * 0.001);
    spread = random.below(1900);
    reg_phase = 0.5 + spread / 100.0;
    u_cur.seed(seed * 3 + 1);
    u_prev.seed(seed * 3 + 2);
    u_ref.seed(seed * 3 + 3);
    model = new();
    texture = new(seed);
    picture = new(seed);
    last_started = -1;
    cycle_limit = 1000000;
    rec_percent = 100;
    dec_percent = 100;
    $display("test %s seed %0d clk %0.3f ns reg_clk %0.3f ns phase %0.2f ns", test_name, seed, clk_period, reg_period,
             reg_phase);

    power_up();
    case (test_name)
      "workload": run_workload();
      "cadence": begin
        run_cadence();
        run_lock_short();
      end
      "framing": run_framing();
      "backpressure": run_backpressure();
      "resets": run_resets();
      "registers": run_registers();
      "edges": run_edges();
      "parity": run_parity();
      "histogram": run_histogram();
      "stress": run_stress();
      "pan": run_pan();
      "overlay": run_overlay();
      "lock_short": run_lock_short();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
