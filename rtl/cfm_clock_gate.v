// ----------------------------------------------------------------
// cfm_clock_gate.v
// Latch-based clock gate with test enable
// ----------------------------------------------------------------

module cfm_clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire test_enable,
  output wire gated_clk
);

`ifdef CFM_ASAP7_CELLS

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

`else

  reg enable_latched;

  // transparent while clk is low
  always @(clk or enable or test_enable) begin
    if (!clk) begin
      enable_latched = enable | test_enable;
    end
  end

  assign gated_clk = clk & enable_latched;

`endif

endmodule
