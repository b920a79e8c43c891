module reg_port (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             reg_req,
  input  logic             reg_we,
  input  logic [7:0]       reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,

  output logic             start_req,
  input  logic             start_ack,
  input  logic [15:0]      status,

  output logic [30:0]      strip,
  output logic [3:0][12:0] layer,
  output logic [3:0][28:0] quant
);

  localparam logic [31:0] ID_VALUE = 32'h4C46_4541;

  logic        ack_q;
  logic        start_wait;
  logic        request;
  logic        start_write;
  logic        core_ready;
  logic [31:0] read_value;

  assign core_ready = status[15];

  // a request is new once the previous one has been acknowledged
  assign request = reg_req & ~ack_q & ~start_wait;
  assign start_write = request & reg_we & (reg_addr == 8'h01) & reg_wdata[0];

  // read multiplexer
  always_comb begin
    read_value = 32'h0;
    case (reg_addr)
      8'h00: read_value = ID_VALUE;
      8'h02: read_value = {15'h0, status[15:3], 1'b0, status[2:0]};
      8'h03: read_value = {strip[30:7], 1'b0, strip[6:0]};
      8'h04: read_value = {11'h0, layer[0][12:8], 3'h0, layer[0][7:3], 3'h0, layer[0][2], 2'h0, layer[0][1:0]};
      8'h05: read_value = {quant[0][28:21], 3'h0, quant[0][20:0]};
      8'h06: read_value = {11'h0, layer[1][12:8], 3'h0, layer[1][7:3], 3'h0, layer[1][2], 2'h0, layer[1][1:0]};
      8'h07: read_value = {quant[1][28:21], 3'h0, quant[1][20:0]};
      8'h08: read_value = {11'h0, layer[2][12:8], 3'h0, layer[2][7:3], 3'h0, layer[2][2], 2'h0, layer[2][1:0]};
      8'h09: read_value = {quant[2][28:21], 3'h0, quant[2][20:0]};
      8'h0A: read_value = {11'h0, layer[3][12:8], 3'h0, layer[3][7:3], 3'h0, layer[3][2], 2'h0, layer[3][1:0]};
      8'h0B: read_value = {quant[3][28:21], 3'h0, quant[3][20:0]};
      default: read_value = 32'h0;
    endcase
  end

  // register file
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strip <= '0;
      layer <= '0;
      quant <= '0;
    end else if (request & reg_we) begin
      case (reg_addr)
        8'h03: strip <= {reg_wdata[31:8], reg_wdata[6:0]};
        8'h04: layer[0] <= {reg_wdata[20:16], reg_wdata[12:8], reg_wdata[4], reg_wdata[1:0]};
        8'h05: quant[0] <= {reg_wdata[31:24], reg_wdata[20:0]};
        8'h06: layer[1] <= {reg_wdata[20:16], reg_wdata[12:8], reg_wdata[4], reg_wdata[1:0]};
        8'h07: quant[1] <= {reg_wdata[31:24], reg_wdata[20:0]};
        8'h08: layer[2] <= {reg_wdata[20:16], reg_wdata[12:8], reg_wdata[4], reg_wdata[1:0]};
        8'h09: quant[2] <= {reg_wdata[31:24], reg_wdata[20:0]};
        8'h0A: layer[3] <= {reg_wdata[20:16], reg_wdata[12:8], reg_wdata[4], reg_wdata[1:0]};
        8'h0B: quant[3] <= {reg_wdata[31:24], reg_wdata[20:0]};
        default: ;
      endcase
    end
  end

  // acknowledge and read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
      reg_rdata <= '0;
    end else begin
      ack_q <= (request & ~(start_write & core_ready)) | (start_wait & ((start_req & start_ack) | ~core_ready));
      if (request & ~reg_we) begin
        reg_rdata <= read_value;
      end
    end
  end

  // start handshake
  // The request is raised only after the acknowledge of the previous start has fallen,
  // which keeps the four phases apart. A core domain that leaves the ready state completes
  // the write with no effect.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_wait <= 1'b0;
      start_req <= 1'b0;
    end else if (start_write & core_ready) begin
      start_wait <= 1'b1;
    end else if (start_wait) begin
      if (~core_ready | (start_req & start_ack)) begin
        start_wait <= 1'b0;
        start_req <= 1'b0;
      end else if (~start_req & ~start_ack) begin
        start_req <= 1'b1;
      end
    end
  end

  assign reg_ack = ack_q & rst_n;

endmodule
