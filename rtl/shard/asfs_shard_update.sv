// Backlog update stream of one flow class. An update is flopped at the port,
// writes its head field in the next cycle, offers that field to the S2
// write-through in the cycle after, and changes the head-known bit one cycle
// later again. The flow's empty bits follow one cycle behind the head-known
// bit, as the picker's rounds counts do.
module asfs_shard_update #(
  parameter int AGGREGATES = 384,
  localparam int AW = $clog2(AGGREGATES),
  localparam int GROUP_SIZE = AGGREGATES / 4,
  localparam int GW = $clog2(GROUP_SIZE)
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          enable,

  input  logic          in_valid,
  input  logic [9:0]    in_aggregate,
  input  logic [1:0]    in_op,
  input  logic [13:0]   in_length,

  // head table write
  input  logic          inject,
  output logic          inject_used,
  output logic          write,
  output logic [AW-3:0] write_word,
  output logic [63:0]   write_data,
  output logic [63:0]   write_mask,

  // field written in the previous cycle, for the S2 write-through
  output logic          through_valid,
  output logic [AW-3:0] through_word,
  output logic [1:0]    through_field,
  output logic [14:0]   through_data,

  // head-known change
  output logic          known_apply,
  output logic          known_set,
  output logic [AW-1:0] known_aggregate,

  // empty bits, and their next state
  output logic [AGGREGATES-1:0] empty,
  output logic [AGGREGATES-1:0] empty_next,

  // HEADs still on their way to the head-known bit, for the picker
  // one cycle ahead, so that the picker can decode them into flops
  output logic [1:0]    early_valid_next,
  output logic [1:0]    early_group_next [2],
  output logic [GW-1:0] early_index_next [2]
);

  localparam logic [1:0] OP_HEAD = 2'd1;
  localparam logic [1:0] OP_EMPTY = 2'd2;

  // port flop
  // The inputs go straight into flops, because they cross the channel from
  // the east strip and the top needs the whole period for the wire. Only
  // the enable is taken before the flop, so that an update offered before
  // init_done is dropped in the cycle it arrives.
  logic          port_offered;
  logic [9:0]    port_input;
  logic [1:0]    port_op;
  logic [13:0]   port_length;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_offered <= 1'b0;
    end else begin
      port_offered <= enable && in_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_input <= in_aggregate;
    port_op <= in_op;
    port_length <= in_length;
  end

  // The picker works on group and index, so they are split off behind the
  // port flop.
  logic          port_valid;
  logic          port_head;
  logic [AW-1:0] port_aggregate;
  logic [1:0]    port_group;
  logic [9:0]    port_base;
  logic [GW-1:0] port_index;

  assign port_valid = port_offered && (port_input < 10'(AGGREGATES)) && (port_op == OP_HEAD || port_op == OP_EMPTY);
  assign port_head = (port_op == OP_HEAD);
  assign port_aggregate = AW'(port_input);

  always_comb begin
    port_group = 2'd0;
    for (int g = 1; g < 4; g++) begin
      if (port_input >= 10'(g * GROUP_SIZE)) begin
        port_group = 2'(g);
      end
    end
  end

  assign port_base = 10'(port_group) * 10'(GROUP_SIZE);
  assign port_index = GW'(port_input - port_base);

  // head field write
  logic [14:0] field;

  assign field = {(^port_length) ^ inject, port_length};
  assign write = port_valid && port_head;
  assign inject_used = write && inject;
  assign write_word = port_aggregate[AW-1:2];
  assign write_data = {4'd0, {4{field}}};
  assign write_mask = 64'(15'h7fff) << (15 * port_aggregate[1:0]);

  // write-through stage
  logic          through_update;
  logic          through_head;
  logic [AW-1:0] through_aggregate;
  logic [1:0]    through_group;
  logic [GW-1:0] through_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      through_update <= 1'b0;
    end else begin
      through_update <= port_valid;
    end
  end

  always_ff @(posedge clk) begin
    through_head <= port_head;
    through_aggregate <= port_aggregate;
    through_group <= port_group;
    through_index <= port_index;
    through_data <= field;
  end

  assign through_valid = through_update && through_head;
  assign through_word = through_aggregate[AW-1:2];
  assign through_field = through_aggregate[1:0];

  // head-known stage

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      known_apply <= 1'b0;
    end else begin
      known_apply <= through_update;
    end
  end

  always_ff @(posedge clk) begin
    known_set <= through_head;
    known_aggregate <= through_aggregate;
  end

  // empty bits
  logic          late_apply;
  logic          late_head;
  logic [AW-1:0] late_aggregate;
  logic [AGGREGATES-1:0] late_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_apply <= 1'b0;
    end else begin
      late_apply <= known_apply;
    end
  end

  always_ff @(posedge clk) begin
    late_head <= known_set;
    late_aggregate <= known_aggregate;
  end

  asfs_decoder #(.WIDTH(AW), .OUTPUTS(AGGREGATES)) u_late_decoder (
    .enable (late_apply),
    .value  (late_aggregate),
    .select (late_select)
  );

  always_comb begin
    for (int a = 0; a < AGGREGATES; a++) begin
      empty_next[a] = late_select[a] ? !late_head : empty[a];
    end
  end

  // The core reset is applied here and not in empty_next, which the picker
  // reads only into flops that reset to the same value.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty <= '1;
    end else begin
      empty <= empty_next;
    end
  end

  // The picker counts a HEAD from the cycle after the one it sits in the
  // port flop. A pick made then reads the table after the write has landed,
  // and decides after the head-known bit has changed.

  assign early_valid_next[0] = rst_n && port_valid && port_head;
  assign early_valid_next[1] = rst_n && through_update && through_head;
  assign early_group_next[0] = port_group;
  assign early_group_next[1] = through_group;
  assign early_index_next[0] = port_index;
  assign early_index_next[1] = through_index;

endmodule
