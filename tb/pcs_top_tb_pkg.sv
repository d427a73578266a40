`timescale 1ns/1ps

package pcs_top_tb_pkg;

  // CLOCKS
  localparam real CORE_HIGH_NS = 0.4849;
  localparam real CORE_LOW_NS = 0.4848;
  localparam real CORE_PERIOD_NS = CORE_HIGH_NS + CORE_LOW_NS;
  localparam real RX_PERIOD_NS = 3.1030303;     // 32 bits at 10.3125 Gb/s
  localparam real RING_PERIOD_NS = 10.0;
  localparam real BLOCK_NS = 6.4;

  // SHORTEST RESETS
  localparam int CORE_RESET_CYCLES = 3;
  localparam int RX_RESET_CYCLES = 6;           // the bit window fills with zeros
  localparam int RING_RESET_CYCLES = 3;

  // LINE FORMAT
  localparam logic [1:0] SYNC_DATA = 2'b10;     // {h1, h0}
  localparam logic [1:0] SYNC_CONTROL = 2'b01;
  localparam logic [7:0] TYPE_IDLE = 8'h1E;
  localparam logic [7:0] TYPE_MARKER = 8'h4B;
  localparam logic [31:0] FILL_WORD = 32'h5500_0000;
  localparam int MARKER_PERIOD = 128;           // blocks between markers
  localparam int MAX_LEN = 64;

  // LOCK TIME
  // Lock needs 64 headers, about 130 words of signal, and comes 133 to 137 words after a clean start.
  localparam int LOCK_SHORT_WORDS = 128;
  localparam int LOCK_LONG_WORDS = 145;

  // BLOCK KINDS
  localparam int KIND_DATA = 0;
  localparam int KIND_IDLE = 1;
  localparam int KIND_MARKER = 2;
  localparam int KIND_OTHER = 3;

  // LANE REGISTERS
  localparam logic [11:0] RX_STATUS = 12'h000;
  localparam logic [11:0] BER_WINDOW = 12'h004;
  localparam logic [11:0] LOCK_LOSS_COUNT = 12'h008;
  localparam logic [11:0] HEADER_ERROR_COUNT = 12'h00C;
  localparam logic [11:0] IDLE_DROP_COUNT = 12'h010;
  localparam logic [11:0] HI_BER_COUNT = 12'h014;
  localparam logic [11:0] CORE_STATUS = 12'h100;
  localparam logic [11:0] PACKET_COUNT = 12'h104;
  localparam logic [11:0] HEC_ERROR_COUNT = 12'h108;
  localparam logic [11:0] ABORT_COUNT = 12'h10C;
  localparam logic [11:0] IDLE_INSERT_COUNT = 12'h110;
  localparam logic [11:0] MARKER_COUNT = 12'h114;
  localparam logic [11:0] LANE_ID = 12'h118;

  // TOP REGISTERS
  localparam logic [11:0] BOND = 12'h000;
  localparam logic [11:0] MARKER_TIMEOUT = 12'h004;
  localparam logic [11:0] PORT_STATUS = 12'h010;
  localparam logic [11:0] DROP_COUNT = 12'h014;
  localparam logic [11:0] RESYNC_COUNT = 12'h018;
  localparam logic [11:0] PORT_PACKET_COUNT = 12'h01C;

  localparam logic [3:0] TOP_TARGET = 4'd8;

  function automatic logic [15:0] lane_addr(int lane, logic [11:0] offset);
    return {lane[3:0], offset};
  endfunction

  function automatic logic [15:0] top_addr(logic [11:0] offset);
    return {TOP_TARGET, offset};
  endfunction

  function automatic logic [15:0] port_addr(int port, logic [11:0] offset);
    logic [11:0] shifted;
    shifted = offset + 12'(16 * port);
    return {TOP_TARGET, shifted};
  endfunction

  // HEADER CODING
  function automatic logic [7:0] crc8_byte(logic [7:0] crc, logic [7:0] data);
    logic [7:0] c;
    c = crc ^ data;
    for (int i = 0; i < 8; i++) begin
      if (c[7])
        c = {c[6:0], 1'b0} ^ 8'h07;
      else
        c = {c[6:0], 1'b0};
    end
    return c;
  endfunction

  function automatic logic [7:0] header_hec(logic [23:0] fields);
    logic [7:0] crc;
    crc = crc8_byte(8'h00, fields[7:0]);
    crc = crc8_byte(crc, fields[15:8]);
    crc = crc8_byte(crc, fields[23:16]);
    return crc ^ 8'h55;
  endfunction

  function automatic logic [31:0] header_word(logic [7:0] pdf, logic [7:0] hop, logic [7:0] len);
    logic [23:0] fields;
    fields = {len, hop, pdf};
    return {header_hec(fields), fields};
  endfunction

  function automatic bit good_header(logic [31:0] word);
    return word[31:24] == header_hec(word[23:0]) && word[23:16] <= 8'(MAX_LEN);
  endfunction

  // output words of a packet with len payload words
  function automatic int output_words(int len);
    return (len + 4) / 4;
  endfunction

endpackage
