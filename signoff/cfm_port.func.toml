# ----------------------------------------------------------------
# cfm_port.func.toml
# Functional mode of the port partition, 1.0 GHz grade
# ----------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cfm_port.func.sdc"]

# ----------------------------------------------------------------
# Core-side port budgets
# ----------------------------------------------------------------

# The top's budgets less the top's own share, derived in the
# functional constraints.
[[timing.port]]
name      = ["rec_sample", "cfg_*"]
modes     = ["func"]
input_ns  = [-0.03, 0.50]

[[timing.port]]
name      = ["rec_valid", "rec_data", "vc_stall", "sts_*"]
modes     = ["func"]
output_ns = [-0.06, 0.50]
