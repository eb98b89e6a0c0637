# ----------------------------------------------------------------
# cfm_top_rel12.toml
# Sign-off of release 1.2 of the monitor top
# ----------------------------------------------------------------

# Release 1.2 changes the function of release 1.1 in metal alone. The
# design file names the patched copy of the sources, and the copy's
# synthesis is the reference of the equivalence check. The partitions
# are the changed partition, by its own views and GDS.
include  = ["signoff/cfm_top.limits.toml", "signoff/cfm_top.common.toml"]
design   = "designs/cfm_top_rel12.json"
patience = 2

[vars]
port_views = "build/rel12/cfm_port/views"
port_gds   = "build/rel12/cfm_port/final.gds"

[files]
synth = "build/rel12/synth/cfm_top/synth.v"
def   = "build/rel12/cfm_top/final.def"
gds   = "build/rel12/cfm_top/final.gds"

# ----------------------------------------------------------------
# Frozen
# ----------------------------------------------------------------

# The change starts from the release 1.1 layout. Every cell, filler and
# tap stays in its place. The change may touch the signal layers M1 to
# M7, where M1 takes only the vias that land on the cells' pins, and
# the supply layers V7 to M9 stay as they are.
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
