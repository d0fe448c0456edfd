// Ring node 0 with the top registers, the PLL controls and the tick period.
// The status and PLL control registers live in the ring domain. A write of
// the PLL control is answered at once and shows as pending in the status
// until the reference-domain flops have taken it. A transfer that meets a
// reference reset is sent again until one lands. The tick period lives in
// the core domain, so every access to it waits for the core handshake and
// is answered RETRY while the core is in reset.
module asfs_top_control (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_register_rst_n,
  input  logic        ref_clk,
  input  logic        ref_rst_n,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_in_ready,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic        ring_out_ready,

  input  logic        pll_lock,
  input  logic        swept,
  output logic [5:0]  pll_div,
  output logic [2:0]  pll_bw,
  output logic        pll_enable,
  output logic        pll_reset,
  output logic [15:0] tick_period
);

  localparam logic [3:0]  NODE_TOP = 4'd0;
  localparam logic [1:0]  STATUS_OK = 2'd0;
  localparam logic [1:0]  STATUS_RETRY = 2'd1;
  localparam logic [1:0]  STATUS_ERROR = 2'd2;
  localparam logic [15:0] REGISTER_STATUS = 16'd0;
  localparam logic [15:0] REGISTER_PLL = 16'd1;
  localparam logic [15:0] REGISTER_TICK = 16'd2;
  localparam logic [7:0]  STATUS_ID = 8'hA5;
  localparam logic [10:0] PLL_DEFAULT = {1'b0, 1'b1, 3'd4, 6'd9};
  localparam logic [15:0] TICK_DEFAULT = 16'd16;
  localparam logic [15:0] TICK_MINIMUM = 16'd8;

  logic        req_valid;
  logic        req_write;
  logic [3:0]  req_space;
  logic [15:0] req_address;
  logic [63:0] req_wdata;
  logic        req_done;
  logic [1:0]  req_status;
  logic [63:0] req_rdata;

  logic        locked;
  logic        swept_seen;
  logic        register_error;
  logic [1:0]  status_next;
  logic [63:0] rdata_next;
  logic        waiting;

  logic [10:0] pll_control;
  logic        pll_send;
  logic        pll_busy;
  logic        pll_done;
  logic        pll_retry;
  logic        pll_pending;
  logic        pll_landed;
  logic        pll_request;
  logic [10:0] pll_request_data;
  logic        pll_reset_bit;

  logic        tick_send;
  logic        tick_busy;
  logic        tick_done;
  logic        tick_retry;
  logic [15:0] tick_ack;
  logic        tick_request;
  logic [16:0] tick_request_data;

  asfs_ring_node u_ring_node (
    .clk         (ring_clk),
    .rst_n       (ring_rst_n),
    .node_id     (NODE_TOP),
    .in_valid    (ring_in_valid),
    .in_data     (ring_in_data),
    .in_ready    (ring_in_ready),
    .out_valid   (ring_out_valid),
    .out_data    (ring_out_data),
    .out_ready   (ring_out_ready),
    .req_valid   (req_valid),
    .req_write   (req_write),
    .req_space   (req_space),
    .req_address (req_address),
    .req_wdata   (req_wdata),
    .req_done    (req_done),
    .req_status  (req_status),
    .req_rdata   (req_rdata)
  );

  // status inputs
  asfs_sync u_lock_sync (
    .clk (ring_clk),
    .d   (pll_lock),
    .q   (locked)
  );

  asfs_sync u_swept_sync (
    .clk (ring_clk),
    .d   (swept),
    .q   (swept_seen)
  );

  // register decode
  assign register_error = req_space != 4'd0
                          || req_address > REGISTER_TICK
                          || (req_address == REGISTER_STATUS && req_write);

  always_comb begin
    if (waiting) begin
      status_next = tick_retry ? STATUS_RETRY : STATUS_OK;
    end else begin
      status_next = register_error ? STATUS_ERROR : STATUS_OK;
    end
  end

  always_comb begin
    if (req_write) begin
      rdata_next = req_wdata;
    end else if (register_error) begin
      rdata_next = '0;
    end else if (req_address == REGISTER_STATUS) begin
      rdata_next = {48'd0, STATUS_ID, 5'd0, pll_pending, swept_seen, locked};
    end else if (req_address == REGISTER_PLL) begin
      rdata_next = {53'd0, pll_control};
    end else begin
      rdata_next = {48'd0, tick_ack};
    end
  end

  assign pll_landed = pll_done && !pll_retry;

  // Each request is answered with a registered done pulse. The node leaves
  // its serve state on that edge, so the pulse itself blocks a second
  // decode. A PLL write waits while a transfer is under way. One that comes
  // between two tries of a pending value replaces it.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      req_done <= 1'b0;
      waiting <= 1'b0;
      pll_send <= 1'b0;
      pll_pending <= 1'b0;
      tick_send <= 1'b0;
      pll_control <= PLL_DEFAULT;
    end else begin
      req_done <= 1'b0;
      tick_send <= 1'b0;
      pll_send <= pll_pending && !pll_busy && !pll_send && !pll_landed;
      if (pll_landed) begin
        pll_pending <= 1'b0;
      end
      if (waiting) begin
        if (tick_done) begin
          waiting <= 1'b0;
          req_done <= 1'b1;
        end
      end else if (req_valid && !req_done) begin
        if (register_error || req_address == REGISTER_STATUS) begin
          req_done <= 1'b1;
        end else if (req_address == REGISTER_PLL) begin
          if (!req_write) begin
            req_done <= 1'b1;
          end else if (!pll_busy && !pll_send) begin
            pll_control <= req_wdata[10:0];
            pll_pending <= 1'b1;
            req_done <= 1'b1;
          end
        end else if (!tick_busy) begin
          tick_send <= 1'b1;
          waiting <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    req_status <= status_next;
    req_rdata <= rdata_next;
  end

  // PLL controls, reference domain
  /* verilator lint_off PINCONNECTEMPTY */
  // The PLL transfer returns nothing, so its acknowledge data stays open.
  asfs_handshake #(
    .REQ_WIDTH (11),
    .ACK_WIDTH (1)
  ) u_pll_handshake (
    .src_clk      (ring_clk),
    .src_rst_n    (ring_rst_n),
    .src_valid    (pll_send),
    .src_data     (pll_control),
    .src_busy     (pll_busy),
    .src_done     (pll_done),
    .src_retry    (pll_retry),
    .src_ack_data (),
    .dst_clk      (ref_clk),
    .dst_rst_n    (ref_rst_n),
    .dst_valid    (pll_request),
    .dst_data     (pll_request_data),
    .dst_done     (pll_request),
    .dst_ack_data (1'b0)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge ref_clk) begin
    if (!ref_rst_n) begin
      {pll_reset_bit, pll_enable, pll_bw, pll_div} <= PLL_DEFAULT;
    end else if (pll_request) begin
      {pll_reset_bit, pll_enable, pll_bw, pll_div} <= pll_request_data;
    end
  end

  // The PLL is held in reset for as long as the reference domain is, so a
  // reference reset restarts it even when the controls held their defaults.
  assign pll_reset = pll_reset_bit | !ref_rst_n;

  // tick period, core domain
  asfs_handshake #(
    .REQ_WIDTH (17),
    .ACK_WIDTH (16)
  ) u_tick_handshake (
    .src_clk      (ring_clk),
    .src_rst_n    (ring_rst_n),
    .src_valid    (tick_send),
    .src_data     ({req_write, req_wdata[15:0]}),
    .src_busy     (tick_busy),
    .src_done     (tick_done),
    .src_retry    (tick_retry),
    .src_ack_data (tick_ack),
    .dst_clk      (core_clk),
    .dst_rst_n    (core_rst_n),
    .dst_valid    (tick_request),
    .dst_data     (tick_request_data),
    .dst_done     (tick_request),
    .dst_ack_data (tick_period)
  );

  // The period is a register, so only the ring reset returns it to default.
  always_ff @(posedge core_clk) begin
    if (!core_register_rst_n) begin
      tick_period <= TICK_DEFAULT;
    end else if (tick_request && tick_request_data[16]) begin
      if (tick_request_data[15:0] < TICK_MINIMUM) begin
        tick_period <= TICK_MINIMUM;
      end else begin
        tick_period <= tick_request_data[15:0];
      end
    end
  end

endmodule
