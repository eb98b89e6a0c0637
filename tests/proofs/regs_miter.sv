// ----------------------------------------------------------------
// regs_miter.sv
// Register block, original against mutant
// ----------------------------------------------------------------

module regs_miter (
  input wire         clk_reg,
  input wire         clk_core,
  input wire         rst_reg_n,
  input wire         rst_core_n,
  input wire         test_mode,
  input wire         reg_req,
  input wire         reg_write,
  input wire [11:0]  reg_addr,
  input wire [31:0]  reg_wdata,
  input wire [127:0] sts_words_tx,
  input wire [127:0] sts_words_rx,
  input wire [19:0]  sts_skew,
  input wire [31:0]  sts_flags,
  input wire [15:0]  lost_count,
  input wire [4:0]   queue_level,
  input wire [23:0]  frame,
  input wire [31:0]  ring_wp,
  input wire [35:0]  ring_fill,
  input wire         tl_read_done,
  input wire [63:0]  tl_data
);

  // ----------------------------------------------------------------
  // Reset synchronizers of the top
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
  // Both copies, every output gathered in one word
  // ----------------------------------------------------------------

  wire [114:0] gold_out;
  wire [114:0] mutant_out;

  gold_regs gold (
    .clk_reg      (clk_reg),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (gold_out[0]),
    .reg_rdata    (gold_out[32:1]),
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .cfg_valid    (gold_out[36:33]),
    .cfg_addr     (gold_out[42:37]),
    .cfg_data     (gold_out[58:43]),
    .sts_words_tx (sts_words_tx),
    .sts_words_rx (sts_words_rx),
    .sts_skew     (sts_skew),
    .sts_flags    (sts_flags),
    .freeze       (gold_out[62:59]),
    .window_size  (gold_out[70:63]),
    .leak_thresh  (gold_out[82:71]),
    .storm_thresh (gold_out[98:83]),
    .event_enable (gold_out[102:99]),
    .lost_count   (lost_count),
    .queue_level  (queue_level),
    .frame        (frame),
    .ring_wp      (ring_wp),
    .ring_fill    (ring_fill),
    .tl_read_req  (gold_out[103]),
    .tl_port      (gold_out[105:104]),
    .tl_ring      (gold_out[106]),
    .tl_entry     (gold_out[114:107]),
    .tl_read_done (tl_read_done),
    .tl_data      (tl_data)
  );

  mutant_regs mutant (
    .clk_reg      (clk_reg),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (mutant_out[0]),
    .reg_rdata    (mutant_out[32:1]),
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .cfg_valid    (mutant_out[36:33]),
    .cfg_addr     (mutant_out[42:37]),
    .cfg_data     (mutant_out[58:43]),
    .sts_words_tx (sts_words_tx),
    .sts_words_rx (sts_words_rx),
    .sts_skew     (sts_skew),
    .sts_flags    (sts_flags),
    .freeze       (mutant_out[62:59]),
    .window_size  (mutant_out[70:63]),
    .leak_thresh  (mutant_out[82:71]),
    .storm_thresh (mutant_out[98:83]),
    .event_enable (mutant_out[102:99]),
    .lost_count   (lost_count),
    .queue_level  (queue_level),
    .frame        (frame),
    .ring_wp      (ring_wp),
    .ring_fill    (ring_fill),
    .tl_read_req  (mutant_out[103]),
    .tl_port      (mutant_out[105:104]),
    .tl_ring      (mutant_out[106]),
    .tl_entry     (mutant_out[114:107]),
    .tl_read_done (tl_read_done),
    .tl_data      (tl_data)
  );

  // ----------------------------------------------------------------
  // Rules and claims
  // ----------------------------------------------------------------

  // clk_core rises at least twice in each clk_reg cycle
  clock_start #(.WIDTH(2)) u_clock_start (.clocks({clk_reg, clk_core}));
  clock_ratio #(.MIN(2)) u_clock_ratio (.fast(clk_core), .slow(clk_reg));

  always @* begin
    assume (!test_mode);
    assert (gold_out == mutant_out);
  end

endmodule
