# ----------------------------------------------------------------
# cfm_top_g1100.limits.toml
# Sign-off limits of the monitor top, 1.1 GHz speed grade:
# those of the 1.0 GHz part with a clk_core period of 0.909 ns and
# the SRAM power scaled with the clock
# ----------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Each SRAM is read and written a fixed number of times per 32-cycle
# frame, so its 2.5 mW at 1.0 GHz scales with the clock to 2.75 mW.
[power]
macro_mw.fakeram_256x64 = 2.75

# ----------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "rck_*"
modes          = ["func"]
period_ns      = 1.2797
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name           = "clk_reg"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name           = "clk_core"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "rck_*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name           = "clk_reg"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# ----------------------------------------------------------------
# Ports
# ----------------------------------------------------------------

# Mirror words are timed from the recovered clock at its pin,
# because the PHY forwards that clock beside the data.
[[timing.port]]
name     = ["mir*"]
modes    = ["func"]
input_ns = [0.06, 0.55]
against  = "pin"

[[timing.port]]
name      = ["evt_*", "vc_stall*"]
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = ["reg_*"]
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ----------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------

[[goal]]
figure = "bench_accepted_words_per_cycle"
min    = 1.0

# ----------------------------------------------------------------
# Outline
# ----------------------------------------------------------------

# Outline at the starting utilization of 52%, partitions and SRAMs
# counted, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max    = 58300
