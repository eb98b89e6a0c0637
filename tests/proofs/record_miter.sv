// ----------------------------------------------------------------
// record_miter.sv
// Record builder and receive register, original against mutant
// ----------------------------------------------------------------

`include "cfm_defs.vh"

module record_miter #(
  parameter VC_COUNT = `CFM_VC_COUNT
) (
  input wire                   clk_core,
  input wire                   core_rst_n,
  input wire                   top_rst_n,
  input wire                   scan_en,
  input wire                   tracking,
  input wire                   start_load,
  input wire                   rec_sample,
  input wire [VC_COUNT*12-1:0] credits,
  input wire [VC_COUNT*12-1:0] inflight,
  input wire [VC_COUNT*12-1:0] idle,
  input wire [VC_COUNT-1:0]    stall,
  input wire [15:0]            nak_count,
  input wire [15:0]            retransmission_count,
  input wire [4:0]             skew,
  input wire                   skew_error,
  input wire                   underflow
);

  wire        gold_rec_valid;
  wire        mutant_rec_valid;
  wire [79:0] gold_rec_data;
  wire [79:0] mutant_rec_data;
  wire        gold_record_valid;
  wire        mutant_record_valid;
  wire [79:0] gold_record_data;
  wire [79:0] mutant_record_data;

  // ----------------------------------------------------------------
  // Partition side
  // ----------------------------------------------------------------

  gold_record gold (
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
    .rec_valid            (gold_rec_valid),
    .rec_data             (gold_rec_data)
  );

  mutant_record mutant (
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
    .rec_valid            (mutant_rec_valid),
    .rec_data             (mutant_rec_data)
  );

  // ----------------------------------------------------------------
  // Top side
  // ----------------------------------------------------------------

  // The top synchronizes its own copy of the core reset, which only
  // the valid bits use, so it is left free here.
  cfm_rec_rx gold_rec_rx (
    .clk          (clk_core),
    .rst_n        (top_rst_n),
    .scan_en      (scan_en),
    .rec_valid    (gold_rec_valid),
    .rec_data     (gold_rec_data),
    .record_valid (gold_record_valid),
    .record_data  (gold_record_data)
  );

  cfm_rec_rx mutant_rec_rx (
    .clk          (clk_core),
    .rst_n        (top_rst_n),
    .scan_en      (scan_en),
    .rec_valid    (mutant_rec_valid),
    .rec_data     (mutant_rec_data),
    .record_valid (mutant_record_valid),
    .record_data  (mutant_record_data)
  );

  // ----------------------------------------------------------------
  // Rules and claims
  // ----------------------------------------------------------------

  clock_start u_clock_start (.clocks(clk_core));

  always @* begin
    assume (!scan_en);

    assert (gold_rec_valid == mutant_rec_valid);
    if (gold_rec_valid) assert (gold_rec_data == mutant_rec_data);
    assert (gold_record_valid == mutant_record_valid);
    assert (gold_record_data == mutant_record_data);
  end

endmodule
