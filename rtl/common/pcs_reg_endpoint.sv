// Domain side of the register ring handshake.
module pcs_reg_endpoint (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req,
  input  logic        node_write,
  input  logic [11:0] node_addr,
  input  logic [31:0] node_wdata,
  output logic        ack,
  output logic        access,
  output logic        access_write,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata,
  input  logic        access_error,
  output logic [31:0] rdata,
  output logic        error
);

  logic req_sync;
  logic ack_q;
  logic error_q;
  logic [31:0] rdata_q;

  pcs_sync2 u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // REQUEST
  // The node holds write, address and data stable while req is high, so they
  // are used directly once the synchronized req is seen.
  assign access       = rst_n & req_sync & ~ack_q;
  assign access_write = node_write;
  assign access_addr  = node_addr;
  assign access_wdata = node_wdata;

  // ACKNOWLEDGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q   <= 1'b0;
      error_q <= 1'b0;
    end else if (access) begin
      ack_q   <= 1'b1;
      error_q <= access_error;
    end else if (!req_sync) begin
      ack_q   <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      rdata_q <= access_rdata;
    end
  end

  assign ack   = ack_q;
  assign rdata = rdata_q;
  assign error = error_q;

endmodule
