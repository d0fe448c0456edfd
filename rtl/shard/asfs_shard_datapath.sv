// Shard pipeline from the table read (S2) to the grant flop (S6).
// S2 takes the macro words with the forwards from S5 and S6, checks parity and
// finds the refill time. S3 does the refill multiply-add, takes the S5 forward
// and prepares the sums and quantum multiples for S4. S4 decides eligibility,
// flow and debits against its own previous result, S5 writes the tables and S6
// drives the grant. A ring write in a stolen slot is known from the start, so
// it is forwarded in S2 at every distance and later forwards skip it.
module asfs_shard_datapath #(
  parameter int AGGREGATES = 384,
  localparam int AW = $clog2(AGGREGATES)
) (
  input  logic          clk,
  input  logic          rst_n,

  // S1
  input  logic          s1_request,
  input  logic [1:0]    s1_stream,
  input  logic [4:0]    s1_channel,
  input  logic          s1_pick,
  input  logic          s1_new_turn,
  input  logic [AW-1:0] s1_aggregate,
  input  logic          s1_ring,
  output logic          read_enable,
  output logic [AW-1:0] read_token_word,
  output logic [AW-2:0] read_deficit_word,
  output logic [AW-3:0] read_head_word,

  // ring access in flight
  input  logic          ring_write,
  input  logic [2:0]    ring_space,
  input  logic [AW-1:0] ring_word,
  input  logic [61:0]   ring_data,

  input  logic [15:0]   now,
  input  logic [13:0]   quantum [4],

  // S2 table words
  input  logic [63:0]   token_read_data,
  input  logic [63:0]   deficit_read_data,
  input  logic [63:0]   head_l_read_data,
  input  logic [63:0]   head_c_read_data,
  input  logic [63:0]   config_read_data,

  // head fields written in the cycle before S2
  input  logic          l_through_valid,
  input  logic [AW-3:0] l_through_word,
  input  logic [1:0]    l_through_field,
  input  logic [14:0]   l_through_data,
  input  logic          c_through_valid,
  input  logic [AW-3:0] c_through_word,
  input  logic [1:0]    c_through_field,
  input  logic [14:0]   c_through_data,

  // S4 outcome to the picker, from the S5 flops
  input  logic [1:0]    decide_known,
  input  logic [2:0]    decide_count,
  input  logic [2:0]    decide_crossings,
  input  logic          decide_idle,
  input  logic          decide_blocked,
  output logic          decide_grant,
  output logic          decide_flow,
  output logic          outcome_grant,
  output logic          outcome_flow,
  output logic          outcome_rate,
  output logic          outcome_turn_end,
  output logic [1:0]    outcome_rounds,

  // S5 table writes
  input  logic          inject_token,
  input  logic          inject_deficit,
  output logic          token_write,
  output logic [AW-1:0] token_write_word,
  output logic [63:0]   token_write_data,
  output logic          deficit_write,
  output logic [AW-2:0] deficit_write_word,
  output logic [63:0]   deficit_write_data,
  output logic [4:0]    parity_errors,

  // ring results
  output logic          ring_read_ready,
  output logic [63:0]   ring_read_early,
  output logic          ring_result_ready,
  output logic [63:0]   ring_result,

  // S6 grant
  output logic          gnt_valid,
  output logic [1:0]    gnt_stream,
  output logic [4:0]    gnt_channel,
  output logic [9:0]    gnt_aggregate,
  output logic          gnt_flow,
  output logic [13:0]   gnt_length,
  output logic [1:0]    gnt_status,
  output logic          gnt_parity_error
);

  localparam logic [2:0] SPACE_TOKEN = 3'd1;
  localparam logic [2:0] SPACE_DEFICIT = 3'd2;
  localparam logic [2:0] SPACE_HEAD_L = 3'd3;
  localparam logic [2:0] SPACE_HEAD_C = 3'd4;

  localparam logic [1:0] STATUS_NONE = 2'd0;
  localparam logic [1:0] STATUS_GRANT = 2'd1;
  localparam logic [1:0] STATUS_RATE = 2'd2;

  // rounds count code of a fresh aggregate
  localparam logic [2:0] FRESH = 3'b100;

  // parity error bits
  localparam int ERROR_TOKEN = 0;
  localparam int ERROR_DEFICIT = 1;
  localparam int ERROR_HEAD_L = 2;
  localparam int ERROR_HEAD_C = 3;
  localparam int ERROR_CONFIG = 4;

  // rounds count after n crossings, as the picker applies them
  function automatic logic [2:0] crossed_count(logic [2:0] count_in, logic [2:0] n, logic idle, logic blocked);
    logic signed [3:0] lowered;

    lowered = 4'(signed'(count_in)) - 4'(n);
    if (count_in == FRESH || (lowered[3] && n != 3'd0 && idle)) begin
      return FRESH;
    end else if (lowered[3] && n != 3'd0 && blocked) begin
      return count_in[2] ? count_in : 3'd0;
    end else if (lowered < -4'sd3) begin
      return 3'b101;
    end else begin
      return lowered[2:0];
    end
  endfunction

  function automatic logic [15:0] saturate(logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7fff;
    end else if (value < -18'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // rounds owed, turn end and written D of one decision
  typedef struct packed {
    logic        open;
    logic [1:0]  rounds;
    logic [15:0] deficit;
  } settlement_t;

  // A start settles on four sums that step up by Q and do not wrap, so a sum
  // below a negative one is negative too. The rounds owed are the negative
  // sums among the first three, and D is written from the first sum that is
  // not negative, or from the fourth.
  function automatic settlement_t settle(logic [15:0] deficit [4], logic [2:0] negative, logic open);
    settlement_t result;

    result.open = open;
    result.rounds = {negative[1], (negative[0] && !negative[1]) || negative[2]};
    result.deficit = (deficit[0] & {16{!negative[0]}})
                   | (deficit[1] & {16{negative[0] && !negative[1]}})
                   | (deficit[2] & {16{negative[1] && !negative[2]}})
                   | (deficit[3] & {16{negative[2]}});
    return result;
  endfunction

  logic ring_token_write;
  logic ring_deficit_write;
  logic ring_token_read;
  logic ring_deficit_read;

  assign ring_token_write = ring_write && ring_space == SPACE_TOKEN;
  assign ring_deficit_write = ring_write && ring_space == SPACE_DEFICIT;
  assign ring_token_read = !ring_write && ring_space == SPACE_TOKEN;
  assign ring_deficit_read = !ring_write && ring_space == SPACE_DEFICIT;

  // S1

  assign read_enable = s1_pick || s1_ring;
  assign read_token_word = s1_ring ? ring_word : s1_aggregate;
  assign read_deficit_word = s1_ring ? ring_word[AW-2:0] : s1_aggregate[AW-1:1];
  assign read_head_word = s1_ring ? ring_word[AW-3:0] : s1_aggregate[AW-1:2];

  // S2

  logic          s2_request;
  logic          s2_pick;
  logic          s2_ring;
  logic          s2_new_turn;
  logic [1:0]    s2_stream;
  logic [4:0]    s2_channel;
  logic [AW-1:0] s2_aggregate;
  logic [AW-1:0] s2_token_key;
  logic [AW-2:0] s2_deficit_key;
  logic [AW-3:0] s2_head_key;
  logic          s2_token_use;
  logic          s2_deficit_use;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_request <= 1'b0;
      s2_pick <= 1'b0;
      s2_ring <= 1'b0;
    end else begin
      s2_request <= s1_request;
      s2_pick <= s1_pick;
      s2_ring <= s1_ring;
    end
  end

  always_ff @(posedge clk) begin
    s2_new_turn <= s1_new_turn;
    s2_stream <= s1_stream;
    s2_channel <= s1_channel;
    s2_aggregate <= s1_aggregate;
    s2_token_key <= read_token_word;
    s2_deficit_key <= read_deficit_word;
    s2_head_key <= read_head_word;
    s2_token_use <= s1_pick || (s1_ring && ring_token_read);
    s2_deficit_use <= s1_pick || (s1_ring && ring_deficit_read);
  end

  // later stages, declared here for the forwards
  logic          s3_ring;
  logic          s4_ring;
  logic          s5_ring;
  logic          s5_token_write;
  logic [AW-1:0] s5_token_key;
  logic [63:0]   s5_token_word;
  logic [23:0]   s5_tokens;
  logic [15:0]   s5_last;
  logic          s5_token_parity;
  logic          s5_deficit_write;
  logic [AW-2:0] s5_deficit_key;
  logic [63:0]   s5_deficit_word;
  logic [61:0]   s5_deficit_fields;
  logic          s5_deficit_granted;
  logic [1:0]    s5_status;
  logic [1:0]    s5_rounds;
  logic          s6_token_write;
  logic [AW-1:0] s6_token_key;
  logic [40:0]   s6_token_word;
  logic          s6_deficit_write;
  logic [AW-2:0] s6_deficit_key;
  logic [62:0]   s6_deficit_word;

  // token forward, youngest first
  logic        token_ring_hit;
  logic        token_ring_near;
  logic        token_hit_5;
  logic        token_hit_6;
  logic [40:0] token_word;

  assign token_ring_hit = (s3_ring || s4_ring) && ring_token_write && ring_word == s2_token_key;
  assign token_ring_near = s3_ring && ring_token_write && ring_word == s2_token_key;
  assign token_hit_5 = s5_token_write && s5_token_key == s2_token_key;
  assign token_hit_6 = s6_token_write && s6_token_key == s2_token_key;

  always_comb begin
    if (token_ring_hit) begin
      token_word = {1'b0, ring_data[39:0]};
    end else if (token_hit_5) begin
      token_word = {s5_token_word[63], s5_token_word[39:0]};
    end else if (token_hit_6) begin
      token_word = s6_token_word;
    end else begin
      token_word = {token_read_data[63], token_read_data[39:0]};
    end
  end

  // deficit forward
  logic        deficit_ring_hit;
  logic        deficit_ring_near;
  logic        deficit_hit_5;
  logic        deficit_hit_6;
  logic [62:0] deficit_word;

  assign deficit_ring_hit = (s3_ring || s4_ring) && ring_deficit_write && ring_word[AW-2:0] == s2_deficit_key;
  assign deficit_ring_near = s3_ring && ring_deficit_write && ring_word[AW-2:0] == s2_deficit_key;
  assign deficit_hit_5 = s5_deficit_write && s5_deficit_key == s2_deficit_key;
  assign deficit_hit_6 = s6_deficit_write && s6_deficit_key == s2_deficit_key;

  always_comb begin
    if (deficit_ring_hit) begin
      deficit_word = {1'b0, ring_data[61:0]};
    end else if (deficit_hit_5) begin
      deficit_word = {s5_deficit_word[63], s5_deficit_word[61:0]};
    end else if (deficit_hit_6) begin
      deficit_word = s6_deficit_word;
    end else begin
      deficit_word = {deficit_read_data[63], deficit_read_data[61:0]};
    end
  end

  // head write-through
  logic [63:0] head_l_row;
  logic [63:0] head_c_row;
  logic [14:0] head_l_field;
  logic [14:0] head_c_field;

  logic [63:0] head_l_mask;
  logic [63:0] head_c_mask;

  // The written field is merged by mask: Yosys's reading of a variable
  // part-select on the left side simulated wrong data here.
  assign head_l_mask = (l_through_valid && l_through_word == s2_head_key) ? (64'h7fff << (15 * l_through_field)) : 64'd0;
  assign head_c_mask = (c_through_valid && c_through_word == s2_head_key) ? (64'h7fff << (15 * c_through_field)) : 64'd0;
  assign head_l_row = (head_l_read_data & ~head_l_mask) | ((64'(l_through_data) << (15 * l_through_field)) & head_l_mask);
  assign head_c_row = (head_c_read_data & ~head_c_mask) | ((64'(c_through_data) << (15 * c_through_field)) & head_c_mask);

  assign head_l_field = head_l_row[15 * s2_aggregate[1:0] +: 15];
  assign head_c_field = head_c_row[15 * s2_aggregate[1:0] +: 15];

  // parity of the words read for the aggregate
  logic [4:0] s2_errors;

  assign s2_errors[ERROR_TOKEN] = s2_pick && !(token_ring_hit || token_hit_5 || token_hit_6) && (^token_read_data);
  assign s2_errors[ERROR_DEFICIT] = s2_pick && !(deficit_ring_hit || deficit_hit_5 || deficit_hit_6) && (^deficit_read_data);
  assign s2_errors[ERROR_HEAD_L] = s2_pick && (^head_l_field);
  assign s2_errors[ERROR_HEAD_C] = s2_pick && (^head_c_field);
  assign s2_errors[ERROR_CONFIG] = s2_pick && (^config_read_data);

  // refill time, and the odd rate multiples for the radix-8 product in S3
  logic [15:0] rate;
  logic [15:0] since;
  logic [9:0]  elapsed;
  logic [18:0] rate_3;
  logic [18:0] rate_5;
  logic [18:0] rate_7;

  // The time since the last refill is found for every source at once, so
  // only a select follows the macro word.
  logic [15:0] since_read;
  logic [15:0] since_ring;
  logic [15:0] since_5;
  logic [15:0] since_6;

  assign since_read = now - token_read_data[39:24];
  assign since_ring = now - ring_data[39:24];
  assign since_5 = now - s5_token_word[39:24];
  assign since_6 = now - s6_token_word[39:24];

  always_comb begin
    if (token_ring_hit) begin
      since = since_ring;
    end else if (token_hit_5) begin
      since = since_5;
    end else if (token_hit_6) begin
      since = since_6;
    end else begin
      since = since_read;
    end
  end

  assign rate = config_read_data[15:0];
  assign elapsed = (since > 16'd1023) ? 10'd1023 : since[9:0];
  assign rate_3 = 19'(rate) + 19'({rate, 1'b0});
  assign rate_5 = 19'(rate) + 19'({rate, 2'b00});
  assign rate_7 = 19'({rate, 3'b000}) - 19'(rate);

  // ring reads of head and config words leave here
  assign ring_read_ready = s2_ring;

  always_comb begin
    case (ring_space)
      SPACE_HEAD_L: ring_read_early = head_l_row;
      SPACE_HEAD_C: ring_read_early = head_c_row;
      default: ring_read_early = config_read_data;
    endcase
  end

  // S3

  logic          s3_request;
  logic          s3_pick;
  logic          s3_new_turn;
  logic [1:0]    s3_stream;
  logic [4:0]    s3_channel;
  logic [AW-1:0] s3_aggregate;
  logic [AW-1:0] s3_token_key;
  logic [AW-2:0] s3_deficit_key;
  logic          s3_token_use;
  logic          s3_deficit_use;
  logic          s3_token_ring_near;
  logic          s3_deficit_ring_near;
  logic [23:0]   s3_tokens;
  logic [15:0]   s3_last;
  logic          s3_token_parity;
  logic [9:0]    s3_elapsed;
  logic [15:0]   s3_now;
  logic [62:0]   s3_deficit_word;
  logic [15:0]   s3_rate;
  logic [18:0]   s3_rate_3;
  logic [18:0]   s3_rate_5;
  logic [18:0]   s3_rate_7;
  logic [22:0]   s3_burst;
  logic [3:0]    s3_weight_l;
  logic [3:0]    s3_weight_c;
  logic [13:0]   s3_length_l;
  logic [13:0]   s3_length_c;
  logic [4:0]    s3_errors;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_request <= 1'b0;
      s3_pick <= 1'b0;
      s3_ring <= 1'b0;
    end else begin
      s3_request <= s2_request;
      s3_pick <= s2_pick;
      s3_ring <= s2_ring;
    end
  end

  always_ff @(posedge clk) begin
    s3_new_turn <= s2_new_turn;
    s3_stream <= s2_stream;
    s3_channel <= s2_channel;
    s3_aggregate <= s2_aggregate;
    s3_token_key <= s2_token_key;
    s3_deficit_key <= s2_deficit_key;
    s3_token_use <= s2_token_use;
    s3_deficit_use <= s2_deficit_use;
    s3_token_ring_near <= token_ring_near;
    s3_deficit_ring_near <= deficit_ring_near;
    s3_tokens <= token_word[23:0];
    s3_last <= token_word[39:24];
    s3_token_parity <= token_word[40];
    s3_elapsed <= elapsed;
    s3_now <= now;
    s3_deficit_word <= deficit_word;
    s3_rate <= rate;
    s3_rate_3 <= rate_3;
    s3_rate_5 <= rate_5;
    s3_rate_7 <= rate_7;
    s3_burst <= config_read_data[38:16];
    s3_weight_l <= config_read_data[42:39];
    s3_weight_c <= config_read_data[46:43];
    s3_length_l <= head_l_field[13:0];
    s3_length_c <= head_c_field[13:0];
    s3_errors <= s2_errors;
  end

  // forward from S5, distance 2, unless a younger ring write was taken
  logic s3_token_forward;
  logic s3_deficit_forward;

  assign s3_token_forward = s3_token_use && s5_token_write && !s5_ring && s5_token_key == s3_token_key && !s3_token_ring_near;
  assign s3_deficit_forward = s3_deficit_use && s5_deficit_write && !s5_ring && s5_deficit_key == s3_deficit_key && !s3_deficit_ring_near;

  logic [62:0] deficit_word_s3;

  assign deficit_word_s3 = s3_deficit_forward ? {s5_deficit_word[63], s5_deficit_word[61:0]} : s3_deficit_word;

  // The refill product takes one multiple of R per 3-bit digit of the time,
  // added to T in carry-save form. One more compressor level subtracts B, so
  // the clamp decision comes from a second final adder beside the sum.
  logic [27:0] multiple [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [2:0]  digit;
      logic [18:0] selected;

      digit = (k == 3) ? {2'b00, s3_elapsed[9]} : s3_elapsed[3*k +: 3];
      case (digit)
        3'd0: selected = 19'd0;
        3'd1: selected = 19'(s3_rate);
        3'd2: selected = 19'({s3_rate, 1'b0});
        3'd3: selected = s3_rate_3;
        3'd4: selected = 19'({s3_rate, 2'b00});
        3'd5: selected = s3_rate_5;
        3'd6: selected = {s3_rate_3[17:0], 1'b0};
        default: selected = s3_rate_7;
      endcase
      multiple[k] = 28'(selected) << (3 * k);
    end
  end

  logic [27:0] tree_sum [4];
  logic [27:0] tree_carry [4];

  asfs_carry_save #(.WIDTH(28)) u_refill_level_1 (
    .a     (28'(signed'(s3_tokens))),
    .b     (multiple[0]),
    .c     (multiple[1]),
    .sum   (tree_sum[0]),
    .carry (tree_carry[0])
  );

  asfs_carry_save #(.WIDTH(28)) u_refill_level_2 (
    .a     (tree_sum[0]),
    .b     (tree_carry[0]),
    .c     (multiple[2]),
    .sum   (tree_sum[1]),
    .carry (tree_carry[1])
  );

  asfs_carry_save #(.WIDTH(28)) u_refill_level_3 (
    .a     (tree_sum[1]),
    .b     (tree_carry[1]),
    .c     (multiple[3]),
    .sum   (tree_sum[2]),
    .carry (tree_carry[2])
  );

  asfs_carry_save #(.WIDTH(28)) u_refill_less_burst (
    .a     (tree_sum[2]),
    .b     (tree_carry[2]),
    .c     (~28'(s3_burst)),
    .sum   (tree_sum[3]),
    .carry (tree_carry[3])
  );

  // Quantum and three quanta per group, registered together so the sums in
  // S3 start from flops. A register write reaches them one cycle later.
  logic [13:0] group_quantum [4];
  logic [15:0] group_quantum_3 [4];

  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      group_quantum[g] <= quantum[g];
      group_quantum_3[g] <= 16'(quantum[g]) + {1'b0, quantum[g], 1'b0};
    end
  end

  // refill and clamp
  logic signed [23:0] s3_burst_signed;
  logic [23:0]        refill_sum;
  logic signed [27:0] refill_over;
  logic signed [23:0] refill_product_tokens;
  logic signed [24:0] forward_sum;
  logic signed [23:0] refill_forward_tokens;
  logic signed [23:0] refilled;

  assign s3_burst_signed = {1'b0, s3_burst};
  assign refill_sum = tree_sum[2][23:0] + tree_carry[2][23:0];
  assign refill_over = tree_sum[3] + tree_carry[3] + 28'd1;
  assign refill_product_tokens = (refill_over > 28'sd0) ? s3_burst_signed : refill_sum;

  // a forwarded word is at most one tick old, so its refill is 0 or R
  assign forward_sum = 25'(signed'(s5_tokens)) + ((s3_now != s5_last) ? 25'(s3_rate) : 25'd0);
  assign refill_forward_tokens = (forward_sum > 25'(s3_burst_signed)) ? s3_burst_signed : forward_sum[23:0];

  assign refilled = s3_token_forward ? refill_forward_tokens : refill_product_tokens;

  // weighted lengths
  logic [15:0] weighted_l;
  logic [15:0] weighted_c;

  assign weighted_l = 16'((19'(s3_length_l) * (19'(s3_weight_c) + 19'd1)) >> 3);
  assign weighted_c = 16'((19'(s3_length_c) * (19'(s3_weight_l) + 19'd1)) >> 3);

  // multiples of the group quantum for S4
  logic [13:0] quantum_1;
  logic [15:0] quantum_3;
  logic [16:0] quantum_5;
  logic [16:0] quantum_7;

  assign quantum_1 = group_quantum[s3_channel[4:3]];
  assign quantum_3 = group_quantum_3[s3_channel[4:3]];
  assign quantum_5 = {1'b0, quantum_1, 2'b00} + 17'(quantum_1);
  assign quantum_7 = {quantum_1, 3'b000} - 17'(quantum_1);

  // S4

  logic               s4_request;
  logic               s4_pick;
  logic [1:0]         s4_stream;
  logic [4:0]         s4_channel;
  logic [AW-1:0]      s4_aggregate;
  logic [AW-1:0]      s4_token_key;
  logic [AW-2:0]      s4_deficit_key;
  logic               s4_token_use;
  logic               s4_token_match;
  logic               s4_deficit_pending;
  logic signed [23:0] s4_refilled;
  logic [23:0]        s4_tokens;
  logic [15:0]        s4_last;
  logic               s4_token_parity;
  logic [62:0]        s4_deficit_word;
  logic signed [15:0] s4_own_deficit;
  logic signed [14:0] s4_own_flow;
  logic [15:0]        s4_now;
  logic [13:0]        s4_length_l;
  logic [13:0]        s4_length_c;
  logic [15:0]        s4_weighted_l;
  logic [15:0]        s4_weighted_c;
  logic signed [24:0] s4_rate;
  logic signed [24:0] s4_burst;
  logic signed [24:0] s4_rate_less_burst;
  logic [23:0]        s4_rate_less_l;
  logic [23:0]        s4_rate_less_c;
  logic [23:0]        s4_burst_less_l;
  logic [23:0]        s4_burst_less_c;
  logic               s4_new_turn;
  logic               s4_same_aggregate;
  logic [13:0]        s4_quantum;
  logic [15:0]        s4_quantum_3;
  logic [16:0]        s4_quantum_5;
  logic [16:0]        s4_quantum_7;
  logic signed [17:0] s4_minus_quantum;
  logic signed [17:0] s4_minus_quantum_3;
  logic [4:0]         s4_errors;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_request <= 1'b0;
      s4_pick <= 1'b0;
      s4_ring <= 1'b0;
    end else begin
      s4_request <= s3_request;
      s4_pick <= s3_pick;
      s4_ring <= s3_ring;
    end
  end

  always_ff @(posedge clk) begin
    s4_stream <= s3_stream;
    s4_channel <= s3_channel;
    s4_aggregate <= s3_aggregate;
    s4_token_key <= s3_token_key;
    s4_deficit_key <= s3_deficit_key;
    s4_token_use <= s3_token_use;
    s4_token_match <= (s3_token_key == s4_token_key);
    s4_deficit_pending <= s3_deficit_use && (s3_deficit_key == s4_deficit_key);
    s4_refilled <= refilled;
    s4_tokens <= s3_token_forward ? s5_tokens : s3_tokens;
    s4_last <= s3_token_forward ? s5_last : s3_last;
    s4_token_parity <= s3_token_forward ? s5_token_parity : s3_token_parity;
    s4_deficit_word <= deficit_word_s3;
    s4_own_deficit <= s3_aggregate[0] ? deficit_word_s3[46:31] : deficit_word_s3[15:0];
    s4_own_flow <= s3_aggregate[0] ? deficit_word_s3[61:47] : deficit_word_s3[30:16];
    s4_now <= s3_now;
    s4_length_l <= s3_length_l;
    s4_length_c <= s3_length_c;
    s4_weighted_l <= weighted_l;
    s4_weighted_c <= weighted_c;
    s4_rate <= 25'(s3_rate);
    s4_burst <= 25'(s3_burst_signed);
    s4_rate_less_burst <= 25'(s3_rate) - 25'(s3_burst_signed);
    s4_rate_less_l <= 24'(s3_rate) - 24'(s3_length_l);
    s4_rate_less_c <= 24'(s3_rate) - 24'(s3_length_c);
    s4_burst_less_l <= s3_burst_signed - 24'(s3_length_l);
    s4_burst_less_c <= s3_burst_signed - 24'(s3_length_c);
    s4_new_turn <= s3_new_turn;
    s4_same_aggregate <= s3_aggregate == s4_aggregate;
    s4_quantum <= quantum_1;
    s4_quantum_3 <= quantum_3;
    s4_quantum_5 <= quantum_5;
    s4_quantum_7 <= quantum_7;
    s4_minus_quantum <= -18'(quantum_1);
    s4_minus_quantum_3 <= -18'(quantum_3);
    s4_errors[ERROR_TOKEN] <= s3_errors[ERROR_TOKEN] && !s3_token_forward;
    s4_errors[ERROR_DEFICIT] <= s3_errors[ERROR_DEFICIT] && !s3_deficit_forward;
    s4_errors[4:2] <= s3_errors[4:2];
  end

  // forward from S5, distance 1
  logic s4_token_forward;
  logic s4_deficit_forward;

  assign s4_token_forward = s4_token_use && s5_token_write && !s5_ring && s4_token_match;
  assign s4_deficit_forward = s4_deficit_pending && s5_deficit_granted;

  // Tokens. The forwarded path adds R or nothing to the S5 word and takes
  // every clamp and debit from sums prepared in S3.
  logic               tick;
  logic signed [24:0] last_tokens;
  logic signed [24:0] sum_rate;
  logic               over_rate;
  logic               over_none;
  logic [23:0]        grant_l_rate;
  logic [23:0]        grant_l_none;
  logic [23:0]        grant_c_rate;
  logic [23:0]        grant_c_none;
  logic signed [24:0] forward_refilled;
  logic [23:0]        forward_grant_l;
  logic [23:0]        forward_grant_c;
  logic signed [24:0] local_refilled;
  logic [23:0]        local_grant_l;
  logic [23:0]        local_grant_c;
  logic signed [24:0] tokens_refilled;
  logic [23:0]        tokens_grant_l;
  logic [23:0]        tokens_grant_c;

  assign tick = (s4_now != s5_last);
  assign last_tokens = 25'(signed'(s5_tokens));
  assign sum_rate = last_tokens + s4_rate;
  assign over_rate = (last_tokens + s4_rate_less_burst) > 25'sd0;
  assign over_none = last_tokens > s4_burst;
  assign grant_l_rate = s5_tokens + s4_rate_less_l;
  assign grant_l_none = s5_tokens - 24'(s4_length_l);
  assign grant_c_rate = s5_tokens + s4_rate_less_c;
  assign grant_c_none = s5_tokens - 24'(s4_length_c);

  always_comb begin
    if (tick) begin
      forward_refilled = over_rate ? s4_burst : sum_rate;
      forward_grant_l = over_rate ? s4_burst_less_l : grant_l_rate;
      forward_grant_c = over_rate ? s4_burst_less_c : grant_c_rate;
    end else begin
      forward_refilled = over_none ? s4_burst : last_tokens;
      forward_grant_l = over_none ? s4_burst_less_l : grant_l_none;
      forward_grant_c = over_none ? s4_burst_less_c : grant_c_none;
    end
  end

  assign local_refilled = 25'(s4_refilled);
  assign local_grant_l = s4_refilled - 24'(s4_length_l);
  assign local_grant_c = s4_refilled - 24'(s4_length_c);

  assign tokens_refilled = s4_token_forward ? forward_refilled : local_refilled;
  assign tokens_grant_l = s4_token_forward ? forward_grant_l : local_grant_l;
  assign tokens_grant_c = s4_token_forward ? forward_grant_c : local_grant_c;

  // deficits of this aggregate
  logic [62:0]        deficit_row;
  logic signed [15:0] aggregate_deficit;
  logic signed [14:0] flow_deficit;

  assign deficit_row = s4_deficit_forward ? {s5_deficit_word[63], s5_deficit_word[61:0]} : s4_deficit_word;

  // The aggregate's own half is chosen ahead for both sources, so D and F
  // leave the S5 flops through two selects that are settled from flops.
  // Their half selects are copies of their own, because synthesis merges
  // s4_aggregate with the picker's S4 index, whose load made the select late.
  logic s4_half_deficit;
  logic s4_half_flow;

  asfs_replica_flop u_half_deficit (
    .clk (clk),
    .d   (s3_aggregate[0]),
    .q   (s4_half_deficit)
  );

  asfs_replica_flop u_half_flow (
    .clk (clk),
    .d   (s3_aggregate[0]),
    .q   (s4_half_flow)
  );

  assign aggregate_deficit = s4_deficit_forward ? (s4_half_deficit ? s5_deficit_fields[46:31] : s5_deficit_fields[15:0]) : s4_own_deficit;
  assign flow_deficit = s4_deficit_forward ? (s4_half_flow ? s5_deficit_fields[61:47] : s5_deficit_fields[30:16]) : s4_own_flow;

  // flow choice
  logic known_l;
  logic known_c;
  logic choose_c;
  logic rate_limited;
  logic grant;
  logic rate_status;

  assign known_l = decide_known[0];
  assign known_c = decide_known[1];
  assign choose_c = known_c && (!known_l || flow_deficit < 15'sd0);
  assign rate_limited = tokens_refilled < 25'sd0;
  assign rate_status = s4_pick && rate_limited;
  assign grant = s4_pick && !rate_limited && (known_l || known_c);

  // Rounds count as the rule has it at the decision: the count read in S3,
  // or the count just settled by the request ahead for this aggregate, after
  // the crossings that land before the decision.
  logic       settled_ahead;
  logic [2:0] count_before;
  logic [2:0] count;
  logic       fresh;

  assign settled_ahead = s4_same_aggregate && s5_status == STATUS_GRANT;
  assign count_before = settled_ahead ? {1'b0, s5_rounds} : decide_count;
  assign count = crossed_count(count_before, decide_crossings, decide_idle, decide_blocked);
  assign fresh = count == FRESH;

  // The quanta added are capped at 3Q and never lower D, so the decision
  // settles one of four starts: D0 + cQ (full), D0 itself when it is already
  // above the limit (kept), 3Q (limit) or uQ for a fresh aggregate. D is
  // added to every multiple (u + r)Q - n that the first two can call for, r
  // from -3 to 6, beside the D-free sums mQ - n of the other two, m from 0
  // to 6. The rounds count comes late from the crossings, so it only selects
  // among finished sums.
  logic signed [17:0] deficit_in;
  logic signed [17:0] quantum_times [11];  // -3Q to 7Q
  logic [13:0]        length;
  logic [17:0]        length_inverse;

  assign deficit_in = 18'(aggregate_deficit);
  assign quantum_times[0] = s4_minus_quantum_3;
  assign quantum_times[1] = s4_minus_quantum <<< 1;
  assign quantum_times[2] = s4_minus_quantum;
  assign quantum_times[3] = 18'sd0;
  assign quantum_times[4] = 18'(s4_quantum);
  assign quantum_times[5] = 18'({s4_quantum, 1'b0});
  assign quantum_times[6] = 18'(s4_quantum_3);
  assign quantum_times[7] = 18'({s4_quantum, 2'b00});
  assign quantum_times[8] = 18'(s4_quantum_5);
  assign quantum_times[9] = 18'({s4_quantum_3, 1'b0});
  assign quantum_times[10] = 18'(s4_quantum_7);
  assign length = choose_c ? s4_length_c : s4_length_l;
  assign length_inverse = ~18'(length);

  logic signed [17:0] sum [10];
  logic [9:0]         sum_negative;
  logic [9:0]         sum_positive;
  logic [15:0]        sum_deficit [10];

  // The carry word's free low bit takes the 1 that completes -n, and the
  // sum without it gives D2 > 0 without a test for zero.
  for (genvar r = 0; r < 10; r++) begin : sums
    logic [17:0] save;
    logic [17:0] carry;

    asfs_carry_save #(.WIDTH(18)) u_sum (
      .a     (deficit_in),
      .b     (s4_new_turn ? quantum_times[r + 1] : quantum_times[r]),
      .c     (length_inverse),
      .sum   (save),
      .carry (carry)
    );

    assign sum[r] = save + (carry | 18'd1);
    assign sum_negative[r] = sum[r] < 18'sd0;
    assign sum_positive[r] = signed'(save + carry) >= 18'sd0;
    assign sum_deficit[r] = saturate(sum[r]);
  end

  // Only 3Q - n of the D-free sums can be written above 32,767.
  logic signed [17:0] credit [7];
  logic [5:0]         credit_negative;
  logic [15:0]        credit_deficit [7];

  for (genvar m = 0; m < 7; m++) begin : credits
    assign credit[m] = quantum_times[m + 3] - 18'(length);
    if (m < 6) begin : sign
      assign credit_negative[m] = credit[m] < 18'sd0;
    end
    assign credit_deficit[m] = (m == 3) ? saturate(credit[m]) : credit[m][15:0];
  end

  // The start is full for c <= 0 and for D0 + cQ <= 3Q, index c + 3.
  logic [7:0] full_for;
  logic       above_limit;

  assign full_for[3:0] = 4'b1111;
  assign full_for[4] = deficit_in <= quantum_times[5];
  assign full_for[5] = deficit_in <= quantum_times[4];
  assign full_for[6] = deficit_in <= 18'sd0;
  assign full_for[7] = deficit_in <= quantum_times[2];
  assign above_limit = deficit_in >= quantum_times[6];

  // Each start is settled on its own window: full on sums -count to
  // 3 - count, kept on -u to 3 - u, fresh on credits u to u + 3 and limit
  // on credits 3 to 6.
  settlement_t full [7];
  settlement_t kept;
  settlement_t fresh_start;
  settlement_t limit;

  always_comb begin
    logic [15:0] window [4];

    for (int v = 0; v < 7; v++) begin
      for (int j = 0; j < 4; j++) begin
        window[j] = sum_deficit[6 - v + j];
      end
      full[v] = settle(window, sum_negative[6 - v +: 3], sum_positive[6 - v]);
    end
    for (int j = 0; j < 4; j++) begin
      window[j] = s4_new_turn ? sum_deficit[2 + j] : sum_deficit[3 + j];
    end
    kept = settle(window, s4_new_turn ? sum_negative[2 +: 3] : sum_negative[3 +: 3],
                  s4_new_turn ? sum_positive[2] : sum_positive[3]);
    for (int j = 0; j < 4; j++) begin
      window[j] = s4_new_turn ? credit_deficit[1 + j] : credit_deficit[j];
    end
    fresh_start = settle(window, s4_new_turn ? credit_negative[1 +: 3] : credit_negative[0 +: 3],
                         (s4_new_turn ? credit[1] : credit[0]) > 18'sd0);
    for (int j = 0; j < 4; j++) begin
      window[j] = credit_deficit[3 + j];
    end
    limit = settle(window, credit_negative[3 +: 3], credit[3] > 18'sd0);
  end

  // The count arrives last, so it picks among the results for each of its
  // values, with c = u - count.
  settlement_t capped;
  settlement_t by_count [7];
  settlement_t settlement;

  assign capped = above_limit ? kept : limit;

  always_comb begin
    for (int v = 0; v < 7; v++) begin
      if (s4_new_turn ? full_for[7 - v] : full_for[6 - v]) begin
        by_count[v] = full[v];
      end else begin
        by_count[v] = capped;
      end
    end

    settlement = fresh ? fresh_start : '0;
    for (int v = 0; v < 7; v++) begin
      settlement = settlement | (by_count[v] & {19{count == 3'(v - 3)}});
    end
  end

  logic        turn_open;
  logic [1:0]  rounds;
  logic [15:0] deficit_next;

  assign turn_open = settlement.open;
  assign rounds = settlement.rounds;
  assign deficit_next = settlement.deficit;

  // flow deficit, only when both heads were known
  logic signed [16:0] flow_sum;
  logic [14:0]        flow_next;

  always_comb begin
    if (choose_c) begin
      flow_sum = 17'(flow_deficit) + 17'(s4_weighted_c);
    end else begin
      flow_sum = 17'(flow_deficit) - 17'(s4_weighted_l);
    end
    if (!(known_l && known_c)) begin
      flow_next = flow_deficit;
    end else if (flow_sum > 17'sd16383) begin
      flow_next = 15'h3fff;
    end else if (flow_sum < -17'sd16384) begin
      flow_next = 15'h4000;
    end else begin
      flow_next = flow_sum[14:0];
    end
  end


  // S5

  logic          s5_request;
  logic [1:0]    s5_stream;
  logic [4:0]    s5_channel;
  logic [AW-1:0] s5_aggregate;
  logic          s5_flow;
  logic [13:0]   s5_length;
  logic [4:0]    s5_errors;
  logic          s5_deficit_parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_request <= 1'b0;
      s5_ring <= 1'b0;
      s5_token_write <= 1'b0;
      s5_deficit_write <= 1'b0;
      s5_deficit_granted <= 1'b0;
    end else begin
      s5_request <= s4_request;
      s5_ring <= s4_ring;
      s5_token_write <= grant || rate_status || (s4_ring && ring_token_write);
      s5_deficit_write <= grant || (s4_ring && ring_deficit_write);
      s5_deficit_granted <= grant && !s4_ring;
    end
  end

  always_ff @(posedge clk) begin
    s5_stream <= s4_stream;
    s5_channel <= s4_channel;
    s5_aggregate <= s4_aggregate;
    s5_flow <= choose_c;
    s5_rounds <= grant ? rounds : 2'd0;
    s5_length <= choose_c ? s4_length_c : s4_length_l;
    s5_errors <= s4_pick ? {s4_errors[4:2], s4_errors[ERROR_DEFICIT] && !s4_deficit_forward, s4_errors[ERROR_TOKEN] && !s4_token_forward} : 5'd0;
    if (rate_status) begin
      s5_status <= STATUS_RATE;
    end else if (grant) begin
      s5_status <= STATUS_GRANT;
    end else begin
      s5_status <= STATUS_NONE;
    end
    s5_token_key <= s4_token_key;
    s5_deficit_key <= s4_deficit_key;

    // token word of a decision, a ring write or a ring read
    if (s4_ring && ring_token_write) begin
      s5_tokens <= ring_data[23:0];
      s5_last <= ring_data[39:24];
    end else if (s4_ring) begin
      s5_tokens <= s4_token_forward ? s5_tokens : s4_tokens;
      s5_last <= s4_token_forward ? s5_last : s4_last;
    end else if (rate_limited) begin
      s5_tokens <= tokens_refilled[23:0];
      s5_last <= s4_now;
    end else begin
      s5_tokens <= choose_c ? tokens_grant_c : tokens_grant_l;
      s5_last <= s4_now;
    end
    s5_token_parity <= s4_token_forward ? s5_token_word[63] : s4_token_parity;

    // deficit row with this aggregate's half replaced
    if (s4_ring && ring_deficit_write) begin
      s5_deficit_fields <= ring_data[61:0];
    end else if (s4_ring) begin
      s5_deficit_fields <= deficit_row[61:0];
    end else if (s4_aggregate[0]) begin
      s5_deficit_fields <= {flow_next, deficit_next, deficit_row[30:0]};
    end else begin
      s5_deficit_fields <= {deficit_row[61:31], flow_next, deficit_next};
    end
    s5_deficit_parity <= deficit_row[62];
  end

  // Parity is computed here, from flops, so the S4 loop carries none.
  logic token_parity;
  logic deficit_parity;

  assign token_parity = (^{s5_last, s5_tokens}) ^ inject_token;
  assign deficit_parity = (^s5_deficit_fields) ^ inject_deficit;
  assign s5_token_word = {s5_token_write ? token_parity : s5_token_parity, 23'd0, s5_last, s5_tokens};
  assign s5_deficit_word = {s5_deficit_write ? deficit_parity : s5_deficit_parity, 1'b0, s5_deficit_fields};

  assign token_write = s5_token_write;
  assign token_write_word = s5_token_key;
  assign token_write_data = s5_token_word;
  assign deficit_write = s5_deficit_write;
  assign deficit_write_word = s5_deficit_key;
  assign deficit_write_data = s5_deficit_word;
  assign parity_errors = s5_request ? s5_errors : 5'd0;

  // S4 outcome for the picker's registered copies, equal to the S5 flops below
  // one cycle later
  assign outcome_grant = grant;
  assign outcome_flow = choose_c;
  assign outcome_rate = rate_status;
  assign outcome_turn_end = rate_status || (grant && !turn_open);
  assign outcome_rounds = rounds;

  assign decide_grant = s5_status == STATUS_GRANT;
  assign decide_flow = s5_flow;

  assign ring_result_ready = s5_ring;
  assign ring_result = (ring_space == SPACE_DEFICIT) ? s5_deficit_word : s5_token_word;

  // S6

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_token_write <= 1'b0;
      s6_deficit_write <= 1'b0;
      gnt_valid <= 1'b0;
    end else begin
      s6_token_write <= s5_token_write;
      s6_deficit_write <= s5_deficit_write;
      gnt_valid <= s5_request;
    end
  end

  always_ff @(posedge clk) begin
    s6_token_key <= s5_token_key;
    s6_token_word <= {s5_token_word[63], s5_token_word[39:0]};
    s6_deficit_key <= s5_deficit_key;
    s6_deficit_word <= {s5_deficit_word[63], s5_deficit_word[61:0]};
    gnt_stream <= s5_stream;
    gnt_channel <= s5_channel;
    gnt_status <= s5_status;
    gnt_aggregate <= (s5_status == STATUS_NONE) ? 10'd0 : 10'(s5_aggregate);
    gnt_flow <= (s5_status == STATUS_GRANT) && s5_flow;
    gnt_length <= (s5_status == STATUS_GRANT) ? s5_length : 14'd0;
    gnt_parity_error <= |s5_errors;
  end

endmodule
