--- a/tb/README.rst
+++ b/tb/README.rst
@@ -20,8 +20,13 @@
 Runs
 ====
 
-Each run is selected with ``+test=NAME`` and takes ``+seed=N`` (default 1)
-and ``+period_ns``. The register clock runs at 20 ns within 0.4%, with a
+Each run is selected with ``+test=NAME`` and takes ``+seed=N`` (default 1),
+``+revision=A`` or ``+revision=B`` (default A) and ``+period_ns``. The
+revision sets the model: revision A keeps the first minimum in scan order
+and reads STATUS bit 15 as 0, and revision B takes the center candidate on
+a tie and keeps the sticky cadence break in STATUS bit 15. Revision B runs
+on the patched copy that ``make revb`` builds, with every run at
+``+revision=B``. The register clock runs at 20 ns within 0.4%, with a
 phase offset that follows the seed. Every run prints its simulated cycles,
 ends with ``BENCH PASS`` or ``BENCH FAIL``, and fails on a watchdog.
 
@@ -128,6 +133,36 @@
 |              | the end of each section. A field whose class differs from the    |
 |              | class sent fails as a scenario not reached.                      |
 +--------------+------------------------------------------------------------------+
+| ties         | Two 16 x 8 noise fields with blocks whose center candidate ties  |
+|              | with another candidate 16 pixels to the side, in every search    |
+|              | row, once at a SAD of 24, once after the center and otherwise    |
+|              | before it. The first field searches around (0, 0) and the second |
+|              | around (6, 1). Two 20 x 18 noise fields follow with one numbered |
+|              | case to a block. The center ties column 0, 8 or 15 of the center |
+|              | row (case 1) or the minimum of an earlier row (case 2). Column   |
+|              | 17 or 31 of the center row (cases 3a and 3b), column 7 of the    |
+|              | center row (case 3c) or column 16 of another row (case 4) ties   |
+|              | an earlier minimum while the center is larger. In case 3c the    |
+|              | center is still below columns 17 to 31 of its row, so it wins    |
+|              | columns 16 to 31 and loses the row to column 7. Column 32 ties   |
+|              | the center (case 5), and a flat block makes every candidate      |
+|              | equal (case 6). In case 7 the tie sets the next block's search   |
+|              | center, and only a search around revision B's center finds that  |
+|              | block's match. The run fails if the model or the bench's own     |
+|              | SADs do not show each tie. A record mismatch names its case, and |
+|              | the run goes on past 20 errors so that revision A's RTL shows    |
+|              | one for every case that differs.                                 |
++--------------+------------------------------------------------------------------+
+| sticky       | STATUS bit 15 on 8 x 2 fields with LOCK_FIELDS 1. A lock drop    |
+|              | sets it, a read clears it and a write does not, two drops show   |
+|              | once, a field abandoned while locked sets it and a core reset    |
+|              | clears it. Then lock drops race back-to-back STATUS reads until  |
+|              | two drops have met a read in their own cycle, and each drop must |
+|              | be reported by exactly one read. Every lock is to 3:2, which     |
+|              | takes two matches in a row, and each new lock continues the      |
+|              | pattern from the field that broke the last one. In revision A    |
+|              | the bit stays 0.                                                 |
++--------------+------------------------------------------------------------------+
 
 Building by hand
 ================
--- a/tb/ivtc_tb.sv
+++ b/tb/ivtc_tb.sv
@@ -22,6 +22,7 @@
     bit [31:0] records[];
     bit [31:0] decision;
     bit [31:0] received_decision;
+    string block_label[int];
   endclass
 
   class expected_field;
@@ -201,6 +202,9 @@
   int records_received = 0;
   int decisions_received = 0;
   int rc_expected = 0;
+  // STATUS bit 15 goes unchecked at the next read at rest, after a read that
+  // met a field in flight or a register reset while the model's bit was set
+  bit break_unknown = 0;
 
   int rec_percent;
   int dec_percent;
@@ -222,10 +226,12 @@
 
   // Reporting
 
+  int error_limit = 20;
+
   function void fail(string message);
     errors++;
-    if (errors <= 20) $display("ERROR: %s (cycle %0d)", message, cycle);
-    if (errors == 20) finish_bench();
+    if (errors <= error_limit) $display("ERROR: %s (cycle %0d)", message, cycle);
+    if (errors == error_limit) finish_bench();
   endfunction
 
   function void finish_bench();
@@ -391,11 +397,13 @@
     end
     if (data !== current.records[index]) begin
       block_detail_t d;
+      string label;
       d = current.detail[index];
