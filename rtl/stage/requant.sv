module requant #(
  parameter int LANES = 16
) (
  input  logic                clk,
  input  logic                gclk,
  input  logic                result_clk,
  input  logic                rst_n,

  input  logic [3:0]          cout_last,
  input  logic [15:0]         scale,
  input  logic [4:0]          shift,
  input  logic [7:0]          zero,

  input  logic                load,
  input  logic [32*LANES-1:0] acc,
  input  logic                strip_end,
  output logic                release_result,

  input  logic                slot_free,
  output logic                word_start,

  output logic                out_valid,
  output logic [7:0]          out_value,
  output logic [2:0]          out_byte,
  output logic                out_word_first,
  output logic                out_word_last,
  output logic                out_strip_last,

  output logic                working
);

  typedef struct packed {
    logic [2:0] byte_index;
    logic       word_first;
    logic       word_last;
    logic       strip_last;
  } channel_info_t;

  // result set
  logic [31:0] result [16];

  always_ff @(posedge result_clk) begin
    if (load) begin
      for (int lane = 0; lane < 16; lane++)
        result[lane] <= (lane < LANES) ? acc[32 * (lane % LANES) +: 32] : 32'd0;
    end
  end

  // channel issue
  logic       active;
  logic [3:0] channel;
  logic       pixel_strip_end;
  logic       issue;
  logic       channel_final;

  assign channel_final = channel == cout_last;
  assign issue = active & ((channel[2:0] != 3'd0) | slot_free);
  assign word_start = issue & (channel[2:0] == 3'd0);
  assign release_result = issue & channel_final;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      channel <= '0;
      pixel_strip_end <= 1'b0;
    end
    else if (load) begin
      active <= 1'b1;
      channel <= '0;
      pixel_strip_end <= strip_end;
    end
    else if (issue) begin
      active <= ~channel_final;
      channel <= channel + 4'd1;
    end
  end

  // valid bits of the five stages
  logic [4:0] stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[3:0], issue};
  end

  assign out_valid = stage_valid[4];

  // a channel is issued or still in the pipeline
  assign working = active | (|stage_valid[3:0]);

  // select, with one copy of the value for each partial product
  logic signed [31:0] value_low;
  logic signed [31:0] value_high;
  channel_info_t      info [5];

  always_ff @(posedge gclk) begin
    value_low <= result[channel];
    value_high <= result[channel];
    info[0].byte_index <= channel[2:0];
    info[0].word_first <= channel[2:0] == 3'd0;
    info[0].word_last <= (channel[2:0] == 3'd7) | channel_final;
    info[0].strip_last <= channel_final & pixel_strip_end;
    for (int stage = 1; stage < 5; stage++)
      info[stage] <= info[stage - 1];
  end

  // partial products of the scale halves
  logic signed [39:0] product_low;
  logic signed [39:0] product_high;
  logic               negative;

  always_ff @(posedge gclk) begin
    product_low <= 40'(value_low * $signed({1'b0, scale[7:0]}));
    product_high <= 40'(value_high * $signed({1'b0, scale[15:8]}));
    negative <= value_high[31] & (scale != 16'd0);
  end

  // sum with the rounding bias
  // a negative product takes one less than half, so that the arithmetic shift rounds half away from zero
  logic signed [47:0] half;
  logic signed [47:0] bias;
  logic signed [47:0] rounded;

  assign half = (shift == 5'd0) ? 48'sd0 : (48'sd1 <<< (shift - 5'd1));
  assign bias = (negative && shift != 5'd0) ? half - 48'sd1 : half;

  always_ff @(posedge gclk) begin
    rounded <= 48'(product_low) + (48'(product_high) <<< 8) + bias;
  end

  // shift, limited to ten bits so that the saturation below still holds
  logic signed [47:0] shifted;
  logic signed [9:0]  limited;
  logic               above;
  logic               below;

  assign shifted = rounded >>> shift;
  assign above = ~shifted[47] & (shifted[46:9] != '0);
  assign below = shifted[47] & (shifted[46:9] != '1);

  always_ff @(posedge gclk) begin
    if (above)
      limited <= 10'sd511;
    else if (below)
      limited <= -10'sd512;
    else
      limited <= shifted[9:0];
  end

  // zero point and saturation
  logic signed [10:0] offset;

  assign offset = 11'(limited) + 11'($signed(zero));

  always_ff @(posedge gclk) begin
    if (offset > 11'sd127)
      out_value <= 8'd127;
    else if (offset < -11'sd128)
      out_value <= 8'h80;
    else
      out_value <= offset[7:0];
  end

  assign out_byte = info[4].byte_index;
  assign out_word_first = info[4].word_first;
  assign out_word_last = info[4].word_last;
  assign out_strip_last = info[4].strip_last;

endmodule
