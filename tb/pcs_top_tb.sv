`timescale 1ns/1ps

module pcs_top_tb;
  import pcs_top_tb_pkg::*;

  localparam int MAX_PACKETS = 16384;           // per lane and run
  localparam int MAX_WORDS = 65536;
  localparam int MAX_WINDOWS = 128;
  localparam int RNG_SEQUENCE = 8;
  localparam int RNG_SWITCH = 9;
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam real GO_NS = 2000.0;               // far ends send fill words until then

  // CLOCKS, RESETS AND TEST CONTROLS
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic [7:0] rx_clk = '0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [7:0] rx_rst_n = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  // PHY
  logic [31:0] phy_data [8];
  logic [7:0] phy_los = '0;

  // SWITCH
  wire [3:0] sw_valid;
  wire [127:0] sw_data [4];
  wire [3:0] sw_sop;
  wire [3:0] sw_eop;
  wire [1:0] sw_dwords [4];
  logic [3:0] sw_ready = '0;

  // HOST
  logic reg_req_valid = 1'b0;
  wire reg_req_ready;
  logic reg_req_write = 1'b0;
  logic [15:0] reg_req_addr = '0;
  logic [31:0] reg_req_wdata = '0;
  wire reg_rsp_valid;
  wire [31:0] reg_rsp_rdata;
  wire reg_rsp_error;

  pcs_top dut (
    .phy0_data(phy_data[0]),
    .phy0_los(phy_los[0]),
    .rx_clk0(rx_clk[0]),
    .rx_rst0_n(rx_rst_n[0]),
    .phy1_data(phy_data[1]),
    .phy1_los(phy_los[1]),
    .rx_clk1(rx_clk[1]),
    .rx_rst1_n(rx_rst_n[1]),
    .phy2_data(phy_data[2]),
    .phy2_los(phy_los[2]),
    .rx_clk2(rx_clk[2]),
    .rx_rst2_n(rx_rst_n[2]),
    .phy3_data(phy_data[3]),
    .phy3_los(phy_los[3]),
    .rx_clk3(rx_clk[3]),
    .rx_rst3_n(rx_rst_n[3]),
    .phy4_data(phy_data[4]),
    .phy4_los(phy_los[4]),
    .rx_clk4(rx_clk[4]),
    .rx_rst4_n(rx_rst_n[4]),
    .phy5_data(phy_data[5]),
    .phy5_los(phy_los[5]),
    .rx_clk5(rx_clk[5]),
    .rx_rst5_n(rx_rst_n[5]),
    .phy6_data(phy_data[6]),
    .phy6_los(phy_los[6]),
    .rx_clk6(rx_clk[6]),
    .rx_rst6_n(rx_rst_n[6]),
    .phy7_data(phy_data[7]),
    .phy7_los(phy_los[7]),
    .rx_clk7(rx_clk[7]),
    .rx_rst7_n(rx_rst_n[7]),
    .sw0_valid(sw_valid[0]),
    .sw0_data(sw_data[0]),
    .sw0_sop(sw_sop[0]),
    .sw0_eop(sw_eop[0]),
    .sw0_dwords(sw_dwords[0]),
    .sw0_ready(sw_ready[0]),
    .sw1_valid(sw_valid[1]),
    .sw1_data(sw_data[1]),
    .sw1_sop(sw_sop[1]),
    .sw1_eop(sw_eop[1]),
    .sw1_dwords(sw_dwords[1]),
    .sw1_ready(sw_ready[1]),
    .sw2_valid(sw_valid[2]),
    .sw2_data(sw_data[2]),
    .sw2_sop(sw_sop[2]),
    .sw2_eop(sw_eop[2]),
    .sw2_dwords(sw_dwords[2]),
    .sw2_ready(sw_ready[2]),
    .sw3_valid(sw_valid[3]),
    .sw3_data(sw_data[3]),
    .sw3_sop(sw_sop[3]),
    .sw3_eop(sw_eop[3]),
    .sw3_dwords(sw_dwords[3]),
    .sw3_ready(sw_ready[3]),
    .reg_req_valid(reg_req_valid),
    .reg_req_ready(reg_req_ready),
    .reg_req_write(reg_req_write),
    .reg_req_addr(reg_req_addr),
    .reg_req_wdata(reg_req_wdata),
    .reg_rsp_valid(reg_rsp_valid),
    .reg_rsp_rdata(reg_rsp_rdata),
    .reg_rsp_error(reg_rsp_error),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN CONTROL
  string test_name;
  int error_count;
  bit monitor_on;
  bit clocks_on;
  bit store_full;
  real go_time;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("[%0.3f us] ERROR %s", $realtime / 1000.0, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.3f us] %s", $realtime / 1000.0, message);
  endfunction

  // RANDOM NUMBERS
  // Own generators, so that the stimulus does not depend on the simulator's seed.
  logic [31:0] rng [10];

  function automatic logic [31:0] random_word(int stream);
    logic [31:0] x;
    x = rng[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    rng[stream] = x;
    return x;
  endfunction

  function automatic int random_range(int stream, int low, int high);
    return low + int'(random_word(stream) % 32'(high - low + 1));
  endfunction

  // CLOCK SOURCES
  real rx_ppm [8];
  real rx_edge [8];

  initial begin
    wait (clocks_on);
    forever begin
      #(CORE_LOW_NS) core_clk = 1'b1;
      #(CORE_HIGH_NS) core_clk = 1'b0;
    end
  end

  initial begin
    wait (clocks_on);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    wait (clocks_on);
    #(2.5);
    forever begin
      #(RING_PERIOD_NS / 2.0);
      scan_clk = ~scan_clk;
    end
  end

  // FAR END STATE
  logic [57:0] scrambler [8];
  logic [191:0] line_bits [8];
  int line_fill [8];
  int skip_bits [8];
  bit realign [8];
  bit los_request [8];
  int los_gap [8];                              // words of signal inside a loss of signal
  longint lane_blocks [8];
  int lane_idle_countdown [8];
  int idle_min;
  int idle_max;
  bit lane_traffic [8];
  int lane_quota [8];                           // packets still to start, -1 for no limit
  int len_min [8];
  int len_max [8];
  int zero_percent [8];
  int false_percent [8];
  int control_percent [8];                      // other control blocks among data blocks
  logic [31:0] word_queue [8][$];
  int word_meta [8][$];                         // -1 fill, else packet * 4 + {last, first}
  int kind_queue [8][$];
  int queued_packets [8];

  // impairments
  int header_errors_left [8];
  int header_error_spacing [8];
  int header_error_countdown [8];
  int header_errors_sent [8];
  real header_error_recovery [8];
  int hec_errors_left [8];
  int hec_errors_sent [8];
  real hec_error_recovery [8];
  int markers_to_drop [8];
  real marker_drop_time [8];
  bit damage_next_segment [8];                  // bad HEC on the first packet after the next marker
  bit damage_second [8];                        // same on the second, behind a LEN 0 first packet
  int markers_sent [8];
  int markers_left [8];                         // unbonded marker slots still sent as markers, -1 for all
  real hec_error_time [8];

  // bonded far end
  bit port_bonded_far [4];
  bit port_traffic [4];
  longint port_slot [4];
  int port_sequence [4];
  int port_idle_countdown [4];
  bit segment_idle [4][MARKER_PERIOD];
  bit lose_marker_segment [4];                  // next marker lost on channel 1, no packets until the one after

  // SCOREBOARD STATE
  logic [31:0] store [8][MAX_WORDS];
  int store_count [8];
  int sent_count [8];
  int sent_first [8][MAX_PACKETS];
  int sent_len [8][MAX_PACKETS];
  int sent_order [8][MAX_PACKETS];
  real sent_start [8][MAX_PACKETS];
  real sent_end [8][MAX_PACKETS];
  bit sent_corrupt [8][MAX_PACKETS];
  bit sent_damage [8][MAX_PACKETS];
  bit sent_delivered [8][MAX_PACKETS];
  int tag_next [8];
  int tag_index [8][8192];
  int next_expected [8];
  int lane_delivered [8];
  int port_delivered [4];
  int delivered_lanes [4][$];                   // lane of each delivered packet, in order
  longint bytes_delivered;
  bit order_check [4];
  int order_from [4];
  int last_order [4];
  real window_from [8][MAX_WINDOWS];
  real window_to [8][MAX_WINDOWS];
  int window_count [8];
  real forbid_from [8];
  real forbid_to [8];
  int lost_unexplained [8];
  int lost_allowed [8];
  int packets_cut;

  function automatic void allow_loss(int lane, real from_ns, real to_ns);
    if (window_count[lane] >= MAX_WINDOWS) begin
      fail("bench loss window table full");
      return;
    end
    window_from[lane][window_count[lane]] = from_ns;
    window_to[lane][window_count[lane]] = to_ns;
    window_count[lane]++;
  endfunction

  function automatic void allow_port_loss(int port, real from_ns, real to_ns);
    allow_loss(2 * port, from_ns, to_ns);
    allow_loss(2 * port + 1, from_ns, to_ns);
  endfunction

  function automatic bit in_window(int lane, real from_ns, real to_ns);
    for (int w = 0; w < window_count[lane]; w++) begin
      if (from_ns <= window_to[lane][w] && to_ns >= window_from[lane][w])
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // PACKET SOURCE
  function automatic void make_packet(int lane, int len, int order);
    int index;
    int first;
    int tag;
    int false_at;
    int false_len;
    bit zero;
    logic [7:0] pdf;
    logic [7:0] hop;
    logic [31:0] word;

    if (sent_count[lane] >= MAX_PACKETS || store_count[lane] + len + 1 > MAX_WORDS) begin
      if (!store_full)
        fail("bench packet store full; shorten the run");
      store_full = 1'b1;
      return;
    end
    index = sent_count[lane];
    sent_count[lane]++;

    // tag in PDF and HopID, PDF never zero
    tag = (tag_next[lane] + 1) % 8192;
    if (tag % 256 == 0)
      tag = (tag + 1) % 8192;
    tag_next[lane] = tag;
    pdf = 8'(tag % 256);
    hop = {lane[2:0], 5'(tag / 256)};

    first = store_count[lane];
    store[lane][first] = header_word(pdf, hop, 8'(len));
    zero = random_range(lane, 0, 99) < zero_percent[lane];
    false_at = -1;
    false_len = 0;
    if (!zero && len >= 2 && random_range(lane, 0, 99) < false_percent[lane]) begin
      false_at = random_range(lane, 0, len - 2);
      false_len = random_range(lane, 0, len - 2 - false_at);
    end

    // A false header predicts its next header inside this payload, where no good header stands.
    for (int i = 0; i < len; i++) begin
      if (zero)
        word = '0;
      else if (i == false_at)
        word = header_word(8'(random_range(lane, 1, 255)), 8'(random_word(lane)), 8'(false_len));
      else begin
        word = random_word(lane);
        if (good_header(word))
          word[31:24] = ~word[31:24];
      end
      store[lane][first + 1 + i] = word;
    end
    store_count[lane] += len + 1;

    sent_first[lane][index] = first;
    sent_len[lane][index] = len;
    sent_order[lane][index] = order;
    sent_start[lane][index] = -1.0;
    sent_end[lane][index] = -1.0;
    sent_corrupt[lane][index] = 1'b0;
    sent_damage[lane][index] = 1'b0;
    sent_delivered[lane][index] = 1'b0;
    tag_index[lane][tag] = index;
    queued_packets[lane]++;
    for (int i = 0; i <= len; i++) begin
      word_queue[lane].push_back(store[lane][first + i]);
      word_meta[lane].push_back(index * 4 + (i == 0 ? 1 : 0) + (i == len ? 2 : 0));
    end
  endfunction

  function automatic logic [31:0] next_word(int lane);
    logic [31:0] word;
    int meta;
    int index;

    if (word_queue[lane].size() == 0) begin
      if (!port_bonded_far[lane / 2] && lane_traffic[lane] && lane_quota[lane] != 0) begin
        make_packet(lane, random_range(lane, len_min[lane], len_max[lane]), 0);
        if (lane_quota[lane] > 0)
          lane_quota[lane]--;
      end
      if (word_queue[lane].size() == 0)
        return FILL_WORD;
    end
    word = word_queue[lane].pop_front();
    meta = word_meta[lane].pop_front();
    if (meta < 0)
      return word;

    index = meta / 4;
    if (meta % 2 == 1) begin
      sent_start[lane][index] = $realtime;
      if (hec_errors_left[lane] > 0 || sent_damage[lane][index]) begin
        if (!sent_damage[lane][index])
          hec_errors_left[lane]--;
        hec_errors_sent[lane]++;
        hec_error_time[lane] = $realtime;
        word[31:24] = word[31:24] ^ 8'h81;
        sent_corrupt[lane][index] = 1'b1;
        allow_loss(lane, $realtime - 100.0, $realtime + hec_error_recovery[lane]);
      end
    end
    if (meta / 2 % 2 == 1) begin
      sent_end[lane][index] = $realtime;
      queued_packets[lane]--;
    end
    return word;
  endfunction

  // Bonded ports plan each marker period at its marker: idle slots alike on both
  // channels, packets alternating from channel 0, and fill words up to the next marker.
  function automatic void plan_segment(int port);
    int data_slots;
    int room [2];
    int made [2];
    int turn;
    int lane;
    int len;

    data_slots = 0;
    for (int offset = 1; offset < MARKER_PERIOD; offset++) begin
      port_idle_countdown[port]--;
      if (port_idle_countdown[port] <= 0) begin
        segment_idle[port][offset] = 1'b1;
        port_idle_countdown[port] = random_range(RNG_SEQUENCE, idle_min, idle_max);
      end
      else begin
        segment_idle[port][offset] = 1'b0;
        data_slots++;
      end
    end

    room[0] = 2 * data_slots;
    room[1] = 2 * data_slots;
    made[0] = 0;
    made[1] = 0;
    turn = 0;
    if (lose_marker_segment[port]) begin
      markers_to_drop[2 * port + 1] = 1;
      lose_marker_segment[port] = 1'b0;
      turn = 2;
    end
    while (turn < 2 && port_traffic[port] && room[turn] > 0 && !store_full) begin
      lane = 2 * port + turn;
      len = random_range(lane, len_min[lane], len_max[lane]);
      if (damage_second[lane] && made[turn] == 0)
        len = 0;
      if (len + 1 > room[turn])
        len = room[turn] - 1;
      make_packet(lane, len, port_sequence[port]);
      if ((damage_next_segment[lane] || (damage_second[lane] && made[turn] == 1)) && !store_full) begin
        sent_damage[lane][sent_count[lane] - 1] = 1'b1;
        damage_next_segment[lane] = 1'b0;
        damage_second[lane] = 1'b0;
      end
      made[turn]++;
      port_sequence[port]++;
      room[turn] -= len + 1;
      turn = 1 - turn;
    end
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < room[c]; i++) begin
        word_queue[2 * port + c].push_back(FILL_WORD);
        word_meta[2 * port + c].push_back(-1);
      end
    end
  endfunction

  function automatic void port_slot_step(int port);
    int offset;
    int kind;

    offset = int'(port_slot[port] % MARKER_PERIOD);
    if (offset == 0) begin
      kind = KIND_MARKER + 256 * int'((port_slot[port] / MARKER_PERIOD) % 256);
      plan_segment(port);
    end
    else if (segment_idle[port][offset])
      kind = KIND_IDLE;
    else
      kind = KIND_DATA;
    port_slot[port]++;
    kind_queue[2 * port].push_back(kind);
    kind_queue[2 * port + 1].push_back(kind);
  endfunction

  function automatic void next_block(int lane, output logic [1:0] sync, output logic [63:0] payload);
    int kind;
    logic [31:0] word0;
    logic [31:0] word1;

    if (port_bonded_far[lane / 2]) begin
      if (kind_queue[lane].size() == 0)
        port_slot_step(lane / 2);
      kind = kind_queue[lane].pop_front();
    end
    else if (lane_blocks[lane] % MARKER_PERIOD == 0) begin
      kind = KIND_MARKER + 256 * int'((lane_blocks[lane] / MARKER_PERIOD) % 256);
      if (markers_left[lane] == 0)
        kind = KIND_IDLE;
      else if (markers_left[lane] > 0)
        markers_left[lane]--;
    end
    else begin
      lane_idle_countdown[lane]--;
      if (lane_idle_countdown[lane] <= 0) begin
        kind = KIND_IDLE;
        lane_idle_countdown[lane] = random_range(lane, idle_min, idle_max);
      end
      else if (random_range(lane, 0, 99) < control_percent[lane])
        kind = KIND_OTHER;
      else
        kind = KIND_DATA;
    end
    lane_blocks[lane]++;

    case (kind % 256)
      KIND_MARKER: begin
        sync = SYNC_CONTROL;
        if (markers_to_drop[lane] > 0) begin
          markers_to_drop[lane]--;
          marker_drop_time[lane] = $realtime;
          payload = {56'h0, TYPE_IDLE};
        end
        else begin
          payload = {48'h0, 8'(kind / 256), TYPE_MARKER};
          markers_sent[lane]++;
        end
      end
      KIND_IDLE: begin
        sync = SYNC_CONTROL;
        payload = {56'h0, TYPE_IDLE};
      end
      KIND_OTHER: begin
        sync = SYNC_CONTROL;
        payload = {random_word(lane), random_word(lane)};
        if (payload[7:0] == TYPE_IDLE || payload[7:0] == TYPE_MARKER)
          payload[7:0] = 8'h78;
      end
      default: begin
        word0 = next_word(lane);
        word1 = next_word(lane);
        sync = SYNC_DATA;
        payload = {word1, word0};
      end
    endcase
  endfunction

  // LINE ENCODER
  function automatic void append_block(int lane);
    logic [1:0] sync;
    logic [63:0] payload;
    logic [63:0] scrambled;
    logic bit_out;

    next_block(lane, sync, payload);
    for (int i = 0; i < 64; i++) begin
      bit_out = payload[i] ^ scrambler[lane][38] ^ scrambler[lane][57];
      scrambled[i] = bit_out;
      scrambler[lane] = {scrambler[lane][56:0], bit_out};
    end

    if (header_errors_left[lane] > 0) begin
      if (header_error_countdown[lane] <= 0) begin
        sync = random_word(lane) % 2 == 0 ? 2'b00 : 2'b11;
        header_errors_left[lane]--;
        header_errors_sent[lane]++;
        header_error_countdown[lane] = header_error_spacing[lane];
        allow_loss(lane, $realtime - 100.0, $realtime + header_error_recovery[lane]);
      end
      else
        header_error_countdown[lane]--;
    end

    line_bits[lane] = line_bits[lane] | (192'({scrambled, sync}) << line_fill[lane]);
    line_fill[lane] += 66;
  endfunction

  function automatic void line_word(int lane);
    logic [31:0] word;

    if (realign[lane]) begin
      skip_bits[lane] = random_range(lane, 1, 65);
      realign[lane] = 1'b0;
    end
    while (line_fill[lane] < 32 + skip_bits[lane])
      append_block(lane);
    if (skip_bits[lane] > 0) begin
      line_bits[lane] = line_bits[lane] >> skip_bits[lane];
      line_fill[lane] -= skip_bits[lane];
      skip_bits[lane] = 0;
    end
    word = line_bits[lane][31:0];
    line_bits[lane] = line_bits[lane] >> 32;
    line_fill[lane] -= 32;
    if (phy_los[lane])
      word = random_word(lane);
    phy_data[lane] = word;
  endfunction

  // The far end changes PHY inputs on the falling edge, half a period from the capture edge.
  for (genvar k = 0; k < 8; k++) begin : lane_source
    initial begin
      wait (clocks_on);
      rx_edge[k] = $realtime + 0.01 * real'(random_range(k, 0, 300));
      forever begin
        rx_edge[k] = rx_edge[k] + RX_PERIOD_NS / (2.0 * (1.0 + 1.0e-6 * rx_ppm[k]));
        #(rx_edge[k] - $realtime);
        rx_clk[k] = ~rx_clk[k];
      end
    end

    always @(negedge rx_clk[k]) begin
      logic los_next;
      los_next = los_request[k];
      if (los_gap[k] > 0) begin
        los_next = 1'b0;
        los_gap[k]--;
      end
      if (phy_los[k] && !los_next)
        realign[k] = 1'b1;
      phy_los[k] = los_next;
      line_word(k);
    end
  end

  // SWITCH SIDE
  int ready_mode [4];
  int ready_percent [4];
  logic [127:0] packet_words [4][17];
  int packet_length [4];
  bit packet_open [4];
  bit held [4];
  logic [127:0] held_data [4];
  logic [3:0] held_flags [4];
  longint core_cycle;
  int core_reset_cycles;
  bit measure [4];
  longint measure_first [4];
  longint measure_last [4];
  int measure_words [4];

  function automatic void check_packet(int port, logic [1:0] dwords);
    logic [31:0] header;
    logic [31:0] seen;
    logic [31:0] expected;
    int len;
    int lane;
    int tag;
    int index;
    int words;

    header = packet_words[port][0][31:0];
    len = int'(header[23:16]);
    lane = int'(header[15:13]);
    tag = int'({header[12:8], header[7:0]});
    words = packet_length[port];

    if (!good_header(header) || header[7:0] == 8'h00) begin
      fail($sformatf("port %0d delivered a packet with header %08x, which the far end never sent", port, header));
      return;
    end
    if (lane / 2 != port) begin
      fail($sformatf("port %0d delivered a packet of lane %0d", port, lane));
      return;
    end
    if (words != output_words(len) || int'(dwords) != len % 4) begin
      fail($sformatf("port %0d packet with LEN %0d came as %0d words, last dwords %0d", port, len, words, dwords));
      return;
    end
    index = tag_index[lane][tag];
    if (index < 0) begin
      fail($sformatf("port %0d delivered header %08x, which the far end never sent", port, header));
      return;
    end
    for (int i = 0; i < 4 * words; i++) begin
      seen = packet_words[port][i / 4][32 * (i % 4) +: 32];
      expected = i <= len ? store[lane][sent_first[lane][index] + i] : 32'h0;
      if (seen != expected) begin
        fail($sformatf("port %0d lane %0d packet %0d word %0d is %08x, sent %08x", port, lane, index, i, seen, expected));
        return;
      end
    end
    if (sent_delivered[lane][index]) begin
      fail($sformatf("port %0d delivered lane %0d packet %0d twice", port, lane, index));
      return;
    end
    if (index < next_expected[lane])
      fail($sformatf("port %0d delivered lane %0d packet %0d after packet %0d", port, lane, index, next_expected[lane] - 1));
    else
      next_expected[lane] = index + 1;
    if (order_check[port] && sent_order[lane][index] >= order_from[port]) begin
      if (sent_order[lane][index] <= last_order[port])
        fail($sformatf("bonded port %0d delivered far-end packet %0d after %0d", port, sent_order[lane][index], last_order[port]));
      last_order[port] = sent_order[lane][index];
    end
    if (sent_start[lane][index] >= forbid_from[lane] && sent_start[lane][index] <= forbid_to[lane])
      fail($sformatf("port %0d delivered lane %0d packet %0d sent at %0.3f us, which must have been discarded",
                     port, lane, index, sent_start[lane][index] / 1000.0));
    sent_delivered[lane][index] = 1'b1;
    delivered_lanes[port].push_back(lane);
    lane_delivered[lane]++;
    port_delivered[port]++;
    bytes_delivered += 4 * (len + 1);
  endfunction

  function automatic void take_word(int port);
    if (!packet_open[port]) begin
      if (!sw_sop[port]) begin
        fail($sformatf("port %0d moved a word outside a packet without sop", port));
        return;
      end
      packet_open[port] = 1'b1;
      packet_length[port] = 0;
    end
    else if (sw_sop[port]) begin
      fail($sformatf("port %0d started a packet inside an open one", port));
      packet_length[port] = 0;
    end
    if (packet_length[port] >= 17) begin
      fail($sformatf("port %0d packet longer than 17 words", port));
      packet_open[port] = 1'b0;
      return;
    end
    packet_words[port][packet_length[port]] = sw_data[port];
    packet_length[port]++;
    if (!sw_eop[port] && sw_dwords[port] != 2'd3)
      fail($sformatf("port %0d dwords %0d on a word that is not the last", port, sw_dwords[port]));
    if (sw_eop[port]) begin
      check_packet(port, sw_dwords[port]);
      packet_open[port] = 1'b0;
    end
    if (measure[port]) begin
      if (measure_words[port] == 0)
        measure_first[port] = core_cycle + 1;
      measure_last[port] = core_cycle + 1;
      measure_words[port]++;
    end
  endfunction

  always @(posedge core_clk)
    core_cycle++;

  // Outputs are sampled and ready is driven on the falling edge; a word moves at the
  // next rising edge when valid and the ready set here are both high.
  always @(negedge core_clk) begin
    logic ready;
    if (!core_rst_n)
      core_reset_cycles++;
    else
      core_reset_cycles = 0;
    for (int p = 0; p < 4; p++) begin
      case (ready_mode[p])
        READY_HIGH: ready = 1'b1;
        READY_LOW: ready = 1'b0;
        default: ready = random_range(RNG_SWITCH, 0, 99) < ready_percent[p];
      endcase
      sw_ready[p] = ready;
      if (monitor_on) begin
        if (!core_rst_n) begin
          if (core_reset_cycles >= 2 && sw_valid[p])
            fail($sformatf("sw%0d_valid high while core_rst_n is asserted", p));
          if (packet_open[p])
            packets_cut++;
          packet_open[p] = 1'b0;
          held[p] = 1'b0;
        end
        else begin
          if (held[p] && (!sw_valid[p] || sw_data[p] != held_data[p]
                          || {sw_sop[p], sw_eop[p], sw_dwords[p]} != held_flags[p]))
            fail($sformatf("port %0d word changed before it moved", p));
          if (sw_valid[p] && ready) begin
            take_word(p);
            held[p] = 1'b0;
          end
          else begin
            held[p] = sw_valid[p];
            held_data[p] = sw_data[p];
            held_flags[p] = {sw_sop[p], sw_eop[p], sw_dwords[p]};
          end
        end
      end
    end
  end

  // HOST SIDE
  localparam int HOST_IDLE = 0;
  localparam int HOST_REQUEST = 1;
  localparam int HOST_TAKEN = 2;
  localparam int HOST_WAIT = 3;

  bit host_queue_write [$];
  logic [15:0] host_queue_addr [$];
  logic [31:0] host_queue_wdata [$];
  int host_issued;
  int host_done;
  int host_state;
  int host_cycles;
  logic [31:0] host_rdata;
  bit host_error;
  bit host_lost;
  real host_taken_time;
  real host_response_time;
  int ring_reset_cycles;

  function automatic void host_finish(bit lost);
    host_lost = lost;
    host_done++;
    host_state = HOST_IDLE;
    reg_req_valid = 1'b0;
  endfunction

  // Every host check and drive happens on the falling edge of ring_clk.
  always @(negedge ring_clk) begin
    if (!ring_rst_n)
      ring_reset_cycles++;
    else
      ring_reset_cycles = 0;

    if (monitor_on) begin
      if (ring_reset_cycles >= 2 && reg_req_ready)
        fail("reg_req_ready high while ring_rst_n is asserted");
      if (ring_reset_cycles >= 2 && reg_rsp_valid)
        fail("reg_rsp_valid high while ring_rst_n is asserted");
      if ((host_state == HOST_TAKEN || host_state == HOST_WAIT) && reg_req_ready)
        fail("reg_req_ready high while a request is outstanding");
      if (reg_rsp_valid && ring_rst_n && host_state != HOST_TAKEN && host_state != HOST_WAIT)
        fail("response without a request");
    end

    case (host_state)
      HOST_TAKEN, HOST_WAIT: begin
        reg_req_valid = 1'b0;
        host_cycles++;
        if (!ring_rst_n)
          host_finish(1'b1);
        else if (reg_rsp_valid) begin
          host_rdata = reg_rsp_rdata;
          host_error = reg_rsp_error;
          host_response_time = $realtime;
          if ((reg_req_write || reg_rsp_error) && reg_rsp_rdata != 32'h0)
            fail($sformatf("rdata %08x on a write or error response to %04x", reg_rsp_rdata, reg_req_addr));
          host_finish(1'b0);
        end
        else if (host_cycles > 1100) begin
          fail($sformatf("no response to the access of %04x", reg_req_addr));
          host_error = 1'b1;
          host_finish(1'b1);
        end
        else
          host_state = HOST_WAIT;
      end
      HOST_REQUEST: begin
        host_cycles++;
        if (host_cycles > 4000) begin
          fail($sformatf("request to %04x never taken", reg_req_addr));
          host_error = 1'b1;
          host_finish(1'b1);
        end
        else if (reg_req_ready && ring_rst_n) begin
          host_state = HOST_TAKEN;
          host_cycles = 0;
          host_taken_time = $realtime;
        end
      end
      default: ;
    endcase

    if (host_state == HOST_IDLE && host_queue_addr.size() > 0) begin
      reg_req_write = host_queue_write.pop_front();
      reg_req_addr = host_queue_addr.pop_front();
      reg_req_wdata = host_queue_wdata.pop_front();
      reg_req_valid = 1'b1;
      host_state = HOST_REQUEST;
      host_cycles = 0;
      host_rdata = '0;
      host_error = 1'b0;
      if (reg_req_ready && ring_rst_n) begin
        host_state = HOST_TAKEN;
        host_taken_time = $realtime;
      end
    end
  end

  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit lost);
    int ticket;
    ticket = host_issued;
    host_issued++;
    host_queue_write.push_back(write);
    host_queue_addr.push_back(addr);
    host_queue_wdata.push_back(wdata);
    wait (host_done > ticket);
    rdata = host_rdata;
    error = host_error;
    lost = host_lost;
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    bit error;
    bit lost;
    reg_access(1'b0, addr, 32'h0, data, error, lost);
    if (lost || error)
      fail($sformatf("read of %04x answered %s", addr, lost ? "nothing" : "an error"));
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    bit lost;
    reg_access(1'b1, addr, data, rdata, error, lost);
    if (lost || error)
      fail($sformatf("write of %04x answered %s", addr, lost ? "nothing" : "an error"));
  endtask

  task automatic check_read(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] expected,
                            input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s: %04x reads %08x, expected %08x under mask %08x", what, addr, data, expected, mask));
  endtask

  task automatic check_error(input logic [15:0] addr, input string what);
    logic [31:0] data;
    bit error;
    bit lost;
    reg_access(1'b0, addr, 32'h0, data, error, lost);
    if (lost || !error)
      fail($sformatf("%s: read of %04x answered %s, expected an error", what, addr, lost ? "nothing" : "without error"));
  endtask

  // time from the request moving to its response
  task automatic timed_read(input logic [15:0] addr, output logic [31:0] data, output bit error, output real latency);
    bit lost;
    reg_access(1'b0, addr, 32'h0, data, error, lost);
    latency = host_response_time - host_taken_time;
    if (lost)
      fail($sformatf("no response to the read of %04x", addr));
  endtask

  task automatic read_count(input logic [15:0] addr, output int count);
    logic [31:0] data;
    reg_read(addr, data);
    count = int'(data[15:0]);
    if (data[31:16] != 16'h0)
      fail($sformatf("counter %04x reads %08x, upper bits set", addr, data));
  endtask

  task automatic check_count(input logic [15:0] addr, input int low, input int high, input string what);
    int count;
    read_count(addr, count);
    note($sformatf("%s: %04x counts %0d", what, addr, count));
    if (count < low || count > high) begin
      if (low == high)
        fail($sformatf("%s: counter %04x is %0d, expected %0d", what, addr, count, low));
      else
        fail($sformatf("%s: counter %04x is %0d, expected %0d to %0d", what, addr, count, low, high));
    end
  endtask

  // SEQUENCE HELPERS
  task automatic wait_ns(real ns);
    #(ns);
  endtask

  task automatic wait_until(real ns);
    if (ns > $realtime)
      #(ns - $realtime);
  endtask

  // Half a nanosecond before a falling edge of ring_clk, so that a request queued now
  // is presented on that edge and can move on the next rising edge.
  task automatic before_ring_fall();
    @(negedge ring_clk);
    #(RING_PERIOD_NS - 0.5);
  endtask

  task automatic set_los(int lane, bit value);
    los_request[lane] = value;
  endtask

  task automatic bring_up(logic [7:0] los_mask);
    for (int k = 0; k < 8; k++) begin
      los_request[k] = los_mask[k];
      phy_los[k] = los_mask[k];
    end
    clocks_on = 1'b1;
    wait_until(60.2);
    rx_rst_n = '1;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_ns(100.0);
    monitor_on = 1'b1;
  endtask

  // Unbonded lanes start at once; bonded ports start at their next marker.
  task automatic start_traffic();
    go_time = $realtime;
    for (int p = 0; p < 4; p++) begin
      if (port_bonded_far[p]) begin
        port_traffic[p] = 1'b1;
        order_from[p] = port_sequence[p];
        last_order[p] = -1;
      end
      else begin
        lane_traffic[2 * p] = 1'b1;
        lane_traffic[2 * p + 1] = 1'b1;
      end
    end
    note("traffic on");
  endtask

  task automatic stop_traffic();
    int busy;
    for (int k = 0; k < 8; k++)
      lane_traffic[k] = 1'b0;
    for (int p = 0; p < 4; p++)
      port_traffic[p] = 1'b0;
    for (int n = 0; n < 100; n++) begin
      busy = 0;
      for (int k = 0; k < 8; k++)
        busy += queued_packets[k];
      if (busy == 0)
        break;
      wait_ns(100.0);
    end
    note("traffic off");
  endtask

  // Packets still on their way at the cut-off are left out.
  function automatic void account(real cutoff = 1.0e12);
    real finish;
    for (int k = 0; k < 8; k++) begin
      lost_unexplained[k] = 0;
      lost_allowed[k] = 0;
      for (int i = 0; i < sent_count[k]; i++) begin
        if (sent_start[k][i] < 0.0 || sent_delivered[k][i])
          continue;
        finish = sent_end[k][i] < 0.0 ? $realtime : sent_end[k][i];
        if (finish > cutoff)
          continue;
        if (sent_corrupt[k][i] || in_window(k, sent_start[k][i], finish))
          lost_allowed[k]++;
        else begin
          lost_unexplained[k]++;
          if (lost_unexplained[k] <= 3)
            note($sformatf("lane %0d packet %0d (LEN %0d, sent %0.3f to %0.3f us) was not delivered",
                           k, i, sent_len[k][i], sent_start[k][i] / 1000.0, finish / 1000.0));
        end
      end
      note($sformatf("lane %0d: %0d packets sent, %0d delivered, %0d lost where allowed, %0d lost otherwise",
                     k, sent_count[k], lane_delivered[k], lost_allowed[k], lost_unexplained[k]));
    end
  endfunction

  function automatic int port_unexplained(int port);
    return lost_unexplained[2 * port] + lost_unexplained[2 * port + 1];
  endfunction

  task automatic expect_no_loss(int port);
    if (port_unexplained(port) != 0)
      fail($sformatf("port %0d lost %0d packets where nothing may be lost", port, port_unexplained(port)));
  endtask

  // A lane delivers again after an event: some packet sent after the given time arrived.
  task automatic expect_delivery_after(int lane, real from_ns);
    bit found;
    found = 1'b0;
    for (int i = 0; i < sent_count[lane]; i++)
      if (sent_delivered[lane][i] && sent_start[lane][i] >= from_ns)
        found = 1'b1;
    if (!found)
      fail($sformatf("lane %0d delivered nothing sent after %0.3f us", lane, from_ns / 1000.0));
  endtask

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  // RUN: WORKLOAD
  task automatic run_workload();
    longint bytes_sent;
    real percent;
    int marker_base;
    int marker_end;

    port_bonded_far[2] = 1'b1;
    port_bonded_far[3] = 1'b1;
    bring_up(8'h00);
    check_read(top_addr(BOND), 32'hFFFF_FFFF, 32'h0, "BOND at reset");
    reg_write(top_addr(BOND), 32'hC);
    check_read(top_addr(MARKER_TIMEOUT), 32'hFFFF_FFFF, 32'd256, "MARKER_TIMEOUT at reset");
    check_read(lane_addr(3, BER_WINDOW), 32'hFFFF_FFFF, 32'd40288, "BER_WINDOW at reset");
    wait_until(GO_NS);
    reg_write(port_addr(2, RESYNC_COUNT), 32'h0);
    reg_write(port_addr(3, RESYNC_COUNT), 32'h0);
    order_check[2] = 1'b1;
    order_check[3] = 1'b1;
    start_traffic();
    reg_write(lane_addr(5, MARKER_COUNT), 32'h0);
    marker_base = markers_sent[5];
    wait_ns(24000.0);
    stop_traffic();
    wait_ns(1500.0);
    account();

    bytes_sent = 0;
    for (int k = 0; k < 8; k++)
      for (int i = 0; i < sent_count[k]; i++)
        if (sent_start[k][i] >= 0.0)
          bytes_sent += 4 * (sent_len[k][i] + 1);
    percent = bytes_sent == 0 ? 0.0 : 100.0 * real'(bytes_delivered) / real'(bytes_sent);
    note($sformatf("%0d packet bytes sent, %0d delivered", bytes_sent, bytes_delivered));
    $display("FIGURE line_rate_pct %0.3f", percent);
    for (int k = 0; k < 8; k++)
      if (lost_unexplained[k] + lost_allowed[k] != 0)
        fail($sformatf("workload lost %0d packets of lane %0d", lost_unexplained[k] + lost_allowed[k], k));

    for (int p = 0; p < 4; p++) begin
      check_count(port_addr(p, PORT_PACKET_COUNT), port_delivered[p], port_delivered[p], "packets sent to the switch");
      check_count(port_addr(p, DROP_COUNT), 0, 0, "drops in the workload");
    end
    check_count(port_addr(2, RESYNC_COUNT), 0, 0, "resynchronizations in the workload");
    for (int p = 0; p < 4; p++)
      check_read(port_addr(p, PORT_STATUS), 32'h7, p >= 2 ? 32'h1 : 32'h0, "port status in the workload");

    // lane status, straps and a clean lane's counters
    for (int k = 0; k < 8; k++) begin
      check_read(lane_addr(k, RX_STATUS), 32'h7, 32'h1, "rx status in the workload");
      check_read(lane_addr(k, CORE_STATUS), 32'h7F, 32'h2A, "core status in the workload");
      check_read(lane_addr(k, LANE_ID) | 16'h3, 32'hFFFF_FFFF, 32'(k), "lane ID, low address bits ignored");
    end
    reg_write(lane_addr(6, LANE_ID), 32'h5);
    check_read(lane_addr(6, LANE_ID), 32'hFFFF_FFFF, 32'h6, "write to a read-only register ignored");
    check_count(lane_addr(3, LOCK_LOSS_COUNT), 0, 0, "clean lane");
    check_count(lane_addr(3, HEADER_ERROR_COUNT), 0, 0, "clean lane");
    check_count(lane_addr(3, HI_BER_COUNT), 0, 0, "clean lane");
    check_count(lane_addr(3, HEC_ERROR_COUNT), 0, 0, "clean lane");
    check_count(lane_addr(3, ABORT_COUNT), 0, 0, "clean lane");
    check_count(lane_addr(0, IDLE_DROP_COUNT), 0, 0, "no compensation needed within 100 ppm");
    check_count(lane_addr(7, IDLE_INSERT_COUNT), 0, 0, "no compensation needed within 100 ppm");
    marker_end = markers_sent[5];
    check_count(lane_addr(5, MARKER_COUNT), marker_end - marker_base - 1, marker_end - marker_base + 1, "marker words");
  endtask

  // RUN: DRAIN
  // Each port gets eight maximum packets on one channel, channel 0 on ports 0 and 2 and
  // channel 1 on ports 1 and 3, with ready low; seven fit and the eighth is dropped.
  task automatic run_drain();
    real rate;
    real slowest;
    longint cycles;
    int sender;
    bit busy;

    for (int p = 0; p < 4; p++) begin
      sender = 2 * p + p % 2;
      len_min[sender] = MAX_LEN;
      len_max[sender] = MAX_LEN;
      lane_quota[sender] = 8;
      ready_mode[p] = READY_LOW;
    end
    bring_up(8'h00);
    wait_until(GO_NS);
    for (int p = 0; p < 4; p++)
      lane_traffic[2 * p + p % 2] = 1'b1;
    go_time = $realtime;

    do begin
      wait_ns(100.0);
      busy = 1'b0;
      for (int p = 0; p < 4; p++)
        if (lane_quota[2 * p + p % 2] != 0 || queued_packets[2 * p + p % 2] != 0)
          busy = 1'b1;
    end while (busy);
    wait_ns(1000.0);
    for (int p = 0; p < 4; p++) begin
      if (!sw_valid[p])
        fail($sformatf("port %0d holds no word with ready low", p));
      check_count(port_addr(p, DROP_COUNT), 1, 1, "eighth maximum packet dropped");
    end

    // drain the seven held packets of every port at once
    @(posedge core_clk);
    for (int p = 0; p < 4; p++) begin
      measure[p] = 1'b1;
      ready_mode[p] = READY_HIGH;
    end
    wait_ns(500.0);
    slowest = 2.0;
    for (int p = 0; p < 4; p++) begin
      measure[p] = 1'b0;
      cycles = measure_last[p] - measure_first[p] + 1;
      rate = measure_words[p] == 0 ? 0.0 : real'(measure_words[p]) / real'(cycles);
      note($sformatf("port %0d drained %0d words in %0d cycles", p, measure_words[p], cycles));
      if (rate < slowest)
        slowest = rate;
      if (measure_words[p] != 7 * output_words(MAX_LEN))
        fail($sformatf("port %0d drained %0d words, expected %0d", p, measure_words[p], 7 * output_words(MAX_LEN)));
      sender = 2 * p + p % 2;
      for (int i = 0; i < 8; i++)
        if (sent_delivered[sender][i] != (i < 7))
          fail($sformatf("lane %0d packet %0d %s", sender, i, i < 7 ? "not delivered" : "delivered, but it found no room"));
    end
    $display("FIGURE drain_words_per_cycle %0.4f", slowest);
    if (slowest < 1.0)
      fail("drain of a staging buffer left gaps");

    // counter clear
    reg_write(port_addr(0, DROP_COUNT), 32'h1234);
    check_count(port_addr(0, DROP_COUNT), 0, 0, "drop counter cleared by a write");

    stop_traffic();
    wait_ns(500.0);
    account();
    for (int p = 0; p < 4; p++)
      if (port_unexplained(p) != 1)
        fail($sformatf("port %0d lost %0d packets, DROP_COUNT said 1", p, port_unexplained(p)));

    // Three maximum packets on each channel of every port wait behind ready low. The reader
    // can start one of them before ready rises and must then take the channels in turn.
    for (int p = 0; p < 4; p++) begin
      ready_mode[p] = READY_LOW;
      delivered_lanes[p].delete();
    end
    for (int k = 0; k < 8; k++) begin
      len_min[k] = MAX_LEN;
      len_max[k] = MAX_LEN;
      lane_quota[k] = 3;
      lane_traffic[k] = 1'b1;
    end
    wait_for_lanes(1'b0);
    wait_ns(800.0);
    for (int p = 0; p < 4; p++)
      ready_mode[p] = READY_HIGH;
    wait_ns(300.0);
    for (int p = 0; p < 4; p++) begin
      string lanes;
      bit turns;
      lanes = "";
      turns = delivered_lanes[p].size() == 6;
      foreach (delivered_lanes[p][i]) begin
        lanes = {lanes, $sformatf(" %0d", delivered_lanes[p][i])};
        if (i > 0 && delivered_lanes[p][i] == delivered_lanes[p][i - 1])
          turns = 1'b0;
      end
      note($sformatf("port %0d took packets from lanes%s", p, lanes));
      if (!turns)
        fail($sformatf("port %0d did not take three packets from each channel in turn: lanes%s", p, lanes));
    end
  endtask

  // RUN: PPM
  task automatic run_ppm();
    int expected;

    for (int k = 0; k < 8; k++)
      rx_ppm[k] = (k == 0 || k == 2 || k == 4 || k == 5) ? 5000.0 : -5000.0;
    idle_min = 16;
    idle_max = 48;
    port_bonded_far[2] = 1'b1;
    port_bonded_far[3] = 1'b1;
    bring_up(8'h00);
    reg_write(top_addr(BOND), 32'hC);
    wait_until(GO_NS);
    order_check[2] = 1'b1;
    order_check[3] = 1'b1;
    start_traffic();
    wait_ns(36000.0);
    stop_traffic();
    wait_ns(1500.0);
    account();
    for (int p = 0; p < 4; p++)
      expect_no_loss(p);
    for (int k = 0; k < 8; k++)
      if (lost_allowed[k] != 0)
        fail($sformatf("lane %0d lost %0d packets", k, lost_allowed[k]));

    // one block in 200 to compensate, 8 of them taken by the first fill from 16 to 24
    expected = int'(($realtime - GO_NS) / BLOCK_NS * 0.005);
    note($sformatf("about %0d compensation blocks per lane expected", expected));
    check_count(lane_addr(0, IDLE_DROP_COUNT), expected / 2, expected + 16, "idle drops of a fast lane");
    check_count(lane_addr(4, IDLE_DROP_COUNT), expected / 2, expected + 16, "idle drops of a fast bonded lane");
    check_count(lane_addr(1, IDLE_INSERT_COUNT), expected / 2, expected + 16, "idle inserts of a slow lane");
    check_count(lane_addr(7, IDLE_INSERT_COUNT), expected / 2, expected + 16, "idle inserts of a slow bonded lane");
    check_count(lane_addr(0, IDLE_INSERT_COUNT), 0, 0, "idle inserts of a fast lane");
    check_count(lane_addr(1, IDLE_DROP_COUNT), 0, 0, "idle drops of a slow lane");
  endtask

  // RUN: RESETS
  task automatic run_resets();
    real start;
    real release_time;
    logic [31:0] data;
    bit error;
    bit lost;
    int count2;
    int count3;

    port_bonded_far[2] = 1'b1;
    port_bonded_far[3] = 1'b1;
    bring_up(8'h00);
    reg_write(top_addr(BOND), 32'hC);
    reg_write(top_addr(MARKER_TIMEOUT), 32'd300);
    reg_write(lane_addr(2, BER_WINDOW), 32'd1234);
    reg_write(lane_addr(7, BER_WINDOW), 32'd1234);
    check_error(lane_addr(1, 12'h0F0), "unused rx address");
    check_error({4'hA, 12'h000}, "no such target");
    wait_until(GO_NS);
    order_check[2] = 1'b1;
    order_check[3] = 1'b1;
    start_traffic();

    // rx reset of an unbonded lane
    wait_ns(1500.0 + 0.1 * real'(random_range(RNG_SEQUENCE, 0, 3000)));
    start = $realtime;
    rx_rst_n[2] = 1'b0;
    note("rx_rst2_n asserted");
    wait_ns(50.0);
    check_error(lane_addr(2, RX_STATUS), "rx domain of lane 2 in reset");
    check_read(lane_addr(2, CORE_STATUS), 32'h0, 32'h0, "core domain of lane 2 beside its rx reset");
    before_ring_fall();
    release_time = $realtime;
    rx_rst_n[2] = 1'b1;
    reg_access(1'b0, lane_addr(2, BER_WINDOW), 32'h0, data, error, lost);
    if (lost)
      fail("no response to the access in the first cycle after rx_rst2_n");
    else if (!error && data != 32'd40288)
      fail($sformatf("BER_WINDOW of lane 2 reads %0d in the first cycle after its reset", data));
    allow_loss(2, start - 400.0, release_time + 2500.0);
    wait_ns(2500.0);
    check_read(lane_addr(2, BER_WINDOW), 32'hFFFF_FFFF, 32'd40288, "BER_WINDOW after rx reset");
    check_read(lane_addr(2, RX_STATUS), 32'h7, 32'h1, "lane 2 relocked after rx reset");
    check_count(lane_addr(2, LOCK_LOSS_COUNT), 0, 0, "lock losses counted since the rx reset");
    check_count(lane_addr(2, ABORT_COUNT), 1, 3, "packet aborted by the rx reset");

    // rx reset of a bonded channel
    reg_write(port_addr(2, RESYNC_COUNT), 32'h0);
    start = $realtime;
    rx_rst_n[5] = 1'b0;
    note("rx_rst5_n asserted");
    wait_ns(200.0 + 0.1 * real'(random_range(RNG_SEQUENCE, 0, 1000)));
    rx_rst_n[5] = 1'b1;
    allow_port_loss(2, start - 1500.0, $realtime + 4500.0);
    wait_ns(4500.0);
    check_count(port_addr(2, RESYNC_COUNT), 1, 4, "resynchronization after an rx reset of a bonded channel");
    check_read(port_addr(2, PORT_STATUS), 32'h3, 32'h1, "port 2 bonded and merging again");

    // core reset
    start = $realtime;
    core_rst_n = 1'b0;
    note("core_rst_n asserted");
    order_check[2] = 1'b0;
    order_check[3] = 1'b0;
    wait_ns(50.0);
    check_error(top_addr(BOND), "top in core reset");
    check_error(lane_addr(3, CORE_STATUS), "lane core domain in reset");
    check_read(lane_addr(3, RX_STATUS), 32'h1, 32'h1, "rx keeps lock through a core reset");
    before_ring_fall();
    release_time = $realtime;
    core_rst_n = 1'b1;
    reg_access(1'b0, top_addr(BOND), 32'h0, data, error, lost);
    if (lost)
      fail("no response to the access in the first cycle after core_rst_n");
    else if (!error && data != 32'h0)
      fail($sformatf("BOND reads %08x in the first cycle after core reset", data));
    for (int k = 0; k < 8; k++)
      allow_loss(k, start - 2000.0, release_time + 2500.0);
    check_read(top_addr(BOND), 32'hFFFF_FFFF, 32'h0, "BOND after core reset");
    check_read(top_addr(MARKER_TIMEOUT), 32'hFFFF_FFFF, 32'd256, "MARKER_TIMEOUT after core reset");
    check_count(lane_addr(3, LOCK_LOSS_COUNT), 0, 0, "lock kept through core reset");
    check_read(lane_addr(7, BER_WINDOW), 32'hFFFF_FFFF, 32'd1234, "rx configuration kept through core reset");
    reg_write(top_addr(BOND), 32'hC);
    allow_port_loss(2, start - 2000.0, $realtime + 4000.0);
    allow_port_loss(3, start - 2000.0, $realtime + 4000.0);
    wait_ns(2000.0);
    order_from[2] = port_sequence[2];
    order_from[3] = port_sequence[3];
    order_check[2] = 1'b1;
    order_check[3] = 1'b1;
    wait_ns(2500.0);

    // ring reset with a read in flight
    reg_write(top_addr(MARKER_TIMEOUT), 32'd300);
    fork
      reg_access(1'b0, lane_addr(6, LANE_ID), 32'h0, data, error, lost);
    join_none
    wait (host_state == HOST_WAIT);
    wait_ns(20.0);
    ring_rst_n = 1'b0;
    note("ring_rst_n asserted");
    wait (host_done == host_issued);
    if (!lost)
      fail("the access in flight at ring reset was answered");
    wait_ns(100.0);
    before_ring_fall();
    release_time = $realtime;
    ring_rst_n = 1'b1;
    reg_access(1'b0, lane_addr(7, BER_WINDOW), 32'h0, data, error, lost);
    if (lost || error)
      fail("the request in the first cycle after ring reset was not performed");
    else if (data != 32'd1234)
      fail($sformatf("BER_WINDOW of lane 7 reads %0d after ring reset, configured 1234", data));
    if (host_taken_time - release_time > 3.0 * RING_PERIOD_NS + 1.0)
      fail($sformatf("reg_req_ready rose %0.1f ns after ring reset", host_taken_time - release_time));
    check_read(top_addr(MARKER_TIMEOUT), 32'hFFFF_FFFF, 32'd300, "MARKER_TIMEOUT kept through ring reset");
    check_read(top_addr(BOND), 32'hFFFF_FFFF, 32'hC, "BOND kept through ring reset");

    // a zero marker wait resynchronizes bonded ports whose markers meet a cycle apart
    reg_write(port_addr(2, RESYNC_COUNT), 32'h0);
    reg_write(port_addr(3, RESYNC_COUNT), 32'h0);
    start = $realtime;
    order_check[2] = 1'b0;
    order_check[3] = 1'b0;
    reg_write(top_addr(MARKER_TIMEOUT), 32'h0);
    wait_ns(3000.0);
    reg_write(top_addr(MARKER_TIMEOUT), 32'd256);
    allow_port_loss(2, start - 500.0, $realtime + 2500.0);
    allow_port_loss(3, start - 500.0, $realtime + 2500.0);
    read_count(port_addr(2, RESYNC_COUNT), count2);
    read_count(port_addr(3, RESYNC_COUNT), count3);
    note($sformatf("resynchronizations with MARKER_TIMEOUT 0: %0d and %0d", count2, count3));
    if (count2 + count3 == 0)
      fail("MARKER_TIMEOUT 0 caused no resynchronization");
    wait_ns(2500.0);

    stop_traffic();
    wait_ns(1500.0);
    account();
    for (int p = 0; p < 4; p++)
      expect_no_loss(p);
    expect_delivery_after(2, release_time);
    expect_delivery_after(5, release_time);
  endtask

  // RUN: ERRORS
  int los_pulses_done;

  // three short losses of signal, each followed by time to relock
  task automatic los_pulses(int lane);
    real los_on;
    for (int n = 0; n < 3; n++) begin
      wait_ns(200.0 + 0.1 * real'(random_range(RNG_SEQUENCE, 0, 8000)));
      los_on = $realtime;
      set_los(lane, 1'b1);
      wait_ns(20.0 + 0.1 * real'(random_range(RNG_SEQUENCE, 0, 3000)));
      set_los(lane, 1'b0);
      allow_loss(lane, los_on - 100.0, $realtime + 2500.0);
      wait_ns(2500.0);
    end
    los_pulses_done++;
  endtask

  task automatic run_errors();
    real hi_ber_end;

    zero_percent[5] = 50;
    false_percent[4] = 40;
    control_percent[3] = 3;
    control_percent[7] = 3;
    for (int k = 0; k < 8; k++) begin
      header_error_recovery[k] = 1500.0;
      hec_error_recovery[k] = 600.0;
    end
    header_error_recovery[1] = 3000.0;
    bring_up(8'h00);
    reg_write(lane_addr(2, BER_WINDOW), 32'd512);
    wait_until(GO_NS);
    start_traffic();
    wait_ns(1000.0);

    // isolated sync header errors, a burst that drops lock, and a hi-BER pattern
    header_error_spacing[0] = 100;
    header_errors_left[0] = 3;
    header_error_spacing[1] = 0;
    header_errors_left[1] = 24;
    header_error_spacing[2] = 6;
    header_errors_left[2] = 40;

    // bad HECs, over false headers and zero payload
    hec_errors_left[3] = 1;
    hec_errors_left[4] = 1;
    hec_errors_left[5] = 1;

    // loss of signal at random points
    los_pulses_done = 0;
    fork
      los_pulses(6);
      los_pulses(7);
    join_none

    wait (header_errors_left[2] == 0);
    hi_ber_end = $realtime;
    wait_ns(300.0);
    check_read(lane_addr(2, RX_STATUS), 32'h3, 32'h3, "hi_ber raised and lock kept");
    check_read(lane_addr(2, CORE_STATUS), 32'h18, 32'h18, "hi_ber and lock seen by the core side");
    hec_errors_left[4] = 1;
    hec_errors_left[5] = 1;
    wait_ns(1500.0);
    hec_errors_left[4] = 1;
    wait_until(hi_ber_end + 3.0 * 512.0 * RX_PERIOD_NS);
    check_read(lane_addr(2, RX_STATUS), 32'h3, 32'h1, "hi_ber cleared after a clean window");
    wait (los_pulses_done == 2);
    wait_ns(500.0);

    // counts that the second phase would change
    if (header_errors_sent[0] != 3 || header_errors_sent[2] != 40 || hec_errors_sent[3] != 1
        || hec_errors_sent[4] != 3 || hec_errors_sent[5] != 2)
      fail("the far end did not send the planned header and HEC errors");
    check_count(lane_addr(3, ABORT_COUNT), hec_errors_sent[3], hec_errors_sent[3], "one bad HEC");
    check_count(lane_addr(4, HEC_ERROR_COUNT), hec_errors_sent[4], hec_errors_sent[4] + 60, "bad HECs over false headers");
    check_count(lane_addr(4, ABORT_COUNT), hec_errors_sent[4], hec_errors_sent[4], "bad HECs over false headers");
    check_count(lane_addr(5, ABORT_COUNT), hec_errors_sent[5], hec_errors_sent[5], "bad HECs over zero payload");
    check_count(lane_addr(6, ABORT_COUNT), 3, 3, "loss of signal");
    check_count(lane_addr(7, ABORT_COUNT), 3, 3, "loss of signal");
    check_count(lane_addr(7, HEADER_ERROR_COUNT), 0, 0, "no header errors counted around loss of signal");

    // second phase: the hi-BER pattern on every other lane, then one bad HEC on every lane
    for (int k = 0; k < 8; k++)
      if (k != 2)
        reg_write(lane_addr(k, BER_WINDOW), 32'd512);
    for (int k = 0; k < 8; k++)
      if (k != 2) begin
        header_error_spacing[k] = 6;
        header_errors_left[k] = 40;
      end
    wait (header_errors_left[5] == 0);
    wait_ns(300.0);
    check_read(lane_addr(5, RX_STATUS), 32'h3, 32'h3, "hi_ber raised and lock kept");
    wait_ns(1000.0);
    for (int k = 0; k < 8; k++)
      hec_errors_left[k] = 1;
    wait_ns(2000.0);

    stop_traffic();
    wait_ns(1500.0);
    account();
    for (int p = 0; p < 4; p++)
      expect_no_loss(p);
    for (int k = 0; k < 8; k++)
      expect_delivery_after(k, $realtime - 3000.0);

    for (int k = 0; k < 8; k++) begin
      if (k == 1)
        check_count(lane_addr(k, HEADER_ERROR_COUNT), header_errors_sent[k] - 8, header_errors_sent[k], "header errors with a burst");
      else
        check_count(lane_addr(k, HEADER_ERROR_COUNT), header_errors_sent[k], header_errors_sent[k], "sync header errors");
      // the burst on lane 1 can raise hi_ber on the same header that drops lock
      check_count(lane_addr(k, HI_BER_COUNT), 1, k == 1 ? 2 : 1, "hi-BER rises");
      check_count(lane_addr(k, LOCK_LOSS_COUNT), k == 1 ? 1 : k >= 6 ? 3 : 0, k == 1 ? 1 : k >= 6 ? 3 : 0, "lock losses");
      if (k != 4)
        check_count(lane_addr(k, HEC_ERROR_COUNT), hec_errors_sent[k], hec_errors_sent[k], "bad HECs");
    end
    check_read(lane_addr(1, RX_STATUS), 32'h7, 32'h1, "relock after the burst");
  endtask

  // RUN: BONDED
  task automatic run_bonded();
    real start;
    real event_time;
    int drops;

    for (int p = 0; p < 4; p++)
      port_bonded_far[p] = 1'b1;
    len_min[0] = 40;
    len_max[0] = MAX_LEN;
    len_min[1] = 40;
    len_max[1] = MAX_LEN;

    // Long packets on port 1 keep a waiting marker from filling the record queue of its partner.
    len_min[2] = 40;
    len_max[2] = MAX_LEN;
    len_min[3] = 40;
    len_max[3] = MAX_LEN;
    bring_up(8'h00);
    reg_write(top_addr(BOND), 32'h7);
    wait_until(GO_NS);
    for (int p = 0; p < 4; p++)
      reg_write(port_addr(p, RESYNC_COUNT), 32'h0);
    order_check[0] = 1'b1;
    order_check[1] = 1'b1;
    order_check[2] = 1'b1;
    start_traffic();
    wait_ns(2000.0);

    // backpressure on port 0 with drops
    ready_mode[0] = READY_LOW;
    fork
      begin
        wait_ns(1500.0);
        ready_mode[0] = READY_HIGH;
        wait_ns(1000.0);
        ready_percent[0] = 8;
        ready_mode[0] = READY_RANDOM;
        wait_ns(2500.0);
        ready_mode[0] = READY_HIGH;
      end
    join_none

    // Lost marker on channel 1 of port 1, with no packets until the next marker, so that
    // a marker of channel 0 waits past MARKER_TIMEOUT unless the reader is due on channel 1.
    lose_marker_segment[1] = 1'b1;

    // one channel of port 2 down
    start = $realtime + 500.0;
    fork
      begin
        wait_ns(500.0);
        set_los(5, 1'b1);
        note("lane 5 lost its signal");
        forbid_from[4] = $realtime + 300.0;
        wait_ns(3000.0);
        forbid_to[4] = $realtime;
        set_los(5, 1'b0);
        allow_port_loss(2, start - 1000.0, $realtime + 4000.0);
      end
    join_none

    // port 3 becomes bonded
    wait_ns(300.0);
    event_time = $realtime;
    reg_write(top_addr(BOND), 32'hF);
    allow_port_loss(3, event_time - 200.0, $realtime + 2000.0);
    check_read(port_addr(3, PORT_STATUS), 32'h1, 32'h1, "port 3 bonded in effect");
    check_read(port_addr(2, PORT_STATUS), 32'h3, 32'h3, "port 2 discarding with a channel down");
    wait_ns(2000.0);
    order_from[3] = port_sequence[3];
    last_order[3] = -1;
    order_check[3] = 1'b1;

    wait (lose_marker_segment[1] == 1'b0 && markers_to_drop[3] == 0);
    allow_port_loss(1, marker_drop_time[3] - 300.0, marker_drop_time[3] + 2500.0);
    wait_ns(3000.0);

    // damaged header on channel 0 of port 1, inside a marker period
    hec_error_recovery[2] = 600.0;
    hec_errors_left[2] = 1;
    wait (hec_errors_left[2] == 0);
    allow_port_loss(1, hec_error_time[2] - 500.0, hec_error_time[2] + 2500.0);
    wait_ns(2000.0);

    // The break then follows the marker of its own channel, which must not end the resynchronization.
    event_time = hec_error_time[2];
    damage_next_segment[2] = 1'b1;
    wait (hec_error_time[2] != event_time);
    note("damaged header right after a marker on lane 2");
    allow_port_loss(1, hec_error_time[2] - 500.0, hec_error_time[2] + 2500.0);
    wait_ns(2000.0);

    // port 3 back to unbonded, nothing may be lost
    order_check[3] = 1'b0;
    reg_write(top_addr(BOND), 32'h7);
    check_read(port_addr(3, PORT_STATUS), 32'h1, 32'h0, "port 3 unbonded in effect");
    wait_until(go_time + 17000.0);

    stop_traffic();
    wait_ns(1500.0);
    account();
    read_count(port_addr(0, DROP_COUNT), drops);
    if (drops == 0)
      fail("backpressure on port 0 dropped nothing");
    if (port_unexplained(0) != drops)
      fail($sformatf("port 0 lost %0d packets, DROP_COUNT is %0d", port_unexplained(0), drops));
    for (int p = 1; p < 4; p++)
      expect_no_loss(p);
    check_count(port_addr(0, RESYNC_COUNT), 0, 0, "drops keep the alternation");
    check_count(port_addr(1, RESYNC_COUNT), 3, 6, "lost marker and damaged headers");
    check_count(port_addr(2, RESYNC_COUNT), 1, 65535, "one channel down");
    check_count(port_addr(3, RESYNC_COUNT), 1, 1, "port becomes bonded");
    check_count(port_addr(1, DROP_COUNT), 0, 0, "no drops without backpressure");
    for (int k = 2; k < 8; k++)
      expect_delivery_after(k, go_time + 14000.0);
  endtask

  // RUN: SHORT
  task automatic run_short();
    real start;
    int drops;
    int emitted;

    port_bonded_far[0] = 1'b1;
    port_bonded_far[2] = 1'b1;
    for (int k = 0; k < 8; k++) begin
      len_min[k] = 0;
      len_max[k] = 0;
    end
    bring_up(8'h00);
    reg_write(top_addr(BOND), 32'h5);
    wait_until(GO_NS);
    reg_write(port_addr(0, RESYNC_COUNT), 32'h0);
    reg_write(port_addr(2, RESYNC_COUNT), 32'h0);
    order_check[0] = 1'b1;
    order_check[2] = 1'b1;
    start_traffic();
    wait_ns(3000.0);
    for (int p = 0; p < 4; p++)
      check_count(port_addr(p, DROP_COUNT), 0, 0, "minimum packets dropped");
    check_count(port_addr(0, RESYNC_COUNT), 0, 0, "minimum packets resynchronize");
    check_count(port_addr(2, RESYNC_COUNT), 0, 0, "minimum packets resynchronize");
    wait_until(go_time + 5000.0);

    // Every port stalls until its record queues overflow; the lost records count as drops.
    start = $realtime;
    for (int p = 0; p < 4; p++)
      ready_mode[p] = READY_LOW;
    wait_ns(400.0);
    for (int p = 0; p < 4; p++)
      ready_mode[p] = READY_HIGH;
    allow_port_loss(0, start - 500.0, $realtime + 2500.0);
    allow_port_loss(2, start - 500.0, $realtime + 2500.0);
    wait_ns(4000.0);
    stop_traffic();
    wait_ns(1500.0);

    // nothing lost before the stall
    account(start - 1000.0);
    for (int p = 0; p < 4; p++)
      expect_no_loss(p);
    for (int k = 0; k < 8; k++)
      if (lost_allowed[k] != 0)
        fail($sformatf("lane %0d lost %0d minimum packets", k, lost_allowed[k]));

    account();
    for (int p = 0; p < 4; p++) begin
      read_count(port_addr(p, DROP_COUNT), drops);
      if (drops == 0)
        fail($sformatf("port %0d dropped nothing behind full record queues", p));
      if (p % 2 == 1 && port_unexplained(p) != drops)
        fail($sformatf("port %0d lost %0d packets behind full record queues, DROP_COUNT is %0d", p, port_unexplained(p), drops));
      if (p % 2 == 0)
        expect_no_loss(p);
      check_count(port_addr(p, PORT_PACKET_COUNT), port_delivered[p], port_delivered[p], "port packets");
    end
    check_count(port_addr(0, RESYNC_COUNT), 1, 65535, "bonded record queue overflow");
    check_count(port_addr(2, RESYNC_COUNT), 1, 65535, "bonded record queue overflow");

    // every packet a lane sent reached the top, whatever happened there
    for (int k = 0; k < 8; k++) begin
      emitted = 0;
      for (int i = 0; i < sent_count[k]; i++)
        if (sent_start[k][i] >= 0.0)
          emitted++;
      check_count(lane_addr(k, PACKET_COUNT), emitted, emitted, "lane packets");
    end
  endtask

  // RUN: IDLE
  task automatic run_idle();
    real unplug;
    real replug;
    real release_time;
    logic [31:0] data;
    bit error;
    bit lost;

    // unplugged at reset
    bring_up(8'b0011_0010);
    wait_ns(1500.0);
    check_read(lane_addr(1, RX_STATUS), 32'h7, 32'h4, "lane unplugged since reset");
    check_read(lane_addr(1, CORE_STATUS), 32'h7F, 32'h04, "lane idle since reset");
    check_read(lane_addr(4, LANE_ID), 32'hFFFF_FFFF, 32'h4, "lane ID of an idle lane");
    check_read(port_addr(2, PORT_STATUS), 32'h5, 32'h4, "port with both lanes unplugged since reset");
    check_read(port_addr(0, PORT_STATUS), 32'h4, 32'h0, "port with a live lane");
    wait_until(GO_NS);
    start_traffic();
    wait_ns(500.0);
    replug = $realtime;
    set_los(1, 1'b0);
    set_los(4, 1'b0);
    set_los(5, 1'b0);
    note("lanes 1, 4 and 5 plugged in");
    allow_loss(1, 0.0, replug + 2000.0);
    allow_loss(4, 0.0, replug + 2000.0);
    allow_loss(5, 0.0, replug + 2000.0);
    wait_ns(2500.0);
    check_read(lane_addr(1, CORE_STATUS), 32'h7F, 32'h2A, "lane awake after plug-in");
    check_read(port_addr(2, PORT_STATUS), 32'h4, 32'h0, "port awake after plug-in");

    // Idle entry and exit on every lane, three times, since a lane can stop at any point of its buffer.
    for (int cycle = 0; cycle < 3; cycle++) begin
      unplug = $realtime;
      for (int k = 0; k < 8; k++) begin
        wait_ns(10.0 + 0.1 * real'(random_range(RNG_SEQUENCE, 0, 400)));
        set_los(k, 1'b1);
      end
      note("all lanes unplugged");
      wait_ns(1200.0);
      if (cycle == 0) begin
        for (int k = 0; k < 8; k++)
          check_read(lane_addr(k, CORE_STATUS), 32'h7F, 32'h04, "lane idle after unplug");
        check_read(lane_addr(5, RX_STATUS), 32'h7, 32'h4, "lane status after unplug");
      end
      for (int p = 0; p < 4; p++)
        check_read(port_addr(p, PORT_STATUS), 32'h4, 32'h4, "port gated with both lanes idle");
      if (sw_valid != 4'h0)
        fail("a port holds a word valid while gated");
      for (int k = 0; k < 8; k++) begin
        wait_ns(10.0 + 0.1 * real'(random_range(RNG_SEQUENCE, 0, 400)));
        set_los(k, 1'b0);
      end
      replug = $realtime;
      note("all lanes plugged in");
      for (int k = 0; k < 8; k++)
        allow_loss(k, unplug - 100.0, replug + 2000.0);
      wait_ns(2000.0);
    end
    for (int p = 0; p < 4; p++)
      check_read(port_addr(p, PORT_STATUS), 32'h4, 32'h0, "port awake after replug");

    // rx and core reset while lane 6 is unplugged
    unplug = $realtime;
    set_los(6, 1'b1);
    note("lane 6 unplugged");
    wait_ns(1200.0);
    rx_rst_n[6] = 1'b0;
    note("rx_rst6_n asserted on an idle lane");
    wait_ns(50.0);
    check_error(lane_addr(6, BER_WINDOW), "rx domain of an idle lane in reset");
    before_ring_fall();
    release_time = $realtime;
    rx_rst_n[6] = 1'b1;
    reg_access(1'b0, lane_addr(6, RX_STATUS), 32'h0, data, error, lost);
    if (lost)
      fail("no response to the access in the first cycle after rx_rst6_n");
    else if (!error && data[2:0] != 3'b100)
      fail($sformatf("RX_STATUS of unplugged lane 6 reads %08x after its reset", data));
    wait_ns(300.0);
    core_rst_n = 1'b0;
    note("core_rst_n asserted with lane 6 idle");
    for (int k = 0; k < 8; k++)
      allow_loss(k, $realtime - 2000.0, $realtime + 3000.0);
    wait_ns(50.0);
    check_error(lane_addr(6, CORE_STATUS), "core domain of an idle lane in reset");
    check_error(port_addr(3, PORT_STATUS), "top in core reset");
    before_ring_fall();
    release_time = $realtime;
    core_rst_n = 1'b1;
    reg_access(1'b0, lane_addr(6, CORE_STATUS), 32'h0, data, error, lost);
    if (lost)
      fail("no response to the access in the first cycle after core_rst_n");
    wait_ns(1000.0);
    check_read(lane_addr(6, CORE_STATUS), 32'h7F, 32'h04, "idle lane after core reset");
    replug = $realtime;
    set_los(6, 1'b0);
    note("lane 6 plugged in");
    allow_loss(6, unplug - 100.0, replug + 2000.0);
    wait_ns(2500.0);

    // both lanes of port 3 unplugged behind a held word
    ready_mode[3] = READY_LOW;
    wait_ns(300.0);
    if (!sw_valid[3])
      fail("port 3 holds no word with ready low");
    unplug = $realtime;
    set_los(6, 1'b1);
    set_los(7, 1'b1);
    note("lanes 6 and 7 unplugged behind a held word");
    wait_ns(1500.0);
    check_read(lane_addr(7, CORE_STATUS), 32'h04, 32'h04, "lane idle behind a held word");
    check_read(port_addr(3, PORT_STATUS), 32'h4, 32'h0, "port not gated with a word valid");
    if (!sw_valid[3])
      fail("port 3 dropped its valid word while unplugged");
    ready_mode[3] = READY_HIGH;
    wait_ns(500.0);
    check_read(port_addr(3, PORT_STATUS), 32'h4, 32'h4, "port gated after its words moved");
    if (sw_valid[3])
      fail("port 3 valid after its last word moved");
    replug = $realtime;
    set_los(6, 1'b0);
    set_los(7, 1'b0);
    note("lanes 6 and 7 plugged in");
    allow_loss(6, unplug - 100.0, replug + 2000.0);
    allow_loss(7, unplug - 100.0, replug + 2000.0);
    wait_ns(2500.0);

    stop_traffic();
    wait_ns(1500.0);
    account();
    for (int p = 0; p < 4; p++)
      expect_no_loss(p);
    for (int k = 0; k < 8; k++)
      expect_delivery_after(k, replug + 2000.0);
  endtask

  // RUN: SKEW
  // One channel of every bonded port lags the other by eight blocks. On the leading channel a
  // marker and a LEN 0 packet are recorded, and a bad HEC right behind them breaks the channel
  // before the marker of the lagging channel arrives.
  task automatic break_after_marker(int channel);
    real event_time [4];
    for (int p = 0; p < 4; p++) begin
      event_time[p] = hec_error_time[2 * p + channel];
      damage_second[2 * p + channel] = 1'b1;
    end
    for (int p = 0; p < 4; p++) begin
      wait (hec_error_time[2 * p + channel] != event_time[p]);
      allow_port_loss(p, hec_error_time[2 * p + channel] - 500.0, hec_error_time[2 * p + channel] + 2500.0);
    end
    note($sformatf("bad HEC after a marker on channel %0d of every port", channel));
    wait_ns(2500.0);
  endtask

  task automatic run_skew();
    real stop_time;

    for (int p = 0; p < 4; p++)
      port_bonded_far[p] = 1'b1;
    for (int k = 0; k < 8; k++) begin
      len_min[k] = 40;
      len_max[k] = MAX_LEN;
    end
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 8; i++)
        kind_queue[2 * p + 1].push_back(KIND_IDLE);
    bring_up(8'h00);
    reg_write(top_addr(BOND), 32'hF);
    wait_until(GO_NS);
    for (int p = 0; p < 4; p++) begin
      reg_write(port_addr(p, RESYNC_COUNT), 32'h0);
      order_check[p] = 1'b1;
    end
    start_traffic();
    wait_ns(1000.0);

    // The switch takes a word in two cycles of five, so that breaks meet a packet being read.
    for (int p = 0; p < 4; p++) begin
      ready_percent[p] = 40;
      ready_mode[p] = READY_RANDOM;
    end
    break_after_marker(0);

    // channel 0 now lags by eight blocks
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 16; i++)
        kind_queue[2 * p].push_front(KIND_IDLE);
    wait_ns(1000.0);
    break_after_marker(1);
    stop_time = $realtime;
    stop_traffic();
    wait_ns(1500.0);
    account();
    for (int p = 0; p < 4; p++) begin
      expect_no_loss(p);
      check_count(port_addr(p, RESYNC_COUNT), 2, 4, "one bad HEC after a marker on each channel");
      check_read(port_addr(p, PORT_STATUS), 32'h3, 32'h1, "port merging again");
    end
    for (int k = 0; k < 8; k++)
      expect_delivery_after(k, stop_time - 1000.0);
  endtask

  // RUN: LOCK
  // Lock time, the test-mode clock hold, counter steps and errors from domains in reset.
  task automatic wait_for_lanes(bit markers);
    bit busy;
    do begin
      wait_ns(100.0);
      busy = 1'b0;
      for (int k = 0; k < 8; k++)
        if (lane_quota[k] != 0 || queued_packets[k] != 0 || (markers && markers_left[k] != 0))
          busy = 1'b1;
    end while (busy);
  endtask

  task automatic run_lock();
    real rx_latency [8];
    real core_latency [8];
    real top_latency;
    real latency;
    logic [31:0] data;
    bit error;
    int count;

    for (int k = 0; k < 8; k++)
      markers_left[k] = 0;
    bring_up(8'hFF);
    wait_ns(300.0);

    // With scan_en low and test_mode high every functional clock is held, so signal seen
    // on the line meanwhile must leave the lanes untouched.
    test_mode = 1'b1;
    note("test_mode raised");
    wait_ns(50.0);
    for (int k = 0; k < 8; k++)
      los_gap[k] = 400;
    wait_ns(400.0 * RX_PERIOD_NS + 100.0);
    test_mode = 1'b0;
    note("test_mode lowered");
    wait_ns(100.0);

    // Signal for too few words to lock, at random alignments and phases, then for just enough.
    for (int n = 0; n < 16; n++) begin
      for (int k = 0; k < 8; k++)
        los_gap[k] = LOCK_SHORT_WORDS - random_range(k, 0, 3);
      wait_ns(real'(LOCK_SHORT_WORDS) * RX_PERIOD_NS + 0.1 * real'(random_range(RNG_SEQUENCE, 300, 1500)));
    end
    wait_ns(200.0);
    for (int k = 0; k < 8; k++) begin
      timed_read(lane_addr(k, LOCK_LOSS_COUNT), data, error, rx_latency[k]);
      if (error || data != 32'h0)
        fail($sformatf("lane %0d locked with the rx clock held or within %0d words: LOCK_LOSS_COUNT reads %08x%s",
                       k, LOCK_SHORT_WORDS, data, error ? " with an error" : ""));
    end
    for (int k = 0; k < 8; k++)
      los_gap[k] = LOCK_LONG_WORDS;
    wait_ns(real'(LOCK_LONG_WORDS) * RX_PERIOD_NS + 200.0);
    for (int k = 0; k < 8; k++)
      check_count(lane_addr(k, LOCK_LOSS_COUNT), 1, 1, $sformatf("lock within %0d words", LOCK_LONG_WORDS));

    // Two rounds of five packets, one bad HEC and one marker per lane step every core
    // counter by an odd and then an even count.
    // The short signal that locked can reach Sync and leave a stream break at its lock loss.
    for (int k = 0; k < 8; k++)
      set_los(k, 1'b0);
    wait_ns(1500.0);
    for (int k = 0; k < 8; k++)
      reg_write(lane_addr(k, ABORT_COUNT), 32'h0);
    for (int round = 1; round <= 2; round++) begin
      for (int k = 0; k < 8; k++) begin
        lane_quota[k] = 5;
        hec_errors_left[k] = 1;
        lane_traffic[k] = 1'b1;
      end
      wait_for_lanes(1'b0);
      wait_ns(700.0);
      for (int k = 0; k < 8; k++)
        markers_left[k] = 1;
      wait_for_lanes(1'b1);
      wait_ns(400.0);
      for (int k = 0; k < 8; k++) begin
        timed_read(lane_addr(k, PACKET_COUNT), data, error, core_latency[k]);
        if (error || data != 32'(lane_delivered[k]))
          fail($sformatf("lane %0d PACKET_COUNT reads %08x%s, %0d packets delivered",
                         k, data, error ? " with an error" : "", lane_delivered[k]));
        check_count(lane_addr(k, HEC_ERROR_COUNT), round, round, "bad HECs");
        check_count(lane_addr(k, ABORT_COUNT), round, round, "stream breaks");
        check_count(lane_addr(k, MARKER_COUNT), round, round, "markers");
      end
    end
    stop_traffic();
    wait_ns(300.0);
    account();
    for (int p = 0; p < 4; p++)
      expect_no_loss(p);
    for (int k = 0; k < 8; k++)
      if (lane_delivered[k] != 6)
        fail($sformatf("lane %0d delivered %0d packets of 10, two bad HECs lose four", k, lane_delivered[k]));

    // A node answers at once for a domain in reset, far sooner than its 64-cycle time-out.
    timed_read(top_addr(BOND), data, error, top_latency);
    note($sformatf("read latency: rx %0.1f ns, core %0.1f ns, top %0.1f ns", rx_latency[0], core_latency[0], top_latency));
    rx_rst_n = '0;
    note("every rx reset asserted");
    wait_ns(100.0);
    for (int k = 0; k < 8; k++) begin
      timed_read(lane_addr(k, RX_STATUS), data, error, latency);
      if (!error || latency > rx_latency[k] + 10.0 * RING_PERIOD_NS)
        fail($sformatf("lane %0d in rx reset answered %s after %0.1f ns, a read takes %0.1f ns",
                       k, error ? "an error" : "without error", latency, rx_latency[k]));
    end
    before_ring_fall();
    rx_rst_n = '1;
    core_rst_n = 1'b0;
    note("core_rst_n asserted");
    wait_ns(100.0);
    for (int k = 0; k < 8; k++) begin
      timed_read(lane_addr(k, CORE_STATUS), data, error, latency);
      if (!error || latency > core_latency[k] + 10.0 * RING_PERIOD_NS)
        fail($sformatf("lane %0d in core reset answered %s after %0.1f ns, a read takes %0.1f ns",
                       k, error ? "an error" : "without error", latency, core_latency[k]));
    end
    timed_read(top_addr(BOND), data, error, latency);
    if (!error || latency > top_latency + 10.0 * RING_PERIOD_NS)
      fail($sformatf("top in core reset answered %s after %0.1f ns, a read takes %0.1f ns",
                     error ? "an error" : "without error", latency, top_latency));
    before_ring_fall();
    core_rst_n = 1'b1;
    wait_ns(100.0);
  endtask

  // MAIN
  initial begin
    real period;
    real watchdog_ns;
    int seed;

    // every bench variable gets a value before time moves
    error_count = 0;
    monitor_on = 1'b0;
    store_full = 1'b0;
    go_time = 0.0;
    idle_min = 512;
    idle_max = 2040;
    core_cycle = 0;
    core_reset_cycles = 0;
    bytes_delivered = 0;
    packets_cut = 0;
    host_issued = 0;
    host_done = 0;
    host_state = HOST_IDLE;
    host_cycles = 0;
    host_rdata = '0;
    host_error = 1'b0;
    host_lost = 1'b0;
    host_taken_time = 0.0;
    host_response_time = 0.0;
    ring_reset_cycles = 0;
    for (int k = 0; k < 8; k++) begin
      phy_data[k] = '0;
      rx_ppm[k] = 0.0;
      rx_edge[k] = 0.0;
      scrambler[k] = '0;
      line_bits[k] = '0;
      line_fill[k] = 0;
      skip_bits[k] = 0;
      realign[k] = 1'b0;
      los_request[k] = 1'b0;
      los_gap[k] = 0;
      markers_left[k] = -1;
      lane_blocks[k] = 0;
      lane_traffic[k] = 1'b0;
      lane_quota[k] = -1;
      len_min[k] = 0;
      len_max[k] = MAX_LEN;
      zero_percent[k] = 0;
      false_percent[k] = 0;
      control_percent[k] = 0;
      queued_packets[k] = 0;
      header_errors_left[k] = 0;
      header_error_spacing[k] = 0;
      header_error_countdown[k] = 0;
      header_errors_sent[k] = 0;
      header_error_recovery[k] = 1500.0;
      hec_errors_left[k] = 0;
      hec_errors_sent[k] = 0;
      hec_error_recovery[k] = 600.0;
      hec_error_time[k] = 0.0;
      markers_to_drop[k] = 0;
      marker_drop_time[k] = 0.0;
      damage_next_segment[k] = 1'b0;
      damage_second[k] = 1'b0;
      markers_sent[k] = 0;
      store_count[k] = 0;
      sent_count[k] = 0;
      tag_next[k] = 0;
      next_expected[k] = 0;
      lane_delivered[k] = 0;
      window_count[k] = 0;
      forbid_from[k] = 1.0e12;
      forbid_to[k] = -1.0;
      lost_unexplained[k] = 0;
      lost_allowed[k] = 0;
      for (int t = 0; t < 8192; t++)
        tag_index[k][t] = -1;
    end
    for (int p = 0; p < 4; p++) begin
      port_bonded_far[p] = 1'b0;
      port_traffic[p] = 1'b0;
      port_slot[p] = 0;
      port_sequence[p] = 0;
      order_check[p] = 1'b0;
      order_from[p] = 0;
      last_order[p] = -1;
      port_delivered[p] = 0;
      ready_mode[p] = READY_HIGH;
      lose_marker_segment[p] = 1'b0;
      ready_percent[p] = 100;
      packet_open[p] = 1'b0;
      packet_length[p] = 0;
      held[p] = 1'b0;
      held_data[p] = '0;
      held_flags[p] = '0;
      measure[p] = 1'b0;
      measure_first[p] = 0;
      measure_last[p] = 0;
      measure_words[p] = 0;
      for (int s = 0; s < MARKER_PERIOD; s++)
        segment_idle[p][s] = 1'b0;
    end

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    // the core clock stays at its specified period whatever is asked for
    if ($value$plusargs("period_ns=%f", period))
      note($sformatf("period_ns %0.4f requested, core_clk runs at %0.4f ns", period, CORE_LOW_NS + CORE_HIGH_NS));
    for (int s = 0; s < 10; s++)
      rng[s] = 32'h9E37_79B9 * 32'(s + 1) ^ 32'(seed * 7919) ^ 32'(test_name.len() * 104729);
    for (int s = 0; s < 10; s++)
      void'(random_word(s));
    for (int k = 0; k < 8; k++) begin
      rx_ppm[k] = real'(random_range(RNG_SEQUENCE, -100, 100));
      lane_idle_countdown[k] = random_range(k, idle_min, idle_max);
      scrambler[k] = {random_word(k), random_word(k)};
      skip_bits[k] = random_range(k, 0, 65);
    end
    for (int p = 0; p < 4; p++)
      port_idle_countdown[p] = random_range(RNG_SEQUENCE, idle_min, idle_max);

    case (test_name)
      "workload": watchdog_ns = 60000.0;
      "ppm": watchdog_ns = 70000.0;
      default: watchdog_ns = 50000.0;
    endcase
    fork
      begin
        wait_ns(watchdog_ns);
        fail($sformatf("watchdog: run %s still going at %0.1f us", test_name, watchdog_ns / 1000.0));
        finish_run();
      end
    join_none

    note($sformatf("run %s", test_name));
    case (test_name)
      "workload": run_workload();
      "drain": run_drain();
      "ppm": run_ppm();
      "resets": run_resets();
      "errors": run_errors();
      "bonded": run_bonded();
      "short": run_short();
      "idle": run_idle();
      "lock": run_lock();
      "skew": run_skew();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    if (packets_cut != 0)
      note($sformatf("%0d packets cut at the switch by core reset", packets_cut));
    finish_run();
  end

endmodule
