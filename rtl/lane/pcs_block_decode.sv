// Block decode into packet-stream words, with both header checks.
module pcs_block_decode (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rx_reset,           // rx reset as seen in core
  input  logic        entry_valid,
  input  logic [69:0] entry,
  output logic        block_valid,        // data block: two words
  output logic        marker_valid,
  output logic [7:0]  marker_sequence,
  output logic        break_valid,        // header error or link down
  output logic        reset_break,        // rx reset seen
  output logic [31:0] word0,
  output logic [31:0] word1,
  output logic        good0,
  output logic        good1,
  output logic        fill0,
  output logic        fill1,
  output logic [6:0]  length0_less1,      // LEN - 1 of slot 0
  output logic [6:0]  length1,
  output logic [3:0]  length0_is,         // slot 0 LEN equals 0, 1, 2, 3
  output logic [2:0]  length1_is,         // slot 1 LEN equals 0, 1, 2
  output logic        busy);

  // ENTRY FIELDS
  logic [63:0] payload;
  logic [1:0]  header;
  logic        is_marker;
  logic        is_idle;
  logic        is_header_error;
  logic        is_link_down;
  logic        is_data;
  logic        is_break;

  assign payload = entry[63:0];
  assign header = entry[65:64];
  assign is_marker = entry[66];
  assign is_idle = entry[67];
  assign is_header_error = entry[68];
  assign is_link_down = entry[69];
  assign is_break = is_header_error || is_link_down;
  assign is_data = (header == 2'b10) && !is_marker && !is_idle && !is_break;

  // HEADER CHECKS FOR BOTH SLOTS
  logic check_good0;
  logic check_good1;
  logic check_fill0;
  logic check_fill1;

  pcs_hec_check u_check0 (
    .word (payload[31:0]),
    .good (check_good0),
    .fill (check_fill0));

  pcs_hec_check u_check1 (
    .word (payload[63:32]),
    .good (check_good1),
    .fill (check_fill1));

  // RX RESET EDGE
  // The flag starts high so that a core reset alone sends no stream break.
  logic rx_reset_seen;
  logic rx_reset_start;

  always_ff @(posedge clk) begin
    if (!rst_n)
      rx_reset_seen <= 1'b1;
    else
      rx_reset_seen <= rx_reset;
  end

  assign rx_reset_start = rx_reset && !rx_reset_seen;

  // DECODE STAGE
  always_ff @(posedge clk) begin
    if (!rst_n || rx_reset) begin
      block_valid <= 1'b0;
      marker_valid <= 1'b0;
      break_valid <= 1'b0;
    end else begin
      block_valid <= entry_valid && is_data;
      marker_valid <= entry_valid && is_marker && !is_break;
      break_valid <= entry_valid && is_break;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_break <= 1'b0;
    else
      reset_break <= rx_reset_start;
  end

  always_ff @(posedge clk) begin
    if (entry_valid) begin
      word0 <= payload[31:0];
      word1 <= payload[63:32];
      good0 <= check_good0;
      good1 <= check_good1;
      fill0 <= check_fill0;
      fill1 <= check_fill1;
      length0_less1 <= payload[22:16] - 7'd1;
      length1 <= payload[54:48];
      length0_is[0] <= payload[22:16] == 7'd0;
      length0_is[1] <= payload[22:16] == 7'd1;
      length0_is[2] <= payload[22:16] == 7'd2;
      length0_is[3] <= payload[22:16] == 7'd3;
      length1_is[0] <= payload[54:48] == 7'd0;
      length1_is[1] <= payload[54:48] == 7'd1;
      length1_is[2] <= payload[54:48] == 7'd2;
      marker_sequence <= payload[15:8];
    end
  end

  assign busy = block_valid || marker_valid || break_valid || reset_break;

endmodule
