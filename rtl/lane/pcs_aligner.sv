// Block aligner: a barrel shift of the window to the locked block offset.
module pcs_aligner (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lock,
  input  logic         win,
  input  logic [4:0]   win_offset,
  input  logic [154:0] window,
  output logic         block_valid,
  output logic [123:0] block_bits    // [57:0] descrambler history, [59:58] header, [123:60] payload
);

  logic [6:0] position_q;          // block start in the word frame, 0 to 65
  logic [6:0] position;

  // OFFSET
  // On a win the block is taken in the same cycle from the search's offset.
  assign position = lock ? position_q : {2'b00, win_offset};
  assign block_valid = lock ? position_q[6:5] == 2'b00 : win;

  always_ff @(posedge clk) begin
    if (!rst_n)
      position_q <= '0;
    else if (lock || win)
      position_q <= position[6:5] != 2'b00 ? position - 7'd32 : position + 7'd34;
  end

  // SHIFT
  assign block_bits = window[{3'b000, position[4:0]} +: 124];

endmodule
