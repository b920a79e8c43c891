module stage_cfg #(
  parameter bit GATED = 1'b0
) (
  input  logic       clk,
  input  logic       rst_core_n,
  input  logic       scan_en,

  input  logic [1:0] cfg_kernel,
  input  logic       cfg_stride,
  input  logic [4:0] cfg_cin,
  input  logic [4:0] cfg_cout,
  input  logic [6:0] cfg_width,
  input  logic [7:0] cfg_rows,
  input  logic [9:0] cfg_capacity,
  input  logic [9:0] cfg_credit,
  input  logic [15:0] cfg_scale,
  input  logic [4:0] cfg_shift,
  input  logic [7:0] cfg_zero,
  input  logic       ctl_start,

  input  logic       buffet_error,
  input  logic       sequence_done,
  input  logic       strip_sent,
  input  logic [9:0] credit_count,
  input  logic [9:0] occupancy,

  output logic       rst_n,
  output logic       start,
  output logic       go,
  output logic       busy,
  output logic       halt,

  output logic [9:0] capacity,
  output logic [9:0] credit,
  output logic [15:0] scale,
  output logic [4:0] shift,
  output logic [7:0] zero,
  output logic [3:0] cout_last,

  output logic [2:0] kernel_last,
  output logic       stride2,
  output logic       words2,
  output logic [2:0] channel_last,
  output logic [6:0] width_out_last,
  output logic [7:0] height_out_last,
  output logic [7:0] row_words,
  output logic [6:0] row_jump,
  output logic [2:0] pixel_shrink,
  output logic [3:0] rest_shrink,
  output logic [2:0] end_rows,

  output logic       sts_busy,
  output logic       sts_done,
  output logic       sts_error,
  output logic       sts_ready
);

  // reset pipeline
  logic rst_pin_n;
  logic rst_pipe_n;

  always_ff @(posedge clk) begin
    rst_pin_n <= rst_core_n;
    rst_pipe_n <= rst_pin_n;
    sts_ready <= rst_pipe_n;
  end

  assign rst_n = rst_pipe_n;

  // configuration clock
  // When gated, the configuration and the start pulse are clocked from a start request
  // until go has passed. In every other cycle start and go hold 0, as they would load it.
  logic config_clk;

  if (GATED) begin : g_gated
    clock_gate u_config_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (ctl_start | start | go),
      .scan_en (scan_en),
      .gclk    (config_clk)
    );
  end
  else begin : g_free
    assign config_clk = clk;
  end

  // pin registers, loaded with the start so that start and configuration line up
  logic [1:0] kernel_code;
  logic [3:0] cin_last;
  logic [6:0] width;
  logic [7:0] rows;

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      start <= 1'b0;
      kernel_code <= '0;
      stride2 <= 1'b0;
      cin_last <= '0;
      cout_last <= '0;
      width <= '0;
      rows <= '0;
      capacity <= '0;
      credit <= '0;
      scale <= '0;
      shift <= '0;
      zero <= '0;
    end
    else begin
      start <= ctl_start & ~sts_error;
      if (ctl_start) begin
        kernel_code <= cfg_kernel;
        stride2 <= cfg_stride;
        cin_last <= 4'(cfg_cin - 5'd1);
        cout_last <= 4'(cfg_cout - 5'd1);
        width <= cfg_width;
        rows <= cfg_rows;
        capacity <= cfg_capacity;
        credit <= cfg_credit;
        scale <= cfg_scale;
        shift <= cfg_shift;
        zero <= cfg_zero;
      end
    end
  end

  // derived geometry
  logic [2:0] kernel;
  logic [6:0] width_span;
  logic [7:0] rows_span;
  logic [2:0] rest_pixels;

  assign kernel = {kernel_code, 1'b1};
  assign kernel_last = {kernel_code, 1'b0};
  assign width_span = width - {4'd0, kernel};
  assign rows_span = rows - {5'd0, kernel};
  assign rest_pixels = kernel + {2'd0, stride2 & width_span[0]};

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      go <= 1'b0;
      words2 <= 1'b0;
      channel_last <= '0;
      width_out_last <= '0;
      height_out_last <= '0;
      row_words <= '0;
      row_jump <= '0;
      pixel_shrink <= '0;
      rest_shrink <= '0;
      end_rows <= '0;
    end
    else begin
      go <= start;
      if (start) begin
        words2 <= cin_last[3];
        channel_last <= cin_last[2:0];
        width_out_last <= stride2 ? {1'b0, width_span[6:1]} : width_span;
        height_out_last <= stride2 ? {1'b0, rows_span[7:1]} : rows_span;
        row_words <= cin_last[3] ? {width, 1'b0} : {1'b0, width};
        row_jump <= (cin_last[3] ? {width_span[5:0], 1'b0} : width_span) + 7'd1;
        pixel_shrink <= 3'd1 << ({1'b0, stride2} + {1'b0, cin_last[3]});
        rest_shrink <= cin_last[3] ? {rest_pixels, 1'b0} : {1'b0, rest_pixels};
        end_rows <= kernel_last + {2'd0, stride2 & rows_span[0]};
      end
    end
  end

  // status
  logic finished;

  assign finished = busy & sequence_done & strip_sent & (credit_count == credit) & (occupancy == 10'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      sts_done <= 1'b0;
      sts_error <= 1'b0;
    end
    else begin
      if (buffet_error)
        sts_error <= 1'b1;
      if (start) begin
        busy <= 1'b1;
        sts_done <= 1'b0;
      end
      else if (buffet_error) begin
        busy <= 1'b0;
      end
      else if (finished) begin
        busy <= 1'b0;
        sts_done <= 1'b1;
      end
    end
  end

  assign sts_busy = busy;
  assign halt = sts_error;

endmodule