-      fail($sformatf("field set %0d block %0d (row %0d column %0d): record %08h, expected %08h (center %0d,%0d vector %0d,%0d sad %0d r0 %0d r1 %0d bin %0d verdict %0d)",
+      label = current.set.block_label.exists(index) ? {", ", current.set.block_label[index]} : "";
+      fail($sformatf("field set %0d block %0d (row %0d column %0d): record %08h, expected %08h (center %0d,%0d vector %0d,%0d sad %0d r0 %0d r1 %0d bin %0d verdict %0d)%s",
                      current.set.tag, index, index / current.columns, index % current.columns, data,
                      current.records[index], d.center_x, d.center_y, d.vector_x, d.vector_y, d.sad, d.r0, d.r1,
-                     d.bin, d.verdict));
+                     d.bin, d.verdict, label));
     end
     if (user !== (index == 0))
       fail($sformatf("field set %0d block %0d: rec_tuser %0d", current.set.tag, index, user));
@@ -547,10 +555,11 @@
     u_host.read(address, data);
   endtask
 
-  task automatic reg_expect(bit [7:0] address, bit [31:0] expected, string what = "");
+  task automatic reg_expect(bit [7:0] address, bit [31:0] expected, string what = "", bit [31:0] ignored = 0);
     bit [31:0] data;
     u_host.read(address, data);
-    if (data !== expected) fail($sformatf("register 0x%02h %s: read %08h, expected %08h", address, what, data, expected));
+    if ((data & ~ignored) !== (expected & ~ignored))
+      fail($sformatf("register 0x%02h %s: read %08h, expected %08h", address, what, data, expected));
   endtask
 
   // STATUS when idle: the model's cadence bits and parity, the RC bits the bench caused
@@ -558,10 +567,27 @@
     bit [31:0] expected;
     expected = model.read_register(ADDR_STATUS);
     expected[11:8] = rc_expected[3:0];
-    reg_expect(ADDR_STATUS, expected, what);
+    reg_expect(ADDR_STATUS, expected, what, break_unknown ? 32'h0000_8000 : 32'h0);
     rc_expected = 0;
   endtask
 
+  function bit field_in_flight();
+    return !(sources_empty() && all_decided() && expected_decisions.size() == 0);
+  endfunction
+
+  // Every STATUS read clears the sticky cadence break. The model runs ahead
+  // of the core by up to a field, so it follows only reads made at rest.
+  always @(posedge reg_clk) begin
+    if (reg_req && !reg_we && reg_addr == ADDR_STATUS) begin
+      if (reg_ack && !field_in_flight()) begin
+        model.clear_status();
+        break_unknown = 0;
+      end else if ((reg_ack || !reg_rst_n) && model.revision_b && model.status_break) begin
+        break_unknown = 1;
+      end
+    end
+  end
+
   task automatic registers_expect(string what);
     status_expect(what);
     reg_expect(ADDR_FIELD_COUNT, model.read_register(ADDR_FIELD_COUNT), what);
@@ -600,6 +626,7 @@
     expected_decisions.delete();
     current = null;
     reset_gap = 1;
+    break_unknown = 0;
     // The field in progress is lost with its decision
     foreach (sets[t]) if (sets[t].started) sets[t].decided = 1;
   endfunction
@@ -2045,11 +2072,611 @@
     if (first_video < 0) fail("scenario not reached: no V field on the film inset");
   endtask
 
