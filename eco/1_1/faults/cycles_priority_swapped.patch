# deliberate test bug: the SAMPLE_CYCLES clear wins over sample_done in the same cycle
# Used by make unit-clear-bad, which requires the unit check to fail with it applied.
--- a/rtl/corr_sched.sv
+++ b/rtl/corr_sched.sv
@@ -240,11 +240,10 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       sample_cycles <= '0;
-    end else if (sample_done) begin
-      // A sample that finishes in the cycle of a clear is counted after it
-      sample_cycles <= 8'(4 * PASSES);
     end else if (cycles_clear) begin
       sample_cycles <= '0;
+    end else if (sample_done) begin
+      sample_cycles <= 8'(4 * PASSES);
     end
   end
 
