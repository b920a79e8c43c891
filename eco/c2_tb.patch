--- a/tb/lfe_tb.sv
+++ b/tb/lfe_tb.sv
@@ -1125,7 +1125,7 @@
   // revision register
 
   localparam logic [7:0] ADDR_REVISION = 8'h0C;
-  localparam logic [31:0] REVISION_VALUE = 32'h0000_4301;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_4302;
 
   // requests that meet on one address
 
@@ -1349,6 +1349,26 @@
     cfg = make_chain(64, 9, 2, '{3, 1, 1, 1}, '{2, 1, 1, 1}, '{9, 2, 2, 2, 2});
     legal_run(cfg, 2, 1'b1, "3x3 stride 2 with 9 channels at width 64 fed in bursts");
     pix_burst_max = 0;
+
+    // four requantizer-bound 1x1 layers of 16 to 16 channels, which release at channel 9 and
+    // take 16 cycles a pixel
+    begin
+      longint period;
+      int figure;
+      cfg = make_chain(64, 6, 1, '{1, 1, 1, 1}, '{1, 1, 1, 1}, '{16, 16, 16, 16, 16});
+      feat_mode = 0;
+      row_end_cycles.delete();
+      legal_run(cfg, 1, 1'b1, "four 1x1 layers of 16 to 16 channels");
+      if (row_end_cycles.size() != stage_rows(cfg, 4))
+        fail($sformatf("1x1 chain gave %0d output rows, %0d expected", row_end_cycles.size(), stage_rows(cfg, 4)));
+      period = (row_end_cycles[row_end_cycles.size() - 1] - row_end_cycles[1]) / (row_end_cycles.size() - 2);
+      figure = int'((period + stage_width(cfg, 1) / 2) / stage_width(cfg, 1));
+      $display("1x1 chain row period %0d cycles over stage 0 output width %0d", period, stage_width(cfg, 1));
+      $display("FIGURE cycles_per_pixel_1x1 %0d", figure);
+      if (period != 16 * longint'(stage_width(cfg, 1)))
+        fail($sformatf("1x1 chain: row period %0d cycles, expected %0d (16 per pixel)", period,
+                       16 * stage_width(cfg, 1)));
+    end
   endtask
 
   // sequence
--- a/tb/stage/lfe_stage_tb.sv
+++ b/tb/stage/lfe_stage_tb.sv
@@ -1,5 +1,16 @@
 `timescale 1ns/1ps
 
+// Counts of the release check in tb/stage/release_check.sv, which reaches into the requantizer
+// and is therefore compiled only into the project's own RTL runs, never into the sign-off bench.
+package release_check_pkg;
+  int instances;
+  longint loads;
+  longint last_issue_loads;
+  longint releases;
+  longint word_stalls[2];
+  longint tail_resets;
+endpackage
+
 module lfe_stage_tb;
   import lfe_ref_pkg::*;
 
@@ -38,7 +49,9 @@
   localparam int ERROR_LAST = 4;
   localparam int ERROR_DRAIN = 64;
   localparam real RESET_MIN_NS = 40.0;
-  // Throughput, cycles per pixel of a stage: a requantizer-bound pixel takes C_out + 6 cycles
+  // Throughput, cycles per pixel of a stage: the requantizer releases its result set at the
+  // issue of channel max(C_out - 7, w), w = 8 above 8 channels, else 0, and the next set
+  // arrives 6 cycles after that issue
   localparam int REQUANT_TURN = 6;
 
   // ports
@@ -211,11 +224,16 @@
     return rounded < BUFFET_WORDS ? rounded : BUFFET_WORDS;
   endfunction
 
+  function automatic int release_channel(input int cout);
+    int word_start = cout > 8 ? 8 : 0;
+    return cout - 7 > word_start ? cout - 7 : word_start;
+  endfunction
+
   function automatic int pixel_cycles(strip_t strip);
     int k = kernel_of(strip);
     int lanes = k * k * int'(strip.layer.cin);
-    // the requantizer's channels plus the lanes' latency from a pixel's last term to its result set
-    int requantizer = int'(strip.layer.cout) + REQUANT_TURN;
+    // the requantizer's issues up to its release plus the lanes' latency from a pixel's last term to its result set
+    int requantizer = release_channel(int'(strip.layer.cout)) + 1 + REQUANT_TURN;
     return lanes > requantizer ? lanes : requantizer;
   endfunction
 
@@ -1363,7 +1381,83 @@
                      pixel_cycles(strip)));
   endtask
 
+  // row period over the rows from first to the last
+  function automatic longint row_period(input int first);
+    int last = row_end_cycles.size() - 1;
+    return (row_end_cycles[last] - row_end_cycles[first]) / (last - first);
+  endfunction
+
+  // input channels that leave a 1x1 layer one cycle short of requantizer-bound
+  function automatic int bound_cin(input int cout);
+    return release_channel(cout) + REQUANT_TURN;
+  endfunction
+
+  // waits until the given number of output rows has left the stage
+  task automatic wait_rows(input int rows, input string what);
+    longint deadline = cycle + 100000;
+    while (row_end_cycles.size() < rows) begin
+      if (cycle > deadline || phase inside {PHASE_DONE, PHASE_ERROR})
+        fail($sformatf("%s: %0d output rows, %0d awaited (%s)", what, row_end_cycles.size(), rows, phase.name()));
+      @(negedge clk_core);
+    end
+  endtask
+
+  // Row period of a requantizer-bound 1x1 layer against the release rate. When stalled, the
+  // consumer has two words of credit and holds them for short spells during the first three rows,
+  // so that word starts wait on the packer, and the rows after them must be back at the rate.
+  task automatic requant_rate(input int cout, input int cin, input bit stalled, input int width, input int rows);
+    strip_t strip = make_strip(1, 1, cin, cout, width, rows);
+    byte in_map[];
+    longint loads = release_check_pkg::loads;
+    longint last_issue = release_check_pkg::last_issue_loads;
+    longint stalls = release_check_pkg::word_stalls[cout > 8];
+    longint period;
+    longint expected;
+    string what;
+    strip.layer = fit_quant(strip.layer, 20, 300);
+    if (stalled)
+      strip.credit = 10'd2;
+    what = strip_text(strip);
+    if (stalled)
+      what = {what, " after down link stalls"};
+    load_weights(strip.layer, 20);
+    make_pixels(strip, 0, in_map);
+    if (stalled) begin
+      credit_spell_permille = 150;
+      credit_hold_min = 2;
+      credit_hold_max = 24;
+      credit_skip_percent = 30;
+    end
+    start_strip(strip, in_map);
+    if (stalled) begin
+      wait_rows(3, what);
+      quiet_streams();
+      credit_hold_min = 200;
+      credit_hold_max = 3000;
+    end
+    wait_end(strip_cycles(strip) * 4 + 4000, what);
+    if (phase != PHASE_DONE)
+      fail($sformatf("%s: strip ended in %s", what, phase.name()));
+    period = row_period(stalled ? 4 : 1);
+    expected = longint'(out_width(strip)) * pixel_cycles(strip);
+    loads = release_check_pkg::loads - loads;
+    last_issue = release_check_pkg::last_issue_loads - last_issue;
+    stalls = release_check_pkg::word_stalls[cout > 8] - stalls;
+    $display("%s: row period %0d cycles, %0d expected; %0d of %0d loads in the last issue's cycle, %0d cycles held at channel %0d",
+             what, period, expected, last_issue, loads, stalls, cout > 8 ? 8 : 0);
+    if (release_check_pkg::instances > 0) begin
+      if (stalled && stalls == 0)
+        fail($sformatf("%s: no word start held at channel %0d", what, cout > 8 ? 8 : 0));
+      if (!stalled && cout inside {7, 8, 15, 16} && last_issue < loads - out_rows(strip))
+        fail($sformatf("%s: %0d of %0d loads in the last issue's cycle", what, last_issue, loads));
+    end
+    if (period != expected)
+      fail($sformatf("%s: row period %0d cycles, expected %0d (%0d per pixel)", what, period, expected,
+                     pixel_cycles(strip)));
+  endtask
+
   task automatic test_rate();
+    int couts[9] = '{1, 4, 7, 8, 9, 12, 14, 15, 16};
     quiet_streams();
     rate_check(3, 1, 16, 16, 62, 6);
     rate_check(3, 1, 16, 16, 58, 6);
@@ -1372,6 +1466,104 @@
     rate_check(5, 1, 4, 4, 32, 8);
     rate_check(1, 1, 16, 1, 64, 5);
     rate_check(1, 1, 16, 16, 64, 5);
+    $display("FIGURE cycles_per_pixel_1x1 %0d", (row_period(1) + 32) / 64);
+
+    // requantizer-bound 1x1 layers, with the links free and after down link stalls
+    foreach (couts[i]) begin
+      requant_rate(couts[i], bound_cin(couts[i]), 1'b0, 64, 5);
+      requant_rate(couts[i], bound_cin(couts[i]), 1'b1, 32, 8);
+    end
+  endtask
+
+  // stage reset at every cycle of one pixel's period, then a strip started in the first ready cycle
+  task automatic tail_reset(input int cout);
+    strip_t strip = make_strip(1, 1, bound_cin(cout), cout, 16, 2);
+    int period = pixel_cycles(strip);
+    longint resets = release_check_pkg::tail_resets;
+    byte in_map[];
+    strip.layer = fit_quant(strip.layer, 20, 300);
+    load_weights(strip.layer, 20);
+    for (int offset = 0; offset < period; offset++) begin
+      make_pixels(strip, 0, in_map);
+      start_strip(strip, in_map);
+      while (dn_received < longint'(6 * out_words(strip))) begin
+        if (!(phase inside {PHASE_START, PHASE_RUN}))
+          fail($sformatf("reset in the tail of %0d channels: strip ended in %s", cout, phase.name()));
+        @(negedge clk_core);
+      end
+      idle(offset);
+      reset_stage(reset_min_cycles);
+      run_strip(strip, 0, $sformatf("strip after a reset %0d cycles into a pixel of %0d channels", offset, cout));
+    end
+    resets = release_check_pkg::tail_resets - resets;
+    $display("%0d channels: %0d of %0d resets in a pixel's tail", cout, resets, period);
+    if (release_check_pkg::instances > 0 && resets == 0)
+      fail($sformatf("no reset of %0d channels met a released set", cout));
+  endtask
+
+  // result sets at strip ends, with one pixel of credit and a start in the first cycle after done
+  task automatic strip_ends(input int cout);
+    strip_t strip = make_strip(1, 1, bound_cin(cout), cout, 1, 1);
+    strip.layer = fit_quant(strip.layer, 20, 300);
+    load_weights(strip.layer, 20);
+    run_strip(strip, 0, $sformatf("one-pixel strip of %0d channels", cout));
+    strip = make_strip(1, 1, bound_cin(cout), cout, 5, 2);
+    strip.layer = fit_quant(strip.layer, 20, 300);
+    strip.credit = 10'(out_words(strip));
+    credit_skip_percent = 50;
+    for (int n = 0; n < 3; n++)
+      run_strip(strip, 0, $sformatf("strip of %0d channels with one pixel of credit", cout));
+    strip.width = 7'd1;
+    strip.capacity = 10'(capacity_of(strip));
+    run_strip(strip, 0, $sformatf("one-column strip of %0d channels with one pixel of credit", cout));
+    quiet_streams();
+  endtask
+
+  // release cases of the requantizer
+  task automatic test_release();
+    int couts[10] = '{16, 9, 7, 15, 8, 1, 12, 16, 4, 14};
+    strip_t strip;
+    quiet_streams();
+
+    // the packer's slot held low at channel 8
+    for (int cout = 9; cout <= 14; cout++)
+      requant_rate(cout, test_range(1, bound_cin(cout)), 1'b1, 16, 8);
+
+    // a load in the last issue's cycle, from input channels of 1 to one below the bound
+    foreach (couts[i])
+      if (couts[i] inside {7, 8, 15, 16})
+        requant_rate(couts[i], test_range(1, bound_cin(couts[i])), 1'b0, 16, 4);
+
+    // a stage reset in the tail
+    tail_reset(16);
+    tail_reset(12);
+    tail_reset(7);
+
+    // strip ends
+    strip_ends(16);
+    strip_ends(9);
+    strip_ends(8);
+    strip_ends(7);
+
+    // layer changes between strips, started in the first cycle after done, on one weight image
+    strip = make_strip(1, 1, 16, 16, 32, 4);
+    load_weights(strip.layer, 20);
+    foreach (couts[i]) begin
+      strip = make_strip(1, 1, bound_cin(couts[i]), couts[i], 32, 4);
+      strip.layer = fit_quant(strip.layer, 20, 300);
+      run_strip(strip, 0, $sformatf("layer change to %s", strip_text(strip)));
+      if (row_period(1) != longint'(out_width(strip)) * pixel_cycles(strip))
+        fail($sformatf("layer change to %s: row period %0d cycles, expected %0d", strip_text(strip), row_period(1),
+                       longint'(out_width(strip)) * pixel_cycles(strip)));
+      if (i % 3 == 2) begin
+        strip = make_strip(3, 1, 2, couts[i], 32, 5);
+        strip.layer = fit_quant(strip.layer, 20, 300);
+        run_strip(strip, 0, $sformatf("layer change to %s", strip_text(strip)));
+        if (row_period(1) != longint'(out_width(strip)) * pixel_cycles(strip))
+          fail($sformatf("layer change to %s: row period %0d cycles, expected %0d", strip_text(strip),
+                         row_period(1), longint'(out_width(strip)) * pixel_cycles(strip)));
+      end
+    end
   endtask
 
   // sequence
@@ -1402,6 +1594,7 @@
       "reset": test_reset();
       "protocol": test_protocol();
       "rate": test_rate();
+      "release": test_release();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
@@ -1410,6 +1603,15 @@
     $display("test %s: %0d strips, %0d dn words and %0d credits checked, %0d cycles", test_name, strips_started,
              words_checked, credits_checked, cycle);
     $display("sts_ready %0d cycles after a release, sts_busy %0d cycles after a start", ready_latency, busy_latency);
+    if (release_check_pkg::instances == 0 && $test$plusargs("release_check"))
+      fail("release check asked for but not bound to a requantizer");
+    if (release_check_pkg::instances == 0)
+      $display("release counters not bound: the release is held by the requantizer's assertion in RTL runs");
+    else
+      $display("release check on %0d requantizer: %0d loads, %0d in the last issue's cycle, %0d releases, %0d and %0d cycles held at channels 0 and 8, %0d resets in a tail",
+               release_check_pkg::instances, release_check_pkg::loads, release_check_pkg::last_issue_loads,
+               release_check_pkg::releases, release_check_pkg::word_stalls[0], release_check_pkg::word_stalls[1],
+               release_check_pkg::tail_resets);
     $display("BENCH PASS");
     $finish;
   end
--- a/tb/stage/release_check.sv
+++ b/tb/stage/release_check.sv
@@ -0,0 +1,102 @@
+`timescale 1ns/1ps
+
+// The result set may be written at the earliest at the clock edge at which the previous set's
+// last channel is read, and every set must issue channels 0 to C_out - 1 once, in order. Bound
+// to the requantizer, this reaches inside the design, so it stays out of the sign-off bench and
+// runs on RTL alone, and gate-level runs carry no release check.
+module release_check (
+  input logic       clk,
+  input logic       rst_n,
+  input logic [3:0] cout_last,
+  input logic       load,
+  input logic       issue,
+  input logic [3:0] channel,
+  input logic       release_result,
+  input logic       active,
+  input logic       slot_free
+);
+  import release_check_pkg::*;
+
+  bit set_open = 1'b0;
+  bit set_released = 1'b0;
+  int next_channel = 0;
+  bit last_read;
+  string place;
+
+  initial begin
+    place = $sformatf("%m");
+    instances++;
+  end
+
+  task automatic stop(input string reason);
+    $display("BENCH FAIL release check in %s: %s (%0t)", place, reason, $time);
+    $fatal(1, "release check failed");
+  endtask
+
+  always @(posedge clk) begin
+    if (rst_n !== 1'b1) begin
+      if (set_open && set_released)
+        tail_resets++;
+      set_open = 1'b0;
+      set_released = 1'b0;
+      next_channel = 0;
+    end
+    else begin
+      last_read = issue === 1'b1 && set_open && next_channel == int'(cout_last);
+
+      // issue order
+      if (issue === 1'b1) begin
+        if (!set_open)
+          stop($sformatf("channel %0d issued with no result set", channel));
+        else if (int'(channel) != next_channel)
+          stop($sformatf("channel %0d issued where channel %0d was due", channel, next_channel));
+      end
+
+      // one release per set
+      if (release_result === 1'b1) begin
+        if (!set_open)
+          stop("result set released with none loaded");
+        else if (set_released)
+          stop($sformatf("result set released twice, again at channel %0d", channel));
+        set_released = 1'b1;
+        releases++;
+      end
+
+      // word starts held by the packer
+      if (active === 1'b1 && slot_free !== 1'b1 && channel[2:0] == 3'd0)
+        word_stalls[channel[3]]++;
+
+      // load against the last read of the set before
+      if (load === 1'b1) begin
+        loads++;
+        if (set_open && !last_read)
+          stop($sformatf("result set written with channel %0d of %0d still to read", next_channel,
+                         int'(cout_last) + 1));
+        if (last_read)
+          last_issue_loads++;
+        set_open = 1'b1;
+        set_released = 1'b0;
+        next_channel = 0;
+      end
+      else if (last_read) begin
+        set_open = 1'b0;
+      end
+      else if (issue === 1'b1) begin
+        next_channel++;
+      end
+    end
+  end
+
+endmodule
+
+bind requant release_check u_release_check (
+  .clk            (clk),
+  .rst_n          (rst_n),
+  .cout_last      (cout_last),
+  .load           (load),
+  .issue          (issue),
+  .channel        (channel),
+  .release_result (release_result),
+  .active         (active),
+  .slot_free      (slot_free)
+);
