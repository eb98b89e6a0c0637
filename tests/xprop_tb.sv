// ----------------------------------------------------------------
// xprop_tb.sv
// Control outputs known after reset, four-state
// ----------------------------------------------------------------

`timescale 1ns/1ps
`include "cfm_defs.vh"

module xprop_tb;

  localparam int    VC_BITS        = 4 * `CFM_VC_COUNT;
  localparam real   CORE_HALF_NS   = 0.5;
  localparam real   REG_HALF_NS    = 5.0;
  localparam real   RCK_HALF_NS    = 0.63985;
  localparam int    RESET_CORE_NS  = 100;
  localparam int    SETTLE_NS      = 200;
  localparam int    WATCH_CYCLES   = 400;

  // ----------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------

  logic       clk_core = 1'b0;
  logic       clk_reg  = 1'b0;
  logic [3:0] rck_tx   = 4'b0000;
  logic [3:0] rck_rx   = 4'b0000;
  logic       rst_core_n;
  logic       rst_reg_n;
  logic [3:0] rst_tx_n;
  logic [3:0] rst_rx_n;

  always #(CORE_HALF_NS) clk_core = ~clk_core;
  always #(REG_HALF_NS)  clk_reg  = ~clk_reg;

  // Each recovered clock starts at its own phase.
  for (genvar index = 0; index < 4; index++) begin : gen_recovered
    initial begin
      #(0.11 * (index + 1));
      forever #(RCK_HALF_NS) rck_tx[index] = ~rck_tx[index];
    end
    initial begin
      #(0.07 * (index + 1));
      forever #(RCK_HALF_NS) rck_rx[index] = ~rck_rx[index];
    end
  end

  // ----------------------------------------------------------------
  // Device
  // ----------------------------------------------------------------

  logic               reg_ack;
  logic [31:0]        reg_rdata;
  logic [63:0]        evt_tdata;
  logic               evt_tvalid;
  logic [VC_BITS-1:0] vc_stall;
  logic [28:0]        scan_out;

  cfm_top dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_reg       (clk_reg),
    .rst_reg_n     (rst_reg_n),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      (12'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .rck_tx        (rck_tx),
    .rck_rx        (rck_rx),
    .rst_tx_n      (rst_tx_n),
    .rst_rx_n      (rst_rx_n),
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
    .evt_tdata     (evt_tdata),
    .evt_tvalid    (evt_tvalid),
    .evt_tready    (1'b1),
    .vc_stall      (vc_stall),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (29'd0),
    .scan_out      (scan_out)
  );

  // ----------------------------------------------------------------
  // Watched outputs
  // ----------------------------------------------------------------

  wire [3:0] rec_valid = {dut.u_port3.rec_valid, dut.u_port2.rec_valid,
                          dut.u_port1.rec_valid, dut.u_port0.rec_valid};

  int unknown_count = 0;

  task automatic check_known(string name, logic [VC_BITS-1:0] value, int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        if (unknown_count < 20) begin
          $display("XPROP unknown %s[%0d] = %b at %0t", name, bit_index, value[bit_index], $time);
        end
        unknown_count++;
      end
    end
  endtask

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------

  // The state of the device starts unknown. The resets are held for
  // their specified minimum lengths and released away from the edges.
  initial begin
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    rst_tx_n   = 4'b0000;
    rst_rx_n   = 4'b0000;
    #(30.3);
    rst_tx_n   = 4'b1111;
    rst_rx_n   = 4'b1111;
    #(RESET_CORE_NS - 30.3);
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
    #(SETTLE_NS);

    repeat (WATCH_CYCLES) begin
      @(negedge clk_core);
      check_known("reg_ack",    VC_BITS'(reg_ack),    1);
      check_known("evt_tvalid", VC_BITS'(evt_tvalid), 1);
      check_known("vc_stall",   vc_stall,             VC_BITS);
      check_known("rec_valid",  VC_BITS'(rec_valid),  4);
    end

    if (unknown_count != 0) begin
      $display("XPROP FAIL: %0d unknown control output samples after reset", unknown_count);
      $error("control outputs unknown after reset");
    end else begin
      $display("XPROP PASS: %0d cycles, control outputs known", WATCH_CYCLES);
    end
    $finish;
  end

endmodule
