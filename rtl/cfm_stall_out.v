// ----------------------------------------------------------------
// cfm_stall_out.v
// Stall flag output registers at the east edge
// ----------------------------------------------------------------

`include "cfm_defs.vh"

module cfm_stall_out #(
  parameter VC_COUNT = `CFM_VC_COUNT
) (
  input  wire                  clk,
  input  wire                  rst_n,
  input  wire [4*VC_COUNT-1:0] stall_in,
  output wire [4*VC_COUNT-1:0] vc_stall
);

  reg [4*VC_COUNT-1:0] vc_stall_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      vc_stall_q <= {4*VC_COUNT{1'b0}};
    end else begin
      vc_stall_q <= stall_in;
    end
  end

  assign vc_stall = vc_stall_q;

endmodule
