module mac_array #(
  parameter int LANES = 16
) (
  input  logic                  clk,
  input  logic                  gclk,
  input  logic                  rst_n,

  input  logic                  term_valid,
  input  logic                  term_first,
  input  logic                  term_last,
  input  logic [7:0]            term_act,
  input  logic [127:0]          weights,

  output logic [32*LANES-1:0]   acc,
  output logic                  acc_done
);

  // term control, one register per lane stage
  logic       broadcast_valid;
  logic       broadcast_first;
  logic       broadcast_last;
  logic       operand_valid;
  logic       operand_first;
  logic       operand_last;
  logic       product_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      broadcast_valid <= 1'b0;
      broadcast_first <= 1'b0;
      broadcast_last <= 1'b0;
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      operand_last <= 1'b0;
      product_last <= 1'b0;
      acc_done <= 1'b0;
    end
    else begin
      broadcast_valid <= term_valid;
      broadcast_first <= term_first;
      broadcast_last <= term_last;
      operand_valid <= broadcast_valid;
      operand_first <= broadcast_first;
      operand_last <= broadcast_last;
      product_last <= operand_valid & operand_last;
      acc_done <= product_last;
    end
  end

  // the activation waits one cycle for the weight read
  logic [7:0] broadcast_act;

  always_ff @(posedge gclk) begin
    broadcast_act <= term_act;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mac_lane u_lane (
      .clk           (clk),
      .gclk          (gclk),
      .rst_n         (rst_n),
      .act           (broadcast_act),
      .weight        (weights[8 * lane +: 8]),
      .operand_valid (operand_valid),
      .operand_first (operand_first),
      .acc           (acc[32 * lane +: 32])
    );
  end

endmodule
