# ----------------------------------------------------------------
# cfm_port.toml
# Sign-off configuration of the port partition
# ----------------------------------------------------------------

include = ["signoff/cfm_port.limits.toml", "signoff/cfm_port.func.toml", "signoff/cfm_port.common.toml"]
design  = "designs/cfm_port.json"

[files]
synth = "build/cfm_port/synth.v"
def   = "build/cfm_port/final.def"
gds   = "build/cfm_port/final.gds"
