// ----------------------------------------------------------------
// cfm_replay.v
// Nak and retransmission counters of the port
// ----------------------------------------------------------------

module cfm_replay (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        tracking,
  input  wire        nak_seen,
  input  wire        retransmission,
  output wire [15:0] nak_count,
  output wire [15:0] retransmission_count
);

  reg [15:0] nak_count_q;
  reg [15:0] retransmission_count_q;

  always @(posedge clk) begin
    if (!rst_n || !tracking) begin
      nak_count_q <= 16'd0;
    end else if (nak_seen) begin
      nak_count_q <= nak_count_q + 16'd1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n || !tracking) begin
      retransmission_count_q <= 16'd0;
    end else if (retransmission) begin
      retransmission_count_q <= retransmission_count_q + 16'd1;
    end
  end

  assign nak_count            = nak_count_q;
  assign retransmission_count = retransmission_count_q;

endmodule
