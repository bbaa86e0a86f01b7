Release 1.2 register change, against the RTL of release 1.1.

A write to a read-only register (ID, STATUS, PROTOCOL_ERRORS e,
WRITE_ERRORS and REVISION) is ignored and answers OKAY. The new read-only
register REVISION at 0x00C reads 0x00000102 (major revision 1, minor
revision 2). Unmapped addresses, surface fields 5 to 7 and a RING_SIZE
write below 16 still answer pslverr.

diff -ruN a/rtl/fbc_apb_regs.sv b/rtl/fbc_apb_regs.sv
--- a/rtl/fbc_apb_regs.sv
+++ b/rtl/fbc_apb_regs.sv
@@ -30,6 +30,7 @@
 );
 
   localparam logic [31:0] ID_VALUE = 32'h46424331;
+  localparam logic [31:0] REVISION_VALUE = 32'h00000102;
 
   logic [SURFACES-1:0][25:0]  ring_base_low;
   logic [SURFACES-1:0][7:0]   ring_base_high;
@@ -75,24 +76,15 @@
         default: error = 1'b1;
       endcase
     end else begin
+      // a write to a read-only register is ignored and answers OKAY, so that
+      // software can restore a saved image of every register
       case (paddr[11:2])
-        10'h000: begin
-          read_data = ID_VALUE;
-          error = pwrite;
-        end
+        10'h000: read_data = ID_VALUE;
         10'h001: read_data = {31'd0, force_raw};
-        10'h002: begin
-          read_data = {15'd0, ready, pending | unconfirmed, busy};
-          error = pwrite;
-        end
-        10'h004, 10'h005, 10'h006, 10'h007: begin
-          read_data = {16'd0, protocol_errors[paddr[3:2]]};
-          error = pwrite;
-        end
-        10'h008: begin
-          read_data = {16'd0, write_errors};
-          error = pwrite;
-        end
+        10'h002: read_data = {15'd0, ready, pending | unconfirmed, busy};
+        10'h003: read_data = REVISION_VALUE;
+        10'h004, 10'h005, 10'h006, 10'h007: read_data = {16'd0, protocol_errors[paddr[3:2]]};
+        10'h008: read_data = {16'd0, write_errors};
         default: error = 1'b1;
       endcase
     end
