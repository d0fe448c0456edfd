// Reset synchronizer: asynchronous assertion, synchronous release.
// In test mode the raw input drives the reset, so scan shift sees no synchronizer.
module asfs_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // Kept apart from equal copies, so that each drives only its own region.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_n = test_mode ? rst_n_async : stage2;

endmodule
