// ----------------------------------------------------------------
// elastic_window.sv
// No pop reads store entry 8 in its write window
// ----------------------------------------------------------------

// The window opens at the step in which entry 8's gated clock rises
// and closes at the next falling edge of the recovered clock. A pop
// loads the entry at a rising edge of clk_core, with the values of
// the step before.
module store_window (
  input wire       rck,
  input wire       clk_core,
  input wire       entry_clk,
  input wire       pop_accept,
  input wire [4:0] rd_ptr,
  output wire      window,
  output wire      hazard
);

  reg rck_q   = 1'b0;
  reg entry_q = 1'b0;
  reg core_q  = 1'b0;
  reg open_q  = 1'b0;
  reg read_q  = 1'b0;

  wire entry_rise = entry_clk & ~entry_q;
  wire rck_fall   = ~rck & rck_q;
  wire open       = (entry_rise | open_q) & ~rck_fall;

  always @($global_clock) begin
    rck_q   <= rck;
    entry_q <= entry_clk;
    core_q  <= clk_core;
    open_q  <= open;
    read_q  <= open & pop_accept & (rd_ptr[3:0] == 4'd8);
  end

  assign window = open;
  assign hazard = clk_core & ~core_q & read_q;

endmodule

// ----------------------------------------------------------------
// Lemma on the receive buffer as written
// ----------------------------------------------------------------

// The deskew is replaced by a free pop that only takes a covered
// entry, which deskew_pop proves of it.
module elastic_window_miter (
  input wire        rck_rx,
  input wire        clk_core,
  input wire        rst_rx_n,
  input wire        rst_core_n,
  input wire        scan_en,
  input wire        test_mode,
  input wire        mir_valid,
  input wire [71:0] mir_data,
  input wire        pop
);

  wire        core_rst_n;
  wire        rx_rst_n;
  wire [4:0]  rd_ptr;
  wire [4:0]  wr_ptr_view;
  wire        pop_valid;
  wire [71:0] pop_data;
  wire [31:0] words;
  wire        wr_reset_seen;
  wire        ovf_event;
  wire        entry_clk;
  wire        pop_accept;
  wire [4:0]  rd_ptr_q;
  wire        hazard;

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

  gold_elastic gold (
    .wr_clk                    (rck_rx),
    .wr_rst_n                  (rx_rst_n),
    .mir_valid                 (mir_valid),
    .mir_data                  (mir_data),
    .rd_clk                    (clk_core),
    .rd_rst_n                  (core_rst_n),
    .scan_en                   (scan_en),
    .pop                       (pop),
    .rd_ptr                    (rd_ptr),
    .wr_ptr_view               (wr_ptr_view),
    .pop_valid                 (pop_valid),
    .pop_data                  (pop_data),
    .words                     (words),
    .wr_reset_seen             (wr_reset_seen),
    .ovf_event                 (ovf_event),
    .\gen_store[8].entry_clk   (entry_clk),
    .pop_accept                (pop_accept),
    .rd_ptr_q                  (rd_ptr_q)
  );

  store_window u_store_window (
    .rck        (rck_rx),
    .clk_core   (clk_core),
    .entry_clk  (entry_clk),
    .pop_accept (pop_accept),
    .rd_ptr     (rd_ptr_q),
    .window     (),
    .hazard     (hazard)
  );

  clock_start #(.WIDTH(2)) u_clock_start (.clocks({rck_rx, clk_core}));
  clock_phase #(.PHASE_MAX(1), .PERIOD_MIN(1)) u_clock_phase (.fast(clk_core), .slow(rck_rx));
  reset_length #(.LENGTH(80)) u_core_reset (.clk(clk_core), .rst_n(rst_core_n));
  reset_length #(.LENGTH(16)) u_rx_reset (.clk(rck_rx), .rst_n(rst_rx_n));

  always @* begin
    assume (!scan_en);
    assume (!test_mode);
    if (pop) assume (wr_ptr_view != rd_ptr);
    assert (!hazard);
  end

endmodule
