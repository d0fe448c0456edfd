// Register ring node. A packet of six words is stored whole and then sent on.
// A request addressed to this node is held on req_* until the local logic
// pulses req_done, and its response is sent in place of the request.
module asfs_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  node_id,

  input  logic        in_valid,
  input  logic [15:0] in_data,
  output logic        in_ready,

  output logic        out_valid,
  output logic [15:0] out_data,
  input  logic        out_ready,

  output logic        req_valid,
  output logic        req_write,
  output logic [3:0]  req_space,
  output logic [15:0] req_address,
  output logic [63:0] req_wdata,
  input  logic        req_done,
  input  logic [1:0]  req_status,
  input  logic [63:0] req_rdata
);

  localparam int WORDS = 6;

  typedef enum logic [1:0] {
    RECEIVE,
    SERVE,
    SEND
  } state_t;

  state_t      state;
  logic [2:0]  count;
  logic [15:0] word [WORDS];
  logic        receiving;
  logic        sending;
  logic        take_in;
  logic        give_out;
  logic        last_word;
  logic        for_us;

  assign take_in = in_valid & in_ready;
  assign give_out = out_valid & out_ready;
  assign last_word = (count == 3'(WORDS - 1));

  // request header with our node number
  assign for_us = !word[0][15] && (word[0][11:8] == node_id);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= RECEIVE;
      count <= '0;
      receiving <= 1'b0;
      sending <= 1'b0;
    end else begin
      case (state)
        RECEIVE: begin
          receiving <= 1'b1;
          if (take_in) begin
            if (last_word) begin
              count <= '0;
              receiving <= 1'b0;
              state <= SERVE;
            end else begin
              count <= count + 3'd1;
            end
          end
        end

        SERVE: begin
          if (!for_us) begin
            state <= SEND;
            sending <= 1'b1;
          end else if (req_done) begin
            state <= SEND;
            sending <= 1'b1;
          end
        end

        default: begin
          if (give_out) begin
            if (last_word) begin
              count <= '0;
              sending <= 1'b0;
              receiving <= 1'b1;
              state <= RECEIVE;
            end else begin
              count <= count + 3'd1;
            end
          end
        end
      endcase
    end
  end

  // packet buffer, a shift register in both directions
  always_ff @(posedge clk) begin
    if (take_in || give_out) begin
      for (int i = 0; i < WORDS - 1; i++) begin
        word[i] <= word[i + 1];
      end
      word[WORDS - 1] <= in_data;
    end else if (state == SERVE && for_us && req_done) begin
      word[0] <= {1'b1, word[0][14], req_status, word[0][11:4], 4'b0000};
      word[2] <= req_rdata[63:48];
      word[3] <= req_rdata[47:32];
      word[4] <= req_rdata[31:16];
      word[5] <= req_rdata[15:0];
    end
  end

  // The reset masks both handshakes before the flops behind them see an
  // edge. Where it asserts at once, as in the shards, a reset shorter than
  // a ring cycle therefore lets no old word in or out.
  assign in_ready = receiving && rst_n;
  assign out_valid = sending && rst_n;
  assign out_data = word[0];

  // local request
  assign req_valid = (state == SERVE) && for_us;
  assign req_write = word[0][14];
  assign req_space = word[0][7:4];
  assign req_address = word[1];
  assign req_wdata = {word[2], word[3], word[4], word[5]};

endmodule
