`timescale 1ns/1ps

module xprop_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real REG_PERIOD = 10.0;
  localparam real RESET_LENGTH = 40.0;
  localparam real RESET_HELD = 100.0;
  localparam int IDLE_CYCLES = 200;

  logic clk_core = 0;
  logic clk_reg = 0;
  logic rst_core_n = 0;
  logic rst_reg_n = 0;

  logic         reg_req = 0;
  logic         reg_we = 0;
  logic [7:0]   reg_addr = 0;
  logic [31:0]  reg_wdata = 0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  logic         pix_tready;
  logic [63:0]  feat_tdata;
  logic         feat_tvalid;
  logic         feat_tlast;
  logic         feat_tuser;
  logic         wgt_tready;
  logic [5:0]   scan_out;

  // the register clock is offset so that no edge of the two clocks meets
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  initial begin
    #(REG_PERIOD / 4);
    forever #(REG_PERIOD / 2) clk_reg = ~clk_reg;
  end

  // every input idle and known
  lfe_top dut (
    .clk_core    (clk_core),
    .clk_reg     (clk_reg),
    .rst_core_n  (rst_core_n),
    .rst_reg_n   (rst_reg_n),
    .pix_tdata   (64'd0),
    .pix_tvalid  (1'b0),
    .pix_tlast   (1'b0),
    .pix_tuser   (1'b0),
    .pix_tready  (pix_tready),
    .feat_tdata  (feat_tdata),
    .feat_tvalid (feat_tvalid),
    .feat_tlast  (feat_tlast),
    .feat_tuser  (feat_tuser),
    .feat_tready (1'b0),
    .wgt_tdata   (128'd0),
    .wgt_tvalid  (1'b0),
    .wgt_tlast   (1'b0),
    .wgt_tdest   (2'd0),
    .wgt_tready  (wgt_tready),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (6'd0),
    .scan_out    (scan_out)
  );

  logic [5:0] controls;
  assign controls = {pix_tready, feat_tvalid, feat_tlast, feat_tuser, wgt_tready, reg_ack};
  localparam string NAMES [6] = '{"pix_tready", "feat_tvalid", "feat_tlast", "feat_tuser", "wgt_tready", "reg_ack"};

  bit armed = 0;
  int samples = 0;
  int unknown_samples = 0;
  int unknown_reads = 0;
  int faults = 0;

  // Outputs are sampled at both edges of both clocks, so that a value which is unknown
  // for half a cycle of either clock is seen.
  task automatic sample_controls();
    if (!armed)
      return;
    samples++;
    if ($isunknown(controls)) begin
      if (unknown_samples < 8)
        for (int bit_index = 0; bit_index < 6; bit_index++)
          if ($isunknown(controls[5 - bit_index]))
            $display("%t: %s is %b", $realtime, NAMES[bit_index], controls[5 - bit_index]);
      unknown_samples++;
    end
  endtask

  always @(clk_core) sample_controls();
  always @(clk_reg) sample_controls();

  task automatic register_access(input logic write, input logic [7:0] address,
                                 input logic [31:0] data, output logic [31:0] value);
    int waited;
    @(negedge clk_reg);
    reg_req = 1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(posedge clk_reg);
      #0.1;
      waited++;
    end while (reg_ack !== 1'b1 && waited < 20);
    if (reg_ack !== 1'b1) begin
      $display("register access to 0x%02h got no acknowledge in 20 cycles", address);
      faults++;
    end
    value = reg_rdata;
    if (!write && $isunknown(reg_rdata)) begin
      $display("read of 0x%02h returned %h", address, reg_rdata);
      unknown_reads++;
    end
    @(negedge clk_reg);
    reg_req = 0;
  endtask

  initial begin
    logic [31:0] value;

    // both resets from time zero, checked from the minimum reset length on
    #(RESET_LENGTH);
    armed = 1;
    #(RESET_HELD - RESET_LENGTH);
    rst_core_n = 1;
    rst_reg_n = 1;

    // idle, then a short register access
    repeat (IDLE_CYCLES) @(posedge clk_core);
    register_access(0, 8'h00, 32'h0, value);
    if (value !== 32'h4C46_4541) begin
      $display("ID read 0x%08h", value);
      faults++;
    end
    register_access(1, 8'h03, 32'h0005_1020, value);
    register_access(0, 8'h03, 32'h0, value);
    if (value !== 32'h0005_1020) begin
      $display("STRIP read 0x%08h after a write of 0x00051020", value);
      faults++;
    end
    register_access(0, 8'h02, 32'h0, value);
    $display("STATUS 0x%08h", value);
    repeat (IDLE_CYCLES) @(posedge clk_core);

    if (samples == 0)
      faults++;
    if (unknown_samples == 0 && unknown_reads == 0 && faults == 0) begin
      $display("PASS four-state reset check of lfe_top: 6 control outputs known in %0d samples, 4 register accesses", samples);
    end
    else begin
      $display("FAIL four-state reset check of lfe_top: %0d of %0d samples with an unknown control output, %0d unknown reads, %0d other faults",
               unknown_samples, samples, unknown_reads, faults);
      $error("four-state reset check failed");
    end
    $finish;
  end

endmodule
