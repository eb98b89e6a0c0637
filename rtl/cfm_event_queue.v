// ----------------------------------------------------------------
// cfm_event_queue.v
// Event FIFO, lost-event counter and stream output
// ----------------------------------------------------------------

module cfm_event_queue (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // Events of the four detectors
  input  wire [3:0]   event_valid,
  input  wire [255:0] event_data,

  // Stream output
  output wire         evt_tvalid,
  output wire [63:0]  evt_tdata,
  input  wire         evt_tready,

  // Status
  input  wire         lost_clear,
  output wire [15:0]  lost_count,
  output wire [4:0]   level
);

  // ----------------------------------------------------------------
  // Merge
  // ----------------------------------------------------------------
  // The slot schedule keeps the detectors' events in different cycles,
  // so the merge is a plain AND-OR.
  wire        write_valid;
  wire [63:0] write_data;

  assign write_valid = |event_valid;
  assign write_data  = ({64{event_valid[0]}} & event_data[0 +: 64])
                     | ({64{event_valid[1]}} & event_data[64 +: 64])
                     | ({64{event_valid[2]}} & event_data[128 +: 64])
                     | ({64{event_valid[3]}} & event_data[192 +: 64]);

  // ----------------------------------------------------------------
  // Pointers and level
  // ----------------------------------------------------------------
  reg  [3:0]  write_ptr_q;
  reg  [3:0]  read_ptr_q;
  reg  [4:0]  level_q;
  reg  [15:0] lost_q;
  reg         tvalid_q;
  reg  [63:0] tdata_q;
  wire        full;
  wire        push;
  wire        pop;

  assign full = level_q[4];
  assign push = write_valid & ~full;
  assign pop  = (level_q != 5'd0) & (~tvalid_q | evt_tready);

  always @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= 4'd0;
      read_ptr_q  <= 4'd0;
      level_q     <= 5'd0;
    end else begin
      if (push) begin
        write_ptr_q <= write_ptr_q + 4'd1;
      end
      if (pop) begin
        read_ptr_q <= read_ptr_q + 4'd1;
      end
      if (push & ~pop) begin
        level_q <= level_q + 5'd1;
      end else if (pop & ~push) begin
        level_q <= level_q - 5'd1;
      end
    end
  end

  // An event that meets a full queue is dropped, even if the output
  // register takes the head in the same cycle. A loss at the clearing
  // edge is counted after the clear.
  always @(posedge clk) begin
    if (!rst_n) begin
      lost_q <= 16'd0;
    end else if (lost_clear) begin
      lost_q <= {15'd0, write_valid & full};
    end else if (write_valid & full & (lost_q != 16'hffff)) begin
      lost_q <= lost_q + 16'd1;
    end
  end

  // ----------------------------------------------------------------
  // Storage
  // ----------------------------------------------------------------
  wire [1023:0] entries;

  genvar i;

  generate
    for (i = 0; i < 16; i = i + 1) begin : gen_entry
      reg  [63:0] entry_q;
      wire        entry_clk;

      cfm_clock_gate u_gate_entry (
        .clk         (clk),
        .enable      (push & (write_ptr_q == i)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry_q <= write_data;
      end

      assign entries[i * 64 +: 64] = entry_q;
    end
  endgenerate

  // ----------------------------------------------------------------
  // Output register
  // ----------------------------------------------------------------
  // The data register is loaded through a clock gate, so evt_tready
  // reaches one enable pin instead of 64 multiplexers.
  wire data_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      tvalid_q <= 1'b0;
    end else if (pop) begin
      tvalid_q <= 1'b1;
    end else if (evt_tready) begin
      tvalid_q <= 1'b0;
    end
  end

  cfm_clock_gate u_gate_data (
    .clk         (clk),
    .enable      (pop | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always @(posedge data_clk) begin
    if (!rst_n) begin
      tdata_q <= 64'd0;
    end else begin
      tdata_q <= entries[read_ptr_q * 64 +: 64];
    end
  end

  assign evt_tvalid = tvalid_q;
  assign evt_tdata  = tdata_q;
  assign lost_count = lost_q;
  assign level      = level_q;

endmodule
