// Top level with eight lanes, four switch ports and the register ring.
module pcs_top (
  input  logic [31:0]  phy0_data,
  input  logic         phy0_los,
  input  logic         rx_clk0,
  input  logic         rx_rst0_n,
  input  logic [31:0]  phy1_data,
  input  logic         phy1_los,
  input  logic         rx_clk1,
  input  logic         rx_rst1_n,
  input  logic [31:0]  phy2_data,
  input  logic         phy2_los,
  input  logic         rx_clk2,
  input  logic         rx_rst2_n,
  input  logic [31:0]  phy3_data,
  input  logic         phy3_los,
  input  logic         rx_clk3,
  input  logic         rx_rst3_n,
  input  logic [31:0]  phy4_data,
  input  logic         phy4_los,
  input  logic         rx_clk4,
  input  logic         rx_rst4_n,
  input  logic [31:0]  phy5_data,
  input  logic         phy5_los,
  input  logic         rx_clk5,
  input  logic         rx_rst5_n,
  input  logic [31:0]  phy6_data,
  input  logic         phy6_los,
  input  logic         rx_clk6,
  input  logic         rx_rst6_n,
  input  logic [31:0]  phy7_data,
  input  logic         phy7_los,
  input  logic         rx_clk7,
  input  logic         rx_rst7_n,
  output logic         sw0_valid,
  output logic [127:0] sw0_data,
  output logic         sw0_sop,
  output logic         sw0_eop,
  output logic [1:0]   sw0_dwords,
  input  logic         sw0_ready,
  output logic         sw1_valid,
  output logic [127:0] sw1_data,
  output logic         sw1_sop,
  output logic         sw1_eop,
  output logic [1:0]   sw1_dwords,
  input  logic         sw1_ready,
  output logic         sw2_valid,
  output logic [127:0] sw2_data,
  output logic         sw2_sop,
  output logic         sw2_eop,
  output logic [1:0]   sw2_dwords,
  input  logic         sw2_ready,
  output logic         sw3_valid,
  output logic [127:0] sw3_data,
  output logic         sw3_sop,
  output logic         sw3_eop,
  output logic [1:0]   sw3_dwords,
  input  logic         sw3_ready,
  input  logic         reg_req_valid,
  output logic         reg_req_ready,
  input  logic         reg_req_write,
  input  logic [15:0]  reg_req_addr,
  input  logic [31:0]  reg_req_wdata,
  output logic         reg_rsp_valid,
  output logic [31:0]  reg_rsp_rdata,
  output logic         reg_rsp_error,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out);

  // CLOCK ROOTS AND RESETS
  // The lanes take core_clk and ring_clk from the pins, ahead of these
  // controllers, so that each lane's own controller makes its capture pulses.
  logic core_root_clk;
  logic ring_root_clk;
  logic core_rst_n_sync;
  logic ring_rst_n_sync;

  pcs_clock_ctrl u_core_clock_ctrl (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .clk_out   (core_root_clk));

  pcs_clock_ctrl u_ring_clock_ctrl (
    .func_clk  (ring_clk),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .clk_out   (ring_root_clk));

  pcs_reset_sync u_core_reset_sync (
    .clk       (core_root_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_rst_n_sync));

  pcs_reset_sync u_ring_reset_sync (
    .clk       (ring_root_clk),
    .rst_in_n  (ring_rst_n),
    .rst_out_n (ring_rst_n_sync));

  // LANES
  logic [7:0]         lane_valid;
  logic [7:0][127:0]  lane_data;
  logic [7:0]         lane_sop;
  logic [7:0]         lane_eop;
  logic [7:0]         lane_abort;
  logic [7:0]         lane_marker;
  logic [7:0]         lane_lock;
  logic [7:0]         lane_idle;
  logic [8:0]         ring_valid;      // ring_valid[k] enters lane k, [8] the top node
  logic [8:0][15:0]   ring_data;
  logic               ring_return_valid;
  logic [15:0]        ring_return_data;

  pcs_lane u_lane0 (
    .phy_data       (phy0_data),
    .phy_los        (phy0_los),
    .rx_clk         (rx_clk0),
    .rx_rst_n       (rx_rst0_n),
    .out_valid      (lane_valid[0]),
    .out_data       (lane_data[0]),
    .out_sop        (lane_sop[0]),
    .out_eop        (lane_eop[0]),
    .out_dwords     (),
    .out_abort      (lane_abort[0]),
    .out_marker     (lane_marker[0]),
    .stat_lock      (lane_lock[0]),
    .stat_hi_ber    (),
    .stat_idle      (lane_idle[0]),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .lane_id        (3'd0),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1]),
    .scan_in        (scan_in),
    .scan_out       ());

  pcs_lane u_lane1 (
    .phy_data       (phy1_data),
    .phy_los        (phy1_los),
    .rx_clk         (rx_clk1),
    .rx_rst_n       (rx_rst1_n),
    .out_valid      (lane_valid[1]),
    .out_data       (lane_data[1]),
    .out_sop        (lane_sop[1]),
    .out_eop        (lane_eop[1]),
    .out_dwords     (),
    .out_abort      (lane_abort[1]),
    .out_marker     (lane_marker[1]),
    .stat_lock      (lane_lock[1]),
    .stat_hi_ber    (),
    .stat_idle      (lane_idle[1]),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .lane_id        (3'd1),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2]),
    .scan_in        (scan_in),
    .scan_out       ());

  pcs_lane u_lane2 (
    .phy_data       (phy2_data),
    .phy_los        (phy2_los),
    .rx_clk         (rx_clk2),
    .rx_rst_n       (rx_rst2_n),
    .out_valid      (lane_valid[2]),
    .out_data       (lane_data[2]),
    .out_sop        (lane_sop[2]),
    .out_eop        (lane_eop[2]),
    .out_dwords     (),
    .out_abort      (lane_abort[2]),
    .out_marker     (lane_marker[2]),
    .stat_lock      (lane_lock[2]),
    .stat_hi_ber    (),
    .stat_idle      (lane_idle[2]),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .lane_id        (3'd2),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3]),
    .scan_in        (scan_in),
    .scan_out       ());

  pcs_lane u_lane3 (
    .phy_data       (phy3_data),
    .phy_los        (phy3_los),
    .rx_clk         (rx_clk3),
    .rx_rst_n       (rx_rst3_n),
    .out_valid      (lane_valid[3]),
    .out_data       (lane_data[3]),
    .out_sop        (lane_sop[3]),
    .out_eop        (lane_eop[3]),
    .out_dwords     (),
    .out_abort      (lane_abort[3]),
    .out_marker     (lane_marker[3]),
    .stat_lock      (lane_lock[3]),
    .stat_hi_ber    (),
    .stat_idle      (lane_idle[3]),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .lane_id        (3'd3),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4]),
    .scan_in        (scan_in),
    .scan_out       ());

  pcs_lane u_lane4 (
    .phy_data       (phy4_data),
    .phy_los        (phy4_los),
    .rx_clk         (rx_clk4),
    .rx_rst_n       (rx_rst4_n),
    .out_valid      (lane_valid[4]),
    .out_data       (lane_data[4]),
    .out_sop        (lane_sop[4]),
    .out_eop        (lane_eop[4]),
    .out_dwords     (),
    .out_abort      (lane_abort[4]),
    .out_marker     (lane_marker[4]),
    .stat_lock      (lane_lock[4]),
    .stat_hi_ber    (),
    .stat_idle      (lane_idle[4]),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .lane_id        (3'd4),
    .ring_in_valid  (ring_valid[4]),
    .ring_in_data   (ring_data[4]),
    .ring_out_valid (ring_valid[5]),
    .ring_out_data  (ring_data[5]),
    .scan_in        (scan_in),
    .scan_out       ());

  pcs_lane u_lane5 (
    .phy_data       (phy5_data),
    .phy_los        (phy5_los),
    .rx_clk         (rx_clk5),
    .rx_rst_n       (rx_rst5_n),
    .out_valid      (lane_valid[5]),
    .out_data       (lane_data[5]),
    .out_sop        (lane_sop[5]),
    .out_eop        (lane_eop[5]),
    .out_dwords     (),
    .out_abort      (lane_abort[5]),
    .out_marker     (lane_marker[5]),
    .stat_lock      (lane_lock[5]),
    .stat_hi_ber    (),
    .stat_idle      (lane_idle[5]),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .lane_id        (3'd5),
    .ring_in_valid  (ring_valid[5]),
    .ring_in_data   (ring_data[5]),
    .ring_out_valid (ring_valid[6]),
    .ring_out_data  (ring_data[6]),
    .scan_in        (scan_in),
    .scan_out       ());

  pcs_lane u_lane6 (
    .phy_data       (phy6_data),
    .phy_los        (phy6_los),
    .rx_clk         (rx_clk6),
    .rx_rst_n       (rx_rst6_n),
    .out_valid      (lane_valid[6]),
    .out_data       (lane_data[6]),
    .out_sop        (lane_sop[6]),
    .out_eop        (lane_eop[6]),
    .out_dwords     (),
    .out_abort      (lane_abort[6]),
    .out_marker     (lane_marker[6]),
    .stat_lock      (lane_lock[6]),
    .stat_hi_ber    (),
    .stat_idle      (lane_idle[6]),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .lane_id        (3'd6),
    .ring_in_valid  (ring_valid[6]),
    .ring_in_data   (ring_data[6]),
    .ring_out_valid (ring_valid[7]),
    .ring_out_data  (ring_data[7]),
    .scan_in        (scan_in),
    .scan_out       ());

  pcs_lane u_lane7 (
    .phy_data       (phy7_data),
    .phy_los        (phy7_los),
    .rx_clk         (rx_clk7),
    .rx_rst_n       (rx_rst7_n),
    .out_valid      (lane_valid[7]),
    .out_data       (lane_data[7]),
    .out_sop        (lane_sop[7]),
    .out_eop        (lane_eop[7]),
    .out_dwords     (),
    .out_abort      (lane_abort[7]),
    .out_marker     (lane_marker[7]),
    .stat_lock      (lane_lock[7]),
    .stat_hi_ber    (),
    .stat_idle      (lane_idle[7]),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .lane_id        (3'd7),
    .ring_in_valid  (ring_valid[7]),
    .ring_in_data   (ring_data[7]),
    .ring_out_valid (ring_valid[8]),
    .ring_out_data  (ring_data[8]),
    .scan_in        (scan_in),
    .scan_out       ());

  // REGISTER RING
  logic        top_req;
  logic        top_write;
  logic [11:0] top_addr;
  logic [31:0] top_wdata;
  logic        top_ack;
  logic [31:0] top_rdata;
  logic        top_error;
  logic        access;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic        access_error;

  pcs_ring_master u_ring_master (
    .clk            (ring_root_clk),
    .rst_n          (ring_rst_n_sync),
    .reg_req_valid  (reg_req_valid),
    .reg_req_ready  (reg_req_ready),
    .reg_req_write  (reg_req_write),
    .reg_req_addr   (reg_req_addr),
    .reg_req_wdata  (reg_req_wdata),
    .reg_rsp_valid  (reg_rsp_valid),
    .reg_rsp_rdata  (reg_rsp_rdata),
    .reg_rsp_error  (reg_rsp_error),
    .ring_out_valid (ring_valid[0]),
    .ring_out_data  (ring_data[0]),
    .ring_in_valid  (ring_return_valid),
    .ring_in_data   (ring_return_data));

  pcs_ring_node #(.DOMAINS(1)) u_ring_node (
    .clk            (ring_root_clk),
    .rst_n          (ring_rst_n_sync),
    .node_id        (4'd8),
    .ring_in_valid  (ring_valid[8]),
    .ring_in_data   (ring_data[8]),
    .ring_out_valid (ring_return_valid),
    .ring_out_data  (ring_return_data),
    .reg_req        (top_req),
    .reg_write      (top_write),
    .reg_addr       (top_addr),
    .reg_wdata      (top_wdata),
    .reg_ack        (top_ack),
    .reg_rdata      (top_rdata),
    .reg_error      (top_error),
    .domain_reset_n (core_rst_n_sync));

  pcs_reg_endpoint u_reg_endpoint (
    .clk          (core_root_clk),
    .rst_n        (core_rst_n_sync),
    .req          (top_req),
    .node_write   (top_write),
    .node_addr    (top_addr),
    .node_wdata   (top_wdata),
    .ack          (top_ack),
    .access       (access),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata),
    .access_error (access_error),
    .rdata        (top_rdata),
    .error        (top_error));

  // TOP REGISTERS
  logic [3:0]  bond;
  logic [15:0] marker_timeout;
  logic [3:0]  bonded;
  logic [3:0]  discarding;
  logic [3:0]  gated;
  logic [3:0]  drop_event;
  logic [3:0]  resync_event;
  logic [3:0]  packet_event;

  pcs_top_registers u_registers (
    .clk            (core_root_clk),
    .rst_n          (core_rst_n_sync),
    .access         (access),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata),
    .access_error   (access_error),
    .bonded         (bonded),
    .discarding     (discarding),
    .gated          (gated),
    .drop_event     (drop_event),
    .resync_event   (resync_event),
    .packet_event   (packet_event),
    .bond           (bond),
    .marker_timeout (marker_timeout));

  // PORTS
  pcs_port u_port0 (
    .clk            (core_root_clk),
    .rst_n          (core_rst_n_sync),
    .scan_en        (scan_en),
    .lane_valid     (lane_valid[1:0]),
    .lane_data      (lane_data[1:0]),
    .lane_sop       (lane_sop[1:0]),
    .lane_eop       (lane_eop[1:0]),
    .lane_abort     (lane_abort[1:0]),
    .lane_marker    (lane_marker[1:0]),
    .lane_lock      (lane_lock[1:0]),
    .lane_idle      (lane_idle[1:0]),
    .bond           (bond[0]),
    .marker_timeout (marker_timeout),
    .sw_valid       (sw0_valid),
    .sw_data        (sw0_data),
    .sw_sop         (sw0_sop),
    .sw_eop         (sw0_eop),
    .sw_dwords      (sw0_dwords),
    .sw_ready       (sw0_ready),
    .bonded         (bonded[0]),
    .discarding     (discarding[0]),
    .gated          (gated[0]),
    .drop_event     (drop_event[0]),
    .resync_event   (resync_event[0]),
    .packet_event   (packet_event[0]));

  pcs_port u_port1 (
    .clk            (core_root_clk),
    .rst_n          (core_rst_n_sync),
    .scan_en        (scan_en),
    .lane_valid     (lane_valid[3:2]),
    .lane_data      (lane_data[3:2]),
    .lane_sop       (lane_sop[3:2]),
    .lane_eop       (lane_eop[3:2]),
    .lane_abort     (lane_abort[3:2]),
    .lane_marker    (lane_marker[3:2]),
    .lane_lock      (lane_lock[3:2]),
    .lane_idle      (lane_idle[3:2]),
    .bond           (bond[1]),
    .marker_timeout (marker_timeout),
    .sw_valid       (sw1_valid),
    .sw_data        (sw1_data),
    .sw_sop         (sw1_sop),
    .sw_eop         (sw1_eop),
    .sw_dwords      (sw1_dwords),
    .sw_ready       (sw1_ready),
    .bonded         (bonded[1]),
    .discarding     (discarding[1]),
    .gated          (gated[1]),
    .drop_event     (drop_event[1]),
    .resync_event   (resync_event[1]),
    .packet_event   (packet_event[1]));

  pcs_port u_port2 (
    .clk            (core_root_clk),
    .rst_n          (core_rst_n_sync),
    .scan_en        (scan_en),
    .lane_valid     (lane_valid[5:4]),
    .lane_data      (lane_data[5:4]),
    .lane_sop       (lane_sop[5:4]),
    .lane_eop       (lane_eop[5:4]),
    .lane_abort     (lane_abort[5:4]),
    .lane_marker    (lane_marker[5:4]),
    .lane_lock      (lane_lock[5:4]),
    .lane_idle      (lane_idle[5:4]),
    .bond           (bond[2]),
    .marker_timeout (marker_timeout),
    .sw_valid       (sw2_valid),
    .sw_data        (sw2_data),
    .sw_sop         (sw2_sop),
    .sw_eop         (sw2_eop),
    .sw_dwords      (sw2_dwords),
    .sw_ready       (sw2_ready),
    .bonded         (bonded[2]),
    .discarding     (discarding[2]),
    .gated          (gated[2]),
    .drop_event     (drop_event[2]),
    .resync_event   (resync_event[2]),
    .packet_event   (packet_event[2]));

  pcs_port u_port3 (
    .clk            (core_root_clk),
    .rst_n          (core_rst_n_sync),
    .scan_en        (scan_en),
    .lane_valid     (lane_valid[7:6]),
    .lane_data      (lane_data[7:6]),
    .lane_sop       (lane_sop[7:6]),
    .lane_eop       (lane_eop[7:6]),
    .lane_abort     (lane_abort[7:6]),
    .lane_marker    (lane_marker[7:6]),
    .lane_lock      (lane_lock[7:6]),
    .lane_idle      (lane_idle[7:6]),
    .bond           (bond[3]),
    .marker_timeout (marker_timeout),
    .sw_valid       (sw3_valid),
    .sw_data        (sw3_data),
    .sw_sop         (sw3_sop),
    .sw_eop         (sw3_eop),
    .sw_dwords      (sw3_dwords),
    .sw_ready       (sw3_ready),
    .bonded         (bonded[3]),
    .discarding     (discarding[3]),
    .gated          (gated[3]),
    .drop_event     (drop_event[3]),
    .resync_event   (resync_event[3]),
    .packet_event   (packet_event[3]));

  // SCAN
  // Chains are stitched by the flow after synthesis.
  assign scan_out = 8'd0;

endmodule
