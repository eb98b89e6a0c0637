// ----------------------------------------------------------------
// deskew_reset_wins.sv
// A reset wins over a marker pair at its edge
// ----------------------------------------------------------------

// The deskew and the partition's status registers with every input
// free. After an edge at which a reset is in force, d, the pending
// condition and the error event are 0, whether or not an out-of-range
// result met that edge. After a core reset edge the sticky skew_error
// and tracking are 0 as well. A direction reset keeps the sticky bits.
module deskew_reset_wins (
  input wire        clk_core,
  input wire        core_rst_n,
  input wire [4:0]  tx_rd_ptr,
  input wire [4:0]  tx_wr_ptr,
  input wire [4:0]  rx_rd_ptr,
  input wire [4:0]  rx_wr_ptr,
  input wire        tx_pop_valid,
  input wire [3:0]  tx_pop_type,
  input wire [15:0] tx_pop_marker,
  input wire        rx_pop_valid,
  input wire [3:0]  rx_pop_type,
  input wire [15:0] rx_pop_marker,
  input wire        tx_reset_seen,
  input wire        rx_reset_seen,
  input wire        cfg_valid,
  input wire [5:0]  cfg_addr,
  input wire [15:0] cfg_data,
  input wire        ovf_tx_event,
  input wire        ovf_rx_event,
  input wire        underflow_event,
  input wire        seq_error_event,
  input wire        bad_vc_event
);

  wire       tx_pop;
  wire       rx_pop;
  wire [4:0] skew;
  wire       skew_error_event;
  wire       skew_disarm;
  wire       pending;
  wire       tracking;
  wire       skew_error;

  cfm_deskew u_deskew (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .tx_rd_ptr        (tx_rd_ptr),
    .tx_wr_ptr        (tx_wr_ptr),
    .rx_rd_ptr        (rx_rd_ptr),
    .rx_wr_ptr        (rx_wr_ptr),
    .tx_pop           (tx_pop),
    .rx_pop           (rx_pop),
    .tx_pop_valid     (tx_pop_valid),
    .tx_pop_type      (tx_pop_type),
    .tx_pop_marker    (tx_pop_marker),
    .rx_pop_valid     (rx_pop_valid),
    .rx_pop_type      (rx_pop_type),
    .rx_pop_marker    (rx_pop_marker),
    .tx_reset_seen    (tx_reset_seen),
    .rx_reset_seen    (rx_reset_seen),
    .pending_clear    (skew_disarm),
    .skew             (skew),
    .skew_error       (skew_error_event),
    .pending_q        (pending)
  );

  cfm_port_regs u_port_regs (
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
    .underflow_event  (underflow_event),
    .seq_error_event  (seq_error_event),
    .bad_vc_event     (bad_vc_event),
    .tracking         (tracking),
    .start_load       (),
    .skew_disarm      (skew_disarm),
    .stall_thresh     (),
    .start_credits    (),
    .start_inflight   (),
    .start_newest     (),
    .ovf_tx           (),
    .ovf_rx           (),
    .skew_error       (skew_error),
    .underflow        (),
    .seq_error        (),
    .bad_vc           ()
  );

  clock_start u_clock_start (.clocks(clk_core));

  // ----------------------------------------------------------------
  // Reset edges
  // ----------------------------------------------------------------
  reg core_reset_q = 1'b0;
  reg dir_reset_q  = 1'b0;

  always @(posedge clk_core) begin
    core_reset_q <= !core_rst_n;
    dir_reset_q  <= tx_reset_seen || rx_reset_seen;
  end

  // ----------------------------------------------------------------
  // Claim
  // ----------------------------------------------------------------
  always @* begin
    if (core_reset_q || dir_reset_q) begin
      assert (skew == 5'd0);
      assert (!pending);
      assert (!skew_error_event);
    end
    if (core_reset_q) begin
      assert (!skew_error);
      assert (!tracking);
    end
  end

endmodule
