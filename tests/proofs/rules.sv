// ----------------------------------------------------------------
// rules.sv
// Clock and reset rules of the proof environment
// ----------------------------------------------------------------

// Every module runs on the solver's global step, in which any clock
// may rise or fall. Edges that fall in the same step count as
// simultaneous, and every flop then samples the value from before.

// ----------------------------------------------------------------
// Clocks low in the first step
// ----------------------------------------------------------------

module clock_start #(
  parameter WIDTH = 1
) (
  input wire [WIDTH-1:0] clocks
);

  reg first = 1'b1;

  always @($global_clock) begin
    first <= 1'b0;
  end

  always @* begin
    if (first) assume (clocks == {WIDTH{1'b0}});
  end

endmodule

// ----------------------------------------------------------------
// Rising edges of fast between two rising edges of slow
// ----------------------------------------------------------------

module clock_ratio #(
  parameter MIN = 0
) (
  input wire fast,
  input wire slow
);

  reg       fast_q  = 1'b0;
  reg       slow_q  = 1'b0;
  reg       started = 1'b0;
  reg [3:0] count   = 4'd0;

  wire fast_rise = fast & ~fast_q;
  wire slow_rise = slow & ~slow_q;

  always @($global_clock) begin
    fast_q <= fast;
    slow_q <= slow;
    if (slow_rise) begin
      started <= 1'b1;
      count   <= 4'd0;
    end else if (fast_rise && count < MIN) begin
      count <= count + 4'd1;
    end
  end

  always @* begin
    if (started && slow_rise) assume (count >= MIN);
  end

endmodule

// ----------------------------------------------------------------
// Rising edges of fast in each phase and period of slow
// ----------------------------------------------------------------

// A phase runs from the step after one edge of slow up to and
// including the step of the next, so each edge of fast is counted
// once. phase holds the rising edges of fast in the current phase
// before the current step, for invariants that refer to the rule.
module clock_phase #(
  parameter PHASE_MAX  = 1,
  parameter PERIOD_MIN = 0
) (
  input  wire       fast,
  input  wire       slow,
  output wire [1:0] phase
);

  reg       fast_q       = 1'b0;
  reg       slow_q       = 1'b0;
  reg       started      = 1'b0;
  reg [1:0] phase_count  = 2'd0;
  reg [2:0] period_count = 3'd0;

  wire       fast_rise  = fast & ~fast_q;
  wire       slow_rise  = slow & ~slow_q;
  wire       slow_edge  = slow ^ slow_q;
  wire [1:0] phase_now  = phase_count + fast_rise;
  wire [2:0] period_now = period_count + fast_rise;

  always @($global_clock) begin
    fast_q <= fast;
    slow_q <= slow;
    if (slow_rise) started <= 1'b1;
    if (slow_edge) begin
      phase_count <= 2'd0;
    end else if (phase_count != 2'd3) begin
      phase_count <= phase_now;
    end
    if (slow_rise) begin
      period_count <= 3'd0;
    end else if (period_count != 3'd7) begin
      period_count <= period_now;
    end
  end

  assign phase = phase_count;

  always @* begin
    assume (phase_now <= PHASE_MAX);
    if (started && slow_rise) assume (period_now >= PERIOD_MIN);
  end

endmodule

// ----------------------------------------------------------------
// Minimum reset length in rising edges of its clock
// ----------------------------------------------------------------

// With POWER_UP set, the pin is low from the first step and is held
// for the same length.
module reset_length #(
  parameter LENGTH   = 1,
  parameter POWER_UP = 0
) (
  input wire clk,
  input wire rst_n
);

  reg       clk_q = 1'b0;
  reg       rst_q = POWER_UP ? 1'b0 : 1'b1;
  reg [7:0] count = POWER_UP ? 8'd0 : LENGTH;

  wire clk_rise = clk & ~clk_q;

  always @($global_clock) begin
    clk_q <= clk;
    rst_q <= rst_n;
    if (rst_n && rst_q) begin
      count <= LENGTH;
    end else if (!rst_n && rst_q) begin
      count <= 8'd0;
    end else if (clk_rise && count < LENGTH) begin
      count <= count + 8'd1;
    end
  end

  always @* begin
    if (rst_n && !rst_q) assume (count >= LENGTH);
  end

endmodule
