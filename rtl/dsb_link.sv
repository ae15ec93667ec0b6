// One host link port. Chunks wait in a four-entry queue and leave as requests in queue
// order: a read takes the lowest free tag and writes its group, flow, size and time stamp
// to the tag memory, and a write starts once staging holds the whole chunk. Completion
// beats pass a pin register and one skid entry, are looked up in per-tag flops and reach
// the crossbar register at the next link edge. The tag memory is read once a chunk, after
// its close, for the out-beat count and the latency sample.
module dsb_link #(
  parameter int WR_STAGE_DEPTH = 1
) (
  input  logic         clk_core,
  input  logic         clk_link,
  input  logic         rst_core_n,
  input  logic         rst_link_n,
  input  logic         core_ph_last,
  input  logic         scan_en,

  // request port
  output logic         req_valid,
  input  logic         req_ready,
  output logic [67:0]  req_hdr,
  output logic [511:0] req_data,
  output logic         req_last,

  // completion port
  input  logic         cpl_valid,
  output logic         cpl_ready,
  input  logic [5:0]   cpl_tag,
  input  logic [511:0] cpl_data,
  input  logic         cpl_last,
  input  logic         cpl_err,

  // chunks from the splitter
  input  logic         chk_valid,
  input  logic         chk_write,
  input  logic [7:0]   chk_flow,
  input  logic [6:0]   chk_group,
  input  logic [2:0]   chk_beats,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         chk_last,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [57:0]  chk_addr,
  output logic         lq_ready,

  // completion beats to the crossbar
  output logic         cb_valid,
  output logic         cb_write,
  output logic [6:0]   cb_group,
  output logic [2:0]   cb_beat,
  output logic         cb_close,
  output logic         cb_err,
  output logic [511:0] cb_data,
  input  logic         xb_ready,

  // load and queue state to the balancer
  output logic [10:0]  lk_out_beats,
  output logic [9:0]   lk_lat_avg,
  output logic [3:0]   lk_q_valid,
  output logic [3:0]   lk_q_write,
  output logic [31:0]  lk_q_flow,
  output logic [15:0]  lk_cnt_unknown,
  output logic [15:0]  lk_cnt_err,

  // write beats from the transport
  input  logic         ws_valid,
  input  logic [511:0] ws_data,
  input  logic         ws_zero,
  output logic         ws_space
);

  logic [2:0]   queue_push_ptr;
  logic [2:0]   queue_issue_ptr;
  logic [2:0]   queue_retire_ptr;
  logic [3:0]   queue_valid;
  logic [3:0]   queue_valid_next;
  logic         queue_ready;
  logic         chunk_push;
  logic [3:0]   push_onehot;
  logic [3:0]   retire_onehot;
  logic [3:0]   queue_write;
  logic [7:0]   queue_flow [4];
  logic [6:0]   queue_group [4];
  logic [2:0]   queue_beats [4];
  logic [57:0]  queue_addr [4];

  logic [1:0]   issue_index;
  logic         issue_pending;
  logic         issue_write;
  logic [7:0]   issue_flow;
  logic [6:0]   issue_group;
  logic [2:0]   issue_beats;
  logic [57:0]  issue_addr;
  logic [2:0]   write_beat;
  logic         write_end;
  logic         stage_whole;
  logic         write_go;
  logic         read_go;
  logic         issue_done;

  logic         stage_write;
  logic [511:0] stage_data;
  logic [4:0]   stage_count;

  logic [1:0]   out_wr_ptr;
  logic [1:0]   out_rd_ptr;
  logic [1:0]   out_wr_ptr_next;
  logic [1:0]   out_rd_ptr_next;
  logic [8:0]   out_select;
  logic         out_valid;
  logic         out_sent;
  logic         out_room;
  logic         out_push;
  logic         sent_now;
  logic [67:0]  out_hdr_in;
  logic         out_last_in;
  logic [67:0]  out_hdr [2];
  logic [511:0] out_data [2];
  logic [1:0]   out_last;
  logic [1:0]   out_write;
  logic         sent_index;
  logic         sent_last;
  logic         sent_write;

  logic [63:0]  tag_busy;
  logic [7:0]   byte_free;
  logic [2:0]   byte_lowest [8];
  logic [2:0]   alloc_byte;
  logic [5:0]   alloc_tag;
  logic         tag_free_any;
  logic [63:0]  alloc_row;
  logic [63:0]  close_row;
  logic [63:0]  advance_row;
  logic [6:0]   tag_group [64];
  logic [2:0]   tag_beats [64];
  logic [3:0]   tag_count [64];
  logic [1:0]   tag_wrap [64];

  logic [2:0]   time_fine;
  logic [9:0]   time_unit;
  logic         unit_tick;
  logic         wrap_tick;
  logic         decay_tick;

  logic         mem_ce;
  logic         mem_we;
  logic [5:0]   mem_addr;
  logic [27:0]  mem_wd;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0]  mem_rd;
  /* verilator lint_on UNUSEDSIGNAL */

  logic         pin_valid;
  logic [5:0]   pin_tag;
  logic         pin_last;
  logic         pin_err;
  logic [511:0] pin_data;
  logic         skid_valid;
  logic         skid_select;
  logic [5:0]   skid_tag;
  logic         skid_last;
  logic         skid_err;
  logic [511:0] skid_data;
  logic         skid_clk;
  logic         cpl_ready_q;

  logic         in_valid;
  logic [5:0]   in_tag;
  logic         in_last;
  logic         in_err;
  logic         in_busy;
  logic [6:0]   in_group;
  logic [2:0]   in_beats;
  logic [3:0]   in_count;
  logic [3:0]   in_count_next;
  logic [1:0]   in_wrap;
  logic         in_extra;
  logic         in_closing;
  logic         in_bad;
  logic         in_writes;
  logic         in_transfer;
  logic         consume;
  logic         out_load;
  logic         close_now;
  logic         advance_now;
  logic         unknown_now;
  logic         error_now;

  logic         cb_show;
  logic         cb_hold;
  logic         cb_hold_next;
  logic         cb_clk;

  logic         close_q;
  logic [5:0]   close_tag_q;
  logic [9:0]   close_time_q;
  logic [1:0]   close_wrap_q;
  logic         read_q;
  logic [9:0]   read_time_q;
  logic [1:0]   read_wrap_q;
  logic [9:0]   elapsed;
  logic         in_range;
  logic         sample_valid;
  logic [9:0]   sample;
  logic [12:0]  lat_acc;
  logic [12:0]  lat_decay;
  logic [10:0]  out_beats;
  logic [10:0]  beats_added;
  logic [10:0]  beats_removed;
  logic [15:0]  cnt_unknown;
  logic [15:0]  cnt_err;

  // chunk queue

  assign chunk_push = chk_valid & queue_ready;
  assign push_onehot = chunk_push ? (4'b0001 << queue_push_ptr[1:0]) : 4'b0000;
  assign retire_onehot = sent_last ? (4'b0001 << queue_retire_ptr[1:0]) : 4'b0000;
  assign queue_valid_next = (queue_valid | push_onehot) & ~retire_onehot;

  for (genvar entry = 0; entry < 4; entry++) begin : g_queue
    logic        load;
    logic        entry_clk;
    logic        write_q;
    logic [7:0]  flow_q;
    logic [6:0]  group_q;
    logic [2:0]  beats_q;
    logic [57:0] addr_q;

    assign load = chunk_push & (queue_push_ptr[1:0] == 2'(entry));

    dsb_clock_gate u_gate (
      .clk     (clk_link),
      .en      (load),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      write_q <= chk_write;
      flow_q <= chk_flow;
      group_q <= chk_group;
      beats_q <= chk_beats;
      addr_q <= chk_addr;
    end

    assign queue_write[entry] = write_q;
    assign queue_flow[entry] = flow_q;
    assign queue_group[entry] = group_q;
    assign queue_beats[entry] = beats_q;
    assign queue_addr[entry] = addr_q;
    assign lk_q_flow[8*entry +: 8] = flow_q;
  end

  always_ff @(posedge clk_link) begin
    if (!rst_link_n) begin
      queue_push_ptr <= '0;
      queue_issue_ptr <= '0;
      queue_retire_ptr <= '0;
      queue_valid <= '0;
      queue_ready <= 1'b0;
      write_beat <= '0;
    end else begin
      queue_push_ptr <= queue_push_ptr + 3'(chunk_push);
      queue_issue_ptr <= queue_issue_ptr + 3'(issue_done);
      queue_retire_ptr <= queue_retire_ptr + 3'(sent_last);
      queue_valid <= queue_valid_next;
      queue_ready <= ~&queue_valid_next;
      if (write_go) begin
        write_beat <= write_end ? 3'd0 : write_beat + 3'd1;
      end
    end
  end

  assign lq_ready = queue_ready;
  assign lk_q_valid = queue_valid;
  assign lk_q_write = queue_write;

  // request issue

  assign issue_index = queue_issue_ptr[1:0];
  assign issue_pending = queue_issue_ptr != queue_push_ptr;
  assign issue_write = queue_write[issue_index];
  assign issue_flow = queue_flow[issue_index];
  assign issue_group = queue_group[issue_index];
  assign issue_beats = queue_beats[issue_index];
  assign issue_addr = queue_addr[issue_index];

  assign write_end = write_beat == issue_beats;
  assign stage_whole = stage_count > {2'b00, issue_beats};
  assign out_room = (out_wr_ptr - out_rd_ptr) != 2'd2;

  // The tag memory read of a close takes the port, so a read request waits that cycle.
  assign write_go = out_room & issue_pending & issue_write & ((write_beat != 3'd0) | stage_whole);
  assign read_go = out_room & issue_pending & ~issue_write & tag_free_any & ~close_q;
  assign out_push = write_go | read_go;
  assign issue_done = read_go | (write_go & write_end);

  assign stage_write = issue_pending & issue_write;
  assign out_hdr_in = {issue_write, issue_write ? 6'd0 : alloc_tag, issue_beats, issue_addr};
  assign out_last_in = ~issue_write | write_end;

  dsb_wstage #(
    .WR_STAGE_DEPTH (WR_STAGE_DEPTH)
  ) u_wstage (
    .clk_core     (clk_core),
    .clk_link     (clk_link),
    .rst_core_n   (rst_core_n),
    .rst_link_n   (rst_link_n),
    .core_ph_last (core_ph_last),
    .scan_en      (scan_en),
    .ws_valid     (ws_valid),
    .ws_data      (ws_data),
    .ws_zero      (ws_zero),
    .ws_space     (ws_space),
    .stage_write  (stage_write),
    .stage_take   (write_go),
    .stage_data   (stage_data),
    .stage_count  (stage_count)
  );

  // request output buffer

  for (genvar entry = 0; entry < 2; entry++) begin : g_out
    logic         load;
    logic         entry_clk;
    logic [67:0]  hdr_q;
    logic [511:0] data_q;
    logic         last_q;
    logic         write_q;

    assign load = out_push & (out_wr_ptr[0] == 1'(entry));

    // the entries load in reset too, so req_hdr is never unknown
    dsb_clock_gate u_gate (
      .clk     (clk_link),
      .en      (load | ~rst_link_n),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      hdr_q <= {68{rst_link_n}} & out_hdr_in;
      data_q <= stage_data;
    end

    always_ff @(posedge clk_link) begin
      if (!rst_link_n) begin
        last_q <= 1'b0;
        write_q <= 1'b0;
      end else if (load) begin
        last_q <= out_last_in;
        write_q <= issue_write;
      end
    end

    assign out_hdr[entry] = hdr_q;
    assign out_data[entry] = data_q;
    assign out_last[entry] = last_q;
    assign out_write[entry] = write_q;
  end

  // req_ready reaches only out_valid, out_rd_ptr, the select copies and out_sent.
  assign sent_now = out_valid & req_ready;
  assign out_wr_ptr_next = out_wr_ptr + 2'(out_push);
  assign out_rd_ptr_next = out_rd_ptr + 2'(sent_now);

  always_ff @(posedge clk_link) begin
    if (!rst_link_n) begin
      out_wr_ptr <= '0;
      out_rd_ptr <= '0;
      out_select <= '0;
      out_valid <= 1'b0;
      out_sent <= 1'b0;
    end else begin
      out_wr_ptr <= out_wr_ptr_next;
      out_rd_ptr <= out_rd_ptr_next;
      out_select <= {9{out_rd_ptr_next[0]}};
      out_valid <= out_wr_ptr_next != out_rd_ptr_next;
      out_sent <= sent_now;
    end
  end

  // output mux, one select copy per slice
  assign req_valid = out_valid & rst_link_n;
  assign req_hdr = out_select[8] ? out_hdr[1] : out_hdr[0];
  assign req_last = out_select[8] ? out_last[1] : out_last[0];

  for (genvar part = 0; part < 8; part++) begin : g_req_data
    assign req_data[64*part +: 64] = out_select[part] ? out_data[1][64*part +: 64] : out_data[0][64*part +: 64];
  end

  // The entry that left last cycle keeps its flags until the fill that follows.
  assign sent_index = ~out_rd_ptr[0];
  assign sent_last = out_sent & out_last[sent_index];
  assign sent_write = out_sent & out_write[sent_index];

  // lowest free tag

  for (genvar part = 0; part < 8; part++) begin : g_tag_byte
    assign byte_free[part] = ~&tag_busy[8*part +: 8];

    always_comb begin
      byte_lowest[part] = 3'd0;
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        if (!tag_busy[8*part + bit_index]) begin
          byte_lowest[part] = 3'(bit_index);
        end
      end
    end
  end

  always_comb begin
    alloc_byte = 3'd0;
    for (int part = 7; part >= 0; part--) begin
      if (byte_free[part]) begin
        alloc_byte = 3'(part);
      end
    end
  end

  assign alloc_tag = {alloc_byte, byte_lowest[alloc_byte]};
  assign tag_free_any = |byte_free;

  // time base, one unit every 8 link cycles

  assign unit_tick = time_fine == 3'd7;
  assign wrap_tick = unit_tick & (time_unit == 10'd1023);
  assign decay_tick = unit_tick & (time_unit[4:0] == 5'd31);

  always_ff @(posedge clk_link) begin
    if (!rst_link_n) begin
      time_fine <= '0;
      time_unit <= '0;
    end else begin
      time_fine <= time_fine + 3'd1;
      if (unit_tick) begin
        time_unit <= time_unit + 10'd1;
      end
    end
  end

  // per-tag state

  assign alloc_row = read_go ? (64'd1 << alloc_tag) : 64'd0;
  assign close_row = close_now ? (64'd1 << in_tag) : 64'd0;
  assign advance_row = advance_now ? (64'd1 << in_tag) : 64'd0;
  assign in_count_next = in_count[3] ? in_count : in_count + 4'd1;

  for (genvar tag = 0; tag < 64; tag++) begin : g_tag
    logic       row_clk;
    logic [6:0] group_q;
    logic [2:0] beats_q;
    logic [3:0] count_q;
    logic [1:0] wrap_q;

    dsb_clock_gate u_gate (
      .clk     (clk_link),
      .en      (alloc_row[tag]),
      .test_en (scan_en),
      .gclk    (row_clk)
    );

    always_ff @(posedge row_clk) begin
      group_q <= issue_group;
      beats_q <= issue_beats;
    end

    // The wrap count saturates at 2, past which every sample is 1023.
    always_ff @(posedge clk_link) begin
      if (!rst_link_n) begin
        count_q <= '0;
        wrap_q <= '0;
      end else if (alloc_row[tag]) begin
        count_q <= '0;
        wrap_q <= {1'b0, wrap_tick};
      end else begin
        if (advance_row[tag]) begin
          count_q <= in_count_next;
        end
        if (wrap_tick && tag_busy[tag] && !wrap_q[1]) begin
          wrap_q <= wrap_q + 2'd1;
        end
      end
    end

    assign tag_group[tag] = group_q;
    assign tag_beats[tag] = beats_q;
    assign tag_count[tag] = count_q;
    assign tag_wrap[tag] = wrap_q;
  end

  always_ff @(posedge clk_link) begin
    if (!rst_link_n) begin
      tag_busy <= '0;
    end else begin
      tag_busy <= (tag_busy | alloc_row) & ~close_row;
    end
  end

  // tag memory

  assign mem_ce = close_q | read_go;
  assign mem_we = ~close_q;
  assign mem_addr = close_q ? close_tag_q : alloc_tag;
  assign mem_wd = {issue_group, issue_flow, issue_beats, time_unit};

  dsb_sram_64x28 u_tag_mem (
    .clk  (clk_link),
    .ce   (mem_ce),
    .we   (mem_we),
    .addr (mem_addr),
    .wd   (mem_wd),
    .rd   (mem_rd)
  );

  // completion pin register and skid entry

  always_ff @(posedge clk_link) begin
    pin_tag <= cpl_tag;
    pin_last <= cpl_last;
    pin_err <= cpl_err;
    pin_data <= cpl_data;
  end

  always_ff @(posedge clk_link) begin
    if (!rst_link_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= cpl_valid & cpl_ready_q;
    end
  end

  // The ready rule keeps the pin register empty while the skid entry holds a beat, so the
  // skid entry may load on every valid pin beat.
  dsb_clock_gate u_skid_gate (
    .clk     (clk_link),
    .en      (pin_valid),
    .test_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_tag <= pin_tag;
    skid_last <= pin_last;
    skid_err <= pin_err;
    skid_data <= pin_data;
  end

  // completion lookup

  assign in_valid = skid_valid | pin_valid;
  assign in_tag = skid_valid ? skid_tag : pin_tag;
  assign in_last = skid_valid ? skid_last : pin_last;
  assign in_err = skid_valid ? skid_err : pin_err;

  assign in_busy = tag_busy[in_tag];
  assign in_group = tag_group[in_tag];
  assign in_beats = tag_beats[in_tag];
  assign in_count = tag_count[in_tag];
  assign in_wrap = tag_wrap[in_tag];

  // in_count is the index of this beat, saturating at 8
  assign in_extra = in_count > {1'b0, in_beats};
  assign in_closing = in_busy & (in_err | in_last);
  assign in_bad = in_busy & (in_err | (in_last & (in_count != {1'b0, in_beats})));
  assign in_writes = in_busy & ~in_err & ~in_extra;
  assign in_transfer = in_writes | in_closing;

  // A beat that needs no transfer is dropped without waiting for the output register.
  assign consume = in_valid & (~in_transfer | ~cb_hold);
  assign out_load = in_valid & in_transfer & ~cb_hold;
  assign close_now = consume & in_closing;
  assign advance_now = consume & in_busy & ~in_closing;
  assign unknown_now = consume & ~in_busy;
  assign error_now = consume & in_bad;

  // crossbar register
  // Ready falls only while the register holds. A beat parked in the skid entry as the
  // register frees up leaves it by the edge at which the next pin beat can arrive.
  assign cb_hold_next = out_load ? ~xb_ready : (cb_hold & ~xb_ready);

  always_ff @(posedge clk_link) begin
    if (!rst_link_n) begin
      skid_valid <= 1'b0;
      skid_select <= 1'b0;
      cpl_ready_q <= 1'b0;
      cb_show <= 1'b0;
      cb_hold <= 1'b0;
    end else begin
      skid_valid <= in_valid & ~consume;
      skid_select <= in_valid & ~consume;
      cpl_ready_q <= ~(cb_hold_next & ((in_valid & ~consume) | cpl_ready_q));
      cb_show <= (out_load | cb_hold) & xb_ready;
      cb_hold <= cb_hold_next;
    end
  end

  assign cpl_ready = cpl_ready_q & rst_link_n;

  always_ff @(posedge clk_link) begin
    if (!rst_link_n) begin
      cb_write <= 1'b0;
      cb_close <= 1'b0;
      cb_err <= 1'b0;
    end else if (out_load) begin
      cb_write <= in_writes;
      cb_close <= in_closing;
      cb_err <= in_bad;
    end
  end

  always_ff @(posedge clk_link) begin
    if (out_load) begin
      cb_group <= in_group;
      cb_beat <= in_count[2:0];
    end
  end

  // The data register loads whenever it is free and a beat is present, dropped beats too.
  dsb_clock_gate u_cb_gate (
    .clk     (clk_link),
    .en      (in_valid & ~cb_hold),
    .test_en (scan_en),
    .gclk    (cb_clk)
  );

  // skid_select is a copy of skid_valid that drives only this mux.
  always_ff @(posedge cb_clk) begin
    cb_data <= skid_select ? skid_data : pin_data;
  end

  assign cb_valid = cb_show;

  // close pipeline: memory read, latency sample

  always_ff @(posedge clk_link) begin
    if (!rst_link_n) begin
      close_q <= 1'b0;
      read_q <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      close_q <= close_now;
      read_q <= close_q;
      sample_valid <= read_q;
    end
  end

  always_ff @(posedge clk_link) begin
    close_tag_q <= in_tag;
    close_time_q <= time_unit;
    close_wrap_q <= in_wrap;
    read_time_q <= close_time_q;
    read_wrap_q <= close_wrap_q;
    sample <= in_range ? elapsed : 10'd1023;
  end

  assign elapsed = read_time_q - mem_rd[9:0];
  assign in_range = (read_wrap_q == 2'd0) | ((read_wrap_q == 2'd1) & (read_time_q < mem_rd[9:0]));

  // out beats and latency average

  assign beats_added = chunk_push ? 11'(chk_beats) + 11'd1 : 11'd0;
  assign beats_removed = (read_q ? 11'(mem_rd[12:10]) + 11'd1 : 11'd0) + 11'(sent_write);
  assign lat_decay = (lat_acc[12:3] != 10'd0) ? (lat_acc >> 3) : 13'(lat_acc != 13'd0);

  always_ff @(posedge clk_link) begin
    if (!rst_link_n) begin
      out_beats <= '0;
      lat_acc <= '0;
    end else begin
      out_beats <= out_beats + beats_added - beats_removed;
      if (sample_valid) begin
        lat_acc <= lat_acc - (lat_acc >> 3) + 13'(sample);
      end else if (decay_tick && tag_busy == 64'd0) begin
        lat_acc <= lat_acc - lat_decay;
      end
    end
  end

  assign lk_out_beats = out_beats;
  assign lk_lat_avg = lat_acc[12:3];

  // error counters

  always_ff @(posedge clk_link) begin
    if (!rst_link_n) begin
      cnt_unknown <= '0;
      cnt_err <= '0;
    end else begin
      if (unknown_now && cnt_unknown != 16'hffff) begin
        cnt_unknown <= cnt_unknown + 16'd1;
      end
      if (error_now && cnt_err != 16'hffff) begin
        cnt_err <= cnt_err + 16'd1;
      end
    end
  end

  assign lk_cnt_unknown = cnt_unknown;
  assign lk_cnt_err = cnt_err;

  // checks

  skid_entry_free : assert property (@(posedge clk_link) disable iff (!rst_link_n)
    !(skid_valid && pin_valid));

endmodule
