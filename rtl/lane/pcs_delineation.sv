// Packet delineation: both word slots of a block in one cycle.
module pcs_delineation (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        block_valid,
  input  logic        marker_valid,
  input  logic [7:0]  marker_sequence,
  input  logic        break_valid,
  input  logic        reset_break,
  input  logic [31:0] word0,
  input  logic [31:0] word1,
  input  logic        good0,
  input  logic        good1,
  input  logic        fill0,
  input  logic        fill1,
  input  logic [6:0]  length0_less1,
  input  logic [6:0]  length1,
  input  logic [3:0]  length0_is,
  input  logic [2:0]  length1_is,
  output logic        slot0_valid,
  output logic        slot0_sop,
  output logic        slot0_eop,
  output logic        slot1_valid,
  output logic        slot1_sop,
  output logic        slot1_eop,
  output logic [31:0] slot0_word,
  output logic [31:0] slot1_word,
  output logic        marker_out,
  output logic [7:0]  marker_out_sequence,
  output logic        stream_break,
  output logic        hec_error,
  output logic [1:0]  state,
  output logic        busy);

  localparam logic [1:0] HUNT = 2'd0;
  localparam logic [1:0] PRESYNC = 2'd1;
  localparam logic [1:0] SYNC = 2'd2;

  // Words left in the current packet. The flags for 0, 1 and 2 are kept in
  // flops beside it so that the boundary decision starts from registers.
  logic [6:0] remaining;
  logic [2:0] remaining_is;
  logic       deliver;                    // current packet goes to the top
  logic       marker_held;                // marker waits for the packet's last word

  logic [6:0] remaining_less2;
  logic [2:0] remaining_less2_is;

  assign remaining_less2 = remaining - 7'd2;
  assign remaining_less2_is[0] = remaining == 7'd2;
  assign remaining_less2_is[1] = remaining == 7'd3;
  assign remaining_less2_is[2] = remaining == 7'd4;

  // SLOT 0
  logic hunt;
  logic sync;
  logic at0;
  logic take0;
  logic drop0;

  assign hunt = state == HUNT;
  assign sync = state == SYNC;
  assign at0 = hunt || remaining_is[0];
  assign take0 = at0 && good0;
  assign drop0 = at0 && !good0;

  // STATE BETWEEN THE SLOTS
  logic hunt1;
  logic sync1;
  logic deliver1;

  assign hunt1 = drop0;
  assign sync1 = (take0 && !hunt) || (!at0 && sync);
  assign deliver1 = at0 ? (take0 && !hunt && !fill0) : deliver;

  // SLOT 1
  logic at1;
  logic take1;
  logic drop1;

  assign at1 = drop0 || (take0 && length0_is[0]) || (!at0 && remaining_is[1]);
  assign take1 = at1 && good1;
  assign drop1 = at1 && !good1;

  // NEXT BOUNDARY
  logic [1:0] state_next;
  logic [6:0] remaining_next;
  logic [2:0] remaining_is_next;
  logic       deliver_next;

  always_comb begin
    if (reset_break || break_valid) begin
      state_next = HUNT;
      remaining_next = '0;
      remaining_is_next = 3'b001;
      deliver_next = 1'b0;
    end else if (!block_valid) begin
      state_next = state;
      remaining_next = remaining;
      remaining_is_next = remaining_is;
      deliver_next = deliver;
    end else if (take1) begin
      state_next = hunt1 ? PRESYNC : SYNC;
      remaining_next = length1;
      remaining_is_next = length1_is;
      deliver_next = !hunt1 && !fill1;
    end else if (drop1) begin
      state_next = HUNT;
      remaining_next = '0;
      remaining_is_next = 3'b001;
      deliver_next = 1'b0;
    end else if (take0) begin
      state_next = hunt ? PRESYNC : SYNC;
      remaining_next = length0_less1;
      remaining_is_next = length0_is[3:1];
      deliver_next = deliver1;
    end else begin
      state_next = state;
      remaining_next = remaining_less2;
      remaining_is_next = remaining_less2_is;
      deliver_next = deliver;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HUNT;
      remaining <= '0;
      remaining_is <= 3'b001;
      deliver <= 1'b0;
    end else begin
      state <= state_next;
      remaining <= remaining_next;
      remaining_is <= remaining_is_next;
      deliver <= deliver_next;
    end
  end

  // HELD MARKER
  // A marker that meets an open delivered packet waits for the packet's last
  // word. When that word is in slot 0, the marker leaves with it and slot 1
  // is sent one cycle later, because the packer takes at most two entries a
  // cycle. Decode holds slot 1 and its checks until the next entry, at least
  // six cycles on. When the last word is in slot 1, the marker leaves one
  // cycle after the block, and an rx reset in that cycle drops it.
  logic open;
  logic release_split;
  logic release_after;
  logic slot1_late;

  assign open = deliver && !remaining_is[0];
  assign release_split = marker_held && block_valid && remaining_is[1];
  assign release_after = marker_held && remaining_is[0];

  // Only the cycle after a split block has a marker beside a packet word.
  assign slot1_late = marker_out && slot0_valid && !reset_break;

  always_ff @(posedge clk) begin
    if (!rst_n)
      marker_held <= 1'b0;
    else if (reset_break || break_valid || release_split || release_after)
      marker_held <= 1'b0;
    else if (marker_valid && open)
      marker_held <= 1'b1;
  end

  // The output sequence register also holds the waiting marker.
  always_ff @(posedge clk) begin
    if (marker_valid)
      marker_out_sequence <= marker_sequence;
  end

  // DELIVERED WORDS AND EVENTS
  logic block_now;

  assign block_now = block_valid && !release_split;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot0_valid <= 1'b0;
      slot1_valid <= 1'b0;
      marker_out <= 1'b0;
      stream_break <= 1'b0;
      hec_error <= 1'b0;
    end else begin
      slot0_valid <= block_valid && ((take0 && !hunt && !fill0) || (!at0 && deliver));
      slot1_valid <= (block_now && ((take1 && !hunt1 && !fill1) || (!at1 && deliver1)))
                  || (slot1_late && good1 && !fill1);
      marker_out <= (marker_valid && sync && !open) || release_split || (release_after && !reset_break);
      stream_break <= reset_break || (break_valid && sync) || (block_now && ((drop0 && sync) || (drop1 && sync1)))
                   || (slot1_late && !good1);
      hec_error <= block_valid && ((drop0 && !hunt) || (drop1 && !hunt1));
    end
  end

  // A late slot 1 always holds a header.
  always_ff @(posedge clk) begin
    slot0_sop <= at0;
    slot0_eop <= at0 ? length0_is[0] : remaining_is[1];
    slot1_sop <= at1 || marker_out;
    slot1_eop <= (at1 || marker_out) ? length1_is[0] : (take0 ? length0_is[1] : remaining_is[2]);
    slot0_word <= word0;
    slot1_word <= word1;
  end

  assign busy = slot0_valid || slot1_valid || marker_out || stream_break;

endmodule
