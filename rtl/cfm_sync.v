// ----------------------------------------------------------------
// cfm_sync.v
// Two-flop synchronizer for one bit
// ----------------------------------------------------------------

module cfm_sync (
  input  wire clk,
  input  wire d,
  output wire q
);

  reg stage1_q;
  reg stage2_q;

  always @(posedge clk) begin
    stage1_q <= d;
    stage2_q <= stage1_q;
  end

  assign q = stage2_q;

endmodule
