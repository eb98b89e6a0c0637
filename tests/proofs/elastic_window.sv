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
// Lemmas on the receive buffer as written
// ----------------------------------------------------------------

// The deskew is replaced by a free pop that only takes a covered
// entry, which deskew_pop proves of it.
//
// With RELEASE_CLAIM set, the miter claims the state of the buffer at
// each release of its reset handshake (elastic_release). Otherwise it
// assumes that state and claims the window, together with the
// invariants that make the claim inductive (elastic_window).
module elastic_window_miter #(
  parameter RELEASE_CLAIM = 0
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

  function [4:0] gray_to_bin;
    input [4:0] value;
    integer bit_index;
    begin
      gray_to_bin[4] = value[4];
      for (bit_index = 3; bit_index >= 0; bit_index = bit_index - 1) begin
        gray_to_bin[bit_index] = gray_to_bin[bit_index + 1] ^ value[bit_index];
      end
    end
  endfunction

  wire        core_rst_n;
  wire        rx_rst_n;
  wire [4:0]  rd_ptr;
  wire [4:0]  wr_ptr_view;
  wire        entry_clk;
  wire        pop_accept;
  wire [4:0]  rd_ptr_q;
  wire [4:0]  rd_gray_q;
  wire [4:0]  wr_ptr_q;
  wire [4:0]  wr_gray_q;
  wire        rd_in_reset_q;
  wire        wr_in_reset_q;
  wire        rd_echo;
  wire        wr_echo;
  wire [1:0]  rd_hold_q;
  wire [1:0]  wr_hold_q;
  wire        rd_reset_seen_q;
  wire        wr_reset_seen_q;
  wire        rd_in_reset_sync;
  wire        wr_in_reset_sync;
  wire        rd_in_reset_wr;
  wire        wr_in_reset_rd;
  wire [4:0]  rd_gray_sync;
  wire [4:0]  wr_gray_sync;
  wire [4:0]  rd_gray_wr;
  wire [4:0]  wr_gray_rd;
  wire        window;
  wire        hazard;
  wire [1:0]  phase;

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
    .wr_clk                               (rck_rx),
    .wr_rst_n                             (rx_rst_n),
    .mir_valid                            (mir_valid),
    .mir_data                             (mir_data),
    .rd_clk                               (clk_core),
    .rd_rst_n                             (core_rst_n),
    .scan_en                              (scan_en),
    .pop                                  (pop),
    .rd_ptr                               (rd_ptr),
    .wr_ptr_view                          (wr_ptr_view),
    .pop_valid                            (),
    .pop_data                             (),
    .words                                (),
    .wr_reset_seen                        (),
    .ovf_event                            (),
    .\gen_store[8].entry_clk              (entry_clk),
    .pop_accept                           (pop_accept),
    .rd_ptr_q                             (rd_ptr_q),
    .rd_gray_q                            (rd_gray_q),
    .wr_ptr_q                             (wr_ptr_q),
    .wr_gray_q                            (wr_gray_q),
    .rd_in_reset_q                        (rd_in_reset_q),
    .wr_in_reset_q                        (wr_in_reset_q),
    .rd_echo                              (rd_echo),
    .wr_echo                              (wr_echo),
    .rd_hold_q                            (rd_hold_q),
    .wr_hold_q                            (wr_hold_q),
    .rd_reset_seen_q                      (rd_reset_seen_q),
    .wr_reset_seen_q                      (wr_reset_seen_q),
    .\u_sync_rd_in_reset.stage1_q         (rd_in_reset_sync),
    .\u_sync_wr_in_reset.stage1_q         (wr_in_reset_sync),
    .rd_in_reset_wr                       (rd_in_reset_wr),
    .wr_in_reset_rd                       (wr_in_reset_rd),
    .\gen_rd_gray_sync[0].u_sync.stage1_q (rd_gray_sync[0]),
    .\gen_rd_gray_sync[1].u_sync.stage1_q (rd_gray_sync[1]),
    .\gen_rd_gray_sync[2].u_sync.stage1_q (rd_gray_sync[2]),
    .\gen_rd_gray_sync[3].u_sync.stage1_q (rd_gray_sync[3]),
    .\gen_rd_gray_sync[4].u_sync.stage1_q (rd_gray_sync[4]),
    .\gen_wr_gray_sync[0].u_sync.stage1_q (wr_gray_sync[0]),
    .\gen_wr_gray_sync[1].u_sync.stage1_q (wr_gray_sync[1]),
    .\gen_wr_gray_sync[2].u_sync.stage1_q (wr_gray_sync[2]),
    .\gen_wr_gray_sync[3].u_sync.stage1_q (wr_gray_sync[3]),
    .\gen_wr_gray_sync[4].u_sync.stage1_q (wr_gray_sync[4]),
    .rd_gray_wr                           (rd_gray_wr),
    .wr_gray_rd                           (wr_gray_rd)
  );

  store_window u_store_window (
    .rck        (rck_rx),
    .clk_core   (clk_core),
    .entry_clk  (entry_clk),
    .pop_accept (pop_accept),
    .rd_ptr     (rd_ptr_q),
    .window     (window),
    .hazard     (hazard)
  );

  // ----------------------------------------------------------------
  // State at a release
  // ----------------------------------------------------------------

  // A side releases at the next edge of its clock. Both pointers and
  // all their synchronized copies are then zero, and the other side
  // still sees the in-reset level.
  wire pointers_clear = rd_ptr_q == 5'd0 && rd_gray_q == 5'd0 && rd_gray_sync == 5'd0 && rd_gray_wr == 5'd0
                        && wr_ptr_q == 5'd0 && wr_gray_q == 5'd0 && wr_gray_sync == 5'd0 && wr_gray_rd == 5'd0;
  wire rd_release     = rd_in_reset_q && core_rst_n && rd_echo && rd_hold_q == 2'd2;
  wire wr_release     = wr_in_reset_q && rx_rst_n && wr_echo && wr_hold_q == 2'd2;
  wire rd_release_ok  = pointers_clear && rd_in_reset_sync && rd_in_reset_wr;
  wire wr_release_ok  = pointers_clear && wr_in_reset_sync && wr_in_reset_rd;

  // ----------------------------------------------------------------
  // Invariants of the window claim
  // ----------------------------------------------------------------

  // Pointer chain. Each copy lags the one it samples, in the order
  // below, and the write pointer leads the first by at most 16. The
  // sum of the forward distances is 16 or less only if all hold.
  wire [4:0] rd_wr_1 = gray_to_bin(rd_gray_sync);
  wire [4:0] rd_wr_2 = gray_to_bin(rd_gray_wr);
  wire [4:0] wr_rd_1 = gray_to_bin(wr_gray_sync);
  wire [4:0] wr_rd_2 = gray_to_bin(wr_gray_rd);

  wire [4:0] gap_rd_sync = rd_wr_1 - rd_wr_2;
  wire [4:0] gap_rd      = rd_ptr_q - rd_wr_1;
  wire [4:0] gap_view    = wr_rd_2 - rd_ptr_q;
  wire [4:0] gap_wr_sync = wr_rd_1 - wr_rd_2;
  wire [4:0] gap_wr      = wr_ptr_q - wr_rd_1;
  wire [7:0] chain       = gap_rd_sync + gap_rd + gap_view + gap_wr_sync + gap_wr;
  wire       chain_ok    = chain <= 8'd16;

  wire gray_ok = wr_gray_q == (wr_ptr_q ^ (wr_ptr_q >> 1)) && rd_gray_q == (rd_ptr_q ^ (rd_ptr_q >> 1));

  // The chain may break only while a side is in reset: the read
  // pointer is cleared, or the write pointer is cleared by a stale
  // echo, or the core already sees the write side in reset.
  wire resets_ok = chain_ok || rd_in_reset_q || (wr_in_reset_q && (wr_ptr_q == 5'd0 || wr_in_reset_rd));

  // Tail after a release, while the other side still sees the level
  wire rd_tail    = (!rd_in_reset_q && rd_in_reset_sync) || (!rd_in_reset_sync && rd_in_reset_wr);
  wire wr_tail    = (!wr_in_reset_q && wr_in_reset_sync) || (!wr_in_reset_sync && wr_in_reset_rd);
  wire rd_tail_ok = !rd_tail || (rd_in_reset_wr && rd_ptr_q == 5'd0 && rd_wr_1 == 5'd0 && rd_wr_2 == 5'd0
                                 && wr_ptr_q == 5'd0 && wr_rd_1 == 5'd0 && wr_rd_2 == 5'd0);
  wire wr_tail_ok = !wr_tail || (wr_in_reset_rd && rd_ptr_q == 5'd0 && rd_wr_1 == 5'd0 && rd_wr_2 == 5'd0
                                 && (chain_ok || ((wr_in_reset_q || rd_in_reset_wr) && wr_ptr_q == 5'd0)));

  // a side that has registered the other's level has cleared its pointer
  wire seen_ok = (!wr_reset_seen_q || (rd_ptr_q == 5'd0 && rd_gray_q == 5'd0))
                 && (!rd_reset_seen_q || (wr_ptr_q == 5'd0 && wr_gray_q == 5'd0));

  // Rising edges of clk_core in the window after its opening step
  reg  entry_q = 1'b0;
  reg  core_q  = 1'b0;
  reg  seen_q  = 1'b0;
  wire entry_rise = entry_clk & ~entry_q;
  wire core_rise  = clk_core & ~core_q;
  wire core_seen  = !entry_rise && (seen_q || core_rise);

  always @($global_clock) begin
    entry_q <= entry_clk;
    core_q  <= clk_core;
    seen_q  <= core_seen;
  end

  // Until the core samples again, neither core copy holds the write
  // pointer that the write of entry 8 has advanced. A pop of entry 8
  // in the window needs a core edge in the window, and the phase rule
  // allows no second one.
  wire fresh_ok = !window || (rck_rx && wr_ptr_q[3:0] == 4'd9
                              && (core_seen || rd_in_reset_q || wr_in_reset_rd
                                  || (wr_rd_1 != wr_ptr_q && wr_rd_2 != wr_ptr_q)));
  wire phase_ok = !(window && !entry_rise && seen_q) || phase != 2'd0;
  wire pop_ok   = !(window && pop_accept && rd_ptr_q[3:0] == 4'd8) || core_seen;

  // ----------------------------------------------------------------
  // Rules and claims
  // ----------------------------------------------------------------

  clock_start #(.WIDTH(2)) u_clock_start (.clocks({rck_rx, clk_core}));
  clock_phase #(.PHASE_MAX(1), .PERIOD_MIN(1)) u_clock_phase (.fast(clk_core), .slow(rck_rx), .phase(phase));
  reset_length #(.LENGTH(80)) u_core_reset (.clk(clk_core), .rst_n(rst_core_n));
  reset_length #(.LENGTH(16)) u_rx_reset (.clk(rck_rx), .rst_n(rst_rx_n));

  always @* begin
    assume (!scan_en);
    assume (!test_mode);
    if (pop) assume (wr_ptr_view != rd_ptr);

    if (RELEASE_CLAIM) begin
      assert ((!rd_release || rd_release_ok) && (!wr_release || wr_release_ok));
    end else begin
      // proved by elastic_release
      if (rd_release) assume (rd_release_ok);
      if (wr_release) assume (wr_release_ok);

      // One assertion, so that the invariants strengthen the claim.
      assert (!hazard && gray_ok && resets_ok && rd_tail_ok && wr_tail_ok && seen_ok
              && fresh_ok && phase_ok && pop_ok);
    end
  end

endmodule
