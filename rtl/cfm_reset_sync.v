// ----------------------------------------------------------------
// cfm_reset_sync.v
// Two-stage reset synchronizer with test bypass
// ----------------------------------------------------------------

module cfm_reset_sync (
  input  wire clk,
  input  wire rst_in_n,
  input  wire test_mode,
  output wire rst_out_n
);

  reg stage1_q;
  reg stage2_q;

  // Both edges of the pin pass the two stages, so the domain sees
  // assertion and release only at its own clock edges.
  always @(posedge clk) begin
    stage1_q <= rst_in_n;
    stage2_q <= stage1_q;
  end

  assign rst_out_n = test_mode ? rst_in_n : stage2_q;

endmodule
