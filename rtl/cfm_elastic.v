// ----------------------------------------------------------------
// cfm_elastic.v
// Elastic buffer between a recovered clock and the core
// ----------------------------------------------------------------

`include "cfm_defs.vh"

module cfm_elastic (
  input  wire        wr_clk,
  input  wire        wr_rst_n,
  input  wire        mir_valid,
  input  wire [71:0] mir_data,

  input  wire        rd_clk,
  input  wire        rd_rst_n,
  input  wire        scan_en,
  input  wire        pop,
  output wire [4:0]  rd_ptr,
  output wire [4:0]  wr_ptr_view,
  output wire        pop_valid,
  output wire [71:0] pop_data,
  output wire [31:0] words,
  output wire        wr_reset_seen,
  output wire        ovf_event
);

  localparam DEPTH = `CFM_BUFFER_DEPTH;

  function [4:0] bin_to_gray;
    input [4:0] value;
    begin
      bin_to_gray = value ^ (value >> 1);
    end
  endfunction

  function [4:0] gray_to_bin;
    input [4:0] value;
    integer bit_index;
    begin
      gray_to_bin[4] = value[4];
      for (bit_index = 3; bit_index >= 0; bit_index = bit_index - 1) begin
        gray_to_bin[bit_index] = gray_to_bin[bit_index + 1] ^ value[bit_index];
      end
    end
  endfunction

  reg        capture_valid_q;
  reg [71:0] capture_data_q;
  reg [4:0]  wr_ptr_q;
  reg [4:0]  wr_gray_q;
  reg        wr_in_reset_q;
  reg [1:0]  wr_hold_q;
  reg        rd_reset_seen_q;
  reg        ovf_toggle_q;

  reg [4:0]  rd_ptr_q;
  reg [4:0]  rd_gray_q;
  reg        rd_in_reset_q;
  reg [1:0]  rd_hold_q;
  reg        wr_reset_seen_q;
  reg        ovf_seen_q;
  reg        pop_valid_q;
  reg [71:0] pop_data_q;
  reg [31:0] words_q;
  reg [2:0]  words_full_q;

  wire [4:0]  rd_gray_wr;
  wire        rd_in_reset_wr;
  wire        wr_echo;
  wire [4:0]  wr_gray_rd;
  wire        wr_in_reset_rd;
  wire        rd_echo;
  wire        ovf_toggle_rd;
  wire [71:0] store_word [0:DEPTH-1];

  // ----------------------------------------------------------------
  // Write side (recovered clock)
  // ----------------------------------------------------------------

  // falling-edge capture
  always @(negedge wr_clk) begin
    capture_valid_q <= mir_valid;
    capture_data_q  <= mir_data;
  end

  // read pointer and reset levels from the core
  genvar sync_index;
  generate
    for (sync_index = 0; sync_index < 5; sync_index = sync_index + 1) begin : gen_rd_gray_sync
      cfm_sync u_sync (
        .clk (wr_clk),
        .d   (rd_gray_q[sync_index]),
        .q   (rd_gray_wr[sync_index])
      );
    end
  endgenerate

  cfm_sync u_sync_rd_in_reset (
    .clk (wr_clk),
    .d   (rd_in_reset_q),
    .q   (rd_in_reset_wr)
  );

  cfm_sync u_sync_wr_reset_seen (
    .clk (wr_clk),
    .d   (wr_reset_seen_q),
    .q   (wr_echo)
  );

  // write acceptance
  wire [4:0] rd_ptr_wr    = gray_to_bin(rd_gray_wr);
  wire       wr_blocked   = !wr_rst_n || wr_in_reset_q || rd_in_reset_wr;
  wire       full         = (wr_ptr_q[4] != rd_ptr_wr[4]) && (wr_ptr_q[3:0] == rd_ptr_wr[3:0]);
  wire       write_accept = capture_valid_q && !wr_blocked && !full;
  wire       write_drop   = capture_valid_q && !wr_blocked && full;
  wire [4:0] wr_ptr_next  = wr_ptr_q + 5'd1;
  wire       wr_clear     = (wr_in_reset_q && wr_echo) || rd_in_reset_wr;

  // reset handshake
  always @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_in_reset_q <= 1'b1;
    end else if (wr_in_reset_q && wr_echo && (wr_hold_q == 2'd2)) begin
      wr_in_reset_q <= 1'b0;
    end
  end

  always @(posedge wr_clk) begin
    if (wr_in_reset_q && wr_echo) begin
      if (wr_hold_q != 2'd2) begin
        wr_hold_q <= wr_hold_q + 2'd1;
      end
    end else begin
      wr_hold_q <= 2'd0;
    end
  end

  // The echo is taken from this copy rather than from the synchronizer
  // output, so it is launched on the same edge that clears wr_gray_q.
  always @(posedge wr_clk) begin
    rd_reset_seen_q <= rd_in_reset_wr;
  end

  // write pointer
  always @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_ptr_q  <= 5'd0;
      wr_gray_q <= 5'd0;
    end else if (write_accept) begin
      wr_ptr_q  <= wr_ptr_next;
      wr_gray_q <= bin_to_gray(wr_ptr_next);
    end
  end

  // overflow toggle
  always @(posedge wr_clk) begin
    if (wr_in_reset_q && wr_echo) begin
      ovf_toggle_q <= 1'b0;
    end else if (write_drop) begin
      ovf_toggle_q <= !ovf_toggle_q;
    end
  end

  // store, one clock gate per entry
  genvar entry;
  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : gen_store
      wire       entry_clk;
      reg [71:0] store_q;

      cfm_clock_gate u_clock_gate (
        .clk         (wr_clk),
        .enable      (write_accept && (wr_ptr_q[3:0] == entry)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        store_q <= capture_data_q;
      end

      assign store_word[entry] = store_q;
    end
  endgenerate

  // ----------------------------------------------------------------
  // Read side (core clock)
  // ----------------------------------------------------------------

  generate
    for (sync_index = 0; sync_index < 5; sync_index = sync_index + 1) begin : gen_wr_gray_sync
      cfm_sync u_sync (
        .clk (rd_clk),
        .d   (wr_gray_q[sync_index]),
        .q   (wr_gray_rd[sync_index])
      );
    end
  endgenerate

  cfm_sync u_sync_wr_in_reset (
    .clk (rd_clk),
    .d   (wr_in_reset_q),
    .q   (wr_in_reset_rd)
  );

  cfm_sync u_sync_rd_reset_seen (
    .clk (rd_clk),
    .d   (rd_reset_seen_q),
    .q   (rd_echo)
  );

  cfm_sync u_sync_ovf_toggle (
    .clk (rd_clk),
    .d   (ovf_toggle_q),
    .q   (ovf_toggle_rd)
  );

  // read acceptance
  wire       rd_blocked  = !rd_rst_n || rd_in_reset_q || wr_in_reset_rd;
  wire [4:0] wr_ptr_rd   = gray_to_bin(wr_gray_rd);
  wire       pop_accept  = pop && !rd_blocked;
  wire [4:0] rd_ptr_next = rd_ptr_q + 5'd1;
  wire       rd_clear    = (rd_in_reset_q && rd_echo) || wr_in_reset_rd;

  // reset handshake
  always @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_in_reset_q <= 1'b1;
    end else if (rd_in_reset_q && rd_echo && (rd_hold_q == 2'd2)) begin
      rd_in_reset_q <= 1'b0;
    end
  end

  always @(posedge rd_clk) begin
    if (rd_in_reset_q && rd_echo) begin
      if (rd_hold_q != 2'd2) begin
        rd_hold_q <= rd_hold_q + 2'd1;
      end
    end else begin
      rd_hold_q <= 2'd0;
    end
  end

  always @(posedge rd_clk) begin
    wr_reset_seen_q <= wr_in_reset_rd;
  end

  // read pointer
  always @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_ptr_q  <= 5'd0;
      rd_gray_q <= 5'd0;
    end else if (pop_accept) begin
      rd_ptr_q  <= rd_ptr_next;
      rd_gray_q <= bin_to_gray(rd_ptr_next);
    end
  end

  // popped word
  wire pop_clk;

  cfm_clock_gate u_clock_gate_pop (
    .clk         (rd_clk),
    .enable      (pop_accept),
    .test_enable (scan_en),
    .gated_clk   (pop_clk)
  );

  wire [71:0] head_data = store_word[rd_ptr_q[3:0]];

  always @(posedge pop_clk) begin
    pop_data_q <= head_data;
  end

  always @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      pop_valid_q <= 1'b0;
    end else begin
      pop_valid_q <= pop_accept;
    end
  end

  // Word counter in bytes, counting the registered pops. Each byte notes
  // in words_full_q when it holds 0xff, and a byte steps when all bytes
  // below it are full, so no carry runs through more than eight bits.
  wire       words_clear = !rd_rst_n || wr_in_reset_rd;
  wire [3:0] words_step  = {&words_full_q[2:0], &words_full_q[1:0], words_full_q[0], 1'b1};

  genvar byte_index;
  generate
    for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1) begin : gen_words_byte
      always @(posedge rd_clk) begin
        if (words_clear) begin
          words_q[byte_index*8 +: 8] <= 8'd0;
        end else if (pop_valid_q && words_step[byte_index]) begin
          words_q[byte_index*8 +: 8] <= words_q[byte_index*8 +: 8] + 8'd1;
        end
      end

      if (byte_index < 3) begin : gen_full
        always @(posedge rd_clk) begin
          if (words_clear) begin
            words_full_q[byte_index] <= 1'b0;
          end else if (pop_valid_q && words_step[byte_index]) begin
            words_full_q[byte_index] <= (words_q[byte_index*8 +: 8] == 8'hfe);
          end
        end
      end
    end
  endgenerate

  // overflow flips, ignored while the write side is in reset
  always @(posedge rd_clk) begin
    ovf_seen_q <= ovf_toggle_rd;
  end

  assign ovf_event = rd_rst_n && !wr_in_reset_rd && !wr_reset_seen_q && (ovf_toggle_rd != ovf_seen_q);

  // The core side counts as in reset until its echo has fallen. A
  // recovered clock that stops during a core reset leaves the write side
  // in that reset, and it would drop words once it runs again.
  assign wr_reset_seen = wr_reset_seen_q || rd_in_reset_q || rd_echo;

  assign rd_ptr        = rd_ptr_q;
  assign wr_ptr_view   = rd_blocked ? rd_ptr_q : wr_ptr_rd;
  assign pop_valid     = pop_valid_q;
  assign pop_data      = pop_data_q;
  assign words         = words_q;

endmodule
