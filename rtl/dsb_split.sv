// Command splitter. A command popped from the command FIFO is checked and measured in its
// first cycle in the lookup stage, while the balancer reads its tenant's affinity. It moves
// to the emit stage as the balancer reads its flow state, waits there one cycle for the link
// decision and the write-back, and then sends its chunks to that link, one per cycle. Each
// read chunk takes a ROB group, each write chunk pushes a route entry, and a dropped write
// with data pushes one discard entry.
module dsb_split (
  input  logic         clk_link,
  input  logic         rst_link_n,
  input  logic         scan_en,

  // command FIFO
  input  logic         cq_valid,
  input  logic [127:0] cq_data,
  output logic         cq_pop,

  // chunks to the links
  output logic [3:0]   chk_valid,
  output logic         chk_write,
  output logic [7:0]   chk_flow,
  output logic [6:0]   chk_group,
  output logic [2:0]   chk_beats,
  output logic         chk_last,
  output logic [57:0]  chk_addr,
  input  logic [3:0]   lq_ready,
  input  logic [15:0]  lk_q_valid,

  // write route
  output logic         rt_push,
  output logic [1:0]   rt_link,
  output logic [2:0]   rt_beats,
  output logic         rt_last,
  output logic         rt_discard,
  input  logic         rt_ready,

  // ROB groups
  input  logic         gid_valid,
  input  logic [6:0]   gid,
  output logic         gid_take,
  output logic [7:0]   gid_flow,
  output logic [7:0]   gid_seq,
  output logic [2:0]   gid_beats,
  output logic         gid_last,

  // balancer
  output logic         lookup_start,
  output logic         lookup_wait,
  output logic [7:0]   lookup_tenant,
  output logic [7:0]   lookup_flow,
  input  logic         lookup_grant,
  output logic         update_valid,
  output logic [7:0]   update_flow,
  output logic         update_write,
  output logic [15:0]  update_chunks,
  input  logic [1:0]   update_link,
  input  logic [7:0]   update_seq,
  output logic         held_valid,
  output logic [7:0]   held_flow,
  output logic         cmd_dropped
);

  // lookup stage
  logic        x_valid;
  logic        x_decoded;
  logic        x_clk;
  logic        x_write;
  logic        x_reserved_set;
  logic [7:0]  x_tenant;
  logic [7:0]  x_flow;
  logic [63:6] x_address;
  logic        x_address_low_set;
  logic [31:6] x_length;
  logic        x_length_low_set;
  logic        decode_clk;
  logic        x_drop;
  logic        x_discard;
  logic [23:0] x_chunks;
  logic        x_single;
  logic [2:0]  x_first_beats;
  logic [2:0]  x_last_beats;

  // decoder outputs
  logic        drop;
  logic        discard;
  logic [23:0] chunks;
  logic        single;
  logic [2:0]  first_beats;
  logic [2:0]  last_beats;

  // emit stage
  logic        y_valid;
  logic        y_update;
  logic        y_discard;
  logic        y_clk;
  logic        y_write;
  logic [7:0]  y_flow;
  logic [1:0]  y_link;
  logic [7:0]  y_seq;
  logic [2:0]  y_first_beats;
  logic [2:0]  y_last_beats;
  logic        y_first;
  logic        y_last;
  logic [63:6] y_address;
  logic [23:0] y_left;

  // handshakes
  logic        decode_phase;
  logic        move_ready;
  logic        retire;
  logic        x_move;
  logic        x_free;
  logic [3:0]  queue_entries;
  logic        queue_room;
  logic        link_ok;
  logic        route_ok;
  logic        rt_push_q;
  logic        emit;
  logic        discard_push;
  logic        y_done;
  logic        y_free;
  logic [2:0]  chunk_beats;

  // lookup stage control
  assign decode_phase = x_valid & ~x_decoded;
  assign move_ready   = x_valid & x_decoded & (x_drop ? x_discard : lookup_grant);
  assign retire       = x_valid & x_decoded & x_drop & ~x_discard;
  assign x_move       = move_ready & y_free;
  assign x_free       = ~x_valid | x_move | retire;
  assign cq_pop       = cq_valid & x_free;

  always_ff @(posedge clk_link) begin
    if (!rst_link_n) begin
      x_valid     <= 1'b0;
      x_decoded   <= 1'b0;
      cmd_dropped <= 1'b0;
    end else begin
      x_valid     <= cq_pop | (x_valid & ~x_move & ~retire);
      x_decoded   <= ~cq_pop & (x_decoded | decode_phase);
      cmd_dropped <= decode_phase & drop;
    end
  end

  // command fields
  dsb_clock_gate u_x_gate (
    .clk     (clk_link),
    .en      (cq_pop),
    .test_en (scan_en),
    .gclk    (x_clk)
  );

  always_ff @(posedge x_clk) begin
    x_write           <= cq_data[127];
    x_reserved_set    <= |cq_data[126:112];
    x_tenant          <= cq_data[111:104];
    x_flow            <= cq_data[103:96];
    x_address         <= cq_data[95:38];
    x_address_low_set <= |cq_data[37:32];
    x_length          <= cq_data[31:6];
    x_length_low_set  <= |cq_data[5:0];
  end

  // checks and chunk geometry
  dsb_split_decode u_decode (
    .write           (x_write),
    .reserved_set    (x_reserved_set),
    .address         (x_address),
    .address_low_set (x_address_low_set),
    .length          (x_length),
    .length_low_set  (x_length_low_set),
    .drop            (drop),
    .discard         (discard),
    .chunks          (chunks),
    .single          (single),
    .first_beats     (first_beats),
    .last_beats      (last_beats)
  );

  dsb_clock_gate u_decode_gate (
    .clk     (clk_link),
    .en      (decode_phase),
    .test_en (scan_en),
    .gclk    (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    x_drop        <= drop;
    x_discard     <= discard;
    x_chunks      <= chunks;
    x_single      <= single;
    x_first_beats <= first_beats;
    x_last_beats  <= last_beats;
  end

  assign lookup_start  = decode_phase;
  assign lookup_wait   = x_valid & x_decoded & ~x_drop;
  assign lookup_tenant = x_tenant;
  assign lookup_flow   = x_flow;

  // emit conditions
  // A chunk sent last cycle to the same link is not yet in lq_ready, so the queue must
  // then show at most two entries.
  assign queue_entries = lk_q_valid[y_link*4 +: 4];
  assign queue_room    = ~((queue_entries[0] & queue_entries[1] & queue_entries[2]) |
                           (queue_entries[0] & queue_entries[1] & queue_entries[3]) |
                           (queue_entries[0] & queue_entries[2] & queue_entries[3]) |
                           (queue_entries[1] & queue_entries[2] & queue_entries[3]));
  assign link_ok       = lq_ready[y_link] & (~chk_valid[y_link] | queue_room);

  // Route pushes keep a cycle apart so that rt_ready has seen the last one.
  assign route_ok = rt_ready & ~rt_push_q;

  assign emit         = y_valid & ~y_update & ~y_discard & link_ok & (y_write ? route_ok : gid_valid);
  assign discard_push = y_valid & y_discard & route_ok;
  assign y_done       = (emit & y_last) | discard_push;
  assign y_free       = ~y_valid | y_done;

  assign chunk_beats = y_first ? y_first_beats : (y_last ? y_last_beats : 3'd7);

  // emit stage control
  always_ff @(posedge clk_link) begin
    if (!rst_link_n) begin
      y_valid   <= 1'b0;
      y_update  <= 1'b0;
      y_discard <= 1'b0;
      rt_push_q <= 1'b0;
      chk_valid <= 4'd0;
    end else begin
      y_valid   <= x_move | (y_valid & ~y_done);
      y_update  <= x_move & ~x_drop;
      y_discard <= x_move ? x_drop : y_discard;
      rt_push_q <= rt_push;
      chk_valid <= 4'd0;
      if (emit) begin
        chk_valid[y_link] <= 1'b1;
      end
    end
  end

  // command of the emit stage
  always_ff @(posedge clk_link) begin
    if (x_move) begin
      y_write       <= x_write;
      y_flow        <= x_flow;
      y_first_beats <= x_first_beats;
      y_last_beats  <= x_last_beats;
    end

    if (y_update) begin
      y_link <= update_link;
    end

    if (y_update) begin
      y_seq <= update_seq;
    end else if (emit & ~y_write) begin
      y_seq <= y_seq + 8'd1;
    end

    if (x_move) begin
      y_first <= 1'b1;
      y_last  <= x_single;
    end else if (emit) begin
      y_first <= 1'b0;
      y_last  <= y_left == 24'd2;
    end
  end

  // chunk position
  dsb_clock_gate u_y_gate (
    .clk     (clk_link),
    .en      (x_move | emit),
    .test_en (scan_en),
    .gclk    (y_clk)
  );

  always_ff @(posedge y_clk) begin
    if (x_move) begin
      y_address <= x_address;
      y_left    <= x_chunks;
    end else begin
      y_address <= {y_address[63:9] + 55'd1, 3'd0};
      y_left    <= y_left - 24'd1;
    end
  end

  // chunk register
  always_ff @(posedge clk_link) begin
    chk_write <= y_write;
    chk_flow  <= y_flow;
    chk_group <= gid;
    chk_beats <= chunk_beats;
    chk_last  <= y_last;
    chk_addr  <= y_address;
  end

  // route entry
  assign rt_push    = (emit & y_write) | discard_push;
  assign rt_link    = y_link;
  assign rt_beats   = chunk_beats;
  assign rt_last    = y_last | y_discard;
  assign rt_discard = y_discard;

  // group allocation
  assign gid_take  = emit & ~y_write;
  assign gid_flow  = y_flow;
  assign gid_seq   = y_seq;
  assign gid_beats = chunk_beats;
  assign gid_last  = y_last;

  // balancer update and outstanding test
  assign update_valid  = y_update;
  assign update_flow   = y_flow;
  assign update_write  = y_write;
  assign update_chunks = y_left[15:0];
  assign held_valid    = y_valid & ~y_discard;
  assign held_flow     = y_flow;

endmodule
