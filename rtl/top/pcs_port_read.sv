// Chunk walk, prefetch, skid and switch output registers of one port.
module pcs_port_read (
  input  logic         clk,
  input  logic         rst_n,
  // jobs from the merge
  input  logic         job_valid,
  input  logic [5:0]   job_chunk,
  input  logic [4:0]   job_words,     // output words less one
  input  logic         job_discard,
  output logic         job_ready,
  // chunk pool
  output logic [5:0]   link_index,
  input  logic [5:0]   link,
  output logic         free,
  output logic [5:0]   free_chunk,
  // staging buffer read port
  output logic         read_enable,
  output logic [6:0]   read_address,
  input  logic [127:0] read_data,
  // switch port
  output logic         sw_valid,
  output logic [127:0] sw_data,
  output logic         sw_sop,
  output logic         sw_eop,
  output logic [1:0]   sw_dwords,
  input  logic         sw_ready,
  // events and state
  output logic         packet_sent,
  output logic         empty);

  // NEXT JOB
  logic       next_valid_q;
  logic [5:0] next_chunk_q;
  logic [4:0] next_words_q;
  logic       next_discard_q;

  // CURRENT JOB
  logic       current_valid_q;
  logic [5:0] current_chunk_q;
  logic       current_parity_q;
  logic [4:0] current_remaining_q;   // words left, this one included
  logic       current_first_q;
  logic       current_discard_q;
  logic [5:0] link_q;                // next chunk of current_chunk_q
  logic [2:0] occupancy_q;           // words read and not yet taken by the switch

  logic step;
  logic last;
  logic take_next;

  // A discarded packet is walked without reads, so it needs no room.
  assign step      = current_valid_q & (current_discard_q | (occupancy_q != 3'd4));
  assign last      = current_remaining_q == 5'd1;
  assign take_next = ~current_valid_q | (step & last);
  assign job_ready = ~next_valid_q | take_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid_q <= 1'b0;
    end else begin
      next_valid_q <= (next_valid_q & ~take_next) | job_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (job_valid) begin
      next_chunk_q   <= job_chunk;
      next_words_q   <= job_words;
      next_discard_q <= job_discard;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid_q     <= 1'b0;
      current_chunk_q     <= 6'd0;
      current_parity_q    <= 1'b0;
      current_remaining_q <= 5'd0;
      current_first_q     <= 1'b0;
      current_discard_q   <= 1'b0;
    end else if (take_next) begin
      current_valid_q     <= next_valid_q;
      current_chunk_q     <= next_chunk_q;
      current_parity_q    <= 1'b0;
      current_remaining_q <= next_words_q + 5'd1;
      current_first_q     <= 1'b1;
      current_discard_q   <= next_discard_q;
    end else if (step) begin
      current_parity_q    <= ~current_parity_q;
      current_remaining_q <= current_remaining_q - 5'd1;
      current_first_q     <= 1'b0;
      if (current_parity_q) begin
        current_chunk_q <= link_q;
      end
    end
  end

  // The link is taken one cycle after the chunk changes, and used no
  // earlier than the chunk's second word.
  always_ff @(posedge clk) begin
    link_q <= link;
  end

  assign link_index = current_chunk_q;

  // CHUNK RETURN
  logic       free_q;
  logic [5:0] free_chunk_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q <= 1'b0;
    end else begin
      free_q <= step & (current_parity_q | last);
    end
  end

  always_ff @(posedge clk) begin
    free_chunk_q <= current_chunk_q;
  end

  assign free       = free_q;
  assign free_chunk = free_chunk_q;

  // MEMORY READ
  logic flight_valid_q;
  logic flight_sop_q;
  logic flight_eop_q;
  logic read_word;

  assign read_word    = step & ~current_discard_q;
  assign read_enable  = read_word;
  assign read_address = {current_chunk_q, current_parity_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid_q <= 1'b0;
      flight_sop_q   <= 1'b0;
      flight_eop_q   <= 1'b0;
    end else begin
      flight_valid_q <= read_word;
      flight_sop_q   <= current_first_q;
      flight_eop_q   <= last;
    end
  end

  // The last word's dwords are LEN[1:0] of the header, taken from the
  // first word as it arrives.
  logic [1:0] header_dwords;
  logic [1:0] packet_dwords_q;
  logic [1:0] flight_dwords;

  assign header_dwords = read_data[17:16];
  assign flight_dwords = ~flight_eop_q ? 2'd3 : (flight_sop_q ? header_dwords : packet_dwords_q);

  always_ff @(posedge clk) begin
    if (flight_valid_q && flight_sop_q) begin
      packet_dwords_q <= header_dwords;
    end
  end

  // PREFETCH AND SKID
  // Three words behind the memory: with the word in flight and the output
  // register, a drain at one word per cycle never waits for a read.
  // Each data register is stored inverted and has its own registered load
  // and hold selects. The library's flops have only a QN output, and this
  // way each bit costs one AOI22 instead of a NOR2, an AO21 and an inverter.
  logic [127:0] fifo_data_n_q [3];
  logic [127:0] fifo_data [3];
  logic [2:0]   fifo_sop_q;
  logic [2:0]   fifo_eop_q;
  logic [1:0]   fifo_dwords_q [3];
  logic [2:0]   fifo_load_q;        // one-hot, the entry that takes the word in flight
  logic [2:0]   fifo_hold_q;        // complement of fifo_load_q
  logic [2:0]   write_select_q;     // one-hot write pointer
  logic [2:0]   read_select_q;      // one-hot read pointer
  logic [1:0]   fifo_count_q;
  logic         fifo_any;
  logic [2:0]   write_select_next;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      fifo_data_n_q[i] <= ~((read_data & {128{fifo_load_q[i]}}) | (fifo_data[i] & {128{fifo_hold_q[i]}}));
    end
  end

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      fifo_data[i] = ~fifo_data_n_q[i];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (fifo_load_q[i]) begin
        fifo_sop_q[i]    <= flight_sop_q;
        fifo_eop_q[i]    <= flight_eop_q;
        fifo_dwords_q[i] <= flight_dwords;
      end
    end
  end

  // The word read now is in flight next cycle and lands in the entry after
  // the one that takes the word in flight now.
  assign write_select_next = flight_valid_q ? {write_select_q[1:0], write_select_q[2]} : write_select_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select_q <= 3'b001;
      fifo_load_q    <= 3'b000;
      fifo_hold_q    <= 3'b111;
    end else begin
      write_select_q <= write_select_next;
      fifo_load_q    <= read_word ? write_select_next : 3'b000;
      fifo_hold_q    <= read_word ? ~write_select_next : 3'b111;
    end
  end

  assign fifo_any = fifo_count_q != 2'd0;

  // HEAD
  logic [127:0] head_data;
  logic         head_sop;
  logic         head_eop;
  logic [1:0]   head_dwords;

  always_comb begin
    head_data   = 128'd0;
    head_sop    = 1'b0;
    head_eop    = 1'b0;
    head_dwords = 2'd0;
    for (int i = 0; i < 3; i++) begin
      head_data   = head_data | (fifo_data[i] & {128{read_select_q[i]}});
      head_sop    = head_sop | (fifo_sop_q[i] & read_select_q[i]);
      head_eop    = head_eop | (fifo_eop_q[i] & read_select_q[i]);
      head_dwords = head_dwords | (fifo_dwords_q[i] & {2{read_select_q[i]}});
    end
  end

  // OUTPUT REGISTERS
  // sw_ready arrives late in the cycle, so it only drives the select of the
  // output registers. The data register loads the head whenever it holds no
  // valid word, even from an empty prefetch, which keeps its select to one gate.
  logic         out_valid_q;
  logic         out_empty_q;        // complement of out_valid_q
  logic [127:0] out_data_n_q;       // inverted, so that the pins are driven by QN
  logic         out_sop_q;
  logic         out_eop_q;
  logic [1:0]   out_dwords_q;
  logic         packet_sent_q;
  logic         load;
  logic         hold;
  logic         pop_if_taken;
  logic         pop_if_held;
  logic [2:0]   read_select_next;

  assign load             = sw_ready | out_empty_q;
  assign hold             = ~sw_ready & out_valid_q;
  assign pop_if_taken     = fifo_any;
  assign pop_if_held      = fifo_any & out_empty_q;
  assign read_select_next = {read_select_q[1:0], read_select_q[2]};

  always_ff @(posedge clk) begin
    out_data_n_q <= ~((head_data & {128{load}}) | (sw_data & {128{hold}}));
  end

  // Every control register below is written as sw_ready ? (value if the
  // word is taken) : (value if it is held), with both values from registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select_q <= 3'b001;
      fifo_count_q  <= 2'd0;
      occupancy_q   <= 3'd0;
      out_valid_q   <= 1'b0;
      out_empty_q   <= 1'b1;
      out_sop_q     <= 1'b0;
      out_eop_q     <= 1'b0;
      out_dwords_q  <= 2'd0;
      packet_sent_q <= 1'b0;
    end else begin
      read_select_q <= sw_ready ? (pop_if_taken ? read_select_next : read_select_q)
                                : (pop_if_held ? read_select_next : read_select_q);
      fifo_count_q  <= sw_ready ? fifo_count_q + 2'(flight_valid_q) - 2'(pop_if_taken)
                                : fifo_count_q + 2'(flight_valid_q) - 2'(pop_if_held);
      occupancy_q   <= sw_ready ? occupancy_q + 3'(read_word) - 3'(out_valid_q)
                                : occupancy_q + 3'(read_word);
      out_valid_q   <= sw_ready ? fifo_any : (out_valid_q | fifo_any);
      out_empty_q   <= sw_ready ? ~fifo_any : (out_empty_q & ~fifo_any);
      out_sop_q     <= sw_ready ? (pop_if_taken ? head_sop : out_sop_q)
                                : (pop_if_held ? head_sop : out_sop_q);
      out_eop_q     <= sw_ready ? (pop_if_taken ? head_eop : out_eop_q)
                                : (pop_if_held ? head_eop : out_eop_q);
      out_dwords_q  <= sw_ready ? (pop_if_taken ? head_dwords : out_dwords_q)
                                : (pop_if_held ? head_dwords : out_dwords_q);
      packet_sent_q <= sw_ready & out_valid_q & out_eop_q;
    end
  end

  assign sw_valid    = out_valid_q;
  assign sw_data     = ~out_data_n_q;
  assign sw_sop      = out_sop_q;
  assign sw_eop      = out_eop_q;
  assign sw_dwords   = out_dwords_q;
  assign packet_sent = packet_sent_q;
  assign empty       = ~next_valid_q & ~current_valid_q & ~flight_valid_q & ~fifo_any & ~out_valid_q
                     & ~free_q & ~packet_sent_q;

endmodule
