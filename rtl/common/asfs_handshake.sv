// Four-phase request and acknowledge between two clock domains, with held data.
// Each side watches the other's reset through a reset synchronizer, which
// asserts at once, so a reset of any width is seen even while the far clock
// is stopped. The receiver acts only on a rising request, so a transfer is
// never done twice. A transfer that finds the receiver in reset, or that
// meets a receiver reset before it is acknowledged, ends with src_retry set
// beside src_done, and the caller answers it as a retry. The acknowledge
// and its data survive a receiver reset, so a finished transfer is never
// answered as a retry.
module asfs_handshake #(
  parameter int REQ_WIDTH = 8,
  parameter int ACK_WIDTH = 8
) (
  input  logic                 src_clk,
  input  logic                 src_rst_n,
  input  logic                 src_valid,
  input  logic [REQ_WIDTH-1:0] src_data,
  output logic                 src_busy,
  output logic                 src_done,
  output logic                 src_retry,
  output logic [ACK_WIDTH-1:0] src_ack_data,

  input  logic                 dst_clk,
  input  logic                 dst_rst_n,
  output logic                 dst_valid,
  output logic [REQ_WIDTH-1:0] dst_data,
  input  logic                 dst_done,
  input  logic [ACK_WIDTH-1:0] dst_ack_data
);

  typedef enum logic [2:0] {
    SRC_IDLE,
    SRC_WAIT,
    SRC_REQUEST,
    SRC_CHECK,
    SRC_RELEASE
  } src_state_t;

  typedef enum logic [1:0] {
    DST_IDLE,
    DST_BUSY,
    DST_ACK
  } dst_state_t;

  src_state_t           src_state;
  logic                 request;
  logic [REQ_WIDTH-1:0] request_data;
  logic                 ack_seen;
  logic                 dst_up;
  logic                 start;
  logic [1:0]           check_count;

  dst_state_t           dst_state;
  logic                 serve;
  logic                 acknowledge;
  logic [ACK_WIDTH-1:0] ack_data;
  logic                 request_seen;
  logic                 src_up;
  logic                 armed;
  logic                 withdrawn;

  // crossings
  asfs_sync u_ack_sync (
    .clk (src_clk),
    .d   (acknowledge),
    .q   (ack_seen)
  );

  asfs_reset_sync u_dst_reset_sync (
    .clk         (src_clk),
    .rst_n_async (dst_rst_n),
    .test_mode   (1'b0),
    .rst_n       (dst_up)
  );

  asfs_sync u_request_sync (
    .clk (dst_clk),
    .d   (request),
    .q   (request_seen)
  );

  asfs_reset_sync u_src_reset_sync (
    .clk         (dst_clk),
    .rst_n_async (src_rst_n),
    .test_mode   (1'b0),
    .rst_n       (src_up)
  );

  // sender
  // A transfer is taken in any state of the far side. It waits in SRC_WAIT
  // while an old acknowledge is still high, which happens only just after
  // a receiver reset.
  assign start = (src_state == SRC_IDLE && src_valid) || src_state == SRC_WAIT;

  // An acknowledge raised just before the receiver reset reaches ack_seen
  // up to three source edges after dst_up has fallen, so SRC_CHECK keeps
  // the request up for three more edges before it gives up.
  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      src_state <= SRC_IDLE;
      request <= 1'b0;
      src_done <= 1'b0;
      src_retry <= 1'b0;
      check_count <= '0;
    end else begin
      src_done <= 1'b0;
      src_retry <= 1'b0;
      case (src_state)
        SRC_IDLE, SRC_WAIT: begin
          if (start) begin
            if (!dst_up) begin
              src_done <= 1'b1;
              src_retry <= 1'b1;
              src_state <= SRC_IDLE;
            end else if (!ack_seen) begin
              request <= 1'b1;
              src_state <= SRC_REQUEST;
            end else begin
              src_state <= SRC_WAIT;
            end
          end
        end

        SRC_REQUEST: begin
          check_count <= '0;
          if (ack_seen) begin
            request <= 1'b0;
            src_done <= 1'b1;
            src_state <= SRC_RELEASE;
          end else if (!dst_up) begin
            src_state <= SRC_CHECK;
          end
        end

        SRC_CHECK: begin
          check_count <= check_count + 2'd1;
          if (ack_seen) begin
            request <= 1'b0;
            src_done <= 1'b1;
            src_state <= SRC_RELEASE;
          end else if (check_count == 2'd2) begin
            request <= 1'b0;
            src_done <= 1'b1;
            src_retry <= 1'b1;
            src_state <= SRC_RELEASE;
          end
        end

        // A receiver in reset may keep its acknowledge while its clock is
        // stopped, so we stop waiting for it to fall.
        default: begin
          if (!ack_seen || !dst_up) begin
            src_state <= SRC_IDLE;
          end
        end
      endcase
    end
  end

  // Request data and returned data have no reset, so a reset of the other
  // side never changes a word that is still being read across.
  always_ff @(posedge src_clk) begin
    if (src_state == SRC_IDLE && src_valid) begin
      request_data <= src_data;
    end
  end

  always_ff @(posedge src_clk) begin
    if ((src_state == SRC_REQUEST || src_state == SRC_CHECK) && ack_seen) begin
      src_ack_data <= ack_data;
    end
  end

  assign src_busy = (src_state != SRC_IDLE);

  // receiver
  // A request that fell while we were busy was withdrawn, so we finish
  // without an acknowledge.
  assign withdrawn = armed || !request_seen || !src_up;

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      dst_state <= DST_IDLE;
      armed <= 1'b0;
      serve <= 1'b0;
    end else begin
      serve <= 1'b0;
      if (!request_seen) begin
        armed <= 1'b1;
      end
      case (dst_state)
        DST_IDLE: begin
          if (request_seen && armed) begin
            armed <= 1'b0;
            serve <= 1'b1;
            dst_state <= DST_BUSY;
          end
        end

        DST_BUSY: begin
          if (dst_done && withdrawn) begin
            dst_state <= DST_IDLE;
          end else if (dst_done) begin
            dst_state <= DST_ACK;
          end
        end

        default: begin
          if (!request_seen) begin
            dst_state <= DST_IDLE;
          end
        end
      endcase
    end
  end

  // The acknowledge is raised on the edge that finishes the transfer and
  // falls with the request, and no receiver reset clears it.
  always_ff @(posedge dst_clk) begin
    if (!request_seen || !src_up) begin
      acknowledge <= 1'b0;
    end else if (dst_rst_n && dst_state == DST_BUSY && dst_done && !withdrawn) begin
      acknowledge <= 1'b1;
    end
  end

  // Nothing is started on an edge at which the receiver is in reset.
  assign dst_valid = serve && dst_rst_n;

  always_ff @(posedge dst_clk) begin
    if (dst_state == DST_IDLE && request_seen && armed) begin
      dst_data <= request_data;
    end
  end

  always_ff @(posedge dst_clk) begin
    if (dst_state == DST_BUSY && dst_done) begin
      ack_data <= dst_ack_data;
    end
  end

endmodule
