Revised deficit round robin rule (review rows W1, D6 and G1 to G7), shard RTL: picker, datapath, update streams and their wiring. Written with git diff against commit ca85e81 and applied in order by eco/w1/apply.sh.

diff --git a/rtl/shard/asfs_shard.sv b/rtl/shard/asfs_shard.sv
index 633e1e1..1f219b7 100644
--- a/rtl/shard/asfs_shard.sv
+++ b/rtl/shard/asfs_shard.sv
@@ -279,6 +279,8 @@ module asfs_shard #(
   logic [1:0]    early_l_valid_next;
   logic [1:0]    early_l_group_next [2];
   logic [GW-1:0] early_l_index_next [2];
+  logic [AGGREGATES-1:0] empty_l;
+  logic [AGGREGATES-1:0] empty_l_next;
   logic          head_c_write;
   logic [AW-3:0] head_c_write_word;
   logic [63:0]   head_c_write_data;
@@ -293,6 +295,8 @@ module asfs_shard #(
   logic [1:0]    early_c_valid_next;
   logic [1:0]    early_c_group_next [2];
   logic [GW-1:0] early_c_index_next [2];
+  logic [AGGREGATES-1:0] empty_c;
+  logic [AGGREGATES-1:0] empty_c_next;
 
   asfs_shard_update #(.AGGREGATES(AGGREGATES)) u_update_l (
     .clk             (clk),
@@ -315,6 +319,8 @@ module asfs_shard #(
     .known_apply     (known_l_apply),
     .known_set       (known_l_set),
     .known_aggregate (known_l_aggregate),
+    .empty           (empty_l),
+    .empty_next      (empty_l_next),
     .early_valid_next (early_l_valid_next),
     .early_group_next (early_l_group_next),
     .early_index_next (early_l_index_next)
@@ -341,6 +347,8 @@ module asfs_shard #(
     .known_apply     (known_c_apply),
     .known_set       (known_c_set),
     .known_aggregate (known_c_aggregate),
+    .empty           (empty_c),
+    .empty_next      (empty_c_next),
     .early_valid_next (early_c_valid_next),
     .early_group_next (early_c_group_next),
     .early_index_next (early_c_index_next)
@@ -352,13 +360,16 @@ module asfs_shard #(
   logic [AW-1:0] pick_aggregate;
   logic          decide_grant;
   logic          decide_flow;
-  logic [1:0]    decide_rounds;
   logic [1:0]    decide_known;
+  logic [2:0]    decide_count;
+  logic [2:0]    decide_crossings;
+  logic          decide_idle;
+  logic          decide_blocked;
   logic          outcome_grant;
   logic          outcome_flow;
   logic          outcome_rate;
   logic          outcome_turn_end;
-  logic          outcome_owes;
+  logic [1:0]    outcome_rounds;
 
   asfs_shard_picker #(.AGGREGATES(AGGREGATES)) u_picker (
     .clk               (clk),
@@ -370,14 +381,17 @@ module asfs_shard #(
     .new_turn          (new_turn),
     .aggregate         (pick_aggregate),
     .decide_known      (decide_known),
+    .decide_count      (decide_count),
+    .decide_crossings  (decide_crossings),
+    .decide_idle       (decide_idle),
+    .decide_blocked    (decide_blocked),
     .decide_grant      (decide_grant),
     .decide_flow       (decide_flow),
-    .decide_rounds     (decide_rounds),
     .outcome_grant     (outcome_grant),
     .outcome_flow      (outcome_flow),
     .outcome_rate      (outcome_rate),
     .outcome_turn_end  (outcome_turn_end),
-    .outcome_owes      (outcome_owes),
+    .outcome_rounds    (outcome_rounds),
     .known_l_apply     (known_l_apply),
     .known_l_set       (known_l_set),
     .known_l_aggregate (known_l_aggregate),
@@ -390,6 +404,10 @@ module asfs_shard #(
     .early_c_valid_next (early_c_valid_next),
     .early_c_group_next (early_c_group_next),
     .early_c_index_next (early_c_index_next),
+    .empty_l           (empty_l),
+    .empty_c           (empty_c),
+    .empty_l_next      (empty_l_next),
+    .empty_c_next      (empty_c_next),
     .rate_clear        (rate_clear)
   );
 
@@ -444,14 +462,17 @@ module asfs_shard #(
     .c_through_field    (c_through_field),
     .c_through_data     (c_through_data),
     .decide_known       (decide_known),
+    .decide_count       (decide_count),
+    .decide_crossings   (decide_crossings),
+    .decide_idle        (decide_idle),
+    .decide_blocked     (decide_blocked),
     .decide_grant       (decide_grant),
     .decide_flow        (decide_flow),
-    .decide_rounds      (decide_rounds),
     .outcome_grant      (outcome_grant),
     .outcome_flow       (outcome_flow),
     .outcome_rate       (outcome_rate),
     .outcome_turn_end   (outcome_turn_end),
-    .outcome_owes       (outcome_owes),
+    .outcome_rounds     (outcome_rounds),
     .inject_token       (inject[0]),
     .inject_deficit     (inject[1]),
     .token_write        (token_write),
diff --git a/rtl/shard/asfs_shard_datapath.sv b/rtl/shard/asfs_shard_datapath.sv
index 0775405..f73ae88 100644
--- a/rtl/shard/asfs_shard_datapath.sv
+++ b/rtl/shard/asfs_shard_datapath.sv
@@ -53,14 +53,17 @@ module asfs_shard_datapath #(
 
   // S4 outcome to the picker, from the S5 flops
   input  logic [1:0]    decide_known,
+  input  logic [2:0]    decide_count,
+  input  logic [2:0]    decide_crossings,
+  input  logic          decide_idle,
+  input  logic          decide_blocked,
   output logic          decide_grant,
   output logic          decide_flow,
-  output logic [1:0]    decide_rounds,
   output logic          outcome_grant,
   output logic          outcome_flow,
   output logic          outcome_rate,
   output logic          outcome_turn_end,
-  output logic          outcome_owes,
+  output logic [1:0]    outcome_rounds,
 
   // S5 table writes
   input  logic          inject_token,
@@ -99,6 +102,9 @@ module asfs_shard_datapath #(
   localparam logic [1:0] STATUS_GRANT = 2'd1;
   localparam logic [1:0] STATUS_RATE = 2'd2;
 
+  // rounds count code of a fresh aggregate
+  localparam logic [2:0] FRESH = 3'b100;
+
   // parity error bits
   localparam int ERROR_TOKEN = 0;
   localparam int ERROR_DEFICIT = 1;
@@ -106,6 +112,22 @@ module asfs_shard_datapath #(
   localparam int ERROR_HEAD_C = 3;
   localparam int ERROR_CONFIG = 4;
 
