// ============================================================================
// cpe_reset_sync.sv
// Reset synchronizer, both edges, with test bypass
// ============================================================================

module cpe_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  // Both edges are synchronized, so the assertion never lands inside the
  // setup window of the domain's flops. The stages carry no reset.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
