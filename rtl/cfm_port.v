// ----------------------------------------------------------------
// cfm_port.v
// Port partition of the credit-flow monitor
// ----------------------------------------------------------------

`include "cfm_defs.vh"

module cfm_port #(
  parameter VC_COUNT = `CFM_VC_COUNT
) (
  input  wire                rck_tx,
  input  wire                rck_rx,
  input  wire                rst_tx_n,
  input  wire                rst_rx_n,
  input  wire                mir_tx_valid,
  input  wire [71:0]         mir_tx_data,
  input  wire                mir_rx_valid,
  input  wire [71:0]         mir_rx_data,
  input  wire                clk_core,
  input  wire                rst_core_n,
  input  wire                rec_sample,
  output wire                rec_valid,
  output wire [79:0]         rec_data,
  output wire [VC_COUNT-1:0] vc_stall,
  input  wire                cfg_valid,
  input  wire [5:0]          cfg_addr,
  input  wire [15:0]         cfg_data,
  output wire [31:0]         sts_words_tx,
  output wire [31:0]         sts_words_rx,
  output wire [4:0]          sts_skew,
  output wire [7:0]          sts_flags,
  input  wire                scan_en,
  input  wire                test_mode,
  input  wire [5:0]          scan_in,
  output wire [5:0]          scan_out
);

  // ----------------------------------------------------------------
  // Reset synchronizers
  // ----------------------------------------------------------------

  wire core_rst_n;
  wire tx_rst_n;
  wire rx_rst_n;

  cfm_reset_sync u_reset_sync_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  cfm_reset_sync u_reset_sync_tx (
    .clk       (rck_tx),
    .rst_in_n  (rst_tx_n),
    .test_mode (test_mode),
    .rst_out_n (tx_rst_n)
  );

  cfm_reset_sync u_reset_sync_rx (
    .clk       (rck_rx),
    .rst_in_n  (rst_rx_n),
    .test_mode (test_mode),
    .rst_out_n (rx_rst_n)
  );

  // ----------------------------------------------------------------
  // Elastic buffers and deskew (cycle 0)
  // ----------------------------------------------------------------

  wire [4:0]  tx_rd_ptr;
  wire [4:0]  tx_wr_ptr;
  wire        tx_pop;
  wire        tx_pop_valid;
  wire [71:0] tx_pop_data;
  wire        tx_reset_seen;
  wire        ovf_tx_event;

  wire [4:0]  rx_rd_ptr;
  wire [4:0]  rx_wr_ptr;
  wire        rx_pop;
  wire        rx_pop_valid;
  wire [71:0] rx_pop_data;
  wire        rx_reset_seen;
  wire        ovf_rx_event;

  wire [4:0]  skew;
  wire        skew_error_event;
  wire        skew_disarm;

  cfm_elastic u_elastic_tx (
    .wr_clk        (rck_tx),
    .wr_rst_n      (tx_rst_n),
    .mir_valid     (mir_tx_valid),
    .mir_data      (mir_tx_data),
    .rd_clk        (clk_core),
    .rd_rst_n      (core_rst_n),
    .scan_en       (scan_en),
    .pop           (tx_pop),
    .rd_ptr        (tx_rd_ptr),
    .wr_ptr_view   (tx_wr_ptr),
    .pop_valid     (tx_pop_valid),
    .pop_data      (tx_pop_data),
    .words         (sts_words_tx),
    .wr_reset_seen (tx_reset_seen),
    .ovf_event     (ovf_tx_event)
  );

  cfm_elastic u_elastic_rx (
    .wr_clk        (rck_rx),
    .wr_rst_n      (rx_rst_n),
    .mir_valid     (mir_rx_valid),
    .mir_data      (mir_rx_data),
    .rd_clk        (clk_core),
    .rd_rst_n      (core_rst_n),
    .scan_en       (scan_en),
    .pop           (rx_pop),
    .rd_ptr        (rx_rd_ptr),
    .wr_ptr_view   (rx_wr_ptr),
    .pop_valid     (rx_pop_valid),
    .pop_data      (rx_pop_data),
    .words         (sts_words_rx),
    .wr_reset_seen (rx_reset_seen),
    .ovf_event     (ovf_rx_event)
  );

  cfm_deskew u_deskew (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .tx_rd_ptr     (tx_rd_ptr),
    .tx_wr_ptr     (tx_wr_ptr),
    .rx_rd_ptr     (rx_rd_ptr),
    .rx_wr_ptr     (rx_wr_ptr),
    .tx_pop        (tx_pop),
    .rx_pop        (rx_pop),
    .tx_pop_valid  (tx_pop_valid),
    .tx_pop_type   (tx_pop_data[`CFM_TYPE_RANGE]),
    .tx_pop_marker (tx_pop_data[`CFM_MARKER_RANGE]),
    .rx_pop_valid  (rx_pop_valid),
    .rx_pop_type   (rx_pop_data[`CFM_TYPE_RANGE]),
    .rx_pop_marker (rx_pop_data[`CFM_MARKER_RANGE]),
    .tx_reset_seen (tx_reset_seen),
    .rx_reset_seen (rx_reset_seen),
    .pending_clear (skew_disarm),
    .skew          (skew),
    .skew_error    (skew_error_event)
  );

  // ----------------------------------------------------------------
  // Decode (cycle 1)
  // ----------------------------------------------------------------

  wire                tx_frame_start;
  wire [VC_COUNT-1:0] tx_vc_onehot;
  wire [11:0]         tx_seq;
  wire [11:0]         tx_seq_before;
  wire                tx_bad_vc;

  wire                rx_credit_return;
  wire                rx_ack;
  wire                rx_nak;
  wire [VC_COUNT-1:0] rx_vc_onehot;
  wire [11:0]         rx_seq;
  wire [11:0]         rx_seq_before;
  wire [7:0]          rx_count;
  wire                rx_bad_vc;

  // Only frame starts are tracked on tx and only returns, acks and naks on
  // rx, so the other outputs of each decoder are constant zero.
  cfm_decode #(
    .VC_COUNT (VC_COUNT),
    .RECEIVE  (0)
  ) u_decode_tx (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .valid         (tx_pop_valid),
    .header        (tx_pop_data[71:44]),
    .frame_start   (tx_frame_start),
    .credit_return (),
    .ack           (),
    .nak           (),
    .vc_onehot     (tx_vc_onehot),
    .seq           (tx_seq),
    .seq_before    (tx_seq_before),
    .count         (),
    .bad_vc        (tx_bad_vc)
  );

  cfm_decode #(
    .VC_COUNT (VC_COUNT),
    .RECEIVE  (1)
  ) u_decode_rx (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .valid         (rx_pop_valid),
    .header        (rx_pop_data[71:44]),
    .frame_start   (),
    .credit_return (rx_credit_return),
    .ack           (rx_ack),
    .nak           (rx_nak),
    .vc_onehot     (rx_vc_onehot),
    .seq           (rx_seq),
    .seq_before    (rx_seq_before),
    .count         (rx_count),
    .bad_vc        (rx_bad_vc)
  );

  // ----------------------------------------------------------------
  // Configuration and status
  // ----------------------------------------------------------------

  wire                   tracking;
  wire                   start_load;
  wire [11:0]            stall_thresh;
  wire [VC_COUNT*12-1:0] start_credits;
  wire [VC_COUNT*12-1:0] start_inflight;
  wire [VC_COUNT*12-1:0] start_newest;
  wire                   ovf_tx;
  wire                   ovf_rx;
  wire                   skew_error;
  wire                   underflow;
  wire                   seq_error;
  wire                   bad_vc;
  wire                   seq_underflow;
  wire                   credit_underflow;
  wire                   seq_error_event;

  cfm_port_regs #(
    .VC_COUNT (VC_COUNT)
  ) u_port_regs (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .cfg_valid        (cfg_valid),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .tx_reset_seen    (tx_reset_seen),
    .rx_reset_seen    (rx_reset_seen),
    .ovf_tx_event     (ovf_tx_event),
    .ovf_rx_event     (ovf_rx_event),
    .skew_error_event (skew_error_event),
    .underflow_event  (seq_underflow || credit_underflow),
    .seq_error_event  (seq_error_event),
    .bad_vc_event     (tx_bad_vc || rx_bad_vc),
    .tracking         (tracking),
    .start_load       (start_load),
    .skew_disarm      (skew_disarm),
    .stall_thresh     (stall_thresh),
    .start_credits    (start_credits),
    .start_inflight   (start_inflight),
    .start_newest     (start_newest),
    .ovf_tx           (ovf_tx),
    .ovf_rx           (ovf_rx),
    .skew_error       (skew_error),
    .underflow        (underflow),
    .seq_error        (seq_error),
    .bad_vc           (bad_vc)
  );

  // ----------------------------------------------------------------
  // Sequence check (cycle 2)
  // ----------------------------------------------------------------

  wire [VC_COUNT*12-1:0] newest;
  wire [VC_COUNT*12-1:0] acked;
  wire [VC_COUNT*9-1:0]  credit_delta;
  wire [VC_COUNT-1:0]    progress;
  wire                   retransmission;
  wire                   nak_seen;

  cfm_seq_check #(
    .VC_COUNT (VC_COUNT)
  ) u_seq_check (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .tracking         (tracking),
    .start_load       (start_load),
    .start_newest     (start_newest),
    .start_inflight   (start_inflight),
    .tx_frame_start   (tx_frame_start),
    .tx_vc_onehot     (tx_vc_onehot),
    .tx_seq           (tx_seq),
    .tx_seq_before    (tx_seq_before),
    .rx_credit_return (rx_credit_return),
    .rx_ack           (rx_ack),
    .rx_nak           (rx_nak),
    .rx_vc_onehot     (rx_vc_onehot),
    .rx_seq           (rx_seq),
    .rx_seq_before    (rx_seq_before),
    .rx_count         (rx_count),
    .newest           (newest),
    .acked            (acked),
    .credit_delta     (credit_delta),
    .progress         (progress),
    .retransmission   (retransmission),
    .nak_seen         (nak_seen),
    .seq_error        (seq_error_event),
    .underflow        (seq_underflow)
  );

  // ----------------------------------------------------------------
  // Trackers (cycle 3)
  // ----------------------------------------------------------------

  wire [VC_COUNT*12-1:0] credits;
  wire [VC_COUNT*12-1:0] inflight;
  wire [VC_COUNT*12-1:0] idle;
  wire [VC_COUNT-1:0]    stall;
  wire [15:0]            nak_count;
  wire [15:0]            retransmission_count;

  cfm_vc_track #(
    .VC_COUNT (VC_COUNT)
  ) u_vc_track (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .tracking      (tracking),
    .start_load    (start_load),
    .start_credits (start_credits),
    .stall_thresh  (stall_thresh),
    .newest        (newest),
    .acked         (acked),
    .credit_delta  (credit_delta),
    .progress      (progress),
    .credits       (credits),
    .inflight      (inflight),
    .idle          (idle),
    .stall         (stall),
    .underflow     (credit_underflow)
  );

  cfm_replay u_replay (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .tracking             (tracking),
    .nak_seen             (nak_seen),
    .retransmission       (retransmission),
    .nak_count            (nak_count),
    .retransmission_count (retransmission_count)
  );

  // ----------------------------------------------------------------
  // Record (cycles 4 and 5)
  // ----------------------------------------------------------------

  cfm_record #(
    .VC_COUNT (VC_COUNT)
  ) u_record (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .tracking             (tracking),
    .start_load           (start_load),
    .rec_sample           (rec_sample),
    .credits              (credits),
    .inflight             (inflight),
    .idle                 (idle),
    .stall                (stall),
    .nak_count            (nak_count),
    .retransmission_count (retransmission_count),
    .skew                 (skew),
    .skew_error           (skew_error),
    .underflow            (underflow),
    .rec_valid            (rec_valid),
    .rec_data             (rec_data)
  );

  // ----------------------------------------------------------------
  // Outputs
  // ----------------------------------------------------------------

  // The OR of every stall flag is registered, so the status output
  // leaves the partition straight from a flop.
  reg stall_any_q;

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      stall_any_q <= 1'b0;
    end else begin
      stall_any_q <= |stall;
    end
  end

  assign vc_stall  = stall;
  assign sts_skew  = skew;
  assign sts_flags = {stall_any_q, bad_vc, seq_error, underflow, skew_error, ovf_rx, ovf_tx, tracking};

  // Scan chains are stitched after synthesis.
  assign scan_out  = 6'd0;

endmodule
