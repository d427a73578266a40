// Four-state reset check of the top's control outputs.
`timescale 1ns/1ps

module pcs_top_xcheck_tb;

  logic [7:0]   rx_clk = '0;
  logic [7:0]   rx_rst_n = '0;
  logic [7:0]   phy_los;
  logic [255:0] phy_data = '0;
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         scan_clk = 1'b0;
  logic [3:0]   sw_ready = '1;
  logic [3:0]   sw_valid;
  logic [3:0]   sw_sop;
  logic [3:0]   sw_eop;
  logic         reg_req_ready;
  logic         reg_rsp_valid;
  logic         reg_rsp_error;
  logic [7:0]   scan_out;
  integer       failures = 0;
  integer       lanes_idle;

  // CLOCKS
  always #0.48485 core_clk = ~core_clk;
  always #5.0 ring_clk = ~ring_clk;
  always #5.0 scan_clk = ~scan_clk;
  for (genvar k = 0; k < 8; k++) begin : g_rx_clock
    always #(1.55135 + 0.0001 * k) rx_clk[k] = ~rx_clk[k];
  end

  pcs_top dut (
    .phy0_data(phy_data[31:0]),     .phy0_los(phy_los[0]), .rx_clk0(rx_clk[0]), .rx_rst0_n(rx_rst_n[0]),
    .phy1_data(phy_data[63:32]),    .phy1_los(phy_los[1]), .rx_clk1(rx_clk[1]), .rx_rst1_n(rx_rst_n[1]),
    .phy2_data(phy_data[95:64]),    .phy2_los(phy_los[2]), .rx_clk2(rx_clk[2]), .rx_rst2_n(rx_rst_n[2]),
    .phy3_data(phy_data[127:96]),   .phy3_los(phy_los[3]), .rx_clk3(rx_clk[3]), .rx_rst3_n(rx_rst_n[3]),
    .phy4_data(phy_data[159:128]),  .phy4_los(phy_los[4]), .rx_clk4(rx_clk[4]), .rx_rst4_n(rx_rst_n[4]),
    .phy5_data(phy_data[191:160]),  .phy5_los(phy_los[5]), .rx_clk5(rx_clk[5]), .rx_rst5_n(rx_rst_n[5]),
    .phy6_data(phy_data[223:192]),  .phy6_los(phy_los[6]), .rx_clk6(rx_clk[6]), .rx_rst6_n(rx_rst_n[6]),
    .phy7_data(phy_data[255:224]),  .phy7_los(phy_los[7]), .rx_clk7(rx_clk[7]), .rx_rst7_n(rx_rst_n[7]),
    .sw0_valid(sw_valid[0]), .sw0_data(), .sw0_sop(sw_sop[0]), .sw0_eop(sw_eop[0]), .sw0_dwords(), .sw0_ready(sw_ready[0]),
    .sw1_valid(sw_valid[1]), .sw1_data(), .sw1_sop(sw_sop[1]), .sw1_eop(sw_eop[1]), .sw1_dwords(), .sw1_ready(sw_ready[1]),
    .sw2_valid(sw_valid[2]), .sw2_data(), .sw2_sop(sw_sop[2]), .sw2_eop(sw_eop[2]), .sw2_dwords(), .sw2_ready(sw_ready[2]),
    .sw3_valid(sw_valid[3]), .sw3_data(), .sw3_sop(sw_sop[3]), .sw3_eop(sw_eop[3]), .sw3_dwords(), .sw3_ready(sw_ready[3]),
    .reg_req_valid(1'b0), .reg_req_ready(reg_req_ready), .reg_req_write(1'b0), .reg_req_addr(16'h0),
    .reg_req_wdata(32'h0), .reg_rsp_valid(reg_rsp_valid), .reg_rsp_rdata(), .reg_rsp_error(reg_rsp_error),
    .core_clk(core_clk), .core_rst_n(core_rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .scan_clk(scan_clk), .scan_en(1'b0), .test_mode(1'b0), .scan_in(8'h00), .scan_out(scan_out));

  // CHECK
  task automatic check_outputs(input string when);
    if ((^{sw_valid, sw_sop, sw_eop}) === 1'bx) begin
      $display("xcheck: switch port control unknown %s: valid %b sop %b eop %b", when, sw_valid, sw_sop, sw_eop);
      failures++;
    end
    if ((^{reg_req_ready, reg_rsp_valid}) === 1'bx) begin
      $display("xcheck: host port control unknown %s: ready %b rsp_valid %b", when, reg_req_ready, reg_rsp_valid);
      failures++;
    end
  endtask

  initial begin
    if (!$value$plusargs("lanes_idle=%h", lanes_idle)) lanes_idle = 8'h0f;
    phy_los = lanes_idle[7:0];
    #180;
    check_outputs("with every reset asserted");
    #20;
    rx_rst_n = '1;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #300;
    check_outputs("300 ns after reset");
    #1000;
    check_outputs("1300 ns after reset");
    if (failures == 0) begin
      $display("xcheck: control outputs known after reset, lanes with loss of signal %b", phy_los);
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
