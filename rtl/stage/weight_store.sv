module weight_store #(
  parameter bit GATED = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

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

  // write registers, clocked only with a write when gated
  logic write_clk;

  if (GATED) begin : g_gated
    clock_gate u_write_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (wt_we),
      .scan_en (scan_en),
      .gclk    (write_clk)
    );
  end
  else begin : g_free
    assign write_clk = clk;
  end

  always_ff @(posedge write_clk) begin
    write_addr_q <= wt_addr;
    write_data_q <= wt_wdata;
  end

  // writes come only while the stage is idle, so a write never meets a read
  // a write must replace the word, which the kit's behavioural model of the macro does not do (it ORs into the old word)
  sram_256x128 #(
    .GATED (GATED)
  ) u_sram (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .ce      (write_q | read_enable),
    .we      (write_q),
    .addr    (write_q ? write_addr_q : read_addr),
    .wdata   (write_data_q),
    .rdata   (read_data)
  );

endmodule
