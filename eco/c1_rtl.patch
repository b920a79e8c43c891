--- a/rtl/top/reg_port.sv
+++ b/rtl/top/reg_port.sv
@@ -19,6 +19,9 @@
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4C46_4541;
+  // REVISION of the metal spin C1: base revision letter 'C' in bits 15 to 8, spin 1 in
+  // bits 7 to 0. Read-only and constant, so it depends on no reset.
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_4301;
 
   logic        ack_q;
   logic        start_wait;
@@ -48,6 +51,7 @@
       8'h09: read_value = {quant[2][28:21], 3'h0, quant[2][20:0]};
       8'h0A: read_value = {11'h0, layer[3][12:8], 3'h0, layer[3][7:3], 3'h0, layer[3][2], 2'h0, layer[3][1:0]};
       8'h0B: read_value = {quant[3][28:21], 3'h0, quant[3][20:0]};
+      8'h0C: read_value = REVISION_VALUE;
       default: read_value = 32'h0;
     endcase
   end
