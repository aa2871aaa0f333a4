# deliberate test bug: the SAMPLE_CYCLES clear is lost
# corr_sched never takes cycles_clear, so a WRITE_REG to 0x09 leaves SAMPLE_CYCLES as it was.

--- a/rtl/corr_sched.sv
+++ b/rtl/corr_sched.sv
@@ -243,7 +243,7 @@
     end else if (sample_done) begin
       // A sample that finishes in the cycle of a clear is counted after it
       sample_cycles <= 8'(4 * PASSES);
-    end else if (cycles_clear) begin
+    end else if (1'b0) begin
       sample_cycles <= '0;
     end
   end
