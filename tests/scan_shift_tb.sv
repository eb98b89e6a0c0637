// ----------------------------------------------------------------
// scan_shift_tb.sv
// Pattern shifted through every scan chain
// ----------------------------------------------------------------

`timescale 1ns/1ps
`include "scan_chains.svh"

module scan_shift_tb;

  localparam real PERIOD_NS = 10.0;

  // ----------------------------------------------------------------
  // Shift clock
  // ----------------------------------------------------------------

  // Every clock port takes this one clock, in phase: high in the
  // second half of each cycle.
  logic shift_clock = 1'b0;

  initial begin
    forever begin
      #(PERIOD_NS / 2) shift_clock = 1'b1;
      #(PERIOD_NS / 2) shift_clock = 1'b0;
    end
  end

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // ----------------------------------------------------------------
  // Device
  // ----------------------------------------------------------------

`ifdef SCAN_LEVEL_TOP
  cfm_top dut (
    .clk_core      (shift_clock),
    .rst_core_n    (1'b1),
    .clk_reg       (shift_clock),
    .rst_reg_n     (1'b1),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      (12'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (),
    .reg_rdata     (),
    .rck_tx        ({4{shift_clock}}),
    .rck_rx        ({4{shift_clock}}),
    .rst_tx_n      (4'b1111),
    .rst_rx_n      (4'b1111),
    .mir0_tx_valid (1'b0),
    .mir0_tx_data  (72'd0),
    .mir0_rx_valid (1'b0),
    .mir0_rx_data  (72'd0),
    .mir1_tx_valid (1'b0),
    .mir1_tx_data  (72'd0),
    .mir1_rx_valid (1'b0),
    .mir1_rx_data  (72'd0),
    .mir2_tx_valid (1'b0),
    .mir2_tx_data  (72'd0),
    .mir2_rx_valid (1'b0),
    .mir2_rx_data  (72'd0),
    .mir3_tx_valid (1'b0),
    .mir3_tx_data  (72'd0),
    .mir3_rx_valid (1'b0),
    .mir3_rx_data  (72'd0),
    .evt_tdata     (),
    .evt_tvalid    (),
    .evt_tready    (1'b1),
    .vc_stall      (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  cfm_port dut (
    .rck_tx       (shift_clock),
    .rck_rx       (shift_clock),
    .rst_tx_n     (1'b1),
    .rst_rx_n     (1'b1),
    .mir_tx_valid (1'b0),
    .mir_tx_data  (72'd0),
    .mir_rx_valid (1'b0),
    .mir_rx_data  (72'd0),
    .clk_core     (shift_clock),
    .rst_core_n   (1'b1),
    .rec_sample   (1'b0),
    .rec_valid    (),
    .rec_data     (),
    .vc_stall     (),
    .cfg_valid    (1'b0),
    .cfg_addr     (6'd0),
    .cfg_data     (16'd0),
    .sts_words_tx (),
    .sts_words_rx (),
    .sts_skew     (),
    .sts_flags    (),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`endif

  // ----------------------------------------------------------------
  // Pattern
  // ----------------------------------------------------------------

  // The first pass alternates, so that neighbouring positions of a
  // chain always take different bits and a chain that hands a bit on
  // twice in one cycle misses on every bit. In the second pass bit n
  // of chain c is the parity of n + 5c (0110 1001 1001 0110 ...,
  // shifted by five bits from one chain to the next), so that a
  // swapped chain shows at its output.
  function automatic bit pattern(int index, int chain);
    int pass_length = CHAIN_LENGTH[chain] + MARGIN;
    if (index < pass_length) begin
      return 1'(index + chain);
    end
    return ^(32'(index - pass_length + 5 * chain));
  endfunction

  // ----------------------------------------------------------------
  // Shift and compare
  // ----------------------------------------------------------------

  int samples    [CHAINS];
  int mismatches [CHAINS];
  int unknown    [CHAINS];

  // Each cycle samples scan_out a quarter period in, then drives the
  // next bit. The registers start unknown.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      samples[chain]    = 0;
      mismatches[chain] = 0;
      unknown[chain]    = 0;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(PERIOD_NS / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int shifted = cycle - CHAIN_LENGTH[chain];
        if (shifted >= 0 && shifted < 2 * (CHAIN_LENGTH[chain] + MARGIN)) begin
          logic expected = pattern(shifted, chain) ^ CHAIN_INVERTS[chain];
          samples[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 3) begin
              $display("SCAN chain %0d bit %0d: scan_out %b, expected %b", chain, shifted,
                       scan_out[chain], expected);
            end
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern(cycle, chain);
      end
      #(PERIOD_NS * 3 / 4);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d samples %0d mismatches %0d unknown %0d", chain, samples[chain],
               mismatches[chain], unknown[chain]);
      if (mismatches[chain] != 0 || unknown[chain] != 0) begin
        $error("chain %0d failed", chain);
      end
    end
    $display("SCAN done");
    $finish;
  end

endmodule
