`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 16384;
  localparam real PERIOD = 10.0;  // scan_clk at 100 MHz

  logic              scan_clk;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_shift_dut dut (
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out));

  // EXPECTED CHAINS
  // One line per chain from the netlist trace: flop count, then inversion parity.
  logic [31:0] table_data [0:2*CHAINS-1];
  int          cycles;
  string       table_file;
  logic [CHAINS-1:0] checked;  // chains present in this run

  logic [CHAINS-1:0] pattern  [MAX_CYCLES];
  logic [CHAINS-1:0] observed [MAX_CYCLES];

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // Count of compared bits on chain k that differ from the pattern shifted by delay.
  function automatic int misfits(input int k, input int delay, input logic parity, input int limit);
    int count;
    logic expected;
    logic actual;
    count = 0;
    for (int e = delay; e <= cycles && count < limit; e++) begin
      expected = pattern[e-delay][k] ^ parity;
      actual = observed[e][k];
      if (actual !== expected)
        count++;
    end
    return count;
  endfunction

  // Shift delay and parity that fit a failing chain, for its report.
  task automatic report_fit(input int k);
    for (int delay = 0; delay <= cycles / 2; delay++) begin
      if (misfits(k, delay, 1'b0, 1) == 0) begin
        $display("chain %0d shifts with delay %0d, non-inverting", k, delay);
        return;
      end
      if (misfits(k, delay, 1'b1, 1) == 0) begin
        $display("chain %0d shifts with delay %0d, inverting", k, delay);
        return;
      end
    end
    $display("chain %0d fits no shift delay", k);
  endtask

  logic [31:0] state;
  int          length;
  logic        parity;
  int          compared;
  int          mismatches;
  int          unknown;
  logic        bit_value;

  initial begin
    if (!$value$plusargs("chains=%s", table_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("scan_shift_tb: +chains=FILE and +cycles=N are needed");
      $finish;
    end
    if (cycles >= MAX_CYCLES) begin
      $display("scan_shift_tb: %0d cycles exceed %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemh(table_file, table_data);
    if (!$value$plusargs("check=%h", checked))
      checked = '1;

    // PATTERN
    state = 32'h9e3779b9;
    for (int e = 0; e <= cycles; e++) begin
      for (int k = 0; k < CHAINS; k++) begin
        state = xorshift(state);
        pattern[e][k] = state[31];
      end
    end

    // SHIFT
    // scan_in and scan_en change while scan_clk is low. scan_out is sampled just
    // before each rising edge, once the lockup latches have passed the last flops.
    scan_clk  = 1'b0;
    scan_en   = 1'b1;
    test_mode = 1'b1;
    scan_in   = pattern[0];
    #(PERIOD - 1.0);
    observed[0] = scan_out;
    for (int e = 1; e <= cycles; e++) begin
      #1.0 scan_clk = 1'b1;
      #(PERIOD / 2) scan_clk = 1'b0;
      scan_in = pattern[e];
      #(PERIOD / 2 - 1.0);
      observed[e] = scan_out;
    end

    // CHECK
    // Bits from the first full flush on must follow the pattern, none unknown.
    for (int k = 0; k < CHAINS; k++) begin
      if (!checked[k])
        continue;
      length = table_data[2*k];
      parity = table_data[2*k+1][0];
      compared = cycles - length + 1;
      unknown = 0;
      for (int e = length; e <= cycles; e++) begin
        bit_value = observed[e][k];
        if ($isunknown(bit_value))
          unknown++;
      end
      mismatches = misfits(k, length, parity, compared + 1);
      if (mismatches == 0 && unknown == 0 && compared > length) begin
        $display("chain %0d PASS %0d bits compared", k, compared);
      end
      else begin
        $display("chain %0d FAIL %0d of %0d bits wrong, %0d unknown", k, mismatches, compared, unknown);
        report_fit(k);
      end
    end
    $finish;
  end

endmodule
