// ----------------------------------------------------------------
// echo_miter.sv
// Receive buffer and deskew, original against mutant
// ----------------------------------------------------------------

// The transmit side of the deskew is left free and shared. The read
// pointer and its view are not compared, because only the deskew
// reads them, and they differ while the core is in reset.
module echo_miter #(
  parameter CORE_RESET = 80
) (
  input wire        rck_rx,
  input wire        clk_core,
  input wire        rst_rx_n,
  input wire        rst_core_n,
  input wire        scan_en,
  input wire        test_mode,
  input wire        mir_valid,
  input wire [71:0] mir_data,
  input wire [4:0]  tx_rd_ptr,
  input wire [4:0]  tx_wr_ptr,
  input wire        tx_pop_valid,
  input wire [3:0]  tx_pop_type,
  input wire [15:0] tx_pop_marker,
  input wire        tx_reset_seen
);

  // ----------------------------------------------------------------
  // Reset synchronizers of the partition
  // ----------------------------------------------------------------

  wire core_rst_n;
  wire rx_rst_n;

  cfm_reset_sync u_reset_sync_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  cfm_reset_sync u_reset_sync_rx (
    .clk       (rck_rx),
    .rst_in_n  (rst_rx_n),
    .test_mode (test_mode),
    .rst_out_n (rx_rst_n)
  );

  // ----------------------------------------------------------------
  // Both copies, each with its own deskew
  // ----------------------------------------------------------------

  wire [4:0]  gold_rd_ptr,       mutant_rd_ptr;
  wire [4:0]  gold_wr_ptr,       mutant_wr_ptr;
  wire        gold_pop,          mutant_pop;
  wire        gold_pop_valid,    mutant_pop_valid;
  wire [71:0] gold_pop_data,     mutant_pop_data;
  wire [31:0] gold_words,        mutant_words;
  wire        gold_reset_seen,   mutant_reset_seen;
  wire        gold_ovf,          mutant_ovf;
  wire        gold_tx_pop,       mutant_tx_pop;
  wire [4:0]  gold_skew,         mutant_skew;
  wire        gold_skew_error,   mutant_skew_error;

  gold_elastic gold (
    .wr_clk        (rck_rx),
    .wr_rst_n      (rx_rst_n),
    .mir_valid     (mir_valid),
    .mir_data      (mir_data),
    .rd_clk        (clk_core),
    .rd_rst_n      (core_rst_n),
    .scan_en       (scan_en),
    .pop           (gold_pop),
    .rd_ptr        (gold_rd_ptr),
    .wr_ptr_view   (gold_wr_ptr),
    .pop_valid     (gold_pop_valid),
    .pop_data      (gold_pop_data),
    .words         (gold_words),
    .wr_reset_seen (gold_reset_seen),
    .ovf_event     (gold_ovf)
  );

  mutant_elastic mutant (
    .wr_clk        (rck_rx),
    .wr_rst_n      (rx_rst_n),
    .mir_valid     (mir_valid),
    .mir_data      (mir_data),
    .rd_clk        (clk_core),
    .rd_rst_n      (core_rst_n),
    .scan_en       (scan_en),
    .pop           (mutant_pop),
    .rd_ptr        (mutant_rd_ptr),
    .wr_ptr_view   (mutant_wr_ptr),
    .pop_valid     (mutant_pop_valid),
    .pop_data      (mutant_pop_data),
    .words         (mutant_words),
    .wr_reset_seen (mutant_reset_seen),
    .ovf_event     (mutant_ovf)
  );

  cfm_deskew gold_deskew (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .tx_rd_ptr     (tx_rd_ptr),
    .tx_wr_ptr     (tx_wr_ptr),
    .rx_rd_ptr     (gold_rd_ptr),
    .rx_wr_ptr     (gold_wr_ptr),
    .tx_pop        (gold_tx_pop),
    .rx_pop        (gold_pop),
    .tx_pop_valid  (tx_pop_valid),
    .tx_pop_type   (tx_pop_type),
    .tx_pop_marker (tx_pop_marker),
    .rx_pop_valid  (gold_pop_valid),
    .rx_pop_type   (gold_pop_data[71:68]),
    .rx_pop_marker (gold_pop_data[43:28]),
    .tx_reset_seen (tx_reset_seen),
    .rx_reset_seen (gold_reset_seen),
    .skew          (gold_skew),
    .skew_error    (gold_skew_error)
  );

  cfm_deskew mutant_deskew (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .tx_rd_ptr     (tx_rd_ptr),
    .tx_wr_ptr     (tx_wr_ptr),
    .rx_rd_ptr     (mutant_rd_ptr),
    .rx_wr_ptr     (mutant_wr_ptr),
    .tx_pop        (mutant_tx_pop),
    .rx_pop        (mutant_pop),
    .tx_pop_valid  (tx_pop_valid),
    .tx_pop_type   (tx_pop_type),
    .tx_pop_marker (tx_pop_marker),
    .rx_pop_valid  (mutant_pop_valid),
    .rx_pop_type   (mutant_pop_data[71:68]),
    .rx_pop_marker (mutant_pop_data[43:28]),
    .tx_reset_seen (tx_reset_seen),
    .rx_reset_seen (mutant_reset_seen),
    .skew          (mutant_skew),
    .skew_error    (mutant_skew_error)
  );

  // ----------------------------------------------------------------
  // Rules and claims
  // ----------------------------------------------------------------

  // The core reset pin is also held low for its length from the
  // first step, which no document states.
  clock_start #(.WIDTH(2)) u_clock_start (.clocks({rck_rx, clk_core}));
  clock_phase #(.PHASE_MAX(1), .PERIOD_MIN(1)) u_clock_phase (.fast(clk_core), .slow(rck_rx));
  reset_length #(.LENGTH(CORE_RESET), .POWER_UP(1)) u_core_reset (.clk(clk_core), .rst_n(rst_core_n));
  reset_length #(.LENGTH(16)) u_rx_reset (.clk(rck_rx), .rst_n(rst_rx_n));

  always @* begin
    assume (!scan_en);
    assume (!test_mode);

    assert (gold_pop == mutant_pop);
    assert (gold_tx_pop == mutant_tx_pop);
    assert (gold_skew == mutant_skew);
    assert (gold_skew_error == mutant_skew_error);
    assert (gold_pop_valid == mutant_pop_valid);
    assert (gold_pop_data == mutant_pop_data);
    assert (gold_words == mutant_words);
    assert (gold_reset_seen == mutant_reset_seen);
    assert (gold_ovf == mutant_ovf);
  end

endmodule
