// One shard partition of brocket-asfs: four service groups and their
// aggregates. Every dispatched request passes a fixed pipeline (S0 to S6) that
// picks an aggregate, refills and debits its token bucket, chooses a flow and
// returns one grant seven cycles after dispatch. Backlog updates write the
// head tables, and ring accesses reach the registers and tables through a
// ring node and a handshake into the core domain.
module asfs_shard #(
  parameter int AGGREGATES = 384,
  localparam int AW = $clog2(AGGREGATES),
  localparam int GW = $clog2(AGGREGATES / 4)
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        req_valid,
  input  logic [1:0]  req_stream,
  input  logic [4:0]  req_channel,

  output logic        gnt_valid,
  output logic [1:0]  gnt_stream,
  output logic [4:0]  gnt_channel,
  output logic [9:0]  gnt_aggregate,
  output logic        gnt_flow,
  output logic [13:0] gnt_length,
  output logic [1:0]  gnt_status,
  output logic        gnt_parity_error,

  input  logic        upd_l_valid,
  input  logic [9:0]  upd_l_aggregate,
  input  logic [1:0]  upd_l_op,
  input  logic [13:0] upd_l_length,
  input  logic        upd_c_valid,
  input  logic [9:0]  upd_c_aggregate,
  input  logic [1:0]  upd_c_op,
  input  logic [13:0] upd_c_length,

  input  logic [15:0] time_now,

  output logic        cfg_hold,
  output logic        init_done,

  input  logic [3:0]  ring_node,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_in_ready,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic        ring_out_ready,

  input  logic        test_mode,
  // Scan chains are stitched by the flow after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [2:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [2:0]  scan_out
);

  assign scan_out = 3'd0;

  // resets
  // Both also clear the reset synchronizers of the far domain.
  /* verilator lint_off SYNCASYNCNET */
  logic core_rst_n;
  logic ring_reset_n;
  /* verilator lint_on SYNCASYNCNET */
  logic register_rst_n;

  // Both reset pins act at once and release through two stages of their own
  // clock, so the ring side sees a core reset while clk is stopped and a
  // ring reset silences the ring node at once. Test mode bypasses the stages.
  asfs_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n)
  );

  asfs_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .test_mode   (test_mode),
    .rst_n       (ring_reset_n)
  );

  // Shard registers live in the core domain under the ring reset. The reset
  // is held from the ring reset until clk has run two edges after it, so a
  // ring reset while clk is stopped still returns them to their defaults.
  // This synchronizer stays in use in test mode. Bypassed, it let the ring
  // reset pin reach 130 core-domain register inputs in scan shift, across
  // the one-period crossing bound.
  asfs_reset_sync u_register_reset (
    .clk         (clk),
    .rst_n_async (ring_reset_n),
    .test_mode   (1'b0),
    .rst_n       (register_rst_n)
  );

  // ring node and ring-domain access checks
  logic        node_req_valid;
  logic        node_req_write;
  logic [3:0]  node_req_space;
  logic [15:0] node_req_address;
  logic [63:0] node_req_wdata;
  logic        node_req_done;
  logic [1:0]  node_req_status;
  logic [63:0] node_req_rdata;

  asfs_ring_node u_ring_node (
    .clk         (ring_clk),
    .rst_n       (ring_reset_n),
    .node_id     (ring_node),
    .in_valid    (ring_in_valid),
    .in_data     (ring_in_data),
    .in_ready    (ring_in_ready),
    .out_valid   (ring_out_valid),
    .out_data    (ring_out_data),
    .out_ready   (ring_out_ready),
    .req_valid   (node_req_valid),
    .req_write   (node_req_write),
    .req_space   (node_req_space),
    .req_address (node_req_address),
    .req_wdata   (node_req_wdata),
    .req_done    (node_req_done),
    .req_status  (node_req_status),
    .req_rdata   (node_req_rdata)
  );

  logic        ring_init_done;
  logic        core_valid;
  logic [77:0] core_request;
  logic        core_busy;
  logic        core_done;
  logic        core_retry;
  logic [65:0] core_response;

  asfs_sync u_init_done_sync (
    .clk (ring_clk),
    .d   (init_done),
    .q   (ring_init_done)
  );

  asfs_shard_ring_access #(.AGGREGATES(AGGREGATES)) u_ring_access (
    .clk           (ring_clk),
    .rst_n         (ring_reset_n),
    .init_done     (ring_init_done),
    .req_valid     (node_req_valid),
    .req_write     (node_req_write),
    .req_space     (node_req_space),
    .req_address   (node_req_address),
    .req_wdata     (node_req_wdata),
    .req_done      (node_req_done),
    .req_status    (node_req_status),
    .req_rdata     (node_req_rdata),
    .core_valid    (core_valid),
    .core_request  (core_request),
    .core_busy     (core_busy),
    .core_done     (core_done),
    .core_retry    (core_retry),
    .core_response (core_response)
  );

  logic        access_valid;
  logic [77:0] access_request;
  logic        access_done;
  logic [65:0] access_response;

  asfs_handshake #(.REQ_WIDTH(78), .ACK_WIDTH(66)) u_access_handshake (
    .src_clk      (ring_clk),
    .src_rst_n    (ring_reset_n),
    .src_valid    (core_valid),
    .src_data     (core_request),
    .src_busy     (core_busy),
    .src_done     (core_done),
    .src_retry    (core_retry),
    .src_ack_data (core_response),
    .dst_clk      (clk),
    .dst_rst_n    (core_rst_n),
    .dst_valid    (access_valid),
    .dst_data     (access_request),
    .dst_done     (access_done),
    .dst_ack_data (access_response)
  );

  // port flops and S1 stage
  logic        s0_valid;
  logic [1:0]  s0_stream;
  logic [4:0]  s0_channel;
  logic        s1_valid;
  logic [1:0]  s1_stream;
  logic [4:0]  s1_channel;
  logic [15:0] now;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
    end else begin
      s0_valid <= req_valid;
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge clk) begin
    s0_stream <= req_stream;
    s0_channel <= req_channel;
    s1_stream <= s0_stream;
    s1_channel <= s0_channel;
    now <= time_now;
  end

  // control, registers and sweep
  logic          s1_ring;
  logic          ring_write;
  logic [2:0]    ring_space;
  logic [AW-1:0] ring_word;
  logic [61:0]   ring_data;
  logic          ring_config_enable;
  logic          ring_config_write;
  logic [63:0]   ring_config_data;
  logic          ring_read_ready;
  logic [63:0]   ring_read_early;
  logic          ring_result_ready;
  logic [63:0]   ring_result;
  logic          sweep;
  logic [7:0]    sweep_row;
  logic [63:0]   sweep_config;
  logic [4:0]    sweep_invert;
  logic [13:0]   quantum [4];
  logic [3:0]    inject;
  logic [3:0]    inject_used;
  logic [4:0]    parity_errors;
  logic          rate_clear;

  asfs_shard_control #(.AGGREGATES(AGGREGATES)) u_control (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .register_rst_n     (register_rst_n),
    .access_valid       (access_valid),
    .access_request     (access_request),
    .access_done        (access_done),
    .access_response    (access_response),
    .cfg_hold           (cfg_hold),
    .s1_ring            (s1_ring),
    .ring_write         (ring_write),
    .ring_space         (ring_space),
    .ring_word          (ring_word),
    .ring_data          (ring_data),
    .ring_config_enable (ring_config_enable),
    .ring_config_write  (ring_config_write),
    .ring_config_data   (ring_config_data),
    .ring_read_ready    (ring_read_ready),
    .ring_read_early    (ring_read_early),
    .ring_result_ready  (ring_result_ready),
    .ring_result        (ring_result),
    .sweep              (sweep),
    .sweep_row          (sweep_row),
    .sweep_config       (sweep_config),
    .sweep_invert       (sweep_invert),
    .init_done          (init_done),
    .quantum            (quantum),
    .inject             (inject),
    .inject_used        (inject_used),
    .parity_errors      (parity_errors),
    .rate_clear         (rate_clear)
  );

  // backlog updates
  logic          head_l_write;
  logic [AW-3:0] head_l_write_word;
  logic [63:0]   head_l_write_data;
  logic [63:0]   head_l_write_mask;
  logic          l_through_valid;
  logic [AW-3:0] l_through_word;
  logic [1:0]    l_through_field;
  logic [14:0]   l_through_data;
  logic          known_l_apply;
  logic          known_l_set;
  logic [AW-1:0] known_l_aggregate;
  logic [1:0]    early_l_valid_next;
  logic [1:0]    early_l_group_next [2];
  logic [GW-1:0] early_l_index_next [2];
  logic [AGGREGATES-1:0] empty_l;
  logic [AGGREGATES-1:0] empty_l_next;
  logic          head_c_write;
  logic [AW-3:0] head_c_write_word;
  logic [63:0]   head_c_write_data;
  logic [63:0]   head_c_write_mask;
  logic          c_through_valid;
  logic [AW-3:0] c_through_word;
  logic [1:0]    c_through_field;
  logic [14:0]   c_through_data;
  logic          known_c_apply;
  logic          known_c_set;
  logic [AW-1:0] known_c_aggregate;
  logic [1:0]    early_c_valid_next;
  logic [1:0]    early_c_group_next [2];
  logic [GW-1:0] early_c_index_next [2];
  logic [AGGREGATES-1:0] empty_c;
  logic [AGGREGATES-1:0] empty_c_next;

  asfs_shard_update #(.AGGREGATES(AGGREGATES)) u_update_l (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .enable          (init_done),
    .in_valid        (upd_l_valid),
    .in_aggregate    (upd_l_aggregate),
    .in_op           (upd_l_op),
    .in_length       (upd_l_length),
    .inject          (inject[2]),
    .inject_used     (inject_used[2]),
    .write           (head_l_write),
    .write_word      (head_l_write_word),
    .write_data      (head_l_write_data),
    .write_mask      (head_l_write_mask),
    .through_valid   (l_through_valid),
    .through_word    (l_through_word),
    .through_field   (l_through_field),
    .through_data    (l_through_data),
    .known_apply     (known_l_apply),
    .known_set       (known_l_set),
    .known_aggregate (known_l_aggregate),
    .empty           (empty_l),
    .empty_next      (empty_l_next),
    .early_valid_next (early_l_valid_next),
    .early_group_next (early_l_group_next),
    .early_index_next (early_l_index_next)
  );

  asfs_shard_update #(.AGGREGATES(AGGREGATES)) u_update_c (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .enable          (init_done),
    .in_valid        (upd_c_valid),
    .in_aggregate    (upd_c_aggregate),
    .in_op           (upd_c_op),
    .in_length       (upd_c_length),
    .inject          (inject[3]),
    .inject_used     (inject_used[3]),
    .write           (head_c_write),
    .write_word      (head_c_write_word),
    .write_data      (head_c_write_data),
    .write_mask      (head_c_write_mask),
    .through_valid   (c_through_valid),
    .through_word    (c_through_word),
    .through_field   (c_through_field),
    .through_data    (c_through_data),
    .known_apply     (known_c_apply),
    .known_set       (known_c_set),
    .known_aggregate (known_c_aggregate),
    .empty           (empty_c),
    .empty_next      (empty_c_next),
    .early_valid_next (early_c_valid_next),
    .early_group_next (early_c_group_next),
    .early_index_next (early_c_index_next)
  );

  // S1 pick
  logic          pick;
  logic          new_turn;
  logic [AW-1:0] pick_aggregate;
  logic          decide_grant;
  logic          decide_flow;
  logic [1:0]    decide_known;
  logic [2:0]    decide_count;
  logic [2:0]    decide_crossings;
  logic          decide_idle;
  logic          decide_blocked;
  logic          outcome_grant;
  logic          outcome_flow;
  logic          outcome_rate;
  logic          outcome_turn_end;
  logic [1:0]    outcome_rounds;

  asfs_shard_picker #(.AGGREGATES(AGGREGATES)) u_picker (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .request           (s1_valid),
    .group             (s1_channel[4:3]),
    .next_group        (s0_channel[4:3]),
    .pick              (pick),
    .new_turn          (new_turn),
    .aggregate         (pick_aggregate),
    .decide_known      (decide_known),
    .decide_count      (decide_count),
    .decide_crossings  (decide_crossings),
    .decide_idle       (decide_idle),
    .decide_blocked    (decide_blocked),
    .decide_grant      (decide_grant),
    .decide_flow       (decide_flow),
    .outcome_grant     (outcome_grant),
    .outcome_flow      (outcome_flow),
    .outcome_rate      (outcome_rate),
    .outcome_turn_end  (outcome_turn_end),
    .outcome_rounds    (outcome_rounds),
    .known_l_apply     (known_l_apply),
    .known_l_set       (known_l_set),
    .known_l_aggregate (known_l_aggregate),
    .known_c_apply     (known_c_apply),
    .known_c_set       (known_c_set),
    .known_c_aggregate (known_c_aggregate),
    .early_l_valid_next (early_l_valid_next),
    .early_l_group_next (early_l_group_next),
    .early_l_index_next (early_l_index_next),
    .early_c_valid_next (early_c_valid_next),
    .early_c_group_next (early_c_group_next),
    .early_c_index_next (early_c_index_next),
    .empty_l           (empty_l),
    .empty_c           (empty_c),
    .empty_l_next      (empty_l_next),
    .empty_c_next      (empty_c_next),
    .rate_clear        (rate_clear)
  );

  // S2 to S6
  logic          read_enable;
  logic [AW-1:0] read_token_word;
  logic [AW-2:0] read_deficit_word;
  logic [AW-3:0] read_head_word;
  logic [63:0]   token_read_data;
  logic [63:0]   deficit_read_data;
  logic [63:0]   head_l_read_data;
  logic [63:0]   head_c_read_data;
  logic [63:0]   config_read_data;
  logic          token_write;
  logic [AW-1:0] token_write_word;
  logic [63:0]   token_write_data;
  logic          deficit_write;
  logic [AW-2:0] deficit_write_word;
  logic [63:0]   deficit_write_data;

  asfs_shard_datapath #(.AGGREGATES(AGGREGATES)) u_datapath (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .s1_request         (s1_valid),
    .s1_stream          (s1_stream),
    .s1_channel         (s1_channel),
    .s1_pick            (pick),
    .s1_new_turn        (new_turn),
    .s1_aggregate       (pick_aggregate),
    .s1_ring            (s1_ring),
    .read_enable        (read_enable),
    .read_token_word    (read_token_word),
    .read_deficit_word  (read_deficit_word),
    .read_head_word     (read_head_word),
    .ring_write         (ring_write),
    .ring_space         (ring_space),
    .ring_word          (ring_word),
    .ring_data          (ring_data),
    .now                (now),
    .quantum            (quantum),
    .token_read_data    (token_read_data),
    .deficit_read_data  (deficit_read_data),
    .head_l_read_data   (head_l_read_data),
    .head_c_read_data   (head_c_read_data),
    .config_read_data   (config_read_data),
    .l_through_valid    (l_through_valid),
    .l_through_word     (l_through_word),
    .l_through_field    (l_through_field),
    .l_through_data     (l_through_data),
    .c_through_valid    (c_through_valid),
    .c_through_word     (c_through_word),
    .c_through_field    (c_through_field),
    .c_through_data     (c_through_data),
    .decide_known       (decide_known),
    .decide_count       (decide_count),
    .decide_crossings   (decide_crossings),
    .decide_idle        (decide_idle),
    .decide_blocked     (decide_blocked),
    .decide_grant       (decide_grant),
    .decide_flow        (decide_flow),
    .outcome_grant      (outcome_grant),
    .outcome_flow       (outcome_flow),
    .outcome_rate       (outcome_rate),
    .outcome_turn_end   (outcome_turn_end),
    .outcome_rounds     (outcome_rounds),
    .inject_token       (inject[0]),
    .inject_deficit     (inject[1]),
    .token_write        (token_write),
    .token_write_word   (token_write_word),
    .token_write_data   (token_write_data),
    .deficit_write      (deficit_write),
    .deficit_write_word (deficit_write_word),
    .deficit_write_data (deficit_write_data),
    .parity_errors      (parity_errors),
    .ring_read_ready    (ring_read_ready),
    .ring_read_early    (ring_read_early),
    .ring_result_ready  (ring_result_ready),
    .ring_result        (ring_result),
    .gnt_valid          (gnt_valid),
    .gnt_stream         (gnt_stream),
    .gnt_channel        (gnt_channel),
    .gnt_aggregate      (gnt_aggregate),
    .gnt_flow           (gnt_flow),
    .gnt_length         (gnt_length),
    .gnt_status         (gnt_status),
    .gnt_parity_error   (gnt_parity_error)
  );

  assign inject_used[0] = token_write && inject[0];
  assign inject_used[1] = deficit_write && inject[1];

  // tables
  asfs_shard_tables #(.AGGREGATES(AGGREGATES)) u_tables (
    .clk                (clk),
    .read_enable        (read_enable),
    .token_read_word    (read_token_word),
    .deficit_read_word  (read_deficit_word),
    .head_read_word     (read_head_word),
    .token_read_data    (token_read_data),
    .deficit_read_data  (deficit_read_data),
    .head_l_read_data   (head_l_read_data),
    .head_c_read_data   (head_c_read_data),
    .config_enable      (pick || ring_config_enable),
    .config_write       (ring_config_write),
    .config_word        (read_token_word),
    .config_write_data  (ring_config_data),
    .config_read_data   (config_read_data),
    .token_write        (token_write),
    .token_write_word   (token_write_word),
    .token_write_data   (token_write_data),
    .deficit_write      (deficit_write),
    .deficit_write_word (deficit_write_word),
    .deficit_write_data (deficit_write_data),
    .head_l_write       (head_l_write),
    .head_l_write_word  (head_l_write_word),
    .head_l_write_data  (head_l_write_data),
    .head_l_write_mask  (head_l_write_mask),
    .head_c_write       (head_c_write),
    .head_c_write_word  (head_c_write_word),
    .head_c_write_data  (head_c_write_data),
    .head_c_write_mask  (head_c_write_mask),
    .sweep              (sweep),
    .sweep_row          (sweep_row),
    .sweep_config       (sweep_config),
    .sweep_invert       (sweep_invert)
  );

endmodule
