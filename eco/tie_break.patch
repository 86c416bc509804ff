--- a/rtl/search_engine.sv
+++ b/rtl/search_engine.sv
@@ -400,13 +400,24 @@
   logic signed [5:0] center_x;
   logic signed [2:0] center_y;
 
+  // Tie-break to the center. The center row is scanned last, so the
+  // center's SAD is still in its pass-result register here.
+  logic [SAD_COLUMNS*14-1:0] pass_result;
+  logic       center_tie;
+  (* keep *) logic [5:0] chosen_column;
+  (* keep *) logic [2:0] chosen_row;
+
+  assign center_tie = best_sad == pass_result[16*14 +: 14];
+  assign chosen_column = center_tie ? 6'd16 : best_column;
+  assign chosen_row = center_tie ? 3'd4 : best_row;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       vector_x <= '0;
       vector_y <= '0;
     end else if (block_end_vector) begin
-      vector_x <= 7'(center_x) + $signed({1'b0, best_column}) - 7'sd16;
-      vector_y <= 4'(center_y) + row_offset(best_row);
+      vector_x <= 7'(center_x) + $signed({1'b0, chosen_column}) - 7'sd16;
+      vector_y <= 4'(center_y) + row_offset(chosen_row);
     end
   end
 
@@ -531,7 +542,6 @@
   );
 
   // SAD columns and argmin
-  logic [SAD_COLUMNS*14-1:0] pass_result;
 
   sad_array #(
     .SAD_COLUMNS (SAD_COLUMNS)
