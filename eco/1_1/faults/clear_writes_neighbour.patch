# deliberate test bug: WRITE_REG decodes address bits [2:0] only, as in revision 1
# A clear of STATUS (0x08) then also writes MARGIN, and a clear of SAMPLE_CYCLES (0x09) writes SUBFRAME_CHIPS.

--- a/rtl/cmd_link.sv
+++ b/rtl/cmd_link.sv
@@ -242,15 +242,14 @@
               OP_WRITE_REG: begin
                 // STATUS and SAMPLE_CYCLES are cleared by status_clear and
                 // cycles_clear below and write no register here
-                case (argument[3:0])
-                  4'h1: subframe_chips <= payload[12:0];
-                  4'h2: window_start <= payload[12:0];
-                  4'h3: window_chips <= payload[12:0];
-                  4'h4: dwell <= payload[3:0];
-                  4'h5: leak <= payload[2:0];
-                  4'h6: carrier_step <= payload[5:0];
-                  4'h7: margin <= payload[7:0];
-                  default: ;
+                case (argument[2:0])
+                  3'd1: subframe_chips <= payload[12:0];
+                  3'd2: window_start <= payload[12:0];
+                  3'd3: window_chips <= payload[12:0];
+                  3'd4: dwell <= payload[3:0];
+                  3'd5: leak <= payload[2:0];
+                  3'd6: carrier_step <= payload[5:0];
+                  default: margin <= payload[7:0];
                 endcase
                 state <= ST_HEADER;
               end
