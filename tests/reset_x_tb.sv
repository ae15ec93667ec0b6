// Four-state reset check: control outputs known after minimum-length resets from all X
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_NS = 0.941176;
  localparam real RING_NS = 5.0;
  localparam int  RESET_CORE_CYCLES = 8;
  localparam int  RESET_RING_CYCLES = 4;
  localparam int  RELEASE_CYCLES = 38;
  localparam int  CHECK_CYCLES = 400;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_n;
  logic rst_ring_n;

  wire [7:0]   scan_out;
  wire         phase_link;
  wire         phase_cmd;
  wire         trn_rd_tvalid;
  wire [511:0] trn_rd_tdata;
  wire         trn_rd_tlast;
  wire [7:0]   trn_rd_tid;
  wire         trn_rd_tuser;
  wire         trn_wr_tready;
  wire         cmd_ready;
  wire [3:0]   req_valid;
  wire [67:0]  req_hdr [4];
  wire [3:0]   req_last;
  wire [3:0]   cpl_ready;
  wire         ring_out_valid;
  wire [63:0]  ring_out_data;

  // Inputs idle: no valid, every consumer ready, data at 0
  dsb dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_n          (rst_n),
    .rst_ring_n     (rst_ring_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out),
    .phase_link     (phase_link),
    .phase_cmd      (phase_cmd),
    .trn_rd_tvalid  (trn_rd_tvalid),
    .trn_rd_tready  (1'b1),
    .trn_rd_tdata   (trn_rd_tdata),
    .trn_rd_tlast   (trn_rd_tlast),
    .trn_rd_tid     (trn_rd_tid),
    .trn_rd_tuser   (trn_rd_tuser),
    .trn_wr_tvalid  (1'b0),
    .trn_wr_tready  (trn_wr_tready),
    .trn_wr_tdata   ('0),
    .trn_wr_tlast   (1'b0),
    .cmd_valid      (1'b0),
    .cmd_ready      (cmd_ready),
    .cmd_data       ('0),
    .lnk0_req_valid (req_valid[0]),
    .lnk0_req_ready (1'b1),
    .lnk0_req_hdr   (req_hdr[0]),
    .lnk0_req_data  (),
    .lnk0_req_last  (req_last[0]),
    .lnk0_cpl_valid (1'b0),
    .lnk0_cpl_ready (cpl_ready[0]),
    .lnk0_cpl_tag   ('0),
    .lnk0_cpl_data  ('0),
    .lnk0_cpl_last  (1'b0),
    .lnk0_cpl_err   (1'b0),
    .lnk1_req_valid (req_valid[1]),
    .lnk1_req_ready (1'b1),
    .lnk1_req_hdr   (req_hdr[1]),
    .lnk1_req_data  (),
    .lnk1_req_last  (req_last[1]),
    .lnk1_cpl_valid (1'b0),
    .lnk1_cpl_ready (cpl_ready[1]),
    .lnk1_cpl_tag   ('0),
    .lnk1_cpl_data  ('0),
    .lnk1_cpl_last  (1'b0),
    .lnk1_cpl_err   (1'b0),
    .lnk2_req_valid (req_valid[2]),
    .lnk2_req_ready (1'b1),
    .lnk2_req_hdr   (req_hdr[2]),
    .lnk2_req_data  (),
    .lnk2_req_last  (req_last[2]),
    .lnk2_cpl_valid (1'b0),
    .lnk2_cpl_ready (cpl_ready[2]),
    .lnk2_cpl_tag   ('0),
    .lnk2_cpl_data  ('0),
    .lnk2_cpl_last  (1'b0),
    .lnk2_cpl_err   (1'b0),
    .lnk3_req_valid (req_valid[3]),
    .lnk3_req_ready (1'b1),
    .lnk3_req_hdr   (req_hdr[3]),
    .lnk3_req_data  (),
    .lnk3_req_last  (req_last[3]),
    .lnk3_cpl_valid (1'b0),
    .lnk3_cpl_ready (cpl_ready[3]),
    .lnk3_cpl_tag   ('0),
    .lnk3_cpl_data  ('0),
    .lnk3_cpl_last  (1'b0),
    .lnk3_cpl_err   (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  always #(CORE_NS / 2.0) clk_core = ~clk_core;
  always #(RING_NS / 2.0) clk_ring = ~clk_ring;

  int unknown_count;
  int unknown_by_signal [string];
  int samples_by_signal [string];
  real first_unknown_ns [string];

  task automatic check_known(string name, logic [67:0] value, string phase);
    string key;
    key = {name, " ", phase};
    samples_by_signal[key]++;
    if ($isunknown(value)) begin
      if (!unknown_by_signal.exists(key)) begin
        first_unknown_ns[key] = $realtime;
      end
      unknown_by_signal[key]++;
      unknown_count++;
    end
  endtask

  // Valid and ready outputs fall with the reset input, so they are known in reset too.
  task automatic check_handshakes(string phase);
    check_known("trn_rd_tvalid", trn_rd_tvalid, phase);
    check_known("trn_wr_tready", trn_wr_tready, phase);
    check_known("cmd_ready", cmd_ready, phase);
    check_known("ring_out_valid", ring_out_valid, phase);
    for (int link = 0; link < 4; link++) begin
      check_known($sformatf("lnk%0d_req_valid", link), req_valid[link], phase);
      check_known($sformatf("lnk%0d_cpl_ready", link), cpl_ready[link], phase);
    end
  endtask

  task automatic check_controls(string phase);
    check_handshakes(phase);
    check_known("trn_rd_tlast", trn_rd_tlast, phase);
    check_known("trn_rd_tid", trn_rd_tid, phase);
    check_known("trn_rd_tuser", trn_rd_tuser, phase);
    check_known("phase_link", phase_link, phase);
    check_known("phase_cmd", phase_cmd, phase);
    check_known("scan_out", scan_out, phase);
    for (int link = 0; link < 4; link++) begin
      check_known($sformatf("lnk%0d_req_last", link), req_last[link], phase);
      check_known($sformatf("lnk%0d_req_hdr", link), req_hdr[link], phase);
    end
  endtask

  initial begin : run
    unknown_count = 0;

    // Every register and memory starts unknown. Both resets fall from X at time 0
    // and each is held for exactly its minimum, with its clock running.
    rst_n = 1'b0;
    rst_ring_n = 1'b0;
    fork
      begin
        repeat (RESET_CORE_CYCLES) @(posedge clk_core);
        #(CORE_NS / 2.0);
        rst_n = 1'b1;
      end
      begin
        repeat (RESET_RING_CYCLES) @(posedge clk_ring);
        #(RING_NS / 2.0);
        rst_ring_n = 1'b1;
      end
      begin
        #(CORE_NS / 8.0);
        while (!rst_n) begin
          check_handshakes("in reset");
          @(negedge clk_core);
        end
      end
    join

    // release sequence: every domain out of reset, the ring synchronizer released too
    repeat (RELEASE_CYCLES + 2) begin
      @(negedge clk_core);
      check_handshakes("in the release sequence");
    end
    @(negedge clk_core);
    $display("reset_x: domains released, checking from %0.3f ns", $realtime);

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      check_controls("after reset");
      @(negedge clk_core);
    end

    foreach (unknown_by_signal[key]) begin
      $display("reset_x: %s: unknown in %0d of %0d samples, first at %0.3f ns", key,
               unknown_by_signal[key], samples_by_signal[key], first_unknown_ns[key]);
    end
    if (unknown_count != 0) begin
      $error("RESET X FAIL: %0d unknown control samples", unknown_count);
    end else begin
      $display("RESET X PASS: control outputs known for %0d clk_core cycles after reset", CHECK_CYCLES);
    end
    $finish;
  end

endmodule
