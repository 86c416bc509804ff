--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -25,10 +25,7 @@
   input  logic        lock,
   input  logic [2:0]  phase,
   input  logic [1:0]  cadence,
-  // Revision B sets STATUS bit 15 from this pulse
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic        cadence_break,
-  /* verilator lint_on UNUSEDSIGNAL */
 
   output logic [4:0]  hist_addr,
   output logic        hist_load,
@@ -256,7 +253,19 @@
   logic [31:0] status;
   logic [31:0] read_value;
 
-  assign status = {16'd0, 1'b0, 3'd0, abandon_flag, framing_flags, busy, field_parity, lock, cadence, phase};
+  // Sticky cadence break, cleared by a STATUS read. A break in the cycle of
+  // the read wins, so it is never lost.
+  logic cadence_break_flag;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      cadence_break_flag <= 1'b0;
+    end else begin
+      cadence_break_flag <= cadence_break || (cadence_break_flag && !status_read);
+    end
+  end
+
+  assign status = {16'd0, cadence_break_flag, 3'd0, abandon_flag, framing_flags, busy, field_parity, lock, cadence, phase};
   assign hist_addr = {req_addr[5], req_addr[3:0]};
 
   always_comb begin
