// brocket-asfs top level: eight scheduler shards, the PLL and their glue.
// Requests enter single-entry slots at the north edge and are dispatched to
// the shard named by channel bits 7:5. Grants come back to the east strip,
// are merged per stream into output FIFOs, and backlog updates and the time
// base fan out from there. The west strip holds ring node 0, the PLL controls
// and the reset synchronizers, and the ring runs through the shards in the
// order 0, 1, 2, 3, 7, 6, 5, 4.
module brocket_asfs (
  input  logic        req0_valid,
  input  logic [7:0]  req0_channel,
  output logic        req0_ready,
  input  logic        req1_valid,
  input  logic [7:0]  req1_channel,
  output logic        req1_ready,
  input  logic        req2_valid,
  input  logic [7:0]  req2_channel,
  output logic        req2_ready,
  input  logic        req3_valid,
  input  logic [7:0]  req3_channel,
  output logic        req3_ready,

  output logic        gnt0_valid,
  output logic [39:0] gnt0_data,
  input  logic        gnt0_ready,
  output logic        gnt1_valid,
  output logic [39:0] gnt1_data,
  input  logic        gnt1_ready,
  output logic        gnt2_valid,
  output logic [39:0] gnt2_data,
  input  logic        gnt2_ready,
  output logic        gnt3_valid,
  output logic [39:0] gnt3_data,
  input  logic        gnt3_ready,

  input  logic        upd0_valid,
  input  logic [29:0] upd0_data,
  output logic        upd0_ready,
  input  logic        upd1_valid,
  input  logic [29:0] upd1_data,
  output logic        upd1_ready,
  output logic        upd_resync,

  output logic        clk_north,
  output logic        clk_east,
  input  logic        core_rst_n,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_in_ready,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic        ring_out_ready,

  input  logic        pll_ref_clk,
  input  logic        ref_rst_n,

  input  logic        test_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Chain 24 is the top's own reference-domain chain, stitched by the flow.
  input  logic [24:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [24:0] scan_out
);

  // The same depth for the top and every shard. The per-shard stages are
  // reset synchronizers, which have two.
  localparam int RESET_STAGES = 2;
  // reset stages that every shard adds behind its own rst_n pin
  localparam int SHARD_RESET_STAGES = 2;

  logic             clk_pll;
  logic             clk_core;
  logic             pll_lock;
  logic [5:0]       pll_div;
  logic [2:0]       pll_bw;
  logic             pll_enable;
  logic             pll_reset;

  // These resets also clear reset synchronizers asynchronously: the
  // per-shard stages and those with which each handshake watches its far
  // side.
  /* verilator lint_off SYNCASYNCNET */
  logic             core_sync_rst_n;
  logic             ring_sync_rst_n;
  logic             top_ring_rst_n;
  logic             top_ref_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic             core_reset_source;
  logic             ref_sync_rst_n;
  logic             register_sync_rst_n;
  logic             north_assert_n;
  logic             north_release_n;
  logic             north_rst_n;
  logic             east_assert_n;
  logic             east_release_n;
  logic             east_rst_n;
  logic             register_rst_n;
  logic [7:0]       shard_rst_n;
  logic [7:0]       shard_ring_rst_n;

  logic [3:0]       req_valid;
  logic [3:0][7:0]  req_channel;
  logic [3:0]       req_ready;
  logic [3:0]       gnt_valid;
  logic [3:0][39:0] gnt_data;
  logic [3:0]       gnt_ready;
  logic [3:0]       grant_taken;
  logic [1:0]       upd_valid;
  logic [1:0][29:0] upd_data;
  logic [1:0]       upd_ready;

  logic [7:0]       dispatch_valid;
  logic [7:0][1:0]  dispatch_stream;
  logic [7:0][4:0]  dispatch_channel;
  logic [7:0]       shard_gnt_valid;
  logic [7:0][1:0]  shard_gnt_stream;
  logic [7:0][4:0]  shard_gnt_channel;
  logic [7:0][9:0]  shard_gnt_aggregate;
  logic [7:0]       shard_gnt_flow;
  logic [7:0][13:0] shard_gnt_length;
  logic [7:0][1:0]  shard_gnt_status;
  logic [7:0]       shard_gnt_parity_error;
  logic [1:0][7:0]  update_valid;
  logic [1:0][9:0]  update_aggregate;
  logic [1:0][1:0]  update_op;
  logic [1:0][13:0] update_length;
  logic [7:0]       cfg_hold;
  logic [7:0]       init_done;
  logic             swept;
  logic [15:0]      tick_period;
  logic [15:0]      time_now;

  logic [8:0]       hop_valid;
  logic [8:0][15:0] hop_data;
  logic [8:0]       hop_ready;

  // clocks
  asfs_pll u_pll (
    .ref_clk (pll_ref_clk),
    .clk_out (clk_pll),
    .div     (pll_div),
    .bw      (pll_bw),
    .enable  (pll_enable),
    .reset   (pll_reset),
    .lock    (pll_lock)
  );

  asfs_clock_mux u_clock_mux (
    .clk_func  (clk_pll),
    .clk_test  (test_clk),
    .test_mode (test_mode),
    .clk       (clk_core)
  );

  assign clk_north = clk_core;
  assign clk_east = clk_core;

  // Reset synchronizers. Lock is masked in test mode so that the core reset
  // stays controllable from its port while the PLL is not running.
  assign core_reset_source = core_rst_n & (pll_lock | test_mode);

  asfs_reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .rst_n_async (core_reset_source),
    .test_mode   (test_mode),
    .rst_n       (core_sync_rst_n)
  );

  asfs_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .test_mode   (test_mode),
    .rst_n       (ring_sync_rst_n)
  );

  asfs_reset_sync u_ref_reset_sync (
    .clk         (pll_ref_clk),
    .rst_n_async (ref_rst_n),
    .test_mode   (test_mode),
    .rst_n       (ref_sync_rst_n)
  );

  // ring reset of the core-domain tick period register
  asfs_reset_sync u_register_reset_sync (
    .clk         (clk_core),
    .rst_n_async (ring_rst_n),
    .test_mode   (test_mode),
    .rst_n       (register_sync_rst_n)
  );

  // Reset pipes. The top's core flops enter reset at once, as the shards
  // do, so that every core flop takes a core reset at the same edge. They
  // leave it only once the shards' own stages have released too. Otherwise
  // a grant or a stale init_done from a shard still running could be taken
  // in the first cycles after the top's release.
  asfs_reset_pipe #(.STAGES (RESET_STAGES), .ASYNC_ASSERT (1'b1)) u_north_reset (
    .clk      (clk_core),
    .rst_n_in (core_sync_rst_n),
    .rst_n    (north_assert_n)
  );

  asfs_reset_pipe #(.STAGES (SHARD_RESET_STAGES)) u_north_release (
    .clk      (clk_core),
    .rst_n_in (north_assert_n),
    .rst_n    (north_release_n)
  );

  assign north_rst_n = north_assert_n & north_release_n;

  asfs_reset_pipe #(.STAGES (RESET_STAGES), .ASYNC_ASSERT (1'b1)) u_east_reset (
    .clk      (clk_core),
    .rst_n_in (core_sync_rst_n),
    .rst_n    (east_assert_n)
  );

  asfs_reset_pipe #(.STAGES (SHARD_RESET_STAGES)) u_east_release (
    .clk      (clk_core),
    .rst_n_in (east_assert_n),
    .rst_n    (east_release_n)
  );

  assign east_rst_n = east_assert_n & east_release_n;

  // Node 0 takes a ring reset at once, so that ring_in_ready falls before
  // the next ring edge however short the reset. Its release keeps the
  // pipe's stages in test mode too.
  asfs_reset_pipe #(.STAGES (RESET_STAGES), .ASYNC_ASSERT (1'b1)) u_top_ring_reset (
    .clk      (ring_clk),
    .rst_n_in (ring_sync_rst_n),
    .rst_n    (top_ring_rst_n)
  );

  asfs_reset_pipe #(.STAGES (RESET_STAGES)) u_top_ref_reset (
    .clk      (pll_ref_clk),
    .rst_n_in (ref_sync_rst_n),
    .rst_n    (top_ref_rst_n)
  );

  asfs_reset_pipe #(.STAGES (RESET_STAGES)) u_register_reset (
    .clk      (clk_core),
    .rst_n_in (register_sync_rst_n),
    .rst_n    (register_rst_n)
  );

  // The per-shard stages assert asynchronously, so that a shard's ring side
  // sees its core reset while the core clock is stopped and a ring reset
  // reaches every shard's ring node at once. Test mode bypasses them.
  for (genvar s = 0; s < 8; s++) begin : g_shard_reset
    asfs_reset_sync u_core_reset (
      .clk         (clk_core),
      .rst_n_async (core_sync_rst_n),
      .test_mode   (test_mode),
      .rst_n       (shard_rst_n[s])
    );

    asfs_reset_sync u_ring_reset (
      .clk         (ring_clk),
      .rst_n_async (ring_sync_rst_n),
      .test_mode   (test_mode),
      .rst_n       (shard_ring_rst_n[s])
    );
  end

  // north: request slots and dispatch
  assign req_valid = {req3_valid, req2_valid, req1_valid, req0_valid};
  assign req_channel = {req3_channel, req2_channel, req1_channel, req0_channel};
  assign {req3_ready, req2_ready, req1_ready, req0_ready} = req_ready;

  asfs_dispatch u_dispatch (
    .clk              (clk_core),
    .rst_n            (north_rst_n),
    .req_valid        (req_valid),
    .req_channel      (req_channel),
    .req_ready        (req_ready),
    .grant_taken      (grant_taken),
    .init_done        (init_done),
    .cfg_hold         (cfg_hold),
    .swept            (swept),
    .dispatch_valid   (dispatch_valid),
    .dispatch_stream  (dispatch_stream),
    .dispatch_channel (dispatch_channel)
  );

  // east: grants
  assign gnt_ready = {gnt3_ready, gnt2_ready, gnt1_ready, gnt0_ready};
  assign {gnt3_valid, gnt2_valid, gnt1_valid, gnt0_valid} = gnt_valid;
  assign {gnt3_data, gnt2_data, gnt1_data, gnt0_data} = gnt_data;

  asfs_grant_merge u_grant_merge (
    .clk                (clk_core),
    .rst_n              (east_rst_n),
    .shard_valid        (shard_gnt_valid),
    .shard_stream       (shard_gnt_stream),
    .shard_channel      (shard_gnt_channel),
    .shard_aggregate    (shard_gnt_aggregate),
    .shard_flow         (shard_gnt_flow),
    .shard_length       (shard_gnt_length),
    .shard_status       (shard_gnt_status),
    .shard_parity_error (shard_gnt_parity_error),
    .gnt_valid          (gnt_valid),
    .gnt_data           (gnt_data),
    .gnt_ready          (gnt_ready),
    .grant_taken        (grant_taken)
  );

  // east: backlog updates and time base
  assign upd_valid = {upd1_valid, upd0_valid};
  assign upd_data = {upd1_data, upd0_data};
  assign {upd1_ready, upd0_ready} = upd_ready;

  asfs_update_fanout u_update_fanout (
    .clk             (clk_core),
    .rst_n           (east_rst_n),
    .upd_valid       (upd_valid),
    .upd_data        (upd_data),
    .upd_ready       (upd_ready),
    .upd_resync      (upd_resync),
    .swept_north     (swept),
    .shard_valid     (update_valid),
    .shard_aggregate (update_aggregate),
    .shard_op        (update_op),
    .shard_length    (update_length)
  );

  asfs_time_base u_time_base (
    .clk         (clk_core),
    .rst_n       (east_rst_n),
    .tick_period (tick_period),
    .time_now    (time_now)
  );

  // West: ring node 0, PLL controls and tick period. The tick handshake
  // takes the core reset straight from its synchronizer, because that is
  // asserted even while the PLL has stopped the core clock, and a tick
  // access is then answered RETRY instead of waiting for ever.
  asfs_top_control u_top_control (
    .ring_clk            (ring_clk),
    .ring_rst_n          (top_ring_rst_n),
    .core_clk            (clk_core),
    .core_rst_n          (core_sync_rst_n),
    .core_register_rst_n (register_rst_n),
    .ref_clk             (pll_ref_clk),
    .ref_rst_n           (top_ref_rst_n),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_in_ready       (ring_in_ready),
    .ring_out_valid      (hop_valid[0]),
    .ring_out_data       (hop_data[0]),
    .ring_out_ready      (hop_ready[0]),
    .pll_lock            (pll_lock),
    .swept               (swept),
    .pll_div             (pll_div),
    .pll_bw              (pll_bw),
    .pll_enable          (pll_enable),
    .pll_reset           (pll_reset),
    .tick_period         (tick_period)
  );

  assign ring_out_valid = hop_valid[8];
  assign ring_out_data = hop_data[8];
  assign hop_ready[8] = ring_out_ready;

  // shards, in ring order
  asfs_shard u_shard0 (
    .clk              (clk_core),
    .rst_n            (shard_rst_n[0]),
    .ring_clk         (ring_clk),
    .ring_rst_n       (shard_ring_rst_n[0]),
    .req_valid        (dispatch_valid[0]),
    .req_stream       (dispatch_stream[0]),
    .req_channel      (dispatch_channel[0]),
    .gnt_valid        (shard_gnt_valid[0]),
    .gnt_stream       (shard_gnt_stream[0]),
    .gnt_channel      (shard_gnt_channel[0]),
    .gnt_aggregate    (shard_gnt_aggregate[0]),
    .gnt_flow         (shard_gnt_flow[0]),
    .gnt_length       (shard_gnt_length[0]),
    .gnt_status       (shard_gnt_status[0]),
    .gnt_parity_error (shard_gnt_parity_error[0]),
    .upd_l_valid      (update_valid[0][0]),
    .upd_l_aggregate  (update_aggregate[0]),
    .upd_l_op         (update_op[0]),
    .upd_l_length     (update_length[0]),
    .upd_c_valid      (update_valid[1][0]),
    .upd_c_aggregate  (update_aggregate[1]),
    .upd_c_op         (update_op[1]),
    .upd_c_length     (update_length[1]),
    .time_now         (time_now),
    .cfg_hold         (cfg_hold[0]),
    .init_done        (init_done[0]),
    .ring_node        (4'd1),
    .ring_in_valid    (hop_valid[0]),
    .ring_in_data     (hop_data[0]),
    .ring_in_ready    (hop_ready[0]),
    .ring_out_valid   (hop_valid[1]),
    .ring_out_data    (hop_data[1]),
    .ring_out_ready   (hop_ready[1]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[2:0]),
    .scan_out         (scan_out[2:0])
  );

  asfs_shard u_shard1 (
    .clk              (clk_core),
    .rst_n            (shard_rst_n[1]),
    .ring_clk         (ring_clk),
    .ring_rst_n       (shard_ring_rst_n[1]),
    .req_valid        (dispatch_valid[1]),
    .req_stream       (dispatch_stream[1]),
    .req_channel      (dispatch_channel[1]),
    .gnt_valid        (shard_gnt_valid[1]),
    .gnt_stream       (shard_gnt_stream[1]),
    .gnt_channel      (shard_gnt_channel[1]),
    .gnt_aggregate    (shard_gnt_aggregate[1]),
    .gnt_flow         (shard_gnt_flow[1]),
    .gnt_length       (shard_gnt_length[1]),
    .gnt_status       (shard_gnt_status[1]),
    .gnt_parity_error (shard_gnt_parity_error[1]),
    .upd_l_valid      (update_valid[0][1]),
    .upd_l_aggregate  (update_aggregate[0]),
    .upd_l_op         (update_op[0]),
    .upd_l_length     (update_length[0]),
    .upd_c_valid      (update_valid[1][1]),
    .upd_c_aggregate  (update_aggregate[1]),
    .upd_c_op         (update_op[1]),
    .upd_c_length     (update_length[1]),
    .time_now         (time_now),
    .cfg_hold         (cfg_hold[1]),
    .init_done        (init_done[1]),
    .ring_node        (4'd2),
    .ring_in_valid    (hop_valid[1]),
    .ring_in_data     (hop_data[1]),
    .ring_in_ready    (hop_ready[1]),
    .ring_out_valid   (hop_valid[2]),
    .ring_out_data    (hop_data[2]),
    .ring_out_ready   (hop_ready[2]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[5:3]),
    .scan_out         (scan_out[5:3])
  );

  asfs_shard u_shard2 (
    .clk              (clk_core),
    .rst_n            (shard_rst_n[2]),
    .ring_clk         (ring_clk),
    .ring_rst_n       (shard_ring_rst_n[2]),
    .req_valid        (dispatch_valid[2]),
    .req_stream       (dispatch_stream[2]),
    .req_channel      (dispatch_channel[2]),
    .gnt_valid        (shard_gnt_valid[2]),
    .gnt_stream       (shard_gnt_stream[2]),
    .gnt_channel      (shard_gnt_channel[2]),
    .gnt_aggregate    (shard_gnt_aggregate[2]),
    .gnt_flow         (shard_gnt_flow[2]),
    .gnt_length       (shard_gnt_length[2]),
    .gnt_status       (shard_gnt_status[2]),
    .gnt_parity_error (shard_gnt_parity_error[2]),
    .upd_l_valid      (update_valid[0][2]),
    .upd_l_aggregate  (update_aggregate[0]),
    .upd_l_op         (update_op[0]),
    .upd_l_length     (update_length[0]),
    .upd_c_valid      (update_valid[1][2]),
    .upd_c_aggregate  (update_aggregate[1]),
    .upd_c_op         (update_op[1]),
    .upd_c_length     (update_length[1]),
    .time_now         (time_now),
    .cfg_hold         (cfg_hold[2]),
    .init_done        (init_done[2]),
    .ring_node        (4'd3),
    .ring_in_valid    (hop_valid[2]),
    .ring_in_data     (hop_data[2]),
    .ring_in_ready    (hop_ready[2]),
    .ring_out_valid   (hop_valid[3]),
    .ring_out_data    (hop_data[3]),
    .ring_out_ready   (hop_ready[3]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[8:6]),
    .scan_out         (scan_out[8:6])
  );

  asfs_shard u_shard3 (
    .clk              (clk_core),
    .rst_n            (shard_rst_n[3]),
    .ring_clk         (ring_clk),
    .ring_rst_n       (shard_ring_rst_n[3]),
    .req_valid        (dispatch_valid[3]),
    .req_stream       (dispatch_stream[3]),
    .req_channel      (dispatch_channel[3]),
    .gnt_valid        (shard_gnt_valid[3]),
    .gnt_stream       (shard_gnt_stream[3]),
    .gnt_channel      (shard_gnt_channel[3]),
    .gnt_aggregate    (shard_gnt_aggregate[3]),
    .gnt_flow         (shard_gnt_flow[3]),
    .gnt_length       (shard_gnt_length[3]),
    .gnt_status       (shard_gnt_status[3]),
    .gnt_parity_error (shard_gnt_parity_error[3]),
    .upd_l_valid      (update_valid[0][3]),
    .upd_l_aggregate  (update_aggregate[0]),
    .upd_l_op         (update_op[0]),
    .upd_l_length     (update_length[0]),
    .upd_c_valid      (update_valid[1][3]),
    .upd_c_aggregate  (update_aggregate[1]),
    .upd_c_op         (update_op[1]),
    .upd_c_length     (update_length[1]),
    .time_now         (time_now),
    .cfg_hold         (cfg_hold[3]),
    .init_done        (init_done[3]),
    .ring_node        (4'd4),
    .ring_in_valid    (hop_valid[3]),
    .ring_in_data     (hop_data[3]),
    .ring_in_ready    (hop_ready[3]),
    .ring_out_valid   (hop_valid[4]),
    .ring_out_data    (hop_data[4]),
    .ring_out_ready   (hop_ready[4]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:9]),
    .scan_out         (scan_out[11:9])
  );

  asfs_shard u_shard7 (
    .clk              (clk_core),
    .rst_n            (shard_rst_n[7]),
    .ring_clk         (ring_clk),
    .ring_rst_n       (shard_ring_rst_n[7]),
    .req_valid        (dispatch_valid[7]),
    .req_stream       (dispatch_stream[7]),
    .req_channel      (dispatch_channel[7]),
    .gnt_valid        (shard_gnt_valid[7]),
    .gnt_stream       (shard_gnt_stream[7]),
    .gnt_channel      (shard_gnt_channel[7]),
    .gnt_aggregate    (shard_gnt_aggregate[7]),
    .gnt_flow         (shard_gnt_flow[7]),
    .gnt_length       (shard_gnt_length[7]),
    .gnt_status       (shard_gnt_status[7]),
    .gnt_parity_error (shard_gnt_parity_error[7]),
    .upd_l_valid      (update_valid[0][7]),
    .upd_l_aggregate  (update_aggregate[0]),
    .upd_l_op         (update_op[0]),
    .upd_l_length     (update_length[0]),
    .upd_c_valid      (update_valid[1][7]),
    .upd_c_aggregate  (update_aggregate[1]),
    .upd_c_op         (update_op[1]),
    .upd_c_length     (update_length[1]),
    .time_now         (time_now),
    .cfg_hold         (cfg_hold[7]),
    .init_done        (init_done[7]),
    .ring_node        (4'd8),
    .ring_in_valid    (hop_valid[4]),
    .ring_in_data     (hop_data[4]),
    .ring_in_ready    (hop_ready[4]),
    .ring_out_valid   (hop_valid[5]),
    .ring_out_data    (hop_data[5]),
    .ring_out_ready   (hop_ready[5]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[23:21]),
    .scan_out         (scan_out[23:21])
  );

  asfs_shard u_shard6 (
    .clk              (clk_core),
    .rst_n            (shard_rst_n[6]),
    .ring_clk         (ring_clk),
    .ring_rst_n       (shard_ring_rst_n[6]),
    .req_valid        (dispatch_valid[6]),
    .req_stream       (dispatch_stream[6]),
    .req_channel      (dispatch_channel[6]),
    .gnt_valid        (shard_gnt_valid[6]),
    .gnt_stream       (shard_gnt_stream[6]),
    .gnt_channel      (shard_gnt_channel[6]),
    .gnt_aggregate    (shard_gnt_aggregate[6]),
    .gnt_flow         (shard_gnt_flow[6]),
    .gnt_length       (shard_gnt_length[6]),
    .gnt_status       (shard_gnt_status[6]),
    .gnt_parity_error (shard_gnt_parity_error[6]),
    .upd_l_valid      (update_valid[0][6]),
    .upd_l_aggregate  (update_aggregate[0]),
    .upd_l_op         (update_op[0]),
    .upd_l_length     (update_length[0]),
    .upd_c_valid      (update_valid[1][6]),
    .upd_c_aggregate  (update_aggregate[1]),
    .upd_c_op         (update_op[1]),
    .upd_c_length     (update_length[1]),
    .time_now         (time_now),
    .cfg_hold         (cfg_hold[6]),
    .init_done        (init_done[6]),
    .ring_node        (4'd7),
    .ring_in_valid    (hop_valid[5]),
    .ring_in_data     (hop_data[5]),
    .ring_in_ready    (hop_ready[5]),
    .ring_out_valid   (hop_valid[6]),
    .ring_out_data    (hop_data[6]),
    .ring_out_ready   (hop_ready[6]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[20:18]),
    .scan_out         (scan_out[20:18])
  );

  asfs_shard u_shard5 (
    .clk              (clk_core),
    .rst_n            (shard_rst_n[5]),
    .ring_clk         (ring_clk),
    .ring_rst_n       (shard_ring_rst_n[5]),
    .req_valid        (dispatch_valid[5]),
    .req_stream       (dispatch_stream[5]),
    .req_channel      (dispatch_channel[5]),
    .gnt_valid        (shard_gnt_valid[5]),
    .gnt_stream       (shard_gnt_stream[5]),
    .gnt_channel      (shard_gnt_channel[5]),
    .gnt_aggregate    (shard_gnt_aggregate[5]),
    .gnt_flow         (shard_gnt_flow[5]),
    .gnt_length       (shard_gnt_length[5]),
    .gnt_status       (shard_gnt_status[5]),
    .gnt_parity_error (shard_gnt_parity_error[5]),
    .upd_l_valid      (update_valid[0][5]),
    .upd_l_aggregate  (update_aggregate[0]),
    .upd_l_op         (update_op[0]),
    .upd_l_length     (update_length[0]),
    .upd_c_valid      (update_valid[1][5]),
    .upd_c_aggregate  (update_aggregate[1]),
    .upd_c_op         (update_op[1]),
    .upd_c_length     (update_length[1]),
    .time_now         (time_now),
    .cfg_hold         (cfg_hold[5]),
    .init_done        (init_done[5]),
    .ring_node        (4'd6),
    .ring_in_valid    (hop_valid[6]),
    .ring_in_data     (hop_data[6]),
    .ring_in_ready    (hop_ready[6]),
    .ring_out_valid   (hop_valid[7]),
    .ring_out_data    (hop_data[7]),
    .ring_out_ready   (hop_ready[7]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[17:15]),
    .scan_out         (scan_out[17:15])
  );

  asfs_shard u_shard4 (
    .clk              (clk_core),
    .rst_n            (shard_rst_n[4]),
    .ring_clk         (ring_clk),
    .ring_rst_n       (shard_ring_rst_n[4]),
    .req_valid        (dispatch_valid[4]),
    .req_stream       (dispatch_stream[4]),
    .req_channel      (dispatch_channel[4]),
    .gnt_valid        (shard_gnt_valid[4]),
    .gnt_stream       (shard_gnt_stream[4]),
    .gnt_channel      (shard_gnt_channel[4]),
    .gnt_aggregate    (shard_gnt_aggregate[4]),
    .gnt_flow         (shard_gnt_flow[4]),
    .gnt_length       (shard_gnt_length[4]),
    .gnt_status       (shard_gnt_status[4]),
    .gnt_parity_error (shard_gnt_parity_error[4]),
    .upd_l_valid      (update_valid[0][4]),
    .upd_l_aggregate  (update_aggregate[0]),
    .upd_l_op         (update_op[0]),
    .upd_l_length     (update_length[0]),
    .upd_c_valid      (update_valid[1][4]),
    .upd_c_aggregate  (update_aggregate[1]),
    .upd_c_op         (update_op[1]),
    .upd_c_length     (update_length[1]),
    .time_now         (time_now),
    .cfg_hold         (cfg_hold[4]),
    .init_done        (init_done[4]),
    .ring_node        (4'd5),
    .ring_in_valid    (hop_valid[7]),
    .ring_in_data     (hop_data[7]),
    .ring_in_ready    (hop_ready[7]),
    .ring_out_valid   (hop_valid[8]),
    .ring_out_data    (hop_data[8]),
    .ring_out_ready   (hop_ready[8]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[14:12]),
    .scan_out         (scan_out[14:12])
  );

  assign scan_out[24] = 1'b0;

endmodule
