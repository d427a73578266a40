// Lane receive path on rx_clk: block lock, descrambling and the buffer write side.
module pcs_rx_path #(
  parameter int LOCK_OFFSETS = 66
) (
  input  logic        root_clk,
  input  logic        gated_clk,
  input  logic        rst_n,
  input  logic [31:0] phy_data,
  input  logic        phy_los,
  input  logic        flush_request,       // toggled by the core side
  output logic        flush_seen,
  output logic        flush_done,
  output logic        gate_enable,
  output logic        buffer_write,
  output logic [4:0]  buffer_write_address,
  output logic [91:0] buffer_write_data,
  output logic [5:0]  write_pointer_gray,
  input  logic [5:0]  read_pointer_gray,
  output logic        lock,
  output logic        hi_ber,
  output logic        los,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_error
);

  logic         los_q;
  logic         flush_request_sync;
  logic         flush_seen_q;
  logic         flush_done_q;
  logic [1:0]   flush_edges_q;
  logic         flush;
  logic         read_pointer_zero;
  logic [4:0]   release_count_q;
  logic         gate_enable_q;
  logic [154:0] window;
  logic         win;
  logic [4:0]   win_offset;
  logic         aligned_valid;
  logic [123:0] aligned_bits;
  logic         block_valid;
  logic [1:0]   header;
  logic [63:0]  payload;
  logic         idle;
  logic         marker;
  logic         header_error;
  logic         lock_loss;
  logic         locked_error;
  logic         hi_ber_rise;
  logic         idle_drop;
  logic [15:0]  ber_window;
  logic         access;
  logic         access_write;
  logic [11:0]  access_addr;
  logic [31:0]  access_wdata;
  logic [31:0]  access_rdata;
  logic         access_error;
  logic         wake;

  // LOSS OF SIGNAL
  always_ff @(posedge root_clk) begin
    if (!rst_n)
      los_q <= 1'b0;
    else
      los_q <= phy_los;
  end

  assign los = los_q;

  // BUFFER FLUSH
  // A core reset toggles the request. The write side holds its pointer at 0,
  // with the gate open, until it has taken the flush on three gated edges and
  // the core side's cleared read pointer has arrived; only then does the
  // request come back as done, so the core side never sees a pointer jump.
  pcs_sync2 u_flush_request_sync (
    .clk (root_clk),
    .d   (flush_request),
    .q   (flush_request_sync));

  assign flush = flush_request_sync != flush_done_q;

  // A gated edge follows every root edge at which gate_enable_q is high.
  always_ff @(posedge root_clk) begin
    if (!rst_n) begin
      flush_seen_q <= 1'b0;
      flush_done_q <= 1'b0;
      flush_edges_q <= '0;
    end else begin
      flush_seen_q <= flush_request_sync;
      if (!flush)
        flush_edges_q <= '0;
      else if (gate_enable_q && flush_edges_q != 2'd3)
        flush_edges_q <= flush_edges_q + 2'd1;
      if (flush && flush_edges_q == 2'd3 && read_pointer_zero)
        flush_done_q <= flush_request_sync;
    end
  end

  assign flush_seen = flush_seen_q;
  assign flush_done = flush_done_q;

  // CLOCK GATE ENABLE
  always_ff @(posedge root_clk) begin
    if (!rst_n)
      release_count_q <= '0;
    else if (flush)
      release_count_q <= '0;
    else if (!release_count_q[4])
      release_count_q <= release_count_q + 5'd1;
  end

  // The link-down entry is written in the cycle that lock falls, so not
  // locked also means that the entry is in the buffer.
  always_ff @(posedge root_clk) begin
    if (!rst_n)
      gate_enable_q <= 1'b1;
    else
      gate_enable_q <= !(los_q & !lock & release_count_q[4]) | wake;
  end

  assign gate_enable = gate_enable_q;

  // BIT WINDOW
  pcs_bit_window u_bit_window (
    .clk      (gated_clk),
    .rst_n    (rst_n),
    .phy_data (phy_data),
    .window   (window)
  );

  // LOCK SEARCH
  pcs_lock_search #(
    .LOCK_OFFSETS (LOCK_OFFSETS)
  ) u_lock_search (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .hold        (lock | los_q),
    .header_bits (window[90:58]),
    .win         (win),
    .win_offset  (win_offset)
  );

  // ALIGNER AND DESCRAMBLER
  pcs_aligner u_aligner (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .lock        (lock),
    .win         (win),
    .win_offset  (win_offset),
    .window      (window),
    .block_valid (aligned_valid),
    .block_bits  (aligned_bits)
  );

  pcs_descrambler u_descrambler (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .block_valid   (aligned_valid),
    .block_bits    (aligned_bits),
    .block_valid_q (block_valid),
    .header_q      (header),
    .payload_q     (payload)
  );

  // MONITORS
  pcs_block_classifier u_block_classifier (
    .header       (header),
    .payload      (payload),
    .idle         (idle),
    .marker       (marker),
    .header_error (header_error)
  );

  pcs_lock_monitor u_lock_monitor (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .los          (los_q),
    .win          (win),
    .block_valid  (block_valid),
    .header_error (header_error),
    .lock         (lock),
    .lock_loss    (lock_loss),
    .locked_error (locked_error)
  );

  pcs_ber_monitor u_ber_monitor (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .lock          (lock),
    .header_error  (locked_error),
    .window_length (ber_window),
    .hi_ber        (hi_ber),
    .hi_ber_rise   (hi_ber_rise)
  );

  // BUFFER WRITE
  pcs_buffer_write u_buffer_write (
    .clk                  (gated_clk),
    .rst_n                (rst_n),
    .flush                (flush),
    .block_write          (block_valid & lock & !lock_loss),
    .link_down            (lock_loss),
    .header               (header),
    .payload              (payload),
    .idle                 (idle),
    .marker               (marker),
    .header_error         (header_error),
    .buffer_write         (buffer_write),
    .buffer_write_address (buffer_write_address),
    .buffer_write_data    (buffer_write_data),
    .write_pointer_gray   (write_pointer_gray),
    .read_pointer_gray    (read_pointer_gray),
    .read_pointer_zero    (read_pointer_zero),
    .idle_drop            (idle_drop)
  );

  // REGISTERS
  pcs_reg_endpoint u_reg_endpoint (
    .clk          (root_clk),
    .rst_n        (rst_n),
    .req          (reg_req),
    .node_write   (reg_write),
    .node_addr    (reg_addr),
    .node_wdata   (reg_wdata),
    .ack          (reg_ack),
    .access       (access),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata),
    .access_error (access_error),
    .rdata        (reg_rdata),
    .error        (reg_error)
  );

  pcs_rx_registers u_rx_registers (
    .clk          (root_clk),
    .gated_clk    (gated_clk),
    .rst_n        (rst_n),
    .wake         (wake),
    .access       (access),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata),
    .access_error (access_error),
    .lock         (lock),
    .hi_ber       (hi_ber),
    .los          (los_q),
    .lock_loss    (lock_loss),
    .header_error (locked_error),
    .idle_drop    (idle_drop),
    .hi_ber_rise  (hi_ber_rise),
    .ber_window   (ber_window)
  );

endmodule
