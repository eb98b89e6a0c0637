// ----------------------------------------------------------------
// cfm_port_regs.v
// Partition configuration, tracking state and sticky status
// ----------------------------------------------------------------

`include "cfm_defs.vh"

module cfm_port_regs #(
  parameter VC_COUNT = `CFM_VC_COUNT
) (
  input  wire                   clk,
  input  wire                   rst_n,
  input  wire                   cfg_valid,
  input  wire [5:0]             cfg_addr,
  input  wire [15:0]            cfg_data,

  input  wire                   tx_reset_seen,
  input  wire                   rx_reset_seen,
  input  wire                   ovf_tx_event,
  input  wire                   ovf_rx_event,
  input  wire                   skew_error_event,
  input  wire                   underflow_event,
  input  wire                   seq_error_event,
  input  wire                   bad_vc_event,

  output wire                   tracking,
  output wire                   start_load,
  output wire                   skew_disarm,
  output wire [11:0]            stall_thresh,
  output wire [VC_COUNT*12-1:0] start_credits,
  output wire [VC_COUNT*12-1:0] start_inflight,
  output wire [VC_COUNT*12-1:0] start_newest,
  output wire                   ovf_tx,
  output wire                   ovf_rx,
  output wire                   skew_error,
  output wire                   underflow,
  output wire                   seq_error,
  output wire                   bad_vc
);

  // ----------------------------------------------------------------
  // Write decode
  // ----------------------------------------------------------------

  // The bus is registered at the edge of the partition before it fans
  // out to every start register.
  reg        cfg_valid_q;
  reg [5:0]  cfg_addr_q;
  reg [11:0] cfg_data_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid_q <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_valid;
    end
  end

  always @(posedge clk) begin
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data[11:0];
  end

  wire write_ctrl   = cfg_valid_q && (cfg_addr_q == `CFM_CFG_CTRL);
  wire write_thresh = cfg_valid_q && (cfg_addr_q == `CFM_CFG_STALL_THRESH);
  wire enable_cmd   = write_ctrl && cfg_data_q[0];
  wire clear_cmd    = write_ctrl && cfg_data_q[1];

  // ----------------------------------------------------------------
  // Tracking
  // ----------------------------------------------------------------

  reg  tracking_q;
  reg  start_load_q;

  wire stop = !rst_n || tx_reset_seen || rx_reset_seen || ovf_tx_event || ovf_rx_event || skew_error_event;

  always @(posedge clk) begin
    if (stop) begin
      tracking_q <= 1'b0;
    end else if (enable_cmd) begin
      tracking_q <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (stop) begin
      start_load_q <= 1'b0;
    end else begin
      start_load_q <= enable_cmd;
    end
  end

  // ----------------------------------------------------------------
  // Settings
  // ----------------------------------------------------------------

  reg [11:0] stall_thresh_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      stall_thresh_q <= 12'd0;
    end else if (write_thresh) begin
      stall_thresh_q <= cfg_data_q;
    end
  end

  genvar vc;
  generate
    for (vc = 0; vc < VC_COUNT; vc = vc + 1) begin : gen_vc
      localparam [3:0] INDEX = vc;

      reg [11:0] start_credits_q;
      reg [11:0] start_inflight_q;
      reg [11:0] start_newest_q;

      wire slot_match = cfg_valid_q && (cfg_addr_q[3:0] == INDEX);

      always @(posedge clk) begin
        if (!rst_n) begin
          start_credits_q <= 12'd0;
        end else if (slot_match && (cfg_addr_q[5:4] == `CFM_CFG_START_CREDITS)) begin
          start_credits_q <= cfg_data_q;
        end
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          start_inflight_q <= 12'd0;
        end else if (slot_match && (cfg_addr_q[5:4] == `CFM_CFG_START_INFLIGHT)) begin
          start_inflight_q <= cfg_data_q;
        end
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          start_newest_q <= 12'd0;
        end else if (slot_match && (cfg_addr_q[5:4] == `CFM_CFG_START_NEWEST)) begin
          start_newest_q <= cfg_data_q;
        end
      end

      assign start_credits[vc*12 +: 12]  = start_credits_q;
      assign start_inflight[vc*12 +: 12] = start_inflight_q;
      assign start_newest[vc*12 +: 12]   = start_newest_q;
    end
  endgenerate

  // ----------------------------------------------------------------
  // Sticky status
  // ----------------------------------------------------------------

  // An event in the cycle of a clear command is kept.
  reg ovf_tx_q;
  reg ovf_rx_q;
  reg skew_error_q;
  reg underflow_q;
  reg seq_error_q;
  reg bad_vc_q;

  always @(posedge clk) begin
    if (!rst_n || tx_reset_seen) begin
      ovf_tx_q <= 1'b0;
    end else begin
      ovf_tx_q <= ovf_tx_event || (ovf_tx_q && !clear_cmd);
    end
  end

  always @(posedge clk) begin
    if (!rst_n || rx_reset_seen) begin
      ovf_rx_q <= 1'b0;
    end else begin
      ovf_rx_q <= ovf_rx_event || (ovf_rx_q && !clear_cmd);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      skew_error_q <= 1'b0;
      underflow_q  <= 1'b0;
      seq_error_q  <= 1'b0;
      bad_vc_q     <= 1'b0;
    end else begin
      skew_error_q <= skew_error_event || (skew_error_q && !clear_cmd);
      underflow_q  <= underflow_event || (underflow_q && !clear_cmd);
      seq_error_q  <= seq_error_event || (seq_error_q && !clear_cmd);
      bad_vc_q     <= bad_vc_event || (bad_vc_q && !clear_cmd);
    end
  end

  assign tracking     = tracking_q;
  assign start_load   = start_load_q;
  assign stall_thresh = stall_thresh_q;
  assign ovf_tx       = ovf_tx_q;
  assign ovf_rx       = ovf_rx_q;
  assign skew_error   = skew_error_q;
  assign underflow    = underflow_q;
  assign seq_error    = seq_error_q;
  assign bad_vc       = bad_vc_q;

  // CLEAR and the load edge of an enable disarm the deskew's pending
  // out-of-range condition.
  assign skew_disarm  = clear_cmd || start_load_q;

endmodule
