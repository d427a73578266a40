// Elastic buffer read side, paced at the local block rate.
module pcs_buffer_read (
  input  logic        root_clk,
  input  logic        gated_clk,
  input  logic        rst_n,
  input  logic        rx_reset,           // rx reset as seen in core
  input  logic        los,                // synchronized
  input  logic        lock,               // synchronized
  output logic        buffer_read,
  output logic [4:0]  buffer_read_address,
  input  logic [91:0] buffer_read_data,
  output logic [5:0]  read_pointer_gray,
  input  logic [5:0]  write_pointer_gray,
  output logic        flush_request,      // toggled once a core reset
  input  logic        flush_seen,         // asynchronous here
  input  logic        flush_done,         // asynchronous here
  output logic        aligning,
  output logic        entry_valid,
  output logic [69:0] entry,
  output logic [1:0]  read_state,
  output logic        buffer_empty,       // on root_clk
  output logic        busy,
  output logic        insert_event);

  localparam logic [1:0] WAIT = 2'd0;
  localparam logic [1:0] RUN = 2'd1;
  localparam logic [1:0] DRAIN = 2'd2;

  localparam logic [5:0] LOW_WATERMARK = 6'd8;
  localparam logic [5:0] START_LEVEL = 6'd16;

  // FLUSH HANDSHAKE
  // Through the reset the request is kept unequal to the rx side's done, so
  // the rx side flushes. The read pointer is cleared only once the rx side
  // has seen the request, and the write pointer is taken only once the rx
  // side is done.
  logic flush_seen_sync;
  logic flush_done_sync;
  logic flush_started;

  pcs_sync2 #(.WIDTH(2)) u_flush_sync (
    .clk (root_clk),
    .d   ({flush_seen, flush_done}),
    .q   ({flush_seen_sync, flush_done_sync}));

  always_ff @(posedge root_clk) begin
    if (!rst_n) begin
      flush_request <= !flush_done_sync;
      flush_started <= 1'b0;
      aligning <= 1'b1;
    end else if (aligning) begin
      if (flush_seen_sync == flush_request)
        flush_started <= 1'b1;
      if (flush_started && flush_done_sync == flush_request)
        aligning <= 1'b0;
    end
  end

  // WRITE POINTER CROSSING
  logic [5:0] write_gray_sync;
  logic [5:0] write_binary;
  logic [5:0] write_pointer;

  pcs_sync2 #(.WIDTH(6)) u_write_pointer_sync (
    .clk (root_clk),
    .d   (write_pointer_gray),
    .q   (write_gray_sync));

  always_comb begin
    for (int i = 0; i < 6; i++)
      write_binary[i] = ^(write_gray_sync >> i);
  end

  always_ff @(posedge root_clk) begin
    if (!rst_n || rx_reset || aligning)
      write_pointer <= '0;
    else
      write_pointer <= write_binary;
  end

  // FILL LEVEL
  // The read pointer comes from the gated branch. It only moves while that
  // branch is clocked, so sampling it on the root branch is an ordinary path.
  logic [5:0] read_pointer;
  logic [5:0] fill;
  logic       fill_low;
  logic       fill_start;

  assign fill = write_pointer - read_pointer;

  always_ff @(posedge root_clk) begin
    if (!rst_n || rx_reset || aligning) begin
      buffer_empty <= 1'b1;
      fill_low <= 1'b1;
      fill_start <= 1'b0;
    end else begin
      buffer_empty <= fill == 6'd0;
      fill_low <= fill <= LOW_WATERMARK;
      fill_start <= fill >= START_LEVEL;
    end
  end

  // READ SLOTS AT CYCLES 0, 7, 13, 20, 26 OF 33
  logic [5:0] cycle_count;
  logic       slot;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      cycle_count <= '0;
      slot <= 1'b0;
    end else begin
      if (cycle_count == 6'd32)
        cycle_count <= '0;
      else
        cycle_count <= cycle_count + 6'd1;
      slot <= (cycle_count == 6'd32) || (cycle_count == 6'd6) || (cycle_count == 6'd12)
           || (cycle_count == 6'd19) || (cycle_count == 6'd25);
    end
  end

  // READ STATE
  logic       read_done;
  logic       link_down_read;
  logic       do_read;
  logic       do_insert;
  logic [1:0] state_next;
  logic [5:0] read_pointer_next;

  assign link_down_read = entry_valid && entry[69];
  assign do_read = slot && (((read_state == RUN) && !fill_low) || ((read_state == DRAIN) && !buffer_empty));
  assign do_insert = slot && (read_state == RUN) && fill_low;
  assign read_pointer_next = read_pointer + 6'd1;

  // Loss of signal and lock loss also start a drain. Without it, a buffer below
  // the start level or at the low watermark would never reach its link-down
  // entry, and the open packet would wait for the next lock to be aborted.
  always_comb begin
    state_next = read_state;
    case (read_state)
      WAIT: begin
        if (los && !buffer_empty)
          state_next = DRAIN;
        else if (fill_start)
          state_next = RUN;
      end
      RUN: begin
        if (los || !lock || link_down_read)
          state_next = DRAIN;
      end
      DRAIN: begin
        if (buffer_empty)
          state_next = WAIT;
      end
      default: state_next = WAIT;
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n || rx_reset) begin
      read_state <= WAIT;
      read_pointer <= '0;
      buffer_read <= 1'b0;
      buffer_read_address <= '0;
      insert_event <= 1'b0;
    end else begin
      read_state <= state_next;
      buffer_read <= do_read;
      insert_event <= do_insert;
      if (do_read) begin
        read_pointer <= read_pointer_next;
        buffer_read_address <= read_pointer[4:0];
      end
    end
  end

  // The rx side reads this pointer until it sees the flush request, so a core
  // reset leaves it as it was, and it is cleared once the flush has started.
  always_ff @(posedge gated_clk) begin
    if (rx_reset || aligning && flush_started)
      read_pointer_gray <= '0;
    else if (rst_n && do_read)
      read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
  end

  // READ DATA
  // The macro output changes at the read clock edge, so it is registered once
  // more here before any logic uses it.
  always_ff @(posedge gated_clk) begin
    if (!rst_n || rx_reset) begin
      read_done <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      read_done <= buffer_read;
      entry_valid <= read_done;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_done)
      entry <= buffer_read_data[69:0];
  end

  assign busy = buffer_read || read_done || entry_valid;

endmodule
