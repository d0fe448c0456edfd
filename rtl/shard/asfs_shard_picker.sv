// Deficit round robin picker (S1) with the per-aggregate state flops.
// Each cycle it searches the requested group for an open turn to resume, then
// for an aggregate to start a new turn after the group pointer, and last for
// one that is held only by owed rounds. It keeps its own copy of the picks in
// S2 to S5 to count heads already in flight.
//
// The state flops run one cycle behind the rule and take the decision and
// the picks from flops. Every crossing of a cycle falls in the group of the
// last pick, its owed crossings and, one cycle ahead of the rule, its passes,
// so one crossing unit of GROUP_SIZE aggregates serves all four groups, and
// the S2 pick reads its aggregate's state from that unit. What S1 and S4 see
// is corrected for the changes still on their way. The candidates of the
// next request's group are read from the next state into flops, and the
// picks in flight, the early HEADs and the pointer masks are kept as decoded
// slots and masks, so the search starts from flops.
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

  // heads known to S4, and the rounds count with the crossings that land
  // before the decision
  output logic [1:0]    decide_known,
  output logic [2:0]    decide_count,
  output logic [2:0]    decide_crossings,
  output logic          decide_idle,
  output logic          decide_blocked,

  // S4 outcome, from the S5 flops
  input  logic          decide_grant,
  input  logic          decide_flow,

  // S4 outcome before the S5 flops
  input  logic          outcome_grant,
  input  logic          outcome_flow,
  input  logic          outcome_rate,
  input  logic          outcome_turn_end,
  input  logic [1:0]    outcome_rounds,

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

  // empty bits, one cycle behind the head-known bits
  input  logic [AGGREGATES-1:0] empty_l,
  input  logic [AGGREGATES-1:0] empty_c,
  input  logic [AGGREGATES-1:0] empty_l_next,
  input  logic [AGGREGATES-1:0] empty_c_next,

  input  logic          rate_clear
);

  // Rounds count, two's complement from 3 owed to 3 due, with the spare code
  // for a fresh aggregate (count 0, fresh mark set).
  localparam logic [2:0] FRESH = 3'b100;

  // Count after n crossings. The crossings lower the count by n, to no
  // less than 3 due. Once one finds the count at 0 or below, an idle
  // aggregate turns fresh and a rate-blocked one keeps what it has.
  function automatic logic [2:0] crossed_count(logic [2:0] count, logic [2:0] n, logic idle, logic blocked);
    logic signed [3:0] lowered;

    lowered = 4'(signed'(count)) - 4'(n);
    if (count == FRESH || (lowered[3] && n != 3'd0 && idle)) begin
      return FRESH;
    end else if (lowered[3] && n != 3'd0 && blocked) begin
      return count[2] ? count : 3'd0;
    end else if (lowered < -4'sd3) begin
      return 3'b101;
    end else begin
      return lowered[2:0];
    end
  endfunction

  // whether a crossing finds the aggregate idle
  function automatic logic idle_crossed(logic [2:0] count, logic [2:0] n, logic idle);
    return idle && n != 3'd0 && (count == FRESH || 4'(signed'(count)) < signed'({1'b0, n}));
  endfunction

  // rounds owed, 0 for a count of 0 or below
  function automatic logic [1:0] owed(logic [2:0] count);
    return count[2] ? 2'd0 : count[1:0];
  endfunction

  function automatic logic [2:0] at_least(logic [1:0] rounds);
    return {rounds == 2'd3, rounds[1], rounds != 2'd0};
  endfunction

  // strictly between the old pointer and the new turn, in search order
  function automatic logic between(logic [GW-1:0] from, logic [GW-1:0] to, logic [GW-1:0] index);
    return (from < to) ? (index > from && index < to) : (index > from || index < to);
  endfunction

  logic [AGGREGATES-1:0] known_l;
  logic [AGGREGATES-1:0] known_c;
  logic [AGGREGATES-1:0] blocked;
  logic [AGGREGATES-1:0] open_turn;
  logic [AGGREGATES-1:0] rounds [3];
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
  logic [GROUP_SIZE-1:0] cand_known_l;
  logic [GROUP_SIZE-1:0] cand_known_c;
  logic [GROUP_SIZE-1:0] cand_blocked;
  logic [GROUP_SIZE-1:0] cand_open_busy;
  logic [GROUP_SIZE-1:0] cand_open_idle;
  logic [GROUP_SIZE-1:0] cand_owed [1:3];
  logic [GROUP_SIZE-1:0] cand_pointer;
  logic [GROUP_SIZE-1:0] cand_resume;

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
  logic [AGGREGATES-1:0] rounds_next [3];
  logic [AGGREGATES-1:0] idle_next;
  logic [GROUP_SIZE-1:0] pointer_from_next;
  logic [GROUP_SIZE-1:0] resume_from_next;

  // the last cycle's pick, and its passed aggregates
  logic                  pass_valid;
  logic                  pass_owed;
  logic [1:0]            pass_group;
  logic [GW-1:0]         pass_from;
  logic [GW-1:0]         pass_to;
  logic [1:0]            pass_rounds;
  logic [1:0]            decide_rounds;
  logic [2:0]            decide_rounds_passed;
  logic [GROUP_SIZE-1:0] passed;

  // The next request's group is known in S0, so its candidates are taken
  // from the next state of the flops and registered. S1 then needs no group
  // multiplexer. The passes of the pick now in the pass flops land after
  // the next state, so they are applied here on the way in, and S1 only has
  // to add the decision and the owed crossings of the cycle before it.
  // the pass group's counts before the pass, from the crossing unit below
  logic [2:0] unit_owed_crossed [GROUP_SIZE];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_known_l <= '0;
      cand_known_c <= '0;
      cand_blocked <= '0;
      cand_open_busy <= '0;
      cand_open_idle <= '0;
      for (int k = 1; k <= 3; k++) begin
        cand_owed[k] <= '0;
      end
    end else begin
      for (int i = 0; i < GROUP_SIZE; i++) begin
        logic       crossed;
        logic       idle;
        logic       open;
        logic [1:0] rounds_owed;

        crossed = pass_valid && pass_group == next_group && passed[i];
        idle = idle_next[int'(next_group) * GROUP_SIZE + i];
        cand_known_l[i] <= known_l_next[int'(next_group) * GROUP_SIZE + i];
        cand_known_c[i] <= known_c_next[int'(next_group) * GROUP_SIZE + i];
        cand_blocked[i] <= blocked_next[int'(next_group) * GROUP_SIZE + i] && !rate_clear;
        rounds_owed = owed({rounds_next[2][int'(next_group) * GROUP_SIZE + i], rounds_next[1][int'(next_group) * GROUP_SIZE + i],
                            rounds_next[0][int'(next_group) * GROUP_SIZE + i]});
        open = open_turn_next[int'(next_group) * GROUP_SIZE + i] && !(crossed && idle && owed(unit_owed_crossed[i]) == 2'd0);
        cand_open_busy[i] <= open && !idle;
        cand_open_idle[i] <= open && idle;
        {cand_owed[3][i], cand_owed[2][i], cand_owed[1][i]} <= at_least(rounds_owed);
      end
    end
  end

  // the last pick's group compare, made a cycle ahead
  always_ff @(posedge clk) begin
    last_match <= next_group == group;
  end

  // Picks in flight are kept as one-hot slots, and whether slot k is a pick
  // of the requested group is registered a cycle ahead, in one copy for
  // every eight candidates.
  logic [GROUP_SIZE-1:0] flight_slot [2:3];
  logic [GROUP_SIZE-1:0] in_flight;
  logic [GROUP_SIZE-1:0] older_one;
  logic [GROUP_SIZE-1:0] older_two;
  logic [GROUP_SIZE-1:0] settle_slot;
  logic [4:1]            here_next;
  logic [COPIES-1:0]     here [2:1];

  // slot 1 stands for the new turn of the last pick, set further below
  for (genvar k = 3; k <= 4; k++) begin : flight_here
    assign here_next[k] = flight_valid[k-1] && next_group == flight_group[k-1];
  end

  for (genvar c = 0; c < COPIES; c++) begin : here_copy
    for (genvar k = 1; k <= 2; k++) begin : slot_copy
      asfs_replica_flop u_flop (
        .clk (clk),
        .d   (here_next[k]),
        .q   (here[k][c])
      );
    end
  end

  always_comb begin
    for (int i = 0; i < GROUP_SIZE; i++) begin
      in_flight[i] = flight_slot[2][i] & here[2][i / 8];
    end
  end

  // The picks that will be in S3 and S4 are known a cycle ahead, so one or
  // both of them in flight on a candidate is registered.
  always_ff @(posedge clk) begin
    older_one <= (flight_slot[2] & {GROUP_SIZE{here_next[3]}}) | (flight_slot[3] & {GROUP_SIZE{here_next[4]}});
    older_two <= flight_slot[2] & flight_slot[3] & {GROUP_SIZE{here_next[3] && here_next[4]}};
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
  logic              won_l_next;
  logic              won_c_next;
  logic              recross_next;
  logic [1:0]        settle_owed_next;
  logic [COPIES-1:0] copy_clear_l;
  logic [COPIES-1:0] copy_clear_c;
  logic [COPIES-1:0] copy_block;
  logic [COPIES-1:0] copy_end;
  logic [COPIES-1:0] copy_grant;
  logic [COPIES-1:0] copy_recross;
  logic [COPIES-1:0] copy_owed [1:3];

  assign won_l_next = known_l_apply && known_l_aggregate == flight_aggregate[4];
  assign won_c_next = known_c_apply && known_c_aggregate == flight_aggregate[4];

  // The pick now in the pass flops crosses the S4 aggregate after its
  // decision, at the end of the next cycle.
  assign recross_next = pass_valid && pass_group == flight_group[4]
                        && between(pass_from, pass_to, flight_index[4]);
  assign settle_owed_next = (recross_next && outcome_rounds != 2'd0) ? outcome_rounds - 2'd1 : outcome_rounds;

  logic [8:0] outcome_next;

  assign outcome_next[0] = flight_valid[4] && outcome_grant && !outcome_flow && !won_l_next;
  assign outcome_next[1] = flight_valid[4] && outcome_grant && outcome_flow && !won_c_next;
  assign outcome_next[2] = flight_valid[4] && outcome_rate;
  assign outcome_next[3] = flight_valid[4] && outcome_turn_end && !keep_open_next;
  assign outcome_next[4] = flight_valid[4] && outcome_grant;
  assign outcome_next[5] = recross_next;
  assign outcome_next[8:6] = at_least(settle_owed_next);

  // The state update takes the settled count from its own flops, so that the
  // S5 flops of the S4 loop drive no wide fan-out.
  logic [1:0] settle_rounds;

  always_ff @(posedge clk) begin
    settle_rounds <= outcome_rounds;
  end

  for (genvar c = 0; c < COPIES; c++) begin : outcome_copy
    logic [8:0] q;

    for (genvar b = 0; b < 9; b++) begin : bit_copy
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
    assign copy_grant[c] = q[4];
    assign copy_recross[c] = q[5];
    assign copy_owed[1][c] = q[6];
    assign copy_owed[2][c] = q[7];
    assign copy_owed[3][c] = q[8];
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
  logic [GROUP_SIZE-1:0] settle_grant_slot;

  always_comb begin
    for (int i = 0; i < GROUP_SIZE; i++) begin
      settle_clear_l_slot[i] = settle_slot[i] & copy_clear_l[i / 8];
      settle_clear_c_slot[i] = settle_slot[i] & copy_clear_c[i / 8];
      settle_block_slot[i] = settle_slot[i] & copy_block[i / 8];
      settle_end_slot[i] = settle_slot[i] & copy_end[i / 8];
      settle_grant_slot[i] = settle_slot[i] & copy_grant[i / 8];
    end
  end

  assign pick_known_l = (cand_known_l & ~settle_clear_l_slot) | early_l[0] | early_l[1];
  assign pick_known_c = (cand_known_c & ~settle_clear_c_slot) | early_c[0] | early_c[1];

  logic [GROUP_SIZE-1:0] pass_slot;

  always_comb begin
    for (int i = 0; i < GROUP_SIZE; i++) begin
      pass_slot[i] = flight_slot[2][i] & here[1][i / 8];
    end
  end

  // An owed pick of the last cycle in this group, as m >= 1, 2 and 3, in one
  // copy for every eight candidates
  logic [COPIES-1:0] owed_here [1:3];

  // pointer masks
  logic [GW-1:0]         current;
  logic [GROUP_SIZE-1:0] after_pointer;
  // Only the new-turn searches read the pointer mask, one place up, so its
  // top bit has no reader since the resume search has a mask of its own.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [GROUP_SIZE-1:0] from_pointer;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [GROUP_SIZE-1:0] from_resume;

  // a new turn of the last cycle is not in the pointer flops yet
  assign current = (pass_valid && last_match) ? pass_to : pointer[group];

  // The masks of the pointer and the resume start come from flops,
  // from_pointer[i] = i >= cur[g] and from_resume[i] = i >= rs[g]. After the
  // group's last aggregate the resume mask is empty, which the rotating
  // search takes as a start at 0.
  assign from_pointer = cand_pointer;
  assign from_resume = cand_resume;

  assign after_pointer = {from_pointer[GROUP_SIZE-2:0], 1'b0};


  // Rounds owed as the rule has them in this cycle: the last decision's
  // count, then the last owed pick's crossings. Each is a threshold mask.
  // The decided slot takes its terms from the outcome copies, worked out for
  // each copy, so that one select follows the candidate terms.
  logic [GROUP_SIZE-1:0] owed_now [1:3];
  logic [GROUP_SIZE-1:0] idle_crossing;
  logic [COPIES-1:0]     settled_owed [1:3];
  logic [COPIES-1:0]     settled_crossing;

  always_comb begin
    for (int c = 0; c < COPIES; c++) begin
      settled_owed[1][c] = (copy_owed[1][c] & ~owed_here[1][c]) | (copy_owed[2][c] & ~owed_here[2][c])
                           | (copy_owed[3][c] & ~owed_here[3][c]);
      settled_owed[2][c] = (copy_owed[2][c] & ~owed_here[1][c]) | (copy_owed[3][c] & ~owed_here[2][c]);
      settled_owed[3][c] = copy_owed[3][c] & ~owed_here[1][c];
      // a granted turn still open owes nothing, so any crossing finds it idle
      settled_crossing[c] = copy_recross[c] | owed_here[1][c];
    end
    for (int i = 0; i < GROUP_SIZE; i++) begin
      if (settle_grant_slot[i]) begin
        for (int k = 1; k <= 3; k++) begin
          owed_now[k][i] = settled_owed[k][i / 8];
        end
        idle_crossing[i] = settled_crossing[i / 8];
      end else begin
        owed_now[1][i] = (cand_owed[1][i] & ~owed_here[1][i / 8]) | (cand_owed[2][i] & ~owed_here[2][i / 8])
                         | (cand_owed[3][i] & ~owed_here[3][i / 8]);
        owed_now[2][i] = (cand_owed[2][i] & ~owed_here[1][i / 8]) | (cand_owed[3][i] & ~owed_here[2][i / 8]);
        owed_now[3][i] = cand_owed[3][i] & ~owed_here[1][i / 8];
        idle_crossing[i] = (owed_here[1][i / 8] & ~cand_owed[1][i]) | (owed_here[2][i / 8] & ~cand_owed[2][i])
                           | (owed_here[3][i / 8] & ~cand_owed[3][i]);
      end
    end
  end

  // A head is free when the known heads outnumber the picks in flight.
  logic [GROUP_SIZE-1:0] one_flight;
  logic [GROUP_SIZE-1:0] two_flight;
  logic [GROUP_SIZE-1:0] heads_free;
  logic [GROUP_SIZE-1:0] open_now;
  logic [GROUP_SIZE-1:0] blocked_now;
  logic [GROUP_SIZE-1:0] owes_now;
  logic [GROUP_SIZE-1:0] available;
  logic [GROUP_SIZE-1:0] held;

  assign one_flight = in_flight | older_one;
  assign two_flight = (in_flight & older_one) | older_two;
  assign heads_free = ((pick_known_l | pick_known_c) & ~one_flight) | (pick_known_l & pick_known_c & ~two_flight);
  assign open_now = ((cand_open_busy | (cand_open_idle & ~idle_crossing)) & ~settle_end_slot) | pass_slot;
  assign blocked_now = cand_blocked | settle_block_slot;
  assign owes_now = owed_now[1];
  assign available = heads_free & ~blocked_now & ~owes_now;
  assign held = heads_free & ~blocked_now & owes_now;

  // least count among the held aggregates, beside the searches
  logic       held_one;
  logic       held_below_three;
  logic [1:0] least;

  assign held_one = |(held & ~owed_now[2]);
  assign held_below_three = |(held & ~owed_now[3]);
  assign least = held_one ? 2'd1 : (held_below_three ? 2'd2 : 2'd3);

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
    .request (available & open_now & from_resume),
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
    .request (available & open_now & from_resume),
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

  logic       owed_next;
  logic [3:1] owed_here_next;

  assign owed_next = request && !turn_low_mask[TOP] && owed_low_mask[TOP];
  assign owed_here_next[1] = owed_next && next_group == group;
  assign owed_here_next[2] = owed_here_next[1] && least >= 2'd2;
  assign owed_here_next[3] = owed_here_next[1] && least == 2'd3;

  for (genvar c = 0; c < COPIES; c++) begin : owed_copy
    for (genvar k = 1; k <= 3; k++) begin : bit_copy
      asfs_replica_flop u_flop (
        .clk (clk),
        .d   (rst_n && owed_here_next[k]),
        .q   (owed_here[k][c])
      );
    end
  end

  // slot of the pick, empty without a pick
  always_ff @(posedge clk) begin
    flight_slot[2] <= pick_mask & ~{pick_mask[GROUP_SIZE-2:0], 1'b0};
    flight_slot[3] <= flight_slot[2];
  end

  // A pick of this cycle in the next request's group sets that request's
  // pointer and resume masks directly, so that S1 starts from these flops.
  // The pick's masks are taken in reset too, as the pick's own flops are.
  always_ff @(posedge clk) begin
    cand_pointer <= here_next[1] ? pick_mask : (rst_n ? pointer_from_next : '1);
    cand_resume <= here_next[2] ? {pick_mask[GROUP_SIZE-2:0], 1'b0} : (rst_n ? resume_from_next : '1);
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
  logic          same_as_settle;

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

  // Passes of a new turn. The pick's own open-turn bit and pointer land
  // one cycle late, its crossings two cycles late, beside those of the
  // decisions and owed picks of the cycle before.
  logic [GROUP_SIZE-1:0] above_from;
  logic [GROUP_SIZE-1:0] from_to;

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
    pass_rounds <= least;
    // a copy of pass_rounds for S4, with an input of its own so that it stays a copy
    decide_rounds <= owed_next ? least : 2'd0;
    decide_rounds_passed <= held_one ? 3'd2 : (held_below_three ? 3'd3 : 3'd4);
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

  // The S4 aggregate's rounds count, empty and rate-blocked bits are read
  // from the next state in S3. S4 then adds the crossings that land before
  // its decision: the owed pick of the last cycle and the passes of the
  // pick before it.
  logic [2:0] read_count;
  logic [2:0] ahead_count;
  logic       clear_blocked;
  logic [2:0] taken_count;
  logic [2:0] taken_owed_crossed;
  logic       taken_pass;
  logic       taken_empty_l;
  logic       taken_empty_c;
  logic       taken_blocked;
  logic       taken_update_l;
  logic       taken_update_c;
  logic       taken_head_l;
  logic       taken_head_c;
  logic       settle_rated;
  logic       ahead_empty_l;
  logic       decide_empty_l;
  logic       decide_empty_c;
  logic       decide_update_l;
  logic       decide_update_c;
  logic       decide_head_l;
  logic       decide_head_c;
  logic       ahead_empty_c;
  logic [2:0] ahead_settled;
  logic       read_idle;
  logic       read_blocked;
  logic       read_passed;
  logic       decide_owed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_count <= '0;
      read_idle <= 1'b1;
      read_blocked <= 1'b0;
    end else begin
      read_count <= ahead_count;
      read_idle <= ahead_empty_l && ahead_empty_c;
      read_blocked <= (taken_blocked && !clear_blocked) || (ahead_settle && settle_rated);
    end
    decide_empty_l <= ahead_empty_l;
    decide_empty_c <= ahead_empty_c;
    decide_update_l <= known_l_apply && known_l_aggregate == ahead_aggregate;
    decide_update_c <= known_c_apply && known_c_aggregate == ahead_aggregate;
    decide_head_l <= known_l_set;
    decide_head_c <= known_c_set;
    read_passed <= pass_valid && pass_group == flight_group[3] && between(pass_from, pass_to, flight_index[3]);
  end

  // whether the last pick was owed and in the group of the S4 aggregate, from a flop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_owed <= 1'b0;
    end else begin
      decide_owed <= owed_next && group == flight_group[3];
    end
  end

  assign decide_count = read_count;
  always_comb begin
    case ({decide_owed, read_passed})
      2'b00: decide_crossings = 3'd0;
      2'b01: decide_crossings = 3'd1;
      2'b10: decide_crossings = {1'b0, decide_rounds};
      default: decide_crossings = decide_rounds_passed;
    endcase
  end
  assign decide_idle = read_idle;
  assign decide_blocked = read_blocked;

  // one-hot selects
  logic [AGGREGATES-1:0] settle_select;
  logic [AGGREGATES-1:0] known_l_select;
  logic [AGGREGATES-1:0] known_c_select;
  logic [GROUP_SIZE-1:0] pass_select;
  logic [3:0]            turn_group;
  logic [COPIES-1:0]     unit_group [4];
  logic [COPIES-1:0]     unit_settle;
  logic [COPIES-1:0]     unit_decide_here;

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
    end
  end

  // The unit's group is the last request's, registered in one copy for every
  // eight candidates, because it selects every input of the unit.
  for (genvar c = 0; c < COPIES; c++) begin : unit_copy
    for (genvar g = 0; g < 4; g++) begin : group_copy
      asfs_replica_flop u_flop (
        .clk (clk),
        .d   (group == 2'(g)),
        .q   (unit_group[g][c])
      );
    end

    // whether the S5 and the S4 picks are in the unit's group, cleared by a
    // core reset like the pick flops they stand for
    asfs_replica_flop u_settle_flop (
      .clk (clk),
      .d   (rst_n && flight_valid[4] && flight_group[4] == group),
      .q   (unit_settle[c])
    );

    asfs_replica_flop u_decide_flop (
      .clk (clk),
      .d   (rst_n && flight_valid[3] && flight_group[3] == group),
      .q   (unit_decide_here[c])
    );
  end

  // A period clear lands with the crossings of its cycle, so the rate-blocked
  // flops also run a cycle behind and S1 takes the clear from the input.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_blocked <= 1'b0;
    end else begin
      clear_blocked <= rate_clear;
    end
  end

  assign idle_next = empty_l_next & empty_c_next;

  always_comb begin
    for (int a = 0; a < AGGREGATES; a++) begin
      blocked_next[a] = (blocked[a] && !clear_blocked) || (settle_select[a] && copy_block[(a % GROUP_SIZE) / 8]);
    end
  end

  // Count settled by the S5 grant. The passes of the pick two cycles back
  // were applied before the decision, so they cross the settled count again.
  logic       settle_granted;
  logic       settle_recross;
  logic       settle_idle;
  logic       settle_blocked;
  logic       settle_deferred;
  logic [2:0] settle_count;
  logic       settle_idle_crossed;

  assign settle_count = settle_recross ? crossed_count({1'b0, settle_rounds}, 3'd1, settle_idle, settle_blocked)
                                       : {1'b0, settle_rounds};
  assign settle_idle_crossed = settle_recross && settle_idle && settle_rounds == 2'd0;

  // Crossing unit. Every crossing of a cycle falls in the pass group: the
  // owed crossings of the last pick against the bits of the last cycle, and
  // its passes, one cycle ahead of the rule, against the bits of this cycle.
  logic [2:0]            unit_crossed [GROUP_SIZE];
  logic [GROUP_SIZE-1:0] unit_open_clear;
  logic [GROUP_SIZE-1:0] unit_pass_idle;
  logic [GROUP_SIZE-1:0] unit_idle_next;
  logic [GROUP_SIZE-1:0] unit_empty_l_next;
  logic [GROUP_SIZE-1:0] unit_empty_c_next;
  logic [GROUP_SIZE-1:0] unit_blocked_next;
  logic [GROUP_SIZE-1:0] unit_decide;

  // The pass of the aggregate now in S4 clears its open turn only after the
  // decision, so that a grant can take that crossing from its own count.
  always_comb begin
    for (int i = 0; i < GROUP_SIZE; i++) begin
      unit_decide[i] = settle_index_next[i] & unit_decide_here[i / 8];
    end
  end

  always_comb begin
    for (int i = 0; i < GROUP_SIZE; i++) begin
      logic [2:0] count;
      logic [2:0] crossings;
      logic       idle;
      logic       blocked_before;
      logic       pass;

      count = '0;
      idle = 1'b0;
      blocked_before = 1'b0;
      unit_idle_next[i] = 1'b0;
      unit_empty_l_next[i] = 1'b0;
      unit_empty_c_next[i] = 1'b0;
      unit_blocked_next[i] = 1'b0;
      for (int g = 0; g < 4; g++) begin
        if (unit_group[g][i / 8]) begin
          count = {rounds[2][g * GROUP_SIZE + i], rounds[1][g * GROUP_SIZE + i], rounds[0][g * GROUP_SIZE + i]};
          idle = empty_l[g * GROUP_SIZE + i] && empty_c[g * GROUP_SIZE + i];
          blocked_before = blocked[g * GROUP_SIZE + i];
          unit_empty_l_next[i] = empty_l_next[g * GROUP_SIZE + i];
          unit_empty_c_next[i] = empty_c_next[g * GROUP_SIZE + i];
        end
      end
      if (settle_index_select[i] && unit_settle[i / 8] && copy_grant[i / 8]) begin
        count = settle_count;
      end
      unit_idle_next[i] = unit_empty_l_next[i] && unit_empty_c_next[i];
      unit_blocked_next[i] = (blocked_before && !clear_blocked)
                             || (settle_index_select[i] && unit_settle[i / 8] && copy_block[i / 8]);
      crossings = pass_owed ? {1'b0, pass_rounds} : 3'd0;
      pass = pass_valid && passed[i];
      unit_owed_crossed[i] = crossed_count(count, crossings, idle, blocked_before);
      unit_crossed[i] = crossed_count(unit_owed_crossed[i], {2'd0, pass}, unit_idle_next[i], unit_blocked_next[i]);
      unit_pass_idle[i] = idle_crossed(unit_owed_crossed[i], {2'd0, pass}, unit_idle_next[i]);
      unit_open_clear[i] = idle_crossed(count, crossings, idle) || (unit_pass_idle[i] && !unit_decide[i]);
    end
  end

  // The valid term keeps settle_recross apart from its outcome replica,
  // which synthesis would otherwise merge it into.
  always_ff @(posedge clk) begin
    settle_granted <= flight_valid[4] && outcome_grant;
    settle_recross <= recross_next && flight_valid[4];
    settle_idle <= (decide_update_l ? !decide_head_l : decide_empty_l) && (decide_update_c ? !decide_head_c : decide_empty_c);
    settle_blocked <= (read_blocked && !clear_blocked) || (settle_valid && same_as_settle && settle_rated);
    settle_deferred <= |(unit_decide & unit_pass_idle);
  end

  // head-known bits
  always_comb begin
    for (int a = 0; a < AGGREGATES; a++) begin
      known_l_next[a] = known_l[a];
      known_c_next[a] = known_c[a];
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
    end
  end

  // rounds counts and open turns
  always_comb begin
    for (int a = 0; a < AGGREGATES; a++) begin
      logic [2:0] count;
      logic       settle_clear;

      open_turn_next[a] = open_turn[a];
      count = (settle_select[a] && copy_grant[(a % GROUP_SIZE) / 8]) ? settle_count : {rounds[2][a], rounds[1][a], rounds[0][a]};
      if (unit_group[a / GROUP_SIZE][(a % GROUP_SIZE) / 8]) begin
        count = unit_crossed[a % GROUP_SIZE];
      end
      {rounds_next[2][a], rounds_next[1][a], rounds_next[0][a]} = count;

      settle_clear = copy_end[(a % GROUP_SIZE) / 8] || (copy_grant[(a % GROUP_SIZE) / 8] ? settle_idle_crossed : settle_deferred);
      if (turn_group[a / GROUP_SIZE] && pass_select[a % GROUP_SIZE]) begin
        open_turn_next[a] = 1'b1;
      end else if ((settle_select[a] && settle_clear)
                   || (unit_group[a / GROUP_SIZE][(a % GROUP_SIZE) / 8] && unit_open_clear[a % GROUP_SIZE])) begin
        open_turn_next[a] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      known_l <= '0;
      known_c <= '0;
      blocked <= '0;
      open_turn <= '0;
      for (int b = 0; b < 3; b++) begin
        rounds[b] <= '0;
      end
    end else begin
      known_l <= known_l_next;
      known_c <= known_c_next;
      blocked <= blocked_next;
      open_turn <= open_turn_next;
      for (int b = 0; b < 3; b++) begin
        rounds[b] <= rounds_next[b];
      end
    end
  end

  // The unit works on the group of the pick now in S2, so that pick takes
  // its aggregate's next state from the unit. In S3 the update, decision and
  // owed crossings of that cycle are added, and the passes that the unit
  // applies ahead of the rule are left out.

  always_ff @(posedge clk) begin
    taken_owed_crossed <= unit_owed_crossed[flight_index[2]];
    taken_pass <= pass_valid && passed[flight_index[2]];
    taken_empty_l <= unit_empty_l_next[flight_index[2]];
    taken_empty_c <= unit_empty_c_next[flight_index[2]];
    taken_blocked <= unit_blocked_next[flight_index[2]];
    taken_update_l <= known_l_apply && known_l_aggregate == flight_aggregate[2];
    taken_update_c <= known_c_apply && known_c_aggregate == flight_aggregate[2];
    taken_head_l <= known_l_set;
    taken_head_c <= known_c_set;
    settle_rated <= flight_valid[4] && outcome_rate;
  end

  assign ahead_empty_l = taken_update_l ? !taken_head_l : taken_empty_l;
  assign ahead_empty_c = taken_update_c ? !taken_head_c : taken_empty_c;
  assign taken_count = crossed_count(taken_owed_crossed, {2'd0, taken_pass}, taken_empty_l && taken_empty_c, taken_blocked);
  assign ahead_settled = (ahead_settle && settle_granted) ? settle_count : taken_count;

  always_comb begin
    ahead_count = ahead_settled;
    if (flight_group[3] == pass_group) begin
      ahead_count = crossed_count(ahead_settled, pass_owed ? {1'b0, pass_rounds} : 3'd0, taken_empty_l && taken_empty_c,
                                  taken_blocked);
    end
  end

  // Pointers and resume starts are kept as indices. The next request's
  // group has its masks decoded from the next index on the way into the
  // candidate flops.
  logic [GW-1:0] resume_start [4];
  logic [GW-1:0] pointer_ahead;
  logic [GW-1:0] resume_ahead;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int g = 0; g < 4; g++) begin
        pointer[g] <= '0;
      end
    end else if (pass_valid) begin
      pointer[pass_group] <= pass_to;
    end
  end

  // after the group's last aggregate the start is the group size, an empty mask
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int g = 0; g < 4; g++) begin
        resume_start[g] <= '0;
      end
    end else if (flight_valid[2]) begin
      resume_start[flight_group[2]] <= flight_index[2] + GW'(1);
    end
  end

  assign pointer_ahead = (pass_valid && pass_group == next_group) ? pass_to : pointer[next_group];
  assign resume_ahead = (flight_valid[2] && flight_group[2] == next_group) ? flight_index[2] + GW'(1) : resume_start[next_group];

  asfs_threshold #(.WIDTH(GW), .OUTPUTS(GROUP_SIZE), .INCLUSIVE(1'b1)) u_pointer_ahead (
    .value (pointer_ahead),
    .mask  (pointer_from_next)
  );

  asfs_threshold #(.WIDTH(GW), .OUTPUTS(GROUP_SIZE), .INCLUSIVE(1'b1)) u_resume_ahead (
    .value (resume_ahead),
    .mask  (resume_from_next)
  );

endmodule
