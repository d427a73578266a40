// Register ring node that turns its own requests into domain handshakes.
module pcs_ring_node #(
  parameter int DOMAINS = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [3:0]            node_id,
  input  logic                  ring_in_valid,
  input  logic [15:0]           ring_in_data,
  output logic                  ring_out_valid,
  output logic [15:0]           ring_out_data,
  output logic [DOMAINS-1:0]    reg_req,
  output logic                  reg_write,
  output logic [11:0]           reg_addr,
  output logic [31:0]           reg_wdata,
  input  logic [DOMAINS-1:0]    reg_ack,
  input  logic [DOMAINS*32-1:0] reg_rdata,
  input  logic [DOMAINS-1:0]    reg_error,
  input  logic [DOMAINS-1:0]    domain_reset_n
);

  typedef enum logic [1:0] {
    IDLE,
    RECEIVE,
    ACCESS,
    RESPOND
  } state_t;

  state_t state_q;
  logic [1:0]  in_word_q;
  logic [1:0]  out_word_q;
  logic [11:0] message_addr_q;  // echoed in the response
  logic        write_q;
  logic [11:0] addr_q;
  logic [31:0] data_q;          // write data, then read data
  logic        response_error_q;
  logic [5:0]  wait_count_q;
  logic [DOMAINS-1:0] req_q;

  logic [DOMAINS-1:0] ack_sync;
  logic [DOMAINS-1:0] domain_ready;
  logic [DOMAINS-1:0] domain_select;
  logic        own_request;
  logic        bus_held;
  logic        domain_valid;
  logic        domain_in_reset;
  logic        ack_hit;
  logic        timeout;
  logic        selected_error;
  logic [31:0] selected_rdata;
  logic [31:0] response_data;
  logic [15:0] response_word;

  // SYNCHRONIZERS
  pcs_sync2 #(.WIDTH(DOMAINS)) u_ack_sync (
    .clk (clk),
    .d   (reg_ack),
    .q   (ack_sync)
  );

  pcs_sync2 #(.WIDTH(DOMAINS)) u_reset_sync (
    .clk (clk),
    .d   (domain_reset_n),
    .q   (domain_ready)
  );

  // INPUT WORD POSITION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_word_q <= 2'd0;
    end else if (ring_in_valid) begin
      in_word_q <= in_word_q + 2'd1;
    end else begin
      in_word_q <= 2'd0;
    end
  end

  assign own_request = (state_q == IDLE)
                     & ring_in_valid
                     & (in_word_q == 2'd0)
                     & (^ring_in_data[15:14])
                     & (ring_in_data[11:8] == node_id);

  // DOMAIN DECODE
  always_comb begin
    for (int d = 0; d < DOMAINS; d++) begin
      domain_select[d] = (message_addr_q[11:8] == 4'(d));
    end
  end

  always_comb begin
    selected_rdata = '0;
    for (int d = 0; d < DOMAINS; d++) begin
      if (req_q[d]) begin
        selected_rdata = selected_rdata | reg_rdata[d*32 +: 32];
      end
    end
  end

  // A handshake that timed out keeps its request and the shared address and
  // data until the domain acknowledges or is reset. Every request that meets
  // a held bus is answered with an error.
  assign bus_held        = |req_q;
  assign domain_valid    = |domain_select;
  assign domain_in_reset = |(domain_select & ~domain_ready);
  assign ack_hit         = |(req_q & ack_sync);
  assign selected_error  = |(req_q & reg_error);
  assign timeout         = (wait_count_q == 6'd63);

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q          <= IDLE;
      response_error_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (own_request) begin
            state_q <= RECEIVE;
          end
        end
        RECEIVE: begin
          if (!ring_in_valid) begin
            state_q <= IDLE;
          end else if (in_word_q == 2'd3) begin
            if (!domain_valid || bus_held) begin
              state_q          <= RESPOND;
              response_error_q <= 1'b1;
            end else begin
              state_q <= ACCESS;
            end
          end
        end
        ACCESS: begin
          if (ack_hit) begin
            state_q          <= RESPOND;
            response_error_q <= selected_error;
          end else if (domain_in_reset || timeout) begin
            state_q          <= RESPOND;
            response_error_q <= 1'b1;
          end
        end
        default: begin
          if (out_word_q == 2'd3) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count_q <= 6'd0;
    end else if (state_q == ACCESS) begin
      wait_count_q <= wait_count_q + 6'd1;
    end else begin
      wait_count_q <= 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_word_q <= 2'd0;
    end else if (state_q == RESPOND) begin
      out_word_q <= out_word_q + 2'd1;
    end else begin
      out_word_q <= 2'd0;
    end
  end

  // HANDSHAKE
  // A new request waits until the domain has dropped its previous acknowledge.
  always_ff @(posedge clk) begin
    for (int d = 0; d < DOMAINS; d++) begin
      if (!rst_n) begin
        req_q[d] <= 1'b0;
      end else if (!domain_ready[d] || ack_sync[d]) begin
        req_q[d] <= 1'b0;
      end else if (state_q == ACCESS && domain_select[d] && !timeout) begin
        req_q[d] <= 1'b1;
      end
    end
  end

  // MESSAGE FIELDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else if (own_request && !bus_held) begin
      write_q <= ring_in_data[15];
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == RECEIVE && in_word_q == 2'd1) begin
      message_addr_q <= ring_in_data[11:0];
      if (!bus_held) begin
        addr_q <= ring_in_data[11:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == RECEIVE && in_word_q == 2'd2 && !bus_held) begin
      data_q[15:0] <= ring_in_data;
    end
    if (state_q == RECEIVE && in_word_q == 2'd3 && !bus_held) begin
      data_q[31:16] <= ring_in_data;
    end
    if (state_q == ACCESS && ack_hit) begin
      data_q <= selected_rdata;
    end
  end

  // RING OUTPUT
  assign response_data = (response_error_q || write_q) ? 32'd0 : data_q;

  always_comb begin
    case (out_word_q)
      2'd0:    response_word = {2'd3, response_error_q, 1'b0, node_id, 8'd0};
      2'd1:    response_word = {4'd0, message_addr_q};
      2'd2:    response_word = response_data[15:0];
      default: response_word = response_data[31:16];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 16'd0;
    end else if (state_q == RESPOND) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= response_word;
    end else if (own_request || state_q == RECEIVE) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 16'd0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data  <= ring_in_data;
    end
  end

  assign reg_req   = req_q;
  assign reg_write = write_q;
  assign reg_addr  = addr_q;
  assign reg_wdata = data_q;

endmodule
