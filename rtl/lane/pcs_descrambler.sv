// Self-synchronizing descrambler 1 + x^39 + x^58 and the aligned block register.
module pcs_descrambler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         block_valid,
  input  logic [123:0] block_bits,
  output logic         block_valid_q,
  output logic [1:0]   header_q,      // {h1, h0}
  output logic [63:0]  payload_q
);

  logic [121:0] stream;              // scrambled payload bits, headers left out
  logic [63:0]  payload;

  // DESCRAMBLE
  assign stream = {block_bits[123:60], block_bits[57:0]};

  for (genvar i = 0; i < 64; i++) begin : g_bit
    assign payload[i] = stream[58+i] ^ stream[19+i] ^ stream[i];
  end

  // BLOCK REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      block_valid_q <= 1'b0;
    else
      block_valid_q <= block_valid;
  end

  always_ff @(posedge clk) begin
    header_q <= block_bits[59:58];
    payload_q <= payload;
  end

endmodule
