module clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  // the gate stays open in reset so that gated flops see their synchronous reset
  logic open;

  assign open = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .GCLK (gclk),
    .ENA  (open),
    .SE   (scan_en),
    .CLK  (clk)
  );

endmodule
