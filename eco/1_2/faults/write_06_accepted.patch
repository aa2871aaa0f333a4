# deliberate test bug: CARRIER_STEP (0x06) taken during a search
# anytime_write also decodes 0x06, so a write to CARRIER_STEP while running is accepted and written.

--- a/rtl/cmd_link.sv
+++ b/rtl/cmd_link.sv
@@ -123,7 +123,7 @@
   logic       anytime_write;
 
   assign clear_write = (opcode == OP_WRITE_REG) & (argument == 16'h0008 || argument == 16'h0009);
-  assign anytime_write = clear_write | ((opcode == OP_WRITE_REG) & (argument == 16'h0007));
+  assign anytime_write = clear_write | ((opcode == OP_WRITE_REG) & (argument == 16'h0007 || argument == 16'h0006));
   assign busy = running & ((opcode == OP_WRITE_REG && !anytime_write) || opcode == OP_WRITE_CODE || opcode == OP_START);
   assign read_only = (opcode == OP_WRITE_REG) & (argument == 16'h0000 || argument == 16'h000A);
 
