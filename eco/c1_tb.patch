--- a/tb/lfe_tb.sv
+++ b/tb/lfe_tb.sv
@@ -1122,6 +1122,11 @@
     legal_run(small_chain(1), 1, 1'b1, "run after the handshake resets");
   endtask
 
+  // revision register
+
+  localparam logic [7:0] ADDR_REVISION = 8'h0C;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_4301;
+
   // requests that meet on one address
 
   task automatic test_regs();
@@ -1137,7 +1142,10 @@
     for (int i = 0; i < 8; i++) begin
       address = 8'(test_range(12, 255));
       reg_write(address, test_random());
-      expect_register(address, 32'd0, "unused address");
+      if (address == ADDR_REVISION)
+        expect_register(address, REVISION_VALUE, "REVISION after a write");
+      else
+        expect_register(address, 32'd0, "unused address");
     end
 
     // unused bits read as 0
@@ -1208,6 +1216,98 @@
     legal_run(tiny_chain(), 1, 1'b1, "run after the register tests");
   endtask
 
+  // revision test
+
+  task automatic expect_revision(input bit completed, input logic [31:0] data, input string what);
+    if (!completed)
+      fail($sformatf("REVISION %s: read cut", what));
+    if (data !== REVISION_VALUE)
+      fail($sformatf("REVISION %s: reads %h, expected %h", what, data, REVISION_VALUE));
+  endtask
+
+  task automatic test_revision();
+    config_t cfg;
+    logic [31:0] data;
+    logic [31:0] status;
+    logic [31:0] written[4];
+    logic [7:0] addresses[$];
+    bit completed;
+    string kind_name[3] = '{"core", "register", "both"};
+
+    reg_access(1'b0, ADDR_REVISION, 32'd0, data, completed, 3, 1'b0);
+    expect_revision(completed, data, "read");
+
+    // writes change neither REVISION nor the register file
+    cfg = small_chain(2);
+    write_config(cfg);
+    written = '{test_random(), ~REVISION_VALUE, 32'hFFFF_FFFF, 32'h0000_0000};
+    foreach (written[i]) begin
+      reg_write(ADDR_REVISION, written[i]);
+      reg_access(1'b0, ADDR_REVISION, 32'd0, data, completed, 3, 1'b0);
+      expect_revision(completed, data, $sformatf("read after a write of %h", written[i]));
+    end
+    check_config_registers(cfg, "register file after writes of REVISION");
+    expect_register(ADDR_ID, ID_VALUE, "ID after writes of REVISION");
+
+    // back-to-back with its neighbours
+    reg_access(1'b1, ADDR_REVISION, test_random(), data, completed, 3, 1'b0);
+    reg_access(1'b0, ADDR_REVISION, 32'd0, data, completed, 3, 1'b1);
+    expect_revision(completed, data, "read right after its write");
+    reg_access(1'b0, quant_addr(3), 32'd0, data, completed, 3, 1'b1);
+    if (data !== quant_word(cfg.layer[3]))
+      fail($sformatf("QUANT3 read right after REVISION: %h, expected %h", data, quant_word(cfg.layer[3])));
+    reg_access(1'b0, ADDR_REVISION, 32'd0, data, completed, 3, 1'b1);
+    expect_revision(completed, data, "read right after QUANT3");
+    reg_access(1'b0, 8'h0D, 32'd0, data, completed, 3, 1'b1);
+    if (data !== 32'd0)
+      fail($sformatf("unused address 0x0d read right after REVISION: %h, expected 0", data));
+
+    // unused addresses just above 0x0C or one bit away from it, and one at random
+    addresses = '{8'h0D, 8'h0E, 8'h0F, 8'h1C, 8'h2C, 8'h4C, 8'h8C};
+    // drawn apart, since the simulator reads a cast call inside the pattern as 0
+    addresses.push_back(8'(test_range(13, 255)));
+    foreach (addresses[i]) begin
+      reg_write(addresses[i], test_random());
+      expect_register(addresses[i], 32'd0, "unused address beside REVISION");
+    end
+    reg_access(1'b0, ADDR_REVISION, 32'd0, data, completed, 3, 1'b0);
+    expect_revision(completed, data, "read after writes of unused addresses");
+
+    // a read in the cycle after START is acknowledged, while the run goes on
+    load_weights(cfg, 128);
+    wait_weights_sent(4000);
+    queue_strips(cfg, stage_weights, 2);
+    start_run(4000);
+    reg_access(1'b0, ADDR_REVISION, 32'd0, data, completed, 3, 1'b1);
+    expect_revision(completed, data, "read in the cycle after START");
+    reg_access(1'b0, ADDR_STATUS, 32'd0, status, completed, 3, 1'b1);
+    if (!completed || status[STATUS_BUSY] !== 1'b1 || status[STATUS_DONE] !== 1'b0)
+      fail($sformatf("STATUS %h after the REVISION read that followed START, a run in progress expected", status));
+    reg_access(1'b0, ADDR_REVISION, 32'd0, data, completed, 3, 1'b1);
+    expect_revision(completed, data, "read in a run");
+    wait_features(4 * 2 * strip_cycles(cfg) + 20000, "run with a REVISION read after START");
+    wait_run_end("run with a REVISION read after START");
+
+    // a read in the first cycle after each reset ends
+    for (int kind = 0; kind < 3; kind++) begin
+      bit core = kind != 1;
+      bit register = kind != 0;
+      repeat (test_range(1, 8)) @(posedge clk_reg);
+      #(real'(test_range(0, 9990)) / 1000.0);
+      pulse_reset(core, register, MIN_RESET_NS);
+      reg_access(1'b0, ADDR_REVISION, 32'd0, data, completed, 3, 1'b0);
+      expect_revision(completed, data, $sformatf("read in the first cycle after a %s reset", kind_name[kind]));
+      if (register)
+        expect_register(ADDR_STRIP, 32'd0, $sformatf("STRIP after a %s reset", kind_name[kind]));
+      else
+        expect_register(ADDR_STRIP, strip_word(cfg), $sformatf("STRIP after a %s reset", kind_name[kind]));
+      if (core)
+        wait_core_ready();
+    end
+    legal_run(tiny_chain(), 1, 1'b1, "run after the REVISION tests");
+    expect_register(ADDR_REVISION, REVISION_VALUE, "REVISION at the end");
+  endtask
+
   // buffet protocol cases
 
   task automatic test_protocol();
@@ -1296,6 +1396,7 @@
       "reset_min": test_reset_min();
       "regs": test_regs();
       "protocol": test_protocol();
+      "revision": test_revision();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
