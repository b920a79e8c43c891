module buffet_ctrl #(
  parameter bit GATED = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        halt,
  input  logic [9:0]  capacity,

  input  logic        fill_valid,
  input  logic [63:0] fill_data,

  input  logic        read_request,
  input  logic [9:0]  read_offset,
  output logic        read_grant,
  output logic [63:0] read_data,

  input  logic        shrink_request,
  input  logic [9:0]  shrink_count,
  output logic        shrink_grant,
  output logic [9:0]  up_credit,

  output logic [9:0]  occupancy,
  output logic        error,

  output logic [5:0]  bank_read,
  output logic [6:0]  read_row,
  output logic [5:0]  bank_write,
  output logic [5:0]  bank_enable,
  output logic [6:0]  write_row,
  output logic [63:0] write_data,
  input  logic [63:0] bank_data
);

  // 768 words in six banks of 128, so an address wraps from 767 to 0
  function automatic logic [9:0] wrap(input logic [10:0] sum);
    logic over;
    over = sum[10] | (sum[9] & sum[8]);
    return {sum[9:8] - {over, over}, sum[7:0]};
  endfunction

  logic [9:0] head;
  logic [9:0] tail;

  // write buffer, entry 0 is the oldest
  logic [1:0]  buffer_count;
  logic [9:0]  buffer_addr [2];
  logic [63:0] buffer_data [2];
  logic        buffer_full;

  assign buffer_full = buffer_count[1];

  // fill check
  logic fill_accept;
  logic fill_error;

  assign fill_accept = fill_valid & ~halt & (occupancy < capacity);
  assign fill_error = fill_valid & ~halt & (occupancy >= capacity);

  // read check and bank select
  logic [9:0] read_addr;
  logic       read_in_range;
  logic       read_error;
  logic       hit_first;
  logic       hit_second;
  logic       read_hit;
  logic       read_wants_bank;
  logic       read_blocked;
  logic [2:0] read_bank;

  assign read_addr = wrap({1'b0, head} + {1'b0, read_offset});
  assign read_bank = read_addr[9:7];
  assign read_in_range = read_request & (read_offset < occupancy);
  assign read_error = read_request & (read_offset >= capacity);
  assign hit_first = (buffer_count != 2'd0) & (buffer_addr[0] == read_addr);
  assign hit_second = buffer_full & (buffer_addr[1] == read_addr);
  assign read_hit = hit_first | hit_second;
  assign read_wants_bank = read_in_range & ~read_hit;
  assign read_blocked = read_wants_bank & buffer_full & (buffer_addr[0][9:7] == read_bank);
  assign read_grant = read_in_range & ~read_blocked;

  // shrink check
  logic shrink_error;

  assign shrink_grant = shrink_request & (shrink_count <= occupancy);
  assign shrink_error = shrink_request & (shrink_count > capacity);

  assign error = fill_error | read_error | shrink_error;

  // bank ports
  logic drain;
  logic read_fire;

  assign read_fire = read_wants_bank & ~read_blocked;
  assign drain = (buffer_count != 2'd0) & ~(read_fire & (buffer_addr[0][9:7] == read_bank));

  always_comb begin
    bank_read = '0;
    bank_write = '0;
    if (read_fire)
      bank_read[read_bank] = 1'b1;
    if (drain)
      bank_write[buffer_addr[0][9:7]] = 1'b1;
  end

  // Bank enables for the SRAM gates, equal to bank_read | bank_write. A bank is accessed
  // when a read wants it or when the oldest buffered word belongs to it. In the second case
  // either the read is elsewhere and the buffer drains, or the buffer is full and the write
  // takes the bank, so the enable needs neither the blocking nor the drain decision.
  logic buffer_waiting;

  assign buffer_waiting = buffer_count != 2'd0;

  always_comb begin
    for (int bank = 0; bank < 6; bank++) begin
      bank_enable[bank] = (read_wants_bank & (read_bank == 3'(bank)))
                        | (buffer_waiting & (buffer_addr[0][9:7] == 3'(bank)));
    end
  end

  assign read_row = read_addr[6:0];
  assign write_row = buffer_addr[0][6:0];
  assign write_data = buffer_data[0];

  // pointers and occupancy
  logic [9:0] released;

  assign released = shrink_grant ? shrink_count : 10'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      occupancy <= '0;
      up_credit <= '0;
    end
    else if (start) begin
      head <= '0;
      tail <= '0;
      occupancy <= '0;
      up_credit <= '0;
    end
    else begin
      if (fill_accept)
        tail <= wrap({1'b0, tail} + 11'd1);
      if (shrink_grant)
        head <= wrap({1'b0, head} + {1'b0, shrink_count});
      occupancy <= occupancy + {9'd0, fill_accept} - released;
      up_credit <= released;
    end
  end

  // write buffer
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      buffer_count <= '0;
    end
    else begin
      buffer_count <= buffer_count + {1'b0, fill_accept} - {1'b0, drain};
    end
  end

  // holding registers of the write buffer and the bypass, clocked while a word is buffered
  // or arrives when gated
  logic buffer_clk;

  if (GATED) begin : g_gated
    clock_gate u_buffer_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (buffer_waiting | fill_valid),
      .scan_en (scan_en),
      .gclk    (buffer_clk)
    );
  end
  else begin : g_free
    assign buffer_clk = clk;
  end

  always_ff @(posedge buffer_clk) begin
    if (drain) begin
      buffer_addr[0] <= buffer_addr[1];
      buffer_data[0] <= buffer_data[1];
    end
    if (fill_accept) begin
      if (buffer_count == 2'd0 || (buffer_count == 2'd1 && drain)) begin
        buffer_addr[0] <= tail;
        buffer_data[0] <= fill_data;
      end
      else begin
        buffer_addr[1] <= tail;
        buffer_data[1] <= fill_data;
      end
    end
  end

  // read data, from the bank or from the write buffer
  logic        bypass;
  logic [63:0] bypass_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      bypass <= 1'b0;
    else
      bypass <= read_in_range & read_hit;
  end

  always_ff @(posedge buffer_clk) begin
    if (read_in_range & read_hit)
      bypass_data <= hit_first ? buffer_data[0] : buffer_data[1];
  end

  assign read_data = bypass ? bypass_data : bank_data;

endmodule
