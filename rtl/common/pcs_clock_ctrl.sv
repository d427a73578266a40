// Glitch-free switch between the functional clock and scan_clk with two capture pulses.
module pcs_clock_ctrl (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic scan_en,
  input  logic test_mode,
  output logic clk_out
);

  logic scan_en_sync;
  logic scan_en_last_q;   // synchronized scan_en one cycle earlier
  logic capture_second_q; // second capture pulse
  logic capture_first;
  logic func_enable;
  logic scan_enable;
  logic func_gated_clk;
  logic scan_gated_clk;

  // CAPTURE SEQUENCE
  // These flops have no reset. With test_mode low the functional enable is
  // forced high by logic, and they flush to zero within four cycles because
  // scan_en is low.
  pcs_sync2 u_scan_en_sync (
    .clk (func_clk),
    .d   (scan_en),
    .q   (scan_en_sync)
  );

  assign capture_first = scan_en_last_q & ~scan_en_sync;

  always_ff @(posedge func_clk) begin
    scan_en_last_q   <= scan_en_sync;
    capture_second_q <= capture_first;
  end

  // GATE ENABLES
  assign func_enable = ~test_mode | capture_first | capture_second_q;
  assign scan_enable = test_mode & scan_en;

  // CLOCK PATHS
  ICGx2_ASAP7_75t_R u_func_gate (
    .CLK  (func_clk),
    .ENA  (func_enable),
    .SE   (1'b0),
    .GCLK (func_gated_clk)
  );

  ICGx2_ASAP7_75t_R u_scan_gate (
    .CLK  (scan_clk),
    .ENA  (scan_enable),
    .SE   (1'b0),
    .GCLK (scan_gated_clk)
  );

  OR2x2_ASAP7_75t_R u_clock_or (
    .A (func_gated_clk),
    .B (scan_gated_clk),
    .Y (clk_out)
  );

endmodule
