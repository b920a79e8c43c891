module stage_link #(
  parameter bit GATED = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [9:0]  credit_load,

  input  logic [63:0] up_data,
  input  logic        up_valid,
  output logic [63:0] fill_data,
  output logic        fill_valid,

  input  logic [9:0]  dn_credit,
  input  logic        word_valid,
  input  logic [63:0] word_data,
  output logic        word_pop,
  output logic [63:0] dn_data,
  output logic        dn_valid,
  output logic [9:0]  credit_count
);

  // data registers, clocked when gated only with a word on their link
  logic fill_clk;
  logic send_clk;

  if (GATED) begin : g_gated
    clock_gate u_fill_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (up_valid),
      .scan_en (scan_en),
      .gclk    (fill_clk)
    );

    clock_gate u_send_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (word_pop),
      .scan_en (scan_en),
      .gclk    (send_clk)
    );
  end
  else begin : g_free
    assign fill_clk = clk;
    assign send_clk = clk;
  end

  // up link
  always_ff @(posedge clk) begin
    if (!rst_n)
      fill_valid <= 1'b0;
    else
      fill_valid <= up_valid;
  end

  always_ff @(posedge fill_clk) begin
    fill_data <= up_data;
  end

  // down link, sent only while the consumer has room
  logic [9:0] credit_in;

  assign word_pop = word_valid & (credit_count != 10'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= '0;
      credit_count <= '0;
      dn_valid <= 1'b0;
    end
    else begin
      credit_in <= dn_credit;
      if (start)
        credit_count <= credit_load;
      else
        credit_count <= credit_count - {9'd0, word_pop} + credit_in;
      dn_valid <= word_pop;
    end
  end

  always_ff @(posedge send_clk) begin
    if (word_pop)
      dn_data <= word_data;
  end

  // third and fourth cycles of the credit loop: the pin register, then the counter
  credit_loop_two_cycles: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && $past(rst_n) && $past(rst_n, 2) && !$past(start)
    |-> credit_count == $past(credit_count) - {9'd0, $past(word_pop)} + $past(dn_credit, 2));

endmodule
