// Top-level testbench of dsb, one run per +test=NAME
module dsb_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dsb_ref_pkg::*;
  import dsb_bench_pkg::*;

  // clocks

  real period_ns = 0.941176;
  real core_period = 0.941176;
  real ring_period = 5.0;
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  event core_sample;
  event ring_sample;
  longint core_edge = 0;
  longint ring_edge = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    core_period = period_ns;
    forever begin
      #(core_period * 0.375 * 1ns);
      ->core_sample;
      #(core_period * 0.125 * 1ns);
      clk_core = 1'b1;
      #(core_period * 0.5 * 1ns);
      clk_core = 1'b0;
    end
  end

  // The ring clock starts off the core grid so that the two never line up.
  initial begin
    #(0.37ns);
    forever begin
      #((ring_period * 0.5 - 0.5) * 1ns);
      ->ring_sample;
      #(0.5ns);
      clk_ring = 1'b1;
      #(ring_period * 0.5 * 1ns);
      clk_ring = 1'b0;
    end
  end

  // Both resets fall just after time zero, so that the block sees an edge on
  // them before its first clock edge.
  initial begin
    #(1ps);
    rst_n = 1'b0;
    rst_ring_n = 1'b0;
  end

  // block inputs

  logic rst_n = 1'b1;
  logic rst_ring_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic trn_rd_tready = 1'b0;
  logic trn_wr_tvalid = 1'b0;
  logic [511:0] trn_wr_tdata = '0;
  logic trn_wr_tlast = 1'b0;
  logic cmd_valid = 1'b0;
  logic [127:0] cmd_data = '0;
  logic req_ready [4];
  logic cpl_valid [4];
  logic [5:0] cpl_tag [4];
  logic [511:0] cpl_data [4];
  logic cpl_last [4];
  logic cpl_err [4];
  logic ring_in_valid = 1'b0;
  logic [63:0] ring_in_data = '0;

  // block outputs

  wire [7:0] scan_out;
  wire phase_link;
  wire phase_cmd;
  wire trn_rd_tvalid;
  wire [511:0] trn_rd_tdata;
  wire trn_rd_tlast;
  wire [7:0] trn_rd_tid;
  wire trn_rd_tuser;
  wire trn_wr_tready;
  wire cmd_ready;
  wire req_valid [4];
  wire [67:0] req_hdr [4];
  wire [511:0] req_data [4];
  wire req_last [4];
  wire cpl_ready [4];
  wire ring_out_valid;
  wire [63:0] ring_out_data;

  initial begin
    for (int n = 0; n < 4; n++) begin
      req_ready[n] = 1'b0;
      cpl_valid[n] = 1'b0;
      cpl_tag[n] = '0;
      cpl_data[n] = '0;
      cpl_last[n] = 1'b0;
      cpl_err[n] = 1'b0;
    end
  end

  dsb dut (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .rst_n(rst_n),
    .rst_ring_n(rst_ring_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .phase_link(phase_link),
    .phase_cmd(phase_cmd),
    .trn_rd_tvalid(trn_rd_tvalid),
    .trn_rd_tready(trn_rd_tready),
    .trn_rd_tdata(trn_rd_tdata),
    .trn_rd_tlast(trn_rd_tlast),
    .trn_rd_tid(trn_rd_tid),
    .trn_rd_tuser(trn_rd_tuser),
    .trn_wr_tvalid(trn_wr_tvalid),
    .trn_wr_tready(trn_wr_tready),
    .trn_wr_tdata(trn_wr_tdata),
    .trn_wr_tlast(trn_wr_tlast),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .lnk0_req_valid(req_valid[0]),
    .lnk0_req_ready(req_ready[0]),
    .lnk0_req_hdr(req_hdr[0]),
    .lnk0_req_data(req_data[0]),
    .lnk0_req_last(req_last[0]),
    .lnk0_cpl_valid(cpl_valid[0]),
    .lnk0_cpl_ready(cpl_ready[0]),
    .lnk0_cpl_tag(cpl_tag[0]),
    .lnk0_cpl_data(cpl_data[0]),
    .lnk0_cpl_last(cpl_last[0]),
    .lnk0_cpl_err(cpl_err[0]),
    .lnk1_req_valid(req_valid[1]),
    .lnk1_req_ready(req_ready[1]),
    .lnk1_req_hdr(req_hdr[1]),
    .lnk1_req_data(req_data[1]),
    .lnk1_req_last(req_last[1]),
    .lnk1_cpl_valid(cpl_valid[1]),
    .lnk1_cpl_ready(cpl_ready[1]),
    .lnk1_cpl_tag(cpl_tag[1]),
    .lnk1_cpl_data(cpl_data[1]),
    .lnk1_cpl_last(cpl_last[1]),
    .lnk1_cpl_err(cpl_err[1]),
    .lnk2_req_valid(req_valid[2]),
    .lnk2_req_ready(req_ready[2]),
    .lnk2_req_hdr(req_hdr[2]),
    .lnk2_req_data(req_data[2]),
    .lnk2_req_last(req_last[2]),
    .lnk2_cpl_valid(cpl_valid[2]),
    .lnk2_cpl_ready(cpl_ready[2]),
    .lnk2_cpl_tag(cpl_tag[2]),
    .lnk2_cpl_data(cpl_data[2]),
    .lnk2_cpl_last(cpl_last[2]),
    .lnk2_cpl_err(cpl_err[2]),
    .lnk3_req_valid(req_valid[3]),
    .lnk3_req_ready(req_ready[3]),
    .lnk3_req_hdr(req_hdr[3]),
    .lnk3_req_data(req_data[3]),
    .lnk3_req_last(req_last[3]),
    .lnk3_cpl_valid(cpl_valid[3]),
    .lnk3_cpl_ready(cpl_ready[3]),
    .lnk3_cpl_tag(cpl_tag[3]),
    .lnk3_cpl_data(cpl_data[3]),
    .lnk3_cpl_last(cpl_last[3]),
    .lnk3_cpl_err(cpl_err[3]),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // bench state

  string test_name = "";
  bit trace = 1'b0;
  dsb_reference model;
  dsb_link_model link [4];
  bit finished = 1'b0;
  realtime watchdog_ns = 200000.0;

  // core port drivers
  logic [127:0] cmd_queue [$];
  int cmd_gap_percent = 0;
  bit cmd_presenting = 1'b0;
  logic [127:0] cmd_word = '0;
  int commands_accepted = 0;
  int total_commands = 0;
  int commands_sent = 0;
  longint accepted_edge = 0;

  logic [511:0] wr_queue_data [$];
  bit wr_queue_last [$];
  int wr_gap_percent = 0;
  bit wr_presenting = 1'b0;
  logic [511:0] wr_word = '0;
  bit wr_word_last = 1'b0;
  int wr_beats_taken = 0;
  int wr_last_edges = 0;
  longint wr_last_edge = 0;
  longint wr_beat_edges [$];
  bit record_beats = 1'b0;

  int rd_ready_percent = 100;
  bit rd_ready_toggle = 1'b0;
  bit rd_ready_now = 1'b0;
  int rd_beats_taken = 0;
  longint rd_last_edge = 0;
  int tid_switches = 0;
  int stall_reports = 0;
  logic [7:0] last_rd_tid = '0;
  longint rd_beat_edges [$];
  bit measure_latency = 1'b0;
  int gap_flow = -1;
  longint gap_last_edge = -1;
  int gap_beats = 0;

  // reset tracking
  localparam int RS_ASSERTED = 1;
  localparam int RS_RELEASING = 2;
  localparam int RS_RUN = 3;
  int reset_state = RS_ASSERTED;
  longint reset_fall_edge = 0;
  longint reset_rise_edge = 0;
  longint release_edge = 0;
  int release_count = 0;
  string release_links = "";
  string release_commands = "";
  bit core_reset_seen = 1'b0;
  bit link_reset_seen [4];
  bit reset_traffic = 1'b0;

  // previous sample, for the port timing rules
  bit previous_sampled = 1'b0;
  bit previous_link_edge = 1'b0;
  bit previous_cmd_edge = 1'b0;
  logic previous_req_valid [4];
  logic [67:0] previous_req_hdr [4];
  logic [511:0] previous_req_data [4];
  logic previous_req_last [4];
  logic previous_cpl_ready [4];
  logic previous_cmd_ready = 1'b0;
  bit previous_rd_valid = 1'b0;
  bit previous_rd_taken = 1'b0;
  logic [511:0] previous_rd_data = '0;
  logic [7:0] previous_rd_tid = '0;
  logic previous_rd_last = 1'b0;
  logic previous_rd_user = 1'b0;
  bit last_edge_was_link = 1'b0;
  int edges_since_cmd = 0;

  // inputs held only between clk_link or clk_cmd edges
  bit glitch_cpl = 1'b0;
  bit glitch_cmd = 1'b0;
  logic [127:0] glitch_cmd_word = '0;
  bit glitch_req_ready = 1'b0;

  // address space handed out to commands
  logic [63:0] next_address = 64'h0000_0100_0000_0000;

  initial begin
    for (int n = 0; n < 4; n++) begin
      link_reset_seen[n] = 1'b0;
      previous_req_valid[n] = 1'b0;
      previous_req_hdr[n] = '0;
      previous_req_data[n] = '0;
      previous_req_last[n] = 1'b0;
      previous_cpl_ready[n] = 1'b0;
    end
  end

  // failures

  function automatic void fail(string message);
    model.fail(message);
  endfunction

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    begin
      int link_beats;
      link_beats = 0;
      for (int n = 0; n < 4; n++) link_beats += link[n].beats_taken;
      $display("%t %s: %0d commands, %0d trn_rd and %0d trn_wr beats, %0d link beats, %0d ring answers, %0d resets",
               $realtime, test_name, total_commands, rd_beats_taken, wr_beats_taken, link_beats,
               ring_answer_count + ring_busy_count + ring_error_count, release_count);
    end
    // The verdict line goes first, since Verilator ends the run at $error.
    if (model.errors != 0) begin
      $display("BENCH FAIL");
      $error("%s: %0d checks failed", test_name, model.errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  initial begin
    forever begin
      #(1000ns);
      if (model != null) begin
        if (model.errors >= model.max_errors) begin
          $display("%t stopping after %0d failures", $realtime, model.errors);
          finish_run();
        end
      end
      if ($realtime > watchdog_ns * 1ns) begin
        fail($sformatf("watchdog: run still going at %0.0f ns", watchdog_ns));
        finish_run();
      end
    end
  end

  // resets seen by the bench

  function automatic void check_ports_quiet(string when);
    if (trn_rd_tvalid !== 1'b0) fail($sformatf("trn_rd_tvalid = %b %s", trn_rd_tvalid, when));
    if (trn_wr_tready !== 1'b0) fail($sformatf("trn_wr_tready = %b %s", trn_wr_tready, when));
    if (cmd_ready !== 1'b0) fail($sformatf("cmd_ready = %b %s", cmd_ready, when));
    for (int n = 0; n < 4; n++) begin
      if (req_valid[n] !== 1'b0) fail($sformatf("lnk%0d_req_valid = %b %s", n, req_valid[n], when));
      if (cpl_ready[n] !== 1'b0) fail($sformatf("lnk%0d_cpl_ready = %b %s", n, cpl_ready[n], when));
    end
  endfunction

  always @(negedge rst_n) begin
    reset_state = RS_ASSERTED;
    reset_fall_edge = core_edge;
    core_reset_seen = 1'b1;
    for (int n = 0; n < 4; n++) begin
      link_reset_seen[n] = 1'b1;
      if (link[n] != null) link[n].reset(core_edge / 2);
    end
    if (model != null) model.reset_core();
    cmd_queue.delete();
    cmd_presenting = 1'b0;
    commands_accepted = 0;
    commands_sent = 0;
    wr_queue_data.delete();
    wr_queue_last.delete();
    wr_presenting = 1'b0;
    gap_flow = -1;
    #(1ps);
    if (model != null) check_ports_quiet("just after rst_n fell");
  end

  always @(posedge rst_n) begin
    if (reset_state == RS_ASSERTED) begin
      reset_state = RS_RELEASING;
      reset_rise_edge = core_edge + 1;
    end
  end

  // core engine: sample just before each clk_core edge, drive just after it

  initial begin
    forever begin
      @(core_sample);
      if (model != null) core_observe();
      @(posedge clk_core);
      core_edge++;
      #(core_period * 0.125 * 1ns);
      if (model != null) core_drive();
    end
  end

  // the last clk_core edge seen with test_mode high; a scan shift loads the phase flops
  longint test_mode_edge = -100;

  function automatic void check_reset_state(longint edge_now);
    if (test_mode !== 1'b0) test_mode_edge = edge_now;
    if (reset_state == RS_ASSERTED || reset_state == RS_RELEASING) begin
      if (reset_state == RS_ASSERTED || phase_link !== 1'b0) check_ports_quiet("during reset");
      if (edge_now - reset_fall_edge > 2 && edge_now - test_mode_edge > 2 &&
          (phase_link !== 1'b1 || phase_cmd !== 1'b1) && reset_state == RS_ASSERTED)
        fail($sformatf("phase_link %b phase_cmd %b during reset, expected both high", phase_link, phase_cmd));
      if (reset_state == RS_RELEASING && phase_link === 1'b0) begin
        longint count;
        release_edge = edge_now - 1;
        count = release_edge - reset_rise_edge + 1;
        if (count < 34 || count > 38)
          fail($sformatf("domains left reset %0d clk_core edges after rst_n rose, expected 34 to 38", count));
        if (phase_cmd !== 1'b0) fail("phase_cmd high in the first cycle after reset");
        reset_state = RS_RUN;
        release_count++;
        release_links = "0";
        release_commands = phase_cmd === 1'b0 ? "0" : "x";
      end else if (reset_state == RS_RELEASING && phase_link !== 1'b1) begin
        fail($sformatf("phase_link %b while releasing reset", phase_link));
      end else if (reset_state == RS_RELEASING && edge_now - reset_rise_edge > 60) begin
        fail("domains still in reset 60 clk_core cycles after rst_n rose");
        reset_state = RS_RUN;
        release_edge = edge_now - 1;
      end
    end else if (reset_state == RS_RUN) begin
      longint k;
      k = edge_now - release_edge;
      if (k <= 12) begin
        release_links = {release_links, phase_link === 1'b1 ? "1" : phase_link === 1'b0 ? "0" : "x"};
        release_commands = {release_commands, phase_cmd === 1'b1 ? "1" : phase_cmd === 1'b0 ? "0" : "x"};
        if (k == 12 && test_name == "clocks")
          $display("%t clocks: from release %0d, phase_link %s phase_cmd %s", $realtime, release_count,
                   release_links, release_commands);
      end
      if (phase_link !== ((k % 2) == 0) || phase_cmd !== ((k % 4) == 0))
        fail($sformatf("phase_link %b phase_cmd %b in cycle %0d after reset, expected %b %b", phase_link,
                       phase_cmd, k, (k % 2) == 0, (k % 4) == 0));
    end
  endfunction

  // Link and command outputs may change only after a clk_link or clk_cmd edge.
  function automatic void check_port_timing();
    bit both_run;
    both_run = previous_sampled && reset_state == RS_RUN && !core_reset_seen;
    if (both_run && !previous_link_edge) begin
      for (int n = 0; n < 4; n++) begin
        if (req_valid[n] !== previous_req_valid[n] || req_hdr[n] !== previous_req_hdr[n] ||
            req_data[n] !== previous_req_data[n] || req_last[n] !== previous_req_last[n])
          fail($sformatf("lnk%0d_req_* changed after a clk_core edge that is not a clk_link edge", n));
        if (cpl_ready[n] !== previous_cpl_ready[n])
          fail($sformatf("lnk%0d_cpl_ready changed after a clk_core edge that is not a clk_link edge", n));
      end
    end
    if (both_run && !previous_cmd_edge && cmd_ready !== previous_cmd_ready)
      fail("cmd_ready changed after a clk_core edge that is not a clk_cmd edge");
  endfunction

  function automatic void save_previous(bit link_now, bit cmd_now);
    previous_sampled = 1'b1;
    previous_link_edge = link_now;
    previous_cmd_edge = cmd_now;
    for (int n = 0; n < 4; n++) begin
      previous_req_valid[n] = req_valid[n];
      previous_req_hdr[n] = req_hdr[n];
      previous_req_data[n] = req_data[n];
      previous_req_last[n] = req_last[n];
      previous_cpl_ready[n] = cpl_ready[n];
    end
    previous_cmd_ready = cmd_ready;
  endfunction

  function automatic void observe_read_port(longint edge_now);
    bit taken;
    if (reset_state == RS_RUN && !core_reset_seen) begin
      if (trn_rd_tvalid !== 1'b0 && trn_rd_tvalid !== 1'b1) fail("trn_rd_tvalid unknown");
      if (previous_rd_valid && !previous_rd_taken) begin
        if (trn_rd_tvalid !== 1'b1)
          fail("trn_rd_tvalid fell before its beat was taken");
        else if (trn_rd_tdata !== previous_rd_data || trn_rd_tid !== previous_rd_tid ||
                 trn_rd_tlast !== previous_rd_last || trn_rd_tuser !== previous_rd_user)
          fail("trn_rd beat changed while waiting for tready");
      end
    end
    taken = (trn_rd_tvalid === 1'b1) && rd_ready_now && reset_state == RS_RUN;
    if (taken) begin
      if (trace) $display("%t trace trn_rd tid %0d last %b user %b data %s", $realtime, trn_rd_tid, trn_rd_tlast,
                          trn_rd_tuser, hex512(trn_rd_tdata));
      model.read_beat(trn_rd_tdata, trn_rd_tid, trn_rd_tlast, trn_rd_tuser, edge_now, measure_latency);
      rd_beats_taken++;
      rd_last_edge = edge_now;
      if (trn_rd_tid !== last_rd_tid) tid_switches++;
      last_rd_tid = trn_rd_tid;
      if (record_beats) rd_beat_edges.push_back(edge_now);
      if (gap_flow >= 0 && trn_rd_tid === 8'(gap_flow)) begin
        if (gap_last_edge >= 0 && edge_now != gap_last_edge + 1)
          fail($sformatf("trn_rd: %0d idle cycles between complete single-beat chunks of flow %0d",
                         edge_now - gap_last_edge - 1, gap_flow));
        gap_last_edge = edge_now;
        gap_beats++;
      end
    end
    // A stall while a chunk has been whole at its flow's head for longer than
    // the completion latency points at the release path rather than the hosts.
    if (record_beats && rd_ready_now && trn_rd_tvalid !== 1'b1 && reset_state == RS_RUN) begin
      dsb_chunk waiting;
      waiting = model.oldest_ready_head();
      if (waiting != null) begin
        if (edge_now - waiting.last_cpl_cycle > 10 && stall_reports < 5) begin
          stall_reports++;
          $display("%t trn_rd idle while chunk %h of flow %0d has been whole for %0d clk_core cycles", $realtime,
                   waiting.address, waiting.flow, edge_now - waiting.last_cpl_cycle);
        end
      end
    end
    previous_rd_valid = (trn_rd_tvalid === 1'b1);
    previous_rd_taken = taken;
    previous_rd_data = trn_rd_tdata;
    previous_rd_tid = trn_rd_tid;
    previous_rd_last = trn_rd_tlast;
    previous_rd_user = trn_rd_tuser;
  endfunction

  function automatic void observe_write_port(longint edge_now);
    if (reset_state == RS_RUN && !core_reset_seen && trn_wr_tready !== 1'b0 && trn_wr_tready !== 1'b1)
      fail("trn_wr_tready unknown");
    if (wr_presenting && trn_wr_tready === 1'b1 && reset_state == RS_RUN) begin
      if (trace) $display("%t trace trn_wr last %b data %s", $realtime, wr_word_last, hex512(wr_word));
      model.take_write_beat(wr_word, wr_word_last);
      wr_beats_taken++;
      if (wr_word_last) begin
        wr_last_edges++;
        wr_last_edge = edge_now;
      end
      if (record_beats) wr_beat_edges.push_back(edge_now);
      wr_presenting = 1'b0;
    end
    if (!wr_presenting && wr_queue_data.size() != 0 && !random_chance(wr_gap_percent)) begin
      wr_word = wr_queue_data.pop_front();
      wr_word_last = wr_queue_last.pop_front();
      wr_presenting = 1'b1;
    end
  endfunction

  function automatic void observe_command_port(longint edge_now);
    if (reset_state == RS_RUN && !core_reset_seen && cmd_ready !== 1'b0 && cmd_ready !== 1'b1)
      fail("cmd_ready unknown");
    if (cmd_presenting && cmd_ready === 1'b1 && reset_state == RS_RUN) begin
      if (trace) $display("%t trace cmd %h", $realtime, cmd_word);
      void'(model.accept_command(cmd_word, $realtime));
      commands_accepted++;
      total_commands++;
      accepted_edge = edge_now;
      cmd_presenting = 1'b0;
    end
    if (!cmd_presenting && cmd_queue.size() != 0 && !random_chance(cmd_gap_percent)) begin
      cmd_word = cmd_queue.pop_front();
      cmd_presenting = 1'b1;
    end
  endfunction

  function automatic void core_observe();
    bit link_now;
    bit cmd_now;
    longint edge_now;
    edge_now = core_edge + 1;
    link_now = (phase_link === 1'b1);
    cmd_now = (phase_cmd === 1'b1);
    check_reset_state(edge_now);
    check_port_timing();
    observe_read_port(edge_now);
    observe_write_port(edge_now);
    if (cmd_now) observe_command_port(edge_now);
    if (link_now) begin
      for (int n = 0; n < 4; n++) begin
        if (trace && req_valid[n] === 1'b1 && link[n].req_ready && reset_state == RS_RUN)
          $display("%t trace lnk%0d req hdr %h last %b data %s", $realtime, n, req_hdr[n], req_last[n],
                   hex512(req_data[n]));
        if (trace && link[n].cpl_valid && cpl_ready[n] === 1'b1 && reset_state == RS_RUN)
          $display("%t trace lnk%0d cpl tag %0d last %b err %b data %s", $realtime, n, link[n].cpl_tag,
                   link[n].cpl_last, link[n].cpl_err, hex512(link[n].cpl_data));
        link[n].link_edge(req_valid[n], req_hdr[n], req_data[n], req_last[n], cpl_ready[n], edge_now,
                          link_reset_seen[n], reset_state == RS_RUN);
        link_reset_seen[n] = 1'b0;
        if (glitch_req_ready) link[n].req_ready = 1'b0;
      end
    end
    if (rd_ready_toggle) rd_ready_now = !rd_ready_now;
    else rd_ready_now = random_chance(rd_ready_percent);
    save_previous(link_now, cmd_now);
    last_edge_was_link = link_now;
    edges_since_cmd = cmd_now ? 0 : edges_since_cmd + 1;
    core_reset_seen = 1'b0;
  endfunction

  function automatic void core_drive();
    bit junk;
    junk = reset_traffic && rst_n === 1'b0;
    trn_rd_tready = rd_ready_now || junk;
    trn_wr_tvalid = wr_presenting || junk;
    trn_wr_tdata = junk ? beat_data(64'(core_edge), KIND_JUNK) : wr_word;
    trn_wr_tlast = junk ? 1'b1 : wr_word_last;
    cmd_valid = cmd_presenting || junk;
    cmd_data = junk ? make_command(1'b0, 8'd0, 8'd0, 64'hdead_0000_0000_0000, 32'd64) : cmd_word;
    for (int n = 0; n < 4; n++) begin
      req_ready[n] = link[n].req_ready || junk;
      cpl_valid[n] = link[n].cpl_valid || junk;
      cpl_tag[n] = junk ? 6'd63 : link[n].cpl_tag;
      cpl_data[n] = link[n].cpl_data;
      cpl_last[n] = link[n].cpl_last || junk;
      cpl_err[n] = link[n].cpl_err;
    end

    // Held only for clk_core cycles that end without a clk_link or clk_cmd
    // edge, so the block must never take them.
    if (glitch_cmd) begin
      cmd_valid = (edges_since_cmd != 3);
      cmd_data = glitch_cmd_word;
    end
    for (int n = 0; n < 4; n++) begin
      if (glitch_cpl) begin
        cpl_valid[n] = last_edge_was_link;
        cpl_tag[n] = 6'd60 + 6'(n);
        cpl_last[n] = 1'b1;
        cpl_err[n] = 1'b0;
      end
      if (glitch_req_ready) req_ready[n] = last_edge_was_link;
    end
  endfunction

  // ring engine

  localparam int SLOT_FREE = 0;
  localparam int SLOT_EXACT = 1;
  localparam int SLOT_BUSY_OR_TAKEN = 2;
  localparam int SLOT_LOOSE = 3;

  logic [63:0] ring_tx [$];
  int ring_fill_percent = 0;
  bit ring_presenting = 1'b0;
  logic [63:0] ring_word = '0;
  int slot_kind = SLOT_FREE;
  logic [63:0] slot_message = '0;
  logic [63:0] slot_request = '0;
  bit access_pending = 1'b0;
  logic [63:0] access_request = '0;
  longint access_edge = 0;
  realtime access_time = 0.0;
  realtime slot_time = 0.0;
  logic [63:0] maybe_requests [$];
  longint maybe_until = 0;
  longint busy_allowed_until = 0;
  longint loose_until = 0;
  bit ring_in_reset = 1'b0;
  bit ring_reset_seen = 1'b0;

  // what became of the last request the bench sent
  bit ring_result_valid = 1'b0;
  logic [63:0] ring_result = '0;
  realtime ring_result_time = 0.0;
  realtime ring_taken_time = 0.0;
  longint ring_taken_edge = 0;
  logic [63:0] ring_log [$];
  bit ring_logging = 1'b0;
  int ring_pass_count = 0;
  int ring_busy_count = 0;
  int ring_error_count = 0;
  int ring_answer_count = 0;

  function automatic logic [63:0] filler_message();
    logic [3:0] destination;
    destination = 4'(random_range(0, 14));
    if (destination >= NODE_ID) destination = destination + 4'd1;
    return {destination, 4'(random32()), 4'(random32()), 12'(random32()), 8'(random32()), 32'(random32())};
  endfunction

  function automatic bit answer_matches(logic [63:0] request, logic [63:0] answer);
    logic [3:0] op;
    op = (request[55:52] == OP_WRITE) ? OP_WRITE_ACK : OP_READ_DATA;
    return answer[63:60] == request[59:56] && answer[59:56] == NODE_ID && answer[55:52] == op &&
           answer[51:40] == request[51:40];
  endfunction

  // An answer to a request that arrived while the node was leaving reset.
  function automatic bit take_maybe_answer(logic [63:0] answer);
    foreach (maybe_requests[i]) begin
      if (answer_matches(maybe_requests[i], answer)) begin
        maybe_requests.delete(i);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The answer registers load while the ring side sees the acknowledge, which
  // clk_link raises only as the access ends and drops only once the request
  // has fallen, and the answer leaves once the acknowledge has fallen again.
  // That takes two passes through each side's two-flop synchronizer, at
  // least one cycle of its clock each. The ring side drops its request a
  // cycle after the rise and sends a cycle after the fall. The clk_link side
  // takes five cycles to start the access, carry it out in the balancer,
  // acknowledge it and drop the acknowledge. The bench sees the answer at the
  // next sample.
  function automatic void check_handshake(logic [63:0] answer);
    real shortest;
    shortest = 5.0 * ring_period + 7.0 * 2.0 * core_period;
    if ($realtime - access_time < shortest * 1ns)
      fail($sformatf("ring: answer %h %0.1f ns after its request, before the handshake could finish (%0.1f ns)",
                     answer, ($realtime - access_time) / 1ns, shortest));
  endfunction

  function automatic void deliver_answer(logic [63:0] answer, longint edge_now);
    ring_answer_count++;
    ring_result_valid = 1'b1;
    ring_result = answer;
    ring_result_time = $realtime;
    busy_allowed_until = edge_now + 8;
  endfunction

  function automatic void ring_observe();
    longint edge_now;
    logic [63:0] out;
    bit out_valid;
    edge_now = ring_edge + 1;
    out = ring_out_data;
    out_valid = (ring_out_valid === 1'b1);
    if (trace && out_valid) $display("%t trace ring_out %h", $realtime, out);
    if (trace && ring_presenting) $display("%t trace ring_in %h", $realtime, ring_word);
    if (ring_logging && out_valid) begin
      ring_log.push_back(out);
    end

    // output against the expectation set one edge earlier
    if (!ring_reset_seen) begin
      // nothing to judge before the first reset
    end else if (ring_in_reset || rst_ring_n !== 1'b1) begin
      if (ring_out_valid !== 1'b0 && rst_ring_n === 1'b0)
        fail($sformatf("ring_out_valid = %b during rst_ring_n", ring_out_valid));
    end else if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) begin
      fail("ring_out_valid unknown");
    end else begin
      case (slot_kind)
        SLOT_EXACT: begin
          if (!out_valid || out !== slot_message)
            fail($sformatf("ring_out: %s, expected %h", out_valid ? $sformatf("%h", out) : "empty slot",
                           slot_message));
          else if (slot_message[55:52] == OP_BUSY && slot_message[59:56] == NODE_ID &&
                   slot_message[63:60] == slot_request[59:56]) begin
            ring_busy_count++;
            ring_result_valid = 1'b1;
            ring_result = out;
            ring_result_time = $realtime;
          end else if (slot_message[55:52] == OP_ERROR && slot_message[59:56] == NODE_ID &&
                       slot_request != 0) begin
            ring_error_count++;
            ring_result_valid = 1'b1;
            ring_result = out;
            ring_result_time = $realtime;
          end else begin
            ring_pass_count++;
          end
        end
        SLOT_BUSY_OR_TAKEN: begin
          if (out_valid && out === slot_message) begin
            ring_busy_count++;
            ring_result_valid = 1'b1;
            ring_result = out;
            ring_result_time = $realtime;
          end else if (out_valid && access_pending && answer_matches(access_request, out)) begin
            fail($sformatf("ring_out: answer %h in a slot owed to a busy reply or left free", out));
          end else if (out_valid) begin
            fail($sformatf("ring_out: %h, expected BUSY or an empty slot", out));
          end else begin
            access_pending = 1'b1;
            access_request = slot_request;
            access_edge = edge_now - 1;
            access_time = slot_time;
          end
        end
        SLOT_LOOSE: begin
          if (out_valid) begin
            if (take_maybe_answer(out)) begin
              deliver_answer(out, edge_now);
            end else if (access_pending && answer_matches(access_request, out)) begin
              access_pending = 1'b0;
              check_handshake(out);
              deliver_answer(out, edge_now);
            end
          end
        end
        default: begin
          if (out_valid) begin
            if (access_pending && answer_matches(access_request, out)) begin
              access_pending = 1'b0;
              check_handshake(out);
              deliver_answer(out, edge_now);
            end else if (take_maybe_answer(out)) begin
              deliver_answer(out, edge_now);
            end else begin
              fail($sformatf("ring_out: unexpected message %h in a free slot", out));
            end
          end else if (access_pending && edge_now - access_edge > 60) begin
            fail($sformatf("ring: no answer to %h after 60 clk_ring cycles", access_request));
            access_pending = 1'b0;
          end
        end
      endcase
    end

    // expectation for the next slot from the input taken at this edge
    slot_kind = SLOT_FREE;
    slot_message = '0;
    slot_request = '0;
    if (ring_presenting && rst_ring_n === 1'b1 && !ring_in_reset) begin
      logic [63:0] m;
      m = ring_word;
      ring_taken_time = $realtime;
      ring_taken_edge = core_edge;
      if (edge_now <= loose_until) begin
        slot_kind = SLOT_LOOSE;
        if (m[63:60] == NODE_ID && (m[55:52] == OP_WRITE || m[55:52] == OP_READ)) begin
          maybe_requests.push_back(m);
          maybe_until = edge_now + 40;
        end
      end else if (m[63:60] != NODE_ID) begin
        slot_kind = SLOT_EXACT;
        slot_message = m;
      end else if (m[55:52] == OP_WRITE || m[55:52] == OP_READ) begin
        slot_request = m;
        slot_time = $realtime;
        if (!model.register_exists(m[51:40]) || (m[55:52] == OP_WRITE && !model.register_writable(m[51:40]))) begin
          slot_kind = SLOT_EXACT;
          slot_message = ring_message(m[59:56], NODE_ID, OP_ERROR, m[51:40], 40'd0);
        end else if (access_pending) begin
          slot_kind = SLOT_EXACT;
          slot_message = ring_message(m[59:56], NODE_ID, OP_BUSY, m[51:40], 40'd0);
        end else if (edge_now <= busy_allowed_until || edge_now <= maybe_until) begin
          slot_kind = SLOT_BUSY_OR_TAKEN;
          slot_message = ring_message(m[59:56], NODE_ID, OP_BUSY, m[51:40], 40'd0);
        end else begin
          access_pending = 1'b1;
          access_request = m;
          access_edge = edge_now;
          access_time = $realtime;
        end
      end
    end else if (ring_presenting && edge_now <= loose_until) begin
      slot_kind = SLOT_LOOSE;
    end

    // next input
    ring_presenting = 1'b0;
    if (ring_tx.size() != 0) begin
      ring_word = ring_tx.pop_front();
      ring_presenting = 1'b1;
    end else if (random_chance(ring_fill_percent)) begin
      ring_word = filler_message();
      ring_presenting = 1'b1;
    end
  endfunction

  initial begin
    forever begin
      @(ring_sample);
      if (model != null) ring_observe();
      @(posedge clk_ring);
      ring_edge++;
      #(1ns);
      ring_in_valid = ring_presenting;
      ring_in_data = ring_presenting ? ring_word : 64'(random32());
    end
  end

  // The node loses every message it holds, and whatever arrives in the
  // first cycles after the reset may or may not be seen, so those slots are loose.
  always @(negedge rst_ring_n) begin
    ring_in_reset = 1'b1;
    ring_reset_seen = 1'b1;
    ring_tx.delete();
    ring_presenting = 1'b0;
    access_pending = 1'b0;
    maybe_requests.delete();
    slot_kind = SLOT_FREE;
    #(1ps);
    if (model != null && ring_out_valid !== 1'b0)
      fail($sformatf("ring_out_valid = %b just after rst_ring_n fell", ring_out_valid));
  end

  always @(posedge rst_ring_n) begin
    ring_in_reset = 1'b0;
    loose_until = ring_edge + 4;
    busy_allowed_until = ring_edge + 40;
  end

  // ring accesses

  task automatic ring_send(logic [63:0] message);
    ring_tx.push_back(message);
  endtask

  task automatic wait_ring(int cycles);
    repeat (cycles) @(ring_sample);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(core_sample);
  endtask

  // One register access, repeated while the node answers BUSY.
  task automatic ring_access(bit write, logic [11:0] address, logic [39:0] data, output logic [39:0] value,
                             output bit ok);
    logic [63:0] request;
    int tries;
    ok = 1'b0;
    value = '0;
    tries = 0;
    request = ring_message(NODE_ID, 4'd6, write ? OP_WRITE : OP_READ, address, data);
    while (!ok && tries < 8) begin
      int waited;
      tries++;
      ring_result_valid = 1'b0;
      ring_send(request);
      waited = 0;
      while (!ring_result_valid && waited < 120) begin
        @(ring_sample);
        waited++;
      end
      if (!ring_result_valid) begin
        fail($sformatf("ring: no answer to %s of %h", write ? "write" : "read", address));
        return;
      end
      if (ring_result[55:52] == OP_BUSY) begin
        wait_ring(4);
        continue;
      end
      if (ring_result[55:52] == OP_ERROR) begin
        fail($sformatf("ring: ERROR answer to %s of %h", write ? "write" : "read", address));
        return;
      end
      value = ring_result[39:0];
      ok = 1'b1;
    end
    if (!ok) fail($sformatf("ring: BUSY %0d times for %h", tries, address));
    // a later command must see the write
    if (ok && write) model.register_write(address, data);
  endtask

  task automatic reg_write(logic [11:0] address, logic [39:0] data);
    logic [39:0] value;
    bit ok;
    ring_access(1'b1, address, data, value, ok);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [39:0] value);
    bit ok;
    ring_access(1'b0, address, 40'd0, value, ok);
  endtask

  task automatic reg_check(logic [11:0] address);
    logic [39:0] value;
    logic [39:0] expected;
    bit known;
    bit ok;
    expected = model.register_value(address, known);
    ring_access(1'b0, address, 40'd0, value, ok);
    if (ok && known && value !== expected)
      fail($sformatf("register %h reads %h, expected %h", address, value, expected));
  endtask

  task automatic check_counters();
    for (int a = 12'h210; a <= 12'h217; a++) reg_check(12'(a));
  endtask

  task automatic check_configuration();
    for (int a = 12'h200; a <= 12'h205; a++) reg_check(12'(a));
  endtask

  // measured registers, within the bounds of the bench's own timing
  task automatic check_link_metrics();
    for (int n = 0; n < 4; n++) begin
      logic [39:0] average;
      logic [39:0] load;
      dsb_latency_bounds bounds;
      int low;
      int high;
      int beats;
      bounds = new();
      bounds.low_acc = link[n].latency.low_acc;
      bounds.high_acc = link[n].latency.high_acc;
      if (link[n].tags_in_use == 0) bounds.idle(int'(core_edge / 2 - link[n].idle_since));
      reg_read(REG_LAT_AVG + 12'(n), average);
      low = bounds.low();
      high = bounds.high();
      if (int'(average) < low || int'(average) > high)
        fail($sformatf("LAT_AVG[%0d] = %0d, expected %0d to %0d", n, average, low, high));
      beats = link[n].outstanding_read_beats();
      reg_read(REG_LINK_LOAD + 12'(n), load);
      low = int'(model.link_weight[n]) * beats + int'(model.lat_weight) * low;
      high = int'(model.link_weight[n]) * beats + int'(model.lat_weight) * high;
      if (int'(load) < low || int'(load) > high)
        fail($sformatf("LINK_LOAD[%0d] = %0d, expected %0d to %0d", n, load, low, high));
    end
  endtask

  // traffic

  function automatic logic [63:0] allocate(int length, int offset_beats = 0);
    logic [63:0] address;
    address = next_address + 64'(64 * offset_beats);
    next_address = next_address + 64'((length + 64 * offset_beats + 8191) / 4096 * 4096);
    return address;
  endfunction

  task automatic send_read(int tenant, int flow, logic [63:0] address, int length, logic [14:0] reserved = '0);
    cmd_queue.push_back(make_command(1'b0, 8'(tenant), 8'(flow), address, 32'(length), reserved));
    commands_sent++;
  endtask

  // Write data follows its command on the transport. A mismatched tlast is
  // made here, and the model decides where the beats belong.
  task automatic send_write(int tenant, int flow, logic [63:0] address, longint length, int early_beat = -1,
                            int late_extra = 0, logic [14:0] reserved = '0);
    logic [127:0] word;
    dsb_command decoded;
    int beats;
    word = make_command(1'b1, 8'(tenant), 8'(flow), address, 32'(length), reserved);
    cmd_queue.push_back(word);
    commands_sent++;
    decoded = new(word);
    if (length == 0) return;
    if (decoded.drop != DROP_NONE) begin
      beats = int'((length + 63) / 64);
      if (beats > 5) beats = 5;
      for (int i = 0; i < beats; i++) begin
        wr_queue_data.push_back(beat_data(address + 64'(64 * i), KIND_JUNK));
        wr_queue_last.push_back(i == beats - 1);
      end
      return;
    end
    beats = int'(length / 64);
    if (early_beat >= 0) beats = early_beat + 1;
    for (int i = 0; i < beats; i++) begin
      wr_queue_data.push_back(beat_data(address + 64'(64 * i), KIND_WRITE));
      wr_queue_last.push_back(i == beats - 1 && late_extra == 0);
    end
    for (int i = 0; i < late_extra; i++) begin
      wr_queue_data.push_back(beat_data(address + 64'(64 * (beats + i)), KIND_JUNK));
      wr_queue_last.push_back(i == late_extra - 1);
    end
  endtask

  function automatic bit bench_idle();
    if (cmd_queue.size() != 0 || cmd_presenting) return 0;
    if (wr_queue_data.size() != 0 || wr_presenting) return 0;
    for (int n = 0; n < 4; n++) if (link[n].busy()) return 0;
    return model.idle();
  endfunction

  task automatic wait_idle(int max_cycles, string what = "traffic");
    int waited;
    waited = 0;
    while (!bench_idle() && waited < max_cycles) begin
      @(core_sample);
      waited++;
    end
    if (!bench_idle())
      fail($sformatf("%s not finished after %0d clk_core cycles:%s%s%s", what, max_cycles,
                     cmd_queue.size() != 0 || cmd_presenting ? " commands waiting;" : "",
                     wr_queue_data.size() != 0 || wr_presenting ? " write beats waiting;" : "",
                     model.describe_pending()));
    wait_core(8);
  endtask

  // wait for the requests of the last command to leave its link
  task automatic wait_placed(dsb_command c, int max_cycles = 400);
    int waited;
    waited = 0;
    if (c == null) return;
    while (c.link < 0 && waited < max_cycles) begin
      @(core_sample);
      waited++;
    end
    if (c.link < 0) fail("command not placed on a link in time");
  endtask

  task automatic wait_accepted(int count, int max_cycles = 2000);
    int waited;
    waited = 0;
    while (commands_accepted < count && waited < max_cycles) begin
      @(core_sample);
      waited++;
    end
    if (commands_accepted < count) fail($sformatf("command %0d not accepted in time", count));
  endtask

  task automatic set_links(int ready_percent, int valid_percent, int latency_min, int latency_max,
                           bit interleave);
    for (int n = 0; n < 4; n++) begin
      link[n].req_ready_percent = ready_percent;
      link[n].cpl_valid_percent = valid_percent;
      link[n].latency_min = latency_min;
      link[n].latency_max = latency_max;
      link[n].interleave = interleave;
    end
  endtask

  task automatic random_traffic(int commands, int max_beats, int write_percent, int flows, int tenants);
    for (int i = 0; i < commands; i++) begin
      int length;
      int offset;
      int flow;
      int tenant;
      logic [63:0] address;
      length = 64 * random_range(1, max_beats);
      offset = random_range(0, 7);
      flow = random_range(0, flows - 1);
      tenant = random_range(0, tenants - 1);
      address = allocate(length, offset);
      if (random_chance(write_percent)) send_write(tenant, flow, address, length);
      else send_read(tenant, flow, address, length);
    end
  endtask

  // reset sequences

  task automatic pulse_reset(int core_cycles);
    rst_n = 1'b0;
    #(core_period * core_cycles * 1ns);
    rst_n = 1'b1;
  endtask

  task automatic wait_release(int max_cycles = 80);
    int waited;
    waited = 0;
    while (reset_state != RS_RUN && waited < max_cycles) begin
      @(core_sample);
      waited++;
    end
    if (reset_state != RS_RUN) fail("block did not leave reset");
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    rst_ring_n = 1'b0;
    wait_core(16);
    rst_ring_n = 1'b1;
    rst_n = 1'b1;
    wait_release();
    wait_ring(6);
    wait_core(8);
  endtask

  task automatic set_weights(int link_weight, int lat_weight);
    for (int n = 0; n < 4; n++) reg_write(REG_LINK_WEIGHT + 12'(n), 40'(link_weight));
    reg_write(REG_LAT_WEIGHT, 40'(lat_weight));
  endtask

  // affinity entry fields
  function automatic logic [31:0] affinity_value(int threshold, logic [3:0] mask, int home, bit spill,
                                                 bit home_tie, bit far_tie);
    return {24'(threshold), mask, 1'(home), spill, home_tie, far_tie};
  endfunction

  // run building blocks

  task automatic steer_tenant(int tenant, int link_number, int threshold = 1024);
    reg_write(REG_AFFINITY + 12'(tenant),
              40'(affinity_value(threshold, 4'(1 << link_number), link_number / 2, 1'b1, 1'b0, 1'b0)));
  endtask

  task automatic wait_command(int index, output dsb_command c, input int max_cycles = 2000);
    wait_accepted(index + 1, max_cycles);
    c = (model.commands.size() > index) ? model.commands[index] : null;
  endtask

  task automatic expect_link(dsb_command c, int expected, string what);
    if (c == null) return;
    if (c.link != expected)
      fail($sformatf("%s: flow %0d of tenant %0d went to link %0d, expected link %0d", what, c.flow, c.tenant,
                     c.link, expected));
  endtask

  // a read on an idle flow, placed on its link and, unless told, finished
  task automatic probe(int tenant, int flow, output dsb_command c, input int length = 64, input bit finish = 1);
    int index;
    index = commands_sent;
    send_read(tenant, flow, allocate(length), length);
    wait_command(index, c);
    wait_placed(c);
    if (finish) wait_idle(6000, "probe read");
  endtask

  task automatic wait_jobs(int n, int count, int max_cycles = 2000);
    int waited;
    waited = 0;
    while (link[n].jobs.size() < count && waited < max_cycles) begin
      @(core_sample);
      waited++;
    end
    if (link[n].jobs.size() < count) fail($sformatf("link %0d took %0d of %0d reads", n, link[n].jobs.size(), count));
  endtask

  function automatic real gbytes_per_s(ref longint edges[$], input int first, input int last);
    longint cycles;
    if (last <= first || last >= edges.size()) return 0.0;
    cycles = edges[last] - edges[first];
    if (cycles <= 0) return 0.0;
    return real'(last - first) * 64.0 / (real'(cycles) * period_ns);
  endfunction

  // where a measured stream stalled, for the report of a short rate
  function automatic void report_gaps(string stream, ref longint edges[$], input int first, input int last);
    int shown;
    int idle;
    shown = 0;
    idle = 0;
    for (int i = first + 1; i <= last && i < edges.size(); i++) begin
      if (edges[i] != edges[i - 1] + 1) begin
        idle += int'(edges[i] - edges[i - 1] - 1);
        if (shown < 5) $display("%s: %0d idle cycles before beat %0d at clk_core edge %0d", stream,
                                edges[i] - edges[i - 1] - 1, i, edges[i]);
        shown++;
      end
    end
    if (idle != 0) $display("%s: %0d idle cycles in %0d stalls between beats %0d and %0d", stream, idle, shown, first, last);
  endfunction

  function automatic void latency_bounds(int n, output int low, output int high);
    dsb_latency_bounds bounds;
    bounds = new();
    bounds.low_acc = link[n].latency.low_acc;
    bounds.high_acc = link[n].latency.high_acc;
    if (link[n].tags_in_use == 0) bounds.idle(int'(core_edge / 2 - link[n].idle_since));
    low = bounds.low();
    high = bounds.high();
  endfunction

  task automatic plan_fault_all(logic [63:0] address, cpl_fault_e fault, int beat, int extra = 0);
    for (int n = 0; n < 4; n++) link[n].plan_fault(address, fault, beat, extra);
  endtask

  task automatic clear_faults();
    for (int n = 0; n < 4; n++) begin
      link[n].fault_plan.delete();
      link[n].fault_beat_plan.delete();
      link[n].fault_extra_plan.delete();
      link[n].fault_last_plan.delete();
    end
  endtask

  // workload: both directions at once, then 4 KB writes alone

  task automatic run_workload();
    real read_rate;
    real write_rate;
    real write_4k_rate;
    int groups;
    int lead;
    int backlog_start;
    int backlog_end;
    watchdog_ns = 30000.0;
    power_on();
    for (int t = 0; t < 4; t++) steer_tenant(t, t);
    rd_ready_percent = 100;
    record_beats = 1'b1;

    // The in-order splitter runs ahead of the transport only as far as write
    // staging lets it, so the hosts answer quickly and a few reads go first,
    // as a DMA engine keeps reads in flight to cover their latency.
    set_links(100, 100, 2, 8, 0);
    lead = 8;
    for (int i = 0; i < lead; i++) send_read(i % 4, 64 + 4 * (i % 16) + i % 4, allocate(1024), 1024);

    // Two single-chunk writes and one 1 KB read per group, so the command
    // port has a quarter of its slots spare and each direction asks for
    // one beat per clk_core cycle. Writes go round the links in turn, so a
    // link's staging drains while the other three fill.
    groups = 128;
    for (int i = 0; i < groups; i++) begin
      int a;
      int b;
      int r;
      a = (2 * i) % 4;
      b = (2 * i + 1) % 4;
      r = i % 4;
      send_write(a, 4 * ((2 * i) % 8) + a, allocate(512), 512);
      send_write(b, 4 * ((2 * i + 1) % 8) + b, allocate(512), 512);
      send_read(r, 64 + 4 * ((i + lead) % 16) + r, allocate(1024), 1024);
    end

    // Reads in flight at the start and end of the window show that the lead
    // was not used up to hide a slower read path.
    wait (rd_beats_taken >= 16 * lead + 128);
    backlog_start = model.read_backlog();
    wait (rd_beats_taken >= 16 * (lead + groups) - 128 || finished);
    backlog_end = model.read_backlog();
    wait_idle(20000, "workload");
    read_rate = gbytes_per_s(rd_beat_edges, 16 * lead + 128, rd_beat_edges.size() - 129);
    write_rate = gbytes_per_s(wr_beat_edges, 128, wr_beat_edges.size() - 129);
    report_gaps("trn_rd", rd_beat_edges, 16 * lead + 128, rd_beat_edges.size() - 129);
    report_gaps("trn_wr", wr_beat_edges, 128, wr_beat_edges.size() - 129);
    $display("%t workload: %0d read beats in flight as the window opened and %0d as it closed", $realtime,
             backlog_start, backlog_end);
    if (backlog_end < backlog_start - 32)
      fail($sformatf("read beats in flight fell from %0d to %0d while the read rate was measured", backlog_start,
                     backlog_end));

    rd_beat_edges.delete();
    wr_beat_edges.delete();
    for (int i = 0; i < 16; i++) send_write(i % 4, 32 + 4 * (i / 4) + i % 4, allocate(4096), 4096);
    wait_idle(20000, "4 KB writes");
    write_4k_rate = gbytes_per_s(wr_beat_edges, 64, wr_beat_edges.size() - 65);
    record_beats = 1'b0;

    $display("FIGURE rd_gbytes_per_s %0.2f", read_rate);
    $display("FIGURE wr_gbytes_per_s %0.2f", write_rate);
    $display("FIGURE wr_4k_gbytes_per_s %0.2f", write_4k_rate);
    if (read_rate < 68.0) fail($sformatf("read rate %0.2f GB/s, below 68.0", read_rate));
    if (write_rate < 68.0) fail($sformatf("write rate %0.2f GB/s, below 68.0", write_rate));
    check_counters();
    reg_check(REG_FLOW_STATE + 12'd64);
    reg_check(REG_FLOW_STATE + 12'd3);
  endtask

  // latency: one chunk at a time, completion returned at once

  task automatic run_latency();
    watchdog_ns = 40000.0;
    power_on();
    for (int t = 0; t < 4; t++) steer_tenant(t, t);
    set_links(100, 100, 1, 1, 0);
    rd_ready_percent = 100;
    measure_latency = 1'b1;
    for (int i = 0; i < 48; i++) begin
      int beats;
      int tenant;
      beats = 1 + (i * 5) % 8;
      tenant = i % 4;
      if (i == 32) for (int n = 0; n < 4; n++) link[n].cpl_valid_percent = 50;
      send_read(tenant, 16 + i, allocate(512, 8 - beats), 64 * beats);
      wait_idle(1000, "latency read");
      wait_core(random_range(0, 5));
    end
    measure_latency = 1'b0;
    $display("FIGURE cpl_latency_cycles %0d", model.latency_max);
    if (model.latency_count != 48) fail($sformatf("latency measured on %0d of 48 chunks", model.latency_count));
    if (model.latency_max > 10) fail($sformatf("completion latency %0d clk_core cycles, above 10", model.latency_max));
    back_to_back_reads();
    latency_decay();
  endtask

  // lat_acc after some decay steps, for the bounds of an idle link's average
  function automatic int decayed(int acc, int steps);
    for (int i = 0; i < steps; i++) acc = dsb_latency_bounds::decay(acc);
    return acc;
  endfunction

  // Slow reads give every link a nonzero LAT_AVG. One read per link is then
  // held for 2,048 clk_link cycles, during which the average must not move,
  // and after it closes the idle link decays for 8.5 x 256 clk_link cycles.
  // The ring reads' clk_link side is placed to within a few cycles, and the
  // tick phase is unknown, so 8 or 9 steps are allowed from the first value.
  task automatic latency_decay();
    logic [39:0] value;
    logic [39:0] held [4];
    logic [39:0] idle_start [4];
    longint idle_edge [4];
    longint request_edge;
    set_links(100, 100, 400, 400, 0);
    for (int n = 0; n < 4; n++) begin
      send_read(n, 90 + n, allocate(64), 64);
      send_read(n, 94 + n, allocate(512), 512);
    end
    wait_idle(4000, "slow reads");
    for (int n = 0; n < 4; n++) begin
      reg_read(REG_LAT_AVG + 12'(n), value);
      if (value == 0) fail($sformatf("LAT_AVG[%0d] still 0 after reads of 400 clk_link cycles", n));
    end

    // no decay while a tag is in use
    set_links(100, 100, 2, 2, 0);
    for (int n = 0; n < 4; n++) begin
      link[n].hold = 1'b1;
      send_read(n, 98 + n, allocate(64), 64);
    end
    for (int n = 0; n < 4; n++) wait_jobs(n, 1);
    request_edge = core_edge;
    for (int n = 0; n < 4; n++) reg_read(REG_LAT_AVG + 12'(n), held[n]);
    while (core_edge < request_edge + 2 * 2048) @(core_sample);
    for (int n = 0; n < 4; n++) begin
      reg_read(REG_LAT_AVG + 12'(n), value);
      if (link[n].jobs.size() != 1)
        fail($sformatf("link %0d: held read closed before its LAT_AVG was read", n));
      if (value !== held[n])
        fail($sformatf("LAT_AVG[%0d] went from %0d to %0d while a read tag was in use", n, held[n], value));
    end
    for (int n = 0; n < 4; n++) link[n].hold = 1'b0;
    wait_idle(2000, "held reads");

    // decay of an idle link
    wait_core(16);
    for (int n = 0; n < 4; n++) begin
      reg_read(REG_LAT_AVG + 12'(n), idle_start[n]);
      idle_edge[n] = ring_taken_edge;
      if (idle_start[n] < 16)
        fail($sformatf("LAT_AVG[%0d] = %0d after a read of 2,048 clk_link cycles", n, idle_start[n]));
    end
    for (int n = 0; n < 4; n++) begin
      int low;
      int high;
      longint link_cycles;
      while (core_edge < idle_edge[n] + 2 * (2048 + 128) - 4) @(core_sample);
      reg_read(REG_LAT_AVG + 12'(n), value);
      link_cycles = (ring_taken_edge - idle_edge[n]) / 2;
      low = decayed(8 * int'(idle_start[n]), int'((link_cycles + 8) / 256) + 1) >> 3;
      high = decayed(8 * int'(idle_start[n]) + 7, int'((link_cycles - 8) / 256)) >> 3;
      if (int'(value) < low || int'(value) > high)
        fail($sformatf("LAT_AVG[%0d] decayed from %0d to %0d in %0d idle clk_link cycles, expected %0d to %0d", n,
                       idle_start[n], value, link_cycles, low, high));
      else
        $display("%t latency: LAT_AVG[%0d] decayed from %0d to %0d in %0d idle clk_link cycles", $realtime, n,
                 idle_start[n], value, link_cycles);
    end
  endtask

  // Two 64-byte reads of one flow in consecutive clk_cmd cycles, the first
  // completion delayed in clk_link steps from before the second request to
  // after the second completion. A second chunk that completes first may
  // wait for its predecessor, and then it must follow it with no gap.
  task automatic back_to_back_reads();
    int worst;
    int second_first;
    int first_first;
    worst = 0;
    second_first = 0;
    first_first = 0;
    for (int second_delay = 1; second_delay <= 7; second_delay += 6) begin
      for (int d = 0; d < 16; d++) begin
        logic [63:0] first_address;
        logic [63:0] second_address;
        dsb_chunk first;
        dsb_chunk second;
        int index;
        longint start;
        int latency;
        first_address = allocate(64);
        second_address = allocate(64);
        link[1].latency_plan[first_address] = 1 + d;
        link[1].latency_plan[second_address] = second_delay;
        index = commands_sent;
        send_read(1, 70, first_address, 64);
        send_read(1, 70, second_address, 64);
        wait_idle(1000, "back-to-back reads");
        if (model.commands.size() < index + 2) break;
        first = model.commands[index].chunks[0];
        second = model.commands[index + 1].chunks[0];
        if (first.link != 1 || second.link != 1)
          fail($sformatf("back-to-back reads of flow 70 on links %0d and %0d, expected 1", first.link, second.link));
        if (first.first_out_cycle < 0 || second.first_out_cycle <= first.first_out_cycle) begin
          fail($sformatf("back-to-back reads with delay %0d left trn_rd at %0d and %0d", d, first.first_out_cycle,
                         second.first_out_cycle));
          continue;
        end
        if (second.last_cpl_cycle < first.last_cpl_cycle) second_first++;
        else first_first++;
        latency = int'(first.first_out_cycle - first.last_cpl_cycle);
        if (latency > 10)
          fail($sformatf("first of two back-to-back reads, delay %0d: %0d clk_core cycles from its completion",
                         d, latency));
        if (latency > worst) worst = latency;
        start = second.last_cpl_cycle;
        if (first.first_out_cycle + 1 - 10 > start) start = first.first_out_cycle + 1 - 10;
        latency = int'(second.first_out_cycle - start);
        if (latency > 10)
          fail($sformatf("second of two back-to-back reads, delay %0d: left at %0d, completed at %0d, first left at %0d",
                         d, second.first_out_cycle, second.last_cpl_cycle, first.first_out_cycle));
        if (second.last_cpl_cycle >= first.last_cpl_cycle && latency > worst) worst = latency;
      end
    end
    $display("%t latency: back-to-back reads, second completed first %0d times and last %0d times, worst %0d cycles",
             $realtime, second_first, first_first, worst);
    if (second_first == 0 || first_first == 0)
      fail($sformatf("back-to-back reads never crossed (%0d, %0d)", second_first, first_first));
  endtask

  // 1 KB reads across a 512-byte boundary whose chunk 1 completes before
  // chunk 0. Chunk 0's completion starts 0 to 15 clk_link cycles after
  // chunk 1's close, at a 512-byte start (8 + 8 beats) and at 448 bytes into
  // a block (1 + 8 + 7 beats). The link holds chunk 0 back by chunk 1's
  // close rather than by a delay from its request, because interleaved
  // beats of chunks 1 and 2 may finish chunk 1 at any time.
  task automatic boundary_reads();
    int reversed;
    int tries;
    reversed = 0;
    tries = 0;
    steer_tenant(5, 3);
    set_links(100, 100, 1, 1, 0);
    for (int offset = 0; offset <= 448; offset += 448) begin
      for (int d = 0; d < 16; d++) begin
        logic [63:0] address;
        dsb_command c;
        int index;
        logic [63:0] block;
        address = allocate(1024 + 512) + 64'(offset);
        block = {address[63:9], 9'd0};
        link[3].latency_plan[address] = 1;
        link[3].wait_for_close(address, block + 64'd512, d);
        link[3].latency_plan[block + 64'd512] = 1;
        if (offset != 0) link[3].latency_plan[block + 64'd1024] = 2 + d / 2;
        link[3].interleave = (d % 4 == 3);
        index = commands_sent;
        send_read(5, 60, address, 1024);
        wait_idle(2000, "1 KB read completed out of order");
        if (model.commands.size() <= index) break;
        c = model.commands[index];
        expect_link(c, 3, "1 KB read across a 512-byte boundary");
        tries++;
        if (c.chunks.size() >= 2 && c.chunks[1].last_cpl_cycle < c.chunks[0].last_cpl_cycle) reversed++;
        foreach (c.chunks[i])
          if (c.chunks[i].beats_out != c.chunks[i].beats)
            fail($sformatf("chunk %0d of the 1 KB read at %h: %0d of %0d beats out", i, address,
                           c.chunks[i].beats_out, c.chunks[i].beats));
      end
    end
    link[3].interleave = 1'b0;
    $display("%t order: chunk 1 of a 1 KB read completed before chunk 0 in %0d of %0d reads", $realtime, reversed,
             tries);
    if (reversed != tries) fail($sformatf("chunk 1 completed first in only %0d of %0d 1 KB reads", reversed, tries));
  endtask

  // One 64-byte read on every flow, then one more on each odd flow, then one
  // more on every flow, each pass drained before the next, so each flow's
  // release sequence must have advanced by exactly its own reads.
  task automatic every_flow();
    set_links(100, 100, 2, 12, 1);
    rd_ready_percent = 100;
    for (int pass = 1; pass <= 3; pass++) begin
      for (int f = 0; f < 256; f++) begin
        if (pass == 2 && f % 2 == 0) continue;
        send_read(f % 4, f, allocate(64), 64);
      end
      wait_idle(12000, $sformatf("pass %0d of reads over every flow", pass));
    end
    for (int f = 0; f < 256; f += 51) reg_check(REG_FLOW_STATE + 12'(f));
  endtask

  // order: per-flow release order under reordered completions

  // read closes on each link since the count began, and those that came
  // while an earlier read of the flow, or an older read on another link,
  // was still open
  int count_closes [4];
  int count_in_flow [4];
  int count_across [4];

  function automatic void start_reorder_count();
    for (int n = 0; n < 4; n++) begin
      count_closes[n] = link[n].closes;
      count_in_flow[n] = link[n].overtakes_in_flow;
      count_across[n] = link[n].overtakes_across_links;
    end
  endfunction

  // Fails unless each link closed at least minimum reads ahead of their flow
  // and as many ahead of another link, and all links together did each in at
  // least percent of their read closes.
  function automatic void require_reordering(string phase, int minimum, int percent);
    int closes;
    int in_flow;
    int across;
    closes = 0;
    in_flow = 0;
    across = 0;
    for (int n = 0; n < 4; n++) begin
      int link_in_flow;
      int link_across;
      link_in_flow = link[n].overtakes_in_flow - count_in_flow[n];
      link_across = link[n].overtakes_across_links - count_across[n];
      closes += link[n].closes - count_closes[n];
      in_flow += link_in_flow;
      across += link_across;
      if (link_in_flow < minimum || link_across < minimum)
        fail($sformatf("%s: link %0d closed %0d reads ahead of their flow and %0d across links, expected %0d of each",
                       phase, n, link_in_flow, link_across, minimum));
    end
    $display("%t order: %s: %0d read closes, %0d ahead of an earlier read of their flow, %0d ahead of an older read on another link",
             $realtime, phase, closes, in_flow, across);
    if (100 * in_flow < percent * closes || 100 * across < percent * closes)
      fail($sformatf("%s: %0d and %0d of %0d read closes reordered, expected %0d%% of each", phase, in_flow, across,
                     closes, percent));
  endfunction

  // Six reads of two flows on every link, held at the links until all have
  // their requests, then answered newest first. The links answer one at a
  // time in a random order, link 0 last because it holds the oldest read.
  // So every chunk except each flow's first closes ahead of its flow, and
  // every chunk on links 1 to 3 closes ahead of link 0's reads.
  task automatic held_reads_newest_first();
    int index;
    int chunks [4];
    int held;
    int in_flow;
    int across;
    int order [$];
    for (int n = 0; n < 4; n++) steer_tenant(24 + n, n);
    set_links(100, 100, 2, 2, 0);
    rd_ready_percent = 90;
    for (int n = 0; n < 4; n++) begin
      link[n].hold = 1'b1;
      link[n].reverse = 1'b1;
      chunks[n] = 0;
    end
    index = commands_sent;
    for (int i = 0; i < 24; i++) begin
      int length;
      length = 64 * random_range(1, 16);
      send_read(24 + i % 4, 200 + 2 * (i % 4) + (i / 4) % 2, allocate(length, random_range(0, 7)), length);
    end
    wait_accepted(index + 24);
    start_reorder_count();
    for (int i = 0; i < 24 && index + i < model.commands.size(); i++)
      chunks[i % 4] += model.commands[index + i].chunks.size();
    for (int n = 0; n < 4; n++) wait_jobs(n, chunks[n]);

    for (int n = 1; n < 4; n++) order.insert(random_range(0, order.size()), n);
    order.push_back(0);
    foreach (order[i]) begin
      int n;
      int waited;
      n = order[i];
      link[n].hold = 1'b0;
      waited = 0;
      while (link[n].jobs.size() != 0 && waited < 4000) begin
        @(core_sample);
        waited++;
      end
      if (link[n].jobs.size() != 0) fail($sformatf("link %0d: %0d held reads not answered", n, link[n].jobs.size()));
    end
    wait_idle(4000, "held reads answered newest first");
    for (int n = 0; n < 4; n++) link[n].reverse = 1'b0;

    held = 0;
    in_flow = 0;
    across = 0;
    for (int n = 0; n < 4; n++) begin
      held += chunks[n];
      in_flow += link[n].overtakes_in_flow - count_in_flow[n];
      across += link[n].overtakes_across_links - count_across[n];
    end
    $display("%t order: %0d held chunks answered newest first on links %0d, %0d, %0d and 0, %0d ahead of their flow, %0d across links",
             $realtime, held, order[0], order[1], order[2], in_flow, across);
    if (in_flow < held - 8)
      fail($sformatf("%0d of %0d held chunks closed ahead of an earlier chunk of their flow, expected %0d", in_flow, held,
                     held - 8));
    if (across < held - chunks[0])
      fail($sformatf("%0d held chunks closed ahead of an older read on another link, expected %0d", across,
                     held - chunks[0]));
  endtask

  task automatic run_order();
    int switches;
    watchdog_ns = 40000.0;
    power_on();

    set_links(100, 80, 4, 80, 1);
    rd_ready_percent = 85;
    start_reorder_count();
    random_traffic(160, 64, 20, 12, 8);
    wait_idle(40000, "interleaved flows");
    require_reordering("interleaved flows", 5, 20);

    // two 4 KB reads whose chunks interleave on trn_rd
    steer_tenant(0, 0);
    steer_tenant(1, 2);
    set_links(100, 100, 20, 20, 0);
    rd_ready_percent = 100;
    switches = tid_switches;
    send_read(0, 30, allocate(4096), 4096);
    send_read(1, 31, allocate(4096), 4096);
    wait_idle(5000, "two 4 KB reads");
    if (tid_switches - switches < 2) fail("chunks of two 4 KB reads on two links did not interleave on trn_rd");

    // A read of a flow whose predecessor is being released: the new group is
    // installed at every offset from the predecessor's pick.
    set_links(100, 100, 1, 1, 0);
    for (int d = 0; d < 48; d++) begin
      int length;
      length = (d < 32) ? 512 : 64;
      link[0].hold = 1'b1;
      send_read(0, 40, allocate(length), length);
      wait_jobs(0, 1);
      link[0].hold = 1'b0;
      wait_core(d % 32);
      send_read(0, 40, allocate(64), 64);
      wait_idle(2000, "read behind a releasing predecessor");
    end

    // single-beat chunks of one flow, all complete, leave back to back
    steer_tenant(1, 1);
    link[1].hold = 1'b1;
    for (int i = 0; i < 16; i++) send_read(1, 50, allocate(64), 64);
    wait_jobs(1, 16);
    gap_flow = 50;
    gap_last_edge = -1;
    gap_beats = 0;
    link[1].reverse = 1'b1;
    link[1].hold = 1'b0;
    wait_idle(2000, "single-beat chunks");
    if (gap_beats != 16) fail($sformatf("%0d of 16 single-beat chunks seen", gap_beats));
    gap_flow = -1;
    link[1].reverse = 1'b0;

    boundary_reads();
    held_reads_newest_first();
    every_flow();

    // reads and writes of a few flows under random ready, with tenants 0 and
    // 1 back on their default entries so that both sockets take flows
    for (int t = 0; t < 2; t++)
      reg_write(REG_AFFINITY + 12'(t), 40'(affinity_value(int'(model.spill_thresh), 4'b1111, t, 1'b1, 1'b0, 1'b0)));
    set_links(60, 70, 2, 60, 1);
    link[2].reverse = 1'b1;
    rd_ready_percent = 60;
    start_reorder_count();
    random_traffic(120, 24, 40, 6, 4);
    wait_idle(40000, "mixed flows");
    // few flows may leave a link with few reads, so only the share is required
    require_reordering("mixed flows", 0, 20);
    link[2].reverse = 1'b0;

    check_counters();
    for (int f = 0; f < 12; f++) reg_check(REG_FLOW_STATE + 12'(f));
    reg_check(REG_FLOW_STATE + 12'd40);
    reg_check(REG_FLOW_STATE + 12'd50);
    for (int f = 200; f < 208; f++) reg_check(REG_FLOW_STATE + 12'(f));
  endtask

  // A 64-byte write of a fresh flow goes to link 0 by its tenant's mask, and
  // a 64-byte read of the flow follows 0 to 5 clk_cmd cycles later under a
  // tenant whose links 0 and 1 are both enabled. Held reads at LINK_WEIGHT
  // 255 make link 0 the heavier one, so the read stays on link 0 only because
  // the write is outstanding. Mostly the write's data are held back on
  // trn_wr, which keeps the write outstanding until the read has been
  // placed, whatever the pipeline's timing.
  task automatic read_after_write();
    dsb_command write_command;
    dsb_command read_command;
    int loads [4];
    reg_write(REG_AFFINITY + 12'd60, 40'(affinity_value(24'hff_ffff, 4'b0001, 0, 1'b0, 1'b0, 1'b0)));
    reg_write(REG_AFFINITY + 12'd61, 40'(affinity_value(24'hff_ffff, 4'b0011, 0, 1'b0, 1'b0, 1'b0)));
    reg_write(REG_LINK_WEIGHT, 40'd255);
    set_links(100, 100, 2, 2, 0);
    link[0].hold = 1'b1;
    send_read(60, 139, allocate(512), 512);
    wait_jobs(0, 1);
    for (int n = 0; n < 4; n++) loads[n] = 0;
    loads[0] = 255 * 8;
    if (model.choose_link(61, loads) != 1) fail("bench: tenant 61 would not choose link 1 for an idle flow");
    for (int k = 0; k < 8; k++) begin
      int gap;
      bit data_held;
      int flow;
      int index;
      int distance;
      gap = (k < 6) ? k : 0;
      data_held = (k < 6) || k == 7;
      flow = 140 + k;
      wr_gap_percent = data_held ? 100 : 0;
      index = commands_sent;
      send_write(60, flow, allocate(64), 64);
      if (gap == 0) begin
        send_read(61, flow, allocate(64), 64);
      end else begin
        wait_accepted(index + 1);
        wait_core(4 * gap - 4);
        send_read(61, flow, allocate(64), 64);
      end
      wait_command(index + 1, read_command);
      if (read_command == null) break;
      write_command = model.commands[index];
      distance = int'((read_command.accept_time - write_command.accept_time) / (4.0 * core_period) + 0.5);
      if (data_held) begin
        // a misplaced read leaves link 1 in a few cycles
        wait_core(80);
        if (read_command.link >= 0)
          fail($sformatf("read of flow %0d %0d clk_cmd cycles behind its write left on link %0d while the write waited for data",
                         flow, distance, read_command.link));
        wr_gap_percent = 0;
      end
      wait_placed(write_command);
      wait_placed(read_command);
      expect_link(write_command, 0, $sformatf("64-byte write of flow %0d", flow));
      expect_link(read_command, 0, $sformatf("read %0d clk_cmd cycles behind a write of its flow%s", distance,
                                             data_held ? ", write data held" : ""));
    end
    wr_gap_percent = 0;
    link[0].hold = 1'b0;
    wait_idle(4000, "reads behind writes");
    reg_write(REG_LINK_WEIGHT, 40'd0);
    for (int k = 0; k < 8; k++) reg_check(REG_FLOW_STATE + 12'(140 + k));
  endtask

  // A 128 KB read of flow 104 or 105 on link 1, with link 1's completions
  // held and the tenant moved to link 3, then a 64-byte read of the flow.
  // Aligned, the read has 256 chunks and the flow's next sequence equals its
  // release sequence before any chunk is released. At 64 bytes into a block
  // it has 257 chunks, and the two are equal once chunk 0 has been released,
  // which the bench lets happen first. Either way only the read held in the
  // splitter keeps the flow outstanding.
  task automatic read_behind_long_read(int shifted);
    dsb_command first;
    dsb_command second;
    dsb_command c;
    logic [63:0] address;
    int flow;
    int index;
    int waited;
    flow = 104 + shifted;
    steer_tenant(23, 1);
    set_links(100, 100, 2, 6, 0);
    address = allocate(131072 + 512) + (shifted ? 64'd64 : 64'd0);
    link[1].hold = 1'b1;
    if (shifted) link[1].hold_pass[address] = 1'b1;
    index = commands_sent;
    send_read(23, flow, address, 131072);
    wait_command(index, first);
    wait_placed(first);
    if (first == null) return;
    steer_tenant(23, 3);
    if (shifted) begin
      waited = 0;
      while (first.chunks[0].beats_out != first.chunks[0].beats && waited < 2000) begin
        @(core_sample);
        waited++;
      end
      if (first.chunks[0].beats_out != first.chunks[0].beats) fail("chunk 0 of the 128 KB read not released");
    end else if (first.chunks[0].done) begin
      fail("chunk 0 of the 128 KB read completed while its link was held");
    end
    index = commands_sent;
    send_read(23, flow, allocate(64), 64);
    wait_command(index, second);
    wait_core(200);
    if (second != null && second.link >= 0 && second.link != 1)
      fail($sformatf("64-byte read behind a 128 KB read of %0d chunks left on link %0d", first.chunks.size(),
                     second.link));
    if (first.chunks[first.chunks.size() - 1].requested)
      fail("128 KB read fully emitted before the 64-byte read behind it was looked up");
    link[1].hold = 1'b0;
    link[1].hold_pass.delete();
    wait_placed(second, 20000);
    expect_link(second, 1, $sformatf("64-byte read behind a 128 KB read of %0d chunks", first.chunks.size()));
    wait_idle(30000, "128 KB read and the read behind it");
    probe(23, flow, c);
    expect_link(c, 3, $sformatf("flow %0d once idle", flow));
    reg_check(REG_FLOW_STATE + 12'(flow));
  endtask

  // balance: link choice rules with loads the bench knows

  task automatic run_balance();
    dsb_command c;
    int zero [4];
    int loads [4];
    int flow;
    int expected;
    int returned;
    watchdog_ns = 80000.0;
    power_on();
    for (int n = 0; n < 4; n++) zero[n] = 0;

    // every load zero: home, ties, masks and spill by the entry alone
    set_weights(0, 0);
    set_links(100, 100, 2, 2, 0);
    flow = 0;
    probe(2, flow, c);
    expect_link(c, model.choose_link(2, zero), "default entry, home 0");
    flow++;
    probe(3, flow, c);
    expect_link(c, model.choose_link(3, zero), "default entry, home 1");
    flow++;
    // Every mask for each home socket, with spill on and off among the masks
    // that leave no home link enabled.
    for (int i = 0; i < 32; i++) begin
      logic [3:0] mask;
      int home;
      bit spill;
      bit home_tie;
      bit far_tie;
      int tenant;
      mask = 4'(i % 16);
      home = i / 16;
      spill = 1'(((i ^ (i >> 2)) & 1) ^ (i >> 4));
      home_tie = random_chance(50);
      far_tie = random_chance(50);
      tenant = 100 + i;
      reg_write(REG_AFFINITY + 12'(tenant), 40'(affinity_value(1024, mask, home, spill, home_tie, far_tie)));
      probe(tenant, flow, c);
      expect_link(c, model.choose_link(tenant, zero),
                  $sformatf("mask %b home %0d spill %0d ties %0d %0d", mask, home, spill, home_tie, far_tie));
      flow++;
    end

    // latency average as load: the slow link is avoided
    set_weights(0, 1);
    steer_tenant(30, 0);
    steer_tenant(31, 1);
    reg_write(REG_AFFINITY + 12'd32, 40'(affinity_value(1000, 4'b0011, 0, 1'b1, 1'b0, 1'b0)));
    link[0].latency_min = 300;
    link[0].latency_max = 300;
    for (int i = 0; i < 2; i++) begin
      probe(30, 110 + i, c);
      probe(31, 112 + i, c);
    end
    for (int i = 0; i < 4; i++) begin
      int low0;
      int high0;
      int low1;
      int high1;
      latency_bounds(0, low0, high0);
      latency_bounds(1, low1, high1);
      if (low0 <= high1) fail($sformatf("slow link's latency average not yet above the fast one's (%0d to %0d, %0d to %0d)",
                                        low0, high0, low1, high1));
      probe(32, 114 + i, c);
      expect_link(c, 1, "slow link 0 against fast link 1");
    end
    link[0].latency_min = 2;
    link[0].latency_max = 2;
    check_link_metrics();

    // after a stall on both home links the flows spill, then come home as
    // the idle links' averages decay
    steer_tenant(41, 0);
    steer_tenant(42, 1);
    reg_write(REG_AFFINITY + 12'd40, 40'(affinity_value(2, 4'b1111, 0, 1'b1, 1'b0, 1'b0)));
    for (int n = 0; n < 2; n++) begin
      link[n].latency_min = 400;
      link[n].latency_max = 400;
    end
    send_read(41, 120, allocate(64), 64);
    send_read(42, 121, allocate(64), 64);
    wait_idle(6000, "stalled home links");
    for (int n = 0; n < 2; n++) begin
      link[n].latency_min = 2;
      link[n].latency_max = 2;
    end
    returned = -1;
    for (int i = 0; i < 40 && returned < 0; i++) begin
      int low [4];
      int high [4];
      bit must_home;
      bit must_far;
      for (int n = 0; n < 4; n++) latency_bounds(n, low[n], high[n]);
      must_home = high[0] <= 2 || high[1] <= 2;
      must_far = low[0] > 2 && low[1] > 2;
      probe(40, 130 + i, c);
      if (c == null) break;
      if (c.link < 2) returned = i;
      if (must_home && c.link >= 2)
        fail($sformatf("probe %0d spilled to link %0d with a home latency average at most %0d", i, c.link,
                       high[0] < high[1] ? high[0] : high[1]));
      if (must_far && c.link < 2)
        fail($sformatf("probe %0d stayed home on link %0d with both home averages above 2 (%0d, %0d)", i, c.link,
                       low[0], low[1]));
      if (i == 0 && c.link < 2) fail("first probe after the stall did not spill");
      wait_core(600);
    end
    if (returned < 0) fail("flows did not return home as the latency average decayed");
    else $display("%t balance: flows back home at probe %0d", $realtime, returned);

    // outstanding read beats as load: spill above the threshold
    set_weights(1, 0);
    for (int n = 0; n < 4; n++) link[n].hold = 1'b1;
    // Loads step by 8 beats, so a threshold of 16 is met exactly on the way.
    reg_write(REG_AFFINITY + 12'd10, 40'(affinity_value(16, 4'b1111, 0, 1'b1, 1'b0, 1'b1)));
    reg_write(REG_AFFINITY + 12'd11, 40'(affinity_value(16, 4'b1111, 0, 1'b0, 1'b1, 1'b0)));
    for (int i = 0; i < 16; i++) begin
      int tenant;
      tenant = (i < 11) ? 10 : 11;
      for (int n = 0; n < 4; n++) loads[n] = link[n].outstanding_read_beats();
      expected = model.choose_link(tenant, loads);
      probe(tenant, flow, c, 512, 0);
      wait_core(12);
      expect_link(c, expected, $sformatf("loads %0d %0d %0d %0d, tenant %0d", loads[0], loads[1], loads[2],
                                         loads[3], tenant));
      flow++;
    end
    for (int n = 0; n < 4; n++) link[n].hold = 1'b0;
    wait_idle(8000, "held reads");

    // a flow with anything outstanding keeps its link
    set_weights(0, 0);
    steer_tenant(20, 0);
    link[0].hold = 1'b1;
    probe(20, 100, c, 2048, 0);
    expect_link(c, 0, "first read of flow 100");
    steer_tenant(20, 2);
    probe(20, 100, c, 512, 0);
    expect_link(c, 0, "read of flow 100 with reads outstanding");
    begin
      int index;
      index = commands_sent;
      send_write(20, 100, allocate(512), 512);
      wait_command(index, c);
      wait_placed(c);
      expect_link(c, 0, "write of flow 100 with reads outstanding");
    end
    link[0].hold = 1'b0;
    wait_idle(4000, "flow 100");
    probe(20, 100, c);
    expect_link(c, 2, "flow 100 once idle");
    reg_check(REG_FLOW_STATE + 12'd100);

    read_after_write();

    // back-to-back 128 KB reads of one flow with a move attempted between
    steer_tenant(21, 1);
    set_links(100, 100, 2, 6, 0);
    probe(21, 101, c, 131072, 0);
    expect_link(c, 1, "first 128 KB read");
    steer_tenant(21, 3);
    begin
      int index;
      index = commands_sent;
      send_read(21, 101, allocate(131072), 131072);
      wait_command(index, c, 20000);
      wait_placed(c, 20000);
      expect_link(c, 1, "second 128 KB read");
    end
    wait_idle(30000, "128 KB reads");
    probe(21, 101, c);
    expect_link(c, 3, "flow 101 once idle");
    reg_check(REG_FLOW_STATE + 12'd101);

    read_behind_long_read(0);
    read_behind_long_read(1);

    check_counters();
    check_link_metrics();
  endtask

  // backpressure: random ready on every output, random gaps on every input

  task automatic run_backpressure();
    watchdog_ns = 50000.0;
    power_on();
    for (int phase = 0; phase < 5; phase++) begin
      int ready;
      int valid;
      case (phase)
        0: begin ready = 50; valid = 50; end
        1: begin ready = 20; valid = 80; end
        2: begin ready = 90; valid = 30; end
        3: begin ready = 70; valid = 70; end
        default: begin ready = 100; valid = 100; end
      endcase
      set_links(ready, valid, 2, 40, 1);
      rd_ready_percent = ready;
      wr_gap_percent = 100 - valid;
      cmd_gap_percent = 100 - valid;
      rd_ready_toggle = (phase == 4);
      for (int n = 0; n < 4; n++) link[n].req_ready_toggle = (phase == 4);
      random_traffic(60, 16, 45, 16, 8);
      wait_idle(30000, $sformatf("backpressure phase %0d", phase));
    end
    rd_ready_toggle = 1'b0;
    for (int n = 0; n < 4; n++) link[n].req_ready_toggle = 1'b0;

    // Long stalls fill every skid buffer, then release at once.
    set_links(100, 100, 2, 10, 0);
    cmd_gap_percent = 0;
    wr_gap_percent = 0;
    rd_ready_percent = 0;
    for (int n = 0; n < 4; n++) link[n].req_ready_percent = 0;
    random_traffic(24, 8, 50, 8, 4);
    wait_core(300);
    for (int n = 0; n < 4; n++) link[n].req_ready_percent = 100;
    wait_core(300);
    rd_ready_percent = 100;
    wait_idle(10000, "stalled outputs");

    full_queue_writes();
    full_reorder_buffer();
    tag_patterns();

    check_counters();
    check_configuration();
  endtask

  function automatic int requested_reads(int index, int count);
    int sum;
    sum = 0;
    for (int i = index; i < index + count && i < model.commands.size(); i++)
      if (model.commands[i].chunks.size() != 0 && model.commands[i].chunks[0].requested) sum++;
    return sum;
  endfunction

  // 140 single-beat reads of distinct flows on one link with trn_rd_tready
  // low. The link holds its completions until all 64 tags are in use, then
  // answers, so every one of the 128 groups fills and the rest wait for a
  // group. Only the few beats in the read path beyond the groups let more
  // requests out. With tready high again every read leaves exactly once.
  task automatic full_reorder_buffer();
    for (int n = 0; n < 4; n++) begin
      int index;
      int count;
      int requested;
      int settled;
      int waited;
      int beats_before;
      count = 140;
      steer_tenant(12 + n, n);
      set_links(100, 100, 2, 6, 0);
      rd_ready_percent = 0;
      link[n].hold = 1'b1;
      beats_before = rd_beats_taken;
      index = commands_sent;
      for (int i = 0; i < count; i++) send_read(12 + n, 112 + i, allocate(64), 64);
      wait_jobs(n, 64);
      wait_core(80);
      if (link[n].jobs.size() != 64)
        fail($sformatf("link %0d holds %0d reads with all 64 tags in use", n, link[n].jobs.size()));
      link[n].hold = 1'b0;

      // settled once the link is quiet and no request has left for a while
      requested = requested_reads(index, count);
      settled = 0;
      waited = 0;
      while (settled < 300 && waited < 8000) begin
        @(core_sample);
        waited++;
        settled++;
        if (requested_reads(index, count) != requested || link[n].jobs.size() != 0) begin
          requested = requested_reads(index, count);
          settled = 0;
        end
      end
      $display("%t backpressure: %0d of %0d single-beat reads left link %0d with trn_rd_tready low", $realtime,
               requested, count, n);
      if (requested < 128)
        fail($sformatf("link %0d: only %0d reads requested with 128 reorder groups free", n, requested));
      if (requested >= count)
        fail($sformatf("link %0d: all %0d reads requested with trn_rd_tready low, as if there were more than 128 groups",
                       n, count));

      rd_ready_percent = 100;
      wait_idle(8000, $sformatf("reads from a full reorder buffer on link %0d", n));
      if (rd_beats_taken - beats_before != count)
        fail($sformatf("%0d trn_rd beats for %0d single-beat reads", rd_beats_taken - beats_before, count));
    end
  endtask

  // Answers the held reads of the given tags on link n, newest first, and
  // then sends as many reads, which must take exactly those tags, lowest
  // first.
  task automatic reuse_tags(int n, int tags[$], ref int flow, input string what);
    int waited;
    int sorted[$];
    int issued;
    sorted = tags;
    sorted.sort();
    foreach (link[n].jobs[i])
      if (link[n].jobs[i].tag inside {tags}) link[n].hold_pass[link[n].jobs[i].chunk.address] = 1'b1;
    waited = 0;
    while (link[n].jobs.size() > 64 - tags.size() && waited < 2000) begin
      @(core_sample);
      waited++;
    end
    if (link[n].jobs.size() > 64 - tags.size())
      fail($sformatf("link %0d: %0d of %0d answered tags closed", n, 64 - link[n].jobs.size(), tags.size()));

    // past the freed chunks' trn_rd beats, so that the block has surely freed them
    wait_core(24);
    issued = link[n].issued_tags.size();
    foreach (tags[i]) begin
      send_read(12 + n, 100 + flow % 120, allocate(64), 64);
      flow++;
    end
    wait_jobs(n, 64);
    foreach (sorted[i]) begin
      if (issued + i >= link[n].issued_tags.size() || link[n].issued_tags[issued + i] != sorted[i]) begin
        fail($sformatf("link %0d, %s: read %0d after the answers took tag %0d, expected %0d", n, what, i,
                       (issued + i < link[n].issued_tags.size()) ? link[n].issued_tags[issued + i] : -1,
                       sorted[i]));
        break;
      end
    end
  endtask

  // With all 64 tags of a link in use, the host answers chosen tags, and as
  // many new reads then follow. Byte by byte, one tag of byte b is answered
  // with byte b + 1 still full and a tag of byte b + 2 answered first, so
  // that a read taking a tag from the wrong byte of the tag map takes one in
  // use or a higher free one. Random sets of tags follow. The first 64 reads
  // are of 2 to 8 beats, so every tag counts its beats and keeps its size in
  // the tag memory. Three bursts of eight quick reads on tags 0 to 7 then
  // renew the latency average before the link's registers are read.
  task automatic tag_patterns();
    int flow;
    flow = 0;
    set_links(100, 100, 2, 2, 0);
    rd_ready_percent = 100;
    for (int n = 0; n < 4; n++) begin
      steer_tenant(12 + n, n);
      link[n].hold = 1'b1;
      for (int i = 0; i < 64; i++) begin
        send_read(12 + n, 100 + flow % 120, allocate(512), 64 * (2 + i % 7));
        flow++;
      end
      wait_jobs(n, 64);

      link[n].reverse = 1'b1;
      for (int b = 0; b < 8; b++) begin
        int tags[$];
        tags = {8 * b + (5 * b + 2) % 8};
        if (b + 2 < 8) tags.push_back(8 * (b + 2) + (3 * b + 7) % 8);
        reuse_tags(n, tags, flow, $sformatf("byte %0d", b));
      end
      link[n].reverse = 1'b0;

      for (int round = 0; round < 8; round++) begin
        int tags[$];
        int percent;
        percent = (round < 4) ? 10 + 25 * round : random_range(5, 95);
        foreach (link[n].jobs[i]) if (random_chance(percent)) tags.push_back(link[n].jobs[i].tag);
        reuse_tags(n, tags, flow, $sformatf("round %0d", round));
      end
      link[n].hold = 1'b0;
      link[n].hold_pass.delete();
      wait_idle(4000, $sformatf("reads on every tag of link %0d", n));

      for (int burst = 0; burst < 3; burst++) begin
        for (int i = 0; i < 8; i++) send_read(12 + n, 100 + i, allocate(512), 64 * (1 + (i + burst) % 8));
        wait_idle(2000, $sformatf("quick reads on link %0d", n));
      end
      check_link_metrics();
    end
  endtask

  // Sixteen 64-byte writes to link 1 with its req_ready low, released 0 to 15
  // clk_link cycles after the first request appears, which spans the filling
  // of the link's 4-entry chunk queue, and then several times once the command
  // port has stalled behind the full queue.
  task automatic full_queue_writes();
    int stalls;
    steer_tenant(9, 1);
    set_links(100, 100, 2, 10, 0);
    stalls = 0;
    for (int k = 0; k < 20; k++) begin
      int earlier;
      int waited;
      link[1].req_ready_percent = 0;
      earlier = commands_accepted;
      for (int i = 0; i < 16; i++) send_write(9, 70 + i % 2, allocate(64), 64);
      if (k < 16) begin
        waited = 0;
        while (req_valid[1] !== 1'b1 && waited < 400) begin
          @(core_sample);
          waited++;
        end
        if (req_valid[1] !== 1'b1) fail("no write request on link 1 while its req_ready was low");
        wait_core(2 * k);
      end else begin
        int last_count;
        last_count = -1;
        waited = 0;
        while (waited < 64) begin
          if (commands_accepted != last_count) begin
            last_count = commands_accepted;
            waited = 0;
          end
          @(core_sample);
          waited++;
        end
        if (commands_accepted - earlier < 16) stalls++;
        if (k == 16)
          $display("%t backpressure: %0d of 16 writes accepted with link 1's req_ready low", $realtime,
                   commands_accepted - earlier);
      end
      link[1].req_ready_percent = 100;
      wait_idle(4000, "writes behind a full link queue");
    end
    if (stalls != 4) fail($sformatf("command port stalled behind link 1's full queue in %0d of 4 tries", stalls));
  endtask

  // errors: dropped commands, tlast mismatch, faulty and unknown completions

  task automatic checked_pair(int tenant, int flow);
    send_write(tenant, flow, allocate(512), 512);
    send_read(tenant, flow + 1, allocate(512), 512);
    send_write(tenant, flow, allocate(1024, 3), 1024);
  endtask

  // A valid 1 KB write (chunks A0 and A1) to link 0, a 64-byte write with a
  // reserved bit, and a valid 64-byte write to link 2, with the transport
  // sending A0, A1, the dropped write's beat and the last write, each ending
  // with tlast. In most tries link 0 holds earlier writes with req_ready
  // low, so A1 waits in the splitter while the dropped write is decoded.
  task automatic dropped_between_writes();
    steer_tenant(6, 0);
    steer_tenant(7, 2);
    for (int k = 0; k < 10; k++) begin
      logic [39:0] dropped_before;
      logic [39:0] dropped_after;
      dsb_command first;
      dsb_command last;
      int index;
      reg_read(REG_CNT_CMD_DROPPED, dropped_before);
      if (k >= 2) begin
        link[0].req_ready_percent = 0;
        for (int i = 0; i < (k - 2) % 5; i++) send_write(6, 84, allocate(64), 64);
      end
      index = commands_sent;
      send_write(6, 85, allocate(1024), 1024);
      send_write(6, 86, allocate(64), 64, -1, 0, 15'h0800);
      send_write(7, 87, allocate(64), 64);
      if (k >= 2) begin
        wait_core(12 + 8 * (k - 2));
        link[0].req_ready_percent = 100;
      end
      wait_idle(4000, "writes around a dropped write");
      if (model.commands.size() < index + 3) break;
      first = model.commands[index];
      last = model.commands[index + 2];
      if (model.commands[index + 1].drop != DROP_RESERVED) fail("bench: middle write not dropped by the model");
      expect_link(first, 0, "1 KB write ahead of a dropped write");
      foreach (first.chunks[i])
        if (first.chunks[i].link != 0 || first.chunks[i].write_beats_out != first.chunks[i].beats)
          fail($sformatf("chunk A%0d of the 1 KB write: link %0d, %0d of %0d beats", i, first.chunks[i].link,
                         first.chunks[i].write_beats_out, first.chunks[i].beats));
      expect_link(last, 2, "64-byte write behind a dropped write");
      if (last.chunks.size() != 1 || last.chunks[0].write_beats_out != 1)
        fail("64-byte write behind a dropped write did not leave its link");
      reg_read(REG_CNT_CMD_DROPPED, dropped_after);
      if (dropped_after - dropped_before != 40'd1)
        fail($sformatf("CNT_CMD_DROPPED went from %0d to %0d for one dropped write", dropped_before, dropped_after));
    end
    check_counters();
  endtask

  // A 1 KB read on link 1 while its other 63 tags are held, so chunk 0 takes
  // the last free tag and chunk 1 waits for one. The host answers chunk 0
  // with cpl_err = 1 and cpl_last = 0 and nothing more, which closes the tag,
  // and chunk 1 then takes the same tag and completes normally.
  task automatic error_tag_reused();
    logic [63:0] address;
    logic [39:0] errors_before;
    logic [39:0] errors_after;
    logic [39:0] unknown_before;
    logic [39:0] unknown_after;
    dsb_command c;
    int index;
    int waited;
    steer_tenant(5, 1);
    set_links(100, 100, 4, 12, 0);
    link[1].hold = 1'b1;
    for (int i = 0; i < 63; i++) send_read(5, 80, allocate(64), 64);
    wait_jobs(1, 63, 4000);
    reg_read(REG_CNT_CPL_ERR, errors_before);
    reg_read(REG_CNT_CPL_UNKNOWN + 12'd1, unknown_before);
    address = allocate(1024);
    link[1].plan_fault(address, CPL_ERR_BEAT, 0, 0, 0);
    link[1].hold_pass[address] = 1'b1;
    link[1].hold_pass[address + 64'd512] = 1'b1;
    index = commands_sent;
    send_read(5, 81, address, 1024);
    wait_command(index, c);
    waited = 0;
    while (c != null && model.read_queue[81].size() != 0 && waited < 2000) begin
      @(core_sample);
      waited++;
    end
    if (c == null || c.chunks.size() != 2) begin
      fail("1 KB read with an error chunk not accepted");
    end else if (model.read_queue[81].size() != 0) begin
      fail($sformatf("1 KB read with an error chunk not released: chunk 0 %0d, chunk 1 %0d of 8 beats out",
                     c.chunks[0].beats_out, c.chunks[1].beats_out));
    end else begin
      if (c.chunks[0].tag != c.chunks[1].tag)
        fail($sformatf("chunk 1 took tag %0d, not tag %0d freed by chunk 0's error", c.chunks[1].tag, c.chunks[0].tag));
      if (!c.chunks[0].error || c.chunks[1].error)
        fail($sformatf("error flags of the 1 KB read's chunks %b %b, expected 1 0", c.chunks[0].error,
                       c.chunks[1].error));
      expect_link(c, 1, "1 KB read with an error chunk");
    end
    reg_read(REG_CNT_CPL_ERR, errors_after);
    reg_read(REG_CNT_CPL_UNKNOWN + 12'd1, unknown_after);
    if (errors_after - errors_before != 40'd1)
      fail($sformatf("CNT_CPL_ERR went from %0d to %0d for one error beat", errors_before, errors_after));
    if (unknown_after != unknown_before)
      fail($sformatf("CNT_CPL_UNKNOWN[1] went from %0d to %0d", unknown_before, unknown_after));
    link[1].hold = 1'b0;
    link[1].hold_pass.delete();
    wait_idle(4000, "held reads behind the error chunk");
    check_counters();
  endtask

  // With trn_rd_tready low no group is released, so 128 single-beat reads
  // on one link take the groups in turn. Each is answered with an error
  // beat and must leave with trn_rd_tuser high. Each link's error events
  // reach the groups on their own path, so every link takes a turn.
  task automatic error_in_every_group();
    for (int n = 0; n < 4; n++) begin
      int beats_before;
      int accepted_before;
      int waited;
      steer_tenant(50 + n, n);
      rd_ready_percent = 0;
      beats_before = rd_beats_taken;
      accepted_before = commands_accepted;
      for (int i = 0; i < 128; i++) begin
        logic [63:0] address;
        address = allocate(64);
        link[n].plan_fault(address, CPL_ERR_BEAT, 0);
        send_read(50 + n, 40 + i % 64, address, 64);
      end
      wait_accepted(accepted_before + 128);
      waited = 0;
      while (link[n].jobs.size() != 0 && waited < 4000) begin
        @(core_sample);
        waited++;
      end
      rd_ready_percent = 100;
      wait_idle(4000, $sformatf("an error in every group from link %0d", n));
      if (rd_beats_taken - beats_before != 128)
        fail($sformatf("%0d trn_rd beats for 128 reads with error beats on link %0d", rd_beats_taken - beats_before, n));
    end
    clear_faults();
    check_counters();
  endtask

  // The end carries into bit 64 with only address bit 10 set below it.
  task automatic wrap_by_one_kilobyte();
    send_read(3, 24, 64'hffff_ffff_ffff_fe00, 1536);
    send_write(3, 24, 64'hffff_ffff_ffff_fc00, 2048);
    checked_pair(3, 24);
  endtask

  task automatic run_errors();
    int tags [$];
    watchdog_ns = 30000.0;
    power_on();
    set_links(100, 100, 4, 12, 0);
    rd_ready_percent = 100;

    // each drop rule, for reads and writes, with checked writes behind it
    send_read(0, 1, allocate(512), 512, 15'h0001);
    send_write(0, 1, allocate(512), 512, -1, 0, 15'h0001);
    checked_pair(0, 2);
    send_write(1, 1, allocate(1024), 1024, -1, 0, 15'h4000);
    checked_pair(1, 4);
    send_read(1, 1, allocate(512), 512, 15'h0100);
    send_write(0, 6, allocate(512) + 64'd8, 512);
    send_read(0, 6, allocate(512) + 64'd32, 512);
    checked_pair(2, 8);
    send_write(0, 10, allocate(512), 100);
    send_read(0, 10, allocate(512), 448 + 17);
    checked_pair(3, 12);
    send_read(1, 14, allocate(512), 0);
    send_write(1, 14, allocate(512), 0);
    send_write(1, 14, allocate(512), 0);
    checked_pair(1, 14);
    send_read(2, 16, 64'hffff_ffff_ffff_fe00, 1024);
    send_write(2, 16, 64'hffff_ffff_ffff_ff00, 512);
    checked_pair(2, 16);
    // ends exactly at the top of the address space, so it is kept
    send_read(2, 18, 64'hffff_ffff_ffff_fe00, 512);
    send_write(2, 19, 64'hffff_ffff_ffff_ff80, 128);
    checked_pair(0, 20);
    wrap_by_one_kilobyte();
    wait_idle(8000, "dropped commands");
    check_counters();

    // zero-length writes right before 64-byte writes, also behind a dropped
    // write that owns one beat
    send_write(0, 21, allocate(64), 0);
    send_write(0, 21, allocate(64), 64);
    send_write(1, 21, allocate(64), 0);
    send_write(2, 23, allocate(64), 64);
    send_write(3, 23, allocate(64), 64, -1, 0, 15'h0001);
    send_write(3, 21, allocate(64), 0);
    send_write(3, 23, allocate(64), 64);
    send_write(1, 21, allocate(64), 0);
    send_read(1, 21, allocate(64), 0);
    send_write(1, 21, allocate(64), 64);
    wait_idle(4000, "64-byte writes behind zero-length writes");
    check_counters();

    // early and late tlast, each followed by checked writes
    send_write(0, 22, allocate(1024), 1024, 3);
    checked_pair(0, 24);
    send_write(1, 22, allocate(1024), 1024, 0);
    checked_pair(1, 24);
    send_write(2, 22, allocate(2048), 2048, 10);
    checked_pair(2, 24);
    send_write(3, 22, allocate(512), 512, -1, 3);
    checked_pair(3, 24);
    send_write(0, 22, allocate(1024, 2), 1024, -1, 1);
    send_write(0, 22, allocate(512), 512, 6, 0);
    checked_pair(0, 24);
    send_write(1, 26, allocate(512), 512, -1, 0, 15'h0002);
    send_write(1, 26, allocate(512), 512, -1, 2);
    checked_pair(1, 26);
    wait_idle(8000, "tlast mismatch");
    check_counters();

    dropped_between_writes();

    // error completions with and without data, and count mismatches
    begin
      logic [63:0] address;
      address = allocate(512);
      plan_fault_all(address, CPL_ERR_BEAT, 5);
      send_read(0, 30, address, 512);
      checked_pair(0, 31);
      address = allocate(512);
      plan_fault_all(address, CPL_ERR_BEAT, 0);
      send_read(1, 30, address, 512);
      checked_pair(1, 31);
      address = allocate(64);
      plan_fault_all(address, CPL_ERR_BEAT, 0);
      send_read(2, 30, address, 64);
      address = allocate(512);
      plan_fault_all(address, CPL_SHORT, 3);
      send_read(3, 30, address, 512);
      checked_pair(3, 31);
      address = allocate(512, 4);
      plan_fault_all(address, CPL_LONG, 0, 2);
      send_read(0, 32, address, 256);
      address = allocate(2048);
      plan_fault_all(address + 64'd512, CPL_SHORT, 0);
      plan_fault_all(address + 64'd1024, CPL_LONG, 0, 1);
      send_read(1, 33, address, 2048);
      checked_pair(2, 34);
    end
    wait_idle(8000, "faulty completions");
    clear_faults();
    check_counters();
    error_in_every_group();

    // completions for tags not in use
    for (int n = 0; n < 4; n++) begin
      link[n].add_stray(40 + n, 1'b1, 1'b0);
      link[n].add_stray(50 + n, 1'b0, 1'b0);
      link[n].add_stray(63, 1'b1, 1'b1);
    end
    wait_idle(2000, "unknown tags");
    checked_pair(0, 36);
    checked_pair(3, 38);
    wait_idle(4000, "reads after unknown tags");
    check_counters();

    error_tag_reused();

    // a late completion after rst_n finds its tag unused
    steer_tenant(2, 2);
    link[2].hold = 1'b1;
    for (int i = 0; i < 3; i++) send_read(2, 70 + i, allocate(512), 512);
    wait_jobs(2, 3);
    foreach (link[2].jobs[i]) tags.push_back(link[2].jobs[i].tag);
    rst_n = 1'b0;
    wait_core(8);
    rst_n = 1'b1;
    wait_release();
    link[2].hold = 1'b0;
    foreach (tags[i]) link[2].add_stray(tags[i], 1'b1, 1'b0);
    wait_idle(2000, "late completions");
    for (int i = 0; i < 6; i++) send_read(2, 70 + i, allocate(512), 512);
    wait_idle(4000, "reads after reset");
    check_counters();
    check_configuration();
  endtask

  // ring: pass-through, registers, BUSY, ERROR, free slots, affinity order

  task automatic run_ring();
    dsb_command c;
    int flows;
    realtime write_in;
    realtime write_ack;
    watchdog_ns = 30000.0;
    power_on();

    // passing traffic, every slot full then half of them
    ring_fill_percent = 100;
    wait_ring(100);
    ring_fill_percent = 50;
    wait_ring(100);
    ring_fill_percent = 0;
    wait_ring(4);
    if (ring_pass_count < 120) fail($sformatf("only %0d messages passed the node", ring_pass_count));

    // every register kind: reset values, then writes with unused bits set
    check_configuration();
    check_counters();
    for (int t = 0; t < 4; t++) reg_check(REG_AFFINITY + 12'(t));
    reg_check(REG_AFFINITY + 12'd255);
    reg_check(REG_FLOW_STATE + 12'd0);
    reg_check(REG_FLOW_STATE + 12'd255);
    for (int n = 0; n < 4; n++) reg_write(REG_LINK_WEIGHT + 12'(n), {32'hffff_ff00 | 32'(random32()), 8'(17 + n)});
    reg_write(REG_LAT_WEIGHT, 40'hff_ffff_ff03);
    reg_write(REG_SPILL_THRESH, 40'hff_ff12_3456);
    check_configuration();
    reg_write(REG_AFFINITY + 12'd5, {8'hff, 32'h0000_4a5b});
    reg_write(REG_AFFINITY + 12'd200, {8'h3c, 32'hfedc_ba98});
    reg_check(REG_AFFINITY + 12'd5);
    reg_check(REG_AFFINITY + 12'd200);
    reg_check(REG_AFFINITY + 12'd7);
    reg_write(REG_SPILL_THRESH, 40'd77);
    reg_check(REG_AFFINITY + 12'd7);
    reg_check(REG_AFFINITY + 12'd8);
    reg_check(REG_AFFINITY + 12'd5);

    // flow state after reads and writes on two links
    set_weights(0, 0);
    set_links(100, 100, 2, 8, 0);
    steer_tenant(9, 1);
    send_read(9, 9, allocate(1024), 1024);
    send_write(9, 9, allocate(512), 512);
    wait_idle(4000, "flow 9 on link 1");
    steer_tenant(9, 2);
    send_read(9, 9, allocate(1536, 2), 1536);
    wait_idle(4000, "flow 9 on link 2");
    reg_check(REG_FLOW_STATE + 12'd9);
    send_read(9, 9, allocate(512), 512, 15'h0004);
    wait_idle(2000, "dropped read");
    check_counters();

    // exact load: weight times held read beats
    reg_write(REG_LINK_WEIGHT + 12'd2, 40'd3);
    link[2].hold = 1'b1;
    send_read(9, 9, allocate(512), 512);
    send_read(9, 9, allocate(256), 256);
    wait_jobs(2, 2);
    wait_core(16);
    begin
      logic [39:0] load;
      reg_read(REG_LINK_LOAD + 12'd2, load);
      if (load !== 40'd36) fail($sformatf("LINK_LOAD[2] = %0d with 12 read beats held at weight 3, expected 36", load));
    end
    check_link_metrics();
    link[2].hold = 1'b0;
    wait_idle(2000, "held reads");
    check_link_metrics();

    // ERROR for unknown addresses and writes to read-only registers,
    // sent back to back
    begin
      logic [11:0] unknown_addresses [$] = '{12'h206, 12'h20f, 12'h218, 12'h21f, 12'h228, 12'h2ff, 12'h300,
                                            12'h7ff, 12'hfff};
      logic [11:0] read_only [$] = '{12'h100, 12'h1ff, 12'h210, 12'h213, 12'h217, 12'h220, 12'h227};
      int earlier;
      earlier = ring_error_count;
      foreach (unknown_addresses[i]) begin
        ring_send(ring_message(NODE_ID, 4'd7, OP_READ, unknown_addresses[i], 40'd0));
        ring_send(ring_message(NODE_ID, 4'd7, OP_WRITE, unknown_addresses[i], 40'd1));
      end
      foreach (read_only[i]) ring_send(ring_message(NODE_ID, 4'd7, OP_WRITE, read_only[i], 40'h5));
      wait_ring(40);
      if (ring_error_count - earlier != 2 * unknown_addresses.size() + read_only.size())
        fail($sformatf("%0d ERROR answers, expected %0d", ring_error_count - earlier,
                       2 * unknown_addresses.size() + read_only.size()));
    end
    check_counters();
    reg_check(REG_FLOW_STATE + 12'd9);

    // BUSY while a handshake is in flight
    begin
      int earlier;
      earlier = ring_busy_count;
      ring_send(ring_message(NODE_ID, 4'd6, OP_READ, REG_LAT_WEIGHT, 40'd0));
      ring_send(ring_message(NODE_ID, 4'd5, OP_READ, REG_SPILL_THRESH, 40'd0));
      ring_send(ring_message(NODE_ID, 4'd4, OP_WRITE, REG_LINK_WEIGHT, 40'd9));
      wait_ring(40);
      if (ring_busy_count - earlier != 2) fail($sformatf("%0d BUSY answers, expected 2", ring_busy_count - earlier));
      if (access_pending) fail("access still pending after 40 clk_ring cycles");
    end
    check_configuration();

    // responses to the node are dropped
    ring_send(ring_message(NODE_ID, 4'd1, OP_WRITE_ACK, REG_LAT_WEIGHT, 40'd1));
    ring_send(ring_message(NODE_ID, 4'd1, OP_READ_DATA, REG_LAT_WEIGHT, 40'd2));
    ring_send(ring_message(NODE_ID, 4'd1, OP_BUSY, REG_LAT_WEIGHT, 40'd3));
    ring_send(ring_message(NODE_ID, 4'd1, OP_ERROR, REG_LAT_WEIGHT, 40'd4));
    wait_ring(10);
    check_configuration();

    // an answer waits for a free slot
    ring_result_valid = 1'b0;
    ring_send(ring_message(NODE_ID, 4'd6, OP_READ, REG_SPILL_THRESH, 40'd0));
    wait_ring(1);
    ring_fill_percent = 100;
    wait_ring(40);
    if (ring_result_valid) fail("answer given while every slot was taken");
    ring_fill_percent = 0;
    wait_ring(4);
    if (!ring_result_valid) fail("answer not given in the first free slot");
    else if (ring_result[39:0] !== {16'd0, model.spill_thresh})
      fail($sformatf("SPILL_THRESH read %h", ring_result[39:0]));

    // affinity write against a stream of commands on fresh flows
    steer_tenant(50, 0);
    flows = 48;
    for (int i = 0; i < flows; i++) send_read(50, 150 + i, allocate(64), 64);
    wait_accepted(commands_sent - flows + 8);
    begin
      logic [63:0] request;
      request = ring_message(NODE_ID, 4'd6, OP_WRITE, REG_AFFINITY + 12'd50,
                             40'(affinity_value(1024, 4'b1000, 1, 1'b1, 1'b0, 1'b0)));
      ring_result_valid = 1'b0;
      ring_send(request);
      while (ring_tx.size() != 0 || ring_presenting) @(ring_sample);
      write_in = ring_taken_time;
      while (!ring_result_valid) @(ring_sample);
      write_ack = ring_result_time;
      if (ring_result[55:52] != OP_WRITE_ACK) fail($sformatf("affinity write answered %h", ring_result));
      model.register_write(REG_AFFINITY + 12'd50, request[39:0]);
    end
    wait_idle(6000, "commands around the affinity write");
    begin
      int old_count;
      int new_count;
      old_count = 0;
      new_count = 0;
      foreach (model.commands[i]) begin
        dsb_command k;
        k = model.commands[i];
        if (k.tenant != 50 || k.flow < 150) continue;
        if (k.accept_time < write_in && k.link != 0)
          fail($sformatf("command accepted before the affinity write arrived went to link %0d", k.link));
        if (k.accept_time > write_ack && k.link != 3)
          fail($sformatf("command accepted after WRITE_ACK went to link %0d", k.link));
        if (k.link == 0) old_count++;
        if (k.link == 3) new_count++;
      end
      if (old_count == 0 || new_count == 0)
        fail($sformatf("affinity write did not fall inside the command stream (%0d old, %0d new)", old_count,
                       new_count));
    end
    check_counters();
    check_configuration();
    flow_reads_in_stream();
  endtask

  // READs of a quiet flow's state against single-beat reads on fresh flows.
  // A READ goes ahead of a command's lookup, which must still get its flow.
  task automatic flow_reads_in_stream();
    int first;
    int streamed;
    steer_tenant(51, 1);
    first = commands_sent;
    for (int i = 0; i < 64; i++) send_read(51, 64 + i, allocate(64), 64);
    wait_accepted(first + 4);
    streamed = 0;
    repeat (3) begin
      reg_check(REG_FLOW_STATE + 12'd9);
      if (commands_accepted < commands_sent) streamed++;
    end
    wait_idle(6000, "commands around the flow-state reads");
    if (streamed < 2) fail($sformatf("only %0d flow-state reads fell inside the command stream", streamed));
    for (int i = first; i < commands_sent; i++) expect_link(model.commands[i], 1, "command around a flow-state read");
    for (int f = 64; f < 128; f += 21) reg_check(REG_FLOW_STATE + 12'(f));
  endtask

  // reset_alone: each reset by itself in mid-traffic

  task automatic wait_ring_taken(int max_cycles = 40);
    int waited;
    waited = 0;
    while ((ring_tx.size() != 0 || ring_presenting) && waited < max_cycles) begin
      @(ring_sample);
      waited++;
    end
    #(0.1ns);
  endtask

  task automatic wait_ring_answer(string what, int max_cycles = 100);
    int waited;
    waited = 0;
    while (!ring_result_valid && waited < max_cycles) begin
      @(ring_sample);
      waited++;
    end
    if (!ring_result_valid) fail($sformatf("no ring answer to %s", what));
  endtask

  // Four reads from four sources, one per clk_ring cycle from the first edge
  // after rst_ring_n rises: some may be lost while the node leaves reset,
  // the first one seen is answered, and the node is busy for the rest.
  task automatic ring_first_cycle_check(string what);
    int answered;
    int busy [4];
    int data [4];
    int first;
    ring_log.delete();
    ring_logging = 1'b1;
    @(ring_sample);
    #(0.1ns);
    for (int i = 0; i < 4; i++) ring_tx.push_back(ring_message(NODE_ID, 4'(1 + i), OP_READ, REG_LINK_WEIGHT + 12'd1,
                                                               40'd0));
    @(posedge clk_ring);
    #(0.2ns);
    rst_ring_n = 1'b1;
    wait_ring(40);
    ring_logging = 1'b0;
    for (int i = 0; i < 4; i++) begin
      busy[i] = 0;
      data[i] = 0;
    end
    foreach (ring_log[i]) begin
      logic [63:0] m;
      m = ring_log[i];
      if (m[63:60] >= 1 && m[63:60] <= 4 && m[59:56] == NODE_ID) begin
        if (m[55:52] == OP_BUSY) busy[m[63:60] - 1]++;
        else if (m[55:52] == OP_READ_DATA) begin
          data[m[63:60] - 1]++;
          if (m[39:0] !== {32'd0, model.link_weight[1]})
            fail($sformatf("%s: LINK_WEIGHT[1] read %h after rst_ring_n, expected %h", what, m[39:0],
                           model.link_weight[1]));
        end else fail($sformatf("%s: unexpected answer %h", what, m));
      end
    end
    first = -1;
    answered = 0;
    for (int i = 0; i < 4; i++) begin
      if (data[i] + busy[i] > 1) fail($sformatf("%s: request %0d answered %0d times", what, i, data[i] + busy[i]));
      if (data[i] == 1) begin
        answered++;
        if (first < 0) first = i;
      end
    end
    if (answered != 1) fail($sformatf("%s: %0d of the first reads answered with data, expected 1", what, answered));
    else begin
      for (int i = 0; i < first; i++)
        if (busy[i] != 0) fail($sformatf("%s: request %0d got BUSY before the accepted request %0d", what, i, first));
      for (int i = first + 1; i < 4; i++)
        if (busy[i] != 1) fail($sformatf("%s: request %0d not answered BUSY while request %0d was in flight", what, i,
                                         first));
      if (first > 2) fail($sformatf("%s: node took its first request %0d clk_ring cycles after rst_ring_n rose", what,
                                    first + 1));
      $display("%t %s: first request taken in clk_ring cycle %0d after rst_ring_n rose", $realtime, what, first + 1);
    end
  endtask

  task automatic run_reset_alone();
    logic [39:0] value;
    longint first_edges [3];
    watchdog_ns = 30000.0;
    power_on();

    // rst_n alone loses configuration, counters and traffic, but not the
    // ring node or its access in flight
    set_weights(5, 3);
    reg_write(REG_SPILL_THRESH, 40'd500);
    steer_tenant(7, 1);
    set_links(70, 80, 4, 60, 1);
    rd_ready_percent = 80;
    send_read(0, 1, allocate(512), 512, 15'h0001);
    random_traffic(80, 32, 40, 16, 8);
    wait_accepted(40, 4000);
    ring_result_valid = 1'b0;
    ring_send(ring_message(NODE_ID, 4'd6, OP_WRITE, REG_LINK_WEIGHT + 12'd3, 40'h42));
    wait_ring_taken();
    #(0.3ns);
    rst_n = 1'b0;
    ring_fill_percent = 100;
    wait_core(20);
    ring_fill_percent = 0;
    rst_n = 1'b1;

    // accesses waiting on every port for the first cycle after the reset
    send_read(3, 200, allocate(512), 512);
    send_write(3, 201, allocate(1024), 1024);
    send_read(2, 202, allocate(256), 256);
    for (int n = 0; n < 4; n++) link[n].add_stray(33, 1'b1, 1'b0);
    wait_release();
    first_edges[0] = -1;
    first_edges[1] = -1;
    for (int i = 0; i < 40; i++) begin
      if (first_edges[0] < 0 && commands_accepted != 0) first_edges[0] = core_edge - release_edge;
      if (first_edges[1] < 0 && wr_beats_taken != 0) first_edges[1] = core_edge - release_edge;
      @(core_sample);
    end
    $display("%t reset_alone: first command %0d and first write beat %0d clk_core cycles after the domains left reset",
             $realtime, first_edges[0], first_edges[1]);
    wait_ring_answer("the LINK_WEIGHT write in flight over rst_n", 200);
    if (ring_result_valid && ring_result[55:52] != OP_WRITE_ACK)
      fail($sformatf("write in flight over rst_n answered %h", ring_result));
    model.register_write(REG_LINK_WEIGHT + 12'd3, 40'h42);
    wait_idle(6000, "first accesses after rst_n");
    check_configuration();
    check_counters();
    reg_check(REG_AFFINITY + 12'd7);
    for (int f = 0; f < 4; f++) reg_check(REG_FLOW_STATE + 12'(f));
    random_traffic(40, 16, 40, 16, 8);
    wait_idle(20000, "traffic after rst_n");

    // a ring read held over the release, and one sent as the domains leave reset
    send_read(0, 1, allocate(512), 512, 15'h0001);
    wait_idle(2000, "dropped read");
    rst_n = 1'b0;
    wait_core(10);
    ring_result_valid = 1'b0;
    ring_send(ring_message(NODE_ID, 4'd6, OP_READ, REG_CNT_CMD_DROPPED, 40'd0));
    wait_ring_taken();
    rst_n = 1'b1;
    wait_release();
    wait_ring_answer("a read held over the release of rst_n", 200);
    if (ring_result_valid && ring_result[39:0] !== 40'd0)
      fail($sformatf("CNT_CMD_DROPPED read %h over rst_n, expected 0", ring_result[39:0]));
    reg_check(REG_CNT_CMD_DROPPED);
    reg_check(REG_LINK_WEIGHT + 12'd3);
    rst_n = 1'b0;
    wait_core(10);
    rst_n = 1'b1;
    wait_release();
    reg_check(REG_LINK_WEIGHT + 12'd3);

    // rst_ring_n alone loses the ring's answer in flight while the core goes on
    reg_write(REG_LAT_WEIGHT, 40'd6);
    reg_write(REG_LINK_WEIGHT + 12'd1, 40'd9);
    set_links(70, 80, 4, 60, 1);
    random_traffic(80, 32, 40, 16, 8);
    wait_accepted(commands_sent - 60, 4000);
    ring_send(ring_message(NODE_ID, 4'd6, OP_WRITE, REG_SPILL_THRESH, 40'd777));
    wait_ring_taken();
    wait_ring(1);
    rst_ring_n = 1'b0;
    ring_fill_percent = 100;
    wait_ring(4);
    ring_fill_percent = 0;
    rst_ring_n = 1'b1;
    wait_ring(8);
    model.register_write(REG_SPILL_THRESH, 40'd777);
    reg_check(REG_SPILL_THRESH);
    wait_idle(30000, "traffic over rst_ring_n");
    check_configuration();
    check_counters();

    // an access in the first ring cycle after rst_ring_n ends
    wait_ring(10);
    rst_ring_n = 1'b0;
    wait_ring(4);
    ring_first_cycle_check("reset_alone");
    check_configuration();
  endtask

  // reset_min: shortest resets, alone and together, at every phase

  task automatic recovery_check(bit registers);
    int tenant;
    tenant = random_range(0, 255);
    send_read(tenant, random_range(0, 255), allocate(512, random_range(0, 7)), 512);
    send_write(tenant, random_range(0, 255), allocate(512), 512);
    send_read(tenant, random_range(0, 255), allocate(128), 128);
    wait_idle(4000, "traffic after reset");
    if (registers) begin
      check_counters();
      check_configuration();
    end
  endtask

  task automatic short_reset_at_next_cycle(int cycles_after_edge, longint from_edge);
    while (core_edge < from_edge + cycles_after_edge) @(posedge clk_core);
    #(core_period * 0.4 * 1ns);
    rst_n = 1'b0;
    #(core_period * 8.0 * 1ns);
    rst_n = 1'b1;
    wait_release();
  endtask

  function automatic int total_closes();
    int sum;
    sum = 0;
    for (int n = 0; n < 4; n++) sum += link[n].closes;
    return sum;
  endfunction

  function automatic longint last_close_edge();
    longint latest;
    latest = 0;
    for (int n = 0; n < 4; n++) if (link[n].last_close_edge > latest) latest = link[n].last_close_edge;
    return latest;
  endfunction

  // A READ of CNT_CMD_DROPPED (3) right after a READ of LINK_WEIGHT[3]
  // (0x77), with rst_n at its shortest from k clk_core cycles after the
  // READ appears on ring_in. The answer is the count from before the reset
  // or the reset value, never the previous access's value.
  task automatic ring_read_over_reset();
    int old_answers;
    int reset_answers;
    old_answers = 0;
    reset_answers = 0;
    set_links(100, 100, 2, 8, 0);
    for (int k = 0; k <= 40; k++) begin
      for (int i = 0; i < 3; i++) send_read(0, 5, allocate(64), 64, 15'(1 << i));
      wait_idle(2000, "dropped reads");
      reg_check(REG_CNT_CMD_DROPPED);
      reg_write(REG_LINK_WEIGHT + 12'd3, 40'h77);
      reg_check(REG_LINK_WEIGHT + 12'd3);
      ring_result_valid = 1'b0;
      ring_send(ring_message(NODE_ID, 4'd6, OP_READ, REG_CNT_CMD_DROPPED, 40'd0));
      wait (ring_in_valid === 1'b1);
      repeat (k) @(posedge clk_core);
      #(core_period * 0.4 * 1ns);
      rst_n = 1'b0;
      #(core_period * 8.0 * 1ns);
      rst_n = 1'b1;
      wait_release();
      wait_ring_answer($sformatf("a READ %0d clk_core cycles ahead of rst_n", k), 200);
      if (ring_result_valid) begin
        if (ring_result[55:52] != OP_READ_DATA || ring_result[51:40] != REG_CNT_CMD_DROPPED)
          fail($sformatf("READ of CNT_CMD_DROPPED %0d clk_core cycles ahead of rst_n answered %h", k, ring_result));
        else if (ring_result[39:0] == 40'd3) old_answers++;
        else if (ring_result[39:0] == 40'd0) reset_answers++;
        else
          fail($sformatf("CNT_CMD_DROPPED read %h over rst_n %0d clk_core cycles behind the READ, expected 3 or 0",
                         ring_result[39:0], k));
      end
      wait_ring(4);
    end
    $display("%t reset_min: READ over rst_n answered from before the reset %0d times and after it %0d times",
             $realtime, old_answers, reset_answers);
    if (old_answers == 0 || reset_answers == 0) fail("rst_n never fell on both sides of the READ's clk_link access");
    recovery_check(1'b1);
  endtask

  // Both resets together clear both sides of the ring handshake, so a WRITE
  // that the node took just before them is lost and rst_n leaves the register
  // at its reset value.
  task automatic both_resets_over_write();
    ring_send(ring_message(NODE_ID, 4'd6, OP_WRITE, REG_LINK_WEIGHT + 12'd1, 40'd33));
    wait_ring_taken();
    @(posedge clk_ring);
    #(1ns);
    fork
      pulse_reset(8);
      begin
        rst_ring_n = 1'b0;
        #(ring_period * 4.0 * 1ns);
        rst_ring_n = 1'b1;
      end
    join
    wait_release();
    wait_ring(8);
    reg_check(REG_LINK_WEIGHT + 12'd1);
  endtask

  task automatic run_reset_min();
    logic [39:0] value;
    watchdog_ns = 80000.0;

    // both resets at their shortest, from whatever state the block powers up in
    #(core_period * 8.0 * 1ns - 1ns + 1ps);
    rst_n = 1'b1;
    #((ring_period * 4.0 - core_period * 8.0) * 1ns);
    rst_ring_n = 1'b1;
    wait_release();
    wait_ring(8);
    recovery_check(1'b1);
    reset_traffic = 1'b1;

    // rst_n alone in each clk_core cycle of a clk_cmd cycle, traffic on every port
    for (int phase = 0; phase < 4; phase++) begin
      for (int part = 0; part < 2; part++) begin
        set_links(80, 80, 2, 30, 1);
        rd_ready_percent = 80;
        random_traffic(30, 16, 50, 16, 8);
        wait_core(40 + random_range(0, 30));
        ring_fill_percent = 50;
        while (phase_cmd !== 1'b1) @(core_sample);
        wait_core(phase);
        #(core_period * (0.2 + 0.5 * part) * 1ns);
        rst_n = 1'b0;
        #(core_period * 8.0 * 1ns);
        rst_n = 1'b1;
        wait_release();
        ring_fill_percent = 0;
        recovery_check(phase == 3 && part == 1);
      end
    end

    // rst_ring_n alone, at each offset from an access handed to clk_link
    for (int k = 0; k < 4; k++) begin
      ring_fill_percent = 60;
      ring_send(ring_message(NODE_ID, 4'd6, OP_WRITE, REG_LAT_WEIGHT, 40'(10 + k)));
      wait_ring_taken();
      wait_ring(k);
      #(ring_period * 0.3 * 1ns);
      rst_ring_n = 1'b0;
      #(ring_period * 4.0 * 1ns);
      rst_ring_n = 1'b1;
      ring_fill_percent = 0;
      wait_ring(8);
      reg_read(REG_LAT_WEIGHT, value);
      if (value !== 40'(10 + k) && !(k < 2 && value === {32'd0, model.lat_weight}))
        fail($sformatf("LAT_WEIGHT %0d after rst_ring_n %0d clk_ring cycles behind its write", value, k));
      model.register_write(REG_LAT_WEIGHT, value);
      recovery_check(k == 3);
    end

    // both together with traffic everywhere and a ring write in flight
    for (int k = 0; k < 3; k++) begin
      set_links(80, 80, 2, 30, 1);
      random_traffic(30, 16, 50, 16, 8);
      wait_core(50);
      ring_send(ring_message(NODE_ID, 4'd6, OP_WRITE, REG_LINK_WEIGHT + 12'd2, 40'(20 + k)));
      wait_ring_taken();
      #((0.3 + 0.7 * k) * 1ns);
      fork
        begin
          rst_n = 1'b0;
          #(core_period * 8.0 * 1ns);
          rst_n = 1'b1;
        end
        begin
          #((0.4 * k) * 1ns);
          rst_ring_n = 1'b0;
          #(ring_period * 4.0 * 1ns);
          rst_ring_n = 1'b1;
        end
      join
      wait_release();
      wait_ring(8);
      reg_read(REG_LINK_WEIGHT + 12'd2, value);
      if (value !== 40'd1 && value !== 40'(20 + k))
        fail($sformatf("LINK_WEIGHT[2] %0d after both resets, expected 1 or %0d", value, 20 + k));
      model.register_write(REG_LINK_WEIGHT + 12'd2, value);
      recovery_check(k == 2);
    end

    // rst_n in each clk_core cycle after a transfer between clocks
    for (int k = 0; k < 8; k++) begin
      int earlier;
      set_links(100, 100, 2, 8, 0);
      rd_ready_percent = 100;

      // command crossing from clk_cmd into the link domain
      earlier = commands_accepted;
      send_read(0, 10, allocate(512), 512);
      wait_accepted(earlier + 1);
      short_reset_at_next_cycle(k, accepted_edge);
      recovery_check(1'b0);

      // write beats crossing from clk_core into staging
      earlier = wr_last_edges;
      send_write(1, 11, allocate(512), 512);
      while (wr_last_edges == earlier) @(core_sample);
      short_reset_at_next_cycle(k, wr_last_edge);
      recovery_check(1'b0);

      // a closing completion beat crossing from the link into the reorder buffer
      earlier = total_closes();
      send_read(2, 12, allocate(256), 256);
      while (total_closes() == earlier) @(core_sample);
      short_reset_at_next_cycle(k, last_close_edge());
      recovery_check(1'b0);

      // a read chunk partly out on trn_rd
      earlier = rd_beats_taken;
      send_read(3, 13, allocate(512), 512);
      while (rd_beats_taken < earlier + 3) @(core_sample);
      short_reset_at_next_cycle(k % 2, rd_last_edge);
      recovery_check(1'b0);

      // a ring write crossing into the link domain, which rst_n must not cancel
      ring_result_valid = 1'b0;
      ring_send(ring_message(NODE_ID, 4'd6, OP_WRITE, REG_SPILL_THRESH, 40'(300 + k)));
      wait_ring_taken();
      while (core_edge < ring_taken_edge + k) @(posedge clk_core);
      #(core_period * 0.4 * 1ns);
      rst_n = 1'b0;
      #(core_period * 8.0 * 1ns);
      rst_n = 1'b1;
      wait_release();
      wait_ring_answer("a ring write over rst_n", 200);
      reg_read(REG_SPILL_THRESH, value);
      if (value !== 40'(300 + k) && !(k >= 2 && value === 40'd1024))
        fail($sformatf("SPILL_THRESH %0d after rst_n %0d clk_core cycles behind its write", value, k));
      model.register_write(REG_SPILL_THRESH, value);
      recovery_check(k == 7);
    end
    reset_traffic = 1'b0;

    ring_read_over_reset();
    both_resets_over_write();
  endtask

  // counters: CNT_CMD_DROPPED and every CNT_CPL_UNKNOWN[N] up to saturation

  // One command that the block must drop, by a rule chosen at random. Only
  // a write with a length of its own owns transport beats, so it is rare.
  task automatic send_dropped();
    int tenant;
    int flow;
    logic [63:0] address;
    tenant = random_range(0, 255);
    flow = random_range(0, 255);
    address = 64'h0000_0200_0000_0000 + 64'(512 * random_range(0, 4095));
    if (random_chance(2)) begin
      send_write(tenant, flow, address, 64 * random_range(1, 4), -1, 0, 15'(1 << random_range(0, 14)));
      return;
    end
    case (random_range(0, 5))
      0: send_read(tenant, flow, address, 512, 15'(1 << random_range(0, 14)));
      1: send_read(tenant, flow, address + 64'(random_range(1, 63)), 512);
      2: send_read(tenant, flow, address, 64 * random_range(0, 8) + random_range(1, 63));
      3: send_read(tenant, flow, address, 0);
      4: send_write(tenant, flow, address, 0);
      default: send_read(tenant, flow, 64'hffff_ffff_ffff_fe00 - 64'(512 * random_range(0, 3)), 4096);
    endcase
  endtask

  // Dropped commands and completions of unused tags on every link, then the
  // counters against the bench's count, which saturates at 65,535.
  task automatic drop_and_count(int count, string what);
    for (int i = 0; i < count; i++) send_dropped();
    for (int n = 0; n < 4; n++) link[n].stray_beats = count;
    wait_idle(5 * count + 2000, what);
    check_counters();
  endtask

  task automatic run_counters();
    logic [39:0] value;
    watchdog_ns = 300000.0;
    power_on();
    set_links(100, 100, 2, 8, 0);
    rd_ready_percent = 100;

    drop_and_count(65534, "65,534 dropped commands and unknown completions");
    drop_and_count(1, "the 65,535th dropped command and unknown completion");
    drop_and_count(2, "two more dropped commands and unknown completions");
    reg_read(REG_CNT_CMD_DROPPED, value);
    $display("%t counters: CNT_CMD_DROPPED reads %0d after %0d dropped commands", $realtime, value,
             model.cnt_cmd_dropped);
    if (value !== 40'd65535) fail($sformatf("CNT_CMD_DROPPED = %0d after 65,537 dropped commands", value));

    // dropped commands changed no flow state, and the block still works
    for (int f = 0; f < 256; f += 15) reg_check(REG_FLOW_STATE + 12'(f));
    random_traffic(24, 16, 40, 8, 4);
    wait_idle(8000, "traffic after the counters saturated");
    check_counters();

    // rst_n clears the saturated counters
    pulse_reset(8);
    wait_release();
    check_counters();
  endtask

  // clocks: the divided clocks seen through phase_link, phase_cmd and port timing

  task automatic glitch_checks();
    wait_idle(20000, "traffic before the glitch checks");
    for (int n = 0; n < 4; n++) link[n].hold = 1'b1;
    glitch_cpl = 1'b1;
    wait_core(80);
    glitch_cpl = 1'b0;
    wait_core(4);
    for (int n = 0; n < 4; n++) link[n].hold = 1'b0;

    glitch_cmd_word = make_command(1'b0, 8'd0, 8'd222, 64'hbad0_0000_0000_0000, 32'd64);
    glitch_cmd = 1'b1;
    wait_core(80);
    glitch_cmd_word = make_command(1'b0, 8'd0, 8'd222, 64'hbad0_0000_0000_0000, 32'd64, 15'h0010);
    wait_core(80);
    glitch_cmd = 1'b0;
    wait_core(40);

    for (int n = 0; n < 4; n++) link[n].req_ready_percent = 0;
    random_traffic(12, 8, 50, 16, 8);
    wait_core(80);
    glitch_req_ready = 1'b1;
    wait_core(80);
    glitch_req_ready = 1'b0;
    for (int n = 0; n < 4; n++) link[n].req_ready_percent = 100;
    wait_idle(10000, "requests after the glitch checks");
    check_counters();
  endtask

  task automatic run_clocks();
    watchdog_ns = 40000.0;
    power_on();
    set_links(50, 70, 2, 30, 1);
    rd_ready_percent = 70;
    random_traffic(60, 16, 50, 16, 8);
    glitch_checks();

    // scan shift at 100 MHz, then both resets, since shifting loads every register
    rst_n = 1'b0;
    rst_ring_n = 1'b0;
    wait_core(4);
    test_mode = 1'b1;
    scan_en = 1'b1;
    core_period = 10.0;
    repeat (64) begin
      @(core_sample);
      scan_in = 8'(random32());
    end
    scan_en = 1'b0;
    wait_core(2);
    core_period = period_ns;
    wait_core(2);
    test_mode = 1'b0;
    wait_core(8);
    wait_ring(4);
    rst_ring_n = 1'b1;
    rst_n = 1'b1;
    wait_release();
    if (release_count != 2) fail($sformatf("%0d releases seen, expected 2", release_count));
    set_links(50, 70, 2, 30, 1);
    rd_ready_percent = 70;
    random_traffic(60, 16, 50, 16, 8);
    glitch_checks();
    check_configuration();
    ring_on_test_clock();
  endtask

  // With test_mode high the ring node runs on clk_core, so a passing message
  // leaves one clk_core cycle after the clk_core edge that took it. The period
  // drifts against clk_ring so that the two clocks meet at every phase, and a
  // cycle is judged only when ring_in held still around its clk_core edge.
  task automatic ring_on_test_clock();
    logic [64:0] early_input;
    logic [64:0] taken;
    bit known;
    int checked;
    rst_n = 1'b0;
    rst_ring_n = 1'b0;
    wait_core(4);
    test_mode = 1'b1;
    core_period = 7.3;
    wait_core(4);
    rst_ring_n = 1'b1;
    #(0.1ns);

    // the bench's slot checks count clk_ring cycles
    ring_in_reset = 1'b1;
    repeat (80) ring_send(filler_message());
    wait_core(4);
    known = 1'b0;
    checked = 0;
    for (int i = 0; i < 40; i++) begin
      @(core_sample);
      #((core_period * 0.125 - 0.3) * 1ns);
      early_input = {ring_in_valid, ring_in_data};
      if (known) begin
        checked++;
        if (ring_out_valid !== 1'b1 || ring_out_data !== taken[63:0])
          fail($sformatf("ring_out %b %h in test mode, expected %h from the last clk_core edge", ring_out_valid,
                         ring_out_data, taken[63:0]));
      end
      @(posedge clk_core);
      #(0.3ns);
      taken = {ring_in_valid, ring_in_data};
      known = early_input === taken && taken[64] === 1'b1;
    end
    $display("%t clocks: ring_out judged in %0d clk_core cycles of test mode", $realtime, checked);
    if (checked < 30) fail($sformatf("ring in test mode: only %0d cycles judged", checked));

    // both resets again before functional use
    rst_ring_n = 1'b0;
    wait_core(4);
    test_mode = 1'b0;
    core_period = period_ns;
    wait_core(8);
    wait_ring(4);
    rst_ring_n = 1'b1;
    rst_n = 1'b1;
    wait_release();
    wait_ring(8);
    reg_check(REG_LAT_WEIGHT);
  endtask

  // run selection

  initial begin
    longint unsigned seed;
    seed = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    trace = $test$plusargs("trace");
    for (int i = 0; i < test_name.len(); i++) seed = seed * 131 + longint'(test_name[i]);
    void'($value$plusargs("seed=%d", seed));
    random_seed(seed);
    model = new(test_name);
    for (int n = 0; n < 4; n++) link[n] = new(n, model);
    $display("dsb_tb: run %s, clk_core %0.6f ns, seed %0d", test_name, period_ns, seed);
    $timeformat(-9, 3, " ns", 14);
    #(1ns);
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "order": run_order();
      "balance": run_balance();
      "backpressure": run_backpressure();
      "errors": run_errors();
      "ring": run_ring();
      "reset_alone": run_reset_alone();
      "reset_min": run_reset_min();
      "clocks": run_clocks();
      "counters": run_counters();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    wait_core(20);
    finish_run();
  end

endmodule
