// Lane partition: block lock and buffer write on rx_clk, delineation on core_clk.
module pcs_lane #(
  parameter int LOCK_OFFSETS = 66
) (
  input  logic [31:0]  phy_data,
  input  logic         rx_clk,
  input  logic         phy_los,
  input  logic         rx_rst_n,
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic         out_sop,
  output logic         out_eop,
  output logic [1:0]   out_dwords,
  output logic         out_abort,
  output logic         out_marker,
  output logic         stat_lock,
  output logic         stat_hi_ber,
  output logic         stat_idle,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [2:0]   lane_id,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out);

  // CLOCK ROOTS
  logic rx_root_clk;
  logic core_root_clk;
  logic ring_root_clk;

  pcs_clock_ctrl u_rx_clock_ctrl (
    .func_clk  (rx_clk),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .clk_out   (rx_root_clk));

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

  // RESETS
  logic rx_rst_n_sync;
  logic core_rst_n_sync;
  logic ring_rst_n_sync;

  pcs_reset_sync u_rx_reset_sync (
    .clk       (rx_root_clk),
    .rst_in_n  (rx_rst_n),
    .rst_out_n (rx_rst_n_sync));

  pcs_reset_sync u_core_reset_sync (
    .clk       (core_root_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_rst_n_sync));

  pcs_reset_sync u_ring_reset_sync (
    .clk       (ring_root_clk),
    .rst_in_n  (ring_rst_n),
    .rst_out_n (ring_rst_n_sync));

  // IDLE CLOCK GATES
  logic rx_gate_enable;
  logic core_gate_enable;
  logic rx_gated_clk;
  logic core_gated_clk;

  pcs_clock_gate u_rx_clock_gate (
    .clk_in      (rx_root_clk),
    .enable      (rx_gate_enable),
    .test_enable (scan_en),
    .clk_out     (rx_gated_clk));

  pcs_clock_gate u_core_clock_gate (
    .clk_in      (core_root_clk),
    .enable      (core_gate_enable),
    .test_enable (scan_en),
    .clk_out     (core_gated_clk));

  // ELASTIC BUFFER
  logic        buffer_write;
  logic [4:0]  buffer_write_address;
  logic [91:0] buffer_write_data;
  logic        buffer_read;
  logic [4:0]  buffer_read_address;
  logic [91:0] buffer_read_data;

  pcs_rf32x46 u_buffer_low (
    .wclk  (rx_gated_clk),
    .wen   (buffer_write),
    .waddr (buffer_write_address),
    .wdata (buffer_write_data[45:0]),
    .rclk  (core_gated_clk),
    .ren   (buffer_read),
    .raddr (buffer_read_address),
    .rdata (buffer_read_data[45:0]));

  pcs_rf32x46 u_buffer_high (
    .wclk  (rx_gated_clk),
    .wen   (buffer_write),
    .waddr (buffer_write_address),
    .wdata (buffer_write_data[91:46]),
    .rclk  (core_gated_clk),
    .ren   (buffer_read),
    .raddr (buffer_read_address),
    .rdata (buffer_read_data[91:46]));

  // REGISTER RING
  // Domain 0 holds the rx registers, domain 1 the core registers.
  logic [1:0]  reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [1:0]  reg_ack;
  logic [63:0] reg_rdata;
  logic [1:0]  reg_error;

  pcs_ring_node #(.DOMAINS(2)) u_ring_node (
    .clk            (ring_root_clk),
    .rst_n          (ring_rst_n_sync),
    .node_id        ({1'b0, lane_id}),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error),
    .domain_reset_n ({core_rst_n_sync, rx_rst_n_sync}));

  // RECEIVE PATH
  logic [5:0] write_pointer_gray;
  logic [5:0] read_pointer_gray;
  logic       flush_request;
  logic       flush_seen;
  logic       flush_done;
  logic       rx_lock;
  logic       rx_hi_ber;
  logic       rx_los;

  pcs_rx_path #(.LOCK_OFFSETS(LOCK_OFFSETS)) u_rx (
    .root_clk             (rx_root_clk),
    .gated_clk            (rx_gated_clk),
    .rst_n                (rx_rst_n_sync),
    .phy_data             (phy_data),
    .phy_los              (phy_los),
    .flush_request        (flush_request),
    .flush_seen           (flush_seen),
    .flush_done           (flush_done),
    .gate_enable          (rx_gate_enable),
    .buffer_write         (buffer_write),
    .buffer_write_address (buffer_write_address),
    .buffer_write_data    (buffer_write_data),
    .write_pointer_gray   (write_pointer_gray),
    .read_pointer_gray    (read_pointer_gray),
    .lock                 (rx_lock),
    .hi_ber               (rx_hi_ber),
    .los                  (rx_los),
    .reg_req              (reg_req[0]),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_ack              (reg_ack[0]),
    .reg_rdata            (reg_rdata[31:0]),
    .reg_error            (reg_error[0]));

  // CORE PATH
  pcs_core_path u_core (
    .root_clk            (core_root_clk),
    .gated_clk           (core_gated_clk),
    .rst_n               (core_rst_n_sync),
    .rx_rst_n            (rx_rst_n_sync),
    .gate_enable         (core_gate_enable),
    .buffer_read         (buffer_read),
    .buffer_read_address (buffer_read_address),
    .buffer_read_data    (buffer_read_data),
    .read_pointer_gray   (read_pointer_gray),
    .write_pointer_gray  (write_pointer_gray),
    .flush_request       (flush_request),
    .flush_seen          (flush_seen),
    .flush_done          (flush_done),
    .rx_lock             (rx_lock),
    .rx_hi_ber           (rx_hi_ber),
    .rx_los              (rx_los),
    .lane_id             (lane_id),
    .out_valid           (out_valid),
    .out_data            (out_data),
    .out_sop             (out_sop),
    .out_eop             (out_eop),
    .out_dwords          (out_dwords),
    .out_abort           (out_abort),
    .out_marker          (out_marker),
    .stat_lock           (stat_lock),
    .stat_hi_ber         (stat_hi_ber),
    .stat_idle           (stat_idle),
    .reg_req             (reg_req[1]),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack[1]),
    .reg_rdata           (reg_rdata[63:32]),
    .reg_error           (reg_error[1]));

  // SCAN
  // Chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
