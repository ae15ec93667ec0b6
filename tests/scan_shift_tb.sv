// Scan shift through every chain of a stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS = 8;
  localparam real PERIOD_NS = 10.0;

  logic       clk_core = 1'b0;
  logic       rst_n = 1'b0;
  logic       test_mode = 1'b1;
  logic       scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  // Every functional input toggles at random in every cycle of the shift. With
  // scan_en high every flop takes its scan input, so the chains must shift
  // unchanged while they move; the shift constraints take no hold check from
  // the ring inputs (constraints/shift.sdc) for that reason.
  logic         trn_rd_tready = 1'b0;
  logic         trn_wr_tvalid = 1'b0;
  logic [511:0] trn_wr_tdata = '0;
  logic         trn_wr_tlast = 1'b0;
  logic         cmd_valid = 1'b0;
  logic [127:0] cmd_data = '0;
  logic         lnk_req_ready [4] = '{default: 1'b0};
  logic         lnk_cpl_valid [4] = '{default: 1'b0};
  logic [5:0]   lnk_cpl_tag [4] = '{default: '0};
  logic [511:0] lnk_cpl_data [4] = '{default: '0};
  logic         lnk_cpl_last [4] = '{default: 1'b0};
  logic         lnk_cpl_err [4] = '{default: 1'b0};
  logic         ring_in_valid = 1'b0;
  logic [63:0]  ring_in_data = '0;
  int           input_changes = 0;

  function automatic logic [511:0] random_wide();
    for (int word = 0; word < 16; word++) begin
      random_wide[32 * word +: 32] = $urandom;
    end
  endfunction

  always @(negedge clk_core) begin
    trn_rd_tready <= 1'($urandom);
    trn_wr_tvalid <= 1'($urandom);
    trn_wr_tdata  <= random_wide();
    trn_wr_tlast  <= 1'($urandom);
    cmd_valid     <= 1'($urandom);
    cmd_data      <= 128'(random_wide());
    for (int link = 0; link < 4; link++) begin
      lnk_req_ready[link] <= 1'($urandom);
      lnk_cpl_valid[link] <= 1'($urandom);
      lnk_cpl_tag[link]   <= 6'($urandom);
      lnk_cpl_data[link]  <= random_wide();
      lnk_cpl_last[link]  <= 1'($urandom);
      lnk_cpl_err[link]   <= 1'($urandom);
    end
    ring_in_valid <= 1'($urandom);
    ring_in_data  <= {$urandom, $urandom};
    input_changes++;
  end

  dsb dut (
    .clk_core       (clk_core),
    .clk_ring       (1'b0),
    .rst_n          (rst_n),
    .rst_ring_n     (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .phase_link     (),
    .phase_cmd      (),
    .trn_rd_tvalid  (),
    .trn_rd_tready  (trn_rd_tready),
    .trn_rd_tdata   (),
    .trn_rd_tlast   (),
    .trn_rd_tid     (),
    .trn_rd_tuser   (),
    .trn_wr_tvalid  (trn_wr_tvalid),
    .trn_wr_tready  (),
    .trn_wr_tdata   (trn_wr_tdata),
    .trn_wr_tlast   (trn_wr_tlast),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (),
    .cmd_data       (cmd_data),
    .lnk0_req_valid (),
    .lnk0_req_ready (lnk_req_ready[0]),
    .lnk0_req_hdr   (),
    .lnk0_req_data  (),
    .lnk0_req_last  (),
    .lnk0_cpl_valid (lnk_cpl_valid[0]),
    .lnk0_cpl_ready (),
    .lnk0_cpl_tag   (lnk_cpl_tag[0]),
    .lnk0_cpl_data  (lnk_cpl_data[0]),
    .lnk0_cpl_last  (lnk_cpl_last[0]),
    .lnk0_cpl_err   (lnk_cpl_err[0]),
    .lnk1_req_valid (),
    .lnk1_req_ready (lnk_req_ready[1]),
    .lnk1_req_hdr   (),
    .lnk1_req_data  (),
    .lnk1_req_last  (),
    .lnk1_cpl_valid (lnk_cpl_valid[1]),
    .lnk1_cpl_ready (),
    .lnk1_cpl_tag   (lnk_cpl_tag[1]),
    .lnk1_cpl_data  (lnk_cpl_data[1]),
    .lnk1_cpl_last  (lnk_cpl_last[1]),
    .lnk1_cpl_err   (lnk_cpl_err[1]),
    .lnk2_req_valid (),
    .lnk2_req_ready (lnk_req_ready[2]),
    .lnk2_req_hdr   (),
    .lnk2_req_data  (),
    .lnk2_req_last  (),
    .lnk2_cpl_valid (lnk_cpl_valid[2]),
    .lnk2_cpl_ready (),
    .lnk2_cpl_tag   (lnk_cpl_tag[2]),
    .lnk2_cpl_data  (lnk_cpl_data[2]),
    .lnk2_cpl_last  (lnk_cpl_last[2]),
    .lnk2_cpl_err   (lnk_cpl_err[2]),
    .lnk3_req_valid (),
    .lnk3_req_ready (lnk_req_ready[3]),
    .lnk3_req_hdr   (),
    .lnk3_req_data  (),
    .lnk3_req_last  (),
    .lnk3_cpl_valid (lnk_cpl_valid[3]),
    .lnk3_cpl_ready (),
    .lnk3_cpl_tag   (lnk_cpl_tag[3]),
    .lnk3_cpl_data  (lnk_cpl_data[3]),
    .lnk3_cpl_last  (lnk_cpl_last[3]),
    .lnk3_cpl_err   (lnk_cpl_err[3]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (),
    .ring_out_data  ()
  );

  always #(PERIOD_NS / 2.0) clk_core = ~clk_core;

  // chain table, traced from the netlist
  int chains;
  int length [CHAINS];
  int invert [CHAINS];
  int latches [CHAINS];
  int longest;

  // One random bit stream a chain, from a seed of its own, so that two chains of
  // equal length that are swapped still disagree.
  bit pattern [CHAINS][$];
  int checked [CHAINS];
  int errors [CHAINS];

  function automatic bit next_bit(ref logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[0];
  endfunction

  initial begin : shift
    logic [31:0] state [CHAINS];
    int failed;

    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $fatal(1, "scan: the chain table names %0d chains, the ports have %0d", chains, CHAINS);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]) ||
          !$value$plusargs($sformatf("latches%0d=%%d", chain), latches[chain]) ||
          length[chain] < 1) begin
        $fatal(1, "scan: no length or polarity for chain %0d", chain);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      state[chain] = 32'h9e3779b9 ^ (32'(chain + 1) * 32'h85ebca6b);
    end

    // test mode is set while rst_n is low, as the specification requires
    repeat (4) @(negedge clk_core);
    rst_n = 1'b1;

    // At the falling edge after m shift edges, chain c shows bit m - length[c].
    // A lockup latch adds no cycle, since it passes its bit on at the falling
    // edge. Twice the longest chain loads every chain full and shifts all of
    // it out, so every flop hands on a bit that is checked.
    for (int cycle = 0; cycle < 2 * longest; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          logic expected;
          expected = pattern[chain][cycle - length[chain]] ^ invert[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4) begin
              $display("scan: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
        pattern[chain].push_back(next_bit(state[chain]));
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d, %0d flops, %0d lockup latches, %s, %0d bits checked, %0d wrong",
               chain, length[chain], latches[chain], invert[chain] ? "inverted" : "true",
               checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] < length[chain]) begin
        failed++;
      end
    end
    if (input_changes < longest) begin
      $error("SCAN FAIL: the functional inputs changed in only %0d cycles", input_changes);
    end else if (failed != 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, 2 * longest);
    end
    $finish;
  end

endmodule
