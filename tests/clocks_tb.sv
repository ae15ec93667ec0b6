// Divided clocks against clk_core after reset and after a scan shift episode
`timescale 1ns/1ps

module clocks_tb;

  localparam real CORE_NS = 0.941176;
  localparam real RING_NS = 5.0;
  localparam int  RESET_CYCLES = 8;
  localparam int  WINDOW = 64;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_n;
  logic rst_ring_n;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  dsb dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_n          (rst_n),
    .rst_ring_n     (rst_ring_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (8'h00),
    .scan_out       (),
    .phase_link     (),
    .phase_cmd      (),
    .trn_rd_tvalid  (),
    .trn_rd_tready  (1'b1),
    .trn_rd_tdata   (),
    .trn_rd_tlast   (),
    .trn_rd_tid     (),
    .trn_rd_tuser   (),
    .trn_wr_tvalid  (1'b0),
    .trn_wr_tready  (),
    .trn_wr_tdata   ('0),
    .trn_wr_tlast   (1'b0),
    .cmd_valid      (1'b0),
    .cmd_ready      (),
    .cmd_data       ('0),
    .lnk0_req_valid (),
    .lnk0_req_ready (1'b1),
    .lnk0_req_hdr   (),
    .lnk0_req_data  (),
    .lnk0_req_last  (),
    .lnk0_cpl_valid (1'b0),
    .lnk0_cpl_ready (),
    .lnk0_cpl_tag   ('0),
    .lnk0_cpl_data  ('0),
    .lnk0_cpl_last  (1'b0),
    .lnk0_cpl_err   (1'b0),
    .lnk1_req_valid (),
    .lnk1_req_ready (1'b1),
    .lnk1_req_hdr   (),
    .lnk1_req_data  (),
    .lnk1_req_last  (),
    .lnk1_cpl_valid (1'b0),
    .lnk1_cpl_ready (),
    .lnk1_cpl_tag   ('0),
    .lnk1_cpl_data  ('0),
    .lnk1_cpl_last  (1'b0),
    .lnk1_cpl_err   (1'b0),
    .lnk2_req_valid (),
    .lnk2_req_ready (1'b1),
    .lnk2_req_hdr   (),
    .lnk2_req_data  (),
    .lnk2_req_last  (),
    .lnk2_cpl_valid (1'b0),
    .lnk2_cpl_ready (),
    .lnk2_cpl_tag   ('0),
    .lnk2_cpl_data  ('0),
    .lnk2_cpl_last  (1'b0),
    .lnk2_cpl_err   (1'b0),
    .lnk3_req_valid (),
    .lnk3_req_ready (1'b1),
    .lnk3_req_hdr   (),
    .lnk3_req_data  (),
    .lnk3_req_last  (),
    .lnk3_cpl_valid (1'b0),
    .lnk3_cpl_ready (),
    .lnk3_cpl_tag   ('0),
    .lnk3_cpl_data  ('0),
    .lnk3_cpl_last  (1'b0),
    .lnk3_cpl_err   (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (),
    .ring_out_data  ()
  );

  always #(CORE_NS / 2.0) clk_core = ~clk_core;
  always #(RING_NS / 2.0) clk_ring = ~clk_ring;

  // rise times, in ps
  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  longint core_rise_ps;
  longint link_rise_ps;
  longint cmd_rise_ps;
  int     link_rises = 0;
  int     cmd_rises = 0;

  always @(posedge clk_core) begin
    core_rise_ps = now_ps();
  end

  always @(posedge dut.clk_link) begin
    link_rise_ps = now_ps();
    link_rises++;
  end

  always @(posedge dut.clk_cmd) begin
    cmd_rise_ps = now_ps();
    cmd_rises++;
  end

  int errors = 0;

  task automatic fail(string message);
    if (errors < 20) begin
      $display("clocks: %0.3f ns: %s", $realtime, message);
    end
    errors++;
  endtask

  // One clk_core cycle, judged at its falling edge: which divided clocks rose in
  // it, and whether each rise came exactly with the clk_core rise.
  task automatic cycle(output bit link_rose, output bit cmd_rose);
    int link_before;
    int cmd_before;
    link_before = link_rises;
    cmd_before = cmd_rises;
    @(negedge clk_core);
    link_rose = link_rises != link_before;
    cmd_rose = cmd_rises != cmd_before;
    if (link_rises - link_before > 1 || cmd_rises - cmd_before > 1) begin
      fail("a divided clock rose twice in one clk_core cycle");
    end
    if (link_rose && link_rise_ps != core_rise_ps) begin
      fail($sformatf("clk_link rose at %0d ps, clk_core at %0d ps", link_rise_ps, core_rise_ps));
    end
    if (cmd_rose && !(link_rose && cmd_rise_ps == link_rise_ps)) begin
      fail($sformatf("clk_cmd rose at %0d ps without a clk_link rise", cmd_rise_ps));
    end
    if ($isunknown({dut.clk_link, dut.clk_cmd})) begin
      fail("a divided clock is unknown");
    end
  endtask

  // Every clk_core rise is also a clk_link and a clk_cmd rise.
  task automatic expect_full_rate(string phase, int cycles);
    bit link_rose;
    bit cmd_rose;
    string pattern;
    pattern = "";
    for (int k = 0; k < cycles; k++) begin
      cycle(link_rose, cmd_rose);
      pattern = {pattern, cmd_rose ? "C" : link_rose ? "L" : "."};
      if (!link_rose || !cmd_rose) begin
        fail($sformatf("%s: cycle %0d passed no divided pulse", phase, k));
      end
    end
    $display("clocks: %s: %s", phase, pattern.len() > 32 ? {pattern.substr(0, 31), "..."} : pattern);
  endtask

  // clk_link on every second clk_core rise and clk_cmd on every fourth
  task automatic expect_divided(string phase, int cycles);
    bit link_rose;
    bit cmd_rose;
    int link_last;
    int cmd_last;
    string pattern;
    pattern = "";
    link_last = -1;
    cmd_last = -1;
    for (int k = 0; k < cycles; k++) begin
      cycle(link_rose, cmd_rose);
      pattern = {pattern, cmd_rose ? "C" : link_rose ? "L" : "."};
      if (link_rose) begin
        if (link_last >= 0 && k - link_last != 2) begin
          fail($sformatf("%s: clk_link rises %0d clk_core cycles apart", phase, k - link_last));
        end
        link_last = k;
      end
      if (cmd_rose) begin
        if (cmd_last >= 0 && k - cmd_last != 4) begin
          fail($sformatf("%s: clk_cmd rises %0d clk_core cycles apart", phase, k - cmd_last));
        end
        cmd_last = k;
      end
      if (k >= 4 && (k - link_last >= 2 || k - cmd_last >= 4)) begin
        fail($sformatf("%s: a divided clock stopped at cycle %0d", phase, k));
      end
    end
    $display("clocks: %s: %s", phase, pattern.len() > 32 ? {pattern.substr(0, 31), "..."} : pattern);
  endtask

  task automatic wait_release();
    int waited;
    waited = 0;
    while (dut.rst_core_n !== 1'b1) begin
      @(negedge clk_core);
      waited++;
      if (waited > 100) begin
        fail("the domains were not released within 100 clk_core cycles");
        return;
      end
    end
  endtask

  initial begin : run
    // reset from power-up, minimum length
    rst_n = 1'b0;
    rst_ring_n = 1'b0;
    repeat (2) @(negedge clk_core);
    expect_full_rate("in reset", RESET_CYCLES - 2);
    rst_n = 1'b1;
    rst_ring_n = 1'b1;
    wait_release();
    expect_divided("after reset", WINDOW);

    // Scan shift episode: test_mode rises while rst_n is low, then shift with
    // every register on the test clock.
    rst_n = 1'b0;
    repeat (2) @(negedge clk_core);
    test_mode = 1'b1;
    repeat (2) @(negedge clk_core);
    rst_n = 1'b1;
    scan_en = 1'b1;
    expect_full_rate("scan shift", WINDOW);
    scan_en = 1'b0;
    expect_full_rate("scan capture", 1);
    scan_en = 1'b1;
    expect_full_rate("scan shift", 8);
    scan_en = 1'b0;

    // back to functional mode through a reset
    rst_n = 1'b0;
    repeat (2) @(negedge clk_core);
    test_mode = 1'b0;
    expect_full_rate("in reset", RESET_CYCLES - 2);
    rst_n = 1'b1;
    wait_release();
    expect_divided("after shift", WINDOW);

    if (errors != 0) begin
      $error("CLOCKS FAIL: %0d errors", errors);
    end else begin
      $display("CLOCKS PASS: %0d clk_link and %0d clk_cmd rises, each with clk_core", link_rises, cmd_rises);
    end
    $finish;
  end

endmodule
