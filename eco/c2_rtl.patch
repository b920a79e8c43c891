--- a/rtl/stage/requant.sv
+++ b/rtl/stage/requant.sv
@@ -53,10 +53,35 @@
   logic       issue;
   logic       channel_final;
 
+  // Revision C2 releases the result set early, at channel r = max(C_out - 7, w), where w is
+  // the set's last word start (8 when C_out is above 8, else 0). The next set then arrives
+  // no sooner than six cycles later, at the edge at which the last channel is read, and the
+  // issues after a word start never stall. With cout_last = C_out - 1, r is
+  // {cout_last[3], 2'b00, &cout_last[2:0]}: 0 for C_out 1 to 7, 1 for 8, 8 for 9 to 15 and
+  // 9 for 16. A load in the cycle of the last issue takes priority below, so that the new
+  // set is issued from channel 0 in the next cycle.
+  logic [3:0] release_channel;
+
+  assign release_channel = {cout_last[3], 2'b00, &cout_last[2:0]};
   assign channel_final = channel == cout_last;
   assign issue = active & ((channel[2:0] != 3'd0) | slot_free);
   assign word_start = issue & (channel[2:0] == 3'd0);
-  assign release_result = issue & channel_final;
+  assign release_result = issue & (channel == release_channel);
+
+  // A set may load in the cycle of the last issue of the set before, never sooner. The
+  // check waits for the first reset, because a run from a random state would otherwise
+  // judge the state before it.
+`ifndef SYNTHESIS
+  bit reset_seen = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      reset_seen <= 1'b1;
+  end
+
+  result_read_before_load: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
+    load |-> !active || (issue && channel_final));
+`endif
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
--- a/rtl/top/reg_port.sv
+++ b/rtl/top/reg_port.sv
@@ -19,9 +19,9 @@
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4C46_4541;
-  // REVISION of the metal spin C1: base revision letter 'C' in bits 15 to 8, spin 1 in
+  // REVISION of the metal spin C2: base revision letter 'C' in bits 15 to 8, spin 2 in
   // bits 7 to 0. Read-only and constant, so it depends on no reset.
-  localparam logic [31:0] REVISION_VALUE = 32'h0000_4301;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_4302;
 
   logic        ack_q;
   logic        start_wait;
