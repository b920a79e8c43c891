`timescale 1ns/1ps

module scan_shift_tb;

`ifdef LFE_TOP
  localparam int CHAINS = 6;
  localparam string LEVEL = "lfe_top";
`else
  localparam int CHAINS = 4;
  localparam string LEVEL = "lfe_stage";
`endif
  localparam int PATTERN_BITS = 128;
  localparam real PERIOD = 10.0;

  logic clk = 0;
  logic rst_n = 0;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // functional inputs idle
`ifdef LFE_TOP
  lfe_top dut (
    .clk_core    (clk),
    .clk_reg     (clk),
    .rst_core_n  (rst_n),
    .rst_reg_n   (rst_n),
    .pix_tdata   ('0),
    .pix_tvalid  (1'b0),
    .pix_tlast   (1'b0),
    .pix_tuser   (1'b0),
    .pix_tready  (),
    .feat_tdata  (),
    .feat_tvalid (),
    .feat_tlast  (),
    .feat_tuser  (),
    .feat_tready (1'b0),
    .wgt_tdata   ('0),
    .wgt_tvalid  (1'b0),
    .wgt_tlast   (1'b0),
    .wgt_tdest   (2'd0),
    .wgt_tready  (),
    .reg_req     (1'b0),
    .reg_we      (1'b0),
    .reg_addr    (8'd0),
    .reg_wdata   (32'd0),
    .reg_ack     (),
    .reg_rdata   (),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  lfe_stage dut (
    .clk_core     (clk),
    .rst_core_n   (rst_n),
    .up_data      ('0),
    .up_valid     (1'b0),
    .up_credit    (),
    .dn_data      (),
    .dn_valid     (),
    .dn_credit    (10'd0),
    .wt_we        (1'b0),
    .wt_addr      (8'd0),
    .wt_wdata     ('0),
    .cfg_kernel   (2'd0),
    .cfg_stride   (1'b0),
    .cfg_cin      (5'd0),
    .cfg_cout     (5'd0),
    .cfg_width    (7'd0),
    .cfg_rows     (8'd0),
    .cfg_capacity (10'd0),
    .cfg_credit   (10'd0),
    .cfg_scale    (16'd0),
    .cfg_shift    (5'd0),
    .cfg_zero     (8'd0),
    .ctl_start    (1'b0),
    .sts_busy     (),
    .sts_done     (),
    .sts_error    (),
    .sts_ready    (),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`endif

  int lengths [CHAINS];
  bit inverted [CHAINS];
  bit pattern [CHAINS][PATTERN_BITS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int chain_count;
  int longest;
  int seed;
  int faults;

  // chain lengths and parities from the netlist
  initial begin
    faults = 0;
    if (!$value$plusargs("chains=%d", chain_count) || chain_count != CHAINS) begin
      $display("FAIL scan shift %s: the netlist's chain count is missing or not %0d", LEVEL, CHAINS);
      faults++;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int parity;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain])
          || !$value$plusargs($sformatf("invert%0d=%%d", chain), parity)) begin
        $display("FAIL scan shift %s: no length or parity for chain %0d", LEVEL, chain);
        faults++;
        lengths[chain] = 0;
        parity = 0;
      end
      inverted[chain] = parity[0];
      if (lengths[chain] > longest)
        longest = lengths[chain];
    end
    if (faults != 0)
      $fatal(1, "scan shift bench has no chain description");
  end

  // walking one, walking zero, then a random word
  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < PATTERN_BITS; position++) begin
        if (position < 32)
          pattern[chain][position] = (position == 8 + chain);
        else if (position < 64)
          pattern[chain][position] = (position != 40 + chain);
        else
          pattern[chain][position] = $urandom_range(1);
      end
    end
  end

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  initial begin
    // functional reset, then idle so that the clock gates close
    cycles(20);
    rst_n = 1;
    cycles(40);

    // shift with the gates closed by the idle stages
    scan_mode = 1;
    scan_en = 1;
    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        // the output is sampled before the next bit is applied, so a chain of no flops lags by one
        position = cycle - (lengths[chain] > 0 ? lengths[chain] : 1);
        if (position >= 0 && position < PATTERN_BITS) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][position] ^ inverted[chain])) begin
            if (mismatches[chain] < 4)
              $display("chain %0d: scan_out %b at bit %0d, expected %b", chain, scan_out[chain],
                       position, pattern[chain][position] ^ inverted[chain]);
            mismatches[chain]++;
          end
        end
        scan_in[chain] = cycle < PATTERN_BITS ? pattern[chain][cycle] : 1'b0;
      end
      @(negedge clk);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan chain %0d: %0d flops, %0d bits compared, %0d mismatches", chain, lengths[chain],
               compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] != PATTERN_BITS)
        faults++;
    end
    if (faults == 0) begin
      $display("PASS scan shift %s: %0d chains, %0d bits compared on each", LEVEL, CHAINS, PATTERN_BITS);
    end
    else begin
      $display("FAIL scan shift %s: %0d of %0d chains shift wrongly", LEVEL, faults, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
