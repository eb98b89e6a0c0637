# ----------------------------------------------------------------
# eco_stage.tcl
# Timing repair of a level on its routed database
# ----------------------------------------------------------------

source $flow_dir/common/corners.tcl
source $flow_dir/common/eco_round.tcl

load_timed_stage route
if {[llength [info procs set_repair_targets]] > 0} {
    set_repair_targets
}
set_layers
set_dont_use $::env(DONT_USE)
set reports $::env(BUILD_DIR)/reports

# ----------------------------------------------------------------
# Before
# ----------------------------------------------------------------

extract_routed
report_corner_timing eco_before

# ----------------------------------------------------------------
# Repair
# ----------------------------------------------------------------

# Small margins: the routed wires are extracted, and what is left to
# mend here is the last few picoseconds.
set rerouted [eco_round 5 5 $reports]

# ----------------------------------------------------------------
# Result
# ----------------------------------------------------------------

global_connect
check_placement -verbose
if {$rerouted > 0} {
    extract_routed
}
report_corner_timing eco
write_stage eco
