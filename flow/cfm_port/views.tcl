# ----------------------------------------------------------------
# views.tcl
# Abstract and timing view of the routed partition
# ----------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

# The routed partition, its tree built, so that the port budgets
# count from the registers' mean clock arrival.
set ::clock_tree_built 1
load_stage final
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------

# Layers up to M5 are closed over the outline but for a band along the
# edges, so the top routes across the partition on M6 and M7 only and
# reaches the pins on M4. Closed up to the pins, the top's router found
# no access to any of them.
if {$::env(VIEW) eq "lef"} {
    write_abstract_lef {*}$::env(ABSTRACT_ARGS) $::env(BUILD_DIR)/views/$design.lef
    exit
}

# ----------------------------------------------------------------
# Timing view, one corner
# ----------------------------------------------------------------

# The constraints read here have no set_driving_cell, because
# write_timing_model would count the clock ports' driver into every arc.
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_timing_model -library_name ${design}_$::env(VIEW) -cell_name $design \
    $::env(BUILD_DIR)/views/${design}_$::env(VIEW).lib
