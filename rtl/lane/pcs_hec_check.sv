// Header check of one packet-stream word: HEC and length.
module pcs_hec_check (
  input  logic [31:0] word,
  output logic        good,
  output logic        fill);             // PDF 0

  logic [23:0] covered;
  logic [7:0]  remainder;
  logic        length_ok;

  // PDF, HopID, LEN in order, each byte most significant bit first
  assign covered = {word[7:0], word[15:8], word[23:16]};

  // CRC-8, x^8 + x^2 + x + 1, initial value zero
  always_comb begin
    remainder = 8'h00;
    for (int i = 23; i >= 0; i--) begin
      if (remainder[7] ^ covered[i])
        remainder = {remainder[6:0], 1'b0} ^ 8'h07;
      else
        remainder = {remainder[6:0], 1'b0};
    end
  end

  assign length_ok = word[23:16] <= 8'd64;
  assign good = ((remainder ^ 8'h55) == word[31:24]) && length_ok;
  assign fill = word[7:0] == 8'h00;

endmodule
