# deliberate test bug: MARGIN refused during a search, as in revision 2
# The busy decode leaves out anytime_write, so a WRITE_REG to 0x07 while running gets error 4.

--- a/rtl/cmd_link.sv
+++ b/rtl/cmd_link.sv
@@ -124,7 +124,7 @@
 
   assign clear_write = (opcode == OP_WRITE_REG) & (argument == 16'h0008 || argument == 16'h0009);
   assign anytime_write = clear_write | ((opcode == OP_WRITE_REG) & (argument == 16'h0007));
-  assign busy = running & ((opcode == OP_WRITE_REG && !anytime_write) || opcode == OP_WRITE_CODE || opcode == OP_START);
+  assign busy = running & ((opcode == OP_WRITE_REG && !clear_write) || opcode == OP_WRITE_CODE || opcode == OP_START);
   assign read_only = (opcode == OP_WRITE_REG) & (argument == 16'h0000 || argument == 16'h000A);
 
   assign header_error = !known_opcode ? ERR_OPCODE
