# ----------------------------------------------------------------
# cfm_port.toml
# Sign-off configuration of the port partition
# ----------------------------------------------------------------

include = ["signoff/cfm_port.limits.toml", "signoff/cfm_port.common.toml"]
design  = "designs/cfm_port.json"

[files]
synth = "build/cfm_port/synth.v"
def   = "build/cfm_port/final.def"
gds   = "build/cfm_port/final.gds"

# ----------------------------------------------------------------
# Benches
# ----------------------------------------------------------------

# The partition at its own ports. It also checks that rec_data holds
# the last record between pulses, which the top never reads.
[[extra_bench]]
top      = "cfm_port_tb"
files    = ["model/cfm_ref.sv", "tb/cfm_port_tb.sv"]
plusargs = ["+test=protocol +seed=1", "+test=skew +seed=2", "+test=reset +seed=3"]
