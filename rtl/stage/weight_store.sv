module weight_store (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         wt_we,
  input  logic [7:0]   wt_addr,
  input  logic [127:0] wt_wdata,

  input  logic         read_enable,
  input  logic [7:0]   read_addr,
  output logic [127:0] read_data
);

  logic         write_q;
  logic [7:0]   write_addr_q;
  logic [127:0] write_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_q <= 1'b0;
    else
      write_q <= wt_we;
  end

  always_ff @(posedge clk) begin
    write_addr_q <= wt_addr;
    write_data_q <= wt_wdata;
  end

  // writes come only while the stage is idle, so a write never meets a read
  // a write must replace the word, which the kit's behavioural model of the macro does not do (it ORs into the old word)
  sram_256x128 u_sram (
    .clk   (clk),
    .ce    (write_q | read_enable),
    .we    (write_q),
    .addr  (write_q ? write_addr_q : read_addr),
    .wdata (write_data_q),
    .rdata (read_data)
  );

endmodule
