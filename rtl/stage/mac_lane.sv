module mac_lane (
  input  logic              clk,
  input  logic              gclk,
  input  logic              rst_n,
  input  logic signed [7:0] act,
  input  logic signed [7:0] weight,
  input  logic              operand_valid,
  input  logic              operand_first,
  output logic [31:0]       acc
);

  logic signed [7:0]  act_q;
  logic signed [7:0]  weight_q;
  logic signed [15:0] product;
  logic               accumulate;
  logic               clear;

  always_ff @(posedge gclk) begin
    act_q <= act;
    weight_q <= weight;
    product <= act_q * weight_q;
  end

  // a copy of the term control in every lane keeps the accumulator select off a wide fanout
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulate <= 1'b0;
      clear <= 1'b0;
    end
    else begin
      accumulate <= operand_valid;
      clear <= operand_first;
    end
  end

  // the first term of a pixel loads the accumulator
  always_ff @(posedge gclk) begin
    if (accumulate) begin
      if (clear)
        acc <= {{16{product[15]}}, product};
      else
        acc <= acc + {{16{product[15]}}, product};
    end
  end

endmodule
