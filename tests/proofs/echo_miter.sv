// ----------------------------------------------------------------
// echo_miter.sv
// Receive buffer and deskew, original against mutant
// ----------------------------------------------------------------

// ----------------------------------------------------------------
// Lemma on the original: the core handshake ends before the reset
// ----------------------------------------------------------------

// Whenever the core side of the original is still in reset after its
// synchronized reset has been released, its echo is back and its hold
// count is full, so it leaves at the next edge.
module echo_handshake_miter #(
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
  input wire        pop
);

  wire       core_rst_n;
  wire       rx_rst_n;
  wire       rd_in_reset_q;
  wire       rd_echo;
  wire [1:0] rd_hold_q;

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
    .wr_clk        (rck_rx),
    .wr_rst_n      (rx_rst_n),
    .mir_valid     (mir_valid),
    .mir_data      (mir_data),
    .rd_clk        (clk_core),
    .rd_rst_n      (core_rst_n),
    .scan_en       (scan_en),
    .pop           (pop),
    .rd_ptr        (),
    .wr_ptr_view   (),
    .pop_valid     (),
    .pop_data      (),
    .words         (),
    .wr_reset_seen (),
    .ovf_event     (),
    .rd_in_reset_q (rd_in_reset_q),
    .rd_echo       (rd_echo),
    .rd_hold_q     (rd_hold_q)
  );

  clock_start #(.WIDTH(2)) u_clock_start (.clocks({rck_rx, clk_core}));
  clock_phase #(.PHASE_MAX(1), .PERIOD_MIN(1)) u_clock_phase (.fast(clk_core), .slow(rck_rx), .phase());
  reset_length #(.LENGTH(CORE_RESET), .POWER_UP(1)) u_core_reset (.clk(clk_core), .rst_n(rst_core_n));
  reset_length #(.LENGTH(16)) u_rx_reset (.clk(rck_rx), .rst_n(rst_rx_n));

  always @* begin
    assume (!scan_en);
    assume (!test_mode);
    if (core_rst_n && rd_in_reset_q) assert (rd_echo && rd_hold_q == 2'd2);
  end

endmodule

// ----------------------------------------------------------------
// Port mutant 9
// ----------------------------------------------------------------

// The transmit side of the deskew is left free and shared. The read
// pointer and its view are not compared, because only the deskew
// reads them, and they differ while the core is in reset.
//
// Cut points. The mutant takes the original's write_accept,
// write_drop and rd_in_reset_q in place of its own, its buffer takes
// the original deskew's pop, and its deskew takes the original
// buffer's popped word, valid bit and reset level. Every replaced
// signal is a register or is computed from registers and inputs of
// the same step, and the claim asserts it equal to the mutant's own
// in every step. So the first step in which the cut design could
// differ from the mutant would fail the claim, and the proof covers
// the mutant as written. The cuts let the sweep merge the write side,
// the store and the deskew state of both copies.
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
  input wire        tx_reset_seen,
  input wire        pending_clear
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

  wire        gold_write_accept, mutant_write_accept;
  wire        gold_write_drop,   mutant_write_drop;
  wire        gold_rd_in_reset,  mutant_rd_in_reset;
  wire        gold_rd_echo,      mutant_rd_echo;
  wire [1:0]  gold_rd_hold,      mutant_rd_hold;
  wire [4:0]  gold_rd_ptr_q,     mutant_rd_ptr_q;
  wire [4:0]  gold_rd_gray_q,    mutant_rd_gray_q;
  wire [4:0]  gold_rd_sync,      mutant_rd_sync;
  wire [4:0]  gold_rd_gray_wr,   mutant_rd_gray_wr;
  wire        gold_in_reset_sync;
  wire        gold_in_reset_wr;
  wire [4:0]  gold_wr_prev,      mutant_wr_prev;
  wire [5:0]  gold_stamp [0:15];
  wire [5:0]  mutant_stamp [0:15];

  gold_elastic gold (
    .wr_clk                               (rck_rx),
    .wr_rst_n                             (rx_rst_n),
    .mir_valid                            (mir_valid),
    .mir_data                             (mir_data),
    .rd_clk                               (clk_core),
    .rd_rst_n                             (core_rst_n),
    .scan_en                              (scan_en),
    .pop                                  (gold_pop),
    .rd_ptr                               (gold_rd_ptr),
    .wr_ptr_view                          (gold_wr_ptr),
    .pop_valid                            (gold_pop_valid),
    .pop_data                             (gold_pop_data),
    .words                                (gold_words),
    .wr_reset_seen                        (gold_reset_seen),
    .ovf_event                            (gold_ovf),
    .write_accept                         (gold_write_accept),
    .write_drop                           (gold_write_drop),
    .rd_in_reset_q                        (gold_rd_in_reset),
    .rd_echo                              (gold_rd_echo),
    .rd_hold_q                            (gold_rd_hold),
    .rd_ptr_q                             (gold_rd_ptr_q),
    .rd_gray_q                            (gold_rd_gray_q),
    .rd_gray_wr                           (gold_rd_gray_wr),
    .rd_in_reset_wr                       (gold_in_reset_wr),
    .\u_sync_rd_in_reset.stage1_q         (gold_in_reset_sync),
    .\gen_rd_gray_sync[0].u_sync.stage1_q (gold_rd_sync[0]),
    .\gen_rd_gray_sync[1].u_sync.stage1_q (gold_rd_sync[1]),
    .\gen_rd_gray_sync[2].u_sync.stage1_q (gold_rd_sync[2]),
    .\gen_rd_gray_sync[3].u_sync.stage1_q (gold_rd_sync[3]),
    .\gen_rd_gray_sync[4].u_sync.stage1_q (gold_rd_sync[4])
  );

  mutant_elastic mutant (
    .wr_clk                               (rck_rx),
    .wr_rst_n                             (rx_rst_n),
    .mir_valid                            (mir_valid),
    .mir_data                             (mir_data),
    .rd_clk                               (clk_core),
    .rd_rst_n                             (core_rst_n),
    .scan_en                              (scan_en),
    .pop                                  (gold_pop),
    .rd_ptr                               (mutant_rd_ptr),
    .wr_ptr_view                          (mutant_wr_ptr),
    .pop_valid                            (mutant_pop_valid),
    .pop_data                             (mutant_pop_data),
    .words                                (mutant_words),
    .wr_reset_seen                        (mutant_reset_seen),
    .ovf_event                            (mutant_ovf),
    .write_accept_cut                     (gold_write_accept),
    .write_drop_cut                       (gold_write_drop),
    .rd_in_reset_q_cut                    (gold_rd_in_reset),
    .write_accept_own                     (mutant_write_accept),
    .write_drop_own                       (mutant_write_drop),
    .rd_in_reset_q_own                    (mutant_rd_in_reset),
    .rd_echo                              (mutant_rd_echo),
    .rd_hold_q                            (mutant_rd_hold),
    .rd_ptr_q                             (mutant_rd_ptr_q),
    .rd_gray_q                            (mutant_rd_gray_q),
    .rd_gray_wr                           (mutant_rd_gray_wr),
    .\gen_rd_gray_sync[0].u_sync.stage1_q (mutant_rd_sync[0]),
    .\gen_rd_gray_sync[1].u_sync.stage1_q (mutant_rd_sync[1]),
    .\gen_rd_gray_sync[2].u_sync.stage1_q (mutant_rd_sync[2]),
    .\gen_rd_gray_sync[3].u_sync.stage1_q (mutant_rd_sync[3]),
    .\gen_rd_gray_sync[4].u_sync.stage1_q (mutant_rd_sync[4])
  );

  cfm_deskew gold_deskew (
    .clk                                      (clk_core),
    .rst_n                                    (core_rst_n),
    .tx_rd_ptr                                (tx_rd_ptr),
    .tx_wr_ptr                                (tx_wr_ptr),
    .rx_rd_ptr                                (gold_rd_ptr),
    .rx_wr_ptr                                (gold_wr_ptr),
    .tx_pop                                   (gold_tx_pop),
    .rx_pop                                   (gold_pop),
    .tx_pop_valid                             (tx_pop_valid),
    .tx_pop_type                              (tx_pop_type),
    .tx_pop_marker                            (tx_pop_marker),
    .rx_pop_valid                             (gold_pop_valid),
    .rx_pop_type                              (gold_pop_data[71:68]),
    .rx_pop_marker                            (gold_pop_data[43:28]),
    .tx_reset_seen                            (tx_reset_seen),
    .pending_clear                            (pending_clear),
    .rx_reset_seen                            (gold_reset_seen),
    .skew                                     (gold_skew),
    .skew_error                               (gold_skew_error),
    .\gen_direction[1].wr_prev_q              (gold_wr_prev),
    .\gen_direction[1].gen_entry[0].stamp_q   (gold_stamp[0]),
    .\gen_direction[1].gen_entry[1].stamp_q   (gold_stamp[1]),
    .\gen_direction[1].gen_entry[2].stamp_q   (gold_stamp[2]),
    .\gen_direction[1].gen_entry[3].stamp_q   (gold_stamp[3]),
    .\gen_direction[1].gen_entry[4].stamp_q   (gold_stamp[4]),
    .\gen_direction[1].gen_entry[5].stamp_q   (gold_stamp[5]),
    .\gen_direction[1].gen_entry[6].stamp_q   (gold_stamp[6]),
    .\gen_direction[1].gen_entry[7].stamp_q   (gold_stamp[7]),
    .\gen_direction[1].gen_entry[8].stamp_q   (gold_stamp[8]),
    .\gen_direction[1].gen_entry[9].stamp_q   (gold_stamp[9]),
    .\gen_direction[1].gen_entry[10].stamp_q  (gold_stamp[10]),
    .\gen_direction[1].gen_entry[11].stamp_q  (gold_stamp[11]),
    .\gen_direction[1].gen_entry[12].stamp_q  (gold_stamp[12]),
    .\gen_direction[1].gen_entry[13].stamp_q  (gold_stamp[13]),
    .\gen_direction[1].gen_entry[14].stamp_q  (gold_stamp[14]),
    .\gen_direction[1].gen_entry[15].stamp_q  (gold_stamp[15])
  );

  cfm_deskew mutant_deskew (
    .clk                                      (clk_core),
    .rst_n                                    (core_rst_n),
    .tx_rd_ptr                                (tx_rd_ptr),
    .tx_wr_ptr                                (tx_wr_ptr),
    .rx_rd_ptr                                (mutant_rd_ptr),
    .rx_wr_ptr                                (mutant_wr_ptr),
    .tx_pop                                   (mutant_tx_pop),
    .rx_pop                                   (mutant_pop),
    .tx_pop_valid                             (tx_pop_valid),
    .tx_pop_type                              (tx_pop_type),
    .tx_pop_marker                            (tx_pop_marker),
    .rx_pop_valid                             (gold_pop_valid),
    .rx_pop_type                              (gold_pop_data[71:68]),
    .rx_pop_marker                            (gold_pop_data[43:28]),
    .tx_reset_seen                            (tx_reset_seen),
    .pending_clear                            (pending_clear),
    .rx_reset_seen                            (gold_reset_seen),
    .skew                                     (mutant_skew),
    .skew_error                               (mutant_skew_error),
    .\gen_direction[1].wr_prev_q              (mutant_wr_prev),
    .\gen_direction[1].gen_entry[0].stamp_q   (mutant_stamp[0]),
    .\gen_direction[1].gen_entry[1].stamp_q   (mutant_stamp[1]),
    .\gen_direction[1].gen_entry[2].stamp_q   (mutant_stamp[2]),
    .\gen_direction[1].gen_entry[3].stamp_q   (mutant_stamp[3]),
    .\gen_direction[1].gen_entry[4].stamp_q   (mutant_stamp[4]),
    .\gen_direction[1].gen_entry[5].stamp_q   (mutant_stamp[5]),
    .\gen_direction[1].gen_entry[6].stamp_q   (mutant_stamp[6]),
    .\gen_direction[1].gen_entry[7].stamp_q   (mutant_stamp[7]),
    .\gen_direction[1].gen_entry[8].stamp_q   (mutant_stamp[8]),
    .\gen_direction[1].gen_entry[9].stamp_q   (mutant_stamp[9]),
    .\gen_direction[1].gen_entry[10].stamp_q  (mutant_stamp[10]),
    .\gen_direction[1].gen_entry[11].stamp_q  (mutant_stamp[11]),
    .\gen_direction[1].gen_entry[12].stamp_q  (mutant_stamp[12]),
    .\gen_direction[1].gen_entry[13].stamp_q  (mutant_stamp[13]),
    .\gen_direction[1].gen_entry[14].stamp_q  (mutant_stamp[14]),
    .\gen_direction[1].gen_entry[15].stamp_q  (mutant_stamp[15])
  );

  // ----------------------------------------------------------------
  // Invariants
  // ----------------------------------------------------------------

  // The mutant clears its read pointer from the second core edge of a
  // reset, the original only when its echo is back. Until then the
  // original's hold count is zero.
  wire ptr_equal = gold_rd_ptr_q == mutant_rd_ptr_q && gold_rd_gray_q == mutant_rd_gray_q;
  wire ptr_early = gold_rd_in_reset && gold_rd_hold == 2'd0 && mutant_rd_ptr_q == 5'd0
                   && mutant_rd_gray_q == 5'd0 && gold_wr_prev == 5'd0;
  wire ptr_ok    = (ptr_equal || ptr_early)
                   && (!gold_rd_in_reset || gold_rd_hold == 2'd0 || (gold_rd_ptr_q == 5'd0 && gold_rd_gray_q == 5'd0));

  // The mutant's echo is 1 from the first core edge, so it counts its
  // hold first.
  wire hold_ok = (!gold_rd_in_reset || mutant_rd_echo) && mutant_rd_hold >= gold_rd_hold;

  // The write side samples the in-reset level with the read pointer,
  // so differing copies arrive with the level.
  wire sync_ok = (gold_rd_sync == mutant_rd_sync || gold_in_reset_sync)
                 && (gold_rd_gray_wr == mutant_rd_gray_wr || gold_in_reset_wr);

  // In reset the deskew stamps entry 0 from each copy's own pointer
  // view. The stamp is written again when the first entry arrives,
  // before any pop reads it.
  reg stamps_equal;
  integer entry;

  always @* begin
    stamps_equal = 1'b1;
    for (entry = 1; entry < 16; entry = entry + 1) begin
      if (gold_stamp[entry] != mutant_stamp[entry]) stamps_equal = 1'b0;
    end
  end

  wire stamp_ok = gold_wr_prev == mutant_wr_prev && stamps_equal
                  && (gold_stamp[0] == mutant_stamp[0]
                      || (gold_wr_prev == 5'd0
                          && (!core_rst_n || (gold_rd_ptr_q == 5'd0 && mutant_rd_ptr_q == 5'd0))));

  // ----------------------------------------------------------------
  // Rules and claims
  // ----------------------------------------------------------------

  // The core reset pin is also held low for its length from the
  // first step (Interface, section 3.3).
  clock_start #(.WIDTH(2)) u_clock_start (.clocks({rck_rx, clk_core}));
  clock_phase #(.PHASE_MAX(1), .PERIOD_MIN(1)) u_clock_phase (.fast(clk_core), .slow(rck_rx), .phase());
  reset_length #(.LENGTH(CORE_RESET), .POWER_UP(1)) u_core_reset (.clk(clk_core), .rst_n(rst_core_n));
  reset_length #(.LENGTH(16)) u_rx_reset (.clk(rck_rx), .rst_n(rst_rx_n));

  wire outputs_equal = gold_pop == mutant_pop && gold_tx_pop == mutant_tx_pop
                       && gold_skew == mutant_skew && gold_skew_error == mutant_skew_error
                       && gold_pop_valid == mutant_pop_valid && gold_pop_data == mutant_pop_data
                       && gold_words == mutant_words && gold_reset_seen == mutant_reset_seen
                       && gold_ovf == mutant_ovf;
  wire cuts_equal    = gold_write_accept == mutant_write_accept && gold_write_drop == mutant_write_drop
                       && gold_rd_in_reset == mutant_rd_in_reset;

  always @* begin
    assume (!scan_en);
    assume (!test_mode);

    // proved of the original by echo_handshake
    if (core_rst_n && gold_rd_in_reset) assume (gold_rd_echo && gold_rd_hold == 2'd2);

    // One assertion, so that the invariants strengthen the claim.
    assert (outputs_equal && cuts_equal && ptr_ok && hold_ok && sync_ok && stamp_ok);
  end

endmodule
