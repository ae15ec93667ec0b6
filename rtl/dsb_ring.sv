// Ring node. Messages for other nodes pass to ring_out one clk_ring cycle later. A
// request to this node is checked against the register map and answered ERROR or
// BUSY in its own slot, or else held and handed to clk_link by a four-phase
// request/acknowledge handshake. Its answer leaves in the first free slot once the
// handshake is idle again, so the node takes the next request as soon as it answers.
// The handshake flops on both sides clear only when both resets are active, so that
// an access in flight finishes through either reset alone.
module dsb_ring #(
  parameter logic [3:0] NODE_ID = 4'd3
) (
  input  logic        clk_ring_g,
  input  logic        rst_ring_sync_n,
  input  logic        rst_handshake_ring_n,
  input  logic        clk_link,
  input  logic        rst_link_n,
  input  logic        rst_handshake_link_n,
  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,
  output logic        cfg_req,
  output logic        cfg_write,
  output logic [11:0] cfg_addr,
  output logic [39:0] cfg_wdata,
  input  logic        cfg_done,
  input  logic [39:0] cfg_rdata,
  input  logic        cfg_err
);

  localparam logic [3:0] OP_WRITE      = 4'd1;
  localparam logic [3:0] OP_READ       = 4'd2;
  localparam logic [3:0] OP_WRITE_ACK  = 4'd8;
  localparam logic [3:0] OP_READ_DATA  = 4'd9;
  localparam logic [3:0] OP_BUSY       = 4'd10;
  localparam logic [3:0] OP_ERROR      = 4'd11;

  logic [3:0]  in_destination;
  logic [3:0]  in_source;
  logic [3:0]  in_op;
  logic [11:0] in_address;
  logic [39:0] in_value;
  logic        passing;
  logic        request;
  logic        address_known;
  logic        read_only;
  logic        refused;
  logic        busy;
  logic        answer_error_now;
  logic        answer_busy_now;
  logic        launch;
  logic        slot_free;
  logic        send_answer;

  logic        out_valid;
  logic        ring_request;
  logic        ring_acknowledge;
  logic        answer_pending;
  logic        answer_lost;
  logic        held_write;
  logic [3:0]  held_source;
  logic [11:0] held_address;
  logic [39:0] held_value;
  logic        answer_error;
  logic [39:0] answer_value;
  logic [3:0]  answer_op;

  logic        link_request;
  logic        link_start;
  logic        link_waiting;
  logic        link_acknowledge;
  logic        link_error;
  logic [39:0] link_value;

  // Incoming message
  assign in_destination = ring_in_data[63:60];
  assign in_source      = ring_in_data[59:56];
  assign in_op          = ring_in_data[55:52];
  assign in_address     = ring_in_data[51:40];
  assign in_value       = ring_in_data[39:0];

  assign passing = ring_in_valid & (in_destination != NODE_ID);
  assign request = ring_in_valid & (in_destination == NODE_ID) & ((in_op == OP_WRITE) | (in_op == OP_READ));

  // Register map
  always_comb begin
    address_known = 1'b0;
    read_only     = 1'b0;
    if (in_address[11:9] == 3'b000) begin
      address_known = 1'b1;
      read_only     = in_address[8];
    end else if (in_address[11:3] == 9'h040) begin
      address_known = in_address[2:0] <= 3'd5;
    end else if ((in_address[11:3] == 9'h042) | (in_address[11:3] == 9'h044)) begin
      address_known = 1'b1;
      read_only     = 1'b1;
    end
  end

  assign refused = ~address_known | ((in_op == OP_WRITE) & read_only);

  // Slot use
  assign busy             = ring_request | ring_acknowledge | answer_pending;
  assign answer_error_now = request & refused;
  assign answer_busy_now  = request & ~refused & busy;
  assign launch           = request & ~refused & ~busy & rst_ring_sync_n;
  assign slot_free        = ~passing & ~answer_error_now & ~answer_busy_now;
  assign send_answer      = answer_pending & slot_free & ~ring_acknowledge;

  assign answer_op = answer_error ? OP_ERROR : (held_write ? OP_WRITE_ACK : OP_READ_DATA);

  // Ring output
  always_ff @(posedge clk_ring_g) begin
    if (!rst_ring_sync_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= passing | answer_error_now | answer_busy_now | send_answer;
    end
  end

  always_ff @(posedge clk_ring_g) begin
    if (passing) begin
      ring_out_data <= ring_in_data;
    end else if (answer_error_now | answer_busy_now) begin
      ring_out_data <= {in_source, NODE_ID, answer_error_now ? OP_ERROR : OP_BUSY, in_address, 40'd0};
    end else begin
      ring_out_data <= {held_source, NODE_ID, answer_op, held_address, answer_value};
    end
  end

  assign ring_out_valid = out_valid & rst_ring_sync_n;

  // Held request
  always_ff @(posedge clk_ring_g) begin
    if (launch) begin
      held_write   <= in_op == OP_WRITE;
      held_source  <= in_source;
      held_address <= in_address;
      held_value   <= in_value;
    end
  end

  // Ring side of the handshake
  dsb_sync u_acknowledge_sync (
    .clk (clk_ring_g),
    .d   (link_acknowledge),
    .q   (ring_acknowledge)
  );

  always_ff @(posedge clk_ring_g) begin
    if (!rst_handshake_ring_n) begin
      ring_request <= 1'b0;
    end else if (launch) begin
      ring_request <= 1'b1;
    end else if (ring_acknowledge) begin
      ring_request <= 1'b0;
    end
  end

  // An answer that arrives after rst_ring_n belongs to a request from before it,
  // so we drop it.
  always_ff @(posedge clk_ring_g) begin
    if (!rst_handshake_ring_n) begin
      answer_lost <= 1'b0;
    end else if (!rst_ring_sync_n) begin
      answer_lost <= 1'b1;
    end else if (launch) begin
      answer_lost <= 1'b0;
    end
  end

  always_ff @(posedge clk_ring_g) begin
    if (!rst_ring_sync_n) begin
      answer_pending <= 1'b0;
    end else if (ring_request & ring_acknowledge & ~answer_lost) begin
      answer_pending <= 1'b1;
    end else if (send_answer) begin
      answer_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk_ring_g) begin
    if (ring_request & ring_acknowledge) begin
      answer_error <= link_error;
      answer_value <= (held_write | link_error) ? 40'd0 : link_value;
    end
  end

  // Link side of the handshake
  dsb_sync u_request_sync (
    .clk (clk_link),
    .d   (ring_request),
    .q   (link_request)
  );

  assign link_start = link_request & ~link_acknowledge & ~link_waiting;

  // rst_n clears the wait but not the acknowledge, so an access that the balancer
  // lost in its reset starts again afterwards, while one that it finished still
  // returns its answer.
  always_ff @(posedge clk_link) begin
    if (!rst_link_n) begin
      cfg_req      <= 1'b0;
      link_waiting <= 1'b0;
    end else begin
      cfg_req <= link_start;
      if (link_start) begin
        link_waiting <= 1'b1;
      end else if (cfg_done) begin
        link_waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_link) begin
    if (!rst_handshake_link_n) begin
      link_acknowledge <= 1'b0;
    end else if (rst_link_n & link_waiting & cfg_done) begin
      link_acknowledge <= 1'b1;
    end else if (!link_request) begin
      link_acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk_link) begin
    if (link_start) begin
      cfg_write <= held_write;
      cfg_addr  <= held_address;
      cfg_wdata <= held_value;
    end
  end

  always_ff @(posedge clk_link) begin
    if (link_waiting & cfg_done) begin
      link_error <= cfg_err;
      link_value <= cfg_rdata;
    end
  end

endmodule
