# ----------------------------------------------------------------
# views.tcl
# Abstract and timing view of the placed partition
# ----------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

load_stage place

# ----------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------

# Layers up to M5 are closed over the whole outline, so the top routes
# across the partition on M6 and M7 only.
if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/views/$design.lef
    exit
}

# ----------------------------------------------------------------
# Timing view, one corner
# ----------------------------------------------------------------

# The constraints read here have no set_driving_cell, because
# write_timing_model would count the clock ports' driver into every arc.
estimate_parasitics -placement
write_timing_model -library_name ${design}_$::env(VIEW) -cell_name $design \
    $::env(BUILD_DIR)/views/${design}_$::env(VIEW).lib
