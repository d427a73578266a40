// Write arbiter and packet admission of one port.
module pcs_port_write (
  input  logic              clk,
  input  logic              rst_n,
  // channel queue heads, channel 0 and 1
  input  logic [1:0]        word_valid,
  input  logic [1:0][127:0] word_data,
  input  logic [1:0]        word_sop,
  input  logic [1:0]        word_eop,
  input  logic [1:0]        word_abort,
  input  logic [1:0]        word_marker,
  input  logic [1:0]        word_full,
  output logic [1:0]        consume,
  input  logic [1:0]        lock_lost,
  // chunk pool
  output logic              allocate,
  input  logic [5:0]        allocate_chunk,
  output logic              link_write,
  output logic [5:0]        link_index,
  input  logic [6:0]        credit,
  output logic [1:0]        reserve,
  output logic [3:0]        reserve_chunks0,
  output logic [3:0]        reserve_chunks1,
  output logic [63:0]       return_map,
  output logic [4:0]        return_credit,
  // record queues
  input  logic [1:0]        record_full,
  output logic [1:0]        record_push,
  output logic [1:0][1:0]   record_kind,
  output logic [1:0]        record_complete,
  output logic [1:0][10:0]  record_payload,
  output logic [1:0]        complete_open,
  output logic [1:0]        void_open,
  output logic [1:0]        record_flush,
  // staging buffer write port
  output logic              write_enable,
  output logic [6:0]        write_address,
  output logic [127:0]      write_data,
  // events and state
  output logic              drop_event,
  output logic              resync_request,
  output logic              empty);

  localparam logic [1:0] KIND_PACKET  = 2'd0;
  localparam logic [1:0] KIND_DROPPED = 2'd1;
  localparam logic [1:0] KIND_MARKER  = 2'd2;

  // CHANNEL STATE
  logic [1:0]        open_q;        // packet admitted and being written
  logic [1:0]        parity_q;      // next word is the second of its chunk
  logic [1:0][4:0]   remaining_q;   // words still to come
  logic [1:0][5:0]   chunk_q;
  logic [1:0][3:0]   reserved_q;
  logic [1:0][63:0]  owned_n_q;     // chunks taken by the open packet, inverted
  logic [1:0][63:0]  owned;
  logic              last_grant_q;

  // HEAD DECODE
  logic [1:0]        head_marker;
  logic [1:0]        head_abort;
  logic [1:0]        head_data;
  logic [1:0]        head_sop;
  logic [1:0]        head_eop;
  logic [1:0][6:0]   head_length;
  logic [1:0][3:0]   head_chunks;
  logic [1:0]        needs_port;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      head_marker[c] = word_valid[c] & word_marker[c];
      head_abort[c]  = word_valid[c] & ~word_marker[c] & word_abort[c];
      head_data[c]   = word_valid[c] & ~word_marker[c] & ~word_abort[c];
      head_sop[c]    = word_sop[c];
      head_eop[c]    = word_eop[c];
      head_length[c] = word_data[c][22:16];
      head_chunks[c] = head_length[c][6:3] + 4'd1;
      needs_port[c]  = head_data[c] & (head_sop[c] ^ open_q[c]);
    end
  end

  assign reserve_chunks0 = head_chunks[0];
  assign reserve_chunks1 = head_chunks[1];

  // WRITE ARBITER
  // A channel that holds two words goes first, otherwise the channels
  // alternate. Two words per channel are then enough, because a lane sends
  // at most two words per block that need the write port, and marker and
  // stream-break words leave the queue without it.
  logic       prefer1;
  logic [1:0] grant;
  logic       granted;

  assign prefer1  = (word_full[0] ^ word_full[1]) ? word_full[1] : ~last_grant_q;
  assign grant[1] = needs_port[1] & (~needs_port[0] | prefer1);
  assign grant[0] = needs_port[0] & ~grant[1];
  assign granted  = grant[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant_q <= 1'b0;
    end else if (|grant) begin
      last_grant_q <= granted;
    end
  end

  // ADMISSION AND WRITING
  logic [1:0]       header;
  logic [1:0]       header_last;
  logic [1:0]       mismatch;
  logic [1:0]       accept;
  logic [1:0]       refuse;
  logic [1:0]       write_word;
  logic [1:0]       allocate_channel;
  logic [1:0]       abort;
  logic [1:0]       lost;
  logic [1:0]       cut;
  logic [1:0]       trigger;
  logic [1:0][63:0] allocate_bit;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic last_word;

      header[c]      = head_data[c] & head_sop[c] & ~open_q[c];
      header_last[c] = head_length[c][6:2] == 5'd0;
      last_word      = header[c] ? header_last[c] : (remaining_q[c] == 5'd1);
      mismatch[c]    = head_eop[c] ^ last_word;

      // header admitted against credit and a free record
      accept[c] = grant[c] & header[c] & ~mismatch[c] & (credit > {3'd0, head_length[c][6:3]}) & ~record_full[c];
      refuse[c] = grant[c] & header[c] & ~mismatch[c] & ~accept[c];

      write_word[c]       = accept[c] | (grant[c] & ~header[c] & ~mismatch[c]);
      allocate_channel[c] = accept[c] | (grant[c] & ~header[c] & ~mismatch[c] & ~parity_q[c]);
      allocate_bit[c]     = allocate_channel[c] ? (64'd1 << allocate_chunk) : 64'd0;

      // open packet ended by a stream break, a new header or a wrong length
      abort[c] = open_q[c] & (head_abort[c] | (head_data[c] & head_sop[c]) | (grant[c] & mismatch[c]));

      // stream break or lost record, which also empties the record queue
      lost[c]    = (refuse[c] | head_marker[c]) & record_full[c];
      cut[c]     = head_abort[c] | (head_data[c] & head_sop[c] & open_q[c]) | (grant[c] & mismatch[c]) | lost[c];
      trigger[c] = lock_lost[c] | cut[c];

      consume[c] = head_marker[c] | head_abort[c] | (head_data[c] & ~needs_port[c]) | grant[c];
    end
  end

  assign allocate   = |allocate_channel;
  assign link_write = grant[0] ? (allocate_channel[0] & ~header[0]) : (allocate_channel[1] & ~header[1]);
  assign link_index = granted ? chunk_q[1] : chunk_q[0];
  assign reserve    = accept;

  // ABORT RETURNS
  assign return_map    = (owned[0] & {64{abort[0]}}) | (owned[1] & {64{abort[1]}});
  assign return_credit = (abort[0] ? 5'(reserved_q[0]) : 5'd0) + (abort[1] ? 5'(reserved_q[1]) : 5'd0);

  // RECORDS
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      record_push[c]     = (head_marker[c] & ~record_full[c]) | accept[c] | (refuse[c] & ~record_full[c]);
      record_kind[c]     = head_marker[c] ? KIND_MARKER : (accept[c] ? KIND_PACKET : KIND_DROPPED);
      record_complete[c] = header_last[c];
      record_payload[c]  = head_marker[c] ? {3'd0, word_data[c][7:0]} : {allocate_chunk, head_length[c][6:2]};
      complete_open[c]   = write_word[c] & ~header[c] & (remaining_q[c] == 5'd1);
      void_open[c]       = abort[c];
    end
  end

  // CHANNEL STATE UPDATE
  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (!rst_n) begin
        open_q[c]      <= 1'b0;
        parity_q[c]    <= 1'b0;
        remaining_q[c] <= 5'd0;
        chunk_q[c]     <= 6'd0;
        reserved_q[c]  <= 4'd0;
      end else begin
        if (accept[c]) begin
          open_q[c]      <= ~header_last[c];
          parity_q[c]    <= 1'b1;
          remaining_q[c] <= head_length[c][6:2];
          chunk_q[c]     <= allocate_chunk;
          reserved_q[c]  <= head_chunks[c];
        end else if (write_word[c]) begin
          open_q[c]      <= remaining_q[c] != 5'd1;
          parity_q[c]    <= ~parity_q[c];
          remaining_q[c] <= remaining_q[c] - 5'd1;
          if (allocate_channel[c]) begin
            chunk_q[c] <= allocate_chunk;
          end
        end else if (abort[c]) begin
          open_q[c]      <= 1'b0;
        end
      end
    end
  end

  // OWNED CHUNKS
  // The map is only read while its packet is open, so it needs no reset and
  // is cleared only when the next packet is admitted. It is stored inverted
  // so that the library's QN-only flops feed the return select directly.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      owned_n_q[c] <= ~((owned[c] & {64{~accept[c]}}) | allocate_bit[c]);
    end
  end

  assign owned = ~owned_n_q;

  // STAGING BUFFER WRITE
  // The granted head goes to the macro pins in the grant cycle. A packet's
  // record turns complete at the same edge as its last write, and the merge
  // and reader add two cycles before its first read.
  assign write_enable  = |write_word;
  assign write_address = granted ? (allocate_channel[1] ? {allocate_chunk, 1'b0} : {chunk_q[1], parity_q[1]})
                                 : (allocate_channel[0] ? {allocate_chunk, 1'b0} : {chunk_q[0], parity_q[0]});
  assign write_data    = (word_data[0] & {128{grant[0]}}) | (word_data[1] & {128{grant[1]}});

  // EVENTS
  // The flush acts one cycle after the break, with the resynchronization
  // request. The queue has taken no record since the break, so the records
  // it then holds are exactly those from before it.
  logic       drop_q;
  logic       resync_q;
  logic [1:0] flush_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_q   <= 1'b0;
      resync_q <= 1'b0;
      flush_q  <= 2'b00;
    end else begin
      drop_q   <= |refuse;
      resync_q <= |trigger;
      flush_q  <= cut;
    end
  end

  assign record_flush   = flush_q;
  assign drop_event     = drop_q;
  assign resync_request = resync_q;
  assign empty          = ~|word_valid & ~|open_q & ~drop_q & ~resync_q & ~|flush_q;

endmodule
