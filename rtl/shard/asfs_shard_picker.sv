// Deficit round robin picker (S1) with the per-aggregate state flops.
// Each cycle it searches the requested group for an open turn to resume, then
// for an aggregate to start a new turn after the group pointer, and last for
// one that is held only by owed rounds. It keeps its own copy of the picks in
// S2 to S5 to count heads already in flight.
//
// The S4 outcome and the pick's own open-turn bit, pointer and owed-rounds
// clear reach the state flops one cycle late, from flops, so neither loop
// drives the wide state update. Until they land, the pending changes are
// folded into what S1 and S4 see. The result is the same state, cycle by
// cycle, as an update at the end of S4 and S1. The candidates of the next
// request's group are read from the next state into flops, and the picks in
// flight, the early HEADs and the pointers are kept as decoded slots and
// masks, so the search starts from flops without a multiplexer or decoder.
module asfs_shard_picker #(
  parameter int AGGREGATES = 384,
  localparam int GROUP_SIZE = AGGREGATES / 4,
  localparam int AW = $clog2(AGGREGATES),
  localparam int GW = $clog2(GROUP_SIZE)
) (
  input  logic          clk,
  input  logic          rst_n,

  // S1 request
  input  logic          request,
  input  logic [1:0]    group,
  input  logic [1:0]    next_group,
  output logic          pick,
  output logic          new_turn,
  output logic [AW-1:0] aggregate,

  // heads known to S4
  output logic [1:0]    decide_known,

  // S4 outcome, from the S5 flops
  input  logic          decide_grant,
  input  logic          decide_flow,
  input  logic [1:0]    decide_rounds,

  // S4 outcome before the S5 flops
  input  logic          outcome_grant,
  input  logic          outcome_flow,
  input  logic          outcome_rate,
  input  logic          outcome_turn_end,
  input  logic          outcome_owes,

  // head-known changes from the update streams
  input  logic          known_l_apply,
  input  logic          known_l_set,
  input  logic [AW-1:0] known_l_aggregate,
  input  logic          known_c_apply,
  input  logic          known_c_set,
  input  logic [AW-1:0] known_c_aggregate,
  input  logic [1:0]    early_l_valid_next,
  input  logic [1:0]    early_l_group_next [2],
  input  logic [GW-1:0] early_l_index_next [2],
  input  logic [1:0]    early_c_valid_next,
  input  logic [1:0]    early_c_group_next [2],
  input  logic [GW-1:0] early_c_index_next [2],

  input  logic          rate_clear
);

  logic [AGGREGATES-1:0] known_l;
  logic [AGGREGATES-1:0] known_c;
  logic [AGGREGATES-1:0] blocked;
  logic [AGGREGATES-1:0] open_turn;
  logic [AGGREGATES-1:0] owed_low;
  logic [AGGREGATES-1:0] owed_high;
  logic [GW-1:0]         pointer [4];

  // picks in flight, S2 to S5
  logic [5:2]    flight_valid;
  logic [4:2]    flight_new_turn;
  logic [1:0]    flight_group [2:5];
  logic [GW-1:0] flight_index [2:5];
  logic [AW-1:0] flight_aggregate [2:5];
  logic          last_match;

  // outcome of the pick in S5, not yet in the state flops
  logic          settle_valid;
  logic [AW-1:0] settle_aggregate;
  logic          settle_clear_l;
  logic          settle_clear_c;
  logic          update_won_l;
  logic          update_won_c;

  assign settle_valid = flight_valid[5];
  assign settle_aggregate = flight_aggregate[5];

  // A younger new-turn pick of the same aggregate has begun the next turn.
  // The compare is made a cycle ahead, against the pick now in S4. The pick
  // in S2 needs none, because its own open-turn set wins over the clear.
  logic keep_open_next;

  always_comb begin
    keep_open_next = 1'b0;
    for (int k = 2; k <= 3; k++) begin
      if (flight_valid[k] && flight_new_turn[k] && flight_aggregate[k] == flight_aggregate[4]) begin
        keep_open_next = 1'b1;
      end
    end
  end

  // an update in the cycle of the decision wins over its clear
  assign settle_clear_l = settle_valid && decide_grant && !decide_flow && !update_won_l;
  assign settle_clear_c = settle_valid && decide_grant && decide_flow && !update_won_c;

  // candidates of the requested group
  logic [AGGREGATES-1:0] owes;
  logic [GROUP_SIZE-1:0] cand_known_l;
  logic [GROUP_SIZE-1:0] cand_known_c;
  logic [GROUP_SIZE-1:0] cand_blocked;
  logic [GROUP_SIZE-1:0] cand_open;
  logic [GROUP_SIZE-1:0] cand_owes;
  logic [GROUP_SIZE-1:0] cand_pointer;

  localparam int COPIES = (GROUP_SIZE + 7) / 8;

  // Next state of the per-aggregate flops and pointers, from further below.
  // The core reset is applied at the flops, not in this logic. It asserts
  // asynchronously, so Verilator evaluates each combinational reader of it
  // again at every event of the bench, and this is the widest logic of the
  // shard.
  logic [AGGREGATES-1:0] known_l_next;
  logic [AGGREGATES-1:0] known_c_next;
  logic [AGGREGATES-1:0] blocked_next;
  logic [AGGREGATES-1:0] open_turn_next;
  logic [AGGREGATES-1:0] owed_low_next;
  logic [AGGREGATES-1:0] owed_high_next;
  logic [GROUP_SIZE-1:0] pointer_from_next [4];

  assign owes = owed_low_next | owed_high_next;

  // The next request's group is known in S0, so its candidates are taken
  // from the next state of the flops and registered. S1 then needs no group
  // multiplexer, and sees the same bits as a read of the state flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_known_l <= '0;
      cand_known_c <= '0;
      cand_blocked <= '0;
      cand_open <= '0;
      cand_owes <= '0;
      cand_pointer <= '1;
    end else begin
      for (int i = 0; i < GROUP_SIZE; i++) begin
        cand_known_l[i] <= known_l_next[int'(next_group) * GROUP_SIZE + i];
        cand_known_c[i] <= known_c_next[int'(next_group) * GROUP_SIZE + i];
        cand_blocked[i] <= blocked_next[int'(next_group) * GROUP_SIZE + i];
        cand_open[i] <= open_turn_next[int'(next_group) * GROUP_SIZE + i];
        cand_owes[i] <= owes[int'(next_group) * GROUP_SIZE + i];
      end
      cand_pointer <= pointer_from_next[next_group];
    end
  end

  // the last pick's group compare, made a cycle ahead
  always_ff @(posedge clk) begin
    last_match <= next_group == group;
  end

  // Picks in flight are kept as one-hot slots, and whether slot k is a pick
  // of the requested group is registered a cycle ahead, in one copy for
  // every eight candidates.
  logic [GROUP_SIZE-1:0] flight_slot [2:4];
  logic [GROUP_SIZE-1:0] in_flight [2:4];
  logic [GROUP_SIZE-1:0] settle_slot;
  logic [4:1]            here_next;
  logic [COPIES-1:0]     here [4:1];

  // slot 1 stands for the new turn of the last pick, set further below
  for (genvar k = 3; k <= 4; k++) begin : flight_here
    assign here_next[k] = flight_valid[k-1] && next_group == flight_group[k-1];
  end

  for (genvar c = 0; c < COPIES; c++) begin : here_copy
    for (genvar k = 1; k <= 4; k++) begin : slot_copy
      asfs_replica_flop u_flop (
        .clk (clk),
        .d   (here_next[k]),
        .q   (here[k][c])
      );
    end
  end

  always_comb begin
    for (int k = 2; k <= 4; k++) begin
      for (int i = 0; i < GROUP_SIZE; i++) begin
        in_flight[k][i] = flight_slot[k][i] & here[k][i / 8];
      end
    end
  end

  // The S5 pick is decoded a cycle ahead from S4, as an index and a group,
  // so that neither S1 nor the state update waits for a wide decoder.
  logic [GROUP_SIZE-1:0] settle_index_next;
  logic [GROUP_SIZE-1:0] settle_index_select;
  logic [3:0]            settle_group_select;
  logic                  settle_in_group;

  asfs_decoder #(.WIDTH(GW), .OUTPUTS(GROUP_SIZE)) u_settle_decoder (
    .enable (1'b1),
    .value  (flight_index[4]),
    .select (settle_index_next)
  );

  assign settle_in_group = flight_valid[4] && next_group == flight_group[4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_group_select <= '0;
      settle_slot <= '0;
    end else begin
      settle_group_select <= flight_valid[4] ? 4'b0001 << flight_group[4] : 4'b0000;
      settle_slot <= settle_index_next & {GROUP_SIZE{settle_in_group}};
    end
  end

  always_ff @(posedge clk) begin
    settle_index_select <= settle_index_next;
  end

  // The S5 outcome reaches every candidate and state bit. It is registered
  // from the S4 outcome in one copy for every eight candidates, so that no
  // buffer tree stands between the flops and the candidate search.
  logic                     won_l_next;
  logic                     won_c_next;
  logic [COPIES-1:0] copy_clear_l;
  logic [COPIES-1:0] copy_clear_c;
  logic [COPIES-1:0] copy_block;
  logic [COPIES-1:0] copy_end;
  logic [COPIES-1:0] copy_owes;

  assign won_l_next = known_l_apply && known_l_aggregate == flight_aggregate[4];
  assign won_c_next = known_c_apply && known_c_aggregate == flight_aggregate[4];

  logic [4:0] outcome_next;

  assign outcome_next[0] = flight_valid[4] && outcome_grant && !outcome_flow && !won_l_next;
  assign outcome_next[1] = flight_valid[4] && outcome_grant && outcome_flow && !won_c_next;
  assign outcome_next[2] = flight_valid[4] && outcome_rate;
  assign outcome_next[3] = flight_valid[4] && outcome_turn_end && !keep_open_next;
  assign outcome_next[4] = flight_valid[4] && outcome_owes;

  for (genvar c = 0; c < COPIES; c++) begin : outcome_copy
    logic [4:0] q;

    for (genvar b = 0; b < 5; b++) begin : bit_copy
      asfs_replica_flop u_flop (
        .clk (clk),
        .d   (outcome_next[b]),
        .q   (q[b])
      );
    end

    assign copy_clear_l[c] = q[0];
    assign copy_clear_c[c] = q[1];
    assign copy_block[c] = q[2];
    assign copy_end[c] = q[3];
    assign copy_owes[c] = q[4];
  end


  // HEADs on their way to the head-known bits count for the pick
  logic [GROUP_SIZE-1:0] early_l [2];
  logic [GROUP_SIZE-1:0] early_c [2];
  logic [GROUP_SIZE-1:0] pick_known_l;
  logic [GROUP_SIZE-1:0] pick_known_c;

  // The early HEADs are predecoded a cycle ahead into a low and a high half,
  // and the high half is cleared when the HEAD is not in the requested group.
  localparam int LOW = GW / 2;
  localparam int HIGH = GW - LOW;

  logic [(1 << LOW)-1:0]  early_l_low [2];
  logic [(1 << HIGH)-1:0] early_l_high [2];
  logic [(1 << LOW)-1:0]  early_c_low [2];
  logic [(1 << HIGH)-1:0] early_c_high [2];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      early_l_low[k] <= (1 << LOW)'(1) << early_l_index_next[k][LOW-1:0];
      early_c_low[k] <= (1 << LOW)'(1) << early_c_index_next[k][LOW-1:0];
      early_l_high[k] <= '0;
      early_c_high[k] <= '0;
      if (early_l_valid_next[k] && early_l_group_next[k] == next_group) begin
        early_l_high[k] <= (1 << HIGH)'(1) << early_l_index_next[k][GW-1:LOW];
      end
      if (early_c_valid_next[k] && early_c_group_next[k] == next_group) begin
        early_c_high[k] <= (1 << HIGH)'(1) << early_c_index_next[k][GW-1:LOW];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int i = 0; i < GROUP_SIZE; i++) begin
        early_l[k][i] = early_l_high[k][i >> LOW] & early_l_low[k][i % (1 << LOW)];
        early_c[k][i] = early_c_high[k][i >> LOW] & early_c_low[k][i % (1 << LOW)];
      end
    end
  end

  // the pending S5 clear is taken off before the early HEADs are added
  logic [GROUP_SIZE-1:0] settle_clear_l_slot;
  logic [GROUP_SIZE-1:0] settle_clear_c_slot;
  logic [GROUP_SIZE-1:0] settle_block_slot;
  logic [GROUP_SIZE-1:0] settle_end_slot;
  logic [GROUP_SIZE-1:0] settle_owes_slot;

  always_comb begin
    for (int i = 0; i < GROUP_SIZE; i++) begin
      settle_clear_l_slot[i] = settle_slot[i] & copy_clear_l[i / 8];
      settle_clear_c_slot[i] = settle_slot[i] & copy_clear_c[i / 8];
      settle_block_slot[i] = settle_slot[i] & copy_block[i / 8];
      settle_end_slot[i] = settle_slot[i] & copy_end[i / 8];
      settle_owes_slot[i] = settle_slot[i] & copy_owes[i / 8];
    end
  end

  assign pick_known_l = (cand_known_l & ~settle_clear_l_slot) | early_l[0] | early_l[1];
  assign pick_known_c = (cand_known_c & ~settle_clear_c_slot) | early_c[0] | early_c[1];

  // the last cycle's pick, applied to the state one cycle late
  logic                  pass_valid;
  logic                  pass_owed;
  logic [1:0]            pass_group;
  logic [GW-1:0]         pass_from;
  logic [GW-1:0]         pass_to;
  logic [GROUP_SIZE-1:0] pass_slot;
  logic                  pass_clear;

  always_comb begin
    for (int i = 0; i < GROUP_SIZE; i++) begin
      pass_slot[i] = flight_slot[2][i] & here[1][i / 8];
    end
  end

  assign pass_clear = pass_owed && last_match;

  // pointer masks
  logic [GW-1:0]         current;
  logic [GROUP_SIZE-1:0] after_pointer;
  logic [GROUP_SIZE-1:0] from_pointer;
  logic [GROUP_SIZE-1:0] pick_from;
  logic [GROUP_SIZE-1:0] pointer_from [4];

  // a new turn of the last cycle is not in the pointer flops yet
  assign current = (pass_valid && last_match) ? pass_to : pointer[group];

  // The masks of the pointer are kept as flops, from_pointer[i] = i >= pointer.
  always_comb begin
    for (int i = 0; i < GROUP_SIZE; i++) begin
      from_pointer[i] = here[1][i / 8] ? pick_from[i] : cand_pointer[i];
    end
  end

  assign after_pointer = {from_pointer[GROUP_SIZE-2:0], 1'b0};

  // A head is free when the known heads outnumber the picks in flight.
  logic [GROUP_SIZE-1:0] one_flight;
  logic [GROUP_SIZE-1:0] two_flight;
  logic [GROUP_SIZE-1:0] heads_free;
  logic [GROUP_SIZE-1:0] open_now;
  logic [GROUP_SIZE-1:0] blocked_now;
  logic [GROUP_SIZE-1:0] owes_now;
  logic [GROUP_SIZE-1:0] available;
  logic [GROUP_SIZE-1:0] held;

  assign one_flight = in_flight[2] | in_flight[3] | in_flight[4];
  assign two_flight = (in_flight[2] & in_flight[3]) | (in_flight[2] & in_flight[4]) | (in_flight[3] & in_flight[4]);
  assign heads_free = ((pick_known_l | pick_known_c) & ~one_flight) | (pick_known_l & pick_known_c & ~two_flight);
  assign open_now = (cand_open & ~settle_end_slot) | pass_slot;
  assign blocked_now = cand_blocked | settle_block_slot;
  assign owes_now = (cand_owes & ~{GROUP_SIZE{pass_clear}}) | settle_owes_slot;
  assign available = heads_free & ~blocked_now & ~owes_now;
  assign held = heads_free & ~blocked_now & owes_now;

  // rotating searches, first at or above the start, else first from the bottom
  logic          resume_high_found;
  logic          resume_low_found;
  logic [GW-1:0] resume_high_index;
  logic [GW-1:0] resume_low_index;
  logic          turn_high_found;
  logic          turn_low_found;
  logic [GW-1:0] turn_high_index;
  logic [GW-1:0] turn_low_index;
  logic          owed_high_found;
  logic          owed_low_found;
  logic [GW-1:0] owed_high_index;
  logic [GW-1:0] owed_low_index;

  asfs_find_first #(.WIDTH(GROUP_SIZE)) u_resume_high (
    .request (available & open_now & from_pointer),
    .found   (resume_high_found),
    .index   (resume_high_index)
  );

  asfs_find_first #(.WIDTH(GROUP_SIZE)) u_resume_low (
    .request (available & open_now),
    .found   (resume_low_found),
    .index   (resume_low_index)
  );

  asfs_find_first #(.WIDTH(GROUP_SIZE)) u_turn_high (
    .request (available & after_pointer),
    .found   (turn_high_found),
    .index   (turn_high_index)
  );

  asfs_find_first #(.WIDTH(GROUP_SIZE)) u_turn_low (
    .request (available),
    .found   (turn_low_found),
    .index   (turn_low_index)
  );

  asfs_find_first #(.WIDTH(GROUP_SIZE)) u_owed_high (
    .request (held & after_pointer),
    .found   (owed_high_found),
    .index   (owed_high_index)
  );

  asfs_find_first #(.WIDTH(GROUP_SIZE)) u_owed_low (
    .request (held),
    .found   (owed_low_found),
    .index   (owed_low_index)
  );

  // the same searches as masks, for the pick's slot and pointer mask
  logic [GROUP_SIZE-1:0] resume_high_mask;
  logic [GROUP_SIZE-1:0] resume_low_mask;
  logic [GROUP_SIZE-1:0] turn_high_mask;
  logic [GROUP_SIZE-1:0] turn_low_mask;
  logic [GROUP_SIZE-1:0] owed_high_mask;
  logic [GROUP_SIZE-1:0] owed_low_mask;
  logic [GROUP_SIZE-1:0] pick_mask;

  asfs_prefix_or #(.WIDTH(GROUP_SIZE)) u_resume_high_mask (
    .request (available & open_now & from_pointer),
    .mask    (resume_high_mask)
  );

  asfs_prefix_or #(.WIDTH(GROUP_SIZE)) u_resume_low_mask (
    .request (available & open_now),
    .mask    (resume_low_mask)
  );

  asfs_prefix_or #(.WIDTH(GROUP_SIZE)) u_turn_high_mask (
    .request (available & after_pointer),
    .mask    (turn_high_mask)
  );

  asfs_prefix_or #(.WIDTH(GROUP_SIZE)) u_turn_low_mask (
    .request (available),
    .mask    (turn_low_mask)
  );

  asfs_prefix_or #(.WIDTH(GROUP_SIZE)) u_owed_high_mask (
    .request (held & after_pointer),
    .mask    (owed_high_mask)
  );

  asfs_prefix_or #(.WIDTH(GROUP_SIZE)) u_owed_low_mask (
    .request (held),
    .mask    (owed_low_mask)
  );

  // choice
  logic          owed_pick;
  logic [GW-1:0] index;

  assign new_turn = request && !resume_low_found && (turn_low_found || owed_low_found);
  assign owed_pick = request && !turn_low_found && owed_low_found;
  assign pick = request && (resume_low_found || turn_low_found || owed_low_found);

  always_comb begin
    if (resume_low_found) begin
      index = resume_high_found ? resume_high_index : resume_low_index;
    end else if (turn_low_found) begin
      index = turn_high_found ? turn_high_index : turn_low_index;
    end else begin
      index = owed_high_found ? owed_high_index : owed_low_index;
    end
  end

  assign aggregate = AW'(group) * AW'(GROUP_SIZE) + AW'(index);

  // The top bit of each mask tells whether its search found a candidate. The
  // choice here uses those bits rather than the find-first outputs, so that
  // the mask flops put no load on the path to the SRAM addresses.
  localparam int TOP = GROUP_SIZE - 1;

  always_comb begin
    if (resume_low_mask[TOP]) begin
      pick_mask = resume_high_mask[TOP] ? resume_high_mask : resume_low_mask;
    end else if (turn_low_mask[TOP]) begin
      pick_mask = turn_high_mask[TOP] ? turn_high_mask : turn_low_mask;
    end else begin
      pick_mask = owed_high_mask[TOP] ? owed_high_mask : owed_low_mask;
    end
    pick_mask = pick_mask & {GROUP_SIZE{request}};
  end

  // Whether the pick and its new turn are in the next request's group, taken
  // from the masks, off the path to the SRAM addresses
  assign here_next[1] = request && !resume_low_mask[TOP] && (turn_low_mask[TOP] || owed_low_mask[TOP])
                        && next_group == group;
  assign here_next[2] = request && (resume_low_mask[TOP] || turn_low_mask[TOP] || owed_low_mask[TOP])
                        && next_group == group;

  // slot and pointer mask of the pick, empty without a pick
  always_ff @(posedge clk) begin
    pick_from <= pick_mask;
    flight_slot[2] <= pick_mask & ~{pick_mask[GROUP_SIZE-2:0], 1'b0};
    for (int k = 3; k <= 4; k++) begin
      flight_slot[k] <= flight_slot[k-1];
    end
  end

  // picks in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= '0;
      flight_new_turn <= '0;
    end else begin
      flight_valid <= {flight_valid[4:2], pick};
      flight_new_turn <= {flight_new_turn[3:2], new_turn};
    end
  end

  always_ff @(posedge clk) begin
    flight_group[2] <= group;
    flight_index[2] <= index;
    flight_aggregate[2] <= aggregate;
    for (int k = 3; k <= 5; k++) begin
      flight_group[k] <= flight_group[k-1];
      flight_index[k] <= flight_index[k-1];
      flight_aggregate[k] <= flight_aggregate[k-1];
    end
  end

  // S4 sees its heads with the S5 clear already taken off
  logic [AW-1:0] decide_aggregate;
  logic          same_as_settle;

  assign decide_aggregate = flight_aggregate[4];
  assign same_as_settle = flight_aggregate[5] == flight_aggregate[4];
  // The head-known bits of the S4 aggregate are read in S3, with this
  // cycle's changes to them applied, so that S4 starts from flops.
  logic [AW-1:0] ahead_aggregate;
  logic          ahead_settle;
  logic          ahead_known_l;
  logic          ahead_known_c;
  logic          read_known_l;
  logic          read_known_c;

  assign ahead_aggregate = flight_aggregate[3];
  assign ahead_settle = settle_valid && settle_aggregate == ahead_aggregate;

  always_comb begin
    if (known_l_apply && known_l_aggregate == ahead_aggregate) begin
      ahead_known_l = known_l_set;
    end else if (ahead_settle && settle_clear_l) begin
      ahead_known_l = 1'b0;
    end else begin
      ahead_known_l = known_l[ahead_aggregate];
    end
    if (known_c_apply && known_c_aggregate == ahead_aggregate) begin
      ahead_known_c = known_c_set;
    end else if (ahead_settle && settle_clear_c) begin
      ahead_known_c = 1'b0;
    end else begin
      ahead_known_c = known_c[ahead_aggregate];
    end
  end

  always_ff @(posedge clk) begin
    read_known_l <= ahead_known_l;
    read_known_c <= ahead_known_c;
  end

  assign decide_known[0] = read_known_l && !(same_as_settle && settle_clear_l);
  assign decide_known[1] = read_known_c && !(same_as_settle && settle_clear_c);

  always_ff @(posedge clk) begin
    update_won_l <= won_l_next;
    update_won_c <= won_c_next;
  end

  // Aggregates passed over by a new turn owe one round less, at the end of
  // the cycle after the pick as specified.
  logic [GROUP_SIZE-1:0] above_from;
  logic [GROUP_SIZE-1:0] from_to;
  logic [GROUP_SIZE-1:0] passed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_valid <= 1'b0;
      pass_owed <= 1'b0;
    end else begin
      pass_valid <= new_turn;
      pass_owed <= owed_pick;
    end
  end

  always_ff @(posedge clk) begin
    pass_group <= group;
    pass_from <= current;
    pass_to <= index;
  end

  asfs_threshold #(.WIDTH(GW), .OUTPUTS(GROUP_SIZE), .INCLUSIVE(1'b0)) u_above_from (
    .value (pass_from),
    .mask  (above_from)
  );

  asfs_threshold #(.WIDTH(GW), .OUTPUTS(GROUP_SIZE), .INCLUSIVE(1'b1)) u_from_to (
    .value (pass_to),
    .mask  (from_to)
  );

  assign passed = (pass_from < pass_to) ? (above_from & ~from_to) : (above_from | ~from_to);

  // Rounds owed by the S5 aggregate are found in the specified order, with
  // the clear of the last pick first, then the S4 addition, then the
  // lowering of the last pick.
  logic [1:0] settle_rounds_before;
  logic [2:0] settle_rounds_sum;
  logic [1:0] settle_rounds_after;
  logic       settle_in_pass_group;

  // The S5 aggregate's rounds owed are read in S4, with this cycle's update
  // of that aggregate applied in the same order as the state flops take it.
  logic [1:0] decide_rounds_now;
  logic [1:0] decide_rounds_ahead;
  logic       decide_group_passed;
  logic [1:0] decide_group;
  logic [GW-1:0] decide_index;

  assign decide_group = flight_group[4];
  assign decide_index = flight_index[4];
  assign decide_rounds_now = {owed_high[decide_aggregate], owed_low[decide_aggregate]};
  assign decide_group_passed = pass_valid && pass_group == decide_group && passed[decide_index];

  always_comb begin
    if (settle_valid && settle_aggregate == decide_aggregate) begin
      decide_rounds_ahead = settle_rounds_after;
    end else if (pass_owed && pass_group == decide_group) begin
      decide_rounds_ahead = 2'd0;
    end else if (decide_group_passed) begin
      decide_rounds_ahead = {decide_rounds_now[1] & decide_rounds_now[0], decide_rounds_now[1] & !decide_rounds_now[0]};
    end else begin
      decide_rounds_ahead = decide_rounds_now;
    end
  end

  always_ff @(posedge clk) begin
    settle_rounds_before <= decide_rounds_ahead;
  end
  assign settle_in_pass_group = pass_group == flight_group[5];

  always_comb begin
    if (pass_owed && settle_in_pass_group) begin
      settle_rounds_sum = {1'b0, decide_rounds};
    end else begin
      settle_rounds_sum = {1'b0, settle_rounds_before} + {1'b0, decide_rounds};
    end
    settle_rounds_after = settle_rounds_sum[2] ? 2'd3 : settle_rounds_sum[1:0];
    if (pass_valid && settle_in_pass_group && passed[flight_index[5]] && settle_rounds_after != 2'd0) begin
      settle_rounds_after = settle_rounds_after - 2'd1;
    end
  end

  // one-hot selects
  logic [AGGREGATES-1:0] settle_select;
  logic [AGGREGATES-1:0] known_l_select;
  logic [AGGREGATES-1:0] known_c_select;
  logic [GROUP_SIZE-1:0] pass_select;
  logic [3:0]            turn_group;
  logic [3:0]            clear_group;
  logic [3:0]            lower_group;

  always_comb begin
    for (int a = 0; a < AGGREGATES; a++) begin
      settle_select[a] = settle_group_select[a / GROUP_SIZE] & settle_index_select[a % GROUP_SIZE];
    end
  end

  asfs_decoder #(.WIDTH(AW), .OUTPUTS(AGGREGATES)) u_known_l_decoder (
    .enable (known_l_apply),
    .value  (known_l_aggregate),
    .select (known_l_select)
  );

  asfs_decoder #(.WIDTH(AW), .OUTPUTS(AGGREGATES)) u_known_c_decoder (
    .enable (known_c_apply),
    .value  (known_c_aggregate),
    .select (known_c_select)
  );

  asfs_decoder #(.WIDTH(GW), .OUTPUTS(GROUP_SIZE)) u_pass_decoder (
    .enable (1'b1),
    .value  (pass_to),
    .select (pass_select)
  );

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      turn_group[g] = pass_valid && pass_group == 2'(g);
      clear_group[g] = pass_owed && pass_group == 2'(g);
      lower_group[g] = pass_valid && pass_group == 2'(g);
    end
  end

  // per-aggregate state
  always_comb begin
    for (int a = 0; a < AGGREGATES; a++) begin
      logic lower;
      logic clear;

      known_l_next[a] = known_l[a];
      known_c_next[a] = known_c[a];
      blocked_next[a] = blocked[a];
      open_turn_next[a] = open_turn[a];
      owed_high_next[a] = owed_high[a];
      owed_low_next[a] = owed_low[a];

      if (known_l_select[a]) begin
        known_l_next[a] = known_l_set;
      end else if (settle_select[a] && copy_clear_l[(a % GROUP_SIZE) / 8]) begin
        known_l_next[a] = 1'b0;
      end
      if (known_c_select[a]) begin
        known_c_next[a] = known_c_set;
      end else if (settle_select[a] && copy_clear_c[(a % GROUP_SIZE) / 8]) begin
        known_c_next[a] = 1'b0;
      end

      // a clear of the period falls after the block it follows
      if (rate_clear) begin
        blocked_next[a] = 1'b0;
      end else if (settle_select[a] && copy_block[(a % GROUP_SIZE) / 8]) begin
        blocked_next[a] = 1'b1;
      end

      if (turn_group[a / GROUP_SIZE] && pass_select[a % GROUP_SIZE]) begin
        open_turn_next[a] = 1'b1;
      end else if (settle_select[a] && copy_end[(a % GROUP_SIZE) / 8]) begin
        open_turn_next[a] = 1'b0;
      end

      lower = lower_group[a / GROUP_SIZE] && passed[a % GROUP_SIZE];
      clear = clear_group[a / GROUP_SIZE];
      if (settle_select[a]) begin
        owed_high_next[a] = settle_rounds_after[1];
        owed_low_next[a] = settle_rounds_after[0];
      end else if (clear) begin
        owed_high_next[a] = 1'b0;
        owed_low_next[a] = 1'b0;
      end else if (lower) begin
        owed_high_next[a] = owed_high[a] & owed_low[a];
        owed_low_next[a] = owed_high[a] & !owed_low[a];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      known_l <= '0;
      known_c <= '0;
      blocked <= '0;
      open_turn <= '0;
      owed_high <= '0;
      owed_low <= '0;
    end else begin
      known_l <= known_l_next;
      known_c <= known_c_next;
      blocked <= blocked_next;
      open_turn <= open_turn_next;
      owed_high <= owed_high_next;
      owed_low <= owed_low_next;
    end
  end

  // pointers, as an index and as the mask of the indices at or above it
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      pointer_from_next[g] = pointer_from[g];
      if (pass_valid && pass_group == 2'(g)) begin
        pointer_from_next[g] = pick_from;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      if (!rst_n) begin
        pointer_from[g] <= '1;
      end else begin
        pointer_from[g] <= pointer_from_next[g];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int g = 0; g < 4; g++) begin
        pointer[g] <= '0;
      end
    end else if (pass_valid) begin
      pointer[pass_group] <= pass_to;
    end
  end

endmodule
