# deliberate test bug: the STATUS clear wins, so an overflow in the clear's cycle is lost
# Used by make unit-clear-bad, which requires the unit check to fail with it applied.
--- a/rtl/search_ctrl.sv
+++ b/rtl/search_ctrl.sv
@@ -228,9 +228,7 @@
     if (!rst_n) begin
       overflow_count <= 8'd0;
     end else begin
-      // A clear restarts the count; an overflow in the clear's cycle is
-      // counted after it
-      overflow_count <= status_clear ? {7'd0, overflow}
+      overflow_count <= status_clear ? 8'd0
                                      : overflow_count + {7'd0, overflow & ~&overflow_count};
     end
   end
