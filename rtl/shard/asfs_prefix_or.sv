// Running OR from bit 0 upwards, mask[i] = |request[i:0], as a Sklansky tree.
// Each instance is kept as its own hierarchy, so that synthesis does not share
// its nodes with the find-first trees on the same requests.
(* keep_hierarchy *)
module asfs_prefix_or #(
  parameter int WIDTH = 96,
  localparam int LEVELS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] mask
);

  // Level l joins each block of 2**l bits to the top bit of the block below.
  // That bit lies outside every block joined at level l, so the update can
  // be made in place, and no level needs a named copy of the bits it keeps.
  always_comb begin
    mask = request;
    for (int l = 0; l < LEVELS; l++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (((i >> l) & 1) == 1) begin
          mask[i] = mask[i] | mask[((i >> l) << l) - 1];
        end
      end
    end
  end

endmodule
