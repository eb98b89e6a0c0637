// ----------------------------------------------------------------
// cfm_defs.vh
// Shared sizes, fields and encodings of the monitor
// ----------------------------------------------------------------

`ifndef CFM_DEFS_VH
`define CFM_DEFS_VH

// ----------------------------------------------------------------
// Sizes
// ----------------------------------------------------------------
`define CFM_VC_COUNT               16
`define CFM_WORD_WIDTH             72
`define CFM_RECORD_WIDTH           80
`define CFM_SEQ_WIDTH              12
`define CFM_CREDIT_WIDTH           12
`define CFM_COUNT_WIDTH            8
`define CFM_SKEW_WIDTH             5
`define CFM_SKEW_LIMIT             10
`define CFM_TIME_WIDTH             6
`define CFM_BUFFER_DEPTH           16
`define CFM_POINTER_WIDTH          5

// ----------------------------------------------------------------
// Mirror word fields
// ----------------------------------------------------------------
`define CFM_TYPE_RANGE             71:68
`define CFM_VC_RANGE               67:64
`define CFM_SEQ_RANGE              63:52
`define CFM_COUNT_RANGE            51:44
`define CFM_MARKER_RANGE           43:28

// ----------------------------------------------------------------
// Word types
// ----------------------------------------------------------------
`define CFM_TYPE_IDLE              4'd0
`define CFM_TYPE_FRAME_START       4'd1
`define CFM_TYPE_CREDIT            4'd2
`define CFM_TYPE_ACK               4'd3
`define CFM_TYPE_NAK               4'd4
`define CFM_TYPE_MARKER            4'd5

// ----------------------------------------------------------------
// Partition configuration addresses
// ----------------------------------------------------------------
`define CFM_CFG_CTRL               6'h00
`define CFM_CFG_STALL_THRESH       6'h01
`define CFM_CFG_START_CREDITS      2'd1
`define CFM_CFG_START_INFLIGHT     2'd2
`define CFM_CFG_START_NEWEST       2'd3

// ----------------------------------------------------------------
// Status flag bits
// ----------------------------------------------------------------
`define CFM_FLAG_TRACKING          0
`define CFM_FLAG_OVF_TX            1
`define CFM_FLAG_OVF_RX            2
`define CFM_FLAG_SKEW_ERROR        3
`define CFM_FLAG_UNDERFLOW         4
`define CFM_FLAG_SEQ_ERROR         5
`define CFM_FLAG_BAD_VC            6
`define CFM_FLAG_STALL_ANY         7

`endif
