// ----------------------------------------------------------------
// elastic_miter.sv
// Receive elastic buffer, original against mutant
// ----------------------------------------------------------------

// Both copies take the same free pop, which only takes an entry that
// the original covers (deskew_pop proves this of the deskew). With
// every output equal, the deskews of both would pop alike.
module elastic_miter #(
  parameter WINDOW_LEMMA = 0,
  parameter STORE_LEMMA  = 0,
  parameter STORE_CLAIM  = 0
) (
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
  // Both copies
  // ----------------------------------------------------------------

  wire [4:0]  gold_rd_ptr;
  wire [4:0]  gold_wr_ptr;
  wire        gold_pop_valid;
  wire [71:0] gold_pop_data;
  wire [31:0] gold_words;
  wire        gold_reset_seen;
  wire        gold_ovf;
  wire        gold_entry_clk;
  wire        gold_pop_accept;
  wire [4:0]  gold_rd_ptr_q;
  wire [4:0]  mutant_rd_ptr;
  wire [4:0]  mutant_wr_ptr;
  wire        mutant_pop_valid;
  wire [71:0] mutant_pop_data;
  wire [31:0] mutant_words;
  wire        mutant_reset_seen;
  wire        mutant_ovf;
  wire [71:0] gold_entry;
  wire [71:0] mutant_entry;
  wire        window;
  wire        hazard;

  gold_elastic gold (
    .wr_clk                    (rck_rx),
    .wr_rst_n                  (rx_rst_n),
    .mir_valid                 (mir_valid),
    .mir_data                  (mir_data),
    .rd_clk                    (clk_core),
    .rd_rst_n                  (core_rst_n),
    .scan_en                   (scan_en),
    .pop                       (pop),
    .rd_ptr                    (gold_rd_ptr),
    .wr_ptr_view               (gold_wr_ptr),
    .pop_valid                 (gold_pop_valid),
    .pop_data                  (gold_pop_data),
    .words                     (gold_words),
    .wr_reset_seen             (gold_reset_seen),
    .ovf_event                 (gold_ovf),
    .\gen_store[8].entry_clk   (gold_entry_clk),
    .pop_accept                (gold_pop_accept),
    .rd_ptr_q                  (gold_rd_ptr_q),
    .\gen_store[8].store_q     (gold_entry)
  );

  mutant_elastic mutant (
    .wr_clk        (rck_rx),
    .wr_rst_n      (rx_rst_n),
    .mir_valid     (mir_valid),
    .mir_data      (mir_data),
    .rd_clk        (clk_core),
    .rd_rst_n      (core_rst_n),
    .scan_en       (scan_en),
    .pop           (pop),
    .rd_ptr        (mutant_rd_ptr),
    .wr_ptr_view   (mutant_wr_ptr),
    .pop_valid     (mutant_pop_valid),
    .pop_data      (mutant_pop_data),
    .words         (mutant_words),
    .wr_reset_seen             (mutant_reset_seen),
    .ovf_event                 (mutant_ovf),
    .\gen_store[8].store_q     (mutant_entry)
  );

  store_window u_store_window (
    .rck        (rck_rx),
    .clk_core   (clk_core),
    .entry_clk  (gold_entry_clk),
    .pop_accept (gold_pop_accept),
    .rd_ptr     (gold_rd_ptr_q),
    .window     (window),
    .hazard     (hazard)
  );

  // ----------------------------------------------------------------
  // Rules and claims
  // ----------------------------------------------------------------

  // clk_core rises at most once in each phase and at least once in
  // each period of the recovered clock
  clock_start #(.WIDTH(2)) u_clock_start (.clocks({rck_rx, clk_core}));
  clock_phase #(.PHASE_MAX(1), .PERIOD_MIN(1)) u_clock_phase (.fast(clk_core), .slow(rck_rx));
  reset_length #(.LENGTH(80)) u_core_reset (.clk(clk_core), .rst_n(rst_core_n));
  reset_length #(.LENGTH(16)) u_rx_reset (.clk(rck_rx), .rst_n(rst_rx_n));

  always @* begin
    assume (!scan_en);
    assume (!test_mode);
    if (pop) assume (gold_wr_ptr != gold_rd_ptr);

    // proved of the original by elastic_window
    if (WINDOW_LEMMA) assume (!hazard);

    // entry 8 differs only in its write window, proved by
    // elastic_store_entry
    if (STORE_LEMMA && !window) assume (gold_entry == mutant_entry);
    if (STORE_CLAIM && !window) assert (gold_entry == mutant_entry);

    if (!STORE_CLAIM) begin
      assert (gold_rd_ptr == mutant_rd_ptr);
      assert (gold_wr_ptr == mutant_wr_ptr);
      assert (gold_pop_valid == mutant_pop_valid);
      assert (gold_pop_data == mutant_pop_data);
      assert (gold_words == mutant_words);
      assert (gold_reset_seen == mutant_reset_seen);
      assert (gold_ovf == mutant_ovf);
    end
  end

endmodule
