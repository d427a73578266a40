// Block type from the sync header and the descrambled payload.
module pcs_block_classifier (
  input  logic [1:0]  header,        // {h1, h0}
  input  logic [63:0] payload,
  output logic        idle,
  output logic        marker,
  output logic        header_error
);

  logic control;

  assign control = header == 2'b01;
  assign header_error = header[0] == header[1];
  assign idle = control && payload == 64'h1E;
  assign marker = control && payload[7:0] == 8'h4B && payload[63:16] == '0;

endmodule
