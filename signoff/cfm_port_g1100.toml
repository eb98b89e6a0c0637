# ----------------------------------------------------------------
# cfm_port_g1100.toml
# Sign-off configuration of the port partition, 1.1 GHz grade
# ----------------------------------------------------------------

include = ["signoff/cfm_port_g1100.limits.toml", "signoff/cfm_port.common.toml"]
design  = "designs/cfm_port_g1100.json"

# The grade judges the layout of the 1.0 GHz part.
[files]
synth = "build/cfm_port/synth.v"
def   = "build/cfm_port/final.def"
gds   = "build/cfm_port/final.gds"

# ----------------------------------------------------------------
# Modes
# ----------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/g1100/cfm_port.func.sdc"]

# ----------------------------------------------------------------
# Core-side port budgets
# ----------------------------------------------------------------

# The top's share is register and wire delay, which does not shrink
# with the clock, so the budgets are those of the 1.0 GHz part and the
# partition's own part of each path is 91 ps shorter.
[[timing.port]]
name      = ["rec_sample", "cfg_*"]
modes     = ["func"]
input_ns  = [-0.03, 0.50]

[[timing.port]]
name      = ["rec_valid", "rec_data", "vc_stall", "sts_*"]
modes     = ["func"]
output_ns = [-0.06, 0.50]
