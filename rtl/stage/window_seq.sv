module window_seq #(
  parameter bit GATED = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        go,
  input  logic        run,

  input  logic [2:0]  kernel_last,
  input  logic        words2,
  input  logic [2:0]  channel_last,
  input  logic [6:0]  width_out_last,
  input  logic [7:0]  height_out_last,
  input  logic [7:0]  row_words,
  input  logic [6:0]  row_jump,
  input  logic [2:0]  pixel_shrink,
  input  logic [3:0]  rest_shrink,
  input  logic [2:0]  end_rows,
  input  logic        stride2,

  output logic        read_request,
  output logic [9:0]  read_offset,
  input  logic        read_grant,
  input  logic [63:0] read_data,

  output logic        shrink_request,
  output logic [9:0]  shrink_count,
  input  logic        shrink_grant,

  output logic        term_valid,
  output logic        term_first,
  output logic        term_last,
  output logic [7:0]  term_act,
  output logic [7:0]  weight_addr,
  output logic        pixel_strip_end,
  input  logic        result_release,

  output logic        done
);

  typedef enum logic [1:0] {
    IDLE,
    READ,
    SHRINK,
    FINISHED
  } state_t;

  typedef struct packed {
    logic part;
    logic first;
    logic last;
    logic strip_end;
  } word_info_t;

  state_t     state;
  logic [6:0] out_x;
  logic [7:0] out_y;
  logic [2:0] kernel_y;
  logic [2:0] kernel_x;
  logic       part;
  logic [2:0] rows_left;
  logic       strip_final;
  logic [7:0] release_count;

  // read position
  logic       row_end;
  logic       strip_end;
  logic       row_step;
  logic       pixel_end;
  word_info_t issue_info;

  assign row_end = out_x == width_out_last;
  assign strip_end = row_end & (out_y == height_out_last);
  assign row_step = (part == words2) & (kernel_x == kernel_last);
  assign pixel_end = row_step & (kernel_y == kernel_last);

  assign issue_info.part = part;
  assign issue_info.first = read_offset == 10'd0;
  assign issue_info.last = pixel_end;
  assign issue_info.strip_end = strip_end;

  // holding registers, entry 0 is broadcast
  logic [1:0]  hold_count;
  logic [63:0] hold_data [2];
  word_info_t  hold_info [2];
  logic        in_flight;
  word_info_t  flight_info;
  logic        hold_pop;

  // Two words held or on their way fill the holding registers, unless one leaves in this
  // cycle: the next word is then read at once, so that it is held by the time a word of a
  // single channel has been broadcast.
  assign read_request = run & (state == READ) & ~((hold_count[1] | (hold_count[0] & in_flight)) & ~hold_pop);
  assign shrink_request = run & (state == SHRINK);
  assign shrink_count = {2'd0, release_count};

  // read and shrink sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      out_x <= '0;
      out_y <= '0;
      kernel_y <= '0;
      kernel_x <= '0;
      part <= 1'b0;
      read_offset <= '0;
      release_count <= '0;
      rows_left <= '0;
      strip_final <= 1'b0;
    end
    else if (go) begin
      state <= READ;
      out_x <= '0;
      out_y <= '0;
      kernel_y <= '0;
      kernel_x <= '0;
      part <= 1'b0;
      read_offset <= '0;
      rows_left <= '0;
      strip_final <= 1'b0;
    end
    else if (read_request & read_grant) begin
      if (pixel_end) begin
        state <= SHRINK;
        kernel_y <= '0;
        kernel_x <= '0;
        part <= 1'b0;
        read_offset <= '0;
        strip_final <= strip_end;
        if (row_end) begin
          out_x <= '0;
          out_y <= out_y + 8'd1;
          release_count <= {4'd0, rest_shrink};
          rows_left <= strip_end ? end_rows : {2'd0, stride2};
        end
        else begin
          out_x <= out_x + 7'd1;
          release_count <= {5'd0, pixel_shrink};
          rows_left <= '0;
        end
      end
      else begin
        part <= (part == words2) ? 1'b0 : 1'b1;
        if (row_step) begin
          kernel_x <= '0;
          kernel_y <= kernel_y + 3'd1;
          read_offset <= read_offset + {3'd0, row_jump};
        end
        else begin
          if (part == words2)
            kernel_x <= kernel_x + 3'd1;
          read_offset <= read_offset + 10'd1;
        end
      end
    end
    else if (shrink_request & shrink_grant) begin
      if (rows_left != 3'd0) begin
        rows_left <= rows_left - 3'd1;
        release_count <= row_words;
      end
      else begin
        state <= strip_final ? FINISHED : READ;
      end
    end
  end

  assign done = state == FINISHED;

  // read data into the holding registers
  always_ff @(posedge clk) begin
    if (!rst_n || go) begin
      in_flight <= 1'b0;
      hold_count <= '0;
    end
    else begin
      in_flight <= read_request & read_grant;
      hold_count <= hold_count + {1'b0, in_flight} - {1'b0, hold_pop};
    end
  end

  // holding registers, clocked when gated only while a word is requested, arrives or leaves
  logic hold_clk;

  if (GATED) begin : g_gated
    clock_gate u_hold_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (read_request | in_flight | hold_pop),
      .scan_en (scan_en),
      .gclk    (hold_clk)
    );
  end
  else begin : g_free
    assign hold_clk = clk;
  end

  always_ff @(posedge hold_clk) begin
    if (read_request & read_grant)
      flight_info <= issue_info;
    if (hold_pop) begin
      hold_data[0] <= hold_data[1];
      hold_info[0] <= hold_info[1];
    end
    if (in_flight) begin
      if (hold_count == 2'd0 || (hold_count == 2'd1 && hold_pop)) begin
        hold_data[0] <= read_data;
        hold_info[0] <= flight_info;
      end
      else begin
        hold_data[1] <= read_data;
        hold_info[1] <= flight_info;
      end
    end
  end

  // channel broadcast
  logic [2:0] channel;
  logic [2:0] word_last;
  logic       term_first_next;
  logic       term_last_next;
  logic       result_pending;
  logic       emit;

  assign word_last = (hold_info[0].part == words2) ? channel_last : 3'd7;
  assign term_first_next = hold_info[0].first & (channel == 3'd0);
  assign term_last_next = hold_info[0].last & (channel == word_last);
  assign emit = run & (hold_count != 2'd0) & ~(term_last_next & result_pending);
  assign hold_pop = emit & (channel == word_last);

  always_ff @(posedge clk) begin
    if (!rst_n || go) begin
      channel <= '0;
      term_valid <= 1'b0;
      term_first <= 1'b0;
      term_last <= 1'b0;
      result_pending <= 1'b0;
      pixel_strip_end <= 1'b0;
      weight_addr <= '0;
    end
    else begin
      term_valid <= emit;
      term_first <= emit & term_first_next;
      term_last <= emit & term_last_next;
      if (emit) begin
        channel <= hold_pop ? 3'd0 : channel + 3'd1;
        weight_addr <= term_first_next ? 8'd0 : weight_addr + 8'd1;
      end
      if (emit & term_last_next) begin
        result_pending <= 1'b1;
        pixel_strip_end <= hold_info[0].strip_end;
      end
      else if (result_release) begin
        result_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit)
      term_act <= hold_data[0][8 * channel +: 8];
  end

endmodule
