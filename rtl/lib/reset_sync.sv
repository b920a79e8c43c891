module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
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

  // no scan bypass: the pin then reaches only these two flops in every mode, and a tester's
  // reset still asserts at once through their clear
  assign rst_out_n = stages[1];

endmodule
