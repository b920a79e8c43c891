module window_ctrl (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             start_pulse,
  output logic             config_take,
  output logic             start_done,
  input  logic [30:0]      strip,
  input  logic [3:0][12:0] layer,

  input  logic [3:0]       sts_done,
  input  logic [3:0]       sts_error,
  input  logic [3:0]       sts_ready,
  input  logic             pixel_idle,
  input  logic             output_idle,

  output logic             lock_hold,
  input  logic [3:0]       weight_lock,

  output logic             strip_start,
  output logic [3:0][6:0]  stage_width,
  output logic [3:0][7:0]  stage_rows,
  output logic [3:0][9:0]  stage_capacity,
  output logic [2:0][9:0]  stage_credit,
  output logic [9:0]       pixel_credit,
  output logic [14:0]      pixel_words,
  output logic [7:0]       row_words,

  output logic             busy,
  output logic             done,
  output logic             cfg_error,
  output logic [3:0]       stage_error,
  output logic             core_ready
);

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    LOCK,
    STRIP,
    WAIT
  } state_t;

  state_t      state;
  logic [3:0]  step;
  logic [15:0] strips_left;
  logic        last_strip;
  logic [3:0]  guard;

  logic [6:0]  width;
  logic [7:0]  rows;
  logic [15:0] count;

  assign width = strip[6:0];
  assign rows = strip[14:7];
  assign count = strip[30:15];

  // start decision
  logic start_refused;

  assign start_refused = (state != IDLE) | (|stage_error) | (|sts_error) | ~core_ready;
  assign config_take = start_pulse & ~start_refused;

  // layer of the current check step, selected a step ahead
  logic [12:0] step_layer;
  logic [4:0]  next_cin;
  logic [1:0]  layer_index;
  logic [1:0]  capacity_index;
  logic [1:0]  kernel_code;
  logic        stride_two;
  logic [4:0]  cin;
  logic [4:0]  cout;
  logic        last_layer;

  assign layer_index = step[1:0] - 2'd1;
  assign capacity_index = step[1:0] - 2'd2;
  assign kernel_code = step_layer[1:0];
  assign stride_two = step_layer[2];
  assign cin = step_layer[7:3];
  assign cout = step_layer[12:8];
  assign last_layer = (step == 4'd4);

  // geometry of one layer
  // Each step takes the input size of one stage and gives the next, which sizes the four
  // stages in four cycles without a long chain.
  logic [6:0]  cur_width;
  logic [7:0]  cur_rows;
  logic [2:0]  kernel;
  logic [2:0]  kernel_less;
  logic [6:0]  next_width;
  logic [7:0]  next_rows;
  logic [6:0]  width_half;
  logic [7:0]  rows_half;
  logic [7:0]  row_length;
  logic        layer_bad;

  always_comb begin
    case (kernel_code)
      2'd0: kernel = 3'd1;
      2'd1: kernel = 3'd3;
      default: kernel = 3'd5;
    endcase
  end

  // floor((n - k) / s) + 1 is n - (k - 1) for stride 1 and (n + 1 - (k - 1)) / 2 for
  // stride 2, which needs one adder instead of two
  assign kernel_less = {kernel_code == 2'd2, kernel_code == 2'd1, 1'b0};
  assign width_half = 7'(({1'b0, cur_width} + 8'd1 - {5'h00, kernel_less}) >> 1);
  assign rows_half = 8'(({1'b0, cur_rows} + 9'd1 - {6'h00, kernel_less}) >> 1);
  assign next_width = stride_two ? width_half : cur_width - {4'h0, kernel_less};
  assign next_rows = stride_two ? rows_half : cur_rows - {5'h00, kernel_less};
  assign row_length = (cin > 5'd8) ? {cur_width, 1'b0} : {1'b0, cur_width};

  assign layer_bad = (kernel_code == 2'd3)
                   | (cin == 5'd0) | (cin > 5'd16)
                   | (cout == 5'd0) | (cout > 5'd16)
                   | ((kernel_code == 2'd2) & (cin > 5'd10))
                   | (~last_layer & (next_cin != cout))
                   | (cur_width < {4'h0, kernel})
                   | (cur_rows < {5'h0, kernel});

  // capacity, one step behind
  // The span rounded up to whole rows is k + s - 1 rows for every legal layer, at most
  // 6 x 128 = 768 words. No span check is built because a span never exceeds 650 words
  // with WIDTH at most 64.
  logic [2:0] span_rows;
  logic [7:0] span_length;
  logic [9:0] capacity;

  assign capacity = (span_rows[0] ? {2'b00, span_length} : 10'd0)
                  + (span_rows[1] ? {1'b0, span_length, 1'b0} : 10'd0)
                  + (span_rows[2] ? {span_length, 2'b00} : 10'd0);

  // strip length in words by shift and add
  logic [14:0] multiplicand;
  logic [7:0]  multiplier;
  logic [14:0] product;

  // global rules
  logic strip_bad;

  assign strip_bad = (width == 7'd0) | (width > 7'd64) | (rows == 8'd0) | (count == 16'd0);

  logic check_bad;
  logic strip_finished;

  assign strip_finished = (&sts_done) & pixel_idle & output_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      strips_left <= '0;
      last_strip <= 1'b0;
      guard <= '0;
      start_done <= 1'b0;
      strip_start <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      cfg_error <= 1'b0;
      check_bad <= 1'b0;
      cur_width <= '0;
      cur_rows <= '0;
      span_rows <= '0;
      span_length <= '0;
      stage_width <= '0;
      stage_rows <= '0;
      stage_capacity <= '0;
      row_words <= '0;
      multiplicand <= '0;
      multiplier <= '0;
      product <= '0;
      step_layer <= '0;
      next_cin <= '0;
    end else begin
      start_done <= 1'b0;
      strip_start <= 1'b0;

      // a start that cannot be taken is acknowledged with no effect
      if (start_pulse & start_refused) begin
        start_done <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (config_take) begin
            state <= CHECK;
            step <= '0;
          end
        end

        CHECK: begin
          step <= step + 4'd1;

          if (step <= 4'd3) begin
            step_layer <= layer[step[1:0]];
            next_cin <= layer[step[1:0] + 2'd1][7:3];
          end

          if (step == 4'd0) begin
            cur_width <= width;
            cur_rows <= rows;
            check_bad <= strip_bad;
            multiplicand <= {7'h0, (layer[0][7:3] > 5'd8) ? {width, 1'b0} : {1'b0, width}};
            multiplier <= rows;
            product <= '0;
          end else begin
            if (multiplier[0]) begin
              product <= product + multiplicand;
            end
            multiplicand <= {multiplicand[13:0], 1'b0};
            multiplier <= {1'b0, multiplier[7:1]};
          end

          // steps 1 to 4 size stages 0 to 3, step 5 finishes the capacity of stage 3
          if ((step >= 4'd1) & (step <= 4'd4)) begin
            stage_width[layer_index] <= cur_width;
            stage_rows[layer_index] <= cur_rows;
          end
          if ((step >= 4'd2) & (step <= 4'd5)) begin
            stage_capacity[capacity_index] <= capacity;
          end
          if ((step >= 4'd1) & (step <= 4'd4)) begin
            check_bad <= check_bad | layer_bad;
            cur_width <= next_width;
            cur_rows <= next_rows;
            span_rows <= kernel + {2'b00, stride_two};
            span_length <= row_length;
          end
          if (step == 4'd5) begin
            row_words <= (layer[3][12:8] > 5'd8) ? {cur_width, 1'b0} : {1'b0, cur_width};
          end

          if (step == 4'd9) begin
            start_done <= check_bad;
            cfg_error <= check_bad;
            if (check_bad) begin
              state <= IDLE;
            end else begin
              state <= LOCK;
              busy <= 1'b1;
              done <= 1'b0;
            end
          end
        end

        LOCK: begin
          if (&weight_lock) begin
            start_done <= 1'b1;
            strips_left <= count;
            state <= STRIP;
          end
        end

        STRIP: begin
          strip_start <= 1'b1;
          strips_left <= strips_left - 16'd1;
          last_strip <= (strips_left == 16'd1);
          guard <= 4'hF;
          state <= WAIT;
        end

        WAIT: begin
          // done of the previous strip is still visible for a few cycles after a start
          if (guard != 4'h0) begin
            guard <= guard - 4'd1;
          end else if (strip_finished) begin
            if (last_strip) begin
              done <= 1'b1;
              busy <= 1'b0;
              state <= IDLE;
            end else begin
              state <= STRIP;
            end
          end
        end

        default: state <= IDLE;
      endcase

      // stage error ends the run
      if ((|sts_error) & ((state == STRIP) | (state == WAIT))) begin
        strip_start <= 1'b0;
        busy <= 1'b0;
        state <= IDLE;
      end
    end
  end

  // sticky status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_error <= '0;
      core_ready <= 1'b0;
    end else begin
      stage_error <= stage_error | sts_error;
      core_ready <= &sts_ready;
    end
  end

  assign lock_hold = (state == LOCK) | (state == STRIP) | (state == WAIT);

  // credits and strip length
  assign stage_credit[0] = stage_capacity[1];
  assign stage_credit[1] = stage_capacity[2];
  assign stage_credit[2] = stage_capacity[3];
  assign pixel_credit = stage_capacity[0];
  assign pixel_words = product;

endmodule
