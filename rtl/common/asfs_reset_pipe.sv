// Pipelined reset; every copy of the design uses the same depth. With
// ASYNC_ASSERT the stages clear as soon as the input falls, and only the
// release is pipelined.
module asfs_reset_pipe #(
  parameter int STAGES = 2,
  parameter bit ASYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n
);

  logic [STAGES-1:0] stage;

  // Kept apart from equal pipes, so that each copy drives only its own region.
  if (ASYNC_ASSERT) begin : g_async
    (* keep *)
    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        stage <= '0;
      end else begin
        stage <= {stage[STAGES-2:0], 1'b1};
      end
    end
  end else begin : g_sync
    (* keep *)
    always_ff @(posedge clk) begin
      stage <= {stage[STAGES-2:0], rst_n_in};
    end
  end

  assign rst_n = stage[STAGES-1];

endmodule
