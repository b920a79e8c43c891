module clock_gate #(
  parameter bit OPEN_IN_RESET = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  // a register gate stays open in reset so that gated flops see their synchronous reset
  logic open;

  assign open = OPEN_IN_RESET ? (enable | ~rst_n) : enable;

  ICGx1_ASAP7_75t_R u_icg (
    .GCLK (gclk),
    .ENA  (open),
    .SE   (scan_en),
    .CLK  (clk)
  );

endmodule
