// Core-domain side of the shard: registers, ring accesses, the table sweep
// and the rate-block period. A register access is served at once. A table
// access raises cfg_hold, takes the empty pipeline slot four cycles later as
// its S1 and answers when that slot reaches S5. The registers are reset by
// the ring reset only, so they keep their values through a core reset.
module asfs_shard_control #(
  parameter int AGGREGATES = 384,
  localparam int AW = $clog2(AGGREGATES)
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          register_rst_n,

  // ring access from the handshake
  input  logic          access_valid,
  input  logic [77:0]   access_request,
  output logic          access_done,
  output logic [65:0]   access_response,

  // slot for a table access
  output logic          cfg_hold,
  output logic          s1_ring,
  output logic          ring_write,
  output logic [2:0]    ring_space,
  output logic [AW-1:0] ring_word,
  output logic [61:0]   ring_data,
  output logic          ring_config_enable,
  output logic          ring_config_write,
  output logic [63:0]   ring_config_data,
  input  logic          ring_read_ready,
  input  logic [63:0]   ring_read_early,
  input  logic          ring_result_ready,
  input  logic [63:0]   ring_result,

  // sweep
  output logic          sweep,
  output logic [7:0]    sweep_row,
  output logic [63:0]   sweep_config,
  output logic [4:0]    sweep_invert,
  output logic          init_done,

  // register fields used by the pipeline
  output logic [13:0]   quantum [4],
  output logic [3:0]    inject,
  input  logic [3:0]    inject_used,
  input  logic [4:0]    parity_errors,
  output logic          rate_clear
);

  localparam logic [2:0] SPACE_REGISTERS = 3'd0;
  localparam logic [2:0] SPACE_TOKEN = 3'd1;
  localparam logic [2:0] SPACE_DEFICIT = 3'd2;
  localparam logic [2:0] SPACE_CONFIG = 3'd5;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_RETRY = 2'd1;


  // request fields, held by the handshake for the whole access
  logic        request_write;
  logic [2:0]  request_space;
  logic [9:0]  request_address;
  logic [63:0] request_data;

  assign request_write = access_request[77];
  assign request_space = access_request[76:74];
  assign request_address = access_request[73:64];
  assign request_data = access_request[63:0];

  logic [4:0] inject_pending;

  // Reserved bits are written as zero, so the pipeline never carries them.
  logic [61:0] masked_data;
  logic [63:0] config_word;

  always_comb begin
    case (request_space)
      SPACE_TOKEN: masked_data = {22'd0, request_data[39:0]};
      SPACE_DEFICIT: masked_data = request_data[61:0];
      default: masked_data = {15'd0, request_data[46:0]};
    endcase
  end

  assign config_word = {(^request_data[46:0]) ^ inject_pending[4], 16'd0, request_data[46:0]};
  assign inject = inject_pending[3:0];

  assign ring_write = request_write;
  assign ring_space = request_space;
  assign ring_word = AW'(request_address);
  assign ring_data = masked_data;

  // registers
  logic [4:0]  parity_sticky;
  logic [15:0] rate_period;
  logic [63:0] default_config;
  logic        register_write;
  logic [63:0] register_value;
  logic [63:0] written_config;

  // A register write lands on the edge at which the handshake raises its
  // acknowledge, and neither happens on an edge in core reset. So a write
  // answered RETRY has changed nothing, and one answered OK is kept.
  assign register_write = access_done && rst_n && request_space == SPACE_REGISTERS && request_write;
  assign written_config = {^request_data[46:0], 16'd0, request_data[46:0]};

  always_ff @(posedge clk) begin
    if (!register_rst_n) begin
      parity_sticky <= '0;
      inject_pending <= '0;
      for (int g = 0; g < 4; g++) begin
        quantum[g] <= 14'd1500;
      end
      rate_period <= 16'd2048;
      default_config <= {1'b1, 16'd0, 4'd0, 4'd0, 23'h7fffff, 16'hffff};
    end else begin
      parity_sticky <= parity_sticky | parity_errors;
      inject_pending <= inject_pending & ~({ring_config_write, inject_used} | sweep_invert);
      if (register_write) begin
        case (request_address)
          10'd1: parity_sticky <= (parity_sticky & ~request_data[4:0]) | parity_errors;
          10'd2: inject_pending <= request_data[4:0];
          10'd3, 10'd4, 10'd5, 10'd6: begin
            quantum[request_address[1:0] - 2'd3] <= (request_data[13:0] == 14'd0) ? 14'd1 : request_data[13:0];
          end
          10'd7: rate_period <= (request_data[15:0] < 16'd256) ? 16'd256 : request_data[15:0];
          10'd8: default_config <= written_config;
          default: begin
          end
        endcase
      end
    end
  end

  always_comb begin
    case (request_address)
      10'd0: register_value = {63'd0, init_done};
      10'd1: register_value = {59'd0, parity_sticky};
      10'd2: register_value = {59'd0, inject_pending};
      10'd3: register_value = {50'd0, quantum[0]};
      10'd4: register_value = {50'd0, quantum[1]};
      10'd5: register_value = {50'd0, quantum[2]};
      10'd6: register_value = {50'd0, quantum[3]};
      10'd7: register_value = {48'd0, rate_period};
      10'd8: register_value = default_config;
      default: register_value = 64'd0;
    endcase
  end

  // access sequence
  typedef enum logic [1:0] {
    IDLE,
    REGISTER,
    TABLE
  } state_t;

  state_t     state;
  logic [2:0] slot;
  logic [1:0] response_status;
  logic [63:0] response_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      cfg_hold <= 1'b0;
      slot <= '0;
      s1_ring <= 1'b0;
      access_done <= 1'b0;
    end else begin
      cfg_hold <= 1'b0;
      access_done <= 1'b0;
      slot <= {slot[1:0], cfg_hold};
      s1_ring <= slot[2];
      case (state)
        IDLE: begin
          if (access_valid && request_space == SPACE_REGISTERS) begin
            state <= REGISTER;
          end else if (access_valid && !init_done) begin
            access_done <= 1'b1;
          end else if (access_valid) begin
            cfg_hold <= 1'b1;
            state <= TABLE;
          end
        end

        REGISTER: begin
          access_done <= 1'b1;
          state <= IDLE;
        end

        default: begin
          if (ring_result_ready) begin
            access_done <= 1'b1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // response word
  always_ff @(posedge clk) begin
    if (state == IDLE && access_valid) begin
      response_status <= (request_space != SPACE_REGISTERS && !init_done) ? STATUS_RETRY : STATUS_OK;
      response_data <= request_data;
    end else if (state == REGISTER && !request_write) begin
      response_data <= register_value;
    end else if (state == TABLE && s1_ring && request_space == SPACE_CONFIG && request_write) begin
      response_data <= config_word;
    end else if (state == TABLE && ring_read_ready && request_space > SPACE_DEFICIT && !request_write) begin
      response_data <= ring_read_early;
    end else if (state == TABLE && ring_result_ready && request_space <= SPACE_DEFICIT) begin
      response_data <= ring_result;
    end
  end

  assign access_response = {response_status, response_data};

  // Configuration words are written in the slot's own S1, where the
  // single-port macros are free.
  assign ring_config_enable = s1_ring && request_space == SPACE_CONFIG;
  assign ring_config_write = s1_ring && request_space == SPACE_CONFIG && request_write;
  assign ring_config_data = config_word;

  // table sweep after every core reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_row <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      sweep_row <= sweep_row + 8'd1;
      if (sweep_row == 8'd255) begin
        init_done <= 1'b1;
      end
    end
  end

  assign sweep = rst_n && !init_done;
  assign sweep_config = default_config;
  assign sweep_invert = sweep ? (inject_pending & {1'b1, {4{!sweep_row[7]}}}) : 5'd0;

  // rate-block period
  logic [15:0] rate_count;

  assign rate_clear = (rate_count >= rate_period - 16'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rate_count <= '0;
    end else if (rate_clear) begin
      rate_count <= '0;
    end else begin
      rate_count <= rate_count + 16'd1;
    end
  end

endmodule
