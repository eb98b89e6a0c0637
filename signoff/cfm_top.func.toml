# ----------------------------------------------------------------
# cfm_top.func.toml
# Functional mode of the monitor top, 1.0 GHz grade
# ----------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cfm_top.func.sdc"]

# ----------------------------------------------------------------
# Partition
# ----------------------------------------------------------------

# The partition's verdict and power come from its own 1.0 GHz run.
[[macro]]
name = "cfm_port"
lef  = "$port_views/cfm_port.lef"
gds  = "$port_gds"
lib  = { slow = "$port_views/cfm_port_SS.lib", typical = "$port_views/cfm_port_TT.lib", fast = "$port_views/cfm_port_FF.lib" }
