module feature_out #(
  parameter bit GATED = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,

  input  logic [63:0] up_data,
  input  logic        up_valid,
  output logic        up_credit,

  input  logic        strip_start,
  input  logic [7:0]  row_words,

  output logic [63:0] feat_tdata,
  output logic        feat_tvalid,
  output logic        feat_tlast,
  output logic        feat_tuser,
  input  logic        feat_tready,

  output logic        idle
);

  localparam int QUEUE_DEPTH = 4;

  // staging memory, even words in bank 0 and odd words in bank 1
  // Stage 3 cannot be stalled once it holds a credit. Every arriving word is written at once
  // and a read on the same bank waits a cycle.
  logic [8:0]        write_pointer;
  logic [8:0]        read_pointer;
  logic [9:0]        stored;
  logic              read_issue;
  logic              read_pending;
  logic              read_bank;
  logic [1:0]        bank_enable;
  logic [1:0]        bank_write;
  logic [1:0][7:0]   bank_addr;
  logic [1:0][63:0]  bank_rdata;
  logic [2:0]        queue_count;
  logic              queue_room;
  logic              conflict;

  assign queue_room = ({1'b0, queue_count} + {3'b000, read_pending}) < 4'(QUEUE_DEPTH);
  assign conflict = up_valid & (write_pointer[0] == read_pointer[0]);
  assign read_issue = (stored != 10'd0) & queue_room & ~conflict;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_write[bank] = up_valid & (write_pointer[0] == bank[0]);
      bank_enable[bank] = bank_write[bank] | (read_issue & (read_pointer[0] == bank[0]));
      bank_addr[bank] = bank_write[bank] ? write_pointer[8:1] : read_pointer[8:1];
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    sram_256x64 #(
      .GATED (GATED)
    ) u_sram (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (bank_enable[bank]),
      .write   (bank_write[bank]),
      .addr    (bank_addr[bank]),
      .wdata   (up_data),
      .rdata   (bank_rdata[bank])
    );
  end

  // read queue
  logic [QUEUE_DEPTH-1:0][63:0] queue_data;
  logic [1:0]                   queue_head;
  logic [1:0]                   queue_tail;
  logic                         queue_clk;

  // queue words, clocked when gated only with a word from the staging memory
  if (GATED) begin : g_gated
    clock_gate u_queue_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (read_pending),
      .scan_en (scan_en),
      .gclk    (queue_clk)
    );
  end
  else begin : g_free
    assign queue_clk = clk;
  end

  always_ff @(posedge queue_clk) begin
    if (read_pending) begin
      queue_data[queue_tail] <= bank_rdata[read_bank];
    end
  end

  // output register
  logic       out_valid;
  logic       transfer;
  logic       load;
  logic [7:0] row_position;
  logic [7:0] row_position_next;
  logic       first_word;
  logic       advance;
  logic [9:0] held;
  logic [2:0] queue_in;

  // feat_tready arrives late and only selects between values formed without it. The data
  // register loads whenever it may, whether or not a word is waiting.
  assign advance = ~out_valid | feat_tready;
  assign queue_in = queue_count + {2'b00, read_pending};

  assign transfer = out_valid & feat_tready;
  assign load = (queue_count != 3'd0) & advance;
  assign row_position_next = row_position + 8'd1;

  // the data register has no reset, because it is only read with feat_tvalid
  always_ff @(posedge clk) begin
    if (advance) begin
      feat_tdata <= queue_data[queue_head];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      read_pending <= 1'b0;
      read_bank <= 1'b0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      out_valid <= 1'b0;
      feat_tlast <= 1'b0;
      feat_tuser <= 1'b0;
      row_position <= '0;
      first_word <= 1'b0;
      held <= '0;
      up_credit <= 1'b0;
    end else begin
      if (up_valid) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 9'd1;
      end
      stored <= stored + {9'h000, up_valid} - {9'h000, read_issue};
      read_pending <= read_issue;
      read_bank <= read_pointer[0];

      if (read_pending) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (load) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= load ? queue_in - 3'd1 : queue_in;

      // row and strip framing
      if (strip_start) begin
        row_position <= '0;
        first_word <= 1'b1;
      end else if (load) begin
        row_position <= (row_position_next == row_words) ? 8'd0 : row_position_next;
        first_word <= 1'b0;
      end

      if (advance) begin
        out_valid <= (queue_count != 3'd0);
        feat_tlast <= (row_position_next == row_words);
        feat_tuser <= first_word;
      end

      // a word returns its credit when it leaves on the feature stream, and leaves the count
      // a cycle later
      held <= held + {9'h000, up_valid} - {9'h000, up_credit};
      up_credit <= transfer;
    end
  end

  // a reset synchronizer of its own beside the port forces it low at once
  assign feat_tvalid = out_valid & port_rst_n;
  assign idle = (held == 10'd0);

endmodule
