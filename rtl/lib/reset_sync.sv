module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic [1:0] stages;

  // asynchronous assertion, which needs no clock edge
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // an AND, not a mux: a mux's consensus term would let the raw pin reach the flops in
  // functional mode, past the case analysis on scan_mode
  assign rst_out_n = stages[1] & (rst_in_n | ~scan_mode);

endmodule
