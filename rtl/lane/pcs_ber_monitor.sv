// High error rate flag from invalid headers counted over a window of rx cycles.
module pcs_ber_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lock,
  input  logic        header_error,   // invalid header while locked
  input  logic [15:0] window_length,  // 0 acts as 1
  output logic        hi_ber,
  output logic        hi_ber_rise
);

  logic [15:0] timer_q;
  logic [4:0]  error_count_q;         // saturates at 16
  logic        hi_ber_q;
  logic        window_end;
  logic        limit;

  assign window_end = {1'b0, timer_q} + 17'd1 >= {1'b0, window_length};
  assign limit = error_count_q[4] | (header_error & error_count_q[3:0] == 4'd15);
  assign hi_ber_rise = limit & !hi_ber_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer_q <= '0;
      error_count_q <= '0;
      hi_ber_q <= 1'b0;
    end else if (!lock) begin
      timer_q <= '0;
      error_count_q <= '0;
      hi_ber_q <= 1'b0;
    end else if (window_end) begin
      timer_q <= '0;
      error_count_q <= '0;
      hi_ber_q <= limit;
    end else begin
      timer_q <= timer_q + 16'd1;
      error_count_q <= limit ? 5'd16 : error_count_q + {4'd0, header_error};
      hi_ber_q <= hi_ber_q | limit;
    end
  end

  assign hi_ber = hi_ber_q;

endmodule
