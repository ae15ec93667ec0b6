// Balancer: flow state and tenant affinity memories, link choice and the ring registers.
// The affinity row is read in the splitter's first lookup cycle and registered, the flow
// state is read as the command moves to the emit stage, and in the next cycle we decide the
// link from registered loads and tests and write the flow state back. Ring accesses to the
// memories take cycles that the commands leave free, and flow-state reads go first.
module dsb_bal (
  input  logic         clk_link,
  input  logic         rst_link_n,
  input  logic         scan_en,

  // splitter
  input  logic         lookup_start,
  input  logic         lookup_wait,
  input  logic [7:0]   lookup_tenant,
  input  logic [7:0]   lookup_flow,
  output logic         lookup_grant,
  input  logic         update_valid,
  input  logic [7:0]   update_flow,
  input  logic         update_write,
  input  logic [15:0]  update_chunks,
  output logic [1:0]   update_link,
  output logic [7:0]   update_seq,
  input  logic         held_valid,
  input  logic [7:0]   held_flow,
  input  logic [3:0]   chk_valid,
  input  logic         chk_write,
  input  logic [7:0]   chk_flow,
  input  logic         cmd_dropped,

  // ROB release sequence
  output logic [7:0]   rq_flow,
  input  logic [7:0]   rq_seq,

  // link metrics and queues
  input  logic [43:0]  lk_out_beats,
  input  logic [39:0]  lk_lat_avg,
  input  logic [15:0]  lk_q_valid,
  input  logic [15:0]  lk_q_write,
  input  logic [127:0] lk_q_flow,
  input  logic [63:0]  lk_cnt_unknown,
  input  logic [63:0]  lk_cnt_err,

  // write-side counters
  input  logic [15:0]  wi_cnt_early,
  input  logic [15:0]  wi_cnt_late,

  // ring registers
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [11:0]  cfg_addr,
  // no register is wider than 32 bits, so cfg_wdata[39:32] is not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]  cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         cfg_done,
  output logic [39:0]  cfg_rdata,
  output logic         cfg_err
);

  // configuration
  logic [31:0]  link_weight;
  logic [7:0]   lat_weight;
  logic [23:0]  spill_thresh;
  logic [15:0]  dropped_count;
  logic [16:0]  cpl_err_pair [2];
  logic [17:0]  cpl_err_sum;

  // ring request
  logic         request_clk;
  logic         cfg_pending;
  logic         request_write;
  logic [11:0]  request_address;
  logic [31:0]  request_data;
  logic         region_affinity;
  logic         region_flow;
  logic         weight_page;
  logic         counter_page;
  logic         metric_page;
  logic         request_error;
  logic         affinity_access;
  logic         flow_access;
  logic         register_access;
  logic         affinity_read_q;
  logic         flow_read_q;
  logic [39:0]  register_read;

  // memories
  logic         fs_ce;
  logic         fs_we;
  logic [7:0]   fs_addr;
  logic [33:0]  fs_wd;
  logic [33:0]  fs_rd;
  logic         af_ce;
  logic         af_we;
  logic [7:0]   af_addr;
  logic [31:0]  af_rd;
  logic [255:0] flow_valid;
  logic [255:0] affinity_valid;
  logic         flow_valid_q;
  logic         affinity_valid_q;

  // affinity of the command in lookup
  logic         affinity_fresh;
  logic         affinity_clk;
  logic         default_tenant;
  logic [31:0]  affinity_word;
  logic [23:0]  threshold;
  logic [23:0]  aff_thresh;
  logic [3:0]   aff_enable;
  logic         aff_home;
  logic         aff_spill;
  logic         aff_home_tie;
  logic         aff_far_tie;
  logic [3:0]   under_q;

  // loads
  logic [79:0]  load;
  logic [15:0]  load_less;

  // outstanding test
  logic [15:0]  queue_match;
  logic         held_q;
  logic         queue_q;
  logic [7:0]   rq_seq_q;

  // write-back
  logic [33:0]  flow_word;
  logic [1:0]   old_link;
  logic [7:0]   old_seq;
  logic [15:0]  old_chunks;
  logic [7:0]   old_moves;
  logic         outstanding;
  logic [1:0]   choice;
  logic [1:0]   new_link;
  logic         changed;
  logic [7:0]   new_seq;
  logic [15:0]  new_chunks;
  logic [7:0]   new_moves;

  // ring request latch
  dsb_clock_gate u_request_gate (
    .clk     (clk_link),
    .en      (cfg_req),
    .test_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write   <= cfg_write;
    request_address <= cfg_addr;
    request_data    <= cfg_wdata[31:0];
  end

  // register map
  assign region_affinity = request_address[11:8] == 4'h0;
  assign region_flow     = request_address[11:8] == 4'h1;
  assign weight_page     = (request_address[11:3] == 9'h040) & (request_address[2:0] <= 3'd5);
  assign counter_page    = request_address[11:3] == 9'h042;
  assign metric_page     = request_address[11:3] == 9'h044;

  assign request_error = ~(region_affinity | region_flow | weight_page | counter_page | metric_page) |
                         (request_write & ~(region_affinity | weight_page));

  // Flow-state reads go before lookups, so the ring is served while commands stream.
  assign affinity_access = cfg_pending & region_affinity & ~lookup_start;
  assign flow_access     = cfg_pending & region_flow & ~request_write & ~update_valid;
  assign register_access = cfg_pending & ~region_affinity & (~region_flow | request_write);

  always_ff @(posedge clk_link) begin
    if (!rst_link_n) begin
      cfg_pending     <= 1'b0;
      affinity_read_q <= 1'b0;
      flow_read_q     <= 1'b0;
      cfg_done        <= 1'b0;
      cfg_err         <= 1'b0;
      cfg_rdata       <= 40'd0;
    end else begin
      cfg_pending     <= cfg_req | (cfg_pending & ~affinity_access & ~flow_access & ~register_access);
      affinity_read_q <= affinity_access & ~request_write;
      flow_read_q     <= flow_access;
      cfg_done        <= register_access | (affinity_access & request_write) | affinity_read_q | flow_read_q;

      if (register_access) begin
        cfg_err   <= request_error;
        cfg_rdata <= request_error ? 40'd0 : register_read;
      end else if (affinity_access | flow_access) begin
        cfg_err   <= 1'b0;
        cfg_rdata <= 40'd0;
      end else if (affinity_read_q) begin
        cfg_rdata <= {8'd0, affinity_word};
      end else if (flow_read_q) begin
        cfg_rdata <= {6'd0, flow_word};
      end
    end
  end

  // register reads
  assign cpl_err_sum = {1'b0, cpl_err_pair[0]} + {1'b0, cpl_err_pair[1]};

  always_comb begin
    register_read = 40'd0;
    if (weight_page) begin
      if (request_address[2] == 1'b0) begin
        register_read[7:0] = link_weight[request_address[1:0]*8 +: 8];
      end else if (request_address[0] == 1'b0) begin
        register_read[7:0] = lat_weight;
      end else begin
        register_read[23:0] = spill_thresh;
      end
    end else if (counter_page) begin
      case (request_address[2:0])
        3'd0:    register_read[15:0] = dropped_count;
        3'd1:    register_read[15:0] = wi_cnt_early;
        3'd2:    register_read[15:0] = wi_cnt_late;
        3'd3:    register_read[15:0] = (|cpl_err_sum[17:16]) ? 16'hffff : cpl_err_sum[15:0];
        default: register_read[15:0] = lk_cnt_unknown[request_address[1:0]*16 +: 16];
      endcase
    end else if (metric_page) begin
      if (request_address[2] == 1'b0) begin
        register_read[19:0] = load[request_address[1:0]*20 +: 20];
      end else begin
        register_read[9:0] = lk_lat_avg[request_address[1:0]*10 +: 10];
      end
    end
  end

  // register writes and counters
  always_ff @(posedge clk_link) begin
    if (!rst_link_n) begin
      link_weight   <= {4{8'd1}};
      lat_weight    <= 8'd1;
      spill_thresh  <= 24'd1024;
      dropped_count <= 16'd0;
      cpl_err_pair  <= '{17'd0, 17'd0};
    end else begin
      if (register_access & request_write & ~request_error) begin
        if (request_address[2] == 1'b0) begin
          // Decode the link rather than index the part-select. Yosys writes a variable
          // part-select on the left as a select at a negative offset, which Verilator misreads.
          for (int n = 0; n < 4; n++) begin
            if (request_address[1:0] == 2'(n)) begin
              link_weight[n*8 +: 8] <= request_data[7:0];
            end
          end
        end else if (request_address[0] == 1'b0) begin
          lat_weight <= request_data[7:0];
        end else begin
          spill_thresh <= request_data[23:0];
        end
      end

      if (cmd_dropped & ~(&dropped_count)) begin
        dropped_count <= dropped_count + 16'd1;
      end

      cpl_err_pair[0] <= {1'b0, lk_cnt_err[15:0]} + {1'b0, lk_cnt_err[31:16]};
      cpl_err_pair[1] <= {1'b0, lk_cnt_err[47:32]} + {1'b0, lk_cnt_err[63:48]};
    end
  end

  // flow-state memory
  assign lookup_grant = ~update_valid & ~(cfg_pending & region_flow & ~request_write);

  assign fs_ce   = update_valid | flow_access | (lookup_wait & lookup_grant);
  assign fs_we   = update_valid;
  assign fs_addr = update_valid ? update_flow : (flow_access ? request_address[7:0] : lookup_flow);

  dsb_sram_256x34 u_flow_state (
    .clk  (clk_link),
    .ce   (fs_ce),
    .we   (fs_we),
    .addr (fs_addr),
    .wd   (fs_wd),
    .rd   (fs_rd)
  );

  // affinity memory
  assign af_ce   = lookup_start | affinity_access;
  assign af_we   = affinity_access & request_write;
  assign af_addr = lookup_start ? lookup_tenant : request_address[7:0];

  dsb_sram_256x32 u_affinity (
    .clk  (clk_link),
    .ce   (af_ce),
    .we   (af_we),
    .addr (af_addr),
    .wd   (request_data[31:0]),
    .rd   (af_rd)
  );

  // valid vectors
  always_ff @(posedge clk_link) begin
    if (!rst_link_n) begin
      flow_valid     <= 256'd0;
      affinity_valid <= 256'd0;
    end else begin
      if (update_valid) begin
        flow_valid[update_flow] <= 1'b1;
      end
      if (af_we) begin
        affinity_valid[request_address[7:0]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_link) begin
    if (!rst_link_n) begin
      flow_valid_q     <= 1'b0;
      affinity_valid_q <= 1'b0;
      affinity_fresh   <= 1'b0;
    end else begin
      flow_valid_q     <= flow_valid[flow_access ? request_address[7:0] : lookup_flow];
      affinity_valid_q <= affinity_valid[af_addr];
      affinity_fresh   <= lookup_start;
    end
  end

  // affinity row, or the default row of an unwritten tenant
  assign default_tenant = affinity_fresh ? lookup_tenant[0] : request_address[0];
  assign affinity_word  = affinity_valid_q ? af_rd : {spill_thresh, 4'b1111, default_tenant, 3'b100};

  dsb_clock_gate u_affinity_gate (
    .clk     (clk_link),
    .en      (affinity_fresh),
    .test_en (scan_en),
    .gclk    (affinity_clk)
  );

  always_ff @(posedge affinity_clk) begin
    aff_thresh   <= affinity_word[31:8];
    aff_enable   <= (|affinity_word[7:4]) ? affinity_word[7:4] : 4'b1111;
    aff_home     <= affinity_word[3];
    aff_spill    <= affinity_word[2];
    aff_home_tie <= affinity_word[1];
    aff_far_tie  <= affinity_word[0];
  end

  // loads and threshold tests, refreshed while the command waits
  dsb_bal_load u_load (
    .clk_link     (clk_link),
    .rst_link_n   (rst_link_n),
    .link_weight  (link_weight),
    .lat_weight   (lat_weight),
    .lk_out_beats (lk_out_beats),
    .lk_lat_avg   (lk_lat_avg),
    .load         (load),
    .load_less    (load_less)
  );

  assign threshold = affinity_fresh ? affinity_word[31:8] : aff_thresh;

  always_ff @(posedge clk_link) begin
    for (int n = 0; n < 4; n++) begin
      under_q[n] <= {4'd0, load[n*20 +: 20]} <= threshold;
    end
  end

  // outstanding test, sampled in the cycle before the decision
  assign rq_flow = lookup_flow;

  for (genvar k = 0; k < 16; k++) begin : g_queue
    assign queue_match[k] = lk_q_valid[k] & lk_q_write[k] & (lk_q_flow[k*8 +: 8] == lookup_flow);
  end

  always_ff @(posedge clk_link) begin
    rq_seq_q <= rq_seq;
    held_q   <= (held_valid & (held_flow == lookup_flow)) |
                ((|chk_valid) & chk_write & (chk_flow == lookup_flow));
    queue_q  <= |queue_match;
  end

  // decision and write-back
  assign flow_word  = flow_valid_q ? fs_rd : 34'd0;
  assign old_link   = flow_word[33:32];
  assign old_seq    = flow_word[31:24];
  assign old_chunks = flow_word[23:8];
  assign old_moves  = flow_word[7:0];

  assign outstanding = flow_valid_q & ((old_seq != rq_seq_q) | held_q | queue_q);

  dsb_bal_choice u_choice (
    .enable    (aff_enable),
    .under     (under_q),
    .home      (aff_home),
    .spill     (aff_spill),
    .home_tie  (aff_home_tie),
    .far_tie   (aff_far_tie),
    .load_less (load_less),
    .link      (choice)
  );

  assign new_link   = outstanding ? old_link : choice;
  assign changed    = flow_valid_q & (new_link != old_link);
  assign new_seq    = old_seq + (update_write ? 8'd0 : update_chunks[7:0]);
  assign new_chunks = old_chunks + update_chunks;
  assign new_moves  = old_moves + {7'd0, changed & ~(&old_moves)};

  assign fs_wd       = {new_link, new_seq, new_chunks, new_moves};
  assign update_link = new_link;
  assign update_seq  = old_seq;

endmodule
