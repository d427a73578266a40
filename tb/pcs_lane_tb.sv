`timescale 1ns/1ps

module pcs_lane_tb;

  // CASE FILE LAYOUT
  localparam int CHECK_BASE = 'h10;
  localparam int PHY_BASE = 'h100;
  localparam int EXPECTED_BASE = 'h10000;
  localparam int CASE_DEPTH = 'h11000;
  localparam int AT_END = 'hFFFF;

  // Register access kinds of the case file
  localparam logic [3:0] ACCESS_READ = 4'd0;
  localparam logic [3:0] ACCESS_WRITE = 4'd1;
  localparam logic [3:0] ACCESS_RANGE = 4'd2;
  localparam logic [3:0] LOCK_EDGES = 4'd3;       // not an access: stat_lock rises and falls so far
  localparam logic [3:0] ACCESS_FALLS = 4'd4;     // read and compare with the falls of stat_lock so far

  localparam logic [2:0] LANE_ID = 3'd5;
  localparam int SHORT_RX_RESET_WORDS = 32;       // shorter rx reset windows get no access inside
  localparam logic [31:0] BER_WINDOW_RESET = 32'd40288;

  // Register addresses
  localparam logic [11:0] RX_STATUS = 12'h000;
  localparam logic [11:0] BER_WINDOW = 12'h004;
  localparam logic [11:0] CORE_STATUS = 12'h100;
  localparam logic [11:0] PACKET_COUNT = 12'h104;
  localparam logic [11:0] LANE_ID_REG = 12'h118;

  // Counters: LOCK_LOSS, HEADER_ERROR, IDLE_DROP, HI_BER, then PACKET, HEC_ERROR, ABORT, IDLE_INSERT, MARKER
  localparam logic [11:0] COUNTERS [9] = '{12'h008, 12'h00C, 12'h010, 12'h014,
                                          12'h104, 12'h108, 12'h10C, 12'h110, 12'h114};

  // Ring message kinds
  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_WRITE = 2'd2;
  localparam logic [1:0] KIND_RESPONSE = 2'd3;

  // CLOCKS
  realtime core_half = 0.48485ns;
  realtime rx_half = 1.55135ns;
  realtime ring_half = 5.0ns;

  realtime scan_half = 5.0ns;

  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  bit scan_running = 1'b1;

  always #(core_half) core_clk = ~core_clk;
  always #(rx_half) rx_clk = ~rx_clk;
  always #(ring_half) ring_clk = ~ring_clk;

  // scan_clk runs in functional mode too, where no domain may take it
  always #(scan_half) scan_clk = scan_running ? ~scan_clk : 1'b0;

  // DUT
  logic [31:0] phy_data = '0;
  logic phy_los = 1'b0;
  logic rx_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;

  logic out_valid;
  logic [127:0] out_data;
  logic out_sop;
  logic out_eop;
  logic [1:0] out_dwords;
  logic out_abort;
  logic out_marker;
  logic stat_lock;
  logic stat_hi_ber;
  logic stat_idle;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic [7:0] scan_out;

  pcs_lane dut (
    .phy_data(phy_data),
    .phy_los(phy_los),
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_sop(out_sop),
    .out_eop(out_eop),
    .out_dwords(out_dwords),
    .out_abort(out_abort),
    .out_marker(out_marker),
    .stat_lock(stat_lock),
    .stat_hi_ber(stat_hi_ber),
    .stat_idle(stat_idle),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .lane_id(LANE_ID),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ERRORS
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("BENCH ERROR at %0t: %s", $realtime, message);
  endtask

  // CASE DATA
  logic [135:0] case_mem [0:CASE_DEPTH-1];
  int phy_count;
  int expected_count;
  int check_count;
  string case_name;

  // Inputs change and outputs are sampled on falling edges, because the
  // DUT's clocks pass its clock controllers and rise a delta cycle after the
  // bench's.

  // PHY DRIVER
  int phy_index = 0;
  bit stream_on = 1'b0;
  bit stream_done = 1'b0;
  bit rx_reset_held = 1'b0;
  bit core_reset_held = 1'b0;
  bit rx_reset_began = 1'b0;
  bit rx_reset_ended = 1'b0;
  bit core_reset_began = 1'b0;
  bit core_reset_ended = 1'b0;
  int rx_reset_words = 0;                         // length of the rx reset window under way
  int short_reset_cycles = 0;                     // core reset of core_clk resolution, waiting to start
  int short_reset_start = 0;                      // ps after a rise of rx_clk
  bit short_reset_on = 1'b0;
  bit short_reset_ended = 1'b0;
  int ring_reset_cycles = 0;                      // ring reset waiting for a gap between accesses

  always @(negedge rx_clk) begin
    if (stream_on) begin
      logic [135:0] word;
      word = case_mem[PHY_BASE + phy_index];
      phy_data = word[31:0];
      phy_los = word[32];
      if (word[33] && !rx_reset_held) begin
        rx_reset_began = 1'b1;
        rx_reset_words = 0;
        while (phy_index + rx_reset_words < phy_count && case_mem[PHY_BASE + phy_index + rx_reset_words][33])
          rx_reset_words++;
      end
      if (!word[33] && rx_reset_held)
        rx_reset_ended = 1'b1;
      rx_reset_held = word[33];
      rx_rst_n = !word[33];
      if (word[34] && !core_reset_held)
        core_reset_began = 1'b1;
      if (!word[34] && core_reset_held)
        core_reset_ended = 1'b1;
      core_reset_held = word[34];
      core_rst_n = !word[34] && !short_reset_on;
      if (word[39:36] != 4'd0) begin
        short_reset_cycles = int'(word[39:36]);
        short_reset_start = int'(word[51:40]);
      end
      if (word[55:52] != 4'd0)
        ring_reset_cycles = int'(word[55:52]);
      if (phy_index < phy_count - 1)
        phy_index = phy_index + 1;
      else
        stream_done = 1'b1;
    end
  end

  // SHORT CORE RESET
  // Asserted at a set time after a rise of rx_clk and held for whole core_clk
  // periods. A reset shorter than an rx_clk period can fall between two rx_clk
  // edges, which is the case the start times are chosen to reach.
  localparam int IDLE_RETURN_CYCLES = 100;

  always begin
    bit idle_before;
    int low_cycles;
    string where;
    wait (short_reset_cycles != 0);
    @(posedge rx_clk);
    #(short_reset_start * 1ps);
    idle_before = phy_los && stat_idle === 1'b1;
    where = idle_before ? ", lane idle" : "";
    short_reset_on = 1'b1;
    core_rst_n = 1'b0;
    $display("case %s: core reset of %0d core_clk cycles at PHY word %0d, %0d ps after a rise of rx_clk%s",
             case_name, short_reset_cycles, phy_index, short_reset_start, where);
    #(short_reset_cycles * 2 * core_half);
    short_reset_on = 1'b0;
    core_rst_n = !core_reset_held;
    short_reset_cycles = 0;
    short_reset_ended = 1'b1;

    // The gate stays open for 16 cycles after the release, so stat_idle
    // stays low. The bound on its return also covers a pointer realignment
    // through the rx side as late as the end of that side's own 16 rx_clk
    // cycles of hold (about 52 core_clk cycles). A read side that drains
    // stale entries, at 6.6 cycles each, or a lane that stays awake, fails.
    if (idle_before) begin
      low_cycles = 0;
      for (int cycle = 0; cycle < IDLE_RETURN_CYCLES; cycle++) begin
        @(negedge core_clk);
        if (stat_idle !== 1'b1)
          low_cycles++;
        else if (cycle < 16 && low_cycles == cycle)
          fail($sformatf("stat_idle high %0d core_clk cycles after a core reset in an idle lane", cycle + 1));
      end
      if (stat_idle !== 1'b1)
        fail($sformatf("stat_idle still low %0d core_clk cycles after a core reset in an idle lane",
                       IDLE_RETURN_CYCLES));
      else
        $display("case %s: stat_idle low for %0d core_clk cycles after the core reset", case_name, low_cycles);
    end
  end

  // OUTPUT CHECKER
  int expected_index = 0;
  int core_reset_cycles = 0;
  bit checker_on = 1'b1;

  always @(negedge core_clk) begin
    if (!core_rst_n)
      core_reset_cycles = core_reset_cycles + 1;
    else
      core_reset_cycles = 0;

    // The reset reaches the output flops through its synchronizer.
    if (!core_rst_n && core_reset_cycles > 4 && out_valid !== 1'b0)
      fail("out_valid not low during core reset");

    if (core_rst_n && $isunknown(out_valid))
      fail("out_valid unknown");

    if (checker_on && core_rst_n && out_valid === 1'b1)
      check_output_word();
  end

  task automatic check_output_word();
    logic [135:0] expected;
    logic [127:0] data;
    logic sop;
    logic eop;
    logic [1:0] dwords;
    logic abort;
    logic marker;

    if (expected_index >= expected_count) begin
      fail($sformatf("unexpected output word %0d: data %032x sop %b eop %b abort %b marker %b",
                     expected_index, out_data, out_sop, out_eop, out_abort, out_marker));
      expected_index++;
      return;
    end

    expected = case_mem[EXPECTED_BASE + expected_index];
    data = expected[127:0];
    sop = expected[128];
    eop = expected[129];
    dwords = expected[131:130];
    abort = expected[132];
    marker = expected[133];

    // Marker and stream-break words carry no packet data and dwords 0
    if (abort) begin
      if (out_abort !== 1'b1 || out_marker !== 1'b0 || out_sop !== 1'b0 || out_eop !== 1'b0
          || out_data !== 128'd0 || out_dwords !== 2'd0)
        fail($sformatf("word %0d: stream break expected, got data %032x sop %b eop %b dwords %0d abort %b marker %b",
                       expected_index, out_data, out_sop, out_eop, out_dwords, out_abort, out_marker));
    end else if (marker) begin
      if (out_marker !== 1'b1 || out_abort !== 1'b0 || out_sop !== 1'b0 || out_eop !== 1'b0
          || out_data !== data || out_dwords !== 2'd0)
        fail($sformatf("word %0d: marker %02x expected, got data %032x sop %b eop %b dwords %0d abort %b marker %b",
                       expected_index, data[7:0], out_data, out_sop, out_eop, out_dwords, out_abort, out_marker));
    end else begin
      if (out_abort !== 1'b0 || out_marker !== 1'b0 || out_sop !== sop || out_eop !== eop
          || out_data !== data || out_dwords !== dwords)
        fail($sformatf("word %0d: expected %032x sop %b eop %b dwords %0d, got %032x sop %b eop %b dwords %0d abort %b marker %b",
                       expected_index, data, sop, eop, dwords, out_data, out_sop, out_eop, out_dwords,
                       out_abort, out_marker));
    end
    expected_index++;
  endtask

  // LOCK EDGES
  // Every rise and fall of stat_lock while the stream runs is counted, so
  // that a lock too short for a register read still shows.
  int lock_rises = 0;
  int lock_falls = 0;
  logic lock_seen = 1'b0;
  int los_edges = 0;                              // rx_clk edges in a row that sampled phy_los high
  int los_edges_last = 0;

  always @(posedge rx_clk)
    los_edges <= phy_los ? los_edges + 1 : 0;

  // stat_lock follows the rx lock within two and a half core_clk periods,
  // less than one rx_clk period. So a lock taken on the last word without
  // phy_los shows before the second edge that samples phy_los, and a lock
  // lost to phy_los is gone from stat_lock before the third.
  always @(negedge core_clk) begin
    if (stream_on && core_rst_n) begin
      if ($isunknown(stat_lock))
        fail("stat_lock unknown");
      if (stat_lock === 1'b1 && lock_seen === 1'b0) begin
        lock_rises++;
        if (los_edges >= 2)
          fail($sformatf("stat_lock rose after %0d rx_clk edges of loss of signal, at PHY word %0d",
                         los_edges, phy_index));
      end
      if (stat_lock === 1'b0 && lock_seen === 1'b1)
        lock_falls++;
      if (stat_lock === 1'b1 && los_edges == 3 && los_edges_last != 3)
        fail($sformatf("stat_lock still high after 3 rx_clk edges of loss of signal, at PHY word %0d", phy_index));
    end
    lock_seen = stat_lock;
    los_edges_last = los_edges;
  end

  // RING MONITOR
  logic [15:0] message_words [4];
  int message_fill = 0;
  logic [63:0] messages [$];
  longint ring_cycle = 0;
  longint message_cycles [$];

  always @(negedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  bit ring_monitor_on = 1'b1;

  always @(negedge ring_clk) begin
    if (!ring_rst_n || !ring_monitor_on) begin
      message_fill = 0;
    end else if (ring_out_valid === 1'b1) begin
      message_words[message_fill] = ring_out_data;
      if (message_fill == 3) begin
        messages.push_back({message_words[3], message_words[2], message_words[1], message_words[0]});
        message_cycles.push_back(ring_cycle - 3);
        message_fill = 0;
      end else begin
        message_fill++;
      end
    end else begin
      if (message_fill != 0)
        fail("ring message shorter than four words");
      message_fill = 0;
      if ($isunknown(ring_out_valid))
        fail("ring_out_valid unknown");
    end
  end

  // RING MASTER
  task automatic ring_send(input logic [15:0] word0, input logic [15:0] word1,
                           input logic [15:0] word2, input logic [15:0] word3,
                           output longint first_cycle);
    @(negedge ring_clk);
    first_cycle = ring_cycle;
    ring_in_valid = 1'b1;
    ring_in_data = word0;
    @(negedge ring_clk);
    ring_in_data = word1;
    @(negedge ring_clk);
    ring_in_data = word2;
    @(negedge ring_clk);
    ring_in_data = word3;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic ring_wait(output logic [63:0] message, output longint cycle, output bit timed_out);
    int waited = 0;
    timed_out = 1'b0;
    while (messages.size() == 0) begin
      @(negedge ring_clk);
      waited++;
      if (waited > 400) begin
        timed_out = 1'b1;
        return;
      end
    end
    message = messages.pop_front();
    cycle = message_cycles.pop_front();
  endtask

  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                                 output logic [31:0] read_data, output bit error);
    logic [63:0] message;
    longint sent;
    longint arrived;
    bit timed_out;
    logic [1:0] kind;

    kind = write ? KIND_WRITE : KIND_READ;
    ring_send({kind, 2'b00, 1'b0, LANE_ID, 8'h00}, {4'h0, address}, write ? write_data[15:0] : 16'h0,
              write ? write_data[31:16] : 16'h0, sent);
    ring_wait(message, arrived, timed_out);
    read_data = '0;
    error = 1'b1;
    if (timed_out) begin
      fail($sformatf("no response to %s of %03x", write ? "write" : "read", address));
      return;
    end
    if (message[15:14] !== KIND_RESPONSE || message[11:8] !== {1'b0, LANE_ID} || message[27:16] !== address
        || message[12] !== 1'b0 || message[7:0] !== 8'h00 || message[31:28] !== 4'h0)
      fail($sformatf("bad response header %016x to %s of %03x", message, write ? "write" : "read", address));
    error = message[13];
    read_data = message[63:32];
    if (write && read_data !== 32'h0)
      fail($sformatf("write response to %03x carries data %08x", address, read_data));
    if (error && read_data !== 32'h0)
      fail($sformatf("error response to %03x carries data %08x", address, read_data));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    bit error;
    register_access(1'b0, address, '0, data, error);
    if (error)
      fail($sformatf("read of %03x answered with an error", address));
    else if ((data & mask) !== (value & mask))
      fail($sformatf("read of %03x gave %08x, expected %08x under mask %08x", address, data, value, mask));
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    bit error;
    register_access(1'b1, address, value, data, error);
    if (error)
      fail($sformatf("write of %03x answered with an error", address));
  endtask

  task automatic read_error(input logic [11:0] address);
    logic [31:0] data;
    bit error;
    register_access(1'b0, address, '0, data, error);
    if (!error)
      fail($sformatf("read of %03x answered without an error", address));
  endtask

  // Messages for other targets pass unchanged, one ring cycle later.
  task automatic forward_expect(input logic [15:0] word0, input logic [15:0] word1,
                                input logic [15:0] word2, input logic [15:0] word3);
    logic [63:0] message;
    longint sent;
    longint arrived;
    bit timed_out;
    ring_send(word0, word1, word2, word3, sent);
    ring_wait(message, arrived, timed_out);
    if (timed_out)
      fail("forwarded message lost");
    else if (message !== {word3, word2, word1, word0})
      fail($sformatf("forwarded message %016x, sent %016x", message, {word3, word2, word1, word0}));
    else if (arrived != sent + 1)
      fail($sformatf("forwarded message took %0d ring cycles", arrived - sent));
  endtask

  task automatic register_tests();
    read_expect(LANE_ID_REG, 32'hFFFF_FFFF, {29'h0, LANE_ID});
    read_expect(BER_WINDOW, 32'hFFFF_FFFF, BER_WINDOW_RESET);
    write_expect(BER_WINDOW, 32'hABCD_1234);
    read_expect(BER_WINDOW, 32'hFFFF_FFFF, 32'h0000_1234);
    write_expect(BER_WINDOW, BER_WINDOW_RESET);
    read_expect(BER_WINDOW, 32'hFFFF_FFFF, BER_WINDOW_RESET);
    write_expect(LANE_ID_REG, 32'h0000_0002);
    read_expect(LANE_ID_REG, 32'hFFFF_FFFF, {29'h0, LANE_ID});
    write_expect(RX_STATUS, 32'hFFFF_FFFF);
    read_expect(RX_STATUS, 32'hFFFF_FFF8, 32'h0);
    read_expect(CORE_STATUS, 32'hFFFF_FFFB, 32'h0);
    read_error(12'h0FC);
    read_error(12'h1FC);
    read_error(12'h800);
    forward_expect({KIND_READ, 2'b00, 4'd3, 8'h00}, 16'h0104, 16'h0, 16'h0);
    forward_expect({KIND_WRITE, 2'b00, 4'd8, 8'h00}, 16'h0004, 16'h5A5A, 16'hA5A5);
    forward_expect({KIND_RESPONSE, 2'b10, 4'd2, 8'h00}, 16'h0110, 16'h0, 16'h0);
  endtask

  task automatic case_check(input int index);
    logic [135:0] entry;
    logic [31:0] data;
    bit error;
    entry = case_mem[CHECK_BASE + index];
    case (entry[99:96])
      ACCESS_WRITE: write_expect(entry[43:32], entry[31:0]);
      LOCK_EDGES: begin
        if (lock_rises != int'(entry[15:0]) || lock_falls != int'(entry[31:16]))
          fail($sformatf("stat_lock rose %0d and fell %0d times by PHY word %0d, expected %0d and %0d",
                         lock_rises, lock_falls, phy_index, entry[15:0], entry[31:16]));
        else
          $display("case %s: stat_lock rose %0d and fell %0d times by PHY word %0d",
                   case_name, lock_rises, lock_falls, phy_index);
      end
      ACCESS_FALLS: begin
        register_access(1'b0, entry[43:32], '0, data, error);
        if (error || data !== 32'(lock_falls))
          fail($sformatf("read of %03x gave %0d (error %b), stat_lock fell %0d times by PHY word %0d",
                         entry[43:32], data, error, lock_falls, phy_index));
        else
          $display("case %s: register %03x reads %0d, as many as the falls of stat_lock",
                   case_name, entry[43:32], data);
      end
      ACCESS_RANGE: begin
        register_access(1'b0, entry[43:32], '0, data, error);
        if (error || data < entry[31:0] || data > entry[79:48])
          fail($sformatf("read of %03x gave %0d (error %b), expected %0d to %0d",
                         entry[43:32], data, error, entry[31:0], entry[79:48]));
        else
          $display("case %s: register %03x reads %0d, within %0d to %0d",
                   case_name, entry[43:32], data, entry[31:0], entry[79:48]);
      end
      default: read_expect(entry[43:32], entry[79:48], entry[31:0]);
    endcase
  endtask

  // Every counter clears on a write of any value
  task automatic clear_counters();
    foreach (COUNTERS[i])
      write_expect(COUNTERS[i], 32'hFFFF_FFFF);
    foreach (COUNTERS[i])
      read_expect(COUNTERS[i], 32'hFFFF_FFFF, 32'h0);
  endtask

  // An access in the first ring cycle after a domain's reset ends gets a
  // response, error or performed. Later accesses must be performed. Right
  // after the release the rx side has no lock and delineation hunts.
  task automatic access_after_release(input logic [11:0] status_address, input logic [31:0] status_mask,
                                      input logic [11:0] later_address, input logic [31:0] later_value);
    logic [31:0] data;
    bit error;
    register_access(1'b0, status_address, '0, data, error);
    if (!error && (data & status_mask) !== 32'h0)
      fail($sformatf("first access after reset: %03x = %08x", status_address, data));
    repeat (10) @(negedge ring_clk);
    read_expect(later_address, 32'hFFFF_FFFF, later_value);
  endtask

  // The node's own synchronizer lets it go on the second ring_clk edge after
  // the release, so the third edge is the first that can take a word.
  task automatic ring_reset_pulse(input int cycles);
    ring_rst_n = 1'b0;
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    $display("case %s: ring reset of %0d ring_clk cycles released at PHY word %0d", case_name, cycles, phy_index);
    @(negedge ring_clk);
    read_expect(LANE_ID_REG, 32'hFFFF_FFFF, {29'h0, LANE_ID});
  endtask

  task automatic access_in_reset(input logic [11:0] address);
    logic [31:0] data;
    bit error;
    register_access(1'b0, address, '0, data, error);
    if (!error)
      fail($sformatf("read of %03x during its domain's reset answered without an error", address));
  endtask

  // TEST MODE
  // The ring node forwards words of other targets one ring cycle later, so
  // ring_out_data shows every edge of the ring domain. Kind 0 words are
  // never taken as requests. Scan chains exist only in the netlist, so no
  // scan_clk edge meets scan_en high before the last step, where the check
  // holds with and without chains.
  function automatic logic [137:0] core_outputs();
    return {out_valid, out_data, out_sop, out_eop, out_dwords, out_abort, out_marker,
            stat_lock, stat_hi_ber, stat_idle};
  endfunction

  task automatic test_mode_excursion();
    logic [15:0] value;
    logic [15:0] sent;
    logic [15:0] seen;
    logic [15:0] ring_held;
    logic [137:0] core_held;
    int ring_pulses;
    int first_pulse;
    int core_changes;
    int shift_changes;
    bit capture_done;

    $display("case %s: test mode from PHY word %0d", case_name, phy_index);
    stream_on = 1'b0;
    checker_on = 1'b0;
    ring_monitor_on = 1'b0;
    ring_in_valid = 1'b1;
    value = 16'h0100;
    ring_in_data = value;

    // Functional clocks pass nothing while scan_en is high
    @(negedge scan_clk);
    scan_running = 1'b0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    @(negedge ring_clk);
    ring_held = ring_out_data;
    core_held = core_outputs();
    repeat (10) begin
      @(negedge ring_clk);
      if (ring_out_data !== ring_held || core_outputs() !== core_held)
        fail("a functional clock passed while scan_en was high");
      value++;
      ring_in_data = value;
    end

    // Capture: scan_en falls, then scan_clk runs and must not pass
    scan_en = 1'b0;
    scan_running = 1'b1;
    ring_pulses = 0;
    first_pulse = -1;
    core_changes = 0;
    capture_done = 1'b0;
    seen = ring_out_data;
    value++;
    ring_in_data = value;
    sent = value;
    fork
      begin
        for (int k = 1; k <= 20; k++) begin
          @(negedge ring_clk);
          if (ring_out_data !== seen) begin
            if (ring_out_data !== sent)
              fail($sformatf("capture: ring_out %04x, expected %04x", ring_out_data, sent));
            ring_pulses++;
            if (first_pulse < 0)
              first_pulse = k;
            else if (k != first_pulse + ring_pulses - 1)
              fail("capture pulses not on consecutive ring_clk edges");
          end
          seen = ring_out_data;
          value++;
          ring_in_data = value;
          sent = value;
        end
        capture_done = 1'b1;
      end
      begin
        logic [137:0] last;
        last = core_outputs();
        while (!capture_done) begin
          @(negedge core_clk);
          if (core_outputs() !== last)
            core_changes++;
          last = core_outputs();
        end
      end
    join
    if (ring_pulses != 2)
      fail($sformatf("%0d ring_clk pulses after scan_en fell, expected 2", ring_pulses));
    if (core_changes > 2)
      fail($sformatf("lane outputs changed in %0d core_clk cycles after scan_en fell, at most 2 pulses pass",
                     core_changes));
    $display("case %s: capture gave %0d ring pulses, lane outputs changed %0d times",
             case_name, ring_pulses, core_changes);

    // Hold: every clock stays stopped until scan_en rises
    ring_held = ring_out_data;
    core_held = core_outputs();
    fork
      begin
        repeat (30) begin
          @(negedge ring_clk);
          value++;
          ring_in_data = value;
        end
        capture_done = 1'b0;
      end
      begin
        while (capture_done) begin
          @(negedge core_clk);
          if (core_outputs() !== core_held || ring_out_data !== ring_held) begin
            fail("lane clocked after the two capture pulses");
            core_held = core_outputs();
            ring_held = ring_out_data;
          end
        end
      end
    join

    // Shift: with scan_en high again the lane follows scan_clk
    @(negedge scan_clk);
    scan_en = 1'b1;
    shift_changes = 0;
    repeat (16) begin
      @(negedge scan_clk);
      if (ring_out_data !== ring_held || core_outputs() !== core_held)
        shift_changes++;
      ring_held = ring_out_data;
      core_held = core_outputs();
      value++;
      ring_in_data = value;
    end
    if (shift_changes == 0)
      fail("lane outputs held while scan_clk ran with scan_en high");
    scan_en = 1'b0;
    test_mode = 1'b0;
    ring_in_valid = 1'b0;
  endtask

  // RUN ONE CASE
  task automatic run_case(input string name, input bit test_mode_stop = 1'b0);
    int next_check;
    logic [135:0] entry;
    int checks_done;
    bit core_reset_in_case;

    case_name = name;
    for (int i = 0; i < CASE_DEPTH; i++)
      case_mem[i] = '0;
    $readmemh($sformatf("tests/cases/lane_%s.hex", name), case_mem);
    phy_count = int'(case_mem[0]);
    expected_count = int'(case_mem[1]);
    check_count = int'(case_mem[2]);
    if (phy_count == 0) begin
      fail($sformatf("case %s has no PHY words", name));
      return;
    end
    $display("case %s: %0d PHY words, %0d output words, %0d register checks",
             name, phy_count, expected_count, check_count);

    core_reset_in_case = 1'b0;
    for (int i = 0; i < phy_count; i++)
      if (case_mem[PHY_BASE + i][34] || case_mem[PHY_BASE + i][39:36] != 4'd0)
        core_reset_in_case = 1'b1;

    // Reset all domains
    stream_on = 1'b0;
    stream_done = 1'b0;
    rx_reset_held = 1'b0;
    core_reset_held = 1'b0;
    rx_reset_began = 1'b0;
    rx_reset_ended = 1'b0;
    core_reset_began = 1'b0;
    core_reset_ended = 1'b0;
    short_reset_ended = 1'b0;
    ring_reset_cycles = 0;
    phy_index = 0;
    phy_data = '0;
    phy_los = 1'b0;
    rx_rst_n = 1'b0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    repeat (8) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge rx_clk);
    rx_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    expected_index = 0;
    lock_rises = 0;
    lock_falls = 0;
    repeat (8) @(negedge ring_clk);

    register_tests();

    // Traffic and mid-run checks
    @(posedge rx_clk);
    stream_on = 1'b1;
    next_check = 0;
    checks_done = 0;
    while (!stream_done) begin
      @(negedge ring_clk);
      if (test_mode_stop && phy_index >= phy_count / 2) begin
        test_mode_excursion();
        return;
      end
      // An rx reset of a few words ends before an access can reach it
      if (rx_reset_began && rx_reset_words < SHORT_RX_RESET_WORDS)
        rx_reset_began = 1'b0;
      if (rx_reset_began) begin
        rx_reset_began = 1'b0;
        repeat (10) @(negedge ring_clk);
        if (rx_reset_held)
          access_in_reset(BER_WINDOW);
        else
          fail("rx reset window too short for an access");
      end
      if (core_reset_began) begin
        core_reset_began = 1'b0;
        repeat (10) @(negedge ring_clk);
        if (core_reset_held)
          access_in_reset(PACKET_COUNT);
        else
          fail("core reset window too short for an access");
      end
      if (rx_reset_ended) begin
        rx_reset_ended = 1'b0;
        access_after_release(RX_STATUS, 32'h1, BER_WINDOW, BER_WINDOW_RESET);
      end
      if (core_reset_ended || short_reset_ended) begin
        core_reset_ended = 1'b0;
        short_reset_ended = 1'b0;
        access_after_release(CORE_STATUS, 32'h3, LANE_ID_REG, {29'h0, LANE_ID});
      end
      if (ring_reset_cycles != 0) begin
        ring_reset_pulse(ring_reset_cycles);
        ring_reset_cycles = 0;
      end
      while (next_check < check_count) begin
        entry = case_mem[CHECK_BASE + next_check];
        if (int'(entry[95:80]) == AT_END || int'(entry[95:80]) > phy_index)
          break;
        case_check(next_check);
        next_check++;
      end
    end

    // Drain after the final loss of signal
    repeat (300) @(negedge ring_clk);
    while (next_check < check_count) begin
      case_check(next_check);
      next_check++;
    end

    if (expected_index != expected_count)
      fail($sformatf("case %s: %0d of %0d output words seen", name, expected_index, expected_count));
    if (stat_lock !== 1'b0)
      fail("stat_lock not low after loss of signal");
    if (stat_idle !== 1'b1)
      fail("stat_idle not high after loss of signal");

    clear_counters();
    if (core_reset_in_case)
      $display("case %s: core reset inside the run", name);
    $display("case %s: done, %0d errors so far", name, errors);
  endtask

  // MAIN
  string test;
  string cases [$];
  real period_ns;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns) && period_ns > 0.0)
      core_half = period_ns * 0.5ns;
    if (!$value$plusargs("test=%s", test))
      test = "clean";

    // The drift runs move rx_clk half a percent off its period
    if (test == "drift_fast")
      rx_half = rx_half * 0.995;
    if (test == "drift_slow")
      rx_half = rx_half * 1.005;

    case (test)
      "errors": cases = '{"hec", "zero", "header", "los"};
      "resets": cases = '{"rx_reset", "core_reset", "core_reset_short", "core_reset_idle", "rx_reset_short"};
      "markers", "registers": cases = '{"marker", "marker_open"};
      "testmode": cases = '{"workload"};
      "los_gaps": cases = '{"los_gaps", "los_edge"};
      default: cases = '{test};
    endcase

    foreach (cases[i])
      run_case(cases[i], test == "testmode");

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #400us;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
