module stage_links #(
  parameter bit GATED = 1'b0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  output logic [3:0]        stage_rst_n,

  input  logic [63:0]       pixel_data,
  input  logic              pixel_valid,
  output logic [9:0]        pixel_credit,

  input  logic [3:0][63:0]  dn_data,
  input  logic [3:0]        dn_valid,
  output logic [3:0][9:0]   dn_credit,
  output logic [3:0][63:0]  up_data,
  output logic [3:0]        up_valid,
  input  logic [3:0][9:0]   up_credit,

  output logic [63:0]       output_data,
  output logic              output_valid,
  input  logic              output_credit,

  input  logic [3:0]        weight_we,
  input  logic [7:0]        weight_addr,
  input  logic [127:0]      weight_wdata,
  output logic [3:0]        wt_we,
  output logic [3:0][7:0]   wt_addr,
  output logic [3:0][127:0] wt_wdata,

  input  logic              strip_start,
  input  logic [3:0][12:0]  layer,
  input  logic [3:0][28:0]  quant,
  input  logic [3:0][6:0]   width,
  input  logic [3:0][7:0]   rows,
  input  logic [3:0][9:0]   capacity,
  input  logic [2:0][9:0]   credit,
  input  logic [9:0]        pixel_credit_init,
  input  logic [14:0]       pixel_words,
  input  logic [7:0]        row_words,
  output logic [3:0]        ctl_start,
  output logic [3:0][12:0]  cfg_layer,
  output logic [3:0][28:0]  cfg_quant,
  output logic [3:0][6:0]   cfg_width,
  output logic [3:0][7:0]   cfg_rows,
  output logic [3:0][9:0]   cfg_capacity,
  output logic [3:0][9:0]   cfg_credit,
  output logic              pixel_start,
  output logic [9:0]        pixel_credit_link,
  output logic [14:0]       pixel_words_link,
  output logic              output_start,
  output logic [7:0]        row_words_link,

  input  logic [3:0]        sts_done,
  input  logic [3:0]        sts_error,
  input  logic [3:0]        sts_ready,
  output logic [3:0]        done_link,
  output logic [3:0]        error_link,
  output logic [3:0]        ready_link
);

  // core reset into each stage
  always_ff @(posedge clk) begin
    stage_rst_n <= {4{rst_n}};
  end

  // data links
  always_ff @(posedge clk) begin
    up_data <= {dn_data[2:0], pixel_data};
    output_data <= dn_data[3];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_valid <= '0;
      output_valid <= 1'b0;
    end else begin
      up_valid <= {dn_valid[2:0], pixel_valid};
      output_valid <= dn_valid[3];
    end
  end

  // credit links
  // the output staging returns at most one word a cycle
  logic [2:0][9:0] link_credit;
  logic            output_credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_credit <= '0;
      link_credit <= '0;
      output_credit_q <= 1'b0;
    end else begin
      pixel_credit <= up_credit[0];
      link_credit <= up_credit[3:1];
      output_credit_q <= output_credit;
    end
  end

  assign dn_credit = {{9'h000, output_credit_q}, link_credit};

  // second cycle of the 4-cycle credit loop: one register between the stages
  credit_link_one_cycle: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && $past(rst_n) |-> link_credit == $past(up_credit[3:1]) && pixel_credit == $past(up_credit[0]));

  // weight bus, one register at each stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wt_we <= '0;
    end else begin
      wt_we <= weight_we;
    end
  end

  // each stage's bus registers are clocked when gated only with a write to that stage
  for (genvar stage = 0; stage < 4; stage++) begin : g_weight
    logic weight_clk;

    if (GATED) begin : g_gated
      clock_gate u_weight_gate (
        .clk     (clk),
        .rst_n   (rst_n),
        .enable  (weight_we[stage]),
        .scan_en (scan_en),
        .gclk    (weight_clk)
      );
    end
    else begin : g_free
      assign weight_clk = clk;
    end

    always_ff @(posedge weight_clk) begin
      if (weight_we[stage]) begin
        wt_addr[stage] <= weight_addr;
        wt_wdata[stage] <= weight_wdata;
      end
    end
  end

  // configuration and start, one register each so that every start stays aligned
  logic [2:0][9:0] link_credit_init;

  always_ff @(posedge clk) begin
    cfg_layer <= layer;
    cfg_quant <= quant;
    cfg_width <= width;
    cfg_rows <= rows;
    cfg_capacity <= capacity;
    link_credit_init <= credit;
    pixel_credit_link <= pixel_credit_init;
    pixel_words_link <= pixel_words;
    row_words_link <= row_words;
  end

  // stage 3 always sees the 512 words of the output staging
  assign cfg_credit = {10'd512, link_credit_init};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_start <= '0;
      pixel_start <= 1'b0;
      output_start <= 1'b0;
    end else begin
      ctl_start <= {4{strip_start}};
      pixel_start <= strip_start;
      output_start <= strip_start;
    end
  end

  // stage status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_link <= '0;
      error_link <= '0;
      ready_link <= '0;
    end else begin
      done_link <= sts_done;
      error_link <= sts_error;
      ready_link <= sts_ready;
    end
  end

endmodule
