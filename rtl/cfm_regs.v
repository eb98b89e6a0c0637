// ----------------------------------------------------------------
// cfm_regs.v
// Register port, clock crossing, configuration and status
// ----------------------------------------------------------------

`include "cfm_defs.vh"

module cfm_regs #(
  parameter VC_COUNT = `CFM_VC_COUNT
) (
  // Register port, clk_reg
  input  wire         clk_reg,
  input  wire         reg_rst_n,
  input  wire         reg_req,
  input  wire         reg_write,
  input  wire [11:0]  reg_addr,
  input  wire [31:0]  reg_wdata,
  output wire         reg_ack,
  output wire [31:0]  reg_rdata,

  // Core side, clk_core
  input  wire         clk_core,
  input  wire         core_rst_n,

  // Partition configuration
  output wire [3:0]   cfg_valid,
  output wire [5:0]   cfg_addr,
  output wire [15:0]  cfg_data,

  // Partition status
  input  wire [127:0] sts_words_tx,
  input  wire [127:0] sts_words_rx,
  input  wire [19:0]  sts_skew,
  input  wire [31:0]  sts_flags,

  // Top configuration
  output wire [3:0]   freeze,
  output wire [7:0]   window_size,
  output wire [11:0]  leak_thresh,
  output wire [15:0]  storm_thresh,
  output wire [3:0]   event_enable,
  output wire         lost_clear,

  // Top status
  input  wire [15:0]  lost_count,
  input  wire [4:0]   queue_level,
  input  wire [23:0]  frame,
  input  wire [31:0]  ring_wp,
  input  wire [35:0]  ring_fill,

  // Timeline reads
  output wire         tl_read_req,
  output wire [1:0]   tl_port,
  output wire         tl_ring,
  output wire [7:0]   tl_entry,
  input  wire         tl_read_done,
  input  wire [63:0]  tl_data
);

  // ----------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------
  localparam [7:0]  VC_COUNT_FIELD = VC_COUNT;
  localparam [7:0]  WINDOW_K_MAX   = 255 / VC_COUNT;
  localparam [31:0] ID_VALUE       = {16'hcf40, VC_COUNT_FIELD, 8'd2};

  localparam [2:0] CORE_IDLE    = 3'd0;
  localparam [2:0] CORE_EXEC    = 3'd1;
  localparam [2:0] CORE_READ    = 3'd2;
  localparam [2:0] CORE_TL_WAIT = 3'd3;
  localparam [2:0] CORE_RESPOND = 3'd4;
  localparam [2:0] CORE_ACK     = 3'd5;

  // ----------------------------------------------------------------
  // Crossing wires
  // ----------------------------------------------------------------
  wire core_in_reset_seen;
  wire ack_seen;
  wire core_echo_seen;
  wire reg_in_reset_seen;
  wire req_seen;
  wire reg_echo_seen;

  // ================================================================
  // clk_reg side
  // ================================================================
  reg         reg_in_reset_q;
  reg  [1:0]  reg_release_q;
  reg         reg_echo_core_reset_q;
  reg         req_pending_q;
  reg         req_level_q;
  reg         reg_ack_q;
  reg  [31:0] reg_rdata_q;
  reg         hold_write_q;
  reg  [11:0] hold_addr_q;
  reg  [15:0] hold_wdata_q;
  reg  [31:0] rdata_q;
  wire        front_reset;
  wire        request_start;

  // In-reset level towards the core. It stays up after the pin releases
  // until the core has echoed it and two more cycles have passed, so
  // the core has dropped any half-done handshake by then.
  always @(posedge clk_reg) begin
    if (!reg_rst_n) begin
      reg_in_reset_q <= 1'b1;
      reg_release_q  <= 2'd0;
    end else if (reg_in_reset_q & core_echo_seen) begin
      reg_release_q <= reg_release_q + 2'd1;
      if (reg_release_q == 2'd1) begin
        reg_in_reset_q <= 1'b0;
      end
    end
  end

  // Echo of the core's in-reset level
  always @(posedge clk_reg) begin
    reg_echo_core_reset_q <= core_in_reset_seen;
  end

  assign front_reset   = ~reg_rst_n | reg_in_reset_q;
  assign request_start = reg_req & ~reg_ack_q & ~req_pending_q & ~req_level_q & ~ack_seen & ~core_in_reset_seen;

  // Four-phase port and request level. The payload is loaded one cycle
  // before req_level_q rises and is not reset, so it stays stable while
  // the core may still be reading it.
  always @(posedge clk_reg) begin
    if (front_reset) begin
      req_pending_q <= 1'b0;
      req_level_q   <= 1'b0;
      reg_ack_q     <= 1'b0;
      reg_rdata_q   <= 32'd0;
    end else begin
      if (request_start) begin
        req_pending_q <= 1'b1;
      end
      if (req_pending_q) begin
        req_pending_q <= 1'b0;
        req_level_q   <= 1'b1;
      end
      if (req_level_q & ack_seen & ~core_in_reset_seen) begin
        req_level_q <= 1'b0;
        reg_ack_q   <= 1'b1;
        reg_rdata_q <= rdata_q;
      end
      if (reg_ack_q & ~reg_req) begin
        reg_ack_q <= 1'b0;
      end
    end
  end

  always @(posedge clk_reg) begin
    if (request_start & ~front_reset) begin
      hold_write_q <= reg_write;
      hold_addr_q  <= reg_addr;
      hold_wdata_q <= reg_wdata[15:0];
    end
  end

  assign reg_ack   = reg_ack_q;
  assign reg_rdata = reg_rdata_q;

  // ----------------------------------------------------------------
  // Synchronizers into clk_reg
  // ----------------------------------------------------------------
  reg  core_in_reset_q;
  reg  core_echo_reg_reset_q;
  reg  ack_level_q;

  cfm_sync u_sync_core_in_reset (
    .clk (clk_reg),
    .d   (core_in_reset_q),
    .q   (core_in_reset_seen)
  );

  cfm_sync u_sync_ack_level (
    .clk (clk_reg),
    .d   (ack_level_q),
    .q   (ack_seen)
  );

  cfm_sync u_sync_core_reset_echo (
    .clk (clk_reg),
    .d   (core_echo_reg_reset_q),
    .q   (core_echo_seen)
  );

  // ================================================================
  // clk_core side
  // ================================================================
  cfm_sync u_sync_req_level (
    .clk (clk_core),
    .d   (req_level_q),
    .q   (req_seen)
  );

  cfm_sync u_sync_reg_in_reset (
    .clk (clk_core),
    .d   (reg_in_reset_q),
    .q   (reg_in_reset_seen)
  );

  cfm_sync u_sync_reg_reset_echo (
    .clk (clk_core),
    .d   (reg_echo_core_reset_q),
    .q   (reg_echo_seen)
  );

  // ----------------------------------------------------------------
  // Core in-reset level and echo
  // ----------------------------------------------------------------
  reg  [1:0] core_release_q;
  wire       serve_reset;

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      core_in_reset_q <= 1'b1;
      core_release_q  <= 2'd0;
    end else if (core_in_reset_q & reg_echo_seen) begin
      core_release_q <= core_release_q + 2'd1;
      if (core_release_q == 2'd1) begin
        core_in_reset_q <= 1'b0;
      end
    end
  end

  always @(posedge clk_core) begin
    core_echo_reg_reset_q <= reg_in_reset_seen;
  end

  assign serve_reset = ~core_rst_n | core_in_reset_q | reg_in_reset_seen;

  // ----------------------------------------------------------------
  // Access sequencer
  // ----------------------------------------------------------------
  reg  [2:0]  core_state_q;
  reg         cmd_write_q;
  reg  [11:0] cmd_addr_q;
  reg  [15:0] cmd_wdata_q;
  reg         tl_read_req_q;
  wire        cmd_start;
  wire        cmd_tl_read;
  wire [31:0] read_word;

  assign cmd_start = (core_state_q == CORE_IDLE) & req_seen;

  always @(posedge clk_core) begin
    if (serve_reset) begin
      core_state_q  <= CORE_IDLE;
      ack_level_q   <= 1'b0;
      tl_read_req_q <= 1'b0;
    end else begin
      case (core_state_q)
        CORE_IDLE: begin
          if (req_seen) begin
            core_state_q <= CORE_EXEC;
          end
        end
        CORE_EXEC: begin
          if (cmd_write_q) begin
            core_state_q <= CORE_RESPOND;
          end else if (cmd_tl_read) begin
            tl_read_req_q <= 1'b1;
            core_state_q  <= CORE_TL_WAIT;
          end else begin
            core_state_q <= CORE_READ;
          end
        end
        CORE_READ: begin
          core_state_q <= CORE_RESPOND;
        end
        CORE_TL_WAIT: begin
          if (tl_read_done) begin
            tl_read_req_q <= 1'b0;
            core_state_q  <= CORE_RESPOND;
          end
        end
        CORE_RESPOND: begin
          ack_level_q  <= 1'b1;
          core_state_q <= CORE_ACK;
        end
        CORE_ACK: begin
          if (!req_seen) begin
            ack_level_q  <= 1'b0;
            core_state_q <= CORE_IDLE;
          end
        end
        default: begin
          core_state_q <= CORE_IDLE;
        end
      endcase
    end
  end

  // The payload has been stable for a clk_reg cycle before req_level_q
  // rose, so it is taken without synchronizers once the level is seen.
  always @(posedge clk_core) begin
    if (cmd_start & ~serve_reset) begin
      cmd_write_q <= hold_write_q;
      cmd_addr_q  <= hold_addr_q;
      cmd_wdata_q <= hold_wdata_q;
    end
  end

  // Read data holds from before ack_level_q rises until the next access.
  // It is not reset, because the clk_reg side may take it just as a
  // core reset begins.
  always @(posedge clk_core) begin
    if ((core_state_q == CORE_EXEC) & ~serve_reset & cmd_write_q) begin
      rdata_q <= 32'd0;
    end else if ((core_state_q == CORE_READ) & ~serve_reset) begin
      rdata_q <= read_word;
    end else if ((core_state_q == CORE_TL_WAIT) & ~serve_reset & tl_read_done) begin
      rdata_q <= tl_data[31:0];
    end
  end

  // ----------------------------------------------------------------
  // Address decode
  // ----------------------------------------------------------------
  wire        local_page;
  wire        port_page;
  wire [4:0]  local_index;
  wire [1:0]  port_index;
  wire [5:0]  port_offset;
  wire        exec_write;
  wire        hit_enable;
  wire        hit_freeze;
  wire        hit_window;
  wire        hit_stall;
  wire        hit_leak;
  wire        hit_storm;
  wire        hit_event_enable;
  wire        hit_event_status;
  wire        hit_tl_select;
  wire        hit_port_status;
  wire        hit_start;

  assign local_page  = (cmd_addr_q[11:5] == 7'd0);
  assign port_page   = (cmd_addr_q[11:8] == 4'h1);
  assign local_index = cmd_addr_q[4:0];
  assign port_index  = cmd_addr_q[7:6];
  assign port_offset = cmd_addr_q[5:0];
  assign exec_write  = (core_state_q == CORE_EXEC) & ~serve_reset & cmd_write_q;

  assign cmd_tl_read = ~cmd_write_q & local_page & (local_index == 5'h11);

  assign hit_enable       = exec_write & local_page & (local_index == 5'h01);
  assign hit_freeze       = exec_write & local_page & (local_index == 5'h02);
  assign hit_window       = exec_write & local_page & (local_index == 5'h03);
  assign hit_stall        = exec_write & local_page & (local_index == 5'h04);
  assign hit_leak         = exec_write & local_page & (local_index == 5'h05);
  assign hit_storm        = exec_write & local_page & (local_index == 5'h06);
  assign hit_event_enable = exec_write & local_page & (local_index == 5'h08);
  assign hit_event_status = exec_write & local_page & (local_index == 5'h07);
  assign hit_tl_select    = exec_write & local_page & (local_index == 5'h10);
  assign hit_port_status  = exec_write & port_page & (port_offset == 6'h00) & (cmd_wdata_q[6:1] != 6'd0);
  assign hit_start        = exec_write & port_page & (port_offset[5:4] != 2'd0) & ({1'b0, port_offset[3:0]} < VC_COUNT);

  // ----------------------------------------------------------------
  // Top configuration registers
  // ----------------------------------------------------------------
  reg  [3:0]  freeze_q;
  reg  [7:0]  window_k_q;
  reg  [7:0]  window_size_q;
  reg  [11:0] stall_thresh_q;
  reg  [11:0] leak_thresh_q;
  reg  [15:0] storm_thresh_q;
  reg  [3:0]  event_enable_q;
  reg  [1:0]  tl_port_q;
  reg         tl_ring_q;
  reg  [7:0]  tl_entry_q;
  wire [7:0]  window_k;
  wire [7:0]  window_product;

  // A window longer than the ring is cut to the longest whole multiple
  // of VC_COUNT, so the compare always meets the same VC.
  assign window_k       = (cmd_wdata_q[7:0] > WINDOW_K_MAX) ? WINDOW_K_MAX : cmd_wdata_q[7:0];
  assign window_product = window_k * VC_COUNT_FIELD;

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      freeze_q       <= 4'd0;
      window_k_q     <= 8'd0;
      window_size_q  <= 8'd0;
      stall_thresh_q <= 12'd0;
      leak_thresh_q  <= 12'd0;
      storm_thresh_q <= 16'd0;
      event_enable_q <= 4'hf;
      tl_port_q      <= 2'd0;
      tl_ring_q      <= 1'b0;
      tl_entry_q     <= 8'd0;
    end else begin
      if (hit_freeze) begin
        freeze_q <= cmd_wdata_q[3:0];
      end
      if (hit_window) begin
        window_k_q    <= window_k;
        window_size_q <= window_product;
      end
      if (hit_stall) begin
        stall_thresh_q <= cmd_wdata_q[11:0];
      end
      if (hit_leak) begin
        leak_thresh_q <= cmd_wdata_q[11:0];
      end
      if (hit_storm) begin
        storm_thresh_q <= cmd_wdata_q[15:0];
      end
      if (hit_event_enable) begin
        event_enable_q <= cmd_wdata_q[3:0];
      end
      if (hit_tl_select) begin
        tl_port_q  <= cmd_wdata_q[1:0];
        tl_ring_q  <= cmd_wdata_q[4];
        tl_entry_q <= cmd_wdata_q[15:8];
      end
    end
  end

  // A write of EVENT_STATUS clears the lost-event counter one edge
  // later, before ack_level_q rises.
  reg lost_clear_q;

  always @(posedge clk_core) begin
    lost_clear_q <= hit_event_status;
  end

  assign freeze       = freeze_q;
  assign window_size  = window_size_q;
  assign leak_thresh  = leak_thresh_q;
  assign storm_thresh = storm_thresh_q;
  assign event_enable = event_enable_q;
  assign lost_clear   = lost_clear_q;
  assign tl_read_req  = tl_read_req_q;
  assign tl_port      = tl_port_q;
  assign tl_ring      = tl_ring_q;
  assign tl_entry     = tl_entry_q;

  // ----------------------------------------------------------------
  // Partition configuration bus
  // ----------------------------------------------------------------
  reg  [3:0]  cfg_valid_q;
  reg  [5:0]  cfg_addr_q;
  reg  [15:0] cfg_data_q;
  wire [3:0]  port_select;

  assign port_select = 4'd1 << port_index;

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      cfg_valid_q <= 4'd0;
      cfg_addr_q  <= 6'd0;
      cfg_data_q  <= 16'd0;
    end else begin
      cfg_valid_q <= 4'd0;
      if (hit_enable) begin
        cfg_valid_q <= cmd_wdata_q[3:0];
        cfg_addr_q  <= `CFM_CFG_CTRL;
        cfg_data_q  <= 16'h0001;
      end
      if (hit_stall) begin
        cfg_valid_q <= 4'hf;
        cfg_addr_q  <= `CFM_CFG_STALL_THRESH;
        cfg_data_q  <= {4'd0, cmd_wdata_q[11:0]};
      end
      if (hit_port_status) begin
        cfg_valid_q <= port_select;
        cfg_addr_q  <= `CFM_CFG_CTRL;
        cfg_data_q  <= 16'h0002;
      end
      if (hit_start) begin
        cfg_valid_q <= port_select;
        cfg_addr_q  <= port_offset;
        cfg_data_q  <= cmd_wdata_q[15:0];
      end
    end
  end

  assign cfg_valid = cfg_valid_q;
  assign cfg_addr  = cfg_addr_q;
  assign cfg_data  = cfg_data_q;

  // ----------------------------------------------------------------
  // Read multiplexer
  // ----------------------------------------------------------------
  // The status words come from partitions across the die, so the
  // selection is registered once before the final choice.
  reg  [31:0] local_word;
  reg  [31:0] port_word;
  reg  [31:0] local_word_q;
  reg  [31:0] port_word_q;
  wire [3:0]  tracking;
  wire [7:0]  flags_sel;
  wire [4:0]  skew_sel;
  wire [31:0] words_tx_sel;
  wire [31:0] words_rx_sel;
  wire [7:0]  wp_sel;
  wire [8:0]  fill_sel;

  assign tracking = {sts_flags[24], sts_flags[16], sts_flags[8], sts_flags[0]};

  always @(*) begin
    case (local_index)
      5'h00:   local_word = ID_VALUE;
      5'h01:   local_word = {28'd0, tracking};
      5'h02:   local_word = {28'd0, freeze_q};
      5'h03:   local_word = {24'd0, window_k_q};
      5'h04:   local_word = {20'd0, stall_thresh_q};
      5'h05:   local_word = {20'd0, leak_thresh_q};
      5'h06:   local_word = {16'd0, storm_thresh_q};
      5'h07:   local_word = {11'd0, queue_level, lost_count};
      5'h08:   local_word = {28'd0, event_enable_q};
      5'h09:   local_word = {8'd0, frame};
      5'h10:   local_word = {16'd0, tl_entry_q, 3'd0, tl_ring_q, 2'd0, tl_port_q};
      5'h12:   local_word = tl_data[63:32];
      default: local_word = 32'd0;
    endcase
  end

  assign flags_sel    = sts_flags[port_index * 8 +: 8];
  assign skew_sel     = sts_skew[port_index * 5 +: 5];
  assign words_tx_sel = sts_words_tx[port_index * 32 +: 32];
  assign words_rx_sel = sts_words_rx[port_index * 32 +: 32];
  assign wp_sel       = ring_wp[port_index * 8 +: 8];
  assign fill_sel     = ring_fill[port_index * 9 +: 9];

  always @(*) begin
    case (port_offset)
      6'h00:   port_word = {19'd0, skew_sel, flags_sel};
      6'h01:   port_word = words_tx_sel;
      6'h02:   port_word = words_rx_sel;
      6'h03:   port_word = {15'd0, fill_sel, wp_sel};
      default: port_word = 32'd0;
    endcase
  end

  always @(posedge clk_core) begin
    if (core_state_q == CORE_EXEC) begin
      local_word_q <= local_word;
      port_word_q  <= port_word;
    end
  end

  assign read_word = local_page ? local_word_q : (port_page ? port_word_q : 32'd0);

endmodule