+  // rounds count after n crossings, as the picker applies them
+  function automatic logic [2:0] crossed_count(logic [2:0] count_in, logic [2:0] n, logic idle, logic blocked);
+    logic signed [3:0] lowered;
+
+    lowered = 4'(signed'(count_in)) - 4'(n);
+    if (count_in == FRESH || (lowered[3] && n != 3'd0 && idle)) begin
+      return FRESH;
+    end else if (lowered[3] && n != 3'd0 && blocked) begin
+      return count_in[2] ? count_in : 3'd0;
+    end else if (lowered < -4'sd3) begin
+      return 3'b101;
+    end else begin
+      return lowered[2:0];
+    end
+  endfunction
+
   logic ring_token_write;
   logic ring_deficit_write;
   logic ring_token_read;
@@ -175,6 +197,8 @@ module asfs_shard_datapath #(
   logic          s5_deficit_write;
   logic [AW-2:0] s5_deficit_key;
   logic [63:0]   s5_deficit_word;
+  logic [1:0]    s5_status;
+  logic [1:0]    s5_rounds;
   logic          s6_token_write;
   logic [AW-1:0] s6_token_key;
   logic [40:0]   s6_token_word;
@@ -481,16 +505,15 @@ module asfs_shard_datapath #(
   // weighted lengths and the sums that S4 selects from
   logic [15:0]        weighted_l;
   logic [15:0]        weighted_c;
-  logic [15:0]        quantum_multiple [5];
+  logic [15:0]        quantum_multiple [4];
 
   assign weighted_l = 16'((19'(s3_length_l) * (19'(s3_weight_c) + 19'd1)) >> 3);
   assign weighted_c = 16'((19'(s3_length_c) * (19'(s3_weight_l) + 19'd1)) >> 3);
-  // multiples 0 to 4 of the group quantum, one more for a new turn
+  // multiples 0 to 3 of the group quantum
   assign quantum_multiple[0] = 16'd0;
   assign quantum_multiple[1] = 16'(group_quantum[s3_channel[4:3]]);
   assign quantum_multiple[2] = {1'b0, group_quantum[s3_channel[4:3]], 1'b0};
   assign quantum_multiple[3] = group_quantum_3[s3_channel[4:3]];
-  assign quantum_multiple[4] = {group_quantum[s3_channel[4:3]], 2'b00};
 
   // S4
 
@@ -524,6 +547,10 @@ module asfs_shard_datapath #(
   logic [23:0]        s4_burst_less_c;
   logic signed [17:0] s4_credit_l [4];
   logic signed [17:0] s4_credit_c [4];
+  logic               s4_new_turn;
+  logic               s4_same_aggregate;
+  logic [13:0]        s4_quantum;
+  logic [15:0]        s4_quantum_3;
   logic [4:0]         s4_errors;
 
   always_ff @(posedge clk) begin
@@ -566,9 +593,13 @@ module asfs_shard_datapath #(
     s4_burst_less_l <= s3_burst_signed - 24'(s3_length_l);
     s4_burst_less_c <= s3_burst_signed - 24'(s3_length_c);
     for (int j = 0; j < 4; j++) begin
-      s4_credit_l[j] <= 18'(quantum_multiple[s3_new_turn ? j + 1 : j]) - 18'(s3_length_l);
-      s4_credit_c[j] <= 18'(quantum_multiple[s3_new_turn ? j + 1 : j]) - 18'(s3_length_c);
+      s4_credit_l[j] <= 18'(quantum_multiple[j]) - 18'(s3_length_l);
+      s4_credit_c[j] <= 18'(quantum_multiple[j]) - 18'(s3_length_c);
     end
+    s4_new_turn <= s3_new_turn;
+    s4_same_aggregate <= s3_aggregate == s4_aggregate;
+    s4_quantum <= quantum_multiple[1][13:0];
+    s4_quantum_3 <= quantum_multiple[3];
     s4_errors[ERROR_TOKEN] <= s3_errors[ERROR_TOKEN] && !s3_token_forward;
     s4_errors[ERROR_DEFICIT] <= s3_errors[ERROR_DEFICIT] && !s3_deficit_forward;
     s4_errors[4:2] <= s3_errors[4:2];
@@ -656,18 +687,110 @@ module asfs_shard_datapath #(
   assign rate_status = s4_pick && rate_limited;
   assign grant = s4_pick && !rate_limited && (known_l || known_c);
 
-  // aggregate deficit D2, and D2 + kQ for k = 1 to 3
+  // Rounds count as the rule has it at the decision: the count read in S3,
+  // or the count just settled by the request ahead for this aggregate, after
+  // the crossings that land before the decision.
+  logic       settled_ahead;
+  logic [2:0] count_before;
+  logic [2:0] count;
+  logic       fresh;
+  logic [3:0] quanta;
+
+  assign settled_ahead = s4_same_aggregate && s5_status == STATUS_GRANT;
+  assign count_before = settled_ahead ? {1'b0, s5_rounds} : decide_count;
+  assign count = crossed_count(count_before, decide_crossings, decide_idle, decide_blocked);
+  assign fresh = count == FRESH;
+  assign quanta = 4'(s4_new_turn) - (fresh ? 4'd0 : 4'(signed'(count)));
+
+  // The added quanta are capped at 3Q and never lower D, so
+  // D2 = min(D0 + cQ - n, max(D0 - n, 3Q - n)). The choice between the three
+  // sums does not depend on the rounds added back after it, so each is
+  // prepared with its multiples of Q and one select picks the result.
+  logic signed [17:0] base;
+  logic signed [17:0] quantum_1;
+  logic signed [17:0] quantum_3;
+  logic signed [17:0] count_quanta;
+  logic signed [17:0] credit [4];
+
+  assign base = fresh ? 18'sd0 : 18'(aggregate_deficit);
+  assign quantum_1 = 18'(s4_quantum);
+  assign quantum_3 = 18'(s4_quantum_3);
+
+  always_comb begin
+    case (quanta)
+      4'hd: count_quanta = -quantum_3;
+      4'he: count_quanta = -(quantum_1 <<< 1);
+      4'hf: count_quanta = -quantum_1;
+      4'h1: count_quanta = quantum_1;
+      4'h2: count_quanta = quantum_1 <<< 1;
+      4'h3: count_quanta = quantum_3;
+      4'h4: count_quanta = quantum_1 <<< 2;
+      default: count_quanta = 18'sd0;
+    endcase
+    for (int j = 0; j < 4; j++) begin
+      credit[j] = choose_c ? s4_credit_c[j] : s4_credit_l[j];
+    end
+  end
+
+  logic signed [17:0] full_sum [4];
+  logic signed [17:0] kept_sum [4];
+  logic signed [17:0] limit_sum [4];
+  logic [17:0]        full_save [4];
+  logic [17:0]        full_carry [4];
+  logic [17:0]        below_save;
+  logic [17:0]        below_carry;
+  logic               below_limit;
+  logic               above_limit;
+
+  for (genvar j = 0; j < 4; j++) begin : sums
+    asfs_carry_save #(.WIDTH(18)) u_full (
+      .a     (base),
+      .b     (count_quanta),
+      .c     (credit[j]),
+      .sum   (full_save[j]),
+      .carry (full_carry[j])
+    );
+
+    assign full_sum[j] = full_save[j] + full_carry[j];
+    assign kept_sum[j] = base + credit[j];
+    assign limit_sum[j] = quantum_3 + credit[j];
+  end
+
+  // D0 + cQ - 3Q - 1 and D0 - 3Q
+  asfs_carry_save #(.WIDTH(18)) u_below (
+    .a     (base),
+    .b     (count_quanta),
+    .c     (~quantum_3),
+    .sum   (below_save),
+    .carry (below_carry)
+  );
+
+  assign below_limit = signed'(below_save + below_carry) < 18'sd0;
+  assign above_limit = base >= quantum_3;
+
+  logic               use_full;
+  logic               use_kept;
   logic signed [17:0] deficit_sum [4];
 
