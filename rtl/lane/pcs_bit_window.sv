// Newest 97 line bits, with the 58 bits before them for the descrambler.
module pcs_bit_window (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [31:0]  phy_data,
  output logic [154:0] window      // [0] oldest bit, [154:123] newest word
);

  logic [31:0]  data_q;
  logic [122:0] history_q;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      data_q <= '0;
    else
      data_q <= phy_data;
  end

  // HISTORY
  // The history has no reset: it fills with the zero words of data_q while
  // rst_n is low, which takes five clock edges.
  always_ff @(posedge clk) begin
    history_q <= window[154:32];
  end

  assign window = {data_q, history_q};

endmodule
