# deliberate test bug: the decided bit reads MARGIN one cycle late
# confirm registers MARGIN again, so a write one cycle ahead of the push of word 1 still gives the old decision.
# Used by make unit-margin-bad, which requires the unit check to fail with it applied.
--- a/rtl/confirm.sv
+++ b/rtl/confirm.sv
@@ -713,7 +713,17 @@
   end
 
   // Decide against the margin
-  assign decided = (second_cost - best_cost) >= margin;
+  logic [7:0] margin_late;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      margin_late <= 8'd8;
+    end else begin
+      margin_late <= margin;
+    end
+  end
+
+  assign decided = (second_cost - best_cost) >= margin_late;
 
   // Queue the coherent sums
   // The four sums shift in as each phase search ends and shift out word by word in the report.
