module cfg_cdc #(
  parameter bit GATED = 1'b0
) (
  input  logic             clk_reg,
  input  logic             start_req,
  output logic             start_ack_sync,
  output logic [15:0]      status_sync,
  input  logic [30:0]      strip_reg,
  input  logic [3:0][12:0] layer_reg,
  input  logic [3:0][28:0] quant_reg,

  input  logic             clk_core,
  input  logic             core_rst_n,
  input  logic             scan_en,
  output logic             start_pulse,
  input  logic             config_take,
  input  logic             start_done,
  input  logic [15:0]      status_core,
  output logic [30:0]      strip,
  output logic [3:0][12:0] layer,
  output logic [3:0][28:0] quant
);

  logic req_core;
  logic taken;
  logic start_ack;

  // request into the core domain
  sync_cell u_req_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (start_req),
    .q     (req_core)
  );

  assign start_pulse = req_core & ~taken;

  // A request that falls before the core has answered (register reset) still gets its
  // acknowledge, which is then dropped at once. Neither side can wait forever.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      taken <= 1'b0;
      start_ack <= 1'b0;
    end else begin
      if (start_pulse) begin
        taken <= 1'b1;
      end
      if (start_done) begin
        start_ack <= 1'b1;
      end else if (start_ack & ~req_core) begin
        start_ack <= 1'b0;
        taken <= 1'b0;
      end
    end
  end

  // configuration copy, clocked when gated only as a start is taken
  logic copy_clk;

  if (GATED) begin : g_gated
    clock_gate u_copy_gate (
      .clk     (clk_core),
      .rst_n   (core_rst_n),
      .enable  (config_take),
      .scan_en (scan_en),
      .gclk    (copy_clk)
    );
  end
  else begin : g_free
    assign copy_clk = clk_core;
  end

  // The register file is stable while the request is up, because the register port holds
  // the start write open until the acknowledge returns. These are the only flops fed from
  // clk_reg data, bounded by set_max_delay.
  always_ff @(posedge copy_clk) begin
    if (!core_rst_n) begin
      strip <= '0;
      layer <= '0;
      quant <= '0;
    end else if (config_take) begin
      strip <= strip_reg;
      layer <= layer_reg;
      quant <= quant_reg;
    end
  end

  // acknowledge and status into the register domain
  // These synchronizers carry levels of the core domain, which the register reset does not
  // clear, so they are not reset: they follow the core through a register reset, and the
  // first request after its release reads the core's status and sees its acknowledge.
  sync_cell u_ack_sync (
    .clk   (clk_reg),
    .rst_n (1'b1),
    .d     (start_ack),
    .q     (start_ack_sync)
  );

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_status
    sync_cell u_status_sync (
      .clk   (clk_reg),
      .rst_n (1'b1),
      .d     (status_core[bit_index]),
      .q     (status_sync[bit_index])
    );
  end

endmodule
