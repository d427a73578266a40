// Lane output registers at the north pins.
module pcs_lane_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         head_valid,
  input  logic [133:0] head,
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic         out_sop,
  output logic         out_eop,
  output logic [1:0]   out_dwords,
  output logic         out_abort,
  output logic         out_marker);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_sop <= 1'b0;
      out_eop <= 1'b0;
      out_dwords <= '0;
      out_abort <= 1'b0;
      out_marker <= 1'b0;
    end else begin
      out_valid <= head_valid;
      out_sop <= head_valid && head[128];
      out_eop <= head_valid && head[129];
      out_dwords <= head_valid ? head[131:130] : 2'd0;
      out_abort <= head_valid && head[132];
      out_marker <= head_valid && head[133];
    end
  end

  always_ff @(posedge clk) begin
    if (head_valid)
      out_data <= head[127:0];
  end

endmodule
