// ----------------------------------------------------------------
// cfm_detect.v
// Window compare and event encode of one port
// ----------------------------------------------------------------

module cfm_detect #(
  parameter [1:0] PORT = 2'd0
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  // New record, old ring words and the compare strobe
  input  wire        compare_enable,
  input  wire [79:0] record_data,
  input  wire [63:0] old_occupancy,
  input  wire [63:0] old_retry,
  input  wire [23:0] frame,

  // Configuration
  input  wire [11:0] leak_thresh,
  input  wire [15:0] storm_thresh,
  input  wire        event_enable,

  // Event word
  output wire        event_valid,
  output wire [63:0] event_data
);

  // ----------------------------------------------------------------
  // Record fields
  // ----------------------------------------------------------------
  wire [3:0]  new_vc;
  wire [11:0] new_credits;
  wire [15:0] new_retx;
  wire        new_stall;
  wire [11:0] old_credits;
  wire [15:0] old_retx;
  wire        old_stall;

  assign new_vc      = record_data[78:75];
  assign new_credits = record_data[74:63];
  assign new_retx    = record_data[23:8];
  assign new_stall   = record_data[0];
  assign old_credits = old_occupancy[34:23];
  assign old_retx    = old_retry[23:8];
  assign old_stall   = old_retry[0];

  // ----------------------------------------------------------------
  // Window compare
  // ----------------------------------------------------------------
  reg         compare_valid_q;
  reg         stall_q;
  reg  [3:0]  vc_q;
  reg  [11:0] credits_q;
  reg  [11:0] credit_growth_q;
  reg  [15:0] retx_growth_q;
  reg  [14:0] frame_q;
  wire        compare_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      compare_valid_q <= 1'b0;
    end else begin
      compare_valid_q <= compare_enable;
    end
  end

  cfm_clock_gate u_gate_compare (
    .clk         (clk),
    .enable      (compare_enable),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always @(posedge compare_clk) begin
    stall_q         <= new_stall & old_stall;
    vc_q            <= new_vc;
    credits_q       <= new_credits;
    credit_growth_q <= new_credits - old_credits;
    retx_growth_q   <= new_retx - old_retx;
    frame_q         <= frame[14:0];
  end

  // ----------------------------------------------------------------
  // Thresholds and event encode
  // ----------------------------------------------------------------
  reg         event_valid_q;
  reg  [63:0] event_data_q;
  wire        leak_hit;
  wire        storm_hit;
  wire        encode_clk;

  // The credit growth is signed, so a negative growth never reaches a
  // threshold and one of 2048 or more is never met.
  assign leak_hit  = (leak_thresh != 12'd0) & ~credit_growth_q[11] & ({1'b0, credit_growth_q[10:0]} >= leak_thresh);
  assign storm_hit = (storm_thresh != 16'd0) & (retx_growth_q >= storm_thresh);

  always @(posedge clk) begin
    if (!rst_n) begin
      event_valid_q <= 1'b0;
    end else begin
      event_valid_q <= compare_valid_q & event_enable & (stall_q | leak_hit | storm_hit);
    end
  end

  cfm_clock_gate u_gate_encode (
    .clk         (clk),
    .enable      (compare_valid_q),
    .test_enable (scan_en),
    .gated_clk   (encode_clk)
  );

  always @(posedge encode_clk) begin
    event_data_q <= {storm_hit, leak_hit, stall_q, PORT, vc_q, credits_q, credit_growth_q, retx_growth_q, frame_q};
  end

  assign event_valid = event_valid_q;
  assign event_data  = event_data_q;

endmodule
