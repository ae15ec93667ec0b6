// Transport write stream. Beats pass a pin register and a two-entry skid, then go one a
// clk_core cycle to the staging of the link that the head route entry names. The splitter
// pushes the route FIFO at clk_link, one entry per write chunk and one discard entry per
// dropped write command. A discard entry drops beats through tlast, an early tlast pads the
// rest of the command with zero beats, and a late one drops beats through the next tlast.
module dsb_wr_in (
  input  logic         clk_core,
  input  logic         clk_link,
  input  logic         rst_core_n,
  input  logic         rst_link_n,
  input  logic         core_ph_last,
  input  logic         scan_en,

  // transport write stream
  input  logic         trn_wr_tvalid,
  output logic         trn_wr_tready,
  input  logic [511:0] trn_wr_tdata,
  input  logic         trn_wr_tlast,

  // route entries from the splitter
  input  logic         rt_push,
  input  logic [1:0]   rt_link,
  input  logic [2:0]   rt_beats,
  input  logic         rt_last,
  input  logic         rt_discard,
  output logic         rt_ready,

  // beats to the link staging
  output logic [3:0]   ws_valid,
  output logic [511:0] ws_data,
  output logic         ws_zero,
  input  logic [3:0]   ws_space,

  // mismatch counters
  output logic [15:0]  wi_cnt_early,
  output logic [15:0]  wi_cnt_late
);

  typedef enum logic [1:0] {
    MODE_PASS = 2'd0,
    MODE_ZERO = 2'd1,
    MODE_DROP = 2'd2
  } mode_t;

  logic [3:0]   route_write_ptr;
  logic [3:0]   route_write_next;
  logic         route_ready;
  logic         route_push;
  logic [6:0]   route_entry [8];
  logic [3:0]   route_read_ptr;
  logic [3:0]   route_read_next;
  logic [3:0]   route_read_pub;
  logic [3:0]   route_write_seen;
  logic         route_avail;
  logic [6:0]   route_head;

  logic         cur_valid;
  logic [1:0]   cur_link;
  logic [2:0]   cur_beats;
  logic         cur_last;
  logic         cur_discard;
  logic         cur_take;
  logic [2:0]   beat_index;
  mode_t        mode;
  mode_t        mode_next;

  logic         pin_valid;
  logic         pin_last;
  logic [511:0] pin_data;
  logic [1:0]   skid_count;
  logic [1:0]   skid_count_next;
  logic         skid_read;
  logic         skid_write;
  logic         skid_push;
  logic         skid_pop;
  logic [1:0]   skid_last;
  logic [511:0] skid_data [2];
  logic         tready_q;

  logic         head_skid;
  logic         head_valid;
  logic         head_last;
  logic [511:0] head_data;

  logic         space;
  logic         chunk_end;
  logic         command_end;
  logic         consume;
  logic         send_data;
  logic         send_zero;
  logic         pop;
  logic         early;
  logic         late;
  logic         ws_clk;

  logic [1:0]   early_pending;
  logic [1:0]   late_pending;
  logic [15:0]  cnt_early;
  logic [15:0]  cnt_late;
  logic [16:0]  early_sum;
  logic [16:0]  late_sum;

  // route FIFO, write side at clk_link

  assign route_push = rt_push & route_ready;
  assign route_write_next = route_write_ptr + 4'(route_push);

  for (genvar entry = 0; entry < 8; entry++) begin : g_route
    logic       load;
    logic       entry_clk;
    logic [6:0] entry_q;

    assign load = route_push & (route_write_ptr[2:0] == 3'(entry));

    dsb_clock_gate u_gate (
      .clk     (clk_link),
      .en      (load),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {rt_discard, rt_last, rt_beats, rt_link};
    end

    assign route_entry[entry] = entry_q;
  end

  // route_read_pub trails the read pointer by up to a link cycle, so rt_ready is cautious.
  always_ff @(posedge clk_link) begin
    if (!rst_link_n) begin
      route_write_ptr <= '0;
      route_ready <= 1'b0;
    end else begin
      route_write_ptr <= route_write_next;
      route_ready <= (route_write_next - route_read_pub) != 4'd8;
    end
  end

  assign rt_ready = route_ready;

  // route FIFO, read side at clk_core

  assign route_avail = route_write_seen != route_read_ptr;
  assign route_head = route_entry[route_read_ptr[2:0]];
  assign cur_take = (~cur_valid | pop) & route_avail;
  assign route_read_next = route_read_ptr + 4'(cur_take);

  // The link write pointer is sampled in the first core cycle after a link edge, and the
  // read pointer that the link side reads changes only at link edges.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      route_read_ptr <= '0;
      route_read_pub <= '0;
      route_write_seen <= '0;
    end else begin
      route_read_ptr <= route_read_next;
      if (core_ph_last) begin
        route_read_pub <= route_read_next;
      end else begin
        route_write_seen <= route_write_ptr;
      end
    end
  end

  // current route entry
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      cur_valid <= 1'b0;
      cur_link <= '0;
      cur_beats <= '0;
      cur_last <= 1'b0;
      cur_discard <= 1'b0;
    end else begin
      cur_valid <= cur_take | (cur_valid & ~pop);
      if (cur_take) begin
        {cur_discard, cur_last, cur_beats, cur_link} <= route_head;
      end
    end
  end

  // pin register and skid

  always_ff @(posedge clk_core) begin
    pin_data <= trn_wr_tdata;
    pin_last <= trn_wr_tlast;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= trn_wr_tvalid & tready_q;
    end
  end

  // Ready is high only while the skid is empty, so a valid pin beat always finds the slot
  // at skid_write free. That slot loads on every valid pin beat and counts only if pushed.
  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    logic         load;
    logic         entry_clk;
    logic [511:0] data_q;
    logic         last_q;

    assign load = pin_valid & (skid_write == 1'(entry));

    dsb_clock_gate u_gate (
      .clk     (clk_core),
      .en      (load),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= pin_data;
    end

    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        last_q <= 1'b0;
      end else if (load) begin
        last_q <= pin_last;
      end
    end

    assign skid_data[entry] = data_q;
    assign skid_last[entry] = last_q;
  end

  assign head_skid = skid_count != 2'd0;
  assign head_valid = head_skid | pin_valid;
  assign head_last = head_skid ? skid_last[skid_read] : (pin_valid & pin_last);
  assign head_data = head_skid ? skid_data[skid_read] : pin_data;

  assign skid_push = pin_valid & (head_skid | ~consume);
  assign skid_pop = consume & head_skid;
  assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      skid_count <= '0;
      skid_read <= 1'b0;
      skid_write <= 1'b0;
      tready_q <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      skid_read <= skid_read ^ skid_pop;
      skid_write <= skid_write ^ skid_push;
      tready_q <= skid_count_next == 2'd0;
    end
  end

  assign trn_wr_tready = tready_q & rst_core_n;

  // steering

  assign space = ws_space[cur_link];
  assign chunk_end = beat_index == cur_beats;
  assign command_end = chunk_end & cur_last;

  always_comb begin
    consume = 1'b0;
    send_data = 1'b0;
    send_zero = 1'b0;
    pop = 1'b0;
    early = 1'b0;
    late = 1'b0;
    mode_next = mode;
    case (mode)
      MODE_PASS: begin
        if (cur_valid && cur_discard) begin
          consume = head_valid;
          pop = head_last;
        end else if (cur_valid && head_valid && space) begin
          consume = 1'b1;
          send_data = 1'b1;
          pop = chunk_end;
          if (head_last && !command_end) begin
            early = 1'b1;
            mode_next = MODE_ZERO;
          end
          if (!head_last && command_end) begin
            late = 1'b1;
            mode_next = MODE_DROP;
          end
        end
      end
      MODE_ZERO: begin
        if (cur_valid && space) begin
          send_zero = 1'b1;
          pop = chunk_end;
          if (command_end) begin
            mode_next = MODE_PASS;
          end
        end
      end
      default: begin
        consume = head_valid;
        if (head_last) begin
          mode_next = MODE_PASS;
        end
      end
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      mode <= MODE_PASS;
      beat_index <= '0;
    end else begin
      mode <= mode_next;
      if (send_data || send_zero) begin
        beat_index <= chunk_end ? 3'd0 : beat_index + 3'd1;
      end
    end
  end

  // staging write register

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      ws_valid <= '0;
      ws_zero <= 1'b0;
    end else begin
      ws_valid <= (send_data | send_zero) ? (4'b0001 << cur_link) : 4'b0000;
      ws_zero <= send_zero;
    end
  end

  // ws_data loads on every head beat, steered or not, since staging reads it only with ws_valid.
  dsb_clock_gate u_ws_gate (
    .clk     (clk_core),
    .en      (head_valid),
    .test_en (scan_en),
    .gclk    (ws_clk)
  );

  always_ff @(posedge ws_clk) begin
    ws_data <= head_data;
  end

  // mismatch counters, published at link edges

  // An event waits in its pending count for the next publication, which keeps it off the
  // adder path.
  assign early_sum = {1'b0, cnt_early} + 17'(early_pending);
  assign late_sum = {1'b0, cnt_late} + 17'(late_pending);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      early_pending <= '0;
      late_pending <= '0;
      cnt_early <= '0;
      cnt_late <= '0;
    end else if (core_ph_last) begin
      early_pending <= 2'(early);
      late_pending <= 2'(late);
      cnt_early <= early_sum[16] ? 16'hffff : early_sum[15:0];
      cnt_late <= late_sum[16] ? 16'hffff : late_sum[15:0];
    end else begin
      early_pending <= early_pending + 2'(early);
      late_pending <= late_pending + 2'(late);
    end
  end

  assign wi_cnt_early = cnt_early;
  assign wi_cnt_late = cnt_late;

endmodule
