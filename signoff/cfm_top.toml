# ----------------------------------------------------------------
# cfm_top.toml
# Sign-off configuration of the monitor top
# ----------------------------------------------------------------

include  = ["signoff/cfm_top.limits.toml", "signoff/cfm_top.func.toml", "signoff/cfm_top.common.toml"]
design   = "design.json"
patience = 2

# An early run of the top can point this at views of a placed
# partition (-D port_views=FOLDER), so that paths into it are judged.
[vars]
port_views = "build/cfm_port/views"
port_gds   = "build/cfm_port/final.gds"

[files]
synth = "build/cfm_top/synth.v"
def   = "build/cfm_top/final.def"
gds   = "build/cfm_top/final.gds"
