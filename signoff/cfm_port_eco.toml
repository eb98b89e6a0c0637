# ----------------------------------------------------------------
# cfm_port_eco.toml
# Sign-off of a metal-only change to the port partition
# ----------------------------------------------------------------

include = ["signoff/cfm_port.limits.toml", "signoff/cfm_port.func.toml", "signoff/cfm_port.common.toml"]
design  = "designs/cfm_port.json"

# The patched layout lies in a folder of its own (-D eco=FOLDER).
[vars]
eco = "build/metal_eco"

# The trial patch keeps the function, so the released synthesis is the
# reference of the equivalence check.
[files]
synth = "build/cfm_port/synth.v"
def   = "$eco/cfm_port/final.def"
gds   = "$eco/cfm_port/final.gds"

# ----------------------------------------------------------------
# Frozen
# ----------------------------------------------------------------

# A metal-only change starts from the released layout. Every cell,
# filler and tap stays in its place. A change may touch every metal
# layer of the partition, M1 to M5, where M1 takes only the vias that
# land on the cells' pins.
[frozen]
start  = "build/cfm_port/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "placement", "clock_tree"]

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0
