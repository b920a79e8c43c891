module sram_256x64 #(
  parameter bit GATED = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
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
      .enable  (enable),
      .scan_en (1'b0),
      .gclk    (macro_clk)
    );

    // an unknown reset or scan enable counts as active, so that a four-state run judges
    // nothing before the reset has reached the wrapper
    sram_clocked_only_on_access: assert property (@(posedge macro_clk)
      disable iff (rst_n !== 1'b1 || scan_en !== 1'b0) enable);
  end
  else begin : g_free
    assign macro_clk = clk;
  end

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
