--- a/model/ivtc_model_pkg.sv
+++ b/model/ivtc_model_pkg.sv
@@ -76,10 +76,18 @@
     bit flat;
     int bin;
     int verdict;
+    int center_sad;
+    int first_column;
+    int first_row;
   } block_detail_t;
 
   class ivtc_model;
 
+    // Revision A keeps the first minimum in scan order and reads STATUS bit 15
+    // as 0. Revision B takes the center on a tie and keeps a sticky cadence
+    // break in STATUS bit 15.
+    bit revision_b;
+
     // Register values as written
     bit [31:0] control;
     bit [31:0] field_size;
@@ -143,8 +151,10 @@
     int status_phase;
     int status_cadence;
     bit status_lock;
+    bit status_break;
 
-    function new();
+    function new(bit revision_b = 0);
+      this.revision_b = revision_b;
       reset();
     endfunction
 
@@ -186,6 +196,7 @@
       status_phase = 0;
       status_cadence = 0;
       status_lock = 0;
+      status_break = 0;
     endfunction
 
     function void clear_statistics();
@@ -210,7 +221,8 @@
       endcase
     endfunction
 
-    // STATUS bits 7 to 11 depend on timing and are left to the caller
+    // STATUS bits 7 to 11 depend on timing and are left to the caller. Bit 15
+    // is exact only while no field is in flight.
     function bit [31:0] read_register(int address);
       bit [31:0] value;
       value = 0;
@@ -221,6 +233,7 @@
         value[4:3] = status_cadence[1:0];
         value[5] = status_lock;
         value[6] = parity;
+        value[15] = revision_b && status_break;
       end
       else if (address == ADDR_FIELD_SIZE) value = field_size;
       else if (address == ADDR_FLAT_LIMIT) value = flat_limit_reg;
@@ -235,6 +248,11 @@
       return value;
     endfunction
 
+    // A STATUS read clears the sticky cadence break
+    function void clear_status();
+      status_break = 0;
+    endfunction
+
     // A field of the source skipped for a missing tuser still counts for parity
     function void skip_field();
       parity = ~parity;
@@ -292,6 +310,9 @@
       int best_sad;
       int best_column;
       int best_row;
+      int center_sad;
+      int first_column;
+      int first_row;
       int vector_x;
       int vector_y;
       int half_x;
@@ -331,6 +352,7 @@
       best_sad = 1 << 30;
       best_column = 0;
       best_row = 0;
+      center_sad = 0;
       for (int row = 0; row < 5; row++) begin
         int ref_line[4];
         for (int j = 0; j < 4; j++)
@@ -357,8 +379,17 @@
             best_column = column;
             best_row = row;
           end
+          if (row == 4 && column == 16) center_sad = sad;
         end
       end
+
+      // Revision B takes the center whenever it ties with the minimum
+      first_column = best_column;
+      first_row = best_row;
+      if (revision_b && center_sad == best_sad) begin
+        best_column = 16;
+        best_row = 4;
+      end
       vector_x = center_x + best_column - 16;
       vector_y = center_y + row_offset[best_row];
 
@@ -419,6 +450,9 @@
       detail[b].flat = flat;
       detail[b].bin = bin;
       detail[b].verdict = verdict;
+      detail[b].center_sad = center_sad;
+      detail[b].first_column = first_column;
+      detail[b].first_row = first_row;
     endfunction
 
     function int interpolate(field_image prev, int y, int x);
@@ -447,7 +481,10 @@
     // too, and the next decision reports a lock dropped here.
     function void abandon_field();
       previous_valid = 0;
-      if (locked) break_pending = 1;
+      if (locked) begin
+        break_pending = 1;
+        status_break = 1;
+      end
       locked = 0;
       cadence = 0;
       phase = 0;
@@ -527,6 +564,7 @@
           run32 = 0;
           run22 = 0;
           cadence_break = 1;
+          status_break = 1;
         end
       end else begin
         if (!now32) run32 = 0;
