// Lane core path: buffer read, delineation, packing and core registers.
module pcs_core_path (
  input  logic         root_clk,
  input  logic         gated_clk,
  input  logic         rst_n,
  input  logic         rx_rst_n,          // asynchronous here
  output logic         gate_enable,
  output logic         buffer_read,
  output logic [4:0]   buffer_read_address,
  input  logic [91:0]  buffer_read_data,
  output logic [5:0]   read_pointer_gray,
  input  logic [5:0]   write_pointer_gray,
  output logic         flush_request,
  input  logic         flush_seen,        // asynchronous here
  input  logic         flush_done,        // asynchronous here
  input  logic         rx_lock,           // asynchronous here
  input  logic         rx_hi_ber,         // asynchronous here
  input  logic         rx_los,            // asynchronous here
  input  logic [2:0]   lane_id,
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
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_error);

  // RX STATUS AND RESET CROSSING
  logic rx_rst_n_sync;
  logic los;
  logic rx_reset;

  pcs_sync2 #(.WIDTH(1)) u_rx_reset_sync (
    .clk (root_clk),
    .d   (rx_rst_n),
    .q   (rx_rst_n_sync));

  pcs_sync2 #(.WIDTH(3)) u_status_sync (
    .clk (root_clk),
    .d   ({rx_los, rx_hi_ber, rx_lock}),
    .q   ({los, stat_hi_ber, stat_lock}));

  assign rx_reset = !rx_rst_n_sync;

  // BUFFER READ
  logic        entry_valid;
  logic [69:0] entry;
  logic [1:0]  read_state;
  logic        buffer_empty;
  logic        read_busy;
  logic        insert_event;
  logic        aligning;

  pcs_buffer_read u_buffer_read (
    .root_clk            (root_clk),
    .gated_clk           (gated_clk),
    .rst_n               (rst_n),
    .rx_reset            (rx_reset),
    .los                 (los),
    .lock                (stat_lock),
    .buffer_read         (buffer_read),
    .buffer_read_address (buffer_read_address),
    .buffer_read_data    (buffer_read_data),
    .read_pointer_gray   (read_pointer_gray),
    .write_pointer_gray  (write_pointer_gray),
    .flush_request       (flush_request),
    .flush_seen          (flush_seen),
    .flush_done          (flush_done),
    .aligning            (aligning),
    .entry_valid         (entry_valid),
    .entry               (entry),
    .read_state          (read_state),
    .buffer_empty        (buffer_empty),
    .busy                (read_busy),
    .insert_event        (insert_event));

  // BLOCK DECODE
  logic        block_valid;
  logic        marker_valid;
  logic [7:0]  marker_sequence;
  logic        break_valid;
  logic        reset_break;
  logic [31:0] word0;
  logic [31:0] word1;
  logic        good0;
  logic        good1;
  logic        fill0;
  logic        fill1;
  logic [6:0]  length0_less1;
  logic [6:0]  length1;
  logic [3:0]  length0_is;
  logic [2:0]  length1_is;
  logic        decode_busy;

  pcs_block_decode u_block_decode (
    .clk             (gated_clk),
    .rst_n           (rst_n),
    .rx_reset        (rx_reset),
    .entry_valid     (entry_valid),
    .entry           (entry),
    .block_valid     (block_valid),
    .marker_valid    (marker_valid),
    .marker_sequence (marker_sequence),
    .break_valid     (break_valid),
    .reset_break     (reset_break),
    .word0           (word0),
    .word1           (word1),
    .good0           (good0),
    .good1           (good1),
    .fill0           (fill0),
    .fill1           (fill1),
    .length0_less1   (length0_less1),
    .length1         (length1),
    .length0_is      (length0_is),
    .length1_is      (length1_is),
    .busy            (decode_busy));

  // DELINEATION
  logic        slot0_valid;
  logic        slot0_sop;
  logic        slot0_eop;
  logic        slot1_valid;
  logic        slot1_sop;
  logic        slot1_eop;
  logic [31:0] slot0_word;
  logic [31:0] slot1_word;
  logic        marker;
  logic [7:0]  marker_out_sequence;
  logic        stream_break;
  logic        hec_error;
  logic [1:0]  delineation_state;
  logic        delineation_busy;

  pcs_delineation u_delineation (
    .clk                 (gated_clk),
    .rst_n               (rst_n),
    .block_valid         (block_valid),
    .marker_valid        (marker_valid),
    .marker_sequence     (marker_sequence),
    .break_valid         (break_valid),
    .reset_break         (reset_break),
    .word0               (word0),
    .word1               (word1),
    .good0               (good0),
    .good1               (good1),
    .fill0               (fill0),
    .fill1               (fill1),
    .length0_less1       (length0_less1),
    .length1             (length1),
    .length0_is          (length0_is),
    .length1_is          (length1_is),
    .slot0_valid         (slot0_valid),
    .slot0_sop           (slot0_sop),
    .slot0_eop           (slot0_eop),
    .slot1_valid         (slot1_valid),
    .slot1_sop           (slot1_sop),
    .slot1_eop           (slot1_eop),
    .slot0_word          (slot0_word),
    .slot1_word          (slot1_word),
    .marker_out          (marker),
    .marker_out_sequence (marker_out_sequence),
    .stream_break        (stream_break),
    .hec_error           (hec_error),
    .state               (delineation_state),
    .busy                (delineation_busy));

  // PACKING AND OUTPUT
  logic         head_valid;
  logic [133:0] head;
  logic         packer_busy;

  pcs_packer u_packer (
    .clk             (gated_clk),
    .rst_n           (rst_n),
    .slot0_valid     (slot0_valid),
    .slot0_sop       (slot0_sop),
    .slot0_eop       (slot0_eop),
    .slot1_valid     (slot1_valid),
    .slot1_sop       (slot1_sop),
    .slot1_eop       (slot1_eop),
    .slot0_word      (slot0_word),
    .slot1_word      (slot1_word),
    .marker          (marker),
    .marker_sequence (marker_out_sequence),
    .stream_break    (stream_break),
    .head_valid      (head_valid),
    .head            (head),
    .busy            (packer_busy));

  pcs_lane_output u_lane_output (
    .clk        (gated_clk),
    .rst_n      (rst_n),
    .head_valid (head_valid),
    .head       (head),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_sop    (out_sop),
    .out_eop    (out_eop),
    .out_dwords (out_dwords),
    .out_abort  (out_abort),
    .out_marker (out_marker));

  // IDLE AND CLOCK GATE
  // Delineation back in Hunt means that any open packet has been aborted.
  logic quiet;
  logic wake;

  assign quiet = (read_state == 2'd0) && !read_busy && !decode_busy && !delineation_busy
              && (delineation_state == 2'd0) && !packer_busy && !out_valid;

  pcs_core_idle u_idle (
    .clk          (root_clk),
    .rst_n        (rst_n),
    .rx_reset     (rx_reset),
    .aligning     (aligning),
    .los          (los),
    .buffer_empty (buffer_empty),
    .quiet        (quiet),
    .wake         (wake),
    .gate_enable  (gate_enable),
    .idle         (stat_idle));

  // REGISTERS
  pcs_core_registers u_registers (
    .clk               (root_clk),
    .gated_clk         (gated_clk),
    .rst_n             (rst_n),
    .wake              (wake),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .reg_error         (reg_error),
    .delineation_state (delineation_state),
    .idle              (stat_idle),
    .lock              (stat_lock),
    .hi_ber            (stat_hi_ber),
    .read_state        (read_state),
    .lane_id           (lane_id),
    .packet_event      (out_valid && out_eop),
    .hec_error_event   (hec_error),
    .abort_event       (out_valid && out_abort),
    .insert_event      (insert_event),
    .marker_event      (out_valid && out_marker));

endmodule
