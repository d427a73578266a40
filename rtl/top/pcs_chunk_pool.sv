// Free map, credit and link table of the 64 two-word chunks of one staging buffer.
module pcs_chunk_pool (
  input  logic        clk,
  input  logic        rst_n,
  // allocation
  input  logic        allocate,
  output logic [5:0]  allocate_chunk,
  input  logic        link_write,
  input  logic [5:0]  link_index,      // chunk that gets allocate_chunk as its next
  // credit
  output logic [6:0]  credit,
  input  logic [1:0]  reserve,         // one-hot: channel whose header reserves now
  input  logic [3:0]  reserve_chunks0,
  input  logic [3:0]  reserve_chunks1,
  input  logic [63:0] return_map,      // chunks of aborted packets
  input  logic [4:0]  return_credit,
  input  logic        free,
  input  logic [5:0]  free_chunk,
  // reader
  input  logic [5:0]  read_index,
  output logic [5:0]  read_link,
  output logic        all_free);

  logic [63:0] map_n_q;       // free chunks not yet among the candidates, inverted
  logic [63:0] map;
  logic [5:0]  candidate_q [2];
  logic [1:0]  candidate_valid_q;
  logic [6:0]  credit_q;
  logic [4:0]  returned_q;    // credit returned in the previous cycle

  // LOWEST FREE CHUNK
  // Two-level priority encoder over eight groups of eight, from the map
  // register alone, so that allocation never waits on the search.
  logic [7:0]  group_any;
  logic [2:0]  group_low [8];
  logic [2:0]  pick_group;
  logic [5:0]  pick;
  logic        pick_valid;
  logic        pick_load;
  logic [63:0] pick_bit;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |map[8*g +: 8];
      group_low[g] = 3'd0;
      for (int b = 7; b >= 0; b--) begin
        if (map[8*g + b]) begin
          group_low[g] = 3'(b);
        end
      end
    end
    pick_group = 3'd0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        pick_group = 3'(g);
      end
    end
  end

  assign pick       = {pick_group, group_low[pick_group]};
  assign pick_valid = |group_any;
  assign pick_load  = pick_valid & ~candidate_valid_q[1];
  assign pick_bit   = pick_load ? (64'd1 << pick) : 64'd0;

  // CANDIDATES
  // Two free chunks wait in a short list. The list refills by one each cycle
  // from the map while it is not full, and an allocation takes entry 0, so
  // allocations every cycle always find a chunk.
  logic [5:0] shifted [2];
  logic [1:0] shifted_valid;
  logic [1:0] first_empty;   // valid entries are always contiguous from 0

  always_comb begin
    if (allocate) begin
      shifted[0]    = candidate_q[1];
      shifted[1]    = candidate_q[1];
      shifted_valid = {1'b0, candidate_valid_q[1]};
    end else begin
      shifted       = candidate_q;
      shifted_valid = candidate_valid_q;
    end
  end

  assign first_empty[0] = ~shifted_valid[0];
  assign first_empty[1] = shifted_valid[0] & ~shifted_valid[1];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      candidate_q[i] <= (pick_load && first_empty[i]) ? pick : shifted[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid_q <= 2'b00;
    end else begin
      candidate_valid_q <= shifted_valid | (pick_load ? first_empty : 2'b00);
    end
  end

  assign allocate_chunk = candidate_q[0];

  // FREE MAP
  // Stored inverted, so that the library's QN-only flops feed the search
  // without an inverter per bit.
  logic [63:0] free_bit;

  assign free_bit = free ? (64'd1 << free_chunk) : 64'd0;
  assign map      = ~map_n_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_n_q <= 64'd0;
    end else begin
      map_n_q <= ~((map & ~pick_bit) | free_bit | return_map);
    end
  end

  // CREDIT
  // Returned credit is added one cycle late, which only delays a header that
  // needs the very chunks just freed. Both reservations are subtracted ahead
  // of the late one-hot select.
  logic [6:0] credit_base;
  logic [6:0] credit_less0;
  logic [6:0] credit_less1;

  assign credit_base  = credit_q + 7'(returned_q);
  assign credit_less0 = credit_base - 7'(reserve_chunks0);
  assign credit_less1 = credit_base - 7'(reserve_chunks1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q   <= 7'd64;
      returned_q <= 5'd0;
    end else begin
      credit_q   <= reserve[0] ? credit_less0 : (reserve[1] ? credit_less1 : credit_base);
      returned_q <= return_credit + 5'(free);
    end
  end

  assign credit   = credit_q;
  assign all_free = (credit_q == 7'd64) && (returned_q == 5'd0);

  // LINK TABLE
  // A link is written one cycle after its allocation, from a registered
  // index and data, with a hold select per entry in its own flop. The
  // library's flops have only a QN output, and with a hold select that is
  // not the complement of the load in the logic each bit costs one OAI22
  // instead of a NOR2 and an AO21. A read of the link being written takes it
  // from the write stage.
  logic [63:0] link_load;
  logic [63:0] link_hold_q;     // complement of link_load
  logic        link_pending_q;
  logic [5:0]  link_index_q;
  logic [5:0]  link_data_q;
  logic [5:0]  link_q [64];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_hold_q    <= {64{1'b1}};
      link_pending_q <= 1'b0;
    end else begin
      link_hold_q    <= link_write ? ~(64'd1 << link_index) : {64{1'b1}};
      link_pending_q <= link_write;
    end
  end

  always_ff @(posedge clk) begin
    link_index_q <= link_index;
    link_data_q  <= allocate_chunk;
  end

  assign link_load = link_pending_q ? (64'd1 << link_index_q) : 64'd0;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      link_q[i] <= (link_data_q & {6{link_load[i]}}) | (link_q[i] & {6{link_hold_q[i]}});
    end
  end

  assign read_link = (link_pending_q && link_index_q == read_index) ? link_data_q : link_q[read_index];

endmodule
