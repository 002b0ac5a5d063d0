// Reset synchronizer, synchronous assertion and release
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  // Both edges of the reset are taken at a clock edge, so that no port or
  // register of the domain changes between edges while a neighbour samples it.
  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk) begin
    sync_stage1 <= ~rst_n_in;
    sync_stage2 <= sync_stage1;
  end

  assign rst = sync_stage2;

endmodule
