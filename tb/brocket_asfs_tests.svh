// Test sequences of brocket_asfs_tb, included inside the module

  // backlog for both flows of one aggregate
  function automatic void backlog(int s, int a, int count, int length);
    bm_add(s, a, 0, count, length);
    bm_add(s, a, 1, count, length);
  endfunction

  task automatic wait_updates(int limit);
    int waited;
    waited = 0;
    while ((update_queue[0].size() > 0 || update_queue[1].size() > 0) && waited < limit) begin
      @(posedge clk_east);
      waited++;
    end
    if (update_queue[0].size() > 0 || update_queue[1].size() > 0) begin
      fail($sformatf("cycle %0d: updates not taken in %0d cycles", cycle, limit));
    end
    wait_core(12);
  endtask

  function automatic int grant_status(longint unsigned word);
    return int'(word[3:2]);
  endfunction

  function automatic int grant_aggregate(longint unsigned word);
    return int'(word[28:19]);
  endfunction

  // One saturated window: `count` requests to shard s from one stream, back
  // to back. Returns GRANTs per 100 cycles over the cycles that the window's
  // acceptances span.
  task automatic saturated_window(int stream, int s, int group_mask, int count, output int rate);
    int grants;
    int first;
    int last;
    grant_log.delete();
    log_grants = 1;
    burst(stream, s, group_mask, count, 0);
    drain(count + 200);
    log_grants = 0;
    grants = 0;
    first = -1;
    last = -1;
    foreach (grant_log[k]) begin
      if (grant_status(grant_log[k].word) == ST_GRANT) begin
        grants++;
      end
      if (first < 0 || grant_log[k].accepted < first) begin
        first = grant_log[k].accepted;
      end
      if (grant_log[k].accepted > last) begin
        last = grant_log[k].accepted;
      end
    end
    rate = (first < 0) ? 0 : (100 * grants) / (last - first + 1);
    $display("window shard %0d groups %b: %0d GRANT of %0d requests accepted over %0d cycles, %0d per 100 cycles",
             s, 4'(group_mask), grants, grant_log.size(), last - first + 1, rate);
    expect_true(grant_log.size() == count, $sformatf("window answered %0d of %0d requests", grant_log.size(), count));
  endtask

  // requests to random shards and groups on every stream
  function automatic void random_traffic(int per_stream, int shard_mask, int spacing);
    for (int i = 0; i < STREAMS; i++) begin
      int at;
      at = cycle + 2;
      for (int k = 0; k < per_stream; k++) begin
        int s;
        do begin
          s = $urandom_range(SHARDS - 1);
        end while (!shard_mask[s]);
        send(i, channel_of(s, $urandom_range(3), $urandom_range(7)), at);
        at += $urandom_range(spacing);
      end
    end
  endfunction

  // aggregates k * 5 of every group of the shards in the mask
  function automatic void spread_backlog(int shard_mask, int per_group, int count);
    for (int s = 0; s < SHARDS; s++) begin
      if (!shard_mask[s]) begin
        continue;
      end
      for (int g = 0; g < 4; g++) begin
        for (int k = 0; k < per_group; k++) begin
          backlog(s, g * GROUP_SIZE + k * 5, count, 0);
        end
      end
    end
  endfunction

  //--------------------------------------------------------------------------
  task automatic test_workload();
    int rate;
    int rate_min;
    longint unsigned value;
    rate_min = 1000;

    // Every group holds seven aggregates with both heads known, the stated
    // bound for one grant a cycle, and the buffer manager answers each grant
    // in the cycle after it is taken.
    for (int s = 0; s < SHARDS; s++) begin
      for (int g = 0; g < 4; g++) begin
        for (int k = 0; k < 7; k++) begin
          backlog(s, g * GROUP_SIZE + k * 5, 60, 0);
        end
      end
    end
    wait_updates(2000);

    // saturated windows, one shard at a time
    for (int s = 0; s < SHARDS; s++) begin
      saturated_window(s % 4, s, 4'b1111, 200, rate);
      if (rate < rate_min) begin
        rate_min = rate;
      end
      saturated_window((s + 1) % 4, s, 4'b1000, 200, rate);
      if (rate < rate_min) begin
        rate_min = rate;
      end
    end
    saturated_window(2, 0, 4'b0001, 200, rate);
    if (rate < rate_min) begin
      rate_min = rate;
    end

    // four streams on shard 0 while ring table reads take its slot
    ring_send(0, 1, 5, AGGREGATES - 4, 0);
    ring_send(0, 1, 2, AGGREGATES / 2 - 2, 0);
    ring_send(0, 1, 5, AGGREGATES - 3, 0);
    for (int i = 0; i < STREAMS; i++) begin
      burst(i, 0, 4'b1111, 200, cycle + 2);
    end
    drain(2000);
    ring_wait_idle(4000);

    // mixed traffic on every stream
    for (int k = 0; k < 200; k++) begin
      int s;
      int a;
      s = $urandom_range(SHARDS - 1);
      a = $urandom_range(3) * GROUP_SIZE + $urandom_range(40);
      bm_add(s, a, $urandom_range(1), $urandom_range(8, 1), 0);
    end
    random_traffic(400, 8'hFF, 2);
    drain(6000);
    ring_read(0, 0, 0, value);

    $display("FIGURE grant_rate_pct %0d", rate_min);
    $display("FIGURE latency_max_cycles %0d", latency_max);
  endtask

  //--------------------------------------------------------------------------
  task automatic test_consecutive();
    int s;
    int x;
    int y;
    int z;
    int cycles [$];
    s = 2;
    x = GROUP_SIZE + 5;
    y = GROUP_SIZE + 9;
    z = GROUP_SIZE + 12;
    pass_every_group();
    bm_add(s, x, 0, 6, 700);
    bm_add(s, x, 1, 6, 900);
    wait_updates(200);

    // three streams on one edge: L and C of x in consecutive cycles, then NONE
    for (int round = 0; round < 3; round++) begin
      grant_log.delete();
      log_grants = 1;
      send(0, channel_of(s, 1, 0), cycle + 2);
      send(1, channel_of(s, 1, 1), cycle + 2);
      send(2, channel_of(s, 1, 2), cycle + 2);
      drain(200);
      log_grants = 0;
      expect_true(grant_log.size() == 3, "three grants for three requests");
      if (grant_log.size() == 3) begin
        expect_true(grant_status(grant_log[0].word) == ST_GRANT && grant_status(grant_log[1].word) == ST_GRANT,
                    "first two requests of the round granted");
        expect_true(grant_aggregate(grant_log[0].word) == x && grant_aggregate(grant_log[1].word) == x,
                    "both grants name the only backlogged aggregate");
        expect_true(grant_log[0].word[18] != grant_log[1].word[18], "the two grants name different flows");
        expect_true(grant_log[1].cycle == grant_log[0].cycle + 1, "the two grants leave in consecutive cycles");
        expect_true(grant_status(grant_log[2].word) == ST_NONE, "third request waits for an update (NONE)");
      end
      wait_core(30);
    end

    // one stream, consecutive requests on different channels
    grant_log.delete();
    log_grants = 1;
    for (int k = 0; k < 3; k++) begin
      send(3, channel_of(s, 1, 3 + k), cycle + 2);
    end
    drain(200);
    log_grants = 0;
    if (grant_log.size() == 3) begin
      expect_true(grant_status(grant_log[0].word) == ST_GRANT && grant_status(grant_log[1].word) == ST_GRANT
                  && grant_status(grant_log[2].word) == ST_NONE, "one stream: GRANT, GRANT, NONE");
      expect_true(grant_log[1].cycle == grant_log[0].cycle + 1, "one stream: grants in consecutive cycles");
    end
    wait_core(30);

    // only the L head known: the second pick must not name the aggregate
    bm_add(s, x, 0, 0, 0);
    for (int k = 0; k < 6; k++) begin
      // drain x so that y is alone
      send(0, channel_of(s, 1, 0), cycle + 2 + 20 * k);
    end
    drain(400);
    bm_add(s, y, 0, 2, 300);
    wait_updates(200);
    grant_log.delete();
    log_grants = 1;
    send(0, channel_of(s, 1, 6), cycle + 2);
    send(0, channel_of(s, 1, 7), cycle + 2);
    drain(200);
    log_grants = 0;
    foreach (grant_log[k]) begin
      if (grant_status(grant_log[k].word) == ST_GRANT) begin
        cycles.push_back(grant_aggregate(grant_log[k].word));
      end
    end
    expect_true(cycles.size() <= 1 || cycles[1] != y, "a flow with one head is granted once");

    // updates that must be ignored: op 0 and 3, and a local aggregate of A or more
    update_queue[0].push_back(update_word(s, z, 0, 100));
    update_queue[1].push_back(update_word(s, z, 3, 100));
    // 628 is aggregate 116 of group 1 in nine bits
    update_queue[0].push_back(update_word(s, AGGREGATES, OP_HEAD, 100));
    update_queue[1].push_back(update_word(s, 512 + GROUP_SIZE + 20, OP_HEAD, 100));
    wait_updates(100);
    wait_core(20);
    grant_log.delete();
    log_grants = 1;
    for (int k = 0; k < 20; k++) begin
      send(1, channel_of(s, 1, k % 8), cycle + 2 + 3 * k);
    end
    drain(300);
    log_grants = 0;
    foreach (grant_log[k]) begin
      expect_true(grant_status(grant_log[k].word) != ST_GRANT || grant_aggregate(grant_log[k].word) != z,
                  "an ignored update made an aggregate schedulable");
    end

    lone_heads();
    every_aggregate(2, 20000);
    table_readback();
  endtask

  // After the sweep of every aggregate each token and deficit row holds its
  // own value. We read the first and last rows of every macro of every shard
  // and the parity sticky bits, all in flight together, and the model checks
  // every answer. Consecutive packets go to different shards, so that the
  // shards serve them side by side.
  task automatic table_readback();
    int spaces [8];
    int words [8];
    spaces = '{1, 1, 1, 1, 2, 2, 2, 0};
    words = '{0, 127, 255, AGGREGATES - 1, 0, 127, AGGREGATES / 2 - 1, 1};
    foreach (words[k]) begin
      for (int s = 0; s < SHARDS; s++) begin
        ring_send(0, 1 + s, spaces[k], words[k], 0);
      end
    end
    ring_wait_idle(20000);
  endtask

  // The pointer of every group moves from its first aggregate to its last
  // in one new turn, which passes every aggregate between while none owes a
  // round. The sweep of every aggregate at the end then finds any that the
  // pass left held.
  task automatic pass_every_group();
    for (int s = 0; s < SHARDS; s++) begin
      for (int g = 0; g < 4; g++) begin
        bm_add(s, (g + 1) * GROUP_SIZE - 1, 0, 1, 0);
      end
    end
    wait_updates(200);
    for (int s = 0; s < SHARDS; s++) begin
      for (int g = 0; g < 4; g++) begin
        send((s + g) % STREAMS, channel_of(s, g, 0), cycle + 2);
      end
    end
    drain(400);
  endtask

  // Every aggregate of every shard gets `count` packets on each flow, and
  // each stream asks two shards in turn over their four groups until every
  // packet is granted. Each head-known, open-turn and rounds-owed flop then
  // decides some pick, and the model checks every grant.
  task automatic every_aggregate(int count, int limit);
    int asked [STREAMS];
    int left;
    int waited;
    for (int i = 0; i < GROUP_SIZE; i++) begin
      for (int g = 0; g < 4; g++) begin
        for (int s = 0; s < SHARDS; s++) begin
          backlog(s, g * GROUP_SIZE + i, count, 0);
        end
      end
    end

    for (int i = 0; i < STREAMS; i++) begin
      asked[i] = 0;
    end
    waited = 0;
    do begin
      for (int i = 0; i < STREAMS; i++) begin
        while (request_queue[i].size() < 4) begin
          send(i, channel_of(i + 4 * (asked[i] % 2), (asked[i] / 2) % 4, (asked[i] / 8) % 8), 0);
          asked[i]++;
        end
      end
      wait_core(8);
      waited += 8;
      left = 0;
      for (int x = 0; x < FLOWS; x++) begin
        left += bm_count[x];
      end
    end while (left > 0 && waited < limit);

    // every grant sends one update, so the update streams lag the grants
    for (int i = 0; i < STREAMS; i++) begin
      request_queue[i].delete();
    end
    drain(2000 + update_queue[0].size() + update_queue[1].size());
    $display("every aggregate: %0d requests in %0d cycles, %0d packets left", asked[0] + asked[1] + asked[2] + asked[3],
             waited, left);
    expect_true(left == 0, "packets left after the sweep of every aggregate");
  endtask

  // One head alone in its group: granted, then NONE while its update is on
  // the way, then granted again. The cases take each eighth of every group,
  // both flows and every shard, with one shard on each stream at a time.
  task automatic lone_heads();
    int shard [STREAMS];
    int aggregate [STREAMS];
    for (int n = 0; n < 48; n++) begin
      for (int i = 0; i < STREAMS; i++) begin
        int g;
        g = (n / 2 + i) % 4;
        shard[i] = i + 4 * (n % 2);
        aggregate[i] = g * GROUP_SIZE + 8 * ((n / 2) % 12) + (n + i) % 8;
        bm_add(shard[i], aggregate[i], n / 24, 2, 0);
      end
      wait_updates(100);
      grant_log.delete();
      log_grants = 1;
      for (int i = 0; i < STREAMS; i++) begin
        send(i, channel_of(shard[i], aggregate[i] / GROUP_SIZE, 0), cycle + 2);
        send(i, channel_of(shard[i], aggregate[i] / GROUP_SIZE, 1), cycle + 8);
        send(i, channel_of(shard[i], aggregate[i] / GROUP_SIZE, 2), cycle + 40);
      end
      drain(200);
      log_grants = 0;
      for (int i = 0; i < STREAMS; i++) begin
        int statuses [$];
        foreach (grant_log[k]) begin
          if (grant_log[k].stream == i) begin
            statuses.push_back(grant_status(grant_log[k].word));
          end
        end
        expect_true(statuses.size() == 3 && statuses[0] == ST_GRANT && statuses[1] == ST_NONE
                    && statuses[2] == ST_GRANT,
                    $sformatf("aggregate %0d.%0d with one head: GRANT, NONE in the update's wait, GRANT",
                              shard[i], aggregate[i]));
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // Crossings of open turns as the empty bits decide them. In every group
  // of every shard, aggregate x owes three rounds with 16,383-byte packets
  // and the others are subjects. Each subject opens a turn with a 64-byte
  // packet on one flow, while the buffer manager holds back the HEAD of its
  // second packet, so that the flow is not empty but has no head known.
  // The owed pick of x then crosses every subject three times, which must
  // keep its turn open with rounds due, because only one flow is empty.
  // Once the HEADs are let through, the subjects must be resumed in order
  // from the aggregate after x. Their last grants leave both flows empty, so
  // the next owed pick of x must find them idle and close their turns, and
  // the second pass, with the flows swapped, then starts its turns in
  // pointer order. The fourth and fifth grants of x take D below -32,768,
  // where it saturates and x keeps owing, so its group's next request goes
  // to y, the aggregate after x, ahead of x. The grants do not show how many
  // circuits the first owed pick made, so the deficit word of x in every
  // group of shard 1 is read back after it, before the resumes. Three
  // circuits leave x one quantum more than two would.
  function automatic int sweep_owing(int s, int g);
    return g * GROUP_SIZE + 40 + 7 * g + s;
  endfunction

  // `count` requests to every group of every shard, shard s on stream s % 4
  function automatic void sweep_requests(int count);
    for (int k = 0; k < count; k++) begin
      for (int g = 0; g < 4; g++) begin
        for (int s = 0; s < SHARDS; s++) begin
          send(s % STREAMS, channel_of(s, g, k % 8), cycle + 2);
        end
      end
    end
  endfunction

  // every request answered, updates aside
  task automatic wait_answers(int limit);
    int waited;
    bit busy;
    waited = 0;
    do begin
      busy = 0;
      for (int i = 0; i < STREAMS; i++) begin
        busy |= request_queue[i].size() > 0 || pending[i].size() > 0;
      end
      if (busy) begin
        @(posedge clk_east);
        waited++;
      end
    end while (busy && waited < limit);
    if (busy) begin
      fail($sformatf("cycle %0d: sweep requests not answered in %0d cycles", cycle, limit));
    end
    wait_core(4);
  endtask

  // A refill below the burst whose carry-save tree carries out of bit 5 at
  // both inputs of its third level, which no other case builds. T = 4 and
  // R = 57 with 1023 ticks elapsed refill to 58,315, so a 64-byte grant
  // leaves 58,251. The case runs on every shard, and the token word is read
  // back.
  task automatic refill_tree_carry();
    int a;
    a = 2 * GROUP_SIZE + 90;
    for (int s = 0; s < SHARDS; s++) begin
      ring_send(1, 1 + s, 5, a, make_config(57, 'h7FFFFF, 0, 0));
      ring_send(1, 1 + s, 1, a, longint'(4) | (longint'((model.now_of(cycle) - 3000) & 'hFFFF) << 24));
      bm_add(s, a, 0, 1, 64);
    end
    ring_wait_idle(4000);
    wait_updates(400);
    for (int s = 0; s < SHARDS; s++) begin
      send(s % STREAMS, channel_of(s, 2, s), cycle + 2);
    end
    drain(400);
    for (int s = 0; s < SHARDS; s++) begin
      expect_true(model.tokens[s][a] == 58251,
                  $sformatf("refill tree carry: shard %0d has %0d tokens, not 58251", s, model.tokens[s][a]));
      ring_send(0, 1 + s, 1, a, 0);
    end
    ring_wait_idle(4000);
  endtask

  // EMPTYs for flows that are already empty, as the last updates before
  // the crossing. Each covers one low index of the decoder in one block of
  // 16 aggregates. The flows of each index alternate between groups, so the
  // EMPTYs of one group reach the indices whose turns are open in the next.
  function automatic void sweep_decoys(int pass);
    for (int f = 0; f < 2; f++) begin
      for (int s = 0; s < SHARDS; s++) begin
        for (int g = 0; g < 4; g++) begin
          for (int j = 0; j < 16; j++) begin
            int a;
            if (((j + pass + g) & 1) == f) begin
              continue;
            end
            a = g * GROUP_SIZE + 16 * ((j / 2) % 6) + j;
            if (a == sweep_owing(s, g)) begin
              a += 16;
            end
            update_queue[f].push_back(update_word(s, a, OP_EMPTY, 0));
          end
        end
      end
    end
  endfunction

  task automatic empty_sweep();
    for (int s = 0; s < SHARDS; s++) begin
      for (int g = 0; g < 4; g++) begin
        bm_add(s, sweep_owing(s, g), 0, 6, 16383);
      end
    end
    wait_updates(400);
    sweep_requests(1);
    wait_answers(400);
    wait_updates(400);
    expect_true(model.rounds[0][sweep_owing(0, 0)] == 3, "empty sweep: x does not owe three rounds");

    for (int pass = 0; pass < 2; pass++) begin
      // owed pick across idle turns
      if (pass == 1) begin
        sweep_requests(1);
        wait_answers(400);
        wait_updates(400);
      end

      // open turns with the second HEAD held back
      for (int s = 0; s < SHARDS; s++) begin
        for (int a = 0; a < AGGREGATES; a++) begin
          if (a != sweep_owing(s, a / GROUP_SIZE)) begin
            bm_add(s, a, (a + pass + a / GROUP_SIZE) & 1, 2, 64);
          end
        end
      end
      wait_updates(4000);
      sweep_decoys(pass);
      wait_updates(400);
      update_hold = 1;
      sweep_requests(GROUP_SIZE - 1);
      wait_answers(2000);
      expect_true(model.open_turn[0][1] && !model.head_known[0][(1 + pass) & 1][1],
                  $sformatf("empty sweep pass %0d: aggregate 1 has no open turn, or a head", pass));

      // owed pick across open turns with one flow empty
      sweep_requests(1);
      wait_answers(400);
      if (pass == 0) begin
        for (int g = 0; g < 4; g++) begin
          ring_send(0, 2, 2, sweep_owing(1, g) >> 1, 0);
        end
      end
      update_hold = 0;
      wait_updates(4000);
      ring_wait_idle(4000);
      expect_true(model.open_turn[0][1] && model.rounds[0][1] < 0,
                  $sformatf("empty sweep pass %0d: aggregate 1 lost its turn or its rounds due", pass));

      // resumes in order
      sweep_requests(GROUP_SIZE - 1);
      wait_answers(2000);
      wait_updates(4000);
    end

    // saturated D
    sweep_requests(1);
    wait_answers(400);
    wait_updates(400);
    expect_true(model.deficit[0][sweep_owing(0, 0)] == -32768,
                $sformatf("empty sweep: D of x is %0d, not saturated", model.deficit[0][sweep_owing(0, 0)]));
    for (int s = 0; s < SHARDS; s++) begin
      for (int g = 0; g < 4; g++) begin
        bm_add(s, g * GROUP_SIZE + (sweep_owing(s, g) + 1) % GROUP_SIZE, 0, 1, 64);
      end
    end
    wait_updates(400);
    sweep_requests(2);
    wait_answers(400);
    wait_updates(400);
  endtask

  task automatic test_four_streams();
    int s;
    int first_latency [STREAMS];
    s = 0;
    refill_tree_carry();
    empty_sweep();
    spread_backlog(8'h01, 8, 40);
    wait_updates(1000);

    // four requests on one edge: waits of 0 to 3 cycles
    grant_log.delete();
    log_grants = 1;
    for (int i = 0; i < STREAMS; i++) begin
      send(i, channel_of(s, i, i), cycle + 2);
    end
    drain(200);
    log_grants = 0;
    for (int i = 0; i < STREAMS; i++) begin
      first_latency[i] = 0;
    end
    foreach (grant_log[k]) begin
      first_latency[grant_log[k].stream] = grant_log[k].cycle - grant_log[k].accepted;
    end
    $display("four requests on one edge: latencies %0d %0d %0d %0d", first_latency[0], first_latency[1],
             first_latency[2], first_latency[3]);
    first_latency.sort();
    for (int i = 0; i < STREAMS; i++) begin
      expect_true(first_latency[i] == LATENCY_MIN + i, "four requests on one edge wait 0, 1, 2 and 3 cycles");
    end

    // sustained, with ring table accesses taking slots in the waits
    ring_send(0, 1, 5, AGGREGATES - 4, 0);
    ring_send(1, 1, 5, AGGREGATES - 3, make_config(1000, 20000, 1, 2));
    ring_send(0, 1, 5, AGGREGATES - 3, 0);
    ring_send(0, 1, 1, AGGREGATES - 2, 0);
    for (int i = 0; i < STREAMS; i++) begin
      burst(i, s, 4'b1111, 250, cycle + 2);
    end
    drain(3000);
    ring_wait_idle(4000);
    $display("latency histogram: 12:%0d 13:%0d 14:%0d 15:%0d 16:%0d", latency_count[12], latency_count[13],
             latency_count[14], latency_count[15], latency_count[16]);
    expect_true(steals > 0, "no ring access took a slot of the busy shard");
    expect_true(latency_count[16] > 0, "no request saw the worst-case latency of 16");
  endtask

  //--------------------------------------------------------------------------
  // forwarding at distances 2, 3 and 4
  task automatic pattern_one_aggregate(int s, int distance);
    grant_log.delete();
    log_grants = 1;
    send(0, channel_of(s, 0, 0), cycle + 2);
    for (int g = 1; g < distance; g++) begin
      send(0, channel_of(s, g, 0), cycle + 2);
    end
    send(0, channel_of(s, 0, 1), cycle + 2);
    drain(200);
    wait_core(30);
    send(0, channel_of(s, 0, 2), cycle + 2);
    drain(200);
    log_grants = 0;
    if (grant_log.size() == distance + 2) begin
      expect_true(grant_status(grant_log[0].word) == ST_GRANT && grant_aggregate(grant_log[0].word) == 0,
                  $sformatf("shard %0d: first request granted to aggregate 0", s));
      expect_true(grant_status(grant_log[distance].word) == ST_GRANT
                  && grant_aggregate(grant_log[distance].word) == 0,
                  $sformatf("shard %0d: request %0d slots later granted to aggregate 0", s, distance));
      expect_true(grant_status(grant_log[distance + 1].word) == ST_RATE,
                  $sformatf("shard %0d: tokens were debited twice, so the next pick is RATE", s));
    end else begin
      fail($sformatf("cycle %0d: pattern on shard %0d gave %0d grants", cycle, s, grant_log.size()));
    end
  endtask

  task automatic pattern_neighbours(int s, int distance);
    int x;
    int y;
    longint unsigned value;
    x = 3 * GROUP_SIZE + 10;
    y = x + 1;
    bm_add(s, x, 0, 1, 1000);
    bm_add(s, y, 0, 1, 700);
    wait_updates(100);
    grant_log.delete();
    log_grants = 1;
    send(1, channel_of(s, 3, 0), cycle + 2);
    for (int g = 0; g < distance - 1; g++) begin
      send(1, channel_of(s, g, 0), cycle + 2);
    end
    send(1, channel_of(s, 3, 1), cycle + 2);
    drain(200);
    log_grants = 0;
    if (grant_log.size() == distance + 1) begin
      expect_true(grant_aggregate(grant_log[0].word) == x && grant_aggregate(grant_log[distance].word) == y,
                  $sformatf("shard %0d: neighbours %0d and %0d granted %0d slots apart", s, x, y, distance));
    end
    ring_read(1 + s, 2, x >> 1, value);
    $display("shard %0d deficit row %0d after the neighbour pattern: %016x", s, x >> 1, value);
    expect_true(value[15:0] == 16'd500 && value[46:31] == 16'd800,
                $sformatf("shard %0d: deficit row holds both debits (D %0d and %0d)", s, value[15:0], value[46:31]));
  endtask

  task automatic test_forwarding();
    int status;
    longint unsigned value;
    // RATE stays blocked for the rest of the run
    for (int s = 1; s <= 3; s++) begin
      register_write(1 + s, 7, 65535);
    end

    // one aggregate, groups 0,1,2,0 on shard 1 and 0,1,2,3,0 on shard 3
    for (int s = 1; s <= 3; s += 2) begin
      config_write(s, 0, 0, 'h7FFFFF, 0, 0);
      ring_write(1 + s, 1, 0, 64'd2000);
      backlog(s, 0, 4, 1500);
    end
    // shard 5 at distance 2, with a ring write of the deficit row first
    ring_send(1, 6, 5, 0, make_config(0, 'h7FFFFF, 0, 0));
    ring_send(1, 6, 1, 0, 64'd2000);
    ring_send(1, 6, 2, 0, {2'b00, 15'(-50), 16'(-200), 15'd100, 16'd3000});
    ring_send(0, 6, 2, 0, 0);
    // token rows 44 of macros 0 and 2, read back from macro 2
    ring_send(1, 6, 1, 44, 64'd2222);
    ring_send(1, 6, 1, 300, 64'd1111);
    ring_send(0, 6, 1, 300, 0);
    backlog(5, 0, 4, 1500);
    wait_updates(200);
    pattern_one_aggregate(1, 3);
    pattern_one_aggregate(3, 4);
    ring_send(0, 2, 1, 0, 0);
    ring_send(0, 2, 2, 0, 0);
    ring_send(0, 4, 1, 0, 0);
    ring_wait_idle(4000);
    pattern_one_aggregate(5, 2);

    // deficit-row neighbours
    pattern_neighbours(1, 3);
    pattern_neighbours(3, 4);

    // ring config writes followed by grants of that aggregate within four slots
    for (int k = 0; k < 8; k++) begin
      backlog(2, 2 * GROUP_SIZE + 10 * k, 200, 1500);
    end
    wait_updates(200);
    burst(1, 2, 4'b0100, 2600, cycle + 2);
    wait_core(20);
    for (int k = 0; k < 8; k++) begin
      ring_send(1, 3, 5, 2 * GROUP_SIZE + 10 * k, make_config(0, 100, 0, 0));
    end
    drain(4000);
    ring_wait_idle(4000);
    $display("config writes forwarded to a pick within four slots: %0d", model.config_hits);
    expect_true(model.config_hits > 0, "no pick fell within four slots of a ring config write");

    // distance 1 across a tick, with the refill over the burst
    tick_forward_over_burst();
    tick_forward_below_burst();
  endtask

  // Aggregate a is granted L (300 bytes) and then C (400) by consecutive
  // requests, so the C decide takes the tokens of the L grant from the
  // forward at distance 1. With rate 65535 and burst 2000 both refills pass
  // the burst, and a pair that straddles a tick leaves 2000 - 400 = 1600
  // tokens through the clamp of the forwarded word, any other 1300. Neither
  // the ports nor the models know the phase of the tick, so we place one
  // pair at every phase, each on its own aggregate of group 1 of shards 0
  // and 1, and make the outcome the same for both values. With rate 0, a
  // grant of 1601 bytes then leaves -1 or -301, and the next request at
  // distance 1 must be RATE. One token more after the clamp would grant it.
  task automatic tick_forward_over_burst();
    int first;
    int modelled [2];
    longint unsigned burst_config;
    first = GROUP_SIZE + 20;
    modelled = '{0, 0};
    burst_config = make_config(65535, 2000, 0, 0);

    // eight phases, from a core reset with the burst as default
    ring_send(1, 1, 0, 8, burst_config);
    ring_send(1, 2, 0, 8, burst_config);
    ring_send(1, 0, 0, 2, 8);
    ring_wait_idle(4000);
    wait_ring(24);
    reset_core_port(25.0);
    wait_active();
    wait_core(40);

    for (int k = 0; k < model.tick_period; k++) begin
      for (int s = 0; s < 2; s++) begin
        bm_add(s, first + k, 0, 1, 300);
        bm_add(s, first + k, 1, 1, 400);
      end
      wait_updates(200);
      while (cycle % model.tick_period != k) begin
        @(posedge clk_east);
      end
      for (int s = 0; s < 2; s++) begin
        send(s, channel_of(s, 1, 0), cycle + 2);
        send(s, channel_of(s, 1, 1), cycle + 2);
      end
      drain(200);
      for (int s = 0; s < 2; s++) begin
        modelled[s] += int'(model.tokens[s][first + k] == 1600);
      end
    end
    for (int s = 0; s < 2; s++) begin
      expect_true(modelled[s] == 1, $sformatf("shard %0d: %0d of %0d pairs straddle a tick in the model", s,
                                              modelled[s], model.tick_period));
    end

    for (int k = 0; k < model.tick_period; k++) begin
      for (int s = 0; s < 2; s++) begin
        ring_send(1, 1 + s, 5, first + k, make_config(0, 2000, 0, 0));
      end
    end
    ring_wait_idle(4000);

    for (int k = 0; k < model.tick_period; k++) begin
      for (int s = 0; s < 2; s++) begin
        bm_add(s, first + k, 0, 1, 1601);
        bm_add(s, first + k, 1, 1, 1601);
      end
      wait_updates(200);
      grant_log.delete();
      log_grants = 1;
      for (int s = 0; s < 2; s++) begin
        send(s, channel_of(s, 1, 2), cycle + 2);
        send(s, channel_of(s, 1, 3), cycle + 2);
      end
      drain(200);
      log_grants = 0;
      foreach (grant_log[g]) begin
        if (grant_log[g].word[35:32] == 4'hB) begin
          expect_true(grant_status(grant_log[g].word) == ST_RATE,
                      $sformatf("shard %0d aggregate %0d: request after the 1601-byte grant gave %s",
                                grant_log[g].stream, first + k, grant_text(grant_log[g].word)));
        end
      end
    end
  endtask

  // Distance 1 with a refill of R only across a tick. Aggregate a has rate
  // 1000 and burst 1000, and its L and C heads of 1001 bytes are picked in
  // consecutive cycles, so the first grant leaves T at -1 and the second
  // request must be RATE when no tick falls between their time values. The
  // models do not know the phase of the tick to the cycle, so P is raised
  // to 1024 and the pairs go out about 300 cycles after a tick in the model.
  // Two pairs on every shard, 12 cycles apart.
  task automatic tick_forward_below_burst();
    int first;
    first = 3 * GROUP_SIZE + 60;
    for (int s = 0; s < SHARDS; s++) begin
      for (int k = 0; k < 2; k++) begin
        ring_send(1, 1 + s, 5, first + 10 * k, make_config(1000, 1000, 0, 0));
      end
    end
    ring_wait_idle(4000);
    for (int k = 0; k < 2; k++) begin
      for (int s = 0; s < SHARDS; s++) begin
        backlog(s, first + 10 * k, 1, 1001);
      end
    end
    wait_updates(400);
    for (int s = 0; s < SHARDS; s++) begin
      for (int a = 3 * GROUP_SIZE; a < AGGREGATES; a++) begin
        if (a != first && a != first + 10) begin
          expect_true(!model.head_known[s][0][a] && !model.head_known[s][1][a],
                      $sformatf("tick below the burst: shard %0d aggregate %0d has a head", s, a));
        end
      end
    end
    register_write(0, 2, 1024);
    do begin
      @(posedge clk_east);
      void'(model.now_of(cycle));
    end while (model.tick_count != 300);
    grant_log.delete();
    log_grants = 1;
    for (int k = 0; k < 2; k++) begin
      for (int s = 0; s < SHARDS; s++) begin
        send(s % STREAMS, channel_of(s, 3, 2 * k), cycle + 2 + 12 * k);
        send(s % STREAMS, channel_of(s, 3, 2 * k + 1), cycle + 2 + 12 * k);
      end
    end
    drain(400);
    log_grants = 0;
    for (int s = 0; s < SHARDS; s++) begin
      int rates;
      rates = 0;
      foreach (grant_log[g]) begin
        if (int'(grant_log[g].word[39:37]) == s && grant_status(grant_log[g].word) == ST_RATE) begin
          rates++;
        end
      end
      expect_true(rates == 2, $sformatf("tick below the burst: shard %0d gave %0d RATE at distance 1, not 2", s,
                                        rates));
    end
  endtask

  //--------------------------------------------------------------------------
  // Requests of one step of the owed-round cases, with the aggregate that
  // each must be granted
  int step_shard [$];
  int step_group [$];
  int step_stream [$];
  int step_gap [$];
  int step_want [$];

  function automatic void ask(int s, int g, int want, int stream, int gap);
    step_shard.push_back(s);
    step_group.push_back(g);
    step_stream.push_back(stream);
    step_gap.push_back(gap);
    step_want.push_back(want);
  endfunction

  // Head length that leaves aggregate a with deficit `after` when it is
  // granted alone: a resume while its turn is open, else a new turn. An
  // owed pick of a alone pays its rounds with its circuits.
  function automatic int length_to(int s, int a, int after);
    bit resume;
    int count;
    resume = model.open_turn[s][a] && model.rounds[s][a] <= 0;
    count = (model.rounds[s][a] > 0) ? 0 : model.rounds[s][a];
    return model.deficit_start(s, a, !resume, count) - after;
  endfunction

  // deficit after a grant that leaves `rounds` owed, or 0 for a turn that
  // ends without owing
  function automatic int owing(int s, int a, int rounds);
    int q;
    q = model.quantum[s][a / GROUP_SIZE];
    return rounds == 0 ? 0 : -(rounds - 1) * q - q / 2;
  endfunction

  // One step: the requests go out once the heads are known, each `gap`
  // cycles after the first, and each must be granted its aggregate.
  task automatic pick_step(string name);
    int channel [$];
    int used [STREAMS];
    wait_updates(200);
    for (int i = 0; i < STREAMS; i++) begin
      used[i] = 0;
    end
    grant_log.delete();
    log_grants = 1;
    foreach (step_shard[k]) begin
      channel.push_back(channel_of(step_shard[k], step_group[k], used[step_stream[k]] % 8));
      used[step_stream[k]]++;
      send(step_stream[k], channel[k], cycle + 2 + step_gap[k]);
    end
    drain(400);
    log_grants = 0;
    foreach (step_shard[k]) begin
      int got;
      got = -1;
      foreach (grant_log[n]) begin
        if (grant_log[n].stream == step_stream[k] && int'(grant_log[n].word[39:32]) == channel[k]
            && grant_status(grant_log[n].word) == ST_GRANT) begin
          got = grant_aggregate(grant_log[n].word);
        end
      end
      expect_true(got == step_want[k], $sformatf("%s: shard %0d group %0d granted aggregate %0d instead of %0d",
                                                 name, step_shard[k], step_group[k], got, step_want[k]));
    end
    step_shard.delete();
    step_group.delete();
    step_stream.delete();
    step_gap.delete();
    step_want.delete();
  endtask

  // Aggregate x of each shard owes `rounds` rounds (0: its turn ends at
  // exactly 0). A new turn then stops short of x and the next one passes it,
  // so that x owes one round less. Last, x and the aggregate after it both
  // have a head, and x is granted only if it owes nothing. A shard whose
  // group is -1 takes no part. Where `other` names a group, a new turn of
  // that group first passes the index of x, and x must still owe as many
  // rounds.
  task automatic owed_lowering(int group [SHARDS], int index [SHARDS], int rounds [SHARDS], int other [SHARDS]);
    int x [SHARDS];
    int after [SHARDS][4];
    int beside [SHARDS];
    bit any_other;
    any_other = 0;
    for (int s = 0; s < SHARDS; s++) begin
      x[s] = group[s] * GROUP_SIZE + index[s];
      for (int j = 1; j <= 3; j++) begin
        after[s][j] = group[s] * GROUP_SIZE + (index[s] + j) % GROUP_SIZE;
      end
      beside[s] = other[s] * GROUP_SIZE + (index[s] + 1) % GROUP_SIZE;
      any_other |= group[s] >= 0 && other[s] >= 0;
    end

    for (int s = 0; s < SHARDS; s++) begin
      if (group[s] >= 0) begin
        bm_add(s, x[s], 0, 1, length_to(s, x[s], owing(s, x[s], rounds[s])));
        ask(s, group[s], x[s], s % STREAMS, 0);
      end
    end
    pick_step("owed lowering, x owes");

    // The new turn ends right after the index of x, so it passes that index
    // unless the group's pointer stands on it.
    if (any_other) begin
      for (int s = 0; s < SHARDS; s++) begin
        if (group[s] >= 0 && other[s] >= 0) begin
          expect_true(model.current[s][other[s]] != other[s] * GROUP_SIZE + index[s],
                      $sformatf("owed lowering: the pointer of shard %0d group %0d stands on index %0d", s, other[s],
                                index[s]));
          bm_add(s, beside[s], 0, 1, 64);
          ask(s, other[s], beside[s], s % STREAMS, 0);
        end
      end
      pick_step("owed lowering, another group passes the index of x");
      for (int s = 0; s < SHARDS; s++) begin
        if (group[s] >= 0 && other[s] >= 0) begin
          expect_true(model.rounds[s][x[s]] == rounds[s],
                      $sformatf("owed lowering: shard %0d aggregate %0d owes %0d rounds in the model, not %0d", s, x[s],
                                model.rounds[s][x[s]], rounds[s]));
        end
      end
    end

    for (int s = 0; s < SHARDS; s++) begin
      if (group[s] >= 0) begin
        bm_add(s, after[s][3], 0, 1, 64);
        ask(s, group[s], after[s][3], s % STREAMS, 0);
      end
    end
    pick_step("owed lowering, new turn short of x");

    for (int s = 0; s < SHARDS; s++) begin
      if (group[s] >= 0) begin
        bm_add(s, after[s][2], 0, 1, 64);
        ask(s, group[s], after[s][2], s % STREAMS, 0);
      end
    end
    pick_step("owed lowering, new turn past x");

    for (int s = 0; s < SHARDS; s++) begin
      if (group[s] >= 0) begin
        bm_add(s, x[s], 0, 1, 64);
        bm_add(s, after[s][1], 0, 1, 64);
        ask(s, group[s], rounds[s] > 1 ? after[s][1] : x[s], s % STREAMS, 0);
      end
    end
    pick_step("owed lowering, x against the next aggregate");

    for (int s = 0; s < SHARDS; s++) begin
      if (group[s] >= 0) begin
        ask(s, group[s], rounds[s] > 1 ? x[s] : after[s][1], s % STREAMS, 0);
      end
    end
    pick_step("owed lowering, the head left");
  endtask

  // The only aggregates with a head lie below the pointer and high in the
  // group, so that the new turn's pointer comes from the wrapped search. The
  // next new turn must start right after it.
  task automatic wrapped_turn(int s, int g);
    int base;
    base = g * GROUP_SIZE;
    bm_add(s, base + 90, 0, 1, length_to(s, base + 90, 0));
    ask(s, g, base + 90, 0, 0);
    pick_step("wrapped turn, pointer to 90");
    bm_add(s, base + 88, 0, 1, length_to(s, base + 88, 0));
    ask(s, g, base + 88, 0, 0);
    pick_step("wrapped turn, wrap to 88");
    bm_add(s, base + 87, 0, 1, 64);
    bm_add(s, base + 89, 0, 1, 64);
    ask(s, g, base + 89, 0, 0);
    ask(s, g, base + 87, 0, 8);
    pick_step("wrapped turn, 89 before 87");
  endtask

  // Aggregate a ends its turn at exactly 0 with one of its two heads. The
  // request whose pick falls in the cycle of that turn end's write must not
  // resume a, and starts a new turn at b.
  task automatic turn_end_in_write(int s, int g);
    int a;
    int b;
    a = g * GROUP_SIZE + 72;
    b = g * GROUP_SIZE + 75;
    bm_add(s, a, 0, 1, length_to(s, a, 0));
    bm_add(s, a, 1, 1, length_to(s, a, 0));
    bm_add(s, b, 0, 1, 64);
    ask(s, g, a, 0, 0);
    ask(s, g, b, 0, 4);
    pick_step("turn end in its write");
    ask(s, g, a, 0, 0);
    pick_step("turn end in its write, the head left");
  endtask

  // An owed pick of x takes the pointer once round the group and then all the
  // way round again to x. Aggregate w has an open turn and both flows empty,
  // so the circuit finds it idle and closes its turn. Given heads again, w
  // does not resume, and v, first after x, starts the next turn. Then w
  // starts afresh from a deficit of 0 and owes a round, u comes next, and
  // the owed pick of w pays that round with one more circuit.
  task automatic owed_clear(int s, int g);
    int w;
    int u;
    int x;
    int v;
    w = g * GROUP_SIZE + 20;
    u = g * GROUP_SIZE + 30;
    x = g * GROUP_SIZE + 40;
    v = g * GROUP_SIZE + 50;
    bm_add(s, w, 0, 1, 64);
    ask(s, g, w, 0, 0);
    pick_step("owed clear, w opens a turn");
    bm_add(s, x, 0, 1, length_to(s, x, owing(s, x, 1)));
    ask(s, g, x, 0, 0);
    pick_step("owed clear, x owes");
    bm_add(s, x, 0, 1, 64);
    ask(s, g, x, 0, 0);
    pick_step("owed clear, owed pick of x");
    expect_true(model.fresh[s][w] && !model.open_turn[s][w],
                "owed clear: the owed pick's circuit left w with an open turn or without its fresh mark");
    backlog(s, w, 1, length_to(s, w, owing(s, w, 1)));
    bm_add(s, v, 0, 1, 64);
    ask(s, g, v, 0, 0);
    pick_step("owed clear, v before the closed turn of w");
    bm_add(s, u, 0, 1, 64);
    ask(s, g, w, 0, 0);
    ask(s, g, u, 0, 8);
    ask(s, g, w, 0, 16);
    pick_step("owed clear, w, u and w");
  endtask

  // S4 reads the rounds that x owes in the cycle in which a new turn passes
  // it. x owes two rounds from its first pick, is picked again before that
  // is known, and z's new turn passes x while the second pick decides, so
  // that x owes one round after both.
  task automatic lowering_in_decide(int s, int g);
    int x;
    int w;
    int z;
    int y;
    int first;
    x = g * GROUP_SIZE + 10;
    w = g * GROUP_SIZE + 11;
    z = g * GROUP_SIZE + 12;
    y = g * GROUP_SIZE + 14;
    bm_add(s, x, 0, 1, 64);
    ask(s, g, x, 0, 0);
    pick_step("lowering in decide, x opens a turn");
    bm_add(s, y, 0, 1, 64);
    ask(s, g, y, 0, 0);
    pick_step("lowering in decide, pointer to y");
    first = model.flow_deficit[s][x] >= 0 ? 0 : 1;
    bm_add(s, x, first, 1, length_to(s, x, owing(s, x, 2)));
    bm_add(s, x, 1 - first, 1, 64);
    bm_add(s, z, 0, 1, 64);
    ask(s, g, x, 0, 0);
    ask(s, g, x, 0, 2);
    ask(s, g, z, 0, 4);
    pick_step("lowering in decide, x twice and z");
    bm_add(s, x, 0, 1, 64);
    bm_add(s, w, 0, 1, 64);
    ask(s, g, w, 0, 0);
    ask(s, g, x, 0, 8);
    pick_step("lowering in decide, w before x");
  endtask

  // Aggregate a owes a round and is held until a new turn passes it, and the
  // owed pick of b takes the pointer once round the group, so that c is
  // granted ahead of d right after it. The group's pointer stands below a.
  task automatic held_then_cleared(int s, int g);
    int a;
    int b;
    int c;
    int d;
    int e;
    a = g * GROUP_SIZE + 41;
    b = g * GROUP_SIZE + 43;
    e = g * GROUP_SIZE + 45;
    c = g * GROUP_SIZE + 48;
    d = g * GROUP_SIZE + 50;
    bm_add(s, a, 0, 1, length_to(s, a, owing(s, a, 1)));
    ask(s, g, a, 0, 0);
    pick_step("held then cleared, a owes");
    bm_add(s, e, 0, 1, 64);
    ask(s, g, e, 0, 0);
    pick_step("held then cleared, pointer past a");
    bm_add(s, a, 0, 1, 64);
    bm_add(s, b, 0, 1, 64);
    ask(s, g, b, 0, 0);
    ask(s, g, a, 0, 8);
    pick_step("held then cleared, b passes a");
    bm_add(s, b, 0, 1, length_to(s, b, owing(s, b, 1)));
    ask(s, g, b, 0, 0);
    pick_step("held then cleared, b owes");
    bm_add(s, b, 0, 1, 64);
    ask(s, g, b, 0, 0);
    pick_step("held then cleared, owed pick of b");
    bm_add(s, c, 0, 1, 64);
    bm_add(s, d, 0, 1, 64);
    ask(s, g, c, 0, 0);
    ask(s, g, d, 0, 8);
    pick_step("held then cleared, c before d");
  endtask

  // The buffer manager drops the one packet of a flow whose head the block
  // knows, which its rules never do.
  function automatic void bm_withdraw(int s, int a, int f);
    int x;
    x = flow_index(s, a, f);
    update_queue[f].push_back(update_word(s, a, OP_EMPTY, 0));
    bm_sequence[x] += bm_count[x];
    bm_count[x] = 0;
    bm_known[x] = 0;
  endfunction

  // A crossing that finds rc > 0 only pays the round, even for an idle
  // aggregate, so the new turn that passes an idle x with an open turn and
  // one round owed must leave that turn open for the next pick. Under the
  // buffer manager's rules a turn owes rounds only while its pick is in
  // flight and x has a head, so here EMPTYs withdraw the heads of x and y
  // while the owed pick of x decides. That pick leaves x idle, with its turn
  // open and two rounds owed. The owed pick of v then lowers x to one, and
  // its circuit passes x. The next request but one finds the early HEAD of
  // x and resumes x with D + 100 bytes, which owes a round, so w comes
  // ahead of x afterwards.
  task automatic pass_keeps_open_turn(int s, int g);
    int x;
    int y;
    int v;
    int w;
    int length;
    x = g * GROUP_SIZE + 10;
    y = g * GROUP_SIZE + 20;
    v = g * GROUP_SIZE + 30;
    w = g * GROUP_SIZE + 40;
    bm_add(s, x, 0, 1, length_to(s, x, owing(s, x, 3)));
    ask(s, g, x, 0, 0);
    pick_step("pass keeps the open turn, x owes three");
    bm_add(s, y, 0, 1, length_to(s, y, owing(s, y, 1)));
    ask(s, g, y, 0, 0);
    pick_step("pass keeps the open turn, y owes one");

    // owed pick of x with m = 1, both heads gone before it decides
    bm_add(s, x, 0, 1, 64);
    bm_add(s, y, 1, 1, 64);
    wait_updates(100);
    grant_log.delete();
    log_grants = 1;
    bm_withdraw(s, x, 0);
    bm_withdraw(s, y, 1);
    send(0, channel_of(s, g, 0), cycle + 2);
    drain(200);
    log_grants = 0;
    expect_true(grant_log.size() == 1 && grant_status(grant_log[0].word) == ST_NONE,
                "pass keeps the open turn: the owed pick of x with its heads withdrawn is not NONE");
    expect_true(model.open_turn[s][x] && model.rounds[s][x] == 2 && model.empty[s][0][x] && model.empty[s][1][x],
                "pass keeps the open turn: x is not idle with an open turn and two rounds owed");

    bm_add(s, v, 0, 1, length_to(s, v, owing(s, v, 1)));
    ask(s, g, v, 0, 0);
    pick_step("pass keeps the open turn, v owes one");

    // The HEAD of x is accepted two cycles after the owed pick of v, so the
    // picker counts it in the S1 of the next request but not in that of the
    // owed pick, and x is still idle when the circuit passes it. Accepted
    // with the owed pick, it makes x the owed pick.
    bm_add(s, v, 0, 1, 64);
    wait_updates(200);
    length = model.deficit_start(s, x, 0, 0) + 100;
    grant_log.delete();
    log_grants = 1;
    send(0, channel_of(s, g, 1), cycle + 2);
    send(0, channel_of(s, g, 2), cycle + 4);
    wait_core(2);
    bm_add(s, x, 0, 1, length);
    drain(400);
    log_grants = 0;
    expect_true(grant_log.size() == 2 && grant_aggregate(grant_log[0].word) == v
                && grant_aggregate(grant_log[1].word) == x && grant_log[1].accepted == grant_log[0].accepted + 2,
                "pass keeps the open turn: the owed pick of v and the request two cycles later did not grant v and x");
    expect_true(!model.open_turn[s][x] && model.rounds[s][x] == 1,
                "pass keeps the open turn: x did not resume its turn and owe a round");

    bm_add(s, x, 0, 1, 64);
    bm_add(s, w, 0, 1, 64);
    ask(s, g, w, 0, 0);
    pick_step("pass keeps the open turn, w before x");
    ask(s, g, x, 0, 0);
    pick_step("pass keeps the open turn, the head left");
  endtask

  // The refill passes the burst by less than 2,048 tokens, close to where the
  // clamp decides, which no other case builds. The first grant of aggregate
  // a comes late enough in the run for its refill to pass the burst of 3,076
  // by far and spends 556 of it, and 25 ticks later a rate of 74 a tick
  // brings it 1,294 over the burst. The configuration is written beforehand,
  // and the token word is read back after the clamped grant, together with
  // a write of the default configuration.
  task automatic refill_near_burst(int s, int a);
    int since;
    int elapsed;
    ring_wait_idle(4000);
    bm_add(s, a, 0, 1, 556);
    ask(s, a / GROUP_SIZE, a, s % STREAMS, 0);
    pick_step("refill near the burst, first grant");
    expect_true(model.tokens[s][a] == 3076 - 556,
                $sformatf("refill near the burst: %0d tokens after the first grant, not %0d", model.tokens[s][a],
                          3076 - 556));
    since = model.last_time[s][a];
    bm_add(s, a, 0, 1, 1000);
    wait_updates(200);
    while (((model.now_of(cycle) - since) & 'hFFFF) < 25) begin
      @(posedge clk_east);
    end
    elapsed = (model.now_of(cycle) - since) & 'hFFFF;
    expect_true(elapsed <= 26, $sformatf("refill near the burst: %0d ticks since the first grant, not 25", elapsed));
    ask(s, a / GROUP_SIZE, a, s % STREAMS, 0);
    pick_step("refill near the burst, clamped grant");
    ring_send(0, 1 + s, 1, a, 0);
    ring_send(1, 1 + s, 5, a, make_config('hFFFF, 'h7FFFFF, 0, 0));
  endtask

  // A new turn that is due one round and settles three rounds owed. x owes
  // a round, and its owed pick two cycles after the new turn of a crosses a
  // before a decides. Under the default quantum the decision adds two quanta
  // to D = 0 and takes a 6,400-byte head, so D2 = 3000 - 6400 and D is
  // written as D2 + 3Q = 1,100 with three rounds owed. The deficit word of a
  // is read back.
  task automatic due_round_owing_three(int s, int g);
    int a;
    int x;
    int length;
    x = g * GROUP_SIZE + 20;
    a = g * GROUP_SIZE + 30;
    bm_add(s, x, 0, 1, length_to(s, x, owing(s, x, 1)));
    ask(s, g, x, s % STREAMS, 0);
    pick_step("due round owing three, x owes");
    expect_true(!model.fresh[s][a] && model.rounds[s][a] == 0 && model.deficit[s][a] == 0,
                "due round owing three: a is fresh, owes or has a deficit in the model");

    length = model.deficit_start(s, a, 1, -1) + 3 * model.quantum[s][g] - 1100;
    bm_add(s, a, 0, 1, length);
    bm_add(s, x, 0, 1, 64);
    ask(s, g, a, s % STREAMS, 0);
    ask(s, g, x, s % STREAMS, 2);
    pick_step("due round owing three, a and the owed pick of x");
    expect_true(model.rounds[s][a] == 3 && model.deficit[s][a] == 1100,
                $sformatf("due round owing three: a owes %0d rounds with D %0d in the model, not 3 with 1100",
                          model.rounds[s][a], model.deficit[s][a]));
    ring_send(0, 1 + s, 2, a >> 1, 0);
  endtask

  // Directed cases for the pick's masks, the rounds counts and the refill
  // clamp, from the state that the sweep leaves
  task automatic owed_round_cases();
    int group [SHARDS];
    int index [SHARDS];
    int rounds [SHARDS];
    int other [SHARDS];
    group = '{3, 1, 2, 0, 3, 3, 1, 0};
    index = '{71, 30, 50, 40, 10, 21, 60, 54};
    rounds = '{0, 2, 3, 2, 2, 3, 2, 2};
    other = '{-1, -1, -1, -1, -1, -1, -1, -1};
    ring_send(1, 1 + 4, 5, GROUP_SIZE + 4, make_config(74, 3076, 0, 0));
    owed_lowering(group, index, rounds, other);

    // Each aggregate's count has its own lowering logic. A second x in the
    // last group of shards 3, 4 and 7, and on shard 4 a new turn of group 0
    // across the same index.
    group = '{-1, -1, -1, 3, 3, -1, -1, 3};
    index = '{0, 0, 0, 4, 42, 0, 0, 54};
    rounds = '{0, 0, 0, 2, 2, 0, 0, 2};
    other = '{-1, -1, -1, -1, 0, -1, -1, -1};
    owed_lowering(group, index, rounds, other);
    wrapped_turn(0, 0);
    turn_end_in_write(0, 1);
    owed_clear(0, 1);
    lowering_in_decide(0, 2);
    held_then_cleared(0, 2);
    pass_keeps_open_turn(0, 3);
    refill_near_burst(4, GROUP_SIZE + 4);
    due_round_owing_three(2, 1);
  endtask

  task automatic test_drr();
    int s;
    int x;
    int lengths [4];
    int members [4];
    int spread;
    int worst;
    int x_grants;
    longint unsigned value;
    owed_round_cases();
    s = 3;
    for (int g = 1; g < 4; g++) begin
      register_write(1 + s, 3 + g, 512);
    end

    // equal packets, eight aggregates: one grant a cycle, never NONE
    for (int k = 0; k < 8; k++) begin
      backlog(s, k * 3, 40, 1500);
    end
    wait_updates(400);
    grant_log.delete();
    log_grants = 1;
    burst(0, s, 4'b0001, 300, cycle + 2);
    drain(800);
    log_grants = 0;
    foreach (grant_log[k]) begin
      expect_true(grant_status(grant_log[k].word) == ST_GRANT, $sformatf("equal packets: request %0d got status %0d",
                                                                         k, grant_status(grant_log[k].word)));
    end

    // 64-byte against 1500-byte aggregates, quantum 512
    lengths = '{64, 1500, 500, 64};
    for (int k = 0; k < 4; k++) begin
      members[k] = GROUP_SIZE + 2 * k;
      backlog(s, members[k], 400, lengths[k]);
    end
    // one aggregate with 1500-byte packets among 64-byte ones, quantum 512
    backlog(s, 2 * GROUP_SIZE, 200, 1500);
    backlog(s, 2 * GROUP_SIZE + 2, 400, 64);
    backlog(s, 2 * GROUP_SIZE + 4, 400, 64);
    // a group whose only aggregate owes rounds
    backlog(s, 3 * GROUP_SIZE, 60, 1500);
    wait_updates(600);

    grant_log.delete();
    log_grants = 1;
    for (int k = 0; k < 250; k++) begin
      send(1, channel_of(s, 1, k % 8), cycle + 2 + 8 * k);
    end
    for (int k = 0; k < 40; k++) begin
      send(2, channel_of(s, 3, k % 8), cycle + 6 + 8 * k);
    end
    burst(3, s, 4'b0100, 1600, cycle + 2);
    worst = 0;
    while (!idle()) begin
      @(posedge clk_east);
      spread = 0;
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          longint difference;
          difference = (bm_bytes[flow_index(s, members[i], 0)] + bm_bytes[flow_index(s, members[i], 1)])
                       - (bm_bytes[flow_index(s, members[j], 0)] + bm_bytes[flow_index(s, members[j], 1)]);
          if (difference > spread) begin
            spread = int'(difference);
          end
        end
      end
      if (spread > worst) begin
        worst = spread;
      end
    end
    wait_core(10);
    log_grants = 0;
    for (int k = 0; k < 4; k++) begin
      $display("aggregate %0d (%0d-byte packets): %0d bytes", members[k], lengths[k],
               bm_bytes[flow_index(s, members[k], 0)] + bm_bytes[flow_index(s, members[k], 1)]);
    end
    $display("largest byte difference between the four aggregates: %0d (quantum 512, largest packet 1500)", worst);
    expect_true(worst <= 512 + 1500, "byte shares drifted by more than one quantum and one packet");

    foreach (grant_log[k]) begin
      if (grant_log[k].stream == 2) begin
        expect_true(grant_status(grant_log[k].word) == ST_GRANT, "aggregate owing rounds alone in its group not served");
      end
    end
    x = 2 * GROUP_SIZE;
    x_grants = bm_grants[flow_index(s, x, 0)] + bm_grants[flow_index(s, x, 1)];
    $display("1500-byte aggregate against quantum 512: %0d grants", x_grants);
    expect_true(x_grants >= 34, "too few grants to wrap an unguarded 16-bit deficit");
    // Quanta never take D above 3Q. Packets over 2Q can leave D far below 0,
    // where it saturates, and the model checks the whole word of each read.
    for (int k = 0; k < 3; k++) begin
      int d;
      ring_read(1 + s, 2, (x >> 1) + k, value);
      d = int'($signed(value[15:0]));
      expect_true(d <= 3 * 512, $sformatf("aggregate %0d deficit %0d above 3Q (Q 512)", x + 2 * k, d));
    end
    drr_rounds_owed();
    drr_stress();
    byte_share_cases();
  endtask

  // Byte shares of a group of six aggregates, two each of 64, 700 and
  // 1,500-byte packets on both flows, under the default quantum. Each case
  // asks its own group once every `spacing` cycles from its own stream, and
  // the buffer manager answers every grant in the next cycle. After a
  // warm-up of 4 circuits of the group's pointer, grants are counted by the
  // cycle in which their request was accepted, over a span of T cycles in
  // which the pointer makes at least 100 more. Each aggregate must get 95% of
  // the smaller of the group's mean bytes and
  // C(a) = (n(a, 0) + n(a, 1)) * T / (ceil(13 / s) * s), what its two heads
  // carry when each is back 13 cycles after its pick.
  localparam int SHARE_CASES = 4;
  localparam int SHARE_WARM = 4;
  localparam int SHARE_CIRCUITS = 101;
  localparam int SHARE_MIN_PCT = 95;

  typedef struct {
    int shard;
    int group;
    int spacing;
    int offset;
    int stream;
    int least;
    int least_permille;
  } share_case_t;

  // Cases run side by side on different shards. Their offsets put their
  // requests, and so their grants, in different cycles, so that the block
  // still grants at most one packet a cycle and every head is back 13 cycles
  // after its pick.
  task automatic byte_shares(ref share_case_t cases [$]);
    int lengths [3];
    int members [SHARE_CASES][6];
    int base_circuits [SHARE_CASES];
    int start [SHARE_CASES];
    int finish [SHARE_CASES];
    int at [SHARE_CASES];
    int sent [SHARE_CASES];
    int mismatches [SHARE_CASES];
    bit running;
    lengths = '{64, 700, 1500};
    foreach (cases[c]) begin
      for (int k = 0; k < 6; k++) begin
        members[c][k] = cases[c].group * GROUP_SIZE + 16 * k;
        backlog(cases[c].shard, members[c][k], 6000 / cases[c].spacing + 1500, lengths[k % 3]);
      end
    end
    wait_updates(400);

    // the conditions of the figure: the rest of the group empty, WL = WC and
    // a quantum of at least half the longest packet
    foreach (cases[c]) begin
      int s;
      int g;
      s = cases[c].shard;
      g = cases[c].group;
      for (int a = g * GROUP_SIZE; a < (g + 1) * GROUP_SIZE; a++) begin
        bit member;
        member = 0;
        for (int k = 0; k < 6; k++) begin
          member |= (a == members[c][k]);
        end
        if (member) begin
          expect_true(model.config_table[s][a][42:39] == model.config_table[s][a][46:43],
                      $sformatf("byte share every %0d cycles: aggregate %0d.%0d has WL %0d and WC %0d",
                                cases[c].spacing, s, a, model.config_table[s][a][42:39],
                                model.config_table[s][a][46:43]));
        end else begin
          for (int f = 0; f < 2; f++) begin
            expect_true(bm_count[flow_index(s, a, f)] == 0 && !model.head_known[s][f][a] && model.empty[s][f][a],
                        $sformatf("byte share every %0d cycles: flow %0d.%0d.%0d of the group is not empty",
                                  cases[c].spacing, s, a, f));
          end
        end
      end
      expect_true(2 * model.quantum[s][g] >= 1500, $sformatf("byte share every %0d cycles: quantum %0d below 750",
                                                             cases[c].spacing, model.quantum[s][g]));
    end

    grant_log.delete();
    log_grants = 1;
    foreach (cases[c]) begin
      mismatches[c] = shard_mismatches[cases[c].shard];
      base_circuits[c] = model.circuits_of(cases[c].shard, cases[c].group);
      at[c] = cycle + 8 + cases[c].offset;
      sent[c] = 0;
      start[c] = -1;
      finish[c] = -1;
    end
    do begin
      running = 0;
      foreach (cases[c]) begin
        int circuits;
        if (finish[c] >= 0) begin
          continue;
        end
        running = 1;
        while (request_queue[cases[c].stream].size() < 8) begin
          send(cases[c].stream, channel_of(cases[c].shard, cases[c].group, sent[c] % 8), at[c]);
          at[c] += cases[c].spacing;
          sent[c]++;
        end
        circuits = model.circuits_of(cases[c].shard, cases[c].group) - base_circuits[c];
        if (start[c] < 0 && circuits >= SHARE_WARM) begin
          start[c] = cycle;
          base_circuits[c] += circuits;
        end else if (start[c] >= 0 && circuits >= SHARE_CIRCUITS) begin
          finish[c] = cycle;
          request_queue[cases[c].stream].delete();
        end else if (sent[c] > 200000 / cases[c].spacing) begin
          test_fail($sformatf("cycle %0d: byte share every %0d cycles: the pointer made %0d circuits in %0d requests",
                              cycle, cases[c].spacing, circuits, sent[c]));
          finish[c] = cycle;
          request_queue[cases[c].stream].delete();
        end
      end
      @(posedge clk_east);
    end while (running);
    drain(400);
    log_grants = 0;

    foreach (cases[c]) begin
      longint bytes [6];
      longint total;
      int span;
      int reuse;
      span = finish[c] - start[c];
      for (int k = 0; k < 6; k++) begin
        bytes[k] = 0;
      end
      foreach (grant_log[n]) begin
        if (grant_status(grant_log[n].word) != ST_GRANT || grant_log[n].accepted < start[c]
            || grant_log[n].accepted >= finish[c] || int'(grant_log[n].word[31:29]) != cases[c].shard) begin
          continue;
        end
        for (int k = 0; k < 6; k++) begin
          if (grant_aggregate(grant_log[n].word) == members[c][k]) begin
            bytes[k] += grant_log[n].word[17:4];
          end
        end
      end
      total = 0;
      for (int k = 0; k < 6; k++) begin
        total += bytes[k];
      end

      // requests once every s cycles, no RATE, and both flows of every
      // member backlogged until the last grant of the span
      begin
        int previous;
        int gaps;
        int rates;
        previous = -1;
        gaps = 0;
        rates = 0;
        foreach (grant_log[n]) begin
          if (grant_log[n].stream != cases[c].stream || grant_log[n].accepted < start[c]
              || grant_log[n].accepted >= finish[c]) begin
            continue;
          end
          if (previous >= 0 && grant_log[n].accepted - previous != cases[c].spacing) begin
            gaps++;
          end
          if (grant_status(grant_log[n].word) == ST_RATE) begin
            rates++;
          end
          previous = grant_log[n].accepted;
        end
        expect_true(gaps == 0 && rates == 0,
                    $sformatf("byte share every %0d cycles: %0d requests off the spacing and %0d RATE in the span",
                              cases[c].spacing, gaps, rates));
        for (int k = 0; k < 6; k++) begin
          for (int f = 0; f < 2; f++) begin
            expect_true(bm_count[flow_index(cases[c].shard, members[c][k], f)] > 0,
                        $sformatf("byte share every %0d cycles: flow %0d.%0d.%0d ran empty", cases[c].spacing,
                                  cases[c].shard, members[c][k], f));
          end
        end
      end
      reuse = ((13 + cases[c].spacing - 1) / cases[c].spacing) * cases[c].spacing;
      cases[c].least_permille = 10000;
      for (int k = 0; k < 6; k++) begin
        longint capacity;
        longint bound;
        int share;
        capacity = (2 * longint'(lengths[k % 3]) * span) / reuse;
        bound = (total / 6 < capacity) ? total / 6 : capacity;
        share = (bound > 0) ? int'((1000 * bytes[k]) / bound) : 0;
        $display("byte share every %0d cycles: aggregate %0d.%0d, %0d-byte packets, %0d bytes, mean %0d, C(a) %0d, %0d.%0d%% of the smaller",
                 cases[c].spacing, cases[c].shard, members[c][k], lengths[k % 3], bytes[k], total / 6, capacity,
                 share / 10, share % 10);
        if (share < cases[c].least_permille) begin
          cases[c].least_permille = share;
        end
      end
      cases[c].least = cases[c].least_permille / 10;
      $display("byte share every %0d cycles: %0d cycles from %0d, %0d bytes, least share %0d.%0d%%", cases[c].spacing,
               span, start[c], total, cases[c].least_permille / 10, cases[c].least_permille % 10);
      // the model's report of each wrong grant stops after the first few of a run
      mismatches[c] = shard_mismatches[cases[c].shard] - mismatches[c];
      if (mismatches[c] > 0) begin
        test_fail($sformatf("cycle %0d: byte share every %0d cycles: %0d grants of shard %0d differ from the model", cycle,
                            cases[c].spacing, mismatches[c], cases[c].shard));
      end
    end
  endtask

  // Every second, fourth and eighth cycle side by side, with requests in
  // odd cycles, in cycles 2 and 6 and in cycle 0 of every eight; then every
  // cycle alone.
  task automatic byte_share_cases();
    share_case_t cases [$];
    share_case_t done [$];
    int figure;
    cases.push_back('{shard: 1, group: 0, spacing: 4, offset: 2, stream: 0, least: 0, least_permille: 0});
    cases.push_back('{shard: 2, group: 0, spacing: 2, offset: 1, stream: 1, least: 0, least_permille: 0});
    cases.push_back('{shard: 4, group: 0, spacing: 8, offset: 0, stream: 2, least: 0, least_permille: 0});
    byte_shares(cases);
    done = cases;
    cases.delete();
    cases.push_back('{shard: 1, group: 1, spacing: 1, offset: 0, stream: 3, least: 0, least_permille: 0});
    byte_shares(cases);
    done.push_back(cases[0]);

    figure = 1000;
    foreach (done[k]) begin
      if (done[k].least < figure) begin
        figure = done[k].least;
      end
    end
    $display("FIGURE byte_share_min_pct %0d", figure);
    foreach (done[k]) begin
      if (done[k].least < SHARE_MIN_PCT) begin
        test_fail($sformatf("cycle %0d: byte share every %0d cycles: least share %0d%%, below %0d%% (FIGURE byte_share_min_pct %0d)",
                            cycle, done[k].spacing, done[k].least, SHARE_MIN_PCT, figure));
      end
    end
  endtask

  // Random aggregates of every group of every shard, with lengths that are
  // fractions and multiples of the 1500-byte quantum, so that turns end with
  // a deficit of exactly zero, aggregates owe one to three rounds and owed
  // picks clear whole groups. Requests come in bursts of one to four to one
  // group, so that picks of one group meet in the pipeline. The model checks
  // every grant.
  task automatic drr_stress();
    int lengths [8];
    int left [SHARDS][4];
    int total;
    int waited;
    lengths = '{500, 750, 1500, 2250, 3000, 4500, 6000, 64};

    // groups still backlogged by the cases above are left out
    for (int s = 0; s < SHARDS; s++) begin
      for (int g = 0; g < 4; g++) begin
        left[s][g] = 0;
        for (int a = g * GROUP_SIZE; a < (g + 1) * GROUP_SIZE; a++) begin
          if (bm_count[flow_index(s, a, 0)] > 0 || bm_count[flow_index(s, a, 1)] > 0) begin
            left[s][g] = -1;
          end
        end
        if (left[s][g] < 0) begin
          continue;
        end
        for (int k = 0; k < 12; k++) begin
          int a;
          // a flow that has a head out keeps the length of that head
          do begin
            a = g * GROUP_SIZE + $urandom_range(GROUP_SIZE - 1);
          end while (bm_known[flow_index(s, a, 0)] || bm_count[flow_index(s, a, 0)] > 0
                     || bm_known[flow_index(s, a, 1)] || bm_count[flow_index(s, a, 1)] > 0);
          bm_add(s, a, 0, 3, lengths[$urandom_range(7)]);
          bm_add(s, a, 1, 3, lengths[$urandom_range(7)]);
        end
      end
    end
    wait_updates(2000);

    waited = 0;
    do begin
      total = 0;
      for (int s = 0; s < SHARDS; s++) begin
        for (int g = 0; g < 4; g++) begin
          if (left[s][g] >= 0) begin
            left[s][g] = 0;
            for (int a = g * GROUP_SIZE; a < (g + 1) * GROUP_SIZE; a++) begin
              left[s][g] += bm_count[flow_index(s, a, 0)] + bm_count[flow_index(s, a, 1)];
            end
            total += left[s][g];
          end
        end
      end
      for (int i = 0; i < STREAMS && total > 0; i++) begin
        while (request_queue[i].size() < 4) begin
          int s;
          int g;
          do begin
            s = $urandom_range(SHARDS - 1);
            g = $urandom_range(3);
          end while (left[s][g] <= 0);
          repeat ($urandom_range(4, 1)) begin
            send(i, channel_of(s, g, $urandom_range(7)), 0);
          end
        end
      end
      wait_core(8);
      waited += 8;
    end while (total > 0 && waited < 8000);
    for (int i = 0; i < STREAMS; i++) begin
      request_queue[i].delete();
    end
    drain(2000 + update_queue[0].size() + update_queue[1].size());
    $display("DRR stress: %0d cycles, %0d packets left", waited, total);
    expect_true(total == 0, "packets left after the DRR stress");
  endtask

  // Four distinct quanta. Bit 9 is clear in the first two written and set
  // in the last two, so that a write of one group's register that reached
  // another group's would show in the read-back.
  task automatic write_quanta(int s, int quanta [4]);
    int order [4];
    order = '{1, 2, 0, 3};
    foreach (order[k]) begin
      ring_send(1, 1 + s, 0, 3 + order[k], quanta[order[k]]);
    end
    ring_wait_idle(4000);
    wait_ring(24);
    for (int g = 0; g < 4; g++) begin
      ring_send(0, 1 + s, 0, 3 + g, 0);
    end
    ring_wait_idle(4000);
  endtask

  // Aggregate x owes rounds after each grant and y ends its turn with each
  // one, so that y's new turns pass x and lower what x owes; the model
  // checks every grant.
  function automatic void owed_pair(int s, int x, int y, int x_length, int y_length);
    backlog(s, x, 30, x_length);
    backlog(s, y, 30, y_length);
  endfunction

  // 40 requests to group g of shard s every 8 cycles, so that y always has
  // a head, and to group h of shard t 4 cycles after each when t is a shard
  function automatic void group_requests(int stream, int s, int g, int t, int h);
    for (int k = 0; k < 40; k++) begin
      send(stream, channel_of(s, g, k % 8), cycle + 2 + 8 * k);
      if (t >= 0) begin
        send(stream, channel_of(t, h, k % 8), cycle + 6 + 8 * k);
      end
    end
  endfunction

  task automatic drr_rounds_owed();
    int quanta [4];
    quanta = '{1000, 300, 1300, 600};
    write_quanta(5, quanta);
    // x owes two rounds (Q 1000) or one (Q 1300, 1500); in the last pair x
    // starts the block of eight that holds y
    owed_pair(5, 45, 50, 2500, 1000);
    owed_pair(5, 2 * GROUP_SIZE + 37, 2 * GROUP_SIZE + 44, 2000, 1300);
    owed_pair(6, 2 * GROUP_SIZE + 87, 2 * GROUP_SIZE + 94, 2500, 1500);
    owed_pair(6, 8, 12, 2500, 1500);
    // One grant ends each turn, so that the three take turns; a turn of 63
    // left open would take it again before 65.
    for (int k = 63; k <= 65; k++) begin
      backlog(4, 2 * GROUP_SIZE + k, 30, 1500);
    end
    wait_updates(200);
    group_requests(1, 5, 0, -1, 0);
    group_requests(2, 5, 2, -1, 0);
    group_requests(3, 6, 2, 4, 2);
    group_requests(0, 6, 0, -1, 0);
    drain(800);
  endtask

  //--------------------------------------------------------------------------
  task automatic test_rate();
    int s;
    int probe;
    int first_rate;
    int clears [$];
    int previous;
    int start;
    int clear;
    int rate_grants;
    int rate_span;
    int over;
    longint unsigned value;
    s = 7;
    probe = 3 * GROUP_SIZE;

    // Every aggregate of the shard defaults to rate 0, so it is over its
    // rate after one grant; 24 of group 1 are given the full rate. Group 1
    // has a quantum of one byte and 1-byte packets, so every grant ends a
    // turn and the pointer passes the whole group often.
    register_write(1 + s, 7, 512);
    register_write(1 + s, 8, make_config(0, 'h7FFFFF, 0, 0));
    register_write(1 + s, 4, 1);
    register_write(1, 7, 512);

    // Probe epoch: the ports do not show where the rate-block count stands,
    // so we find its value in the first ready cycle from the clears.
    reset_core_port(20.0);
    wait_active();
    wait_core(40);
    model_checks = 0;
    config_write(s, probe, 0, 'h7FFFFF, 0, 0);
    bm_add(s, probe, 0, 20, 1500);
    wait_updates(100);
    grant_log.delete();
    log_grants = 1;
    burst(3, s, 4'b1000, 1500, cycle + 2);
    drain(2000);
    log_grants = 0;
    first_rate = -1;
    previous = ST_GRANT;
    foreach (grant_log[k]) begin
      int status;
      status = grant_status(grant_log[k].word);
      if (status == ST_RATE && first_rate < 0) begin
        first_rate = k;
      end else if (status == ST_RATE && previous == ST_NONE && first_rate >= 0) begin
        // the request before saw the bit set in its pick and this one saw it clear
        clears.push_back(grant_log[k].accepted + 3);
      end
      previous = status;
    end
    if (clears.size() < 2) begin
      fail($sformatf("cycle %0d: rate-block clears not found (%0d seen)", cycle, clears.size()));
      return;
    end
    for (int k = 1; k < clears.size(); k++) begin
      expect_true(clears[k] - clears[k - 1] == 512,
                  $sformatf("rate-block clears %0d cycles apart for a period of 512", clears[k] - clears[k - 1]));
    end
    start = (511 - (clears[0] - model.first_ready) % 512 + 512) % 512;
    $display("rate-block clears at cycles %0d and %0d: count %0d in the first ready cycle", clears[0], clears[1],
             start);
    model.rate_block_start = start;
    if (trace_on) begin
      $display("TR %0d CAL %0d", cycle, start);
    end

    // checked epoch, after a core reset that starts the count again from 0,
    // with the shortest rate-block period on shard 6
    register_write(7, 7, 256);
    reset_core_port(20.0);
    wait_active();
    wait_core(40);
    model_checks = 1;

    // token bucket: rate 100 a tick, burst 3000, requests exactly one tick apart
    config_write(s, 0, 100, 3000, 0, 0);
    bm_add(s, 0, 0, 60, 1500);
    wait_updates(100);
    grant_log.delete();
    log_grants = 1;
    for (int k = 0; k < 80; k++) begin
      send(0, channel_of(s, 0, k % 8), cycle + 4 + TICK_DEFAULT * k);
    end
    drain(2000);
    log_grants = 0;
    if (grant_log.size() >= 4) begin
      expect_true(grant_status(grant_log[0].word) == ST_GRANT && grant_status(grant_log[1].word) == ST_GRANT
                  && grant_status(grant_log[2].word) == ST_GRANT, "bucket: three grants from a full burst");
      expect_true(grant_status(grant_log[3].word) == ST_RATE, "bucket: fourth request finds the bucket empty");
    end
    ring_read(1 + s, 1, 0, value);

    // Shard 0 clears its rate-blocked bits on its own count. One aggregate
    // of rate 0 is asked every 16 cycles over more than two periods, so it
    // is RATE again after each clear.
    config_write(0, GROUP_SIZE + 3, 0, 'h7FFFFF, 0, 0);
    bm_add(0, GROUP_SIZE + 3, 0, 4, 1500);
    wait_updates(100);
    grant_log.delete();
    log_grants = 1;
    for (int k = 0; k < 72; k++) begin
      send(2, channel_of(0, 1, k % 8), cycle + 2 + 16 * k);
    end
    drain(1400);
    log_grants = 0;
    rate_grants = 0;
    foreach (grant_log[k]) begin
      if (grant_status(grant_log[k].word) == ST_RATE) begin
        rate_grants++;
      end
    end
    expect_true(rate_grants >= 3, $sformatf("shard 0: %0d RATE over two rate-block periods", rate_grants));

    // A RATE decided in the cycle at whose end the bits clear keeps its bit
    // for a whole period. The probe goes over its rate with one grant, and
    // the request accepted 7 cycles before a clear decides in that cycle.
    bm_add(s, probe, 0, 4, 1500);
    wait_updates(100);
    send(3, channel_of(s, 3, 0), cycle + 2);
    drain(200);
    clear = model.next_rate_clear(s, cycle + 20);
    grant_log.delete();
    log_grants = 1;
    for (int k = 0; k < 512 + 5; k++) begin
      send(3, channel_of(s, 3, k % 8), clear - 7 + k);
    end
    drain(1000);
    log_grants = 0;
    expect_true(grant_log.size() == 512 + 5 && grant_log[0].accepted == clear - 7,
                "probe requests not accepted back to back from 7 cycles before the clear");
    // RATE in the clearing cycle and after the next clear, NONE between
    if (grant_log.size() == 512 + 5) begin
      int wrong;
      wrong = -1;
      foreach (grant_log[k]) begin
        if (wrong < 0 && grant_status(grant_log[k].word) != ((k == 0 || k == 512 + 4) ? ST_RATE : ST_NONE)) begin
          wrong = k;
        end
      end
      expect_true(wrong < 0, $sformatf("probe request %0d of the clearing-cycle RATE pattern got status %0d", wrong,
                                       (wrong < 0) ? 0 : grant_status(grant_log[wrong].word)));
    end

    // the whole of group 1 backlogged, three quarters of it over rate
    over = 3 * GROUP_SIZE / 4;
    for (int a = GROUP_SIZE + over; a < 2 * GROUP_SIZE; a++) begin
      ring_send(1, 1 + s, 5, a, make_config('hFFFF, 'h7FFFFF, 0, 0));
    end
    ring_wait_idle(8000);
    for (int a = GROUP_SIZE; a < 2 * GROUP_SIZE; a++) begin
      backlog(s, a, 40, 1);
    end
    wait_updates(400);
    grant_log.delete();
    log_grants = 1;
    burst(1, s, 4'b0010, 1600, cycle + 2);
    drain(2400);
    log_grants = 0;
    rate_grants = 0;
    foreach (grant_log[k]) begin
      if (grant_status(grant_log[k].word) == ST_GRANT) begin
        rate_grants++;
      end
    end
    rate_span = grant_log[grant_log.size() - 1].accepted - grant_log[0].accepted + 1;
    // Each over-rate aggregate can cost two RATEs a period, one for each
    // head, as the second pick resumes the open turn before the first
    // pick's RATE has set the blocked bit.
    $display("group of %0d with %0d over-rate aggregates: %0d GRANT in %0d cycles, %0d per 100 cycles (RATE %0d)",
             GROUP_SIZE, over, rate_grants, rate_span, 100 * rate_grants / rate_span, grant_log.size() - rate_grants);
    for (int a = GROUP_SIZE; a < GROUP_SIZE + over; a++) begin
      int count;
      count = 0;
      foreach (grant_log[k]) begin
        if (grant_status(grant_log[k].word) == ST_RATE && grant_aggregate(grant_log[k].word) == a) begin
          count++;
        end
      end
      expect_true(count <= 2 * (rate_span / 512 + 1), $sformatf("aggregate %0d got %0d RATE", a, count));
    end
    expect_true(grant_log.size() - rate_grants >= over * (rate_span / 513 - 1),
                "over-rate aggregates were not picked again after each rate-block clear");

    deficit_under_rate(6, 2 * GROUP_SIZE + 7, 26);
    rate_period_writes(4, 3 * GROUP_SIZE + 1);
    tick_period_writes(5, 2);
  endtask

  // Requests to group g of shard s in n consecutive cycles from `from`. The
  // rate-blocked bits cleared 3 cycles after the acceptance of the first
  // RATE, and -1 means that none came.
  task automatic probe_clear(int s, int g, int from, int n, output int clear);
    if (from - cycle > 20) begin
      wait_core(from - cycle - 20);
    end
    grant_log.delete();
    log_grants = 1;
    for (int k = 0; k < n; k++) begin
      send(3, channel_of(s, g, k % 8), from + k);
    end
    drain(200);
    log_grants = 0;
    expect_true(grant_log.size() == n && grant_log[0].accepted == from,
                $sformatf("rate-block probe: %0d requests not accepted back to back from cycle %0d", n, from));
    clear = -1;
    foreach (grant_log[k]) begin
      if (clear < 0 && grant_status(grant_log[k].word) == ST_RATE) begin
        clear = grant_log[k].accepted + 3;
      end
    end
  endtask

  // Writes of the rate-block period while its count runs. Aggregate a has
  // rate 0, so it is RATE once after every clear. A raised period written
  // just after a clear gives the next clear one new period after it, and so
  // does a period lowered to above the count, because a write does not
  // restart the count. A period lowered below the count clears the bits at
  // once. The cycle in which a register write lands is not stated, so that
  // case only checks that the bits are clear soon after the write response,
  // long before the old period or a restarted count would clear them.
  task automatic rate_period_writes(int s, int a);
    int g;
    int clear;
    int seen;
    int answered;
    g = a / GROUP_SIZE;
    config_write(s, a, 0, 'h7FFFFF, 0, 0);
    bm_add(s, a, 0, 8, 1500);
    wait_updates(100);
    send(3, channel_of(s, g, 0), cycle + 2);
    drain(200);

    // 2048 raised to 4096
    clear = model.next_rate_clear(s, cycle + 2);
    wait_core(clear - cycle + 1);
    send(3, channel_of(s, g, 0), cycle + 2);
    ring_send(1, 1 + s, 0, 7, 4096);
    ring_wait_idle(4000);
    drain(200);
    probe_clear(s, g, clear + 4096 - 3 - 12, 24, seen);
    $display("rate-block period 2048 raised to 4096 after the clear at cycle %0d: next clear at %0d", clear, seen);
    expect_true(seen == clear + 4096, $sformatf("rate-block period raised to 4096: clear at cycle %0d, expected %0d",
                                                seen, clear + 4096));

    // 4096 lowered to 1280, above the count
    clear = clear + 4096;
    ring_send(1, 1 + s, 0, 7, 1280);
    ring_wait_idle(4000);
    answered = cycle;
    probe_clear(s, g, clear + 1280 - 3 - 12, 24, seen);
    $display("rate-block period 4096 lowered to 1280, answered at count %0d: next clear at %0d", answered - clear,
             seen);
    expect_true(seen == clear + 1280, $sformatf("rate-block period lowered to 1280: clear at cycle %0d, expected %0d",
                                                seen, clear + 1280));

    // 1280 lowered to 256, below the count
    clear = clear + 1280;
    wait_core(clear + 280 - cycle);
    ring_send(1, 1 + s, 0, 7, 256);
    ring_wait_idle(4000);
    answered = cycle;
    probe_clear(s, g, cycle + 40, 1, seen);
    $display("rate-block period 1280 lowered to 256 from count 280, answered at count %0d: %s 40 cycles after the answer",
             answered - clear, (seen < 0) ? "NONE" : "RATE");
    expect_true(seen >= 0 && answered + 44 < clear + 1280,
                $sformatf("rate-block period lowered to 256 from count 280: bits not clear 40 cycles after the answer at count %0d",
                          answered - clear));
  endtask

  // Time values of requests accepted at the given cycles, read back as L of
  // the token word of the aggregate that each was granted
  task automatic tick_samples(int s, int g, int at [$], output int now [$]);
    int first;
    grant_log.delete();
    log_grants = 1;
    foreach (at[k]) begin
      send(1, channel_of(s, g, k % 8), at[k]);
    end
    wait_core(at[at.size() - 1] - cycle);
    drain(200);
    log_grants = 0;
    now.delete();
    expect_true(grant_log.size() == at.size(), $sformatf("tick samples: %0d grants for %0d requests",
                                                         grant_log.size(), at.size()));
    first = ring_responses.size();
    foreach (grant_log[k]) begin
      expect_true(grant_status(grant_log[k].word) == ST_GRANT && grant_log[k].accepted == at[k],
                  $sformatf("tick sample %0d: status %0d, accepted at %0d instead of %0d", k,
                            grant_status(grant_log[k].word), grant_log[k].accepted, at[k]));
      ring_send(0, 1 + s, 1, grant_aggregate(grant_log[k].word), 0);
    end
    ring_wait_idle(8000);
    for (int k = first; k < ring_responses.size(); k++) begin
      now.push_back(int'(ring_responses[k][39:24]));
    end
  endtask

  // Writes of the tick period P while the count runs, seen in the time
  // values that grants write to L. Every aggregate of group g holds one
  // packet, so each sample takes a new one. The cycle in which the write
  // lands is not stated. After P is raised from 16 to 64 the ticks keep the
  // phase that they had modulo 16, because the count runs on to 63. After P
  // is lowered from 64 to 8 the time value advances once every 8 cycles
  // whatever the count was. A restarted count would shift the phase of the
  // first, and a count that ends only at P - 1 exactly would stop the time
  // value for 65,536 cycles in the second.
  task automatic tick_period_writes(int s, int g);
    int at [$];
    int now [$];
    int phase;
    int start;
    int jumps;
    int where;
    for (int k = 0; k < 27; k++) begin
      bm_add(s, g * GROUP_SIZE + k, 0, 1, 64);
    end
    wait_updates(200);

    // phase at P = 16
    start = cycle + 20;
    for (int k = 0; k < 17; k++) begin
      at.push_back(start + k);
    end
    tick_samples(s, g, at, now);
    phase = -1;
    jumps = 0;
    for (int k = 0; k + 1 < now.size(); k++) begin
      if (((now[k + 1] - now[k]) & 'hFFFF) != 0) begin
        jumps++;
        phase = at[k];
      end
    end
    expect_true(now.size() == 17 && jumps == 1 && ((now[16] - now[0]) & 'hFFFF) == 1,
                $sformatf("tick period 16: %0d steps of the time value in 17 cycles", jumps));

    // raised to 64
    register_write(0, 2, 64);
    start = cycle + 20;
    start += (phase - start) & 15;
    at.delete();
    for (int k = 0; k < 4; k++) begin
      at.push_back(start + 16 * k);
      at.push_back(start + 16 * k + 1);
    end
    tick_samples(s, g, at, now);
    jumps = 0;
    where = -1;
    for (int k = 0; k < 4 && now.size() == 8; k++) begin
      if (((now[2 * k + 1] - now[2 * k]) & 'hFFFF) != 0) begin
        jumps++;
        where = k;
      end
    end
    $display("tick period 16 raised to 64: steps after cycles %0d mod 16 before, %0d of 4 sample pairs step after",
             phase % 16, jumps);
    expect_true(now.size() == 8 && jumps == 1 && ((now[7] - now[0]) & 'hFFFF) == 1,
                $sformatf("tick period raised to 64: %0d of 4 sample pairs at the old phase step, %0d steps over 49 cycles",
                          jumps, (now.size() == 8) ? (now[7] - now[0]) & 'hFFFF : -1));

    // lowered to 8
    register_write(0, 2, 8);
    at.delete();
    at.push_back(cycle + 20);
    at.push_back(cycle + 100);
    tick_samples(s, g, at, now);
    $display("tick period 64 lowered to 8: %0d steps in 80 cycles", (now.size() == 2) ? (now[1] - now[0]) & 'hFFFF : -1);
    expect_true(now.size() == 2 && ((now[1] - now[0]) & 'hFFFF) == 10,
                $sformatf("tick period lowered to 8: %0d steps of the time value in 80 cycles",
                          (now.size() == 2) ? (now[1] - now[0]) & 'hFFFF : -1));
    register_write(0, 2, TICK_DEFAULT);
  endtask

  // Aggregate a has rate 8 a tick and no burst, and only its L flow is
  // backlogged, with 64-byte packets. Its group is asked every other cycle,
  // so in each rate-block period of 256 cycles a gets one grant on a new turn
  // and then a RATE, which ends the turn with its credit kept. Quanta never
  // take D above 3Q, so the deficit read back over the ring once a period
  // stays above 0 and at most 3Q. Without that bound D would grow by 1,436 a
  // period and pass 32,767 after 23 periods.
  task automatic deficit_under_rate(int s, int a, int periods);
    int g;
    int q;
    int first;
    int grants;
    int worst;
    string seen;
    g = a / GROUP_SIZE;
    q = model.quantum[s][g];
    config_write(s, a, 8, 0, 0, 0);
    bm_add(s, a, 0, 2 * periods + 8, 64);
    wait_updates(100);

    grant_log.delete();
    log_grants = 1;
    first = ring_responses.size();
    for (int k = 0; k < periods * 128; k++) begin
      send(2, channel_of(s, g, k % 8), cycle + 2 + 2 * k);
    end
    for (int p = 0; p < periods; p++) begin
      wait_core(256);
      ring_send(0, 1 + s, 2, a >> 1, 0);
    end
    drain(1000);
    ring_wait_idle(8000);
    log_grants = 0;

    grants = 0;
    foreach (grant_log[k]) begin
      if (grant_status(grant_log[k].word) == ST_GRANT && grant_aggregate(grant_log[k].word) == a) begin
        grants++;
      end
    end
    worst = 0;
    seen = "";
    for (int k = first; k < ring_responses.size(); k++) begin
      longint unsigned value;
      int d;
      value = ring_responses[k][63:0];
      d = (a % 2 == 0) ? int'($signed(value[15:0])) : int'($signed(value[46:31]));
      seen = {seen, $sformatf(" %0d", d)};
      if (d > worst) begin
        worst = d;
      end
      expect_true(d > 0 && d <= 3 * q,
                  $sformatf("rate-limited aggregate %0d.%0d: deficit %0d in read %0d, outside 1 to 3Q (%0d)", s, a,
                            d, k - first + 1, 3 * q));
    end
    $display("rate-limited aggregate %0d.%0d: %0d grants in %0d periods of 256 cycles, deficit read back (largest %0d):%s",
             s, a, grants, periods, worst, seen);
    expect_true(ring_responses.size() - first == periods,
                $sformatf("rate-limited aggregate: %0d deficit reads answered of %0d", ring_responses.size() - first,
                          periods));
    expect_true(grants >= periods - 1,
                $sformatf("rate-limited aggregate %0d.%0d: %0d grants in %0d rate-block periods", s, a, grants,
                          periods));
  endtask

  //--------------------------------------------------------------------------
  task automatic test_backpressure();
    spread_backlog(8'hFF, 4, 30);
    wait_updates(2000);

    // two streams hold gnt_ready low: credits stop them at 16
    gnt_ready_mode[0] = 0;
    gnt_ready_mode[2] = 0;
    random_traffic(120, 8'hFF, 1);
    wait_core(400);
    expect_true(pending[0].size() == CREDITS && pending[2].size() == CREDITS,
                $sformatf("outstanding with gnt_ready low: %0d and %0d, expected %0d", pending[0].size(),
                          pending[2].size(), CREDITS));
    expect_true(request_queue[0].size() > 0 && request_queue[2].size() > 0, "stalled streams kept requesting");
    gnt_ready_mode[0] = 1;
    gnt_ready_mode[2] = 1;
    drain(4000);

    // random gnt_ready on every stream
    for (int i = 0; i < STREAMS; i++) begin
      gnt_ready_mode[i] = 2;
    end
    gnt_ready_percent = 40;
    random_traffic(300, 8'hFF, 2);
    drain(8000);
    for (int i = 0; i < STREAMS; i++) begin
      gnt_ready_mode[i] = 1;
    end

    // a long stall of one stream while the others run
    gnt_ready_mode[1] = 0;
    random_traffic(200, 8'h0F, 1);
    wait_core(1500);
    expect_true(pending[1].size() == CREDITS, "stream 1 stalled at its credit limit");
    gnt_ready_mode[1] = 1;
    drain(4000);
  endtask

  //--------------------------------------------------------------------------
  task automatic test_ring_traffic();
    int status;
    int first;
    longint unsigned value;
    longint unsigned written;
    bit retried;
    spread_backlog(8'h09, 8, 150);
    wait_updates(2000);

    // shard 0 gets a request every cycle, so every slot taken by a ring
    // table access shows in req0_ready
    burst(0, 0, 4'b1111, 9000, cycle + 2);
    for (int k = 0; k < 1200; k++) begin
      send(2, channel_of(3, $urandom_range(3), $urandom_range(7)), cycle + 2 + 2 * k);
    end
    wait_core(50);

    // table accesses to the busy shard
    config_write(0, 5, 'hFFFF, 'h7FFFFF, 3, 1);
    ring_read(1, 2, 2, value);
    ring_read(1, 5, 5, value);
    ring_read(1, 3, 1, value);
    ring_read(1, 4, 1, value);
    ring_read(1, 1, AGGREGATES - 4, value);
    ring_out_random = 1;
    ring_read(1, 2, 20, value);
    config_write(0, 10, 'hFFFF, 'h7FFFFF, 7, 0);

    // registers
    ring_read(0, 0, 0, value);
    ring_read(0, 0, 2, value);
    ring_read(0, 0, 1, value);
    ring_read(4, 0, 3, value);
    ring_read(1, 0, 0, value);
    register_write(6, 6, 700);
    ring_read(6, 0, 6, value);
    ring_out_random = 0;

    // errors and foreign nodes, all in flight together
    first = ring_responses.size();
    ring_send(0, 0, 1, 0, 0);
    ring_send(0, 1, 5, AGGREGATES, 0);
    ring_send(1, 1, 3, 0, 64'h1234);
    ring_send(1, 1, 0, 0, 64'h1);
    ring_send(1, 0, 0, 0, 64'h1);
    ring_send(0, 1, 0, 9, 0);
    ring_send(0, 2, 6, 0, 0);
    ring_send(0, 12, 0, 0, 0);
    ring_send(0, 1, 2, AGGREGATES / 2, 0);
    ring_send(0, 1, 4, AGGREGATES / 4, 0);
    ring_send(0, 1, 1, AGGREGATES, 0);
    ring_wait_idle(4000);
    expect_true(response_status(first) == RS_ERROR, "top node table space answers ERROR");
    expect_true(response_status(first + 1) == RS_ERROR, "config word out of range answers ERROR");
    expect_true(response_status(first + 2) == RS_ERROR, "head table write answers ERROR");
    expect_true(response_status(first + 3) == RS_ERROR, "shard status write answers ERROR");
    expect_true(response_status(first + 4) == RS_ERROR, "top status write answers ERROR");
    expect_true(response_status(first + 5) == RS_ERROR, "shard register 9 answers ERROR");
    expect_true(response_status(first + 6) == RS_ERROR, "space 6 answers ERROR");
    expect_true(response_status(first + 7) == 0, "node 12 packet returns unchanged");
    expect_true(response_status(first + 8) == RS_ERROR && response_status(first + 9) == RS_ERROR
                && response_status(first + 10) == RS_ERROR, "deficit, head or token word out of range answers ERROR");
    drain(6000);

    // written values below the minimum, with no traffic running
    register_write(6, 5, 0);
    ring_read(6, 0, 5, value);
    expect_true(value[13:0] == 1, "a quantum of 0 is stored as 1");
    register_write(6, 7, 100);
    ring_read(6, 0, 7, value);
    expect_true(value[15:0] == 256, "a rate-block period below 256 is stored as 256");
    register_write(0, 2, 3);
    ring_read(0, 0, 2, value);
    expect_true(value[15:0] == 8, "a tick period below 8 is stored as 8");
    register_write(0, 2, TICK_DEFAULT);
    ring_read(1, 0, 8, value);

    // a table write in the first ring cycle after a core reset ends
    written = make_config(1234, 5000, 2, 5);
    core_rst_n = 1'b0;
    #20;
    // a shard register read while the core is in reset is answered RETRY
    ring_access_wait(0, 1, 0, 7, 0, status, value);
    expect_true(status == RS_RETRY, $sformatf("shard register read in a core reset answered status %0d", status));
    @(posedge ring_clk);
    core_rst_n = 1'b1;
    retried = 0;
    ring_send(1, 1, 5, 7, written);
    status = RS_RETRY;
    for (int attempt = 0; attempt < 20 && status == RS_RETRY; attempt++) begin
      int index;
      index = ring_responses.size();
      ring_wait_idle(4000);
      status = int'(ring_responses[index][93:92]);
      if (status == RS_RETRY) begin
        retried = 1;
        wait_ring(20);
        ring_send(1, 1, 5, 7, written);
      end
    end
    expect_true(retried, "a table write during the sweep was not answered RETRY");
    expect_true(status == RS_OK, "the retried table write was not accepted");
    wait_active();
    wait_core(300);
    ring_read(1, 5, 7, value);
    expect_true(value[62:0] == written[62:0], $sformatf("config word 7 reads %016x after the sweep", value));

    // a register write during the sweep
    default_config_in_sweep();
  endtask

  // Shard register 8 written while the sweep runs. Row r of both config
  // macros is swept in one cycle, so config words 0 and 256 (row 0 of
  // macros 0 and 1) must both keep the old default when the write lands
  // after row 0. The write is sent during a core reset and the reset ends
  // 9 ring cycles before the shard passes it to its core domain, so it lands
  // in the first half of the sweep. Both models sweep with the value that
  // register 8 holds when the sweep is done, so we read no word that the
  // write reached, and a second sweep then makes every word equal again.
  task automatic default_config_in_sweep();
    int index;
    int resets;
    bit answered;
    realtime taken;
    longint unsigned old_word;
    longint unsigned new_word;
    longint unsigned low_word;
    longint unsigned high_word;
    old_word = model.default_config[0];
    new_word = make_config(1000, 50000, 7, 3);
    resets = core_resets_seen;
    ring_wait_idle(4000);
    core_rst_n = 1'b0;
    wait_core(20);
    index = ring_responses.size();
    ring_send_taken(1, 1, 0, 8, new_word, 0, taken);
    #(taken + 1.0 - $realtime);
    core_rst_n = 1'b1;
    ring_wait_answered("register 8 write during the sweep", answered);
    expect_true(response_status(index) == RS_OK,
                $sformatf("register 8 write during the sweep answered status %0d", response_status(index)));
    wait_active();
    expect_true(core_resets_seen == resets + 1, "core reset for the register 8 write seen once");
    ring_read(1, 5, 0, low_word);
    ring_read(1, 5, 256, high_word);
    $display("config words 0 and 256 after a register 8 write during the sweep: %016x %016x", low_word, high_word);
    expect_true(low_word == old_word, "config word 0 was swept before the register 8 write landed");
    expect_true(high_word == low_word, "config words 0 and 256 are swept in the same cycle");

    // back to the old default in every word
    register_write(1, 8, old_word);
    reset_core_port(25.0);
    wait_active();
    wait_core(40);
  endtask

  //--------------------------------------------------------------------------
  // one request to group 0 of shard s; returns the grant word
  task automatic single_request(int s, output longint unsigned word);
    grant_log.delete();
    log_grants = 1;
    send(0, channel_of(s, 0, 0), cycle + 2);
    drain(200);
    log_grants = 0;
    word = (grant_log.size() > 0) ? grant_log[0].word : 0;
    wait_core(30);
  endtask

  task automatic test_parity();
    int s;
    int x;
    int y;
    longint unsigned word;
    longint unsigned value;
    s = 2;
    x = 10;
    backlog(s, x, 40, 800);
    wait_updates(100);

    // token, then deficit: the injected write is the grant's write-back
    for (int table_index = 0; table_index < 2; table_index++) begin
      register_write(1 + s, 2, 1 << table_index);
      single_request(s, word);
      expect_true(word[3:2] == ST_GRANT && word[1] == 0, $sformatf("table %0d: clean grant before the check",
                                                                   table_index));
      single_request(s, word);
      expect_true(word[1] == 1, $sformatf("table %0d: parity error flagged", table_index));
      ring_read(1 + s, 0, 1, value);
      expect_true(value[4:0] == 5'(1 << table_index), $sformatf("table %0d: sticky bits %b", table_index, value[4:0]));
      register_write(1 + s, 1, 1 << table_index);
      ring_read(1 + s, 0, 1, value);
      expect_true(value[4:0] == 0, "sticky bits cleared by writing 1");
      single_request(s, word);
      expect_true(word[1] == 0, $sformatf("table %0d: word mended by the grant's write-back", table_index));
    end

    // head tables: the injected write is the buffer manager's next update
    for (int flow = 0; flow < 2; flow++) begin
      register_write(1 + s, 2, 1 << (2 + flow));
      for (int k = 0; k < 4; k++) begin
        single_request(s, word);
      end
      ring_read(1 + s, 0, 1, value);
      expect_true(value[2 + flow] == 1, $sformatf("head table %0d: sticky bit not set", flow));
      ring_read(1 + s, 3 + flow, x >> 2, value);
      register_write(1 + s, 1, 'h1F);
    end

    // config: the injected write is a ring write
    register_write(1 + s, 2, 1 << 4);
    config_write(s, x, 'hFFFF, 'h7FFFFF, 0, 0);
    single_request(s, word);
    expect_true(word[1] == 1, "config parity error flagged");
    single_request(s, word);
    expect_true(word[1] == 1, "config parity error stays until the word is written");
    ring_read(1 + s, 0, 1, value);
    expect_true(value[4] == 1, "config sticky bit");
    register_write(1 + s, 1, 'h1F);
    ring_read(1 + s, 5, x, value);
    config_write(s, x, 'hFFFF, 'h7FFFFF, 0, 0);
    single_request(s, word);
    expect_true(word[1] == 0, "config word mended by a ring write");
    ring_read(1 + s, 0, 1, value);
    ring_read(1 + s, 0, 2, value);
    expect_true(value[4:0] == 0, "every inject bit cleared after its write");

    // A NONE decided after a pick checks the words read for it. Aggregate y
    // has a bad config word and both heads, and EMPTY updates for both flows
    // are accepted with the request, so that they clear the heads after its
    // pick and before its decide.
    y = 2 * GROUP_SIZE + 5;
    register_write(1 + s, 2, 1 << 4);
    config_write(s, y, 'hFFFF, 'h7FFFFF, 0, 0);
    update_queue[0].push_back(update_word(s, y, OP_HEAD, 64));
    update_queue[1].push_back(update_word(s, y, OP_HEAD, 64));
    wait_updates(100);
    grant_log.delete();
    log_grants = 1;
    update_queue[0].push_back(update_word(s, y, OP_EMPTY, 0));
    update_queue[1].push_back(update_word(s, y, OP_EMPTY, 0));
    send(0, channel_of(s, 2, 0), 0);
    drain(200);
    log_grants = 0;
    word = (grant_log.size() > 0) ? grant_log[0].word : 0;
    expect_true(grant_log.size() == 1 && word[3:2] == ST_NONE && word[1] == 1,
                $sformatf("NONE after a pick of a bad config word: status %0d, parity error %0d", word[3:2], word[1]));
    ring_read(1 + s, 0, 1, value);
    expect_true(value[4:0] == 5'b10000, $sformatf("NONE after a pick of a bad config word: sticky bits %b", value[4:0]));
    register_write(1 + s, 1, 'h1F);
    config_write(s, y, 'hFFFF, 'h7FFFFF, 0, 0);

    // Config words 44, 172 and 300 (rows 44 and 172 of macro 0, row 44 of
    // macro 1), then the sweep after a core reset: its first write of each
    // table takes the inject bit, and later rows leave that word alone. The
    // model checks every response.
    ring_send(1, 1 + s, 5, 44, make_config(44, 2000, 5, 6));
    ring_send(1, 1 + s, 5, 172, make_config(172, 4000, 3, 4));
    ring_send(1, 1 + s, 5, 300, make_config(300, 3000, 1, 2));
    ring_send(0, 1 + s, 5, 44, 0);
    ring_send(0, 1 + s, 5, 172, 0);
    ring_send(0, 1 + s, 5, 300, 0);

    // Every shard takes the inject bits into its sweep. Word 0 of each table
    // then holds the only bad parity of its macro, which a row address bit
    // stuck either way would move or overwrite.
    for (int t = 0; t < SHARDS; t++) begin
      ring_send(1, 1 + t, 0, 2, 'h1F);
    end
    ring_wait_idle(4000);
    wait_ring(24);
    reset_core_port(20.0);
    wait_active();
    wait_core(40);
    for (int space = 2; space <= 5; space++) begin
      for (int t = 0; t < SHARDS; t++) begin
        ring_send(0, 1 + t, space, 0, 0);
      end
    end
    ring_send(0, 1 + s, 5, 172, 0);
    ring_send(0, 1 + s, 5, 300, 0);
    ring_send(0, 1 + s, 1, 127, 0);
    // the model leaves the token parity bit out, as it follows the time
    ring_read(1 + s, 1, 0, value);
    expect_true(value[63] == 1, "token word 0 keeps the parity inverted by the sweep");
    ring_read(1 + s, 0, 2, value);
    expect_true(value[4:0] == 0, "every inject bit cleared by the sweep");
  endtask

  //--------------------------------------------------------------------------
  // every flow backlogged at a core reset must be granted again
  task automatic expect_resynchronized(int limit);
    int granted_before [FLOWS];
    int missing;
    int waited;
    for (int x = 0; x < FLOWS; x++) begin
      granted_before[x] = bm_grants[x];
    end
    waited = 0;
    do begin
      missing = 0;
      for (int s = 0; s < SHARDS; s++) begin
        for (int g = 0; g < 4; g++) begin
          bit wanted;
          wanted = 0;
          for (int a = g * GROUP_SIZE; a < (g + 1) * GROUP_SIZE; a++) begin
            for (int f = 0; f < 2; f++) begin
              int x;
              x = flow_index(s, a, f);
              if (bm_count[x] > 0 && bm_grants[x] == granted_before[x]) begin
                wanted = 1;
                missing++;
              end
            end
          end
          if (wanted && request_queue[(s + g) % STREAMS].size() < 4) begin
            send((s + g) % STREAMS, channel_of(s, g, 0), 0);
          end
        end
      end
      wait_core(20);
      waited += 20;
    end while (missing > 0 && waited < limit);
    $display("after the reset %0d flows were resent as HEAD; %0d backlogged flows not granted again", resync_heads,
             missing);
    expect_true(missing == 0, "backlogged flows not granted again after the reset");
    drain(2000);
  endtask

  task automatic setup_reset_traffic();
    spread_backlog(8'hFF, 2, 400);
    wait_updates(2000);
    random_traffic(1500, 8'hFF, 2);
    wait_core(200);
  endtask

  // one more read when needed, so that the next access leaves the count of
  // ring accesses odd or even as wanted
  task automatic ring_count_parity(bit odd);
    longint unsigned value;
    if (ring_issued[0] == odd) begin
      ring_read(0, 0, 0, value);
    end
  endtask

  task automatic stop_traffic();
    for (int i = 0; i < STREAMS; i++) begin
      request_queue[i].delete();
    end
    drain(2000);
  endtask

  //--------------------------------------------------------------------------
  // ring accesses against short resets

  // Ring cycles that a response may take before we call the ring stuck.
  // An idle ring answers in about 80.
  localparam int RESPONSE_LIMIT = 400;

  // A ring reset long enough to reach every node; it frees a stuck ring
  task automatic free_ring();
    @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b0;
    wait_ring(8);
    #1;
    ring_rst_n = 1'b1;
    wait_ring(8);
  endtask

  // Waits for every packet in flight. One that never comes back leaves the
  // ring stuck, so after the report we free it with a ring reset.
  task automatic ring_wait_answered(string text, output bit answered);
    int waited;
    waited = 0;
    while (ring_answered < ring_issued && waited < RESPONSE_LIMIT) begin
      @(posedge ring_clk);
      waited++;
    end
    answered = ring_answered >= ring_issued;
    if (!answered) begin
      test_fail($sformatf("cycle %0d: %s: %0d ring packets not answered in %0d ring cycles", cycle, text,
                          ring_issued - ring_answered, RESPONSE_LIMIT));
      free_ring();
    end
  endtask

  // Waits for a ring edge that a core edge follows within 50 ps, so that
  // the accesses of a sweep meet the core clock at one phase. The phase of
  // the two clocks drifts by 42 ps a ring cycle at divider 9.
  task automatic align_to_core();
    realtime ring_time;
    do begin
      @(posedge ring_clk);
      ring_time = $realtime;
      @(posedge clk_east);
    end while ($realtime - ring_time > 0.05);
  endtask

  // Sends one packet and waits for the edge that takes its last word (m);
  // returns the time of that edge.
  task automatic ring_send_taken(bit write, int node, int space, int address, longint unsigned data, bit align,
                                 output realtime taken);
    int last_tx;
    ring_wait_idle(4000);
    if (align) begin
      align_to_core();
    end
    last_tx = ring_tx_edge;
    ring_send(write, node, space, address, data);
    while (ring_tx_edge == last_tx) begin
      @(posedge ring_clk);
      #0.01;
    end
    taken = $realtime - 0.01;
  endtask

  // One ring access with a core reset pulse at the port. The pulse falls
  // just after core edge `fall_edge` counted from ring edge m + `ring_edges`
  // (edge 1 is the first core edge after it, edge 0 the last one before),
  // and stays low over `span` core edges. Status -1: no response.
  task automatic access_across_core_pulse(bit write, int node, int space, int address, longint unsigned data,
                                          int ring_edges, int fall_edge, int span, real core_ns, string text,
                                          output int status, output longint unsigned value);
    int index;
    realtime taken;
    realtime target;
    bit answered;
    wait_active();
    wait_core(20);
    index = ring_responses.size();
    ring_send_taken(write, node, space, address, data, 1, taken);
    target = taken + ring_edges * ring_period_ns + (fall_edge - 1) * core_ns;
    do begin
      @(posedge clk_east);
    end while ($realtime <= target);
    #0.05;
    core_rst_n = 1'b0;
    repeat (span) @(posedge clk_east);
    #0.05;
    core_rst_n = 1'b1;
    ring_wait_answered(text, answered);
    status = response_status(index);
    value = (index < ring_responses.size()) ? ring_responses[index][63:0] : 0;
  endtask

  // Every access is answered, OK with the right value or RETRY, whatever
  // the reset does to the handshake into the core domain. A sweep stops at
  // its first stuck access, because only a ring reset frees the ring.
  task automatic core_pulse_sweep(string name, bit write, int node, int space, int address, longint unsigned data,
                                  longint unsigned expected, longint unsigned mask, int ring_edges,
                                  int offsets [$], int span, real core_ns);
    int status;
    longint unsigned value;
    string seen;
    seen = "";
    foreach (offsets[k]) begin
      string text;
      text = $sformatf("%s, core reset of width %0d from core edge %0d", name, span, offsets[k]);
      access_across_core_pulse(write, node, space, address, data, ring_edges, offsets[k], span, core_ns, text,
                               status, value);
      seen = {seen, $sformatf(" %0d:%0d", offsets[k], status)};
      if (status < 0) begin
        break;
      end
      expect_true(status == RS_OK || status == RS_RETRY, $sformatf("%s answered status %0d", text, status));
      expect_true(status != RS_OK || (value & mask) == (expected & mask),
                  $sformatf("%s answered OK with %016x, expected %016x", text, value, expected));
    end
    $display("%s: status by offset%s", name, seen);
  endtask

  // Short core resets during a ring access, at the port and, through the
  // top's fixed reset stages, at the shard partition's rst_n pin. Offsets
  // count core edges from the shard's handshake request (ring edge m + 7p +
  // 2), or from m for the top's register 2.
  task automatic core_pulse_accesses();
    real core_ns;
    longint unsigned word;
    int port_offsets [$] = '{-4, -2, 0, 4, 6, 8, 10};
    int top_offsets [$] = '{16, 18, 20, 22};
    int pin_read_offsets [$] = '{2, 6, 8, 10, 12};
    int pin_write_offsets [$] = '{7, 9, 11};
    measure_core_period(core_ns);
    word = model.default_config[0];

    // four core cycles at the port, a config read of shard 0
    core_pulse_sweep("shard 0 config read", 0, 1, 5, 3, 0, word, 64'h7FFF_FFFF_FFFF_FFFF, RING_HOP + 2,
                     port_offsets, 4, core_ns);

    // four core cycles at the port, the top's register 2
    core_pulse_sweep("top register 2 read", 0, 0, 0, 2, 0, longint'(model.tick_period), 64'hFFFF, 0, top_offsets,
                     4, core_ns);

    // The top's per-shard reset pipe turns a pulse over one core edge into
    // three cycles low at the shard's rst_n pin, from the second core edge
    // after the fall. cfg_hold rises at the fourth core edge after the
    // handshake request, so offset 2 + k puts the pin's fall k cycles after
    // cfg_hold. Reads and writes take turns over k = 0 and 4 to 10, and each
    // write stores the default config word, which the sweep writes anyway.
    core_pulse_sweep("shard 0 config read, rst_n pin low for 3 cycles", 0, 1, 5, 4, 0, word,
                     64'h7FFF_FFFF_FFFF_FFFF, RING_HOP + 2, pin_read_offsets, 1, core_ns);
    core_pulse_sweep("shard 0 config write, rst_n pin low for 3 cycles", 1, 1, 5, 4, word, word,
                     64'h7FFF_FFFF_FFFF_FFFF, RING_HOP + 2, pin_write_offsets, 1, core_ns);
    wait_active();
  endtask

  //--------------------------------------------------------------------------
  // accesses and resets while the core clock is stopped

  // While the PLL gives no clock, no core edge shows the core domain's
  // reset, so we tell the model once we have seen the clock stop.
  function automatic void core_clock_stopped();
    suspend = 1;
    suspend_until = 1 << 30;
    if (trace_on) begin
      $display("TR %0d STOP", cycle);
    end
    if (model.active) begin
      void_core("core clock stopped");
    end
  endfunction

  // set once no core edge has come for three ring cycles
  task automatic wait_clock_stop(int limit, output bit stopped);
    int last;
    int quiet;
    last = cycle;
    quiet = 0;
    for (int k = 0; k < limit && quiet < 3; k++) begin
      @(posedge ring_clk);
      quiet = (cycle == last) ? quiet + 1 : 0;
      last = cycle;
    end
    stopped = quiet >= 3;
  endtask

  // Writes PLL controls that stop the clock and reads the status until
  // lock has fallen.
  task automatic pll_stop(int control);
    int reads;
    longint unsigned value;
    ring_write(0, 0, 1, control);
    reads = 0;
    do begin
      ring_read(0, 0, 0, value);
      reads++;
    end while (value[0] && reads < 50);
    expect_true(!value[0], $sformatf("PLL still locked after PLL control %03x", control));
    core_clock_stopped();
  endtask

  // Writes PLL controls that start the clock, then polls lock and sweep.
  task automatic pll_start(int control);
    ring_write(0, 0, 1, control);
    pll_wait_running();
  endtask

  task automatic pll_wait_running();
    int reads;
    longint unsigned value;
    poll_status(0, 100, reads, value);
    expect_true(value[0] == 1, $sformatf("status %04x, PLL not locked again", value[15:0]));
    poll_status(1, 100, reads, value);
    wait_active();
    wait_core(100);
  endtask

  // from another divider back to the default controls
  task automatic pll_back_to_default();
    int resets;
    int reads;
    longint unsigned value;
    real period;
    resets = core_resets_seen;
    suspend = 1;
    suspend_until = 1 << 30;
    register_write(0, 1, PLL_DEFAULT);
    for (int waited = 0; waited < 4000 && core_resets_seen == resets; waited++) begin
      @(posedge ring_clk);
    end
    expect_true(core_resets_seen > resets, "the return to divider 9 did not reset the core");
    poll_status(0, 100, reads, value);
    wait_active();
    wait_core(100);
    measure_core_period(period);
    expect_true(period > 1.10 && period < 1.125, "PLL back at divider 9");
  endtask

  // One access, waited for, that must be answered RETRY
  task automatic stopped_access(string text, int node, int space, int address, output bit answered);
    int index;
    int status;
    ring_wait_idle(4000);
    index = ring_responses.size();
    ring_send(0, node, space, address, 0);
    ring_wait_answered(text, answered);
    status = response_status(index);
    if (answered) begin
      expect_true(status == RS_RETRY, $sformatf("%s answered status %0d, expected RETRY", text, status));
    end
  endtask

  // With the PLL disabled, or held by its reset bit, the shard's core
  // domain is in reset without a clock. Its accesses must still be
  // answered, RETRY, so that the master can restart the PLL. We wait for
  // each answer before the next access, as a master must.
  task automatic pll_stopped_access();
    bit answered;
    pll_stop(PLL_DEFAULT & ~(1 << 9));
    stopped_access("shard 3 register 3 read with the PLL disabled", 4, 0, 3, answered);
    if (answered) begin
      stopped_access("shard 3 config read with the PLL disabled", 4, 5, 9, answered);
    end
    pll_start(PLL_DEFAULT);

    pll_stop(PLL_DEFAULT | (1 << 10));
    stopped_access("shard 6 config read with the PLL reset bit set", 7, 5, 9, answered);
    pll_start(PLL_DEFAULT);
  endtask

  // The new divider with enable 0, a config read and a register read of
  // shard 0, and the enable, back to back. Every packet must come back and
  // the enable must restart the PLL at divider 8.
  task automatic pll_stopped_back_to_back();
    int first;
    int disabled;
    int enabled;
    bit stopped;
    bit answered;
    real period;
    disabled = 8 | (4 << 6);
    enabled = disabled | (1 << 9);
    ring_wait_idle(4000);
    first = ring_responses.size();
    ring_send(1, 0, 0, 1, disabled);
    ring_send(0, 1, 5, 2, 0);
    ring_send(0, 1, 0, 3, 0);
    ring_send(1, 0, 0, 1, enabled);
    wait_clock_stop(200, stopped);
    expect_true(stopped, "the core clock runs with the PLL disabled");
    core_clock_stopped();
    ring_wait_answered("PLL disabled and enabled around two shard 0 reads", answered);
    expect_true(response_status(first) == RS_OK && response_status(first + 1) == RS_RETRY
                && response_status(first + 2) == RS_RETRY && response_status(first + 3) == RS_OK,
                $sformatf("PLL disabled, shard 0 reads and PLL enabled answered %0d %0d %0d %0d, expected 0 1 1 0",
                          response_status(first), response_status(first + 1), response_status(first + 2),
                          response_status(first + 3)));
    if (answered) begin
      pll_wait_running();
    end else begin
      // the enable was lost with the stuck ring
      pll_start(enabled);
    end
    measure_core_period(period);
    $display("core period after the PLL was enabled behind two shard reads: %0.3f ns", period);
    expect_true(period > 1.23 && period < 1.27, "divider 8 gives 1.25 ns");
    pll_back_to_default();
  endtask

  // A PLL control write while the reference domain is in reset, 5 or more
  // ring cycles after ref_rst_n fell. We check the outcome that keeps the
  // write: it is answered OK, bit 2 of the status stays set until the
  // control flops take the value after the reset, and the PLL then runs at
  // divider 8.
  task automatic pll_write_in_reference_reset();
    int control;
    int index;
    int pending;
    int reads;
    int fall;
    bit stopped;
    bit answered;
    longint unsigned value;
    real period;
    control = 8 | (4 << 6) | (1 << 9);
    ring_wait_idle(4000);
    ref_rst_n = 1'b0;
    fall = ring_edge;
    wait_clock_stop(10, stopped);
    if (stopped) begin
      core_clock_stopped();
    end
    while (ring_edge < fall + 5) begin
      @(posedge ring_clk);
    end
    index = ring_responses.size();
    ring_send(1, 0, 0, 1, control);
    ring_wait_answered("PLL control write in a reference reset", answered);
    expect_true(response_status(index) == RS_OK,
                $sformatf("PLL control write in a reference reset answered %0d", response_status(index)));
    pending = 0;
    for (int k = 0; k < 5; k++) begin
      ring_read(0, 0, 0, value);
      pending += int'(value[2]);
    end
    expect_true(pending == 5, $sformatf("status bit 2 set in %0d of 5 reads in the reference reset", pending));
    @(posedge pll_ref_clk);
    ref_rst_n = 1'b1;
    wait_ring(40);
    reads = 0;
    do begin
      ring_read(0, 0, 0, value);
      reads++;
    end while (value[2:0] != 3'b011 && reads < 100);
    expect_true(value[2:0] == 3'b011, $sformatf("status %04x after the reference reset", value[15:0]));
    wait_active();
    wait_core(100);
    measure_core_period(period);
    $display("core period after a PLL control write in a reference reset: %0.3f ns", period);
    expect_true(period > 1.23 && period < 1.27,
                $sformatf("core period %0.3f ns, not divider 8, after a PLL control write in a reference reset",
                          period));
    ring_read(0, 0, 1, value);
    expect_true(value[10:0] == 11'(control), $sformatf("PLL control %03x after the reference reset", value[10:0]));
    if (period > 1.2) begin
      pll_back_to_default();
    end
  endtask

  // Every shard register returns to its default at a ring reset, also when
  // the core clock is stopped meanwhile (here by the PLL's enable), and the
  // sweep after the restart writes the default config word.
  task automatic ring_reset_clock_stopped();
    int shards [2] = '{0, 4};
    longint unsigned value;
    longint unsigned expected;
    int first;

    // registers away from their defaults
    foreach (shards[k]) begin
      ring_send(1, 1 + shards[k], 0, 2, 'h1F);
      for (int g = 0; g < 4; g++) begin
        ring_send(1, 1 + shards[k], 0, 3 + g, 700 + g);
      end
      ring_send(1, 1 + shards[k], 0, 7, 3000);
      ring_send(1, 1 + shards[k], 0, 8, make_config(100, 2000, 1, 2));
    end
    ring_wait_idle(4000);
    wait_ring(24);

    // a ring reset with the PLL disabled
    pll_stop(PLL_DEFAULT & ~(1 << 9));
    @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b0;
    wait_ring(6);
    #1;
    ring_rst_n = 1'b1;
    wait_ring(10);
    // the PLL keeps the controls that it last received
    pll_start(PLL_DEFAULT);
    wait_ring(24);

    // registers 1 to 8 and config word 0
    first = ring_responses.size();
    foreach (shards[k]) begin
      for (int r = 1; r <= 8; r++) begin
        ring_send(0, 1 + shards[k], 0, r, 0);
      end
      ring_send(0, 1 + shards[k], 5, 0, 0);
    end
    ring_wait_idle(4000);
    foreach (shards[k]) begin
      for (int r = 1; r <= 9; r++) begin
        int index;
        index = first + 9 * k + r - 1;
        value = (index < ring_responses.size()) ? ring_responses[index][63:0] : '1;
        case (r)
          3, 4, 5, 6: expected = QUANTUM_DEFAULT;
          7: expected = RATE_BLOCK_DEFAULT;
          8, 9: expected = make_config('hFFFF, 'h7FFFFF, 0, 0);
          default: expected = 0;
        endcase
        expect_true(response_status(index) == RS_OK && value[62:0] == expected[62:0],
                    $sformatf("shard %0d %s reads %016x after a ring reset with the core clock stopped, default %016x",
                              shards[k], (r < 9) ? $sformatf("register %0d", r) : "config word 0", value,
                              expected));
      end
    end
  endtask

  // A short ring reset while the answer of a read of shard s leaves the
  // ring. The master takes words again as soon as ring_rst_n rises, and
  // every word that it takes must belong to the reads sent after the reset:
  // register 3 of every shard, at its default.
  task automatic short_ring_reset(int s, int offset, int width, string mode);
    realtime taken;
    int cut;
    int bad;
    bit answered;
    bit [15:0] expected;
    string text;
    text = $sformatf("%sring reset of width %0d from edge m + 7p + %0d, shard %0d read", mode, width, offset, s);
    ring_send_taken(0, 1 + s, 0, 3, 0, mode == "", taken);
    cut = ring_tx_edge + RING_HOP * model.ring_place(s) + offset;
    while (ring_edge < cut) begin
      @(posedge ring_clk);
      #1;
    end
    ring_rst_n = 1'b0;
    wait_ring(width);
    #1;
    ring_rst_n = 1'b1;
    ring_out_ready = 1'b1;
    ring_rx_log.delete();
    ring_rx_logging = 1;
    for (int k = 0; k < SHARDS; k++) begin
      ring_send(0, 1 + k, 0, 3, 0);
    end
    ring_wait_answered(text, answered);
    wait_ring(20);
    ring_rx_logging = 0;
    bad = -1;
    for (int i = 0; i < 6 * SHARDS && bad < 0; i++) begin
      case (i % 6)
        0: expected = {1'b1, 1'b0, 2'(RS_OK), 4'(1 + i / 6), 8'h00};
        1: expected = 16'd3;
        5: expected = 16'(QUANTUM_DEFAULT);
        default: expected = 16'h0000;
      endcase
      if (i >= ring_rx_log.size() || ring_rx_log[i] != expected) begin
        bad = i;
      end
    end
    if (bad >= 0 || ring_rx_log.size() != 6 * SHARDS) begin
      test_fail($sformatf("cycle %0d: %s: %0d words after the reset for %0d sent, word %0d is %s, expected %04x",
                          cycle, text, ring_rx_log.size(), 6 * SHARDS, bad,
                          (bad >= 0 && bad < ring_rx_log.size()) ? $sformatf("%04x", ring_rx_log[bad]) : "missing",
                          expected));
    end
  endtask

  // Short ring resets at the end of the ring. In test mode ring_rst_n
  // passes no synchronizer, so a reset over one ring edge holds every
  // shard's ring_rst_n pin low for exactly one edge.
  task automatic short_ring_resets(bit test);
    int shard_list [$];
    int offset_list [$];
    int width_list [$];
    if (!test) begin
      shard_list = '{4, 4, 5};
      offset_list = '{7, 7, 14};
      width_list = '{2, 3, 2};
    end else begin
      shard_list = '{4, 5};
      offset_list = '{12, 17};
      width_list = '{1, 1};
    end
    foreach (shard_list[k]) begin
      short_ring_reset(shard_list[k], offset_list[k], width_list[k], test ? "test mode, " : "");
    end
  endtask

  task automatic test_core_reset();
    longint unsigned value;
    longint unsigned weights;
    int resets;
    weights = make_config('hFFFF, 'h7FFFFF, 3, 1);
    setup_reset_traffic();
    for (int round = 0; round < 2; round++) begin
      // odd: the last access is a register write; even: a table write
      if (round == 0) begin
        ring_count_parity(1);
        register_write(2, 7, 3000);
      end else begin
        register_write(2, 8, weights);
        ring_count_parity(0);
        config_write(1, 20, 5, 6000, 1, 1);
      end
      expect_true(ring_issued[0] == (round == 0), $sformatf("round %0d: ring access count %0d", round, ring_issued));
      resets = core_resets_seen;
      ring_wait_idle(4000);
      wait_core(7);
      reset_core_port(25.0);
      // a ring packet in the first ring cycle after the reset ends
      ring_send(0, 1, 5, 3, 0);
      wait_active();
      expect_true(core_resets_seen == resets + 1, "core reset seen once");
      ring_wait_idle(4000);
      wait_core(100);
      ring_read(2, 0, 7, value);
      expect_true(value[15:0] == 3000, "shard register keeps its value through a core reset");
      ring_read(2, 5, 20, value);
      expect_true(value == model.default_config[1], "config returns to the default after a core reset");
      if (round == 1) begin
        expect_true(value[62:0] == weights[62:0], "the sweep writes the default config register");
      end
      ring_read(2, 2, 10, value);
      expect_true(value[62:0] == 0, "deficit table swept to zero");
      expect_resynchronized(6000);
      if (round == 0) begin
        random_traffic(1500, 8'hFF, 2);
        wait_core(200);
      end
    end
    stop_traffic();
    arbiters_after_reset();
    short_core_reset(2.0, 0.0);
    short_core_reset(0.4, 0.1);
    core_pulse_accesses();
    test_clock();
  endtask

  // A core reset pulse of `low_ns`, starting `after_edge_ns` after a core
  // edge, while every stream has requests waiting. The sweep must follow in
  // full, with req_ready low until it is done. A pulse of 0.4 ns just after
  // an edge clears the synchronizer but is never sampled by an edge.
  task automatic short_core_reset(real low_ns, real after_edge_ns);
    int resets;
    for (int i = 0; i < STREAMS; i++) begin
      burst(i, i, 4'b1111, 60, cycle + 2);
    end
    wait_core(20);
    resets = core_resets_seen;
    #(after_edge_ns);
    reset_core_port(low_ns);
    wait_core(PORT_RESET_EDGES + 2);
    wait_active();
    expect_true(core_resets_seen == resets + 1, $sformatf("a %.1f ns core reset pulse was not seen as one reset",
                                                          low_ns));
    stop_traffic();
  endtask

  // A core reset under a request every cycle on stream 0: the ports take
  // one at each edge before the reset reaches them, and these are void.
  // Stream 0 was served last by every arbiter, which after the reset
  // serves stream 0 first.
  task automatic arbiters_after_reset();
    int requests;
    for (int s = 0; s < SHARDS; s++) begin
      send(0, channel_of(s, 0, 0), cycle + 2);
    end
    drain(400);
    requests = void_requests;
    for (int k = 0; k < 40; k++) begin
      send(0, channel_of(k % SHARDS, 0, 1), cycle + 2 + k);
    end
    wait_core(20);
    core_rst_n = 1'b0;
    wait_core(8);
    request_queue[0].delete();
    wait_core(10);
    core_rst_n = 1'b1;
    wait_active();
    expect_true(void_requests == requests + PORT_RESET_EDGES,
                $sformatf("%0d requests taken in the edges before the reset reached the ports, expected %0d",
                          void_requests - requests, PORT_RESET_EDGES));
    wait_core(20);
    for (int s = 0; s < SHARDS; s++) begin
      grant_log.delete();
      log_grants = 1;
      for (int i = 0; i < STREAMS; i++) begin
        send(i, channel_of(s, i, 0), cycle + 2);
      end
      drain(200);
      log_grants = 0;
      expect_true(grant_log.size() == STREAMS, $sformatf("shard %0d: %0d grants for four requests", s,
                                                         grant_log.size()));
      foreach (grant_log[k]) begin
        expect_true(grant_log[k].cycle - grant_log[k].accepted == LATENCY_MIN + grant_log[k].stream,
                    $sformatf("shard %0d after a core reset: stream %0d waited %0d cycles", s, grant_log[k].stream,
                              grant_log[k].cycle - grant_log[k].accepted - LATENCY_MIN));
      end
    end
  endtask

  task automatic test_ring_reset();
    longint unsigned value;
    int resets;
    setup_reset_traffic();
    config_write(1, 30, 77, 9000, 2, 3);
    for (int round = 0; round < 2; round++) begin
      register_write(7, 7, 3000);
      // the last transfer before the reset crosses to the reference domain
      ring_count_parity(round == 0);
      register_write(0, 1, 9 | (3 << 6) | (1 << 9));
      expect_true(ring_issued[0] == (round == 0), $sformatf("round %0d: ring access count %0d", round, ring_issued));
      resets = core_resets_seen;

      // a read still in flight is dropped by the reset
      ring_send(0, 5, 0, 3, 0);
      wait_ring(12);
      ring_rst_n = 1'b0;
      #50;
      @(posedge ring_clk);
      ring_rst_n = 1'b1;
      ring_send(0, 0, 0, 1, 0);
      @(posedge clk_east);
      bm_add(4, 77 + round, 0, 1, 300);
      send(3, channel_of(4, 0, 1), 0);
      ring_wait_idle(4000);
      wait_ring(30);

      ring_read(0, 0, 1, value);
      expect_true(value[10:0] == 11'(PLL_DEFAULT), $sformatf("PLL control register %03x after a ring reset", value));
      ring_read(7, 0, 7, value);
      expect_true(value[15:0] == RATE_BLOCK_DEFAULT, "shard register default after a ring reset");
      ring_read(0, 0, 0, value);
      expect_true(value[0] == 1, "PLL still locked after a ring reset");
      ring_read(2, 5, 30, value);
      expect_true(value[62:0] == (make_config(77, 9000, 2, 3) & 64'h7FFF_FFFF_FFFF_FFFF),
                  "config table unchanged by a ring reset");
      expect_true(core_resets_seen == resets, "a ring reset reached the core");
      wait_core(500);
    end
    stop_traffic();
    table_write_cut(0, 40);
    table_write_cut(4, 41);
    ring_reset_clock_stopped();
    short_ring_resets(0);
    ring_release();
    short_ring_resets(1);
  endtask

  // A table write cut by a ring reset lands once its shard has passed it to
  // the core domain. On an idle ring that holds when ring_rst_n falls after
  // edge m + 7p - 1, where m is the edge that takes the write's last word
  // and p the shard's place on the ring. We cut one write a ring cycle too
  // early and one just in time, and read config word a back after each.
  task automatic table_write_cut(int s, int a);
    longint unsigned value;
    longint unsigned expected;
    longint unsigned word;
    int last_tx;
    int cut;
    expected = model.config_table[s][a];
    for (int late = 0; late < 2; late++) begin
      word = make_config(20 + late, 5000 + s, 3, late);
      ring_wait_idle(4000);
      last_tx = ring_tx_edge;
      ring_send(1, 1 + s, 5, a, word);
      while (ring_tx_edge == last_tx) begin
        @(posedge ring_clk);
        #1;
      end
      cut = ring_tx_edge + RING_HOP * model.ring_place(s) + 1 + late;
      while (ring_edge < cut) begin
        @(posedge ring_clk);
        #1;
      end
      expect_true(ring_edge == cut, $sformatf("shard %0d: ring reset after edge %0d, wanted %0d", s, ring_edge, cut));
      ring_rst_n = 1'b0;
      wait_ring(3);
      #1;
      ring_rst_n = 1'b1;
      wait_ring(10);
      if (late) begin
        expected = word;
      end
      ring_read(1 + s, 5, a, value);
      expect_true(value[62:0] == expected[62:0],
                  $sformatf("shard %0d: config word %0d is %016x after a write cut %0s, expected %016x", s, a, value,
                            late ? "in time" : "too early", expected));
    end
  endtask

  // Test mode selects test_clk as the core clock. We switch while both
  // clocks are low, so that the mux makes no edge.
  task automatic enter_test_mode();
    @(negedge test_clk);
    @(negedge clk_east);
    test_mode = 1'b1;
  endtask

  // Runs last in core_reset, as the clock stays on test_clk.
  task automatic test_clock();
    real period;
    int followed;
    int resets;
    int rate;
    spread_backlog(8'h11, 3, 300);
    wait_updates(2000);
    enter_test_mode();

    // clk_east follows test_clk edge for edge
    followed = 0;
    for (int k = 0; k < 20; k++) begin
      @(posedge test_clk);
      #0.05;
      followed += int'(clk_east === 1'b1);
      @(negedge test_clk);
      #0.05;
      followed += int'(clk_east === 1'b0);
    end
    expect_true(followed == 40, $sformatf("clk_east followed %0d of 40 test_clk edges in test mode", followed));
    measure_core_period(period);
    $display("core period in test mode: %0.3f ns", period);
    expect_true(period > 9.9 && period < 10.1, "test_clk at 10 ns gives a 10 ns core period in test mode");

    // traffic on the test clock
    saturated_window(0, 0, 4'b0001, 150, rate);
    saturated_window(1, 0, 4'b1111, 150, rate);
    saturated_window(2, 4, 4'b0100, 100, rate);
    random_traffic(80, 8'h11, 2);
    drain(3000);

    // a core reset bypasses the synchronizer in test mode
    resets = core_resets_seen;
    reset_core_port(30.0);
    wait_core(PORT_RESET_EDGES + 2);
    wait_active();
    expect_true(core_resets_seen == resets + 1, "core reset in test mode seen once");
    expect_resynchronized(6000);
    saturated_window(3, 0, 4'b0001, 100, rate);
    random_traffic(60, 8'h11, 2);
    drain(3000);
  endtask

  // Edges of ring_clk from a ring reset's release to ring_in_ready, counting
  // the first edge that samples ring_rst_n high as one.
  task automatic ring_release_edges(output int edges);
    @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b0;
    wait_ring(3);
    #1;
    ring_rst_n = 1'b1;
    edges = 0;
    while (ring_in_ready !== 1'b1 && edges < 20) begin
      @(posedge ring_clk);
      #1;
      edges++;
    end
  endtask

  // The ring reset leaves the ring logic through a two-flop synchronizer,
  // which test mode bypasses, so its release takes exactly two ring edges
  // more in functional mode. Runs last in ring_reset, as it ends in test
  // mode.
  task automatic ring_release();
    int functional [2];
    int bypassed;
    longint unsigned value;
    for (int k = 0; k < 2; k++) begin
      ring_release_edges(functional[k]);
      wait_ring(4);
      ring_read(0, 0, 2, value);
      expect_true(value[15:0] == TICK_DEFAULT, "tick period register default after a ring reset");
    end
    enter_test_mode();
    ring_release_edges(bypassed);
    wait_ring(4);
    ring_read(0, 0, 1, value);
    expect_true(value[10:0] == 11'(PLL_DEFAULT), "PLL control register default after a ring reset in test mode");
    $display("ring_in_ready rose %0d and %0d ring edges after the release, %0d in test mode", functional[0],
             functional[1], bypassed);
    expect_true(functional[0] == functional[1], "the ring release takes the same number of edges each time");
    expect_true(functional[0] == bypassed + 2,
                "the ring release takes two ring edges more through the synchronizer than in test mode");
  endtask

  task automatic measure_core_period(output real period_ns);
    realtime start;
    @(posedge clk_east);
    start = $realtime;
    repeat (90) @(posedge clk_east);
    period_ns = ($realtime - start) / 90.0;
  endtask

  task automatic test_ref_reset();
    longint unsigned value;
    int resets;
    real period;
    setup_reset_traffic();
    for (int round = 0; round < 2; round++) begin
      int control;
      // odd: bandwidth only; even: divider 8, which restarts the PLL at once
      control = (round == 0) ? (9 | (3 << 6) | (1 << 9)) : (8 | (4 << 6) | (1 << 9));
      ring_count_parity(round == 0);
      resets = core_resets_seen;
      if (round == 1) begin
        // the divider change restarts the PLL, a core reset through lock
        suspend = 1;
        suspend_until = 1 << 30;
      end
      register_write(0, 1, control);
      expect_true(ring_issued[0] == (round == 0), $sformatf("round %0d: ring access count %0d", round, ring_issued));
      if (round == 1) begin
        for (int waited = 0; waited < 4000 && core_resets_seen == resets; waited++) begin
          @(posedge ring_clk);
        end
        expect_true(core_resets_seen > resets, "a divider change restarts the PLL and resets the core");
        wait_active();
        wait_core(100);
        measure_core_period(period);
        $display("core period with divider 8: %0.3f ns", period);
        expect_true(period > 1.23 && period < 1.27, "divider 8 gives 1.25 ns");
        expect_resynchronized(6000);
        random_traffic(1500, 8'hFF, 2);
        wait_core(200);
      end
      resets = core_resets_seen;
      ref_rst_n = 1'b0;
      #50;
      @(posedge pll_ref_clk);
      ref_rst_n = 1'b1;
      ring_send(0, 0, 0, 0, 0);
      wait_core(400);
      wait_active();
      expect_true(core_resets_seen > resets, "a reference reset restarts the PLL and resets the core");
      ring_wait_idle(4000);
      wait_core(100);
      measure_core_period(period);
      $display("core period after the reference reset: %0.3f ns", period);
      expect_true(period > 1.10 && period < 1.125, "PLL back at divider 9 after a reference reset");
      ring_read(0, 0, 1, value);
      expect_true(value[10:0] == 11'(control), "PLL control register keeps its value through a reference reset");
      ring_read(0, 0, 0, value);
      expect_true(value[0] == 1 && value[2] == 0, $sformatf("status %04x after the reference reset", value[15:0]));
      expect_resynchronized(6000);
      if (round == 0) begin
        random_traffic(1500, 8'hFF, 2);
        wait_core(200);
      end
    end
    stop_traffic();
    pll_reset_bit();
    pll_program_disabled();
    pll_stopped_access();
    pll_stopped_back_to_back();
    pll_write_in_reference_reset();
  endtask

  // The PLL reset bit of the control register stops the PLL, which loses
  // lock and so resets the core. Clearing it lets the PLL lock again.
  task automatic pll_reset_bit();
    int resets;
    longint unsigned value;
    resets = core_resets_seen;
    suspend = 1;
    suspend_until = 1 << 30;
    register_write(0, 1, PLL_DEFAULT | (1 << 10));
    wait_ring(40);
    register_write(0, 1, PLL_DEFAULT);
    for (int waited = 0; waited < 4000 && core_resets_seen == resets; waited++) begin
      @(posedge ring_clk);
    end
    expect_true(core_resets_seen > resets, "the PLL reset bit did not reset the core");
    wait_active();
    wait_core(100);
    ring_read(0, 0, 0, value);
    expect_true(value[0] == 1, "PLL not locked again after its reset bit was cleared");
  endtask

  // poll one status bit
  task automatic poll_status(int position, int limit, output int reads, output longint unsigned value);
    reads = 0;
    do begin
      ring_read(0, 0, 0, value);
      reads++;
    end while (value[position] != 1'b1 && reads < limit);
  endtask

  // The programming sequence of the integration notes: a new divider
  // written with the PLL disabled, then the enable, lock and sweep polled
  // over the ring, and traffic on the new core clock. Ends at the default.
  task automatic pll_program_disabled();
    int divider;
    int disabled;
    int enabled;
    int resets;
    int index;
    int reads;
    int stopped_cycle;
    longint unsigned value;
    real period;
    divider = 8;
    disabled = divider | (4 << 6);
    enabled = disabled | (1 << 9);

    // default divider, locked
    wait_core(100);
    ring_read(0, 0, 1, value);
    expect_true(value[10:0] == 11'(PLL_DEFAULT), $sformatf("PLL control %03x before programming", value[10:0]));
    ring_read(0, 0, 0, value);
    expect_true(value[0] == 1 && value[2] == 0, $sformatf("status %04x before programming", value[15:0]));
    measure_core_period(period);
    expect_true(period > 1.10 && period < 1.125, "divider 9 gives 1.111 ns before programming");

    // new divider, PLL disabled
    resets = core_resets_seen;
    suspend = 1;
    suspend_until = 1 << 30;
    ring_write(0, 0, 1, disabled);
    stopped_cycle = cycle;
    wait_ring(40);
    expect_true(cycle == stopped_cycle, $sformatf("%0d core edges with the PLL disabled", cycle - stopped_cycle));

    // We send the status read right ahead of the enable write, without
    // waiting for its answer, so that the answer arrives after the restart.
    // The bench and the replay check ring answers at core edges, and one
    // that arrives while the clock is stopped is checked before the lock
    // reset shows on upd_resync.
    index = ring_responses.size();
    ring_send(0, 0, 0, 0, 0);
    ring_send(1, 0, 0, 1, enabled);
    ring_wait_idle(4000);
    value = (ring_responses.size() > index) ? ring_responses[index][63:0] : '1;
    expect_true(response_status(index) == RS_OK && value[0] == 0 && value[2] == 0,
                $sformatf("status %04x with the PLL disabled, answered %0d", value[15:0], response_status(index)));
    expect_true(response_status(index + 1) == RS_OK,
                $sformatf("PLL enable write answered %0d", response_status(index + 1)));

    // lock and sweep
    poll_status(0, 100, reads, value);
    $display("PLL locked with divider %0d after %0d status reads", divider, reads);
    expect_true(value[0] == 1, $sformatf("status %04x, PLL not locked after the enable", value[15:0]));
    poll_status(1, 100, reads, value);
    expect_true(value[1] == 1, $sformatf("status %04x, sweep not done after the PLL locked", value[15:0]));
    expect_true(core_resets_seen > resets, "disabling the PLL did not reset the core");
    wait_active();
    wait_core(100);

    // traffic on the new clock
    measure_core_period(period);
    $display("core period with divider %0d programmed while disabled: %0.3f ns", divider, period);
    expect_true(period > 1.23 && period < 1.27, "divider 8 gives 1.25 ns");
    ring_read(0, 0, 1, value);
    expect_true(value[10:0] == 11'(enabled), $sformatf("PLL control %03x after the enable", value[10:0]));
    expect_resynchronized(6000);
    random_traffic(600, 8'hFF, 2);
    drain(4000);

    // back to the default
    resets = core_resets_seen;
    suspend = 1;
    suspend_until = 1 << 30;
    register_write(0, 1, PLL_DEFAULT);
    for (int waited = 0; waited < 4000 && core_resets_seen == resets; waited++) begin
      @(posedge ring_clk);
    end
    expect_true(core_resets_seen > resets, "the return to divider 9 did not reset the core");
    poll_status(0, 100, reads, value);
    $display("PLL locked again at its default after %0d status reads", reads);
    expect_true(value[0] == 1, $sformatf("status %04x, PLL not locked again at its default", value[15:0]));
    wait_active();
    wait_core(100);
    measure_core_period(period);
    $display("core period back at the default: %0.3f ns", period);
    expect_true(period > 1.10 && period < 1.125, "PLL back at divider 9");
    expect_resynchronized(6000);
  endtask