+  assign use_full = quanta[3] || quanta == 4'd0 || below_limit;
+  assign use_kept = above_limit;
+
   always_comb begin
     for (int j = 0; j < 4; j++) begin
-      deficit_sum[j] = 18'(aggregate_deficit) + (choose_c ? s4_credit_c[j] : s4_credit_l[j]);
+      if (use_full) begin
+        deficit_sum[j] = full_sum[j];
+      end else if (use_kept) begin
+        deficit_sum[j] = kept_sum[j];
+      end else begin
+        deficit_sum[j] = limit_sum[j];
+      end
     end
   end
 
-  logic        turn_open;
-  logic [1:0]  rounds;
-  logic [15:0] deficit_next;
+  logic               turn_open;
+  logic [1:0]         rounds;
+  logic signed [17:0] deficit_settled;
+  logic [15:0]        deficit_next;
 
   always_comb begin
     turn_open = deficit_sum[0] > 18'sd0;
@@ -680,7 +803,14 @@ module asfs_shard_datapath #(
     end else begin
       rounds = 2'd3;
     end
-    deficit_next = deficit_sum[rounds][15:0];
+    deficit_settled = deficit_sum[rounds];
+    if (deficit_settled > 18'sd32767) begin
+      deficit_next = 16'h7fff;
+    end else if (deficit_settled < -18'sd32768) begin
+      deficit_next = 16'h8000;
+    end else begin
+      deficit_next = deficit_settled[15:0];
+    end
   end
 
   // flow deficit, only when both heads were known
@@ -710,14 +840,12 @@ module asfs_shard_datapath #(
   logic          s5_request;
   logic [1:0]    s5_stream;
   logic [4:0]    s5_channel;
-  logic [1:0]    s5_status;
   logic [AW-1:0] s5_aggregate;
   logic          s5_flow;
   logic [13:0]   s5_length;
   logic [4:0]    s5_errors;
   logic [61:0]   s5_deficit_fields;
   logic          s5_deficit_parity;
-  logic [1:0]    s5_rounds;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -803,11 +931,10 @@ module asfs_shard_datapath #(
   assign outcome_flow = choose_c;
   assign outcome_rate = rate_status;
   assign outcome_turn_end = rate_status || (grant && !turn_open);
-  assign outcome_owes = grant && rounds != 2'd0;
+  assign outcome_rounds = rounds;
 
   assign decide_grant = s5_status == STATUS_GRANT;
   assign decide_flow = s5_flow;
-  assign decide_rounds = s5_rounds;
 
   assign ring_result_ready = s5_ring;
   assign ring_result = (ring_space == SPACE_DEFICIT) ? s5_deficit_word : s5_token_word;
diff --git a/rtl/shard/asfs_shard_picker.sv b/rtl/shard/asfs_shard_picker.sv
index 718714f..f9c1e94 100644
--- a/rtl/shard/asfs_shard_picker.sv
+++ b/rtl/shard/asfs_shard_picker.sv
@@ -4,11 +4,12 @@
 // one that is held only by owed rounds. It keeps its own copy of the picks in
 // S2 to S5 to count heads already in flight.
 //
-// The S4 outcome and the pick's own open-turn bit, pointer and owed-rounds
-// clear reach the state flops one cycle late, from flops, so neither loop
-// drives the wide state update. Until they land, the pending changes are
-// folded into what S1 and S4 see. The result is the same state, cycle by
-// cycle, as an update at the end of S4 and S1. The candidates of the next
+// The rounds counts, fresh marks and open-turn bits run one cycle behind the
+// specified state: each cycle applies, from flops, the decision, the owed
+// crossings and the passes that the rule puts at the end of the cycle
+// before, in the rule's order and against the empty and rate-blocked bits of
+// that cycle. What S1 and S4 see is corrected for the changes still on
+// their way, so neither loop drives the wide state update. The candidates of the next
 // request's group are read from the next state into flops, and the picks in
 // flight, the early HEADs and the pointers are kept as decoded slots and
 // masks, so the search starts from flops without a multiplexer or decoder.
@@ -29,20 +30,24 @@ module asfs_shard_picker #(
   output logic          new_turn,
   output logic [AW-1:0] aggregate,
 
-  // heads known to S4
+  // heads known to S4, and the rounds count with the crossings that land
+  // before the decision
   output logic [1:0]    decide_known,
+  output logic [2:0]    decide_count,
+  output logic [2:0]    decide_crossings,
+  output logic          decide_idle,
+  output logic          decide_blocked,
 
   // S4 outcome, from the S5 flops
   input  logic          decide_grant,
   input  logic          decide_flow,
-  input  logic [1:0]    decide_rounds,
 
   // S4 outcome before the S5 flops
   input  logic          outcome_grant,
   input  logic          outcome_flow,
   input  logic          outcome_rate,
   input  logic          outcome_turn_end,
-  input  logic          outcome_owes,
+  input  logic [1:0]    outcome_rounds,
 
   // head-known changes from the update streams
   input  logic          known_l_apply,
@@ -58,15 +63,61 @@ module asfs_shard_picker #(
   input  logic [1:0]    early_c_group_next [2],
   input  logic [GW-1:0] early_c_index_next [2],
 
+  // empty bits, one cycle behind the head-known bits
+  input  logic [AGGREGATES-1:0] empty_l,
+  input  logic [AGGREGATES-1:0] empty_c,
+  input  logic [AGGREGATES-1:0] empty_l_next,
+  input  logic [AGGREGATES-1:0] empty_c_next,
+
   input  logic          rate_clear
 );
 
+  // Rounds count, two's complement from 3 owed to 3 due, with the spare code
+  // for a fresh aggregate (count 0, fresh mark set).
+  localparam logic [2:0] FRESH = 3'b100;
+
+  // Count after n crossings. The crossings lower the count by n, to no
+  // less than 3 due. Once one finds the count at 0 or below, an idle
+  // aggregate turns fresh and a rate-blocked one keeps what it has.
+  function automatic logic [2:0] crossed_count(logic [2:0] count, logic [2:0] n, logic idle, logic blocked);
+    logic signed [3:0] lowered;
+
+    lowered = 4'(signed'(count)) - 4'(n);
+    if (count == FRESH || (lowered[3] && n != 3'd0 && idle)) begin
+      return FRESH;
+    end else if (lowered[3] && n != 3'd0 && blocked) begin
+      return count[2] ? count : 3'd0;
+    end else if (lowered < -4'sd3) begin
+      return 3'b101;
+    end else begin
+      return lowered[2:0];
+    end
+  endfunction
+
+  // whether a crossing finds the aggregate idle
+  function automatic logic idle_crossed(logic [2:0] count, logic [2:0] n, logic idle);
+    return idle && n != 3'd0 && (count == FRESH || 4'(signed'(count)) < signed'({1'b0, n}));
+  endfunction
+
+  // rounds owed, 0 for a count of 0 or below
+  function automatic logic [1:0] owed(logic [2:0] count);
+    return count[2] ? 2'd0 : count[1:0];
+  endfunction
+
+  function automatic logic [2:0] at_least(logic [1:0] rounds);
+    return {rounds == 2'd3, rounds[1], rounds != 2'd0};
+  endfunction
+
+  // strictly between the old pointer and the new turn, in search order
+  function automatic logic between(logic [GW-1:0] from, logic [GW-1:0] to, logic [GW-1:0] index);
+    return (from < to) ? (index > from && index < to) : (index > from || index < to);
+  endfunction
+
   logic [AGGREGATES-1:0] known_l;
   logic [AGGREGATES-1:0] known_c;
   logic [AGGREGATES-1:0] blocked;
   logic [AGGREGATES-1:0] open_turn;
-  logic [AGGREGATES-1:0] owed_low;
-  logic [AGGREGATES-1:0] owed_high;
+  logic [AGGREGATES-1:0] rounds [3];
   logic [GW-1:0]         pointer [4];
 
   // picks in flight, S2 to S5
@@ -107,13 +158,14 @@ module asfs_shard_picker #(
   assign settle_clear_c = settle_valid && decide_grant && decide_flow && !update_won_c;
 
   // candidates of the requested group
-  logic [AGGREGATES-1:0] owes;
   logic [GROUP_SIZE-1:0] cand_known_l;
   logic [GROUP_SIZE-1:0] cand_known_c;
   logic [GROUP_SIZE-1:0] cand_blocked;
   logic [GROUP_SIZE-1:0] cand_open;
-  logic [GROUP_SIZE-1:0] cand_owes;
+  logic [GROUP_SIZE-1:0] cand_idle;
+  logic [GROUP_SIZE-1:0] cand_owed [1:3];
   logic [GROUP_SIZE-1:0] cand_pointer;
+  logic [GROUP_SIZE-1:0] cand_resume;
 
   localparam int COPIES = (GROUP_SIZE + 7) / 8;
 
@@ -126,32 +178,59 @@ module asfs_shard_picker #(
   logic [AGGREGATES-1:0] known_c_next;
   logic [AGGREGATES-1:0] blocked_next;
   logic [AGGREGATES-1:0] open_turn_next;
-  logic [AGGREGATES-1:0] owed_low_next;
-  logic [AGGREGATES-1:0] owed_high_next;
+  logic [AGGREGATES-1:0] rounds_next [3];
+  logic [AGGREGATES-1:0] idle_next;
   logic [GROUP_SIZE-1:0] pointer_from_next [4];
+  logic [GROUP_SIZE-1:0] resume_from_next [4];
 
-  assign owes = owed_low_next | owed_high_next;
+  // the last cycle's pick, and its passed aggregates
+  logic                  pass_valid;
+  logic                  pass_owed;
+  logic [1:0]            pass_group;
+  logic [GW-1:0]         pass_from;
+  logic [GW-1:0]         pass_to;
+  logic [1:0]            pass_rounds;
+  logic [GROUP_SIZE-1:0] passed;
 
   // The next request's group is known in S0, so its candidates are taken
   // from the next state of the flops and registered. S1 then needs no group
-  // multiplexer, and sees the same bits as a read of the state flops.
+  // multiplexer. The passes of the pick now in the pass flops land after
+  // the next state, so they are applied here on the way in, and S1 only has
+  // to add the decision and the owed crossings of the cycle before it.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       cand_known_l <= '0;
       cand_known_c <= '0;
       cand_blocked <= '0;
       cand_open <= '0;
-      cand_owes <= '0;
+      cand_idle <= '1;
+      for (int k = 1; k <= 3; k++) begin
+        cand_owed[k] <= '0;
+      end
       cand_pointer <= '1;
+      cand_resume <= '1;
     end else begin
       for (int i = 0; i < GROUP_SIZE; i++) begin
+        logic       crossed;
+        logic       idle;
+        logic [1:0] rounds_owed;
+
+        crossed = pass_valid && pass_group == next_group && passed[i];
+        idle = idle_next[int'(next_group) * GROUP_SIZE + i];
+        rounds_owed = owed({rounds_next[2][int'(next_group) * GROUP_SIZE + i], rounds_next[1][int'(next_group) * GROUP_SIZE + i],
+                            rounds_next[0][int'(next_group) * GROUP_SIZE + i]});
+        if (crossed && rounds_owed != 2'd0) begin
+          rounds_owed = rounds_owed - 2'd1;
+        end
         cand_known_l[i] <= known_l_next[int'(next_group) * GROUP_SIZE + i];
         cand_known_c[i] <= known_c_next[int'(next_group) * GROUP_SIZE + i];
-        cand_blocked[i] <= blocked_next[int'(next_group) * GROUP_SIZE + i];
-        cand_open[i] <= open_turn_next[int'(next_group) * GROUP_SIZE + i];
-        cand_owes[i] <= owes[int'(next_group) * GROUP_SIZE + i];
+        cand_blocked[i] <= blocked_next[int'(next_group) * GROUP_SIZE + i] && !rate_clear;
+        cand_open[i] <= open_turn_next[int'(next_group) * GROUP_SIZE + i] && !(crossed && idle && rounds_owed == 2'd0);
+        cand_idle[i] <= idle;
+        {cand_owed[3][i], cand_owed[2][i], cand_owed[1][i]} <= at_least(rounds_owed);
       end
       cand_pointer <= pointer_from_next[next_group];
+      cand_resume <= resume_from_next[next_group];
     end
   end
 
@@ -224,29 +303,49 @@ module asfs_shard_picker #(
   // The S5 outcome reaches every candidate and state bit. It is registered
   // from the S4 outcome in one copy for every eight candidates, so that no
   // buffer tree stands between the flops and the candidate search.
-  logic                     won_l_next;
-  logic                     won_c_next;
+  logic              won_l_next;
+  logic              won_c_next;
+  logic              recross_next;
+  logic [1:0]        settle_owed_next;
   logic [COPIES-1:0] copy_clear_l;
   logic [COPIES-1:0] copy_clear_c;
   logic [COPIES-1:0] copy_block;
   logic [COPIES-1:0] copy_end;
-  logic [COPIES-1:0] copy_owes;
+  logic [COPIES-1:0] copy_grant;
+  logic [COPIES-1:0] copy_recross;
+  logic [COPIES-1:0] copy_owed [1:3];
 
   assign won_l_next = known_l_apply && known_l_aggregate == flight_aggregate[4];
   assign won_c_next = known_c_apply && known_c_aggregate == flight_aggregate[4];
 
-  logic [4:0] outcome_next;
+  // The pick now in the pass flops crosses the S4 aggregate after its
+  // decision, at the end of the next cycle.
+  assign recross_next = pass_valid && pass_group == flight_group[4]
+                        && between(pass_from, pass_to, flight_index[4]);
+  assign settle_owed_next = (recross_next && outcome_rounds != 2'd0) ? outcome_rounds - 2'd1 : outcome_rounds;
+
+  logic [8:0] outcome_next;
 
   assign outcome_next[0] = flight_valid[4] && outcome_grant && !outcome_flow && !won_l_next;
   assign outcome_next[1] = flight_valid[4] && outcome_grant && outcome_flow && !won_c_next;
   assign outcome_next[2] = flight_valid[4] && outcome_rate;
   assign outcome_next[3] = flight_valid[4] && outcome_turn_end && !keep_open_next;
-  assign outcome_next[4] = flight_valid[4] && outcome_owes;
+  assign outcome_next[4] = flight_valid[4] && outcome_grant;
+  assign outcome_next[5] = recross_next;
+  assign outcome_next[8:6] = at_least(settle_owed_next);
+
+  // The state update takes the settled count from its own flops, so that the
+  // S5 flops of the S4 loop drive no wide fan-out.
+  logic [1:0] settle_rounds;
+
+  always_ff @(posedge clk) begin
+    settle_rounds <= outcome_rounds;
+  end
 
   for (genvar c = 0; c < COPIES; c++) begin : outcome_copy
-    logic [4:0] q;
+    logic [8:0] q;
 
-    for (genvar b = 0; b < 5; b++) begin : bit_copy
+    for (genvar b = 0; b < 9; b++) begin : bit_copy
       asfs_replica_flop u_flop (
         .clk (clk),
         .d   (outcome_next[b]),
@@ -258,10 +357,13 @@ module asfs_shard_picker #(
     assign copy_clear_c[c] = q[1];
     assign copy_block[c] = q[2];
     assign copy_end[c] = q[3];
-    assign copy_owes[c] = q[4];
+    assign copy_grant[c] = q[4];
+    assign copy_recross[c] = q[5];
+    assign copy_owed[1][c] = q[6];
+    assign copy_owed[2][c] = q[7];
+    assign copy_owed[3][c] = q[8];
   end
 
-
   // HEADs on their way to the head-known bits count for the pick
   logic [GROUP_SIZE-1:0] early_l [2];
   logic [GROUP_SIZE-1:0] early_c [2];
@@ -307,7 +409,7 @@ module asfs_shard_picker #(
   logic [GROUP_SIZE-1:0] settle_clear_c_slot;
   logic [GROUP_SIZE-1:0] settle_block_slot;
   logic [GROUP_SIZE-1:0] settle_end_slot;
-  logic [GROUP_SIZE-1:0] settle_owes_slot;
+  logic [GROUP_SIZE-1:0] settle_grant_slot;
 
   always_comb begin
     for (int i = 0; i < GROUP_SIZE; i++) begin
@@ -315,21 +417,14 @@ module asfs_shard_picker #(
       settle_clear_c_slot[i] = settle_slot[i] & copy_clear_c[i / 8];
       settle_block_slot[i] = settle_slot[i] & copy_block[i / 8];
       settle_end_slot[i] = settle_slot[i] & copy_end[i / 8];
-      settle_owes_slot[i] = settle_slot[i] & copy_owes[i / 8];
+      settle_grant_slot[i] = settle_slot[i] & copy_grant[i / 8];
     end
   end
 
   assign pick_known_l = (cand_known_l & ~settle_clear_l_slot) | early_l[0] | early_l[1];
   assign pick_known_c = (cand_known_c & ~settle_clear_c_slot) | early_c[0] | early_c[1];
 
-  // the last cycle's pick, applied to the state one cycle late
-  logic                  pass_valid;
-  logic                  pass_owed;
-  logic [1:0]            pass_group;
-  logic [GW-1:0]         pass_from;
-  logic [GW-1:0]         pass_to;
   logic [GROUP_SIZE-1:0] pass_slot;
-  logic                  pass_clear;
 
   always_comb begin
     for (int i = 0; i < GROUP_SIZE; i++) begin
@@ -337,14 +432,23 @@ module asfs_shard_picker #(
     end
   end
 
-  assign pass_clear = pass_owed && last_match;
+  // An owed pick of the last cycle in this group, as m >= 1, 2 and 3, in one
+  // copy for every eight candidates
+  logic [COPIES-1:0] owed_here [1:3];
 
   // pointer masks
   logic [GW-1:0]         current;
   logic [GROUP_SIZE-1:0] after_pointer;
+  // Only the new-turn searches read the pointer mask, one place up, so its
+  // top bit has no reader since the resume search has a mask of its own.
+  /* verilator lint_off UNUSEDSIGNAL */
   logic [GROUP_SIZE-1:0] from_pointer;
+  /* verilator lint_on UNUSEDSIGNAL */
   logic [GROUP_SIZE-1:0] pick_from;
   logic [GROUP_SIZE-1:0] pointer_from [4];
+  logic [GROUP_SIZE-1:0] from_resume;
+  logic [GROUP_SIZE-1:0] pick_after;
+  logic [GROUP_SIZE-1:0] resume_from [4];
 
   // a new turn of the last cycle is not in the pointer flops yet
   assign current = (pass_valid && last_match) ? pass_to : pointer[group];
@@ -358,6 +462,41 @@ module asfs_shard_picker #(
 
   assign after_pointer = {from_pointer[GROUP_SIZE-2:0], 1'b0};
 
+  // The resume start is kept the same way, from_resume[i] = i >= rs, and
+  // any pick of the last cycle in this group has set it. After the group's
+  // last aggregate the mask is empty, which the rotating search takes as a
+  // start at 0.
+  always_comb begin
+    for (int i = 0; i < GROUP_SIZE; i++) begin
+      from_resume[i] = here[2][i / 8] ? pick_after[i] : cand_resume[i];
+    end
+  end
+
+  // Rounds owed as the rule has them in this cycle: the last decision's
+  // count, then the last owed pick's crossings. Each is a threshold mask.
+  logic [GROUP_SIZE-1:0] base_owed [1:3];
+  logic [GROUP_SIZE-1:0] owed_now [1:3];
+  logic [GROUP_SIZE-1:0] idle_now;
+
+  always_comb begin
+    for (int i = 0; i < GROUP_SIZE; i++) begin
+      for (int k = 1; k <= 3; k++) begin
+        base_owed[k][i] = settle_grant_slot[i] ? copy_owed[k][i / 8] : cand_owed[k][i];
+      end
+      owed_now[1][i] = (base_owed[1][i] & ~owed_here[1][i / 8]) | (base_owed[2][i] & ~owed_here[2][i / 8])
+                       | (base_owed[3][i] & ~owed_here[3][i / 8]);
+      owed_now[2][i] = (base_owed[2][i] & ~owed_here[1][i / 8]) | (base_owed[3][i] & ~owed_here[2][i / 8]);
+      owed_now[3][i] = base_owed[3][i] & ~owed_here[1][i / 8];
+      // a granted turn still open owes nothing, so any crossing finds it idle
+      if (settle_grant_slot[i]) begin
+        idle_now[i] = cand_idle[i] & (copy_recross[i / 8] | owed_here[1][i / 8]);
+      end else begin
+        idle_now[i] = cand_idle[i] & ((owed_here[1][i / 8] & ~cand_owed[1][i]) | (owed_here[2][i / 8] & ~cand_owed[2][i])
+                                      | (owed_here[3][i / 8] & ~cand_owed[3][i]));
+      end
+    end
+  end
+
   // A head is free when the known heads outnumber the picks in flight.
   logic [GROUP_SIZE-1:0] one_flight;
   logic [GROUP_SIZE-1:0] two_flight;
@@ -371,12 +510,21 @@ module asfs_shard_picker #(
   assign one_flight = in_flight[2] | in_flight[3] | in_flight[4];
   assign two_flight = (in_flight[2] & in_flight[3]) | (in_flight[2] & in_flight[4]) | (in_flight[3] & in_flight[4]);
   assign heads_free = ((pick_known_l | pick_known_c) & ~one_flight) | (pick_known_l & pick_known_c & ~two_flight);
-  assign open_now = (cand_open & ~settle_end_slot) | pass_slot;
+  assign open_now = (cand_open & ~settle_end_slot & ~idle_now) | pass_slot;
   assign blocked_now = cand_blocked | settle_block_slot;
-  assign owes_now = (cand_owes & ~{GROUP_SIZE{pass_clear}}) | settle_owes_slot;
+  assign owes_now = owed_now[1];
   assign available = heads_free & ~blocked_now & ~owes_now;
   assign held = heads_free & ~blocked_now & owes_now;
 
+  // least count among the held aggregates, beside the searches
+  logic       held_one;
+  logic       held_below_three;
+  logic [1:0] least;
+
+  assign held_one = |(held & ~owed_now[2]);
+  assign held_below_three = |(held & ~owed_now[3]);
+  assign least = held_one ? 2'd1 : (held_below_three ? 2'd2 : 2'd3);
+
   // rotating searches, first at or above the start, else first from the bottom
   logic          resume_high_found;
   logic          resume_low_found;
@@ -392,7 +540,7 @@ module asfs_shard_picker #(
   logic [GW-1:0] owed_low_index;
 
   asfs_find_first #(.WIDTH(GROUP_SIZE)) u_resume_high (
-    .request (available & open_now & from_pointer),
+    .request (available & open_now & from_resume),
     .found   (resume_high_found),
     .index   (resume_high_index)
   );
@@ -437,7 +585,7 @@ module asfs_shard_picker #(
   logic [GROUP_SIZE-1:0] pick_mask;
 
   asfs_prefix_or #(.WIDTH(GROUP_SIZE)) u_resume_high_mask (
-    .request (available & open_now & from_pointer),
+    .request (available & open_now & from_resume),
     .mask    (resume_high_mask)
   );
 
@@ -509,15 +657,53 @@ module asfs_shard_picker #(
   assign here_next[2] = request && (resume_low_mask[TOP] || turn_low_mask[TOP] || owed_low_mask[TOP])
                         && next_group == group;
 
-  // slot and pointer mask of the pick, empty without a pick
+  logic       owed_next;
+  logic [3:1] owed_here_next;
+
+  assign owed_next = request && !turn_low_mask[TOP] && owed_low_mask[TOP];
+  assign owed_here_next[1] = owed_next && next_group == group;
+  assign owed_here_next[2] = owed_here_next[1] && least >= 2'd2;
+  assign owed_here_next[3] = owed_here_next[1] && least == 2'd3;
+
+  for (genvar c = 0; c < COPIES; c++) begin : owed_copy
+    for (genvar k = 1; k <= 3; k++) begin : bit_copy
+      asfs_replica_flop u_flop (
+        .clk (clk),
+        .d   (rst_n && owed_here_next[k]),
+        .q   (owed_here[k][c])
+      );
+    end
+  end
+
+  // slot of the pick, empty without a pick
   always_ff @(posedge clk) begin
-    pick_from <= pick_mask;
     flight_slot[2] <= pick_mask & ~{pick_mask[GROUP_SIZE-2:0], 1'b0};
     for (int k = 3; k <= 4; k++) begin
       flight_slot[k] <= flight_slot[k-1];
     end
   end
 
+  // The resume mask of the pick is the pointer mask one place up. Both are
+  // replica flops, because synthesis otherwise merges each pointer mask
+  // flop into its resume twin and doubles the load on the S1 loop.
+  for (genvar i = 0; i < GROUP_SIZE; i++) begin : from_copy
+    asfs_replica_flop u_flop (
+      .clk (clk),
+      .d   (pick_mask[i]),
+      .q   (pick_from[i])
+    );
+  end
+
+  assign pick_after[0] = 1'b0;
+
+  for (genvar i = 1; i < GROUP_SIZE; i++) begin : after_copy
+    asfs_replica_flop u_flop (
+      .clk (clk),
+      .d   (pick_mask[i-1]),
+      .q   (pick_after[i])
+    );
+  end
+
   // picks in flight
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -541,10 +727,8 @@ module asfs_shard_picker #(
   end
 
   // S4 sees its heads with the S5 clear already taken off
-  logic [AW-1:0] decide_aggregate;
   logic          same_as_settle;
 
-  assign decide_aggregate = flight_aggregate[4];
   assign same_as_settle = flight_aggregate[5] == flight_aggregate[4];
   // The head-known bits of the S4 aggregate are read in S3, with this
   // cycle's changes to them applied, so that S4 starts from flops.
@@ -588,19 +772,24 @@ module asfs_shard_picker #(
     update_won_c <= won_c_next;
   end
 
-  // Aggregates passed over by a new turn owe one round less, at the end of
-  // the cycle after the pick as specified.
+  // Passes of a new turn. The pick's own open-turn bit and pointer land
+  // one cycle late, its crossings two cycles late, beside those of the
+  // decisions and owed picks of the cycle before.
   logic [GROUP_SIZE-1:0] above_from;
   logic [GROUP_SIZE-1:0] from_to;
-  logic [GROUP_SIZE-1:0] passed;
+  logic                  cross_valid;
+  logic [1:0]            cross_group;
+  logic [GROUP_SIZE-1:0] cross_passed;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       pass_valid <= 1'b0;
       pass_owed <= 1'b0;
+      cross_valid <= 1'b0;
     end else begin
       pass_valid <= new_turn;
       pass_owed <= owed_pick;
+      cross_valid <= pass_valid;
     end
   end
 
@@ -608,6 +797,9 @@ module asfs_shard_picker #(
     pass_group <= group;
     pass_from <= current;
     pass_to <= index;
+    pass_rounds <= least;
+    cross_group <= pass_group;
+    cross_passed <= passed;
   end
 
   asfs_threshold #(.WIDTH(GW), .OUTPUTS(GROUP_SIZE), .INCLUSIVE(1'b0)) u_above_from (
@@ -622,64 +814,44 @@ module asfs_shard_picker #(
 
   assign passed = (pass_from < pass_to) ? (above_from & ~from_to) : (above_from | ~from_to);
 
-  // Rounds owed by the S5 aggregate are found in the specified order, with
-  // the clear of the last pick first, then the S4 addition, then the
-  // lowering of the last pick.
-  logic [1:0] settle_rounds_before;
-  logic [2:0] settle_rounds_sum;
-  logic [1:0] settle_rounds_after;
-  logic       settle_in_pass_group;
-
-  // The S5 aggregate's rounds owed are read in S4, with this cycle's update
-  // of that aggregate applied in the same order as the state flops take it.
-  logic [1:0] decide_rounds_now;
-  logic [1:0] decide_rounds_ahead;
-  logic       decide_group_passed;
-  logic [1:0] decide_group;
-  logic [GW-1:0] decide_index;
-
-  assign decide_group = flight_group[4];
-  assign decide_index = flight_index[4];
-  assign decide_rounds_now = {owed_high[decide_aggregate], owed_low[decide_aggregate]};
-  assign decide_group_passed = pass_valid && pass_group == decide_group && passed[decide_index];
-
-  always_comb begin
-    if (settle_valid && settle_aggregate == decide_aggregate) begin
-      decide_rounds_ahead = settle_rounds_after;
-    end else if (pass_owed && pass_group == decide_group) begin
-      decide_rounds_ahead = 2'd0;
-    end else if (decide_group_passed) begin
-      decide_rounds_ahead = {decide_rounds_now[1] & decide_rounds_now[0], decide_rounds_now[1] & !decide_rounds_now[0]};
-    end else begin
-      decide_rounds_ahead = decide_rounds_now;
-    end
-  end
+  // The S4 aggregate's rounds count, empty and rate-blocked bits are read
+  // from the next state in S3. S4 then adds the crossings that land before
+  // its decision: the owed pick of the last cycle and the passes of the
+  // pick before it.
+  logic [2:0] read_count;
+  logic       read_idle;
+  logic       read_blocked;
+  logic       read_passed;
+  logic [2:0] owed_crossings;
 
   always_ff @(posedge clk) begin
-    settle_rounds_before <= decide_rounds_ahead;
-  end
-  assign settle_in_pass_group = pass_group == flight_group[5];
-
-  always_comb begin
-    if (pass_owed && settle_in_pass_group) begin
-      settle_rounds_sum = {1'b0, decide_rounds};
+    if (!rst_n) begin
+      read_count <= '0;
+      read_idle <= 1'b1;
+      read_blocked <= 1'b0;
     end else begin
-      settle_rounds_sum = {1'b0, settle_rounds_before} + {1'b0, decide_rounds};
-    end
-    settle_rounds_after = settle_rounds_sum[2] ? 2'd3 : settle_rounds_sum[1:0];
-    if (pass_valid && settle_in_pass_group && passed[flight_index[5]] && settle_rounds_after != 2'd0) begin
-      settle_rounds_after = settle_rounds_after - 2'd1;
+      read_count <= {rounds_next[2][ahead_aggregate], rounds_next[1][ahead_aggregate], rounds_next[0][ahead_aggregate]};
+      read_idle <= idle_next[ahead_aggregate];
+      read_blocked <= blocked_next[ahead_aggregate];
     end
+    read_passed <= pass_valid && pass_group == flight_group[3] && between(pass_from, pass_to, flight_index[3]);
   end
 
+  assign owed_crossings = (pass_owed && pass_group == flight_group[4]) ? {1'b0, pass_rounds} : 3'd0;
+  assign decide_count = read_count;
+  assign decide_crossings = owed_crossings + {2'd0, read_passed};
+  assign decide_idle = read_idle;
+  assign decide_blocked = read_blocked;
+
   // one-hot selects
   logic [AGGREGATES-1:0] settle_select;
   logic [AGGREGATES-1:0] known_l_select;
   logic [AGGREGATES-1:0] known_c_select;
   logic [GROUP_SIZE-1:0] pass_select;
   logic [3:0]            turn_group;
-  logic [3:0]            clear_group;
-  logic [3:0]            lower_group;
+  logic [2:0]            group_crossings [4];
+  logic [3:0]            cross_here;
+  logic                  clear_blocked;
 
   always_comb begin
     for (int a = 0; a < AGGREGATES; a++) begin
@@ -708,23 +880,33 @@ module asfs_shard_picker #(
   always_comb begin
     for (int g = 0; g < 4; g++) begin
       turn_group[g] = pass_valid && pass_group == 2'(g);
-      clear_group[g] = pass_owed && pass_group == 2'(g);
-      lower_group[g] = pass_valid && pass_group == 2'(g);
+      group_crossings[g] = (pass_owed && pass_group == 2'(g)) ? {1'b0, pass_rounds} : 3'd0;
+      cross_here[g] = cross_valid && cross_group == 2'(g);
+    end
+  end
+
+  // A period clear lands with the crossings of its cycle, so the rate-blocked
+  // flops also run a cycle behind and S1 takes the clear from the input.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      clear_blocked <= 1'b0;
+    end else begin
+      clear_blocked <= rate_clear;
     end
   end
 
+  assign idle_next = empty_l_next & empty_c_next;
+
   // per-aggregate state
   always_comb begin
     for (int a = 0; a < AGGREGATES; a++) begin
-      logic lower;
-      logic clear;
+      logic [2:0] count;
+      logic [2:0] crossings;
+      logic       idle;
 
       known_l_next[a] = known_l[a];
       known_c_next[a] = known_c[a];
-      blocked_next[a] = blocked[a];
       open_turn_next[a] = open_turn[a];
-      owed_high_next[a] = owed_high[a];
-      owed_low_next[a] = owed_low[a];
 
       if (known_l_select[a]) begin
         known_l_next[a] = known_l_set;
@@ -737,31 +919,21 @@ module asfs_shard_picker #(
         known_c_next[a] = 1'b0;
       end
 
-      // a clear of the period falls after the block it follows
-      if (rate_clear) begin
-        blocked_next[a] = 1'b0;
-      end else if (settle_select[a] && copy_block[(a % GROUP_SIZE) / 8]) begin
-        blocked_next[a] = 1'b1;
-      end
+      // a clear of the period falls before the block that follows it
+      blocked_next[a] = (blocked[a] && !clear_blocked) || (settle_select[a] && copy_block[(a % GROUP_SIZE) / 8]);
+
+      // the decision, then the owed crossings, then the passes
+      count = (settle_select[a] && copy_grant[(a % GROUP_SIZE) / 8]) ? {1'b0, settle_rounds}
+                                                                     : {rounds[2][a], rounds[1][a], rounds[0][a]};
+      crossings = group_crossings[a / GROUP_SIZE] + {2'd0, cross_here[a / GROUP_SIZE] && cross_passed[a % GROUP_SIZE]};
+      idle = empty_l[a] && empty_c[a];
+      {rounds_next[2][a], rounds_next[1][a], rounds_next[0][a]} = crossed_count(count, crossings, idle, blocked[a]);
 
       if (turn_group[a / GROUP_SIZE] && pass_select[a % GROUP_SIZE]) begin
         open_turn_next[a] = 1'b1;
-      end else if (settle_select[a] && copy_end[(a % GROUP_SIZE) / 8]) begin
+      end else if ((settle_select[a] && copy_end[(a % GROUP_SIZE) / 8]) || idle_crossed(count, crossings, idle)) begin
         open_turn_next[a] = 1'b0;
       end
-
-      lower = lower_group[a / GROUP_SIZE] && passed[a % GROUP_SIZE];
-      clear = clear_group[a / GROUP_SIZE];
-      if (settle_select[a]) begin
-        owed_high_next[a] = settle_rounds_after[1];
-        owed_low_next[a] = settle_rounds_after[0];
-      end else if (clear) begin
-        owed_high_next[a] = 1'b0;
-        owed_low_next[a] = 1'b0;
-      end else if (lower) begin
-        owed_high_next[a] = owed_high[a] & owed_low[a];
-        owed_low_next[a] = owed_high[a] & !owed_low[a];
-      end
     end
   end
 
@@ -771,15 +943,15 @@ module asfs_shard_picker #(
       known_c <= '0;
       blocked <= '0;
       open_turn <= '0;
-      owed_high <= '0;
-      owed_low <= '0;
+      for (int b = 0; b < 3; b++) begin
+        rounds[b] <= '0;
+      end
     end else begin
       known_l <= known_l_next;
       known_c <= known_c_next;
       blocked <= blocked_next;
       open_turn <= open_turn_next;
-      owed_high <= owed_high_next;
-      owed_low <= owed_low_next;
+      rounds <= rounds_next;
     end
   end
 
@@ -803,6 +975,26 @@ module asfs_shard_picker #(
     end
   end
 
+  // resume starts, moved past every pick
+  always_comb begin
+    for (int g = 0; g < 4; g++) begin
+      resume_from_next[g] = resume_from[g];
+      if (flight_valid[2] && flight_group[2] == 2'(g)) begin
+        resume_from_next[g] = pick_after;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    for (int g = 0; g < 4; g++) begin
+      if (!rst_n) begin
+        resume_from[g] <= '1;
+      end else begin
+        resume_from[g] <= resume_from_next[g];
+      end
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       for (int g = 0; g < 4; g++) begin
diff --git a/rtl/shard/asfs_shard_update.sv b/rtl/shard/asfs_shard_update.sv
index 887e034..a65e2a5 100644
--- a/rtl/shard/asfs_shard_update.sv
+++ b/rtl/shard/asfs_shard_update.sv
@@ -1,7 +1,8 @@
 // Backlog update stream of one flow class. An update is flopped at the port,
 // writes its head field in the next cycle, offers that field to the S2
 // write-through in the cycle after, and changes the head-known bit one cycle
-// later again.
+// later again. The flow's empty bits follow one cycle behind the head-known
+// bit, as the picker's rounds counts do.
 module asfs_shard_update #(
   parameter int AGGREGATES = 384,
   localparam int AW = $clog2(AGGREGATES),
@@ -36,6 +37,10 @@ module asfs_shard_update #(
   output logic          known_set,
   output logic [AW-1:0] known_aggregate,
 
+  // empty bits, and their next state
+  output logic [AGGREGATES-1:0] empty,
+  output logic [AGGREGATES-1:0] empty_next,
+
   // HEADs still on their way to the head-known bit, for the picker
   // one cycle ahead, so that the picker can decode them into flops
   output logic [1:0]    early_valid_next,
@@ -147,6 +152,47 @@ module asfs_shard_update #(
     known_aggregate <= through_aggregate;
   end
 
+  // empty bits
+  logic          late_apply;
+  logic          late_head;
+  logic [AW-1:0] late_aggregate;
+  logic [AGGREGATES-1:0] late_select;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      late_apply <= 1'b0;
+    end else begin
+      late_apply <= known_apply;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    late_head <= known_set;
+    late_aggregate <= known_aggregate;
+  end
+
+  asfs_decoder #(.WIDTH(AW), .OUTPUTS(AGGREGATES)) u_late_decoder (
+    .enable (late_apply),
+    .value  (late_aggregate),
+    .select (late_select)
+  );
+
+  always_comb begin
+    for (int a = 0; a < AGGREGATES; a++) begin
+      empty_next[a] = late_select[a] ? !late_head : empty[a];
+    end
+  end
+
+  // The core reset is applied here and not in empty_next, which the picker
+  // reads only into flops that reset to the same value.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      empty <= '1;
+    end else begin
+      empty <= empty_next;
+    end
+  end
+
   // The picker counts a HEAD from the cycle after the one it sits in the
   // port flop. A pick made then reads the table after the write has landed,
   // and decides after the head-known bit has changed.
