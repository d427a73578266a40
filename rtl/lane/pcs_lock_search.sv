// Sync header search over the block offsets, in a frame that moves with the newest word.
module pcs_lock_search #(
  parameter int LOCK_OFFSETS = 66
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,          // locked or loss of signal
  input  logic [32:0] header_bits,   // pairs starting at offsets 0 to 31 of the word frame
  output logic        win,
  output logic [4:0]  win_offset
);

  // Engine e sits at frame offset e and moves to offset e + 34 (mod 66) at
  // every word, which is a 32-bit step back. That rotation keeps even and odd
  // offsets apart, two sets of 33. A reduced search therefore keeps 33
  // engines on the even offsets and reads one bit later in the second pass,
  // which covers the odd offsets. Any LOCK_OFFSETS below 66 needs two passes.
  localparam bit HALF        = LOCK_OFFSETS < 66;
  localparam int ENGINES     = HALF ? 33 : 66;
  localparam int CHECKED     = HALF ? 16 : 32;   // engines with a header in the new word
  localparam int STEP        = HALF ? 17 : 34;
  localparam int INDEX_BITS  = HALF ? 4 : 5;
  localparam int PASS_CYCLES = 132;              // 64 headers at every offset
  localparam int FILL_CYCLES = 4;                // words until the window holds fresh bits

  logic [ENGINES-1:0][5:0] count_q;
  logic [ENGINES-1:0][5:0] count_next;
  logic [CHECKED-1:0]      header_valid;
  logic [CHECKED-1:0]      winner;
  logic                    restart;
  logic [INDEX_BITS-1:0]   win_index;

  // PASSES
  if (HALF) begin : g_passes
    logic [7:0] pass_timer_q;
    logic       pass_q;

    // The first pass after a hold runs FILL_CYCLES longer, because the window
    // still holds reset or stale bits for its first words, and these would
    // otherwise cost the right engine its 64 headers in that pass.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pass_timer_q <= 8'(-FILL_CYCLES);
        pass_q <= 1'b0;
      end else if (hold) begin
        pass_timer_q <= 8'(-FILL_CYCLES);
        pass_q <= 1'b0;
      end else if (restart) begin
        pass_timer_q <= '0;
        pass_q <= !pass_q;
      end else begin
        pass_timer_q <= pass_timer_q + 8'd1;
      end
    end

    assign restart = pass_timer_q == 8'(PASS_CYCLES - 1);

    for (genvar e = 0; e < CHECKED; e++) begin : g_header
      assign header_valid[e] = pass_q ? header_bits[2*e+1] ^ header_bits[2*e+2] : header_bits[2*e] ^ header_bits[2*e+1];
    end

    assign win_offset = {win_index, pass_q};
  end else begin : g_single
    assign restart = 1'b0;

    for (genvar e = 0; e < CHECKED; e++) begin : g_header
      assign header_valid[e] = header_bits[e] ^ header_bits[e+1];
    end

    assign win_offset = win_index;
  end

  // ENGINES
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    if (e < CHECKED) begin : g_counting
      assign count_next[(e + STEP) % ENGINES] = header_valid[e] ? count_q[e] + 6'd1 : 6'd0;
      assign winner[e] = header_valid[e] & (count_q[e] == 6'd63);
    end else begin : g_waiting
      assign count_next[(e + STEP) % ENGINES] = count_q[e];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      count_q <= '0;
    else if (hold || restart)
      count_q <= '0;
    else
      count_q <= count_next;
  end

  // LOWEST WINNER
  // Pairwise tree, so that the select is INDEX_BITS multiplexer levels deep.
  for (genvar l = 0; l <= INDEX_BITS; l++) begin : g_level
    localparam int NODES = CHECKED >> l;
    logic [NODES-1:0]                 found;
    logic [NODES-1:0][INDEX_BITS-1:0] index;

    if (l == 0) begin : g_leaf
      assign found = winner;
      assign index = '0;
    end else begin : g_node
      for (genvar n = 0; n < NODES; n++) begin : g_pair
        assign found[n] = g_level[l-1].found[2*n] | g_level[l-1].found[2*n+1];
        assign index[n] = g_level[l-1].found[2*n] ? g_level[l-1].index[2*n] : g_level[l-1].index[2*n+1] | INDEX_BITS'(1 << (l - 1));
      end
    end
  end

  assign win = g_level[INDEX_BITS].found[0];
  assign win_index = g_level[INDEX_BITS].index[0];

endmodule
