// ----------------------------------------------------------------
// cfm_record.v
// Sample record of one VC per strobe
// ----------------------------------------------------------------

`include "cfm_defs.vh"

module cfm_record #(
  parameter VC_COUNT = `CFM_VC_COUNT
) (
  input  wire                   clk,
  input  wire                   rst_n,
  input  wire                   scan_en,
  input  wire                   tracking,
  input  wire                   start_load,
  input  wire                   rec_sample,

  input  wire [VC_COUNT*12-1:0] credits,
  input  wire [VC_COUNT*12-1:0] inflight,
  input  wire [VC_COUNT*12-1:0] idle,
  input  wire [VC_COUNT-1:0]    stall,
  input  wire [15:0]            nak_count,
  input  wire [15:0]            retransmission_count,
  input  wire [4:0]             skew,
  input  wire                   skew_error,
  input  wire                   underflow,

  output wire                   rec_valid,
  output wire [79:0]            rec_data
);

  localparam [31:0] VC_LAST = VC_COUNT - 1;
  localparam [3:0]  LAST_VC = VC_LAST[3:0];

  wire run    = rst_n && tracking;
  // A sample on the load edge would record the state from before the
  // start values, so it is skipped and the next one records VC 0.
  wire sample = run && rec_sample && !start_load;

  // VC rotation
  reg [3:0] vc_ptr_q;

  always @(posedge clk) begin
    if (!run || start_load) begin
      vc_ptr_q <= 4'd0;
    end else if (rec_sample) begin
      if (vc_ptr_q == LAST_VC) begin
        vc_ptr_q <= 4'd0;
      end else begin
        vc_ptr_q <= vc_ptr_q + 4'd1;
      end
    end
  end

  // selected VC, unused slots read zero
  wire [11:0] credits_word  [0:15];
  wire [11:0] inflight_word [0:15];
  wire [11:1] idle_word     [0:15];
  wire [15:0] stall_word;

  genvar vc;
  generate
    for (vc = 0; vc < 16; vc = vc + 1) begin : gen_vc
      if (vc < VC_COUNT) begin : gen_used
        assign credits_word[vc]  = credits[vc*12 +: 12];
        assign inflight_word[vc] = inflight[vc*12 +: 12];
        assign idle_word[vc]     = idle[vc*12+1 +: 11];
        assign stall_word[vc]    = stall[vc];
      end else begin : gen_unused
        assign credits_word[vc]  = 12'd0;
        assign inflight_word[vc] = 12'd0;
        assign idle_word[vc]     = 11'd0;
        assign stall_word[vc]    = 1'b0;
      end
    end
  endgenerate

  wire [11:0] credits_selected  = credits_word[vc_ptr_q];
  wire [11:0] inflight_selected = inflight_word[vc_ptr_q];
  wire [11:1] idle_selected     = idle_word[vc_ptr_q];
  wire        stall_selected    = stall_word[vc_ptr_q];

  wire [79:0] record = {
    1'b1,
    vc_ptr_q,
    credits_selected,
    inflight_selected,
    idle_selected,
    nak_count,
    retransmission_count,
    skew,
    skew_error,
    underflow,
    stall_selected
  };

  // capture (cycle 4)
  reg        capture_valid_q;
  reg [79:0] capture_data_q;
  wire       capture_clk;

  // Loaded with zero during reset, so rec_data is never unknown.
  cfm_clock_gate u_clock_gate_capture (
    .clk         (clk),
    .enable      (sample || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always @(posedge capture_clk) begin
    capture_data_q <= record & {80{rst_n}};
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      capture_valid_q <= 1'b0;
    end else begin
      capture_valid_q <= sample;
    end
  end

  // output register (cycle 5)
  reg        rec_valid_q;
  reg [79:0] rec_data_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      rec_valid_q <= 1'b0;
    end else begin
      rec_valid_q <= capture_valid_q && tracking;
    end
  end

  // A record that leaves without rec_valid, because tracking fell after
  // its capture, must not replace the last one presented.
  always @(posedge clk) begin
    if (!rst_n || (capture_valid_q && tracking)) begin
      rec_data_q <= capture_data_q;
    end
  end

  assign rec_valid = rec_valid_q;
  assign rec_data  = rec_data_q;

endmodule
