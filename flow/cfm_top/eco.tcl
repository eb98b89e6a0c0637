# ----------------------------------------------------------------
# eco.tcl
# Monitor top timing repair on the routed database
# ----------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/eco_stage.tcl
