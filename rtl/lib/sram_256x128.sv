module sram_256x128 #(
  parameter bit GATED = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic macro_clk;

  // The gate passes an edge only on an access. Its test enable is tied low, so that the
  // macro stays on its access enable in shift mode too.
  if (GATED) begin : g_gated
    clock_gate #(
      .OPEN_IN_RESET (1'b0)
    ) u_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (ce),
      .scan_en (1'b0),
      .gclk    (macro_clk)
    );

    // an unknown reset or scan enable counts as active, so that a four-state run judges
    // nothing before the reset has reached the wrapper
    sram_clocked_only_on_access: assert property (@(posedge macro_clk)
      disable iff (rst_n !== 1'b1 || scan_en !== 1'b0) ce);
  end
  else begin : g_free
    assign macro_clk = clk;
  end

  fakeram_256x128 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (macro_clk),
    .ce_in   (ce)
  );

endmodule
