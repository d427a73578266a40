// Register ring master serving the host request port one access at a time.
module pcs_ring_master (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_req_valid,
  output logic        reg_req_ready,
  input  logic        reg_req_write,
  input  logic [15:0] reg_req_addr,
  input  logic [31:0] reg_req_wdata,
  output logic        reg_rsp_valid,
  output logic [31:0] reg_rsp_rdata,
  output logic        reg_rsp_error,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data
);

  typedef enum logic [1:0] {
    IDLE,
    SEND,
    WAIT
  } state_t;

  state_t state_q;
  logic        ready_q;
  logic        write_q;
  logic [3:0]  target_q;
  logic [9:0]  word_addr_q;   // byte address bits [11:2]
  logic [31:0] wdata_q;
  logic [1:0]  out_word_q;
  logic [1:0]  in_word_q;
  logic        response_q;    // receiving a response message
  logic [9:0]  wait_count_q;
  logic        rsp_valid_q;
  logic        rsp_error_q;
  logic [31:0] rsp_rdata_q;

  logic        accept;
  logic        busy;
  logic        first_word;
  logic        response_start;
  logic        request_returned;
  logic        response_end;
  logic        timeout;
  logic        finish;
  logic [15:0] request_word;

  assign accept = ready_q & reg_req_valid;
  assign busy   = (state_q != IDLE);

  // HOST REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else if (accept) begin
      ready_q <= 1'b0;
    end else if (state_q == IDLE) begin
      ready_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      write_q     <= reg_req_write;
      target_q    <= reg_req_addr[15:12];
      word_addr_q <= reg_req_addr[11:2];
      wdata_q     <= reg_req_write ? reg_req_wdata : 32'd0;
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else if (accept) begin
      state_q <= SEND;
    end else if (finish) begin
      state_q <= IDLE;
    end else if (state_q == SEND && out_word_q == 2'd3) begin
      state_q <= WAIT;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_word_q <= 2'd0;
    end else if (state_q == SEND) begin
      out_word_q <= out_word_q + 2'd1;
    end else begin
      out_word_q <= 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count_q <= 10'd0;
    end else if (busy) begin
      wait_count_q <= wait_count_q + 10'd1;
    end else begin
      wait_count_q <= 10'd0;
    end
  end

  // RING OUTPUT
  always_comb begin
    case (out_word_q)
      2'd0:    request_word = {write_q, ~write_q, 2'd0, target_q, 8'd0};
      2'd1:    request_word = {4'd0, word_addr_q, 2'd0};
      2'd2:    request_word = wdata_q[15:0];
      default: request_word = wdata_q[31:16];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 16'd0;
    end else if (state_q == SEND) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= request_word;
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 16'd0;
    end
  end

  // RING INPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_word_q <= 2'd0;
    end else if (ring_in_valid) begin
      in_word_q <= in_word_q + 2'd1;
    end else begin
      in_word_q <= 2'd0;
    end
  end

  assign first_word       = busy & ring_in_valid & (in_word_q == 2'd0);
  assign response_start   = first_word & (ring_in_data[15:14] == 2'd3);
  assign request_returned = first_word & (^ring_in_data[15:14]);
  assign response_end     = response_q & ring_in_valid & (in_word_q == 2'd3);
  assign timeout          = (wait_count_q == 10'd1023);
  assign finish           = busy & (response_end | request_returned | timeout);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_q <= 1'b0;
    end else if (finish || !ring_in_valid) begin
      response_q <= 1'b0;
    end else if (response_start) begin
      response_q <= 1'b1;
    end
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
      rsp_error_q <= 1'b0;
      rsp_rdata_q <= 32'd0;
    end else begin
      rsp_valid_q <= finish;
      if (finish && !response_end) begin
        rsp_error_q <= 1'b1;
        rsp_rdata_q <= 32'd0;
      end else begin
        if (response_start) begin
          rsp_error_q <= ring_in_data[13];
        end
        if (response_q && ring_in_valid && in_word_q == 2'd2) begin
          rsp_rdata_q[15:0] <= ring_in_data;
        end
        if (response_end) begin
          rsp_rdata_q[31:16] <= ring_in_data;
        end
      end
    end
  end

  // The reset is asserted asynchronously, so these two drop with it rather
  // than at the next clock edge.
  assign reg_req_ready = ready_q & rst_n;
  assign reg_rsp_valid = rsp_valid_q & rst_n;
  assign reg_rsp_rdata = rsp_rdata_q;
  assign reg_rsp_error = rsp_error_q;

endmodule
