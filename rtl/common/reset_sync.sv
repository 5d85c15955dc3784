// ============================================================================
// reset_sync.sv : reset synchronizer, held inactive in test mode
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  assign rst_n_out = stage2 | test_mode;

endmodule
