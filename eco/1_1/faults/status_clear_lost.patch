# deliberate test bug: the STATUS clear is lost
# search_ctrl ties status_clear to 0, so a WRITE_REG to 0x08 leaves the overflow count as it was.

--- a/rtl/search_ctrl.sv
+++ b/rtl/search_ctrl.sv
@@ -230,7 +230,7 @@
     end else begin
       // A clear restarts the count; an overflow in the clear's cycle is
       // counted after it
-      overflow_count <= status_clear ? {7'd0, overflow}
+      overflow_count <= 1'b0 ? {7'd0, overflow}
                                      : overflow_count + {7'd0, overflow & ~&overflow_count};
     end
   end
