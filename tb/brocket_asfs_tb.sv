`timescale 1ns/1ps

// Self-checking top-level testbench of brocket_asfs
module brocket_asfs_tb;
  import asfs_tb_pkg::*;

  localparam int FLOWS = SHARDS * AGGREGATES * 2;
  localparam int MAX_REPORTS = 40;
  localparam int SWEEP_MIN = 256;
  localparam int SWEEP_MAX = 400;
  localparam int RESYNC_RISE = 4;
  // core_rst_n reaches the port logic at the first edge after it falls
  localparam int PORT_RESET_EDGES = 1;
  localparam int LATENCY_MIN = 12;
  localparam int LATENCY_MAX = 16;

  // ports
  logic             pll_ref_clk;
  logic             ring_clk;
  logic             test_clk;
  logic             core_rst_n;
  logic             ring_rst_n;
  logic             test_mode;
  logic             ref_rst_n;
  logic             clk_north;
  logic             clk_east;

  logic [3:0]       req_valid;
  logic [7:0]       req_channel [STREAMS];
  logic [3:0]       req_ready;
  logic [3:0]       gnt_valid;
  logic [39:0]      gnt_data [STREAMS];
  logic [3:0]       gnt_ready;
  logic [1:0]       upd_valid;
  logic [29:0]      upd_data [2];
  logic [1:0]       upd_ready;
  logic             upd_resync;

  logic             ring_in_valid;
  logic [15:0]      ring_in_data;
  logic             ring_in_ready;
  logic             ring_out_valid;
  logic [15:0]      ring_out_data;
  logic             ring_out_ready;
  logic [24:0]      scan_out;

  brocket_asfs dut (
    .req0_valid     (req_valid[0]),
    .req0_channel   (req_channel[0]),
    .req0_ready     (req_ready[0]),
    .req1_valid     (req_valid[1]),
    .req1_channel   (req_channel[1]),
    .req1_ready     (req_ready[1]),
    .req2_valid     (req_valid[2]),
    .req2_channel   (req_channel[2]),
    .req2_ready     (req_ready[2]),
    .req3_valid     (req_valid[3]),
    .req3_channel   (req_channel[3]),
    .req3_ready     (req_ready[3]),
    .gnt0_valid     (gnt_valid[0]),
    .gnt0_data      (gnt_data[0]),
    .gnt0_ready     (gnt_ready[0]),
    .gnt1_valid     (gnt_valid[1]),
    .gnt1_data      (gnt_data[1]),
    .gnt1_ready     (gnt_ready[1]),
    .gnt2_valid     (gnt_valid[2]),
    .gnt2_data      (gnt_data[2]),
    .gnt2_ready     (gnt_ready[2]),
    .gnt3_valid     (gnt_valid[3]),
    .gnt3_data      (gnt_data[3]),
    .gnt3_ready     (gnt_ready[3]),
    .upd0_valid     (upd_valid[0]),
    .upd0_data      (upd_data[0]),
    .upd0_ready     (upd_ready[0]),
    .upd1_valid     (upd_valid[1]),
    .upd1_data      (upd_data[1]),
    .upd1_ready     (upd_ready[1]),
    .upd_resync     (upd_resync),
    .clk_north      (clk_north),
    .clk_east       (clk_east),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_ready  (ring_in_ready),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_ready (ring_out_ready),
    .pll_ref_clk    (pll_ref_clk),
    .ref_rst_n      (ref_rst_n),
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .scan_en        (1'b0),
    .scan_in        (25'd0),
    .scan_out       (scan_out)
  );

  // run options
  string  test_name;
  bit     trace_on;
  real    ref_period_ns;
  real    ring_period_ns;
  real    timeout_us;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    trace_on = $test$plusargs("trace");
  end

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", ref_period_ns)) begin
      ref_period_ns = 10.0;
    end
    pll_ref_clk = 1'b0;
    forever begin
      #(ref_period_ns / 2.0);
      pll_ref_clk = ~pll_ref_clk;
    end
  end

  initial begin
    ring_period_ns = 10.05;
    ring_clk = 1'b0;
    #3.3;
    forever begin
      #(ring_period_ns / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  initial begin
    test_clk = 1'b0;
    #1.7;
    forever begin
      #5.0;
      test_clk = ~test_clk;
    end
  end

  // error reporting
  int errors;

  function automatic void fail(string text);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("BENCH FAIL %s", text);
    end
  endfunction

  // failures of a test's own expectations are always printed
  function automatic void test_fail(string text);
    errors++;
    $display("BENCH FAIL %s", text);
  endfunction

  // reference model and core-domain state
  asfs_ref_model model;
  int  cycle;
  bit  waiting_first_ready;
  int  release_cycle;
  int  reset_cycle;
  bit  reset_from_port;
  int  port_reset_cycle;
  bit  power_up;
  int  void_transfers;
  int  void_requests;
  bit  suspend;
  int  suspend_until;
  bit  model_checks;
  int  sweeps_seen;
  int  core_resets_seen;
  int  steals;

  // samples of the design's core outputs, taken half a cycle before the edge
  logic [3:0]  s_req_ready;
  logic [3:0]  s_gnt_valid;
  logic [39:0] s_gnt_data [STREAMS];
  logic [1:0]  s_upd_ready;
  logic        s_resync;

  always @(negedge clk_east) begin
    s_req_ready <= req_ready;
    s_gnt_valid <= gnt_valid;
    s_upd_ready <= upd_ready;
    s_resync <= upd_resync;
    for (int i = 0; i < STREAMS; i++) begin
      s_gnt_data[i] <= gnt_data[i];
    end
  end

  // request stimulus
  typedef struct {
    int channel;
    int not_before;
  } request_t;

  request_t request_queue [STREAMS][$];
  int       gnt_ready_mode [STREAMS];
  int       gnt_ready_percent;
  int       last_ready_low [STREAMS];

  // scoreboard of accepted requests
  typedef struct {
    int channel;
    int accepted;
  } pending_t;

  pending_t pending [STREAMS][$];
  int       latency_max;
  int       latency_count [LATENCY_MAX + 8];
  int       grants_seen;
  int       status_count [4];
  bit       held_valid [STREAMS];
  logic [39:0] held_data [STREAMS];

  // grant log for the tests
  typedef struct {
    int cycle;
    int stream;
    int accepted;
    longint unsigned word;
  } grant_record_t;

  grant_record_t grant_log [$];
  bit            log_grants;

  // buffer-manager model
  int          bm_count [FLOWS];
  int          bm_sequence [FLOWS];
  bit          bm_known [FLOWS];
  int          bm_length [FLOWS];
  longint      bm_bytes [FLOWS];
  int          bm_grants [FLOWS];
  longint unsigned update_queue [2][$];
  bit          update_hold;
  bit          resync_seen;
  int          resync_heads;

  // ring master
  typedef struct {
    int kind;
    int stamp;
    int ring_stamp;
    bit [95:0] packet;
  } ring_event_t;

  localparam int EV_TX = 0;
  localparam int EV_RX = 1;
  localparam int EV_CORE_LOW = 2;
  localparam int EV_CORE_HIGH = 3;
  localparam int EV_RING_LOW = 4;
  localparam int EV_RING_HIGH = 5;
  localparam int EV_REF_LOW = 6;
  localparam int EV_REF_HIGH = 7;

  ring_event_t ring_events [$];
  bit [15:0]   ring_tx_words [$];
  int          ring_edge;
  int          ring_tx_edge;
  bit [95:0]   ring_responses [$];
  int          ring_issued;
  int          ring_answered;
  bit [15:0]   ring_tx_current [6];
  int          ring_tx_count;
  bit [15:0]   ring_rx_current [6];
  int          ring_rx_count;
  bit          ring_out_random;
  bit          ring_rx_logging;
  bit [15:0]   ring_rx_log [$];
  bit          s_ring_in_ready;
  bit          s_ring_out_valid;
  bit [15:0]   s_ring_out_data;

  // model-side counters of interest to the tests
  int config_forward_hits;
  int shard_mismatches [SHARDS];

  function automatic int flow_index(int s, int a, int f);
    return ((s * AGGREGATES) + a) * 2 + f;
  endfunction

  function automatic int channel_of(int s, int g, int ch);
    return (s << 5) | (g << 3) | ch;
  endfunction

  function automatic int packet_length(int x, int sequence_number);
    int unsigned mix;
    if (bm_length[x] > 0) begin
      return bm_length[x];
    end
    mix = x * 32'd2654435761 + sequence_number * 32'd40503 + 32'd977;
    mix = mix ^ (mix >> 13);
    mix = mix * 32'd1274126177;
    return 64 + int'((mix >> 8) % 32'd1437);
  endfunction

  function automatic longint unsigned update_word(int s, int a, int op, int length);
    longint unsigned word;
    word = longint'((s << 10) | a) << 17;
    word |= longint'(op & 3) << 15;
    word |= longint'(length & 'h3FFF) << 1;
    return word;
  endfunction

  // buffer manager: packets arrive
  function automatic void bm_add(int s, int a, int f, int count, int length);
    int x;
    x = flow_index(s, a, f);
    if (length > 0) begin
      bm_length[x] = length;
    end
    if (count <= 0) begin
      return;
    end
    if (bm_count[x] == 0 && !bm_known[x] && !s_resync && !resync_seen) begin
      update_queue[f].push_back(update_word(s, a, OP_HEAD, packet_length(x, bm_sequence[x])));
      bm_known[x] = 1;
    end
    bm_count[x] += count;
  endfunction

  // buffer manager: a grant was taken
  function automatic void bm_grant(int stream, longint unsigned word);
    int s;
    int a;
    int f;
    int x;
    int length;
    s = int'(word[31:29]);
    a = int'(word[28:19]);
    f = int'(word[18]);
    length = int'(word[17:4]);
    x = flow_index(s, a, f);
    if (!bm_known[x] || bm_count[x] == 0) begin
      fail($sformatf("cycle %0d: stream %0d grant for flow %0d.%0d.%0d whose head was not given",
                     cycle, stream, s, a, f));
      return;
    end
    if (length != packet_length(x, bm_sequence[x])) begin
      fail($sformatf("cycle %0d: stream %0d grant length %0d for flow %0d.%0d.%0d, head is %0d",
                     cycle, stream, length, s, a, f, packet_length(x, bm_sequence[x])));
    end
    bm_count[x]--;
    bm_sequence[x]++;
    bm_grants[x]++;
    bm_bytes[x] += length;
    if (bm_count[x] > 0) begin
      update_queue[f].push_back(update_word(s, a, OP_HEAD, packet_length(x, bm_sequence[x])));
    end else begin
      update_queue[f].push_back(update_word(s, a, OP_EMPTY, 0));
      bm_known[x] = 0;
    end
  endfunction

  // buffer manager: resynchronization after a core reset
  function automatic void bm_resync_start();
    update_queue[0].delete();
    update_queue[1].delete();
    for (int x = 0; x < FLOWS; x++) begin
      bm_known[x] = 0;
    end
  endfunction

  function automatic void bm_resync_end();
    resync_heads = 0;
    for (int x = 0; x < FLOWS; x++) begin
      if (bm_count[x] > 0) begin
        int f;
        int a;
        int s;
        f = x & 1;
        a = (x >> 1) % AGGREGATES;
        s = (x >> 1) / AGGREGATES;
        update_queue[f].push_back(update_word(s, a, OP_HEAD, packet_length(x, bm_sequence[x])));
        bm_known[x] = 1;
        resync_heads++;
      end
    end
  endfunction

  function automatic void void_core(string reason);
    model.core_reset();
    for (int i = 0; i < STREAMS; i++) begin
      pending[i].delete();
      held_valid[i] = 0;
    end
    waiting_first_ready = 1;
    power_up = 0;
    core_resets_seen++;
    if (trace_on) begin
      $display("TR %0d NOTE core reset (%s)", cycle, reason);
    end
  endfunction

  // ring events, in the order they happened
  task automatic process_ring_events();
    while (ring_events.size() > 0 && ring_events[0].stamp < cycle) begin
      ring_event_t ev;
      bit [15:0] packet [6];
      ev = ring_events.pop_front();
      for (int i = 0; i < 6; i++) begin
        packet[i] = ev.packet[95 - 16 * i -: 16];
      end
      case (ev.kind)
        EV_TX: begin
          model.ring_sent(packet, ev.stamp, ev.ring_stamp);
          if (trace_on) begin
            $display("TR %0d RTX %04x %04x %04x %04x %04x %04x %0d", ev.stamp, packet[0], packet[1], packet[2],
                     packet[3], packet[4], packet[5], ev.ring_stamp);
          end
        end
        EV_RX: begin
          if (trace_on) begin
            $display("TR %0d RRX %04x %04x %04x %04x %04x %04x", ev.stamp, packet[0], packet[1], packet[2],
                     packet[3], packet[4], packet[5]);
          end
          if (model_checks) begin
            errors += model.ring_received(packet, ev.stamp);
          end else begin
            void'(model.ring_received(packet, ev.stamp));
          end
        end
        EV_CORE_LOW: begin
          if (trace_on) begin
            $display("TR %0d CORE 0", ev.stamp);
          end
          reset_cycle = ev.stamp;
          reset_from_port = 1;
          // A second fall before the first reaches the ports must not move
          // the window, because the ports are in reset from that edge on.
          if (port_reset_cycle < 0) begin
            port_reset_cycle = ev.stamp + PORT_RESET_EDGES;
          end
        end
        EV_CORE_HIGH: begin
          if (trace_on) begin
            $display("TR %0d CORE 1", ev.stamp);
          end
          release_cycle = ev.stamp;
          waiting_first_ready = 1;
        end
        EV_RING_LOW: begin
          if (trace_on) begin
            $display("TR %0d RING 0 %0d", ev.stamp, ev.ring_stamp);
          end
          model.ring_reset(ev.ring_stamp);
        end
        EV_RING_HIGH: begin
          if (trace_on) begin
            $display("TR %0d RING 1", ev.stamp);
          end
        end
        EV_REF_LOW: begin
          if (trace_on) begin
            $display("TR %0d REF 0", ev.stamp);
          end
          suspend = 1;
          suspend_until = 1 << 30;
          release_cycle = -1;
        end
        default: begin
          if (trace_on) begin
            $display("TR %0d REF 1", ev.stamp);
          end
          suspend_until = ev.stamp + 600;
        end
      endcase
    end
  endtask

  // core domain: one edge of clk_east
  bit [3:0]    last_printed_ready;
  bit [1:0]    last_printed_update_ready;
  bit          last_printed_resync;
  bit [3:0]    last_printed_valid;
  bit [3:0]    last_printed_grant_ready;
  bit          printed_once;
  bit          last_comparing;
  int          request_channel [STREAMS];
  longint unsigned update_words [2];

  task automatic core_edge();
    int ready;
    int valid;
    int request_mask;
    int update_mask;
    int model_taken;
    bit comparing;
    bit void_edge;
    bit [3:0] take;

    cycle++;
    process_ring_events();

    if (trace_on) begin
      if (!printed_once || s_req_ready != last_printed_ready || s_upd_ready != last_printed_update_ready
          || s_resync != last_printed_resync) begin
        $display("TR %0d RDY %x %x %0d", cycle, s_req_ready, s_upd_ready, s_resync);
      end
      if (!printed_once || s_gnt_valid != last_printed_valid) begin
        $display("TR %0d GV %x", cycle, s_gnt_valid);
      end
      if (!printed_once || gnt_ready != last_printed_grant_ready) begin
        $display("TR %0d GR %x", cycle, gnt_ready);
      end
      printed_once = 1;
      last_printed_ready = s_req_ready;
      last_printed_update_ready = s_upd_ready;
      last_printed_resync = s_resync;
      last_printed_valid = s_gnt_valid;
      last_printed_grant_ready = gnt_ready;
    end

    // a reset through lock shows as upd_resync
    if (model.active && s_resync && core_rst_n) begin
      reset_cycle = cycle;
      reset_from_port = 0;
      void_core("upd_resync");
    end

    // end of the sweep
    if (!model.active && waiting_first_ready && s_req_ready != 0 && core_rst_n) begin
      if (release_cycle >= 0) begin
        int sweep;
        sweep = cycle - release_cycle;
        // at start-up the PLL locks after core_rst_n rises, so only the
        // lower bound applies to the first sweep
        if (sweep < SWEEP_MIN || (sweep > SWEEP_MAX && sweeps_seen > 0)) begin
          fail($sformatf("cycle %0d: req_ready rose %0d cycles after core_rst_n rose", cycle, sweep));
        end
        if (trace_on) begin
          $display("TR %0d NOTE sweep done %0d cycles after release", cycle, sweep);
        end
      end
      model.sweep_done(cycle);
      waiting_first_ready = 0;
      release_cycle = -1;
      suspend = 0;
      sweeps_seen++;
    end

    // a reference reset that did not reach the core ends the suspension
    if (suspend && model.active && !waiting_first_ready && cycle > suspend_until) begin
      suspend = 0;
    end

    // transfers at the edges before core_rst_n reaches the port logic are void
    void_edge = port_reset_cycle >= 0 && cycle <= port_reset_cycle;
    comparing = model_checks && !suspend;
    if (trace_on && comparing != last_comparing) begin
      $display("TR %0d CMP %0d", cycle, comparing);
    end
    last_comparing = comparing;

    model.arbitrate(cycle);
    ready = model.ready_mask();
    if (ready != int'(s_req_ready) && model.active) begin
      for (int i = 0; i < STREAMS; i++) begin
        if (ready[i] && !s_req_ready[i]) begin
          if (model.try_place(cycle, i)) begin
            steals++;
          end
        end
      end
      model.arbitrate(cycle);
      ready = model.ready_mask();
    end
    valid = model.valid_mask(cycle);

    if (comparing) begin
      if (ready != int'(s_req_ready)) begin
        fail($sformatf("cycle %0d: req_ready %x, model %x", cycle, s_req_ready, 4'(ready)));
      end
      if (valid != int'(s_gnt_valid)) begin
        fail($sformatf("cycle %0d: gnt_valid %x, model %x", cycle, s_gnt_valid, 4'(valid)));
      end
    end
    if (!suspend) begin
      if (!model.active) begin
        if (s_upd_ready != 0) begin
          fail($sformatf("cycle %0d: upd_ready %x while the core is in reset or sweeping", cycle, s_upd_ready));
        end
        if (reset_from_port && cycle > reset_cycle + RESYNC_RISE && !s_resync) begin
          fail($sformatf("cycle %0d: upd_resync low while the core is in reset or sweeping", cycle));
        end
        if (s_gnt_valid != 0) begin
          fail($sformatf("cycle %0d: gnt_valid %x while the core is in reset or sweeping", cycle, s_gnt_valid));
        end
      end else if (s_resync && cycle > model.first_ready + 1) begin
        fail($sformatf("cycle %0d: upd_resync high after the sweep", cycle));
      end
    end

    // valid and data hold while not taken
    for (int i = 0; i < STREAMS; i++) begin
      if (held_valid[i] && !suspend && model.active) begin
        if (!s_gnt_valid[i] || s_gnt_data[i] != held_data[i]) begin
          fail($sformatf("cycle %0d: stream %0d grant withdrawn or changed before it was taken", cycle, i));
        end
      end
      held_valid[i] = s_gnt_valid[i] && !gnt_ready[i];
      held_data[i] = s_gnt_data[i];
    end

    // transfers at this edge
    request_mask = 0;
    update_mask = 0;
    take = s_gnt_valid & gnt_ready;
    for (int i = 0; i < STREAMS; i++) begin
      request_channel[i] = int'(req_channel[i]);
      if (req_valid[i] && s_req_ready[i]) begin
        request_mask |= 1 << i;
      end
      if (!gnt_ready[i]) begin
        last_ready_low[i] = cycle;
      end
    end
    for (int j = 0; j < 2; j++) begin
      update_words[j] = longint'(upd_data[j]);
      if (upd_valid[j] && s_upd_ready[j]) begin
        update_mask |= 1 << j;
      end
    end
    if (trace_on) begin
      for (int i = 0; i < STREAMS; i++) begin
        if (request_mask[i]) begin
          $display("TR %0d REQ %0d %02x", cycle, i, req_channel[i]);
        end
      end
      for (int j = 0; j < 2; j++) begin
        if (update_mask[j]) begin
          $display("TR %0d UPD %0d %08x", cycle, j, upd_data[j]);
        end
      end
      for (int i = 0; i < STREAMS; i++) begin
        if (take[i]) begin
          $display("TR %0d GNT %0d %010x", cycle, i, s_gnt_data[i]);
        end
      end
    end

    if (!model.active) begin
      // The ports keep their power-up state until the first core reset
      // reaches them, so transfers in that window are void. After any reset
      // has reached them, a later fall of core_rst_n opens no window.
      if (void_edge && power_up) begin
        void_transfers += $countones(request_mask) + $countones(take) + $countones(update_mask);
        void_requests += $countones(request_mask);
      end else begin
        if (request_mask != 0) begin
          fail($sformatf("cycle %0d: request accepted while the core is in reset or sweeping", cycle));
        end
        if (update_mask != 0) begin
          fail($sformatf("cycle %0d: update accepted while the core is in reset or sweeping", cycle));
        end
        if (take != 0) begin
          fail($sformatf("cycle %0d: grant taken while the core is in reset or sweeping", cycle));
        end
      end
      model.advance(cycle, 0, 0, request_channel, 0, update_words);
    end else if (void_edge) begin
      // The model follows the port logic up to the reset. No grant is due
      // for these requests, and the buffer manager sends nothing for these
      // grants; the resynchronization resends every head.
      model_taken = valid & int'(gnt_ready);
      model.advance(cycle, model_taken, request_mask, request_channel, update_mask, update_words);
      void_transfers += $countones(request_mask) + $countones(take) + $countones(update_mask);
      void_requests += $countones(request_mask);
    end else begin
      model_taken = valid & int'(gnt_ready);
      model.advance(cycle, model_taken, request_mask, request_channel, update_mask, update_words);
      if (trace_on && comparing) begin
        for (int i = 0; i < STREAMS; i++) begin
          if (model.expected_valid[i]) begin
            $display("TR %0d EXP %0d %010x", cycle, i, model.expected_grant[i][39:0]);
          end
        end
      end
      for (int i = 0; i < STREAMS; i++) begin
        if (comparing) begin
          if (take[i] && !model.expected_valid[i]) begin
            fail($sformatf("cycle %0d: stream %0d grant %s, model has none", cycle, i, grant_text(s_gnt_data[i])));
            shard_mismatches[s_gnt_data[i][39:37]]++;
          end else if (!take[i] && model.expected_valid[i]) begin
            fail($sformatf("cycle %0d: stream %0d no grant, model %s", cycle, i,
                           grant_text(model.expected_grant[i])));
            shard_mismatches[model.expected_grant[i][39:37]]++;
          end else if (take[i] && longint'(s_gnt_data[i]) != model.expected_grant[i]) begin
            fail($sformatf("cycle %0d: stream %0d grant %s, model %s", cycle, i, grant_text(s_gnt_data[i]),
                           grant_text(model.expected_grant[i])));
            shard_mismatches[s_gnt_data[i][39:37]]++;
          end
        end
      end
      for (int i = 0; i < STREAMS; i++) begin
        if (request_mask[i]) begin
          pending[i].push_back('{channel: int'(req_channel[i]), accepted: cycle});
        end
        if (take[i]) begin
          check_grant(i, s_gnt_data[i]);
        end
      end
    end

    if (void_edge && cycle == port_reset_cycle) begin
      void_core("core_rst_n");
      port_reset_cycle = -1;
    end

    // resynchronization seen by the buffer manager
    if (s_resync) begin
      if (!resync_seen) begin
        bm_resync_start();
      end
      resync_seen = 1;
    end else if (resync_seen) begin
      resync_seen = 0;
      bm_resync_end();
    end

    drive_next(request_mask, update_mask);
  endtask

  // independent checks of one grant
  task automatic check_grant(int stream, logic [39:0] word);
    pending_t request;
    int latency;
    int status;
    grants_seen++;
    status = int'(word[3:2]);
    status_count[status]++;
    if (pending[stream].size() == 0) begin
      fail($sformatf("cycle %0d: stream %0d grant with no request outstanding: %s", cycle, stream, grant_text(word)));
      return;
    end
    request = pending[stream].pop_front();
    latency = cycle - request.accepted;
    if (int'(word[39:32]) != request.channel) begin
      fail($sformatf("cycle %0d: stream %0d grant for channel %02x, oldest request is %02x", cycle, stream,
                     word[39:32], request.channel));
    end
    if (status == 3 || word[0]) begin
      fail($sformatf("cycle %0d: stream %0d grant with status 3 or spare set: %s", cycle, stream, grant_text(word)));
    end
    if (status != ST_GRANT && (word[18] || word[17:4] != 0)) begin
      fail($sformatf("cycle %0d: stream %0d flow or length set without GRANT: %s", cycle, stream, grant_text(word)));
    end
    if (status == ST_NONE && word[31:19] != 0) begin
      fail($sformatf("cycle %0d: stream %0d NONE with an aggregate: %s", cycle, stream, grant_text(word)));
    end
    if (status != ST_NONE && (word[31:29] != word[39:37] || int'(word[28:19]) / GROUP_SIZE != int'(word[36:35]))) begin
      fail($sformatf("cycle %0d: stream %0d aggregate outside the requested group: %s", cycle, stream,
                     grant_text(word)));
    end
    if (last_ready_low[stream] < request.accepted) begin
      if (latency > LATENCY_MAX || latency < LATENCY_MIN) begin
        fail($sformatf("cycle %0d: stream %0d latency %0d with gnt_ready high", cycle, stream, latency));
      end
      if (latency > latency_max) begin
        latency_max = latency;
      end
      if (latency < LATENCY_MAX + 8) begin
        latency_count[latency]++;
      end
    end
    if (log_grants) begin
      grant_log.push_back('{cycle: cycle, stream: stream, accepted: request.accepted, word: longint'(word)});
    end
    if (status == ST_GRANT) begin
      bm_grant(stream, longint'(word));
    end
  endtask

  // drive the inputs of the next cycle
  task automatic drive_next(int request_mask, int update_mask);
    for (int i = 0; i < STREAMS; i++) begin
      if (request_mask[i]) begin
        void'(request_queue[i].pop_front());
      end
      if (request_queue[i].size() > 0 && request_queue[i][0].not_before <= cycle + 1) begin
        req_valid[i] <= 1'b1;
        req_channel[i] <= 8'(request_queue[i][0].channel);
      end else begin
        req_valid[i] <= 1'b0;
        req_channel[i] <= 8'h00;
      end
      case (gnt_ready_mode[i])
        0: gnt_ready[i] <= 1'b0;
        2: gnt_ready[i] <= ($urandom_range(99) < gnt_ready_percent);
        default: gnt_ready[i] <= 1'b1;
      endcase
    end
    for (int j = 0; j < 2; j++) begin
      if (update_mask[j] && update_queue[j].size() > 0) begin
        void'(update_queue[j].pop_front());
      end
      // A hold stops new words only, because an offered word stays until it is taken.
      if (update_queue[j].size() > 0 && !resync_seen && (!update_hold || (upd_valid[j] && !update_mask[j]))) begin
        upd_valid[j] <= 1'b1;
        upd_data[j] <= 30'(update_queue[j][0]);
      end else begin
        upd_valid[j] <= 1'b0;
        upd_data[j] <= '0;
      end
    end
  endtask

  always @(posedge clk_east) begin
    core_edge();
  end

  // resets as events, stamped with the last core edge
  always @(core_rst_n) begin
    ring_events.push_back('{kind: core_rst_n ? EV_CORE_HIGH : EV_CORE_LOW, stamp: cycle, ring_stamp: ring_edge,
                            packet: '0});
  end

  always @(ring_rst_n) begin
    ring_events.push_back('{kind: ring_rst_n ? EV_RING_HIGH : EV_RING_LOW, stamp: cycle, ring_stamp: ring_edge,
                            packet: '0});
  end

  always @(ref_rst_n) begin
    ring_events.push_back('{kind: ref_rst_n ? EV_REF_HIGH : EV_REF_LOW, stamp: cycle, ring_stamp: ring_edge,
                            packet: '0});
  end

  // ring master
  always @(negedge ring_clk) begin
    s_ring_in_ready <= ring_in_ready;
    s_ring_out_valid <= ring_out_valid;
    s_ring_out_data <= ring_out_data;
  end

  always @(posedge ring_clk) begin
    ring_edge++;
    if (!ring_rst_n) begin
      ring_in_valid <= 1'b0;
      ring_tx_count = 0;
      ring_rx_count = 0;
      ring_out_ready <= 1'b0;
    end else begin
      if (ring_in_valid && s_ring_in_ready) begin
        ring_tx_current[ring_tx_count] = ring_in_data;
        void'(ring_tx_words.pop_front());
        ring_tx_count++;
        if (ring_tx_count == 6) begin
          ring_tx_edge = ring_edge;
          ring_events.push_back('{kind: EV_TX, stamp: cycle, ring_stamp: ring_edge,
                                  packet: {ring_tx_current[0], ring_tx_current[1], ring_tx_current[2],
                                           ring_tx_current[3], ring_tx_current[4], ring_tx_current[5]}});
          ring_tx_count = 0;
        end
      end
      if (ring_tx_words.size() > 0) begin
        ring_in_valid <= 1'b1;
        ring_in_data <= ring_tx_words[0];
      end else begin
        ring_in_valid <= 1'b0;
        ring_in_data <= 16'h0000;
      end

      if (s_ring_out_valid && ring_out_ready) begin
        if (ring_rx_logging) begin
          ring_rx_log.push_back(s_ring_out_data);
        end
        ring_rx_current[ring_rx_count] = s_ring_out_data;
        ring_rx_count++;
        if (ring_rx_count == 6) begin
          bit [95:0] packet;
          packet = {ring_rx_current[0], ring_rx_current[1], ring_rx_current[2], ring_rx_current[3],
                    ring_rx_current[4], ring_rx_current[5]};
          ring_events.push_back('{kind: EV_RX, stamp: cycle, ring_stamp: ring_edge, packet: packet});
          ring_responses.push_back(packet);
          ring_answered++;
          ring_rx_count = 0;
        end
      end
      ring_out_ready <= ring_out_random ? ($urandom_range(3) != 0) : 1'b1;
    end
  end

  // clear the master's state when the ring is reset
  always @(negedge ring_rst_n) begin
    ring_tx_words.delete();
    ring_issued = ring_answered;
  end

  //--------------------------------------------------------------------------
  // test utilities

  task automatic wait_core(int count);
    repeat (count) @(posedge clk_east);
  endtask

  task automatic wait_ring(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic wait_active();
    while (!model.active || waiting_first_ready) begin
      @(posedge clk_east);
    end
  endtask

  function automatic void send(int stream, int channel, int not_before);
    request_queue[stream].push_back('{channel: channel, not_before: not_before});
  endfunction

  // requests to one shard, rotating over the groups in the mask
  function automatic void burst(int stream, int s, int group_mask, int count, int not_before);
    int g;
    int ch;
    g = 0;
    ch = 0;
    for (int k = 0; k < count; k++) begin
      while (!group_mask[g]) begin
        g = (g + 1) % 4;
      end
      send(stream, channel_of(s, g, ch), not_before);
      g = (g + 1) % 4;
      ch = (ch + 1) % 8;
    end
  endfunction

  function automatic bit idle();
    for (int i = 0; i < STREAMS; i++) begin
      if (request_queue[i].size() > 0 || pending[i].size() > 0) begin
        return 0;
      end
    end
    return update_queue[0].size() == 0 && update_queue[1].size() == 0;
  endfunction

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while (!idle() && waited < limit) begin
      @(posedge clk_east);
      waited++;
    end
    if (!idle()) begin
      fail($sformatf("cycle %0d: traffic did not drain in %0d cycles (requests %0d %0d %0d %0d, pending %0d %0d %0d %0d, updates %0d %0d)",
                     cycle, limit, request_queue[0].size(), request_queue[1].size(), request_queue[2].size(),
                     request_queue[3].size(), pending[0].size(), pending[1].size(), pending[2].size(),
                     pending[3].size(), update_queue[0].size(), update_queue[1].size()));
    end
    wait_core(4);
  endtask

  // ring packets
  function automatic void ring_send(bit write, int node, int space, int address, longint unsigned data);
    ring_tx_words.push_back({1'b0, write, 2'b00, 4'(node), 4'(space), 4'h0});
    ring_tx_words.push_back(16'(address));
    ring_tx_words.push_back(data[63:48]);
    ring_tx_words.push_back(data[47:32]);
    ring_tx_words.push_back(data[31:16]);
    ring_tx_words.push_back(data[15:0]);
    ring_issued++;
  endfunction

  task automatic ring_wait_idle(int limit_ring_cycles);
    int waited;
    waited = 0;
    while (ring_answered < ring_issued && waited < limit_ring_cycles) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring_answered < ring_issued) begin
      fail($sformatf("cycle %0d: %0d ring packets not answered", cycle, ring_issued - ring_answered));
      ring_issued = ring_answered;
    end
  endtask

  // one access, waiting for its response; status -1 when none came
  task automatic ring_access_wait(bit write, int node, int space, int address, longint unsigned data,
                                  output int status, output longint unsigned value);
    int index;
    bit [95:0] packet;
    ring_wait_idle(4000);
    index = ring_responses.size();
    ring_send(write, node, space, address, data);
    ring_wait_idle(4000);
    status = -1;
    value = 0;
    if (ring_responses.size() > index) begin
      packet = ring_responses[index];
      status = int'(packet[95-2 -: 2]);
      value = packet[63:0];
    end
  endtask

  // status of the response with this index; -1 when none came
  function automatic int response_status(int index);
    return (index < ring_responses.size()) ? int'(ring_responses[index][93:92]) : -1;
  endfunction

  task automatic ring_write(int node, int space, int address, longint unsigned data);
    int status;
    longint unsigned value;
    ring_access_wait(1, node, space, address, data, status, value);
    if (status != RS_OK) begin
      fail($sformatf("cycle %0d: ring write node %0d space %0d word %0d answered status %0d", cycle, node, space,
                     address, status));
    end
  endtask

  task automatic ring_read(int node, int space, int address, output longint unsigned value);
    int status;
    ring_access_wait(0, node, space, address, 0, status, value);
    if (status != RS_OK) begin
      fail($sformatf("cycle %0d: ring read node %0d space %0d word %0d answered status %0d", cycle, node, space,
                     address, status));
    end
  endtask

  // A register write reaches the core domain a few ring cycles after its
  // response, so we wait before traffic depends on it.
  task automatic register_write(int node, int number, longint unsigned data);
    ring_write(node, 0, number, data);
    wait_ring(24);
  endtask

  task automatic config_write(int s, int a, int rate, int burst_bytes, int weight_l, int weight_c);
    ring_write(1 + s, 5, a, make_config(rate, burst_bytes, weight_l, weight_c));
  endtask

  function automatic void expect_true(bit condition, string text);
    if (!condition) begin
      test_fail($sformatf("cycle %0d: %s", cycle, text));
    end
  endfunction


  task automatic reset_core_port(real low_ns);
    core_rst_n = 1'b0;
    #(low_ns);
    core_rst_n = 1'b1;
  endtask

  //--------------------------------------------------------------------------
  // start-up

  task automatic start_up();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ref_rst_n = 1'b0;
    #60;
    ref_rst_n = 1'b1;
    #60;
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_active();
    wait_core(40);
  endtask

  //--------------------------------------------------------------------------
  // tests

  `include "brocket_asfs_tests.svh"

  // watchdog
  initial begin
    // about twice each run's simulated time
    string run;
    if (!$value$plusargs("test=%s", run)) begin
      run = "workload";
    end
    if (!$value$plusargs("timeout_us=%f", timeout_us)) begin
      case (run)
        "four_streams": timeout_us = 40.0;
        "backpressure", "workload": timeout_us = 20.0;
        "forwarding": timeout_us = 30.0;
        "consecutive": timeout_us = 40.0;
        "core_reset", "ring_reset", "ref_reset": timeout_us = 110.0;
        "drr": timeout_us = 140.0;
        default: timeout_us = 60.0;
      endcase
    end
    #(timeout_us * 1000.0);
    test_fail($sformatf("watchdog: %0.1f us of simulated time passed in test %s", timeout_us, run));
    finish_run();
  end

  function automatic void finish_run();
    if (trace_on) begin
      $display("TR %0d END", cycle);
    end
    $display("summary: test %s, %0d core cycles, %0d grants (NONE %0d, GRANT %0d, RATE %0d), latency max %0d, %0d ring slots taken, %0d void transfers at a core reset",
             test_name, cycle, grants_seen, status_count[0], status_count[1], status_count[2], latency_max, steals,
             void_transfers);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endfunction

  initial begin
    model = new();
    cycle = 0;
    errors = 0;
    void_transfers = 0;
    void_requests = 0;
    waiting_first_ready = 1;
    release_cycle = -1;
    reset_cycle = 0;
    reset_from_port = 1;
    // core_rst_n is low from time 0
    port_reset_cycle = PORT_RESET_EDGES;
    power_up = 1;
    suspend = 0;
    suspend_until = 1 << 30;
    model_checks = 1;
    s_req_ready = '0;
    s_gnt_valid = '0;
    s_upd_ready = '0;
    s_resync = 1'b0;
    s_ring_in_ready = 1'b0;
    s_ring_out_valid = 1'b0;
    s_ring_out_data = '0;
    ring_edge = 0;
    ring_tx_edge = -1;
    test_mode = 1'b0;
    gnt_ready_percent = 50;
    ring_out_random = 0;
    ring_rx_logging = 0;
    req_valid = '0;
    gnt_ready = '1;
    upd_valid = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_out_ready = 1'b0;
    for (int i = 0; i < STREAMS; i++) begin
      req_channel[i] = '0;
      gnt_ready_mode[i] = 1;
      last_ready_low[i] = -1;
    end
    for (int j = 0; j < 2; j++) begin
      upd_data[j] = '0;
    end
    for (int s = 0; s < SHARDS; s++) begin
      shard_mismatches[s] = 0;
    end
    for (int x = 0; x < FLOWS; x++) begin
      bm_count[x] = 0;
      bm_sequence[x] = 0;
      bm_known[x] = 0;
      bm_length[x] = 0;
      bm_bytes[x] = 0;
      bm_grants[x] = 0;
    end
    update_hold = 0;

    start_up();
    case (test_name)
      "workload": test_workload();
      "consecutive": test_consecutive();
      "four_streams": test_four_streams();
      "forwarding": test_forwarding();
      "drr": test_drr();
      "rate": test_rate();
      "backpressure": test_backpressure();
      "ring_traffic": test_ring_traffic();
      "parity": test_parity();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "ref_reset": test_ref_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
