# deliberate test bug: ID keeps the version field of revision 2
# ID reads 0x435302xx, so software takes the block for revision 2.

--- a/rtl/cmd_link.sv
+++ b/rtl/cmd_link.sv
@@ -76,7 +76,7 @@
   localparam logic [2:0] ERR_CONFIG = 3'd6;
   localparam logic [2:0] ERR_LATE = 3'd7;
 
-  localparam logic [31:0] ID_VALUE = {16'h4353, 8'h03, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h4353, 8'h02, 8'(LANES)};
 
   state_t      state;
   logic [31:0] header;
