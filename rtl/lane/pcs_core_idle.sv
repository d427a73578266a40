// Core idle detection and the enable of the core clock gate.
module pcs_core_idle (
  input  logic clk,                       // core root branch, never gated
  input  logic rst_n,
  input  logic rx_reset,                  // rx reset as seen in core
  input  logic aligning,                  // buffer flush not yet done
  input  logic los,                       // synchronized
  input  logic buffer_empty,
  input  logic quiet,                     // nothing in flight on the gated branch
  input  logic wake,                      // a counter clear is pending
  output logic gate_enable,
  output logic idle);

  // The gate is held open for 16 cycles after either reset, and while the
  // buffer flush is under way, so that the synchronous resets of the gated
  // branch and the read pointer's clear take effect in an idle lane.
  logic [4:0] hold;
  logic       idle_next;

  always_ff @(posedge clk) begin
    if (!rst_n || rx_reset)
      hold <= 5'd16;
    else if (hold != 5'd0)
      hold <= hold - 5'd1;
  end

  assign idle_next = los && buffer_empty && quiet && !aligning && (hold == 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_enable <= 1'b1;
      idle <= 1'b0;
    end else begin
      gate_enable <= !idle_next || wake;
      idle <= idle_next;
    end
  end

endmodule
