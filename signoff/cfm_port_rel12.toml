# ----------------------------------------------------------------
# cfm_port_rel12.toml
# Sign-off of release 1.2 of the port partition
# ----------------------------------------------------------------

# Release 1.2 changes the function of release 1.1 in metal alone. The
# design file names the patched copy of the sources, and the copy's
# synthesis is the reference of the equivalence check.
include = ["signoff/cfm_port.limits.toml", "signoff/cfm_port.common.toml"]
design  = "designs/cfm_port_rel12.json"

[files]
synth = "build/rel12/synth/cfm_port/synth.v"
def   = "build/rel12/cfm_port/final.def"
gds   = "build/rel12/cfm_port/final.gds"

# ----------------------------------------------------------------
# Frozen
# ----------------------------------------------------------------

# The change starts from the release 1.1 layout. Every cell, filler and
# tap stays in its place, and the change may touch the partition's
# metal layers, M1 to M5, where M1 takes only the vias that land on the
# cells' pins.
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

# ----------------------------------------------------------------
# Benches
# ----------------------------------------------------------------

# The partition at its own ports, from the patched copy.
[[extra_bench]]
top      = "cfm_port_tb"
files    = ["build/rel12/src/model/cfm_ref.sv", "build/rel12/src/tb/cfm_port_tb.sv"]
plusargs = ["+test=protocol +seed=1", "+test=skew +seed=2", "+test=reset +seed=3"]