+  // Ties with the center candidate. A plant copies the reference pixels under
+  // the center candidate to another candidate 16 pixels to the side, where
+  // they overlap nothing that the block reads at the center, so both give
+  // exactly the same SAD. Every other block moves by (6, 1) in noise, so the
+  // second field searches around a center of (6, 1) at its plants.
+  typedef struct {
+    int block;
+    int offset_x;
+    int offset_y;
+  } plant_t;
+
+  function automatic field_image tie_reference(int lines, int columns, int seed, plant_t plants[], int center_x,
+                                               int center_y);
+    field_image image;
+    image = noise_field(lines, 16 * columns, seed);
+    foreach (plants[p]) begin
+      int x0;
+      int y0;
+      x0 = 16 * (plants[p].block % columns) + center_x;
+      y0 = 4 * (plants[p].block / columns) + center_y;
+      for (int j = 0; j < 4; j++)
+        for (int i = 0; i < 16; i++)
+          image.put(y0 + j + plants[p].offset_y, x0 + i + plants[p].offset_x, image.at(y0 + j, x0 + i));
+    end
+    return image;
+  endfunction
+
+  task automatic run_ties();
+    int lines;
+    int columns;
+    int blocks;
+    int first_tag;
+    int rows[5];
+    plant_t plants[2][];
+    int centers[2][2];
+    int differing;
+    cycle_limit = 2000000;
+    // Revision A's RTL must show a record mismatch for every case that
+    // differs, so this run goes on past the usual 20 errors
+    error_limit = 100;
+    lines = 16;
+    columns = 8;
+    blocks = 32;
+    rows = '{-2, 2, -1, 1, 0};
+    // No two plants overlap and none reaches past the field. The second
+    // field's plants have no plant on their left or in the first field, so
+    // both revisions search them around the same center. Block 5 ties with a
+    // later candidate, where both revisions keep the center.
+    plants[0] = '{'{9, -16, -2}, '{2, 16, 2}, '{17, -16, -1}, '{21, 16, 1}, '{14, -16, 0}, '{28, -16, -2},
+                  '{5, 16, 0}};
+    plants[1] = '{'{11, -16, -2}, '{18, 16, 1}, '{4, -16, 0}, '{22, -16, 2}, '{13, 16, -1}};
+    centers = '{'{0, 0}, '{6, 1}};
+    configure(lines, columns, 256, 4, 2);
+    first_tag = sets.size();
+    for (int f = 0; f < 2; f++) begin
+      field_image reference;
+      field_image image;
+      int vx[];
+      int vy[];
+      vx = new[blocks];
+      vy = new[blocks];
+      foreach (vx[b]) begin
+        vx[b] = 6;
+        vy[b] = 1;
+      end
+      foreach (plants[f][p]) begin
+        vx[plants[f][p].block] = centers[f][0];
+        vy[plants[f][p].block] = centers[f][1];
+      end
+      reference = tie_reference(lines, columns, 9100 + 3 * f, plants[f], centers[f][0], centers[f][1]);
+      image = moved_blocks(reference, vx, vy);
+      // Block 28 ties at a SAD of 24 instead of 0
+      if (f == 0)
+        for (int k = 0; k < 24; k++) image.pixel[(12 + k / 16) * image.width + 64 + k % 16] ^= 8'h01;
+      send_set(image, noise_field(lines, 16 * columns, 9101 + 3 * f), reference);
+    end
+    wait_done();
+
+    // The model must see each planted tie, and the first minimum where it was planted
+    differing = 0;
+    for (int f = 0; f < 2; f++)
+      foreach (plants[f][p]) begin
+        block_detail_t d;
+        int column;
+        int row;
+        d = sets[first_tag + f].detail[plants[f][p].block];
+        column = plants[f][p].offset_x + 16;
+        foreach (rows[k]) if (rows[k] == plants[f][p].offset_y) row = k;
+        if (row == 4 && column > 16) begin
+          column = 16;
+          row = 4;
+        end
+        if (d.center_x != centers[f][0] || d.center_y != centers[f][1] || d.center_sad != d.sad
+            || d.first_column != column || d.first_row != row)
+          fail($sformatf("scenario not reached: field %0d block %0d center %0d,%0d SAD %0d of %0d, first at %0d,%0d",
+                         f, plants[f][p].block, d.center_x, d.center_y, d.center_sad, d.sad, d.first_column,
+                         d.first_row));
+        if (d.first_column != 16 || d.first_row != 4) differing++;
+      end
+    if (sets[first_tag].detail[28].sad != 24)
+      fail($sformatf("scenario not reached: block 28 ties at SAD %0d", sets[first_tag].detail[28].sad));
+    if (model.revision_b)
+      $display("ties: %0d blocks tie the center with an earlier candidate, revision B takes the center", differing);
+    else
+      $display("ties: %0d blocks tie the center with an earlier candidate, revision A keeps the first", differing);
+    registers_expect("after the tie fields");
+
+    run_tie_cases();
+  endtask
+
+  // Directed ties, one case to a block, each named in its record mismatch.
+  // The fields are 20 x 18, so the first one reads no co-located vectors and
+  // searches every block around (0, 0). Case windows sit in block rows 1 and
+  // 3, three block columns apart, so no plant reaches another case. Row 2 of
+  // the first field sets the co-located vectors that case 7 needs in the
+  // second. Case 3c sits in row 1 of the second field, clear of the windows of
+  // case 7 and of the blocks after it.
+  typedef struct {
+    int number;
+    int field;
+    int block;
+    int center_x;
+    int center_y;
+    int first_column;
+    int first_row;
+    int tie_column;
+    int tie_row;
+    int flat_step;
+    bit near_center;
+  } tie_case_t;
+
+  // The block after a case 7 tie, with its match where only revision B's
+  // center reaches it
+  typedef struct {
+    int field;
+    int block;
+    int vector_x;
+    int vector_y;
+    int center_a_x;
+    int center_a_y;
+    int center_b_x;
+    int center_b_y;
+  } tie_next_t;
+
+  typedef struct {
+    int field;
+    int block;
+    int vector_x;
+    int vector_y;
+  } block_move_t;
+
+  function automatic int pass_offset(int row);
+    int offsets[5];
+    offsets = '{-2, 2, -1, 1, 0};
+    return offsets[row];
+  endfunction
+
+  function automatic int block_sad(field_image cur, field_image reference, int columns, int block, int dx, int dy);
+    int x0;
+    int y0;
+    int sad;
+    x0 = 16 * (block % columns);
+    y0 = 4 * (block / columns);
+    sad = 0;
+    for (int j = 0; j < 4; j++)
+      for (int i = 0; i < 16; i++) begin
+        int difference;
+        difference = cur.at(y0 + j, x0 + i) - reference.at(y0 + j + dy, x0 + i + dx);
+        sad = sad + ((difference < 0) ? -difference : difference);
+      end
+    return sad;
+  endfunction
+
+  // Make the 16 x 4 region at (x + dx, y + dy) equal to the one at (x, y).
+  // Where the two overlap, the copy repeats until the pixels take the period
+  // of the shift.
+  function automatic void plant_tie(field_image image, int x, int y, int dx, int dy);
+    bit changed;
+    do begin
+      changed = 0;
+      for (int j = 0; j < 4; j++)
+        for (int i = 0; i < 16; i++)
+          if (image.at(y + j + dy, x + i + dx) != image.at(y + j, x + i)) begin
+            image.put(y + j + dy, x + i + dx, image.at(y + j, x + i));
+            changed = 1;
+          end
+    end while (changed);
+  endfunction
+
+  // Plant the tie as above and make the center one level off the block in
+  // every pixel, a SAD of 64. The first region must overlap neither. Where
+  // the tie overlaps the center, the block must repeat with its low bit
+  // flipped at the shift between them, so those pixels are set first.
+  function automatic void plant_near_center(field_image image, int x, int y, int tie_dx, int tie_dy, int center_dx,
+                                            int center_dy);
+    for (int j = 0; j < 4; j++)
+      for (int i = 0; i < 16; i++) begin
+        int center_i;
+        int center_j;
+        center_i = i + tie_dx - center_dx;
+        center_j = j + tie_dy - center_dy;
+        if (center_i >= 0 && center_i < 16 && center_j >= 0 && center_j < 4)
+          image.put(y + j, x + i, image.at(y + center_j, x + center_i) ^ 1);
+      end
+    plant_tie(image, x, y, tie_dx, tie_dy);
+    for (int j = 0; j < 4; j++)
+      for (int i = 0; i < 16; i++) image.put(y + center_dy + j, x + center_dx + i, image.at(y + j, x + i) ^ 1);
+  endfunction
+
+  task automatic run_tie_cases();
+    int lines;
+    int columns;
+    int blocks;
+    int first_tag;
+    string letters;
+    string names[];
+    tie_case_t cases[];
+    tie_next_t nexts[];
+    block_move_t moves[];
+    lines = 20;
+    columns = 18;
+    blocks = 90;
+
+    // Case, field, block, center, first minimum, the candidate that ties it
+    // (column, pass row), the flat step (-1 where the block is noise) and
+    // whether the center is planted one level off the block
+    cases = '{'{1, 0, 19, 0, 0, 0, 4, 16, 4, -1, 0}, '{1, 0, 22, 0, 0, 8, 4, 16, 4, -1, 0},
+              '{1, 0, 25, 0, 0, 15, 4, 16, 4, -1, 0}, '{2, 0, 28, 0, 0, 16, 0, 16, 4, -1, 0},
+              '{2, 0, 31, 0, 0, 0, 3, 16, 4, -1, 0}, '{3, 0, 34, 0, 0, 1, 4, 17, 4, -1, 0},
+              '{3, 0, 55, 0, 0, 31, 2, 31, 4, -1, 0}, '{3, 1, 27, 0, 0, 32, 1, 7, 4, -1, 1},
+              '{4, 0, 58, 0, 0, 0, 3, 16, 3, -1, 0}, '{6, 0, 61, 0, 0, 0, 0, 16, 4, 0, 0},
+              '{4, 0, 64, 0, 0, 16, 0, 16, 1, -1, 0}, '{6, 0, 67, 0, 0, 0, 0, 16, 4, 2, 0},
+              '{5, 0, 70, 0, 0, 16, 4, 32, 4, -1, 0}, '{7, 1, 40, 8, 0, 0, 4, 16, 4, -1, 0},
+              '{7, 1, 48, 0, 1, 0, 0, 16, 4, -1, 0}};
+    nexts = '{'{1, 41, 20, 0, 0, 0, 8, 0}, '{1, 49, 0, 3, 0, 0, 0, 1}};
+    // The neighbors of a flat case reach out of its window, which would
+    // otherwise make them tie too. Row 2 of the first field gives case 7 its
+    // co-located vectors, and the second field's left vectors center its ties
+    // on (8, 0) and (0, 1). Block 27 stands still in the first field, so case
+    // 3c is searched around (0, 0) whatever its left neighbor finds.
+    moves = '{'{0, 60, -12, 1}, '{0, 62, 12, 1}, '{0, 66, -12, 1}, '{0, 68, 12, 1}, '{0, 39, 8, 0}, '{0, 40, 8, 0},
+              '{0, 41, 8, 0}, '{0, 48, 0, 1}, '{0, 49, 0, 1}, '{0, 27, 0, 0}, '{1, 39, 12, 0}, '{1, 47, 4, 1}};
+    letters = "abcdefgh";
+    names = new[cases.size()];
+    foreach (cases[k]) begin
+      int earlier;
+      earlier = 0;
+      for (int m = 0; m < k; m++) if (cases[m].number == cases[k].number) earlier++;
+      names[k] = $sformatf("ties case %0d%s", cases[k].number, letters.substr(earlier, earlier));
+    end
+
+    // Fields
+    configure(lines, columns, 256, 4, 2);
+    first_tag = sets.size();
+    for (int f = 0; f < 2; f++) begin
+      field_image reference;
+      field_image image;
+      int vx[];
+      int vy[];
+      vx = new[blocks];
+      vy = new[blocks];
+      foreach (vx[b]) begin
+        vx[b] = 6;
+        vy[b] = 1;
+      end
+      foreach (moves[m])
+        if (moves[m].field == f) begin
+          vx[moves[m].block] = moves[m].vector_x;
+          vy[moves[m].block] = moves[m].vector_y;
+        end
+      foreach (nexts[n])
+        if (nexts[n].field == f) begin
+          vx[nexts[n].block] = nexts[n].vector_x;
+          vy[nexts[n].block] = nexts[n].vector_y;
+        end
+      reference = noise_field(lines, 16 * columns, 9200 + 3 * f);
+      foreach (cases[k])
+        if (cases[k].field == f) begin
+          int x;
+          int y;
+          vx[cases[k].block] = cases[k].center_x + cases[k].first_column - 16;
+          vy[cases[k].block] = cases[k].center_y + pass_offset(cases[k].first_row);
+          x = 16 * (cases[k].block % columns) + vx[cases[k].block];
+          y = 4 * (cases[k].block / columns) + vy[cases[k].block];
+          if (cases[k].near_center)
+            plant_near_center(reference, x, y, cases[k].tie_column - cases[k].first_column,
+                              pass_offset(cases[k].tie_row) - pass_offset(cases[k].first_row),
+                              16 - cases[k].first_column, -pass_offset(cases[k].first_row));
+          else if (cases[k].flat_step < 0)
+            plant_tie(reference, x, y, cases[k].tie_column - cases[k].first_column,
+                      pass_offset(cases[k].tie_row) - pass_offset(cases[k].first_row));
+          else
+            for (int j = -2; j < 6; j++)
+              for (int i = -16; i < 32; i++)
+                reference.put(4 * (cases[k].block / columns) + cases[k].center_y + j,
+                              16 * (cases[k].block % columns) + cases[k].center_x + i, 100);
+        end
+      image = moved_blocks(reference, vx, vy);
+      foreach (cases[k])
+        if (cases[k].field == f && cases[k].flat_step > 0)
+          for (int j = 0; j < 4; j++)
+            for (int i = 0; i < 16; i++)
+              image.put(4 * (cases[k].block / columns) + j, 16 * (cases[k].block % columns) + i,
+                        100 + cases[k].flat_step);
+      send_set(image, noise_field(lines, 16 * columns, 9201 + 3 * f), reference);
+      foreach (cases[k]) if (cases[k].field == f) sets[first_tag + f].block_label[cases[k].block] = names[k];
+      foreach (nexts[n])
+        foreach (cases[k])
+          if (nexts[n].field == f && cases[k].field == f && cases[k].block == nexts[n].block - 1)
+            sets[first_tag + f].block_label[nexts[n].block] = {names[k], ", next block"};
+    end
+    wait_done();
+
+    // The model must reach each case, and the bench's own SADs must show the tie
+    foreach (cases[k]) begin
+      field_set set;
+      block_detail_t d;
+      bit center_ties;
+      int first_x;
+      int first_y;
+      int first_sad;
+      int tie_sad;
+      int expected_x;
+      int expected_y;
+      set = sets[first_tag + cases[k].field];
+      d = set.detail[cases[k].block];
+      first_x = cases[k].center_x + cases[k].first_column - 16;
+      first_y = cases[k].center_y + pass_offset(cases[k].first_row);
+      first_sad = block_sad(set.cur, set.reference, columns, cases[k].block, first_x, first_y);
+      tie_sad = block_sad(set.cur, set.reference, columns, cases[k].block,
+                          cases[k].center_x + cases[k].tie_column - 16,
+                          cases[k].center_y + pass_offset(cases[k].tie_row));
+      center_ties = (cases[k].first_column == 16 && cases[k].first_row == 4)
+                    || (cases[k].tie_column == 16 && cases[k].tie_row == 4);
+      if (d.center_x != cases[k].center_x || d.center_y != cases[k].center_y || d.first_column != cases[k].first_column
+          || d.first_row != cases[k].first_row || d.sad != 64 * ((cases[k].flat_step < 0) ? 0 : cases[k].flat_step)
+          || first_sad != d.sad || tie_sad != d.sad || (center_ties ? d.center_sad != d.sad : d.center_sad <= d.sad))
+        fail($sformatf("scenario not reached: %s, field set %0d block %0d center %0d,%0d SAD %0d of %0d, first at %0d,%0d, bench SADs %0d and %0d",
+                       names[k], set.tag, cases[k].block, d.center_x, d.center_y, d.center_sad, d.sad, d.first_column,
+                       d.first_row, first_sad, tie_sad));
+      if (cases[k].flat_step >= 0) begin
+        int unequal;
+        unequal = 0;
+        for (int row = 0; row < 5; row++)
+          for (int column = 0; column < 33; column++)
+            if (block_sad(set.cur, set.reference, columns, cases[k].block, cases[k].center_x + column - 16,
+                          cases[k].center_y + pass_offset(row)) != d.sad)
+              unequal++;
+        if (unequal != 0)
+          fail($sformatf("scenario not reached: %s, %0d candidates differ from SAD %0d", names[k], unequal, d.sad));
+      end
+      expected_x = (model.revision_b && center_ties) ? cases[k].center_x : first_x;
+      expected_y = (model.revision_b && center_ties) ? cases[k].center_y : first_y;
+      if (d.vector_x != expected_x || d.vector_y != expected_y)
+        fail($sformatf("model: %s takes vector %0d,%0d, expected %0d,%0d", names[k], d.vector_x, d.vector_y,
+                       expected_x, expected_y));
+      $display("%s: field set %0d block %0d, first minimum at column %0d row %0d, SAD %0d, center SAD %0d, vector %0d,%0d",
+               names[k], set.tag, cases[k].block, d.first_column, d.first_row, d.sad, d.center_sad, d.vector_x,
+               d.vector_y);
+      // The center wins columns 16 to 31 of its row but loses the row to the tie
+      if (cases[k].near_center) begin
+        int center_sad;
+        int right_sad;
+        center_sad = block_sad(set.cur, set.reference, columns, cases[k].block, cases[k].center_x, cases[k].center_y);
+        right_sad = 1 << 30;
+        for (int column = 17; column < 32; column++) begin
+          int sad;
+          sad = block_sad(set.cur, set.reference, columns, cases[k].block, cases[k].center_x + column - 16,
+                          cases[k].center_y);
+          if (sad < right_sad) right_sad = sad;
+        end
+        if (center_sad != d.center_sad || center_sad <= d.sad || center_sad >= right_sad)
+          fail($sformatf("scenario not reached: %s, bench SAD %0d at the center (model %0d) of %0d, %0d at best in columns 17 to 31",
+                         names[k], center_sad, d.center_sad, d.sad, right_sad));
+        $display("%s: bench SADs %0d at the first minimum, %0d at the tie, %0d at the center, %0d at best in columns 17 to 31",
+                 names[k], first_sad, tie_sad, center_sad, right_sad);
+      end
+    end
+
+    // The block after each case 7 tie
+    foreach (nexts[n]) begin
+      field_set set;
+      block_detail_t d;
+      int center_x;
+      int center_y;
+      set = sets[first_tag + nexts[n].field];
+      d = set.detail[nexts[n].block];
+      center_x = model.revision_b ? nexts[n].center_b_x : nexts[n].center_a_x;
+      center_y = model.revision_b ? nexts[n].center_b_y : nexts[n].center_a_y;
+      if (d.center_x != center_x || d.center_y != center_y
+          || (model.revision_b ? (d.vector_x != nexts[n].vector_x || d.vector_y != nexts[n].vector_y || d.sad != 0)
+                               : d.sad == 0))
+        fail($sformatf("scenario not reached: %s, center %0d,%0d vector %0d,%0d SAD %0d",
+                       set.block_label[nexts[n].block], d.center_x, d.center_y, d.vector_x, d.vector_y, d.sad));
+      $display("%s: field set %0d block %0d, center %0d,%0d, vector %0d,%0d, SAD %0d",
+               set.block_label[nexts[n].block], set.tag, nexts[n].block, d.center_x, d.center_y, d.vector_x,
+               d.vector_y, d.sad);
+    end
+    registers_expect("after the tie cases");
+  endtask
+
+  // STATUS bit 15 through lock drops. Revision B sets it when the lock
+  // drops and a STATUS read clears it; revision A reads 0 there throughout.
+  int sticky_parity;
+  int sticky_variant;
+  int sticky_break_class;
+
+  // Fields that reach the scene's flat patch would come out U, so their
+  // variants are passed over
+  function bit flat_variant(int variant);
+    for (int x = 40 * variant - 8; x < 40 * variant + 48; x += 4)
+      for (int y = 16 * variant - 8; y < 16 * variant + 32; y += 2)
+        if (((x >>> 6) & 7) == 3 && ((y >>> 6) & 3) == 1) return 1;
+    return 0;
+  endfunction
+
+  function void send_class(int class_code, int fault_stream = -1, fault_t fault = FAULT_NONE, int fault_beat = 0);
+    while (flat_variant(sticky_variant)) sticky_variant++;
+    if (class_code == CLASS_S) send_same(8, 2, sticky_parity, sticky_variant++);
+    else send_new(8, 2, sticky_parity, sticky_variant++, fault_stream, fault, fault_beat);
+    sticky_parity ^= 1;
+  endfunction
+
+  // The class that the locked pattern does not expect next
+  function void send_break();
+    int expected;
+    if (model.cadence == 1) expected = model.pattern32((model.phase + 1) % 5);
+    else expected = model.pattern22((model.phase + 1) % 2);
+    sticky_break_class = (expected == CLASS_S) ? CLASS_N : CLASS_S;
+    send_class(sticky_break_class);
+  endfunction
+
+  // 3:2 locks on its second match in a row even at LOCK_FIELDS 1. S, S, then
+  // N, S, N, S, S locks at phase 4, also after a core reset, whose first two
+  // fields carry no data and are U. Three N fields in a row would make video
+  // blocks and a V field.
+  task automatic sticky_lock(string what);
+    configure(8, 2, 256, 2, 1);
+    repeat (2) send_class(CLASS_S);
+    for (int k = 0; k < 5; k++) send_class((k == 0 || k == 2) ? CLASS_N : CLASS_S);
+    wait_done();
+    if (!model.locked) fail($sformatf("scenario not reached: no lock %s", what));
+  endtask
+
+  // The break field starts the next lock. The pattern takes an S break as
+  // phase 4, so N, S, N, S locks at phase 3, and an N break as phase 2, so
+  // S, S locks at phase 4.
+  task automatic sticky_relock(string what);
+    if (sticky_break_class == CLASS_S) for (int k = 0; k < 4; k++) send_class((k % 2 == 0) ? CLASS_N : CLASS_S);
+    else repeat (2) send_class(CLASS_S);
+    wait_done();
+    if (!model.locked) fail($sformatf("scenario not reached: no lock again %s", what));
+  endtask
+
+  task automatic sticky_break(string what);
+    send_break();
+    wait_done();
+    if (model.locked || !model.cadence_break) fail($sformatf("scenario not reached: the lock did not break %s", what));
+  endtask
+
+  task automatic break_expect(bit expected, string what);
+    bit [31:0] value;
+    value = model.read_register(ADDR_STATUS);
+    if (value[15] != (expected && model.revision_b))
+      fail($sformatf("model: STATUS bit 15 is %0d %s", value[15], what));
+    status_expect(what);
+  endtask
+
+  task automatic run_sticky();
+    cycle_limit = 3000000;
+    sticky_parity = 0;
+    sticky_variant = 0;
+    break_expect(0, "after power-up");
+
+    sticky_lock("before the first break");
+    break_expect(0, "while locked");
+    sticky_break("the first time");
+    break_expect(1, "after the lock dropped");
+    break_expect(0, "on the second read");
+
+    // A STATUS write does not clear it
+    sticky_relock("before the STATUS write");
+    sticky_break("before the STATUS write");
+    u_host.write(ADDR_STATUS, 32'hffff_ffff);
+    break_expect(1, "after a STATUS write");
+    break_expect(0, "after the read that followed the write");
+
+    // Two drops before a read show as one
+    sticky_relock("before the first of two drops");
+    sticky_break("the first of two times");
+    sticky_relock("before the second of two drops");
+    sticky_break("the second of two times");
+    break_expect(1, "after two lock drops");
+    break_expect(0, "on the second read after two drops");
+
+    // A field abandoned while locked drops the lock at once
+    sticky_relock("before the abandoned field");
+    send_class(CLASS_N, 0, FAULT_SHORT_LINE, 8 * 2 + 3);
+    wait_done(100);
+    rc_expected = 4'b1001;
+    break_expect(1, "after a field abandoned while locked");
+    break_expect(0, "on the second read after the abandoned field");
+
+    // A core reset clears it
+    sticky_lock("before the core reset");
+    sticky_break("before the core reset");
+    core_reset(8);
+    break_expect(0, "after a core reset");
+
+    run_break_race();
+  endtask
+
+  // Lock drops against back-to-back STATUS reads. The lock bit falls in the
+  // same cycle that the break is raised, so a read that sees the lock gone
+  // without bit 15 met the drop in its own cycle, and the next read must
+  // report it. Revision B goes on until two drops have met a read.
+  bit race_locked;
+  bit race_owed;
+  int race_seen;
+  int race_reported;
+  int race_met;
+
+  function void race_read(bit [31:0] data);
+    bit dropped;
+    dropped = race_locked && !data[5];
+    race_locked = data[5];
+    if (dropped) race_seen++;
+    if (!model.revision_b) begin
+      if (data[15]) fail("STATUS bit 15 set in revision A");
+    end else if (data[15]) begin
+      if (!race_owed && !dropped) fail("STATUS bit 15 set with no lock drop since it was last reported");
+      if (race_owed && dropped) fail("STATUS bit 15 reported one of two lock drops");
+      race_owed = 0;
+      race_reported++;
+    end else if (race_owed) begin
+      fail("a lock drop that met a STATUS read was never reported");
+      race_owed = 0;
+    end else if (dropped) begin
+      race_met++;
+      race_owed = 1;
+    end
+  endfunction
+
+  task automatic run_break_race();
+    bit [31:0] data;
+    int drops;
+    int reads;
+    int first_tag;
+    int batch;
+    sticky_lock("before the race");
+    first_tag = sets.size();
+    race_locked = 1;
+    race_owed = 0;
+    race_seen = 0;
+    race_reported = 0;
+    race_met = 0;
+    reads = 0;
+    batch = 0;
+    // Two drops in every eight fields: an S break with N, S, N, S to lock
+    // again, then an N break with S, S, as sticky_relock sends them. Fifty
+    // batches hold up to 200 drops.
+    while (batch < (model.revision_b ? 50 : 2) && race_met < 2) begin
+      // Every batch starts from rest, so its fields are held one clock longer
+      // than those of the batch before, and its drops meet the reads at other
+      // phases
+      gate_sources(sets.size() - 1);
+      for (int k = 0; k < 16; k++) send_class((k % 8 == 1 || k % 8 == 3 || k % 8 == 5) ? CLASS_N : CLASS_S);
+      fork
+        automatic int hold = batch;
+        begin
+          repeat (hold) @(posedge clk);
+          gate_sources(1 << 30);
+        end
+      join_none
+      while (field_in_flight()) begin
+        u_host.read(ADDR_STATUS, data);
+        race_read(data);
+        reads++;
+      end
+      batch++;
+    end
+    wait_done();
+    u_host.read(ADDR_STATUS, data);
+    race_read(data);
+    if (race_owed) fail("the last lock drop was never reported");
+    drops = 0;
+    for (int t = first_tag; t < sets.size(); t++) if (sets[t].decision[11]) drops++;
+    $display("break race: %0d lock drops, %0d seen, %0d reported, %0d met a STATUS read in its cycle, %0d reads", drops,
+             race_seen, race_reported, race_met, reads);
+    if (race_seen != drops) fail($sformatf("the lock bit fell %0d times for %0d lock drops", race_seen, drops));
+    if (model.revision_b && race_reported != drops)
+      fail($sformatf("%0d of %0d lock drops reported", race_reported, drops));
+    if (model.revision_b && race_met == 0) fail("scenario not reached: no lock drop met a STATUS read");
+    status_expect("after the race");
+    status_expect("on the second read after the race");
+  endtask
+
   // Main
 
   initial begin
     int spread;
+    string revision;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+    revision = "A";
+    void'($value$plusargs("revision=%s", revision));
     seed = 1;
     void'($value$plusargs("seed=%d", seed));
     // Clocks and stalls differ between runs even at one seed
@@ -2065,15 +2692,16 @@
     u_cur.seed(seed * 3 + 1);
     u_prev.seed(seed * 3 + 2);
     u_ref.seed(seed * 3 + 3);
-    model = new();
+    model = new(revision == "B");
     texture = new(seed);
     picture = new(seed);
     last_started = -1;
     cycle_limit = 1000000;
     rec_percent = 100;
     dec_percent = 100;
-    $display("test %s seed %0d clk %0.3f ns reg_clk %0.3f ns phase %0.2f ns", test_name, seed, clk_period, reg_period,
-             reg_phase);
+    $display("test %s seed %0d revision %s clk %0.3f ns reg_clk %0.3f ns phase %0.2f ns", test_name, seed, revision,
+             clk_period, reg_period, reg_phase);
+    if (revision != "A" && revision != "B") fail($sformatf("unknown revision %s", revision));
 
     power_up();
     case (test_name)
@@ -2090,6 +2718,8 @@
       "pan": run_pan();
       "overlay": run_overlay();
       "lock_short": run_lock_short();
+      "ties": run_ties();
+      "sticky": run_sticky();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_bench();
