# ----------------------------------------------------------------
# cfm_top_eco.toml
# Sign-off of a metal-only change to the monitor top
# ----------------------------------------------------------------

include  = ["signoff/cfm_top.limits.toml", "signoff/cfm_top.func.toml", "signoff/cfm_top.common.toml"]
design   = "design.json"
patience = 2

# The patched layouts lie in a folder of their own (-D eco=FOLDER),
# the changed partition's views and GDS among them (-D port_views and
# -D port_gds).
[vars]
eco        = "build/metal_eco"
port_views = "build/metal_eco/cfm_port/views"
port_gds   = "build/metal_eco/cfm_port/final.gds"

# The trial patch keeps the function, so the released synthesis is the
# reference of the equivalence check.
[files]
synth = "build/cfm_top/synth.v"
def   = "$eco/cfm_top/final.def"
gds   = "$eco/cfm_top/final.gds"

# ----------------------------------------------------------------
# Frozen
# ----------------------------------------------------------------

# A metal-only change starts from the released layout. Every cell,
# filler and tap stays in its place. A change may touch the signal
# layers M1 to M7, where M1 takes only the vias that land on the
# cells' pins. The supply layers V7 to M9 stay as they are.
[frozen]
start  = "build/cfm_top/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "placement", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0
