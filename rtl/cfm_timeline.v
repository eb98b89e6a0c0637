// ----------------------------------------------------------------
// cfm_timeline.v
// Sample schedule, timeline rings and window prefetch
// ----------------------------------------------------------------

`include "cfm_defs.vh"

module cfm_timeline (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // Schedule
  output wire [3:0]   rec_sample,
  output wire [23:0]  frame,

  // Records from the repeaters
  input  wire [3:0]   record_valid,
  input  wire [319:0] record_data,
  input  wire [3:0]   tracking,

  // Configuration
  input  wire [3:0]   freeze,
  input  wire [7:0]   window_size,

  // Detector enables
  output wire [3:0]   compare_enable,

  // SRAM wrappers, occupancy rings at 0..3 and retry rings at 4..7
  output wire [7:0]   sram_ce,
  output wire [7:0]   sram_we,
  output wire [63:0]  sram_addr,
  output wire [511:0] sram_wdata,
  input  wire [511:0] sram_rdata,

  // Register reads
  input  wire         tl_read_req,
  input  wire [1:0]   tl_port,
  input  wire         tl_ring,
  input  wire [7:0]   tl_entry,
  output wire         tl_read_done,
  output wire [63:0]  tl_data,

  // Ring status
  output wire [31:0]  ring_wp,
  output wire [35:0]  ring_fill
);

  // ----------------------------------------------------------------
  // Slot and frame counters
  // ----------------------------------------------------------------
  reg  [4:0]  slot_q;
  reg  [23:0] frame_q;
  reg  [3:0]  rec_sample_q;
  wire [4:0]  slot_next;

  assign slot_next = rst_n ? slot_q + 5'd1 : 5'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      slot_q  <= 5'd0;
      frame_q <= 24'd0;
    end else begin
      slot_q <= slot_next;
      if (slot_q == 5'd31) begin
        frame_q <= frame_q + 24'd1;
      end
    end
  end

  // The strobe of port p is high while the slot counter holds 8p. The
  // slot counter reads 0 in reset, so port 0's strobe resets to 1.
  always @(posedge clk) begin
    rec_sample_q[0] <= (slot_next == 5'd0);
    rec_sample_q[1] <= (slot_next == 5'd8);
    rec_sample_q[2] <= (slot_next == 5'd16);
    rec_sample_q[3] <= (slot_next == 5'd24);
  end

  assign rec_sample = rec_sample_q;
  assign frame      = frame_q;

  // ----------------------------------------------------------------
  // Register read arbitration
  // ----------------------------------------------------------------
  // A read may not load the input registers of the selected port's
  // SRAMs at the end of slot 8p+1 (prefetch) or 8p+4 (record write).
  reg  [2:0]  tl_stage_q;
  reg         tl_done_q;
  reg  [2:0]  tl_select_q;
  reg  [63:0] tl_hold_q;
  wire        tl_busy;
  wire        tl_slot_busy;
  wire        tl_issue;
  wire [63:0] tl_word;
  wire        tl_hold_clk;

  assign tl_busy      = (tl_stage_q != 3'd0) | tl_done_q;
  assign tl_slot_busy = (slot_q[4:3] == tl_port) & ((slot_q[2:0] == 3'd1) | (slot_q[2:0] == 3'd4));
  assign tl_issue     = tl_read_req & ~tl_busy & ~tl_slot_busy;

  always @(posedge clk) begin
    if (!rst_n) begin
      tl_stage_q  <= 3'd0;
      tl_done_q   <= 1'b0;
      tl_select_q <= 3'd0;
    end else begin
      tl_stage_q <= {tl_stage_q[1:0], tl_issue};
      tl_done_q  <= tl_stage_q[2];
      if (tl_issue) begin
        tl_select_q <= {tl_ring, tl_port};
      end
    end
  end

  assign tl_word = sram_rdata[tl_select_q*64 +: 64];

  cfm_clock_gate u_gate_tl_hold (
    .clk         (clk),
    .enable      (tl_stage_q[2]),
    .test_enable (scan_en),
    .gated_clk   (tl_hold_clk)
  );

  always @(posedge tl_hold_clk) begin
    tl_hold_q <= tl_word;
  end

  assign tl_read_done = tl_done_q;
  assign tl_data      = tl_hold_q;

  // ----------------------------------------------------------------
  // Per-port rings
  // ----------------------------------------------------------------
  localparam [31:0] VC_LAST = `CFM_VC_COUNT - 1;
  localparam [3:0]  LAST_VC = VC_LAST[3:0];

  genvar p;

  generate
    for (p = 0; p < 4; p = p + 1) begin : gen_ring
      localparam [4:0] PREFETCH_SLOT = 8 * p + 1;
      localparam [4:0] RECORD_SLOT   = 8 * p + 4;

      reg  [7:0] wp_q;
      reg  [8:0] fill_q;
      reg  [7:0] window_q;
      reg        tracking_q;
      reg        freeze_prev_q;
      wire       prefetch_slot;
      wire       record_slot;
      wire       prefetch_issue;
      wire       write_record;
      wire       fill_clear;
      wire       tl_here;
      wire [7:0] access_addr;
      reg  [3:0] last_vc_q;
      wire [3:0] record_vc      = record_data[p * 80 + 75 +: 4];
      wire [3:0] expected_vc    = (last_vc_q == LAST_VC) ? 4'd0 : last_vc_q + 4'd1;
      wire       rotation_break = record_slot & record_valid[p] & (record_vc != expected_vc);

      assign prefetch_slot  = (slot_q == PREFETCH_SLOT);
      assign record_slot    = (slot_q == RECORD_SLOT);
      assign prefetch_issue = prefetch_slot & (window_size != 8'd0) & ~freeze[p];
      assign write_record   = record_slot & record_valid[p] & ~freeze[p];
      assign fill_clear     = ~tracking_q | (freeze_prev_q & ~freeze[p]) | rotation_break;
      assign tl_here        = tl_issue & (tl_port == p);

      // Record rotation
      // An enable while tracking restarts the partition's VC rotation at 0,
      // so a record whose VC does not follow the previous one restarts
      // the fill count, and no compare pairs two different VCs.
      always @(posedge clk) begin
        if (!rst_n || !tracking_q) begin
          last_vc_q <= LAST_VC;
        end else if (record_slot & record_valid[p]) begin
          last_vc_q <= record_vc;
        end
      end

      // Status copies
      always @(posedge clk) begin
        if (!rst_n) begin
          tracking_q    <= 1'b0;
          freeze_prev_q <= 1'b0;
        end else begin
          tracking_q    <= tracking[p];
          freeze_prev_q <= freeze[p];
        end
      end

      // Window of the pending compare. It is latched with the prefetch and
      // left at 0 when no prefetch was issued, which blocks the compare.
      always @(posedge clk) begin
        if (!rst_n) begin
          window_q <= 8'd0;
        end else if (prefetch_slot) begin
          window_q <= prefetch_issue ? window_size : 8'd0;
        end
      end

      // Write pointer and fill count
      always @(posedge clk) begin
        if (!rst_n) begin
          wp_q <= 8'd0;
        end else if (write_record) begin
          wp_q <= wp_q + 8'd1;
        end
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          fill_q <= 9'd0;
        end else if (fill_clear) begin
          fill_q <= {8'd0, write_record};
        end else if (write_record & ~fill_q[8]) begin
          fill_q <= fill_q + 9'd1;
        end
      end

      // The compare sees the fill count before this record's write.
      assign compare_enable[p] = write_record & ~fill_clear & (window_q != 8'd0) & (fill_q >= {1'b0, window_q});

      // SRAM requests
      assign access_addr = prefetch_slot ? (wp_q - window_size) : (record_slot ? wp_q : tl_entry);

      assign sram_ce[p]     = prefetch_issue | write_record | (tl_here & ~tl_ring);
      assign sram_ce[p + 4] = prefetch_issue | write_record | (tl_here & tl_ring);
      assign sram_we[p]     = write_record;
      assign sram_we[p + 4] = write_record;

      assign sram_addr[p * 8 +: 8]       = access_addr;
      assign sram_addr[(p + 4) * 8 +: 8] = access_addr;

      assign sram_wdata[p * 64 +: 64]       = {frame_q, record_data[p * 80 + 40 +: 40]};
      assign sram_wdata[(p + 4) * 64 +: 64] = {frame_q, record_data[p * 80 +: 40]};

      assign ring_wp[p * 8 +: 8]   = wp_q;
      assign ring_fill[p * 9 +: 9] = fill_q;
    end
  endgenerate

endmodule
