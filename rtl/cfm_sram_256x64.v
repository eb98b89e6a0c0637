// ----------------------------------------------------------------
// cfm_sram_256x64.v
// Registered wrapper of the 256 x 64 SRAM macro
// ----------------------------------------------------------------

module cfm_sram_256x64 (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        ce,
  input  wire        we,
  input  wire [7:0]  addr,
  input  wire [63:0] wdata,
  output wire [63:0] rdata
);

  reg         ce_q;
  reg         we_q;
  reg         read_done_q;
  reg  [7:0]  addr_q;
  reg  [63:0] wdata_q;
  reg  [63:0] rdata_q;
  wire [63:0] macro_rdata;
  wire        addr_clk;
  wire        wdata_clk;
  wire        rdata_clk;

  // ----------------------------------------------------------------
  // Input registers
  // ----------------------------------------------------------------
  // The macro clock is tapped ahead of these registers, so every macro
  // input comes straight from a flop to keep its hold margin.
  always @(posedge clk) begin
    if (!rst_n) begin
      ce_q        <= 1'b0;
      we_q        <= 1'b0;
      read_done_q <= 1'b0;
    end else begin
      ce_q        <= ce;
      we_q        <= ce & we;
      read_done_q <= ce_q & ~we_q;
    end
  end

  cfm_clock_gate u_gate_addr (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gated_clk   (addr_clk)
  );

  always @(posedge addr_clk) begin
    addr_q <= addr;
  end

  cfm_clock_gate u_gate_wdata (
    .clk         (clk),
    .enable      (ce & we),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always @(posedge wdata_clk) begin
    wdata_q <= wdata;
  end

  // ----------------------------------------------------------------
  // Macro
  // ----------------------------------------------------------------
  fakeram_256x64 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (addr_q),
    .we_in   (we_q),
    .wd_in   (wdata_q),
    .clk     (clk),
    .ce_in   (ce_q)
  );

  // ----------------------------------------------------------------
  // Read data register
  // ----------------------------------------------------------------
  // Loaded only in the cycle after a read, so the word stays put while
  // the macro writes or idles.
  cfm_clock_gate u_gate_rdata (
    .clk         (clk),
    .enable      (read_done_q),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always @(posedge rdata_clk) begin
    rdata_q <= macro_rdata;
  end

  assign rdata = rdata_q;

endmodule
