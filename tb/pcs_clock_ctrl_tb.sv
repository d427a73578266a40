// Self-checking testbench of the clock controller in functional, shift and capture modes.
`timescale 1ns/1ps
module pcs_clock_ctrl_tb;

  localparam real FUNC_HALF = 0.485;
  localparam real SCAN_HALF = 5.0;

  logic func_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_run = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic clk_out;

  int  errors = 0;
  int  out_rises = 0;
  int  func_rises = 0;
  int  scan_rises = 0;
  real rise_time = 0.0;
  bit  rise_seen = 1'b0;

  pcs_clock_ctrl dut (
    .func_clk  (func_clk),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .clk_out   (clk_out)
  );

  // CLOCKS
  always #(FUNC_HALF) func_clk = ~func_clk;

  always begin
    #(SCAN_HALF);
    if (scan_run) begin
      scan_clk = ~scan_clk;
    end else begin
      scan_clk = 1'b0;
    end
  end

  // EDGE COUNTS AND PULSE WIDTH
  always @(posedge func_clk) func_rises++;
  always @(posedge scan_clk) scan_rises++;

  always @(posedge clk_out) begin
    out_rises++;
    rise_time = $realtime;
    rise_seen = 1'b1;
  end

  // Pulses shorter than half a functional period are glitches.
  always @(negedge clk_out) begin
    if (rise_seen && $realtime - rise_time < FUNC_HALF - 0.01) begin
      $display("short pulse on clk_out at %0t", $realtime);
      errors++;
    end
  end

  task automatic clear_counts();
    out_rises  = 0;
    func_rises = 0;
    scan_rises = 0;
  endtask

  task automatic expect_count(input string phase, input int seen, input int wanted);
    if (seen != wanted) begin
      $display("%s: %0d clk_out pulses, expected %0d", phase, seen, wanted);
      errors++;
    end
  endtask

  task automatic wait_scan_low();
    @(negedge scan_clk);
    #1;
  endtask

  // A capture: stop scan_clk low, drop scan_en, count pulses, then shift again.
  task automatic capture(input string phase);
    wait_scan_low();
    scan_run = 1'b0;
    #(2 * SCAN_HALF);
    clear_counts();
    scan_en = 1'b0;
    #50;
    expect_count(phase, out_rises, 2);
    clear_counts();
    #50;
    expect_count({phase, " hold"}, out_rises, 0);
    scan_run = 1'b1;
    wait_scan_low();
    scan_en = 1'b1;
    #30;
  endtask

  initial begin
    // FUNCTIONAL
    // scan_en must have no effect while test_mode is low.
    #20;
    @(negedge func_clk);
    clear_counts();
    for (int cycle = 0; cycle < 100; cycle++) begin
      scan_en = (cycle >= 50);
      @(posedge func_clk);
      #(FUNC_HALF / 2);
      if (clk_out !== 1'b1) errors++;
      @(negedge func_clk);
      #(FUNC_HALF / 2);
      if (clk_out !== 1'b0) errors++;
    end
    if (errors != 0) $display("functional: clk_out does not follow func_clk");
    expect_count("functional", out_rises, func_rises);

    // SHIFT
    scan_en = 1'b0;
    wait_scan_low();
    test_mode = 1'b1;
    #10;
    wait_scan_low();
    scan_en = 1'b1;
    #30;
    wait_scan_low();
    clear_counts();
    #200;
    expect_count("shift", out_rises, scan_rises);

    // CAPTURE
    capture("first capture");
    capture("second capture");

    // SHIFT AFTER CAPTURE
    wait_scan_low();
    clear_counts();
    #200;
    expect_count("shift after capture", out_rises, scan_rises);

    // BACK TO FUNCTIONAL
    wait_scan_low();
    scan_en = 1'b0;
    test_mode = 1'b0;
    #20;
    @(negedge func_clk);
    clear_counts();
    #100;
    expect_count("functional again", out_rises, func_rises);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #5000;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
