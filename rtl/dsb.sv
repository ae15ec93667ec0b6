// DSB top: DMA striping and balancer between the transport engines and four host
// links. Commands are cut into chunks at clk_link, each flow's chunks go to the link
// that the balancer picks, and read data returns through the reorder buffer to the
// transport in per-flow order at clk_core.
module dsb #(
  parameter int         WR_STAGE_DEPTH = 1,
  parameter logic [3:0] NODE_ID        = 4'd3
) (
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         rst_n,
  input  logic         rst_ring_n,
  input  logic         test_mode,
  input  logic         scan_en,
  // scan_in is read only by the chains that layout stitches
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,
  output logic         phase_link,
  output logic         phase_cmd,

  // transport read stream
  output logic         trn_rd_tvalid,
  input  logic         trn_rd_tready,
  output logic [511:0] trn_rd_tdata,
  output logic         trn_rd_tlast,
  output logic [7:0]   trn_rd_tid,
  output logic         trn_rd_tuser,

  // transport write stream
  input  logic         trn_wr_tvalid,
  output logic         trn_wr_tready,
  input  logic [511:0] trn_wr_tdata,
  input  logic         trn_wr_tlast,

  // commands
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,

  // link 0
  output logic         lnk0_req_valid,
  input  logic         lnk0_req_ready,
  output logic [67:0]  lnk0_req_hdr,
  output logic [511:0] lnk0_req_data,
  output logic         lnk0_req_last,
  input  logic         lnk0_cpl_valid,
  output logic         lnk0_cpl_ready,
  input  logic [5:0]   lnk0_cpl_tag,
  input  logic [511:0] lnk0_cpl_data,
  input  logic         lnk0_cpl_last,
  input  logic         lnk0_cpl_err,

  // link 1
  output logic         lnk1_req_valid,
  input  logic         lnk1_req_ready,
  output logic [67:0]  lnk1_req_hdr,
  output logic [511:0] lnk1_req_data,
  output logic         lnk1_req_last,
  input  logic         lnk1_cpl_valid,
  output logic         lnk1_cpl_ready,
  input  logic [5:0]   lnk1_cpl_tag,
  input  logic [511:0] lnk1_cpl_data,
  input  logic         lnk1_cpl_last,
  input  logic         lnk1_cpl_err,

  // link 2
  output logic         lnk2_req_valid,
  input  logic         lnk2_req_ready,
  output logic [67:0]  lnk2_req_hdr,
  output logic [511:0] lnk2_req_data,
  output logic         lnk2_req_last,
  input  logic         lnk2_cpl_valid,
  output logic         lnk2_cpl_ready,
  input  logic [5:0]   lnk2_cpl_tag,
  input  logic [511:0] lnk2_cpl_data,
  input  logic         lnk2_cpl_last,
  input  logic         lnk2_cpl_err,

  // link 3
  output logic         lnk3_req_valid,
  input  logic         lnk3_req_ready,
  output logic [67:0]  lnk3_req_hdr,
  output logic [511:0] lnk3_req_data,
  output logic         lnk3_req_last,
  input  logic         lnk3_cpl_valid,
  output logic         lnk3_cpl_ready,
  input  logic [5:0]   lnk3_cpl_tag,
  input  logic [511:0] lnk3_cpl_data,
  input  logic         lnk3_cpl_last,
  input  logic         lnk3_cpl_err,

  // ring
  input  logic         ring_in_valid,
  input  logic [63:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [63:0]  ring_out_data
);

  // clocks, resets and phase
  logic         clk_link;
  logic         clk_cmd;
  logic         clk_ring_g;
  logic         rst_core_n;
  logic         rst_link_n;
  logic         rst_cmd_n;
  logic         rst_ring_sync_n;
  logic         rst_handshake_link_n;
  logic         rst_handshake_ring_n;
  logic         core_ph_last;
  logic         link_ph_cmd_last;

  // command queue
  logic         cq_valid;
  logic [127:0] cq_data;
  logic         cq_pop;

  // chunks
  logic [3:0]   chk_valid;
  logic         chk_write;
  logic [7:0]   chk_flow;
  logic [6:0]   chk_group;
  logic [2:0]   chk_beats;
  logic         chk_last;
  logic [57:0]  chk_addr;
  logic [3:0]   lq_ready;

  // write route
  logic         rt_push;
  logic [1:0]   rt_link;
  logic [2:0]   rt_beats;
  logic         rt_last;
  logic         rt_discard;
  logic         rt_ready;

  // reorder groups
  logic         gid_valid;
  logic [6:0]   gid;
  logic         gid_take;
  logic [7:0]   gid_flow;
  logic [7:0]   gid_seq;
  logic [2:0]   gid_beats;
  logic         gid_last;
  logic [7:0]   rq_flow;
  logic [7:0]   rq_seq;

  // balancer lookup
  logic         lookup_start;
  logic         lookup_wait;
  logic [7:0]   lookup_tenant;
  logic [7:0]   lookup_flow;
  logic         lookup_grant;
  logic         update_valid;
  logic [7:0]   update_flow;
  logic         update_write;
  logic [15:0]  update_chunks;
  logic [1:0]   update_link;
  logic [7:0]   update_seq;
  logic         held_valid;
  logic [7:0]   held_flow;
  logic         cmd_dropped;

  // link state to the balancer
  logic [43:0]  lk_out_beats;
  logic [39:0]  lk_lat_avg;
  logic [15:0]  lk_q_valid;
  logic [15:0]  lk_q_write;
  logic [127:0] lk_q_flow;
  logic [63:0]  lk_cnt_unknown;
  logic [63:0]  lk_cnt_err;
  logic [15:0]  wi_cnt_early;
  logic [15:0]  wi_cnt_late;

  // ring registers
  logic         cfg_req;
  logic         cfg_write;
  logic [11:0]  cfg_addr;
  logic [39:0]  cfg_wdata;
  logic         cfg_done;
  logic [39:0]  cfg_rdata;
  logic         cfg_err;

  // completion beats
  logic [3:0]    cb_valid;
  logic [3:0]    cb_write;
  logic [27:0]   cb_group;
  logic [11:0]   cb_beat;
  logic [3:0]    cb_close;
  logic [3:0]    cb_err;
  logic [2047:0] cb_data;
  logic [3:0]    xb_ready;

  // write staging
  logic [3:0]   ws_valid;
  logic [511:0] ws_data;
  logic         ws_zero;
  logic [3:0]   ws_space;

  // reorder banks
  logic [3:0]    bank_busy;
  logic [3:0]    bank_write;
  logic [31:0]   bank_row;
  logic [2047:0] bank_data;
  logic [3:0]    event_valid;
  logic [3:0]    event_close;
  logic [3:0]    event_error;
  logic [27:0]   event_group;

  // read beats
  logic         beat_valid;
  logic [511:0] beat_data;
  logic         beat_last;
  logic [7:0]   beat_flow;
  logic         beat_error;
  logic         beat_ready;

  // Chains are stitched in layout
  assign scan_out = '0;

  dsb_crg u_crg (
    .clk_core             (clk_core),
    .clk_ring             (clk_ring),
    .rst_n                (rst_n),
    .rst_ring_n           (rst_ring_n),
    .test_mode            (test_mode),
    .clk_link             (clk_link),
    .clk_cmd              (clk_cmd),
    .clk_ring_g           (clk_ring_g),
    .rst_core_n           (rst_core_n),
    .rst_link_n           (rst_link_n),
    .rst_cmd_n            (rst_cmd_n),
    .rst_ring_sync_n      (rst_ring_sync_n),
    .rst_handshake_link_n (rst_handshake_link_n),
    .rst_handshake_ring_n (rst_handshake_ring_n),
    .core_ph_last         (core_ph_last),
    .link_ph_cmd_last     (link_ph_cmd_last),
    .phase_link           (phase_link),
    .phase_cmd            (phase_cmd)
  );

  // Command path
  dsb_cmd_in u_cmd_in (
    .clk_cmd          (clk_cmd),
    .clk_link         (clk_link),
    .rst_cmd_n        (rst_cmd_n),
    .rst_link_n       (rst_link_n),
    .link_ph_cmd_last (link_ph_cmd_last),
    .scan_en          (scan_en),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_data         (cmd_data),
    .cq_valid         (cq_valid),
    .cq_data          (cq_data),
    .cq_pop           (cq_pop)
  );

  dsb_split u_split (
    .clk_link      (clk_link),
    .rst_link_n    (rst_link_n),
    .scan_en       (scan_en),
    .cq_valid      (cq_valid),
    .cq_data       (cq_data),
    .cq_pop        (cq_pop),
    .chk_valid     (chk_valid),
    .chk_write     (chk_write),
    .chk_flow      (chk_flow),
    .chk_group     (chk_group),
    .chk_beats     (chk_beats),
    .chk_last      (chk_last),
    .chk_addr      (chk_addr),
    .lq_ready      (lq_ready),
    .lk_q_valid    (lk_q_valid),
    .rt_push       (rt_push),
    .rt_link       (rt_link),
    .rt_beats      (rt_beats),
    .rt_last       (rt_last),
    .rt_discard    (rt_discard),
    .rt_ready      (rt_ready),
    .gid_valid     (gid_valid),
    .gid           (gid),
    .gid_take      (gid_take),
    .gid_flow      (gid_flow),
    .gid_seq       (gid_seq),
    .gid_beats     (gid_beats),
    .gid_last      (gid_last),
    .lookup_start  (lookup_start),
    .lookup_wait   (lookup_wait),
    .lookup_tenant (lookup_tenant),
    .lookup_flow   (lookup_flow),
    .lookup_grant  (lookup_grant),
    .update_valid  (update_valid),
    .update_flow   (update_flow),
    .update_write  (update_write),
    .update_chunks (update_chunks),
    .update_link   (update_link),
    .update_seq    (update_seq),
    .held_valid    (held_valid),
    .held_flow     (held_flow),
    .cmd_dropped   (cmd_dropped)
  );

  dsb_bal u_bal (
    .clk_link       (clk_link),
    .rst_link_n     (rst_link_n),
    .scan_en        (scan_en),
    .lookup_start   (lookup_start),
    .lookup_wait    (lookup_wait),
    .lookup_tenant  (lookup_tenant),
    .lookup_flow    (lookup_flow),
    .lookup_grant   (lookup_grant),
    .update_valid   (update_valid),
    .update_flow    (update_flow),
    .update_write   (update_write),
    .update_chunks  (update_chunks),
    .update_link    (update_link),
    .update_seq     (update_seq),
    .held_valid     (held_valid),
    .held_flow      (held_flow),
    .chk_valid      (chk_valid),
    .chk_write      (chk_write),
    .chk_flow       (chk_flow),
    .cmd_dropped    (cmd_dropped),
    .rq_flow        (rq_flow),
    .rq_seq         (rq_seq),
    .lk_out_beats   (lk_out_beats),
    .lk_lat_avg     (lk_lat_avg),
    .lk_q_valid     (lk_q_valid),
    .lk_q_write     (lk_q_write),
    .lk_q_flow      (lk_q_flow),
    .lk_cnt_unknown (lk_cnt_unknown),
    .lk_cnt_err     (lk_cnt_err),
    .wi_cnt_early   (wi_cnt_early),
    .wi_cnt_late    (wi_cnt_late),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_done       (cfg_done),
    .cfg_rdata      (cfg_rdata),
    .cfg_err        (cfg_err)
  );

  // Links, each with its write staging
  dsb_link #(
    .WR_STAGE_DEPTH (WR_STAGE_DEPTH)
  ) u_link0 (
    .clk_core       (clk_core),
    .clk_link       (clk_link),
    .rst_core_n     (rst_core_n),
    .rst_link_n     (rst_link_n),
    .core_ph_last   (core_ph_last),
    .scan_en        (scan_en),
    .req_valid      (lnk0_req_valid),
    .req_ready      (lnk0_req_ready),
    .req_hdr        (lnk0_req_hdr),
    .req_data       (lnk0_req_data),
    .req_last       (lnk0_req_last),
    .cpl_valid      (lnk0_cpl_valid),
    .cpl_ready      (lnk0_cpl_ready),
    .cpl_tag        (lnk0_cpl_tag),
    .cpl_data       (lnk0_cpl_data),
    .cpl_last       (lnk0_cpl_last),
    .cpl_err        (lnk0_cpl_err),
    .chk_valid      (chk_valid[0]),
    .chk_write      (chk_write),
    .chk_flow       (chk_flow),
    .chk_group      (chk_group),
    .chk_beats      (chk_beats),
    .chk_last       (chk_last),
    .chk_addr       (chk_addr),
    .lq_ready       (lq_ready[0]),
    .cb_valid       (cb_valid[0]),
    .cb_write       (cb_write[0]),
    .cb_group       (cb_group[6:0]),
    .cb_beat        (cb_beat[2:0]),
    .cb_close       (cb_close[0]),
    .cb_err         (cb_err[0]),
    .cb_data        (cb_data[511:0]),
    .xb_ready       (xb_ready[0]),
    .lk_out_beats   (lk_out_beats[10:0]),
    .lk_lat_avg     (lk_lat_avg[9:0]),
    .lk_q_valid     (lk_q_valid[3:0]),
    .lk_q_write     (lk_q_write[3:0]),
    .lk_q_flow      (lk_q_flow[31:0]),
    .lk_cnt_unknown (lk_cnt_unknown[15:0]),
    .lk_cnt_err     (lk_cnt_err[15:0]),
    .ws_valid       (ws_valid[0]),
    .ws_data        (ws_data),
    .ws_zero        (ws_zero),
    .ws_space       (ws_space[0])
  );

  dsb_link #(
    .WR_STAGE_DEPTH (WR_STAGE_DEPTH)
  ) u_link1 (
    .clk_core       (clk_core),
    .clk_link       (clk_link),
    .rst_core_n     (rst_core_n),
    .rst_link_n     (rst_link_n),
    .core_ph_last   (core_ph_last),
    .scan_en        (scan_en),
    .req_valid      (lnk1_req_valid),
    .req_ready      (lnk1_req_ready),
    .req_hdr        (lnk1_req_hdr),
    .req_data       (lnk1_req_data),
    .req_last       (lnk1_req_last),
    .cpl_valid      (lnk1_cpl_valid),
    .cpl_ready      (lnk1_cpl_ready),
    .cpl_tag        (lnk1_cpl_tag),
    .cpl_data       (lnk1_cpl_data),
    .cpl_last       (lnk1_cpl_last),
    .cpl_err        (lnk1_cpl_err),
    .chk_valid      (chk_valid[1]),
    .chk_write      (chk_write),
    .chk_flow       (chk_flow),
    .chk_group      (chk_group),
    .chk_beats      (chk_beats),
    .chk_last       (chk_last),
    .chk_addr       (chk_addr),
    .lq_ready       (lq_ready[1]),
    .cb_valid       (cb_valid[1]),
    .cb_write       (cb_write[1]),
    .cb_group       (cb_group[13:7]),
    .cb_beat        (cb_beat[5:3]),
    .cb_close       (cb_close[1]),
    .cb_err         (cb_err[1]),
    .cb_data        (cb_data[1023:512]),
    .xb_ready       (xb_ready[1]),
    .lk_out_beats   (lk_out_beats[21:11]),
    .lk_lat_avg     (lk_lat_avg[19:10]),
    .lk_q_valid     (lk_q_valid[7:4]),
    .lk_q_write     (lk_q_write[7:4]),
    .lk_q_flow      (lk_q_flow[63:32]),
    .lk_cnt_unknown (lk_cnt_unknown[31:16]),
    .lk_cnt_err     (lk_cnt_err[31:16]),
    .ws_valid       (ws_valid[1]),
    .ws_data        (ws_data),
    .ws_zero        (ws_zero),
    .ws_space       (ws_space[1])
  );

  dsb_link #(
    .WR_STAGE_DEPTH (WR_STAGE_DEPTH)
  ) u_link2 (
    .clk_core       (clk_core),
    .clk_link       (clk_link),
    .rst_core_n     (rst_core_n),
    .rst_link_n     (rst_link_n),
    .core_ph_last   (core_ph_last),
    .scan_en        (scan_en),
    .req_valid      (lnk2_req_valid),
    .req_ready      (lnk2_req_ready),
    .req_hdr        (lnk2_req_hdr),
    .req_data       (lnk2_req_data),
    .req_last       (lnk2_req_last),
    .cpl_valid      (lnk2_cpl_valid),
    .cpl_ready      (lnk2_cpl_ready),
    .cpl_tag        (lnk2_cpl_tag),
    .cpl_data       (lnk2_cpl_data),
    .cpl_last       (lnk2_cpl_last),
    .cpl_err        (lnk2_cpl_err),
    .chk_valid      (chk_valid[2]),
    .chk_write      (chk_write),
    .chk_flow       (chk_flow),
    .chk_group      (chk_group),
    .chk_beats      (chk_beats),
    .chk_last       (chk_last),
    .chk_addr       (chk_addr),
    .lq_ready       (lq_ready[2]),
    .cb_valid       (cb_valid[2]),
    .cb_write       (cb_write[2]),
    .cb_group       (cb_group[20:14]),
    .cb_beat        (cb_beat[8:6]),
    .cb_close       (cb_close[2]),
    .cb_err         (cb_err[2]),
    .cb_data        (cb_data[1535:1024]),
    .xb_ready       (xb_ready[2]),
    .lk_out_beats   (lk_out_beats[32:22]),
    .lk_lat_avg     (lk_lat_avg[29:20]),
    .lk_q_valid     (lk_q_valid[11:8]),
    .lk_q_write     (lk_q_write[11:8]),
    .lk_q_flow      (lk_q_flow[95:64]),
    .lk_cnt_unknown (lk_cnt_unknown[47:32]),
    .lk_cnt_err     (lk_cnt_err[47:32]),
    .ws_valid       (ws_valid[2]),
    .ws_data        (ws_data),
    .ws_zero        (ws_zero),
    .ws_space       (ws_space[2])
  );

  dsb_link #(
    .WR_STAGE_DEPTH (WR_STAGE_DEPTH)
  ) u_link3 (
    .clk_core       (clk_core),
    .clk_link       (clk_link),
    .rst_core_n     (rst_core_n),
    .rst_link_n     (rst_link_n),
    .core_ph_last   (core_ph_last),
    .scan_en        (scan_en),
    .req_valid      (lnk3_req_valid),
    .req_ready      (lnk3_req_ready),
    .req_hdr        (lnk3_req_hdr),
    .req_data       (lnk3_req_data),
    .req_last       (lnk3_req_last),
    .cpl_valid      (lnk3_cpl_valid),
    .cpl_ready      (lnk3_cpl_ready),
    .cpl_tag        (lnk3_cpl_tag),
    .cpl_data       (lnk3_cpl_data),
    .cpl_last       (lnk3_cpl_last),
    .cpl_err        (lnk3_cpl_err),
    .chk_valid      (chk_valid[3]),
    .chk_write      (chk_write),
    .chk_flow       (chk_flow),
    .chk_group      (chk_group),
    .chk_beats      (chk_beats),
    .chk_last       (chk_last),
    .chk_addr       (chk_addr),
    .lq_ready       (lq_ready[3]),
    .cb_valid       (cb_valid[3]),
    .cb_write       (cb_write[3]),
    .cb_group       (cb_group[27:21]),
    .cb_beat        (cb_beat[11:9]),
    .cb_close       (cb_close[3]),
    .cb_err         (cb_err[3]),
    .cb_data        (cb_data[2047:1536]),
    .xb_ready       (xb_ready[3]),
    .lk_out_beats   (lk_out_beats[43:33]),
    .lk_lat_avg     (lk_lat_avg[39:30]),
    .lk_q_valid     (lk_q_valid[15:12]),
    .lk_q_write     (lk_q_write[15:12]),
    .lk_q_flow      (lk_q_flow[127:96]),
    .lk_cnt_unknown (lk_cnt_unknown[63:48]),
    .lk_cnt_err     (lk_cnt_err[63:48]),
    .ws_valid       (ws_valid[3]),
    .ws_data        (ws_data),
    .ws_zero        (ws_zero),
    .ws_space       (ws_space[3])
  );

  // Write path
  dsb_wr_in u_wr_in (
    .clk_core      (clk_core),
    .clk_link      (clk_link),
    .rst_core_n    (rst_core_n),
    .rst_link_n    (rst_link_n),
    .core_ph_last  (core_ph_last),
    .scan_en       (scan_en),
    .trn_wr_tvalid (trn_wr_tvalid),
    .trn_wr_tready (trn_wr_tready),
    .trn_wr_tdata  (trn_wr_tdata),
    .trn_wr_tlast  (trn_wr_tlast),
    .rt_push       (rt_push),
    .rt_link       (rt_link),
    .rt_beats      (rt_beats),
    .rt_last       (rt_last),
    .rt_discard    (rt_discard),
    .rt_ready      (rt_ready),
    .ws_valid      (ws_valid),
    .ws_data       (ws_data),
    .ws_zero       (ws_zero),
    .ws_space      (ws_space),
    .wi_cnt_early  (wi_cnt_early),
    .wi_cnt_late   (wi_cnt_late)
  );

  // Read return
  dsb_xbar u_xbar (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .core_ph_last (core_ph_last),
    .scan_en      (scan_en),
    .cb_valid     (cb_valid),
    .cb_write     (cb_write),
    .cb_group     (cb_group),
    .cb_beat      (cb_beat),
    .cb_close     (cb_close),
    .cb_err       (cb_err),
    .cb_data      (cb_data),
    .xb_ready     (xb_ready),
    .bank_busy    (bank_busy),
    .bank_write   (bank_write),
    .bank_row     (bank_row),
    .bank_data    (bank_data),
    .event_valid  (event_valid),
    .event_close  (event_close),
    .event_error  (event_error),
    .event_group  (event_group)
  );

  dsb_rob u_rob (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .core_ph_last (core_ph_last),
    .scan_en      (scan_en),
    .bank_write   (bank_write),
    .bank_row     (bank_row),
    .bank_data    (bank_data),
    .bank_busy    (bank_busy),
    .event_valid  (event_valid),
    .event_close  (event_close),
    .event_error  (event_error),
    .event_group  (event_group),
    .gid_valid    (gid_valid),
    .gid          (gid),
    .gid_take     (gid_take),
    .gid_flow     (gid_flow),
    .gid_seq      (gid_seq),
    .gid_beats    (gid_beats),
    .gid_last     (gid_last),
    .rq_flow      (rq_flow),
    .rq_seq       (rq_seq),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_last    (beat_last),
    .beat_flow    (beat_flow),
    .beat_error   (beat_error),
    .beat_ready   (beat_ready)
  );

  dsb_rd_out u_rd_out (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .beat_flow     (beat_flow),
    .beat_error    (beat_error),
    .beat_ready    (beat_ready),
    .trn_rd_tvalid (trn_rd_tvalid),
    .trn_rd_tready (trn_rd_tready),
    .trn_rd_tdata  (trn_rd_tdata),
    .trn_rd_tlast  (trn_rd_tlast),
    .trn_rd_tid    (trn_rd_tid),
    .trn_rd_tuser  (trn_rd_tuser)
  );

  // Ring node
  dsb_ring #(
    .NODE_ID (NODE_ID)
  ) u_ring (
    .clk_ring_g           (clk_ring_g),
    .rst_ring_sync_n      (rst_ring_sync_n),
    .rst_handshake_ring_n (rst_handshake_ring_n),
    .clk_link             (clk_link),
    .rst_link_n           (rst_link_n),
    .rst_handshake_link_n (rst_handshake_link_n),
    .ring_in_valid        (ring_in_valid),
    .ring_in_data         (ring_in_data),
    .ring_out_valid       (ring_out_valid),
    .ring_out_data        (ring_out_data),
    .cfg_req              (cfg_req),
    .cfg_write            (cfg_write),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .cfg_done             (cfg_done),
    .cfg_rdata            (cfg_rdata),
    .cfg_err              (cfg_err)
  );

endmodule
