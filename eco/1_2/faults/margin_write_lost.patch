# deliberate test bug: the MARGIN write during a search is lost
# The write is accepted with no error, but MARGIN keeps its value while a search runs.

--- a/rtl/cmd_link.sv
+++ b/rtl/cmd_link.sv
@@ -251,7 +251,7 @@
                   4'h4: dwell <= payload[3:0];
                   4'h5: leak <= payload[2:0];
                   4'h6: carrier_step <= payload[5:0];
-                  4'h7: margin <= payload[7:0];
+                  4'h7: if (!running) margin <= payload[7:0];
                   default: ;
                 endcase
                 state <= ST_HEADER;
