--- a/rtl/report_queue.sv
+++ b/rtl/report_queue.sv
@@ -51,6 +51,8 @@
   logic [6:0] base_cause;
   logic [8:0] base_count;
   logic [8:0] error_total;
+  logic       error_flag_clock;
+  logic       error_in_pass;
 
   logic [4:0]  free_count_next;
   logic [3:0]  write_pointer_next;
@@ -101,8 +103,20 @@
     end
   end
 
-  // Put the dropped count into PASS_END
-  assign write_word = pass_end_written ? {word[29:14], dropped_count} : word;
+  // Flag an error raised during the pass, cleared at the pass start
+  clock_gate u_error_flag_gate (
+    .clk         (clk),
+    .enable      (pass_start | error_event),
+    .test_enable (scan_en),
+    .gated_clk   (error_flag_clock)
+  );
+
+  always_ff @(posedge error_flag_clock) begin
+    error_in_pass <= ~pass_start;
+  end
+
+  // Put the error flag and the dropped count into PASS_END
+  assign write_word = pass_end_written ? {word[29:26], error_in_pass, word[24:14], dropped_count} : word;
 
   // Store queue words, one gated group per entry
   for (genvar slot = 0; slot < 16; slot++) begin : g_slot
