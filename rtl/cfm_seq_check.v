// ----------------------------------------------------------------
// cfm_seq_check.v
// Per-VC sequence check and credit change
// ----------------------------------------------------------------

`include "cfm_defs.vh"

module cfm_seq_check #(
  parameter VC_COUNT = `CFM_VC_COUNT
) (
  input  wire                   clk,
  input  wire                   rst_n,
  input  wire                   tracking,
  input  wire                   start_load,
  input  wire [VC_COUNT*12-1:0] start_newest,
  input  wire [VC_COUNT*12-1:0] start_inflight,

  input  wire                   tx_frame_start,
  input  wire [VC_COUNT-1:0]    tx_vc_onehot,
  input  wire [11:0]            tx_seq,
  input  wire [11:0]            tx_seq_before,
  input  wire                   rx_credit_return,
  input  wire                   rx_ack,
  input  wire                   rx_nak,
  input  wire [VC_COUNT-1:0]    rx_vc_onehot,
  input  wire [11:0]            rx_seq,
  input  wire [11:0]            rx_seq_before,
  input  wire [7:0]             rx_count,

  output wire [VC_COUNT*12-1:0] newest,
  output wire [VC_COUNT*12-1:0] acked,
  output wire [VC_COUNT*9-1:0]  credit_delta,
  output wire [VC_COUNT-1:0]    progress,
  output wire                   retransmission,
  output wire                   nak_seen,
  output wire                   seq_error,
  output wire                   underflow
);

  wire        run            = rst_n && tracking;
  wire        count_nonzero  = (rx_count != 8'd0);
  wire [8:0]  return_taken   = 9'd0 - {1'b0, rx_count};
  wire [8:0]  return_offset  = 9'd1 - {1'b0, rx_count};

  wire [VC_COUNT-1:0] retransmission_vc;
  wire [VC_COUNT-1:0] seq_error_vc;
  wire [VC_COUNT-1:0] underflow_vc;

  // ----------------------------------------------------------------
  // Per-VC state and checks
  // ----------------------------------------------------------------

  genvar vc;
  generate
    for (vc = 0; vc < VC_COUNT; vc = vc + 1) begin : gen_vc
      reg  [11:0] newest_q;
      reg  [11:0] acked_q;
      reg  [8:0]  credit_delta_q;
      reg         progress_q;

      wire frame_here  = tx_frame_start && tx_vc_onehot[vc];
      wire return_here = rx_credit_return && rx_vc_onehot[vc];
      wire ack_here    = rx_ack && rx_vc_onehot[vc];
      wire nak_here    = rx_nak && rx_vc_onehot[vc];

      // Offsets are taken from the acknowledged point less one, so
      // "s - acked in 1..n" becomes a single compare against the window.
      wire [11:0] inflight  = newest_q - acked_q;
      wire [11:0] tx_offset = tx_seq_before - acked_q;
      wire [11:0] tx_window = tx_seq - acked_q;
      wire [11:0] rx_offset = rx_seq_before - acked_q;

      // frame start
      // A retransmission can also reach the monitor after the ack of its
      // own frame (held in the switch's output register, or reordered by
      // the one cycle of skew the deskew leaves), so a start at or behind
      // the acknowledged point, within half the sequence space, is still
      // a retransmission and not an out-of-order start.
      wire new_frame     = (tx_seq_before == newest_q);
      wire tx_in_flight  = (tx_offset < inflight);
      wire tx_behind     = (tx_window == 12'd0) || (tx_window > 12'd2048);
      wire retransmitted = frame_here && !new_frame && (tx_in_flight || tx_behind);
      wire out_of_order  = frame_here && !new_frame && !tx_in_flight && !tx_behind;
      wire frame_counted = frame_here && !retransmitted;

      // The receive message is judged after the frame start, so both
      // windows are formed and the frame start picks one.
      wire rx_in_old     = (rx_offset < inflight);
      wire rx_in_new     = (rx_offset < tx_window);
      wire rx_in_flight  = frame_counted ? rx_in_new : rx_in_old;
      wire rx_duplicate  = (rx_seq == acked_q);

      // A nak may name the frame after the newest one sent: the partner
      // naks n+1 when a replayed copy of an accepted frame n arrives
      // corrupt, so the nak window reaches one past the newest frame.
      wire nak_in_old    = (rx_offset <= inflight);
      wire nak_in_new    = (rx_offset <= tx_window);
      wire nak_in_window = frame_counted ? nak_in_new : nak_in_old;

      wire ack_advance   = ack_here && rx_in_flight;
      wire ack_bad       = ack_here && !rx_in_flight && !rx_duplicate;
      wire nak_advance   = nak_here && nak_in_window;
      wire nak_bad       = nak_here && !nak_in_window;
      wire nak_progress  = nak_advance && (rx_seq_before != acked_q);

      // both credit changes are formed ahead of the frame start decision
      wire [8:0] return_credit = return_here ? return_taken : 9'd0;
      wire [8:0] frame_return  = return_here ? return_offset : 9'd1;
      wire [8:0] credit_change = frame_counted ? frame_return : return_credit;

      always @(posedge clk) begin
        if (!run) begin
          newest_q <= 12'd0;
          acked_q  <= 12'd0;
        end else if (start_load) begin
          newest_q <= start_newest[vc*12 +: 12];
          acked_q  <= start_newest[vc*12 +: 12] - start_inflight[vc*12 +: 12];
        end else begin
          if (frame_counted) begin
            newest_q <= tx_seq;
          end
          if (ack_advance) begin
            acked_q <= rx_seq;
          end else if (nak_advance) begin
            acked_q <= rx_seq_before;
          end
        end
      end

      always @(posedge clk) begin
        if (!run || start_load) begin
          credit_delta_q <= 9'd0;
          progress_q     <= 1'b0;
        end else begin
          credit_delta_q <= credit_change;
          progress_q     <= (return_here && count_nonzero) || ack_advance || nak_progress;
        end
      end

      assign newest[vc*12 +: 12]      = newest_q;
      assign acked[vc*12 +: 12]       = acked_q;
      assign credit_delta[vc*9 +: 9]  = credit_delta_q;
      assign progress[vc]             = progress_q;
      assign retransmission_vc[vc]    = retransmitted;
      assign seq_error_vc[vc]         = out_of_order;
      assign underflow_vc[vc]         = ack_bad || nak_bad;
    end
  endgenerate

  // ----------------------------------------------------------------
  // Port events
  // ----------------------------------------------------------------

  reg retransmission_q;
  reg nak_seen_q;
  reg seq_error_q;
  reg underflow_q;

  always @(posedge clk) begin
    if (!run || start_load) begin
      retransmission_q <= 1'b0;
      nak_seen_q       <= 1'b0;
      seq_error_q      <= 1'b0;
      underflow_q      <= 1'b0;
    end else begin
      retransmission_q <= |retransmission_vc;
      nak_seen_q       <= rx_nak;
      seq_error_q      <= |seq_error_vc;
      underflow_q      <= |underflow_vc;
    end
  end

  assign retransmission = retransmission_q;
  assign nak_seen       = nak_seen_q;
  assign seq_error      = seq_error_q;
  assign underflow      = underflow_q;

endmodule
