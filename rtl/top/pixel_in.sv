module pixel_in #(
  parameter bit GATED = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,
  input  logic        port_open,

  input  logic [63:0] pix_tdata,
  input  logic        pix_tvalid,
  output logic        pix_tready,

  input  logic        strip_start,
  input  logic [9:0]  credit_init,
  input  logic [14:0] strip_words,
  input  logic [9:0]  credit_return,
  output logic [63:0] dn_data,
  output logic        dn_valid,
  output logic        strip_idle
);

  localparam int QUEUE_DEPTH = 4;

  // input register
  logic        ready_q;
  logic        accept;
  logic        in_valid;
  logic [63:0] in_data;

  assign accept = pix_tvalid & ready_q;

  // data path registers, clocked when gated only while a word is accepted, read or sent
  logic path_clk;
  logic read_pending;
  logic send;

  if (GATED) begin : g_gated
    clock_gate u_path_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (accept | read_pending | send),
      .scan_en (scan_en),
      .gclk    (path_clk)
    );
  end
  else begin : g_free
    assign path_clk = clk;
  end

  always_ff @(posedge path_clk) begin
    in_data <= pix_tdata;
  end

  // staging memory, even words in bank 0 and odd words in bank 1
  // A write always takes its bank at once. A read that meets the write on the same bank
  // waits a cycle, after which the two pointers run on opposite banks.
  logic [8:0]        write_pointer;
  logic [8:0]        read_pointer;
  logic [9:0]        stored;
  logic              read_issue;
  logic              read_bank;
  logic [1:0]        bank_enable;
  logic [1:0]        bank_write;
  logic [1:0][7:0]   bank_addr;
  logic [1:0][63:0]  bank_rdata;
  logic [2:0]        queue_count;
  logic              queue_room;
  logic              conflict;

  assign queue_room = ({1'b0, queue_count} + {3'b000, read_pending}) < 4'(QUEUE_DEPTH);
  assign conflict = in_valid & (write_pointer[0] == read_pointer[0]);
  assign read_issue = (stored != 10'd0) & queue_room & ~conflict;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_write[bank] = in_valid & (write_pointer[0] == bank[0]);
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
      .wdata   (in_data),
      .rdata   (bank_rdata[bank])
    );
  end

  // read queue
  logic [QUEUE_DEPTH-1:0][63:0] queue_data;
  logic [1:0]                   queue_head;
  logic [1:0]                   queue_tail;

  always_ff @(posedge path_clk) begin
    if (read_pending) begin
      queue_data[queue_tail] <= bank_rdata[read_bank];
    end
  end

  // producer of stage 0
  logic [9:0]  credit;
  logic [9:0]  credit_in;
  logic [14:0] words_left;
  logic        strip_active;
  logic [9:0]  held;
  logic [9:0]  held_after_send;

  assign send = strip_active & (credit != 10'd0) & (queue_count != 3'd0);
  assign held_after_send = held - {9'h000, send};

  always_ff @(posedge path_clk) begin
    dn_data <= queue_data[queue_head];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      in_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      read_pending <= 1'b0;
      read_bank <= 1'b0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      credit <= '0;
      credit_in <= '0;
      words_left <= '0;
      strip_active <= 1'b0;
      held <= '0;
      dn_valid <= 1'b0;
    end else begin
      // words held anywhere in the block limit the input to 512
      held <= accept ? held_after_send + 10'd1 : held_after_send;
      ready_q <= port_open & (accept ? (held_after_send < 10'd511) : (held_after_send < 10'd512));
      in_valid <= accept;

      if (in_valid) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 9'd1;
      end
      stored <= stored + {9'h000, in_valid} - {9'h000, read_issue};
      read_pending <= read_issue;
      read_bank <= read_pointer[0];

      if (read_pending) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (send) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'b00, read_pending} - {2'b00, send};

      credit_in <= credit_return;
      if (strip_start) begin
        credit <= credit_init;
        words_left <= strip_words;
        strip_active <= (strip_words != 15'd0);
      end else begin
        credit <= credit - {9'h000, send} + credit_in;
        if (send) begin
          words_left <= words_left - 15'd1;
          strip_active <= (words_left != 15'd1);
        end
      end
      dn_valid <= send;
    end
  end

  // a reset synchronizer of its own beside the port forces it low at once
  assign pix_tready = ready_q & port_rst_n;
  assign strip_idle = ~strip_active;

endmodule
