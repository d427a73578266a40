// Top registers and port counters in the core domain.
module pcs_top_registers (
  input  logic        clk,             // top core root, ungated
  input  logic        rst_n,
  input  logic        access,
  input  logic        access_write,
  input  logic [11:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,
  output logic        access_error,
  // ports
  input  logic [3:0]  bonded,
  input  logic [3:0]  discarding,
  input  logic [3:0]  gated,
  input  logic [3:0]  drop_event,
  input  logic [3:0]  resync_event,
  input  logic [3:0]  packet_event,
  output logic [3:0]  bond,
  output logic [15:0] marker_timeout);

  // ADDRESS DECODE
  // Word index: 0 BOND, 1 MARKER_TIMEOUT, then four words per port from 4.
  logic [9:0] index;
  logic       port_space;
  logic [1:0] port;
  logic [1:0] field;

  assign index      = access_addr[11:2];
  assign port_space = (index >= 10'd4) && (index < 10'd20);
  assign port       = 2'(index[3:2] - 2'd1);
  assign field      = index[1:0];

  // CONFIGURATION
  logic [3:0]  bond_q;
  logic [15:0] marker_timeout_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bond_q           <= 4'd0;
      marker_timeout_q <= 16'd256;
    end else if (access && access_write) begin
      if (index == 10'd0) begin
        bond_q <= access_wdata[3:0];
      end
      if (index == 10'd1) begin
        marker_timeout_q <= access_wdata[15:0];
      end
    end
  end

  assign bond           = bond_q;
  assign marker_timeout = marker_timeout_q;

  // COUNTERS
  // A clearing write wins over an event in the same cycle.
  logic [15:0] count_q [4][3];
  logic [2:0]  event_bits [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      event_bits[p] = {packet_event[p], resync_event[p], drop_event[p]};
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 3; k++) begin
        if (!rst_n) begin
          count_q[p][k] <= 16'd0;
        end else if (access && access_write && port_space && port == 2'(p) && field == 2'(k + 1)) begin
          count_q[p][k] <= 16'd0;
        end else begin
          count_q[p][k] <= count_q[p][k] + 16'(event_bits[p][k] & ~&count_q[p][k]);
        end
      end
    end
  end

  // READ
  always_comb begin
    access_rdata = 32'd0;
    access_error = 1'b0;
    if (index == 10'd0) begin
      access_rdata = {28'd0, bond_q};
    end else if (index == 10'd1) begin
      access_rdata = {16'd0, marker_timeout_q};
    end else if (port_space) begin
      if (field == 2'd0) begin
        access_rdata = {29'd0, gated[port], discarding[port], bonded[port]};
      end else begin
        access_rdata = {16'd0, count_q[port][field - 2'd1]};
      end
    end else begin
      access_error = 1'b1;
    end
  end

endmodule
