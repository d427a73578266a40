// Packing of packet words into 128-bit words, with a two-word queue.
module pcs_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         slot0_valid,
  input  logic         slot0_sop,
  input  logic         slot0_eop,
  input  logic         slot1_valid,
  input  logic         slot1_sop,
  input  logic         slot1_eop,
  input  logic [31:0]  slot0_word,
  input  logic [31:0]  slot1_word,
  input  logic         marker,
  input  logic [7:0]   marker_sequence,
  input  logic         stream_break,
  output logic         head_valid,
  output logic [133:0] head,              // {marker, abort, dwords, eop, sop, data}
  output logic         busy);

  // INPUT WORDS IN STREAM ORDER
  logic        first_valid;
  logic        first_sop;
  logic        first_eop;
  logic [31:0] first_word;
  logic        second_valid;

  assign first_valid = slot0_valid || slot1_valid;
  assign first_sop = slot0_valid ? slot0_sop : slot1_sop;
  assign first_eop = slot0_valid ? slot0_eop : slot1_eop;
  assign first_word = slot0_valid ? slot0_word : slot1_word;
  assign second_valid = slot0_valid && slot1_valid;

  // ACCUMULATOR
  // Lanes at and above count are kept zero, so the unused words of a last
  // output word are zero without a mask.
  logic [127:0] partial;
  logic [1:0]   count;
  logic         partial_sop;

  logic         first_done;
  logic         second_done;
  logic [1:0]   second_lane;
  logic [127:0] merged;
  logic         merged_valid;
  logic         merged_eop;
  logic [1:0]   merged_dwords;
  logic         single_valid;

  assign first_done = first_valid && ((count == 2'd3) || first_eop);
  assign second_lane = count + 2'd1;
  assign second_done = second_valid && (first_done ? slot1_eop : ((count == 2'd2) || slot1_eop));

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      merged[32 * i +: 32] = partial[32 * i +: 32];
      if (first_valid && (count == 2'(i)))
        merged[32 * i +: 32] = first_word;
      if (second_valid && !first_done && (second_lane == 2'(i)))
        merged[32 * i +: 32] = slot1_word;
    end
  end

  assign merged_valid = first_done || (second_valid && second_done);
  assign merged_eop = first_done ? first_eop : slot1_eop;

  always_comb begin
    if (first_done)
      merged_dwords = first_eop ? count : 2'd3;
    else
      merged_dwords = slot1_eop ? second_lane : 2'd3;
  end

  // Both words close an output word only when the first ends one and the
  // second is a one-word packet.
  assign single_valid = first_done && second_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      partial_sop <= 1'b0;
    end else if (stream_break || (merged_valid && !(first_done && second_valid && !second_done))) begin
      count <= '0;
      partial_sop <= 1'b0;
    end else if (first_done && second_valid) begin
      count <= 2'd1;
      partial_sop <= slot1_sop;
    end else begin
      count <= count + 2'(first_valid) + 2'(second_valid);
      partial_sop <= partial_sop || (first_sop && first_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      partial <= '0;
    else if (stream_break || (merged_valid && !(first_done && second_valid && !second_done)))
      partial <= '0;
    else if (first_done && second_valid)
      partial <= {96'd0, slot1_word};
    else if (first_valid)
      partial <= merged;
  end

  // QUEUE ENTRIES OF THIS CYCLE
  logic [133:0] merged_entry;
  logic [133:0] single_entry;
  logic [133:0] break_entry;
  logic [133:0] marker_entry;
  logic [133:0] push0;
  logic [133:0] push1;
  logic         push0_valid;
  logic         push1_valid;

  assign merged_entry = {2'b00, merged_dwords, merged_eop, partial_sop || (first_sop && first_valid), merged};
  assign single_entry = {2'b00, 2'd0, 1'b1, slot1_sop, 96'd0, slot1_word};
  assign break_entry = {2'b01, 2'd0, 2'b00, 128'd0};
  assign marker_entry = {2'b10, 2'd0, 2'b00, 120'd0, marker_sequence};

  always_comb begin
    if (merged_valid)
      push0 = merged_entry;
    else if (stream_break)
      push0 = break_entry;
    else
      push0 = marker_entry;
  end

  // A marker beside a packet word follows that packet's last word.
  always_comb begin
    if (single_valid)
      push1 = single_entry;
    else if (stream_break)
      push1 = break_entry;
    else
      push1 = marker_entry;
  end

  assign push0_valid = merged_valid || stream_break || marker;
  assign push1_valid = merged_valid && (single_valid || stream_break || marker);

  // TWO-WORD QUEUE
  // One entry leaves every cycle. At most two arrive in the cycle of a block
  // and one in the cycle after it (a released marker or a late slot 1), and
  // blocks are at least six cycles apart, so two entries are enough.
  logic [133:0] entry0;
  logic [133:0] entry1;
  logic [1:0]   queue_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else if (queue_count == 2'd2) begin
      queue_count <= 2'd1 + 2'(push0_valid);
    end else begin
      queue_count <= 2'(push0_valid) + 2'(push1_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_count == 2'd2) begin
      entry0 <= entry1;
      entry1 <= push0;
    end else begin
      entry0 <= push0;
      entry1 <= push1;
    end
  end

  assign head_valid = queue_count != 2'd0;
  assign head = entry0;
  assign busy = (count != 2'd0) || head_valid;

endmodule
