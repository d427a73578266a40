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
  string run_names [$];
  real run_origin;                              // time of the resets ahead of the current run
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
  bit rx_hold [8];                              // rx clock held low, so that the rx domain gives no acknowledge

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
  int lane_spacing [8];                         // fill words after each packet
  int len_min [8];
  int len_max [8];
  int zero_percent [8];
  int false_percent [8];
  int control_percent [8];                      // other control blocks among data blocks
  logic [31:0] word_queue [8][$];
  int word_meta [8][$];                         // -1 fill, else packet * 4 + {last, first}
  int kind_queue [8][$];
  int queued_packets [8];
  bit scripted [8];                             // block kinds from kind_queue, fill data once it is empty
  bit keep_alignment [8];                       // no new bit alignment after a loss of signal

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
  int segment_limit [4];                        // packets per channel and segment, -1 for no limit
  int segment_first_len [4];                    // LEN of the first packet of a segment, -1 for random

  // bonded flush plans
  int flush_stage [4];                          // 1 armed, 2 after the segment before the break, 3 after the break's segment
  int flush_channel [4];
  bit flush_cut [4];                            // break by a sync header error inside a packet, else by a bad HEC
  int flush_first [4];                          // segment whose packets a break strands behind ready low
  int flush_held_lane [4];                      // first packet of that segment, held at the switch
  int flush_held_index [4];
  int flush_next_lane [4];                      // the packet after it
  int flush_next_index [4];
  bit cut_next [8];                             // next unbonded packet cut by a sync header error
  bit break_before_marker [8];                  // sync header error three data blocks ahead of the next marker
  int lag_breaks [8];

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
  int sent_segment [8][MAX_PACKETS];
  bit sent_cut [8][MAX_PACKETS];                // sync header error inside the packet
  bit sent_forbidden [8][MAX_PACKETS];          // must never reach the switch
  bit sent_required [8][MAX_PACKETS];           // must reach the switch whatever the loss windows say
  longint sent_block [8][MAX_PACKETS];          // lane block that carries the header
  longint sent_cycle [8][MAX_PACKETS];          // core cycle of the first word at the switch
  real break_time [8];                          // last damaged or cut header sent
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
  real span_from [8][$];                        // no packet with a word sent in a span may be delivered
  real span_to [8][$];
  real stale_after [8][$];                      // packets delivered later must start at or after stale_start
  real stale_start [8][$];
  real marker_times [8][$];
  real idle_times [8][$];
  real delivery_times [4][$];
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

  function automatic void forbid_span(int lane, real from_ns, real to_ns);
    span_from[lane].push_back(from_ns);
    span_to[lane].push_back(to_ns);
  endfunction

  // Packets delivered after a core reset must have started after it.
  function automatic void forbid_stale(real after_ns, real start_ns);
    for (int k = 0; k < 8; k++) begin
      stale_after[k].push_back(after_ns);
      stale_start[k].push_back(start_ns);
    end
  endfunction

  function automatic int count_between(real times [$], real from_ns, real to_ns);
    int count;
    count = 0;
    foreach (times[i])
      if (times[i] >= from_ns && times[i] <= to_ns)
        count++;
    return count;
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
    sent_segment[lane][index] = -1;
    sent_cut[lane][index] = 1'b0;
    sent_forbidden[lane][index] = 1'b0;
    sent_required[lane][index] = 1'b0;
    sent_block[lane][index] = -1;
    sent_cycle[lane][index] = -1;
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
        for (int i = 0; i < lane_spacing[lane]; i++) begin
          word_queue[lane].push_back(FILL_WORD);
          word_meta[lane].push_back(-1);
        end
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
      if (cut_next[lane]) begin
        sent_cut[lane][index] = 1'b1;
        cut_next[lane] = 1'b0;
      end
      sent_start[lane][index] = $realtime;
      sent_block[lane][index] = lane_blocks[lane] - 1;
      if (sent_damage[lane][index] || sent_cut[lane][index])
        break_time[lane] = $realtime;

      // two blocks on, inside the packet
      if (sent_cut[lane][index]) begin
        header_errors_left[lane] = 1;
        header_error_countdown[lane] = 2;
        sent_corrupt[lane][index] = 1'b1;
      end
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
    int index;
    int segment;

    segment = int'(port_slot[port] / MARKER_PERIOD);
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
    // A packet on channel 0 is started only with room for its partner on channel 1, so that
    // every marker period holds an even number of packets and the next pair finds channel 0 due.
    while (turn < 2 && port_traffic[port] && room[turn] > 0 && room[1] > 0 && !store_full
           && (segment_limit[port] < 0 || made[turn] < segment_limit[port])) begin
      lane = 2 * port + turn;
      len = random_range(lane, len_min[lane], len_max[lane]);
      if (damage_second[lane] && made[turn] == 0)
        len = 0;
      if (turn == 0 && made[0] == 0 && segment_first_len[port] >= 0)
        len = segment_first_len[port];
      if (len + 1 > room[turn])
        len = room[turn] - 1;
      make_packet(lane, len, port_sequence[port]);
      if ((damage_next_segment[lane] || (damage_second[lane] && made[turn] == 1)) && !store_full) begin
        sent_damage[lane][sent_count[lane] - 1] = 1'b1;
        damage_next_segment[lane] = 1'b0;
        damage_second[lane] = 1'b0;
      end

      // A break early in segment n strands the rest of segment n - 1 behind the held first packet.
      if (!store_full) begin
        index = sent_count[lane] - 1;
        sent_segment[lane][index] = segment;
        case (flush_stage[port])
          // The held packet and the one after it are taken for delivery; the rest of the segment is discarded.
          1: begin
            if (turn == 0 && made[0] == 0) begin
              flush_held_lane[port] = lane;
              flush_held_index[port] = index;
            end
            else if (turn == 1 && made[1] == 0) begin
              flush_next_lane[port] = lane;
              flush_next_index[port] = index;
            end
            else
              sent_forbidden[lane][index] = 1'b1;
          end
          2: begin
            sent_forbidden[lane][index] = 1'b1;
            if (turn == flush_channel[port] && made[turn] == 0) begin
              if (flush_cut[port])
                sent_cut[lane][index] = 1'b1;
              else
                sent_damage[lane][index] = 1'b1;
            end
          end
          3: sent_required[lane][index] = 1'b1;
          default: ;
        endcase
      end
      made[turn]++;
      port_sequence[port]++;
      room[turn] -= len + 1;
      turn = 1 - turn;
    end
    if (made[0] != made[1] && !store_full)
      fail($sformatf("bench far end of port %0d ended marker period %0d after an odd number of packets (%0d and %0d)",
                     port, segment, made[0], made[1]));
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < room[c]; i++) begin
        word_queue[2 * port + c].push_back(FILL_WORD);
        word_meta[2 * port + c].push_back(-1);
      end
    end
    if (flush_stage[port] == 1)
      flush_first[port] = segment;
    if (flush_stage[port] != 0)
      flush_stage[port] = (flush_stage[port] + 1) % 4;
  endfunction

  // The segment that a marker starts, already planned on both channels, must reach the switch whole.
  function automatic void require_segment(int port, int number);
    for (int lane = 2 * port; lane <= 2 * port + 1; lane++)
      for (int i = 0; i < sent_count[lane]; i++)
        if (sent_segment[lane][i] >= 0 && sent_segment[lane][i] % 256 == number)
          sent_required[lane][i] = 1'b1;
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

    if (scripted[lane]) begin
      if (kind_queue[lane].size() > 0)
        kind = kind_queue[lane].pop_front();
      else if (lane_blocks[lane] % 1024 == 1023)
        kind = KIND_IDLE;
      else
        kind = KIND_DATA;
    end
    else if (port_bonded_far[lane / 2]) begin
      if (kind_queue[lane].size() == 0)
        port_slot_step(lane / 2);
      kind = kind_queue[lane].pop_front();
      if (break_before_marker[lane] && kind == KIND_DATA && kind_queue[lane].size() >= 3
          && kind_queue[lane][0] == KIND_DATA && kind_queue[lane][1] == KIND_DATA
          && kind_queue[lane][2] % 256 == KIND_MARKER) begin
        break_before_marker[lane] = 1'b0;
        lag_breaks[lane]++;
        require_segment(lane / 2, kind_queue[lane][2] / 256);
        header_errors_left[lane] = 1;
        header_error_countdown[lane] = 0;
        break_time[lane] = $realtime;
      end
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
          idle_times[lane].push_back($realtime);
        end
        else begin
          payload = {48'h0, 8'(kind / 256), TYPE_MARKER};
          markers_sent[lane]++;
          marker_times[lane].push_back($realtime);
        end
      end
      KIND_IDLE: begin
        sync = SYNC_CONTROL;
        payload = {56'h0, TYPE_IDLE};
        idle_times[lane].push_back($realtime);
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
        if (rx_clk[k] || !rx_hold[k])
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
      if (phy_los[k] && !los_next && !keep_alignment[k])
        realign[k] = 1'b1;
      phy_los[k] = los_next;
      line_word(k);
    end
  end

  // SWITCH SIDE
  int ready_mode [4];
  int ready_percent [4];
  logic [127:0] packet_words [4][17];
  longint packet_sop_cycle [4];
  int packet_length [4];
  bit packet_open [4];
  bit held [4];
  logic [127:0] held_data [4];
  logic [3:0] held_flags [4];
  longint core_cycle;
  int core_reset_cycles;
  int core_run_cycles;                          // falling edges since core_rst_n last rose
  bit measure [4];
  longint measure_first [4];
  longint measure_last [4];
  int measure_words [4];
  bit phase_on;
  longint phase_origin;                         // core_clk edges up to the release of core reset
  int lane_phases [8][$];                       // cycle of each packet's first word, modulo 33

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
    if (sent_forbidden[lane][index])
      fail($sformatf("port %0d delivered lane %0d packet %0d of segment %0d, which a resynchronization must discard",
                     port, lane, index, sent_segment[lane][index]));
    foreach (span_from[lane][w])
      if (sent_end[lane][index] >= span_from[lane][w] && sent_start[lane][index] <= span_to[lane][w])
        fail($sformatf("port %0d delivered lane %0d packet %0d sent from %0.3f to %0.3f us, across the reset from %0.3f to %0.3f us",
                       port, lane, index, sent_start[lane][index] / 1000.0, sent_end[lane][index] / 1000.0,
                       span_from[lane][w] / 1000.0, span_to[lane][w] / 1000.0));
    foreach (stale_after[lane][w])
      if ($realtime > stale_after[lane][w] && sent_start[lane][index] < stale_start[lane][w])
        fail($sformatf("port %0d delivered lane %0d packet %0d sent at %0.3f us after a core reset released at %0.3f us",
                       port, lane, index, sent_start[lane][index] / 1000.0, stale_after[lane][w] / 1000.0));
    sent_delivered[lane][index] = 1'b1;
    sent_cycle[lane][index] = packet_sop_cycle[port];
    if (phase_on)
      lane_phases[lane].push_back(int'((core_cycle - phase_origin - longint'(words - 1)) % 33));
    delivery_times[port].push_back($realtime);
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
      packet_sop_cycle[port] = core_cycle;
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

  int core_reset_edges;
  real last_core_rise;
  bit switch_quiet;                             // every port must keep valid low

  always @(posedge core_clk) begin
    core_cycle++;
    last_core_rise = $realtime;
    if (!core_rst_n)
      core_reset_edges++;
    else
      core_reset_edges = 0;
  end

  // Outputs are sampled and ready is driven on the falling edge; a word moves at the
  // next rising edge when valid and the ready set here are both high.
  always @(negedge core_clk) begin
    logic ready;
    if (!core_rst_n) begin
      core_reset_cycles++;
      core_run_cycles = 0;
    end
    else begin
      core_reset_cycles = 0;
      core_run_cycles++;
    end
    for (int p = 0; p < 4; p++) begin
      case (ready_mode[p])
        READY_HIGH: ready = 1'b1;
        READY_LOW: ready = 1'b0;
        default: ready = random_range(RNG_SWITCH, 0, 99) < ready_percent[p];
      endcase
      sw_ready[p] = ready;
      if (monitor_on && switch_quiet && sw_valid[p])
        fail($sformatf("sw%0d_valid high while every lane is idle", p));
      if (monitor_on) begin
        if (!core_rst_n) begin
          if (core_reset_cycles >= 2 && sw_valid[p])
            fail($sformatf("sw%0d_valid high while core_rst_n is asserted", p));
          else if (core_reset_edges >= 1 && sw_valid[p])
            fail($sformatf("sw%0d_valid high after a core_clk edge in core reset", p));
          if (packet_open[p])
            packets_cut++;
          packet_open[p] = 1'b0;
          held[p] = 1'b0;
        end
        else begin
          // A packet needs the lane's buffer to refill to 16 blocks, over 100 cycles.
          if (core_run_cycles <= 64 && sw_valid[p])
            fail($sformatf("sw%0d_valid high %0d cycles after core reset, before any packet can be complete",
                           p, core_run_cycles));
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
  int host_sent;
  int host_done;
  int host_state;
  int host_cycles;
  logic [31:0] host_rdata;
  bit host_error;
  bit host_lost;
  real host_taken_time;
  real host_response_time;
  int ring_reset_cycles;
  int ring_reset_edges;
  int ring_run_cycles;                          // falling edges since ring_rst_n last rose
  int response_age;                             // falling edges since the last response
  bit ring_reset_seen;                          // a ring reset since the last falling edge, however short

  // results by ticket, for requests queued ahead of time
  localparam int RESULTS = 4096;
  logic [31:0] result_rdata [RESULTS];
  bit result_error [RESULTS];
  bit result_lost [RESULTS];
  real result_taken [RESULTS];

  function automatic void host_finish(bit lost);
    host_lost = lost;
    result_rdata[host_done % RESULTS] = host_rdata;
    result_error[host_done % RESULTS] = host_error;
    result_lost[host_done % RESULTS] = lost;
    result_taken[host_done % RESULTS] = host_taken_time;
    host_done++;
    host_state = HOST_IDLE;
    reg_req_valid = 1'b0;
  endfunction

  always @(posedge ring_clk) begin
    if (!ring_rst_n)
      ring_reset_edges++;
    else
      ring_reset_edges = 0;
  end

  always @(negedge ring_rst_n)
    ring_reset_seen = 1'b1;

  // Every host check and drive happens on the falling edge of ring_clk.
  always @(negedge ring_clk) begin
    bit reset_pulse;
    reset_pulse = ring_reset_seen || !ring_rst_n;
    ring_reset_seen = 1'b0;
    if (!ring_rst_n)
      ring_reset_cycles++;
    else
      ring_reset_cycles = 0;
    if (reset_pulse)
      ring_run_cycles = 0;
    else
      ring_run_cycles++;
    response_age++;

    // The master's flops clear at the first ring_clk edge of a reset, however short.
    if (monitor_on && !ring_rst_n && ring_reset_edges >= 1) begin
      if (reg_req_ready)
        fail("reg_req_ready high after a ring_clk edge in ring reset");
      if (reg_rsp_valid)
        fail("reg_rsp_valid high after a ring_clk edge in ring reset");
    end

    if (monitor_on) begin
      if (ring_reset_cycles >= 2 && reg_req_ready)
        fail("reg_req_ready high while ring_rst_n is asserted");
      if (ring_reset_cycles >= 2 && reg_rsp_valid)
        fail("reg_rsp_valid high while ring_rst_n is asserted");
      if ((host_state == HOST_TAKEN || host_state == HOST_WAIT) && reg_req_ready && !reset_pulse)
        fail("reg_req_ready high while a request is outstanding");
      if (reg_rsp_valid && ring_rst_n && host_state != HOST_TAKEN && host_state != HOST_WAIT)
        fail("response without a request");

      // Ready is high from the cycle after a response, and within three cycles of a ring reset, until a request moves.
      if ((host_state == HOST_IDLE || host_state == HOST_REQUEST) && !reg_req_ready && ring_run_cycles > 3
          && response_age >= 1)
        fail($sformatf("reg_req_ready low with no request outstanding, %0d cycles after the last response",
                       response_age - 1));
    end
    if (reg_rsp_valid)
      response_age = 0;

    case (host_state)
      HOST_TAKEN, HOST_WAIT: begin
        reg_req_valid = 1'b0;
        host_cycles++;
        if (reset_pulse)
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
        else if (reg_req_ready && !reset_pulse) begin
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
      if (reg_req_ready && !reset_pulse) begin
        host_state = HOST_TAKEN;
        host_taken_time = $realtime;
      end
    end
  end

  task automatic host_post(input bit write, input logic [15:0] addr, input logic [31:0] wdata, output int ticket);
    ticket = host_sent;
    host_sent++;
    host_queue_write.push_back(write);
    host_queue_addr.push_back(addr);
    host_queue_wdata.push_back(wdata);
  endtask

  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit lost);
    int ticket;
    host_post(write, addr, wdata, ticket);
    wait (host_done > ticket);
    // by ticket, since another process may have posted behind this access
    rdata = result_rdata[ticket % RESULTS];
    error = result_error[ticket % RESULTS];
    lost = result_lost[ticket % RESULTS];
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

  // SEQUENCE TASKS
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
    wait_until(run_origin + 60.2);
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
  function automatic void account(real cutoff = 1.0e12, real from_ns = 0.0);
    real finish;
    for (int k = 0; k < 8; k++) begin
      lost_unexplained[k] = 0;
      lost_allowed[k] = 0;
      for (int i = 0; i < sent_count[k]; i++) begin
        if (sent_start[k][i] < from_ns || sent_delivered[k][i])
          continue;
        finish = sent_end[k][i] < 0.0 ? $realtime : sent_end[k][i];
        if (finish > cutoff)
          continue;
        if (sent_required[k][i]) begin
          lost_unexplained[k]++;
          note($sformatf("lane %0d packet %0d (LEN %0d, segment %0d, sent %0.3f us) was not delivered, though nothing may discard it",
                         k, i, sent_len[k][i], sent_segment[k][i], sent_start[k][i] / 1000.0));
        end
        else if (sent_corrupt[k][i] || sent_forbidden[k][i] || in_window(k, sent_start[k][i], finish))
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
    wait_until(run_origin + GO_NS);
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
    walk_registers(10'b00_1111_0000);
    for (int r = 4; r < 8; r++)
      check_read(writable_address(r), 32'hFFFF_FFFF, writable_reset(r), "reset value restored");
    wait_until(run_origin + GO_NS);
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
    unbonded_break(0, 1'b0);
    unbonded_break(1, 1'b0);
    unbonded_break(0, 1'b1);
    unbonded_break(1, 1'b1);
  endtask

  // Complete packets of both channels wait behind ready low when one channel of every unbonded
  // port breaks, by a bad HEC or inside a packet. Every packet of the other channel, and every
  // packet of the broken channel sent after the break, must still leave.
  task automatic unbonded_break(int channel, bit cut);
    real start;
    real armed;
    real broken;
    int lane;
    int other;
    int missing;

    start = $realtime;
    for (int p = 0; p < 4; p++)
      ready_mode[p] = READY_LOW;
    for (int k = 0; k < 8; k++) begin
      len_min[k] = 16;
      len_max[k] = 40;
      lane_quota[k] = 2;
      lane_traffic[k] = 1'b1;
    end
    wait_for_lanes(1'b0);
    wait_ns(600.0);
    armed = $realtime;
    for (int p = 0; p < 4; p++) begin
      lane = 2 * p + channel;
      if (cut)
        cut_next[lane] = 1'b1;
      else
        hec_errors_left[lane] = 1;
      lane_quota[lane] = 1;
    end
    wait_for_lanes(1'b0);
    wait_ns(300.0);
    broken = $realtime;
    for (int p = 0; p < 4; p++)
      lane_quota[2 * p + channel] = 2;
    wait_for_lanes(1'b0);
    wait_ns(600.0);
    for (int p = 0; p < 4; p++)
      ready_mode[p] = READY_HIGH;
    wait_ns(1200.0);
    for (int p = 0; p < 4; p++) begin
      other = 2 * p + 1 - channel;
      missing = 0;
      for (int i = 0; i < sent_count[other]; i++)
        if (sent_start[other][i] >= start && !sent_delivered[other][i])
          missing++;
      if (missing != 0)
        fail($sformatf("unbonded port %0d lost %0d complete packets of lane %0d at a break on lane %0d",
                       p, missing, other, 2 * p + channel));

      // Only a bonded port empties a record queue at a break, so the complete packets ahead of it stay.
      lane = 2 * p + channel;
      missing = 0;
      for (int i = 0; i < sent_count[lane]; i++)
        if (sent_start[lane][i] >= start && sent_end[lane][i] >= 0.0 && sent_end[lane][i] < armed
            && !sent_delivered[lane][i])
          missing++;
      if (missing != 0)
        fail($sformatf("unbonded port %0d lost %0d complete packets of lane %0d sent ahead of its break", p, missing, lane));

      // delineation is back in sync on the fill before these
      missing = 0;
      for (int i = 0; i < sent_count[lane]; i++)
        if (sent_start[lane][i] >= broken && !sent_delivered[lane][i])
          missing++;
      if (missing != 0)
        fail($sformatf("unbonded port %0d lost %0d packets of lane %0d sent after its break", p, missing, lane));
    end
    note($sformatf("%s on channel %0d of every unbonded port behind ready low", cut ? "aborted packet" : "bad HEC", channel));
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
    wait_until(run_origin + GO_NS);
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
    expected = int'(($realtime - run_origin - GO_NS) / BLOCK_NS * 0.005);
    note($sformatf("about %0d compensation blocks per lane expected", expected));
    check_count(lane_addr(0, IDLE_DROP_COUNT), expected / 2, expected + 16, "idle drops of a fast lane");
    check_count(lane_addr(4, IDLE_DROP_COUNT), expected / 2, expected + 16, "idle drops of a fast bonded lane");
    check_count(lane_addr(1, IDLE_INSERT_COUNT), expected / 2, expected + 16, "idle inserts of a slow lane");
    check_count(lane_addr(7, IDLE_INSERT_COUNT), expected / 2, expected + 16, "idle inserts of a slow bonded lane");
    check_count(lane_addr(0, IDLE_INSERT_COUNT), 0, 0, "idle inserts of a fast lane");
    check_count(lane_addr(1, IDLE_DROP_COUNT), 0, 0, "idle drops of a slow lane");

    // Every lane's compensation counter cleared, then the offsets reversed at 3% with frequent
    // idle blocks, so that the buffer crosses to the other watermark within 4 us.
    for (int k = 0; k < 8; k++) begin
      if (rx_ppm[k] > 0.0)
        check_clear(lane_addr(k, IDLE_DROP_COUNT), EVENTS_IDLES, k, 1'b1, "cleared while receiving");
      else
        check_clear(lane_addr(k, IDLE_INSERT_COUNT), EVENTS_INSERTS, k, 1'b1, "cleared while receiving");
    end
    idle_min = 8;
    idle_max = 24;
    for (int k = 0; k < 8; k++) begin
      rx_ppm[k] = rx_ppm[k] > 0.0 ? -30000.0 : 30000.0;
      lane_idle_countdown[k] = 8;
    end
    for (int p = 0; p < 4; p++)
      port_idle_countdown[p] = 8;
    wait_ns(4500.0);
    for (int k = 0; k < 8; k++) begin
      if (rx_ppm[k] > 0.0)
        check_clear(lane_addr(k, IDLE_DROP_COUNT), EVENTS_IDLES, k, 1'b1, "cleared while receiving");
      else
        check_clear(lane_addr(k, IDLE_INSERT_COUNT), EVENTS_INSERTS, k, 1'b1, "cleared while receiving");
    end
  endtask

  // RING RESET SWEEP
  function automatic logic [31:0] sweep_window(int lane);
    return 32'(2000 + 111 * lane);
  endfunction

  // Two registers of each node and domain, with values that no other sweep register holds.
  task automatic sweep_register(input int target, input int domain, input int variant,
                                output logic [15:0] addr, output logic [31:0] value, output logic [31:0] mask);
    mask = 32'hFFFF_FFFF;
    if (target == 8) begin
      addr = top_addr(variant == 0 ? MARKER_TIMEOUT : BOND);
      value = variant == 0 ? 32'd300 : 32'hC;
    end
    else if (domain == 0) begin
      addr = lane_addr(target, variant == 0 ? BER_WINDOW : RX_STATUS);
      value = variant == 0 ? sweep_window(target) : 32'h1;
    end
    else if (variant == 0) begin
      addr = lane_addr(target, LANE_ID);
      value = 32'(target);
    end
    else begin
      // Sync and lock, which no lane ID matches
      addr = lane_addr(target, CORE_STATUS);
      value = 32'h0A;
      mask = 32'h0B;
    end
  endtask

  task automatic check_result(int ticket, logic [15:0] addr, bit write, logic [31:0] value, logic [31:0] mask,
                              string what);
    int slot;
    string access;
    string answer;
    slot = ticket % RESULTS;
    access = write ? "write" : "read";
    answer = result_lost[slot] ? "nothing" : "an error";
    if (result_lost[slot] || result_error[slot])
      fail($sformatf("%s: %s of %04x answered %s", what, access, addr, answer));
    else if (!write && (result_rdata[slot] & mask) != (value & mask))
      fail($sformatf("%s: %04x reads %08x, expected %08x under mask %08x", what, addr, result_rdata[slot], value, mask));
  endtask

  // A ring reset lands at a random point of an access, lasts from a fraction of a cycle to 40
  // cycles, and finds three requests to other nodes already waiting. A node that keeps its
  // state through the reset answers late or twice, which the host monitor or the data shows.
  task automatic ring_reset_sweep(int rounds);
    real hold_ns [7];
    int target;
    int domain;
    int other;
    int offset;
    bit write;
    bit answered;
    real phase;
    real release_time;
    int flight;
    int ticket [3];
    logic [15:0] addr [4];
    logic [31:0] value [4];
    logic [31:0] mask [4];

    hold_ns = '{3.0, 10.0, 20.0, 30.0, 60.0, 150.0, 400.0};
    for (int k = 0; k < 8; k++)
      reg_write(lane_addr(k, BER_WINDOW), sweep_window(k));
    for (int n = 0; n < rounds; n++) begin
      target = random_range(RNG_SEQUENCE, 0, 8);
      domain = target == 8 ? 0 : n % 2;
      other = (target + 3) % 8;
      write = n % 3 == 2;
      offset = random_range(RNG_SEQUENCE, 0, 26);
      phase = 0.1 * real'(random_range(RNG_SEQUENCE, 2, 98));
      sweep_register(target, domain, 0, addr[0], value[0], mask[0]);
      sweep_register(target, domain, 1, addr[1], value[1], mask[1]);
      sweep_register(other, 0, 0, addr[2], value[2], mask[2]);
      sweep_register(n % 2 == 0 ? 8 : other, 1, n % 2 == 0 ? 1 : 0, addr[3], value[3], mask[3]);

      // Writes in flight write the value already held, so whether they happen does not matter.
      host_post(write, addr[0], write ? value[0] : 32'h0, flight);
      wait (host_state == HOST_TAKEN || host_state == HOST_WAIT);
      repeat (offset) @(negedge ring_clk);
      #(phase);
      answered = host_done > flight;
      ring_rst_n = 1'b0;
      for (int i = 0; i < 3; i++)
        host_post(1'b0, addr[i + 1], 32'h0, ticket[i]);
      #(hold_ns[n % 7]);
      release_time = $realtime;
      ring_rst_n = 1'b1;
      wait (host_done > ticket[2]);

      if (answered)
        check_result(flight, addr[0], write, value[0], mask[0], "access answered before a ring reset");
      for (int i = 0; i < 3; i++)
        check_result(ticket[i], addr[i + 1], 1'b0, value[i + 1], mask[i + 1],
                     $sformatf("request %0d waiting through a %0.1f ns ring reset", i, hold_ns[n % 7]));
      if (result_taken[ticket[0] % RESULTS] - release_time > 3.5 * RING_PERIOD_NS + 0.1)
        fail($sformatf("request waiting through a ring reset taken %0.1f ns after its release",
                       result_taken[ticket[0] % RESULTS] - release_time));
    end
    note($sformatf("%0d ring resets across accesses in flight", rounds));
    for (int k = 0; k < 8; k++)
      check_read(lane_addr(k, BER_WINDOW), 32'hFFFF_FFFF, sweep_window(k), "BER_WINDOW kept through ring resets");
  endtask

  // RX RESETS OF BUSY PORTS
  // Lane 3 of unbonded port 1 and lane 6 of bonded port 3 are reset while the switch takes a
  // third of the words. Nothing with a word sent during the reset, or before relock, may arrive.
  task automatic busy_rx_resets();
    real hold_ns [4];
    real start [2];
    real release_time [2];
    int lanes [2];
    int aborts [2];
    int count;

    hold_ns = '{5.0, 150.0, 900.0, 30.0};
    lanes = '{3, 6};
    for (int p = 1; p <= 3; p += 2) begin
      ready_percent[p] = 35;
      ready_mode[p] = READY_RANDOM;
    end
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 2; i++)
        read_count(lane_addr(lanes[i], ABORT_COUNT), aborts[i]);
      wait_ns(300.0 + 0.1 * real'(random_range(RNG_SEQUENCE, 0, 5000)));
      fork
        for (int i = 0; i < 2; i++) begin
          start[i] = $realtime;
          rx_rst_n[lanes[i]] = 1'b0;
          wait_ns(hold_ns[2 * round + i]);
          release_time[i] = $realtime;
          rx_rst_n[lanes[i]] = 1'b1;
          wait_ns(0.1 * real'(random_range(RNG_SEQUENCE, 0, 3000)));
        end
      join
      note($sformatf("rx_rst3_n held %0.1f ns and rx_rst6_n held %0.1f ns behind a busy switch",
                     hold_ns[2 * round], hold_ns[2 * round + 1]));
      for (int i = 0; i < 2; i++) begin
        forbid_span(lanes[i], start[i] + RX_PERIOD_NS, release_time[i] + 350.0);
        allow_loss(lanes[i], start[i] - 400.0, release_time[i] + 2500.0);
      end
      forbid_span(7, start[1] + 150.0, release_time[1] + 350.0);
      allow_port_loss(3, start[1] - 1500.0, release_time[1] + 4500.0);
      wait_ns(4500.0);
      for (int i = 0; i < 2; i++) begin
        read_count(lane_addr(lanes[i], ABORT_COUNT), count);
        if (count != aborts[i] + 1)
          fail($sformatf("lane %0d counted %0d stream breaks for one rx reset", lanes[i], count - aborts[i]));
        check_count(lane_addr(lanes[i], LOCK_LOSS_COUNT), 0, 0, "no lock loss counted after an rx reset");
        expect_delivery_after(lanes[i], release_time[i] + 1000.0);
      end
      expect_delivery_after(2, release_time[0]);
      expect_delivery_after(7, release_time[1] + 1000.0);
      check_read(port_addr(3, PORT_STATUS), 32'h3, 32'h1, "port 3 merging again after an rx reset");
    end
    ready_mode[1] = READY_HIGH;
    ready_mode[3] = READY_HIGH;
  endtask

  // SHORTEST RESETS
  // Core reset held for exactly three core_clk cycles, from a chosen point of an rx period of
  // the given lane. A start within 30 ps of a core_clk edge is moved 60 ps on, so that exactly
  // three rising edges fall inside.
  task automatic core_reset_pulse(input int lane, input real phase_ns, output real start,
                                  output real release_time);
    real since_rise;

    @(posedge rx_clk[lane]);
    wait_ns(phase_ns);
    since_rise = $realtime - last_core_rise;
    if (since_rise < 0.03 || since_rise > CORE_PERIOD_NS - 0.03)
      wait_ns(0.06);
    start = $realtime;
    core_rst_n = 1'b0;
    wait_ns(real'(CORE_RESET_CYCLES) * CORE_PERIOD_NS);
    release_time = $realtime;
    core_rst_n = 1'b1;
    note($sformatf("core_rst_n held %0d core cycles, %0.2f ns after an rx_clk%0d edge",
                   core_reset_edges, phase_ns, lane));
    if (core_reset_edges != CORE_RESET_CYCLES)
      fail($sformatf("bench core reset spanned %0d core_clk edges", core_reset_edges));
  endtask

  // Eight shortest core resets in mid-traffic, at eight points of the rx_clk0 period. Every lane
  // keeps lock and sends no stream break (two lanes are read after each reset). What reaches
  // the switch afterwards must be whole, sent once, in order and sent by the far end after the
  // reset.
  task automatic short_core_resets();
    real start;
    real release_time;
    int count;
    int low;
    int high;

    order_check[2] = 1'b0;
    order_check[3] = 1'b0;
    for (int n = 0; n < 8; n++) begin
      core_reset_pulse(0, RX_PERIOD_NS * real'(n) / 8.0, start, release_time);
      forbid_stale(release_time, start - 50.0);
      for (int k = 0; k < 8; k++)
        allow_loss(k, start - 2000.0, release_time + 2500.0);
      wait_ns(700.0);
      for (int k = 2 * (n % 4); k < 2 * (n % 4) + 2; k++)
        check_count(lane_addr(k, ABORT_COUNT), 0, 0, "stream breaks after a short core reset");
    end

    // bonded again, while the counters are read
    reg_write(top_addr(BOND), 32'hC);
    allow_port_loss(2, start - 2000.0, $realtime + 4000.0);
    allow_port_loss(3, start - 2000.0, $realtime + 4000.0);

    // counters since the last reset
    for (int k = 0; k < 8; k++) begin
      check_count(lane_addr(k, HEC_ERROR_COUNT), 0, 0, "bad HECs after a short core reset");
      check_count(lane_addr(k, LOCK_LOSS_COUNT), 0, 0, "lock kept through short core resets");
    end
    for (int p = 0; p < 4; p++) begin
      read_count(port_addr(p, PORT_PACKET_COUNT), count);
      low = count_between(delivery_times[p], release_time, host_taken_time - 20.0);
      high = count_between(delivery_times[p], release_time, host_response_time + 20.0);
      note($sformatf("port %0d counted %0d packets since a short core reset, %0d to %0d delivered", p, count, low, high));
      if (count < low || count > high)
        fail($sformatf("port %0d counted %0d packets since a short core reset, %0d to %0d delivered",
                       p, count, low, high));
    end
    for (int k = 0; k < 8; k++)
      expect_delivery_after(k, release_time + 200.0);
    order_from[2] = port_sequence[2];
    order_from[3] = port_sequence[3];
    order_check[2] = 1'b1;
    order_check[3] = 1'b1;
  endtask

  // Shortest rx resets in mid-traffic, on unbonded lane 1 and on bonded lane 6.
  task automatic short_rx_resets();
    int lanes [2];
    real phase_ns [2];
    real start [2];
    real release_time [2];
    int aborts [2];
    int count;
    real period;

    lanes = '{1, 6};
    phase_ns = '{0.4, 1.9};
    for (int i = 0; i < 2; i++)
      read_count(lane_addr(lanes[i], ABORT_COUNT), aborts[i]);
    for (int i = 0; i < 2; i++) begin
      period = RX_PERIOD_NS / (1.0 + 1.0e-6 * rx_ppm[lanes[i]]);
      @(posedge rx_clk[lanes[i]]);
      wait_ns(phase_ns[i]);
      start[i] = $realtime;
      rx_rst_n[lanes[i]] = 1'b0;
      wait_ns(real'(RX_RESET_CYCLES) * period);
      release_time[i] = $realtime;
      rx_rst_n[lanes[i]] = 1'b1;
      note($sformatf("rx_rst%0d_n held %0d rx cycles", lanes[i], RX_RESET_CYCLES));
      forbid_span(lanes[i], start[i] + RX_PERIOD_NS, release_time[i] + 350.0);
      allow_loss(lanes[i], start[i] - 400.0, release_time[i] + 2500.0);
    end
    forbid_span(7, start[1] + 150.0, release_time[1] + 350.0);
    allow_port_loss(3, start[1] - 1500.0, release_time[1] + 4500.0);
    wait_ns(3000.0);
    for (int i = 0; i < 2; i++) begin
      read_count(lane_addr(lanes[i], ABORT_COUNT), count);
      if (count != aborts[i] + 1)
        fail($sformatf("lane %0d counted %0d stream breaks for one shortest rx reset", lanes[i], count - aborts[i]));
      check_read(lane_addr(lanes[i], RX_STATUS), 32'h7, 32'h1, "relocked after a shortest rx reset");
      check_count(lane_addr(lanes[i], LOCK_LOSS_COUNT), 0, 0, "no lock loss counted after a shortest rx reset");
    end
    expect_delivery_after(1, release_time[0] + 1000.0);
    check_read(port_addr(3, PORT_STATUS), 32'h3, 32'h1, "port 3 merging again after a shortest rx reset");
  endtask

  // Shortest ring reset in mid-traffic with a read in flight. Traffic is untouched, so no loss
  // window is opened, and counters keep counting.
  task automatic short_ring_reset();
    int previous;
    int latest;
    int ticket;
    real release_time;
    logic [31:0] data;
    bit error;
    bit lost;

    read_count(port_addr(1, PORT_PACKET_COUNT), previous);
    host_post(1'b0, lane_addr(4, PACKET_COUNT), 32'h0, ticket);
    wait (host_state == HOST_WAIT);
    @(posedge ring_clk);
    wait_ns(4.5);
    ring_rst_n = 1'b0;
    wait_ns(real'(RING_RESET_CYCLES) * RING_PERIOD_NS);
    release_time = $realtime;
    ring_rst_n = 1'b1;
    note($sformatf("ring_rst_n held %0d ring cycles", RING_RESET_CYCLES));
    reg_access(1'b0, top_addr(BOND), 32'h0, data, error, lost);
    if (!result_lost[ticket % RESULTS])
      fail("the read in flight at a shortest ring reset was answered");
    if (lost || error)
      fail("the request in the first cycle after a shortest ring reset was not performed");
    else if (data != 32'hC)
      fail($sformatf("BOND reads %08x after a shortest ring reset, written C", data));
    if (host_taken_time - release_time > 3.0 * RING_PERIOD_NS + 1.0)
      fail($sformatf("reg_req_ready rose %0.1f ns after a shortest ring reset", host_taken_time - release_time));
    check_read(lane_addr(7, BER_WINDOW), 32'hFFFF_FFFF, 32'd1234, "BER_WINDOW kept through a shortest ring reset");
    read_count(port_addr(1, PORT_PACKET_COUNT), latest);
    if (latest < previous)
      fail($sformatf("port 1 packet count fell from %0d to %0d over a ring reset", previous, latest));
  endtask

  // RUN: RESETS
  task automatic run_resets();
    real start;
    real release_time;
    real core_release;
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
    wait_until(run_origin + GO_NS);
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
    forbid_span(2, start + RX_PERIOD_NS, release_time + 350.0);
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
    forbid_span(5, start + RX_PERIOD_NS, $realtime + 350.0);
    forbid_span(4, start + 150.0, $realtime + 350.0);
    wait_ns(4500.0);
    check_count(port_addr(2, RESYNC_COUNT), 1, 4, "resynchronization after an rx reset of a bonded channel");
    check_read(port_addr(2, PORT_STATUS), 32'h3, 32'h1, "port 2 bonded and merging again");
    busy_rx_resets();

    // core reset, with every port backed up
    for (int p = 0; p < 4; p++) begin
      ready_percent[p] = 50;
      ready_mode[p] = READY_RANDOM;
    end
    wait_ns(800.0);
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
    forbid_stale(release_time, release_time - 50.0);
    core_release = release_time;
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
    for (int p = 0; p < 4; p++)
      ready_mode[p] = READY_HIGH;
    wait_ns(2000.0);
    order_from[2] = port_sequence[2];
    order_from[3] = port_sequence[3];
    order_check[2] = 1'b1;
    order_check[3] = 1'b1;
    wait_ns(2500.0);
    short_core_resets();
    short_rx_resets();
    short_ring_reset();

    // ring reset with a read in flight
    reg_write(top_addr(MARKER_TIMEOUT), 32'd300);
    fork
      reg_access(1'b0, lane_addr(6, LANE_ID), 32'h0, data, error, lost);
    join_none
    wait (host_state == HOST_WAIT);
    wait_ns(20.0);
    ring_rst_n = 1'b0;
    note("ring_rst_n asserted");
    wait (host_done == host_sent);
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
    ring_reset_sweep(18);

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
    for (int k = 0; k < 8; k++)
      expect_delivery_after(k, core_release + 2500.0);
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
    wait_until(run_origin + GO_NS);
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
    for (int k = 0; k < 8; k++) begin
      check_clear(lane_addr(k, HEADER_ERROR_COUNT), EVENTS_NONE, k, 1'b1, "cleared while receiving");
      check_clear(lane_addr(k, HI_BER_COUNT), EVENTS_NONE, k, 1'b1, "cleared while receiving");
    end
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
    wait_until(run_origin + GO_NS);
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
    check_clear(port_addr(0, DROP_COUNT), EVENTS_NONE, 0, 1'b1, "cleared after backpressure");
    for (int p = 1; p < 4; p++)
      check_clear(port_addr(p, RESYNC_COUNT), EVENTS_NONE, p, 1'b1, "cleared after resynchronizations");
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
    wait_until(run_origin + GO_NS);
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
    for (int p = 0; p < 4; p++) begin
      check_clear(port_addr(p, DROP_COUNT), EVENTS_NONE, p, 1'b1, "cleared after a stall");
      check_clear(port_addr(p, PORT_PACKET_COUNT), EVENTS_DELIVERIES, p, 1'b1, "cleared after a stall");
    end
    check_clear(port_addr(0, RESYNC_COUNT), EVENTS_NONE, 0, 1'b1, "cleared after a stall");
    check_clear(port_addr(2, RESYNC_COUNT), EVENTS_NONE, 2, 1'b1, "cleared after a stall");
    swapped_stall();
  endtask

  // The stall again with ports 1 and 3 bonded and ports 0 and 2 unbonded, so that every port
  // overflows its record queues in both modes. The far ends of ports 1 and 3 turn bonded while idle.
  task automatic swapped_stall();
    real start;
    real stall;
    int delivered [4];
    int drops;

    start = $realtime;
    for (int p = 0; p < 4; p++)
      delivered[p] = port_delivered[p];
    port_bonded_far[1] = 1'b1;
    port_bonded_far[3] = 1'b1;
    order_check[0] = 1'b0;
    order_check[2] = 1'b0;
    reg_write(top_addr(BOND), 32'hA);
    start_traffic();
    wait_ns(2500.0);
    reg_write(port_addr(1, RESYNC_COUNT), 32'h0);
    reg_write(port_addr(3, RESYNC_COUNT), 32'h0);
    order_from[1] = port_sequence[1];
    order_from[3] = port_sequence[3];
    order_check[1] = 1'b1;
    order_check[3] = 1'b1;
    wait_ns(1000.0);
    check_count(port_addr(1, RESYNC_COUNT), 0, 0, "minimum packets resynchronize");
    check_count(port_addr(3, RESYNC_COUNT), 0, 0, "minimum packets resynchronize");

    stall = $realtime;
    for (int p = 0; p < 4; p++)
      ready_mode[p] = READY_LOW;
    wait_ns(400.0);
    for (int p = 0; p < 4; p++)
      ready_mode[p] = READY_HIGH;
    allow_port_loss(1, stall - 500.0, $realtime + 2500.0);
    allow_port_loss(3, stall - 500.0, $realtime + 2500.0);
    wait_ns(4000.0);
    stop_traffic();
    wait_ns(1500.0);

    account(stall - 1000.0, start + 3000.0);
    for (int p = 0; p < 4; p++)
      expect_no_loss(p);
    account(1.0e12, start + 3000.0);
    for (int p = 0; p < 4; p++) begin
      read_count(port_addr(p, DROP_COUNT), drops);
      if (drops == 0)
        fail($sformatf("port %0d dropped nothing behind full record queues", p));
      if (p % 2 == 0 && port_unexplained(p) != drops)
        fail($sformatf("port %0d lost %0d packets behind full record queues, DROP_COUNT is %0d", p, port_unexplained(p), drops));
      if (p % 2 == 1)
        expect_no_loss(p);
      check_count(port_addr(p, PORT_PACKET_COUNT), port_delivered[p] - delivered[p], port_delivered[p] - delivered[p],
                  "port packets");
    end
    check_count(port_addr(1, RESYNC_COUNT), 1, 65535, "bonded record queue overflow");
    check_count(port_addr(3, RESYNC_COUNT), 1, 65535, "bonded record queue overflow");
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
    wait_until(run_origin + GO_NS);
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
        idle_rx_resets();
      end
      for (int p = 0; p < 4; p++)
        check_read(port_addr(p, PORT_STATUS), 32'h4, 32'h4, "port gated with both lanes idle");
      if (sw_valid != 4'h0)
        fail("a port holds a word valid while gated");
      if (cycle == 1)
        idle_core_resets();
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
    counter_clears();

    stop_traffic();
    wait_ns(1500.0);
    account();
    for (int p = 0; p < 4; p++)
      expect_no_loss(p);
    for (int k = 0; k < 8; k++)
      expect_delivery_after(k, replug + 2000.0);
  endtask

  // Four shortest core resets while every lane is idle with loss of signal, at four points of
  // the rx_clk0 period. Nothing may reach the switch, every port must close its gate again
  // after the hold, and the core counters stay at zero.
  task automatic idle_core_resets();
    real start;
    real release_time;

    switch_quiet = 1'b1;
    for (int n = 0; n < 4; n++) begin
      core_reset_pulse(0, RX_PERIOD_NS * (real'(n) + 0.5) / 4.0, start, release_time);
      forbid_stale(release_time, start - 50.0);
      wait_ns(100.0);
      for (int p = 0; p < 4; p++)
        check_read(port_addr(p, PORT_STATUS), 32'h7, 32'h4, "port gated again after a short core reset while idle");
    end
    for (int k = 0; k < 8; k++) begin
      check_read(lane_addr(k, CORE_STATUS), 32'h7F, 32'h04, "lane idle after a short core reset");
      check_count(lane_addr(k, PACKET_COUNT), 0, 0, "packets after a short core reset while idle");
      check_count(lane_addr(k, ABORT_COUNT), 0, 0, "stream breaks after a short core reset while idle");
    end
    for (int p = 0; p < 4; p++)
      check_count(port_addr(p, PORT_PACKET_COUNT), 0, 0, "switch packets after a short core reset while idle");
    switch_quiet = 1'b0;
  endtask

  // Every rx reset seen on the core side sends exactly one stream-break word, also in an idle
  // lane, which then returns to idle. The resets last from under two rx cycles to 100 ns.
  task automatic idle_rx_resets();
    int aborts [8];
    int after;

    for (int k = 0; k < 8; k++)
      read_count(lane_addr(k, ABORT_COUNT), aborts[k]);
    fork
      begin
        for (int k = 0; k < 8; k++)
          fork
            automatic int lane = k;
            begin
              wait_ns(0.7 * real'(lane));
              rx_rst_n[lane] = 1'b0;
              wait_ns(lane == 0 ? 5.0 : 14.0 * real'(lane));
              rx_rst_n[lane] = 1'b1;
            end
          join_none
        wait fork;
      end
    join
    note("rx reset of every idle lane");
    wait_ns(400.0);
    for (int k = 0; k < 8; k++) begin
      read_count(lane_addr(k, ABORT_COUNT), after);
      if (after != aborts[k] + 1)
        fail($sformatf("lane %0d counted %0d stream breaks for one rx reset while idle", k, after - aborts[k]));
      check_read(lane_addr(k, CORE_STATUS), 32'h7F, 32'h04, "lane idle again after its rx reset");
    end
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
    wait_until(run_origin + GO_NS);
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
  // Lock time, the test-mode clock hold, counter steps, errors from domains in reset and the
  // lanes' read slots after core reset.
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

    // every lane's core counters and lock losses cleared while it receives fill
    for (int k = 0; k < 8; k++) begin
      check_clear(lane_addr(k, LOCK_LOSS_COUNT), EVENTS_NONE, k, 1'b1, "cleared while receiving");
      check_clear(lane_addr(k, PACKET_COUNT), EVENTS_PACKETS, k, 1'b1, "cleared while receiving");
      check_clear(lane_addr(k, HEC_ERROR_COUNT), EVENTS_NONE, k, 1'b1, "cleared while receiving");
      check_clear(lane_addr(k, ABORT_COUNT), EVENTS_NONE, k, 1'b1, "cleared while receiving");
      check_clear(lane_addr(k, MARKER_COUNT), EVENTS_MARKERS, k, 1'b1, "cleared while receiving");
    end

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
    release_in_first_half();
    lane_slot_offsets();
  endtask

  // The release lands just after a rising edge of core_clk. A domain clocked on the other
  // edge then leaves reset half a cycle early and runs a whole top cycle ahead.
  task automatic release_in_first_half();
    @(posedge core_clk);
    #(0.1);
    core_rst_n = 1'b1;
    phase_origin = core_cycle;
  endtask

  // Every lane reads its buffer in the same five slots of 33 cycles, counted from the release
  // of core reset. Lone one-word packets, on one channel of every port at a time, must then
  // leave each port at one offset from those slots, the same for every lane.
  task automatic lane_slot_offsets();
    int slots [5];
    bit shared [33];
    bit fits;
    bit in_slot;
    bit any;
    string text;

    slots = '{0, 7, 13, 20, 26};
    phase_on = 1'b1;
    for (int k = 0; k < 8; k++) begin
      len_min[k] = 0;
      len_max[k] = 0;
      lane_spacing[k] = 40;
      lane_delivered[k] = 0;
      lane_phases[k].delete();
    end
    wait_ns(1500.0);
    for (int channel = 0; channel < 2; channel++) begin
      for (int p = 0; p < 4; p++) begin
        lane_quota[2 * p + channel] = 8;
        lane_traffic[2 * p + channel] = 1'b1;
      end
      wait_for_lanes(1'b0);
      wait_ns(300.0);
    end
    phase_on = 1'b0;
    stop_traffic();

    for (int offset = 0; offset < 33; offset++)
      shared[offset] = 1'b1;
    for (int k = 0; k < 8; k++) begin
      text = "";
      foreach (lane_phases[k][i])
        text = {text, $sformatf(" %0d", lane_phases[k][i])};
      note($sformatf("lane %0d packets left at cycles%s modulo 33", k, text));
      if (lane_phases[k].size() != 8)
        fail($sformatf("lane %0d delivered %0d of 8 lone packets after core reset", k, lane_phases[k].size()));
      for (int offset = 0; offset < 33; offset++) begin
        fits = 1'b1;
        foreach (lane_phases[k][i]) begin
          in_slot = 1'b0;
          for (int s = 0; s < 5; s++)
            if ((lane_phases[k][i] - offset + 33) % 33 == slots[s])
              in_slot = 1'b1;
          if (!in_slot)
            fits = 1'b0;
        end
        if (!fits)
          shared[offset] = 1'b0;
      end
    end
    any = 1'b0;
    for (int offset = 0; offset < 33; offset++)
      if (shared[offset]) begin
        any = 1'b1;
        note($sformatf("every lane's packets leave %0d cycles after a read slot, modulo 33", offset));
      end
    if (!any)
      fail("the lanes' packets do not leave at one offset from the read slots 0, 7, 13, 20 and 26 of 33 cycles");
  endtask

  // RUN: FLUSH
  localparam int FLUSH_SKEW = 12;               // blocks

  task automatic wait_segments(int port, int count);
    longint target;
    target = port_slot[port] + longint'(count * MARKER_PERIOD);
    wait (port_slot[port] >= target);
  endtask

  // The switch stops taking words on a port at marker n - 1, so that the first packet of segment
  // n - 1 sits in the output registers, the packet after it in the prefetch, and everything after
  // that, marker n included, waits in the record queues. The first packet of segment n on one
  // channel then breaks that channel. Only the two packets the reader holds and the packets from
  // marker n + 1 on may reach the switch.
  task automatic flush_episode(int port, int channel, bit cut);
    int lane;
    int held_lane;
    int held_index;
    real armed;
    logic [31:0] header;
    string kind;

    lane = 2 * port + channel;
    kind = cut ? "sync header error" : "bad HEC";
    flush_channel[port] = channel;
    flush_cut[port] = cut;
    armed = $realtime;
    flush_stage[port] = 1;
    wait (flush_stage[port] == 2);
    ready_mode[port] = READY_LOW;
    wait (flush_stage[port] == 3);
    wait (break_time[lane] > armed);
    note($sformatf("%s on lane %0d, segment %0d, with segments %0d and %0d queued on port %0d",
                   kind, lane, flush_first[port] + 1, flush_first[port],
                   flush_first[port] + 1, port));
    wait_ns(300.0);
    check_read(port_addr(port, PORT_STATUS), 32'h3, 32'h3, "discarding after a break with the other channel queued");

    // The reader took the held packet and, once it was complete, the packet after it, long before
    // the break. A resynchronization leaves both to be sent and discards only what is still queued.
    held_lane = flush_held_lane[port];
    held_index = flush_held_index[port];
    header = store[held_lane][sent_first[held_lane][held_index]];
    if (!sw_valid[port])
      fail($sformatf("port %0d holds no word with ready low, expected the first packet of segment %0d, %08x",
                     port, flush_first[port], header));
    else if (!sw_sop[port] || sw_data[port][31:0] != header)
      fail($sformatf("port %0d holds %08x with ready low, expected the first packet of segment %0d, %08x",
                     port, sw_data[port][31:0], flush_first[port], header));
    sent_required[held_lane][held_index] = 1'b1;
    sent_required[flush_next_lane[port]][flush_next_index[port]] = 1'b1;
    ready_mode[port] = READY_HIGH;
    wait (flush_stage[port] == 0);
  endtask

  // The broken channel leads by 12 blocks, so that its marker n is recorded before the break and
  // the other channel's only after it. That marker must not end the resynchronization.
  task automatic flush_port(int port, int first_channel, bit cut, int delay);
    wait_segments(port, delay);
    flush_episode(port, first_channel, cut);
    wait_segments(port, 1);
    for (int i = 0; i < 2 * FLUSH_SKEW; i++)
      kind_queue[2 * port + first_channel].push_front(KIND_IDLE);
    flush_episode(port, 1 - first_channel, cut);

    // the other kind of break on both channels
    wait_segments(port, 1);
    for (int i = 0; i < 2 * FLUSH_SKEW; i++)
      kind_queue[2 * port + 1 - first_channel].push_front(KIND_IDLE);
    flush_episode(port, first_channel, !cut);
    wait_segments(port, 1);
    for (int i = 0; i < 2 * FLUSH_SKEW; i++)
      kind_queue[2 * port + first_channel].push_front(KIND_IDLE);
    flush_episode(port, 1 - first_channel, !cut);
    wait_segments(port, 1);
    lagging_break(port, first_channel);
    lagging_break(port, first_channel);
  endtask

  // The lagging channel breaks in the fill just ahead of its marker n, after the leading channel's
  // marker n is recorded. Only the lagging channel is emptied, so that pair ends the
  // resynchronization and segment n arrives whole.
  task automatic lagging_break(int port, int channel);
    int lane;
    lane = 2 * port + channel;
    break_before_marker[lane] = 1'b1;
    wait (!break_before_marker[lane]);
    note($sformatf("sync header error on lane %0d three blocks ahead of its marker, port %0d", lane, port));
    wait_segments(port, 2);
  endtask

  task automatic run_flush();
    real stop_time;

    for (int p = 0; p < 4; p++) begin
      port_bonded_far[p] = 1'b1;
      segment_limit[p] = 4;
      segment_first_len[p] = MAX_LEN;
      for (int i = 0; i < FLUSH_SKEW; i++)
        kind_queue[2 * p + 1 - p % 2].push_back(KIND_IDLE);
    end
    for (int k = 0; k < 8; k++) begin
      len_min[k] = 12;
      len_max[k] = 20;
    end
    bring_up(8'h00);
    reg_write(top_addr(BOND), 32'hF);
    wait_until(run_origin + GO_NS);
    for (int p = 0; p < 4; p++) begin
      reg_write(port_addr(p, RESYNC_COUNT), 32'h0);
      order_check[p] = 1'b1;
    end
    start_traffic();
    wait_ns(2000.0);

    // bad HECs first on ports 0 and 1, aborted packets first on ports 2 and 3, each kind on each channel once
    fork
      flush_port(0, 0, 1'b0, 0);
      flush_port(1, 1, 1'b0, 1);
      flush_port(2, 0, 1'b1, 2);
      flush_port(3, 1, 1'b1, 3);
    join
    wait_segments(3, 1);
    stop_time = $realtime;
    stop_traffic();
    wait_ns(1500.0);
    account();
    for (int p = 0; p < 4; p++) begin
      expect_no_loss(p);
      check_count(port_addr(p, RESYNC_COUNT), 6, 6, "one resynchronization for each break");
      check_count(port_addr(p, DROP_COUNT), 0, 0, "no drops behind a stalled port");
      check_count(port_addr(p, PORT_PACKET_COUNT), port_delivered[p], port_delivered[p], "packets sent to the switch");
      check_read(port_addr(p, PORT_STATUS), 32'h3, 32'h1, "port merging again");
    end
    for (int k = 0; k < 8; k++) begin
      check_count(lane_addr(k, ABORT_COUNT), 2 + lag_breaks[k], 2 + lag_breaks[k], "one stream break for each break");
      check_count(lane_addr(k, HEC_ERROR_COUNT), 1, 1, "bad HECs");
      check_count(lane_addr(k, HEADER_ERROR_COUNT), header_errors_sent[k], header_errors_sent[k], "sync header errors");
      check_count(lane_addr(k, LOCK_LOSS_COUNT), 0, 0, "lock kept");
      expect_delivery_after(k, stop_time - 1500.0);
    end
    check_full_buffers("after the flushes");
  endtask

  // Eight maximum packets on one channel of every unbonded port behind ready low: seven fill 63
  // of the 64 chunks and the eighth is dropped, so that no flush or abort before kept a chunk or
  // returned one twice.
  task automatic check_full_buffers(string what);
    int drops [4];
    int first [4];
    int sender;
    bit busy;

    stop_traffic();
    for (int p = 0; p < 4; p++) begin
      port_bonded_far[p] = 1'b0;
      order_check[p] = 1'b0;
    end
    reg_write(top_addr(BOND), 32'h0);
    wait_ns(1500.0);
    for (int p = 0; p < 4; p++) begin
      read_count(port_addr(p, DROP_COUNT), drops[p]);
      ready_mode[p] = READY_LOW;
    end
    for (int p = 0; p < 4; p++) begin
      sender = 2 * p + p % 2;
      len_min[sender] = MAX_LEN;
      len_max[sender] = MAX_LEN;
      lane_quota[sender] = 8;
      first[p] = sent_count[sender];
      lane_traffic[sender] = 1'b1;
    end
    // only the senders have a quota, the other lanes stay quiet
    do begin
      wait_ns(100.0);
      busy = 1'b0;
      for (int p = 0; p < 4; p++)
        if (lane_quota[2 * p + p % 2] != 0 || queued_packets[2 * p + p % 2] != 0)
          busy = 1'b1;
    end while (busy);
    wait_ns(800.0);
    for (int p = 0; p < 4; p++)
      check_count(port_addr(p, DROP_COUNT), drops[p] + 1, drops[p] + 1, $sformatf("eighth maximum packet dropped %s", what));
    for (int p = 0; p < 4; p++)
      ready_mode[p] = READY_HIGH;
    wait_ns(1000.0);
    for (int p = 0; p < 4; p++) begin
      sender = 2 * p + p % 2;
      for (int i = 0; i < 8; i++)
        if (sent_delivered[sender][first[p] + i] != (i < 7))
          fail($sformatf("%s: lane %0d maximum packet %0d of 8 %s", what, sender, i + 1,
                         i < 7 ? "not delivered" : "delivered, but it found no room"));
    end
    note($sformatf("seven maximum packets fit on every port %s", what));
  endtask

  // RUN: REGISTERS
  localparam int EVENTS_NONE = 0;
  localparam int EVENTS_PACKETS = 1;
  localparam int EVENTS_MARKERS = 2;
  localparam int EVENTS_IDLES = 3;
  localparam int EVENTS_INSERTS = 4;
  localparam int EVENTS_DELIVERIES = 5;

  // writable registers: BER_WINDOW of lanes 0 to 7, BOND, MARKER_TIMEOUT
  function automatic logic [15:0] writable_address(int r);
    if (r < 8)
      return lane_addr(r, BER_WINDOW);
    if (r == 8)
      return top_addr(BOND);
    return top_addr(MARKER_TIMEOUT);
  endfunction

  function automatic logic [31:0] writable_mask(int r);
    return r == 8 ? 32'h0000_000F : 32'h0000_FFFF;
  endfunction

  function automatic logic [31:0] writable_reset(int r);
    if (r < 8)
      return 32'd40288;
    if (r == 8)
      return 32'h0;
    return 32'd256;
  endfunction

  // All ones, all zeros, then a walking one over the low 16 bits that starts at another bit in
  // every register. Bits 16 to 31 exist in none of them, so all ones covers them.
  function automatic logic [31:0] test_pattern(int round, int r);
    if (round == 0)
      return 32'hFFFF_FFFF;
    if (round == 1)
      return 32'h0;
    return 32'h1 << ((round - 2 + 3 * r) % 16);
  endfunction

  // Upper bound of the events a counter may see between a clearing write and the next read.
  // A lane counts a packet or marker at most 1 us after the far end sent it.
  function automatic int events_between(int kind, int unit, real from_ns, real to_ns);
    int count;
    count = 0;
    case (kind)
      EVENTS_PACKETS: begin
        for (int i = 0; i < sent_count[unit]; i++)
          if (sent_end[unit][i] >= from_ns - 1000.0 && sent_end[unit][i] <= to_ns)
            count++;
      end
      EVENTS_MARKERS: count = count_between(marker_times[unit], from_ns - 1000.0, to_ns);
      EVENTS_IDLES: count = count_between(idle_times[unit], from_ns - 1000.0, to_ns);
      // one insert in 33 blocks at 3% slow
      EVENTS_INSERTS: count = int'((to_ns - from_ns + 1000.0) / BLOCK_NS / 20.0) + 2;
      EVENTS_DELIVERIES: count = count_between(delivery_times[unit], from_ns - 20.0, to_ns + 20.0);
      default: count = 0;
    endcase
    return count;
  endfunction

  // A counter is read, cleared by a write of any value and read again. The second read may
  // show only events that the bench places after the write.
  task automatic check_clear(input logic [15:0] addr, input int kind, input int unit, input bit exercised,
                             input string what);
    int first_count;
    int second_count;
    int allowed;
    real from_ns;
    logic [31:0] value;

    read_count(addr, first_count);
    if (exercised && first_count == 0)
      fail($sformatf("%s: counter %04x reads 0 before its clear", what, addr));
    value = random_word(RNG_SEQUENCE);
    reg_write(addr, value);
    from_ns = host_taken_time;
    read_count(addr, second_count);
    allowed = events_between(kind, unit, from_ns, host_response_time);
    note($sformatf("%s: %04x read %0d, cleared by %08x, then %0d (at most %0d)", what, addr, first_count, value, second_count, allowed));
    if (second_count > allowed || (first_count > 0 && second_count >= first_count))
      fail($sformatf("%s: counter %04x read %0d, then %0d after a clearing write, %0d events allowed",
                     what, addr, first_count, second_count, allowed));
  endtask

  task automatic clear_lane_counters(int lane, bit receiving, string what);
    int kind_packets;
    int kind_markers;
    int kind_drops;
    int kind_inserts;
    kind_packets = receiving ? EVENTS_PACKETS : EVENTS_NONE;
    kind_markers = receiving ? EVENTS_MARKERS : EVENTS_NONE;
    kind_drops = receiving && rx_ppm[lane] > 0.0 ? EVENTS_IDLES : EVENTS_NONE;
    kind_inserts = receiving && rx_ppm[lane] < 0.0 ? EVENTS_INSERTS : EVENTS_NONE;
    check_clear(lane_addr(lane, LOCK_LOSS_COUNT), EVENTS_NONE, lane, 1'b1, what);
    check_clear(lane_addr(lane, HEADER_ERROR_COUNT), EVENTS_NONE, lane, 1'b1, what);
    check_clear(lane_addr(lane, IDLE_DROP_COUNT), kind_drops, lane, rx_ppm[lane] > 0.0, what);
    check_clear(lane_addr(lane, HI_BER_COUNT), EVENTS_NONE, lane, 1'b1, what);
    check_clear(lane_addr(lane, PACKET_COUNT), kind_packets, lane, 1'b1, what);
    check_clear(lane_addr(lane, HEC_ERROR_COUNT), EVENTS_NONE, lane, 1'b1, what);
    check_clear(lane_addr(lane, ABORT_COUNT), EVENTS_NONE, lane, 1'b1, what);
    check_clear(lane_addr(lane, IDLE_INSERT_COUNT), kind_inserts, lane, rx_ppm[lane] < 0.0, what);
    check_clear(lane_addr(lane, MARKER_COUNT), kind_markers, lane, 1'b1, what);
  endtask

  task automatic clear_port_counters(int port, bit receiving, string what);
    check_clear(port_addr(port, DROP_COUNT), EVENTS_NONE, port, 1'b1, what);
    check_clear(port_addr(port, RESYNC_COUNT), EVENTS_NONE, port, 1'b1, what);
    check_clear(port_addr(port, PORT_PACKET_COUNT), receiving ? EVENTS_DELIVERIES : EVENTS_NONE, port, 1'b1, what);
  endtask

  // Every counter of lanes 1 and 6 and ports 0 and 3 made to count.
  task automatic make_counts(bit relock);
    real stall;
    real event_time;

    stall = $realtime;
    ready_mode[0] = READY_LOW;
    ready_mode[3] = READY_LOW;
    for (int k = 1; k < 8; k += 5) begin
      header_error_spacing[k] = 6;
      header_errors_left[k] = 40;
    end
    wait (header_errors_left[1] == 0 && header_errors_left[6] == 0);
    ready_mode[0] = READY_HIGH;
    ready_mode[3] = READY_HIGH;
    allow_port_loss(0, stall - 500.0, $realtime + 1500.0);
    allow_port_loss(3, stall - 500.0, $realtime + 1500.0);
    wait_ns(300.0);
    hec_errors_left[1] = 1;
    hec_errors_left[6] = 1;
    wait (hec_errors_left[1] == 0 && hec_errors_left[6] == 0);
    wait_ns(600.0);

    // bonded for a moment, so that ports 0 and 3 resynchronize
    event_time = $realtime;
    reg_write(top_addr(BOND), 32'h9);
    reg_write(top_addr(BOND), 32'h0);
    allow_port_loss(0, event_time - 500.0, $realtime + 2500.0);
    allow_port_loss(3, event_time - 500.0, $realtime + 2500.0);
    if (relock) begin
      event_time = $realtime;
      set_los(1, 1'b1);
      set_los(6, 1'b1);
      wait_ns(50.0);
      set_los(1, 1'b0);
      set_los(6, 1'b0);
      allow_loss(1, event_time - 100.0, $realtime + 2500.0);
      allow_loss(6, event_time - 100.0, $realtime + 2500.0);
      wait_ns(2500.0);
    end
  endtask

  // Lanes 1 and 6 run 3% fast and slow with frequent idle blocks, so that both watermarks act
  // within microseconds. Every counter is then cleared while receiving and while idle.
  task automatic counter_clears();
    real unplug;

    idle_min = 8;
    idle_max = 24;
    lane_idle_countdown[1] = 8;
    lane_idle_countdown[6] = 8;
    rx_ppm[1] = 30000.0;
    rx_ppm[6] = -30000.0;
    reg_write(lane_addr(1, BER_WINDOW), 32'd512);
    reg_write(lane_addr(6, BER_WINDOW), 32'd512);
    wait_ns(1500.0);
    make_counts(1'b1);
    clear_lane_counters(1, 1'b1, "cleared while receiving");
    check_clear(lane_addr(6, IDLE_INSERT_COUNT), EVENTS_INSERTS, 6, 1'b1, "cleared while receiving");
    check_clear(lane_addr(6, PACKET_COUNT), EVENTS_PACKETS, 6, 1'b1, "cleared while receiving");
    clear_port_counters(0, 1'b1, "cleared while receiving");
    clear_port_counters(3, 1'b1, "cleared while receiving");

    // The same with lanes 0, 1, 6 and 7 idle and ports 0 and 3 gated. Loss of signal counts a lock loss.
    make_counts(1'b0);
    unplug = $realtime;
    for (int k = 0; k < 8; k++)
      if (k <= 1 || k >= 6)
        set_los(k, 1'b1);
    note("lanes 0, 1, 6 and 7 unplugged");
    wait_ns(1500.0);
    check_read(lane_addr(1, CORE_STATUS), 32'h04, 32'h04, "lane idle");
    check_read(lane_addr(6, CORE_STATUS), 32'h04, 32'h04, "lane idle");
    check_read(port_addr(0, PORT_STATUS), 32'h4, 32'h4, "port gated");
    check_read(port_addr(3, PORT_STATUS), 32'h4, 32'h4, "port gated");
    clear_lane_counters(1, 1'b0, "cleared while idle");
    check_clear(lane_addr(6, IDLE_INSERT_COUNT), EVENTS_NONE, 6, 1'b1, "cleared while idle");
    check_clear(lane_addr(6, PACKET_COUNT), EVENTS_NONE, 6, 1'b1, "cleared while idle");
    clear_port_counters(0, 1'b0, "cleared while gated");
    clear_port_counters(3, 1'b0, "cleared while gated");

    rx_ppm[1] = 0.0;
    rx_ppm[6] = 0.0;
    for (int k = 0; k < 8; k++)
      if (k <= 1 || k >= 6)
        set_los(k, 1'b0);
    note("lanes 0, 1, 6 and 7 plugged in");
    for (int k = 0; k < 8; k++)
      if (k <= 1 || k >= 6)
        allow_loss(k, unplug - 100.0, $realtime + 2000.0);
    wait_ns(2500.0);
  endtask

  task automatic check_write_error(logic [15:0] addr);
    logic [31:0] data;
    bit error;
    bit lost;
    string answer;
    reg_access(1'b1, addr, 32'hFFFF_FFFF, data, error, lost);
    answer = lost ? "nothing" : "without error";
    if (lost || !error)
      fail($sformatf("write of %04x answered %s, expected an error", addr, answer));
  endtask

  // Every chosen register gets each pattern before any is read back, and the low address bits
  // differ between write and read. Lanes 4 to 7 are walked in the drain run, to share the time.
  task automatic walk_registers(logic [9:0] chosen);
    for (int round = 0; round < 18; round++) begin
      for (int r = 0; r < 10; r++)
        if (chosen[r])
          reg_write(writable_address(r) | 16'(round % 4), test_pattern(round, r));
      for (int r = 0; r < 10; r++)
        if (chosen[r])
          check_read(writable_address(r) | 16'((round + 1) % 4), 32'hFFFF_FFFF, test_pattern(round, r) & writable_mask(r),
                     $sformatf("pattern %0d read back", round));
    end
    for (int r = 0; r < 10; r++)
      if (chosen[r])
        reg_write(writable_address(r), writable_reset(r));
  endtask

  task automatic run_registers();
    logic [11:0] missing_lane [6];
    logic [11:0] missing_top [5];

    bring_up(8'hFF);
    wait_ns(1500.0);

    // reset values
    for (int r = 0; r < 10; r++)
      check_read(writable_address(r), 32'hFFFF_FFFF, writable_reset(r), "reset value");
    check_read(lane_addr(5, RX_STATUS), 32'hFFFF_FFFF, 32'h4, "rx status of a lane unplugged since reset");
    check_read(lane_addr(5, CORE_STATUS), 32'hFFFF_FFFF, 32'h4, "core status of a lane idle since reset");
    check_read(lane_addr(5, LANE_ID), 32'hFFFF_FFFF, 32'h5, "lane ID");
    for (int a = 'h008; a <= 'h014; a += 4)
      check_read(lane_addr(5, 12'(a)), 32'hFFFF_FFFF, 32'h0, "rx counter at reset");
    for (int a = 'h104; a <= 'h114; a += 4)
      check_read(lane_addr(5, 12'(a)), 32'hFFFF_FFFF, 32'h0, "core counter at reset");
    for (int p = 0; p < 4; p++)
      check_read(port_addr(p, PORT_STATUS), 32'hFFFF_FFFF, 32'h4, "port with both lanes unplugged since reset");
    check_read(port_addr(2, DROP_COUNT), 32'hFFFF_FFFF, 32'h0, "port counter at reset");
    check_read(port_addr(2, RESYNC_COUNT), 32'hFFFF_FFFF, 32'h0, "port counter at reset");
    check_read(port_addr(2, PORT_PACKET_COUNT), 32'hFFFF_FFFF, 32'h0, "port counter at reset");

    // addresses with no register answer an error, for writes too, and change nothing
    missing_lane = '{12'h018, 12'h0FC, 12'h11C, 12'h1FC, 12'h200, 12'hFFC};
    missing_top = '{12'h008, 12'h00C, 12'h050, 12'h100, 12'hFFC};
    foreach (missing_lane[i]) begin
      check_error(lane_addr(2 + i % 2, missing_lane[i]), "no such lane register");
      if (i % 2 == 0)
        check_write_error(lane_addr(2 + i % 2, missing_lane[i]));
    end
    foreach (missing_top[i]) begin
      check_error(top_addr(missing_top[i]), "no such top register");
      if (i % 2 == 0)
        check_write_error(top_addr(missing_top[i]));
    end

    // read-only registers ignore writes
    reg_write(lane_addr(2, RX_STATUS), 32'hFFFF_FFFF);
    reg_write(lane_addr(2, CORE_STATUS), 32'hFFFF_FFFF);
    reg_write(lane_addr(3, LANE_ID), 32'hFFFF_FFFF);
    reg_write(port_addr(1, PORT_STATUS), 32'hFFFF_FFFF);
    check_read(lane_addr(2, RX_STATUS), 32'hFFFF_FFFF, 32'h4, "rx status after a write");
    check_read(lane_addr(2, CORE_STATUS), 32'hFFFF_FFFF, 32'h4, "core status after a write");
    check_read(lane_addr(3, LANE_ID), 32'hFFFF_FFFF, 32'h3, "lane ID after a write");
    check_read(port_addr(1, PORT_STATUS), 32'hFFFF_FFFF, 32'h4, "port status after a write");
    for (int r = 0; r < 10; r++)
      check_read(writable_address(r), 32'hFFFF_FFFF, writable_reset(r), "writable register after writes elsewhere");

    walk_registers(10'b11_0000_1111);
    stalled_rx_domains();
  endtask

  // A lane's rx domain with its clock held gives no acknowledge. A ring reset while that lane's node
  // waits must clear the node on every lane, so that no late answer follows and the node then
  // times out afresh after 64 cycles. After a time-out the node answers errors until the domain has
  // carried out the late access.
  task automatic stalled_rx_domains();
    real base;
    real latency;
    logic [31:0] data;
    bit error;
    int flight;
    int ticket [3];
    int other;

    for (int k = 0; k < 8; k++)
      reg_write(lane_addr(k, BER_WINDOW), sweep_window(k));
    timed_read(lane_addr(0, BER_WINDOW), data, error, base);
    for (int k = 0; k < 8; k++) begin
      rx_hold[k] = 1'b1;
      wait_ns(2.0 * RX_PERIOD_NS);

      // Ring reset while the node waits for its acknowledge. Requests to another lane and to the
      // top wait through it, and the lane is read again once a kept wait would have timed out.
      other = (k + 4) % 8;
      host_post(1'b0, lane_addr(k, BER_WINDOW), 32'h0, flight);
      wait (host_state == HOST_TAKEN || host_state == HOST_WAIT);
      repeat (24) @(negedge ring_clk);
      ring_rst_n = 1'b0;
      host_post(1'b0, lane_addr(other, LANE_ID), 32'h0, ticket[0]);
      host_post(1'b0, top_addr(MARKER_TIMEOUT), 32'h0, ticket[1]);
      host_post(1'b0, lane_addr(other, BER_WINDOW), 32'h0, ticket[2]);
      #(k % 2 == 0 ? 3.0 : 25.0);
      ring_rst_n = 1'b1;
      wait (host_done > ticket[2]);
      if (!result_lost[flight % RESULTS])
        fail($sformatf("lane %0d: the access in flight at a ring reset was answered", k));
      check_result(ticket[0], lane_addr(other, LANE_ID), 1'b0, 32'(other), 32'hFFFF_FFFF,
                   $sformatf("after a ring reset beside the stalled rx domain of lane %0d", k));
      check_result(ticket[1], top_addr(MARKER_TIMEOUT), 1'b0, 32'd256, 32'hFFFF_FFFF,
                   $sformatf("after a ring reset beside the stalled rx domain of lane %0d", k));
      check_result(ticket[2], lane_addr(other, BER_WINDOW), 1'b0, sweep_window(other), 32'hFFFF_FFFF,
                   $sformatf("after a ring reset beside the stalled rx domain of lane %0d", k));
      check_read(lane_addr(k, LANE_ID), 32'hFFFF_FFFF, 32'(k),
                 $sformatf("lane %0d core domain after a ring reset beside its stalled rx domain", k));

      // the time-out, counted afresh
      wait_ns(30.0 * RING_PERIOD_NS);
      timed_read(lane_addr(k, BER_WINDOW), data, error, latency);
      note($sformatf("lane %0d with its rx clock held answered after %0.1f ns, a read takes %0.1f ns", k, latency, base));
      if (!error || latency < base + 58.0 * RING_PERIOD_NS || latency > base + 68.0 * RING_PERIOD_NS)
        fail($sformatf("lane %0d with its rx clock held answered %s after %0.1f ns, expected an error after 64 cycles",
                       k, error ? "an error" : "without error", latency));
      check_error(lane_addr(k, LANE_ID), $sformatf("lane %0d node with a late access pending", k));
      rx_hold[k] = 1'b0;
      wait_ns(10.0 * RING_PERIOD_NS);
      check_read(lane_addr(k, BER_WINDOW), 32'hFFFF_FFFF, sweep_window(k),
                 $sformatf("lane %0d after its late access", k));
    end
  endtask

  // SCRIPTED FAR END
  // Directed runs lay out each lane's blocks one by one. Blocks are numbered per lane as the far end
  // makes them, and every block takes one read slot of its lane, five slots in 33 core cycles.
  int script_order [4];                         // far-end order of the next packet of a port
  int script_sequence [4];                      // next marker serial number of a port

  function automatic int script_next(int lane);
    return int'(lane_blocks[lane]) + kind_queue[lane].size();
  endfunction

  function automatic void script_words(int lane, int count);
    for (int i = 0; i < count; i++) begin
      word_queue[lane].push_back(FILL_WORD);
      word_meta[lane].push_back(-1);
    end
  endfunction

  // data blocks of fill words up to the given block
  function automatic void script_fill_to(int lane, int block);
    while (script_next(lane) < block) begin
      kind_queue[lane].push_back(KIND_DATA);
      script_words(lane, 2);
    end
  endfunction

  function automatic void script_marker(int lane, int serial);
    kind_queue[lane].push_back(KIND_MARKER + 256 * (serial % 256));
  endfunction

  // A LEN 0 packet alone in the second word slot of the given block.
  function automatic int script_lone(int lane, int block, int order);
    script_fill_to(lane, block);
    kind_queue[lane].push_back(KIND_DATA);
    script_words(lane, 1);
    make_packet(lane, 0, order);
    sent_required[lane][sent_count[lane] - 1] = 1'b1;
    return sent_count[lane] - 1;
  endfunction

  // Read slots from one core cycle to another, rounded: 6.6 cycles each.
  function automatic int slots_between(longint from_cycle, longint to_cycle);
    longint cycles;
    cycles = 5 * (to_cycle - from_cycle);
    return int'((cycles + (cycles >= 0 ? 16 : -16)) / 33);
  endfunction

  function automatic bit pair_delivered(int lane0, int index0, int lane1, int index1);
    return sent_delivered[lane0][index0] && sent_delivered[lane1][index1];
  endfunction

  // A lone packet on each channel of a port, channel 1 ten blocks later. Their delivery cycles give
  // the read slot of channel 1's block n less that of channel 0's block n.
  task automatic channel_offset(input int port, input int order, output int offset, output int index0,
                                output bit found);
    int lane0;
    int lane1;
    int index1;

    lane0 = 2 * port;
    lane1 = lane0 + 1;
    index0 = script_lone(lane0, script_next(lane0) + 4, order);
    index1 = script_lone(lane1, script_next(lane1) + 14, order + 1);
    for (int i = 0; i < 300 && !pair_delivered(lane0, index0, lane1, index1); i++)
      wait_ns(5.0);
    found = pair_delivered(lane0, index0, lane1, index1);
    offset = 0;
    if (!found)
      fail($sformatf("port %0d did not deliver its lone packets within 1.5 us", port));
    else
      offset = slots_between(sent_cycle[lane0][index0], sent_cycle[lane1][index1])
               - int'(sent_block[lane1][index1] - sent_block[lane0][index0]);
  endtask

  // RUN: SKEW_BONDED
  // Every port bonded with packets back to back at line rate: two LEN 0 packets per block and
  // channel on ports 0 and 1, one LEN 1 packet per block and channel on ports 2 and 3. Channel 1
  // reaches the top 16 blocks after channel 0 on ports 0 and 2 and 15 blocks after it on ports 1
  // and 3, counted in read slots from lone packets through both lanes. Then ports 0 and 1 run at 8
  // blocks and ports 2 and 3 at 16 blocks with channel 0 behind. Nothing may be lost, dropped or
  // resynchronized.
  localparam int SKEW_LIMIT = 16;               // blocks

  task automatic run_skew_bonded();
    int offset [4];
    int lag [4];
    int index;
    int idles;
    bit found;
    int drops;

    rx_ppm = '{8{0.0}};
    for (int k = 0; k < 8; k++) begin
      scripted[k] = 1'b1;
      len_min[k] = k < 4 ? 0 : 1;
      len_max[k] = k < 4 ? 0 : 1;
    end
    bring_up(8'h00);
    wait_until(run_origin + GO_NS);

    // channel offsets through the lanes, unbonded
    for (int p = 0; p < 4; p++) begin
      channel_offset(p, 0, offset[p], index, found);
      note($sformatf("port %0d: channel 1 reads a block %0d slots after channel 0", p, offset[p]));
    end
    wait_ns(200.0);

    // bonded far ends, channel 1 behind by the lag less the offset through the lanes
    reg_write(top_addr(BOND), 32'hF);
    lag = '{SKEW_LIMIT, SKEW_LIMIT - 1, SKEW_LIMIT, SKEW_LIMIT - 1};
    for (int p = 0; p < 4; p++) begin
      idles = lag[p] - offset[p] - (script_next(2 * p + 1) - script_next(2 * p));
      if (kind_queue[2 * p].size() != 0 || kind_queue[2 * p + 1].size() != 0 || idles < 0)
        fail($sformatf("port %0d cannot set a lag of %0d blocks", p, lag[p]));
      for (int i = 0; i < idles; i++)
        kind_queue[2 * p + 1].push_back(KIND_IDLE);
      scripted[2 * p] = 1'b0;
      scripted[2 * p + 1] = 1'b0;
      port_bonded_far[p] = 1'b1;
    end
    wait_ns(1500.0);
    for (int p = 0; p < 4; p++) begin
      reg_write(port_addr(p, RESYNC_COUNT), 32'h0);
      reg_write(port_addr(p, DROP_COUNT), 32'h0);
      order_check[p] = 1'b1;
    end
    start_traffic();
    wait_ns(3500.0);
    note("channel 1 behind by 16, 15, 16 and 15 blocks");

    // Idle blocks ahead on channel 0 take ports 0 and 1 to 8 blocks and turn ports 2 and 3 round.
    for (int i = 0; i < 8; i++)
      kind_queue[0].push_front(KIND_IDLE);
    for (int i = 0; i < 7; i++)
      kind_queue[2].push_front(KIND_IDLE);
    for (int i = 0; i < 2 * SKEW_LIMIT; i++)
      kind_queue[4].push_front(KIND_IDLE);
    for (int i = 0; i < 2 * SKEW_LIMIT - 1; i++)
      kind_queue[6].push_front(KIND_IDLE);
    len_min[4] = 0;
    len_max[4] = 0;
    len_min[5] = 0;
    len_max[5] = 0;
    wait_ns(3500.0);
    note("channel 1 behind by 8 blocks on ports 0 and 1, channel 0 behind by 16 on ports 2 and 3");

    stop_traffic();
    wait_ns(1500.0);
    account();
    for (int p = 0; p < 4; p++) begin
      expect_no_loss(p);
      for (int k = 2 * p; k <= 2 * p + 1; k++)
        if (lost_allowed[k] != 0)
          fail($sformatf("lane %0d lost %0d packets at a skew the merge must cover", k, lost_allowed[k]));
      note($sformatf("port %0d delivered %0d packets", p, port_delivered[p]));
      read_count(port_addr(p, DROP_COUNT), drops);
      if (drops != 0)
        fail($sformatf("port %0d dropped %0d packets at a skew the record queues must cover", p, drops));
      check_count(port_addr(p, RESYNC_COUNT), 0, 0, "skew within the limit");
      check_count(port_addr(p, PORT_PACKET_COUNT), port_delivered[p], port_delivered[p], "packets sent to the switch");
      check_read(port_addr(p, PORT_STATUS), 32'h3, 32'h1, "port merging after skew");
    end
    for (int k = 0; k < 8; k++)
      check_count(lane_addr(k, ABORT_COUNT), 0, 0, "no stream break");
  endtask

  // RUN: BREAK_QUEUE
  // Both lanes of every port send a packet that a marker cuts in two, so that its last two words
  // complete both its output words in one block, ahead of the held marker. An rx reset of both
  // lanes then adds a stream break. The reset moves by one core cycle from trial to trial across
  // the cycles in which the break meets those words, and the held packets of both channels are
  // put in the same read slot, so that both write queues fill at once. Ports 0 and 1 are
  // unbonded, ports 2 and 3 bonded. In each pair one port writes a packet of channel 1 last ahead
  // of the held packets and the other one of channel 0, changing from trial to trial, so that the
  // arbiter can grant either channel first.
  localparam int BREAK_FIRST = -22;             // reset in core cycles from the predicted delivery
  localparam int BREAK_LAST = -2;               // of the held packet, had it been alone
  localparam int BREAK_TRIALS = BREAK_LAST - BREAK_FIRST + 1;
  localparam int BREAK_LEN = 4;                 // its last two words complete its two output words

  bit break_whole [8][BREAK_TRIALS];            // held packet delivered
  int break_aligned [4];
  int break_apart [4];

  // [fill, header], [payload 0, 1], marker, [payload 2, 3], [LEN 0 header, fill]
  task automatic script_held(input int lane, input int last, input int serial, input int order,
                             output int held_index, output int after_index);
    script_fill_to(lane, last - 3);
    kind_queue[lane].push_back(KIND_DATA);
    script_words(lane, 1);
    make_packet(lane, BREAK_LEN, order);
    held_index = sent_count[lane] - 1;
    kind_queue[lane].push_back(KIND_DATA);
    script_marker(lane, serial);
    kind_queue[lane].push_back(KIND_DATA);
    kind_queue[lane].push_back(KIND_DATA);
    make_packet(lane, 0, order + 2);
    after_index = sent_count[lane] - 1;
    script_words(lane, 1);
  endtask

  task automatic break_port(int port);
    int lane0;
    int lane1;
    int serial;
    int order;
    int marker0;
    int marker1;
    int first;
    int lone0;
    int lone1;
    int held0;
    int held1;
    int after0;
    int after1;
    int offset;
    int base;
    int last0;
    longint predicted;
    longint target;
    real ready_time;
    bit found;

    lane0 = 2 * port;
    lane1 = lane0 + 1;
    ready_time = $realtime;
    for (int trial = 0; trial < BREAK_TRIALS; trial++) begin
      wait_until(ready_time);
      serial = script_sequence[port];
      script_sequence[port] += 2;
      order = script_order[port];
      script_order[port] += 8;

      // marker pair that ends a resynchronization, then lone packets that give the channel offset
      marker0 = script_next(lane0);
      marker1 = script_next(lane1);
      script_marker(lane0, serial);
      script_marker(lane1, serial);
      channel_offset(port, order, offset, first, found);
      if (!found)
        return;

      // one more lone packet on each channel, the last write ahead of the held packets on channel 1 or 0
      if ((trial + port) % 2 == 0) begin
        lone0 = script_lone(lane0, script_next(lane0) + 2, order + 2);
        lone1 = script_lone(lane1, script_next(lane1) + 8, order + 3);
      end
      else begin
        lone1 = script_lone(lane1, script_next(lane1) + 2, order + 3);
        lone0 = script_lone(lane0, script_next(lane0) + 8, order + 2);
      end

      // Held packets in one read slot on both channels, a whole number of 33 cycles after the
      // first lone packet, with at least 64 blocks between the markers.
      base = int'(sent_block[lane0][first]);
      last0 = base + 5 * ((marker0 + 65 - base + 4) / 5);
      while (last0 < script_next(lane0) + 3 || last0 - offset < script_next(lane1) + 3
             || last0 - offset < marker1 + 65)
        last0 += 5;
      script_held(lane0, last0, serial + 1, order + 4, held0, after0);
      script_held(lane1, last0 - offset, serial + 1, order + 5, held1, after1);
      predicted = sent_cycle[lane0][first] + 33 * longint'(last0 - base) / 5;
      target = predicted + longint'(BREAK_FIRST + trial);
      if (core_cycle >= target)
        fail($sformatf("port %0d trial %0d: the reset time passed while the blocks were laid out", port, trial));
      wait (core_cycle >= target);
      #(0.3);
      rx_rst_n[lane0] = 1'b0;
      rx_rst_n[lane1] = 1'b0;
      allow_loss(lane0, sent_start[lane0][held0] - 1.0, $realtime);
      allow_loss(lane1, sent_start[lane1][held1] - 1.0, $realtime);
      wait_ns(20.0);
      rx_rst_n[lane0] = 1'b1;
      rx_rst_n[lane1] = 1'b1;
      ready_time = $realtime + 650.0;

      // outcome once anything complete has left
      wait_ns(400.0);
      break_whole[lane0][trial] = sent_delivered[lane0][held0];
      break_whole[lane1][trial] = sent_delivered[lane1][held1];
      if (sent_delivered[lane0][held0] && sent_delivered[lane1][held1]) begin
        if (sent_cycle[lane1][held1] - sent_cycle[lane0][held0] <= 3
            && sent_cycle[lane0][held0] - sent_cycle[lane1][held1] <= 3)
          break_aligned[port]++;
        else
          break_apart[port]++;
      end
      note($sformatf("port %0d reset %0d cycles ahead, last write from channel %0d: held packets %0d%0d, next packets %0d%0d",
                     port, -(BREAK_FIRST + trial), (trial + port) % 2 == 0 ? 1 : 0,
                     sent_delivered[lane0][held0], sent_delivered[lane1][held1],
                     sent_delivered[lane0][after0], sent_delivered[lane1][after1]));
    end
  endtask

  // A marker pair, then four maximum packets on each channel of every port behind ready low:
  // seven fit in the 64 chunks and one is dropped.
  task automatic script_full_buffers(string what);
    int drops [4];
    int first [8];
    int lane;
    int delivered;
    real start;

    for (int p = 0; p < 4; p++) begin
      read_count(port_addr(p, DROP_COUNT), drops[p]);
      ready_mode[p] = READY_LOW;
    end
    start = $realtime;
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < 2; c++) begin
        lane = 2 * p + c;
        script_marker(lane, script_sequence[p]);
        first[lane] = sent_count[lane];
        for (int i = 0; i < 4; i++)
          make_packet(lane, MAX_LEN, script_order[p] + 2 * i + c);
        for (int i = 0; i < 2 * (MAX_LEN + 1); i++)
          kind_queue[lane].push_back(KIND_DATA);
      end
      script_sequence[p]++;
      script_order[p] += 8;
    end
    wait_ns(1600.0);
    for (int k = 0; k < 8; k++)
      allow_loss(k, start, $realtime);
    for (int p = 0; p < 4; p++)
      check_count(port_addr(p, DROP_COUNT), drops[p] + 1, drops[p] + 1, $sformatf("one maximum packet of eight dropped %s", what));
    for (int p = 0; p < 4; p++)
      ready_mode[p] = READY_HIGH;
    wait_ns(1000.0);
    for (int p = 0; p < 4; p++) begin
      delivered = 0;
      for (int k = 2 * p; k <= 2 * p + 1; k++)
        for (int i = first[k]; i < first[k] + 4; i++)
          if (sent_delivered[k][i])
            delivered++;
      if (delivered != 7)
        fail($sformatf("%s: port %0d delivered %0d of eight maximum packets, seven fit", what, p, delivered));
    end
  endtask

  task automatic run_break_queue();
    int counted;
    int count;
    int drops;
    int delivered;

    for (int k = 0; k < 8; k++)
      scripted[k] = 1'b1;
    bring_up(8'h00);
    reg_write(top_addr(BOND), 32'hC);
    wait_until(run_origin + GO_NS);
    reg_write(port_addr(2, RESYNC_COUNT), 32'h0);
    reg_write(port_addr(3, RESYNC_COUNT), 32'h0);
    order_check[2] = 1'b1;
    order_check[3] = 1'b1;
    fork
      break_port(0);
      break_port(1);
      break_port(2);
      break_port(3);
    join
    wait_ns(700.0);
    script_full_buffers("after the breaks");
    wait_ns(500.0);
    account();

    for (int p = 0; p < 4; p++) begin
      expect_no_loss(p);

      // Every packet whose last word a lane sent to the top is delivered, dropped or, bonded, discarded.
      counted = 0;
      delivered = 0;
      for (int k = 2 * p; k <= 2 * p + 1; k++) begin
        read_count(lane_addr(k, PACKET_COUNT), count);
        counted += count;
        delivered += lane_delivered[k];
      end
      read_count(port_addr(p, DROP_COUNT), drops);
      note($sformatf("port %0d: %0d packets sent to the top, %0d delivered, %0d dropped; held packets in one slot %0d times, apart %0d times",
                     p, counted, delivered, drops, break_aligned[p], break_apart[p]));
      if (p < 2 && counted != delivered + drops)
        fail($sformatf("unbonded port %0d lost %0d complete packets without a count at stream breaks", p, counted - delivered - drops));
      if (p >= 2 && counted < delivered + drops)
        fail($sformatf("bonded port %0d delivered and dropped %0d packets, its lanes sent %0d", p, delivered + drops, counted));
      if (drops != 1)
        fail($sformatf("port %0d dropped %0d packets, only the eighth maximum packet finds no room", p, drops));
      if (p >= 2)
        check_count(port_addr(p, RESYNC_COUNT), BREAK_TRIALS, 2 * BREAK_TRIALS, "breaks on both channels");
      check_read(port_addr(p, PORT_STATUS), 32'h3, p >= 2 ? 32'h1 : 32'h0, "port after the breaks");
      if (break_apart[p] != 0)
        fail($sformatf("port %0d: the held packets of the two channels took different read slots in %0d trials", p, break_apart[p]));
    end
    for (int k = 0; k < 8; k++)
      check_count(lane_addr(k, ABORT_COUNT), BREAK_TRIALS, BREAK_TRIALS, "one stream break for each rx reset");

    // The first reset must cut the held packets and the last one leave them whole on the unbonded
    // ports, so that some reset fell in the cycles in which the break meets their last words.
    for (int k = 0; k < 4; k++)
      if (break_whole[k][0] || !break_whole[k][BREAK_TRIALS - 1])
        fail($sformatf("lane %0d: the resets did not cross the held packet's last words (first %0d, last %0d)",
                       k, break_whole[k][0], break_whole[k][BREAK_TRIALS - 1]));
    for (int p = 0; p < 2; p++)
      if (break_aligned[p] == 0)
        fail($sformatf("port %0d: the held packets never took one read slot", p));
  endtask

  // RUN: LOS_WINDOWS
  // Trains of short losses of signal on lanes 3 and 4, with 1 to 100 words of signal between
  // them, far too few to lock. Lane 4 keeps its bit alignment across the windows, so that a lock
  // search that went on across them would add up the headers of the gaps. Only a window that
  // starts while the lane is locked is a lock loss, and each breaks the stream once.
  localparam int TRAIN_LENGTH = 12;
  localparam int RELOCK_WORDS = 600;

  int train_losses [8];
  real train_end [8];

  task automatic los_train(int lane);
    int gaps [TRAIN_LENGTH];
    int windows [TRAIN_LENGTH];
    real start;

    gaps = '{19, 19, 1, 19, 5, 19, 40, 19, 100, 19, 19, 19};
    windows = '{4, 12, 19, 3, 25, 3, 8, 19, 6, 30, 19, 19};
    for (int episode = 0; episode < 3; episode++) begin
      start = $realtime;
      set_los(lane, 1'b1);
      train_losses[lane]++;
      for (int i = 0; i < TRAIN_LENGTH; i++) begin
        wait_ns(real'(windows[i]) * RX_PERIOD_NS);

        // in the second train, enough signal in the middle to lock again
        if (episode == 1 && i == TRAIN_LENGTH / 2) begin
          los_gap[lane] = RELOCK_WORDS;
          wait_ns(real'(RELOCK_WORDS) * RX_PERIOD_NS);
          train_losses[lane]++;
          wait_ns(real'(windows[i]) * RX_PERIOD_NS);
        end
        los_gap[lane] = gaps[i];
        wait_ns(real'(gaps[i]) * RX_PERIOD_NS);
      end
      wait_ns(100.0);
      if (episode == 0) begin
        check_read(lane_addr(lane, RX_STATUS), 32'h7, 32'h4, "loss of signal after a train of short gaps");
        check_read(lane_addr(lane, CORE_STATUS), 32'h0B, 32'h00, "hunting without lock after a train of short gaps");
      end
      set_los(lane, 1'b0);
      train_end[lane] = $realtime;
      allow_loss(lane, start - 100.0, $realtime + 2500.0);
      wait_ns(2500.0);
    end
  endtask

  task automatic run_los_windows();
    bring_up(8'h00);
    keep_alignment[4] = 1'b1;
    wait_until(run_origin + GO_NS);
    start_traffic();
    wait_ns(1000.0);
    fork
      los_train(3);
      los_train(4);
    join
    // traffic goes on long enough to be sent after every recovery window
    wait_ns(2000.0);
    stop_traffic();
    wait_ns(1500.0);
    account();
    for (int p = 0; p < 4; p++)
      expect_no_loss(p);
    for (int k = 3; k <= 4; k++) begin
      check_count(lane_addr(k, LOCK_LOSS_COUNT), train_losses[k], train_losses[k], "one lock loss for each window that starts in lock");
      check_count(lane_addr(k, ABORT_COUNT), train_losses[k], train_losses[k], "one stream break for each lock loss");
      check_count(lane_addr(k, HEADER_ERROR_COUNT), 0, 0, "no header errors across losses of signal");
      check_count(lane_addr(k, HI_BER_COUNT), 0, 0, "no hi_ber across losses of signal");
      check_read(lane_addr(k, RX_STATUS), 32'h7, 32'h1, "lock after the trains");
      expect_delivery_after(k, train_end[k] + 2500.0);
    end
    check_count(lane_addr(2, LOCK_LOSS_COUNT), 0, 0, "neighbour lane");
    check_count(lane_addr(5, LOCK_LOSS_COUNT), 0, 0, "neighbour lane");
  endtask

  // RUN: RELEASE
  // Each reset is released on a rising edge of its domain's clock or on the ring edge on which the
  // first access after it moves. That access may be refused while the node has not seen the
  // release, and is then not carried out; a write answered without error has taken effect. An
  // access that moves four ring cycles and two cycles of the domain's clock after the release must
  // be carried out. Then walking zeros through every writable field of a lane and of the top.

  // Queued half a nanosecond ahead of a falling ring edge, so that it moves on the next rising edge.
  task automatic post_next_rise(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                                output int ticket, output real move_time);
    before_ring_fall();
    host_post(write, addr, wdata, ticket);
    move_time = $realtime + 0.5 + RING_PERIOD_NS / 2.0;
  endtask

  // Queued so that it moves on the first rising ring edge at or after the given time.
  task automatic post_at_or_after(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                                  input real earliest, output int ticket);
    do
      before_ring_fall();
    while ($realtime + 0.5 + RING_PERIOD_NS / 2.0 < earliest);
    host_post(write, addr, wdata, ticket);
  endtask

  // An access refused at a release must not have taken effect, and one answered must have.
  task automatic first_access(input int ticket, input logic [15:0] addr, input bit write, input logic [31:0] value,
                              input logic [31:0] reset_value, input string what);
    int slot;
    slot = ticket % RESULTS;
    wait (host_done > ticket);
    note($sformatf("%s: first access to %04x answered %s", what, addr,
                   result_lost[slot] ? "nothing" : result_error[slot] ? "an error" : "without error"));
    if (result_lost[slot])
      fail($sformatf("%s: no response to the first access after the release", what));
    else if (!write && !result_error[slot] && result_rdata[slot] != value)
      fail($sformatf("%s: %04x read %08x in the first cycle after the release, expected %08x",
                     what, addr, result_rdata[slot], value));
    else if (write)
      check_read(addr, 32'hFFFF_FFFF, result_error[slot] ? reset_value : value,
                 $sformatf("%s, write %s", what, result_error[slot] ? "refused" : "answered"));
  endtask

  task automatic must_perform(input int ticket, input logic [15:0] addr, input string what);
    int slot;
    slot = ticket % RESULTS;
    wait (host_done > ticket);
    if (result_lost[slot] || result_error[slot])
      fail($sformatf("%s: access to %04x four ring cycles and two domain cycles after the release answered %s",
                     what, addr, result_lost[slot] ? "nothing" : "an error"));
  endtask

  task automatic rx_release(int lane);
    int ticket;
    real move_time;
    real release_time;
    logic [31:0] value;
    string what;

    value = 32'(3000 + 97 * lane);
    what = $sformatf("rx_rst%0d_n released on %s", lane, lane % 2 == 0 ? "an rx_clk edge" : "the ring edge");
    rx_rst_n[lane] = 1'b0;
    wait_ns(30.0);
    post_next_rise(1'b1, lane_addr(lane, BER_WINDOW), value, ticket, move_time);
    if (lane % 2 == 0)
      @(posedge rx_clk[lane]);
    else
      wait_until(move_time);
    rx_rst_n[lane] = 1'b1;
    first_access(ticket, lane_addr(lane, BER_WINDOW), 1'b1, value, 32'd40288, what);

    rx_rst_n[lane] = 1'b0;
    wait_ns(30.0);
    @(posedge rx_clk[lane]);
    release_time = $realtime;
    rx_rst_n[lane] = 1'b1;
    post_at_or_after(1'b1, lane_addr(lane, BER_WINDOW), value + 32'd1,
                     release_time + 4.0 * RING_PERIOD_NS + 2.0 * RX_PERIOD_NS, ticket);
    must_perform(ticket, lane_addr(lane, BER_WINDOW), $sformatf("rx_rst%0d_n", lane));
    check_read(lane_addr(lane, BER_WINDOW), 32'hFFFF_FFFF, value + 32'd1, $sformatf("rx_rst%0d_n, write carried out", lane));
  endtask

  task automatic run_release();
    int ticket;
    real move_time;
    real release_time;

    bring_up(8'h00);
    wait_ns(1500.0);
    for (int k = 0; k < 8; k++)
      rx_release(k);

    // core reset released on a core_clk edge, then on the ring edge of the first access
    core_rst_n = 1'b0;
    wait_ns(50.0);
    post_next_rise(1'b1, top_addr(MARKER_TIMEOUT), 32'd700, ticket, move_time);
    @(posedge core_clk);
    core_rst_n = 1'b1;
    first_access(ticket, top_addr(MARKER_TIMEOUT), 1'b1, 32'd700, 32'd256, "core_rst_n released on a core_clk edge");
    core_rst_n = 1'b0;
    wait_ns(50.0);
    post_next_rise(1'b0, lane_addr(3, LANE_ID), 32'h0, ticket, move_time);
    wait_until(move_time);
    core_rst_n = 1'b1;
    first_access(ticket, lane_addr(3, LANE_ID), 1'b0, 32'h3, 32'h0, "core_rst_n released on the ring edge");
    core_rst_n = 1'b0;
    wait_ns(50.0);
    post_next_rise(1'b1, top_addr(BOND), 32'h5, ticket, move_time);
    wait_until(move_time);
    core_rst_n = 1'b1;
    first_access(ticket, top_addr(BOND), 1'b1, 32'h5, 32'h0, "core_rst_n released on the ring edge");

    // an access four ring cycles and two core cycles on must be carried out, in the top and in a lane
    core_rst_n = 1'b0;
    wait_ns(50.0);
    @(posedge core_clk);
    release_time = $realtime;
    core_rst_n = 1'b1;
    post_at_or_after(1'b1, top_addr(MARKER_TIMEOUT), 32'd701, release_time + 4.0 * RING_PERIOD_NS + 2.0 * (CORE_LOW_NS + CORE_HIGH_NS), ticket);
    must_perform(ticket, top_addr(MARKER_TIMEOUT), "core_rst_n");
    check_read(top_addr(MARKER_TIMEOUT), 32'hFFFF_FFFF, 32'd701, "core_rst_n, write carried out");
    core_rst_n = 1'b0;
    wait_ns(50.0);
    @(posedge core_clk);
    release_time = $realtime;
    core_rst_n = 1'b1;
    post_at_or_after(1'b0, lane_addr(6, LANE_ID), 32'h0, release_time + 4.0 * RING_PERIOD_NS + 2.0 * (CORE_LOW_NS + CORE_HIGH_NS), ticket);
    must_perform(ticket, lane_addr(6, LANE_ID), "core_rst_n");
    if (result_rdata[ticket % RESULTS] != 32'h6)
      fail($sformatf("LANE_ID of lane 6 reads %08x right after core reset", result_rdata[ticket % RESULTS]));

    // ring reset released on a ring_clk edge, and half a nanosecond after one, with a write waiting
    for (int n = 0; n < 2; n++) begin
      ring_rst_n = 1'b0;
      wait_ns(25.0);
      host_post(1'b1, top_addr(MARKER_TIMEOUT), 32'(610 + n), ticket);
      @(posedge ring_clk);
      if (n == 1)
        #(0.5);
      release_time = $realtime;
      ring_rst_n = 1'b1;
      wait (host_done > ticket);
      check_result(ticket, top_addr(MARKER_TIMEOUT), 1'b1, 32'h0, 32'h0, "write waiting through a ring reset");
      // the host sees ready at the falling edge after the rising edge where it rises
      if (result_taken[ticket % RESULTS] - release_time > 3.5 * RING_PERIOD_NS + 1.0)
        fail($sformatf("request waiting through a ring reset taken %0.1f ns after its release",
                       result_taken[ticket % RESULTS] - release_time));
      check_read(top_addr(MARKER_TIMEOUT), 32'hFFFF_FFFF, 32'(610 + n), "write in the first cycles after a ring reset");
    end

    // walking zeros, each register with the zero at another bit, and every upper bit set
    for (int b = 0; b < 16; b++) begin
      reg_write(lane_addr(5, BER_WINDOW), ~(32'h1 << b));
      reg_write(top_addr(MARKER_TIMEOUT), ~(32'h1 << ((b + 7) % 16)));
      reg_write(top_addr(BOND), ~(32'h1 << (b % 4)));
      check_read(lane_addr(5, BER_WINDOW), 32'hFFFF_FFFF, ~(32'h1 << b) & 32'hFFFF, "walking zero");
      check_read(top_addr(MARKER_TIMEOUT), 32'hFFFF_FFFF, ~(32'h1 << ((b + 7) % 16)) & 32'hFFFF, "walking zero");
      check_read(top_addr(BOND), 32'hFFFF_FFFF, ~(32'h1 << (b % 4)) & 32'hF, "walking zero");
    end
    reg_write(lane_addr(5, BER_WINDOW), 32'd40288);
    reg_write(top_addr(MARKER_TIMEOUT), 32'd256);
    reg_write(top_addr(BOND), 32'h0);

    // every lane locked again after its resets
    for (int k = 0; k < 8; k++)
      check_read(lane_addr(k, RX_STATUS), 32'h7, 32'h1, "lock after the rx resets");
  endtask

  // RUN: BOND_REWRITE
  // Every bonded bit is written twice behind a stalled switch port, the second write while the
  // first has not taken effect. In a round two ports go from bonded to unbonded and back, and the
  // other two from unbonded to bonded and back, both by the same two writes of BOND. The second
  // round swaps the ports, so that each port takes both paths. Packets are grouped by the time
  // the far end sent them.
  localparam int REWRITE_BEFORE = 0;            // complete before the first write
  localparam int REWRITE_EARLY = 1;             // between the writes, ahead of their marker pair
  localparam int REWRITE_BETWEEN = 2;           // between the writes, after any marker pair
  localparam int REWRITE_AFTER = 3;             // after the second change, no marker
  localparam int REWRITE_RESUMED = 4;           // after the second change, from a marker pair on
  localparam int REWRITE_PHASES = 5;
  localparam int STEP_SETUP = 0;
  localparam int STEP_BEFORE = 1;
  localparam int STEP_BETWEEN = 2;
  localparam int STEP_AFTER = 3;

  int rewrite_first [4][REWRITE_PHASES][2];
  int rewrite_end [4][REWRITE_PHASES][2];
  longint rewrite_keys [$];                     // delivered packets of one phase, by first cycle at the switch

  function automatic void phase_open(int port, int phase);
    for (int c = 0; c < 2; c++) begin
      rewrite_first[port][phase][c] = sent_count[2 * port + c];
      rewrite_end[port][phase][c] = sent_count[2 * port + c];
    end
  endfunction

  function automatic void phase_close(int port, int phase);
    for (int c = 0; c < 2; c++)
      rewrite_end[port][phase][c] = sent_count[2 * port + c];
  endfunction

  function automatic void phase_forbid(int port, int phase);
    for (int c = 0; c < 2; c++)
      for (int i = rewrite_first[port][phase][c]; i < rewrite_end[port][phase][c]; i++)
        sent_forbidden[2 * port + c][i] = 1'b1;
  endfunction

  function automatic void phase_require(int port, int phase);
    for (int c = 0; c < 2; c++)
      for (int i = rewrite_first[port][phase][c]; i < rewrite_end[port][phase][c]; i++)
        sent_required[2 * port + c][i] = 1'b1;
  endfunction

  function automatic int phase_size(int port, int phase);
    return rewrite_end[port][phase][0] - rewrite_first[port][phase][0]
           + rewrite_end[port][phase][1] - rewrite_first[port][phase][1];
  endfunction

  function automatic void phase_deliveries(int port, int phase);
    rewrite_keys.delete();
    for (int c = 0; c < 2; c++)
      for (int i = rewrite_first[port][phase][c]; i < rewrite_end[port][phase][c]; i++)
        if (sent_delivered[2 * port + c][i])
          rewrite_keys.push_back((sent_cycle[2 * port + c][i] * 2 + longint'(c)) * MAX_PACKETS + longint'(i));
    rewrite_keys.sort();
  endfunction

  function automatic int key_channel(longint key);
    return int'(key / MAX_PACKETS % 2);
  endfunction

  function automatic int key_index(longint key);
    return int'(key % MAX_PACKETS);
  endfunction

  function automatic longint key_cycle(longint key);
    return key / MAX_PACKETS / 2;
  endfunction

  function automatic void expect_phase(int port, int phase, bit delivered, string what);
    int size;
    size = phase_size(port, phase);
    phase_deliveries(port, phase);
    note($sformatf("port %0d, %s: %0d and %0d packets sent on channels 0 and 1, %0d delivered", port, what,
                   rewrite_end[port][phase][0] - rewrite_first[port][phase][0],
                   rewrite_end[port][phase][1] - rewrite_first[port][phase][1], rewrite_keys.size()));
    if (size == 0)
      fail($sformatf("bench far end of port %0d sent no packets %s", port, what));
    else if (delivered && rewrite_keys.size() != size)
      fail($sformatf("port %0d lost %0d of %0d packets %s", port, size - rewrite_keys.size(), size, what));
    else if (!delivered && rewrite_keys.size() != 0)
      fail($sformatf("port %0d delivered %0d of %0d packets %s, which must be discarded", port, rewrite_keys.size(), size, what));
  endfunction

  function automatic void expect_far_end_order(int port, int phase, string what);
    int lane;
    int order;
    int last;
    last = -1;
    phase_deliveries(port, phase);
    foreach (rewrite_keys[n]) begin
      lane = 2 * port + key_channel(rewrite_keys[n]);
      order = sent_order[lane][key_index(rewrite_keys[n])];
      if (order <= last)
        fail($sformatf("port %0d delivered far-end packet %0d after %0d, %s", port, order, last, what));
      last = order;
    end
  endfunction

  // Complete packets of both channels are taken in turn until one channel has none.
  function automatic void expect_in_turn(int port, int phase, string what);
    int left [2];
    int channel;
    int previous;
    bit turns;
    string lanes;
    phase_deliveries(port, phase);
    left = '{0, 0};
    foreach (rewrite_keys[n])
      left[key_channel(rewrite_keys[n])]++;
    previous = -1;
    turns = 1'b1;
    lanes = "";
    foreach (rewrite_keys[n]) begin
      channel = key_channel(rewrite_keys[n]);
      if (channel == previous && left[1 - channel] > 0)
        turns = 1'b0;
      left[channel]--;
      previous = channel;
      lanes = {lanes, $sformatf(" %0d", 2 * port + channel)};
    end
    note($sformatf("port %0d took the packets %s from lanes%s", port, what, lanes));
    if (!turns)
      fail($sformatf("port %0d did not take the packets %s from the channels in turn: lanes%s", port, what, lanes));
  endfunction

  function automatic void expect_before(int port, int earlier, int later, string what);
    longint last_early;
    longint first_late;
    phase_deliveries(port, earlier);
    if (rewrite_keys.size() == 0)
      return;
    last_early = key_cycle(rewrite_keys[rewrite_keys.size() - 1]);
    phase_deliveries(port, later);
    if (rewrite_keys.size() == 0)
      return;
    first_late = key_cycle(rewrite_keys[0]);
    if (last_early >= first_late)
      fail($sformatf("port %0d: %s (last at cycle %0d, first of the later group at cycle %0d)", port, what,
                     last_early, first_late));
  endfunction

  // FAR-END MODE CHANGES
  // Only between markers, so that no marker leaves on one channel alone.
  task automatic far_end_unbonded(int port);
    wait (port_slot[port] % MARKER_PERIOD >= 40 && port_slot[port] % MARKER_PERIOD < 100);
    if (queued_packets[2 * port] + queued_packets[2 * port + 1] != 0)
      fail($sformatf("bench far end of port %0d changed mode with packets queued", port));
    port_traffic[port] = 1'b0;
    port_bonded_far[port] = 1'b0;
    for (int k = 2 * port; k <= 2 * port + 1; k++) begin
      kind_queue[k].delete();
      word_queue[k].delete();
      word_meta[k].delete();
    end
  endtask

  task automatic far_end_bonded(int port);
    if (queued_packets[2 * port] + queued_packets[2 * port + 1] != 0)
      fail($sformatf("bench far end of port %0d changed mode with packets queued", port));
    for (int k = 2 * port; k <= 2 * port + 1; k++) begin
      kind_queue[k].delete();
      word_queue[k].delete();
      word_meta[k].delete();
    end

    // The lagging lane still owes data blocks of this marker period when the leading lane plans the
    // next one, so those blocks get their fill words now, as in a planned period.
    for (int offset = int'(port_slot[port] % MARKER_PERIOD); offset > 0 && offset < MARKER_PERIOD; offset++)
      if (!segment_idle[port][offset]) begin
        script_words(2 * port, 2);
        script_words(2 * port + 1, 2);
      end
    port_traffic[port] = 1'b0;
    port_bonded_far[port] = 1'b1;
  endtask

  // Packets of one marker period, planned at its marker pair.
  task automatic bonded_segment(int port, int per_channel);
    longint marker_slot;
    segment_limit[port] = per_channel;
    marker_slot = (port_slot[port] + MARKER_PERIOD - 1) / MARKER_PERIOD * MARKER_PERIOD;
    port_traffic[port] = 1'b1;
    wait (port_slot[port] > marker_slot);
    port_traffic[port] = 1'b0;
    wait (queued_packets[2 * port] == 0 && queued_packets[2 * port + 1] == 0);
  endtask

  task automatic unbonded_burst(int port, int count0, int count1);
    lane_quota[2 * port] = count0;
    lane_quota[2 * port + 1] = count1;
    lane_traffic[2 * port] = 1'b1;
    lane_traffic[2 * port + 1] = 1'b1;
    wait (lane_quota[2 * port] == 0 && lane_quota[2 * port + 1] == 0
          && queued_packets[2 * port] == 0 && queued_packets[2 * port + 1] == 0);
    lane_traffic[2 * port] = 1'b0;
    lane_traffic[2 * port + 1] = 1'b0;
  endtask

  // One step of a round on one port. A bonded port goes unbonded at the first write and
  // bonded again at the second; an unbonded port the other way round.
  task automatic rewrite_step(int port, int step, bit bonded);
    case (step)
      STEP_SETUP: begin
        if (bonded) begin
          if (!port_bonded_far[port])
            far_end_bonded(port);
          bonded_segment(port, 2);
        end
        else begin
          if (port_bonded_far[port])
            far_end_unbonded(port);
          unbonded_burst(port, 2, 2);
        end
      end
      STEP_BEFORE: begin
        phase_open(port, REWRITE_BEFORE);
        if (bonded)
          bonded_segment(port, 3);
        else
          unbonded_burst(port, 3, 2);
        phase_close(port, REWRITE_BEFORE);
        phase_require(port, REWRITE_BEFORE);
        if (bonded)
          far_end_unbonded(port);
      end

      // Unequal counts on the two channels, so that neither mode could pass for the other.
      STEP_BETWEEN: begin
        phase_open(port, REWRITE_EARLY);
        if (!bonded) begin
          unbonded_burst(port, 2, 3);
          phase_close(port, REWRITE_EARLY);
          phase_forbid(port, REWRITE_EARLY);
          far_end_bonded(port);
        end
        phase_open(port, REWRITE_BETWEEN);
        if (bonded)
          unbonded_burst(port, 2, 5);
        else
          bonded_segment(port, 3);
        phase_close(port, REWRITE_BETWEEN);
        phase_require(port, REWRITE_BETWEEN);
        if (!bonded)
          far_end_unbonded(port);
      end
      STEP_AFTER: begin
        phase_open(port, REWRITE_AFTER);
        phase_open(port, REWRITE_RESUMED);
        if (bonded) begin
          unbonded_burst(port, 2, 2);
          phase_close(port, REWRITE_AFTER);
          phase_forbid(port, REWRITE_AFTER);
          far_end_bonded(port);
          phase_open(port, REWRITE_RESUMED);
          bonded_segment(port, 4);
          phase_close(port, REWRITE_RESUMED);
          phase_require(port, REWRITE_RESUMED);
        end
        else begin
          unbonded_burst(port, 1, 3);
          phase_close(port, REWRITE_AFTER);
          phase_require(port, REWRITE_AFTER);
        end
      end
      default: ;
    endcase
  endtask

  task automatic rewrite_ports(int step, logic [3:0] bonded);
    fork
      rewrite_step(0, step, bonded[0]);
      rewrite_step(1, step, bonded[1]);
      rewrite_step(2, step, bonded[2]);
      rewrite_step(3, step, bonded[3]);
    join
  endtask

  task automatic read_resyncs(output int counts [4]);
    for (int p = 0; p < 4; p++)
      read_count(port_addr(p, RESYNC_COUNT), counts[p]);
  endtask

  task automatic rewrite_round(logic [3:0] bonded);
    int opening [4];
    int counts [4];
    logic [3:0] unbonded;

    unbonded = ~bonded;
    reg_write(top_addr(BOND), 32'(bonded));
    rewrite_ports(STEP_SETUP, bonded);
    wait_ns(800.0);

    // stalled: complete packets in the old mode
    for (int p = 0; p < 4; p++)
      ready_mode[p] = READY_LOW;
    fork
      rewrite_ports(STEP_BEFORE, bonded);
      read_resyncs(opening);
    join
    wait_ns(800.0);
    reg_write(top_addr(BOND), 32'(unbonded));
    note($sformatf("BOND written from %0h to %0h with every switch port stalled", bonded, unbonded));
    wait_ns(100.0);
    rewrite_ports(STEP_BETWEEN, bonded);
    wait_ns(800.0);
    reg_write(top_addr(BOND), 32'(bonded));
    note($sformatf("BOND written back to %0h before the first change took effect", bonded));
    wait_ns(300.0);
    for (int p = 0; p < 4; p++)
      ready_mode[p] = READY_HIGH;
    wait_ns(1000.0);

    // old mode, then the intermediate mode, then the written value
    for (int p = 0; p < 4; p++) begin
      if (bonded[p]) begin
        expect_phase(p, REWRITE_BEFORE, 1'b1, "recorded before the first write");
        expect_far_end_order(p, REWRITE_BEFORE, "recorded bonded before the first write");
        expect_phase(p, REWRITE_BETWEEN, 1'b1, "recorded unbonded between the writes");
        expect_in_turn(p, REWRITE_BETWEEN, "recorded unbonded between the writes");
      end
      else begin
        expect_phase(p, REWRITE_BEFORE, 1'b1, "recorded before the first write");
        expect_phase(p, REWRITE_EARLY, 1'b0, "recorded between the writes ahead of a marker pair");
        expect_phase(p, REWRITE_BETWEEN, 1'b1, "recorded between the writes after a marker pair");
        expect_far_end_order(p, REWRITE_BETWEEN, "recorded bonded between the writes");
      end
      expect_before(p, REWRITE_BEFORE, REWRITE_BETWEEN,
                    "a packet recorded between the writes left ahead of one recorded before them");
    end
    read_resyncs(counts);
    for (int p = 0; p < 4; p++) begin
      note($sformatf("port %0d: RESYNC_COUNT %0d before the writes, %0d once both changes took effect", p, opening[p], counts[p]));
      if (counts[p] != opening[p] + 1)
        fail($sformatf("port %0d counted %0d resynchronizations for BOND %s, expected 1 for setting the bit once",
                       p, counts[p] - opening[p], bonded[p] ? "1, 0, 1" : "0, 1, 0"));
      check_read(port_addr(p, PORT_STATUS), 32'h3, bonded[p] ? 32'h3 : 32'h0,
                 bonded[p] ? "bonded again and waiting for a marker pair" : "unbonded again");
    end

    // discarded until a marker pair, or unbonded delivery
    rewrite_ports(STEP_AFTER, bonded);
    wait_ns(800.0);
    for (int p = 0; p < 4; p++) begin
      if (bonded[p]) begin
        expect_phase(p, REWRITE_AFTER, 1'b0, "sent without a marker after the second change");
        expect_phase(p, REWRITE_RESUMED, 1'b1, "sent bonded from a marker pair on");
        expect_far_end_order(p, REWRITE_RESUMED, "sent bonded from a marker pair on");
      end
      else
        expect_phase(p, REWRITE_AFTER, 1'b1, "sent after the second change");
    end
    read_resyncs(counts);
    for (int p = 0; p < 4; p++) begin
      if (counts[p] != opening[p] + 1)
        fail($sformatf("port %0d counted %0d resynchronizations in the round, expected 1", p, counts[p] - opening[p]));
      check_read(port_addr(p, PORT_STATUS), 32'h3, bonded[p] ? 32'h1 : 32'h0,
                 bonded[p] ? "bonded and merging after a marker pair" : "unbonded");
    end
  endtask

  task automatic run_bond_rewrite();
    for (int k = 0; k < 8; k++) begin
      markers_left[k] = 0;
      lane_quota[k] = 0;
      len_min[k] = 0;
      len_max[k] = 12;
    end
    port_bonded_far[1] = 1'b1;
    port_bonded_far[2] = 1'b1;
    bring_up(8'h00);
    reg_write(top_addr(BOND), 32'h6);
    wait_until(run_origin + GO_NS);
    rewrite_round(4'b0110);
    rewrite_round(4'b1001);

    stop_traffic();
    wait_ns(500.0);
    account();
    for (int p = 0; p < 4; p++) begin
      expect_no_loss(p);
      check_count(port_addr(p, DROP_COUNT), 0, 0, "no drops behind a stalled port");
      check_count(port_addr(p, PORT_PACKET_COUNT), port_delivered[p], port_delivered[p], "packets sent to the switch");
    end
  endtask

  // MAIN
  // Every bench variable back to its value at time zero. Counters of the monitors, the host's
  // tickets and the clock sources run on across the runs of one simulation.
  function automatic void bench_init(bit first, string name, int seed);
    if (first) begin
      error_count = 0;
      core_cycle = 0;
      core_run_cycles = 0;
      ring_run_cycles = 0;
      response_age = 100;
      core_reset_cycles = 0;
      core_reset_edges = 0;
      last_core_rise = 0.0;
      host_sent = 0;
      host_done = 0;
      host_state = HOST_IDLE;
      host_cycles = 0;
      host_rdata = '0;
      host_error = 1'b0;
      host_lost = 1'b0;
      host_taken_time = 0.0;
      host_response_time = 0.0;
      ring_reset_cycles = 0;
      ring_reset_edges = 0;
      ring_reset_seen = 1'b0;
      for (int k = 0; k < 8; k++) begin
        phy_data[k] = '0;
        rx_edge[k] = 0.0;
      end
    end
    monitor_on = 1'b0;
    switch_quiet = 1'b0;
    store_full = 1'b0;
    go_time = 0.0;
    idle_min = 512;
    idle_max = 2040;
    phase_on = 1'b0;
    phase_origin = 0;
    bytes_delivered = 0;
    packets_cut = 0;
    for (int k = 0; k < 8; k++) begin
      rx_ppm[k] = 0.0;
      rx_hold[k] = 1'b0;
      lane_spacing[k] = 0;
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
      break_time[k] = 0.0;
      markers_to_drop[k] = 0;
      marker_drop_time[k] = 0.0;
      damage_next_segment[k] = 1'b0;
      damage_second[k] = 1'b0;
      break_before_marker[k] = 1'b0;
      cut_next[k] = 1'b0;
      lag_breaks[k] = 0;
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
      segment_limit[p] = -1;
      segment_first_len[p] = -1;
      flush_stage[p] = 0;
      flush_channel[p] = 0;
      flush_cut[p] = 1'b0;
      flush_first[p] = -1;
      flush_held_lane[p] = 0;
      flush_held_index[p] = 0;
      flush_next_lane[p] = 0;
      flush_next_index[p] = 0;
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
    for (int k = 0; k < 8; k++) begin
      scripted[k] = 1'b0;
      keep_alignment[k] = 1'b0;
      word_queue[k].delete();
      word_meta[k].delete();
      kind_queue[k].delete();
      span_from[k].delete();
      span_to[k].delete();
      stale_after[k].delete();
      stale_start[k].delete();
      marker_times[k].delete();
      idle_times[k].delete();
      lane_phases[k].delete();
    end
    for (int p = 0; p < 4; p++) begin
      delivery_times[p].delete();
      delivered_lanes[p].delete();
      packet_sop_cycle[p] = 0;
      script_order[p] = 0;
      script_sequence[p] = 0;
    end

    test_name = name;
    for (int s = 0; s < 10; s++)
      rng[s] = 32'h9E37_79B9 * 32'(s + 1) ^ 32'(seed * 7919) ^ 32'(name.len() * 104729);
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
  endfunction

  function automatic real run_watchdog(string name);
    case (name)
      "workload": return 60000.0;
      "ppm": return 90000.0;
      "lock": return 100000.0;
      "drain": return 90000.0;
      "errors": return 100000.0;
      "registers": return 200000.0;
      "resets": return 150000.0;
      "idle": return 120000.0;
      "break_queue": return 80000.0;
      "release": return 120000.0;
      "flush": return 80000.0;
      "bond_rewrite": return 70000.0;
      default: return 50000.0;
    endcase
  endfunction

  // Each run is a process of its own, started by its number. Called from one
  // process, every run would be inlined into a single coroutine, which takes
  // the compiler many minutes.
  int run_request = -1;

`define RUN_PROCESS(NUMBER, NAME) \
  initial forever begin \
    wait (run_request == NUMBER); \
    run_``NAME(); \
    run_request = -1; \
  end
  `RUN_PROCESS(0, workload)
  `RUN_PROCESS(1, drain)
  `RUN_PROCESS(2, ppm)
  `RUN_PROCESS(3, resets)
  `RUN_PROCESS(4, errors)
  `RUN_PROCESS(5, bonded)
  `RUN_PROCESS(6, short)
  `RUN_PROCESS(7, idle)
  `RUN_PROCESS(8, lock)
  `RUN_PROCESS(9, skew)
  `RUN_PROCESS(10, registers)
  `RUN_PROCESS(11, flush)
  `RUN_PROCESS(12, skew_bonded)
  `RUN_PROCESS(13, break_queue)
  `RUN_PROCESS(14, los_windows)
  `RUN_PROCESS(15, release)
  `RUN_PROCESS(16, bond_rewrite)
`undef RUN_PROCESS

  task automatic run_one(string name);
    int number;
    note($sformatf("run %s", name));
    case (name)
      "workload": number = 0;
      "drain": number = 1;
      "ppm": number = 2;
      "resets": number = 3;
      "errors": number = 4;
      "bonded": number = 5;
      "short": number = 6;
      "idle": number = 7;
      "lock": number = 8;
      "skew": number = 9;
      "registers": number = 10;
      "flush": number = 11;
      "skew_bonded": number = 12;
      "break_queue": number = 13;
      "los_windows": number = 14;
      "release": number = 15;
      "bond_rewrite": number = 16;
      default: number = -1;
    endcase
    if (number < 0)
      fail($sformatf("unknown run %s", name));
    else begin
      run_request = number;
      wait (run_request == -1);
    end
    if (packets_cut != 0)
      note($sformatf("%0d packets cut at the switch by core reset", packets_cut));
  endtask

  // A run after the first starts from every reset asserted, as at time zero.
  task automatic restart_bench(string name, int seed);
    monitor_on = 1'b0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    rx_rst_n = '0;
    wait_ns(100.0);
    bench_init(1'b0, name, seed);
    run_origin = $realtime;
  endtask

  initial begin
    real period;
    real watchdog_ns;
    string list;
    string name;
    int seed;

    run_origin = 0.0;
    if (!$value$plusargs("test=%s", list))
      list = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    // one simulation runs a comma-separated list of runs in turn
    name = "";
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.getc(i) == ",") begin
        if (name.len() > 0)
          run_names.push_back(name);
        name = "";
      end
      else
        name = {name, string'(list.getc(i))};
    end
    if (run_names.size() == 0)
      run_names.push_back("workload");

    bench_init(1'b1, run_names[0], seed);
    // the core clock stays at its specified period whatever is asked for
    if ($value$plusargs("period_ns=%f", period))
      note($sformatf("period_ns %0.4f requested, core_clk runs at %0.4f ns", period, CORE_LOW_NS + CORE_HIGH_NS));

    watchdog_ns = 0.0;
    foreach (run_names[i])
      watchdog_ns += run_watchdog(run_names[i]) + 200.0;
    fork
      begin
        wait_ns(watchdog_ns);
        fail($sformatf("watchdog: run %s still going at %0.1f us", test_name, watchdog_ns / 1000.0));
        finish_run();
      end
    join_none

    foreach (run_names[i]) begin
      if (i > 0)
        restart_bench(run_names[i], seed);
      run_one(run_names[i]);
    end
    finish_run();
  end

endmodule
