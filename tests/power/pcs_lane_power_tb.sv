`timescale 1ns/1ps

module pcs_lane_power_tb;

  localparam int PHY_BASE = 'h100;
  localparam int CASE_DEPTH = 'h11000;

  // CLOCKS
  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic ring_clk = 1'b0;

  always #0.48485 core_clk = ~core_clk;
  always #1.55135 rx_clk = ~rx_clk;
  always #5.0 ring_clk = ~ring_clk;

  // DUT
  logic [31:0] phy_data = '0;
  logic phy_los = 1'b0;
  logic rx_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  wire out_valid;
  wire [127:0] out_data;
  wire out_sop;
  wire out_eop;
  wire [1:0] out_dwords;
  wire out_abort;
  wire out_marker;
  wire stat_lock;
  wire stat_hi_ber;
  wire stat_idle;
  wire ring_out_valid;
  wire [15:0] ring_out_data;
  wire [7:0] scan_out;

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
    .scan_clk(1'b0),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .lane_id(3'd5),
    .ring_in_valid(1'b0),
    .ring_in_data(16'h0000),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // PHY WORDS
  // Full load replays the workload case, packets back to back at line rate.
  // Its last words raise loss of signal, which the window leaves out.
  logic [135:0] case_mem [CASE_DEPTH];
  int phy_count;
  int phy_index = 0;
  bit stream_on = 1'b0;

  always @(negedge rx_clk) begin
    if (stream_on && phy_index < phy_count) begin
      phy_data = case_mem[PHY_BASE + phy_index][31:0];
      phy_los = case_mem[PHY_BASE + phy_index][32];
      phy_index = phy_index + 1;
    end
  end

  int output_words = 0;
  int aborts = 0;

  always @(posedge core_clk) begin
    if (out_valid === 1'b1) begin
      output_words = output_words + 1;
      if (out_abort === 1'b1)
        aborts = aborts + 1;
    end
  end

  // MAIN
  string load;
  string dump;
  int first_word;
  int window_cycles;

  initial begin
    if (!$value$plusargs("load=%s", load))
      load = "full";
    if (!$value$plusargs("vcd=%s", dump))
      dump = "power.vcd";
    if (!$value$plusargs("first_word=%d", first_word))
      first_word = 600;
    if (!$value$plusargs("window=%d", window_cycles))
      window_cycles = 1500;

    $readmemh("tests/cases/lane_workload.hex", case_mem);
    phy_count = int'(case_mem[0]);
    if (phy_count < first_word + window_cycles) begin
      $display("power_tb: FAIL, the workload has %0d PHY words, the window needs %0d", phy_count, first_word + window_cycles);
      $finish;
    end

    // Reset with the line idle, as the lane bench does
    phy_los = (load == "idle");
    repeat (8) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge rx_clk);
    rx_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (8) @(negedge ring_clk);

    if (load == "full") begin
      stream_on = 1'b1;
      wait (phy_index >= first_word);
      if (stat_lock !== 1'b1) begin
        $display("power_tb: FAIL, no lock after %0d PHY words", phy_index);
        $finish;
      end
    end else begin
      repeat (2000) @(posedge core_clk);
      if (stat_idle !== 1'b1) begin
        $display("power_tb: FAIL, stat_idle is %b with loss of signal", stat_idle);
        $finish;
      end
    end

    // Activity window
    output_words = 0;
    aborts = 0;
    $dumpfile(dump);
    $dumpvars(0, dut);
    repeat (window_cycles) @(posedge rx_clk);
    $dumpflush;
    $display("power_tb: %s window of %0d rx_clk cycles, %0d output words, %0d aborts, lock %b, idle %b",
             load, window_cycles, output_words, aborts, stat_lock, stat_idle);
    if (load == "full" && (output_words < window_cycles / 8 || aborts != 0))
      $display("power_tb: FAIL, the full-load window carries too little traffic");
    else if (load == "idle" && (output_words != 0 || stat_idle !== 1'b1))
      $display("power_tb: FAIL, the idle lane moved data or woke up");
    else
      $display("power_tb: PASS");
    $finish;
  end

endmodule
