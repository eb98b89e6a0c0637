// ----------------------------------------------------------------
// cfm_top.v
// Four-port credit-flow monitor top
// ----------------------------------------------------------------

`include "cfm_defs.vh"

module cfm_top (
  // Core and register clocks
  input  wire                         clk_core,
  input  wire                         rst_core_n,
  input  wire                         clk_reg,
  input  wire                         rst_reg_n,

  // Register port
  input  wire                         reg_req,
  input  wire                         reg_write,
  input  wire [11:0]                  reg_addr,
  input  wire [31:0]                  reg_wdata,
  output wire                         reg_ack,
  output wire [31:0]                  reg_rdata,

  // Recovered clocks and their resets
  input  wire [3:0]                   rck_tx,
  input  wire [3:0]                   rck_rx,
  input  wire [3:0]                   rst_tx_n,
  input  wire [3:0]                   rst_rx_n,

  // Mirror streams
  input  wire                         mir0_tx_valid,
  input  wire [71:0]                  mir0_tx_data,
  input  wire                         mir0_rx_valid,
  input  wire [71:0]                  mir0_rx_data,
  input  wire                         mir1_tx_valid,
  input  wire [71:0]                  mir1_tx_data,
  input  wire                         mir1_rx_valid,
  input  wire [71:0]                  mir1_rx_data,
  input  wire                         mir2_tx_valid,
  input  wire [71:0]                  mir2_tx_data,
  input  wire                         mir2_rx_valid,
  input  wire [71:0]                  mir2_rx_data,
  input  wire                         mir3_tx_valid,
  input  wire [71:0]                  mir3_tx_data,
  input  wire                         mir3_rx_valid,
  input  wire [71:0]                  mir3_rx_data,

  // Event stream and stall flags
  output wire [63:0]                  evt_tdata,
  output wire                         evt_tvalid,
  input  wire                         evt_tready,
  output wire [4*`CFM_VC_COUNT-1:0]   vc_stall,

  // Scan
  input  wire                         scan_en,
  input  wire                         test_mode,
  input  wire [28:0]                  scan_in,
  output wire [28:0]                  scan_out
);

  localparam VC_COUNT = `CFM_VC_COUNT;

  // ----------------------------------------------------------------
  // Reset synchronizers
  // ----------------------------------------------------------------
  wire core_rst_n;
  wire reg_rst_n;

  cfm_reset_sync u_reset_sync_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  cfm_reset_sync u_reset_sync_reg (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_n)
  );

  // ----------------------------------------------------------------
  // Interconnect
  // ----------------------------------------------------------------
  wire [3:0]            rec_sample;
  wire [3:0]            rec_valid;
  wire [319:0]          rec_data;
  wire [4*VC_COUNT-1:0] port_stall;
  wire [3:0]            cfg_valid;
  wire [5:0]            cfg_addr;
  wire [15:0]           cfg_data;
  wire [127:0]          sts_words_tx;
  wire [127:0]          sts_words_rx;
  wire [19:0]           sts_skew;
  wire [31:0]           sts_flags;
  wire [3:0]            record_valid;
  wire [319:0]          record_data;
  wire [3:0]            tracking;
  wire [23:0]           frame;
  wire [3:0]            freeze;
  wire [7:0]            window_size;
  wire [11:0]           leak_thresh;
  wire [15:0]           storm_thresh;
  wire [3:0]            event_enable;
  wire [3:0]            compare_enable;
  wire [7:0]            sram_ce;
  wire [7:0]            sram_we;
  wire [63:0]           sram_addr;
  wire [511:0]          sram_wdata;
  wire [511:0]          sram_rdata;
  wire                  tl_read_req;
  wire [1:0]            tl_port;
  wire                  tl_ring;
  wire [7:0]            tl_entry;
  wire                  tl_read_done;
  wire [63:0]           tl_data;
  wire [31:0]           ring_wp;
  wire [35:0]           ring_fill;
  wire [3:0]            event_valid;
  wire [255:0]          event_data;
  wire [15:0]           lost_count;
  wire                  lost_clear;
  wire [4:0]            queue_level;

  assign tracking = {sts_flags[24], sts_flags[16], sts_flags[8], sts_flags[0]};

  // ----------------------------------------------------------------
  // Port partitions
  // ----------------------------------------------------------------
  cfm_port u_port0 (
    .rck_tx       (rck_tx[0]),
    .rck_rx       (rck_rx[0]),
    .rst_tx_n     (rst_tx_n[0]),
    .rst_rx_n     (rst_rx_n[0]),
    .mir_tx_valid (mir0_tx_valid),
    .mir_tx_data  (mir0_tx_data),
    .mir_rx_valid (mir0_rx_valid),
    .mir_rx_data  (mir0_rx_data),
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .rec_sample   (rec_sample[0]),
    .rec_valid    (rec_valid[0]),
    .rec_data     (rec_data[0 +: 80]),
    .vc_stall     (port_stall[0*VC_COUNT +: VC_COUNT]),
    .cfg_valid    (cfg_valid[0]),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .sts_words_tx (sts_words_tx[0 +: 32]),
    .sts_words_rx (sts_words_rx[0 +: 32]),
    .sts_skew     (sts_skew[0 +: 5]),
    .sts_flags    (sts_flags[0 +: 8]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[5:0]),
    .scan_out     (scan_out[5:0])
  );

  cfm_port u_port1 (
    .rck_tx       (rck_tx[1]),
    .rck_rx       (rck_rx[1]),
    .rst_tx_n     (rst_tx_n[1]),
    .rst_rx_n     (rst_rx_n[1]),
    .mir_tx_valid (mir1_tx_valid),
    .mir_tx_data  (mir1_tx_data),
    .mir_rx_valid (mir1_rx_valid),
    .mir_rx_data  (mir1_rx_data),
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .rec_sample   (rec_sample[1]),
    .rec_valid    (rec_valid[1]),
    .rec_data     (rec_data[80 +: 80]),
    .vc_stall     (port_stall[1*VC_COUNT +: VC_COUNT]),
    .cfg_valid    (cfg_valid[1]),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .sts_words_tx (sts_words_tx[32 +: 32]),
    .sts_words_rx (sts_words_rx[32 +: 32]),
    .sts_skew     (sts_skew[5 +: 5]),
    .sts_flags    (sts_flags[8 +: 8]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[11:6]),
    .scan_out     (scan_out[11:6])
  );

  cfm_port u_port2 (
    .rck_tx       (rck_tx[2]),
    .rck_rx       (rck_rx[2]),
    .rst_tx_n     (rst_tx_n[2]),
    .rst_rx_n     (rst_rx_n[2]),
    .mir_tx_valid (mir2_tx_valid),
    .mir_tx_data  (mir2_tx_data),
    .mir_rx_valid (mir2_rx_valid),
    .mir_rx_data  (mir2_rx_data),
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .rec_sample   (rec_sample[2]),
    .rec_valid    (rec_valid[2]),
    .rec_data     (rec_data[160 +: 80]),
    .vc_stall     (port_stall[2*VC_COUNT +: VC_COUNT]),
    .cfg_valid    (cfg_valid[2]),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .sts_words_tx (sts_words_tx[64 +: 32]),
    .sts_words_rx (sts_words_rx[64 +: 32]),
    .sts_skew     (sts_skew[10 +: 5]),
    .sts_flags    (sts_flags[16 +: 8]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[17:12]),
    .scan_out     (scan_out[17:12])
  );

  cfm_port u_port3 (
    .rck_tx       (rck_tx[3]),
    .rck_rx       (rck_rx[3]),
    .rst_tx_n     (rst_tx_n[3]),
    .rst_rx_n     (rst_rx_n[3]),
    .mir_tx_valid (mir3_tx_valid),
    .mir_tx_data  (mir3_tx_data),
    .mir_rx_valid (mir3_rx_valid),
    .mir_rx_data  (mir3_rx_data),
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .rec_sample   (rec_sample[3]),
    .rec_valid    (rec_valid[3]),
    .rec_data     (rec_data[240 +: 80]),
    .vc_stall     (port_stall[3*VC_COUNT +: VC_COUNT]),
    .cfg_valid    (cfg_valid[3]),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .sts_words_tx (sts_words_tx[96 +: 32]),
    .sts_words_rx (sts_words_rx[96 +: 32]),
    .sts_skew     (sts_skew[15 +: 5]),
    .sts_flags    (sts_flags[24 +: 8]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[23:18]),
    .scan_out     (scan_out[23:18])
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out[28:24] = 5'd0;

  // ----------------------------------------------------------------
  // Record receive and repeater
  // ----------------------------------------------------------------
  cfm_rec_rx u_rec_rx0 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .rec_valid    (rec_valid[0]),
    .rec_data     (rec_data[0 +: 80]),
    .record_valid (record_valid[0]),
    .record_data  (record_data[0 +: 80])
  );

  cfm_rec_rx u_rec_rx1 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .rec_valid    (rec_valid[1]),
    .rec_data     (rec_data[80 +: 80]),
    .record_valid (record_valid[1]),
    .record_data  (record_data[80 +: 80])
  );

  cfm_rec_rx u_rec_rx2 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .rec_valid    (rec_valid[2]),
    .rec_data     (rec_data[160 +: 80]),
    .record_valid (record_valid[2]),
    .record_data  (record_data[160 +: 80])
  );

  cfm_rec_rx u_rec_rx3 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .rec_valid    (rec_valid[3]),
    .rec_data     (rec_data[240 +: 80]),
    .record_valid (record_valid[3]),
    .record_data  (record_data[240 +: 80])
  );

  // ----------------------------------------------------------------
  // Timelines
  // ----------------------------------------------------------------
  cfm_timeline u_timeline (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .rec_sample     (rec_sample),
    .frame          (frame),
    .record_valid   (record_valid),
    .record_data    (record_data),
    .tracking       (tracking),
    .freeze         (freeze),
    .window_size    (window_size),
    .compare_enable (compare_enable),
    .sram_ce        (sram_ce),
    .sram_we        (sram_we),
    .sram_addr      (sram_addr),
    .sram_wdata     (sram_wdata),
    .sram_rdata     (sram_rdata),
    .tl_read_req    (tl_read_req),
    .tl_port        (tl_port),
    .tl_ring        (tl_ring),
    .tl_entry       (tl_entry),
    .tl_read_done   (tl_read_done),
    .tl_data        (tl_data),
    .ring_wp        (ring_wp),
    .ring_fill      (ring_fill)
  );

  cfm_sram_256x64 u_sram_occ0 (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .ce      (sram_ce[0]),
    .we      (sram_we[0]),
    .addr    (sram_addr[0 +: 8]),
    .wdata   (sram_wdata[0 +: 64]),
    .rdata   (sram_rdata[0 +: 64])
  );

  cfm_sram_256x64 u_sram_occ1 (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .ce      (sram_ce[1]),
    .we      (sram_we[1]),
    .addr    (sram_addr[8 +: 8]),
    .wdata   (sram_wdata[64 +: 64]),
    .rdata   (sram_rdata[64 +: 64])
  );

  cfm_sram_256x64 u_sram_occ2 (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .ce      (sram_ce[2]),
    .we      (sram_we[2]),
    .addr    (sram_addr[16 +: 8]),
    .wdata   (sram_wdata[128 +: 64]),
    .rdata   (sram_rdata[128 +: 64])
  );

  cfm_sram_256x64 u_sram_occ3 (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .ce      (sram_ce[3]),
    .we      (sram_we[3]),
    .addr    (sram_addr[24 +: 8]),
    .wdata   (sram_wdata[192 +: 64]),
    .rdata   (sram_rdata[192 +: 64])
  );

  cfm_sram_256x64 u_sram_rty0 (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .ce      (sram_ce[4]),
    .we      (sram_we[4]),
    .addr    (sram_addr[32 +: 8]),
    .wdata   (sram_wdata[256 +: 64]),
    .rdata   (sram_rdata[256 +: 64])
  );

  cfm_sram_256x64 u_sram_rty1 (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .ce      (sram_ce[5]),
    .we      (sram_we[5]),
    .addr    (sram_addr[40 +: 8]),
    .wdata   (sram_wdata[320 +: 64]),
    .rdata   (sram_rdata[320 +: 64])
  );

  cfm_sram_256x64 u_sram_rty2 (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .ce      (sram_ce[6]),
    .we      (sram_we[6]),
    .addr    (sram_addr[48 +: 8]),
    .wdata   (sram_wdata[384 +: 64]),
    .rdata   (sram_rdata[384 +: 64])
  );

  cfm_sram_256x64 u_sram_rty3 (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .ce      (sram_ce[7]),
    .we      (sram_we[7]),
    .addr    (sram_addr[56 +: 8]),
    .wdata   (sram_wdata[448 +: 64]),
    .rdata   (sram_rdata[448 +: 64])
  );

  // ----------------------------------------------------------------
  // Detectors
  // ----------------------------------------------------------------
  cfm_detect #(
    .PORT (2'd0)
  ) u_detect0 (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .compare_enable (compare_enable[0]),
    .record_data    (record_data[0 +: 80]),
    .old_occupancy  (sram_rdata[0 +: 64]),
    .old_retry      (sram_rdata[256 +: 64]),
    .frame          (frame),
    .leak_thresh    (leak_thresh),
    .storm_thresh   (storm_thresh),
    .event_enable   (event_enable[0]),
    .event_valid    (event_valid[0]),
    .event_data     (event_data[0 +: 64])
  );

  cfm_detect #(
    .PORT (2'd1)
  ) u_detect1 (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .compare_enable (compare_enable[1]),
    .record_data    (record_data[80 +: 80]),
    .old_occupancy  (sram_rdata[64 +: 64]),
    .old_retry      (sram_rdata[320 +: 64]),
    .frame          (frame),
    .leak_thresh    (leak_thresh),
    .storm_thresh   (storm_thresh),
    .event_enable   (event_enable[1]),
    .event_valid    (event_valid[1]),
    .event_data     (event_data[64 +: 64])
  );

  cfm_detect #(
    .PORT (2'd2)
  ) u_detect2 (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .compare_enable (compare_enable[2]),
    .record_data    (record_data[160 +: 80]),
    .old_occupancy  (sram_rdata[128 +: 64]),
    .old_retry      (sram_rdata[384 +: 64]),
    .frame          (frame),
    .leak_thresh    (leak_thresh),
    .storm_thresh   (storm_thresh),
    .event_enable   (event_enable[2]),
    .event_valid    (event_valid[2]),
    .event_data     (event_data[128 +: 64])
  );

  cfm_detect #(
    .PORT (2'd3)
  ) u_detect3 (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .compare_enable (compare_enable[3]),
    .record_data    (record_data[240 +: 80]),
    .old_occupancy  (sram_rdata[192 +: 64]),
    .old_retry      (sram_rdata[448 +: 64]),
    .frame          (frame),
    .leak_thresh    (leak_thresh),
    .storm_thresh   (storm_thresh),
    .event_enable   (event_enable[3]),
    .event_valid    (event_valid[3]),
    .event_data     (event_data[192 +: 64])
  );

  // ----------------------------------------------------------------
  // Event output and stall flags
  // ----------------------------------------------------------------
  cfm_event_queue u_event_queue (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .event_valid (event_valid),
    .event_data  (event_data),
    .evt_tvalid  (evt_tvalid),
    .evt_tdata   (evt_tdata),
    .evt_tready  (evt_tready),
    .lost_clear  (lost_clear),
    .lost_count  (lost_count),
    .level       (queue_level)
  );

  cfm_stall_out u_stall_out (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .stall_in (port_stall),
    .vc_stall (vc_stall)
  );

  // ----------------------------------------------------------------
  // Register block
  // ----------------------------------------------------------------
  cfm_regs u_regs (
    .clk_reg      (clk_reg),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .sts_words_tx (sts_words_tx),
    .sts_words_rx (sts_words_rx),
    .sts_skew     (sts_skew),
    .sts_flags    (sts_flags),
    .freeze       (freeze),
    .window_size  (window_size),
    .leak_thresh  (leak_thresh),
    .storm_thresh (storm_thresh),
    .event_enable (event_enable),
    .lost_clear   (lost_clear),
    .lost_count   (lost_count),
    .queue_level  (queue_level),
    .frame        (frame),
    .ring_wp      (ring_wp),
    .ring_fill    (ring_fill),
    .tl_read_req  (tl_read_req),
    .tl_port      (tl_port),
    .tl_ring      (tl_ring),
    .tl_entry     (tl_entry),
    .tl_read_done (tl_read_done),
    .tl_data      (tl_data)
  );

endmodule
