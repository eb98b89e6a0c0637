// ----------------------------------------------------------------
// cfm_rec_rx.v
// Record receive and repeater registers of one port
// ----------------------------------------------------------------

module cfm_rec_rx (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        rec_valid,
  input  wire [79:0] rec_data,
  output wire        record_valid,
  output wire [79:0] record_data
);

  reg         receive_valid_q;
  reg  [79:0] receive_data_q;
  reg         repeat_valid_q;
  reg  [79:0] repeat_data_q;
  wire        receive_clk;
  wire        repeat_clk;

  // ----------------------------------------------------------------
  // Valid bits
  // ----------------------------------------------------------------
  always @(posedge clk) begin
    if (!rst_n) begin
      receive_valid_q <= 1'b0;
      repeat_valid_q  <= 1'b0;
    end else begin
      receive_valid_q <= rec_valid;
      repeat_valid_q  <= receive_valid_q;
    end
  end

  // ----------------------------------------------------------------
  // Receive register at the partition edge
  // ----------------------------------------------------------------
  cfm_clock_gate u_gate_receive (
    .clk         (clk),
    .enable      (rec_valid),
    .test_enable (scan_en),
    .gated_clk   (receive_clk)
  );

  always @(posedge receive_clk) begin
    receive_data_q <= rec_data;
  end

  // ----------------------------------------------------------------
  // Repeater register
  // ----------------------------------------------------------------
  // Every port has this stage, also the ones whose partition sits close
  // to the detectors, so the event latency is the same for all ports.
  cfm_clock_gate u_gate_repeat (
    .clk         (clk),
    .enable      (receive_valid_q),
    .test_enable (scan_en),
    .gated_clk   (repeat_clk)
  );

  always @(posedge repeat_clk) begin
    repeat_data_q <= receive_data_q;
  end

  assign record_valid = repeat_valid_q;
  assign record_data  = repeat_data_q;

endmodule
