// ----------------------------------------------------------------
// cfm_vc_track.v
// Per-VC credits, frames in flight, idle and stall
// ----------------------------------------------------------------

`include "cfm_defs.vh"

module cfm_vc_track #(
  parameter VC_COUNT = `CFM_VC_COUNT
) (
  input  wire                   clk,
  input  wire                   rst_n,
  input  wire                   tracking,
  input  wire                   start_load,
  input  wire [VC_COUNT*12-1:0] start_credits,
  input  wire [11:0]            stall_thresh,

  input  wire [VC_COUNT*12-1:0] newest,
  input  wire [VC_COUNT*12-1:0] acked,
  input  wire [VC_COUNT*9-1:0]  credit_delta,
  input  wire [VC_COUNT-1:0]    progress,

  output wire [VC_COUNT*12-1:0] credits,
  output wire [VC_COUNT*12-1:0] inflight,
  output wire [VC_COUNT*12-1:0] idle,
  output wire [VC_COUNT-1:0]    stall,
  output wire                   underflow
);

  wire run = rst_n && tracking;

  // idle time base, one tick every 16 cycles, registered for its fan-out
  reg [3:0] prescale_q;
  reg       tick_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      prescale_q <= 4'd0;
      tick_q     <= 1'b0;
    end else begin
      prescale_q <= prescale_q + 4'd1;
      tick_q     <= (prescale_q == 4'd14);
    end
  end

  wire thresh_enabled = (stall_thresh != 12'd0);

  wire [VC_COUNT-1:0] underflow_vc;

  // ----------------------------------------------------------------
  // Per-VC counters
  // ----------------------------------------------------------------

  genvar vc;
  generate
    for (vc = 0; vc < VC_COUNT; vc = vc + 1) begin : gen_vc
      reg  [11:0] credits_q;
      reg  [11:0] inflight_q;
      reg  [11:0] idle_q;
      reg  [11:0] idle_step_q;
      reg         stall_q;

      wire [8:0]  delta = credit_delta[vc*9 +: 9];

      // credit update, saturating at 0 and 4095
      wire [13:0] credit_sum      = {2'b00, credits_q} + {{5{delta[8]}}, delta};
      wire        credit_negative = credit_sum[13];
      wire        credit_over     = !credit_sum[13] && credit_sum[12];
      wire [11:0] credits_next    = credit_negative ? 12'd0 : (credit_over ? 12'hfff : credit_sum[11:0]);
      wire        credits_nonzero = (credits_next != 12'd0);

      wire [11:0] inflight_next   = newest[vc*12 +: 12] - acked[vc*12 +: 12];
      wire        busy            = credits_nonzero || (inflight_next != 12'd0);

      // Idle counts in ticks. Ticks are 16 cycles apart, so the next
      // count is prepared a cycle ahead in idle_step_q and the saturating
      // increment stays out of the credit path.
      wire        idle_clear      = progress[vc] || !busy;
      wire [11:0] idle_next       = idle_clear ? 12'd0 : (tick_q ? idle_step_q : idle_q);
      wire [11:0] idle_increment  = (idle_q == 12'hfff) ? idle_q : (idle_q + 12'd1);

      wire        step_reached    = (idle_step_q >= stall_thresh);
      wire        hold_reached    = (idle_q >= stall_thresh);
      wire        idle_reached    = tick_q ? step_reached : hold_reached;
      wire        stall_next      = thresh_enabled && !progress[vc] && credits_nonzero && idle_reached;

      always @(posedge clk) begin
        if (!run) begin
          credits_q <= 12'd0;
          idle_q    <= 12'd0;
          stall_q   <= 1'b0;
        end else if (start_load) begin
          credits_q <= start_credits[vc*12 +: 12];
          idle_q    <= 12'd0;
          stall_q   <= 1'b0;
        end else begin
          credits_q <= credits_next;
          idle_q    <= idle_next;
          stall_q   <= stall_next;
        end
      end

      always @(posedge clk) begin
        if (!run || start_load || idle_clear) begin
          idle_step_q <= 12'd1;
        end else begin
          idle_step_q <= idle_increment;
        end
      end

      always @(posedge clk) begin
        if (!run) begin
          inflight_q <= 12'd0;
        end else begin
          inflight_q <= inflight_next;
        end
      end

      assign credits[vc*12 +: 12]  = credits_q;
      assign inflight[vc*12 +: 12] = inflight_q;
      assign idle[vc*12 +: 12]     = idle_q;
      assign stall[vc]             = stall_q;
      assign underflow_vc[vc]      = run && credit_negative;
    end
  endgenerate

  assign underflow = |underflow_vc;

endmodule
