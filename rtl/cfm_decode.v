// ----------------------------------------------------------------
// cfm_decode.v
// Message decode of one mirror direction
// ----------------------------------------------------------------

`include "cfm_defs.vh"

module cfm_decode #(
  parameter VC_COUNT = `CFM_VC_COUNT,
  parameter RECEIVE  = 0
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                valid,
  input  wire [71:44]        header,
  output wire                frame_start,
  output wire                credit_return,
  output wire                ack,
  output wire                nak,
  output wire [VC_COUNT-1:0] vc_onehot,
  output wire [11:0]         seq,
  output wire [11:0]         seq_before,
  output wire [7:0]          count,
  output wire                bad_vc
);

  localparam [31:0] VC_TOTAL = VC_COUNT;
  localparam [4:0]  VC_LIMIT = VC_TOTAL[4:0];

  wire [3:0] word_type = header[`CFM_TYPE_RANGE];
  wire [3:0] word_vc   = header[`CFM_VC_RANGE];
  wire       vc_valid  = ({1'b0, word_vc} < VC_LIMIT);

  // Each direction tracks only its own message types, the rest is reverse traffic.
  wire is_frame_start   = (RECEIVE == 0) && (word_type == `CFM_TYPE_FRAME_START);
  wire is_credit_return = (RECEIVE != 0) && (word_type == `CFM_TYPE_CREDIT);
  wire is_ack           = (RECEIVE != 0) && (word_type == `CFM_TYPE_ACK);
  wire is_nak           = (RECEIVE != 0) && (word_type == `CFM_TYPE_NAK);
  wire is_message       = is_frame_start || is_credit_return || is_ack || is_nak;

  reg                frame_start_q;
  reg                credit_return_q;
  reg                ack_q;
  reg                nak_q;
  reg                bad_vc_q;
  reg [VC_COUNT-1:0] vc_onehot_q;
  reg [11:0]         seq_q;
  reg [11:0]         seq_before_q;
  reg [7:0]          count_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      frame_start_q   <= 1'b0;
      credit_return_q <= 1'b0;
      ack_q           <= 1'b0;
      nak_q           <= 1'b0;
      bad_vc_q        <= 1'b0;
    end else begin
      frame_start_q   <= valid && vc_valid && is_frame_start;
      credit_return_q <= valid && vc_valid && is_credit_return;
      ack_q           <= valid && vc_valid && is_ack;
      nak_q           <= valid && vc_valid && is_nak;
      bad_vc_q        <= valid && !vc_valid && is_message;
    end
  end

  // fields, qualified by the flags above
  genvar vc;
  generate
    for (vc = 0; vc < VC_COUNT; vc = vc + 1) begin : gen_vc
      localparam [3:0] INDEX = vc;

      always @(posedge clk) begin
        vc_onehot_q[vc] <= (word_vc == INDEX);
      end
    end
  endgenerate

  always @(posedge clk) begin
    seq_q        <= header[`CFM_SEQ_RANGE];
    seq_before_q <= header[`CFM_SEQ_RANGE] - 12'd1;
    count_q      <= header[`CFM_COUNT_RANGE];
  end

  assign frame_start   = frame_start_q;
  assign credit_return = credit_return_q;
  assign ack           = ack_q;
  assign nak           = nak_q;
  assign bad_vc        = bad_vc_q;
  assign vc_onehot     = vc_onehot_q;
  assign seq           = seq_q;
  assign seq_before    = seq_before_q;
  assign count         = count_q;

endmodule
