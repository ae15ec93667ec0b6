// Clock and reset unit. Two clock gates at the clk_core root pass every second
// (clk_link) and every fourth (clk_cmd) clk_core pulse, chosen by a two-bit counter,
// so every clk_cmd rise is also a clk_link and a clk_core rise. While the block is in
// reset both gates pass every pulse and the counter stays at 0. A sequencer releases
// the three domain resets together on one edge, and the counter starts from 0 there.
module dsb_crg (
  input  logic clk_core,
  input  logic clk_ring,
  input  logic rst_n,
  input  logic rst_ring_n,
  input  logic test_mode,
  output logic clk_link,
  output logic clk_cmd,
  output logic clk_ring_g,
  output logic rst_core_n,
  output logic rst_link_n,
  output logic rst_cmd_n,
  output logic rst_ring_sync_n,
  output logic rst_handshake_link_n,
  output logic rst_handshake_ring_n,
  output logic core_ph_last,
  output logic link_ph_cmd_last,
  output logic phase_link,
  output logic phase_cmd
);

  localparam int HOLD_CYCLES = 32;

  logic       core_sync_n;
  logic [4:0] hold_count;
  logic       release_domains;
  logic       release_staged;
  logic       force_pulses;
  logic [1:0] count;
  logic [1:0] count_next;
  logic       link_enable;
  logic       cmd_enable;
  logic       core_reset_ring_n;
  logic       ring_reset_link_n;

  // Release sequencer
  dsb_reset_sync u_core_sync (
    .clk    (clk_core),
    .arst_n (rst_n),
    .d      (1'b1),
    .q      (core_sync_n)
  );

  // We hold every domain for 32 more clk_core cycles, so that an rst_n of minimum
  // length still gives each pipeline of the slower domains enough edges to clear.
  always_ff @(posedge clk_core) begin
    if (!core_sync_n) begin
      hold_count      <= '0;
      release_domains <= 1'b0;
      release_staged  <= 1'b0;
    end else begin
      if (!release_domains) begin
        hold_count <= hold_count + 5'd1;
      end
      if (hold_count == 5'(HOLD_CYCLES - 1)) begin
        release_domains <= 1'b1;
      end
      release_staged <= release_domains;
    end
  end

  // Domain resets
  dsb_reset_sync u_core_reset (
    .clk    (clk_core),
    .arst_n (rst_n),
    .d      (release_domains),
    .q      (rst_core_n)
  );

  dsb_reset_sync u_link_reset (
    .clk    (clk_link),
    .arst_n (rst_n),
    .d      (release_domains),
    .q      (rst_link_n)
  );

  dsb_reset_sync u_cmd_reset (
    .clk    (clk_cmd),
    .arst_n (rst_n),
    .d      (release_domains),
    .q      (rst_cmd_n)
  );

  dsb_reset_sync u_ring_reset (
    .clk    (clk_ring_g),
    .arst_n (rst_ring_n),
    .d      (1'b1),
    .q      (rst_ring_sync_n)
  );

  // Ring handshake resets
  dsb_reset_sync u_core_reset_ring (
    .clk    (clk_ring_g),
    .arst_n (rst_n),
    .d      (1'b1),
    .q      (core_reset_ring_n)
  );

  dsb_reset_sync u_ring_reset_link (
    .clk    (clk_link),
    .arst_n (rst_ring_n),
    .d      (1'b1),
    .q      (ring_reset_link_n)
  );

  assign rst_handshake_ring_n = rst_ring_sync_n | core_reset_ring_n;
  assign rst_handshake_link_n = rst_link_n | ring_reset_link_n;

  // Divider
  assign force_pulses = ~rst_core_n;
  assign count_next   = force_pulses ? 2'd0 : count + 2'd1;

  always_ff @(posedge clk_core) begin
    count <= count_next;
  end

  assign link_enable = count[0] | force_pulses;
  assign cmd_enable  = (count == 2'd3) | force_pulses;

  dsb_clock_gate u_link_gate (
    .clk     (clk_core),
    .en      (link_enable),
    .test_en (test_mode),
    .gclk    (clk_link)
  );

  dsb_clock_gate u_cmd_gate (
    .clk     (clk_core),
    .en      (cmd_enable),
    .test_en (test_mode),
    .gclk    (clk_cmd)
  );

  dsb_clock_mux u_ring_mux (
    .clk0 (clk_ring),
    .clk1 (clk_core),
    .sel  (test_mode),
    .clk  (clk_ring_g)
  );

  // Phase to the units
  assign core_ph_last     = link_enable;
  assign link_ph_cmd_last = count[1] | force_pulses;

  // Phase outputs. release_staged equals the first stage of the domain reset
  // synchronizers, so it tells one cycle ahead whether the gates still pass every pulse.
  always_ff @(posedge clk_core) begin
    phase_link <= ~core_sync_n | ~release_staged | count_next[0];
    phase_cmd  <= ~core_sync_n | ~release_staged | (count_next == 2'd3);
  end

endmodule
