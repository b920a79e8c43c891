module out_pack #(
  parameter bit GATED = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,

  input  logic        in_valid,
  input  logic [7:0]  in_value,
  input  logic [2:0]  in_byte,
  input  logic        in_word_first,
  input  logic        in_word_last,
  input  logic        in_strip_last,

  input  logic        word_start,
  output logic        slot_free,

  output logic        word_valid,
  output logic [63:0] word_data,
  input  logic        word_pop,

  output logic        strip_sent
);

  // assembly
  logic [63:0] assembly;
  logic [63:0] assembled;
  logic        pack_clk;

  // each byte lane takes a constant select, because a variable part-select write here is
  // flattened to a select with a negative offset, which Verilator reads as offset zero
  always_comb begin
    assembled = in_word_first ? 64'd0 : assembly;
    for (int index = 0; index < 8; index++) begin
      if (in_byte == 3'(index))
        assembled[8 * index +: 8] = in_value;
    end
  end

  // assembly and queue, clocked when gated only while a channel arrives or a word leaves
  if (GATED) begin : g_gated
    clock_gate u_pack_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (in_valid | word_pop),
      .scan_en (scan_en),
      .gclk    (pack_clk)
    );
  end
  else begin : g_free
    assign pack_clk = clk;
  end

  always_ff @(posedge pack_clk) begin
    if (in_valid)
      assembly <= assembled;
  end

  // two complete words, entry 0 is sent first
  logic [1:0]  queue_count;
  logic [63:0] queue_data [2];
  logic        queue_strip_last [2];
  logic        push;

  assign push = in_valid & in_word_last;

  always_ff @(posedge pack_clk) begin
    if (word_pop) begin
      queue_data[0] <= queue_data[1];
      queue_strip_last[0] <= queue_strip_last[1];
    end
    if (push) begin
      if (queue_count == 2'd0 || (queue_count == 2'd1 && word_pop)) begin
        queue_data[0] <= assembled;
        queue_strip_last[0] <= in_strip_last;
      end
      else begin
        queue_data[1] <= assembled;
        queue_strip_last[1] <= in_strip_last;
      end
    end
  end

  assign word_valid = queue_count != 2'd0;
  assign word_data = queue_data[0];

  // a word is reserved when its first channel is issued, so the requantizer never overruns the queue
  logic [1:0] reserved;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      reserved <= '0;
      strip_sent <= 1'b0;
    end
    else begin
      queue_count <= queue_count + {1'b0, push} - {1'b0, word_pop};
      reserved <= reserved + {1'b0, word_start} - {1'b0, word_pop};
      if (start)
        strip_sent <= 1'b0;
      else if (word_pop & queue_strip_last[0])
        strip_sent <= 1'b1;
    end
  end

  assign slot_free = ~reserved[1];

endmodule
