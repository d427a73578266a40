// Write side of the elastic buffer: entries, idle drop and the Gray pointers.
module pcs_buffer_write (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,               // core reset as seen in rx
  input  logic        block_write,         // locked block, not the cycle of lock loss
  input  logic        link_down,           // cycle of lock loss
  input  logic [1:0]  header,
  input  logic [63:0] payload,
  input  logic        idle,
  input  logic        marker,
  input  logic        header_error,
  output logic        buffer_write,
  output logic [4:0]  buffer_write_address,
  output logic [91:0] buffer_write_data,
  output logic [5:0]  write_pointer_gray,
  input  logic [5:0]  read_pointer_gray,
  output logic        read_pointer_zero,
  output logic        idle_drop
);

  logic [5:0] write_pointer_q;
  logic [5:0] write_pointer_gray_q;
  logic [5:0] read_pointer_sync;
  logic [5:0] read_pointer;
  logic [5:0] fill;
  logic       high;
  logic       block_flags;

  // READ POINTER
  pcs_sync2 #(
    .WIDTH (6)
  ) u_read_pointer_sync (
    .clk (clk),
    .d   (read_pointer_gray),
    .q   (read_pointer_sync)
  );

  // The core side clears its read pointer during the flush, so it is taken as
  // 0 until the flush ends, which waits for the cleared pointer to arrive.
  for (genvar b = 0; b < 6; b++) begin : g_gray
    assign read_pointer[b] = !flush & ^read_pointer_sync[5:b];
  end

  assign read_pointer_zero = read_pointer_sync == 6'd0;

  // WATERMARK
  assign fill = write_pointer_q - read_pointer;
  assign high = fill >= 6'd24;
  assign idle_drop = !flush & block_write & idle & high;

  // ENTRY
  assign block_flags = !link_down;
  assign buffer_write = !flush & (link_down | block_write & !(idle & high));
  assign buffer_write_address = write_pointer_q[4:0];
  assign buffer_write_data = {22'd0, link_down, header_error & block_flags, idle & block_flags, marker & block_flags, header, payload};

  // WRITE POINTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      write_pointer_q <= '0;
    else if (flush)
      write_pointer_q <= '0;
    else if (buffer_write)
      write_pointer_q <= write_pointer_q + 6'd1;
  end

  // The Gray copy follows a cycle after the write, so that an entry is in
  // the macro before the core side can see it.
  always_ff @(posedge clk) begin
    if (!rst_n)
      write_pointer_gray_q <= '0;
    else
      write_pointer_gray_q <= write_pointer_q ^ (write_pointer_q >> 1);
  end

  assign write_pointer_gray = write_pointer_gray_q;

endmodule
