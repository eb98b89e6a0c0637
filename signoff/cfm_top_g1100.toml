# ----------------------------------------------------------------
# cfm_top_g1100.toml
# Sign-off configuration of the monitor top, 1.1 GHz grade
# ----------------------------------------------------------------

include  = ["signoff/cfm_top_g1100.limits.toml", "signoff/cfm_top.common.toml"]
design   = "designs/cfm_top_g1100.json"
patience = 2

# The grade judges the layout of the 1.0 GHz part, so its files and the
# partition's views are the same.
[vars]
port_views = "build/cfm_port/views"
port_gds   = "build/cfm_port/final.gds"

[files]
synth = "build/cfm_top/synth.v"
def   = "build/cfm_top/final.def"
gds   = "build/cfm_top/final.gds"

# ----------------------------------------------------------------
# Modes
# ----------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/g1100/cfm_top.func.sdc"]

# ----------------------------------------------------------------
# Partition
# ----------------------------------------------------------------

# The partition's verdict and power come from its run at this grade,
# since its power rises with the clock.
[[macro]]
name   = "cfm_port"
lef    = "$port_views/cfm_port.lef"
gds    = "$port_gds"
lib    = { slow = "$port_views/cfm_port_SS.lib", typical = "$port_views/cfm_port_TT.lib", fast = "$port_views/cfm_port_FF.lib" }
report = "build/signoff/cfm_port_g1100/report.json"
