// ----------------------------------------------------------------
// cfm_deskew.v
// Time-based deskew of the two directions
// ----------------------------------------------------------------

`include "cfm_defs.vh"

module cfm_deskew (
  input  wire        clk,
  input  wire        rst_n,

  input  wire [4:0]  tx_rd_ptr,
  input  wire [4:0]  tx_wr_ptr,
  input  wire [4:0]  rx_rd_ptr,
  input  wire [4:0]  rx_wr_ptr,
  output wire        tx_pop,
  output wire        rx_pop,

  input  wire        tx_pop_valid,
  input  wire [3:0]  tx_pop_type,
  input  wire [15:0] tx_pop_marker,
  input  wire        rx_pop_valid,
  input  wire [3:0]  rx_pop_type,
  input  wire [15:0] rx_pop_marker,

  input  wire        tx_reset_seen,
  input  wire        rx_reset_seen,
  input  wire        pending_clear,
  output wire [4:0]  skew,
  output wire        skew_error
);

  localparam       DEPTH = `CFM_BUFFER_DEPTH;
  localparam [6:0] LIMIT = `CFM_SKEW_LIMIT;

  reg  [5:0] time_q;
  reg  [4:0] skew_q;
  reg  [4:0] tx_wait_q;
  reg  [4:0] rx_wait_q;
  reg        skew_error_q;

  wire       clear = !rst_n || tx_reset_seen || rx_reset_seen;

  // free-running time
  always @(posedge clk) begin
    if (!rst_n) begin
      time_q <= 6'd0;
    end else begin
      time_q <= time_q + 6'd1;
    end
  end

  // ----------------------------------------------------------------
  // Visibility stamps and pop, one set per direction
  // ----------------------------------------------------------------

  wire [9:0] rd_ptr_pair = {rx_rd_ptr, tx_rd_ptr};
  wire [9:0] wr_ptr_pair = {rx_wr_ptr, tx_wr_ptr};
  wire [9:0] wait_pair   = {rx_wait_q, tx_wait_q};
  wire [1:0] pop_pair;

  genvar direction;
  genvar entry;
  generate
    for (direction = 0; direction < 2; direction = direction + 1) begin : gen_direction
      wire [4:0] rd_ptr      = rd_ptr_pair[direction*5 +: 5];
      wire [4:0] wr_ptr      = wr_ptr_pair[direction*5 +: 5];
      wire [4:0] wait_cycles = wait_pair[direction*5 +: 5];
      reg  [4:0] wr_prev_q;
      wire       arrived     = (wr_ptr != wr_prev_q);
      wire [5:0] stamp_word [0:DEPTH-1];

      always @(posedge clk) begin
        if (!rst_n) begin
          wr_prev_q <= 5'd0;
        end else begin
          wr_prev_q <= wr_ptr;
        end
      end

      // The recovered clock is slower than the core, so the synchronized
      // write pointer moves by at most one entry per core cycle.
      for (entry = 0; entry < DEPTH; entry = entry + 1) begin : gen_entry
        localparam [3:0] INDEX = entry;
        reg  [5:0] stamp_q;

        always @(posedge clk) begin
          if (arrived && (wr_prev_q[3:0] == INDEX)) begin
            stamp_q <= time_q;
          end
        end

        assign stamp_word[entry] = stamp_q;
      end

      // A head that arrived this cycle has no stamp yet and has waited zero.
      wire       covered  = (wr_ptr != rd_ptr);
      wire       arriving = (wr_prev_q == rd_ptr);
      wire [5:0] elapsed  = arriving ? 6'd0 : (time_q - stamp_word[rd_ptr[3:0]]);

      assign pop_pair[direction] = covered && (elapsed >= {1'b0, wait_cycles});
    end
  endgenerate

  assign tx_pop = pop_pair[0];
  assign rx_pop = pop_pair[1];

  // ----------------------------------------------------------------
  // Marker matching
  // ----------------------------------------------------------------

  reg        tx_hold_q;
  reg [15:0] tx_hold_id_q;
  reg [5:0]  tx_hold_time_q;
  reg        rx_hold_q;
  reg [15:0] rx_hold_id_q;
  reg [5:0]  rx_hold_time_q;
  reg        residual_valid_q;
  reg [5:0]  residual_q;

  wire tx_marker  = tx_pop_valid && (tx_pop_type == `CFM_TYPE_MARKER);
  wire rx_marker  = rx_pop_valid && (rx_pop_type == `CFM_TYPE_MARKER);
  wire match_both = tx_marker && rx_marker && (tx_pop_marker == rx_pop_marker);
  wire match_tx   = tx_marker && rx_hold_q && (tx_pop_marker == rx_hold_id_q);
  wire match_rx   = rx_marker && tx_hold_q && (rx_pop_marker == tx_hold_id_q);

  always @(posedge clk) begin
    if (clear) begin
      tx_hold_q <= 1'b0;
      rx_hold_q <= 1'b0;
    end else if (match_both) begin
      tx_hold_q <= 1'b0;
      rx_hold_q <= 1'b0;
    end else if (match_tx) begin
      tx_hold_q <= 1'b0;
      rx_hold_q <= rx_marker;
    end else if (match_rx) begin
      tx_hold_q <= tx_marker;
      rx_hold_q <= 1'b0;
    end else begin
      tx_hold_q <= tx_hold_q || tx_marker;
      rx_hold_q <= rx_hold_q || rx_marker;
    end
  end

  // Held id and time only matter while the hold bit is set.
  always @(posedge clk) begin
    if (tx_marker) begin
      tx_hold_id_q   <= tx_pop_marker;
      tx_hold_time_q <= time_q;
    end
    if (rx_marker) begin
      rx_hold_id_q   <= rx_pop_marker;
      rx_hold_time_q <= time_q;
    end
  end

  // residual t_rx - t_tx, modulo 64
  always @(posedge clk) begin
    if (clear) begin
      residual_valid_q <= 1'b0;
      residual_q       <= 6'd0;
    end else if (match_both) begin
      residual_valid_q <= 1'b1;
      residual_q       <= 6'd0;
    end else if (match_tx) begin
      residual_valid_q <= 1'b1;
      residual_q       <= rx_hold_time_q - time_q;
    end else if (match_rx) begin
      residual_valid_q <= 1'b1;
      residual_q       <= time_q - tx_hold_time_q;
    end else begin
      residual_valid_q <= 1'b0;
      residual_q       <= 6'd0;
    end
  end

  // ----------------------------------------------------------------
  // Skew update
  // ----------------------------------------------------------------

  wire       residual_large = (residual_q != 6'd0) && (residual_q != 6'd1) && (residual_q != 6'h3f);
  wire [6:0] skew_sum       = {{2{skew_q[4]}}, skew_q} + {residual_q[5], residual_q};
  wire       skew_in_range  = skew_sum[6] ? (skew_sum >= (7'd0 - LIMIT)) : (skew_sum <= LIMIT);
  wire       skew_update    = residual_valid_q && residual_large;
  wire [4:0] skew_next      = skew_sum[4:0];
  wire       out_of_range   = skew_update && !skew_in_range;
  reg        pending_q;

  always @(posedge clk) begin
    if (clear) begin
      skew_q <= 5'd0;
    end else if (skew_update && skew_in_range) begin
      skew_q <= skew_next;
    end
  end

  // A single out-of-range pair only arms the pending condition, so that
  // one slip during a retrain does not stop tracking.
  always @(posedge clk) begin
    if (clear || pending_clear) begin
      pending_q <= 1'b0;
    end else if (residual_valid_q) begin
      pending_q <= out_of_range;
    end
  end

  always @(posedge clk) begin
    if (clear) begin
      skew_error_q <= 1'b0;
    end else begin
      skew_error_q <= out_of_range && pending_q;
    end
  end

  // waits follow d one cycle later
  always @(posedge clk) begin
    if (clear) begin
      tx_wait_q <= 5'd0;
      rx_wait_q <= 5'd0;
    end else begin
      tx_wait_q <= skew_q[4] ? 5'd0 : skew_q;
      rx_wait_q <= skew_q[4] ? (5'd0 - skew_q) : 5'd0;
    end
  end

  assign skew       = skew_q;
  assign skew_error = skew_error_q;

endmodule
