module line_buffet #(
  parameter bit GATED = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [5:0]  bank_read,
  input  logic [5:0]  bank_write,
  input  logic [5:0]  bank_enable,
  input  logic [6:0]  read_row,
  input  logic [6:0]  write_row,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] bank_rdata [6];
  logic [5:0]  read_select;
  logic [5:0]  bank_access;

  // a gated bank takes the shallower form of the same enable, which also opens its gate
  assign bank_access = GATED ? bank_enable : (bank_read | bank_write);

  for (genvar bank = 0; bank < 6; bank++) begin : g_bank
    sram_128x64 #(
      .GATED (GATED)
    ) u_sram (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .ce      (bank_access[bank]),
      .we      (bank_write[bank]),
      .addr    (bank_write[bank] ? write_row : read_row),
      .wdata   (write_data),
      .rdata   (bank_rdata[bank])
    );
  end

  always_ff @(posedge clk) begin
    read_select <= bank_read;
  end

  always_comb begin
    read_data = '0;
    for (int bank = 0; bank < 6; bank++) begin
      if (read_select[bank])
        read_data = read_data | bank_rdata[bank];
    end
  end

  // a single-port bank can serve only one of the two in a cycle
  no_read_write_collision: assert property (@(posedge clk) (bank_read & bank_write) == 6'd0);

  // the enable of a gated bank must equal the access that it stands for
  if (GATED) begin : g_enable_check
    bank_enable_is_access: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      bank_enable == (bank_read | bank_write));
  end

endmodule
