// The reorder buffer keeps 128 groups of eight beats in four banks of two 256x256 macros,
// with a group table and the release sequence of every flow. A group is eligible once all
// its beats are written and it is its flow's head. The picker takes one eligible group round
// robin, and we read its beats on consecutive cycles. While a chunk is read, a flat compare
// finds the next group of its flow, which can follow in the very next cycle and is marked
// head either way, so the release check and the head advance take one cycle.
module dsb_rob (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           core_ph_last,
  input  logic           scan_en,

  // crossbar
  input  logic [3:0]     bank_write,
  input  logic [31:0]    bank_row,
  input  logic [2047:0]  bank_data,
  output logic [3:0]     bank_busy,
  input  logic [3:0]     event_valid,
  input  logic [3:0]     event_close,
  input  logic [3:0]     event_error,
  input  logic [27:0]    event_group,

  // splitter
  output logic           gid_valid,
  output logic [6:0]     gid,
  input  logic           gid_take,
  input  logic [7:0]     gid_flow,
  input  logic [7:0]     gid_seq,
  input  logic [2:0]     gid_beats,
  input  logic           gid_last,

  // balancer
  input  logic [7:0]     rq_flow,
  output logic [7:0]     rq_seq,

  // read stream
  output logic           beat_valid,
  output logic [511:0]   beat_data,
  output logic           beat_last,
  output logic [7:0]     beat_flow,
  output logic           beat_error,
  input  logic           beat_ready
);

  // picker fields per group: flow, sequence after it, beats - 1, last chunk, error
  localparam int FIELDS = 21;
  localparam int FIFO_DEPTH = 3;

  // group table
  logic [127:0]          group_valid;
  logic [127:0]          group_head;
  logic [127:0]          group_complete;
  logic [127:0]          group_mark;
  logic [127:0]          group_next;
  logic [128*FIELDS-1:0] group_fields;

  // install
  logic                  install_valid;
  logic [6:0]            install_group;
  logic [7:0]            install_flow;
  logic [7:0]            install_seq;
  logic [7:0]            install_next_seq;
  logic [2:0]            install_beats;
  logic                  install_last;
  logic                  install_match;
  logic                  install_head;
  logic [7:0]            lookup_flow;
  logic [7:0]            lookup_seq;
  logic                  lookup_match;

  // free group offer
  logic [127:0]          offer_free;
  logic [7:0]            offer_block_any;
  logic [3:0]            offer_block_index [8];
  logic [6:0]            offer_index;

  // release sequences
  logic [2047:0]         flow_seq_table;
  logic [255:0]          flow_seq_write;
  logic [7:0]            flow_seq_data;

  // picker and successor
  logic                  pick_any;
  logic [127:0]          pick_onehot;
  logic [6:0]            pick_index;
  logic [FIELDS-1:0]     pick_selected;
  logic                  next_any;
  logic [6:0]            next_index;
  logic [4:0]            next_selected;
  logic                  release_done;
  logic                  load_pick;
  logic                  load_next;
  logic                  load;
  logic [127:0]          load_onehot;
  logic [6:0]            load_group;
  logic [2:0]            load_beats;
  logic                  issue_next;

  // chunk in release
  logic                  release_valid;
  logic                  release_issue;
  logic                  release_new;
  logic                  release_final;
  logic [6:0]            release_group;
  logic [7:0]            release_flow;
  logic [7:0]            release_next_seq;
  logic [2:0]            release_beats;
  logic                  release_last;
  logic                  release_error;
  logic [2:0]            release_beat;
  logic [3:0]            release_bank;
  logic [7:0]            release_row;

  // bank read and output queue
  logic [2047:0]         bank_read;
  logic                  read_valid;
  logic [3:0]            read_bank;
  logic [7:0]            read_flow;
  logic                  read_last;
  logic                  read_error;
  logic [511:0]          read_data;
  logic [1:0]            credit;
  logic                  credit_ok;
  logic [1:0]            fifo_write;
  logic [1:0]            fifo_read;
  logic [1:0]            fifo_count;
  logic                  fifo_pop;
  logic [511:0]          fifo_data [FIFO_DEPTH];
  logic                  fifo_last [FIFO_DEPTH];
  logic [7:0]            fifo_flow [FIFO_DEPTH];
  logic                  fifo_error [FIFO_DEPTH];

  // install, first core cycle of a link cycle
  // The shared lookup serves the balancer in the other core cycle, when it samples rq_seq.
  assign lookup_flow = core_ph_last ? rq_flow : gid_flow;
  assign lookup_seq = flow_seq_table[8*lookup_flow +: 8];
  assign rq_seq = lookup_seq;

  assign lookup_match = (lookup_seq == gid_seq)
                      | (release_valid & (release_flow == gid_flow) & (release_next_seq == gid_seq));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      install_valid <= 1'b0;
    end else begin
      install_valid <= gid_take & ~core_ph_last & gid_valid;
    end
  end

  always_ff @(posedge clk) begin
    install_group <= gid;
    install_flow <= gid_flow;
    install_seq <= gid_seq;
    install_beats <= gid_beats;
    install_last <= gid_last;
    install_match <= lookup_match;
  end

  // install, second core cycle
  // A pick of the same flow in either cycle has not reached the release sequence yet.
  assign install_head = install_match
                      | (release_valid & (release_flow == install_flow) & (release_next_seq == install_seq));
  assign install_next_seq = install_seq + 8'd1;

  // group table rows
  for (genvar g = 0; g < 128; g++) begin : gen_group
    logic       row_clock;
    logic       install_hit;
    logic       close_hit;
    logic       error_hit;
    logic       free_hit;
    logic       valid;
    logic       head;
    logic       complete;
    logic       error;
    logic [7:0] flow;
    logic [7:0] seq;
    logic [7:0] next_seq;
    logic [2:0] beats;
    logic       last;

    assign install_hit = install_valid & (install_group == 7'(g));
    assign free_hit = release_issue & release_final & (release_group == 7'(g));

    always_comb begin
      close_hit = 1'b0;
      error_hit = 1'b0;
      for (int n = 0; n < 4; n++) begin
        close_hit = close_hit | (event_valid[n] & event_close[n] & (event_group[7*n +: 7] == 7'(g)));
        error_hit = error_hit | (event_valid[n] & event_error[n] & (event_group[7*n +: 7] == 7'(g)));
      end
    end

    dsb_clock_gate u_row_gate (
      .clk     (clk),
      .en      (install_hit),
      .test_en (scan_en),
      .gclk    (row_clock)
    );

    always_ff @(posedge row_clock) begin
      flow <= install_flow;
      seq <= install_seq;
      next_seq <= install_next_seq;
      beats <= install_beats;
      last <= install_last;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
        head <= 1'b0;
        complete <= 1'b0;
        error <= 1'b0;
      end else begin
        if (install_hit) begin
          valid <= 1'b1;
        end else if (free_hit) begin
          valid <= 1'b0;
        end

        if (install_hit) begin
          head <= install_head;
        end else if (load_onehot[g]) begin
          head <= 1'b0;
        end else if (group_mark[g]) begin
          head <= 1'b1;
        end

        if (install_hit) begin
          complete <= 1'b0;
        end else if (close_hit) begin
          complete <= 1'b1;
        end

        if (install_hit) begin
          error <= 1'b0;
        end else if (error_hit) begin
          error <= 1'b1;
        end
      end
    end

    // successor of the chunk in release
    assign group_mark[g] = valid & release_valid & (flow == release_flow) & (seq == release_next_seq);
    assign group_next[g] = group_mark[g] & complete;

    assign group_valid[g] = valid;
    assign group_head[g] = head;
    assign group_complete[g] = complete;
    assign group_fields[FIELDS*g +: FIELDS] = {flow, next_seq, beats, last, error};
  end

  // free group offer
  // A take in a link cycle is of the group offered at that cycle's start. The offer
  // leaves out that group too, because the take is seen only in the next core cycle.
  always_comb begin
    offer_free = ~group_valid;
    if (install_valid) begin
      offer_free[install_group] = 1'b0;
    end
    if (gid_valid) begin
      offer_free[gid] = 1'b0;
    end
  end

  // lowest free group, sixteen at a time
  for (genvar b = 0; b < 8; b++) begin : gen_offer
    logic [15:0] free;
    logic [3:0]  position;

    assign free = offer_free[16*b +: 16];

    always_comb begin
      position = '0;
      for (int i = 15; i >= 0; i--) begin
        if (free[i]) begin
          position = 4'(i);
        end
      end
    end

    assign offer_block_any[b] = |free;
    assign offer_block_index[b] = position;
  end

  always_comb begin
    offer_index = '0;
    for (int b = 7; b >= 0; b--) begin
      if (offer_block_any[b]) begin
        offer_index = {3'(b), offer_block_index[b]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gid_valid <= 1'b0;
      gid <= '0;
    end else if (core_ph_last) begin
      gid_valid <= |offer_free;
      gid <= offer_index;
    end
  end

  // release sequence per flow
  // A flow's entry is written in the cycle after its pick, so the install also compares
  // with the chunk in release.
  assign flow_seq_data = {8{rst_n}} & release_next_seq;

  for (genvar f = 0; f < 256; f++) begin : gen_flow
    logic       row_clock;
    logic [7:0] seq;

    assign flow_seq_write[f] = ~rst_n | (release_new & (release_flow == 8'(f)));

    dsb_clock_gate u_row_gate (
      .clk     (clk),
      .en      (flow_seq_write[f]),
      .test_en (scan_en),
      .gclk    (row_clock)
    );

    always_ff @(posedge row_clock) begin
      seq <= flow_seq_data;
    end

    assign flow_seq_table[8*f +: 8] = seq;
  end

  // round-robin pick
  dsb_rob_picker #(
    .WIDTH (FIELDS)
  ) u_picker (
    .clk      (clk),
    .rst_n    (rst_n),
    .eligible (group_head & group_complete),
    .fields   (group_fields),
    .advance  (load_pick),
    .any      (pick_any),
    .onehot   (pick_onehot),
    .index    (pick_index),
    .selected (pick_selected)
  );

  // successor select
  always_comb begin
    next_index = '0;
    next_selected = '0;
    for (int g = 0; g < 128; g++) begin
      next_index = next_index | ({7{group_next[g]}} & 7'(g));
      next_selected = next_selected | ({5{group_next[g]}} & group_fields[FIELDS*g +: 5]);
    end
  end

  assign next_any = |group_next;

  // next chunk
  // The picker goes first, and the successor fills the cycle when the picker has no
  // candidate yet.
  assign release_done = ~release_valid | (release_issue & release_final);
  assign load_pick = release_done & pick_any;
  assign load_next = release_done & ~pick_any & next_any;
  assign load = load_pick | load_next;
  assign load_onehot = ({128{load_pick}} & pick_onehot) | ({128{load_next}} & group_next);
  assign load_group = load_pick ? pick_index : next_index;
  assign load_beats = load_pick ? pick_selected[4:2] : next_selected[4:2];

  // output queue credit
  assign fifo_pop = beat_valid & beat_ready;
  assign credit_ok = (credit != 2'd0) | fifo_pop;
  assign issue_next = (load | (release_valid & ~release_done)) & credit_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 2'(FIFO_DEPTH);
    end else begin
      credit <= credit + 2'(fifo_pop) - 2'(issue_next);
    end
  end

  // chunk in release
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_issue <= 1'b0;
      release_new <= 1'b0;
    end else begin
      release_valid <= load | (release_valid & ~release_done);
      release_issue <= issue_next;
      release_new <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (load_pick) begin
      release_flow <= pick_selected[20:13];
      release_next_seq <= pick_selected[12:5];
      release_last <= pick_selected[1];
      release_error <= pick_selected[0];
    end else if (load_next) begin
      release_next_seq <= release_next_seq + 8'd1;
      release_last <= next_selected[1];
      release_error <= next_selected[0];
    end

    if (load) begin
      release_group <= load_group;
      release_beats <= load_beats;
      release_beat <= '0;
      release_final <= (load_beats == 3'd0);
      release_bank <= 4'b0001 << load_group[1:0];
    end else if (release_issue) begin
      release_beat <= release_beat + 3'd1;
      release_final <= (release_beat + 3'd1 == release_beats);
      release_bank <= {release_bank[2:0], release_bank[3]};
    end
  end

  assign release_row = {release_group, release_beat[2]};

  // banks, low 256 bits in the first macro
  // The crossbar never writes a bank in a cycle where it is busy with the release read.
  for (genvar k = 0; k < 4; k++) begin : gen_bank
    logic       enable;
    logic [7:0] address;

    assign bank_busy[k] = release_issue & release_bank[k];
    assign enable = bank_write[k] | bank_busy[k];
    assign address = bank_write[k] ? bank_row[8*k +: 8] : release_row;

    dsb_sram_256x256 u_low (
      .clk  (clk),
      .ce   (enable),
      .we   (bank_write[k]),
      .addr (address),
      .wd   (bank_data[512*k +: 256]),
      .rd   (bank_read[512*k +: 256])
    );

    dsb_sram_256x256 u_high (
      .clk  (clk),
      .ce   (enable),
      .we   (bank_write[k]),
      .addr (address),
      .wd   (bank_data[512*k+256 +: 256]),
      .rd   (bank_read[512*k+256 +: 256])
    );
  end

  // read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= release_issue;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= release_bank;
    read_flow <= release_flow;
    read_last <= release_last & release_final;
    read_error <= release_error;
  end

  always_comb begin
    read_data = '0;
    for (int k = 0; k < 4; k++) begin
      read_data = read_data | ({512{read_bank[k]}} & bank_read[512*k +: 512]);
    end
  end

  // output queue
  // Three entries cover the credit loop from issue to the queue's pop, so the release
  // runs at one beat per cycle while the read stream takes one.
  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : gen_fifo
    logic         entry_clock;
    logic [511:0] data;
    logic         last;
    logic [7:0]   flow;
    logic         error;

    dsb_clock_gate u_entry_gate (
      .clk     (clk),
      .en      (read_valid & (fifo_write == 2'(e))),
      .test_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= read_data;
      last <= read_last;
      flow <= read_flow;
      error <= read_error;
    end

    assign fifo_data[e] = data;
    assign fifo_last[e] = last;
    assign fifo_flow[e] = flow;
    assign fifo_error[e] = error;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
    end else begin
      if (read_valid) begin
        fifo_write <= (fifo_write == 2'(FIFO_DEPTH - 1)) ? 2'd0 : fifo_write + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read <= (fifo_read == 2'(FIFO_DEPTH - 1)) ? 2'd0 : fifo_read + 2'd1;
      end
      fifo_count <= fifo_count + 2'(read_valid) - 2'(fifo_pop);
    end
  end

  assign beat_valid = (fifo_count != 2'd0);
  // explicit select, so the unused pointer value reads entry 0 rather than X
  assign beat_data = (fifo_read == 2'd2) ? fifo_data[2] : (fifo_read == 2'd1) ? fifo_data[1] : fifo_data[0];
  assign beat_last = (fifo_read == 2'd2) ? fifo_last[2] : (fifo_read == 2'd1) ? fifo_last[1] : fifo_last[0];
  assign beat_flow = (fifo_read == 2'd2) ? fifo_flow[2] : (fifo_read == 2'd1) ? fifo_flow[1] : fifo_flow[0];
  assign beat_error = (fifo_read == 2'd2) ? fifo_error[2] : (fifo_read == 2'd1) ? fifo_error[1] : fifo_error[0];

  // checks
  // A valid group outside the release register is head exactly when its sequence is the
  // flow's release sequence, and a chunk with a complete successor is followed at once.
  for (genvar g = 0; g < 128; g++) begin : gen_check
    head_matches_sequence : assert property (@(posedge clk) disable iff (!rst_n)
      (gen_group[g].valid && !(release_valid && release_group == 7'(g)))
        |-> (gen_group[g].head == (gen_group[g].seq == flow_seq_table[8*gen_group[g].flow +: 8])));
  end

  successor_without_gap : assert property (@(posedge clk) disable iff (!rst_n)
    (release_issue && release_final && next_any && credit_ok) |=> release_issue);

  bank_write_not_busy : assert property (@(posedge clk) disable iff (!rst_n)
    (bank_write & bank_busy) == 4'd0);

  fifo_no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    !(read_valid && fifo_count == 2'(FIFO_DEPTH) && !fifo_pop));

  take_of_offered_group : assert property (@(posedge clk) disable iff (!rst_n)
    (gid_take && !core_ph_last) |-> gid_valid);

endmodule
