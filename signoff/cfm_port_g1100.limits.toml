# ----------------------------------------------------------------
# cfm_port_g1100.limits.toml
# Sign-off limits of the port partition, 1.1 GHz speed grade:
# those of the 1.0 GHz part with a clk_core period of 0.909 ns
# ----------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer        = "M5"
top_supply_layer = "M5"

# ----------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------

[timing]
max_delay_ns = 0.8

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
name           = "clk_core"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "rck_*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.040]

# ----------------------------------------------------------------
# Outline
# ----------------------------------------------------------------

# Outline at the starting utilization of 58%, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max    = 5400
