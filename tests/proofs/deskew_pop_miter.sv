// ----------------------------------------------------------------
// deskew_pop_miter.sv
// Deskew pops only entries that the write pointer covers
// ----------------------------------------------------------------

module deskew_pop_miter (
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
  input wire        pending_clear
);

  wire       tx_pop;
  wire       rx_pop;
  wire [4:0] skew;
  wire       skew_error;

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
    .tx_pop_type   (tx_pop_type),
    .tx_pop_marker (tx_pop_marker),
    .rx_pop_valid  (rx_pop_valid),
    .rx_pop_type   (rx_pop_type),
    .rx_pop_marker (rx_pop_marker),
    .tx_reset_seen (tx_reset_seen),
    .rx_reset_seen (rx_reset_seen),
    .pending_clear (pending_clear),
    .skew          (skew),
    .skew_error    (skew_error)
  );

  always @* begin
    if (tx_pop) assert (tx_wr_ptr != tx_rd_ptr);
    if (rx_pop) assert (rx_wr_ptr != rx_rd_ptr);
  end

endmodule
