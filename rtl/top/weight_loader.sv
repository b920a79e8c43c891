module weight_loader #(
  parameter bit GATED = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,
  input  logic         port_open,

  input  logic [127:0] wgt_tdata,
  input  logic         wgt_tvalid,
  input  logic         wgt_tlast,
  input  logic [1:0]   wgt_tdest,
  output logic         wgt_tready,

  input  logic         lock_hold,
  output logic [3:0]   weights_valid,
  output logic [3:0]   weight_lock,

  output logic [3:0]   wt_we,
  output logic [7:0]   wt_addr,
  output logic [127:0] wt_wdata
);

  // skid buffer, head entry first
  logic [127:0] head_data;
  logic         head_last;
  logic [1:0]   head_dest;
  logic [127:0] spare_data;
  logic         spare_last;
  logic [1:0]   spare_dest;
  logic [1:0]   entry_count;
  logic         ready_q;
  logic         accept;
  logic         pop;
  logic         head_from_input;
  logic         head_from_spare;
  logic         spare_load;
  logic [1:0]   count_next;

  assign accept = wgt_tvalid & ready_q;
  assign head_from_input = accept & ((entry_count == 2'd0) | ((entry_count == 2'd1) & pop));
  assign head_from_spare = pop & (entry_count == 2'd2);
  assign spare_load = accept & (entry_count == 2'd1) & ~pop;

  // Data registers of the buffer and the write port. When gated they are clocked while a
  // beat is offered or held, because every load needs the one or the other.
  logic data_clk;

  if (GATED) begin : g_gated
    clock_gate u_data_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (wgt_tvalid | (entry_count != 2'd0)),
      .scan_en (scan_en),
      .gclk    (data_clk)
    );
  end
  else begin : g_free
    assign data_clk = clk;
  end

  always_ff @(posedge data_clk) begin
    if (head_from_input) begin
      head_data <= wgt_tdata;
      head_last <= wgt_tlast;
      head_dest <= wgt_tdest;
    end else if (head_from_spare) begin
      head_data <= spare_data;
      head_last <= spare_last;
      head_dest <= spare_dest;
    end
    if (spare_load) begin
      spare_data <= wgt_tdata;
      spare_last <= wgt_tlast;
      spare_dest <= wgt_tdest;
    end
  end

  assign count_next = entry_count + {1'b0, accept} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_count <= '0;
      ready_q <= 1'b0;
    end else begin
      entry_count <= count_next;
      ready_q <= port_open & (count_next != 2'd2);
    end
  end

  // a reset synchronizer of its own beside the port forces it low at once
  assign wgt_tready = ready_q & port_rst_n;

  // packet state and locks
  // A first beat for a stage that can be locked now waits. A start and a new packet in the
  // same cycle therefore always give the lock.
  logic       packet_open;
  logic [1:0] open_dest;
  logic [7:0] beat_index;
  logic [3:0] lockable;
  logic [3:0] stage_blocked;
  logic       blocked;

  always_comb begin
    for (int stage = 0; stage < 4; stage++) begin
      lockable[stage] = weights_valid[stage] & ~(packet_open & (open_dest == stage[1:0]));
    end
  end

  assign stage_blocked = weight_lock | ({4{lock_hold}} & lockable);
  assign blocked = stage_blocked[head_dest];
  assign pop = (entry_count != 2'd0) & ~blocked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
      open_dest <= '0;
      beat_index <= '0;
      weights_valid <= '0;
      weight_lock <= '0;
    end else begin
      if (pop) begin
        packet_open <= ~head_last;
        open_dest <= head_dest;
        beat_index <= head_last ? 8'd0 : beat_index + 8'd1;
        weights_valid[head_dest] <= head_last;
      end
      weight_lock <= lock_hold ? (weight_lock | lockable) : 4'h0;
    end
  end

  // write port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wt_we <= '0;
    end else begin
      wt_we <= pop ? (4'b0001 << head_dest) : 4'b0000;
    end
  end

  always_ff @(posedge data_clk) begin
    if (pop) begin
      wt_addr <= beat_index;
      wt_wdata <= head_data;
    end
  end

endmodule
