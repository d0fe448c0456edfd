// Testbench scoreboard model of brocket-asfs, stepped once per core cycle
package asfs_tb_pkg;

  localparam int SHARDS = 8;
  localparam int STREAMS = 4;
  localparam int AGGREGATES = 384;
  localparam int GROUP_SIZE = AGGREGATES / 4;
  localparam int CREDITS = 16;
  localparam int TO_PORT = 10;

  localparam int ST_NONE = 0;
  localparam int ST_GRANT = 1;
  localparam int ST_RATE = 2;

  localparam int OP_HEAD = 1;
  localparam int OP_EMPTY = 2;

  localparam int TB_TOKEN = 0;
  localparam int TB_DEFICIT = 1;
  localparam int TB_HEAD_L = 2;
  localparam int TB_HEAD_C = 3;
  localparam int TB_CONFIG = 4;

  localparam int RS_OK = 0;
  localparam int RS_RETRY = 1;
  localparam int RS_ERROR = 2;

  localparam int PLL_DEFAULT = 9 | (4 << 6) | (1 << 9);
  localparam int TICK_DEFAULT = 16;
  localparam int QUANTUM_DEFAULT = 1500;
  localparam int RATE_BLOCK_DEFAULT = 2048;

  // ring edges from one node taking a packet's last word to the next node
  // taking it, on an otherwise idle ring
  localparam int RING_HOP = 7;
  // table sweep after a core reset, in core cycles
  localparam int SWEEP_CYCLES = 256;

  function automatic bit parity64(longint unsigned value);
    return ^value;
  endfunction

  function automatic int wrap_signed(longint value, int bits);
    longint unsigned mask;
    longint unsigned raw;
    mask = (64'd1 << bits) - 1;
    raw = longint'(value) & mask;
    if (raw[bits-1]) begin
      return int'(longint'(raw) - (longint'(1) << bits));
    end
    return int'(raw);
  endfunction

  function automatic int sat16(int value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return value;
  endfunction

  function automatic int sat15(int value);
    if (value > 16383) begin
      return 16383;
    end
    if (value < -16384) begin
      return -16384;
    end
    return value;
  endfunction

  function automatic longint unsigned make_config(int rate, int burst, int weight_l, int weight_c);
    longint unsigned word;
    word = longint'(rate & 'hFFFF);
    word |= longint'(burst & 'h7FFFFF) << 16;
    word |= longint'(weight_l & 'hF) << 39;
    word |= longint'(weight_c & 'hF) << 43;
    word[63] = parity64(word);
    return word;
  endfunction

  function automatic longint unsigned make_grant(int channel, int aggregate, int flow, int length,
                                                 int status, int parity_error);
    longint unsigned word;
    word = longint'(channel & 'hFF) << 32;
    word |= longint'(aggregate & 'h1FFF) << 19;
    word |= longint'(flow & 1) << 18;
    word |= longint'(length & 'h3FFF) << 4;
    word |= longint'(status & 3) << 2;
    word |= longint'(parity_error & 1) << 1;
    return word;
  endfunction

  function automatic string grant_text(longint unsigned word);
    return $sformatf("ch %02x agg %0d.%0d flow %0d len %0d status %0d perr %0d",
                     word[39:32], word[31:29], word[28:19], word[18], word[17:4], word[3:2], word[1]);
  endfunction

  // ring packet as sent, with the response the model expects
  class ring_access;
    bit [15:0] words[6];
    int sent;
    bit response_bit;
    bit write;
    int node;
    int space;
    int address;
    longint unsigned data;
    int status;
    longint unsigned value;
    longint unsigned mask;
    bit placed;
    bit table_access;
    int taken_edge;

    function new(bit [15:0] packet[6], int cycle, int ring_edge);
      for (int i = 0; i < 6; i++) begin
        words[i] = packet[i];
      end
      sent = cycle;
      taken_edge = ring_edge;
      response_bit = packet[0][15];
      write = packet[0][14];
      node = int'(packet[0][11:8]);
      space = int'(packet[0][7:4]);
      address = int'(packet[1]);
      data = {packet[2], packet[3], packet[4], packet[5]};
      status = RS_OK;
      value = 0;
      mask = '1;
      placed = 0;
      table_access = node >= 1 && node <= SHARDS && space != 0;
    endfunction
  endclass

  // one pipeline slot of a shard
  typedef struct {
    int dispatch;
    bit ring;
    int stream;
    int channel;
    int group;
    int aggregate;
    bit new_turn;
    int rate;
    int burst;
    int weight_l;
    int weight_c;
    bit config_error;
    int length_l;
    int length_c;
    bit head_error_l;
    bit head_error_c;
    int token_row;
    int deficit_row;
    int config_row;
    longint unsigned word;
  } slot_t;

  typedef struct {
    int edge_cycle;
    int flow;
    int aggregate;
    int length;
    bit set;
  } head_event_t;

  typedef struct {
    int visible;
    longint unsigned word;
  } fifo_entry_t;

  class asfs_ref_model;
    // shard tables and flops
    int tokens[SHARDS][AGGREGATES];
    int last_time[SHARDS][AGGREGATES];
    int deficit[SHARDS][AGGREGATES];
    int flow_deficit[SHARDS][AGGREGATES];
    longint unsigned config_table[SHARDS][AGGREGATES];
    int head_length[SHARDS][2][AGGREGATES];
    bit bad_token[SHARDS][AGGREGATES];
    bit bad_deficit[SHARDS][AGGREGATES/2];
    bit bad_config[SHARDS][AGGREGATES];
    bit bad_head[SHARDS][2][AGGREGATES];
    bit head_known[SHARDS][2][AGGREGATES];
    int head_early[SHARDS][2][AGGREGATES];
    bit rate_blocked[SHARDS][AGGREGATES];
    bit open_turn[SHARDS][AGGREGATES];
    int rounds[SHARDS][AGGREGATES];
    bit fresh[SHARDS][AGGREGATES];
    bit empty[SHARDS][2][AGGREGATES];
    int current[SHARDS][4];
    int resume_start[SHARDS][4];
    longint pointer_travel[SHARDS][4];
    slot_t pipe[SHARDS][16];
    bit pipe_valid[SHARDS][16];
    ring_access pipe_access[SHARDS][16];
    head_event_t head_writes[SHARDS][$];
    head_event_t known_events[SHARDS][$];
    head_event_t early_starts[SHARDS][$];
    head_event_t early_stops[SHARDS][$];
    bit lower_mask[SHARDS][AGGREGATES];
    bit lower_any[SHARDS];
    bit lower_next_mask[SHARDS][AGGREGATES];
    bit lower_next_any[SHARDS];

    // shard registers
    int quantum[SHARDS][4];
    int rate_block_period[SHARDS];
    longint unsigned default_config[SHARDS];
    int inject[SHARDS];
    int sticky[SHARDS];

    // top
    int pll_control;
    int tick_period;
    bit active;
    int first_ready;
    int tick_offset;
    int rate_block_start;
    int tick_count;
    int time_value;
    int time_cycle;
    int time_history[64];
    int rate_block_count[SHARDS];
    int rate_block_next;
    bit slot_valid[STREAMS];
    int slot_channel[STREAMS];
    int round_robin[SHARDS];
    int hold[SHARDS];
    int outstanding[STREAMS];
    int returning[STREAMS];
    fifo_entry_t fifo[STREAMS][$];
    int winner[SHARDS];
    ring_access ring_outstanding[$];
    ring_access pending_table[SHARDS][$];
    longint unsigned expected_grant[STREAMS];
    bit expected_valid[STREAMS];
    int config_hits;

    // end-of-cycle work of one shard step
    bit eoc_open_set_valid;
    int eoc_open_set;
    int eoc_open_clear;
    int eoc_current_group;
    int eoc_current;
    int eoc_resume_group;
    int eoc_resume;
    int eoc_circuits_group;
    int eoc_circuits;
    int eoc_settled;
    int eoc_settled_rounds;
    int eoc_known_clear_flow;
    int eoc_known_clear;
    int eoc_rate_set;

    function new();
      pll_control = PLL_DEFAULT;
      tick_period = TICK_DEFAULT;
      tick_offset = 256;
      rate_block_start = -1;
      config_hits = 0;
      active = 0;
      first_ready = -1;
      for (int s = 0; s < SHARDS; s++) begin
        registers_default(s);
      end
      core_reset();
      for (int s = 0; s < SHARDS; s++) begin
        sweep(s);
      end
    endfunction

    function void registers_default(int s);
      for (int g = 0; g < 4; g++) begin
        quantum[s][g] = QUANTUM_DEFAULT;
      end
      rate_block_period[s] = RATE_BLOCK_DEFAULT;
      default_config[s] = make_config('hFFFF, 'h7FFFFF, 0, 0);
      inject[s] = 0;
      sticky[s] = 0;
    endfunction

    // place of shard s on the ring, counted from the top node
    function int ring_place(int s);
      return (s < 4) ? s + 1 : 12 - s;
    endfunction

    // A ring reset that falls after ring edge `ring_edge`. A table write that
    // its shard has already passed to the core domain still lands. Only the
    // oldest packet is followed, and only when it is the one in flight.
    function void ring_reset(int ring_edge);
      if (ring_outstanding.size() == 1 && active) begin
        ring_access access;
        access = ring_outstanding[0];
        if (access.table_access && access.write && !access.response_bit && !access.placed) begin
          int s;
          s = access.node - 1;
          if (ring_edge >= access.taken_edge + RING_HOP * ring_place(s) + 2 && table_write_valid(access)) begin
            ring_s1(s, access, -1);
            ring_s4(s, access, -1);
            access.placed = 1;
          end
        end
      end
      pll_control = PLL_DEFAULT;
      tick_period = TICK_DEFAULT;
      for (int s = 0; s < SHARDS; s++) begin
        registers_default(s);
        pending_table[s].delete();
      end
      ring_outstanding.delete();
    endfunction

    function bit table_write_valid(ring_access access);
      int limit;
      case (access.space)
        1: limit = AGGREGATES;
        2: limit = AGGREGATES / 2;
        5: limit = AGGREGATES;
        default: limit = 0;
      endcase
      return access.address < limit;
    endfunction

    function void core_reset();
      active = 0;
      for (int i = 0; i < STREAMS; i++) begin
        slot_valid[i] = 0;
        outstanding[i] = 0;
        returning[i] = 0;
        fifo[i].delete();
      end
      for (int s = 0; s < SHARDS; s++) begin
        round_robin[s] = STREAMS - 1;
        hold[s] = -100;
        for (int k = 0; k < 16; k++) begin
          pipe_valid[s][k] = 0;
        end
        head_writes[s].delete();
        known_events[s].delete();
        early_starts[s].delete();
        early_stops[s].delete();
        lower_any[s] = 0;
        lower_next_any[s] = 0;
      end
    endfunction

    function void sweep(int s);
      for (int a = 0; a < AGGREGATES; a++) begin
        tokens[s][a] = 0;
        last_time[s][a] = 0;
        deficit[s][a] = 0;
        flow_deficit[s][a] = 0;
        config_table[s][a] = default_config[s];
        head_length[s][0][a] = 0;
        head_length[s][1][a] = 0;
        bad_token[s][a] = 0;
        bad_config[s][a] = 0;
        bad_head[s][0][a] = 0;
        bad_head[s][1][a] = 0;
        head_known[s][0][a] = 0;
        head_known[s][1][a] = 0;
        head_early[s][0][a] = 0;
        head_early[s][1][a] = 0;
        rate_blocked[s][a] = 0;
        open_turn[s][a] = 0;
        rounds[s][a] = 0;
        fresh[s][a] = 0;
        empty[s][0][a] = 1;
        empty[s][1][a] = 1;
        lower_mask[s][a] = 0;
        lower_next_mask[s][a] = 0;
      end
      for (int r = 0; r < AGGREGATES / 2; r++) begin
        bad_deficit[s][r] = 0;
      end
      for (int g = 0; g < 4; g++) begin
        current[s][g] = g * GROUP_SIZE;
        resume_start[s][g] = g * GROUP_SIZE;
        pointer_travel[s][g] = 0;
      end
      // a pending inject bit takes the sweep's first write, row 0
      bad_token[s][0] = consume_inject(s, TB_TOKEN);
      bad_deficit[s][0] = consume_inject(s, TB_DEFICIT);
      bad_head[s][0][0] = consume_inject(s, TB_HEAD_L);
      bad_head[s][1][0] = consume_inject(s, TB_HEAD_C);
      bad_config[s][0] = consume_inject(s, TB_CONFIG);
    endfunction

    // tick_offset counts the core cycles from the reset to the first ready cycle
    function void sweep_done(int cycle);
      active = 1;
      first_ready = cycle;
      tick_count = tick_offset % tick_period;
      time_value = (tick_offset / tick_period) & 'hFFFF;
      time_cycle = cycle;
      rate_block_next = cycle;
      for (int s = 0; s < SHARDS; s++) begin
        sweep(s);
        rate_block_count[s] = (rate_block_start < 0) ? 0 : rate_block_start % rate_block_period[s];
      end
    endfunction

    // The tick and rate-block counts end in a cycle in which they are P - 1
    // or more, so a write of P takes effect from the count as it stands.
    function void advance_time(int cycle);
      while (time_cycle <= cycle) begin
        time_history[time_cycle & 63] = time_value;
        if (tick_count >= tick_period - 1) begin
          time_value = (time_value + 1) & 'hFFFF;
          tick_count = 0;
        end else begin
          tick_count++;
        end
        time_cycle++;
      end
    endfunction

    function int now_of(int cycle);
      if (first_ready < 0 || cycle < first_ready) begin
        return 0;
      end
      advance_time(cycle);
      return time_history[cycle & 63];
    endfunction

    // The count runs from 0 after a core reset; rate_block_start is its
    // value in the first ready cycle, -1 while it is not known.
    function bit rate_block_clear(int s, int cycle);
      bit clear;
      if (rate_block_start < 0 || first_ready < 0 || cycle < first_ready) begin
        return 0;
      end
      clear = rate_block_count[s] >= rate_block_period[s] - 1;
      rate_block_count[s] = clear ? 0 : rate_block_count[s] + 1;
      rate_block_next = cycle + 1;
      return clear;
    endfunction

    // first cycle from `from` on at whose end the rate-blocked bits clear,
    // with the period as it stands
    function int next_rate_clear(int s, int from);
      int count;
      count = rate_block_count[s];
      for (int n = rate_block_next; ; n++) begin
        if (count >= rate_block_period[s] - 1) begin
          if (n >= from) begin
            return n;
          end
          count = 0;
        end else begin
          count++;
        end
      end
    endfunction

    function bit consume_inject(int s, int which);
      if (inject[s][which]) begin
        inject[s][which] = 1'b0;
        return 1;
      end
      return 0;
    endfunction

    function bit slot_at(int s, int dispatch);
      int index;
      index = dispatch & 15;
      return pipe_valid[s][index] && pipe[s][index].dispatch == dispatch;
    endfunction

    // an older slot at distance 1 to 4 wrote this row
    function bit forwarded(int s, int dispatch, int which, int row);
      for (int distance = 1; distance <= 4; distance++) begin
        int index;
        if (!slot_at(s, dispatch - distance)) begin
          continue;
        end
        index = (dispatch - distance) & 15;
        if (which == TB_TOKEN && pipe[s][index].token_row == row) begin
          return 1;
        end
        if (which == TB_DEFICIT && pipe[s][index].deficit_row == row) begin
          return 1;
        end
        if (which == TB_CONFIG && pipe[s][index].config_row == row) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function int inflight(int s, int dispatch, int a);
      int count;
      count = 0;
      for (int distance = 1; distance <= 3; distance++) begin
        int index;
        if (!slot_at(s, dispatch - distance)) begin
          continue;
        end
        index = (dispatch - distance) & 15;
        if (!pipe[s][index].ring && pipe[s][index].aggregate == a) begin
          count++;
        end
      end
      return count;
    endfunction

    // the picker counts a HEAD three cycles before its head-known bit is set
    function bit heads_free(int s, int dispatch, int a);
      int heads;
      heads = int'(head_known[s][0][a] || head_early[s][0][a] > 0)
              + int'(head_known[s][1][a] || head_early[s][1][a] > 0);
      return heads > inflight(s, dispatch, a) && !rate_blocked[s][a];
    endfunction

    // pick, S1
    function void pick(int s, int index, int cycle);
      int group;
      int base;
      int offset;
      int chosen;
      int mode;
      int circuits;
      int resume_offset;
      group = pipe[s][index].group;
      base = group * GROUP_SIZE;
      offset = current[s][group] - base;
      resume_offset = resume_start[s][group] - base;
      chosen = -1;
      mode = 0;
      for (int i = 0; i < GROUP_SIZE; i++) begin
        int a;
        a = base + (resume_offset + i) % GROUP_SIZE;
        if (open_turn[s][a] && rounds[s][a] <= 0 && heads_free(s, pipe[s][index].dispatch, a)) begin
          chosen = a;
          mode = 1;
          break;
        end
      end
      if (chosen < 0) begin
        for (int i = 0; i < GROUP_SIZE; i++) begin
          int a;
          a = base + (offset + 1 + i) % GROUP_SIZE;
          if (rounds[s][a] <= 0 && heads_free(s, pipe[s][index].dispatch, a)) begin
            chosen = a;
            mode = 2;
            break;
          end
        end
      end
      // owed: the pointer first goes round the group as often as the least count held
      circuits = 0;
      if (chosen < 0) begin
        for (int i = 0; i < GROUP_SIZE; i++) begin
          int a;
          a = base + (offset + 1 + i) % GROUP_SIZE;
          if (rounds[s][a] > 0 && heads_free(s, pipe[s][index].dispatch, a)) begin
            if (chosen < 0) begin
              chosen = a;
              mode = 3;
              circuits = rounds[s][a];
            end else if (rounds[s][a] < circuits) begin
              circuits = rounds[s][a];
            end
          end
        end
      end
      if (chosen < 0) begin
        return;
      end

      pipe[s][index].aggregate = chosen;
      eoc_resume_group = group;
      eoc_resume = base + (chosen - base + 1) % GROUP_SIZE;
      if (mode >= 2) begin
        pipe[s][index].new_turn = 1;
        eoc_open_set_valid = 1;
        eoc_open_set = chosen;
        eoc_current_group = group;
        eoc_current = chosen;
        pointer_travel[s][group] += longint'(circuits) * GROUP_SIZE;
        for (int i = 0; i < GROUP_SIZE; i++) begin
          int a;
          a = base + (offset + 1 + i) % GROUP_SIZE;
          pointer_travel[s][group]++;
          if (a == chosen) begin
            break;
          end
          lower_next_mask[s][a] = 1;
          lower_next_any[s] = 1;
        end
        if (mode == 3) begin
          eoc_circuits_group = group;
          eoc_circuits = circuits;
        end
      end

      pipe[s][index].rate = int'(config_table[s][chosen][15:0]);
      pipe[s][index].burst = int'(config_table[s][chosen][38:16]);
      pipe[s][index].weight_l = int'(config_table[s][chosen][42:39]);
      pipe[s][index].weight_c = int'(config_table[s][chosen][46:43]);
      if (!forwarded(s, pipe[s][index].dispatch, TB_CONFIG, chosen)) begin
        pipe[s][index].config_error = bad_config[s][chosen];
      end else begin
        config_hits++;
      end
      pipe[s][index].length_l = head_length[s][0][chosen];
      pipe[s][index].length_c = head_length[s][1][chosen];
      pipe[s][index].head_error_l = bad_head[s][0][chosen];
      pipe[s][index].head_error_c = bad_head[s][1][chosen];
    endfunction

    function void end_turn(int s, int dispatch, int a);
      for (int distance = 1; distance <= 3; distance++) begin
        int index;
        if (!slot_at(s, dispatch + distance)) begin
          continue;
        end
        index = (dispatch + distance) & 15;
        if (!pipe[s][index].ring && pipe[s][index].new_turn && pipe[s][index].aggregate == a) begin
          return;
        end
      end
      eoc_open_clear = a;
    endfunction

    // The grant settles the whole rounds count into D. Quanta added never take
    // D above 3Q and never lower it.
    function int deficit_start(int s, int a, bit new_turn, int count);
      int q;
      int start;
      int added;
      q = quantum[s][a / GROUP_SIZE];
      start = fresh[s][a] ? 0 : deficit[s][a];
      added = (int'(new_turn) - count) * q;
      if (added <= 0) begin
        return start + added;
      end
      if (start + added > 3 * q) begin
        return (start > 3 * q) ? start : 3 * q;
      end
      return start + added;
    endfunction

    // the pointer goes past an aggregate
    function void cross_over(int s, int a);
      if (rounds[s][a] > 0) begin
        rounds[s][a]--;
      end else if (empty[s][0][a] && empty[s][1][a]) begin
        open_turn[s][a] = 0;
        rounds[s][a] = 0;
        fresh[s][a] = 1;
      end else if (!rate_blocked[s][a] && !fresh[s][a] && rounds[s][a] > -3) begin
        rounds[s][a]--;
      end
    endfunction

    // circuits of the group's pointer since the sweep
    function int circuits_of(int s, int g);
      return int'(pointer_travel[s][g] / GROUP_SIZE);
    endfunction

    // decide, S4
    function void decide(int s, int index, int cycle);
      int a;
      int channel;
      int errors;
      int now;
      int elapsed;
      longint refilled;
      int global_aggregate;
      bit known_l;
      bit known_c;
      int flow;
      int length;
      int fd;
      int d2;
      int q;
      int owed;
      int dispatch;
      dispatch = pipe[s][index].dispatch;
      a = pipe[s][index].aggregate;
      channel = pipe[s][index].channel | (s << 5);
      if (a < 0) begin
        pipe[s][index].word = make_grant(channel, 0, 0, 0, ST_NONE, 0);
        return;
      end
      errors = 0;
      if (pipe[s][index].config_error) begin
        errors |= 1 << TB_CONFIG;
      end
      if (pipe[s][index].head_error_l) begin
        errors |= 1 << TB_HEAD_L;
      end
      if (pipe[s][index].head_error_c) begin
        errors |= 1 << TB_HEAD_C;
      end
      if (!forwarded(s, dispatch, TB_TOKEN, a) && bad_token[s][a]) begin
        errors |= 1 << TB_TOKEN;
      end
      if (!forwarded(s, dispatch, TB_DEFICIT, a >> 1) && bad_deficit[s][a >> 1]) begin
        errors |= 1 << TB_DEFICIT;
      end

      now = now_of(dispatch + 1);
      elapsed = (now - last_time[s][a]) & 'hFFFF;
      if (elapsed > 1023) begin
        elapsed = 1023;
      end
      refilled = longint'(tokens[s][a]) + longint'(pipe[s][index].rate) * longint'(elapsed);
      if (refilled > longint'(pipe[s][index].burst)) begin
        refilled = longint'(pipe[s][index].burst);
      end
      global_aggregate = (s << 10) | a;

      if (refilled < 0) begin
        sticky[s] |= errors;
        pipe[s][index].word = make_grant(channel, global_aggregate, 0, 0, ST_RATE, int'(errors != 0));
        tokens[s][a] = int'(refilled);
        last_time[s][a] = now;
        pipe[s][index].token_row = a;
        bad_token[s][a] = consume_inject(s, TB_TOKEN);
        eoc_rate_set = a;
        end_turn(s, dispatch, a);
        return;
      end

      known_l = head_known[s][0][a];
      known_c = head_known[s][1][a];
      if (!known_l && !known_c) begin
        sticky[s] |= errors;
        pipe[s][index].word = make_grant(channel, 0, 0, 0, ST_NONE, int'(errors != 0));
        return;
      end
      fd = flow_deficit[s][a];
      flow = (known_l && (!known_c || fd >= 0)) ? 0 : 1;
      length = (flow == 0) ? pipe[s][index].length_l : pipe[s][index].length_c;
      sticky[s] |= errors;
      pipe[s][index].word = make_grant(channel, global_aggregate, flow, length, ST_GRANT, int'(errors != 0));
      eoc_known_clear_flow = flow;
      eoc_known_clear = a;
      tokens[s][a] = wrap_signed(refilled - longint'(length), 24);
      last_time[s][a] = now;
      if (known_l && known_c) begin
        if (flow == 0) begin
          fd = sat15(fd - ((length * (pipe[s][index].weight_c + 1)) >> 3));
        end else begin
          fd = sat15(fd + ((length * (pipe[s][index].weight_l + 1)) >> 3));
        end
        flow_deficit[s][a] = fd;
      end
      q = quantum[s][pipe[s][index].group];
      d2 = deficit_start(s, a, pipe[s][index].new_turn, rounds[s][a]) - length;
      if (d2 <= 0) begin
        end_turn(s, dispatch, a);
      end
      owed = 0;
      if (d2 < 0) begin
        owed = (-d2 + q - 1) / q;
        if (owed > 3) begin
          owed = 3;
        end
      end
      deficit[s][a] = sat16(d2 + owed * q);
      eoc_settled = a;
      eoc_settled_rounds = owed;
      pipe[s][index].token_row = a;
      pipe[s][index].deficit_row = a >> 1;
      bad_token[s][a] = consume_inject(s, TB_TOKEN);
      bad_deficit[s][a >> 1] = consume_inject(s, TB_DEFICIT);
    endfunction

    // table words as the ring sees them
    function longint unsigned token_word(int s, int a);
      longint unsigned word;
      word = longint'(tokens[s][a] & 'hFFFFFF) | (longint'(last_time[s][a] & 'hFFFF) << 24);
      word[63] = parity64(word) ^ bad_token[s][a];
      return word;
    endfunction

    function longint unsigned deficit_word(int s, int row);
      longint unsigned word;
      word = 0;
      for (int half = 0; half < 2; half++) begin
        longint unsigned field;
        int a;
        a = 2 * row + half;
        field = longint'(deficit[s][a] & 'hFFFF) | (longint'(flow_deficit[s][a] & 'h7FFF) << 16);
        word |= field << (31 * half);
      end
      word[63] = parity64(word) ^ bad_deficit[s][row];
      return word;
    endfunction

    function longint unsigned head_word(int s, int flow, int row);
      longint unsigned word;
      word = 0;
      for (int k = 0; k < 4; k++) begin
        longint unsigned field;
        int a;
        a = 4 * row + k;
        field = longint'(head_length[s][flow][a] & 'h3FFF);
        field[14] = parity64(field) ^ bad_head[s][flow][a];
        word |= field << (15 * k);
      end
      return word;
    endfunction

    function longint unsigned config_word(int s, int a);
      longint unsigned word;
      word = config_table[s][a];
      word[63] = parity64({1'b0, word[62:0]}) ^ bad_config[s][a];
      return word;
    endfunction

    function longint unsigned echo(longint unsigned data);
      longint unsigned word;
      word = data;
      word[63] = parity64({1'b0, data[62:0]});
      return word;
    endfunction

    // ring access in a stolen slot
    function void ring_s1(int s, ring_access access, int index);
      int a;
      a = access.address;
      if (access.space == 5) begin
        if (access.write) begin
          longint unsigned word;
          word = access.data;
          word[63:47] = '0;
          word[63] = parity64(word);
          config_table[s][a] = word;
          bad_config[s][a] = consume_inject(s, TB_CONFIG);
          if (bad_config[s][a]) begin
            access.mask[63] = 1'b0;
          end
          if (index >= 0) begin
            pipe[s][index].config_row = a;
          end
          access.value = echo(access.data);
        end else begin
          access.value = config_word(s, a);
        end
      end else if (access.space == 3 || access.space == 4) begin
        access.value = head_word(s, access.space - 3, a);
      end
    endfunction

    function void ring_s4(int s, ring_access access, int index);
      int a;
      a = access.address;
      if (access.space == 1) begin
        if (access.write) begin
          tokens[s][a] = wrap_signed(longint'(access.data[23:0]), 24);
          last_time[s][a] = int'(access.data[39:24]);
          bad_token[s][a] = consume_inject(s, TB_TOKEN);
          if (bad_token[s][a]) begin
            access.mask[63] = 1'b0;
          end
          if (index >= 0) begin
            pipe[s][index].token_row = a;
          end
          access.value = echo(access.data);
        end else begin
          // The last refill time follows the unstated phase of the time
          // base, so it and the parity bit are not compared.
          access.value = token_word(s, a);
          access.mask[63] = 1'b0;
          access.mask[39:24] = '0;
        end
      end else if (access.space == 2) begin
        if (access.write) begin
          for (int half = 0; half < 2; half++) begin
            longint unsigned field;
            field = access.data >> (31 * half);
            deficit[s][2 * a + half] = wrap_signed(longint'(field & 'hFFFF), 16);
            flow_deficit[s][2 * a + half] = wrap_signed(longint'((field >> 16) & 'h7FFF), 15);
          end
          bad_deficit[s][a] = consume_inject(s, TB_DEFICIT);
          if (bad_deficit[s][a]) begin
            access.mask[63] = 1'b0;
          end
          if (index >= 0) begin
            pipe[s][index].deficit_row = a;
          end
          access.value = echo(access.data);
        end else begin
          access.value = deficit_word(s, a);
        end
      end
    endfunction

    // update accepted at edge `cycle`
    function void update(int cycle, int flow, longint unsigned word);
      int global_aggregate;
      int s;
      int a;
      int op;
      head_event_t event_entry;
      global_aggregate = int'(word[29:17]);
      op = int'(word[16:15]);
      s = global_aggregate >> 10;
      a = global_aggregate & 'h3FF;
      if (a >= AGGREGATES || (op != OP_HEAD && op != OP_EMPTY)) begin
        return;
      end
      event_entry.flow = flow;
      event_entry.aggregate = a;
      event_entry.length = int'(word[14:1]);
      event_entry.set = (op == OP_HEAD);
      if (op == OP_HEAD) begin
        event_entry.edge_cycle = cycle + 3;
        head_writes[s].push_back(event_entry);
        // counted by the picker in the cycles after edges k+3 and k+4
        event_entry.edge_cycle = cycle + 4;
        early_starts[s].push_back(event_entry);
        event_entry.edge_cycle = cycle + 6;
        early_stops[s].push_back(event_entry);
      end
      event_entry.edge_cycle = cycle + 5;
      known_events[s].push_back(event_entry);
    endfunction

    // one cycle of one shard
    function void shard_step(int s, int cycle);
      int index;
      eoc_open_set_valid = 0;
      eoc_open_clear = -1;
      eoc_current_group = -1;
      eoc_resume_group = -1;
      eoc_circuits_group = -1;
      eoc_settled = -1;
      eoc_known_clear = -1;
      eoc_rate_set = -1;

      while (head_writes[s].size() > 0 && head_writes[s][0].edge_cycle <= cycle) begin
        head_event_t entry;
        entry = head_writes[s].pop_front();
        head_length[s][entry.flow][entry.aggregate] = entry.length;
        bad_head[s][entry.flow][entry.aggregate] = consume_inject(s, TB_HEAD_L + entry.flow);
      end
      while (early_starts[s].size() > 0 && early_starts[s][0].edge_cycle <= cycle) begin
        head_event_t entry;
        entry = early_starts[s].pop_front();
        head_early[s][entry.flow][entry.aggregate]++;
      end
      while (early_stops[s].size() > 0 && early_stops[s][0].edge_cycle <= cycle) begin
        head_event_t entry;
        entry = early_stops[s].pop_front();
        head_early[s][entry.flow][entry.aggregate]--;
      end

      if (slot_at(s, cycle - 2)) begin
        index = (cycle - 2) & 15;
        if (pipe[s][index].ring) begin
          ring_s1(s, pipe_access[s][index], index);
        end else begin
          pick(s, index, cycle);
        end
      end
      if (slot_at(s, cycle - 5)) begin
        index = (cycle - 5) & 15;
        if (pipe[s][index].ring) begin
          ring_s4(s, pipe_access[s][index], index);
        end else begin
          decide(s, index, cycle);
          fifo[pipe[s][index].stream].push_back('{visible: pipe[s][index].dispatch + TO_PORT,
                                                  word: pipe[s][index].word});
        end
      end

      // end of cycle: the decision, then an owed pick's circuits, then the
      // passes of the previous cycle's new turn
      if (eoc_settled >= 0) begin
        rounds[s][eoc_settled] = eoc_settled_rounds;
        fresh[s][eoc_settled] = 0;
      end
      if (eoc_circuits_group >= 0) begin
        for (int a = eoc_circuits_group * GROUP_SIZE; a < (eoc_circuits_group + 1) * GROUP_SIZE; a++) begin
          for (int k = 0; k < eoc_circuits; k++) begin
            cross_over(s, a);
          end
        end
      end
      if (lower_any[s]) begin
        for (int a = 0; a < AGGREGATES; a++) begin
          if (lower_mask[s][a]) begin
            cross_over(s, a);
          end
          lower_mask[s][a] = lower_next_mask[s][a];
          lower_next_mask[s][a] = 0;
        end
      end else if (lower_next_any[s]) begin
        for (int a = 0; a < AGGREGATES; a++) begin
          lower_mask[s][a] = lower_next_mask[s][a];
          lower_next_mask[s][a] = 0;
        end
      end
      lower_any[s] = lower_next_any[s];
      lower_next_any[s] = 0;
      if (eoc_open_clear >= 0) begin
        open_turn[s][eoc_open_clear] = 0;
      end
      if (eoc_open_set_valid) begin
        open_turn[s][eoc_open_set] = 1;
      end
      if (eoc_current_group >= 0) begin
        current[s][eoc_current_group] = eoc_current;
      end
      if (eoc_resume_group >= 0) begin
        resume_start[s][eoc_resume_group] = eoc_resume;
      end
      if (eoc_known_clear >= 0) begin
        head_known[s][eoc_known_clear_flow][eoc_known_clear] = 0;
      end
      while (known_events[s].size() > 0 && known_events[s][0].edge_cycle <= cycle) begin
        head_event_t entry;
        entry = known_events[s].pop_front();
        head_known[s][entry.flow][entry.aggregate] = entry.set;
        empty[s][entry.flow][entry.aggregate] = !entry.set;
      end
      if (rate_block_clear(s, cycle)) begin
        for (int a = 0; a < AGGREGATES; a++) begin
          rate_blocked[s][a] = 0;
        end
      end
      if (eoc_rate_set >= 0) begin
        rate_blocked[s][eoc_rate_set] = 1;
      end
    endfunction

    // outputs of cycle c
    function void arbitrate(int cycle);
      for (int s = 0; s < SHARDS; s++) begin
        winner[s] = -1;
        if (hold[s] == cycle) begin
          continue;
        end
        for (int i = 1; i <= STREAMS; i++) begin
          int stream;
          stream = (round_robin[s] + i) % STREAMS;
          if (slot_valid[stream] && (slot_channel[stream] >> 5) == s) begin
            winner[s] = stream;
            break;
          end
        end
      end
    endfunction

    function int ready_mask();
      int mask;
      mask = 0;
      if (!active) begin
        return 0;
      end
      for (int i = 0; i < STREAMS; i++) begin
        if (outstanding[i] >= CREDITS) begin
          continue;
        end
        if (!slot_valid[i] || winner[slot_channel[i] >> 5] == i) begin
          mask |= 1 << i;
        end
      end
      return mask;
    endfunction

    function int valid_mask(int cycle);
      int mask;
      mask = 0;
      for (int i = 0; i < STREAMS; i++) begin
        if (fifo[i].size() > 0 && fifo[i][0].visible <= cycle) begin
          mask |= 1 << i;
        end
      end
      return mask;
    endfunction

    // Explain a ready bit that the design holds low by a ring table access
    // taking the shard's slot in this cycle.
    function bit try_place(int cycle, int stream);
      int s;
      if (!slot_valid[stream]) begin
        return 0;
      end
      s = slot_channel[stream] >> 5;
      foreach (pending_table[s][k]) begin
        if (!pending_table[s][k].placed && pending_table[s][k].sent < cycle) begin
          int index;
          pending_table[s][k].placed = 1;
          hold[s] = cycle;
          index = (cycle + 1) & 15;
          pipe[s][index] = '{dispatch: cycle + 1, ring: 1, aggregate: -1, token_row: -1,
                             deficit_row: -1, config_row: -1, default: 0};
          pipe_valid[s][index] = 1;
          pipe_access[s][index] = pending_table[s][k];
          return 1;
        end
      end
      return 0;
    endfunction

    // transfers at edge c
    function void advance(int cycle, int taken_mask, int request_mask, int request_channel[STREAMS],
                          int update_mask, longint unsigned update_word[2]);
      if (first_ready >= 0 && cycle >= first_ready) begin
        advance_time(cycle);
      end
      for (int s = 0; s < SHARDS; s++) begin
        shard_step(s, cycle);
      end
      // A grant taken at edge c returns its credit at edge c + 1, from the
      // taken flop in the east strip.
      for (int i = 0; i < STREAMS; i++) begin
        outstanding[i] -= returning[i];
        returning[i] = 0;
        expected_valid[i] = 0;
        if (taken_mask[i] && fifo[i].size() > 0) begin
          fifo_entry_t entry;
          entry = fifo[i].pop_front();
          expected_valid[i] = 1;
          expected_grant[i] = entry.word;
          returning[i] = 1;
        end
      end
      for (int s = 0; s < SHARDS; s++) begin
        int stream;
        int index;
        stream = winner[s];
        if (stream < 0) begin
          continue;
        end
        index = (cycle + 1) & 15;
        pipe[s][index] = '{dispatch: cycle + 1, ring: 0, stream: stream,
                           channel: slot_channel[stream] & 'h1F,
                           group: (slot_channel[stream] >> 3) & 3, aggregate: -1,
                           token_row: -1, deficit_row: -1, config_row: -1, default: 0};
        pipe_valid[s][index] = 1;
        round_robin[s] = stream;
        slot_valid[stream] = 0;
      end
      for (int i = 0; i < STREAMS; i++) begin
        if (request_mask[i]) begin
          slot_valid[i] = 1;
          slot_channel[i] = request_channel[i];
          outstanding[i]++;
        end
      end
      for (int j = 0; j < 2; j++) begin
        if (update_mask[j]) begin
          update(cycle, j, update_word[j]);
        end
      end
    endfunction

    // ring
    function void ring_sent(bit [15:0] packet[6], int cycle, int ring_edge);
      ring_access access;
      access = new(packet, cycle, ring_edge);
      ring_outstanding.push_back(access);
      if (access.table_access && !access.response_bit) begin
        pending_table[access.node - 1].push_back(access);
      end
    endfunction

    function void register_access(ring_access access);
      int number;
      int s;
      number = access.address;
      access.status = RS_OK;
      access.value = 0;
      if (access.node == 0) begin
        if (access.space != 0 || number > 2 || (access.write && number == 0)) begin
          access.status = RS_ERROR;
          return;
        end
        if (number == 0) begin
          access.value = 1 | (longint'(active) << 1) | (longint'('hA5) << 8);
          access.mask[2] = 1'b0;
          if (!active || first_ready > access.sent - 40) begin
            access.mask[1:0] = 2'b00;
          end
          return;
        end
        if (number == 1) begin
          if (access.write) begin
            pll_control = int'(access.data & 'h7FF);
            access.value = access.data;
          end else begin
            access.value = longint'(pll_control);
          end
          return;
        end
        if (access.write) begin
          tick_period = int'(access.data & 'hFFFF);
          if (tick_period < 8) begin
            tick_period = 8;
          end
          access.value = access.data;
        end else begin
          access.value = longint'(tick_period);
        end
        return;
      end
      s = access.node - 1;
      if (number > 8 || (access.write && number == 0)) begin
        access.status = RS_ERROR;
        return;
      end
      if (access.write) begin
        access.value = access.data;
        case (number)
          1: sticky[s] &= ~int'(access.data & 'h1F);
          2: inject[s] = int'(access.data & 'h1F);
          3, 4, 5, 6: begin
            quantum[s][number - 3] = int'(access.data & 'h3FFF);
            if (quantum[s][number - 3] == 0) begin
              quantum[s][number - 3] = 1;
            end
          end
          7: begin
            rate_block_period[s] = int'(access.data & 'hFFFF);
            if (rate_block_period[s] < 256) begin
              rate_block_period[s] = 256;
            end
          end
          default: begin
            longint unsigned word;
            word = access.data;
            word[63:47] = '0;
            word[63] = parity64(word);
            default_config[s] = word;
            access.mask[63] = 1'b0;
          end
        endcase
        return;
      end
      if (number == 0 && (!active || first_ready > access.sent - 40)) begin
        access.mask = 0;
      end
      case (number)
        0: access.value = longint'(active);
        1: access.value = longint'(sticky[s]);
        2: access.value = longint'(inject[s]);
        3, 4, 5, 6: access.value = longint'(quantum[s][number - 3]);
        7: access.value = longint'(rate_block_period[s]);
        default: access.value = default_config[s];
      endcase
    endfunction

    // check one response packet; returns the number of mismatches
    function int ring_received(bit [15:0] packet[6], int cycle);
      ring_access access;
      bit [15:0] expected[6];
      int mismatches;
      int got_status;
      bit retry_allowed;
      mismatches = 0;
      if (ring_outstanding.size() == 0) begin
        $display("BENCH FAIL cycle %0d: ring response with nothing outstanding", cycle);
        return 1;
      end
      access = ring_outstanding.pop_front();
      if (access.response_bit || access.node > SHARDS) begin
        for (int i = 0; i < 6; i++) begin
          if (packet[i] != access.words[i]) begin
            $display("BENCH FAIL cycle %0d: ring packet for node %0d changed in word %0d: %04x, sent %04x",
                     cycle, access.node, i, packet[i], access.words[i]);
            return 1;
          end
        end
        return 0;
      end
      got_status = int'(packet[0][13:12]);
      retry_allowed = !active || first_ready < 0 || access.sent <= first_ready;
      if (access.table_access) begin
        int s;
        int limit;
        s = access.node - 1;
        if (pending_table[s].size() > 0 && pending_table[s][0] == access) begin
          void'(pending_table[s].pop_front());
        end
        case (access.space)
          1: limit = AGGREGATES;
          2: limit = AGGREGATES / 2;
          3, 4: limit = AGGREGATES / 4;
          5: limit = AGGREGATES;
          default: limit = 0;
        endcase
        if (access.address >= limit || (access.write && (access.space == 3 || access.space == 4))) begin
          access.status = RS_ERROR;
        end else if (got_status == RS_RETRY && retry_allowed && !access.placed) begin
          access.status = RS_RETRY;
        end else if (!active) begin
          access.status = RS_RETRY;
        end else begin
          access.status = RS_OK;
          if (!access.placed) begin
            ring_s1(s, access, -1);
            ring_s4(s, access, -1);
            access.placed = 1;
          end
        end
      end else if (got_status == RS_RETRY && !(access.node == 0 && access.address < 2)
                   && (!active || (first_ready >= 0 && access.sent <= first_ready - SWEEP_CYCLES))) begin
        // A core-domain register access sent before the last sweep began
        // may have met the core reset, and its RETRY can come after the sweep.
        access.status = RS_RETRY;
      end else begin
        register_access(access);
      end

      expected[0] = {1'b1, access.write, 2'(access.status), 4'(access.node), 4'(access.space), 4'h0};
      expected[1] = 16'(access.address);
      expected[2] = access.value[63:48];
      expected[3] = access.value[47:32];
      expected[4] = access.value[31:16];
      expected[5] = access.value[15:0];
      for (int i = 0; i < 6; i++) begin
        bit [15:0] mask;
        mask = 16'hFFFF;
        if (i >= 2) begin
          mask = (access.status == RS_OK) ? 16'(access.mask >> (16 * (5 - i))) : 16'h0;
        end
        if (((expected[i] ^ packet[i]) & mask) != 0) begin
          $display("BENCH FAIL cycle %0d: ring response word %0d is %04x, expected %04x (request %04x %04x %04x %04x %04x %04x)",
                   cycle, i, packet[i], expected[i], access.words[0], access.words[1], access.words[2],
                   access.words[3], access.words[4], access.words[5]);
          mismatches++;
        end
      end
      return mismatches;
    endfunction
  endclass

endpackage
